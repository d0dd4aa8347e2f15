===============================
Power breakdown of release 1.1
===============================

The flat slice draws 190.97 mW at the decoder's peak and 139.56 mW at the
strip's peak, over the bench's power window. This record splits both figures
by group and by unit, cell by cell, from the netlist, parasitics, Liberty
files and activity that the sign-off's power item read, so that each measure
of release 1.2 can be held to the group that its saving comes from. The
totals equal the sign-off figures to the hundredth of a milliwatt.

Run
===

Release 1.1 (commit aa642b1) was built in a clean clone with the layout
steps of release-2, at 8 threads: ``make final-core views-core final-slice``,
then ``make flat-db``. The final netlists of both levels have the SHA-1 of
release-2's hand-off netlists (``gldpc_core.v`` bc4368d6,
``gldpc_slice.v`` c08f29fc). Two sign-off runs then gave the power item
alone, each into a folder of its own:

::

  signoff run signoff/gldpc_slice_flat.toml --only power -j 8 --out build/power_workload
  PASS  power        4 of 4 items passed, 207 s
          note: activity is counted from 10694 to 55163 ns of the run's 55863.3
  figures: power_mw=190.97

  signoff run signoff/gldpc_slice_flat.toml -D workload=streaming --only power -j 8 --out build/power_streaming
  PASS  power        4 of 4 items passed, 195 s
          note: activity is counted from 3462 to 16934 ns of the run's 17626.7
  figures: power_mw=139.56

``make power-breakdown check-power-breakdown-fault`` then ran once for each
folder, with POWER_RUN naming it (127 s and 112 s at 4 threads). Both
breakdowns passed, and so did both fault cases:

::

  power breakdown gldpc_slice_flat-workload: 190.97 mW against the sign-off's 190.97 mW (+0.000%),
    placed in a unit 29520 cells (17.25 mW) by fan-out, 178 cells (0.04 mW) by fan-in
  power breakdown gldpc_slice_flat-streaming: 139.56 mW against the sign-off's 139.56 mW (+0.000%),
    placed in a unit 29520 cells (12.07 mW) by fan-out, 178 cells (0.20 mW) by fan-in
  FAIL power breakdown: the total misses the sign-off figure by -3.548%, more than 0.5%
  FAIL power breakdown: cells without a unit: 1, first u_core.u_datapath.stray_data[0]$_DFF_P_ (sg13g2_sdfrbpq_1, register)

The first fault case leaves out the row of the macro that draws most
(``u_core.u_memories.u_msg_bank_5.u_sram``, -3.5% at the decoder's peak and
-1.3% at the strip's), and the macro's 163 tie cells then find no unit
either. The second renames one write-side register to a name of no known
stage.

Inputs
======

``scripts/power_breakdown.tcl`` runs in the open timer (OpenROAD) and reads
everything from the power run's folder except the cell LEF files and the
clock definitions.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Input
     - File
     - Note
   * - Netlist
     - ``layout/final.def``
     - the sign-off's copy of the assembled flat DEF, 248,308 instances
       with fill and 67,624 nets
   * - Parasitics
     - ``parasitics/typ_1p20V_25C.spef``
     - extracted by the sign-off from the final layout
   * - Liberty
     - the platform's ``sg13g2_stdcell_typ_1p20V_25C.lib``,
       ``power/macro0.lib`` and ``power/macro1.lib``
     - the macro files are the sign-off's copies of the two SRAM typical
       libraries, whose read data arcs are combinational rather than
       rising_edge
   * - Activity
     - ``activity/activity.tcl``
     - toggle density and duty of all 248,828 pins and ports, from the
       sign-off's zero-delay simulation of the final netlist, counted
       between the bench's FIGURE lines window_start_ns and window_end_ns
   * - Ports
     - none
     - every input driven by sg13g2_buf_4 and every output loaded with
       10 fF, as in the flat configuration
   * - Clocks
     - ``constraints/gldpc_slice.clocks.tcl``
     - read after the power is computed, with scan_en and scan_mode held
       at 0, only to find the cells that drive a clock

Power is computed before any clock exists, so every pin keeps the activity
that the simulation gave it, as in the sign-off item. The activity comes from
a run without cell delays, so glitch power is left out here as there. With
the kit's own SRAM Liberty files the total read 186.18 mW (-2.5%), so the run's
copies are read. The router's tool takes the same script, but its instance
power put the flip-flops' internal power at 55.45 mW against 83.33 mW (an
idle sg13g2_sdfrbpq_1 on axi_clk at 1.42 uW against 2.87 uW), and its total
of 163.03 mW failed the script's own check at -14.6%.

