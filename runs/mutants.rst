=======================================
Surviving mutants of the sign-off bench
=======================================

core-signoff-3 caught 26 of 30 drawn mutants and 19 of 20 control mutants of
the partition. Three of the survivors sit in the memory BIST (17 and 19 of
the draw over all modules, 90 of the control draw), one removes the reset of
the output FIFO's data (9), and one sticks a bit of the syndrome unit's
tile-check contribution (25). This record covers the bench run that now
catches the three BIST mutants, and the proofs that the other two change
nothing that the slice reads.

Faulty macros in the bench
==========================

Cause
-----

Every run of the bench used the kit's SRAM models, so the BIST only ever
found sixteen clean macros and all three mutants passed:

* 17 reads port A of message bank 6 in every read of the port B passes.
* 19 holds the fail flag of message bank 7 at zero.
* 90 drives march_read in the write steps instead of the read steps, so no
  compare ever sees a stored word.

Fix
---

The [[macro]] entries of both sign-off configurations now name the
single-port and two-port models of ``tests/bist`` as the macros' models.
With no fault asked for they behave as the kit's functional model (the same
BIST multiplexer, masked writes, write-through on a write with read enable),
and they also stop the run when a macro is accessed with A_DLY or B_DLY low.
``make -C tests/bist`` drives both models and the kit's with the same random
operations on every pin for 200,000 cycles and finds the outputs equal. The
two ports are kept on different words in each cycle, because the kit's model
leaves a write there to the order of its port processes. The same
comparison fails in 196,123 of 200,000 cycles on a copy whose port B writes
ignore the mask.

Each of +fault_bank, +fault_kind, +fault_addr and +fault_bit takes a
comma-separated list, entry n of each describing fault n, and a bank name
that the design does not have, or lists of unequal length, stop the run.

The new run ``+test=bist_faults`` starts the BIST through the BIST register,
waits for bist_done in STATUS, and checks STATUS.bist_pass and BIST_FAIL
against +expect_fail, then does the same a second time. It also checks that
BIST_FAIL reads zero once the second start has been taken, and that busy
lasts the specification's 20,492 cycles (within 40 cycles, since both ends
are seen by polling). No frame is decoded in this run, because the faults
stay in the macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Fault
     - Flag
     - Mutants it catches
   * - LLR bank 5
     - deceptive read at address 41, bit 22 (the read returns the stored
       bit and then inverts it)
     - set
     - 90, and 8 of the slice's draw
   * - message bank 5
     - write of address 200 lost
     - set
     - 90, and 27 of the slice's draw
   * - message bank 6
     - disturb at address 77, bit 5
     - clear
     - 17
   * - message bank 7
     - port B reads of address 128 return bit 17 inverted
     - set
     - 19, 90

The expected flags are therefore 0xA020.

No fault that the specified march flags can catch mutant 17. In the port B
passes a message bank compares port B's read register whatever port A does,
and the port A passes, which come first, are the same with and without the
mutant, so any fault flagged by one is flagged by both. What the mutant adds
is a read of the same word on port A in the cycle of every read on port B.
*Cost-Effective Test Screening Method on 40-nm Embedded SRAMs for Low-power
MCUs*, section III.A, describes the disturbance of a dual-port cell whose
word lines are both on in one cycle. The disturb fault models that case for
two reads of one word, which invert the bit after both have returned the
stored value. The specification tests one port at a time with the other
idle, so bank 6 must read clean, and with mutant 17 it is flagged. The same
run catches 19 by bank 7's flag and 90 by every flag.

Runs by hand
------------

The mutants' own bench of ``--out build/signoff/core_bist`` was run from its
.cmd lines with the same plusargs and ``+signoff_mutant=N``:

::

  no mutant             BENCH PASS
  mutant 17             register 0x10: expected 0000a020 (mask ffffffff), got 0000e020
  mutant 19             register 0x10: expected 0000a020 (mask ffffffff), got 00002020
  mutant 90             register 0x08: expected 00000200 (mask 00000700), got 0000064b
                        register 0x10: expected 0000a020 (mask ffffffff), got 00000000
  +expect_fail=a010     register 0x10: expected 0000a010 (mask ffffffff), got 0000a020

