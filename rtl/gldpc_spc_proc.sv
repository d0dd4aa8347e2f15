module gldpc_spc_proc
  import gldpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_mode,
  input  logic [15:0][3:0] in_msg,
  output logic             out_valid,
  output logic [15:0][3:0] out_msg
);

  localparam logic [1:0] MODE_ROW = 2'd0;
  localparam logic [1:0] MODE_HALF0 = 2'd1;
  localparam logic [1:0] MODE_HALF1 = 2'd2;

  if (L_SPC != 5) begin : latency_check
    $error("gldpc_spc_proc has five stages, L_SPC differs");
  end

  // index counts positions inside the check, lower positions first
  typedef struct packed {
    logic [2:0] least;
    logic [2:0] next;
    logic [3:0] index;
    logic       parity;
  } check_stats_t;

  // the lower argument holds the lower positions, so a tie keeps it
  function automatic check_stats_t merge(check_stats_t lower, check_stats_t upper, logic [3:0] shift);
    check_stats_t merged;
    merged.parity = lower.parity ^ upper.parity;
    if (upper.least < lower.least) begin
      merged.least = upper.least;
      merged.index = upper.index + shift;
      merged.next = (lower.least < upper.next) ? lower.least : upper.next;
    end else begin
      merged.least = lower.least;
      merged.index = lower.index;
      merged.next = (upper.least < lower.next) ? upper.least : lower.next;
    end
    return merged;
  endfunction

  function automatic check_stats_t group_stats(logic [7:0][2:0] magnitude, logic [7:0] sign);
    check_stats_t pair [4];
    check_stats_t quad [2];
    for (int n = 0; n < 4; n++) begin
      pair[n].parity = sign[2*n] ^ sign[2*n+1];
      if (magnitude[2*n+1] < magnitude[2*n]) begin
        pair[n].least = magnitude[2*n+1];
        pair[n].next = magnitude[2*n];
        pair[n].index = 4'd1;
      end else begin
        pair[n].least = magnitude[2*n];
        pair[n].next = magnitude[2*n+1];
        pair[n].index = 4'd0;
      end
    end
    quad[0] = merge(pair[0], pair[1], 4'd2);
    quad[1] = merge(pair[2], pair[3], 4'd2);
    return merge(quad[0], quad[1], 4'd4);
  endfunction

  // stage 1: sign and magnitude
  logic             stage1_valid;
  logic [1:0]       stage1_mode;
  logic [15:0][2:0] stage1_magnitude;
  logic [15:0]      stage1_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_mode <= MODE_ROW;
    end else begin
      stage1_valid <= in_valid;
      stage1_mode <= in_mode;
    end
  end

  // -8 never arrives, it is read as -7 to keep the magnitude in three bits
  logic stage1_clk;

  gldpc_clock_gate u_stage1_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(stage1_clk));

  always_ff @(posedge stage1_clk) begin
    for (int n = 0; n < 16; n++) begin
      stage1_sign[n] <= in_msg[n][3];
      if (in_msg[n] == 4'b1000) begin
        stage1_magnitude[n] <= 3'd7;
      end else if (in_msg[n][3]) begin
        stage1_magnitude[n] <= 3'(-in_msg[n]);
      end else begin
        stage1_magnitude[n] <= in_msg[n][2:0];
      end
    end
  end

  // stage 2: least two magnitudes of lanes 0 to 7 and 8 to 15
  logic               stage2_valid;
  logic [1:0]         stage2_mode;
  check_stats_t [1:0] stage2_group;
  logic [15:0]        stage2_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_mode <= MODE_ROW;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_mode <= stage1_mode;
    end
  end

  logic stage2_clk;

  gldpc_clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .test_enable(scan_en), .gated_clk(stage2_clk));

  always_ff @(posedge stage2_clk) begin
    stage2_group[0] <= group_stats(stage1_magnitude[7:0], stage1_sign[7:0]);
    stage2_group[1] <= group_stats(stage1_magnitude[15:8], stage1_sign[15:8]);
    stage2_sign <= stage1_sign;
  end

  // stage 3: half 0 of a tile group waits for half 1
  logic               stage3_valid;
  logic [1:0]         stage3_mode;
  check_stats_t [1:0] stage3_group;
  logic [15:0]        stage3_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_mode <= MODE_ROW;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_mode <= stage2_mode;
    end
  end

  logic stage3_clk;

  gldpc_clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .test_enable(scan_en), .gated_clk(stage3_clk));

  always_ff @(posedge stage3_clk) begin
    stage3_group <= stage2_group;
    stage3_sign <= stage2_sign;
  end

  // stage 4: whole checks, A (row check or lanes 0 to 7) and B (lanes 8 to 15)
  logic         stage4_valid;
  logic [1:0]   stage4_mode;
  check_stats_t stage4_check_a;
  check_stats_t stage4_check_b;
  logic [15:0]  stage4_sign;
  check_stats_t upper_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_mode <= MODE_ROW;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_mode <= stage3_mode;
    end
  end

  assign upper_a = (stage3_mode == MODE_ROW) ? stage3_group[1] : stage2_group[0];

  // half 1 keeps the checks that half 0 completed one cycle earlier
  logic stage4_sign_clk;
  logic stage4_check_open;
  logic stage4_check_clk;

  assign stage4_check_open = stage3_valid && stage3_mode != MODE_HALF1;

  gldpc_clock_gate u_stage4_sign_gate (.clk(clk), .enable(stage3_valid), .test_enable(scan_en),
    .gated_clk(stage4_sign_clk));
  gldpc_clock_gate u_stage4_check_gate (.clk(clk), .enable(stage4_check_open), .test_enable(scan_en),
    .gated_clk(stage4_check_clk));

  always_ff @(posedge stage4_sign_clk) begin
    stage4_sign <= stage3_sign;
  end

  always_ff @(posedge stage4_check_clk) begin
    stage4_check_a <= merge(stage3_group[0], upper_a, 4'd8);
    stage4_check_b <= merge(stage3_group[1], stage2_group[1], 4'd8);
  end

  // stage 5: offset, magnitude and sign of every output
  logic             stage5_valid;
  logic [15:0][3:0] stage5_msg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  logic stage5_clk;

  gldpc_clock_gate u_stage5_gate (.clk(clk), .enable(stage4_valid), .test_enable(scan_en), .gated_clk(stage5_clk));

  always_ff @(posedge stage5_clk) begin
    for (int n = 0; n < 16; n++) begin
      check_stats_t check;
      logic [3:0]   position;
      logic [2:0]   magnitude;
      logic [2:0]   value;
      check = (stage4_mode != MODE_ROW && n >= 8) ? stage4_check_b : stage4_check_a;
      position[2:0] = 3'(n);
      position[3] = (stage4_mode == MODE_ROW) ? 1'(n >> 3) : (stage4_mode == MODE_HALF1);
      magnitude = (position == check.index) ? check.next : check.least;
      value = (magnitude > 3'(OFFSET)) ? magnitude - 3'(OFFSET) : 3'd0;
      if (check.parity ^ stage4_sign[n]) begin
        stage5_msg[n] <= -{1'b0, value};
      end else begin
        stage5_msg[n] <= {1'b0, value};
      end
    end
  end

  assign out_valid = stage5_valid;
  assign out_msg = stage5_msg;

`ifndef SYNTHESIS
  // each stage's gate opens exactly when the stage before holds a valid check; a tile group's
  // half 1 leaves the whole checks of half 0 in place
  a_gate_stage1: assert property (@(posedge clk) disable iff (!rst_n) u_stage1_gate.enable == in_valid);
  a_gate_stage2: assert property (@(posedge clk) disable iff (!rst_n) u_stage2_gate.enable == stage1_valid);
  a_gate_stage3: assert property (@(posedge clk) disable iff (!rst_n) u_stage3_gate.enable == stage2_valid);
  a_gate_stage4_sign: assert property (@(posedge clk) disable iff (!rst_n) u_stage4_sign_gate.enable == stage3_valid);
  a_gate_stage4_check: assert property (@(posedge clk) disable iff (!rst_n)
    u_stage4_check_gate.enable == (stage3_valid && (stage3_mode == MODE_ROW || stage3_mode == MODE_HALF0)));
  a_gate_stage5: assert property (@(posedge clk) disable iff (!rst_n) u_stage5_gate.enable == stage4_valid);
`endif

  // tile halves come in pairs
  a_half1_after_half0: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_mode == MODE_HALF1 |-> $past(in_valid && in_mode == MODE_HALF0));

  a_half0_before_half1: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_mode == MODE_HALF0 |=> in_valid && in_mode == MODE_HALF1);

  a_mode_known: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> in_mode != 2'd3);

endmodule
