=====================================
GLDPC decoder slice: specification
=====================================

The slice decodes one 4,096-bit frame of a quasi-cyclic generalized LDPC
code with 4-bit soft inputs. Twelve slices, interleaved by frame, form the
FEC of a 2.5G optical transport chip at about 23% overhead. The slice is
built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C) from
release 1.4 on. Releases 1.0 to 1.3 were built for 133 MHz on the same die,
pins and supply taps (section Speed grades).

The decoder sits on a rail (VDD_DEC) that the board switches off when the
line runs hard-decision or is down. The slice therefore has two levels:
``gldpc_core``, the decoder partition on VDD_DEC with all sixteen SRAM
macros, and ``gldpc_slice``, the top, whose always-on strip on VDD_AON holds
the AXI4-Lite registers, the power sequencer, the port flops and the clamps.

Where this document and the reference model (``model/``) disagree, the
document is wrong and both are corrected together.

Code
====

Bits and checks
---------------

A frame holds 4,096 bits as a 64 x 64 array. Bit (x, c) is column c of row
x. Row x is one read of the LLR memory and one row of the message memory.
The row's band is x div 8 (0 to 7) and its lane group b is x mod 8.

Every bit lies in exactly two checks: one row check and one tile check.

.. list-table::
   :header-rows: 1

   * - Check set
     - Count
     - Code
     - Members
   * - Hamming row checks (rows 0 to 31, bands 0 to 3)
     - 64
     - extended Hamming (32,26)
     - columns 0 to 31 (half 0) or 32 to 63 (half 1) of one row
   * - Segment checks (rows 32 to 63, bands 4 to 7)
     - 128
     - single parity, 16 bits
     - columns 16s to 16s+15 (segment s, 0 to 3) of one row
   * - Tile checks
     - 256
     - single parity, 16 bits
     - one bit of each of the 16 rows of a tile group

Words
-----

Word k (0 to 7) of row x holds the eight bits at columns k + 8i, i = 0 to 7.
Bit i of a word is its lane i. Lanes 2s and 2s+1 lie in segment s, lanes 0 to
3 in Hamming half 0 and lanes 4 to 7 in half 1.

Word k of row x is stored in message bank (x + k) mod 8 at row address x.

Tiles and tile groups
---------------------

Tile (m, k), m and k in 0 to 7, is word k of the eight rows

    x_b = 8 ((m + f_k(b)) mod 8) + b,   b = 0 to 7,

where f_0 to f_3 are permutations of 0 to 7 fixed in the table below, and
f_{q+4}(b) = (f_q(b) + 4) mod 8. A tile takes one word from each bank
(bank (b + k) mod 8), and holds four rows of bands 0 to 3 and four of bands
4 to 7.

Tile group (m, q), q in 0 to 3, is tile (m, q) (its half h = 0) followed by
tile (m, q + 4) (half h = 1). Its sixteen words lie in sixteen distinct rows.
The group holds eight tile checks j = 0 to 7. Lane i of word (h, b) belongs
to tile check

    j = (sigma_{h,b}(i) + o(m, q, h, b)) mod 8,
    o(m, q, h, b) = (u_{h,b} m + v_{h,b} q) mod 8,

so every tile check takes exactly one bit of each of the group's sixteen
rows. sigma_{h,b} is a fixed permutation (wiring), and the offset o is a
rotation of the word's lanes that the crossbars apply per group.

The group index used by the schedule and the tile-check accumulator is
g = 8 q + m. Tile check (g, j) has the global number 8 g + j.

The tables f, sigma, u and v are given in `Construction tables`_; the model
checks every rule of this section and reports the code's properties.

Construction tables
-------------------

The package ``gldpc_pkg`` holds these tables as F_MAP, SIGMA, U_MUL and
V_MUL, and the check constants as OFFSET = 1 (the min-sum offset) and
BETA = 6 (the Chase output of a position without a competitor).

.. list-table:: Row maps f_q(b)
   :header-rows: 1

   * - q
     - b = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 1
     - 2
     - 7
     - 3
     - 6
     - 5
     - 4
     - 0
   * - 1
     - 3
     - 2
     - 7
     - 4
     - 1
     - 0
     - 6
     - 5
   * - 2
     - 0
     - 4
     - 6
     - 3
     - 7
     - 1
     - 2
     - 5
   * - 3
     - 0
     - 3
     - 1
     - 7
     - 5
     - 6
     - 2
     - 4

.. list-table:: Lane wiring sigma_{h,b}(i), i = 0 to 7
   :header-rows: 1

   * - h
     - b
     - sigma_{h,b}(0) to sigma_{h,b}(7)
   * - 0
     - 0
     - 7 6 0 1 4 5 3 2
   * - 0
     - 1
     - 4 6 1 7 5 3 2 0
   * - 0
     - 2
     - 6 4 0 2 3 1 7 5
   * - 0
     - 3
     - 2 6 3 7 4 0 5 1
   * - 0
     - 4
     - 7 4 6 5 2 3 1 0
   * - 0
     - 5
     - 3 0 6 5 7 4 2 1
   * - 0
     - 6
     - 5 2 4 3 1 6 0 7
   * - 0
     - 7
     - 2 6 4 0 3 7 1 5
   * - 1
     - 0
     - 7 6 1 0 5 4 3 2
   * - 1
     - 1
     - 5 7 2 4 6 0 1 3
   * - 1
     - 2
     - 5 7 1 3 2 0 4 6
   * - 1
     - 3
     - 4 0 5 1 6 2 3 7
   * - 1
     - 4
     - 4 7 5 6 2 3 0 1
   * - 1
     - 5
     - 5 6 0 3 2 1 7 4
   * - 1
     - 6
     - 2 5 4 3 6 1 0 7
   * - 1
     - 7
     - 2 6 0 4 3 7 5 1

.. list-table:: Group offset multipliers u_{h,b} and v_{h,b}
   :header-rows: 1

   * - Table
     - h
     - b = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - u
     - 0
     - 2
     - 1
     - 6
     - 3
     - 7
     - 6
     - 6
     - 1
   * - u
     - 1
     - 2
     - 3
     - 6
     - 3
     - 7
     - 6
     - 6
     - 5
   * - v
     - 0
     - 2
     - 3
     - 2
     - 6
     - 1
     - 2
     - 6
     - 1
   * - v
     - 1
     - 2
     - 5
     - 6
     - 6
     - 1
     - 2
     - 6
     - 3

Code properties
---------------

The parity-check matrix has 768 equations over the 4,096 bits: six per
Hamming check (the five syndrome bits and the overall parity), one per
segment check and one per tile check. Its rank over GF(2) is 767. The
sum of all tile checks equals the sum of all row parities, which accounts
for one dependent equation.

.. list-table:: Code properties
   :header-rows: 1

   * - Property
     - Value
   * - rank
     - 767
   * - dimension
     - 3,329
   * - rate
     - 3,329/4,096 = 0.8127 (23.04% overhead)
   * - minimum distance
     - 4
   * - weight 4
     - 2,376
   * - weight 6
     - 190,672
   * - correction threshold
     - Eb/N0 = 6.50 dB

