==========================
GLDPC slice: interface
==========================

This page gives what is seen at the ports and registers of ``gldpc_slice``
and of the partition ``gldpc_core``. The decoding itself is defined in the
specification.

Ports of gldpc_slice
====================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 150 MHz (6.666 ns), or 133 MHz as given in *GLDPC
       decoder slice: specification*, Speed grades
   * - axi_aclk
     - in
     - 1
     -
     - AXI clock, half the core clock, rising edges aligned with clk
   * - rst_n
     - in
     - 1
     - async assert
     - core reset, active low, at least 4 clk cycles
   * - axi_aresetn
     - in
     - 1
     - async assert
     - AXI reset, active low, at least 4 axi_aclk cycles
   * - rail_good
     - in
     - 1
     - asynchronous
     - high while VDD_DEC is within its limits
   * - llr_data
     - in
     - 64
     - clk
     - sixteen 4-bit LLRs, LLR n in bits 4n+3:4n; positive favours bit 0
   * - llr_valid
     - in
     - 1
     - clk
     - beat offered
   * - llr_last
     - in
     - 1
     - clk
     - last beat (256th) of a frame
   * - llr_ready
     - out
     - 1
     - clk
     - beat accepted when llr_valid and llr_ready are high at a clk edge
   * - dec_data
     - out
     - 64
     - clk
     - decoded row; bit c is column c of the row. While dec_valid is low it
       holds the last beat offered (zero after rst_n)
   * - dec_valid
     - out
     - 1
     - clk
     - beat offered
   * - dec_last
     - out
     - 1
     - clk
     - last beat (row 63, or a closing beat) of a frame. While dec_valid is
       low it holds the last beat offered (zero after rst_n)
   * - dec_status
     - out
     - 16
     - clk
     - status word on the dec_last beat, zero on other beats. While
       dec_valid is low it holds the last beat offered (zero after rst_n)
   * - dec_ready
     - in
     - 1
     - clk
     - receiver takes the beat
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 8
     - axi_aclk
     - byte address; bits 1:0 are ignored
   * - s_axi_awprot, s_axi_arprot
     - in
     - 3
     - axi_aclk
     - not used
   * - s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready
     - in/out
     - 1
     - axi_aclk
     - write address and data handshakes
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - axi_aclk
     - write data and byte strobes
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out/out/in
     - 2, 1, 1
     - axi_aclk
     - write response, always OKAY
   * - s_axi_arvalid, s_axi_arready
     - in/out
     - 1
     - axi_aclk
     - read address handshake
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out/out/out/in
     - 32, 2, 1, 1
     - axi_aclk
     - read data, always OKAY
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - test mode: resets from pins, isolation off, clock gate transparent
   * - scan_in, scan_out
     - in/out
     - 10
     - shift (chains 0 to 8), shift_axi (chain 9)
     - chains 0 to 7 in the partition, 8 (clk) and 9 (axi_aclk) in the strip; scan_out[7:0] are low while scan_mode is low, and scan_out[9] carries an AXI register's output in functional operation

Streams
-------

Both streams follow the valid/ready rule: a beat moves on a clk edge where
valid and ready are both high. valid, once high, stays high with the same
data until the beat moves. A frame is 256 input beats; beat n carries
columns 16 (n mod 4) to 16 (n mod 4) + 15 of row n div 4. The decoded frame
is 64 output beats, row x on beat x, in the order the frames arrived. The
status word on the dec_last beat holds the iteration of the row pass sent
([3:0]), converged ([4]), aborted ([5]) and the frame's sequence number
modulo 256 ([15:8], 0 for the first frame after rst_n).

The slice never drops a complete input frame silently. After rst_n it
accepts and discards input beats through the next llr_last, because a frame
may have been cut; the first frame sent after rst_n is therefore the second
one that ends. A power cycle or rail loss restarts the decoder: every
complete frame that had passed into the partition but was not yet sent is
answered, in order, by one closing beat (dec_last high, data zero, aborted
set, converged zero, iterations zero), which also ends a frame whose output
was cut. A frame whose llr_last is taken at the port on the edge just before
a rail loss never reaches the partition; it is discarded whole and counted
in DISCARDED, with no closing beat. Input that was cut mid-frame is
discarded through the next llr_last and counted in DISCARDED. A beat offered
at the output port stays offered until it is taken, whatever the rail does.

Registers
=========

