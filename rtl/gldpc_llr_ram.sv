module gldpc_llr_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_busy,

  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        march_enable,
  input  logic        march_clear,
  input  logic        march_read,
  input  logic        march_write,
  input  logic [7:0]  march_addr,
  input  logic        march_background,
  input  logic        march_invert,
  output logic        bist_fail
);

  // one port for loader writes and decoder reads
  logic       access;
  logic [5:0] addr;

  assign access = rd_en || wr_en;
  assign addr = wr_en ? wr_addr : rd_addr;

  // march operation registered at the macro
  logic       in_range;
  logic       bist_enable;
  logic       bist_clear;
  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_addr;
  logic       bist_background;
  logic       bist_invert;

  // the march runs over 256 addresses, of which this macro has the first 64
  assign in_range = (march_addr[7:6] == 2'b00);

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
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_background <= 1'b0;
      bist_invert <= 1'b0;
    end else begin
      bist_enable <= march_enable;
      bist_read <= march_read && in_range;
      bist_write <= march_write && in_range;
      bist_addr <= march_addr[5:0];
      bist_background <= march_background;
      bist_invert <= march_invert;
    end
  end

  // all zeros or 0x5555 background, optionally inverted
  logic [63:0] bist_data;

  assign bist_data = {32{1'b0, bist_background}} ^ {64{bist_invert}};

  // macro
  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read || bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read register, nothing between macro and flop
  logic read_pending;
  logic read_open;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  assign read_open = bist_busy || read_pending;

  gldpc_clock_gate u_read_gate (.clk(clk), .enable(read_open), .test_enable(held_open), .gated_clk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= dout;
    end
  end

  // expected value follows the read to the read register
  logic       read_sampled;
  logic [1:0] expect_sampled;
  logic       read_captured;
  logic [1:0] expect_captured;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      expect_sampled <= '0;
      read_captured <= 1'b0;
      expect_captured <= '0;
    end else begin
      read_sampled <= bist_read;
      expect_sampled <= {bist_background, bist_invert};
      read_captured <= read_sampled;
      expect_captured <= expect_sampled;
    end
  end

  // compare and sticky flag
  logic [63:0] expect_data;
  logic        mismatch;

  assign expect_data = {32{1'b0, expect_captured[1]}} ^ {64{expect_captured[0]}};
  assign mismatch = read_captured && (rd_data != expect_data);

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

  logic read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= rd_en;
    end
  end

  a_gate_bist: assert property (@(posedge clk) disable iff (!rst_n) u_bist_gate.enable == bist_busy);

  // a march leaves the operation registers at rest, so outside BIST they hold zero from reset on
  a_bist_at_rest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !bist_busy |-> {bist_enable, bist_read, bist_write, bist_addr, bist_background, bist_invert} == '0);
  a_gate_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) u_read_gate.enable == (bist_busy || read_seen));

  logic macro_access;

  assign macro_access = access || bist_read || bist_write;

  single_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rd_en && wr_en)
  ) else $error("llr bank read and write in the same cycle");

  bist_enable_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_enable != $past(bist_enable)) |-> !macro_access && !$past(macro_access)
  ) else $error("macro access next to a change of BIST_EN");
`endif

endmodule
