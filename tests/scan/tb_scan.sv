`timescale 1ns / 1ps

module tb_scan;

  localparam real PERIOD = 40.0;
  localparam int PATTERN = 256;
`ifdef SCAN_SLICE
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 8;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

`ifdef SCAN_SLICE
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_bresp;
  logic [1:0]  s_axi_rresp;
  logic [63:0] dec_data;
  logic [15:0] dec_status;
  logic        llr_ready;
  logic        dec_valid;
  logic        dec_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic        s_axi_rvalid;

  // both clocks run at the shift rate and both resets follow the pulse
  gldpc_slice dut (
    .clk           (clk),
    .axi_aclk      (clk),
    .rst_n         (rst_n),
    .axi_aresetn   (rst_n),
    .rail_good     (1'b1),
    .llr_data      (64'd0),
    .llr_valid     (1'b0),
    .llr_last      (1'b0),
    .llr_ready     (llr_ready),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_ready     (1'b0),
    .s_axi_awaddr  (8'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic [63:0] dec_data;
  logic [15:0] dec_status;
  logic [15:0] bist_fail;
  logic        llr_ready;
  logic        dec_valid;
  logic        dec_last;
  logic        sts_idle;
  logic        sts_frame_done;
  logic        sts_converged;
  logic        sts_discard;
  logic        bist_busy;
  logic        bist_done;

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
    .dec_ready      (1'b0),
    .cfg_max_iter   (4'd8),
    .cfg_early_stop (1'b0),
    .sts_idle       (sts_idle),
    .sts_frame_done (sts_frame_done),
    .sts_converged  (sts_converged),
    .sts_discard    (sts_discard),
    .bist_start     (1'b0),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  int cycles;
  int errors = 0;
  bit [31:0] state;

  function automatic bit random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // the smallest delay at which the window of chain n matches, -1 when none does
  function automatic int pattern_delay(input int chain);
    bit match;
    for (int delay = 0; delay < cycles - PATTERN; delay++) begin
      match = 1'b1;
      for (int t = cycles - PATTERN; t < cycles && match; t++) begin
        if (seen[chain][t] !== (sent[chain][t - delay] ^ inverted[chain])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int longest;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9e3779b9 ^ seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "FAIL scan: no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "FAIL scan: no +inverted%0d given", chain);
      end
      inverted[chain] = value[0];
      if (length[chain] < 1) begin
        $fatal(1, "FAIL scan: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // reset pulse in scan mode, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;

    // drive at the falling edge and sample the chain ends before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = random_bit();
        scan_in[chain] = sent[chain][t];
        seen[chain][t] = scan_out[chain];
      end
      @(negedge clk);
    end

    // bit t leaves chain n after exactly length[n] shifts
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first;
      int delay;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        if ($isunknown(seen[chain][t])) begin
          unknown++;
        end else if (seen[chain][t] != (sent[chain][t - length[chain]] ^ inverted[chain])) begin
          wrong++;
        end else begin
          continue;
        end
        if (first < 0) begin
          first = t;
        end
      end
      if (wrong + unknown == 0) begin
        $display("chain %0d: length %0d, %0d bits out unchanged", chain, length[chain], cycles - length[chain]);
      end else begin
        delay = pattern_delay(chain);
        errors++;
        $display("ERROR chain %0d: %0d wrong and %0d unknown of %0d bits from cycle %0d, expected length %0d, %s",
                 chain, wrong, unknown, cycles - length[chain], first, length[chain],
                 delay < 0 ? "the pattern never appears" : $sformatf("the pattern appears after %0d cycles", delay));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL scan: %0d of %0d chains", errors, CHAINS);
    end
    $display("PASS scan: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
