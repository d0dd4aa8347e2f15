module gldpc_aon_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loss_seen,

  input  logic        core_sts_idle,
  input  logic        core_sts_discard,
  input  logic        core_bist_busy,
  input  logic        core_bist_done,
  input  logic [15:0] core_bist_fail,
  input  logic        bist_req,

  input  logic        sent_last,
  input  logic [15:0] sent_status,
  input  logic        drop_beat,
  input  logic [8:0]  abandoned_beats,
  input  logic [8:0]  malformed_beats,
  input  logic        decoder_in_reset,

  output logic        core_idle,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] bist_fail,

  output logic [31:0] frames,
  output logic [31:0] uncorrected,
  output logic [31:0] aborted,
  output logic [31:0] discarded,
  output logic [15:0] last_status
);

  localparam int LINE = 3;
  localparam int WIDTH = 20;

  logic [LINE-1:0][WIDTH-1:0] line;
  logic [WIDTH-1:0]           arrival;
  logic                       core_discard;
  logic                       done_seen;
  logic                       run_end;
  logic [15:0]                fail_seen;
  logic                       frame_sent;
  logic [15:0]                frame_status;
  logic [11:0]                discard_step;
  logic [10:0]                unreported;
  logic                       reported_all;

  // delay line, one stage longer than the rail-loss synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[LINE-2:0], {core_bist_fail, core_bist_done, core_bist_busy, core_sts_discard, core_sts_idle}};
    end
  end

  // what leaves the line while the rail loss is seen may have been caught by the clamp
  assign arrival = line[LINE-1] & {WIDTH{!loss_seen}};
  assign core_idle = arrival[0];
  assign core_discard = arrival[1];
  assign bist_busy = arrival[2];
  assign done_seen = arrival[3];
  assign fail_seen = arrival[19:4];

  // The partition holds done high from the end of a run to its next accepted start, so done is set
  // here only where a run ends: the last stage still shows busy and the stage before it shows done.
  // The flags are final four cycles before that, so they are taken in the same cycle.
  assign run_end = bist_busy & !done_seen & line[LINE-2][3];

  // bist result, held from the end of a run; every start request clears done, also one that runs nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 16'd0;
    end else begin
      if (run_end) begin
        bist_done <= 1'b1;
        bist_fail <= fail_seen;
      end else if (bist_busy) begin
        bist_done <= 1'b0;
        bist_fail <= 16'd0;
      end else if (done_seen) begin
        bist_fail <= fail_seen;
      end
      if (bist_req) begin
        bist_done <= 1'b0;
      end
    end
  end

  // beats of malformed frames not yet reported by the loader
  // The strip counts them by the loader's rule as they pass into the partition, and each
  // sts_discard pulse takes one off. A decoder reset clears the loader's own count, so once the
  // reset is asserted and the status line holds no pulse, the rest goes to DISCARDED at once.
  assign reported_all = decoder_in_reset & !line[0][1] & !line[1][1] & !line[2][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unreported <= 11'd0;
    end else if (reported_all) begin
      unreported <= 11'(malformed_beats);
    end else begin
      unreported <= unreported + 11'(malformed_beats) - 11'(core_discard);
    end
  end

  // counter updates are registered first, to keep dec_ready off the adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
      frame_status <= 16'd0;
      discard_step <= 12'd0;
    end else begin
      frame_sent <= sent_last;
      frame_status <= sent_status;
      discard_step <= 12'(drop_beat) + 12'(core_discard) + 12'(abandoned_beats) + (reported_all ? 12'(unreported) : 12'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 32'd0;
      uncorrected <= 32'd0;
      aborted <= 32'd0;
      last_status <= 16'd0;
    end else if (frame_sent) begin
      frames <= frames + 32'd1;
      last_status <= frame_status;
      if (frame_status[5]) begin
        aborted <= aborted + 32'd1;
      end else if (!frame_status[4]) begin
        uncorrected <= uncorrected + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 32'd0;
    end else begin
      discarded <= discarded + 32'(discard_step);
    end
  end

`ifndef SYNTHESIS
  every_pulse_counted: assert property (@(posedge clk) disable iff (!rst_n)
    !(core_discard && (unreported == 11'd0)));
`endif

endmodule