The last line is the design as written with LLR bank 4 expected in place of
bank 5, so the run fails when the expected bank is wrong. Without
+fault_bank the run fails at once ("the faulty-macro run needs +fault_bank
and +expect_fail").

Results
-------

``signoff run signoff/gldpc_core.toml --only design,bench,coverage,mutants
-j 4`` and the same for ``signoff/gldpc_slice.toml``, before (core-signoff-3
and the slice's last whole run) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - gldpc_core before
     - gldpc_core after
     - gldpc_slice before
     - gldpc_slice after
   * - bench runs
     - 11
     - 12
     - 11
     - 12
   * - simulation time of all runs, rtl_simulation_s (s)
     - 2.72
     - 2.68
     - 1.74
     - 1.83
   * - lines covered (%)
     - 98.9 (910 of 920)
     - 99.3 (914 of 920)
     - 99.0 (1,235 of 1,247)
     - 99.4 (1,239 of 1,247)
   * - branches covered (%)
     - 98.4 (304 of 309)
     - 99.0 (306 of 309)
     - 98.3 (458 of 466)
     - 98.7 (460 of 466)
   * - mutants caught, all
     - 26 of 30
     - 28 of 30
     - 27 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
     - 18 of 20
     - 18 of 20

The partition's survivors are now 9 and 25 alone. The slice's draw keeps 23
(a constant of the SPC processor's offset compare), 107 (a constant of the
power sequencer's reset decode) and 108 (u_bist.port inverted), which the
section on the slice's survivors below covers.

``signoff run signoff/gldpc_core.toml --only gatesim -j 4`` passes 24 of 24
items. On both netlists the four faults land in exactly the four macros
(for example ``fault disturb at address 77 bit 5 in
gldpc_tb.dut.u_core.u_u_memories.u_msg_bank_6.u_sram``), and the run passes
from all four starts. ``make -C tests/bist`` passes its 11 BIST cases,
among them the same four faults and a disturb fault alone that the march
must pass, and a misspelt bank stops the run there. ``make
check-bist-netlist`` passes at both levels on the synthesized netlists.

fifo_data without its reset (mutant 9)
======================================

The output unit drives dec_data from the FIFO entry at its read pointer in
every cycle. Without the reset of fifo_data that entry can hold a row of the
frame before a decoder reset, while the unit as written shows zero. The
partition's dec_data port differs, but only while dec_valid is low, so
signoff's own proof, which compares the partition's ports in every cycle,
cannot set it aside. The specification now
says what dec_data shows while dec_valid is low.

The strip reads the partition's dec_data only through its clamp into the
output port's delay line, and it uses a line stage only while that stage's
line_valid bit is set, which it is only for a beat taken on an edge with
dec_valid and dec_ready high. So no slice port and no bench can see the
mutant, and the proof is by an invariant over both copies:

* every register of the two output units except fifo_data is equal, count
  is at most eight and the write pointer is the read pointer plus count;
* the FIFO entries between the read pointer and the write pointer (the
  occupied ones) are equal, and before the first decoder reset all entries
  are;
* every register of the two output ports is equal except line_data, and
  every line stage whose line_valid bit is set holds equal data.

dec_valid high implies count above zero, so the entry shown is occupied and
equal, and the beat that the port takes is the same in both copies.

``tb/prove_mutants.sh`` proves this with Yosys: both output units, each with
its own clamp and ``gldpc_port_out``, on free clocks for the partition and
the strip (``clk2fflogic``), with free resets, isolation and port inputs,
from a start of zeros, and ``sat -tempinduct``. The one assumption is the
scheduler's guarantee that no row enters a full FIFO without a pop in the
same cycle, which the unit's assertion fifo_no_overflow checks in every
bench run. The result is "proved, induction length 1" in 16 s. All outputs
of both ports and of both units are asserted equal (dec_data of the unit
only while dec_valid is high).

With the fault option the mutant is replaced by a read pointer that is
never reset, which the port does see, and the proof fails in its base case
at step 4.

Syndrome contribution bit (mutant 25)
=====================================

The mutant sets bit 3 of the first term before the second XOR of
contribution entry 8q + m (entry 17 of the drawn netlist, q = 2, m = 1).
Word q + 4 lies in group m_(q+4) = x[5:3] - F_MAP[q][x[2:0]] - 4 and word q
in m_(q+4) + 4, so the two never share a group. In a row whose word q + 4
lies in group m the first term is therefore zero and the mutant inverts bit
3 of the tile-check accumulator, and in every other row it changes nothing,
whatever the decisions. For each x[2:0] exactly one x[5:3] puts word q + 4
in group m, so a complete row pass inverts the bit eight times, and the
accumulator that synd_ok is taken from at the last row is the same as in the
unit as written. The scheduler reads synd_ok only with synd_valid.

This needs every row pass to reach the unit as rows 0 to 63 in order, once
each, with in_first on row 0 and in_last on row 63. The scheduler's slot
counter issues the rows of a row pass in that order and starts again at
slot 0 after a reset or a drain. The Hamming rows 0 to 31 take the longer
path, but the write-slot reservation delays the first SPC row until no SPC
result can arrive before the last Hamming result, so the order is kept at
the unit. A pass cut by early stop or a reset never reaches row 63 and
gives no synd_valid, and the next row 0 clears the accumulation.

``tb/prove_mutants.sh`` proves the unit's part with Yosys: both units fed by
a source that sends rows in that order with idle cycles, cuts and resets
anywhere, and free decisions, from a start of zeros, and ``sat
-tempinduct``. The invariant is that the copies differ only in the one
accumulator bit, which equals the parity of the flips over the rows taken
since row 0, together with the order of the rows in the pipeline. The drawn
mutant is proved at induction length 3 in 50 s, and ``--all-groups`` proves
the same bit in each of the 32 groups, each at induction length 3 (30 to
117 s each, 25 minutes in all). With the fault option the second term takes
word q in place of word q + 4, and the proof does not complete within six
steps, so the script fails.

The row order at the unit is a property of the scheduler and the
datapath's two path lengths. It is argued above and not proved formally, so
the proof for mutant 25 is complete for the syndrome unit and incomplete for
the order in which the rows reach it. A checker bound to the unit's inputs
in a separate simulation, which is not kept because the bench may not reach
inside the design, saw the rows in this order in all 286 complete row
passes of the nine decoding runs, and it reports a wrong order when its own
expectation is changed.

The slice's survivors 23, 107 and 108
=====================================

Port select of the BIST (mutant 108)
------------------------------------

The mutant inverts every read of ``u_bist.port``, the register's own hold
included, so in a run the register toggles in every cycle and each march
operation goes to the other port from the one before. The pass end test
still falls on the fourth pass, so the run keeps its 20,492 cycles. Writes
and reads of both backgrounds and both polarities reach both ports, so
every fault kind of the bench was flagged as before, and the port B read
fault of bank 7 too. What the mutant adds is a read of a word on one port in
the cycle after the other port wrote it, in every write-then-read pair.

The two-port model takes a new fault kind, ``cross_port``: a read of the
word on one port in the cycle after a write of it on the other port returns
the fault bit inverted, as a collision window between the ports longer than
a cycle would. The specification tests one port at a time with the other
idle, so the march must pass such a word. The bench run ``bist_faults`` now
also places this fault in message bank 2 at address 128, bit 9, with the
expected flags still 0xA020. A new run was not possible, because the design
check allows at most 12 runs. ``make -C tests/bist`` has the same fault
alone as the case msg_cross_port, which passes with no flag.

``make check-mutant-tests`` (``tb/mutant_tests.sh``) writes the mutant as
a copy of rtl/ under ``build/flow/mutant_tests/108`` and runs
``bist_faults`` on it, which must fail::

  mutant 108: caught by +test=bist_faults
    bist_faults FAIL: register 0x10: expected 0000a020 (mask ffffffff), got 0000a420
  PASS mutant tests: 1 of 1 mutants caught

The partition's draw (``signoff run signoff/gldpc_core.toml --only
design,bench,mutants -j 4``) still catches 28 of 30 and 20 of 20, with 9
and 25 the survivors.

Offset compare of the SPC processor (mutant 23)
-----------------------------------------------

The mutant changes ``magnitude > 3'(OFFSET)`` to ``magnitude > 0`` and
leaves the subtraction as it is. With OFFSET 1 the two differ only at
magnitude 1, where both give zero (1 - 1 in the mutant, the clamp in the
design), so the processor's outputs are equal for every input. No frame can
change the decoded word, the iteration count or the status, and a search
with the reference model would find none. The sign-off proof runs on the
whole slice and stops at its time limit, so the mutant stays a survivor.

``tb/prove_mutants.sh`` now also writes the mutated processor and proves
it equal to ``gldpc_spc_proc`` with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``): all 331 matched registers and outputs are proven in
under a second. With the fault option the constant's bit 1 is inverted in
its place (``magnitude > 3``), and 128 output bits stay unproven, so the
script fails for that proof.

Reset decode of the sequencer (mutant 107)
------------------------------------------

The mutant drops RESET from the states that assert the decoder reset, so
the partition leaves reset on the edge that starts its clock, eight cycles
early. It still spends ten clocked cycles idle and isolated before ON, as
against two. Every partition register has an asynchronous reset or is a
data register read only under a valid bit that has one, and the strip's
own use of decoder_in_reset (the abandoned-beat count and the hand-over of
owed frames) has already acted in OFF, so with the reset acting on its
level nothing at the ports changes.

The difference that simulation can show comes from the edge of the reset.
A partition register resets on the falling edge of its reset or on a clock
edge while the reset is low. At time zero the decoder reset may start low
without an edge, and with the clock gated off in OFF the partition then
keeps its start state. The design clears it in RESET with the clock
running. The mutant never clocks it in reset, so it runs from that start
state. A copy of the bench built with ``--x-initial unique`` showed this:

.. list-table::
   :header-rows: 1

   * - Start state (+verilator+rand+reset)
     - Run
     - Design
     - Mutant 107
   * - 0 (zeros)
     - registers
     - pass
     - pass
   * - 1 (ones, as the sign-off runs)
     - registers
     - pass
     - pass
   * - 2, seeds 1 to 6, assertions off
     - registers
     - pass
     - fails with seed 5 (DISCARDED reads 0x291, expected 1)
   * - 2, seed 5
     - registers
     - pass
     - a_spc_latency fails in cycle 14
   * - 2, seed 3
     - streaming
     - pass
     - an assertion of the loader fails

The sign-off mutant runs start from ones, where the simulator sees a
falling edge at time zero, so no bench run catches the mutant there. None of
the behaviour that the specification gives differs either. The power-up
timing at the ports, the status and counters read over AXI, the strip's use
of decoder_in_reset and a rail loss in RESET or WAKE act the same in both
copies, because the partition is isolated, its input is closed and
dec_ready and bist_start are low until ON.

With the reset acting on its level, the copies differ inside the partition
only in the banks' read registers, which load the macro's held output in
RESET in the mutant and in WAKE in the design, and in what follows them. A
bounded comparison of two copies of the whole slice from the first RESET
cycle to ON was tried in Yosys and gave no valid result: its one
counterexample starts in ON, so the start constraint on the sequencer did
not hold, and each run took about ten minutes. It is not part of the
repository. There is no proof, and the mutant is left as a survivor.

Results
-------

``signoff run signoff/gldpc_slice.toml --only mutants -j 4`` and ``--only
design,bench,coverage -j 4``, before (the release's whole run) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - survivors
     - 23, 107, 108
     - 23, 107
   * - bench runs
     - 12
     - 12
   * - simulation time of all runs, rtl_simulation_s (s)
     - 1.83
     - 2.12
   * - lines covered (%)
     - 99.4 (1,239 of 1,247)
     - 99.4 (1,239 of 1,247)
   * - branches covered (%)
     - 98.7 (460 of 466)
     - 98.7 (460 of 466)

Release 1.2: the first clock-gated RTL
======================================

The design, bench, coverage and mutants checks ran at all three levels on
the release's first RTL with clock gates (``signoff run CONFIG --only
design,bench,coverage,mutants -j 4`` for gldpc_core, gldpc_slice and
gldpc_slice_flat). The mutants check simulates each mutant on a netlist that
Yosys writes from the RTL without its assertions, so a mutant that only
opens a gate changes power and nothing else that the bench sees. signoff's
own proof does not settle such a mutant in its minute at this size, and it
survives. The slice's two configurations share one draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - gldpc_core
     - gldpc_slice
     - gldpc_slice_flat
   * - mutants caught, all
     - 25 of 30 (83.3%), fails its bar of 85%; 26 of 30 with the extra run below
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 20 of 20
     - 19 of 20
     - 19 of 20
   * - mutants check (s)
     - 251
     - 222
     - 224
   * - bench check (s)
     - 29.6
     - 36.4
     - 34.7
   * - simulation time of all runs, rtl_simulation_s (s)
     - 4.32
     - 4.03
     - 4.50
   * - lines covered (%)
     - 99.4 (991 of 997)
     - 99.4 (1,316 of 1,324)
     - 99.4 (1,316 of 1,324)
   * - branches covered (%)
     - 98.8 (340 of 344)
     - 98.6 (494 of 501)
     - 98.6 (494 of 501)

Survivors and their answers
---------------------------

A survivor is answered by an RTL assertion that a bench run trips, or by a
proof that make runs. Neither the design nor the draw was changed for them.
The draw reads the RTL without its assertions, so the assertions added since
leave it as it was, and the tests and proofs below ran on the RTL with them.

Survivor 8 of the partition's draw (u_memories.u_llr_bank_7.read_captured
stuck at 0, so bank 7's compare never flags) shows a gap of the bench: its
bist_faults run faults only five banks. The partition's configuration
therefore has an ``[[extra_bench]]``, a run of the same locked bench with a
fault of its own in each of the sixteen banks (BIST_FAIL ffff expected),
which catches it. With it the partition's mutants check passes with 26 of
30. An extra bench does not count at a ``--release`` run, where the
design's bench alone gives 25 of 30; the check notes this figure.

Survivor 32 (bit 0 of the constant in the row-pass decision, so a sum of
zero decides 1) changes only the syndrome, and no frame of the bench's
vectors reaches it. The datapath unit bench has this mutant among its own
(``tests/unit/dp/mutants.py``, the decision compare taken as ``<=``) and
kills it; ``make check-mutant-tests`` runs that set.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Answer
   * - gldpc_core
     - 7
     - u_scheduler.iss_valid is never reset
     - u_scheduler.a_issue_reset in +test=resets
   * - gldpc_core
     - 8
     - u_memories.u_llr_bank_7.read_captured stuck at 0
     - the extra bench run with a fault in every bank (caught by the sign-off)
   * - gldpc_core
     - 32
     - bit 0 of the constant in the decision compare inverted
     - the datapath unit bench's mutant set
   * - gldpc_core
     - 16
     - u_datapath.delay_column_open[5] stuck at 1
     - delay_check[5].a_gate_delay_column in +test=workload
   * - gldpc_core
     - 17
     - u_memories.u_msg_bank_1.read_a_pending stuck at 1 in read_a_open
     - u_msg_bank_1.a_gate_read_a in +test=registers
   * - gldpc_core, control (release 1.4)
     - 108 (c108 in ``tb/mutant_tests.sh``)
     - ``!rst_n`` inverted in ``scan_en || !rst_n``, in the logic of u_memories.u_msg_bank_3.held_open
     - u_msg_bank_3.a_held_open in +test=registers
   * - gldpc_slice, control (release 1.4)
     - 104
     - u_core.u_memories.u_bist.held_open stuck at 1
     - u_bist.a_held_open in +test=registers
   * - gldpc_slice
     - 4
     - u_core.u_memories.u_msg_bank_2.bist_invert is never reset
     - u_msg_bank_2.a_bist_at_rest in the memory unit bench's reset pulse (``+reset=pulse``); before release 1.4's reset-opened gates, in +test=registers
   * - gldpc_slice
     - 13
     - u_core.u_memories.u_bist.run_open stuck at 1
     - u_bist.a_gate_run in +test=registers
   * - gldpc_slice
     - 24
     - bit 0 of the constant in ``magnitude > 3'(OFFSET)`` inverted
     - the proof spc_offset (mutant 23 of release 1.1)
   * - gldpc_slice
     - 25
     - ``!slot.row[5]`` stuck at 0 in the logic of u_datapath.lane_spc_valid
     - u_datapath.a_spc_latency in +test=workload
   * - gldpc_slice, control
     - 105
     - u_scheduler.dead_slot stuck at 0 in ``!dead_slot`` of issue_pass
     - u_scheduler.a_gate_descriptor in +test=workload

``make check-mutant-tests`` (``tb/mutant_tests.sh``) writes each mutant
with the change that mutants.csv gives into a copy of rtl/, builds the
locked bench on it with Verilator and runs the listed run. The build and the
run take the start state of the sign-off mutant runs (``--x-initial unique``,
``+verilator+rand+reset+1``), so every register and memory starts at ones,
which mutant 4 needs. A mutant of a single bank (4 and 17) goes into a copy
of the wrapper under another module name, which only that bank instantiates.
The run must fail, and the first failure line of its log must name the
listed assertion, so an unrelated failure is not counted. The same three
runs pass on rtl/ as written, built the same way (``make check-mutant-tests``
in the build of the record runs, commit 679ee14)::

  rtl as written: bist_faults registers resets workload pass
  mutant 4: caught by +test=registers
    [169000] %Error: gldpc_msg_ram_mutant.sv:240: Assertion failed in gldpc_tb.dut.u_core.u_memories.u_msg_bank_2.a_bist_at_rest: 'assert' failed.
  mutant 7: caught by +test=resets
    [109000] %Error: gldpc_scheduler.sv:445: Assertion failed in gldpc_tb.dut.u_core.u_scheduler.a_issue_reset: 'assert' failed.
  mutant 13: caught by +test=registers
    [169000] %Error: gldpc_bist.sv:192: Assertion failed in gldpc_tb.dut.u_core.u_memories.u_bist.a_gate_run: 'assert' failed.
  mutant 16: caught by +test=workload
    [169000] %Error: gldpc_datapath.sv:681: Assertion failed in gldpc_tb.dut.u_core.u_datapath.delay_check[5].a_gate_delay_column: 'assert' failed.
  mutant 17: caught by +test=registers
    [169000] %Error: gldpc_msg_ram_mutant.sv:240: Assertion failed in gldpc_tb.dut.u_core.u_memories.u_msg_bank_1.a_gate_read_a: 'assert' failed.
  mutant 25: caught by +test=workload
    [2778000] %Error: gldpc_datapath.sv:597: Assertion failed in gldpc_tb.dut.u_core.u_datapath.a_spc_latency: 'assert' failed.
  mutant 105: caught by +test=workload
    [9544000] %Error: gldpc_scheduler.sv:432: Assertion failed in gldpc_tb.dut.u_core.u_scheduler.a_gate_descriptor: 'assert' failed.
  mutant 108: caught by +test=bist_faults
    BENCH FAIL cycle 20549 (154484.375 ns): register 0x10: expected 0000a020 (mask ffffffff), got 0000a420
  PASS mutant tests: 8 of 8 mutants caught

Release 1.4 opens the clock gates of register groups with a reset while
the reset is asserted (``doc/specification.rst``, *Clock gating*). Each
clock edge under reset then loads the BIST operation registers with their
at-rest value, so mutant 4, which takes bist_invert's reset away, no longer
fails any run of the locked bench: the bench resets with the clock running.
Its answer is now the memory unit bench's reset pulse (``make -C
tests/unit/mem reset-pulse``): from a start of all ones, the reset falls
and rises again before the first clock edge, so the asynchronous reset
alone must clear the banks, and the mutant fails there in
u_msg_bank_2.a_bist_at_rest at the first edge. ``tb/mutant_tests.sh`` runs
that bench on the mutant's copy of rtl/ (run mutants-reset-1 on commit
17aae19)::

  rtl as written: bist_faults registers resets workload pass
  rtl as written: unit_mem_reset_pulse passes
  mutant 4: caught by unit_mem_reset_pulse
    [3000] %Error: gldpc_msg_ram_mutant.sv:246: Assertion failed in tb_memories.u_dut.u_msg_bank_2.a_bist_at_rest: 'assert' failed.

