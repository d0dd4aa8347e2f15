=============
Design review
=============

The plan was reviewed against the requirements before design work, and again
after two changes: the second set of cases (S) came from reading the plan and
the requirements, and the third (C) from reading the changed specification.
Each finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Where the covering run is not yet built, the row says so.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - One-read tile checks with slots (c+b) and (c+b+4) mod 8 give 14,336 weight-4 codewords (row 36, word 1, columns 1, 9, 33 and 41).
     - Superseded by S2: tile checks span a tile group of two reads and take one bit of each of its sixteen rows.
     - Model rule checks and low-weight search (``model/tests``), which fail on a broken table.
   * - R2
     - medium
     - Early stop checked sign(LLR + R(i) + C(i-1)) but the output pass sent sign(V + C(i)); with LLRs +5 and two bits at -4 both leave wrong.
     - The sent word is the stopping row pass's decision: the output pass reads V(i) and C(i-1).
     - Model assertion that the sent word equals the checked word; bench run ``early_stop`` with the worked frame.
   * - R3
     - medium
     - The decode workload never streams at full rate, so the always-on strip's peak power is never simulated.
     - Two power runs: the decode workload for gldpc_core, the streaming workload for gldpc_slice.
     - Sign-off power and IR at both levels: the partition's decode workload 175.1 mW and 1.01% / 0.99% drop (core-signoff-3), the slice's streaming workload 184.0 mW (slice-nodecks-1); the slice's own share by ``make check-ir-strip``, since the sign-off drop check at the slice is pending as a tool item.
   * - R4
     - medium
     - rail_good falls 50 ps before a clock edge and a clamped dec_valid is captured by the port flop.
     - Isolation is asynchronous; the handshakes change only on clk edges, behind a delay line (see S3 and C2).
     - Unit test ``rail_phases`` (seven phases by six beat positions); clamp simulation; bench run ``rail``.
   * - R5
     - medium
     - After rst_n the sequencer holds the decoder in reset and isolation blanks scan_out, so shift fails.
     - In scan_mode the resets follow the pins and isolation is held off; the shift constraints state this as case analysis.
     - Unit test ``scan``; scan shift after a reset pulse through every chain of both routed levels (``make check-scan``, *Own checks on the routed layouts*).
   * - R6
     - medium
     - A 5 ns dip between two clk edges is never seen; a withdrawn power-down request never powers up.
     - The rail-loss flop holds isolation until the decoder reset has been asserted; power-up starts on synchronized rail_good high with no request pending.
     - Unit tests ``short_dip`` and ``withdraw``; bench run ``power``.
   * - R7
     - medium
     - A reset after beat 99 makes the loader store beat 100 as beat 0, and every later frame is misaligned.
     - Input stops only after llr_last; after a reset input is discarded through the next llr_last and counted.
     - Bench run ``midload``; unit test ``frame_open``.
   * - R8
     - medium
     - axi_aresetn asserts in the setup window of the core_clk flops in iteration 6.
     - The scheduler copies the configuration at frame start; the registers it reads reset with a synchronized assertion.
     - Unit test ``axi_reset``; bench run ``config``.
   * - R9
     - medium
     - The reference documents give no complete march sequence.
     - March C- with a read after each write and doubled reads as read equivalent stress.
     - ``tests/bist``: nine faulty-macro cases, each flagging exactly its macro; BIST on the routed netlists of both levels (``make check-bist-netlist``).
   * - R10
     - medium
     - Cells sized without scan put the planned core at 51.6%.
     - The outline is derived from the first synthesis with scan-flop area (``doc/floorplan.rst``).
     - ``scripts/check_floorplan.py`` in CI.
   * - R11
     - medium
     - A 40 um channel gives fewer than 190 free tracks for about 275 nets of a bank pair.
     - Channels derived from the pin count.
     - Global and detailed route of the partition without overflow or faults (runs core-route-2 onwards).
   * - R12
     - medium
     - SRAM input hold of up to 1.07 ns at slow exceeds a register's clock-to-output.
     - Macro clock pins on their own early branch, delay cells for the rest.
     - Hold at slow and fast in sign-off timing: passes in core-signoff-3 (+0.073 ns at fast).

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - The line fails after beat 100; a power-down request waits forever for llr_last.
     - The wait for llr_last and for the output frame is bounded by PD_WAIT; the partial frame is abandoned.
     - Unit tests ``pd_no_last`` and ``pd_output_stalled``; bench run ``power``.
   * - S2
     - medium
     - With one-read tile checks, every single-parity row has 32 tile checks on six segment pairs, so at least 2,240 weight-4 codewords exist with any slot table.
     - Tile checks span a tile group of two consecutive reads and take one bit of each of sixteen rows; each tile offset k has its own row map. The weight-4 count falls from 8,562 (one valid table of the one-read construction) to 2,376; the minimum distance stays 4.
     - Model low-weight search (``python3 -m model.properties``); counts in the specification, Code properties.
   * - S3
     - medium
     - rail_good clears llr_ready in the framer's setup window.
     - Handshakes follow the synchronized rail-loss state on clk edges; an offered beat is held until taken.
     - Unit test ``rail_phases``; bench run ``rail``.
   * - S4
     - medium
     - A normal power cycle discards the next complete frame.
     - A frame-open bit in the strip; after a decoder reset input is discarded only if a frame was open.
     - Unit test ``power_cycle``; bench run ``power``.
   * - S5
     - medium
     - An AXI reset in the setup window of the frame-start copy mixes old and reset configuration.
     - Registers that core_clk logic reads reset with an assertion synchronized to axi_clk.
     - Unit test ``axi_reset`` (fails with an asynchronous assertion).
   * - S6
     - medium
     - A decoder reset during output leaves a frame without dec_last.
     - The strip closes it with an aborted dec_last beat; after rst_n the receiver drops its partial frame.
     - Unit test ``closing_beat``; bench run ``rail``.

