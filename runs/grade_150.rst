==============================================
150 MHz speed grade of the slice (release 1.4)
==============================================

Release 1.4 closes the slice at 150 MHz (core_clk 6.666 ns, axi_clk
13.332 ns) on a new layout of both levels, with the die, pins, pin order and
supply taps of release 1.3. This record gives the size of the job, the trial
layouts, the changes made for timing and the sign-off runs.

Size of the job
===============

The endpoints that the 150 MHz grade must move were counted on release 1.3's
flat sign-off run (release-4, gldpc_slice_flat-eco) at the slow corner
(slow_1p08V_125C), at 133 MHz, in func_on and func_off.
flow/endpoint_slack.tcl timed the run's flat netlist with its extracted
parasitics and the release 1.3 constraints of each mode, and wrote the worst
setup-type slack (setup, recovery, clock-gate enable, output and max_delay
checks) of each endpoint for each launch clock. scripts/endpoint_classes.py
sorted the endpoints into path classes by instance and pin names. An endpoint
is counted when its slack lies below what the shorter cycle takes away plus
the 0.334 ns goal. That is +1.160 ns on core_clk, +1.986 ns on axi_clk and the
s_axi ports, and +1.186 ns on the set_max_delay bounds of rail_good and the
reset pins, which are one core period. A near miss lies less than 0.2 ns above
its threshold. Each endpoint is counted once, in the mode where its margin is
least.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock
     - Endpoints below threshold
     - Worst slack at 133 MHz (ns)
     - Near misses
   * - 1 Hamming Chase datapath
     - core_clk
     - 0
     - +1.1602
     - 5
   * - 2 AXI registers and s_axi ports
     - axi_clk
     - 7
     - +1.5918
     - 9
   * - 2 AXI registers into core_clk registers
     - core_clk from axi_clk
     - 0
     - +1.3353
     - 1
   * - 3 reset recovery
     - core_clk
     - 0
     - +1.6728
     - 0
   * - 3 reset recovery
     - axi_clk
     - 0
     - +10.9517
     - 0
   * - 3 clock-gate enables (132 gates)
     - core_clk
     - 0
     - +2.6208
     - 0
   * - 4 macro inputs
     - core_clk
     - 0
     - +1.8284
     - 0
   * - 5 SRAM read into the bank register
     - core_clk
     - 0
     - +1.9718
     - 0
   * - 6 strip port flops and framer ports
     - core_clk
     - 0
     - +1.1834
     - 38
   * - 7 counters
     - core_clk
     - 0
     - +1.3243
     - 2
   * - 7 scan ports
     - core_clk
     - 0
     - +1.2956
     - 1
   * - 7 read crossbar, variable adders, delay line, due select, SPC
       processors, LLR add, write crossbar, write registers, output-pass
       decisions, syndrome, scheduler, loader, output unit, memory BIST, bank
       registers, power sequencer, reset synchronizers and reset select
     - core_clk, axi_clk, unclocked
     - 0
     - +1.4549
     - 0
   * - total
     -
     - 7
     - +1.1602
     - 56

The seven misses are all AXI read data. They run from s_axi_araddr[5] and
s_axi_araddr[7] through the read multiplexer into s_axi_rdata bits 0, 1, 4,
19, 25, 30 and 31, with the worst 0.394 ns short of its threshold, and nine
more bits of the same multiplexer are near misses. The Hamming path from
ham_due to added_words[15] lies 0.2 ps above its threshold. It is not counted
here, but it is still treated as failing, and the other four near misses of
its class are the same ham_due select into added_words and added_decision. The
strip port paths hold most of the near misses, nearly all of them llr_valid
into u_port_in and dec_ready into u_port_out. They are worst in func_off,
where the port budgets count from a strip register. In func_on the reference
register sits in the partition about 0.1 ns earlier in the tree, so the same
paths read +1.287 ns there.

The table of each mode holds all 32,213 (func_on) and 32,210 (func_off)
endpoints of the timer, and each endpoint's slack agrees with the timer's own.
Against the sign-off run's reports the slacks agree in func_off. In func_on,
621 port-path slacks differ by 2.0 ps, because the register nearest the mean
clock arrival was chosen at the slow corner alone here and over three corners
in sign-off. With the sign-off's slacks no endpoint changes sides of its
threshold, the func_on near misses of class 6 would be 6 rather than 4, and
the table above would change only in the worst slack of the scan ports
(+1.2936 ns). Crossings between axi_clk and core_clk take their capture
clock's threshold, although they lose only 0.800 ns. At their own threshold of
+1.134 ns no count changes and one near miss goes away.

Not counted:

- Endpoints without a timed path. In func_on there are 246 (183 antenna diode
  inputs, the 48 SRAM BIST_EN and BIST_CLK pins, 13 gate pins in the strip and
  2 partition output buffers). In func_off there are 28,814, mostly the partition
  behind the closed decoder clock gate.
