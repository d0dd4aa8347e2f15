======================================
Clock tree of gldpc_core and the SRAMs
======================================

The SRAMs hold their inputs for up to 1.07 ns after the clock at the slow
corner and 0.42 ns at the fast corner, and a register's clock-to-output is
0.27 to 0.39 ns. The plan therefore clocks the sixteen macros about 0.7 ns
ahead of the bank registers at the slow corner. All runs below start from the
same placement (49,055 cells after synthesis) and time the slow and fast
corners together, with placement estimates for the wires.

Cause
=====

With the macros on the register tree, the tree builder balanced their 48
clock pins against the 11,797 registers, and hold repair then filled the
SRAM inputs with delay cells (1,310 hold buffers in one pass, worst hold
before repair -0.906 ns at u_memories.u_llr_bank_3.u_sram/A_BIST_DIN[7]).

A branch of repeaters from the clock pin up each macro column, 400 um apart,
reached the macros 0.275 ns after the registers at the slow corner, because
the SRAMs sit at the die's west and east edges and the clock enters in the
middle of the south edge. A tree built for the macros alone did no better
(1.52 ns against 1.38 ns for the registers): nothing reaches the macro
columns sooner than the register tree reaches the farthest registers.

Fix
===

The macros get a tree of their own, and the register tree starts behind
delay cells on the path common to every register until the macros lead by
0.70 ns at the slow corner. Four cells (sg13g2_dlygate4sd1_1) were needed.
The lead is 0.17 to 0.20 ns at the fast corner, where hold repair covers the
rest.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Macros minus registers, slow (ns)
     - Macros minus registers, fast (ns)
     - Hold cells after the tree
   * - on the register tree
     - about 0
     - about 0
     - 1,383
   * - repeater branch
     - +0.275
     - +0.142
     - 1,737
   * - own tree, four delay cells before the registers
     - -0.779
     - -0.202
     - 510
   * - as committed (core-route-3)
     - -0.729
     - -0.174
     - 574

In the committed run the registers' mean arrival is 2.211 ns at the slow
corner (2.188 to 2.266) and the macros' 1.482 ns (1.419 to 1.514).

Not checked
===========

The counts come from the flow's own estimates before routing. The sign-off
runs judge hold on extracted wires (*Sign-off of gldpc_core*). The first row
was measured without the extra 0.05 ns of hold margin at the SRAM inputs, so
its hold cell count is low by comparison, and its lead was not measured
per corner.

Gated branches (release 1.2)
============================

Release 1.2 clocks 11,533 of the partition's 11,821 registers through 131
clock gates (*GLDPC decoder slice: specification*, section Clock gating). The
tree must give each gated net a tree within the fanout and slew limits and
balance the gated registers against the 288 free ones. The target is the
flow's own: a tree skew of at most 0.15 ns (``cts_max_skew``), and every
register, gated or free, within 0.25 ns of every other at both corners in
the flow's estimates after the tree, with the macros still leading the
registers by 0.70 ns at the slow corner.

Named one by one to the tree builder (``-clk_nets`` with the clock port and
the 131 gate outputs), each gated net got a tree of its own, but nothing
balanced them against one another or against the free registers: the
registers arrived between 1.476 and 2.977 ns at the slow corner and between
0.704 and 1.421 ns at the fast corner, and hold repair took 2,073 cells.
Built from the clock's source, the builder traces through every gate and
balances its branch against the rest of the tree, and the committed flow
does this. Two delay cells then give the macros their lead.

.. list-table:: Arrival at the register clock pins after the tree, committed layout with spare cells (ns)
   :header-rows: 1

   * - Registers
     - Count
     - Slow, min to max
     - Fast, min to max
   * - behind the 131 gates
     - 11,533
     - 2.275 to 2.399
     - 1.021 to 1.182
   * - free
     - 288
     - 2.277 to 2.368
     - 1.027 to 1.157
   * - all
     - 11,821
     - 2.275 to 2.399 (spread 0.124)
     - 1.021 to 1.182 (spread 0.161)
   * - SRAM clock pins
     - 48
     - 1.426 to 1.519 (lead 0.855)
     - 0.800 to 0.909 (lead 0.234)

