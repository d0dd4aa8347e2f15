=======================
Sign-off of gldpc_slice
=======================

slice-signoff-1 is the first whole run of the slice,
``signoff run signoff/gldpc_slice.toml -j 4 --record``, on slice-route-2 and
the partition of core-route-3. It started after core-signoff-2 had ended.

Results
=======

The timing and layout checks pass: slack in all three modes at the three
corners, clocks, electrical, routing, antenna, grid, macros and the
equivalence of the routed netlist. Two checks failed on the configuration:

::

  FAIL  structure    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
                     fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], ...
  FAIL  crossings    fail unlisted/func_on: 4 crossings with no [[crossing]] entry: rail_good (asynchronous) to u_power_seq.loss (core_clk), u_core.dec_status[7] (asynchronous) to u_port_out.line_status[7] (core_clk)

Every AXI response is OKAY, and the interface ignores byte address bits 1 to
0, the protection bits, and the byte strobes and data above bit 15, where no
register field lies. The rail-loss flop is set asynchronously by rail_good on
purpose and read through a synchronizer. The partition's status bits 7 to 5
are constant, so its timing view gives them no clock. All four are now listed
with these reasons in the configuration, which this run did not yet read.

The bench's power-down run fails as already listed (two closing beats after
a power-down whose wait bound expired with the output stalled).

Not checked
===========

The drop, DRC, LVS, gate-level, coverage and mutant checks of this run had
not ended when this record was written. The levels check cannot pass while
the partition's own run ends FAIL (*Sign-off of gldpc_core*).

End of the run
==============

The run ended without a verdict: its power check, which reads the streaming
workload's activity of the routed slice, had written no result after 75
minutes when the run's process was gone, and no report.json was written. The
checks printed before that are the ones above. Static drop, DRC, LVS, power
and the levels check of the slice are therefore not measured. Gate-level
simulation (22 of 22), coverage (99.0% lines, 98.3% branches) and mutants
(27 of 30, 18 of 20) were measured by separate runs of those checks, and flat
timing of both levels passes (*Flat timing of both levels*). The bench's
power run failed in this run because the run read a bench that was being
changed at the time; the bench as committed passes all eleven runs.

slice-signoff-2: a second whole run that did not end
=====================================================

``signoff run signoff/gldpc_slice.toml -j 8 --record`` on the slice rebuilt
with the third partition grid and the landing pads, after core-signoff-3 had
passed. It passed structure, placement, antenna, grid, crossings, equiv,
parasitics, electrical, slack (66 of 66), corners, clocks, exceptions, bench,
sdc, design, rtl, routing and coverage within 15 minutes. Then nothing more
ended: after 70 minutes the run's process held 38 GB, four bench runs it had
started had exited 40 minutes before and were never collected, and no
result of power, drc, lvs or mutants had been written. Memory grew by about
170 MB a minute, so the run was stopped before the machine's 47 GB ran out.
A separate drc and lvs run started meanwhile had its KLayout deck killed for
lack of memory. The first whole run ended the same way, without a verdict.

Because every check outside the decks ends in three minutes on its own, the
slice's checks were then run in parts, one after the other.

slice-nodecks-1: every check but drc and lvs
============================================

``signoff run signoff/gldpc_slice.toml --only`` with every check but drc and
lvs, ``-j 8``, in 3 minutes:

::

  PASS  slack        66 of 66 items passed
  PASS  clocks       24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      22 of 22 items passed
  FAIL  ir           1 of 3 items passed
          fail drop/VSS: 0.45492 % (at most 0.4), 5.46 mV at clkbuf_leaf_51_clk (964.016, 64.565)
          fail drop/VDD_DEC: 2.9401 % (at most 0.4), 35.3 mV at u_core (1421.67, 916.65)
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  figures: power_mw=183.97 setup_slack_ns=1.1276 hold_slack_ns=0.043383

Every other check passes: lock, size, structure, placement, grid, antenna,
crossings, equiv, design, parasitics, electrical, corners, macros, rtl,
routing, constrained, sdc, exceptions, bench, coverage and goals. The levels
check finds the partition's run PASS on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-nodecks-1
   * - setup / hold slack (ns)
     - +1.128 / +0.043
   * - clock skew / port skew (ns), clock slew (ps)
     - 0.074 / 0.035, 88.4
   * - power of the streaming workload (mW), partition included
     - 184.0 (175.1 in the partition)
   * - lines / branches covered (%)
     - 99.0 / 98.3
   * - mutants caught (all / control, %)
     - 90 / 90
   * - strip cells
     - 3,809 logic cells, 1,123 registers