- The shift mode, the typical and fast corners, and hold.
- Paths other than the worst of each launch clock into an endpoint. An
  endpoint's class follows that path alone.


Trial layouts
=============

Two trial layouts of the 150 MHz grade were built through the clock tree of
both levels, each from a clean build folder of its own commit:

- trial-1 (a06c9b7): the 150 MHz constraints with release 1.3's RTL
- trial-2 (012b315): the same constraints with the datapath change for timing
  (Hamming inputs from a register of their own, the due slot selected a cycle
  ahead, one copy of ham_due a word)

``make THREADS=4 cts-slice`` ran synthesis, floorplan, placement and clock tree
of both levels, and the partition through routing and its views, which the
slice reads. Each level's clock-tree database (``4_cts.odb``) was then timed in
func_on with placement estimates of the wires and propagated clocks, one corner
a session: slow (slow_1p08V_125C) for setup and hold, fast for hold. The
constraints were read after the tree was marked as built, so the port budgets
count from the built tree. The slice is timed against the partition's timing
views, written from its routed database with extracted parasitics, so every
slice path that enters or leaves u_core rests on that abstract and is an
estimate.

The worst path of each endpoint decides its class, tried in this order:

#. reset recovery and removal checks, and the enable pins of the
   sg13g2_slgcp_1 clock gates (class 3)
#. an SRAM input pin as endpoint (class 4 for setup, class 6 for hold)
#. an SRAM as startpoint (class 5)
#. a start, end or cell on the path in ``u_datapath.hamming[*]``, a start at
   ``u_datapath.ham_due*``, or an end at ``u_datapath.ham_lane_msg`` or the
   due registers of trial-2 (class 1)
#. in the slice, a start or end in ``u_axi_regs`` or at an s_axi port
   (class 2), then in ``u_port_in``, ``u_port_out`` or at an llr or dec port
   (class 7)

Every other endpoint counts only towards the level's overall worst (class 8).
The counts use the grade's setup goal of +0.334 ns at slow, which the
sign-off configurations of both levels hold in every mode.

Partition
---------

.. list-table:: gldpc_core at the clock tree, slack in ns (setup at slow unless stated)
   :header-rows: 1
   :widths: 24 38 38

   * - Class
     - trial-1 (a06c9b7)
     - trial-2 (012b315)
   * - 1 Hamming Chase datapath
     - +0.276, ``u_datapath.lane_ham_valid`` to
       ``u_datapath.hamming[1].u_ham.s1_quad_least[2][0]``
     - +1.192, ``u_datapath.ham_lane_msg[79]`` to
       ``u_datapath.hamming[0].u_ham.s1_quad_least[6][5]``
   * - 1 ham_due select into added_words and added_decision
     - +0.364, ``u_datapath.ham_due`` to ``u_datapath.added_decision[23]``
     - +1.242, ``u_datapath.ham_due_word[1]`` to
       ``u_datapath.added_decision[11]``
   * - 3 Reset recovery
     - +0.349, ``rst_n`` to ``u_memories.u_msg_bank_7.bist_addr[2]``
     - +1.198, ``rst_n`` to ``u_memories.u_llr_bank_0.rd_data[4]``
   * - 3 Clock-gate enables (131 and 132 gates)
     - +1.283, ``bist_start`` to ``u_loader.u_write_gate.u_cell/GATE``
     - +1.381, ``bist_start`` to ``u_loader.u_write_gate.u_cell/GATE``
   * - 4 Macro inputs, all pins
     - +0.480, ``u_memories.u_msg_bank_2.bist_invert`` to
       ``u_memories.u_msg_bank_2.u_sram/A_BIST_DIN[0]``
     - +1.250, ``u_memories.u_msg_bank_7.bist_invert`` to
       ``u_memories.u_msg_bank_7.u_sram/B_BIST_DIN[30]``
   * - 4 Macro inputs, functional pins
     - +1.409, ``u_loader.llr_wr_data[37]`` to
       ``u_memories.u_llr_bank_6.u_sram/A_DIN[37]``
     - +2.035, ``u_loader.llr_wr_data[40]`` to
       ``u_memories.u_llr_bank_6.u_sram/A_DIN[40]``
   * - 5 SRAM read into the bank register
     - +0.973, ``u_memories.u_msg_bank_4.u_sram/B_DOUT[24]`` to
       ``u_memories.u_msg_bank_4.rd_b_data[24]``
     - +1.125, ``u_memories.u_msg_bank_6.u_sram/B_DOUT[1]`` to
       ``u_memories.u_msg_bank_6.rd_b_data[1]``
   * - 6 Macro input hold, slow
     - +0.488, ``u_memories.u_msg_bank_4.bist_invert`` to
       ``u_memories.u_msg_bank_4.u_sram/B_BIST_DIN[7]``
     - +0.425, ``u_scheduler.msg_rd_a_addr[32]`` to
       ``u_memories.u_msg_bank_4.u_sram/A_ADDR[0]``
   * - 6 Macro input hold, fast
     - +0.113, ``u_memories.u_msg_bank_1.bist_write_b`` to
       ``u_memories.u_msg_bank_1.u_sram/B_BIST_WEN``
     - +0.108, ``u_memories.u_msg_bank_5.bist_addr[6]`` to
       ``u_memories.u_msg_bank_5.u_sram/A_BIST_ADDR[6]``
   * - 8 Worst setup, slow
     - +0.276, the class 1 path above
     - +1.125, the class 5 path above
   * - 8 Worst hold, fast
     - +0.024, ``llr_data[10]`` to ``u_loader.skid[0].data[10]``
     - +0.051, ``u_memories.u_msg_bank_4.read_a_pending`` to
       ``u_scheduler.msg_rd_a_addr[47]`` (scan input)

