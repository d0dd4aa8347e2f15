==================================================
Compact derivative of the 150 MHz slice (release 1.5)
==================================================

Release 1.5 lays the 150 MHz grade out again on a die sized for 65% starting
utilization, 2425.44 x 1515.78 um (*Floorplan*, section *Compact
derivative (release 1.5)*). This record gives the trials of the partition's layout, the
floorplan decisions with their congestion maps, the timing settings made
again from the new layout and the sign-off runs. Each trial ran the flow of
its commit with the derivative's settings and the changes in its row, in a
build folder of its own; its sign-off figures come from ``signoff run
--only slack,electrical`` on its final layout.

Trials of the partition
=======================

Congestion is given as reported by the router's global route with release
1.4's held-back capacities (50%, 40%, 30% and 20% of Metal2 to Metal5):
gcell edges over the reduced capacity and, where any, edges with more wires
than free tracks (overflow). Release 1.4's partition had 460 edges over the
reduced capacity in its placement trial and 541 in its routing stage, none
overflowed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 16 16 16 16

   * - Trial
     - Change
     - Placement route
     - Routing stage route
     - Global-route slack, setup / hold (ns)
     - Sign-off setup / hold (ns)
   * - 1
     - release 1.4's stack and settings at placement density 0.65
     - 11,147 edges
     - 15,189 edges, 12 overflowed near (14.4, 316.8) um
     - -0.742 / -1.106
     - -0.726 / -0.016; recovery -0.672
   * - 2
     - routability-driven placement
     - 11,147 edges, the same placement
     -
     -
     -
   * - 3
     - routability-driven, the placer seeing the held-back capacities
     - 11,558 edges
     -
     -
     -
   * - 4
     - density 0.58
     - 120 edges overflowed
     -
     -
     -
   * - 6
     - partial blockages of 50% over the channels
     - 6,733 edges
     - 22,569 edges, none overflowed
     - -0.761 / -0.406
     -
   * - 7
     - LLR pairs north, message pairs south
     - 652 edges overflowed near (14.4, 360.0) um
     -
     -
     -
   * - 8
     - as 7, with the channels' partial blockages
     - 15,438 edges
     - 14,800 edges, none overflowed
     - -0.030 / -0.023
     - -0.935 (loader to LLR bank 6)
   * - 13
     - fences over the channels' far 60% for the banks' own logic, density 0.75
     - 8% of the die overflowed near (14.4, 115.2) um
     -
     -
     -
   * - 11, 12, 15
     - density 0.80, 0.75, 0.92
     - 6,294, 6,328 and 6,154 edges
     -
     -
     -
   * - 14
     - density 0.85
     - 5,376 edges
     - 8,478 edges, none overflowed
     - -0.032 / -0.125
     - +0.318 / +0.053; 3 slew pins over
   * - 16
     - as 14, repair aiming at +0.40 ns after the tree and on global routes
     - 5,376 edges
     - 6,878 edges, none overflowed
     - +0.263 / -0.130
     - +0.405 / +0.043
   * - 17
     - as 16, scan_en tree, placement repair at the slew limits, a tie cell for each constant input
     - 3,706 edges
     - 5,630 edges, none overflowed
     - -0.276 / -0.263
     - +0.037 / +0.037
   * - 18
     - as 17 without the tie cells
     - 5,120 edges
     - 4,100 edges, none overflowed
     -
     - +0.229 / -0.011
   * - 21
     - as 17, cuts at the technology LEF's 20 ohm in the flow's estimates
     - 5,328 edges
     - 8,099 edges, none overflowed
     - +0.498 / -0.193
     - +0.577 / +0.052
   * - 22
     - as 16, cuts at 20 ohm, no scan_en tree
     - 6,125 edges
     - 10,053 edges, none overflowed
     - +0.429 / -0.166
     - +0.338 / +0.046; slew pins over
   * - 23
     - as 21, no scan_en tree
     -
     -
     -
     - +0.244; worst SCE slew 1.670 ns

Trial 21 is the derivative's layout. ``make layout-c65`` on the settings of
commit b6986d7 builds it again byte for byte (final DEF of the partition
sha1 727cb3ff).

First trial
-----------

The first trial kept release 1.4's macro stack and settings, with the
placement density at 0.65. The layout at placement and its congestion map
(``flow/image.tcl`` and ``flow/congestion_picture.py`` on its placed DEF
and trial route):

