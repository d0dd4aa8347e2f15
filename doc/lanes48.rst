========================
A 48-lane processor side
========================

The 48-lane processor side keeps the memory side as it is. Every access still
moves 64 messages (one 32-bit word from each of the eight message banks, or 64
LLRs from a frame buffer), and the read rotation, the tile-mode lane
permutation, the inverse permutation, the rotation back and the write
registers stay 64 messages wide. A staging buffer between the crossbars and
the processors converts 64 messages per access into 48 processor lanes per
cycle and back. Lanes 0 to 31 feed the Hamming processor or SPC processors 0
and 1, and lanes 32 to 47 feed SPC processor 2. A cycle carries three
16-message single-parity checks (segment checks or tile-check pairs), or one
Hamming check and one segment check.

The study applies the sizing rule of *GLDPC decoder slice: architecture*,
section Sizing. Every figure is measured, with its source, or an estimate with
its basis. No 48-lane RTL exists, so none of it was synthesized or simulated.

Schedule
========

A pass moves 4,096 messages, so at 48 lanes it needs at least 85.3 cycles. The
schedule below takes 86 cycles for every pass through the processor lanes.
Cycle c counts the cycles at which processor inputs are registered, from 0 at
the start of the pass. The output pass decides from V and C without the
processors and keeps its 64 cycles.

* Row pass (86 cycles): rows 0 to 31 on the Hamming processor, half h of
  row r at c = 2r + h. Rows 32 to 47 on SPC processor 2, segment s of row
  32 + j at c = 1 + 4j + s (cycles 1 to 64). Rows 48 to 63 (64 segments) on
  the free SPC processors, two at cycle 64 and three per cycle up to 85.
* Tile pass (86 cycles): the 128 check pairs (checks 2p and 2p + 1 of group
  g) in group order, three per cycle pair, half 0 at c = 2P and half 1 at
  c = 2P + 1, in 43 cycle pairs.
* Prelude (86 cycles): 256 segments with a zero row message, three per cycle.

A read (a row, or one half of a tile group) is sampled by the banks four
cycles before its first processor cycle, one earlier than today for the
buffer's select stage. Reads stay at one per cycle at most, three in four
cycles in the steady state. SPC processor 2 starts one cycle late so that its
rows are written on odd cycles and the Hamming rows on even ones. Both halves
of a check pair reach their processor in consecutive cycles, as the tile mode
requires. The rotation and the tile permutation act on whole words ahead of
the buffer, which therefore holds messages in check order (a segment or check
pair is word lanes 2s and 2s + 1 of all eight words, a Hamming half word lanes
4h to 4h + 3). The rotation and the permutation then share one stage, two
8:1 selections deep. The size estimate assumes that each processor lane bit
selects among four positions and each stored bit among four sources.

Staging buffer
--------------

The depths count each 64-message set from its write until its last use.

.. list-table::
   :header-rows: 1

   * - Side
     - Contents per message
     - Depth
     - Bits
   * - Input, after the rotation
     - LLR and C, 8 bits (row pass), or V, 4 bits (tile pass)
     - 2 rows or 3 tile halves
     - 1,024 in four 256-bit slots, of which 512 replace today's rotation
       registers
   * - Output, after the LLR add
     - V or C, 4 bits, and the row-pass decision, 1 bit
     - 3 rows or 3 tile halves
     - 960 in three 320-bit entries, of which 320 replace today's LLR-add
       registers

The output side writes a row or tile half only when all 64 results are
present. A write is therefore still one word per bank, and the arbiter takes
one complete entry per cycle. The syndrome unit still receives 64 decisions
per written row. Rows arrive out of order, and its first and last flags must
mark the first and last row written in the pass.

Loop and distances
------------------

A message now reaches write-back in 8 + L cycles plus its waiting time in the
two sides of the buffer, against 7 + L today (*GLDPC decoder slice:
specification*, section Cycle budget, L_SPC = 5 and L_HAM = 7). The
read-after-write distances are the smallest number of cycles from a bank's
sampling of a write to its sampling of the dependent read, counted over every
read of an eight-iteration frame in both schedules.