Slice
-----

.. list-table:: gldpc_slice at the clock tree, slack in ns (setup at slow unless stated)
   :header-rows: 1
   :widths: 24 38 38

   * - Class
     - trial-1 (a06c9b7)
     - trial-2 (012b315)
   * - 2 AXI registers and s_axi ports
     - +0.614, ``u_axi_regs.pd_wait[0]`` to
       ``u_power_seq.decoder_clock_enable`` (axi_clk to core_clk)
     - +0.645, ``u_axi_regs.pd_wait[0]`` to
       ``u_power_seq.decoder_clock_enable`` (axi_clk to core_clk)
   * - 2 s_axi port paths alone
     - +1.423, ``s_axi_araddr[6]`` to ``u_axi_regs.s_axi_rdata[25]``
     - +1.486, ``s_axi_araddr[4]`` to ``u_axi_regs.s_axi_rdata[10]``
   * - 3 Reset recovery
     - +0.548, ``u_core_reset_sync.stages[1]`` to
       ``u_port_out.fifo_data[156]``
     - +1.479, ``u_core_reset_sync.stages[1]`` to
       ``u_port_out.fifo_data[208]``
   * - 3 Clock-gate enable (the decoder clock gate)
     - +2.828, ``u_power_seq.decoder_clock_enable`` to
       ``u_decoder_clock_gate.u_cell/GATE``
     - +2.814, the same path
   * - 7 Strip port flops
     - +0.502, ``dec_ready`` to ``u_port_out.dec_data[53]``
     - +0.547, ``dec_ready`` to ``u_port_out.sequence_number[5]``
   * - 7 Strip port flops, hold at fast
     - +0.054, ``llr_data[59]`` to ``u_port_in.head_data[59]``
     - +0.059, ``llr_data[15]`` to ``u_port_in.tail_data[15]``
   * - 8 Worst setup, slow
     - +0.361, ``scan_in[0]`` to ``u_core/scan_in[0]``
     - +0.547, the class 7 path above
   * - 8 Worst hold, fast
     - +0.053, ``s_axi_bready`` to ``u_axi_regs.s_axi_bvalid``
     - +0.058, ``s_axi_wvalid`` to ``u_axi_regs.s_axi_wready``

Classes 1, 4, 5 and 6 lie inside the partition's views at the slice, and the
partition has no AXI or strip ports.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - trial-1 (a06c9b7)
     - trial-2 (012b315)
   * - Partition endpoints below +0.334 ns at slow
     - 1 (class 1), none in other classes
     - none
   * - Partition endpoints below +0.534 ns at slow
     - 67 (16 class 1, 38 recovery, 6 macro inputs, 7 other)
     - none
   * - Slice endpoints below +0.334 ns at slow
     - none
     - none
   * - Slice endpoints below +0.534 ns at slow
     - 5 (4 class 7, 1 scan input)
     - none
   * - Partition registers
     - 11,821
     - 12,085
   * - Macro lead at slow, against the mean and the latest register (ns)
     - 0.713, 0.793
     - 0.794, 0.836
   * - Macro lead at fast, against the mean and the latest register (ns)
     - 0.148, 0.243
     - 0.219, 0.317
   * - Register arrival at slow, mean and latest, and macro mean (ns)
     - 2.203, 2.282, 1.489
     - 2.275, 2.317, 1.481
   * - Delay cells ahead of the partition's register tree
     - 1
     - 2
   * - Hold cells after the tree, partition (of them from placement)
     - 549 (22)
     - 393 (8)
   * - Hold buffers added by routing, partition (final count)
     - 268 (817)
     - 372 (765)
   * - Hold cells after the tree, slice
     - 57
     - 60
   * - AXI delay cells, slice (remaining gap to core_clk)
     - 12 (0.063 ns)
     - 10 (0.067 ns)

