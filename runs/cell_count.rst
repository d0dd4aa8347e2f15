==========================
Cell count of both levels
==========================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with registers
kept as written and the units' hierarchy kept in place. Counts are taken after
the scan swap, so every register is counted as the scan flop
``sg13g2_sdfrbpq_1``. The RTL was the working state of 22 December 2026, before
RTL freeze.

.. list-table:: gldpc_core
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Scan flops
     - Area (um2)
   * - Datapath (rotations, adders, delay lines, write-back)
     - 1
     - 21,188
     - 6,215
     - 530,814
   * - Hamming processors
     - 2
     - 9,330
     - 1,726
     - 178,080
   * - SPC processors
     - 4
     - 4,999
     - 1,020
     - 100,527
   * - Syndrome
     - 1
     - 3,135
     - 407
     - 52,405
   * - Output unit
     - 1
     - 2,295
     - 537
     - 49,408
   * - Loader
     - 1
     - 1,011
     - 247
     - 22,461
   * - Scheduler
     - 1
     - 867
     - 232
     - 19,966
   * - Message bank wrappers, without macros
     - 8
     - 1,771
     - 712
     - 56,622
   * - LLR bank wrappers, without macros
     - 8
     - 1,500
     - 664
     - 50,558
   * - BIST controller
     - 1
     - 177
     - 37
     - 3,569
   * - Top-level glue
     - 1
     - 126
     - 0
     - 1,141
   * - Standard cells
     -
     - 46,399
     - 11,797
     - 1,065,550
   * - SRAM macros
     -
     - 16
     -
     - 1,174,046

.. list-table:: gldpc_slice, always-on strip (gldpc_core as a black box)
   :header-rows: 1

   * - Unit
     - Cells
     - Scan flops
     - Area (um2)
   * - Output port flops and closing beat
     - 1,982
     - 621
     - 50,987
   * - Counters
     - 632
     - 248
     - 19,762
   * - Input port flops and discard
     - 621
     - 154
     - 13,701
   * - AXI4-Lite registers
     - 401
     - 60
     - 6,907
   * - Power sequencer
     - 245
     - 34
     - 3,957
   * - Clamps
     - 131
     - 0
     - 1,183
   * - Reset synchronizers (3), clock gate, ties
     - 15
     - 6
     - 497
   * - Total
     - 4,027
     - 1,123
     - 96,994

Against the plan
================

The plan estimated 31,000 instances, 29,000 of them in the partition and about
2,000 in the strip. The partition has 46,415 instances, of them 46,399 cells
and 16 macros (60% over), and the strip 4,027 (101% over). The partition's excess is in the datapath, where 4,096 of the
6,215 flops delay the LLR and the column message of every lane alongside the
processors, and in the Hamming processors (4,665 cells each). The plan's rule
for a count more than 25% over the estimate (a 48-lane processor side,
reviewed as an architecture change) therefore applies; the study is in *A
48-lane processor side*. The outline in the
floorplan is sized on these counts and must be derived again if the processor
side changes.

An earlier synthesis of the same day, on an earlier state of the datapath and
Hamming processor RTL, gave 47,810 cells and 13,785 registers (2,159,893 um2
with macros). The first outline (2902.08 x 1731.24 um for the partition) was
sized on it and was replaced when the count fell.

A later synthesis of the same day gave 49,071 partition cells with the same
11,797 registers (2,091,574 um2 with macros), inside the outline's window.

Spare cells
===========

The spare islands of release 1.2 are created after global placement
(*GLDPC slice: integration notes*, Spare cells), so the floorplan's counts
above hold none. ``flow/cell_count.tcl`` puts every instance named
``spare_*`` into a unit of its own, ``(spares)``, and placement writes that
count to ``reports/place_cell_count.rpt`` beside the logic cells. The
figures below come from a placement of the RTL of commit a69a98a, with its
clock gates, and the spares. The logic cells after global placement include
the buffers of timing-driven placement, and so exceed the counts of
synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells, synthesis / global placement
     - Spare cells
     - Ties
     - Spare area (um2)
     - Spares over logic cells
   * - gldpc_core
     - 47,887 / 55,089
     - 234
     - 72
     - 3,363.9
     - 0.49% / 0.42%
   * - gldpc_slice (strip)
     - 4,019 / 4,579
     - 26
     - 8
     - 373.8
     - 0.65% / 0.57%

Not checked: the counts rest on the RTL before freeze and change with it.