The drop check
==============

The slice's only metal on VDD_DEC is a landing pad under each tap, on the
partition's TopMetal1 strap. The check gives the partition's whole current
(175.1 mW) to nodes at the middle of the partition's pin straps and carries
it there along the straps from the pads: 19.3 mA flows down each of the four
padded straps from y = 1312.6 to y = 916.65, and the worst node is the
partition's own pin at (1421.67, 916.65). On VSS the same nodes lie 41.6 um
above the pads at H/2, and the strip's ground, joined to the partition's
straps, sits at their 5 mV. These paths lie inside the partition, whose own
run judges its drop from the same taps (1.01% and 0.99%, core-signoff-3),
so both rows are pending as tool items.

``make check-ir-strip`` judges the strip's own share: OpenROAD's grid
analysis of the final slice DEF with each strip instance at its power from
slice-nodecks-1, the partition's left out, fed at the configuration's taps.

::

  PASS ir strip: VSS 0.060 % (at most 0.4) at FILLER_14_2005 (962.6400, 64.2600)
  PASS ir strip: VDD_AON 0.261 % (at most 0.4) at u_clamp._070_ (20.4900, 68.2910)

Its VDD_AON figure agrees with the sign-off check's (0.262%). With two of the
four always-on taps left out it reads 1.29% and fails. It does not count the
partition's return current through the strip's ground straps, which flows in
reality because the two grounds are joined at 37 straps.

The decks
=========

Three runs of drc and lvs alone were made on the same GDS files (slice
b970b891, partition 66723f06, the files that core-signoff-3 and
slice-nodecks-1 judged):

- slice-decks-0, ``--only drc,lvs -j 4``, started before core-signoff-3 had
  ended. Its lvs items all passed but one: opens, shorts, ports, devices,
  cell pins, the macro's edge, the GDS held to the database, and the top
  compared at 13,823 instances, 5,441 nets and 283 ports. The one that
  failed, inside/gldpc_core, found no passed run of the partition on its
  GDS, since core-signoff-3 had not yet ended. Its drc held the GDS to the
  database without a fault, then the kernel killed two of its KLayout decks
  for lack of memory while slice-signoff-2 held 34 GB beside it.
- slice-signoff-2, above.
- slice-decks-1, ``--only drc,lvs -j 4``, after core-signoff-3 had passed,
  with only ``make test`` beside it for its first 14 minutes. Its process held 1 GB for 25 minutes, then
  34 GB within five more, growing by 170 MB a minute, and had written no
  result after 36 minutes, when it was stopped.

Both deck rows are pending as tool items. ``make check-drc-slice`` stands in
for drc: the kit's main deck in KLayout, hierarchical (run_mode deep),
on the slice's GDS with the partition and the SRAMs inside (drc-slice-1). It
ran 67 minutes at 8 threads, 9.8 GB at its peak, and found no marker in the
slice's or the partition's layout. It found 16 Metal1 pin off-grid markers
inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV, pin corners 1 nm off the
grid, which the check lists and does not count, because the sign-off deck
check takes the kit's macros as black boxes. The deck's filler tables are
left out: the layout has no shape on any of its 14 filler layers, which the
check asserts from the deck's log, and a first attempt with every table had
its Activ filler table alone past 33 GB when it was stopped.
``make check-drc-fault`` runs the same deck on a kit inverter with a 0.10 um
Metal1 sliver beside it, and the check fails on its M1.a marker. The kit's
extra rules and density rules are not run, as in the partition's sign-off.
For lvs, slice-decks-0 and the partition's own lvs in core-signoff-3 stand
in, both on these files.

slice-nodecks-2: the part that make signoff runs
================================================

With the four tool rows in ``signoff/pending``, the same run of every check
but drc and lvs (``-j 8 --record``, the command that ``make signoff`` now
makes) ends:

::

  OPEN  ir           1 of 3 items passed
  SIGNOFF PARTIAL gldpc_slice (not signed off): 27 passed; open: ir;
    not applicable: frozen, rebuilt, faults, record; not run: drc, lvs

``make signoff`` then runs ``make check-ir-strip``, ``make check-drc-slice``
and their fault cases. The lvs stand-in, slice-decks-0, came from a run made
before the partition's run had passed, and ``make signoff`` does not repeat
it.