``python3 -m model.properties`` computes these figures from the package.
The codeword counts are exact. A codeword with bits in a Hamming check has
at least four bits there, which lie in four different tile checks, and each
of these tile checks needs one more bit of the codeword, so such a codeword
has weight 8 or more. The codewords of weight 4 and 6 are therefore the
4-cycles and 6-cycles of the graph of segment checks and tile checks, which
the model counts from its incidence matrix and checks against an explicit
enumeration of the weight-4 codewords.

The construction cannot give fewer than 1,664 codewords of weight 4. Two
segment rows (a, b) and (a', b') of bands a and a' lie in the same pair of
tile groups (m, q) and (m + 4, q) when a - a' = f_q(b) - f_q(b') mod 4. Two
rows that meet in this way for two values of q lie together in four tile
groups. Their eight segment checks then meet the tile checks 32 times over
16 check pairs, which closes at least 16 four-cycles. An exhaustive
enumeration of f modulo 4 shows that at least 26 combinations of two values
of q and two lane groups b and b' make rows meet twice, with four row pairs
each. The tables above have exactly 26 such combinations.

The tables were found by ``python3 -m model.search``. It anneals f, sigma,
u and v with the weight-4 count as cost, keeps f at the least number of
combinations (26), and then lowers the weight-6 count without raising the
weight-4 count. The search is not exhaustive, and its runs are limited in
time, so a rerun gives other tables. Six runs from random tables (about 3.7
million evaluated tables) and two runs continued from the best result (about
3.0 million) reached 2,376 and no lower. The tables above come from
``python3 -m model.search --seed 2``.

The channel is BPSK over AWGN, bit 0 sent as +1, with noise variance
1/(2 R Eb/N0) and R = 3,329/4,096. The LLR of a received value y is
floor(8 y + 0.5), saturated to -8 to +7 (the loader stores -8 as -7).

The correction threshold is the Eb/N0 at which eight iterations with early
stop off correct every one of 100 frames, while 0.25 dB less fails at least
one. ``python3 -m model.threshold`` steps down from 7 dB in steps of
0.25 dB with random codewords and a fixed seed. It corrects all frames from
7 dB down to 6.50 dB and fails one frame at 6.25 dB. The decode workload runs
at the threshold.

Decoding
========

Messages and saturation
-----------------------

Every LLR and message is a 4-bit two's-complement value in -7 to +7. A
positive value favours bit 0. sat7(v) limits v to -7 to +7. An input LLR of
-8 is stored by the loader as -7.

Schedule
--------

Decoding is flooding: each pass reads only messages of the previous
iteration, so the result does not depend on the order of checks inside a
pass or on pipeline timing.

For iteration i = 1 to N (N = cfg_max_iter, 1 to 8):

* The row pass reads LLR row x and the column message C(i-1) of every bit of
  row x (C(0) = 0), forms the row-check inputs in = sat7(LLR + C), runs the
  row checks to give the row message R(i), and writes
  V(i) = sat7(LLR + R(i)).
* The tile pass reads V(i-1) (V(0) = LLR, written by the prelude), runs the
  tile checks and writes the column message C(i), the tile checks' extrinsic
  output.

Message storage: region V and region C, each with two halves selected by
iteration parity. V(i) and C(i) are stored in half i mod 2. Address in a
message bank = {parity, region, row} with region V = 0, C = 1, so address
bits [7] = parity, [6] = region, [5:0] = row.

Pass order: iteration 1 runs row then tile, iteration 2 tile then row, and
so on alternately. The last pass of a frame is the row pass of iteration N;
when N is odd, the tile pass of iteration N is not run. Full order for N = 8:

    prelude, R1, T1, T2, R2, R3, T3, T4, R4, R5, T5, T6, R6, R7, T7, T8, R8

When N is even, the tile pass of iteration N (T8 above) would write C(N),
which nothing reads. Its 64 slots keep their place in the frame, one cycle
each, but none is issued, so no bank is read or written and no processor
works in them. The writes of the tile pass before it still land in the
slots' first cycles. With early stop, only a pass of the configured last
iteration is left out in this way, so the frame timing is the same as with
the pass run.

Each read comes at least 56 cycles after the write that it depends on (a
row pass reading the C half that the tile pass before it wrote), and at least
58 cycles in a tile pass, so no pass waits for the one before it to drain.

Prelude (64 slots): row x of the LLR banks is written to region V, half 0,
row x, as V(0) = LLR. It is issued as a row pass whose row message is zero
and whose decisions are not used, and every prelude slot, Hamming rows
included, takes the SPC path and its latency L_SPC. The prelude of a frame
starts only after the last read of the previous frame's output pass.

Row pass (64 slots): row x in slot x. Rows 0 to 31 go to the two Hamming
processors (half 0 and half 1), rows 32 to 63 to the four SPC processors
(segments 0 to 3).

Tile pass (64 slots): group g = 0 to 31 in order, half 0 then half 1 in
consecutive slots. The slots of one group are never separated by a stall.

Row check: offset min-sum
-------------------------

For the inputs x_1 to x_n of one single-parity check (n = 16), with
a_j = abs(x_j) and s_j = 1 when x_j < 0:

* min1 = smallest a_j; idx = the lowest j with a_j = min1;
  min2 = smallest a_j over j != idx.
* P = XOR of all s_j.
* mag_j = min1 for j != idx and min2 for j = idx;
  out_j = max(0, mag_j - 1) (offset 1).
* The extrinsic message is -out_j when P XOR s_j = 1, else +out_j.

Segment checks and tile checks both use this rule.

Row check: Chase soft-output decoder
------------------------------------

One extended Hamming (32,26) check takes 32 inputs x_p, p = 0 to 31 being the
check's local bit position. Bit (x, c) of half h has p = c - 32 h, so lane i of
word k gives p = k + 8 (i - 4 h).

The code: a 32-bit word y is a codeword when the XOR of p over all p with
y_p = 1 is zero (5-bit syndrome S) and the XOR of all y_p is zero (parity Q).

Decoding of one check:

1. h_p = 1 when x_p < 0; a_p = abs(x_p).
2. The two least reliable positions: l1 = position of the smallest a_p, l2 =
   position of the smallest a_p over p != l1 (ties go to the lower p).
3. Four test patterns t = 0 to 3 flip y = h XOR (t[0] at l1) XOR (t[1] at l2).
4. For each pattern: S_t and Q_t of y. If Q_t = 1, flip bit S_t of y (a single
   error; S_t = 0 means position 0). If Q_t = 0 and S_t != 0, the pattern
   fails. If Q_t = 0 and S_t = 0, y is kept. The result is candidate c_t.
5. Metric M_t = sum of a_p over the positions where c_t differs from h.
6. The decision candidate is the valid c_t with the smallest M_t (ties go to
   the lower t). At least two patterns are always valid. d_p is its bit p and
   M* its metric.
