module gldpc_aon_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sent_last,
  input  logic [15:0] sent_status,
  input  logic        drop_beat,
  input  logic        core_discard,
  input  logic [8:0]  abandoned_beats,

  output logic [31:0] frames,
  output logic [31:0] uncorrected,
  output logic [31:0] aborted,
  output logic [31:0] discarded,
  output logic [15:0] last_status
);

  logic converged;
  logic was_aborted;

  assign converged = sent_status[4];
  assign was_aborted = sent_status[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 32'd0;
      uncorrected <= 32'd0;
      aborted <= 32'd0;
      last_status <= 16'd0;
    end else if (sent_last) begin
      frames <= frames + 32'd1;
      last_status <= sent_status;
      if (was_aborted) begin
        aborted <= aborted + 32'd1;
      end else if (!converged) begin
        uncorrected <= uncorrected + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 32'd0;
    end else begin
      discarded <= discarded + 32'(drop_beat) + 32'(core_discard) + 32'(abandoned_beats);
    end
  end

endmodule