closure-2: the slice's whole run ends OPEN
==========================================

``make signoff`` from a clean checkout of commit ecdc4b8 on an empty build
folder, at 8 threads, 32 minutes in all, exit 0. Both levels were rebuilt
from synthesis, both GDS streamed by ``flow/stream_gds.py``
(*The slice's deck checks: the third try*), and the partition's whole run
(``SIGNOFF PASS gldpc_core: 30 passed``) came first. The slice's whole run,
in the order the checks ended:

::

  PASS  size         2 of 2 items passed, 1 s
  PASS  structure    7 of 7 items passed, 4 s
  PASS  placement    3 of 3 items passed, 9 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  grid         9 of 9 items passed, 18 s
  PASS  crossings    8 of 8 items passed, 19 s
  PASS  parasitics   3 of 3 items passed, 29 s
  PASS  equiv        6 of 6 items passed, 41 s
  PASS  corners      15 of 15 items passed, 41 s
  PASS  electrical   28 of 28 items passed, 42 s
  PASS  slack        66 of 66 items passed, 42 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  rtl          6 of 6 items passed, 47 s
  PASS  macros       7 of 7 items passed, 48 s
  PASS  constrained  26 of 26 items passed, 48 s
  PASS  clocks       24 of 24 items passed, 48 s
  PASS  exceptions   3 of 3 items passed, 49 s
  PASS  sdc          30 of 30 items passed, 49 s
  PASS  routing      6 of 6 items passed, 53 s
  PASS  bench        16 of 16 items passed, 137 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  power        4 of 4 items passed, 140 s
  PASS  gatesim      24 of 24 items passed, 143 s
  OPEN  ir           2 of 3 items passed, 157 s
  PASS  lvs          10 of 10 items passed, 165 s
  PASS  drc          3 of 3 items passed, 263 s
  PASS  mutants      2 of 2 items passed, 289 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
          fail drop/VDD_DEC: 2.9401 % (at most 0.4), 35.3 mV at u_core (1421.67, 916.65) [open: tool: ...]
  SIGNOFF OPEN gldpc_slice (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults

The only open item is the tool row of ``signoff/pending``. Both deck checks
pass (drc: 862 rules, no marker, the partition a black box checked by its
own run; lvs: 13,765 instances, 5,410 nets and 283 ports compared), and the
strip's VSS drop is under its share with the wider tap straps (*Floorplan*,
Power grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-nodecks-2
     - closure-2
   * - setup / hold slack (ns)
     - +1.128 / +0.043
     - +1.071 / +0.056
   * - clock skew / port skew (ns), clock slew (ps)
     - 0.074 / 0.035, 88.4
     - 0.050 / 0.029, 87.2
   * - power of the streaming workload (mW), partition included
     - 184.0
     - 184.05 (175.07 in the partition)
   * - drop VSS / VDD_AON / VDD_DEC (%)
     - 0.455 / 0.262 / 2.94
     - 0.318 / 0.263 / 2.94 (tool item)
   * - drc, lvs
     - not ended
     - pass, pass
   * - mutants caught (all / control)
     - 90% / 90%
     - 29 of 30 / 18 of 20
   * - lines / branches covered (%)
     - 99.0 / 98.3
     - 99.36 / 98.71
   * - strip cells (logic / placed)
     - 3,809 / 5,367
     - 3,809 / 5,335

The same run's own checks on the final layouts (the ``make signoff`` lines
after the sign-off runs) all pass, each with its fault case failing as it
must: ``check-ir-strip`` (VSS 0.307% with the partition's return current,
VDD_AON 0.262%), ``check-lvs-slice`` (68,148 devices and 5,371 nets matched,
188 nets reach their partition pins), ``check-upf``, ``check-mutant-proofs``,
``check-final-core`` and ``check-final-slice``, flat timing (9 of 9, setup
+0.893 ns, hold +0.028 ns), scan shift (8 and 10 chains), BIST on both final
netlists, the four-state reset check, the clamp simulation (11,740 checks)
and the floorplan checks.

closure-1, the clean run before it at commit c7e4e49, ended the slice with
``SIGNOFF FAIL`` on electrical alone: the clamp of dec_data[62] stood 1.46 mm
from its partition pin, whose load reached 313.2 fF against 300 fF. Its own
checks did not run, because make stops on that verdict.