and the fault case with mutants 4, 16 and 25 rejects all three failures.

The first sign-off of the partition with these gates (core-reset-1) drew a
new survivor in the control set, mutant 108: with ``!rst_n`` inverted in
u_msg_bank_3's held_open the bank's BIST gate runs in every cycle outside
reset, and the group reloads its at-rest value, which no output shows. The
sign-off's mutant runs have no assertions, so it stays a survivor there.
Each module with held_open now asserts that the test pin follows scan_en
outside reset (a_held_open), and ``tb/mutant_tests.sh`` answers the mutant
as c108 (run mutants-reset-2 on commit 2005eb4 with the script of this
record)::

  rtl as written: registers pass
  rtl as written: unit_mem_reset_pulse passes
  mutant c108: caught by registers
    [97000] %Error: gldpc_msg_ram_mutant.sv:57: Assertion failed in gldpc_tb.dut.u_core.u_memories.u_msg_bank_3.a_held_open: 'assert' failed.
  mutant 4: caught by unit_mem_reset_pulse
    [3000] %Error: gldpc_msg_ram_mutant.sv:251: Assertion failed in tb_memories.u_dut.u_msg_bank_2.a_bist_at_rest: 'assert' failed.
  PASS mutant tests: 2 of 2 mutants caught

The slice's draw on the same RTL (slice-rec-3) left mutant 104 of its
control set, u_bist.held_open stuck at 1: the BIST controller's run group
then loads in every cycle and its idle values hold. a_held_open of
gldpc_bist answers it (mutants-reset-3, commit 7560d1b with the script of
this record)::

  rtl as written: registers pass
  mutant 104: caught by registers
    [150000] %Error: gldpc_bist.sv:86: Assertion failed in gldpc_tb.dut.u_core.u_memories.u_bist.a_held_open: 'assert' failed.
  PASS mutant tests: 1 of 1 mutants caught

