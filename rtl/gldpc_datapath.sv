module gldpc_datapath
  import gldpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slot descriptor
  input  logic             iss_valid,
  input  logic [1:0]       iss_kind,
  input  logic [5:0]       iss_row,
  input  logic [2:0]       iss_m,
  input  logic [1:0]       iss_q,
  input  logic             iss_half,
  input  logic [3:0]       iss_iter,
  input  logic             iss_first,
  input  logic             iss_last,
  input  logic             iss_fbuf,

  // write cycles reserved by the scheduler, bit n: bank write n cycles ahead
  input  logic [3:1]       write_reserved,

  // read data
  input  logic [7:0][31:0] msg_rd_a,
  input  logic [7:0][31:0] msg_rd_b,
  input  logic [7:0][63:0] llr_rd,

  // port B of the message banks
  output logic [7:0]       wr_en,
  output logic [7:0][7:0]  wr_addr,
  output logic [7:0][31:0] wr_data,

  // output pass
  output logic             out_valid,
  output logic [5:0]       out_row,
  output logic [63:0]      out_bits,

  // row pass syndrome
  output logic             synd_valid,
  output logic             synd_ok,
  output logic [3:0]       synd_iter
);

  localparam logic [1:0] KIND_PRELUDE = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_TILE = 2'd2;
  localparam logic [1:0] KIND_OUTPUT = 2'd3;

  localparam logic [1:0] MODE_ROW = 2'd0;
  localparam logic [1:0] MODE_HALF0 = 2'd1;
  localparam logic [1:0] MODE_HALF1 = 2'd2;

  localparam int WRITE_DELAY_SPC = 7 + L_SPC;
  localparam int WRITE_DELAY_HAM = 7 + L_HAM;

  if (WRITE_DELAY_SPC > LOOP_LIMIT || WRITE_DELAY_HAM > LOOP_LIMIT) begin : loop_check
    $error("a processor latency breaks the message loop limit");
  end

  if (L_HAM < L_SPC) begin : order_check
    $error("the delay line expects the Hamming path to be the longer one");
  end

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] row;
    logic [2:0] m;
    logic [1:0] q;
    logic       half;
    logic [3:0] iteration;
    logic       first;
    logic       last;
    logic       frame;
  } slot_t;

  // messages as [word][lane]
  typedef logic [7:0][7:0][3:0] words_t;

  function automatic logic [2:0] group_offset(logic half, logic [2:0] b, logic [2:0] m, logic [1:0] q);
    return 3'(U_MUL[half][b] * m + V_MUL[half][b] * 3'(q));
  endfunction

  function automatic logic [3:0] saturate(logic signed [4:0] value);
    if (value > 5'sd7) begin
      return 4'sd7;
    end
    if (value < -5'sd7) begin
      return -4'sd7;
    end
    return value[3:0];
  endfunction

  function automatic logic signed [4:0] widen(logic [3:0] value);
    return 5'(signed'(value));
  endfunction

  function automatic logic hamming_path(slot_t slot);
    return slot.kind == KIND_ROW && !slot.row[5];
  endfunction

  // edge 0: banks sample the read addresses
  logic  sampled_valid;
  slot_t sampled_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
    end else begin
      sampled_valid <= iss_valid;
    end
  end

  logic sampled_clk;

  gldpc_clock_gate u_sampled_gate (.clk(clk), .enable(iss_valid), .test_enable(scan_en), .gated_clk(sampled_clk));

  always_ff @(posedge sampled_clk) begin
    sampled_slot.kind <= iss_kind;
    sampled_slot.row <= iss_row;
    sampled_slot.m <= iss_m;
    sampled_slot.q <= iss_q;
    sampled_slot.half <= iss_half;
    sampled_slot.iteration <= iss_iter;
    sampled_slot.first <= iss_first;
    sampled_slot.last <= iss_last;
    sampled_slot.frame <= iss_fbuf;
  end

  // edge 1: read data registered at the banks
  logic       fetched_valid;
  slot_t      fetched_slot;
  logic [2:0] fetched_shift;
  logic       fetched_column_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= sampled_valid;
    end
  end

  // word k of the slot sits in bank (shift + k) mod 8
  logic fetched_clk;

  gldpc_clock_gate u_fetched_gate (.clk(clk), .enable(sampled_valid), .test_enable(scan_en), .gated_clk(fetched_clk));

  always_ff @(posedge fetched_clk) begin
    fetched_slot <= sampled_slot;
    if (sampled_slot.kind == KIND_TILE) begin
      fetched_shift <= {sampled_slot.half, sampled_slot.q};
    end else begin
      fetched_shift <= sampled_slot.row[2:0];
    end
    fetched_column_zero <= sampled_slot.iteration == 4'd1;
  end

  // edge 2: read rotation, LLR select, output-pass decisions
  logic   rotated_valid;
  slot_t  rotated_slot;
  words_t rotated_words;
  words_t rotated_llr;
  logic [7:0][2:0] rotated_offset;
  words_t bank_order_a;
  words_t bank_order_b;
  words_t read_a;
  words_t read_b;

  assign bank_order_a = msg_rd_a;
  assign bank_order_b = msg_rd_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_a[k] = bank_order_a[3'(k + 32'(fetched_shift))];
      read_b[k] = bank_order_b[3'(k + 32'(fetched_shift))];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      rotated_valid <= fetched_valid && fetched_slot.kind != KIND_OUTPUT;
      out_valid <= fetched_valid && fetched_slot.kind == KIND_OUTPUT;
    end
  end

  // the LLR rides along with prelude and row slots only
  logic rotated_open;
  logic rotated_llr_open;
  logic rotated_clk;
  logic rotated_llr_clk;

  assign rotated_open = fetched_valid && fetched_slot.kind != KIND_OUTPUT;
  assign rotated_llr_open = fetched_valid && (fetched_slot.kind == KIND_ROW || fetched_slot.kind == KIND_PRELUDE);

  gldpc_clock_gate u_rotated_gate (.clk(clk), .enable(rotated_open), .test_enable(scan_en), .gated_clk(rotated_clk));
  gldpc_clock_gate u_rotated_llr_gate (.clk(clk), .enable(rotated_llr_open), .test_enable(scan_en),
    .gated_clk(rotated_llr_clk));

  // a row pass of iteration 1 reads no column messages
  always_ff @(posedge rotated_clk) begin
    rotated_slot <= fetched_slot;
    for (int b = 0; b < 8; b++) begin
      rotated_offset[b] <= group_offset(fetched_slot.half, 3'(b), fetched_slot.m, fetched_slot.q);
    end
    if (fetched_slot.kind == KIND_ROW && fetched_column_zero) begin
      rotated_words <= '0;
    end else begin
      rotated_words <= read_a;
    end
  end

  always_ff @(posedge rotated_llr_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        rotated_llr[k][i] <= llr_rd[{fetched_slot.frame, 2'(i >> 1)}][4*(k + 8*(i % 2)) +: 4];
      end
    end
  end

  // output pass: d = V + C < 0 in column order
  logic decided_open;
  logic decided_clk;

  assign decided_open = fetched_valid && fetched_slot.kind == KIND_OUTPUT;

  gldpc_clock_gate u_decided_gate (.clk(clk), .enable(decided_open), .test_enable(scan_en), .gated_clk(decided_clk));

  always_ff @(posedge decided_clk) begin
    out_row <= fetched_slot.row;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        logic signed [4:0] total;
        total = widen(read_a[k][i]) + (fetched_column_zero ? 5'sd0 : widen(read_b[k][i]));
        out_bits[k + 8*i] <= total[4];
      end
    end
  end

  // edge 3: variable adders and tile-mode lane permutation
  words_t       lane_msg;
  words_t       row_inputs;
  words_t       tile_inputs;
  logic         lane_ham_valid;
  logic         lane_spc_valid;
  logic [1:0]   lane_mode;

  always_comb begin
    tile_inputs = '0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        tile_inputs[b][SIGMA[rotated_slot.half][b][i] + rotated_offset[b]] = rotated_words[b][i];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        row_inputs[k][i] = saturate(widen(rotated_llr[k][i]) + widen(rotated_words[k][i]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ham_valid <= 1'b0;
      lane_spc_valid <= 1'b0;
      lane_mode <= MODE_ROW;
    end else begin
      lane_ham_valid <= rotated_valid && hamming_path(rotated_slot);
      lane_spc_valid <= rotated_valid && !hamming_path(rotated_slot);
      if (rotated_slot.kind == KIND_TILE) begin
        lane_mode <= rotated_slot.half ? MODE_HALF1 : MODE_HALF0;
      end else begin
        lane_mode <= MODE_ROW;
      end
    end
  end

  // The prelude sends zero messages, so its row message is zero. Hamming rows load a register of
  // their own, and each register holds still in the other's slots, so the processors' first stages
  // stay still without a gate on every input bit.
  logic   lane_open;
  logic   lane_clk;
  logic   ham_lane_open;
  logic   ham_lane_clk;
  words_t ham_lane_msg;

  assign lane_open = rotated_valid && !hamming_path(rotated_slot);
  assign ham_lane_open = rotated_valid && hamming_path(rotated_slot);

  gldpc_clock_gate u_lane_gate (.clk(clk), .enable(lane_open), .test_enable(scan_en), .gated_clk(lane_clk));
  gldpc_clock_gate u_ham_lane_gate (.clk(clk), .enable(ham_lane_open), .test_enable(scan_en),
    .gated_clk(ham_lane_clk));

  always_ff @(posedge lane_clk) begin
    case (rotated_slot.kind)
      KIND_ROW: lane_msg <= row_inputs;
      KIND_TILE: lane_msg <= tile_inputs;
      default: lane_msg <= '0;
    endcase
  end

  always_ff @(posedge ham_lane_clk) begin
    ham_lane_msg <= row_inputs;
  end

  // LLR and column messages ride alongside the processors, stage n at edge 3 + n
  logic   [L_HAM-1:0] delay_valid;
  slot_t  [L_HAM-1:0] delay_slot;
  words_t [L_HAM-1:0] delay_llr;
  words_t [L_HAM-1:0] delay_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[L_HAM-2:0], rotated_valid};
    end
  end

  // Each stage opens only for the slots that read it further down: the LLR for prelude and row
  // slots, the column message for row slots, from L_SPC on for Hamming rows. The descriptor moves
  // with every slot, since the Hamming tap tells the due path from it.
  logic   [L_HAM-1:0] delay_in_valid;
  slot_t  [L_HAM-1:0] delay_in_slot;
  words_t [L_HAM-1:0] delay_in_llr;
  words_t [L_HAM-1:0] delay_in_column;
  logic   [L_HAM-1:0] delay_slot_open;
  logic   [L_HAM-1:0] delay_llr_open;
  logic   [L_HAM-1:0] delay_column_open;

  assign delay_in_valid = {delay_valid[L_HAM-2:0], rotated_valid};
  assign delay_in_slot = {delay_slot[L_HAM-2:0], rotated_slot};
  assign delay_in_llr = {delay_llr[L_HAM-2:0], rotated_llr};
  assign delay_in_column = {delay_column[L_HAM-2:0], rotated_words};

  for (genvar n = 0; n < L_HAM; n++) begin : delay_stage
    logic slot_clk;
    logic llr_clk;
    logic column_clk;

    if (n < L_SPC) begin : shared
      assign delay_slot_open[n] = delay_in_valid[n];
      assign delay_llr_open[n] = delay_in_valid[n] && delay_in_slot[n].kind != KIND_TILE;
      assign delay_column_open[n] = delay_in_valid[n] && delay_in_slot[n].kind == KIND_ROW;
    end else begin : hamming_only
      assign delay_slot_open[n] = delay_in_valid[n];
      assign delay_llr_open[n] = delay_in_valid[n] && hamming_path(delay_in_slot[n]);
      assign delay_column_open[n] = delay_in_valid[n] && hamming_path(delay_in_slot[n]);
    end

    gldpc_clock_gate u_slot_gate (.clk(clk), .enable(delay_slot_open[n]), .test_enable(scan_en), .gated_clk(slot_clk));
    gldpc_clock_gate u_llr_gate (.clk(clk), .enable(delay_llr_open[n]), .test_enable(scan_en), .gated_clk(llr_clk));
    gldpc_clock_gate u_column_gate (.clk(clk), .enable(delay_column_open[n]), .test_enable(scan_en),
      .gated_clk(column_clk));

    slot_t  slot_stage;
    words_t llr_stage;
    words_t column_stage;

    always_ff @(posedge slot_clk) begin
      slot_stage <= delay_in_slot[n];
    end

    always_ff @(posedge llr_clk) begin
      llr_stage <= delay_in_llr[n];
    end

    always_ff @(posedge column_clk) begin
      column_stage <= delay_in_column[n];
    end

    assign delay_slot[n] = slot_stage;
    assign delay_llr[n] = llr_stage;
    assign delay_column[n] = column_stage;
  end

  // processors
  logic [1:0]             ham_out_valid;
  logic [1:0][31:0][3:0]  ham_in_msg;
  logic [1:0][31:0][3:0]  ham_out_msg;
  logic [3:0]             spc_out_valid;
  logic [3:0][15:0][3:0]  spc_in_msg;
  logic [3:0][15:0][3:0]  spc_out_msg;
  words_t                 ham_result;
  words_t                 spc_result;

  // position p of half h is word p mod 8, lane 4h + p div 8
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 32; p++) begin
        ham_in_msg[h][p] = ham_lane_msg[p % 8][4*h + p / 8];
        ham_result[p % 8][4*h + p / 8] = ham_out_msg[h][p];
      end
    end
  end

  // lane n of processor s is word n mod 8, lane 2s + n div 8, in row and tile mode alike
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 16; n++) begin
        spc_in_msg[s][n] = lane_msg[n % 8][2*s + n / 8];
        spc_result[n % 8][2*s + n / 8] = spc_out_msg[s][n];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : hamming
    gldpc_ham_proc u_ham (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_ham_valid),
      .in_msg    (ham_in_msg[h]),
      .out_valid (ham_out_valid[h]),
      .out_msg   (ham_out_msg[h])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : parity
    gldpc_spc_proc u_spc (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_spc_valid),
      .in_mode   (lane_mode),
      .in_msg    (spc_in_msg[s]),
      .out_valid (spc_out_valid[s]),
      .out_msg   (spc_out_msg[s])
    );
  end

  // the one path whose result is due, chosen a cycle ahead
  logic            spc_due_next;
  logic            ham_due_next;
  logic            spc_due;
  logic            ham_due;
  logic [7:0]      ham_due_word;
  logic [7:0][2:0] due_offset;
  slot_t           due_slot;
  words_t          due_llr;
  words_t          due_column;
  words_t          due_result;

  assign spc_due_next = delay_valid[L_SPC-1] && !hamming_path(delay_slot[L_SPC-1]);
  assign ham_due_next = delay_valid[L_HAM-1] && hamming_path(delay_slot[L_HAM-1]);

  // each word's result select has a copy of ham_due, which keeps the select's fan-out off the
  // adders behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spc_due <= 1'b0;
      ham_due <= 1'b0;
      ham_due_word <= '0;
    end else begin
      spc_due <= spc_due_next;
      ham_due <= ham_due_next;
      ham_due_word <= {8{ham_due_next}};
    end
  end

  // The descriptor, LLR and column message of the due slot are selected into registers of their
  // own a cycle ahead, from the SPC tap or the Hamming tap. Each opens only for the slots that
  // read it, as the delay stages do.
  logic due_slot_open;
  logic due_llr_open;
  logic due_column_open;
  logic due_slot_clk;
  logic due_llr_clk;
  logic due_column_clk;

  assign due_slot_open = spc_due_next || ham_due_next;
  assign due_llr_open = (spc_due_next && delay_slot[L_SPC-1].kind != KIND_TILE) || ham_due_next;
  assign due_column_open = (spc_due_next && delay_slot[L_SPC-1].kind == KIND_ROW) || ham_due_next;

  gldpc_clock_gate u_due_slot_gate (.clk(clk), .enable(due_slot_open), .test_enable(scan_en),
    .gated_clk(due_slot_clk));
  gldpc_clock_gate u_due_llr_gate (.clk(clk), .enable(due_llr_open), .test_enable(scan_en),
    .gated_clk(due_llr_clk));
  gldpc_clock_gate u_due_column_gate (.clk(clk), .enable(due_column_open), .test_enable(scan_en),
    .gated_clk(due_column_clk));

  always_ff @(posedge due_slot_clk) begin
    due_slot <= ham_due_next ? delay_slot[L_HAM-1] : delay_slot[L_SPC-1];
  end

  always_ff @(posedge due_llr_clk) begin
    due_llr <= ham_due_next ? delay_llr[L_HAM-1] : delay_llr[L_SPC-1];
  end

  always_ff @(posedge due_column_clk) begin
    due_column <= ham_due_next ? delay_column[L_HAM-1] : delay_column[L_SPC-1];
  end

  // tile slots take only the SPC path, so their offsets come from its tap
  logic offset_open;
  logic offset_clk;

  assign offset_open = delay_valid[L_SPC-1] && delay_slot[L_SPC-1].kind == KIND_TILE;

  gldpc_clock_gate u_offset_gate (.clk(clk), .enable(offset_open), .test_enable(scan_en), .gated_clk(offset_clk));

  always_ff @(posedge offset_clk) begin
    for (int b = 0; b < 8; b++) begin
      due_offset[b] <= group_offset(delay_slot[L_SPC-1].half, 3'(b), delay_slot[L_SPC-1].m, delay_slot[L_SPC-1].q);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      due_result[b] = ham_due_word[b] ? ham_result[b] : spc_result[b];
    end
  end

  // edge 4 + L: LLR add and decisions, or inverse lane permutation
  logic        added_valid;
  slot_t       added_slot;
  words_t      added_words;
  logic [7:0][7:0] added_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
    end else begin
      added_valid <= spc_due || ham_due;
    end
  end

  // the write side opens on the reservation register, decisions only for row slots
  logic      added_clk;
  logic      decision_open;
  logic      decision_clk;
  words_t    due_variable;

  assign decision_open = write_reserved[3] && due_slot.kind == KIND_ROW;

  gldpc_clock_gate u_added_gate (.clk(clk), .enable(write_reserved[3]), .test_enable(scan_en), .gated_clk(added_clk));
  gldpc_clock_gate u_decision_gate (.clk(clk), .enable(decision_open), .test_enable(scan_en),
    .gated_clk(decision_clk));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        due_variable[b][i] = saturate(widen(due_llr[b][i]) + widen(due_result[b][i]));
      end
    end
  end

  always_ff @(posedge added_clk) begin
    added_slot <= due_slot;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (due_slot.kind == KIND_TILE) begin
          added_words[b][i] <= due_result[b][SIGMA[due_slot.half][b][i] + due_offset[b]];
        end else begin
          added_words[b][i] <= due_variable[b][i];
        end
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        added_decision[b][i] <= (widen(due_variable[b][i]) + widen(due_column[b][i])) < 5'sd0;
      end
    end
  end

  // edge 5 + L: back to bank order with the write addresses
  logic            returned_valid;
  logic [7:0][31:0] returned_data;
  logic [7:0][7:0]  returned_addr;
  logic [2:0]       added_shift;

  assign added_shift = (added_slot.kind == KIND_TILE) ? {added_slot.half, added_slot.q} : added_slot.row[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= added_valid;
    end
  end

  // a tile word b goes to bank (b + k) mod 8 at its own row
  logic returned_clk;

  gldpc_clock_gate u_returned_gate (.clk(clk), .enable(write_reserved[2]), .test_enable(scan_en),
    .gated_clk(returned_clk));

  always_ff @(posedge returned_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic [2:0] b;
      logic [2:0] band;
      b = 3'(n - 32'(added_shift));
      band = added_slot.m + F_MAP[added_slot.q][b] + {added_slot.half, 2'b00};
      returned_data[n] <= added_words[b];
      if (added_slot.kind == KIND_TILE) begin
        returned_addr[n] <= {added_slot.iteration[0], 1'b1, band, b};
      end else begin
        returned_addr[n] <= {added_slot.kind == KIND_ROW && added_slot.iteration[0], 1'b0, added_slot.row};
      end
    end
  end

  // edge 6 + L: write registers at the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= {8{returned_valid}};
    end
  end

  logic write_clk;

  gldpc_clock_gate u_write_gate (.clk(clk), .enable(write_reserved[1]), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    wr_addr <= returned_addr;
    wr_data <= returned_data;
  end

  // syndrome of the row-pass decisions
  gldpc_dp_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ahead_valid  (decision_open),
    .in_valid     (added_valid && added_slot.kind == KIND_ROW),
    .ahead_row    (due_slot.row),
    .in_row       (added_slot.row),
    .in_iteration (added_slot.iteration),
    .in_first     (added_slot.first),
    .in_last      (added_slot.last),
    .in_decision  (added_decision),
    .synd_valid   (synd_valid),
    .synd_ok      (synd_ok),
    .synd_iter    (synd_iter)
  );

  // write slots
  a_one_path: assert property (@(posedge clk) disable iff (!rst_n)
    !(spc_due && ham_due));

  a_ham_latency: assert property (@(posedge clk) disable iff (!rst_n)
    ham_out_valid == {2{ham_due}});

  a_spc_latency: assert property (@(posedge clk) disable iff (!rst_n)
    spc_out_valid == {4{spc_due}});

  // every write WRITE_DELAY cycles after its descriptor, within the loop limit of its read
  logic issue_ham;
  logic issue_spc_row;
  logic issue_tile;

  assign issue_ham = iss_valid && iss_kind == KIND_ROW && !iss_row[5];
  assign issue_spc_row = iss_valid && (iss_kind == KIND_PRELUDE || (iss_kind == KIND_ROW && iss_row[5]));
  assign issue_tile = iss_valid && iss_kind == KIND_TILE;

  // $past reaches back across a reset, so the write checks wait for a full loop after it
  logic [4:0] reset_age;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else if (!settled) begin
      reset_age <= reset_age + 5'd1;
    end
  end

  assign settled = reset_age > 5'(WRITE_DELAY_HAM);

  a_ham_write: assert property (@(posedge clk) disable iff (!rst_n)
    settled && $past(issue_ham, WRITE_DELAY_HAM)
    |-> wr_en == '1 && wr_addr[0][5:0] == $past(iss_row, WRITE_DELAY_HAM));

  a_spc_row_write: assert property (@(posedge clk) disable iff (!rst_n)
    settled && $past(issue_spc_row, WRITE_DELAY_SPC)
    |-> wr_en == '1 && wr_addr[0][5:0] == $past(iss_row, WRITE_DELAY_SPC));

  a_tile_write: assert property (@(posedge clk) disable iff (!rst_n)
    settled && $past(issue_tile, WRITE_DELAY_SPC) |-> wr_en == '1 && wr_addr[0][6]);

  a_write_from_read: assert property (@(posedge clk) disable iff (!rst_n)
    settled && wr_en != '0
    |-> $past(issue_ham, WRITE_DELAY_HAM) || $past(issue_spc_row || issue_tile, WRITE_DELAY_SPC));

`ifndef SYNTHESIS
  // from a random start, registers mean nothing until a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // clock gates open exactly in the cycles in which their registers must capture
  a_gate_sampled: assert property (@(posedge clk) disable iff (!rst_n)
    u_sampled_gate.enable == iss_valid);

  a_gate_fetched: assert property (@(posedge clk) disable iff (!rst_n)
    u_fetched_gate.enable == sampled_valid);

  a_gate_rotated: assert property (@(posedge clk) disable iff (!rst_n)
    u_rotated_gate.enable == (fetched_valid && (fetched_slot.kind == KIND_PRELUDE || fetched_slot.kind == KIND_ROW || fetched_slot.kind == KIND_TILE)));

  a_gate_rotated_llr: assert property (@(posedge clk) disable iff (!rst_n)
    u_rotated_llr_gate.enable == (fetched_valid && (fetched_slot.kind == KIND_PRELUDE || fetched_slot.kind == KIND_ROW)));

  a_gate_decided: assert property (@(posedge clk) disable iff (!rst_n)
    u_decided_gate.enable == (fetched_valid && fetched_slot.kind == KIND_OUTPUT));

  a_gate_lane: assert property (@(posedge clk) disable iff (!rst_n)
    u_lane_gate.enable == (rotated_valid && !(rotated_slot.kind == KIND_ROW && rotated_slot.row < 6'd32)));

  a_gate_ham_lane: assert property (@(posedge clk) disable iff (!rst_n)
    u_ham_lane_gate.enable == (rotated_valid && rotated_slot.kind == KIND_ROW && rotated_slot.row < 6'd32));

  for (genvar n = 0; n < L_HAM; n++) begin : delay_check
    logic entering;
    logic hamming_entering;

    assign entering = (n == 0) ? rotated_valid : delay_valid[n > 0 ? n - 1 : 0];
    assign hamming_entering = entering && delay_in_slot[n].kind == KIND_ROW && delay_in_slot[n].row < 6'd32;

    a_gate_delay_slot: assert property (@(posedge clk) disable iff (!rst_n)
      delay_stage[n].u_slot_gate.enable == entering);

    a_gate_delay_llr: assert property (@(posedge clk) disable iff (!rst_n)
      delay_stage[n].u_llr_gate.enable
      == ((n >= L_SPC) ? hamming_entering : entering && (delay_in_slot[n].kind == KIND_PRELUDE || delay_in_slot[n].kind == KIND_ROW)));

    a_gate_delay_column: assert property (@(posedge clk) disable iff (!rst_n)
      delay_stage[n].u_column_gate.enable
      == ((n >= L_SPC) ? hamming_entering : entering && delay_in_slot[n].kind == KIND_ROW));
  end

  a_gate_due_slot: assert property (@(posedge clk) disable iff (!rst_n)
    u_due_slot_gate.enable == (spc_due_next || ham_due_next));

  a_gate_due_llr: assert property (@(posedge clk) disable iff (!rst_n)
    u_due_llr_gate.enable == (ham_due_next || spc_due_next && delay_slot[L_SPC-1].kind != KIND_TILE));

  a_gate_due_column: assert property (@(posedge clk) disable iff (!rst_n)
    u_due_column_gate.enable == (ham_due_next || spc_due_next && delay_slot[L_SPC-1].kind == KIND_ROW));

  a_due_word_copies: assert property (@(posedge clk) disable iff (!rst_n)
    ham_due_word == {8{ham_due}});

  a_gate_offset: assert property (@(posedge clk) disable iff (!rst_n)
    u_offset_gate.enable == (delay_valid[L_SPC-1] && delay_slot[L_SPC-1].kind == KIND_TILE));

  a_gate_added: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    u_added_gate.enable == (spc_due || ham_due));

  a_gate_decision: assert property (@(posedge clk) disable iff (!rst_n)
    u_decision_gate.enable == ((spc_due || ham_due) && due_slot.kind == KIND_ROW));

  a_gate_returned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    u_returned_gate.enable == added_valid);

  a_gate_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    u_write_gate.enable == returned_valid);

  // every reserved write happens, and no other
  a_reserved_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    settled |-> write_reserved == {spc_due || ham_due, added_valid, returned_valid});

  a_hamming_still: assert property (@(posedge clk) disable iff (!rst_n)
    !lane_ham_valid |-> $stable(ham_in_msg));
`endif

  // tile halves
  a_tile_half1: assert property (@(posedge clk) disable iff (!rst_n)
    iss_valid && iss_kind == KIND_TILE && iss_half
    |-> $past(iss_valid && iss_kind == KIND_TILE && !iss_half) && $stable(iss_m) && $stable(iss_q));

  a_tile_half0: assert property (@(posedge clk) disable iff (!rst_n)
    iss_valid && iss_kind == KIND_TILE && !iss_half
    |=> iss_valid && iss_kind == KIND_TILE && iss_half && $stable(iss_m) && $stable(iss_q));

endmodule
