module syndrome_flip_miter
  import gldpc_pkg::*;
#(
  parameter int FLIP_INDEX = 17,
  parameter int FLIP_BIT = 3
)
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            due_valid,
  input  logic            restart,
  input  logic [5:0]      idle_row,
  input  logic [3:0]      due_iteration,
  input  logic [7:0][7:0] decision
);

  localparam int Q = FLIP_INDEX / 8;
  localparam int M = FLIP_INDEX % 8;

  // group of word k of row x, as the unit computes it
  function automatic logic [2:0] group(input int k, input logic [5:0] x);
    return x[5:3] - F_MAP[k % 4][x[2:0]] - 3'(4 * (k / 4));
  endfunction

  // parity of the rows 0 to r whose word q + 4 lies in group m
  function automatic logic flips_to(input logic [5:0] r);
    logic parity;
    parity = 1'b0;
    for (int x = 0; x < 64; x++) begin
      if (6'(x) <= r && group(Q + 4, 6'(x)) == 3'(M)) begin
        parity = !parity;
      end
    end
    return parity;
  endfunction

  // Row-pass source as the scheduler and datapath deliver it: rows 0 to 63
  // in order, with idle cycles between them, and a pass that is cut (early
  // stop, or a new frame after a drain) followed by row 0 of the next one.
  logic [5:0] next_row;
  logic [5:0] due_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (restart) begin
      next_row <= '0;
    end else if (due_valid) begin
      next_row <= next_row + 6'd1;
    end
  end

  assign due_row = due_valid ? next_row : idle_row;

  // the datapath's last stage before the unit
  logic       added_valid;
  logic [5:0] added_row;
  logic       added_first;
  logic       added_last;
  logic [3:0] added_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
    end else begin
      added_valid <= due_valid;
    end
  end

  always_ff @(posedge clk) begin
    added_row <= due_row;
    added_first <= (due_row == 6'd0);
    added_last <= (due_row == 6'd63);
    added_iteration <= due_iteration;
  end

  logic [1:0]      synd_valid;
  logic [1:0]      synd_ok;
  logic [1:0][3:0] synd_iter;

  gldpc_dp_syndrome u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ahead_valid  (due_valid),
    .in_valid     (added_valid),
    .ahead_row    (due_row),
    .in_row       (added_row),
    .in_iteration (added_iteration),
    .in_first     (added_first),
    .in_last      (added_last),
    .in_decision  (decision),
    .synd_valid   (synd_valid[0]),
    .synd_ok      (synd_ok[0]),
    .synd_iter    (synd_iter[0])
  );

  gldpc_dp_syndrome_flip #(
    .FLIP_INDEX (FLIP_INDEX),
    .FLIP_BIT   (FLIP_BIT)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ahead_valid  (due_valid),
    .in_valid     (added_valid),
    .ahead_row    (due_row),
    .in_row       (added_row),
    .in_iteration (added_iteration),
    .in_first     (added_first),
    .in_last      (added_last),
    .in_decision  (decision),
    .synd_valid   (synd_valid[1]),
    .synd_ok      (synd_ok[1]),
    .synd_iter    (synd_iter[1])
  );

  // the scheduler reads synd_ok and synd_iter only with synd_valid
  always_comb begin
    assert (synd_valid[0] == synd_valid[1]);
    assert (!synd_valid[0] || (synd_ok[0] == synd_ok[1] && synd_iter[0] == synd_iter[1]));
  end

  // ghost state: the first cycle, the row of each stage as its gate loads it,
  // and the last row taken into the accumulator since a pass began
  logic       warm;
  logic       checked_loaded;
  logic [5:0] checked_row;
  logic [5:0] taken_row;
  logic       started;

  always_ff @(posedge clk) begin
    warm <= 1'b1;
    if (added_valid) begin
      checked_loaded <= 1'b1;
      checked_row <= added_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      taken_row <= '0;
    end else if (u_gold.checked_valid) begin
      started <= started || u_gold.checked_first;
      taken_row <= checked_row;
    end
  end

  // the invariant: the copies differ only in the one accumulator bit, which
  // holds the parity of the flips since the pass began
  logic [255:0] flip_mask;
  logic [255:0] difference;
  logic [7:0]   word_m_right;
  logic [7:0]   checked_m_right;
  logic [5:0]   latest_row;

  assign flip_mask = 256'(1) << (8 * FLIP_INDEX + FLIP_BIT);
  assign difference = u_gold.accumulator ^ u_mutant.accumulator;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_m_right[k] = u_gold.word_m[k] == group(k, added_row);
      checked_m_right[k] = u_gold.checked_m[k] == group(k, checked_row);
    end
  end

  assign latest_row = added_valid ? added_row : (u_gold.checked_valid ? checked_row : taken_row);

  always_comb begin
    assert (u_gold.word_m == u_mutant.word_m);
    assert (u_gold.word_offset == u_mutant.word_offset);
    assert (u_gold.checked_valid == u_mutant.checked_valid);
    assert (u_gold.checked_first == u_mutant.checked_first);
    assert (u_gold.checked_last == u_mutant.checked_last);
    assert (u_gold.checked_iteration == u_mutant.checked_iteration);
    assert (u_gold.checked_m == u_mutant.checked_m);
    assert (u_gold.checked_bits == u_mutant.checked_bits);
    assert (u_gold.checked_row_fail == u_mutant.checked_row_fail);
    assert (u_gold.row_failed == u_mutant.row_failed);
    assert (synd_iter[0] == synd_iter[1]);
    assert ((difference & ~flip_mask) == '0);

    assert (!added_valid || warm);
    assert (!u_gold.checked_valid || checked_loaded);
    assert (!warm || (added_first == (added_row == 6'd0) && added_last == (added_row == 6'd63)));
    assert (!added_valid || word_m_right == 8'hff);
    assert (!checked_loaded || (checked_m_right == 8'hff && u_gold.checked_first == (checked_row == 6'd0)
                                && u_gold.checked_last == (checked_row == 6'd63)));

    assert (!u_gold.checked_valid || u_gold.checked_first || (started && checked_row == taken_row + 6'd1));
    assert (!added_valid || added_first
            || (added_row == (u_gold.checked_valid ? checked_row : taken_row) + 6'd1
                && (u_gold.checked_valid || started)));
    assert (next_row == 6'd0 || (next_row == latest_row + 6'd1 && (added_valid || u_gold.checked_valid || started)));

    assert (!started || difference[8 * FLIP_INDEX + FLIP_BIT] == flips_to(taken_row));
  end

endmodule