The other mutants' lines above date from commit 679ee14.

Mutants 4, 13, 16 and 17 fail every one of the twelve runs, and 25 fails
all but bist_faults. Mutant 108 of the release 1.1 draw still applies to the
RTL as written and is still caught by the cross-port fault. In the fault
case mutants 16 and 25 each expect the other's assertion, and both
failures are rejected. With the proofs and the datapath unit bench's 15
mutants, ``make check-mutant-proofs check-mutant-tests`` took 20 minutes 18
seconds at 4 threads, almost all of it in bench builds of about 80 s each,
since every run takes under a second.

Mutant 105 issues the slots of the dead tile pass. a_gate_descriptor
fails in the cycle of the first such issue, and the simulation stops
there, one cycle before a_dead_pass would fail on the issued slot. With
``+verilator+error+limit+1000`` the workload run reports 384 failures of
each.

Mutant 7 keeps iss_valid across a reset. The partition clock runs while the
decoder reset is low, so the register loads issue, which is low in reset, at
the next edge, and the mutant differs only at clock edges in reset, where
a_issue_registered is disabled. a_issue_reset, which the reset does not
disable, fails on it at the first edge in reset, where iss_valid still holds
its start value of one.

Proofs on the gated units
-------------------------

``tb/prove_mutants.sh`` keeps its three proofs and their fault cases. The
output unit's FIFO is now one gated register per entry, so the fifo_data
mutant removes the reset of each entry's data register, and the fault case
still removes the reset of the read pointer. The units' new scan_en input is
held low, as in function. The syndrome miter drives ahead_valid with the
row source's valid bit, which is when the datapath's decision_open is
high.