32-bit registers at byte addresses on the AXI4-Lite port. Unmapped addresses
and bits outside the fields read zero and ignore writes, and every response
is OKAY. Byte strobes apply to read-write fields and to BIST[0].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x474C4402
     - identification; the low byte is the layout revision (release 1.2 parts read 0x474C4401)
   * - 0x04
     - CTRL
     - RW
     - 0x00000008
     - [3:0] max_iter (1 to 8; 0 and 9 to 15 read back as written and act as 8), [4] early_stop, [8] pd_req
   * - 0x08
     - STATUS
     - RO
     -
     - [2:0] sequencer state (0 OFF, 1 RESET, 2 WAKE, 3 ON, 4 STOP_IN, 5 DRAIN, 6 DOWN), [3] decoder on (ON), [4] rail_off_ok (DOWN with the decoder reset asserted, at most two cycles after state 6), [5] isolation, [6] rail_good synchronized, [8] bist_busy, [9] bist_done, [10] bist_pass
   * - 0x0C
     - BIST
     - W
     - 0
     - write 1 to [0] asks for a memory BIST run (ignored unless the decoder is on and idle) and clears STATUS.bist_done; reads 0
   * - 0x10
     - BIST_FAIL
     - RO
     - 0
     - [15:0] fail flag per macro (LLR banks 0 to 7, message banks 8 to 15), held from the end of a run until the next start
   * - 0x14
     - PD_WAIT
     - RW
     - 0x00001000
     - [15:0] wait bound of the power-down sequence, clk cycles
   * - 0x18
     - FRAMES
     - RO
     - 0
     - frames sent (counted at dec_last)
   * - 0x1C
     - UNCORRECTED
     - RO
     - 0
     - frames sent with converged = 0, not aborted
   * - 0x20
     - ABORTED
     - RO
     - 0
     - frames closed by an aborted beat
   * - 0x24
     - DISCARDED
     - RO
     - 0
     - input beats discarded
   * - 0x28
     - LAST_STATUS
     - RO
     - 0
     - [15:0] status word of the last frame sent

The counters, LAST_STATUS and the BIST result (BIST_FAIL, STATUS.bist_done
and bist_pass) are cleared by rst_n, and CTRL and PD_WAIT by axi_aresetn.
CTRL.max_iter and CTRL.early_stop act on the next frame that starts
decoding.

Where requests meet
-------------------

* Read and write of the same register in one cycle: the read returns the
  value before the write.
* The write address and write data channels are accepted together on the
  axi_aclk edge after the first edge at which both are valid and no write
  response is waiting, so never on the edge that takes a response. Either
  may be offered first.
* A BIST start while the decoder is busy, off, already in BIST or with a
  power-down pending is ignored, and so is a start that the partition drops
  (a frame arrived in the cycles before) or that a rail loss ends before
  bist_busy. Every write of 1 to BIST[0] clears STATUS.bist_done,
  which is set only at the end of a run. A STATUS read accepted two or more
  axi_aclk edges after the edge that completes the BIST write's response,
  and before a run could have ended, shows bist_busy = 1 if the write
  started a run, and bist_busy = 0 with bist_done = 0 if it did not; a start
  written during a run shows that run, and one written in the cycle in which
  a run ends clears that run's bist_done. On release 1.2 parts (ID
  0x474C4401) a start that runs nothing leaves bist_done, bist_pass and
  BIST_FAIL of the previous run, so software there takes bist_done = 1 as
  its result only after it has read bist_busy = 1 after its write.
* A power-down request during BIST waits for the BIST to end.
* A counter update and a read in the same cycle: the read returns the value
  before the update.
* A CTRL write that updates the register on the same edge at which a frame
  starts decoding is not seen by that frame; it acts on the next one.
* A write to CTRL.pd_req taken at axi_aclk edge A reaches the sequencer at
  clk edge A + 3. A beat taken at that edge counts first, and with no frame
  open llr_ready is low after it.

Ports of gldpc_core
===================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - gated core clock
   * - rst_n
     - in
     - 1
     - decoder reset, asserts asynchronously, releases on a clk edge
   * - llr_data, llr_valid, llr_last / llr_ready
     - in / out
     - 64, 1, 1 / 1
     - input stream from the strip's port flops
   * - dec_data, dec_valid, dec_last, dec_status / dec_ready
     - out / in
     - 64, 1, 1, 16 / 1
     - output stream towards the strip; dec_data carries a row only while
       dec_valid is high (what it shows otherwise is given in *GLDPC
       decoder slice: specification*, section Output unit)
   * - cfg_max_iter, cfg_early_stop
     - in
     - 4, 1
     - configuration, copied at frame start
   * - sts_idle
     - out
     - 1
     - no frame loaded, decoding or in the output FIFO, no BIST, and the loader between frames
   * - sts_frame_done, sts_converged
     - out
     - 1, 1
     - one-cycle pulse when a dec_last beat is accepted, with the frame's converged bit
   * - sts_discard
     - out
     - 1
     - one-cycle pulse for each beat that the loader discards
   * - bist_start
     - in
     - 1
     - one-cycle pulse
   * - bist_busy, bist_done, bist_fail
     - out
     - 1, 1, 16
     - BIST state and fail flags
   * - scan_en, scan_in / scan_out
     - in / out
     - 1, 8 / 8
     - scan chains 0 to 7; scan_en also opens every clock gate of the partition, and rst_n low opens those of register groups with a reset