Review of the changed specification
===================================

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A dip between two clk edges sets the rail-loss flop, which only OFF could clear, and no state led there.
     - The sequencer follows the synchronized flop to OFF from every state and clears it there after the decoder reset.
     - Unit test ``short_dip``.
   * - C2
     - medium
     - A delay line as long as the synchronizer lets a beat caught at the clamp edge reach the port.
     - The line is one stage longer than the synchronizer.
     - Reasoned only: a zero-delay simulation cannot place an edge inside a setup window.
   * - C3
     - medium
     - sts_discard caught by the clamp makes the DISCARDED counter's enable metastable.
     - Every partition output passes the same delay line, and what entered it during the window is dropped.
     - Unit test ``clamp_window`` (fails with a two-stage status line).
   * - C4
     - medium
     - A beat held at the port when the rail dips gives a 65-beat frame or a spurious closing beat.
     - The output frame state is tracked on the beat loaded into the port flop.
     - Unit test ``held_last``.
   * - C5
     - medium
     - Frames accepted but not yet sent vanish at a decoder reset.
     - One aborted closing beat for each frame owed.
     - Unit tests ``owed_rail`` and ``owed_drain``; bench runs ``rail`` and ``power``.
   * - C6
     - medium
     - Eight segment pairs per group word on eight tile checks force at least four repeated pairs per group, so at least 128 weight-4 codewords remain.
     - The bound is stated. Groups (m, q) and (m+4, q) hold the same sixteen rows, which raises the floor of this construction to 1,664; the search reached 2,376. Row maps with f_{q+4} other than f_q + 4 are not yet explored and are listed open.
     - Model low-weight search and the rule checks in ``model/tests``.
   * - C7
     - medium
     - Early stop at iteration 1 can end issue between the two halves of a tile group.
     - Issue stops at a group boundary.
     - SPC processor and scheduler assertions (half 1 follows half 0); bench runs ``streaming`` and ``early_stop``.
   * - C8
     - medium
     - PD_WAIT, read by core_clk logic, resets asynchronously.
     - Every AXI register read by core_clk logic is in the synchronized-assertion group.
     - Unit test ``axi_reset``; PD_WAIT is in the synchronized-assertion group of ``gldpc_axi_regs``.
   * - C9
     - low
     - The tile pass of an even last iteration writes C(N), which nothing reads.
     - Adopted in release 1.2: the pass keeps its 64 slots but issues none of them (*GLDPC decoder slice: specification*, section Schedule).
     - Scheduler assertions ``a_dead_pass`` and ``a_dead_pass_length``; bench runs ``workload`` and ``early_stop`` (frame 1,183 cycles); mutant test 105.
   * - C10
     - low
     - A reset one cycle after a march write trips the BIST_EN guard assertion.
     - Memory contents are undefined after a reset during BIST; the assertion is not armed in reset.
     - Memory unit bench.
   * - C11
     - low
     - With eleven rows in flight, eight output credits stretch the output pass.
     - The output slot's loop is five cycles, inside the eight credits.
     - Bench figure ``frame_cycles``.

