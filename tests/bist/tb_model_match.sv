`timescale 1ns / 1ps

module tb_model_match;

  localparam int CYCLES = 200000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // two-port macro, functional and BIST pins of both ports
  logic        a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic [7:0]  a_addr, a_bist_addr;
  logic [31:0] a_din, a_bm, a_bist_din, a_bist_bm;
  logic        b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [7:0]  b_addr, b_bist_addr;
  logic [31:0] b_din, b_bm, b_bist_din, b_bist_bm;
  logic [31:0] kit_a_dout, kit_b_dout, own_a_dout, own_b_dout;

  // single-port macro
  logic        s_men, s_wen, s_ren, s_bist_en, s_bist_men, s_bist_wen, s_bist_ren;
  logic [5:0]  s_addr, s_bist_addr;
  logic [63:0] s_din, s_bm, s_bist_din, s_bist_bm;
  logic [63:0] kit_s_dout, own_s_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_kit_2p (
    .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
    .A_DOUT(kit_a_dout), .A_BM(a_bm), .A_BIST_CLK(clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
    .B_DOUT(kit_b_dout), .B_BM(b_bm), .B_BIST_CLK(clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  own_2p u_own_2p (
    .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
    .A_DOUT(own_a_dout), .A_BM(a_bm), .A_BIST_CLK(clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
    .B_DOUT(own_b_dout), .B_BM(b_bm), .B_BIST_CLK(clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_kit_1p (
    .A_CLK(clk), .A_MEN(s_men), .A_WEN(s_wen), .A_REN(s_ren), .A_ADDR(s_addr), .A_DIN(s_din), .A_DLY(1'b1),
    .A_DOUT(kit_s_dout), .A_BM(s_bm), .A_BIST_CLK(clk), .A_BIST_EN(s_bist_en), .A_BIST_MEN(s_bist_men),
    .A_BIST_WEN(s_bist_wen), .A_BIST_REN(s_bist_ren), .A_BIST_ADDR(s_bist_addr), .A_BIST_DIN(s_bist_din),
    .A_BIST_BM(s_bist_bm)
  );

  own_1p u_own_1p (
    .A_CLK(clk), .A_MEN(s_men), .A_WEN(s_wen), .A_REN(s_ren), .A_ADDR(s_addr), .A_DIN(s_din), .A_DLY(1'b1),
    .A_DOUT(own_s_dout), .A_BM(s_bm), .A_BIST_CLK(clk), .A_BIST_EN(s_bist_en), .A_BIST_MEN(s_bist_men),
    .A_BIST_WEN(s_bist_wen), .A_BIST_REN(s_bist_ren), .A_BIST_ADDR(s_bist_addr), .A_BIST_DIN(s_bist_din),
    .A_BIST_BM(s_bist_bm)
  );

  // random operations on both pin sets, after every word has been written
  task automatic drive(input bit fill, input int index);
    a_men = fill || 1'($urandom);
    a_wen = fill || 1'($urandom);
    a_ren = 1'($urandom);
    a_bist_en = !fill && ($urandom_range(3) == 0);
    a_bist_men = 1'($urandom);
    a_bist_wen = 1'($urandom);
    a_bist_ren = 1'($urandom);
    a_addr = fill ? 8'(index) : 8'($urandom);
    a_bist_addr = 8'($urandom);
    a_din = $urandom;
    a_bm = fill ? '1 : $urandom;
    a_bist_din = $urandom;
    a_bist_bm = $urandom;
    b_men = !fill && 1'($urandom);
    b_wen = 1'($urandom);
    b_ren = 1'($urandom);
    b_bist_en = !fill && ($urandom_range(3) == 0);
    b_bist_men = 1'($urandom);
    b_bist_wen = 1'($urandom);
    b_bist_ren = 1'($urandom);
    b_addr = 8'($urandom);
    b_bist_addr = 8'($urandom);
    b_din = $urandom;
    b_bm = $urandom;
    b_bist_din = $urandom;
    b_bist_bm = $urandom;

    // The kit's model leaves two ports on one word, one of them writing, to
    // the order of its two processes, so the ports keep to different words.
    if ((a_bist_en ? a_bist_addr : a_addr) == (b_bist_en ? b_bist_addr : b_addr)) begin
      b_addr = b_addr + 8'd1;
      b_bist_addr = b_bist_addr + 8'd1;
    end

    s_men = fill || 1'($urandom);
    s_wen = fill || 1'($urandom);
    s_ren = 1'($urandom);
    s_bist_en = !fill && ($urandom_range(3) == 0);
    s_bist_men = 1'($urandom);
    s_bist_wen = 1'($urandom);
    s_bist_ren = 1'($urandom);
    s_addr = fill ? 6'(index) : 6'($urandom);
    s_bist_addr = 6'($urandom);
    s_din = {$urandom, $urandom};
    s_bm = fill ? '1 : {$urandom, $urandom};
    s_bist_din = {$urandom, $urandom};
    s_bist_bm = {$urandom, $urandom};
  endtask

  // outputs count from the first read of each port
  bit a_read;
  bit b_read;
  bit s_read;
  int differences;

  always @(posedge clk) begin
    a_read <= a_read || (a_bist_en ? a_bist_men && a_bist_ren : a_men && a_ren);
    b_read <= b_read || (b_bist_en ? b_bist_men && b_bist_ren : b_men && b_ren);
    s_read <= s_read || (s_bist_en ? s_bist_men && s_bist_ren : s_men && s_ren);
  end

  initial begin
    a_read = 1'b0;
    b_read = 1'b0;
    s_read = 1'b0;
    differences = 0;
    drive(1'b1, 0);
    for (int index = 0; index < 256; index++) begin
      @(negedge clk);
      drive(1'b1, index);
    end
    repeat (CYCLES) begin
      @(negedge clk);
      if ((a_read && own_a_dout !== kit_a_dout) || (b_read && own_b_dout !== kit_b_dout)
          || (s_read && own_s_dout !== kit_s_dout)) begin
        differences++;
        if (differences <= 4) begin
          $display("difference at %0t: port a %h / %h, port b %h / %h, single port %h / %h", $time, own_a_dout,
                   kit_a_dout, own_b_dout, kit_b_dout, own_s_dout, kit_s_dout);
        end
      end
      drive(1'b0, 0);
    end
    if (differences != 0) begin
      $fatal(1, "FAIL model match: %0d of %0d cycles differ from the kit's models", differences, CYCLES);
    end
    $display("PASS model match: %0d random cycles equal to the kit's models", CYCLES);
    $finish;
  end

endmodule