.. image:: compact_c65_trial1_place.png
   :width: 500

.. image:: compact_c65_trial1_congestion.png
   :width: 500

The excess lies at the mouths of the eight channels, where each pair's
lanes enter the spine, and in two bars at the die's west and east sides
beside the LLR pairs. The congestion report names the nets in those bars:
rotated_llr, the row-pass delay line (delay_stage[n].llr_stage) and
datapath nets, whose registers the placer spread into the channels' far
ends and the band's corners (delay_stage[0].llr_stage[11] at (11.52, 83.16)
um, its neighbours up to 2,353 um apart). A channel is closed on three
sides, and above a macro only Metal5 runs east to west, so two cells in the
far ends of neighbouring channels are joined along the 15 um between the
column and the die's edge. In the routing stage the clock nets detoured
the same way: the hold repair on global routes found -1.106 ns at an SRAM's
BIST address and put in 2,731 hold cells, and those on rst_n and on the
read gates' enables left recovery at -0.672 ns and setup at -0.726 ns.

The partition's static drop on the first trial, fed at the derivative's
taps alone with release 1.4's grid, is 0.88% (10.61 mV), against the
partition's share of 1.2% (design review C2). The sign-off's ir check
extracts routed nets, so it ran on the first trial's routed DEF, whose grid
and cells are those of its placement; on the placed DEF it stops with
"extraction found no routed net".

Floorplan decisions
-------------------

Routability-driven placement changed nothing. Spreading the cells further
(trial 4) filled more of the channels and overflowed. Partial blockages
over the channels (trial 6) moved the excess into the LLR section of the
spine, the narrowest, and the routing stage's route grew to 22,569 edges.
Stacking the LLR pairs north (trials 7 and 8) took the through traffic
away from the narrow spine, but put the loader 1,300 um from the LLR banks
that it writes, and its write data missed by 0.935 ns. Fences that keep the
far ends of the channels for the banks' own logic (trial 13) pushed their
repair buffers and ties outside and overflowed at the die's side.

A higher density answers the cause directly: with the target at 0.85 the
placer keeps the cells in the spine, the band and the channels' mouths,
about 1.4 mm2 for 1.17 mm2 of cells, and the far ends of the channels hold
little more than the banks' registers. The bars at the die's sides shrink to
a few edges and the routing stage's route ends without overflow. The
layout at placement and its congestion maps at placement and in the routing
stage:

.. image:: compact_c65_place.png
   :width: 500

.. image:: compact_c65_place_congestion.png
   :width: 500

.. image:: compact_c65_route_congestion.png
   :width: 500

The rest of the excess lies in the spine's middle over the crossbars and at
the LLR channels' mouths. Every edge there still has free tracks, and the
detailed router ends with no violation.

Timing settings
===============

At 0.85 the remaining misses were in sizing: drivers of long nets left at
the smallest size, which the repairs had judged good enough. The flow's
repair aimed at +0.05 ns, below the setup goal of +0.334 ns, and it times
vias at the platform's estimate of 2 ohm a cut, where sign-off extracts the
technology LEF's 20 ohm (Via1 to Via4). With the repair aiming at +0.40 ns
and the cuts at 20 ohm, the flow's estimate on global routes (+0.498 ns)
and sign-off (+0.577 ns) agree to within 0.08 ns, where trial 17 had
estimated +0.653 ns after repair and signed off at +0.037 ns.

scan_en has its own buffer tree (``flow/scan_tree.tcl``): 12,182 loads, 10
levels and 1,787 sg13g2_buf_4, worst estimated slew 0.373 ns. With it,
placement's design repair works to the slew limits themselves (release 1.4
keeps 10% in hand). On a build of the same settings before the via change,
the worst SCE slew after extraction was 0.532 ns with the tree, and 2.579
ns at eight SCE pins without it, with the repair at the slew limits. On
trial 23, trial 21's settings without the tree, the worst SCE slew after
extraction is 1.670 ns and setup +0.244 ns, below the goal; so the tree
stays, and the 10% margin is not needed with it.

The clock trees' lead, insertion delay, delay cells and hold cells by stage,
set again from this layout at slow and fast, are in
*Clock tree of gldpc_core and the SRAMs*, section *Compact derivative
(release 1.5)*.

Framer-input hold offset
------------------------