The means of single gated groups lie between 2.279 and 2.396 ns (slow) and
between 1.024 and 1.180 ns (fast), so no group stands apart.
``reports/clock_arrival_gated.rpt`` in the build gives every gate's registers
at both corners. The enable check of each gate (its Liberty setup and hold on
GATE) is timed like any other check in every mode of the sign-off.

.. list-table:: Hold cells
   :header-rows: 1

   * - Layout
     - After the tree
     - Final
   * - release 1.1 (commit aa642b1, clean build)
     - 392
     - 662
   * - release 1.2, gates named one by one (trial, before spares)
     - 2,073
     - not routed
   * - release 1.2, tree from the source (trial, before spares)
     - 514
     - not counted
   * - release 1.2, committed, with spare cells
     - 404
     - 1,850

The hold cells that routing adds rose from 270 to 1,446. The sign-off's hold
slack stays positive (*Sign-off of gldpc_core*); the cause of the rise, the
extracted gated branches against the estimates that the tree was balanced on,
was not studied further, and the extra cells are counted in the power of the
release.


Compact derivative (release 1.5)
================================

The derivative keeps the tree's targets (0.70 ns of macro lead at slow
against the mean register arrival, 0.15 ns of tree skew) and builds its
trees again on its own placement. The figures are the flow's after the tree
and its repairs (``reports/clock_arrival_repaired.rpt`` of each level and
the clock-tree stage's log), from ``make layout-c65`` on the derivative's
settings; release 1.4's come from the same reports of its layout, byte-equal
to release-9's.

.. list-table:: Clock tree, derivative against release 1.4 (ns)
   :header-rows: 1

   * - Figure
     - Derivative, slow
     - Derivative, fast
     - Release 1.4, slow
     - Release 1.4, fast
   * - Partition registers' insertion delay, mean (min to max)
     - 2.278 (2.173 to 2.338)
     - 1.057 (0.995 to 1.148)
     - 2.306
     - 1.075
   * - SRAM clock pins, mean
     - 1.323
     - 0.716
     - 1.517
     - 0.866
   * - Macro lead against the mean register
     - 0.955
     - 0.342
     - 0.790
     - 0.209
   * - Macro lead against the latest register
     - 1.015
     - 0.432
     - 0.839
     - 0.311
   * - Delay cells ahead of the partition's register tree
     - 1 (sg13g2_dlygate4sd1_1)
     -
     - none
     -
   * - Slice registers' insertion delay, mean
     - 3.398
     - 1.510
     - 3.259
     - 1.471
   * - AXI delay cells in the strip (gap left to core_clk)
     - 12 (0.045)
     -
     - 13 (-0.050)
     -

Release 1.4's tree reached the 0.70 ns target without a delay cell; the
derivative's fell short of it and took one delay cell ahead of the register
tree, which the flow then balanced again, so its lead ends above release
1.4's. The registers arrive 0.03 ns earlier than in release 1.4 and the
macros 0.19 ns earlier; the macros' tree was not traced branch by branch, so
the cause of their earlier arrival is not given here. The fast lead (0.342 ns) keeps the SRAM inputs' hold, which the
sign-off judges at +0.0516 ns worst in the partition.

Hold cells by stage
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Derivative, partition
     - Release 1.4, partition
     - Release 1.4, trial-2
     - Derivative, slice
     - Release 1.4, slice
   * - After the tree (of them from placement)
     - 240 (9)
     - 479 (16)
     - 393 (8)
     - 58
     - 42
   * - Added by routing
     - 1,157
     - 355
     - 372
     - 60
     - 81
   * - Final
     - 1,397
     - 834
     - 765
     - 104
     - 123

Counted from ``reports/cts_hold_cells.rpt``, the routing stage's log and the
hold cells of each final DEF. Release 1.4's columns are its layout built at the head, byte-equal to
release-9's; trial-2 is the grade's trial (``runs/grade_150.rst``). The
slice's final DEF holds 104 of the 118 cells that its two stages inserted
(release 1.4: 123 of 123); where the other 14 went was not traced. The routing stage repairs hold on global
routes to 0.06 ns of margin; in the derivative 914 of its 1,157 cells came
in the repair's last pass. How many of them the extracted wires need was
not measured. The sign-off's hold slack stays positive (+0.0516 ns
at fast in the partition's sign-off). The 563 cells above release 1.4's
final count, 1.25% of the partition's 45,040 logic cells, are counted in
its cells and power.
