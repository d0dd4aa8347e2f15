`timescale 1ns / 1ps

module gldpc_tb;

  localparam int FRAME_LIMIT = 48;
  localparam int ERROR_LIMIT = 20;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h0c;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h10;
  localparam logic [7:0] ADDR_PD_WAIT = 8'h14;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;
  localparam logic [7:0] ADDR_UNCORRECTED = 8'h1c;
  localparam logic [7:0] ADDR_ABORTED = 8'h20;
  localparam logic [7:0] ADDR_DISCARDED = 8'h24;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h474c4402;
  localparam logic [31:0] CTRL_RESET = 32'h00000008;
  localparam logic [31:0] PD_WAIT_RESET = 32'h00001000;

  localparam int STATE_ON = 3;
  localparam int STATE_STOP_IN = 4;
  localparam int STATE_DRAIN = 5;
  localparam int STATE_DOWN = 6;

  // ports
  logic        clk;
  logic        axi_aclk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        rail_good;
  logic [63:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        dec_ready;
  logic [7:0]  s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  gldpc_slice dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .rail_good(rail_good),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .dec_ready(dec_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  real drive_skew;
  longint cycle;
  longint watchdog_limit;
  int errors;
  bit port_checks;
  bit verbose;

  function automatic void fail(input string message);
      errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks, axi_aclk rising with every second clk edge
  initial begin
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_limit));
      finish_bench();
    end
    if (errors >= ERROR_LIMIT)
      finish_bench();
  end

  // vectors
  logic [63:0] llr_table [0:FRAME_LIMIT * 256 - 1];
  logic [63:0] out_table [0:FRAME_LIMIT * 64 - 1];
  logic [15:0] status_table [0:FRAME_LIMIT - 1];
  logic [7:0] cfg_table [0:FRAME_LIMIT - 1];
  int frames_loaded;
  string cases_directory;

  `include "tb/gldpc_tb_axi.svh"
  `include "tb/gldpc_tb_stream.svh"

  typedef struct {
    int first;
    int count;
  } vector_case_t;

  vector_case_t workload_case;
  vector_case_t streaming_case;
  vector_case_t stop_case;
  vector_case_t iterations_case;
  vector_case_t weak_case;

  task automatic load_case(input string name, output vector_case_t loaded);
    string prefix;

    prefix = {cases_directory, "/", name};
    loaded.first = frames_loaded;
    loaded.count = 0;
    $readmemh({prefix, "_cfg.hex"}, cfg_table, frames_loaded);
    while (frames_loaded + loaded.count < FRAME_LIMIT && cfg_table[frames_loaded + loaded.count] !== 8'hff)
      loaded.count++;
    if (loaded.count == 0) begin
      fail($sformatf("no frames in %s_cfg.hex", prefix));
      return;
    end
    $readmemh({prefix, "_llr.hex"}, llr_table, frames_loaded * 256);
    $readmemh({prefix, "_dec.hex"}, out_table, frames_loaded * 64);
    $readmemh({prefix, "_status.hex"}, status_table, frames_loaded);
    for (int frame = loaded.first; frame < loaded.first + loaded.count; frame++) begin
      if ($isunknown(llr_table[frame * 256 + 255]) || $isunknown(out_table[frame * 64 + 63]) ||
          status_table[frame] === 16'hffff)
        fail($sformatf("%s: frame %0d missing in a vector file", name, frame - loaded.first));
      frame_iterations[frame] = int'(status_table[frame][3:0]);
      frame_converged[frame] = status_table[frame][4];
    end
    frames_loaded += loaded.count;
  endtask

  task automatic load_vectors();
    foreach (cfg_table[index])
      cfg_table[index] = 8'hff;
    foreach (status_table[index])
      status_table[index] = 16'hffff;
    foreach (llr_table[index])
      llr_table[index] = 'x;
    foreach (out_table[index])
      out_table[index] = 'x;
    frames_loaded = 0;
    load_case("workload", workload_case);
    load_case("streaming", streaming_case);
    load_case("stop_frame", stop_case);
    load_case("iterations", iterations_case);
    load_case("weak", weak_case);
  endtask

  function automatic int cfg_max_iter(int frame);
    return int'(cfg_table[frame][3:0]);
  endfunction

  function automatic bit cfg_early_stop(int frame);
    return cfg_table[frame][4];
  endfunction

  // A reset asserted from time 0 has no falling edge, so flops keep their start
  // state until the first clock edge under reset. Outputs are judged from the
  // edge after that one.
  bit core_reset_seen;
  bit axi_reset_seen;

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_reset_seen <= 1'b1;

  always @(posedge axi_aclk)
    if (axi_aresetn === 1'b0)
      axi_reset_seen <= 1'b1;

  // port rules
  always @(posedge clk) begin
    if (core_reset_seen && rst_n === 1'b0 && (llr_ready !== 1'b0 || dec_valid !== 1'b0))
      fail($sformatf("llr_ready %b dec_valid %b in core reset", llr_ready, dec_valid));
    if (port_checks && $isunknown({llr_ready, dec_valid}))
      fail($sformatf("llr_ready %b dec_valid %b unknown", llr_ready, dec_valid));
    if (port_checks && dec_valid === 1'b1 && $isunknown({dec_data, dec_last, dec_status}))
      fail("unknown output beat");
  end

  always @(posedge axi_aclk) begin
    if (axi_reset_seen && axi_aresetn === 1'b0 &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("axi handshake active in axi reset (aw %b w %b ar %b b %b r %b)", s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (port_checks && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown axi handshake");
  end

  `include "tb/gldpc_tb_model.svh"
  `include "tb/gldpc_tb_runs.svh"

  initial begin
    cycle = 0;
    axi_cycle = 0;
    errors = 0;
    core_reset_seen = 1'b0;
    axi_reset_seen = 1'b0;
    port_checks = 1'b0;
    watchdog_limit = 100000;
    seed = 1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rail_good = 1'b1;
    llr_data = '0;
    llr_valid = 1'b0;
    llr_last = 1'b0;
    dec_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_frame = 0;
    drive_beat = 0;
    discard_state = DISCARD_OFF;
    frame_open = 1'b0;
    assemble_frame = 0;
    assemble_count = 0;
    assemble_clean = 1'b0;
    input_beats = 0;
    llr_last_cycle = 0;
    queued_cycle = -1;
    output_frames = 0;
    owed_total = 0;
    hold_pending = 1'b0;
    hold_epoch = 0;
    reset_epoch = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    sender_busy = 1'b0;
    sender_gap = 0;
    ready_random = 1'b0;
    ready_percent = 100;
    stall_after_beats = -1;
    axi_traffic = 1'b0;
    watch_armed = 1'b0;
    watch_cycle = -1;
    tables_built = 1'b0;
    clear_model();

    // inputs change a tenth of a period after the edge, so every simulator
    // samples them the same way at the edge
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_skew = period_ns / 10.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", cases_directory))
      cases_directory = "tests/cases";
    void'($urandom(seed));
    load_vectors();

    case (test_name)
      "workload": run_workload();
      "streaming": run_streaming();
      "early_stop": run_early_stop();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "power": run_power();
      "rail": run_rail();
      "midload": run_midload();
      "config": run_config();
      "bist": run_bist();
      "bist_faults": run_bist_faults();
      "bist_start": run_bist_start();
      "registers": run_registers();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