7. For each p, the competitor metric M'_p is the smallest M_t over valid
   candidates with c_t[p] != d_p. When there is none, the output for p is
   +BETA if d_p = 0 and -BETA if d_p = 1.
8. Otherwise D_p = M'_p - M* - a_p when d_p = h_p, and
   D_p = M'_p - M* + a_p when d_p != h_p. The output is sat7(+D_p) if
   d_p = 0 and sat7(-D_p) if d_p = 1.

BETA is given in the construction tables. D_p can be negative, so an
output can point against its own decision; the rule is applied as written.

Decisions and syndrome
----------------------

The row pass of iteration i decides every bit of its row as
d = 1 when V(i) + C(i-1) < 0, where V(i) = sat7(LLR + R(i)) as written. It
forms the syndrome of these decisions: each Hamming check's S and Q, each
segment check's parity, and each tile check's parity in a 256-bit
accumulator that is cleared at the start of the row pass. The row pass is
satisfied when all 448 checks are zero.

Stop and output
---------------

Decoding stops after the row pass of iteration N, or, when cfg_early_stop is
set, at the first row pass that is satisfied. Issue stops in the first slot
after the satisfied result is known, except that the second half of a tile
group whose first half has been issued is still issued; passes in progress
are abandoned. After
the pipeline drains, the output pass reads, for x = 0 to 63, region V of the
stopping row pass (port A) and region C of the half that this row pass read
(port B; zero for iteration 1), and sends row x as one 64-bit beat:
dec_data[c] = d(x, c). The sent word is exactly the word whose syndrome was
checked. The C half is safe because the next write to it would come from the
tile pass of iteration i + 1.

The frame's status word (``dec_status``, valid on the dec_last beat, zero on
other beats):

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 3:0
     - iterations
     - iteration i of the row pass that was sent (1 to 8); 0 for an aborted frame
   * - 4
     - converged
     - the sent word satisfies all 448 checks
   * - 5
     - aborted
     - the frame was cut by a decoder reset or power loss; its data are zero
   * - 7:6
     - reserved
     - zero
   * - 15:8
     - sequence
     - number of frames sent since the last rst_n, modulo 256 (a closing beat counts); filled in by the strip, zero at the partition's port

Pipeline
========

Cycle budget
------------

