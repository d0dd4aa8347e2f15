`timescale 1ns / 1ps

module tb_bist;

  localparam real PERIOD = 7.518;
  localparam int TIMEOUT = 30000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;

  // functional ports stay idle
  logic [7:0][31:0] msg_rd_a_data;
  logic [7:0][31:0] msg_rd_b_data;
  logic [7:0][63:0] llr_rd_data;

  gldpc_memories u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .msg_rd_a_en   (8'h00),
    .msg_rd_a_addr ('0),
    .msg_rd_b_en   (8'h00),
    .msg_rd_b_addr ('0),
    .msg_wr_en     (8'h00),
    .msg_wr_addr   ('0),
    .msg_wr_data   ('0),
    .msg_rd_a_data (msg_rd_a_data),
    .msg_rd_b_data (msg_rd_b_data),
    .llr_rd_en     (8'h00),
    .llr_rd_addr   (6'd0),
    .llr_rd_data   (llr_rd_data),
    .llr_wr_en     (8'h00),
    .llr_wr_addr   (6'd0),
    .llr_wr_data   (64'd0),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  int errors = 0;
  int cycles;
  int first_fail;
  logic [15:0] expect_fail;

  task automatic run(input int number);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 0;
    first_fail = 0;
    while (bist_busy && cycles < TIMEOUT) begin
      if (cycles == 5 && bist_fail != 16'h0000) begin
        errors++;
        $display("ERROR run %0d: fail flags %h not cleared at start", number, bist_fail);
      end
      if (cycles > 5 && first_fail == 0 && bist_fail != 16'h0000) begin
        first_fail = cycles;
      end
      @(negedge clk);
      cycles++;
    end
    if (bist_busy || !bist_done) begin
      errors++;
      $display("ERROR run %0d: BIST did not end (busy %b, done %b)", number, bist_busy, bist_done);
    end
    $display("run %0d: bist_fail %h after %0d cycles, first flag at cycle %0d", number, bist_fail, cycles, first_fail);
    $display("FIGURE bist_cycles %0d", cycles);
    if (bist_fail !== expect_fail) begin
      errors++;
      $display("ERROR run %0d: bist_fail %h, expected %h", number, bist_fail, expect_fail);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    bist_start = 1'b0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      $fatal(1, "no +expect_fail given");
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run(1);
    run(2);

    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS bist, flags %h as expected", bist_fail);
    $finish;
  end

endmodule