Groups and units
================

Every instance has a kind, in this order: macro (a LEF block), clock (a cell
whose output carries a clock), register (a sequential cell), physical (fill,
decap and antenna cells) and logic. The groups follow from the kinds. A
register's internal power is its own group, while the switching of the net
that it drives counts as combinational (7.52 mW at the decoder's peak, 4.77 mW
at the strip's). The switching of a clock net counts with the clock cell that
drives it. The Cells column leaves out fill, decap and antenna cells, whose
power (under 1 nW) is counted with the strip.

Units are found by name first:

- u_loader, u_scheduler, u_output, u_memories.u_bist, u_syndrome,
  hamming[h] and parity[s] own every cell below them.
- Datapath registers go by stage: sampled, fetched and rotated registers
  and lane_msg, lane_mode and the lane valids form the crossbars (read
  rotation and lane permutation), delay_* the delay lines, and spc_due,
  ham_due, due_offset, added_*, returned_* and wr_* the write side and
  arbiter. The output-pass decisions out_bits, out_row and out_valid sit in
  the datapath and are counted with the output unit.
- In each bank wrapper, the read registers (rd_data, rd_a_data, rd_b_data)
  form the unit of bank read registers and port logic, while the BIST
  registers (bist_*, read_sampled, read_captured, port_sampled,
  port_captured, expect_*) count with the BIST controller as memory BIST.
- The macros are split into the LLR and the message banks. Clock cells are
  split at u_core, so the strip's tree, the decoder clock gate and the AXI
  clock's tree form their own row. Every other cell outside u_core is the
  strip.

The partition's combinational cells without a telling name (the datapath's
own logic, the wrappers' logic, and the repair, tie and hold cells at
u_core's top) are each given the unit of the first named register or
unit-owned logic cell in their fan-out, searched breadth first with the name
as the tie-break. A cell whose fan-out reaches a macro pin first (port
multiplexers, tie cells on the macros' constant pins, buffers in front of the
macros) goes with the bank read registers and port logic. A cell that reaches
neither before the partition's outputs takes the first named cell in its
fan-in instead. These are 178 buffers and inverters on the paths to the
partition's outputs. A register or macro without a unit, or a cell that no
rule places, fails the script.

Results
=======

The tables are the output of ``make power-breakdown``
(``scripts/power_breakdown.py``), copied unchanged. Figures are in mW.

Decoder's peak
--------------

.. list-table:: Power by group, gldpc_slice_flat-workload (mW)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Group
     - Power
     - Share (%)
     - Holds
   * - Clock network
     - 19.86
     - 10.4
     - clock buffers, inverters, delay cells and gates, and the clock nets that they drive
   * - Register internal
     - 83.33
     - 43.6
     - flip-flops' internal power, clock pin included
   * - Combinational
     - 29.48
     - 15.4
     - every other cell's internal power, and the switching of every data net, register outputs included
   * - SRAM macros
     - 58.28
     - 30.5
     - the sixteen macros' internal power and the switching of their read data nets
   * - Leakage
     - 0.02
     - 0.0
     - every cell
   * - Total
     - 190.97
     - 100.0
     - sign-off figure 190.97 mW

.. list-table:: Power by unit, gldpc_slice_flat-workload (mW)
   :header-rows: 1
   :widths: 30 8 8 8 8 8 8 8 8

   * - Unit
     - Cells
     - Clock
     - Register
     - Combinational
     - Macros
     - Leakage
     - Total
     - Share (%)
   * - Loader
     - 1308
     - 0.00
     - 1.27
     - 0.20
     - 0.00
     - 0.00
     - 1.48
     - 0.8
   * - Scheduler
     - 1001
     - 0.00
     - 1.37
     - 0.39
     - 0.00
     - 0.00
     - 1.77
     - 0.9
   * - Crossbars (read rotation and lane permutation)
     - 7551
     - 0.00
     - 6.00
     - 6.65
     - 0.00
     - 0.00
     - 12.65
     - 6.6
   * - Delay lines
     - 6224
     - 0.00
     - 29.24
     - 2.79
     - 0.00
     - 0.00
     - 32.03
     - 16.8
   * - Hamming processor 0
     - 5098
     - 0.00
     - 5.67
     - 1.68
     - 0.00
     - 0.00
     - 7.35
     - 3.8
   * - Hamming processor 1
     - 5137
     - 0.00
     - 5.65
     - 1.67
     - 0.00
     - 0.00
     - 7.32
     - 3.8
   * - SPC processor 0
     - 1315
     - 0.00
     - 1.72
     - 0.36
     - 0.00
     - 0.00
     - 2.09
     - 1.1
   * - SPC processor 1
     - 1303
     - 0.00
     - 1.73
     - 0.35
     - 0.00
     - 0.00
     - 2.08
     - 1.1
   * - SPC processor 2
     - 1308
     - 0.00
     - 1.73
     - 0.37
     - 0.00
     - 0.00
     - 2.10
     - 1.1
   * - SPC processor 3
     - 1299
     - 0.00
     - 1.72
     - 0.34
     - 0.00
     - 0.00
     - 2.06
     - 1.1
   * - Syndrome (u_syndrome)
     - 5409
     - 0.00
     - 2.58
     - 2.41
     - 0.00
     - 0.00
     - 4.99
     - 2.6
   * - Write side and arbiter
     - 9052
     - 0.00
     - 7.46
     - 7.33
     - 0.00
     - 0.00
     - 14.78
     - 7.7
   * - Output unit
     - 5234
     - 0.00
     - 3.06
     - 2.24
     - 0.00
     - 0.00
     - 5.30
     - 2.8
   * - Memory BIST
     - 2357
     - 0.00
     - 2.25
     - 0.24
     - 0.00
     - 0.00
     - 2.50
     - 1.3
   * - Bank read registers and port logic
     - 5865
     - 0.00
     - 6.05
     - 2.33
     - 0.00
     - 0.00
     - 8.38
     - 4.4
   * - SRAM macros, LLR banks
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 4.09
     - 0.00
     - 4.09
     - 2.1
   * - SRAM macros, message banks
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 54.19
     - 0.00
     - 54.19
     - 28.4
   * - Clock tree of the partition
     - 1845
     - 17.70
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 17.70
     - 9.3
   * - Clock tree of the strip, decoder clock gate included
     - 205
     - 2.16
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 2.16
     - 1.1
   * - Strip, other cells
     - 4942
     - 0.00
     - 5.83
     - 0.14
     - 0.00
     - 0.00
     - 5.97
     - 3.1
   * - Total
     - 66469
     - 19.86
     - 83.33
     - 29.48
     - 58.28
     - 0.02
     - 190.97
     - 100.0

Strip's peak
------------

.. list-table:: Power by group, gldpc_slice_flat-streaming (mW)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Group
     - Power
     - Share (%)
     - Holds
   * - Clock network
     - 19.86
     - 14.2
     - clock buffers, inverters, delay cells and gates, and the clock nets that they drive
   * - Register internal
     - 75.98
     - 54.4
     - flip-flops' internal power, clock pin included
   * - Combinational
     - 19.71
     - 14.1
     - every other cell's internal power, and the switching of every data net, register outputs included
   * - SRAM macros
     - 24.00
     - 17.2
     - the sixteen macros' internal power and the switching of their read data nets
   * - Leakage
     - 0.02
     - 0.0
     - every cell
   * - Total
     - 139.56
     - 100.0
     - sign-off figure 139.56 mW

.. list-table:: Power by unit, gldpc_slice_flat-streaming (mW)
   :header-rows: 1
   :widths: 30 8 8 8 8 8 8 8 8

   * - Unit
     - Cells
     - Clock
     - Register
     - Combinational
     - Macros
     - Leakage
     - Total
     - Share (%)
   * - Loader
     - 1308
     - 0.00
     - 1.61
     - 0.94
     - 0.00
     - 0.00
     - 2.55
     - 1.8
   * - Scheduler
     - 1001
     - 0.00
     - 1.29
     - 0.30
     - 0.00
     - 0.00
     - 1.60
     - 1.1
   * - Crossbars (read rotation and lane permutation)
     - 7551
     - 0.00
     - 5.27
     - 3.97
     - 0.00
     - 0.00
     - 9.25
     - 6.6
   * - Delay lines
     - 6224
     - 0.00
     - 26.59
     - 1.91
     - 0.00
     - 0.00
     - 28.51
     - 20.4
   * - Hamming processor 0
     - 5098
     - 0.00
     - 4.62
     - 0.41
     - 0.00
     - 0.00
     - 5.03
     - 3.6
   * - Hamming processor 1
     - 5137
     - 0.00
     - 4.62
     - 0.42
     - 0.00
     - 0.00
     - 5.04
     - 3.6
   * - SPC processor 0
     - 1315
     - 0.00
     - 1.36
     - 0.07
     - 0.00
     - 0.00
     - 1.43
     - 1.0
   * - SPC processor 1
     - 1303
     - 0.00
     - 1.37
     - 0.07
     - 0.00
     - 0.00
     - 1.44
     - 1.0
   * - SPC processor 2
     - 1308
     - 0.00
     - 1.36
     - 0.07
     - 0.00
     - 0.00
     - 1.43
     - 1.0
   * - SPC processor 3
     - 1299
     - 0.00
     - 1.36
     - 0.07
     - 0.00
     - 0.00
     - 1.43
     - 1.0
   * - Syndrome (u_syndrome)
     - 5409
     - 0.00
     - 2.49
     - 1.82
     - 0.00
     - 0.00
     - 4.32
     - 3.1
   * - Write side and arbiter
     - 9052
     - 0.00
     - 6.75
     - 4.68
     - 0.00
     - 0.00
     - 11.43
     - 8.2
   * - Output unit
     - 5234
     - 0.00
     - 3.01
     - 1.52
     - 0.00
     - 0.00
     - 4.52
     - 3.2
   * - Memory BIST
     - 2357
     - 0.00
     - 2.24
     - 0.08
     - 0.00
     - 0.00
     - 2.32
     - 1.7
   * - Bank read registers and port logic
     - 5865
     - 0.00
     - 5.77
     - 2.71
     - 0.00
     - 0.00
     - 8.48
     - 6.1
   * - SRAM macros, LLR banks
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 9.81
     - 0.00
     - 9.81
     - 7.0
   * - SRAM macros, message banks
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 14.19
     - 0.00
     - 14.19
     - 10.2
   * - Clock tree of the partition
     - 1845
     - 17.70
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 17.70
     - 12.7
   * - Clock tree of the strip, decoder clock gate included
     - 205
     - 2.16
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 2.16
     - 1.5
   * - Strip, other cells
     - 4942
     - 0.00
     - 6.26
     - 0.66
     - 0.00
     - 0.00
     - 6.93
     - 5.0
   * - Total
     - 66469
     - 19.86
     - 75.98
     - 19.71
     - 24.00
     - 0.02
     - 139.56
     - 100.0

Where the power goes
====================

Registers draw most of the power, and most of that whether or not their data
changes. A scan flop whose D and Q stay constant over the window
(``u_core.u_memories.u_llr_bank_0.bist_addr[0]``) draws 5.64 uW of internal
power at the decoder's peak, against 6.55 uW for a delay-line flop that
carries data (``u_core.u_datapath.delay_llr[0]``). This is why the register
internal group falls only from 83.33 mW to 75.98 mW between the two
workloads, although the streaming run decodes one iteration a frame. The
delay lines (4,263 flops) take 29.24 mW of it at the decoder's peak, the two
Hamming processors 11.32 mW, the bank read registers 6.05 mW and the SPC
processors 6.90 mW. The partition's clock tree adds 17.70 mW, of which its
1,512 leaf buffers draw 11.25 mW. The message banks draw 54.19 mW at the
decoder's peak and 14.19 mW at the strip's. Their enables are per access. At
both workloads the duty of every port's MEN equals that of its REN and WEN
together (at the decoder's peak 86.6% on port A of a message bank, 5.4% and
92.0% on port B, 19.5% and 2.1% on LLR bank 0), so no macro is enabled in an
idle cycle.

The table below estimates what each measure of the release can reach, from
the breakdown and the duty of the valid bit that would open each gate. A
gated group is taken to keep its register internal power in the cycles in
which its gate is open and to lose it in all others. The gates' own power
and enable logic are left out, and so is the saving in the leaf buffers of
each gated branch, so the figures show where the saving lies and are no
forecast of the result. The release needs 19.1 mW at the decoder's peak and 14.0 mW at the
strip's.

.. list-table:: Reach of the measures of release 1.2 (estimates, mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Measure
     - Opens on (duty at the decoder's peak / strip's peak)
     - Decoder's peak
     - Strip's peak
   * - Clock gating, delay lines
     - delay_valid (92.0% / 54.7%)
     - 2.3 of 29.2
     - 12.0 of 26.6
   * - Clock gating, Hamming processors
     - lane_ham_valid (21.6% / 12.5%)
     - 8.9 of 11.3
     - 8.1 of 9.2
   * - Clock gating, SPC processors
     - lane_spc_valid (70.3% / 42.2%)
     - 2.0 of 6.9
     - 3.2 of 5.5
   * - Clock gating, bank read registers
     - each bank's A_REN or B_REN
     - 3.8 of 6.0
     - 4.6 of 5.8
   * - Clock gating, output unit (u_output's registers)
     - out_valid (5.4% / 25.0%)
     - 2.4 of 2.5
     - 1.9 of 2.5
   * - Clock gating, BIST controller and wrappers' BIST registers
     - bist_busy (0% / 0%)
     - 2.3 of 2.3
     - 2.2 of 2.2
   * - Operand isolation of the Hamming inputs
     - lane_ham_valid, on the processors' own logic
     - 1.4 of 1.7
     - 0.4 of 0.4
   * - Dead tile pass
     - 128 of the 2,176 message bank accesses of an eight-iteration frame
     - 3.2 of 54.2 (message banks)
     - none
   * - Sum
     -
     - 26.3
     - 32.4

At the decoder's peak the delay lines are valid in 92.0% of the cycles, so a
gate on delay_valid alone reaches little of their 29.24 mW there. Their LLR
and column words (delay_llr and delay_column, 28.24 mW) are used only by
prelude and row slots, which are 576 of the 1,183 cycles of an
eight-iteration frame. A gate that also follows the slot's kind would reach
about 14.5 mW of them. The Hamming processors are the largest single reach,
since they hold valid data in only 32 of each 128-cycle iteration. The dead
tile pass removes 64 reads on port A (of 1,024 a frame) and 64 writes on
port B (of 1,152 accesses) at eight iterations, and nothing at the strip's
peak, where a clean frame stops after its first iteration with early stop on.
Its 3.2 mW assumes that a message bank's power follows its accesses, and the
processor and crossbar work of the same 64 cycles is counted in the gated
groups above.

Before and after
================

The same breakdown ran on the final layout of release 1.2, with the power
items of the sign-off runs flat-12 and flat-streaming-12 (``make
power-breakdown`` on their folders). Both totals equal the sign-off figures,
138.66 mW and 86.78 mW, and every cell found a unit. The spare cells form a
unit of their own, whose inputs are tied and whose power rounds to zero.

.. list-table:: Power by group, release 1.1 and 1.2 (mW)
   :header-rows: 1

   * - Group
     - Decoder's peak, 1.1
     - Decoder's peak, 1.2
     - Strip's peak, 1.1
     - Strip's peak, 1.2
   * - Clock network
     - 19.86
     - 17.07
     - 19.86
     - 14.12
   * - Register internal
     - 83.33
     - 46.04
     - 75.98
     - 33.96
   * - Combinational
     - 29.48
     - 23.35
     - 19.71
     - 14.96
   * - SRAM macros
     - 58.28
     - 52.18
     - 24.00
     - 23.72
   * - Leakage
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - Total
     - 190.97
     - 138.66
     - 139.56
     - 86.78

.. list-table:: Power by unit, release 1.1 and 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Decoder's peak, 1.1
     - Decoder's peak, 1.2
     - Strip's peak, 1.1
     - Strip's peak, 1.2
   * - Loader
     - 1.48
     - 0.59
     - 2.55
     - 1.89
   * - Scheduler
     - 1.77
     - 1.53
     - 1.60
     - 1.35
   * - Crossbars (read rotation and lane permutation)
     - 12.65
     - 10.99
     - 9.25
     - 6.76
   * - Delay lines
     - 32.03
     - 17.30
     - 28.51
     - 11.35
   * - Hamming processor 0
     - 7.35
     - 1.74
     - 5.03
     - 0.92
   * - Hamming processor 1
     - 7.32
     - 1.71
     - 5.04
     - 0.87
   * - SPC processor 0
     - 2.09
     - 1.44
     - 1.43
     - 0.68
   * - SPC processor 1
     - 2.08
     - 1.43
     - 1.44
     - 0.68
   * - SPC processor 2
     - 2.10
     - 1.42
     - 1.43
     - 0.68
   * - SPC processor 3
     - 2.06
     - 1.44
     - 1.43
     - 0.68
   * - Syndrome (u_syndrome)
     - 4.99
     - 2.97
     - 4.32
     - 1.83
   * - Write side and arbiter
     - 14.78
     - 12.50
     - 11.43
     - 7.16
   * - Output unit
     - 5.30
     - 2.05
     - 4.52
     - 1.95
   * - Memory BIST
     - 2.50
     - 0.48
     - 2.32
     - 0.32
   * - Bank read registers and port logic
     - 8.38
     - 5.85
     - 8.48
     - 4.91
   * - SRAM macros, LLR banks
     - 4.09
     - 4.10
     - 9.81
     - 9.82
   * - SRAM macros, message banks
     - 54.19
     - 48.08
     - 14.19
     - 13.90
   * - Clock tree of the partition
     - 17.70
     - 14.83
     - 17.70
     - 11.88
   * - Clock tree of the strip, decoder clock gate included
     - 2.16
     - 2.24
     - 2.16
     - 2.24
   * - Strip, other cells
     - 5.97
     - 5.96
     - 6.93
     - 6.89
   * - Total
     - 190.97
     - 138.66
     - 139.56
     - 86.78
   * - Spare cells of both levels, with their ties
     - -
     - 0.00
     - -
     - 0.00

At the decoder's peak the registers' internal power fell from 83.33 to
46.04 mW, which is the clock gating: the Hamming processors from 14.67 to
3.45 mW, since they hold data in only a quarter of the cycles, and the
delay lines from 32.03 to 17.30 mW, since their LLR and column stages now
open only for the slot kinds that read them. The message banks fell from
54.19 to 48.08 mW with the dead tile pass, which is more than the 3.2 mW
that the estimate gave, since the pass also removed the read register and
write-side work of its 64 cycles. Combinational power fell by 6.13 mW, of it
the Hamming processors' held inputs and the logic behind closed groups. The
partition's clock tree fell by 2.87 mW, although it gained 131 gates and the
leaf buffers behind them, because the gated branches are idle most of the
time. The write side and the crossbars fell least (by 2.28 and 1.66 mW),
since a slot is written and rotated in almost every cycle of a frame, and
the strip is unchanged.

At the strip's peak the same measures give 52.78 mW, more than at the
decoder's peak, because a frame that stops after its first iteration leaves
the partition idle for most of the window, and its registers no longer see
the clock then.

Not checked
===========

Glitch power is left out, because the activity comes from a simulation
without cell delays, as in the sign-off item. Power is taken at the typical
corner only, which is the corner of the sign-off's figure. The macros' power
comes from their Liberty tables alone. The reach table is an estimate made
before the release; the before-and-after tables are measured.
