module gldpc_msg_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_busy,

  input  logic        rd_a_en,
  input  logic [7:0]  rd_a_addr,
  output logic [31:0] rd_a_data,
  input  logic        rd_b_en,
  input  logic [7:0]  rd_b_addr,
  output logic [31:0] rd_b_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        march_enable,
  input  logic        march_clear,
  input  logic        march_port,
  input  logic        march_read,
  input  logic        march_write,
  input  logic [7:0]  march_addr,
  input  logic        march_background,
  input  logic        march_invert,
  output logic        bist_fail
);

  // port b reads or writes
  logic       b_access;
  logic [7:0] b_addr;

  assign b_access = rd_b_en || wr_en;
  assign b_addr = wr_en ? wr_addr : rd_b_addr;

  // march operation registered at the macro
  logic       bist_enable;
  logic       bist_clear;
  logic       bist_read_a;
  logic       bist_write_a;
  logic       bist_read_b;
  logic       bist_write_b;
  logic [7:0] bist_addr;
  logic       bist_background;
  logic       bist_invert;

  // BIST_EN is one of these registers, so the group opens on the controller's busy flag
  logic bist_clk;

  // Gates of registers with a reset open while the reset is asserted: each clock edge under reset then
  // clears those registers as it does the free-running ones, also when the reset is low from the start
  logic held_open;

  assign held_open = scan_en || !rst_n;

`ifndef SYNTHESIS
  // the reset opens these gates only while it is asserted: outside reset their test pin follows scan_en
  // (=== so that the four-state checks pass while the reset is still unknown)
  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

  gldpc_clock_gate u_bist_gate (.clk(clk), .enable(bist_busy), .test_enable(held_open), .gated_clk(bist_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= march_clear;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_read_a <= 1'b0;
      bist_write_a <= 1'b0;
      bist_read_b <= 1'b0;
      bist_write_b <= 1'b0;
      bist_addr <= '0;
      bist_background <= 1'b0;
      bist_invert <= 1'b0;
    end else begin
      bist_enable <= march_enable;
      bist_read_a <= march_read && !march_port;
      bist_write_a <= march_write && !march_port;
      bist_read_b <= march_read && march_port;
      bist_write_b <= march_write && march_port;
      bist_addr <= march_addr;
      bist_background <= march_background;
      bist_invert <= march_invert;
    end
  end

  // all zeros or 0x5555 background, optionally inverted
  logic [31:0] bist_data;

  assign bist_data = {16{1'b0, bist_background}} ^ {32{bist_invert}};

  // macro
  logic [31:0] dout_a;
  logic [31:0] dout_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (rd_a_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_a_en),
    .A_ADDR      (rd_a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read_a || bist_write_a),
    .A_BIST_WEN  (bist_write_a),
    .A_BIST_REN  (bist_read_a),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_access),
    .B_WEN       (wr_en),
    .B_REN       (rd_b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read_b || bist_write_b),
    .B_BIST_WEN  (bist_write_b),
    .B_BIST_REN  (bist_read_b),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read registers, nothing between macro and flop
  logic read_a_pending;
  logic read_b_pending;
  logic read_a_open;
  logic read_b_open;
  logic read_a_clk;
  logic read_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_pending <= 1'b0;
      read_b_pending <= 1'b0;
    end else begin
      read_a_pending <= rd_a_en;
      read_b_pending <= rd_b_en;
    end
  end

  assign read_a_open = bist_busy || read_a_pending;
  assign read_b_open = bist_busy || read_b_pending;

  gldpc_clock_gate u_read_a_gate (.clk(clk), .enable(read_a_open), .test_enable(held_open), .gated_clk(read_a_clk));
  gldpc_clock_gate u_read_b_gate (.clk(clk), .enable(read_b_open), .test_enable(held_open), .gated_clk(read_b_clk));

  always_ff @(posedge read_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_a_data <= '0;
    end else begin
      rd_a_data <= dout_a;
    end
  end

  always_ff @(posedge read_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_b_data <= '0;
    end else begin
      rd_b_data <= dout_b;
    end
  end

  // expected value follows the read to the read registers
  logic       read_sampled;
  logic       port_sampled;
  logic [1:0] expect_sampled;
  logic       read_captured;
  logic       port_captured;
  logic [1:0] expect_captured;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      port_sampled <= 1'b0;
      expect_sampled <= '0;
      read_captured <= 1'b0;
      port_captured <= 1'b0;
      expect_captured <= '0;
    end else begin
      read_sampled <= bist_read_a || bist_read_b;
      port_sampled <= bist_read_b;
      expect_sampled <= {bist_background, bist_invert};
      read_captured <= read_sampled;
      port_captured <= port_sampled;
      expect_captured <= expect_sampled;
    end
  end

  // compare and sticky flag
  logic [31:0] expect_data;
  logic [31:0] compare_data;
  logic        mismatch;

  assign expect_data = {16{1'b0, expect_captured[1]}} ^ {32{expect_captured[0]}};
  assign compare_data = port_captured ? rd_b_data : rd_a_data;
  assign mismatch = read_captured && (compare_data != expect_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // from a random start, registers mean nothing until a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic read_a_seen;
  logic read_b_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_seen <= 1'b0;
      read_b_seen <= 1'b0;
    end else begin
      read_a_seen <= rd_a_en;
      read_b_seen <= rd_b_en;
    end
  end

  a_gate_bist: assert property (@(posedge clk) disable iff (!rst_n) u_bist_gate.enable == bist_busy);

  // a march leaves the operation registers at rest, so outside BIST they hold zero from reset on
  a_bist_at_rest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !bist_busy |-> {bist_enable, bist_read_a, bist_write_a, bist_read_b, bist_write_b, bist_addr, bist_background, bist_invert} == '0);
  a_gate_read_a: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    u_read_a_gate.enable == (bist_busy || read_a_seen));
  a_gate_read_b: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    u_read_b_gate.enable == (bist_busy || read_b_seen));

  logic macro_access;

  assign macro_access = rd_a_en || b_access || bist_read_a || bist_write_a || bist_read_b || bist_write_b;

  port_b_single_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rd_b_en && wr_en)
  ) else $error("port b read and write in the same cycle");

  bist_enable_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_enable != $past(bist_enable)) |-> !macro_access && !$past(macro_access)
  ) else $error("macro access next to a change of BIST_EN");
`endif

endmodule