Both miters now run through ``clk2fflogic``, since a gated register takes
an edge only when its gate is open. A model of the kit's gating cell (a
latch open while the clock is low, ANDed with the clock) replaces the cell,
whose model Yosys cannot read. The syndrome invariant follows the gates, so
the stage registers are compared with the row that their gate last loaded,
and two terms were added: added_valid is high only after the first edge,
and checked_valid only after a row has been loaded. With them the invariant
closes in one step. The SPC processor's proof keeps ``equiv_make``, with the
same gate model in both copies.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
     - Fault case
   * - fifo_data
     - proved, induction length 1
     - 14 s
     - base case fails at step 4 (22 s)
   * - contribution_17
     - proved, induction length 1
     - 19 s
     - not proved within six steps (151 s)
   * - spc_offset
     - 392 of 392 registers and outputs proven
     - under 1 s
     - 128 output bits unproven (2 s)

``make check-mutant-proofs`` takes 3 minutes 29 seconds for both scripts.
``--all-groups`` proves the syndrome bit in each of the 32 groups at
induction length 1, 18 to 32 s each and 12.5 minutes in all.

Not checked
===========

signoff still counts every survivor that an assertion or a proof answers,
since its mutants check runs no RTL assertion. Every draw passes its bars
at ``--release`` on the locked bench alone (release-13 and release-14: 28
of 30 and 19 of 20 in the partition, 26 of 30 and 18 of 20 in the slice),
with no extra bench run. The proofs and the mutant tests run in ``make
signoff``, not in the sign-off command or in CI.