One slot is issued per cycle. Counting clock edges from the edge at which a
bank samples a read address (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - -1
     - scheduler loads the per-bank address registers
   * - 0
     - banks sample read addresses
   * - 1
     - read data registered at each bank (no logic between macro and register)
   * - 2
     - read rotation: words ordered by k (row pass) or by b (tile pass)
   * - 3
     - variable adders (row pass in = sat7(LLR + C)); tile-mode lane permutation
   * - 4 to 3 + L
     - processor, latency L: L_SPC = 5 for every SPC slot (row and tile mode, prelude), L_HAM = 7
   * - 4 + L
     - LLR add (row pass V = sat7(LLR + R), decisions), inverse lane permutation (tile pass)
   * - 5 + L
     - rotation back to bank order
   * - 6 + L
     - write arbiter output registered at each bank
   * - 7 + L
     - banks sample the write
                                                     
A message read therefore reaches write-back in 7 + L cycles: 12 for SPC work
and 14 for Hamming work, within the limit of 18. The LLR and C of a row-pass
lane are delayed alongside the processors to the LLR-add stage.

Write-slot reservation
----------------------

Every slot writes one word to each of the eight banks in one cycle, so two
slots may never write in the same cycle. At issue, the scheduler reserves
the write cycle issue + (7 + L) in a reservation register; a slot whose
cycle is taken is not issued in that cycle (stall). Only a switch from
Hamming rows to SPC work stalls, by L_HAM - L_SPC = 2 slots, at most once per
row pass. The write arbiter takes, in each cycle, the one path whose result
is due, and settles in one cycle. An assertion fails if two paths present a
write in the same cycle, and another if any write comes later than 18 cycles
after its read.

SPC processors in tile mode
---------------------------

In the row pass each SPC processor takes one segment check (16 lanes) per
slot. In the tile pass each processor takes two tile checks (2 x 8 lanes)
of half 0 in the first slot of a group and the same two checks' other eight
lanes each in the second slot, so the check is complete only after the
second slot. The half-0 results leave with latency L_SPC as usual: L_SPC is
chosen so that the half-1 partial result is available in time.

Frame timing
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Prelude
     - 64
   * - Eight iterations, 16 passes of 64 slots
     - 1,024
   * - Stalls, one switch per row pass
     - 16
   * - Drain before output and turn to the next prelude
     - 15
   * - Output pass
     - 64
   * - Frame
     - 1,183 of the 1,212 allowed (bench run workload)

The next frame is loaded during decoding (256 beats), so throughput is one
frame per frame time when input is never starved and output always ready.


Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Instances
     - Organization
   * - LLR bank
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - u_memories.u_llr_bank_0 to _7
     - frame buffer f (0, 1) uses banks 4f to 4f+3; bank 4f+j holds columns
       16j to 16j+15 of every row, address = row, LLR n of the word in bits
       4n+3:4n (column 16j+n)
   * - Message bank
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - u_memories.u_msg_bank_0 to _7
     - address {parity, region, row}; word k of row x in bank (x+k) mod 8;
       message of lane i in bits 4i+3:4i

Each macro sits in its own wrapper (``gldpc_llr_ram``, ``gldpc_msg_ram``),
which also holds the macro's BIST comparator and pass/fail flag. A_DLY and
B_DLY are tied high. A_BM and B_BM are all ones. Port A of a message bank
reads and port B writes, except in the output pass, where both read. Read
data are registered in the wrapper, at the macro, with no logic between the
macro's output and the register. The functional ports and the BIST ports of
a macro are never active together: BIST_EN changes only while the macro has
been idle for a cycle and stays idle for a cycle after.

Loader
======

The loader takes llr_data (16 LLRs, LLR n in bits 4n+3:4n) with
llr_valid/llr_ready/llr_last from the strip. Beat n of a frame (0 to 255)
carries columns 16 (n mod 4) to 16 (n mod 4) + 15 of row n div 4 and is
written to bank 4f + (n mod 4) of the free frame buffer f at address n div 4,
one word per cycle, with -8 stored as -7.

A frame is complete when llr_last comes with its 256th beat. A beat with
llr_last at any other count, or a 257th beat without llr_last, makes the
frame malformed: all its beats, through the next llr_last, are discarded and
each discarded beat is reported by a one-cycle sts_discard pulse. A complete
frame marks its buffer full; the scheduler takes full buffers in order. The
loader's ready output is registered and a two-entry skid buffer absorbs the
beat in flight. llr_ready is low while both buffers are full, during BIST and
while the loader is in reset.

Output unit
===========

The output unit receives the decisions of the output pass, one row per
cycle, in an eight-entry FIFO that issues dec_data, dec_valid, dec_last and
dec_status towards the strip. The scheduler does not issue an output-pass
read unless a FIFO entry is free for it, counting the rows in flight, so dec_ready low stalls the output
pass and nothing is lost. Row 63 carries dec_last and the status word.

dec_data carries a row only while dec_valid is high. It always shows the
FIFO entry at the read pointer, so while dec_valid is low it shows the
empty entry that the next row will be written into. That entry is zero if
no row has been written into it since the last decoder reset, and otherwise
still holds the row written into it eight rows before (row 56 of the last
frame once a whole frame has left). dec_last and dec_status are zero while
dec_valid is low. The strip takes the output only on an edge where dec_valid
and dec_ready are both high, so what dec_data shows between beats never
reaches a slice port.

Memory BIST
===========

The controller ``gldpc_bist`` (instance ``u_bist`` in ``gldpc_memories``)
tests all sixteen macros at once through the macros' own BIST ports, so the
functional paths carry no test multiplexer. Every cycle it broadcasts one
march operation to all wrappers. Each wrapper registers the operation next
to its macro and drives the macro's BIST pins from these registers. The
macro's BIST clock pins are connected to clk, like its functional clock
pins. A read returns through the wrapper's own read register, and two
cycles after the macro sampled the read the wrapper compares that register
with the expected word. A mismatch sets the wrapper's sticky fail flag.

Sequence
--------

The sequence is March C-, a member of the March test family (*Stability
Fault analysis in Sub-threshold SRAM using Wavelet transform*, sections I
and II.B; *IDDT-Based Fault Detection and Localization in 10-T
Sub-Threshold SRAM Memory Array*, section 4). It is extended by two
operations:

* A read of the same address right after every write, which is the
  write-then-read operation (W+R) of *IDDT-Based Fault Detection and
  Localization in 10-T Sub-Threshold SRAM Memory Array*, section 4, and
  *Stability Fault analysis in Sub-threshold SRAM using Wavelet transform*,
  section II.B. It is aimed at the resistive opens in the write path of
  *Cost-Effective Test Screening Method on 40-nm Embedded SRAMs for
  Low-power MCUs*, section II.
* Every read that opens an element is doubled, which is the read equivalent
  stress (RES) of *IDDT-Based Fault Detection and Localization in 10-T
  Sub-Threshold SRAM Memory Array*, section 2, and *Stability Fault analysis
  in Sub-threshold SRAM using Wavelet transform*, section II.B.

The stress conditions of those documents (lowered word line, biased bit
lines, changed supply) need circuits that the kit's macros do not have, so
only the operation sequence is taken over.

With D the data background and ~D its complement, every element runs all
its operations on one address before it moves to the next. Up is address 0
to 255, down is 255 to 0. The two elements that March C- leaves in any
order run up.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations per address
   * - 1
     - up
     - w D, r D
   * - 2
     - up
     - r D, r D, w ~D, r ~D
   * - 3
     - up
     - r ~D, r ~D, w D, r D
   * - 4
     - down
     - r D, r D, w ~D, r ~D
   * - 5
     - down
     - r ~D, r ~D, w D, r D
   * - 6
     - up
     - r D, r D

The six elements form one pass of 20 operations per address. Four passes
run in this order: port A with D all zeros, port A with D = 0x5555...
(bit i is 1 for even i), then port B with the same two backgrounds. Every
operation takes one cycle. The message banks are tested through one port
at a time, the other port stays idle. An LLR bank has 64 words and one
port: its wrapper ignores the operations at addresses 64 to 255 and serves
every pass through port A, so it sees each background twice. When the run
ends, every word of every macro holds 0x5555... .

Control
-------

bist_start is a one-cycle pulse. ``gldpc_core`` passes it to
``gldpc_memories`` only while sts_idle is high, and the controller ignores
it while bist_busy is high. Counted from the edge S that takes bist_start:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - bist_busy rises, bist_done falls
   * - S + 2
     - fail flags cleared, and BIST_EN of every macro rises after this edge
   * - S + 7
     - first march operation sampled by the macros
   * - S + 20,486
     - last march operation sampled by the macros
   * - S + 20,488
     - last compare, the fail flags are final
   * - S + 20,489
     - BIST_EN of every macro falls after this edge
   * - S + 20,492
     - bist_busy falls, bist_done rises and stays high until the next start

A run therefore takes 20,492 cycles (20,480 operations and the guard
cycles), 137 us at 150 MHz. The guard cycles keep every macro idle for at
least three edges before and after each change of BIST_EN.

No functional enable of ``gldpc_memories`` may be high at an edge while
bist_busy is high, from edge S + 1 to edge S + 20,492. A unit that took
work at edge S (for example a beat accepted by the loader) holds it until
bist_busy falls. The memory contents are not kept across a run.

bist_fail[n] is set at the first mismatch of macro n and holds until the
next start. LLR bank n sets bit n and message bank b bit 8 + b. Macro n has
passed when bist_done is high and bist_fail[n] is low. A decoder reset
during a run stops it and clears bist_busy, bist_done and the flags.

March broadcast
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - march_enable
     - 1
     - BIST_EN of every macro port, one cycle later through the wrapper
   * - march_clear
     - 1
     - clears the fail flags
   * - march_port
     - 1
     - 0 port A, 1 port B (ignored by the LLR banks)
   * - march_read, march_write
     - 1, 1
     - operation of this cycle
   * - march_addr
     - 8
     - address (the LLR banks take bits 5:0 when bits 7:6 are zero)
   * - march_background
     - 1
     - 0 all zeros, 1 0x5555...
   * - march_invert
     - 1
     - the word is the complement of the background

Assertions
----------

The simulation stops with an error on any of these:

* a read and a write on port B of a message bank in the same cycle
* a read and a write of an LLR bank in the same cycle
* a functional enable of ``gldpc_memories`` at an edge while bist_busy is
  high
* an access to a macro at the edge before or after a change of its BIST_EN

A decoder reset during a run stops it and clears busy, done and the flags.
The macros' contents are undefined after such a reset, and the wrappers'
checks on BIST_EN are not armed while the reset is asserted.

Clock gating
============

Every register group of the partition that captures only with valid data
has a clock gate of its own (``gldpc_clock_gate``). A gate opens in the cycle
before the edge at which its group must capture, on the valid bit of the
stage that feeds the group, never on the issue schedule, because data
outlive their pass by the 12 to 14 cycles of the message loop. The valid
bits, the state registers and the pulse registers that clear every cycle
(synd_valid, wr_en, llr_wr_en, sts_discard, buf_release, march_clear and
the wrappers' bist_clear) are clocked freely, 288 registers in all. The
partition has no scan_mode port, so the gates' test pin takes scan_en:
every chain shifts through its gates, and capture uses the conditions below.

The gates of groups whose registers have a reset (the scheduler's, the
loader's, the output FIFO's, the BIST controller's and the macro wrappers'
BIST and read groups) also open while the partition's reset is asserted:
their test pin takes scan_en or the asserted reset. Each clock edge under
reset then clears these registers as it clears the free-running ones, so
the partition reaches its reset state at the first edge under reset even
where the reset net holds its asserted level from power-up without a
falling edge, as the bench assumes (it judges outputs from the edge after
the first one under reset). The asynchronous reset still clears them alone,
with no clock edge, as the memory unit bench's reset pulse shows
(``tests/unit/mem``, ``+reset=pulse``). A gate opens on the reset only while
it is asserted: the reset's release comes from a register on the core clock
and is timed into the gate's test pin by its clock-gating setup and hold
checks, so no gated group captures at the first edge after reset. The datapath's gated groups have no reset and keep their own
enables.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Gates
     - Registers
     - Open in the cycle when
   * - scheduler
     - slot descriptor, port A and LLR read addresses
     - 1
     - 91
     - a slot is issued
   * - scheduler
     - port B read addresses
     - 1
     - 64
     - an output slot is issued
   * - datapath
     - sampled and fetched descriptors
     - 2
     - 46
     - iss_valid, sampled_valid
   * - datapath
     - read rotation (descriptor, offsets, words)
     - 1
     - 300
     - fetched_valid of a prelude, row or tile slot
   * - datapath
     - LLR of the read rotation
     - 1
     - 256
     - fetched_valid of a prelude or row slot
   * - datapath
     - output-pass decisions
     - 1
     - 70
     - fetched_valid of an output slot
   * - datapath
     - lane messages
     - 1
     - 256
     - rotated_valid
   * - datapath
     - delay line stage n, descriptor
     - 8
     - 160
     - the slot entering stage n is valid
   * - datapath
     - delay line stage n, LLR
     - 8
     - 2,048
     - as above, for a prelude or row slot, and past stage L_SPC for a Hamming row
   * - datapath
     - delay line stage n, column message
     - 8
     - 2,048
     - as above, for a row slot, and past stage L_SPC for a Hamming row
   * - datapath
     - tile offsets at the due tap
     - 1
     - 24
     - delay_valid[L_SPC - 1] of a tile slot
   * - datapath
     - LLR add and inverse permutation; decisions
     - 2
     - 340
     - the write of this slot is reserved three cycles ahead; decisions only for a row slot
   * - datapath
     - return to bank order; write registers
     - 2
     - 640
     - the write is reserved two and one cycles ahead
   * - SPC processor (each)
     - stages 1 to 5
     - 6
     - 242
     - the stage before holds a valid check; the whole checks of stage 4 stay closed for half 1 of a tile group
   * - Hamming processor (each)
     - stages 1 to 7
     - 7
     - 856
     - the stage before holds a valid check
   * - syndrome
     - word offsets; checked row; tile-check accumulator
     - 3
     - 400
     - a row slot is due a cycle ahead; its decisions arrive; checked_valid
   * - output unit
     - FIFO entry (each)
     - 8
     - 520
     - a row is written into that entry
   * - output unit
     - pointers and count
     - 1
     - 10
     - a row arrives or the FIFO holds one
   * - loader
     - skid entry (each); bank write registers
     - 3
     - 200
     - a beat is accepted into that entry; a beat is written to a bank
   * - bank wrappers (each)
     - BIST registers and expected values
     - 16
     - 320
     - bist_busy
   * - bank wrappers (each)
     - read registers, per port
     - 24
     - 1,024
     - bist_busy, or a read of that port at the edge before
   * - BIST controller
     - state, sequence and broadcast
     - 1
     - 36
     - bist_start or bist_busy

The write reservation register therefore also opens the write side, and an
assertion checks that every reserved write comes and no other. BIST_EN is
itself a wrapper register that rises two cycles after bist_start, so the
BIST groups open on bist_busy, which rises with the flag clear and falls
after the last expected value has been compared.

The Hamming processors' inputs come from a lane register of their own,
which loads only in Hamming slots (release 1.4; before, the shared lane
register fed them through gates held at zero), so their first stage stays
still during prelude, SPC and tile work.

Each gate's enable is compared with its condition in this table by an
assertion in every simulation of the RTL, in both directions: a gate that
stays closed in a cycle in which its group must capture fails, and so does
a gate that opens in any other cycle.

Speed grades
============

The function, die, pins, pin order, supply taps, registers and ID are the
same in both grades. Only the clocks change, and with them the frame time.
The framer and AXI port budgets are absolute times, so they are the same in
both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz (releases 1.0 to 1.3)
     - 150 MHz (release 1.4)
   * - core_clk period, setup uncertainty
     - 7.518 ns, 0.226 ns
     - 6.666 ns, 0.200 ns
   * - axi_clk period, setup uncertainty
     - 15.036 ns, 0.452 ns
     - 13.332 ns, 0.400 ns
   * - Eight-iteration frame (1,183 cycles)
     - 8.89 us
     - 7.89 us
   * - Frames a second, one slice
     - 112,400
     - 126,800
   * - Frame bound of the sign-off
     - 1,400 cycles
     - 1,212 cycles (8.08 us)
   * - Power bound, decoder's peak and strip's peak (flat, bench window)
     - 171.9 mW and 125.6 mW
     - 171.9 mW and 125.6 mW
   * - Energy bound, eight-iteration frame
     - 1.53 uJ
     - 1.30 uJ
   * - Power measured, decoder's peak and strip's peak
     - 138.67 mW and 86.78 mW (run release-4)
     - 157.42 mW and 98.58 mW (run release-7); 139.58 mW at 133 MHz from the same window
   * - Energy measured, eight-iteration frame
     - 1.233 uJ (run release-4)
     - 1.241 uJ (run release-7)

A part of the 150 MHz grade can be clocked at 133 MHz with the 133 MHz
constraints of release 1.3, since its layout meets the shorter period and
the hold checks do not depend on the period.

Compact derivative
==================

Release 1.5 is a second product of the 150 MHz grade for the chip's next
floorplan: the same function, RTL, clocks, constraints, UPF, modes,
registers, ID, pin names and pin order, laid out on a die sized for 65%
starting utilization. Its outline and supply taps are the derivative's own
items of this specification, beside release 1.4's, which stays the slice at
the outline of 48% and its taps. Both products build from the same commit
(``make layout-c65`` and ``make signoff-c65`` for the derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (150 MHz)
     - Release 1.5, compact derivative
   * - Starting utilization of the slice at the floorplan
     - 48% (47% to 50%)
     - 65% (64% to 66%)
   * - Die, 1.6:1, long side south
     - 2800.32 x 1750.14 um (463 rows, 5,834 sites)
     - 2425.44 x 1515.78 um (401 rows, 5,053 sites)
   * - Partition, at (0, 83.16) um
     - 2800.32 x 1666.98 um
     - 2425.44 x 1432.62 um
   * - Signal pins, south edge, 4.80 um pitch
     - row from x = 680.16 um
     - row from x = 492.96 um, the same order, shapes and gaps
   * - VDD_DEC taps
     - x = W/8, 3W/8, 5W/8, 7W/8 at y = 3H/4
     - the same x at y = 5H/8
   * - VSS and VDD_AON taps
     - VSS at x = W/6, W/2, 5W/6 at y = H/2 and in the strip; VDD_AON at x = W/8, 3W/8, 5W/8, 7W/8 in the strip
     - the same fractions of the derivative's die
   * - Frame, eight iterations
     - 1,183 cycles, 7.89 us (bound 1,212 cycles)
     - the same
   * - Power bound, decoder's peak and strip's peak (flat, bench window)
     - 171.9 mW and 125.6 mW
     - the same
   * - Energy bound, eight-iteration frame
     - 1.30 uJ
     - the same

The measured power and energy of both products are in the README's
targets table, each with the run that measured it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Reaches
   * - core_clk
     - clk
     - 6.666 ns (150 MHz)
     - port flops, sequencer, core_clk side of the strip, and the decoder through the decoder clock gate
   * - axi_clk
     - axi_aclk
     - 13.332 ns, synchronous, rising edges aligned with core_clk
     - AXI4-Lite registers and their handshake
   * - shift
     - clk
     - 40 ns
     - scan flops of chains 0 to 8 (the partition and the core_clk side of the strip)
   * - shift_axi
     - axi_aclk
     - 40 ns, the same tester clock as shift
     - scan flops of chain 9 (the AXI4-Lite registers)

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Minimum length
     - Clears
   * - core reset
     - rst_n (active low)
     - 4 core_clk cycles
     - core_clk logic of the strip; holds the decoder reset
   * - AXI reset
     - axi_aresetn (active low)
     - 4 axi_clk cycles
     - AXI registers and handshake
   * - decoder reset
     - internal (u_core rst_n)
     - held 8 core_clk cycles by the sequencer
     - the partition

Both external resets assert asynchronously and release through two-flop
synchronizers of their own clock. Every AXI register that core_clk logic reads
(CTRL, PD_WAIT and the BIST start) uses an AXI reset whose
assertion is also synchronized to axi_clk, so they change only on an
axi_clk edge and the decoder's frame-start copy sees either the complete
old or the complete reset configuration. The AXI handshake flops use the
asynchronous assertion, so no AXI channel accepts a transfer in reset; both
groups release on the same axi_clk edge, so a write in the first cycle after
the reset is taken.

What a reset of one domain alone does:

* rst_n alone: the strip's core_clk logic returns to its reset state, the
  sequencer to OFF: isolation on, decoder clock stopped, decoder reset
  asserted, so the partition is reset too. After the release the sequencer
  powers the decoder up from OFF as usual, or goes to DOWN if a power-down
  request is still set in CTRL. AXI registers keep their values. The
  input stream discards beats through the next llr_last, because a frame may
  have been cut. An output frame that was being sent is dropped without a
  closing beat: the receiver drops its partial frame after a reset of the slice.
* axi_aresetn alone: AXI registers return to their reset values (a pending
  power-down request is withdrawn, the configuration returns to its default),
  and the change acts on the next frame. Decoding and streaming go on.
* decoder reset alone (power cycle or rail loss): the partition restarts.
  The strip discards input only if a frame was open at the input (see
  `Always-on strip`_), and answers every frame owed with one aborted
  closing beat, the first also ending an output frame that was cut.

No port accepts a transfer while the logic behind it is in reset: llr_ready
is low while the core reset or the decoder reset is active, dec_valid is low
during the core reset and offers only the strip's closing beats during a
decoder reset, and the AXI ready outputs are low during the AXI reset.

Timing modes are func_on (decoder powered), func_off (isolation on, decoder
clock stopped) and shift (scan_en and scan_mode high). The partition has
func_on and shift only. In scan_mode the decoder reset follows the rst_n pin,
the AXI-side synchronized resets follow axi_aresetn, isolation is held off
and the decoder clock gate is transparent, so chains shift through the
partition and the clamps. The shift constraints state these as case analysis.

Power sequencing
================

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - PD_AON
     - VDD_AON
     - AXI4-Lite registers, power sequencer, port flops, clamps, decoder clock gate
   * - PD_DEC
     - VDD_DEC
     - gldpc_core (u_core)
   * - both
     - VSS
     - shared ground, joined in metal

Sequencer states (core_clk, in the strip). Rail loss below means the
synchronized output of the rail-loss flop; from every state other than OFF
and DOWN it leads to OFF.

.. list-table::
   :header-rows: 1

   * - State
     - Decoder clock
     - Decoder reset
     - Isolation
     - Leaves when
   * - OFF
     - stopped
     - asserted
     - on
     - a power-down request is pending (to DOWN); else the rail-loss flop is clear and synchronized rail_good is high (to RESET)
   * - RESET
     - running
     - asserted (8 cycles)
     - on
     - count done (to WAKE)
   * - WAKE
     - running
     - released
     - on
     - 2 cycles later (to ON)
   * - ON
     - running
     - released
     - off
     - power-down request (to STOP_IN)
   * - STOP_IN
     - running
     - released
     - off
     - input stopped (to DRAIN): at once if no input frame is open after this edge's beat, else after the llr_last beat, or when the wait bound expires; request withdrawn (to ON)
   * - DRAIN
     - running
     - released
     - off
     - core idle, no frame owed and the output port empty, or the wait bound expires (to DOWN); request withdrawn (to ON)
   * - DOWN
     - stopped
     - asserted
     - on
     - request withdrawn with synchronized rail_good high (to OFF, which then leaves at once)

DOWN reports that the rail may drop (STATUS.rail_off_ok). The sequence into
DOWN raises isolation, then stops the decoder clock, then asserts the
decoder reset, one cycle apart. OFF already holds all three, so with a
request pending it goes to DOWN in one cycle. A request that is still set
after rst_n (CTRL keeps its value) or after a rail loss during a power-down
therefore ends in DOWN with rail_off_ok reported. The wait bound (PD_WAIT
register, core_clk cycles, default 4,096) is counted separately in STOP_IN
and DRAIN. When it expires in STOP_IN, input stops at once. The partial
input frame is abandoned when DOWN resets the decoder, and completes as usual
if the request is withdrawn before. When it expires in DRAIN, every frame
still owed is closed by the strip with one aborted beat of its own, also a
frame whose output has not begun, and the first of these beats ends a cut
output frame.

rail_good is asynchronous. Its fall sets the rail-loss flop asynchronously,
which raises isolation at once. The sequencer follows the flop through a
two-flop synchronizer and goes to OFF from any state but DOWN, where the
decoder is already held in reset. The flop is cleared in OFF, once the
decoder reset has been asserted for a cycle, so a dip shorter than a clock
period still resets the decoder. OFF is left for RESET only with the flop
clear and synchronized rail_good high. A pending request takes OFF to DOWN
whatever the flop holds, and a flop still set then is cleared in the OFF
that follows the withdrawal.

llr_ready and dec_valid at the ports change only on core_clk edges. They
follow the synchronized rail-loss state, never the asynchronous flop. A
clamped partition output is loaded only by a single first-stage flop in the
strip, and every other strip register sees the partition through one of
these. The output beats and the ``sts_`` and ``bist_`` signals pass a delay
line one stage longer than the synchronizer, and what entered it in the
cycle before the synchronized rail-loss state rose, or later, is dropped, so
a beat or pulse caught by the clamp in its setup window never reaches a
port, a counter or the sequencer. A beat already in the port flop is held
until accepted. The core side of the output path is flow-controlled by the
free space of the strip's output buffer, with a beat counted at every edge
at which the strip's dec_ready to the partition is high, so no beat is lost
in the delay line.

The partition's llr_ready is loaded by one flop, which alone records whether
the beat offered at an edge moved. The strip's input buffer holds five
beats in a ring, each entry clocked only for the beat written into it. Its
read pointer passes the beat that moved at the next edge, and until then the
head offers the following entry. llr_ready at the port is loaded as if the beat offered at
the same edge stays, so a frame sent at full rate keeps moving at the port
through a rail loss until the synchronized state takes llr_ready low.

Clamps (ordinary gates on VDD_AON, forcing the value while isolation is on):

.. list-table::
   :header-rows: 1

   * - Partition output
     - Clamp value
   * - llr_ready
     - 0
   * - dec_valid, dec_last
     - 0
   * - dec_data, dec_status
     - 0
   * - sts_idle
     - 1
   * - sts_discard
     - 0
   * - bist_busy, bist_done
     - 0
   * - bist_fail
     - 0
   * - scan_out
     - 0 (isolation is held off in scan_mode)

sts_frame_done, sts_converged and bits 15 to 8 of dec_status have no load
in the strip, which counts frames from the port's own dec_last beats, so
they have no clamp. The partition drives dec_status bits 15 to 5 low.

Always-on strip
===============

The strip registers every port of the slice. On the input side a frame-open
bit is set by an accepted beat without llr_last and cleared by an accepted
beat with llr_last. After rst_n, and after a decoder reset while the bit is
set, the strip accepts and drops input beats through the next llr_last and
counts each in DISCARDED. Beats taken at the port but not yet passed to the
partition when the decoder is reset are dropped too, so a frame whose
llr_last is among them is discarded whole. The strip drops only while the
sequencer is in ON or STOP_IN. A partial input frame cut by a decoder reset
produces no output, and every one of its beats is counted in DISCARDED,
those already passed on included.

On the output side the strip counts the frames owed: complete input frames
passed to the partition (an accepted llr_last beat that ends a frame of
exactly 256 beats) less frames whose dec_last beat has been loaded into the
output port flop. When the decoder is reset, the strip sends one closing
beat for each frame owed (at most three), in order: dec_last = 1,
dec_data = 0 and dec_status with aborted = 1, converged = 0 and
iterations = 0. The first closing beat also ends an output frame that was
cut. The strip's closing beats are offered while the decoder is in reset or
off; beats of the partition are not. Closing beats not yet taken when the
decoder is back on are sent first, in order, before any beat of the
partition. The sequence field counts every frame whose dec_last beat is
loaded into the port flop, from 0 for the first frame after rst_n. The BIST
result (done, pass and the sixteen fail flags) is held in the strip when
bist_done rises, so it survives a power-down. The fail flags are cleared
when a BIST start is accepted, and bist_done follows the rules of BIST start
from software below.

Counters (core_clk, 32 bits, wrapping, cleared by rst_n): FRAMES (frames
sent), UNCORRECTED (frames sent with converged = 0 and aborted = 0),
ABORTED (aborted frames), DISCARDED (input beats discarded by the loader or
the strip).

The strip counts the beats of a malformed frame by the loader's rule as they
pass into the partition, and holds those that the loader has not yet
reported. Each sts_discard pulse that leaves the status line adds one beat
to DISCARDED and takes one from the held count. Once a decoder reset is
asserted and the status line holds no pulse, the held count is added at
once, since the reset clears the loader's own. A beat that the strip drops
is in DISCARDED two cycles later. The loader reports a malformed frame's
beats one a cycle, so DISCARDED holds all of them B + 7 cycles after the
edge at which the loader takes the frame's last beat, where B is the frame's
length (257 for a longer frame) and no earlier frame's reports are still
due. After a decoder reset is asserted, every beat that had passed into the
partition is in DISCARDED within five cycles.

BIST start from software
------------------------

A write of 1 to BIST[0] with byte strobe 0 set is registered as a start
request, high for one axi_aclk cycle after the edge that accepts the write.
The sequencer turns the request into bist_start, a one-cycle pulse to the
partition, only while the decoder is on, idle and not in BIST, no
power-down is pending, and no other start was sent in the four cycles
before. The strip sees the partition's sts_idle and bist_busy through its
three-stage status line, so a frame that arrives in the cycles before the
request makes the partition drop a start that the strip has sent (in the
bench, a first beat offered three to six core_clk cycles before the write's
response). A rail loss between the start and bist_busy ends it too. Software
cannot see any of these conditions, so the result registers must tell it
whether its own start ran.

The partition holds its bist_done high from the end of a run to its next
accepted start, so the strip does not take that level as a result. It loads
bist_done and BIST_FAIL together where a run ends, in the cycle in which its
status line shows bist_busy in the last stage and bist_done in the stage
before. The partition's flags are final four cycles before that.

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.2
     - Release 1.3
   * - STATUS.bist_done
     - cleared while a run is busy, set at its end
     - also cleared by every start request, whether a run starts or not;
       still set only at the end of a run
   * - ID
     - 0x474C4401
     - 0x474C4402

The low byte of ID is the layout revision, so software reads it to know
which bist_done rule holds. BIST_FAIL keeps the release 1.2 rule in both.

Counted in axi_aclk edges from the edge R that completes the BIST write's
response handshake (bvalid and bready high), a STATUS read whose address
handshake completes at edge R + K or later, with K = 2, and before a run
could have ended, shows bist_busy = 1 if the write started a run. If nothing
started, it shows bist_busy = 0 and bist_done = 0, and bist_done stays low
until a run ends. A start written while a run is busy is refused, and STATUS
shows that run until it ends. A rail loss right after the start can show
bist_busy = 1 at R + K; the run then ends without bist_done, and STATUS
reads bist_busy = 0 and bist_done = 0. A start request in the cycle in which
a run ends clears bist_done of that run, and BIST_FAIL keeps its flags. K follows from the path of a start. With A the
edge that accepts the write (R is A + 1 at the earliest), in core_clk edges
from A:

.. list-table::
   :header-rows: 1

   * - core_clk edge
     - Event
   * - A
     - start request registered; bist_done cleared at A + 1
   * - A + 1
     - bist_start registered by the sequencer
   * - A + 2
     - bist_busy rises in the partition (edge S of Memory BIST, Control)
   * - A + 5
     - bist_busy leaves the strip's status line, and STATUS shows it
   * - A + 6
     - the first read data register load that holds bist_busy = 1; this is
       axi_aclk edge A + 3, that is R + 2

A read accepted at R + 1 can still show bist_busy = 0 for a start that
runs, so K = 2 is the smallest bound. On release 1.2 parts software takes
bist_done = 1 as its own result only after it has read bist_busy = 1 after
its write. A run takes 20,492 clk cycles (137 us at 150 MHz, 154 us at
133 MHz), so a poll every 100 us sees it.

Sizing
======

The processor side has 64 lanes. The planned size is about 46,000 standard
cells in the partition and 4,000 in the strip, sixteen SRAM macros aside.
The plan's first estimate of 31,000 instances, about 2,000 of them in the
strip, was corrected to the count of the first synthesis at 64 lanes
(45,991 logic cells in the partition in run core-signoff-3, 3,809 in the
strip in run slice-nodecks-2).

That count is 59% over the first estimate, which calls for a study of a
48-lane processor side (*A 48-lane processor side*). It puts a
48-lane partition at about 43,600 cells, still 50% over, because the row-pass
delay lines (4,096 flops) and the Hamming processors' candidate logic do not
scale with the lane count. The saving of about 5% is smaller than the spread
between synthesis settings and costs 23% of the throughput, so 64 lanes
stand. The cell ceilings of the sign-off limits are twice the first
estimates (58,000 and 4,000), and the size check passes at both levels.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - gldpc_slice
     - top
     - always-on strip, instantiates gldpc_core as u_core
   * - gldpc_axi_regs
     - top
     - AXI4-Lite slave and registers
   * - gldpc_power_seq
     - top
     - sequencer, rail-loss flop, decoder reset, isolation and clock enable
   * - gldpc_port_in, gldpc_port_out
     - top
     - port flops, frame-open tracking, discard, closing beat, rail-safe handshakes
   * - gldpc_clamp
     - top
     - isolation gates with their clamp values
   * - gldpc_clock_gate
     - both
     - wrapper of the kit's clock gate sg13g2_slgcp_1; the test pin takes scan_mode at the top and scan_en in the partition, or with it the asserted reset for groups with a reset
   * - gldpc_sync
     - both
     - two-flop synchronizer wrapper
   * - gldpc_reset_sync
     - top
     - reset synchronizer (asynchronous assertion, synchronized release)
   * - gldpc_core
     - core
     - decoder partition
   * - gldpc_loader
     - core
     - input beats into the LLR banks
   * - gldpc_scheduler
     - core
     - frame and pass sequencing, addresses, write-slot reservation, early stop
   * - gldpc_llr_ram, gldpc_msg_ram
     - core
     - macro wrappers with read registers, BIST multiplexing and comparators
   * - gldpc_datapath
     - core
     - read rotation, variable adders, lane permutation, processors, LLR add, decisions, syndrome, write-back
   * - gldpc_spc_proc
     - core
     - offset min-sum processor, 16 lanes (one segment check, or two half tile checks)
   * - gldpc_ham_proc
     - core
     - Chase soft-output processor, one extended Hamming check
   * - gldpc_output
     - core
     - output FIFO, status word
   * - gldpc_bist
     - core
     - march controller
   * - gldpc_pkg
     - both
     - constants and construction tables

The constants L_SPC, L_HAM, BETA, OFFSET and the construction tables f,
sigma, u and v stand in gldpc_pkg and are used by name.

Slot descriptor
---------------

The scheduler issues one slot per cycle as a descriptor registered on the
same edge as the bank address registers (edge -1):

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - iss_valid
     - 1
     - a slot is issued
   * - iss_kind
     - 2
     - 0 prelude, 1 row, 2 tile, 3 output
   * - iss_row
     - 6
     - row x (prelude, row and output slots)
   * - iss_m, iss_q, iss_half
     - 3, 2, 1
     - tile group (m, q) and half h (tile slots)
   * - iss_iter
     - 4
     - iteration i (1 to 8) of the pass; for an output slot the iteration sent
   * - iss_first
     - 1
     - first slot of a pass (clears the tile-check accumulator in a row pass)
   * - iss_last
     - 1
     - last slot of a pass (a row pass's syndrome is evaluated after it)
   * - iss_fbuf
     - 1
     - LLR frame buffer being decoded

The datapath delays the descriptor with the data. It computes the write
addresses itself: a row pass writes V(i) in half i mod 2 at row x; a tile
pass writes C(i) in half i mod 2 at each word's row; the prelude writes
V(0) in half 0. Reads: a row pass reads C(i-1) (half (i-1) mod 2, none for
i = 1: the datapath uses zero), a tile pass reads V(i-1), the output pass
reads V(i) on port A and C(i-1) on port B (zero for i = 1).

The datapath reports each row pass's syndrome with a one-cycle pulse
synd_valid, with synd_ok (all 448 checks zero) and synd_iter, after the
last decision of the pass has been formed. Output-pass decisions go to the
output unit as out_valid, out_row and out_bits[63:0] (column order).

Internal interfaces
-------------------

Vectors are packed, index 0 first (``logic [7:0][31:0] x`` is eight 32-bit
words, word 0 in bits 31:0). Messages are ``logic signed [3:0]`` in packed
lanes. Every unit has clk and an active-low asynchronous rst_n.

gldpc_ham_proc: in_valid, in_msg[31:0][3:0] (index = local position p);
out_valid and out_msg[31:0][3:0], exactly L_HAM cycles after the input.

gldpc_spc_proc: in_valid, in_mode[1:0] (0 row: lanes 0 to 15 form one check;
1 tile half 0 and 2 tile half 1: lanes 0 to 7 form check A and lanes 8 to 15
check B), in_msg[15:0][3:0]; out_valid and out_msg[15:0][3:0] exactly L_SPC
cycles after the input. A half-1 input always follows a half-0 input in the
next cycle (an assertion checks it).

gldpc_datapath: the descriptor (iss_*), read data msg_rd_a[7:0][31:0] and
msg_rd_b[7:0][31:0] of the message banks and llr_rd[7:0][63:0] of the LLR
banks, each valid two cycles after the descriptor; registered write outputs
wr_en[7:0], wr_addr[7:0][7:0], wr_data[7:0][31:0] for port B of the message
banks; out_valid, out_row[5:0], out_bits[63:0]; synd_valid, synd_ok,
synd_iter[3:0].

gldpc_memories (all sixteen wrappers and the BIST controller):
message banks: msg_rd_a_en[7:0], msg_rd_a_addr[7:0][7:0],
msg_rd_b_en[7:0], msg_rd_b_addr[7:0][7:0] (from the scheduler's address
registers), msg_wr_en[7:0], msg_wr_addr[7:0][7:0], msg_wr_data[7:0][31:0]
(from the datapath), msg_rd_a_data[7:0][31:0], msg_rd_b_data[7:0][31:0]
(registered); LLR banks: llr_rd_en[7:0], llr_rd_addr[5:0] (shared),
llr_rd_data[7:0][63:0] (registered), llr_wr_en[7:0], llr_wr_addr[5:0],
llr_wr_data[63:0] (from the loader, registered there); bist_start,
bist_busy, bist_done, bist_fail[15:0]. Read data appear on the cycle after
the macro samples the address, so a slot issued at edge -1 sees them after
edge 1. A port B read and a port B write in the same cycle, or a functional
access while bist_busy, is an error (assertion).