The routing stage of the slice holds the 67 framer inputs (llr_data,
llr_valid, llr_last) and dec_ready further by the offset between the
strip's own mean clock arrival and the flat one, which takes in the
partition's registers. Release 1.4 typed in 0.065 ns, read from its
sign-off reports. The derivative's settings name the ports instead
(``port_hold_measure``), and ``flow/port_hold_measure.tcl`` measures the
offset on the slice's tree before routing, from the partition's fast
register latencies of its routed layout (``flow/clock_latency.tcl``).
Its report in the slice's build (``reports/port_hold_measure.rpt``)::

  registers      count  mean_ns early_ns
  top             1059   1.4764   1.4025
  partition      12085   1.3900   1.3204
  flat           13144   1.3969   1.3270
  difference of the means 0.0794 ns, of the early means 0.0755 ns
  offset 0.0755 ns

The same script reads 0.0690 ns on release 1.4's layout. Its fault cases
(``make check-port-hold-faults``, in the derivative's sign-off recipe) stop
without an offset on a missing partition report, on a report without
registers and with more than the fast corner loaded, at either level.

Static drop
-----------

Each level's drop is fed at the derivative's taps alone (``power.sources``
of its configuration), with release 1.4's straps (*Floorplan*, section
*Compact derivative (release 1.5)*, *Power grid*). The figures of the record
runs core-c65-rec-1, slice-c65-rec-1 and flat-c65-rec-1, and of the
streaming run beside flat-c65-rec-1:

.. list-table::
   :header-rows: 1

   * - Level and net
     - Share
     - Derivative
     - Release 1.4 (release-9)
   * - Partition, VDD_DEC
     - 1.2%
     - 0.668% (8.02 mV)
     - 0.81%
   * - Partition, VSS
     - 1.2%
     - 0.866% (10.4 mV)
     -
   * - Flat at the decoder's peak, VDD_DEC / VSS / VDD_AON
     - 1.6%
     - 0.668% / 0.695% / 0.238%
     - 0.81% / 0.72% / 0.28%
   * - Flat at the strip's peak, VDD_DEC / VSS / VDD_AON
     - 1.6%
     - 0.439% / 0.429% / 0.289%
     -
   * - Slice, VSS / VDD_AON
     - 0.4%
     - 0.280% / 0.285%
     -
   * - Slice, VDD_DEC
     - 0.4%
     - 1.409% (16.9 mV), the 'tool:' row of ``signoff/pending``
     - 2.51%
   * - Strip with the partition's return current (``make check-ir-strip``)
     - 0.4%
     - VSS 0.276%
     - 0.303%

The partition's worst VSS point lies at (1652.12, 1129.92) um, north of the
VSS tap row at y = H/2 and between its taps at W/2 and 5W/6; the worst
VDD_DEC point lies at the partition's south edge below the spine, 826 um
south of the tap row. Moving the VDD_DEC row from 3H/4 to 5H/8 (design
review C2) brought that point nearer than in release 1.4. The slice's
VDD_DEC row reads lower than release 1.4's for the same reason; its cause
is that of release 1.4's row, and the flat run and the partition's run stand
in for it.

Power against release 1.4
-------------------------

The derivative draws less than release 1.4 at both peaks: 156.04 against
158.71 mW at the decoder's peak and 97.82 against 99.72 mW at the strip's,
over the same bench windows. ``make power-by-class`` sums the sign-off's
own per-instance power table (``power/instances.tsv``) of each run by class
of cell; release 1.4's runs are ``signoff run
signoff/gldpc_slice_flat_150.toml --only power`` on its layout built at the
head, byte-equal to release-9's, which reproduce 158.71 and 99.717 mW (run
p14-power-1). At the decoder's peak (output of ``scripts/power_by_class.py``):

.. Written by scripts/power_by_class.py from release 1.4 (p14-power-1) and the derivative (flat-c65-rec-1).

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.4, cells
     - release 1.4, mW
     - derivative, cells
     - derivative, mW
     - Change, mW
     - of it switching, mW
   * - macros
     - 16
     - 58.81
     - 16
     - 58.81
     - -0.00
     - -0.00
   * - registers
     - 13,228
     - 60.17
     - 13,228
     - 60.60
     - +0.43
     - +0.54
   * - clock gates
     - 133
     - 0.54
     - 133
     - 0.52
     - -0.02
     - -0.02
   * - clock tree buffers
     - 2,505
     - 20.71
     - 2,834
     - 18.16
     - -2.55
     - +0.53
   * - hold cells
     - 1,110
     - 0.26
     - 1,711
     - 0.58
     - +0.32
     - +0.14
   * - scan_en tree
     - 0
     - 0.00
     - 1,791
     - 0.00
     - +0.00
     - +0.00
   * - repair buffers
     - 12,196
     - 7.42
     - 9,120
     - 6.39
     - -1.03
     - -0.90
   * - ties and fillers
     - 181,799
     - 0.00
     - 86,189
     - 0.00
     - +0.00
     - +0.00
   * - logic
     - 35,091
     - 10.78
     - 35,171
     - 10.97
     - +0.18
     - +0.18
   * - total
     - 246,078
     - 158.71
     - 150,193
     - 156.04
     - -2.67
     - +0.47