Draws of the compact derivative
-------------------------------

The derivative's configurations (gldpc_core_c65, gldpc_slice_c65,
gldpc_slice_flat_c65) draw their mutants from the same RTL and bench as
release 1.4's, and their record runs (core-c65-rec-1, slice-c65-rec-1,
flat-c65-rec-1) left the same changes as survivors, under other numbers.
Each is answered as release 1.4's mutant of the same change, by the run or
proof named in the table above; ``make check-mutant-tests
check-mutant-proofs`` runs in the derivative's sign-off recipe as in release
1.4's.

.. list-table::
   :header-rows: 1

   * - Derivative's draw
     - Mutant
     - Change
     - Answered as
   * - gldpc_core_c65
     - 7
     - u_scheduler.iss_valid is never reset
     - gldpc_core 7
   * - gldpc_core_c65
     - 18
     - u_memories.u_msg_bank_1.read_a_pending stuck at 1 in read_a_open
     - gldpc_core 17
   * - gldpc_core_c65, control
     - 108
     - ``!rst_n`` inverted in ``scan_en || !rst_n`` of u_msg_bank_3.held_open
     - c108
   * - gldpc_slice_c65 and gldpc_slice_flat_c65
     - 3
     - u_core.u_memories.u_msg_bank_2.bist_invert is never reset
     - gldpc_slice 4
   * - gldpc_slice_c65 and gldpc_slice_flat_c65
     - 13
     - u_core.u_memories.u_bist.run_open stuck at 1
     - gldpc_slice 13
   * - gldpc_slice_c65 and gldpc_slice_flat_c65
     - 23
     - bit 0 of the constant in ``magnitude > 3'(OFFSET)`` inverted
     - gldpc_slice 24 (the proof spc_offset)
   * - gldpc_slice_c65 and gldpc_slice_flat_c65
     - 24
     - ``!slot.row[5]`` stuck at 0 in u_datapath.lane_spc_valid
     - gldpc_slice 25
   * - gldpc_slice_c65 and gldpc_slice_flat_c65, control
     - 104
     - u_core.u_memories.u_bist.held_open stuck at 1
     - gldpc_slice 104
   * - gldpc_slice_c65 and gldpc_slice_flat_c65, control
     - 106
     - u_core.u_scheduler.dead_slot stuck at 0 in ``!dead_slot`` of issue_pass
     - gldpc_slice 105