What the numbers show
---------------------

Trial-1 confirms review finding S3 (*Design review*, section Review of the
150 MHz speed grade). Its single endpoint below the goal is the Hamming input
path at +0.276 ns, where lane_ham_valid fans out to the gates that hold the
Hamming inputs at zero. The ham_due select into added_decision follows at
+0.364 ns. From the clock tree report::

  u_datapath.lane_ham_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   2.669
  rebuffer10170/X (sg13g2_buf_1)      0.455 slew             4.087
  u_datapath._17046_/X (sg13g2_and2_1)                       4.543
  u_datapath.hamming[1].u_ham.s1_quad_least[2][0]/D          7.991
  0.276 slack (MET)

In trial-2 the Hamming class reads +1.192 ns and the ham_due_word paths
+1.242 ns, so the change gains about 0.9 ns on both paths that it answers.
The partition's worst path is then the SRAM read of message bank 6 at
+1.125 ns (5.563 ns from B_CLK to B_DOUT with the late derate), and no
partition endpoint lies within 0.2 ns of the goal. The change costs 264
registers. Trial-2's tree reached only 0.593 ns of macro lead with one delay
cell ahead of the register tree, so the flow added a second one to pass its
0.70 ns, and the lead ends at 0.794 ns against trial-1's 0.713 ns. Both stay
below release 1.3's 0.855 ns.

Classes whose RTL did not change moved too, by up to 0.85 ns (reset recovery
+0.349 against +1.198 ns, macro inputs +0.480 against +1.250 ns). In trial-1
the setup repair of the clock-tree stage was undone in full, because timed in
full it ended below its starting worst slack (0.140 against 0.275 ns), so
trial-1's clock-tree database carries no setup repair. Trial-2 kept its
repair (3,137 cells resized, 727 buffers added, 880 removed). These
differences therefore come from the repair and not from the datapath change.

At the slice both trials meet the goal. The worst AXI path is the crossing
from pd_wait[0] to the power sequencer's clock enable (+0.614 and
+0.645 ns), and the s_axi read paths keep more than 1.4 ns. The strip port
flops read +0.50 and +0.55 ns, above the +0.36 ns that the plan expected
before any work. Trial-1's worst slice path is chain 0's scan input, which
enters the partition at LLR bank 1's read register (+1.590 ns with the
partition's 2.2 ns budget, +0.361 ns with the slice's 3.4 ns). In
trial-2 the stitch puts u_datapath.rotated_llr[142] first on chain 0, and the
same port reads +1.378 ns.

Hold is positive at both corners on both levels with the sign-off
constraints. The fast macro input hold keeps +0.11 ns. Routing added fewer
hold buffers than release 1.2's 1,446 in both trials (268 and 372).

Not checked
-----------

- Modes func_off and shift, setup at the fast corner, and the typical corner.
- Routed parasitics. Every figure uses placement estimates after the tree,
  and slice paths into u_core use the partition's views.
- The flow's extra 0.05 ns of hold margin at the SRAM clock pins, which the
  repair steps apply and these figures leave out.
- Placement spread. Each trial is one placement, and how trial-1's other
  classes would read with its clock-tree repair kept was not measured.
- Port paths depend on the register that the port budgets count from, which
  is chosen over the corners loaded. With both corners loaded together, as
  the flow's own reports are, the partition's worst fast hold of trial-1
  reads +0.068 ns at llr_data[10] instead of +0.024 ns, and the slice's
  worst slow setup reads +0.368 and +0.545 ns instead of +0.361 and
  +0.547 ns.


Datapath change
===============

The change of 012b315 answers the two trial-1 paths of class 1 in logic (S3):

- Hamming rows load a register of their own (ham_lane_msg), and lane_msg
  loads only in the other slots, so the processors' inputs hold still outside
  their slots without a gate on each of the 256 input bits.
- The due slot's descriptor, LLR and column message are selected into
  registers a cycle ahead, from the SPC tap or the Hamming tap, in place of
  the last delay stage. Stage L_SPC now opens for Hamming rows alone.
- Each word's result select takes its own copy of ham_due (ham_due_word).

It adds no cycle. The frame stays 1,183 cycles in the bench run workload,
the processor latencies and the write assertions (a_ham_write, a_spc_write,
a_reserved_write) are unchanged, and the loop stays 14 cycles against the
limit of 18. It adds 264 flops (12,085 against 11,821). Per valid slot the
lane registers still clock 256 bits, and SPC slots no longer clock stage
L_SPC. Its energy is judged by the frame energy goal of the flat run below.
The commit message gives the trial-2 paths of class 1 as over +1.3 ns, read
from a report cut short; the table above gives +1.192 and +1.242 ns.

