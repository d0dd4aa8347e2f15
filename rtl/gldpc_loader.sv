module gldpc_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic [7:0]  llr_wr_en,
  output logic [5:0]  llr_wr_addr,
  output logic [63:0] llr_wr_data,

  output logic [1:0]  buf_full,
  input  logic [1:0]  buf_release,
  input  logic        bist_block,
  output logic        loader_idle,

  output logic        sts_discard
);

  localparam int FRAME_BEATS = 256;
  localparam int PENDING_W = 10;

  logic [63:0]           skid_data [2];
  logic                  skid_last [2];
  logic                  skid_head;
  logic                  skid_tail;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;

  logic [8:0]            beat_count;
  logic                  discarding;
  logic                  write_buf;
  logic [PENDING_W-1:0]  pending;
  logic [PENDING_W-1:0]  pending_add;
  logic [PENDING_W-1:0]  discarded;

  logic                  accept;
  logic                  head_valid;
  logic [63:0]           head_data;
  logic                  head_last;
  logic                  overrun;
  logic                  take;
  logic                  write;
  logic                  complete;
  logic                  short_frame;
  logic [1:0]            full_next;
  logic [63:0]           clipped;

  assign accept = llr_valid && llr_ready;
  assign head_valid = (skid_count != 2'd0);
  assign head_data = skid_data[skid_head];
  assign head_last = skid_last[skid_head];

  // beat at the head of the skid buffer
  // The 257th beat of a frame is never written, because the buffer holds 256.
  assign overrun = beat_count[8];
  assign take = head_valid && (discarding || overrun || (!buf_full[write_buf] && !bist_block));
  assign write = take && !discarding && !overrun;
  assign complete = write && head_last && (beat_count == 9'(FRAME_BEATS - 1));
  assign short_frame = write && head_last && (beat_count != 9'(FRAME_BEATS - 1));

  always_comb begin
    pending_add = '0;
    if (take && discarding) begin
      pending_add = PENDING_W'(1);
    end else if (take && overrun) begin
      pending_add = PENDING_W'(FRAME_BEATS + 1);
    end else if (short_frame) begin
      pending_add = PENDING_W'(beat_count) + PENDING_W'(1);
    end
  end

  // -8 is stored as -7
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (head_data[4*lane +: 4] == 4'b1000) begin
        clipped[4*lane +: 4] = 4'b1001;
      end else begin
        clipped[4*lane +: 4] = head_data[4*lane +: 4];
      end
    end
  end

  // skid buffer
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, take};

  logic [1:0] skid_open;
  logic [1:0] skid_clk;

  // Gates of registers with a reset open while the reset is asserted: each clock edge under reset then
  // clears those registers as it does the free-running ones, also when the reset is low from the start
  logic held_open;

  assign held_open = scan_en || !rst_n;

`ifndef SYNTHESIS
  // the reset opens these gates only while it is asserted: outside reset their test pin follows scan_en
  // (=== so that the four-state checks pass while the reset is still unknown)
  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

  for (genvar entry = 0; entry < 2; entry++) begin : skid
    assign skid_open[entry] = accept && skid_tail == 1'(entry);

    gldpc_clock_gate u_gate (.clk(clk), .enable(skid_open[entry]), .test_enable(held_open), .gated_clk(skid_clk[entry]));

    logic [63:0] data;
    logic        last;

    always_ff @(posedge skid_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= llr_data;
        last <= llr_last;
      end
    end

    assign skid_data[entry] = data;
    assign skid_last[entry] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= '0;
    end else begin
      if (accept) begin
        skid_tail <= !skid_tail;
      end
      if (take) begin
        skid_head <= !skid_head;
      end
      skid_count <= skid_count_next;
    end
  end

  // frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      discarding <= 1'b0;
      write_buf <= 1'b0;
      buf_full <= '0;
    end else begin
      if (take) begin
        if (discarding) begin
          discarding <= !head_last;
        end else if (overrun) begin
          beat_count <= '0;
          discarding <= !head_last;
        end else if (head_last) begin
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 9'd1;
        end
      end

      if (complete) begin
        write_buf <= !write_buf;
      end
      buf_full <= full_next;
    end
  end

  always_comb begin
    full_next = buf_full & ~buf_release;
    if (complete) begin
      full_next[write_buf] = 1'b1;
    end
  end

  // bank write
  logic write_clk;

  gldpc_clock_gate u_write_gate (.clk(clk), .enable(write), .test_enable(held_open), .gated_clk(write_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_wr_en <= '0;
    end else begin
      llr_wr_en <= '0;
      if (write) begin
        llr_wr_en[{write_buf, beat_count[1:0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_wr_addr <= '0;
      llr_wr_data <= '0;
    end else begin
      llr_wr_addr <= beat_count[7:2];
      llr_wr_data <= clipped;
    end
  end

  // ready and discard pulses
  // The count of discarded beats is registered once before it is added, to
  // keep the frame checks and the pulse counter in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
      discarded <= '0;
      pending <= '0;
      sts_discard <= 1'b0;
    end else begin
      llr_ready <= (skid_count_next <= 2'd1) && !bist_block && (full_next != 2'b11);
      discarded <= pending_add;
      pending <= pending + discarded - PENDING_W'(pending != '0);
      sts_discard <= (pending != '0);
    end
  end

  assign loader_idle = (skid_count == 2'd0) && (beat_count == '0) && !discarding && (llr_wr_en == '0) && (discarded == '0) && (pending == '0);

`ifndef SYNTHESIS
  // from a random start, registers mean nothing until a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a skid entry opens for the beat that it takes, the write registers a cycle ahead of each bank write
  logic write_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= u_write_gate.enable;
    end
  end

  a_gate_skid0: assert property (@(posedge clk) disable iff (!rst_n)
    skid[0].u_gate.enable == (llr_valid && llr_ready && !skid_tail));

  a_gate_skid1: assert property (@(posedge clk) disable iff (!rst_n)
    skid[1].u_gate.enable == (llr_valid && llr_ready && skid_tail));

  a_gate_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    write_seen == (llr_wr_en != '0));

  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && (skid_count == 2'd2) && !take));

  pending_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, pending} + {1'b0, discarded}) < (PENDING_W+1)'(1 << PENDING_W));

  no_write_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !bist_block);

  no_write_to_full: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !buf_full[write_buf]);
`endif

endmodule
