`timescale 1ns / 1ps

module tb_memories;

  localparam real PERIOD = 6.666;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int BIST_TIMEOUT = 30000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // design under test
  logic [7:0]       msg_rd_a_en;
  logic [7:0][7:0]  msg_rd_a_addr;
  logic [7:0]       msg_rd_b_en;
  logic [7:0][7:0]  msg_rd_b_addr;
  logic [7:0]       msg_wr_en;
  logic [7:0][7:0]  msg_wr_addr;
  logic [7:0][31:0] msg_wr_data;
  logic [7:0][31:0] msg_rd_a_data;
  logic [7:0][31:0] msg_rd_b_data;
  logic [7:0]       llr_rd_en;
  logic [5:0]       llr_rd_addr;
  logic [7:0][63:0] llr_rd_data;
  logic [7:0]       llr_wr_en;
  logic [5:0]       llr_wr_addr;
  logic [63:0]      llr_wr_data;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done;
  logic [15:0]      bist_fail;

  gldpc_memories u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .msg_rd_a_en   (msg_rd_a_en),
    .msg_rd_a_addr (msg_rd_a_addr),
    .msg_rd_b_en   (msg_rd_b_en),
    .msg_rd_b_addr (msg_rd_b_addr),
    .msg_wr_en     (msg_wr_en),
    .msg_wr_addr   (msg_wr_addr),
    .msg_wr_data   (msg_wr_data),
    .msg_rd_a_data (msg_rd_a_data),
    .msg_rd_b_data (msg_rd_b_data),
    .llr_rd_en     (llr_rd_en),
    .llr_rd_addr   (llr_rd_addr),
    .llr_rd_data   (llr_rd_data),
    .llr_wr_en     (llr_wr_en),
    .llr_wr_addr   (llr_wr_addr),
    .llr_wr_data   (llr_wr_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // a lone message bank, driven only to show the BIST_EN assertion firing
  logic        lone_rd_a_en;
  logic        lone_march_enable;
  logic        lone_bist_busy;
  logic [31:0] lone_rd_a_data;
  logic [31:0] lone_rd_b_data;
  logic        lone_fail;

  gldpc_msg_ram u_lone_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bist_busy        (lone_bist_busy),
    .rd_a_en          (lone_rd_a_en),
    .rd_a_addr        (8'd0),
    .rd_a_data        (lone_rd_a_data),
    .rd_b_en          (1'b0),
    .rd_b_addr        (8'd0),
    .rd_b_data        (lone_rd_b_data),
    .wr_en            (1'b0),
    .wr_addr          (8'd0),
    .wr_data          (32'd0),
    .march_enable     (lone_march_enable),
    .march_clear      (1'b0),
    .march_port       (1'b0),
    .march_read       (1'b0),
    .march_write      (1'b0),
    .march_addr       (8'd0),
    .march_background (1'b0),
    .march_invert     (1'b0),
    .bist_fail        (lone_fail)
  );

  // reference contents
  logic [63:0] llr_model [8][64];
  logic [31:0] msg_model [8][256];

  // expected read data, checked two falling edges after the request
  typedef struct {
    logic [7:0]       llr_valid;
    logic [7:0][63:0] llr_data;
    logic [7:0]       msg_a_valid;
    logic [7:0][31:0] msg_a_data;
    logic [7:0]       msg_b_valid;
    logic [7:0][31:0] msg_b_data;
  } expect_t;

  expect_t requested;
  expect_t pending;
  int errors = 0;
  int checked_reads = 0;

  function automatic expect_t no_reads();
    expect_t none;
    none.llr_valid = '0;
    none.llr_data = '0;
    none.msg_a_valid = '0;
    none.msg_a_data = '0;
    none.msg_b_valid = '0;
    none.msg_b_data = '0;
    return none;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  task automatic check_reads();
    for (int b = 0; b < 8; b++) begin
      if (pending.llr_valid[b]) begin
        checked_reads++;
        if (llr_rd_data[b] !== pending.llr_data[b]) begin
          fail($sformatf("llr bank %0d read %h, expected %h", b, llr_rd_data[b], pending.llr_data[b]));
        end
      end
      if (pending.msg_a_valid[b]) begin
        checked_reads++;
        if (msg_rd_a_data[b] !== pending.msg_a_data[b]) begin
          fail($sformatf("message bank %0d port a read %h, expected %h", b, msg_rd_a_data[b], pending.msg_a_data[b]));
        end
      end
      if (pending.msg_b_valid[b]) begin
        checked_reads++;
        if (msg_rd_b_data[b] !== pending.msg_b_data[b]) begin
          fail($sformatf("message bank %0d port b read %h, expected %h", b, msg_rd_b_data[b], pending.msg_b_data[b]));
        end
      end
    end
  endtask

  // one clock: check what is due, then clear all requests
  task automatic tick();
    @(negedge clk);
    check_reads();
    pending = requested;
    requested = no_reads();
    msg_rd_a_en = '0;
    msg_rd_b_en = '0;
    msg_wr_en = '0;
    llr_rd_en = '0;
    llr_wr_en = '0;
    bist_start = 1'b0;
  endtask

  task automatic drain();
    tick();
    tick();
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // request helpers, called between ticks
  task automatic llr_write(input int bank, input int addr, input logic [63:0] data);
    llr_wr_en[bank] = 1'b1;
    llr_wr_addr = 6'(addr);
    llr_wr_data = data;
    llr_model[bank][addr] = data;
  endtask

  task automatic llr_read(input logic [7:0] banks, input int addr);
    llr_rd_en = banks;
    llr_rd_addr = 6'(addr);
    for (int b = 0; b < 8; b++) begin
      if (banks[b]) begin
        requested.llr_valid[b] = 1'b1;
        requested.llr_data[b] = llr_model[b][addr];
      end
    end
  endtask

  task automatic msg_write(input int bank, input int addr, input logic [31:0] data);
    msg_wr_en[bank] = 1'b1;
    msg_wr_addr[bank] = 8'(addr);
    msg_wr_data[bank] = data;
    msg_model[bank][addr] = data;
  endtask

  task automatic msg_read_a(input int bank, input int addr);
    msg_rd_a_en[bank] = 1'b1;
    msg_rd_a_addr[bank] = 8'(addr);
    requested.msg_a_valid[bank] = 1'b1;
    requested.msg_a_data[bank] = msg_model[bank][addr];
  endtask

  task automatic msg_read_b(input int bank, input int addr);
    msg_rd_b_en[bank] = 1'b1;
    msg_rd_b_addr[bank] = 8'(addr);
    requested.msg_b_valid[bank] = 1'b1;
    requested.msg_b_data[bank] = msg_model[bank][addr];
  endtask

  // fill every address of every bank
  task automatic fill();
    for (int addr = 0; addr < 64; addr++) begin
      for (int b = 0; b < 8; b++) begin
        llr_write(b, addr, random_word());
        tick();
      end
    end
    for (int addr = 0; addr < 256; addr++) begin
      for (int b = 0; b < 8; b++) begin
        msg_write(b, addr, $urandom());
      end
      tick();
    end
  endtask

  // read every address back, all banks at once, both message ports
  task automatic sweep();
    for (int addr = 0; addr < 64; addr++) begin
      llr_read(8'hff, addr);
      tick();
    end
    for (int addr = 0; addr < 256; addr++) begin
      for (int b = 0; b < 8; b++) begin
        msg_read_a(b, addr);
        msg_read_b(b, 255 - addr);
      end
      tick();
    end
    drain();
  endtask

  // decoder and loader traffic as the core issues it
  task automatic traffic(input int cycles);
    int frame;
    int write_bank;
    int read_addr;
    int write_addr;
    int choice;
    for (int n = 0; n < cycles; n++) begin
      frame = $urandom_range(1);
      write_bank = 4 * (1 - frame) + $urandom_range(3);
      if ($urandom_range(1) == 1) begin
        llr_write(write_bank, $urandom_range(63), random_word());
      end
      if ($urandom_range(1) == 1) begin
        llr_read(8'(4'($urandom()) << (4 * frame)), $urandom_range(63));
      end
      for (int b = 0; b < 8; b++) begin
        read_addr = $urandom_range(255);
        write_addr = (read_addr + 1 + $urandom_range(253)) % 256;
        choice = $urandom_range(4);
        if (choice == 1) begin
          msg_read_a(b, read_addr);
        end else if (choice == 2) begin
          msg_write(b, write_addr, $urandom());
        end else if (choice == 3) begin
          msg_read_a(b, read_addr);
          msg_write(b, write_addr, $urandom());
        end else if (choice == 4) begin
          msg_read_a(b, read_addr);
          msg_read_b(b, write_addr);
        end
      end
      tick();
    end
    drain();
  endtask

  // march run: protocol checks and cycle count
  int bist_cycles;

  task automatic run_bist(input logic [15:0] expect_fail);
    bist_start = 1'b1;
    tick();
    if (!bist_busy) begin
      fail("bist_busy low after bist_start");
    end
    if (bist_done) begin
      fail("bist_done high after bist_start");
    end
    bist_cycles = 0;
    while (bist_busy && bist_cycles < BIST_TIMEOUT) begin
      if (bist_cycles == 100) begin
        bist_start = 1'b1;
      end
      if (bist_done) begin
        fail("bist_done high while bist_busy");
      end
      if (bist_cycles == 5 && bist_fail != 16'h0000) begin
        fail($sformatf("fail flags %h not cleared at start", bist_fail));
      end
      tick();
      bist_cycles++;
    end
    if (bist_busy) begin
      fail("BIST did not finish");
    end
    if (!bist_done) begin
      fail("bist_done low at the end of BIST");
    end
    if (bist_fail !== expect_fail) begin
      fail($sformatf("bist_fail %h, expected %h", bist_fail, expect_fail));
    end
    $display("FIGURE bist_cycles %0d", bist_cycles);
    for (int n = 0; n < 20; n++) begin
      tick();
      if (!bist_done || bist_busy) begin
        fail("bist_done did not hold after the end");
      end
    end
  endtask

  // the last march element leaves the checkerboard in every word
  task automatic expect_background();
    for (int b = 0; b < 8; b++) begin
      for (int addr = 0; addr < 64; addr++) begin
        llr_model[b][addr] = 64'h5555_5555_5555_5555;
      end
      for (int addr = 0; addr < 256; addr++) begin
        msg_model[b][addr] = 32'h5555_5555;
      end
    end
  endtask

  // deliberate protocol faults that the design's assertions must report
  task automatic violate(input string kind);
    $display("violating %s on purpose", kind);
    if (kind == "port_b") begin
      msg_read_b(3, 10);
      msg_write(3, 11, 32'h1234_5678);
      tick();
    end else if (kind == "llr") begin
      llr_read(8'h04, 5);
      llr_write(2, 6, 64'h1);
      tick();
    end else if (kind == "busy") begin
      bist_start = 1'b1;
      tick();
      tick();
      msg_read_a(0, 0);
      tick();
    end else if (kind == "enable") begin
      // busy comes first, as from the controller, since the bank's BIST registers open on it
      lone_bist_busy = 1'b1;
      tick();
      lone_rd_a_en = 1'b1;
      lone_march_enable = 1'b1;
      tick();
      lone_rd_a_en = 1'b0;
      tick();
    end
    drain();
  endtask

  string violation;
  string reset_kind;

  initial begin
    // rst_n falls after time zero, since flops behind a closed clock gate are reset only by the edge
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    // +reset=pulse: the reset rises again before the first clock edge, so the asynchronous reset alone
    // must clear every register, those behind clock gates included
    if ($value$plusargs("reset=%s", reset_kind)) begin
      if (reset_kind != "pulse") begin
        $fatal(1, "unknown reset kind %s", reset_kind);
      end
      #1 rst_n = 1'b1;
    end
    lone_rd_a_en = 1'b0;
    lone_march_enable = 1'b0;
    lone_bist_busy = 1'b0;
    requested = no_reads();
    pending = no_reads();
    msg_rd_a_en = '0;
    msg_rd_a_addr = '0;
    msg_rd_b_en = '0;
    msg_rd_b_addr = '0;
    msg_wr_en = '0;
    msg_wr_addr = '0;
    msg_wr_data = '0;
    llr_rd_en = '0;
    llr_rd_addr = '0;
    llr_wr_en = '0;
    llr_wr_addr = '0;
    llr_wr_data = '0;
    bist_start = 1'b0;

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    if ($value$plusargs("violate=%s", violation)) begin
      violate(violation);
      $display("ERROR no assertion fired for %s", violation);
      $fatal(1, "violation %s passed unnoticed", violation);
    end

    if (bist_busy || bist_done || bist_fail != 16'h0000) begin
      fail("BIST outputs not clear after reset");
    end

    fill();
    sweep();
    traffic(TRAFFIC_CYCLES);

    run_bist(16'h0000);
    expect_background();
    sweep();
    traffic(TRAFFIC_CYCLES);

    run_bist(16'h0000);
    expect_background();
    sweep();

    $display("checked %0d reads", checked_reads);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS memories");
    $finish;
  end

endmodule