Macro clock lead
================

The macro clock lead target of the flow (0.70 ns at slow, against the mean
register arrival) was kept. Raising it moves slack from the macro input
setup to the SRAM read, which are now within 0.13 ns of each other at the
tree (+1.250 and +1.125 ns), while the fast macro input hold keeps
+0.108 ns. The tree reaches 0.794 ns at slow against the mean register and
0.836 ns against the latest (release 1.3: 0.855 and 0.973 ns), and 0.219 and
0.317 ns at fast, behind two delay cells.

Hold cells by stage
===================

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (release-3)
     - Release 1.4, trial-2
   * - After the tree
     - 404
     - 393
   * - Added by routing
     - 1,446
     - 372
   * - Final
     - 1,850
     - 765

The routing stage repairs hold on global routes to a margin of 0.06 ns. Of
the 372 cells it added in trial-2 (sg13g2_buf_1 but one), 221 drive scan
data inputs (SCD) and 203 functional D pins, counted by the sinks of their
nets in the routed DEF. The endpoints lay at +0.03 to +0.06 ns on the global
routes, where the tree stage had left them at or above its 0.05 ns margin on
placement estimates. On the global routes the register clock arrivals spread
from 2.174 to 2.495 ns at slow, against 2.201 to 2.317 ns on placement
estimates (0.987 to 1.179 ns at fast, against 1.012 to 1.167 ns), so scan
hops, whose data path is a bare wire, lose their margin first.

Two fixes at the tree stage were tried and dropped, each a whole partition
run from synthesis through routing:

- gr-hold-1: hold repaired at the tree on global routes instead of placement
  estimates. The tree stage added 750 hold cells and routing 208 more.
- gr-hold-2: the tree stage's margin raised to 0.08 ns on placement
  estimates. The tree stage added 487 and routing 386.

Three more partition runs, each through routing and the sign-off's slack
check (extracted wires, one corner a session), locate the cause:

- rh-0: the routing stage's hold margin at 0 ns. Routing still added 338 hold
  buffers, so the global routes read these endpoints below zero, not just
  below the margin. Sign-off hold +0.043 ns.
- rh-none: no hold repair in the routing stage at all. Sign-off hold stays
  positive, +0.0094 ns, at u_loader.skid[1].data[18] (an llr_data input
  path); the scan and delay-line hops that drew most of the routing stage's
  cells all pass on the extracted wires.
- rh-eco: hold repaired after detailed routing on the router's own
  extraction, with the changed cells' nets routed again. It added 742 cells
  (681 buffers) and was dropped.

The routing stage's hold cells therefore answer misses that the global-route
estimate shows and the extracted wires do not: the global routes spread the
clock arrivals wider than the detailed routes do, and the bare-wire hops
(scan, delay line) and the llr_data port paths carry the difference. Only
the port paths need cells by the sign-off's reading. The flow as committed
keeps the routing stage's repair on global routes with its 0.06 ns margin,
because the alternatives measured either added more cells (rh-eco) or left
the sign-off's hold at +0.0094 ns, below the release's floor of +0.015 ns
at the llr_data port flops. A repair that reads the sign-off's own
parasitics, limited to the port paths, was not built.

Sign-off runs of the grade
==========================

Every run below is of commit bf603c1, built in one working build at 8
threads, with ``--record`` so that the figures stand in ``runs/signoff.csv``.
They are not the release run: no ``make signoff`` from a clean checkout of a
release commit was completed (the first one, release-5, was stopped during
its partition run when gldpc_core_150 failed the record item for want of a
recorded row).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - core-150-1, gldpc_core_150 ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +1.014 ns, hold +0.0505 ns; 148.20 mW (release 1.3 at 133 MHz:
       130.46 mW); drop 0.84%; mutants 28 of 30 and 20 of 20; 45,102 logic
       cells; 1.169 uJ of the partition a frame
   * - core-rel-1, gldpc_core_150 ``--release`` (same layout)
     - SIGNOFF FAIL, 29 passed, failed record (no row yet)
     - the same figures
   * - slice-150-1, gldpc_slice_150 ``--record``
     - SIGNOFF FAIL, failed gatesim, ir open (tool row)
     - setup +0.495 ns, hold +0.0355 ns; 158.34 mW with the partition's
       view; drop VDD_DEC 2.49% (tool row); mutants 26 of 30 and 19 of 20
   * - flat-150-1, gldpc_slice_flat_150-workload ``--record``
     - SIGNOFF FAIL, 28 passed, failed crossings
     - setup +0.495 ns (slow), hold +0.0098 ns (fast, u_port_in.head_data[51]);
       157.41 mW (goal 171.9); 1.241 uJ a frame (goal 1.30); drop 0.79%;
       mutants 26 of 30 and 19 of 20; frame 1,183 cycles; 48,956 logic cells
   * - streaming-150-1, ``-D workload=streaming`` bench, placement, power, ir, goals
     - SIGNOFF FAIL, goals in error
     - 98.55 mW (goal 125.6); drop VSS and VDD_AON within 0.53%