The partition's draw caught 28 of 30 and 19 of 20 (one proved equivalent in
each set), the slice's and the flat run's 26 of 30 and 18 of 20.

Release 1.6: the strip's mend
=============================

The strip's new RTL moves the slice's draw. In runs release-13 and
release-14 the four slice configurations (gldpc_slice_150,
gldpc_slice_flat_150, gldpc_slice_c65, gldpc_slice_flat_c65) drew the same
mutants under the same numbers. The partition's RTL is unchanged, and so is
its draw. Four survivors of the draw over all modules and both of the
control draw are changes of release 1.4's draw, answered as before:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Answered as
   * - all four
     - 4
     - u_core.u_memories.u_msg_bank_2.bist_invert is never reset
     - gldpc_slice 4
   * - all four
     - 14
     - u_core.u_memories.u_bist.run_open stuck at 1
     - gldpc_slice 13
   * - all four
     - 23
     - bit 0 of the constant in ``magnitude > 3'(OFFSET)`` inverted
     - gldpc_slice 24 (the proof spc_offset)
   * - all four
     - 24
     - ``!slot.row[5]`` stuck at 0 in u_datapath.lane_spc_valid
     - gldpc_slice 25
   * - all four, control
     - 105
     - u_core.u_memories.u_bist.held_open stuck at 1
     - gldpc_slice 104
   * - all four, control
     - 108
     - u_core.u_scheduler.dead_slot stuck at 0 in ``!dead_slot`` of issue_pass
     - gldpc_slice 105

Mutant 28 of the draw over all modules sticks the 256-beat compare of
u_port_in.frame_complete (``core_beats == 9'(FRAME_BEATS - 1)``) at 1, so
that a malformed frame is owed a closing beat. The bench's run ``midload``
catches it: after its malformed frames it sends one of 40 beats and drops
the rail while the loader still reports it, and the mutant then sends
closing beats for a frame that never existed and counts them in ABORTED.
Each of the four configurations reads 26 of 30 over all modules and 18 of 20
in control logic (86.7% and 90%, at bars of 85% and 70%), with line coverage
99.42% and branch coverage 98.66%.

``make check-mutant-tests`` still writes the mutant as s28 and runs
``malformed_rail`` of the strip's unit bench on the real partition, which
fails on it (``frame after the short one: received '{'hffffffff, 'h1}``, a
closing beat before the next frame) and passes on rtl/. Since the sign-off
bench catches mutant 28, s28 answers no survivor; it stays as a second run
that sees the change.
