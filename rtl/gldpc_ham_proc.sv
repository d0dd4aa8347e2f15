module gldpc_ham_proc
  import gldpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [31:0][3:0] in_msg,
  output logic             out_valid,
  output logic [31:0][3:0] out_msg
);

  // the candidate bundle is the narrowest point of the pipeline, so it takes
  // every register stage that the latency needs beyond the six others
  localparam int CANDIDATE_STAGES = L_HAM - 6;

  if (CANDIDATE_STAGES < 1) begin : latency_check
    $error("L_HAM is shorter than the Chase pipeline");
  end

  typedef struct packed {
    logic [2:0] least_magnitude;
    logic [4:0] least_position;
    logic [2:0] next_magnitude;
    logic [4:0] next_position;
  } least_pair_t;

  typedef struct packed {
    logic [31:0]     hard;
    logic            parity;
    logic [4:0]      first_position;
    logic [2:0]      first_magnitude;
    logic [4:0]      second_position;
    logic [2:0]      second_magnitude;
    logic [1:0][4:0] error_position;
    logic [1:0][2:0] error_magnitude;
  } candidates_t;

  // the lower argument holds the lower positions, so a tie keeps it
  function automatic least_pair_t merge_pairs(least_pair_t lower, least_pair_t upper);
    least_pair_t merged;
    if (upper.least_magnitude < lower.least_magnitude) begin
      merged.least_magnitude = upper.least_magnitude;
      merged.least_position = upper.least_position;
      if (lower.least_magnitude <= upper.next_magnitude) begin
        merged.next_magnitude = lower.least_magnitude;
        merged.next_position = lower.least_position;
      end else begin
        merged.next_magnitude = upper.next_magnitude;
        merged.next_position = upper.next_position;
      end
    end else begin
      merged.least_magnitude = lower.least_magnitude;
      merged.least_position = lower.least_position;
      if (lower.next_magnitude <= upper.least_magnitude) begin
        merged.next_magnitude = lower.next_magnitude;
        merged.next_position = lower.next_position;
      end else begin
        merged.next_magnitude = upper.least_magnitude;
        merged.next_position = upper.least_position;
      end
    end
    return merged;
  endfunction

  function automatic logic signed [3:0] saturate(logic signed [5:0] value);
    if (value > 6'sd7) begin
      return 4'sd7;
    end
    if (value < -6'sd7) begin
      return -4'sd7;
    end
    return value[3:0];
  endfunction

  // valid pipeline
  logic [L_HAM-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[L_HAM-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[L_HAM-1];

  // stage n captures in the cycle after its input was valid
  logic [L_HAM-1:0] stage_open;
  logic [L_HAM-1:0] stage_clk;

  assign stage_open = {valid_pipe[L_HAM-2:0], in_valid};

  for (genvar n = 0; n < L_HAM; n++) begin : stage
    gldpc_clock_gate u_gate (.clk(clk), .enable(stage_open[n]), .test_enable(scan_en), .gated_clk(stage_clk[n]));
  end

  // a -8 input would give a magnitude of 0, so the inputs must be saturated
`ifndef SYNTHESIS
  for (genvar p = 0; p < 32; p++) begin : range_check
    input_in_range: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_msg[p] != 4'b1000)
      else $error("in_msg[%0d] is -8", p);
  end
`endif

  // hard decisions and magnitudes
  logic [31:0]      hard;
  logic [31:0][2:0] magnitude;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      hard[p] = in_msg[p][3];
      magnitude[p] = in_msg[p][3] ? 3'(-in_msg[p]) : in_msg[p][2:0];
    end
  end

  // syndrome and parity of the hard decisions
  logic [4:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = '0;
    for (int p = 0; p < 32; p++) begin
      if (hard[p]) begin
        syndrome = syndrome ^ 5'(p);
      end
    end
    parity = ^hard;
  end

  // two least reliable positions of each group of four
  least_pair_t pair_least [0:15];
  least_pair_t quad_least [0:7];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (magnitude[2*i+1] < magnitude[2*i]) begin
        pair_least[i] = {magnitude[2*i+1], 5'(2*i+1), magnitude[2*i], 5'(2*i)};
      end else begin
        pair_least[i] = {magnitude[2*i], 5'(2*i), magnitude[2*i+1], 5'(2*i+1)};
      end
    end
    for (int i = 0; i < 8; i++) begin
      quad_least[i] = merge_pairs(pair_least[2*i], pair_least[2*i+1]);
    end
  end

  // stage 1
  logic [31:0]      s1_hard;
  logic [31:0][2:0] s1_magnitude;
  logic [4:0]       s1_syndrome;
  logic             s1_parity;
  least_pair_t      s1_quad_least [0:7];

  always_ff @(posedge stage_clk[0]) begin
    s1_hard <= hard;
    s1_magnitude <= magnitude;
    s1_syndrome <= syndrome;
    s1_parity <= parity;
    s1_quad_least <= quad_least;
  end

  // two least reliable positions of each half
  least_pair_t group_least [0:3];
  least_pair_t half_least  [0:1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_least[i] = merge_pairs(s1_quad_least[2*i], s1_quad_least[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_least[i] = merge_pairs(group_least[2*i], group_least[2*i+1]);
    end
  end

  // stage 2
  logic [31:0]      s2_hard;
  logic [31:0][2:0] s2_magnitude;
  logic [4:0]       s2_syndrome;
  logic             s2_parity;
  least_pair_t      s2_half_least [0:1];

  always_ff @(posedge stage_clk[1]) begin
    s2_hard <= s1_hard;
    s2_magnitude <= s1_magnitude;
    s2_syndrome <= s1_syndrome;
    s2_parity <= s1_parity;
    s2_half_least <= half_least;
  end

  // two least reliable positions of the check
  least_pair_t check_least;

  assign check_least = merge_pairs(s2_half_least[0], s2_half_least[1]);

  // An even-parity test pattern is valid only when its word equals the
  // corrected word of the odd pattern beside it, so patterns 0 and 1 give one
  // candidate word and patterns 2 and 3 another. Only the odd pattern of each
  // pair is decoded, and its error position is where its syndrome points.
  candidates_t found;

  always_comb begin
    found.hard = s2_hard;
    found.parity = s2_parity;
    found.first_position = check_least.least_position;
    found.first_magnitude = check_least.least_magnitude;
    found.second_position = check_least.next_position;
    found.second_magnitude = check_least.next_magnitude;
    found.error_position[0] = s2_syndrome ^ (s2_parity ? 5'd0 : check_least.least_position);
    found.error_position[1] = s2_syndrome ^ check_least.next_position ^ (s2_parity ? check_least.least_position : 5'd0);
    for (int j = 0; j < 2; j++) begin
      found.error_magnitude[j] = s2_magnitude[found.error_position[j]];
    end
  end

  // candidate stages
  candidates_t candidate_pipe [0:CANDIDATE_STAGES-1];

  for (genvar i = 0; i < CANDIDATE_STAGES; i++) begin : candidate
    always_ff @(posedge stage_clk[2 + i]) begin
      candidate_pipe[i] <= (i == 0) ? found : candidate_pipe[i > 0 ? i - 1 : 0];
    end
  end

  candidates_t delayed;

  assign delayed = candidate_pipe[CANDIDATE_STAGES-1];

  // candidate metrics
  logic [3:0] metric_zero;
  logic [4:0] metric_one;

  always_comb begin
    metric_zero = 4'(delayed.parity ? 3'd0 : delayed.first_magnitude) + 4'(delayed.error_magnitude[0]);
    metric_one = 5'(delayed.second_magnitude) + 5'(delayed.parity ? delayed.first_magnitude : 3'd0) + 5'(delayed.error_magnitude[1]);
  end

  // metric stage
  logic [31:0]      scored_hard;
  logic             scored_parity;
  logic [3:0][4:0]  scored_position;
  logic [3:0][2:0]  scored_magnitude;
  logic [3:0]       scored_metric_zero;
  logic [4:0]       scored_metric_one;
  logic             scored_equal_first;
  logic             scored_equal_second;

  always_ff @(posedge stage_clk[2 + CANDIDATE_STAGES]) begin
    scored_hard <= delayed.hard;
    scored_parity <= delayed.parity;
    scored_position <= {delayed.error_position, delayed.second_position, delayed.first_position};
    scored_magnitude <= {delayed.error_magnitude, delayed.second_magnitude, delayed.first_magnitude};
    scored_metric_zero <= metric_zero;
    scored_metric_one <= metric_one;
    scored_equal_first <= delayed.error_position[0] == delayed.first_position;
    scored_equal_second <= delayed.error_position[0] == delayed.second_position;
  end

  // The four positions are the first, the second and the two error positions.
  // When error 0 is the first or the second position, both candidates are the
  // same word, so no position has a competitor and every output is BETA.
  logic       second_wins;
  logic       identical;
  logic [4:0] difference;
  logic [3:0] flipped;

  always_comb begin
    second_wins = scored_metric_one < 5'(scored_metric_zero);
    identical = scored_equal_first | scored_equal_second;
    if (second_wins) begin
      difference = 5'(scored_metric_zero) - scored_metric_one;
    end else begin
      difference = scored_metric_one - 5'(scored_metric_zero);
    end
    if (identical) begin
      flipped = {2'b00, scored_equal_second, !scored_parity ^ scored_equal_first};
    end else begin
      flipped = {second_wins, !second_wins, second_wins, !(scored_parity ^ second_wins)};
    end
  end

  // decision stage
  logic [31:0]     decided_hard;
  logic [3:0][4:0] decided_position;
  logic [3:0][2:0] decided_magnitude;
  logic [4:0]      decided_difference;
  logic [3:0]      decided_flipped;
  logic            decided_identical;

  always_ff @(posedge stage_clk[3 + CANDIDATE_STAGES]) begin
    decided_hard <= scored_hard;
    decided_position <= scored_position;
    decided_magnitude <= scored_magnitude;
    decided_difference <= difference;
    decided_flipped <= flipped;
    decided_identical <= identical;
  end

  // soft outputs of the four positions, for a hard decision of 0 and of 1
  logic signed [5:0] extrinsic [0:3];
  logic signed [3:0] value [0:3];
  logic [3:0][3:0]   soft_zero;
  logic [3:0][3:0]   soft_one;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (decided_flipped[s]) begin
        extrinsic[s] = 6'(decided_difference) + 6'(decided_magnitude[s]);
      end else begin
        extrinsic[s] = 6'(decided_difference) - 6'(decided_magnitude[s]);
      end
      value[s] = decided_identical ? 4'(BETA) : saturate(extrinsic[s]);
      soft_zero[s] = decided_flipped[s] ? -value[s] : value[s];
      soft_one[s] = decided_flipped[s] ? value[s] : -value[s];
    end
  end

  // value stage
  logic [31:0]     graded_hard;
  logic [3:0][4:0] graded_position;
  logic [3:0][3:0] graded_soft_zero;
  logic [3:0][3:0] graded_soft_one;
  logic            graded_identical;

  always_ff @(posedge stage_clk[4 + CANDIDATE_STAGES]) begin
    graded_hard <= decided_hard;
    graded_position <= decided_position;
    graded_soft_zero <= soft_zero;
    graded_soft_one <= soft_one;
    graded_identical <= decided_identical;
  end

  // outputs by position
  logic [31:0][3:0] message;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      message[p] = graded_hard[p] ? 4'(-BETA) : 4'(BETA);
      for (int s = 0; s < 4; s++) begin
        if (graded_position[s] == 5'(p) && (s < 2 || !graded_identical)) begin
          message[p] = graded_hard[p] ? graded_soft_one[s] : graded_soft_zero[s];
        end
      end
    end
  end

  // output stage
  always_ff @(posedge stage_clk[5 + CANDIDATE_STAGES]) begin
    out_msg <= message;
  end

`ifndef SYNTHESIS
  // stage n's gate opens exactly when stage n - 1 holds a valid check
  a_gate_first: assert property (@(posedge clk) disable iff (!rst_n)
    stage[0].u_gate.enable == in_valid);

  for (genvar n = 1; n < L_HAM; n++) begin : gate_check
    a_gate_stage: assert property (@(posedge clk) disable iff (!rst_n)
      stage[n].u_gate.enable == valid_pipe[n-1]);
  end
`endif

endmodule