The failures and what was done:

- flat-150-1 crossings: the configuration carried ``related_clocks`` under
  ``[vars]`` after it was folded from its setup file, so the AXI-to-core
  crossings went unlisted. It is now a top-level key, and flat-cross-1
  (``--only crossings`` on the same layout) passes.
- streaming-150-1 goals: the setup goals sat in the configuration that both
  workloads share, and the streaming run times nothing. They now stand in the
  decoder's peak goals (``signoff/goals/gldpc_slice_flat_150-workload.toml``).
- slice-150-1 gatesim: the slice's final netlist, with the partition as its
  RTL, fails every run of the seed-3 random start state at 150 ns in
  ``u_memories.u_llr_bank_0.a_bist_at_rest`` (12 of 24 items; the synthesized
  netlist's 12 pass). The flat run's gatesim of the same layout passes 24 of
  24, and the partition's passes too. A copy of the run rebuilt with the
  partition's reset net printed shows the cause: with seed 3 the reset net
  is low from time zero and never falls, so the asynchronous reset of the
  bank's BIST operation registers, whose gated clock is closed during reset,
  never acts, and bist_addr keeps its start value 0x18 (with seed 2 the net
  falls at time zero and the registers clear). In the circuit the reset is
  a level and clears them. The item now stands in ``signoff/pending`` as a
  tool row, with the flat gatesim, the synthesized netlist's runs and ``make
  check-reset4`` standing in; slice-150-2 below reruns the slice.
- flat hold: +0.0098 ns at the llr_data[51] port flop misses the release's
  floor of +0.015 ns (release 1.3: +0.0148 ns). No ECO was run for it.

With both configuration faults mended, streaming-150-2 (``-D
workload=streaming``, bench, placement, power, ir and goals on the same
layout) passes its 5 items at 98.55 mW against the bound of 125.6 mW.

The grade's power at 133 MHz, from flat-150-1's bench window with the same
switching per cycle and the same leakage (``make power-133``), is 139.57 mW
(157.41 mW at 150 MHz; internal 120.88, switching 36.51, leakage 0.02 mW).

slice-150-2, gldpc_slice_150 on the same layout with both pending rows, ends
``SIGNOFF OPEN gldpc_slice_150 (not signed off): 29 passed; open: gatesim,
ir``.

Hold at the framer inputs, flat
===============================

flat-150-1 read +0.0098 ns at u_port_in.head_data[51] (func_on, fast),
where slice-150-1 read +0.0355 ns on the same path and the project's flat
timing +0.035 ns. The hold reports of the two sign-off runs show the cause:
both count the llr_data budget from a mean clock arrival, and the flat run's
mean takes in the partition's registers. Its reference pin at the fast
corner is u_core.u_datapath.returned_data[120] at 1.2848 ns, against the
strip's u_port_out.line_data[160] at 1.3199 ns in the slice run, while the
port flop's own clock arrives at 1.4754 ns in both. The data path is the
same (1.4445 and 1.4796 ns), so the flat reading is 0.035 ns lower. The
project's flat timing fixes its reference pins to the top's own registers
(``tests/flat/constraints.tcl``), as the slice run reads them, which is why
it gave +0.035 ns.

The fix is in the slice's routing stage only (``flow/port_hold.tcl``, set by
``port_hold_offsets`` in ``flow/settings/gldpc_slice.tcl``): in that session
the -min input delay of the 67 framer inputs (llr_data, llr_valid, llr_last,
dec_ready) is lowered by 0.035 ns, the difference read above, before the
router's hold repair. The committed SDC is unchanged, and so is the
partition (its final DEF and views are byte-equal to the ones before).

.. list-table:: Trial on the working build (timing only)
   :header-rows: 1

   * - Figure
     - before (slice-150-1, flat-150-1)
     - after (slice-ph-1, flat-ph-1)
   * - Flat hold, func_on fast
     - +0.0098 ns, llr_data[51]
     - +0.0214 ns, llr_data[26]
   * - Slice hold
     - +0.0355 ns
     - +0.0508 ns
   * - Setup at slow, flat and slice
     - +0.495 ns
     - +0.527 and +0.524 ns
   * - Hold cells in the strip
     - 91
     - 158

Streaming the rebuilt partition gave a GDS of new bytes from the same DEF,
since the writer put the time into the library and cell headers, and the
slice's levels check then matched no partition run to the GDS it read (the
partition's power read as 0 in the slice run, which was stopped). The
stream now writes no time stamps (``flow/stream_gds.py``); two streams of
one DEF give the same SHA-256.

