module gldpc_memories (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [7:0]           msg_rd_a_en,
  input  logic [7:0][7:0]      msg_rd_a_addr,
  input  logic [7:0]           msg_rd_b_en,
  input  logic [7:0][7:0]      msg_rd_b_addr,
  input  logic [7:0]           msg_wr_en,
  input  logic [7:0][7:0]      msg_wr_addr,
  input  logic [7:0][31:0]     msg_wr_data,
  output logic [7:0][31:0]     msg_rd_a_data,
  output logic [7:0][31:0]     msg_rd_b_data,

  input  logic [7:0]           llr_rd_en,
  input  logic [5:0]           llr_rd_addr,
  output logic [7:0][63:0]     llr_rd_data,
  input  logic [7:0]           llr_wr_en,
  input  logic [5:0]           llr_wr_addr,
  input  logic [63:0]          llr_wr_data,

  input  logic                 bist_start,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic [15:0]          bist_fail
);

  // march controller
  logic       march_enable;
  logic       march_clear;
  logic       march_port;
  logic       march_read;
  logic       march_write;
  logic [7:0] march_addr;
  logic       march_background;
  logic       march_invert;

  gldpc_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert)
  );

  // llr banks, fail flags 0 to 7

  gldpc_llr_ram u_llr_bank_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[0]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[0]),
    .wr_en            (llr_wr_en[0]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[0])
  );

  gldpc_llr_ram u_llr_bank_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[1]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[1]),
    .wr_en            (llr_wr_en[1]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[1])
  );

  gldpc_llr_ram u_llr_bank_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[2]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[2]),
    .wr_en            (llr_wr_en[2]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[2])
  );

  gldpc_llr_ram u_llr_bank_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[3]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[3]),
    .wr_en            (llr_wr_en[3]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[3])
  );

  gldpc_llr_ram u_llr_bank_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[4]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[4]),
    .wr_en            (llr_wr_en[4]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[4])
  );

  gldpc_llr_ram u_llr_bank_5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[5]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[5]),
    .wr_en            (llr_wr_en[5]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[5])
  );

  gldpc_llr_ram u_llr_bank_6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[6]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[6]),
    .wr_en            (llr_wr_en[6]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[6])
  );

  gldpc_llr_ram u_llr_bank_7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_en            (llr_rd_en[7]),
    .rd_addr          (llr_rd_addr),
    .rd_data          (llr_rd_data[7]),
    .wr_en            (llr_wr_en[7]),
    .wr_addr          (llr_wr_addr),
    .wr_data          (llr_wr_data),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[7])
  );

  // message banks, fail flags 8 to 15

  gldpc_msg_ram u_msg_bank_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[0]),
    .rd_a_addr        (msg_rd_a_addr[0]),
    .rd_a_data        (msg_rd_a_data[0]),
    .rd_b_en          (msg_rd_b_en[0]),
    .rd_b_addr        (msg_rd_b_addr[0]),
    .rd_b_data        (msg_rd_b_data[0]),
    .wr_en            (msg_wr_en[0]),
    .wr_addr          (msg_wr_addr[0]),
    .wr_data          (msg_wr_data[0]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[8])
  );

  gldpc_msg_ram u_msg_bank_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[1]),
    .rd_a_addr        (msg_rd_a_addr[1]),
    .rd_a_data        (msg_rd_a_data[1]),
    .rd_b_en          (msg_rd_b_en[1]),
    .rd_b_addr        (msg_rd_b_addr[1]),
    .rd_b_data        (msg_rd_b_data[1]),
    .wr_en            (msg_wr_en[1]),
    .wr_addr          (msg_wr_addr[1]),
    .wr_data          (msg_wr_data[1]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[9])
  );

  gldpc_msg_ram u_msg_bank_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[2]),
    .rd_a_addr        (msg_rd_a_addr[2]),
    .rd_a_data        (msg_rd_a_data[2]),
    .rd_b_en          (msg_rd_b_en[2]),
    .rd_b_addr        (msg_rd_b_addr[2]),
    .rd_b_data        (msg_rd_b_data[2]),
    .wr_en            (msg_wr_en[2]),
    .wr_addr          (msg_wr_addr[2]),
    .wr_data          (msg_wr_data[2]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[10])
  );

  gldpc_msg_ram u_msg_bank_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[3]),
    .rd_a_addr        (msg_rd_a_addr[3]),
    .rd_a_data        (msg_rd_a_data[3]),
    .rd_b_en          (msg_rd_b_en[3]),
    .rd_b_addr        (msg_rd_b_addr[3]),
    .rd_b_data        (msg_rd_b_data[3]),
    .wr_en            (msg_wr_en[3]),
    .wr_addr          (msg_wr_addr[3]),
    .wr_data          (msg_wr_data[3]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[11])
  );

  gldpc_msg_ram u_msg_bank_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[4]),
    .rd_a_addr        (msg_rd_a_addr[4]),
    .rd_a_data        (msg_rd_a_data[4]),
    .rd_b_en          (msg_rd_b_en[4]),
    .rd_b_addr        (msg_rd_b_addr[4]),
    .rd_b_data        (msg_rd_b_data[4]),
    .wr_en            (msg_wr_en[4]),
    .wr_addr          (msg_wr_addr[4]),
    .wr_data          (msg_wr_data[4]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[12])
  );

  gldpc_msg_ram u_msg_bank_5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[5]),
    .rd_a_addr        (msg_rd_a_addr[5]),
    .rd_a_data        (msg_rd_a_data[5]),
    .rd_b_en          (msg_rd_b_en[5]),
    .rd_b_addr        (msg_rd_b_addr[5]),
    .rd_b_data        (msg_rd_b_data[5]),
    .wr_en            (msg_wr_en[5]),
    .wr_addr          (msg_wr_addr[5]),
    .wr_data          (msg_wr_data[5]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[13])
  );

  gldpc_msg_ram u_msg_bank_6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[6]),
    .rd_a_addr        (msg_rd_a_addr[6]),
    .rd_a_data        (msg_rd_a_data[6]),
    .rd_b_en          (msg_rd_b_en[6]),
    .rd_b_addr        (msg_rd_b_addr[6]),
    .rd_b_data        (msg_rd_b_data[6]),
    .wr_en            (msg_wr_en[6]),
    .wr_addr          (msg_wr_addr[6]),
    .wr_data          (msg_wr_data[6]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[14])
  );

  gldpc_msg_ram u_msg_bank_7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_busy        (bist_busy),
    .rd_a_en          (msg_rd_a_en[7]),
    .rd_a_addr        (msg_rd_a_addr[7]),
    .rd_a_data        (msg_rd_a_data[7]),
    .rd_b_en          (msg_rd_b_en[7]),
    .rd_b_addr        (msg_rd_b_addr[7]),
    .rd_b_data        (msg_rd_b_data[7]),
    .wr_en            (msg_wr_en[7]),
    .wr_addr          (msg_wr_addr[7]),
    .wr_data          (msg_wr_data[7]),
    .march_enable     (march_enable),
    .march_clear      (march_clear),
    .march_port       (march_port),
    .march_read       (march_read),
    .march_write      (march_write),
    .march_addr       (march_addr),
    .march_background (march_background),
    .march_invert     (march_invert),
    .bist_fail        (bist_fail[15])
  );

`ifndef SYNTHESIS
  logic functional_access;

  assign functional_access = (|msg_rd_a_en) || (|msg_rd_b_en) || (|msg_wr_en) || (|llr_rd_en) || (|llr_wr_en);

  idle_during_bist: assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_busy |-> !functional_access
  ) else $error("functional memory access while bist_busy");
`endif

endmodule