.. list-table::
   :header-rows: 1

   * - Figure (cycles)
     - 64 lanes
     - 48 lanes
   * - Loop, Hamming rows (one cycle of waiting)
     - 14
     - 16
   * - Loop, rows 32 to 47 on SPC processor 2 (three cycles)
     - 12
     - 16
   * - Loop, tile halves (two cycles), rows 48 to 63, prelude
     - 12
     - 15, 14 or 15, 14
   * - Row pass reads C of the previous tile pass
     - 56
     - 79
   * - Tile pass reads V of the previous row pass or the prelude
     - 58
     - 80
   * - Next write of a word after its read
     - 82
     - 109

The worst loop stays two cycles inside the specification's limit of 18 cycles.
Rows 48 and 49 wait a cycle for the write port behind the last Hamming rows.
The output side absorbs this wait, and the two-slot stall of each row pass
disappears. Because the intervening pass grows by 22 cycles and the loop by at
most 4, the alternating pass order holds with more margin than today and needs
no drain between iterations.

Frame time
----------

The measured frame of 1,183 cycles (bench run ``workload``, figure
``bench_frame_cycles``, in *Sign-off of gldpc_core*, section core-signoff-3:
the partition signed off) holds the prelude, sixteen passes, sixteen stall
cycles and the output pass, 1,168 cycles together. The other 15 are, by
difference, the drain after the last write and the turn to the next prelude,
one more at 48 lanes because of the select stage.

.. list-table::
   :header-rows: 1

   * - Item (cycles)
     - 64 lanes
     - 48 lanes
   * - Prelude
     - 64
     - 86
   * - Eight iterations, 16 passes
     - 1,024
     - 1,376
   * - Write-port stalls
     - 16
     - 0
   * - Output pass, drain and turn-around
     - 79
     - 80
   * - Frame
     - 1,183 (measured)
     - 1,542 (estimate)
   * - Limit
     - 1,400
     - 1,866 (1,400 x 64/48, rounded down)

The frame grows by 30%, less than 64/48, because the stalls disappear and the
output pass does not scale.

Size estimate
=============

The 64-lane counts are those of *Cell count of both levels*, table gldpc_core.
The processors and the lane logic of ``gldpc_datapath`` between the two sides
of the staging buffer scale with processor lanes. The other units work on
whole 64-message accesses and stay as measured.

.. list-table::
   :header-rows: 1

   * - Unit
     - 64 lanes (measured)
     - 48 lanes (estimate)
     - Basis
   * - Datapath, 64-wide logic and registers
     - 10,627
     - 10,803
     - unchanged, plus a second slot tag line (176 registers) for Hamming
       and SPC work of different rows in one cycle
   * - Datapath, delay lines and processor inputs
     - 4,352
     - 3,264
     - ``delay_llr`` and ``delay_column`` (8 stages of 256 bits each) and
       ``lane_msg`` (256 bits) cut to 48 lanes
   * - Datapath, lane logic
     - 6,209
     - 4,657
     - three quarters of ``row_inputs``, the tap select (``due_llr``,
       ``due_column``, ``due_result``), the LLR add and the decision adders
       (3,840 structure cells)
   * - Staging buffer, input side
     -
     - 1,961
     - 512 more registers, 896 structure cells of 4:1 selects
   * - Staging buffer, output side
     -
     - 2,710
     - 640 more registers, 1,280 structure cells of 4:1 selects
   * - Hamming processors
     - 9,330
     - 4,665
     - one of the two measured instances
   * - SPC processors
     - 4,999
     - 3,749
     - three of the four measured instances
   * - Scheduler
     - 867
     - 1,734
     - doubled for the read pattern, the processor assignment and the buffer
       pointers (the least certain figure)
   * - Syndrome, output unit, loader, bank wrappers, BIST, top-level glue
     - 10,015
     - 10,015
     - whole 64-message accesses, unchanged
   * - Partition
     - 46,399
     - 43,558
     - 50% over the estimate of 29,000

