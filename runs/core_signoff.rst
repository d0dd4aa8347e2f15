======================
Sign-off of gldpc_core
======================

Two whole sign-off runs were made of the routed partition, core-signoff-1 on
core-route-2 and core-signoff-2 on core-route-3, both with
``signoff run signoff/gldpc_core.toml -j 4`` (the second with ``--record``).
The layout passes every check of its own in core-signoff-2 except the static
drop, which misses the partition's share of the budget by a few hundredths of
a percent.

Cause
=====

core-signoff-1 failed, besides the checks of the bench and the RTL:

::

  FAIL  structure    fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": dec_status[10], ...
  FAIL  electrical   fail port_buffers: 34 ports meet logic with no buffer or pad between: bist_busy, bist_done, bist_fail[2], ...
  FAIL  slack        fail hold/func_on/fast_1p32V_m40C: -0.009826 ns (at least 0), scan_in[2] to u_loader.skid_data[107]$_DFFE_PN0P_/SCD
  FAIL  sdc          fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 10] ns ...)
  FAIL  ir           fail drop/VDD_DEC: 1.6717 % (at most 1.2), 20.1 mV at clkbuf_leaf_255_clk (1407.34, 98.726)
                     fail drop/VSS: 1.4584 % (at most 1.2), 17.5 mV at clkbuf_5_26_0_clk (1823.76, 1289.37)

The partition drives bits 15 to 5 of dec_status low by design, because the
strip's output port fills in the aborted bit and the sequence number. The
placement step put no buffer on ports that registers drive directly. The one
hold miss was an input path at the fast corner, within the router's hold
margin of 0.03 ns. The shift mode had no port budget in the configuration.

Fix
===

The constant outputs are listed with that reason, every switching port gets a
buffer at placement, the routing stage repairs hold to 0.06 ns, and the shift
mode's port budget (10 ns each way, the shift constraints' quarter period) is
given. The grid got twice the TopMetal1 straps and wider Metal5 straps
(*Routing of gldpc_core*).

.. list-table::
   :header-rows: 1

   * - Figure
     - core-signoff-1
     - core-signoff-2
   * - setup slack, slow (ns)
     - 1.348
     - 0.892
   * - hold slack, fast (ns)
     - -0.010
     - +0.054
   * - clock slew at the registers, typical (ps)
     - 115.5
     - 111.7
   * - port register skew, slow (ns)
     - 0.105
     - 0.079
   * - static drop VDD_DEC (%)
     - 1.672
     - 1.250
   * - static drop VSS (%)
     - 1.458
     - 1.214
   * - power of the workload run, typical (mW)
     - 173.9
     - 174.5
   * - cell area (um2)
     - 1,182,700
     - 1,183,040
   * - router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

The worst setup path of core-signoff-2 runs inside a bank wrapper, from
u_memories.u_llr_bank_7.expect_captured[0] to its bist_fail flag. The SRAM
inputs meet hold at both corners, and the worst hold path is a scan input at
the fast corner.

What is open
============

The static drop is still over 1.2% on both nets (1.25% and 1.21%), at the
south edge below the spine, the farthest point from the taps and the place
of the clock root and its delay cells. The same activity, read into the
router's own analysis, gives 1.48% and 1.56% on this grid and 1.36% and 1.43%
with 4.40 um Metal5 straps, so that grid should reach about 1.15% and 1.11%.
It is routed without faults but has not been signed off.

The bench's gate-level runs stop in the first cycle on both netlists (axi
handshake active in axi reset), the branch coverage is 84% and the mutants
are caught at 27% and 50%. These are listed in signoff/pending with the
drop. The verdict of core-signoff-2 is FAIL, not OPEN, because its pending
rows were added while it ran. The committed flow rebuilds this layout
exactly (the same DEF, GDS, LEF and Liberty views).

Not checked
===========

The extra rules of the kit's deck (``[decks] extra_rules = false``) and the
density rules. Flat timing of the slice with the partition's netlist.

Bench checks after core-signoff-2
=================================

The gate-level failure came from the bench, which judged the AXI handshake
at the first edge, before the asynchronous reset held from time 0 had acted
on flops that start at random. The bench now waits for the first clock edge
of each domain with its reset asserted, and the partition's bench checks
were run again alone on the same netlists:

::

  signoff run signoff/gldpc_core.toml --only gatesim
    22 of 22 runs pass: synthesized and final netlist, three random starts and all ones
  signoff run signoff/gldpc_core.toml --only bench,coverage,mutants
    lines 98.9% (906 of 916), branches 98.4% (302 of 307)
    mutants 26 of 30 (bar 26) and 19 of 20 (bar 14)

The branch figure rose from 84% because the partition now runs all eleven
bench runs, not only the workload. Of the four surviving mutants, one is
equivalent by reasoning (a syndrome bit flipped an even number of times per
row pass), and three need a faulty macro, which the bench may not plant; the
BIST benches in ``tests/bist`` and ``tests/bist_netlist`` cover those faults.
No whole sign-off run of the partition has been made since.

core-signoff-3: the partition signed off
=========================================

