module gldpc_port_in (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [8:0]  abandoned_beats
);

  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic [63:0] tail_data;
  logic        tail_last;
  logic        tail_valid;
  logic        accept;
  logic        deliver;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        frame_open_next;
  logic        ready_next;
  logic        discarding;
  logic        core_open;
  logic [8:0]  core_beats;

  assign accept = llr_valid & llr_ready;
  assign deliver = core_llr_valid & core_llr_ready;
  assign drop_beat = head_valid & discarding & drop_enable;
  assign pop = deliver | drop_beat;

  // two-entry buffer, head drives the decoder
  assign head_load = pop | !head_valid;
  assign tail_load = accept & head_valid & (!pop | tail_valid);
  assign head_valid_next = head_load ? (tail_valid | accept) : head_valid;
  assign tail_valid_next = tail_load | (tail_valid & !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= 64'd0;
      head_last <= 1'b0;
      head_valid <= 1'b0;
      tail_data <= 64'd0;
      tail_last <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      if (head_load && tail_valid) begin
        head_data <= tail_data;
        head_last <= tail_last;
      end else if (head_load && accept) begin
        head_data <= llr_data;
        head_last <= llr_last;
      end
      if (tail_load) begin
        tail_data <= llr_data;
        tail_last <= llr_last;
      end
    end
  end

  assign core_llr_data = head_data;
  assign core_llr_last = head_last;
  assign core_llr_valid = head_valid & !discarding & deliver_enable;

  // port handshake
  assign frame_open_next = accept ? !llr_last : frame_open;
  assign ready_next = (accept_next | (finish_next & frame_open_next)) & !loss_seen & !(head_valid_next & tail_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      llr_ready <= ready_next;
      frame_open <= frame_open_next;
    end
  end

  assign input_idle = !llr_ready & !head_valid & !tail_valid;

  // the loader takes a frame whose llr_last comes with its 256th beat
  assign frame_complete = deliver & head_last & (core_beats == 9'd255);

  // frame open at the decoder, discard after a cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      core_open <= 1'b0;
      core_beats <= 9'd0;
      abandoned_beats <= 9'd0;
    end else if (decoder_in_reset) begin
      if (core_open) begin
        discarding <= 1'b1;
      end
      // beats past 256 were already reported by the loader as malformed
      if (core_open && (core_beats <= 9'd256)) begin
        abandoned_beats <= core_beats;
      end else begin
        abandoned_beats <= 9'd0;
      end
      core_open <= 1'b0;
      core_beats <= 9'd0;
    end else begin
      abandoned_beats <= 9'd0;
      if (drop_beat && head_last) begin
        discarding <= 1'b0;
      end
      if (deliver) begin
        core_open <= !head_last;
      end
      if (deliver && head_last) begin
        core_beats <= 9'd0;
      end else if (deliver && (core_beats != 9'd511)) begin
        core_beats <= core_beats + 9'd1;
      end
    end
  end

endmodule