Review of the power recovery
============================

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - A dead slot that allows no bank access loses the last writes of the tile pass before it, and enables on the issue schedule drop the prelude's V(0) and rows held in the output FIFO.
     - The dead slot only stops issue. Each group opens on the valid bit of the stage that feeds it, the write side on the reservation register, the output FIFO per entry on its write and its pointers while it holds a row; pulse registers stay free (section Clock gating).
     - Bench runs ``workload``, ``early_stop`` (limits 1 to 8, with 2, 3 and 5) and ``backpressure`` on the RTL and, through the sign-off's gatesim item, on both final netlists; assertions ``a_reserved_write`` and one per gate in both directions.
   * - P2
     - high
     - Groups opened by BIST_EN, a wrapper register that rises two cycles after bist_start, miss the start, the flag clear and the end of busy.
     - The BIST controller opens on bist_start or bist_busy, the wrappers' BIST and read registers on bist_busy ORed with their functional enables.
     - Bench runs ``bist`` and ``bist_faults`` on the RTL and both final netlists; ``make check-bist-netlist``; BIST unit bench cases ``back_to_back``, ``start_while_busy``, ``reset_mid_march`` and ``reset_in_guard``.
   * - P3
     - medium
     - A mutant that holds a gate open changes only power, so the locked bench cannot see it.
     - Gate conditions are in the specification and checked by assertions in every RTL simulation. The sign-off's mutants item simulates a netlist without assertions, so each power-only survivor is shown caught by its assertion in ``make check-mutant-tests``, and an extra run of the locked bench faults every bank.
     - The mutants item of all three levels on the first RTL and in the release run; ``make check-mutant-tests`` and ``make check-mutant-proofs``.
   * - P4
     - high
     - A tree built for the clock net alone leaves gated nets unbuffered and gated flops late by the gate's delay.
     - The tree is built from the clock's source, so the builder traces through every gate and balances the gated branches against the free registers; the gates' enable checks are timed in every mode.
     - Clocks, electrical and slack items of gldpc_core; arrival by gated group and hold cells in *Clock tree of gldpc_core and the SRAMs*.
   * - P5
     - medium
     - Spares kept from every change include the spare flop, which stops the tree builder; a spare scan flop fails the scan check.
     - Spares are created after global placement; the gates are dont_touch, the flops, plain reset flops, stay free; a spare map is checked against each final DEF.
     - ``make check-spares`` and its fault case; ``make check-scan`` on the final DEFs; the tree stage of both levels.


Review of the metal-only functional change
==========================================

The change answers interface finding I1. The review read the plan of release 1.3 against the strip's
RTL, the spare islands and the run records. The make targets and configurations named in this section
are those of commit 8876c7e, from which release 1.3 builds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - high
     - A BIST start that runs nothing (refused by the strip, dropped by the partition, or ended by a rail loss) leaves the previous run's bist_done, bist_pass and BIST_FAIL, and software reads them as its own result.
     - Every start request clears bist_done, which is set only where a run ends; ID reads 0x474C4402 (section BIST start from software).
     - Bench run ``bist_start`` on the patched RTL and both ECO final netlists (``make check-eco-bench-rtl``, ``check-eco-bench-netlist``), failing on release 1.2's netlist (``make check-eco-bench-fault``); the bench and gatesim items of gldpc_slice-eco and gldpc_slice_flat-eco.
   * - M1
     - high
     - A refused-start bit misses the partition's drop in the late-idle window and a rail loss between start and bist_busy.
     - No new bit: the clear by every request covers all causes, and the bound K = 2 holds from the write's response. The partition holds its bist_done level until its next start, so the strip sets bist_done only where a run ends, and loads BIST_FAIL in the same cycle.
     - ``bist_start`` covers each refusal, the late-idle sweep, a rail loss from response - 1 to + 3, reads at exactly K, and an accepted start after a refused one.
   * - M2
     - high
     - gldpc_core meets its mutant bar only with an extra bench, which a release does not count.
     - The all-bank fault run of the locked bench replaces the five-bank run in the partition's design file and keeps its five faults, since the bench holds twelve runs at most.
     - ``signoff run --release`` of gldpc_core and gldpc_slice_flat-eco in ``make signoff``.
   * - M3
     - high
     - A new status bit with its read term needs more gates and reach than the strip's islands hold.
     - The function is a term in the next state of bist_done and the fail flags' load, and one in the ID's read data: eight spares of island 01 and one rewired gate, mapped before routing.
     - The mapping record in *Metal-only change of the slice (release 1.3)*; electrical, slack and frozen items of both ECO runs.
   * - M4
     - medium
     - A used spare flop adds a clock sink, and the west island sits beside the llr_data port flops.
     - No flop is used; every tapped net has fanout to spare and hold slack at its sinks (at least +0.217 ns), and island 00 is not used.
     - Electrical and slack items; the hold goal of gldpc_slice_flat-eco; ``make eco-map``.
   * - M5
     - medium
     - GDS writers stamp dates, so the partition's GDS cannot be compared byte for byte.
     - The partition's final DEF, netlist, views LEF and hand-off LEF and netlists are held to release 1.2's SHA-1; its GDS is compared by XOR.
     - ``make check-partition-equal`` and its fault case.