The fall is in the clock tree (-2.55 mW) and the repair buffers (-1.03 mW).
The derivative's clock tree has 2,834 cells against 2,505, but its builder
chose small inverter pairs over the die's shorter runs (1,365 sg13g2_inv_2
and 237 sg13g2_buf_8 against 1,137 sg13g2_buf_2, 592 sg13g2_buf_8 and 74
sg13g2_buf_16 in release 1.4), whose internal power is lower; its
switching power rose by 0.53 mW. Placement repair needed 9,120 buffers
against 12,196, since the signal wire is 8% shorter (5.55 against 6.03 m,
wire_length_um of the flat runs). The rises are small: registers +0.43 mW,
the hold cells +0.32 mW (1,711 hold and delay cells against 1,110) and
the rest of the logic +0.18 mW. The scan_en tree's 1,791 buffers draw
nothing in function, where scan_en stays low. The macros draw the same.
At the strip's peak the same classes move the same way (clock tree -1.96
mW, repair buffers -0.58 mW, hold cells +0.38 mW, registers +0.19 mW).
``make power-by-class-fault`` shows the table's check failing when the
largest row of a run is left out.

``make power-breakdown``, the breakdown by unit, placed no register of the
150 MHz datapath's Hamming inputs (ham_lane_msg, ham_due_word) and the
buffers that drive only them, so it failed on release 1.4's run with 267
cells without a unit (p14-power-1); the derivative has the same registers. Its name rules now count ham_lane_msg with the
crossbars and ham_due_word with the write side; it then places every cell
of both runs (release 1.4 at 158.71 mW, the derivative at 156.04 mW, both
within 0.000% of the sign-off), and its fault case still fails. By unit the
partition's clock tree falls from 11.8% to 10.5% of the total, and no
other unit moves by more than 0.5 points.

Sign-off runs
=============

The record runs ran on the build of ``make layout-c65`` (run layout-c65-1),
the release run in a clean checkout of commit 37e0d68 on an empty build
folder; both built the same final DEF and GDS of each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Main figures
   * - core-c65-rec-1
     - gldpc_core_c65 ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +0.577 ns, hold +0.0516 ns; 147.02 mW, 1.159 uJ a frame
   * - slice-c65-rec-1
     - gldpc_slice_c65 ``--record``
     - SIGNOFF OPEN on ir (the tool row), 29 passed
     - setup +0.396 ns, hold +0.055 ns; drop/VDD_DEC 1.409%
   * - flat-c65-rec-1
     - gldpc_slice_flat_c65-workload ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +0.400 ns, hold +0.0467 ns; 156.04 mW, 1.2305 uJ
   * - (same folder)
     - gldpc_slice_flat_c65-streaming ``--record``, five items
     - 5 passed
     - 97.82 mW
   * - release-10
     - all four, by ``make signoff-c65``
     - PASS ``--release``, OPEN on the tool row, PASS ``--release``, 5 passed
     - the same figures; each record item passed

The release run, its own checks, hand-off, density and manifest are in
``runs/release.rst``, section *Release 1.5*. The partition's run extracts
vias at the technology LEF's resistance, which the flow's estimates now use
too, and its setup (+0.577 ns) is within 0.08 ns of the flow's estimate on
global routes (+0.498 ns). The slice's setup (+0.396 ns, from the partition's pin dec_data[18]) and
the flat run's (+0.400 ns, from u_core.u_output.read_pointer[1]) end at the
same port flop, u_port_out.line_data[18]: the path from the partition's
output unit into the strip. They pass the goal of +0.334 ns by about 0.06
ns, against +0.586 ns in release 1.4. The strip's settings change only the
die, the taps, the placement density (0.65) and the measured framer-input
hold offset; the output path was not worked on further.