Sign-off runs of the framer-hold layout
---------------------------------------

The partition is unchanged. With the GDS streamed without time stamps, the
working build of commit 7d7ac0d gave (8 threads each, one run at a time):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - core-rel-2, gldpc_core_150 ``--release``
     - SIGNOFF PASS, 30 passed
     - setup +1.014 ns, hold +0.0505 ns; 148.20 mW; the same figures as
       core-150-1
   * - slice-rec-2, gldpc_slice_150 ``--record``
     - SIGNOFF OPEN, 28 passed, open gatesim and ir (tool rows)
     - setup +0.524 ns, hold +0.051 ns; 158.38 mW with the partition's run;
       drop VDD_DEC 2.4888% (the tool row, tried again and unchanged);
       gatesim fails the seed-1 start state in the same assertion as
       before, seed 3 on the first layout
   * - flat-rec-2, gldpc_slice_flat_150-workload ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +0.527 ns, hold +0.0214 ns (llr_data[26]); 157.42 mW; 1.2414 uJ
       a frame; drop 0.79%; mutants 26 of 30 and 19 of 20; lines 99.41%,
       branches 98.64%; 48,956 logic cells

``make check-drc-slice`` ran on this slice layout (drc-1, final DEF md5
005ccb8b, 4 threads, 41 minutes): 0 markers and no filler shapes; 16
off-grid markers that the deck reports inside the kit's SRAM cell
RM_IHPSG13_1P_BLDRV are listed and not counted. Its fault case fails as it
should.

Own checks on the working build
===============================

The project's own checks of ``make signoff`` ran on the same working build
after the sign-off runs above, each with its fault case, and all ended with
exit 0 (checks-150-1): the flat XOR, the strip's drop, the strip's LVS, the
UPF, every shape inside its die, the spare maps against both final DEFs,
flat timing in 9 of 9 modes and corners with the comparison against the
sign-off runs, the power at 133 MHz, scan shift and memory BIST on the
final netlists of both levels, the four-state reset check, the clamp
simulation (11,740 checks, 708 with isolation on) and the floorplan checks.
The mutant runs and proofs pass too (8 of 8 mutants caught by their expected
assertion or message, both fault cases rejected). ``make check-drop-in``
passes on the grade's hand-off LEF (281 signal pins with their shapes, pin
order, 3 supply pins at 14 taps) and its four fault cases fail as expected
(dropin-150-1). The project's flat timing reads a worst hold of +0.035 ns,
where the sign-off's flat run reads +0.0098 ns at u_port_in.head_data[51];
the section *Hold at the framer inputs, flat* above traces the difference to
the reference pin of the port budgets.

Not run on the grade: ``make handoff`` in full, ``make density-slice``,
``make check-drc-slice`` and the kit's extra DRC rules in the partition.

Clock gates open under reset
============================

release-7 left the slice's gatesim item open as a tool row: with the
seed-1 2-state start the partition's reset net holds its asserted level
from time zero and never falls, so the BIST operation registers behind a
gate that is closed in reset kept their start values, and
u_llr_bank_0.a_bist_at_rest failed in every run of that start (12 of 24
items). The reading of that row was wrong in one point. The locked bench
states that a reset asserted from time zero has no falling edge, so that
registers keep their start state until the first clock edge under reset,
and it judges outputs from the edge after that one. A register that only
the falling edge clears does not meet that, so the design, not only the
simulator, was at fault.

Commit 17aae19 opens the gates of every register group with a reset
(scheduler, loader, output FIFO, BIST controller, the macro wrappers' BIST
and read groups) while the reset is asserted: their test pin takes scan_en
or the asserted reset (``held_open``). The datapath's gated groups have no
reset and are unchanged. The reset's release is timed into the test pin by
the gates' clock-gating checks, so no group captures at the first edge
after reset. The enables, and with them the RTL assertions on the
enables, are unchanged; the frame's cycles are unchanged (1,183).