``signoff run signoff/gldpc_core.toml -j 8 --record`` on the partition rebuilt
by the committed flow with the third grid (*Third power grid of the
partition*), with an empty pending list. It ended ``SIGNOFF PASS gldpc_core:
28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``
in 14 minutes. Excerpt of its log (checks, in the order they ended):

::

  PASS  bench        14 of 14 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  power        3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_frame_cycles=1183 synth_cells=49055 cell_area_um2=1.1822e+06
    power_mw=175.07 period_ns=7.518 setup_slack_ns=1.0097 hold_slack_ns=0.072732

.. list-table::
   :header-rows: 1

   * - Figure
     - core-signoff-2
     - core-signoff-3
   * - setup slack, slow (ns)
     - 0.892
     - 1.010
   * - hold slack, fast (ns)
     - +0.054
     - +0.073
   * - static drop VDD_DEC (%)
     - 1.250
     - 1.006
   * - static drop VSS (%)
     - 1.214
     - 0.99
   * - power of the workload run, typical (mW)
     - 174.5
     - 175.1
   * - clock skew / slew at the registers (ns / ps)
     - 0.13 / 111.7
     - 0.142 / 106.9
   * - lines / branches covered (%)
     - failed in the run
     - 98.9 / 98.4
   * - mutants caught (all / control)
     - failed in the run
     - 26 of 30 / 19 of 20
   * - drc, lvs
     - 0, pass
     - 0, pass

The worst setup path is the same as before, inside the LLR bank 7 wrapper
(expect_captured[0] to bist_fail). Not checked, as before: the kit deck's
extra rules (``[decks] extra_rules = false``) and the density rules.

closure-2: the partition in a clean run
=======================================

``make signoff`` from a clean checkout of commit ecdc4b8 rebuilt the
partition from synthesis. Its final DEF equals the one that core-signoff-3
judged byte for byte; its GDS is now streamed by KLayout, each cell once,
where the router's GDS held every standard cell's shapes twice. The twelfth
bench run (``bist_faults``, four faulty macros) is new. The whole run:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  bench        15 of 15 items passed, 58 s
  PASS  crossings    2 of 2 items passed, 95 s
  PASS  antenna      1 of 1 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  placement    3 of 3 items passed, 122 s
  PASS  parasitics   3 of 3 items passed, 130 s
  PASS  electrical   19 of 19 items passed, 131 s
  PASS  corners      12 of 12 items passed, 132 s
  PASS  slack        42 of 42 items passed, 134 s
  PASS  grid         7 of 7 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 176 s
  PASS  rtl          6 of 6 items passed, 202 s
  PASS  exceptions   3 of 3 items passed, 240 s
  PASS  constrained  19 of 19 items passed, 241 s
  PASS  clocks       10 of 10 items passed, 241 s
  PASS  sdc          20 of 20 items passed, 242 s
  PASS  macros       11 of 11 items passed, 274 s
  PASS  gatesim      24 of 24 items passed, 297 s
  PASS  power        3 of 3 items passed, 324 s
  PASS  routing      6 of 6 items passed, 413 s
  PASS  ir           2 of 2 items passed, 531 s
  PASS  mutants      2 of 2 items passed, 631 s
  PASS  lvs          11 of 11 items passed, 702 s
  PASS  drc          3 of 3 items passed, 788 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS gldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Goals (die area) and record (figures within 2% of ``runs/signoff.csv``) now
apply and pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-signoff-3
     - closure-2
   * - setup / hold slack (ns)
     - +1.010 / +0.073
     - +1.010 / +0.073
   * - drop VDD_DEC / VSS (%)
     - 1.01 / 0.99
     - 1.006 / 0.985
   * - power (mW)
     - 175.1
     - 175.07
   * - mutants caught (all / control)
     - 26 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - lines / branches covered (%)
     - 98.9 / 98.4
     - 99.35 / 99.03
   * - gate-level runs
     - 22 of 22
     - 24 of 24

The two mutants that still survive are proved to change nothing that the
slice reads (*Surviving mutants of the sign-off bench*).

core-release-1: the partition at the release bars
=================================================

``signoff run signoff/gldpc_core.toml --release -j 8`` in the build of
closure-2 (commit ecdc4b8) ended ``SIGNOFF PASS gldpc_core: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with the same checks and item
counts as closure-2. The bar that it adds here is that nothing may be open,
and nothing was. Its drc notes that the kit's extra rules are not run on a
release of over 10,000 cells, as the whole runs leave them out with
``extra_rules = false``; the partition has no extra benches, which a release
would not count. Every figure equals
closure-2's (setup +1.010 ns, hold +0.073 ns, 175.07 mW, drop 1.006% and
0.985%, mutants 28 of 30 and 20 of 20). Nothing was open.

Power window
============

Since release 1.0 the partition's power is taken between the bench's FIGURE
lines window_start_ns and window_end_ns of the workload run (10,694 to
55,163 ns), so reset, the first load and the drain are left out. Run
core-window-1 (``--only power,ir --record`` on the layout of release-1)
reads 182.85 mW, 4.4% above the 175.07 mW of the whole run, and a drop of
1.040% on VDD_DEC and 1.021% on VSS (1.006% and 0.985% before), within the
limit of 1.2%.