The datapath's measured 21,188 cells are split by the structure count of its
RTL. Registers count as one cell each. Its other logic (14,973 cells) is 1.617
times the structure count (9,260 cells, counting a 2:1 or 4:1 multiplexer as
one cell, an 8:1 multiplexer as three, a 4-bit saturating adder as 16 and a
sign adder as 8), and new logic is estimated with the same count and factor.
The 64-wide part holds the read rotations (``read_a``, ``read_b``),
``rotated_llr``, the tile permutation (``tile_inputs``), the inverse
permutation, the rotation back (``returned_data``), the write registers and
the output-pass decisions (``out_bits``).

The estimate of 43,558 cells is above the limit of the 25% rule (36,250). The
structures that do not scale hold about 21,500 cells, and the part that scales
still needs about 16,300 at 48 lanes. Even with a staging buffer and scheduler
at no cost the partition would have 37,844 cells (30% over). Applied to the
45,991 logic cells that the sign-off run reports for its netlist (*GLDPC
decoder slice*, section Status), the saving of 2,841 cells gives about 43,150.
The standard-cell area falls from 1,065,550 um2 to about 1,004,500 um2
(registers at 63.50 um2, other datapath cells at their measured mean of 9.09
um2). With the sixteen macros (1,174,046 um2) the partition shrinks by 2.7%,
and the outline would barely change.

Throughput and power
====================

A frame carries 4,096 coded bits and 3,329 payload bits (*GLDPC decoder slice:
specification*, section Code properties). At 133 MHz the 64-lane slice decodes
112,400 frames per second (460 Mbit/s coded, 374 Mbit/s payload) and the
48-lane slice about 86,300 (353 Mbit/s coded, 287 Mbit/s payload).

The requirements name a 2.5G transport, twelve slices interleaved by frame and
about 23% overhead, but not the rate that one slice must carry, nor whether
2.5G counts the payload or the line with its overhead. This study therefore
sets no per-slice requirement. Twelve slices carry 4.49 Gbit/s of payload at
64 lanes and 3.45 Gbit/s at 48. Both exceed 2.5 Gbit/s under either reading if
the twelve share one 2.5G stream, which the requirements do not say.

The decode workload draws 175.1 mW at the typical corner (*Sign-off of
gldpc_core*, section core-signoff-3: the partition signed off), 1.56 uJ per
frame. A 48-lane frame makes the same memory accesses and check evaluations.
Its energy stays about the same, with some more clock energy for the longer
frame, and the decoding power falls to about 134 mW (estimate). The partition
already meets its share of the static IR drop, and the lower peak gains
nothing that is needed.

Comparison and recommendation
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 lanes
     - 48 lanes
   * - Partition cells
     - 46,399 (measured), 45,991 logic cells at sign-off
     - 43,558 (estimate), about 43,150 logic cells
   * - Standard-cell area, with macros (um2)
     - 1,065,550 and 2,239,596 (measured)
     - 1,004,500 and 2,178,500 (estimate)
   * - Frame time (cycles)
     - 1,183 (measured)
     - 1,542 (estimate)
   * - Frames per second at 133 MHz
     - 112,400
     - 86,300
   * - Risk of the re-packing
     - none, the partition is signed off
     - new assignment and buffer control, RTL freeze reopened, verification,
       synthesis, floorplan and layout again

The study recommends keeping 64 lanes and correcting the planned size of the
partition to the measured count. The 48-lane side saves about 6% of the
partition's cells and 3% of its area, stays 50% over the estimate and cannot
reach the 25% line even with a staging buffer at no cost. In exchange it costs
23% of the throughput and reopens a signed-off partition. With a single
Hamming processor the west and east halves of the spine also lose their
symmetry, and the lanes of one macro column would cross the centre line.
