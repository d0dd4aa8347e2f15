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
