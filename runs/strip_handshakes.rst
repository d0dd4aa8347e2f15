=====================================================
Strip handshakes and discard counts (release 1.6)
=====================================================

Three faults of the always-on strip were found at the ports of gldpc_slice
on the RTL of release 1.5 (commit 62ec314). Release 1.6 mends them in the
strip's RTL alone (commit 565ad0b), so the partition's netlist and layout
are those of releases 1.4 and 1.5, and both products' slices are laid out
again. *Design review*, findings H1 to H3, gives each fault with its test.

Causes
======

The clamps follow the asynchronous rail-loss flop. The input buffer, the
llr_ready port flop, the frame state, the owed count, the output credit
and core_dec_ready loaded the clamped llr_ready and dec_valid directly, so a
rail fall in the setup window of a handshake edge let these registers
resolve the same edge differently. In simulation llr_ready fell at the first
edge after the fall, before the synchronized loss.

At a decoder reset the strip armed its discard only if a frame had reached
the partition. The beats of a frame that waited in the strip's buffer (a
full loader, or the edges between a rail fall and llr_ready's fall) stayed
there, and the frame was decoded.

The loader reports a malformed frame's beats one a cycle from a count that a
decoder reset clears, and the strip's status line drops pulses while the
loss is seen. The strip also counted a cut frame only up to 256 beats.
DISCARDED lost the beats still to be reported.

Fixes
=====

* Only single first-stage flops load a clamped partition output. One flop
  (``u_port_in.taken``) records whether the beat offered at an edge moved.
  The input buffer, now five entries in a ring, passes that beat one edge
  later, and its head offers the next entry meanwhile. llr_ready's room
  check counts the beat offered at the same edge as staying. Each entry's
  flops sit behind a clock gate that opens only for the beat written into
  the entry.
* The output credit is derived from the line, the buffer and the port flop,
  and counts a beat at every edge at which core_dec_ready is high.
* A decoder reset marks every buffered beat to be dropped. The port's
  frame-open bit decides whether input is dropped through the next llr_last.
* The strip counts malformed frames' beats by the loader's rule as they
  pass into the partition. Each sts_discard pulse takes one off, and once a
  decoder reset is asserted and the status line is empty, the rest goes to
  DISCARDED.

Checks
======

``make check-clamp-readers`` elaborates the strip with the partition as a
black box and lists every flop bit that reads a partition output through
logic alone. On the mended RTL it lists 95 bits, all first stages (taken,
and stage 0 of the output line and the status line). On the RTL before the
mend it lists 151 others, among them llr_ready, to_core_dec_ready, held,
owed, core_open, core_beats and the buffer. Its two fault cases give the
credit and the room check the clamped handshakes back, and each fails on
its flop. It runs in CI and in ``make signoff``.

New tests of the strip's unit bench (``tests/unit/aon``), on the RTL before
and after the mend:

.. list-table::
   :header-rows: 1

   * - Test
     - Before (first error)
     - After
   * - ``rail_ready_edges``, 35 falls after beats 1 to 250 at 0.5 to 7.4 ns
     - llr_ready 0 at the first edge after the fall (91 errors)
     - pass; llr_ready low at the third edge in every case
   * - ``rail_buffered_frame``, input A
     - frame B decoded after A's closing beat
     - pass
   * - ``pd_buffered_frame``, one to four beats of D buffered
     - D decoded
     - pass
   * - ``malformed_rail``, 245 beats (real partition)
     - DISCARDED +27
     - +245
   * - ``long_frame_rail``, 500 beats cut after 100 to 400 (real partition)
     - +243 to +239 for cuts after 258 beats or more
     - +500
   * - ``malformed_pd``, 211 beats, PD_WAIT 20 to 60 (real partition)
     - +26 to +66
     - +211
   * - ``discard_latency`` (real partition)
     - not run
     - pass: B + 7 edges after the loader takes the last beat, 3 edges after a decoder reset

The 22 earlier stand-in tests, the 15 earlier real-partition tests and the
clamp simulation pass on the mended RTL, the clamp bench with its list of
always-on flops renamed. The four-state reset check's fault case now
removes the reset of the input buffer's count.

The locked sign-off bench passes its 12 runs and its coverage on the mended
RTL. The mutants item draws a mutant in the new frame_complete (mutant 28
of the ring buffer's draw), which survived the bench of release-11 and
release-12 because no run sent a malformed frame into the partition. The
locked bench's run midload now sends one and drops the rail after it, and
catches the mutant in release-13 and release-14 (*Surviving mutants of the
sign-off bench*, *Release 1.6*).

Layouts
=======

The first layout of the 48% product (run strip-150-try-1, commit a092189)
still shifted its five entries, clocking 325 flops and their muxes in every
cycle. The slice's sign-off failed on three items::

  fail drop/VDD_AON: 0.42383 % (at most 0.4), 5.09 mV at input1043 (704.19, 15.287)
  fail setup_slack_func_on_slow_1p08V_125C_ns: 0.31677 (at least 0.334)
  fail cell_area_um2: 1.3215e+05, recorded as 1.1201e+05 (within 2.24e+03)

The strip had grown to 4,883 logic cells and drew 12.6 mW, and the worst
path ran from the dec_ready port into u_port_out.sequence_number. In commit
49a929c the entries became a ring: each entry keeps its beat where it was
written, behind a clock gate that opens only for that write, and a read
pointer passes a beat one edge after it moved. The record runs on that
layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 / 1.5
     - First layout, shifting buffer
     - Ring buffer, 48% outline
     - Ring buffer, derivative
   * - Strip logic cells
     - 3,854
     - 4,883
     - 4,286
     - 4,286
   * - Slice setup, slow (ns)
     - +0.666 / +0.396
     - +0.317
     - +0.413
     - +0.367
   * - Slice hold, fast (ns)
     - +0.061 / +0.055
     - +0.063
     - +0.058
     - +0.058
   * - Slice power with the partition (mW)
     - not recorded
     - 162.03
     - 160.71
     - 158.11
   * - Flat power at the decoder's peak (mW)
     - 158.71 / 156.04
     - not run
     - 158.22
     - 155.76
   * - Flat drop VDD_AON (%)
     - 0.28 / 0.24
     - not run
     - 0.33
     - 0.25

The partition's layouts are those of releases 1.4 and 1.5 (final DEFs
c79aafbf and 727cb3ff). The record runs are slice-150-rec-5,
flat-150-rec-5, slice-c65-rec-2 and flat-c65-rec-2 (``runs/runs.csv``).
Every sign-off run of release 1.6 leaves the mutants item open on its
pending row (*Surviving mutants of the sign-off bench*, *Release 1.6*).

Not checked
===========

A zero-delay simulation cannot place the clamp's edge inside a setup
window. That each value a first-stage flop can resolve to leaves the strip
consistent is reasoned only.
