module gldpc_dp_syndrome
  import gldpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ahead_valid,
  input  logic            in_valid,
  input  logic [5:0]      ahead_row,
  input  logic [5:0]      in_row,
  input  logic [3:0]      in_iteration,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [7:0][7:0] in_decision,
  output logic            synd_valid,
  output logic            synd_ok,
  output logic [3:0]      synd_iter
);

  function automatic logic [2:0] group_offset(logic half, logic [2:0] b, logic [2:0] m, logic [1:0] q);
    return 3'(U_MUL[half][b] * m + V_MUL[half][b] * 3'(q));
  endfunction

  // group and offset of every word from the row a cycle ahead: word k = q + 4h lies in group (m_k, q)
  logic [7:0][2:0] word_m;
  logic [7:0][2:0] word_offset;
  logic [7:0][7:0] word_checks;
  logic            word_clk;

  gldpc_clock_gate u_word_gate (.clk(clk), .enable(ahead_valid), .test_enable(scan_en), .gated_clk(word_clk));

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] b;
      logic [2:0] m;
      b = ahead_row[2:0];
      m = ahead_row[5:3] - F_MAP[k % 4][b] - 3'(4 * (k / 4));
      word_m[k] <= m;
      word_offset[k] <= group_offset(1'(k / 4), b, m, 2'(k % 4));
    end
  end

  always_comb begin
    word_checks = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        word_checks[k][SIGMA[k / 4][in_row[2:0]][i] + word_offset[k]] = in_decision[k][i];
      end
    end
  end

  // row checks: Hamming S and Q per half, or parity per segment
  logic row_fail;

  always_comb begin
    logic [1:0][4:0] position_sum;
    logic [1:0]      half_parity;
    logic [3:0]      segment_parity;
    position_sum = '0;
    half_parity = '0;
    segment_parity = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (in_decision[k][i]) begin
          position_sum[i / 4] = position_sum[i / 4] ^ 5'(k + 8 * (i % 4));
        end
        half_parity[i / 4] = half_parity[i / 4] ^ in_decision[k][i];
        segment_parity[i / 2] = segment_parity[i / 2] ^ in_decision[k][i];
      end
    end
    if (in_row[5]) begin
      row_fail = |segment_parity;
    end else begin
      row_fail = |position_sum || |half_parity;
    end
  end

  // edge 5 + L
  logic            checked_valid;
  logic            checked_first;
  logic            checked_last;
  logic [3:0]      checked_iteration;
  logic [7:0][2:0] checked_m;
  logic [7:0][7:0] checked_bits;
  logic            checked_row_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= in_valid;
    end
  end

  logic checked_clk;

  gldpc_clock_gate u_checked_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(checked_clk));

  always_ff @(posedge checked_clk) begin
    checked_first <= in_first;
    checked_last <= in_last;
    checked_iteration <= in_iteration;
    checked_m <= word_m;
    checked_bits <= word_checks;
    checked_row_fail <= row_fail;
  end

  // tile-check accumulator, index 8g + j with g = 8q + m
  logic [31:0][7:0] accumulator;
  logic [31:0][7:0] contribution;
  logic [31:0][7:0] accumulator_next;
  logic             row_failed;
  logic             row_failed_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < 8; m++) begin
        contribution[8*q + m] = '0;
        if (checked_m[q] == 3'(m)) begin
          contribution[8*q + m] = contribution[8*q + m] ^ checked_bits[q];
        end
        if (checked_m[q + 4] == 3'(m)) begin
          contribution[8*q + m] = contribution[8*q + m] ^ checked_bits[q + 4];
        end
      end
    end
  end

  assign accumulator_next = (checked_first ? '0 : accumulator) ^ contribution;
  assign row_failed_next = (checked_first ? 1'b0 : row_failed) | checked_row_fail;

  // edge 6 + L
  logic accumulator_clk;

  gldpc_clock_gate u_accumulator_gate (.clk(clk), .enable(checked_valid), .test_enable(scan_en),
    .gated_clk(accumulator_clk));

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
    row_failed <= row_failed_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synd_valid <= 1'b0;
    end else begin
      synd_valid <= checked_valid && checked_last;
    end
  end

  always_ff @(posedge clk) begin
    synd_ok <= !row_failed_next && accumulator_next == '0;
    synd_iter <= checked_iteration;
  end

`ifndef SYNTHESIS
  // from a random start, registers mean nothing until a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the word offsets open a cycle ahead of the row's decisions, the rest with them
  logic ahead_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_seen <= 1'b0;
    end else begin
      ahead_seen <= ahead_valid;
    end
  end

  a_gate_word: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ahead_seen == in_valid);
  a_gate_checked: assert property (@(posedge clk) disable iff (!rst_n) u_checked_gate.enable == in_valid);
  a_gate_accumulator: assert property (@(posedge clk) disable iff (!rst_n)
    u_accumulator_gate.enable == checked_valid);
`endif

endmodule