.. list-table:: Runs of the change
   :header-rows: 1

   * - Run
     - What
     - Result
   * - try-gatesim-1
     - ``--only gatesim`` of gldpc_slice_150, new partition RTL, release-7's
       strip netlist
     - 24 of 24 (release-7: 12 of 24)
   * - core-reset-1
     - gldpc_core_150 on 17aae19's layout
     - FAIL electrical: the scan_en tree, small buffers sized on placement
       estimates, read 2.546 ns at nine SCE pins at slow against 2.507 ns;
       control survivor 108 (below)
   * - core-el-1
     - the same with 10% of each slew limit kept in hand by the
       partition's placement repair (``repair_slew_margin``)
     - electrical 19 of 19, slack 42 of 42; setup +0.586 ns (a BIST compare
       path of u_msg_bank_4, +0.937 ns before the margin), hold +0.051 ns
   * - core-rec-3
     - gldpc_core_150 ``--record`` on 2005eb4
     - PASS, 29 passed; 149.43 mW (148.20 in release-7), drop 0.81%;
       45,040 logic cells (45,102)
   * - slice-rec-3, flat-rec-3
     - the slice and flat on the same partition
     - slice OPEN on the drop row alone, gatesim 24 of 24; flat hold
       -0.0249 ns at llr_data[57] (below), run stopped
   * - slice-rec-4, flat-rec-4, streaming-rec-4
     - framer-input hold offset 0.065 ns (ec968d4)
     - slice OPEN on the drop row alone (29 passed, setup +0.666 ns, hold
       +0.061 ns, drop/VDD_DEC 2.5094%); flat PASS (29 passed, setup
       +0.586 ns, hold +0.0167 ns at llr_data[57], 158.71 mW, 1.2516 uJ);
       streaming 5 passed, 99.72 mW

The flat reference of the framer inputs' hold, the mean clock arrival with
the partition's registers, moved with the partition's tree: flat-rec-3 read
it at 1.2918 ns against the strip's 1.3568 ns in slice-rec-3, 0.065 ns apart
(0.035 ns on release-7's partition). ``port_hold_offsets`` was set to the
new difference, and the flat hold came to +0.0167 ns, above the grade's
floor of +0.015 ns by 1.7 ps. The partition's layout was not touched by
that step (its DEF and GDS are byte-equal).

Mutants. The sign-off's mutant runs carry no assertions, so each new
expression can add a survivor that no output shows. core-reset-1 drew 108
of the partition's control set (``!rst_n`` inverted in u_msg_bank_3's
held_open) and slice-rec-3 drew 104 of the slice's (u_bist.held_open stuck
at 1); both are answered by the assertion a_held_open in
``tb/mutant_tests.sh``. Mutant 4 of that script (bist_invert never reset)
is no longer caught by the bench, which resets with the clock running and
so now loads the at-rest value; the memory unit bench's reset pulse, with
no clock edge under the reset, catches it. The bars: partition 28 of 30 and
19 of 20, flat 26 of 30 and 18 of 20 (release-7: 28/30, 20/20 and 26/30,
19/20); ``runs/mutants.rst`` lists the answers.

The own checks of ``make signoff``, run on the record runs' build beside
release-8 (checks-reset-1, 4 threads), passed but two: ``make check-reset4``
and ``make check-clamp``, the four-state simulations of the slice, failed in
a_held_open of every module that has it. With the reset or the partition's
inputs still unknown at the first edges, ``held_open == (scan_en ||
!rst_n)`` reads X, which fails. Commit 1ffdb44 compares with ``===``; both
checks then pass (reset4 with its fault case; clamp 11,740 checks, 708 with
isolation on), and c108 and 104 are still caught. Release-8 was stopped and
release-9 run on 1ffdb44.

The floorplan check of the slice now counts the partition's cells at the
partition's floorplan for the slice's floorplan stage (4fb3cbf,
``doc/floorplan.rst``): 48.60% on this build, 50.30% at placement; the
partition's own reads 49.69%.

Release runs
============

release-6, ``make signoff`` at 8 threads from a clean checkout of commit
56b65fd on an empty build folder, ended with exit 2 after 97 minutes in
``make check-mutant-tests``: the datapath unit bench's mutant 14 named a
line that commit 012b315 had replaced (``spc_due <= delay_valid[L_SPC-1]``),
and its mutant 13 (the result select reading word 0's copy of ham_due)
survived, since the eight copies are one register loaded alike. The record
of checks-150-1 above says that the mutant runs passed; on that RTL this
part of the check cannot have passed, so that statement holds at most for
the sign-off draws' mutant runs. Commit e50aac6 mends both mutants (mutant
14 delays the SPC tap itself, mutant 13 changes the copies' load for word
0; all 17 are caught). Before it stopped, release-6 gave gldpc_core_150
``SIGNOFF PASS`` at ``--release`` (30 passed), gldpc_slice_150 ``SIGNOFF
OPEN`` on the two tool rows (29 passed), gldpc_slice_flat_150-workload
``SIGNOFF PASS`` at ``--release`` (30 passed) and the streaming run's 5
items, and in the same build ``make handoff check-handoff-faults``,
``make density-slice density-slice-fault`` and ``make check-drc-slice
check-drc-fault`` (0 markers, 44.7 minutes at 4 threads) passed. Its final
GDS of both levels are byte-equal to the working build's.

release-7 is the release run of commit e50aac6, and release-9 that of
commit 1ffdb44 (``runs/release.rst``).

