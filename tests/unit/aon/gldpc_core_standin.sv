module gldpc_core #(
  parameter int BIST_CYCLES = 200
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  input  logic [3:0]  cfg_max_iter,
  input  logic        cfg_early_stop,

  output logic        sts_idle,
  output logic        sts_frame_done,
  output logic        sts_converged,
  output logic        sts_discard,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] bist_fail,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [8:0]  beat_count;
  logic [31:0] loading_id;
  logic        malformed;
  logic [31:0] queue_id [0:1];
  logic [1:0]  queue_count;
  logic        complete;
  logic        decoding;
  logic [11:0] decode_timer;
  logic [31:0] decode_id;
  logic [3:0]  decode_iterations;
  logic        decode_converged;
  logic        sending;
  logic [6:0]  send_row;
  logic [7:0]  bist_timer;
  logic        offer_pending;
  logic [63:0] offer_data;
  logic        take_beat;
  logic        take_frame;
  logic        emit;
  bit          checking = 1'b1;

  // set by the testbench
  logic [15:0] fail_pattern = 16'h0000;
  logic [11:0] decode_extra = 12'd0;

  assign take_beat = llr_valid & llr_ready;
  assign complete = take_beat & llr_last & !malformed & (beat_count == 9'd255);
  assign take_frame = (queue_count != 2'd0) & !decoding & !sending;

  // loader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      loading_id <= 32'd0;
      malformed <= 1'b0;
      sts_discard <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      sts_discard <= 1'b0;
      llr_ready <= !bist_busy && (queue_count + 2'(complete) - 2'(take_frame) < 2'd2);
      if (take_beat) begin
        if (malformed || (llr_last && (beat_count != 9'd255)) || (beat_count == 9'd256)) begin
          sts_discard <= 1'b1;
          malformed <= !llr_last;
          beat_count <= 9'd0;
        end else if (llr_last) begin
          beat_count <= 9'd0;
        end else begin
          beat_count <= beat_count + 9'd1;
        end
        if (beat_count == 9'd0) begin
          loading_id <= llr_data[63:32];
        end
        if (checking && !malformed && (llr_data[31:0] != 32'(beat_count))) begin
          $error("stand-in: beat %0d of frame carries beat number %0d", beat_count, llr_data[31:0]);
        end
        if (checking && !malformed && (beat_count != 9'd0) && (llr_data[63:32] != loading_id)) begin
          $error("stand-in: frame %0d continues with a beat of frame %0d", loading_id, llr_data[63:32]);
        end
      end
    end
  end

  // frame queue and decode timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_id[0] <= 32'd0;
      queue_id[1] <= 32'd0;
      queue_count <= 2'd0;
      decoding <= 1'b0;
      decode_timer <= 12'd0;
      decode_id <= 32'd0;
      decode_iterations <= 4'd0;
      decode_converged <= 1'b0;
    end else begin
      if (take_frame) begin
        queue_id[0] <= queue_id[1];
      end
      if (complete && take_frame) begin
        queue_id[queue_count[1]] <= loading_id;
      end else if (complete) begin
        queue_id[queue_count[0]] <= loading_id;
      end
      queue_count <= queue_count + 2'(complete) - 2'(take_frame);
      if (take_frame) begin
        decoding <= 1'b1;
        decode_timer <= 12'd20 + 12'(cfg_max_iter) * 12'd4 + decode_extra;
        decode_id <= queue_id[0];
        decode_iterations <= cfg_max_iter;
        decode_converged <= cfg_early_stop;
      end else if (decoding && (decode_timer == 12'd0)) begin
        decoding <= 1'b0;
      end else if (decoding) begin
        decode_timer <= decode_timer - 12'd1;
      end
    end
  end

  // output rows
  assign emit = sending & (!dec_valid | dec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_row <= 7'd0;
      dec_valid <= 1'b0;
      dec_data <= 64'd0;
      dec_last <= 1'b0;
      dec_status <= 16'd0;
      sts_frame_done <= 1'b0;
      sts_converged <= 1'b0;
    end else begin
      sts_frame_done <= dec_valid & dec_ready & dec_last;
      sts_converged <= dec_valid & dec_ready & dec_last & dec_status[4];
      if (decoding && (decode_timer == 12'd0)) begin
        sending <= 1'b1;
        send_row <= 7'd0;
      end
      if (emit) begin
        dec_valid <= 1'b1;
        dec_data <= {decode_id, 32'(send_row)};
        dec_last <= send_row == 7'd63;
        dec_status <= (send_row == 7'd63) ? {10'd0, 1'b0, decode_converged, decode_iterations} : 16'd0;
        send_row <= send_row + 7'd1;
        if (send_row == 7'd63) begin
          sending <= 1'b0;
        end
      end else if (dec_valid && dec_ready) begin
        dec_valid <= 1'b0;
      end
    end
  end

  // the strip must hold an offered beat
  always_ff @(posedge clk) begin
    if (checking && rst_n && offer_pending && (!llr_valid || (llr_data != offer_data))) begin
      $error("stand-in: input beat withdrawn or changed before it was taken");
    end
    offer_pending <= rst_n && llr_valid && !llr_ready;
    offer_data <= llr_data;
  end

  // bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 16'd0;
      bist_timer <= 8'd0;
    end else if (bist_start && !bist_busy) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 16'd0;
      bist_timer <= 8'(BIST_CYCLES);
    end else if (bist_busy && (bist_timer == 8'd0)) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_fail <= fail_pattern;
    end else if (bist_busy) begin
      bist_timer <= bist_timer - 8'd1;
    end
  end

  assign sts_idle = (queue_count == 2'd0) & !decoding & !sending & !dec_valid & !bist_busy & (beat_count == 9'd0) & !malformed;

  // one scan flop per chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_out <= 8'd0;
    end else if (scan_en) begin
      scan_out <= scan_in;
    end
  end

endmodule
