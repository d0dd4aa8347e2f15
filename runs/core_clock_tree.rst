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

