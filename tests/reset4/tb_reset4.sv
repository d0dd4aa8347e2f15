`timescale 1ns / 1ps

module tb_reset4;

  localparam real PERIOD = 6.666;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CYCLES = 400;
  localparam int READ_CYCLE = 200;
  localparam logic [7:0] STATUS = 8'h08;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        rail_good = 1'b1;
  logic [63:0] llr_data = '0;
  logic        llr_valid = 1'b0;
  logic        llr_last = 1'b0;
  logic        llr_ready;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        dec_ready = 1'b1;
  logic [7:0]  s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [7:0]  s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  gldpc_slice dut (.*);

  // axi_aclk at half the rate, rising with every other clk edge
  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  int cycles = 0;
  int unknown = 0;
  int errors = 0;
  bit released = 1'b0;
  bit read_done = 1'b0;

  int first_unknown [string];
  int unknown_cycles [string];

  task automatic check(input string name, input logic [1:0] value, input int width = 1);
    if ($isunknown(value)) begin
      unknown++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycles;
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
      if (unknown <= 20) begin
        $display("ERROR %s is %s at clk cycle %0d after the reset release (%0t)", name,
                 width == 2 ? $sformatf("%b", value) : $sformatf("%b", value[0]), cycles, $realtime);
      end
    end
  endtask

  // sampled a quarter period before each rising edge, so the edge's own updates never race the check
  always @(negedge clk) begin
    #(PERIOD / 4.0);
    if (released) begin
      cycles++;
      check("llr_ready", llr_ready);
      check("dec_valid", dec_valid);
      check("dec_last", dec_last);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bresp", s_axi_bresp, 2);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rresp", s_axi_rresp, 2);
      check("s_axi_rvalid", s_axi_rvalid);
      for (int chain = 0; chain < 10; chain++) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  // one read of STATUS, with inputs driven half a clk period before the axi_aclk edge
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk iff !axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(negedge clk iff !axi_aclk);
    end while (s_axi_arready !== 1'b1 && cycles < CYCLES);
    @(negedge clk iff !axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (s_axi_rvalid !== 1'b1 && cycles < CYCLES) begin
      @(negedge clk iff !axi_aclk);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    read_done = s_axi_rvalid === 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // both resets from the start, each for its minimum length
    fork
      begin
        #(CORE_RESET_CYCLES * PERIOD);
        rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        #(AXI_RESET_CYCLES * 2 * PERIOD);
        axi_aresetn = 1'b1;
      end
    join

    wait (cycles >= READ_CYCLE);
    read_register(STATUS, data, response);
    if (!read_done) begin
      errors++;
      $display("ERROR the read of STATUS got no response");
    end else if ($isunknown(data) || response !== 2'b00) begin
      errors++;
      $display("ERROR STATUS reads %h, response %b", data, response);
    end else begin
      $display("STATUS reads %h, response %b", data, response);
    end

    wait (cycles >= CYCLES);
    foreach (first_unknown[name]) begin
      $display("ERROR %s unknown from clk cycle %0d, in %0d cycles", name, first_unknown[name], unknown_cycles[name]);
    end
    if (unknown + errors != 0) begin
      $fatal(1, "FAIL reset4: %0d unknown control outputs in %0d clk cycles, %0d read errors", unknown, cycles, errors);
    end
    $display("PASS reset4: control outputs known at %0d clk cycles after the reset release", cycles);
    $finish;
  end

endmodule
