module gldpc_port_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic [63:0] core_llr_data,
  output logic        core_llr_valid,
  output logic        core_llr_last,
  input  logic        core_llr_ready,

  input  logic        accept_next,
  input  logic        finish_next,
  input  logic        drop_enable,
  input  logic        deliver_enable,
  input  logic        decoder_in_reset,
  input  logic        loss_seen,
  output logic        frame_open,
  output logic        input_idle,
  output logic        frame_complete,

  output logic        drop_beat,
  output logic [8:0]  abandoned_beats,
  output logic [8:0]  malformed_beats
);

  localparam int DEPTH = 5;
  localparam int FRAME_BEATS = 256;
  localparam logic [8:0] OVERRUN = 9'(FRAME_BEATS + 1);

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_drop;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_clk;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             head_pointer;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic [2:0]             waiting;
  logic                   taken;
  logic                   dropped;
  logic                   popped;
  logic                   head_valid;
  logic [63:0]            head_data;
  logic                   head_last;
  logic                   head_drop;
  logic                   accept;
  logic                   offer;
  logic                   dropping;
  logic                   frame_open_next;
  logic                   room;
  logic                   ready_next;
  logic                   held_open;

  logic                   core_open;
  logic [8:0]             core_beats;
  logic                   passed_last;
  logic                   core_open_now;
  logic [8:0]             core_beats_now;
  logic [8:0]             malformed_now;

  function automatic logic [2:0] following(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign accept = llr_valid & llr_ready;

  // input buffer
  // The partition's llr_ready is clamped by the asynchronous rail-loss flop, so only the taken
  // flop samples it. The read pointer passes a beat one edge after it moved, and the head
  // meanwhile selects the next entry.
  assign popped = taken | dropped;
  assign head_pointer = popped ? following(read_pointer) : read_pointer;
  assign waiting = count - 3'(popped);
  assign head_valid = waiting != 3'd0;
  assign head_data = entry_data[head_pointer];
  assign head_last = entry_last[head_pointer];
  assign head_drop = entry_drop[head_pointer];

  assign offer = head_valid & !head_drop & deliver_enable;
  assign drop_beat = head_valid & head_drop & drop_enable;

  assign core_llr_valid = offer;
  assign core_llr_data = head_data;
  assign core_llr_last = head_last;

  assign count_next = waiting + 3'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      dropped <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      taken <= offer & core_llr_ready;
      dropped <= drop_beat;
      if (accept) begin
        write_pointer <= following(write_pointer);
      end
      if (popped) begin
        read_pointer <= following(read_pointer);
      end
      count <= count_next;
    end
  end

  // each entry's clock opens only for the beat written into it
  assign held_open = scan_en | !rst_n;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry
    assign entry_write[slot] = accept & (write_pointer == 3'(slot));

    gldpc_clock_gate u_gate (.clk(clk), .enable(entry_write[slot]), .test_enable(held_open), .gated_clk(entry_clk[slot]));

    always_ff @(posedge entry_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[slot] <= 64'd0;
        entry_last[slot] <= 1'b0;
      end else begin
        entry_data[slot] <= llr_data;
        entry_last[slot] <= llr_last;
      end
    end

    // a decoder reset marks every beat in the buffer to be dropped
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_drop[slot] <= 1'b0;
      end else if (entry_write[slot]) begin
        entry_drop[slot] <= dropping | decoder_in_reset;
      end else if (decoder_in_reset) begin
        entry_drop[slot] <= 1'b1;
      end
    end
  end

  // port handshake and frame-open bit
  // Room is counted as if the beat offered at this edge stays, so llr_ready never waits for the
  // clamped handshake. Five entries keep a full-rate frame flowing through a rail loss until the
  // synchronized loss takes llr_ready low.
  assign frame_open_next = accept ? !llr_last : frame_open;
  assign room = (count_next - 3'(drop_beat)) <= 3'(DEPTH - 1);
  assign ready_next = (accept_next | (finish_next & frame_open_next)) & !loss_seen & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
      frame_open <= 1'b0;
      dropping <= 1'b1;
    end else begin
      llr_ready <= ready_next;
      frame_open <= frame_open_next;
      dropping <= (dropping & !(accept & llr_last)) | (decoder_in_reset & frame_open_next);
    end
  end

  assign input_idle = !llr_ready & !head_valid;

  // frame at the partition, from the beat that moved at the last edge (at the read pointer until it passes)
  assign passed_last = taken & entry_last[read_pointer];

  always_comb begin
    core_open_now = core_open;
    core_beats_now = core_beats;
    malformed_now = 9'd0;
    if (taken) begin
      core_open_now = !entry_last[read_pointer];
      if (core_beats == OVERRUN) begin
        malformed_now = 9'd1;
      end else if (core_beats == 9'(FRAME_BEATS)) begin
        malformed_now = OVERRUN;
      end else if (entry_last[read_pointer] && (core_beats != 9'(FRAME_BEATS - 1))) begin
        malformed_now = core_beats + 9'd1;
      end
      if (entry_last[read_pointer]) begin
        core_beats_now = 9'd0;
      end else if (core_beats != OVERRUN) begin
        core_beats_now = core_beats + 9'd1;
      end
    end
  end

  // the loader takes a frame whose llr_last comes with its 256th beat
  assign frame_complete = passed_last & (core_beats == 9'(FRAME_BEATS - 1));
  assign malformed_beats = malformed_now;

  // a decoder reset abandons the open frame; beats past the 256th are already counted as malformed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= 1'b0;
      core_beats <= 9'd0;
      abandoned_beats <= 9'd0;
    end else if (decoder_in_reset) begin
      core_open <= 1'b0;
      core_beats <= 9'd0;
      abandoned_beats <= (core_open_now && (core_beats_now != OVERRUN)) ? core_beats_now : 9'd0;
    end else begin
      core_open <= core_open_now;
      core_beats <= core_beats_now;
      abandoned_beats <= 9'd0;
    end
  end

`ifndef SYNTHESIS
  buffer_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    (count <= 3'(DEPTH)) && (count >= 3'(popped)));

  no_write_to_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && (waiting == 3'(DEPTH))));

  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

endmodule