Review of the 150 MHz speed grade
=================================

The review read the plan of release 1.4 and its draft limits against the requirements, the released
constraints and run records, the SRAM Liberty and the sign-off command's documentation. It found the
periods, uncertainties, the half-rate AXI clock, the modes and the port entries of the draft limits
right, and three serious faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The first plan took the 0.852 ns loss of a core cycle for every path, while axi_clk loses 1.704 ns of period (1.652 ns of slack) and the absolute 8.3 ns budget leaves the strip 4.632 ns of an AXI cycle. AXI endpoints and s_axi port paths between +1.19 and +1.99 ns at 133 MHz miss the margin, and none was counted.
     - Thresholds by clock: +1.160 ns on core_clk, +1.986 ns on axi_clk and the s_axi ports, clock-gating checks and recovery counted like data. AXI paths are closed by placement and sizing, since the bench's read bound K = 2 allows no stage; the AXI tree's delay cells follow the partition's insertion.
     - The endpoint count by class from release 1.3's flat run and the 150 MHz trials in *150 MHz speed grade (release 1.4)* (``runs/grade_150.rst``); the slack items and setup goals of gldpc_slice_150 and gldpc_slice_flat_150 in func_on and func_off.
   * - S2
     - high
     - The draft limits held the frame to 1,400 cycles, 9.33 us at 6.666 ns, slower than release 1.3's 8.89 us, while RTL stages were allowed for timing.
     - The grade carries at least 10% more frames a second than release 1.3: bench_frame_cycles at most 1,212 in the limits of gldpc_slice_150 and gldpc_slice_flat_150. Each stage added for timing is costed in cycles and energy before it lands; the datapath change of the grade adds none.
     - The frame goal of both slice levels from the workload run; the energy goal of gldpc_slice_flat_150.
   * - S3
     - high
     - The worst path (ham_due to added_words) times at +0.3341 ns at 6.666 ns against the +0.334 ns goal, with nothing to spare, while a new placement moves the partition's worst slack by up to 2.1 ns.
     - The Hamming path is changed in logic from the 150 MHz reports: the Hamming inputs load a register of their own, the due slot's descriptor, LLR and column message are selected a cycle ahead, and each word's result select has its own copy of ham_due. No gain from a shorter tree is counted.
     - Setup of gldpc_core_150 and gldpc_slice_flat_150 at slow in every mode with the 0.334 ns goal; the loop and write assertions of the datapath and the frame goal.
   * - S4
     - low
     - The macro clock leads the mean register arrival by 0.855 ns at slow and the latest register by 0.973 ns, not 0.70 ns, and its derate narrows the macro input window.
     - The lead is set again from the macro input setup and the SRAM read together and recorded at slow and fast, against the mean and the latest register.
     - The clock-tree record of the grade in ``runs/grade_150.rst``; macro-pin slack of gldpc_core_150.
   * - S5
     - low
     - Reset recovery (+1.149 ns at the partition's placement) and the clock gates' enable checks are path classes of their own.
     - Counted like data at the core_clk threshold.
     - The endpoint count and trial tables; recovery and gating slack of gldpc_core_150.
   * - S6
     - low
     - The energy goals multiply by 7.518 ns and the asynchronous rail-good bound is a typed-in 7.518 ns.
     - Both follow the period: 6.666 ns in the goals of every configuration and in the bound of the slice's constraints.
     - The goals item of every configuration; the sdc item of both slice levels.
   * - S7
     - low
     - The strip's framer ports keep about +0.36 ns before any work.
     - Closed by placement and sizing, with the 3.4 ns budgets kept.
     - The slack items of gldpc_slice_150 and gldpc_slice_flat_150; the port rows of the trial tables.
   * - S8
     - low
     - ID must stay 0x474C4402, since its low byte counts revisions of what software sees, and the grade changes none.
     - ID is unchanged.
     - The bench run ``registers``.
   * - S9
     - low
     - A second sign-off of the same layout at 133 MHz shows nothing that the 150 MHz run does not.
     - None is run; the grade's power at 133 MHz is reported from its bench window.
     - The grade's record in ``runs/grade_150.rst``.

Review of the compact derivative
================================

The plan of release 1.5, the slice laid out again on a die sized for 65%
starting utilization, was read against the requirements and the rest of the
plan, and the die, column height, spine width, row areas, tap points and pin
span were computed again. Four faults were reported.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The requirements fix the outline at 48% starting utilization and the supply taps at fixed points, so a layout at 64.85% on a die 25% smaller, with every pin and tap moved, cannot show that requirement met.
     - The derivative is a second product for the chip's next floorplan. The slice at the requirements' outline stays a product beside it and builds from the head (release 1.6). The 65% outline and the derivative's tap points are the derivative's own specification items, and every document that names them says so.
     - *Compact derivative* in *GLDPC decoder slice: specification* and the README's targets table, which give the derivative's outline and taps as its own with release 1.4's beside them; ``make check-release-layout``, which holds the head's layout at the requirements' outline byte-equal to that of its release run (release-11).
   * - C2
     - high
     - Taps kept at y = 3H/4 lie 948 um from the south end of the spine, and the spine, 30% narrower, gives each north-south strap about 1.4 times the current. A strap model put the partition's drop at 1.3% to 1.5% against its 1.2% share, and more strap metal would take the lanes' Metal5.
     - The VDD_DEC tap row moves to y = 5H/8 (947.363 um), which leaves about 760 um to the columns' south ends and 550 um to their north ends. The partition's static drop is run on the first trial with its grid.
     - The drop of the first trial in *Compact derivative of the 150 MHz slice (release 1.5)*, section *First trial* (0.88% with release 1.4's grid); the ir items of gldpc_core_c65 and gldpc_slice_flat_c65; the taps of the footprint check.
   * - C3
     - low
     - The partition reads about 67% inside its margins, outside 64% to 66% if that window were applied to it.
     - The window is the slice's. The partition's window follows from its margin ring, as in release 1.4, and its locked goal is on die area (3,360,000 to 3,570,000 um2).
     - The floorplan checks of both levels (partition 66.99%, allowed 64% to 68%; slice 64.85%, allowed 64% to 66%); the die goals of the three configurations.
   * - C4
     - low
     - The drop-in check holds a layout to release 1.3's die and pins, so on the derivative it fails by design.
     - The drop-in check stays on release 1.4's layout. The derivative's hand-off runs a footprint check against release 1.4's LEF instead: pin names, layers, shapes and order equal, places on the planned south-edge positions, taps at the planned points and the die as derived.
     - ``make check-footprint check-footprint-fault`` in the derivative's hand-off; the fault case moves a pin by one track, swaps two pins, takes away a tap's shape and grows the die by one site.


Review of the strip's handshakes
================================

The strip's RTL of release 1.5 was read against the specification's rules
for rail loss, the frame-open bit and DISCARDED, and driven at the ports of
gldpc_slice. Three faults were reported.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - The input buffer, llr_ready, the frame state, the owed count, the output credit and core_dec_ready loaded the clamped llr_ready and dec_valid, which follow the asynchronous rail-loss flop. A fall in a handshake edge's setup window lets them resolve apart: an output port dead until rst_n, or a frame neither answered nor discarded. llr_ready fell at the first edge after the fall.
     - Only single first-stage flops load a clamped output. One flop records whether the beat offered at an edge moved; the five-entry input buffer passes it an edge later, and llr_ready's room check counts that beat as staying. The output credit counts a beat at every edge at which core_dec_ready is high.
     - ``make check-clamp-readers`` and its two fault cases (95 first-stage bits, none other); unit test ``rail_ready_edges``. That each value of a first-stage flop leaves the strip consistent is reasoned only.
   * - H2
     - high
     - At a decoder reset only a frame that had reached the partition was discarded. A frame whose first beats waited in the strip's buffer was decoded, so a framer built to the documents assigns every later frame to the wrong input.
     - A decoder reset marks every buffered beat to be dropped, and the port's frame-open bit decides whether input is dropped through the next llr_last.
     - Unit tests ``rail_buffered_frame`` and ``pd_buffered_frame`` (one to four beats in the buffer).
   * - H3
     - medium
     - A decoder reset cleared the loader's count of malformed beats still to report, and the strip counted a cut frame only up to 256 beats, so DISCARDED lost up to 243 beats of a frame.
     - The strip counts malformed frames' beats by the loader's rule as they pass into the partition, and adds those not yet reported once the reset is asserted and the status line is empty.
     - Unit tests ``malformed_rail``, ``long_frame_rail`` and ``malformed_pd`` on the real partition; the sign-off bench's run ``midload`` (a malformed frame of 40 beats, then a rail loss while the loader still reports it), which fails on release 1.5's RTL (DISCARDED 0x356 against 0x36e, run h3-old-1).
