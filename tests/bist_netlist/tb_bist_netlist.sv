`timescale 1ns / 1ps

module tb_bist_netlist;

  localparam real PERIOD = 6.666;
  localparam int TIMEOUT = 30000;
  localparam int RUN_CYCLES = 20492;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] dec_data;
  logic [15:0] dec_status;
  logic        llr_ready;
  logic        dec_valid;
  logic        dec_last;

  int errors = 0;
  logic [15:0] expect_fail;

`ifdef BIST_SLICE
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] BIST = 8'h0c;
  localparam logic [7:0] BIST_FAIL = 8'h10;

  logic        axi_aclk = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [9:0]  scan_out;

  gldpc_slice dut (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .rail_good     (1'b1),
    .llr_data      (64'd0),
    .llr_valid     (1'b0),
    .llr_last      (1'b0),
    .llr_ready     (llr_ready),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_ready     (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  // inputs change at the falling clk edge before a rising axi_aclk edge
  task automatic axi_edge();
    @(negedge clk iff !axi_aclk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    do begin
      axi_edge();
      wait_cycles++;
    end while (s_axi_awready !== 1'b1 && wait_cycles < 100);
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 100) begin
      axi_edge();
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      $fatal(1, "FAIL bist: the write of %h got no response", address);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int wait_cycles = 0;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      axi_edge();
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < 100);
    axi_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 100) begin
      axi_edge();
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      $fatal(1, "FAIL bist: the read of %h got no response", address);
    end
    data = s_axi_rdata;
  endtask

  int clock_cycles = 0;

  always @(posedge clk) begin
    clock_cycles++;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] flags;
    int cycles;
    int started;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      $fatal(1, "FAIL bist: no +expect_fail given");
    end
    #(8 * PERIOD);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // the decoder must be on and idle before the start is taken
    cycles = 0;
    do begin
      repeat (8) @(negedge clk);
      cycles += 8;
      read_register(STATUS, status);
    end while (status[3] !== 1'b1 && cycles < 1000);
    if (status[3] !== 1'b1) begin
      $fatal(1, "FAIL bist: the decoder did not power up, STATUS %h", status);
    end
    repeat (64) @(negedge clk);

    // STATUS is polled, so the run shows as at least its length
    write_register(BIST, 32'd1);
    started = clock_cycles;
    do begin
      repeat (256) @(negedge clk);
      read_register(STATUS, status);
      cycles = clock_cycles - started;
    end while (status[9] !== 1'b1 && cycles < TIMEOUT);
    read_register(BIST_FAIL, flags);
    $display("bist: STATUS %h, BIST_FAIL %h, done seen %0d cycles after the start", status, flags, cycles);

    if (status[9] !== 1'b1 || status[8] !== 1'b0) begin
      errors++;
      $display("ERROR BIST did not end (busy %b, done %b)", status[8], status[9]);
    end
    if (cycles < RUN_CYCLES) begin
      errors++;
      $display("ERROR BIST done after %0d cycles, a run takes %0d", cycles, RUN_CYCLES);
    end
    if (flags[15:0] !== expect_fail) begin
      errors++;
      $display("ERROR bist_fail %h, expected %h", flags[15:0], expect_fail);
    end
    if (status[10] !== (expect_fail == 16'h0000)) begin
      errors++;
      $display("ERROR bist_pass %b with bist_fail %h", status[10], flags[15:0]);
    end
    finish_run();
  end
`else
  logic [15:0] bist_fail;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic        sts_idle;
  logic        sts_frame_done;
  logic        sts_converged;
  logic        sts_discard;

  gldpc_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_data       (64'd0),
    .llr_valid      (1'b0),
    .llr_last       (1'b0),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .dec_ready      (1'b1),
    .cfg_max_iter   (4'd8),
    .cfg_early_stop (1'b0),
    .sts_idle       (sts_idle),
    .sts_frame_done (sts_frame_done),
    .sts_converged  (sts_converged),
    .sts_discard    (sts_discard),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    int cycles;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      $fatal(1, "FAIL bist: no +expect_fail given");
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (sts_idle !== 1'b1 && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    if (sts_idle !== 1'b1) begin
      $fatal(1, "FAIL bist: the partition is not idle after reset");
    end

    // busy is counted from the first falling edge that shows it
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_busy !== 1'b1 && cycles < 16) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_busy !== 1'b1) begin
      $fatal(1, "FAIL bist: bist_busy did not rise after the start");
    end
    cycles = 0;
    while (bist_busy === 1'b1 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    $display("bist: busy %b, done %b, bist_fail %h after %0d cycles", bist_busy, bist_done, bist_fail, cycles);

    if (bist_busy !== 1'b0 || bist_done !== 1'b1) begin
      errors++;
      $display("ERROR BIST did not end (busy %b, done %b)", bist_busy, bist_done);
    end
    if (cycles != RUN_CYCLES) begin
      errors++;
      $display("ERROR BIST took %0d cycles, a run takes %0d", cycles, RUN_CYCLES);
    end
    if (bist_fail !== expect_fail) begin
      errors++;
      $display("ERROR bist_fail %h, expected %h", bist_fail, expect_fail);
    end
    finish_run();
  end
`endif

  task automatic finish_run();
    if (errors != 0) begin
      $fatal(1, "FAIL bist: %0d errors", errors);
    end
    $display("PASS bist: flags %h as expected", expect_fail);
    $finish;
  endtask

endmodule
