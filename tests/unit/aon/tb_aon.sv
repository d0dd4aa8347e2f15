`ifdef REAL_CORE
`define CORE_DECODING (dut.u_core.u_scheduler.state != 2'd0)
`else
`define CORE_DECODING dut.u_core.decoding
`endif

module tb_aon;

  localparam int HALF_PERIOD = 3759;
  localparam int FRAME_BEATS = 256;
`ifdef REAL_CORE
  localparam int DECODE_ALLOWANCE = 400;
`else
  localparam int DECODE_ALLOWANCE = 200;
`endif

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h0C;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h10;
  localparam logic [7:0] ADDR_PD_WAIT = 8'h14;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;
  localparam logic [7:0] ADDR_UNCORRECTED = 8'h1C;
  localparam logic [7:0] ADDR_ABORTED = 8'h20;
  localparam logic [7:0] ADDR_DISCARDED = 8'h24;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h28;

  localparam int S_OFF = 0;
  localparam int S_RESET = 1;
  localparam int S_ON = 3;
  localparam int S_STOP_IN = 4;
  localparam int S_DRAIN = 5;
  localparam int S_DOWN = 6;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_UNTIL_ROW = 3;

  // ports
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
  logic        dec_ready = 1'b0;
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

  // clocks, rising edges aligned
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // bookkeeping
  int  errors = 0;
  int  checks = 0;
  int  cycle = 0;
  time last_clk_edge = 0;
  time last_axi_edge = 0;
  bit  started = 1'b0;

  always @(posedge clk) begin
    last_clk_edge = $time;
    cycle = cycle + 1;
  end

  always @(posedge axi_aclk) begin
    last_axi_edge = $time;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string name, input longint got, input longint want);
    checks = checks + 1;
    if (got != want) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", name, got, got, want, want));
    end
  endfunction

  function automatic void expect_true(input string name, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      fail(name);
    end
  endfunction

  // clean codewords converge in the real decoder, after one iteration with early stop
  function automatic logic [7:0] status_for(input logic [7:0] control);
    logic [3:0] iterations;
    iterations = ((control[3:0] == 4'd0) || (control[3:0] > 4'd8)) ? 4'd8 : control[3:0];
`ifdef REAL_CORE
    return {3'b000, 1'b1, control[4] ? 4'd1 : iterations};
`else
    return {3'b000, control[4], iterations};
`endif
  endfunction

  function automatic int uncorrected_for(input int count, input logic [7:0] control);
`ifdef REAL_CORE
    return 0;
`else
    return control[4] ? 0 : count;
`endif
  endfunction

  // handshakes change only on clk edges
  always @(llr_ready or dec_valid) begin
    if (started && rst_n && ($time != last_clk_edge)) begin
      fail("llr_ready or dec_valid changed between clk edges");
    end
  end

  // decoder configuration changes only on axi_aclk edges
  always @(dut.cfg_max_iter or dut.cfg_early_stop or dut.pd_req or dut.pd_wait or dut.bist_req) begin
    if (started && ($time != last_axi_edge)) begin
      fail("decoder configuration changed between axi_aclk edges");
    end
  end

  // an offered output beat is held until taken
  bit          offer_held = 1'b0;
  logic [63:0] offer_data;
  logic        offer_last;
  logic [15:0] offer_status;
  bit          core_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (offer_held && rst_n && !core_reset_seen) begin
      checks = checks + 1;
      if (!dec_valid || (dec_data != offer_data) || (dec_last != offer_last) || (dec_status != offer_status)) begin
        fail("offered output beat withdrawn or changed");
      end
    end
    core_reset_seen = 1'b0;
    offer_held = dec_valid && !dec_ready;
    offer_data = dec_data;
    offer_last = dec_last;
    offer_status = dec_status;
  end

  // receiver
  int          ready_mode = READY_ALWAYS;
  int          rx_row = 0;
  int          rx_id = -1;
  int          rx_sequence = 0;
  int          rx_aborted = 0;
  int          rx_partial_rows = 0;
  int          rx_beats = 0;
  int          rx_last_beat_cycle = 0;
  int          rx_widest_gap = 0;
  int          rx_complete[$];
  logic [15:0] rx_status[$];
  int          rx_events[$];
  int          rx_closing_rows[$];
  int          ready_row_limit = 64;
  int          rx_last_id = -1;

  always @(negedge rst_n) begin
    rx_row = 0;
    rx_sequence = 0;
  end

  task automatic receive_beat(input logic [63:0] data, input logic last, input logic [15:0] status);
    checks = checks + 1;
    rx_beats = rx_beats + 1;
    if (last && status[5]) begin
      if ((data != 64'd0) || (status[4:0] != 5'd0) || (status[7:6] != 2'd0)) begin
        fail($sformatf("closing beat carries data %h status %h", data, status));
      end
      if (status[15:8] != 8'(rx_sequence)) begin
        fail($sformatf("closing beat sequence %0d, expected %0d", status[15:8], rx_sequence));
      end
      rx_partial_rows = rx_row;
      rx_last_id = (rx_row != 0) ? rx_id : rx_last_id + 1;
      rx_aborted = rx_aborted + 1;
      rx_events.push_back(-1);
      rx_closing_rows.push_back(rx_row);
      rx_sequence = rx_sequence + 1;
      rx_row = 0;
      return;
    end
    if (rx_row != 0 && (cycle - rx_last_beat_cycle) > rx_widest_gap) begin
      rx_widest_gap = cycle - rx_last_beat_cycle;
    end
    rx_last_beat_cycle = cycle;
`ifdef REAL_CORE
    // frames alternate between the all-zeros and the all-ones codeword
    if (rx_row == 0) begin
      rx_id = rx_last_id + 1;
      if (rx_id[0] != data[0]) begin
        rx_id = rx_id + 1;
      end
    end
    if (data != {64{rx_id[0]}}) begin
      fail($sformatf("row %0d of frame %0d is %h", rx_row, rx_id, data));
    end
`else
    if (data[31:0] != 32'(rx_row)) begin
      fail($sformatf("output row %0d arrived as beat %0d (data %h)", data[31:0], rx_row, data));
    end
    if (rx_row == 0) begin
      rx_id = int'(data[63:32]);
    end else if (data[63:32] != 32'(rx_id)) begin
      fail($sformatf("frame %0d continues with a row of frame %0d", rx_id, data[63:32]));
    end
`endif
    if (last != (rx_row == 63)) begin
      fail($sformatf("dec_last %0b on row %0d", last, rx_row));
    end
    if (!last && (status != 16'd0)) begin
      fail("status word on a beat without dec_last");
    end
    rx_row = rx_row + 1;
    if (last) begin
      if (status[15:8] != 8'(rx_sequence)) begin
        fail($sformatf("frame %0d sequence %0d, expected %0d", rx_id, status[15:8], rx_sequence));
      end
      if ((rx_complete.size() != 0) && (rx_id <= rx_complete[rx_complete.size() - 1])) begin
        fail($sformatf("frame %0d after frame %0d", rx_id, rx_complete[rx_complete.size() - 1]));
      end
      rx_complete.push_back(rx_id);
      rx_last_id = rx_id;
      rx_status.push_back(status);
      rx_events.push_back(rx_id);
      rx_sequence = rx_sequence + 1;
      rx_row = 0;
    end
  endtask

  always @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      receive_beat(dec_data, dec_last, dec_status);
    end
    case (ready_mode)
      READY_ALWAYS: dec_ready <= 1'b1;
      READY_RANDOM: dec_ready <= ($urandom_range(99) < 70);
      READY_UNTIL_ROW: dec_ready <= (rx_row < ready_row_limit);
      default: dec_ready <= 1'b0;
    endcase
  end

  // framer
  int  tx_frame = 0;
  int  tx_beat = 0;
  int  tx_budget = 0;
  int  tx_gap = 0;
  int  tx_accepted = 0;
  int  tx_after_reset = 0;
  int  tx_length = FRAME_BEATS;
  bit  tx_counting = 1'b0;

  always @(posedge clk) begin
    bit moved;
    moved = llr_valid && llr_ready;
    if (moved) begin
      tx_accepted = tx_accepted + 1;
      tx_budget = tx_budget - 1;
      if (tx_counting) begin
        tx_after_reset = tx_after_reset + 1;
        if (llr_last) begin
          tx_counting = 1'b0;
        end
      end
      if (tx_beat == tx_length - 1) begin
        tx_beat = 0;
        tx_frame = tx_frame + 1;
      end else begin
        tx_beat = tx_beat + 1;
      end
    end
    if (!llr_valid || moved) begin
      if ((tx_budget > 0) && ($urandom_range(99) >= tx_gap)) begin
        llr_valid <= 1'b1;
`ifdef REAL_CORE
        llr_data <= {16{tx_frame[0] ? 4'hB : 4'h5}};
`else
        llr_data <= {32'(tx_frame), 32'(tx_beat)};
`endif
        llr_last <= tx_beat == tx_length - 1;
      end else begin
        llr_valid <= 1'b0;
        llr_last <= 1'b0;
      end
    end
  end

  task automatic send_frames(input int count);
    tx_budget = tx_budget + count * FRAME_BEATS;
  endtask

  // decoder outputs are unknown while the rail is bad; the real partition reads its own output registers, so it is left alone
`ifdef REAL_CORE
  bit garbage_enable = 1'b0;
`else
  bit garbage_enable = 1'b1;
`endif

  always @(negedge rail_good) begin
    if (garbage_enable) begin
`ifndef REAL_CORE
      dut.u_core.checking = 1'b0;
`endif
      force dut.u_core.llr_ready = 1'b1;
      force dut.u_core.dec_data = '1;
      force dut.u_core.dec_valid = 1'b1;
      force dut.u_core.dec_last = 1'b1;
      force dut.u_core.dec_status = '1;
      force dut.u_core.sts_idle = 1'b0;
      force dut.u_core.sts_frame_done = 1'b1;
      force dut.u_core.sts_converged = 1'b1;
      force dut.u_core.sts_discard = 1'b1;
      force dut.u_core.bist_busy = 1'b1;
      force dut.u_core.bist_done = 1'b1;
      force dut.u_core.bist_fail = '1;
      force dut.u_core.scan_out = '1;
      wait (rail_good && !dut.u_core.rst_n);
      release dut.u_core.llr_ready;
      release dut.u_core.dec_data;
      release dut.u_core.dec_valid;
      release dut.u_core.dec_last;
      release dut.u_core.dec_status;
      release dut.u_core.sts_idle;
      release dut.u_core.sts_frame_done;
      release dut.u_core.sts_converged;
      release dut.u_core.sts_discard;
      release dut.u_core.bist_busy;
      release dut.u_core.bist_done;
      release dut.u_core.bist_fail;
      release dut.u_core.scan_out;
`ifndef REAL_CORE
      dut.u_core.checking = 1'b1;
`endif
    end
  end

  // axi master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF, input int order = 0);
    int guard;
    @(posedge axi_aclk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= (order != 2);
    s_axi_wvalid <= (order != 1);
    if (order != 0) begin
      repeat (3) begin
        @(posedge axi_aclk);
        if (s_axi_awready || s_axi_wready) begin
          fail("write channel accepted alone");
        end
      end
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
    end
    guard = 0;
    do begin
      @(posedge axi_aclk);
      guard = guard + 1;
    end while (!(s_axi_awready && s_axi_wready) && (guard < 50));
    if (guard >= 50) begin
      fail("write not accepted");
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    guard = 0;
    do begin
      @(posedge axi_aclk);
      guard = guard + 1;
    end while (!s_axi_bvalid && (guard < 50));
    expect_true("write response", s_axi_bvalid && (s_axi_bresp == 2'b00));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int guard;
    @(posedge axi_aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    guard = 0;
    do begin
      @(posedge axi_aclk);
      guard = guard + 1;
    end while (!s_axi_arready && (guard < 50));
    s_axi_arvalid <= 1'b0;
    guard = 0;
    do begin
      @(posedge axi_aclk);
      guard = guard + 1;
    end while (!s_axi_rvalid && (guard < 50));
    expect_true("read response", s_axi_rvalid && (s_axi_rresp == 2'b00));
    data = s_axi_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    axi_read(address, value);
    expect_equal(name, value, want);
  endtask

  // sequencer helpers
  task automatic wait_state(input int code, input int limit, input string name);
    int waited;
    waited = 0;
    while ((int'(dut.u_power_seq.state) != code) && (waited < limit)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    expect_true($sformatf("%s: state %0d reached within %0d cycles", name, code, limit), int'(dut.u_power_seq.state) == code);
  endtask

  task automatic wait_frames(input int count, input int limit);
    int waited;
    waited = 0;
    while ((rx_complete.size() < count) && (waited < limit)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    expect_equal("decoded frames", rx_complete.size(), count);
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (((tx_budget != 0) || llr_valid) && (waited < limit)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    expect_true("framer sent its beats", tx_budget == 0);
  endtask

  task automatic wait_frame_id(input int id, input int limit);
    int waited;
    waited = 0;
    while (((rx_complete.size() == 0) || (rx_complete[rx_complete.size() - 1] < id)) && (waited < limit)) begin
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  task automatic expect_frames(input int first, input int count);
    expect_equal("number of decoded frames", rx_complete.size(), count);
    foreach (rx_complete[index]) begin
      expect_equal($sformatf("decoded frame %0d", index), rx_complete[index], first + index);
    end
  endtask

  task automatic dip_rail(input int phase, input int cycles);
    @(posedge clk);
    #(phase);
    rail_good = 1'b0;
    repeat (cycles) @(posedge clk);
    #(phase);
    rail_good = 1'b1;
  endtask

  int discard_base = 0;

  task automatic expect_discarded(input int want, input string name);
    logic [31:0] value;
    axi_read(ADDR_DISCARDED, value);
    expect_equal(name, value, discard_base + want);
  endtask

  task automatic clear_scoreboard();
    rx_complete.delete();
    rx_status.delete();
    rx_events.delete();
    rx_closing_rows.delete();
    rx_aborted = 0;
    rx_partial_rows = 0;
    rx_widest_gap = 0;
  endtask

  task automatic expect_events(input int want[$], input string name);
    checks = checks + 1;
    if (rx_events != want) begin
      fail($sformatf("%s: received %p, expected %p (-1 is a closing beat)", name, rx_events, want));
    end
  endtask

  task automatic expect_closing_rows(input int want[$], input string name);
    checks = checks + 1;
    if (rx_closing_rows != want) begin
      fail($sformatf("%s: %p, expected %p", name, rx_closing_rows, want));
    end
  endtask

`ifndef REAL_CORE
  task automatic run_bist(input logic [15:0] pattern);
    logic [31:0] value;
    int guard;
    dut.u_core.fail_pattern = pattern;
    axi_write(ADDR_BIST, 32'h1);
    guard = 0;
    do begin
      axi_read(ADDR_STATUS, value);
      guard = guard + 1;
    end while (!value[9] && (guard < 100));
    expect_true("BIST done", value[9] && !value[8]);
    expect_equal("STATUS.bist_pass", value[10], pattern == 16'd0);
    expect_register(ADDR_BIST_FAIL, 32'(pattern), "BIST_FAIL after the run");
  endtask
`endif

  // the rail falls and, up to the next clk edge, the clamp outputs are caught as garbage
  task automatic clamp_window(input int phase, input bit late);
    @(posedge clk);
    #(phase);
    rail_good = 1'b0;
    force dut.clamp_dec_data = '1;
    force dut.clamp_dec_valid = 1'b1;
    force dut.clamp_dec_last = 1'b1;
    force dut.clamp_dec_status = 16'h00FF;
    force dut.clamp_sts_idle = 1'b1;
    force dut.clamp_sts_discard = 1'b1;
    force dut.clamp_bist_busy = 1'b0;
    force dut.clamp_bist_done = 1'b1;
    force dut.clamp_bist_fail = '1;
    // the synchronizer resolves the edge late
    if (late) begin
      force dut.u_power_seq.u_loss_sync.meta = 1'b0;
    end
    @(posedge clk);
    #200;
    release dut.clamp_dec_data;
    release dut.clamp_dec_valid;
    release dut.clamp_dec_last;
    release dut.clamp_dec_status;
    release dut.clamp_sts_idle;
    release dut.clamp_sts_discard;
    release dut.clamp_bist_busy;
    release dut.clamp_bist_done;
    release dut.clamp_bist_fail;
    release dut.u_power_seq.u_loss_sync.meta;
    repeat (30) @(posedge clk);
    rail_good = 1'b1;
  endtask

  task automatic power_up();
    tx_gap = 0;
    ready_mode = READY_ALWAYS;
    rail_good = 1'b1;
    @(posedge clk);
    #1000;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    // the framer is reset with the slice
    tx_budget = 0;
    @(posedge clk);
    llr_valid <= 1'b0;
    llr_last <= 1'b0;
    repeat (6) @(posedge clk);
    #1000;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    // the first frame after rst_n is dropped
    tx_frame = 1000;
    tx_beat = 0;
    tx_length = FRAME_BEATS;
    wait_state(S_ON, 60, "power-up");
    send_frames(1);
    wait_sent(1000);
    tx_frame = 0;
    repeat (4) @(posedge clk);
    expect_equal("beats dropped after rst_n", dut.discarded, FRAME_BEATS);
    discard_base = FRAME_BEATS;
    clear_scoreboard();
    rx_row = 0;
    rx_sequence = 0;
    rx_last_id = -1;
    started = 1'b1;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    power_up();
    expect_register(ADDR_ID, 32'h474C4402, "ID");
    expect_register(ADDR_CTRL, 32'h8, "CTRL after reset");
    expect_register(ADDR_PD_WAIT, 32'h1000, "PD_WAIT after reset");
    expect_register(ADDR_BIST, 32'h0, "BIST reads zero");
    expect_register(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    expect_register(8'h2C, 32'h0, "unmapped 0x2C");
    expect_register(8'hFC, 32'h0, "unmapped 0xFC");
    expect_register(ADDR_STATUS, 32'h0000_0000 | 32'd3 | (32'd1 << 3) | (32'd1 << 6), "STATUS when on");
    expect_register(ADDR_FRAMES, 32'h0, "FRAMES after reset");

    // strobes and channel order
    axi_write(ADDR_CTRL, 32'h0000_0013, 4'h1, 0);
    expect_register(ADDR_CTRL, 32'h13, "CTRL max_iter 3, early_stop");
    expect_equal("cfg_max_iter", dut.cfg_max_iter, 3);
    axi_write(ADDR_CTRL, 32'hFFFF_FF0C, 4'h1, 1);
    expect_register(ADDR_CTRL, 32'h0C, "CTRL low byte only, address first");
    expect_equal("cfg_max_iter for 12", dut.cfg_max_iter, 8);
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'h1, 2);
    expect_equal("cfg_max_iter for 0", dut.cfg_max_iter, 8);
    axi_write(ADDR_CTRL, 32'h0000_0005, 4'h1, 2);
    expect_register(ADDR_CTRL, 32'h05, "CTRL after data first");
    axi_write(ADDR_PD_WAIT, 32'h0000_1234, 4'h1);
    expect_register(ADDR_PD_WAIT, 32'h1034, "PD_WAIT low byte");
    axi_write(ADDR_PD_WAIT, 32'hFFFF_ABCD, 4'hF);
    expect_register(ADDR_PD_WAIT, 32'hABCD, "PD_WAIT both bytes");
    axi_write(ADDR_FRAMES, 32'h1234_5678);
    expect_register(ADDR_FRAMES, 32'h0, "FRAMES ignores writes");
    axi_write(8'h30, 32'hFFFF_FFFF);
    expect_register(8'h30, 32'h0, "unmapped write");

    // read and write of one register in one cycle
    @(posedge axi_aclk);
    s_axi_awaddr <= ADDR_CTRL;
    s_axi_wdata <= 32'h0000_0017;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= ADDR_CTRL;
    s_axi_arvalid <= 1'b1;
    @(posedge axi_aclk);
    @(posedge axi_aclk);
    expect_true("write and read accepted together", s_axi_awready && s_axi_arready);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    @(posedge axi_aclk);
    expect_true("read data valid", s_axi_rvalid && s_axi_bvalid);
    old_value = s_axi_rdata;
    expect_equal("read beside a write returns the old value", old_value, 32'h05);
    expect_register(ADDR_CTRL, 32'h17, "CTRL after the write");

    // power-down request through CTRL
    axi_write(ADDR_PD_WAIT, 32'h100);
    axi_write(ADDR_CTRL, 32'h0000_0100, 4'h2);
    expect_register(ADDR_CTRL, 32'h117, "CTRL with pd_req");
    wait_state(S_DOWN, 400, "power-down by register");
    repeat (4) @(posedge clk);
    expect_register(ADDR_STATUS, 32'd6 | (32'd1 << 4) | (32'd1 << 5) | (32'd1 << 6), "STATUS when down");
    axi_write(ADDR_CTRL, 32'h0000_0000, 4'h2);
    wait_state(S_ON, 40, "power-up by register");

    // ready outputs stay low in the AXI reset
    @(posedge axi_aclk);
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_arvalid <= 1'b1;
    #3000;
    axi_aresetn = 1'b0;
    repeat (6) begin
      @(posedge axi_aclk);
      expect_true("AXI ready outputs low in reset", !s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid);
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    axi_aresetn = 1'b1;
    expect_register(ADDR_CTRL, 32'h8, "CTRL after AXI reset");
    axi_read(ADDR_ID, value);
    expect_equal("ID after AXI reset", value, 32'h474C4402);
  endtask

  task automatic test_stream();
    logic [31:0] value;
    int first_cycle;
    power_up();
    axi_write(ADDR_CTRL, 32'h14);
    ready_mode = READY_RANDOM;
    tx_gap = 20;
    send_frames(6);
    wait_frames(6, 20000);
    expect_frames(0, 6);
    foreach (rx_status[index]) begin
      expect_equal($sformatf("status of frame %0d", index), rx_status[index], {8'(index), status_for(8'h14)});
    end
    expect_register(ADDR_FRAMES, 6, "FRAMES");
    expect_register(ADDR_UNCORRECTED, 0, "UNCORRECTED");
    expect_register(ADDR_ABORTED, 0, "ABORTED");
    expect_discarded(0, "DISCARDED");
    expect_register(ADDR_LAST_STATUS, {16'd0, 8'd5, status_for(8'h14)}, "LAST_STATUS");

    // full rate in both directions
    axi_write(ADDR_CTRL, 32'h01);
    ready_mode = READY_ALWAYS;
    tx_gap = 0;
    wait (!llr_valid);
    @(posedge clk);
    first_cycle = cycle;
    clear_scoreboard();
    send_frames(2);
    wait_frames(2, 5000);
    expect_equal("widest gap between rows of a frame", rx_widest_gap, 1);
    expect_register(ADDR_UNCORRECTED, uncorrected_for(2, 8'h01), "UNCORRECTED with early stop off");
    expect_register(ADDR_FRAMES, 8, "FRAMES");
    axi_read(ADDR_LAST_STATUS, value);
    expect_equal("LAST_STATUS", value, {16'd0, 8'd7, status_for(8'h01)});
    if (cycle - first_cycle > 2 * FRAME_BEATS + DECODE_ALLOWANCE) begin
      fail($sformatf("two frames took %0d cycles", cycle - first_cycle));
    end
  endtask

  task automatic test_power_cycle();
    power_up();
    send_frames(5);
    wait ((tx_frame == 1) && (tx_beat == 100));
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DOWN, 4000, "power-down at a frame boundary");
    expect_equal("frames taken before power-down", tx_frame, 2);
    expect_equal("beat position of the framer", tx_beat, 0);
    expect_frames(0, 2);
    expect_true("input stopped", !llr_ready);
    rail_good = 1'b0;
    repeat (40) @(posedge clk);
    rail_good = 1'b1;
    repeat (20) @(posedge clk);
    expect_equal("down while the request is pending", dut.u_power_seq.state, S_DOWN);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up after the request is withdrawn");
    wait_frames(5, 20000);
    expect_frames(0, 5);
    expect_discarded(0, "DISCARDED after a normal power cycle");
    expect_register(ADDR_ABORTED, 0, "ABORTED after a normal power cycle");
  endtask

  task automatic test_power_down_without_last();
    int start;
    power_up();
    axi_write(ADDR_PD_WAIT, 300);
    tx_budget = 100;
    wait_sent(1000);
    repeat (20) @(posedge clk);
    axi_write(ADDR_CTRL, 32'h108);
    start = cycle;
    wait_state(S_DOWN, 2 * 300 + 40, "power-down with no llr_last coming");
    $display("power-down took %0d cycles", cycle - start);
    repeat (4) @(posedge clk);
    expect_discarded(100, "DISCARDED after abandoning the partial frame");
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up");
    tx_budget = FRAME_BEATS - 100 + 2 * FRAME_BEATS;
    wait_frames(2, 20000);
    expect_frames(1, 2);
    expect_discarded(FRAME_BEATS, "DISCARDED after the rest of the frame");
    expect_register(ADDR_ABORTED, 0, "ABORTED");
  endtask

  task automatic test_power_down_output_stalled();
    int start;
    power_up();
    axi_write(ADDR_PD_WAIT, 200);
    ready_mode = READY_HOLD;
    send_frames(2);
    wait_sent(3000);
    wait (dec_valid);
    repeat (50) @(posedge clk);
    axi_write(ADDR_CTRL, 32'h108);
    start = cycle;
    wait_state(S_DOWN, 2 * 200 + 40, "power-down with the output stalled");
    $display("power-down took %0d cycles", cycle - start);
    repeat (10) @(posedge clk);
    ready_mode = READY_ALWAYS;
    repeat (40) @(posedge clk);
    expect_events('{-1, -1}, "one closing beat per frame owed");
    expect_closing_rows('{5, 0}, "rows before each closing beat");
    expect_register(ADDR_ABORTED, 2, "ABORTED");
    expect_register(ADDR_FRAMES, 2, "FRAMES counts the closing beats");
    expect_register(ADDR_LAST_STATUS, 32'h0120, "LAST_STATUS of the second closing beat");
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up");
    send_frames(1);
    wait_frames(1, 5000);
    expect_frames(2, 1);
    expect_equal("sequence after the closing beats", rx_status[0][15:8], 2);
  endtask

  task automatic test_closing_beat();
    power_up();
    send_frames(1);
    wait (rx_row == 20);
    dip_rail(2000, 30);
    wait_state(S_ON, 200, "recovery");
    repeat (20) @(posedge clk);
    expect_equal("aborted frames", rx_aborted, 1);
    expect_true("partial frame rows", (rx_partial_rows >= 20) && (rx_partial_rows < 64));
    send_frames(2);
    wait_frames(2, 20000);
    expect_frames(1, 2);
    expect_equal("sequence of the first frame after the cut", rx_status[0][15:8], 1);
    expect_equal("sequence of the second frame after the cut", rx_status[1][15:8], 2);
    expect_register(ADDR_ABORTED, 1, "ABORTED");
    expect_register(ADDR_FRAMES, 3, "FRAMES");
    expect_register(ADDR_UNCORRECTED, uncorrected_for(2, 8'h08), "UNCORRECTED");
    expect_discarded(0, "DISCARDED");
  endtask

  task automatic test_rail_phases();
    int phases[7] = '{100, 1000, 2500, 3700, 3800, 5000, 7400};
    int rows[3] = '{0, 17, 63};
    int beats[3] = '{0, 130, 255};
    logic [31:0] value;
    foreach (phases[p]) begin
      // during output
      foreach (rows[r]) begin
        power_up();
        ready_mode = READY_RANDOM;
        send_frames(2);
        wait ((rx_row == rows[r]) && (rx_complete.size() == 0) && dec_valid);
        dip_rail(phases[p], 20);
        wait_state(S_ON, 200, "recovery after a fall during output");
        send_frames(2);
        wait_frame_id(3, 20000);
        expect_true($sformatf("frames after recovery, phase %0d row %0d: %p", phases[p], rows[r], rx_complete), (rx_complete.size() >= 2) && (rx_complete[rx_complete.size() - 1] == 3));
        expect_true("at most two closing beats", rx_aborted <= 2);
        axi_read(ADDR_DISCARDED, value);
        expect_equal("DISCARDED counts whole frames", value % FRAME_BEATS, 0);
      end
      // during input
      foreach (beats[b]) begin
        power_up();
        ready_mode = READY_RANDOM;
        send_frames(3);
        wait ((tx_frame == 1) && (tx_beat == beats[b]));
        dip_rail(phases[p], 20);
        wait_state(S_ON, 200, "recovery after a fall during input");
        send_frames(2);
        wait_frame_id(4, 20000);
        expect_true($sformatf("frames after recovery, phase %0d beat %0d: %p", phases[p], beats[b], rx_complete), (rx_complete.size() >= 2) && (rx_complete[rx_complete.size() - 1] == 4));
        axi_read(ADDR_DISCARDED, value);
        expect_equal("DISCARDED counts whole frames", value % FRAME_BEATS, 0);
      end
    end
  endtask

  task automatic test_frame_open();
    power_up();
    send_frames(2);
    wait_frames(2, 5000);
    dip_rail(2000, 30);
    wait_state(S_ON, 200, "recovery between frames");
    send_frames(2);
    wait_frames(4, 5000);
    expect_frames(0, 4);
    expect_discarded(0, "DISCARDED after a cut between frames");

    // cut inside a frame by a dip shorter than a clock period
    send_frames(3);
    wait ((tx_frame == 4) && (tx_beat == 100));
    @(posedge clk);
    #1000;
    rail_good = 1'b0;
    #4000;
    rail_good = 1'b1;
    wait_state(S_OFF, 10, "short dip seen");
    wait_state(S_ON, 200, "recovery after the dip");
    wait_frames(6, 20000);
    expect_equal("frame after the cut one", rx_complete[4], 5);
    expect_equal("second frame after the cut one", rx_complete[5], 6);
    expect_discarded(FRAME_BEATS, "DISCARDED after a cut inside a frame");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int phases[4] = '{500, 2000, 3759, 7000};
    foreach (phases[p]) begin
      power_up();
      axi_write(ADDR_CTRL, 32'h13);
      axi_write(ADDR_PD_WAIT, 32'h777);
      send_frames(4);
      wait_frames(1, 5000);
      wait ((rx_row == 10) && (tx_beat > 20));
      @(posedge clk);
      #(phases[p]);
      rst_n = 1'b0;
      tx_after_reset = 0;
      tx_counting = 1'b1;
      repeat (4) begin
        @(posedge clk);
        expect_true("handshakes low in the core reset", !llr_ready && !dec_valid && !dut.u_core.rst_n);
      end
      #(phases[p]);
      rst_n = 1'b1;
      expect_register(ADDR_CTRL, 32'h13, "CTRL kept through the core reset");
      expect_register(ADDR_PD_WAIT, 32'h777, "PD_WAIT kept through the core reset");
      wait_state(S_ON, 60, "power-up after the core reset");
      clear_scoreboard();
      send_frames(2);
      wait_frames(2, 20000);
      expect_equal("first sequence after the core reset", rx_status[0][15:8], 0);
      axi_read(ADDR_DISCARDED, value);
      expect_equal("DISCARDED after the core reset", value, tx_after_reset);
      expect_register(ADDR_FRAMES, 2, "FRAMES restarts after the core reset");
      expect_equal("aborted frames", rx_aborted, 0);
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;
    int offsets[5] = '{0, 1, 2, 3, 4};
    power_up();
    axi_write(ADDR_CTRL, 32'h13);
    send_frames(1);
    wait (`CORE_DECODING);
    axi_write(ADDR_CTRL, 32'h05);
    wait_frames(1, 5000);
    expect_equal("frame decoded with the old configuration", rx_status[0][7:0], status_for(8'h13));
    send_frames(1);
    wait_frames(2, 5000);
    expect_equal("frame decoded with the new configuration", rx_status[1][7:0], status_for(8'h05));

    // reset in the middle of decoding
    send_frames(2);
    wait (`CORE_DECODING);
    @(posedge axi_aclk);
    #3300;
    axi_aresetn = 1'b0;
    repeat (4) @(posedge axi_aclk);
    #1200;
    axi_aresetn = 1'b1;
    wait_frames(4, 5000);
    expect_equal("frame decoding through the AXI reset", rx_status[2][7:0], status_for(8'h05));
    expect_equal("frame after the AXI reset", rx_status[3][7:0], status_for(8'h08));
    expect_equal("aborted frames", rx_aborted, 0);
    expect_discarded(0, "DISCARDED");
    expect_register(ADDR_FRAMES, 4, "FRAMES kept through the AXI reset");

    // reset in each cycle of a write, read in the first cycle after
    foreach (offsets[k]) begin
      @(posedge axi_aclk);
      s_axi_awaddr <= ADDR_CTRL;
      s_axi_wdata <= 32'h0F;
      s_axi_wstrb <= 4'hF;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      repeat (offsets[k]) @(posedge axi_aclk);
      #2000;
      axi_aresetn = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      repeat (4) @(posedge axi_aclk);
      #2000;
      axi_aresetn = 1'b1;
      axi_read(ADDR_CTRL, value);
      expect_equal($sformatf("CTRL after a reset %0d cycles into a write", offsets[k]), value, 32'h08);
    end
  endtask

  task automatic test_short_dip();
    bit reset_seen;
    bit isolation_seen;
    power_up();
    reset_seen = 1'b0;
    isolation_seen = 1'b0;
    fork
      begin
        @(negedge dut.u_core.rst_n);
        reset_seen = 1'b1;
      end
      begin
        @(posedge dut.isolate);
        isolation_seen = 1'b1;
      end
    join_none
    @(posedge clk);
    #1000;
    rail_good = 1'b0;
    #5000;
    rail_good = 1'b1;
    #100;
    expect_true("isolation raised by the dip", isolation_seen);
    expect_true("synchronized rail_good never saw the dip", dut.rail_good_seen);
    wait_state(S_OFF, 10, "dip seen");
    wait_state(S_ON, 100, "power-up after the dip");
    expect_true("decoder reset after the dip", reset_seen);
    disable fork;
    send_frames(1);
    wait_frames(1, 5000);
    expect_frames(0, 1);
  endtask

  task automatic test_withdraw();
    int isolation_cycle;
    int clock_cycle;
    int reset_cycle;
    power_up();
    send_frames(1);
    wait_frames(1, 5000);
    isolation_cycle = 0;
    clock_cycle = 0;
    reset_cycle = 0;
    fork
      begin
        @(posedge dut.u_power_seq.isolate_held);
        isolation_cycle = cycle;
      end
      begin
        @(negedge dut.decoder_clock_enable);
        clock_cycle = cycle;
      end
      begin
        @(posedge dut.decoder_in_reset);
        reset_cycle = cycle;
      end
    join_none
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DOWN, 200, "power-down");
    repeat (4) @(posedge clk);
    expect_equal("clock stops one cycle after isolation", clock_cycle - isolation_cycle, 1);
    expect_equal("reset one cycle after the clock stops", reset_cycle - clock_cycle, 1);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up after a withdrawn request");
    send_frames(1);
    wait_frames(2, 5000);
    expect_frames(0, 2);
  endtask

`ifndef REAL_CORE
  task automatic test_bist();
    logic [31:0] value;
    int guard;
    bit start_seen;
    power_up();
    run_bist(16'h8001);
    run_bist(16'h0000);

    // a power-down request waits for the BIST, and the result survives the power-down
    dut.u_core.fail_pattern = 16'h0030;
    axi_write(ADDR_BIST, 32'h1);
    axi_write(ADDR_CTRL, 32'h108);
    guard = 0;
    while (!dut.bist_busy && (guard < 20)) begin
      @(posedge clk);
      guard = guard + 1;
    end
    expect_true("BIST running", dut.bist_busy);
    axi_read(ADDR_STATUS, value);
    expect_equal("STATUS bist bits during the run", value[10:8], 3'b001);
    expect_register(ADDR_BIST_FAIL, 0, "BIST_FAIL cleared by the accepted start");
    while (dut.bist_busy) begin
      @(posedge clk);
      checks = checks + 1;
      if (int'(dut.u_power_seq.state) != S_ON) begin
        fail("sequencer left ON during the BIST");
      end
    end
    wait_state(S_DOWN, 200, "power-down after the BIST");
    repeat (4) @(posedge clk);
    axi_read(ADDR_STATUS, value);
    expect_equal("STATUS bist bits while down", value[10:8], 3'b010);
    expect_register(ADDR_BIST_FAIL, 32'h0030, "BIST_FAIL while down");

    // starts while off or busy are ignored: BIST_FAIL stays, and each request clears bist_done
    start_seen = 1'b0;
    fork
      begin
        @(posedge dut.bist_start);
        start_seen = 1'b1;
      end
    join_none
    axi_write(ADDR_BIST, 32'h1);
    repeat (10) @(posedge clk);
    expect_true("BIST start ignored while down", !start_seen);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up");
    expect_register(ADDR_BIST_FAIL, 32'h0030, "BIST_FAIL after the power cycle");
    send_frames(1);
    wait (`CORE_DECODING);
    axi_write(ADDR_BIST, 32'h1);
    repeat (10) @(posedge clk);
    expect_true("BIST start ignored while decoding", !start_seen);
    disable fork;
    wait_frames(1, 5000);
    axi_read(ADDR_STATUS, value);
    expect_equal("STATUS bist bits after ignored starts", value[10:8], 3'b000);
    expect_register(ADDR_BIST_FAIL, 32'h0030, "BIST_FAIL after ignored starts");
  endtask
`endif

  task automatic test_scan();
    int gated_edges;
    power_up();
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DOWN, 200, "decoder clock stopped");
    repeat (4) @(posedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rail_good = 1'b0;
    garbage_enable = 1'b0;
    #100;
    expect_true("isolation held off in scan_mode", !dut.isolate);
    rst_n = 1'b0;
    #100;
    expect_true("decoder reset follows rst_n", !dut.u_core.rst_n);
    rst_n = 1'b1;
    #100;
    expect_true("decoder reset released with rst_n", dut.u_core.rst_n);
    gated_edges = 0;
    fork
      forever begin
        @(posedge dut.decoder_clk);
        gated_edges = gated_edges + 1;
      end
    join_none
    scan_in = 10'h3A5;
    repeat (5) @(posedge clk);
    disable fork;
    expect_true($sformatf("clock gate transparent (%0d edges, enable %0b)", gated_edges, dut.decoder_clock_enable), (gated_edges >= 4) && !dut.decoder_clock_enable);
    expect_equal("chains 0 to 7 through the decoder", scan_out[7:0], 8'hA5);
    expect_equal("chains 8 and 9", scan_out[9:8], 0);
    scan_in = 10'h05A;
    @(posedge clk);
    #100;
    expect_equal("chains 0 to 7 shifted", scan_out[7:0], 8'h5A);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    rail_good = 1'b1;
    garbage_enable = 1'b1;
  endtask

  task automatic test_minimum_resets();
    logic [31:0] value;
    for (int offset = 0; offset < 6; offset++) begin
      for (int which = 0; which < 3; which++) begin
        power_up();
        axi_write(ADDR_CTRL, 32'h13);
        ready_mode = READY_RANDOM;
        send_frames(3);
        repeat (300 + 37 * offset) @(posedge clk);
        fork
          begin
            @(posedge axi_aclk);
            s_axi_awaddr <= ADDR_PD_WAIT;
            s_axi_wdata <= 32'h55;
            s_axi_wstrb <= 4'hF;
            s_axi_awvalid <= 1'b1;
            s_axi_wvalid <= 1'b1;
          end
        join
        repeat (offset) @(posedge clk);
        #700;
        tx_after_reset = 0;
        tx_counting = (which != 1);
        if (which != 1) begin
          rst_n = 1'b0;
        end
        if (which != 0) begin
          axi_aresetn = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (which == 0) begin
          repeat (4) @(posedge clk);
        end else begin
          repeat (4) @(posedge axi_aclk);
        end
        #700;
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        wait_state(S_ON, 100, "power-up after minimum-length resets");
        axi_read(ADDR_CTRL, value);
        expect_equal($sformatf("CTRL after reset kind %0d", which), value, (which == 0) ? 32'h13 : 32'h08);
        axi_read(ADDR_ID, value);
        expect_equal("ID after the resets", value, 32'h474C4402);
        clear_scoreboard();
        send_frames(2);
        wait_frames(2, 20000);
        if (which == 1) begin
          expect_equal("no discard after an AXI reset alone", dut.discarded, discard_base);
        end
      end
    end
  endtask

`ifndef REAL_CORE
  task automatic test_owed_rail();
    int phases[2] = '{1500, 6000};
    foreach (phases[p]) begin
      // one frame decoding and one loaded
      power_up();
      dut.u_core.decode_extra = 12'd1500;
      send_frames(2);
      wait_sent(2000);
      repeat (20) @(posedge clk);
      expect_true("first frame decoding", dut.u_core.decoding);
      dip_rail(phases[p], 30);
      wait_state(S_ON, 200, "recovery");
      repeat (30) @(posedge clk);
      expect_events('{-1, -1}, "closing beats for a decoding and a loaded frame");
      expect_closing_rows('{0, 0}, "rows before each closing beat");
      dut.u_core.decode_extra = 12'd0;
      send_frames(2);
      wait_frames(2, 5000);
      expect_events('{-1, -1, 2, 3}, "frames after the closing beats");
      expect_equal("sequence of the first frame after recovery", rx_status[0][15:8], 2);
      expect_register(ADDR_ABORTED, 2, "ABORTED");
      expect_register(ADDR_FRAMES, 4, "FRAMES");
      expect_discarded(0, "DISCARDED");

      // one frame cut during output and two loaded
      power_up();
      ready_mode = READY_HOLD;
      send_frames(3);
      wait_sent(3000);
      repeat (100) @(posedge clk);
      dip_rail(phases[p], 30);
      wait_state(S_ON, 200, "recovery");
      repeat (20) @(posedge clk);
      ready_mode = READY_ALWAYS;
      repeat (30) @(posedge clk);
      expect_events('{-1, -1, -1}, "closing beats for a cut and two loaded frames");
      expect_closing_rows('{5, 0, 0}, "rows before each closing beat");
      send_frames(1);
      wait_frames(1, 5000);
      expect_frames(3, 1);
      expect_equal("sequence after three closing beats", rx_status[0][15:8], 3);
      expect_register(ADDR_ABORTED, 3, "ABORTED");
    end
  endtask
`endif

`ifndef REAL_CORE
  task automatic test_owed_drain();
    power_up();
    axi_write(ADDR_PD_WAIT, 200);
    dut.u_core.decode_extra = 12'd1500;
    send_frames(2);
    wait_sent(2000);
    repeat (20) @(posedge clk);
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DRAIN, 100, "drain");
    wait_state(S_DOWN, 300, "wait bound in drain");
    repeat (20) @(posedge clk);
    expect_events('{-1, -1}, "closing beats after the wait bound");
    expect_register(ADDR_LAST_STATUS, 32'h0120, "LAST_STATUS");
    expect_true("output port empty while down", !dec_valid);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up");
    dut.u_core.decode_extra = 12'd0;
    send_frames(1);
    wait_frames(1, 5000);
    expect_events('{-1, -1, 2}, "frame after the closing beats");
    expect_equal("sequence after the closing beats", rx_status[0][15:8], 2);
    expect_register(ADDR_ABORTED, 2, "ABORTED");
    expect_discarded(0, "DISCARDED");
  endtask
`endif

  task automatic test_held_last();
    int phases[2] = '{1500, 6000};
    int limits[2] = '{63, 60};
    foreach (phases[p]) foreach (limits[l]) begin
      // the last row waits in the port flop, or in the buffer behind it
      power_up();
      axi_write(ADDR_CTRL, 32'h18);
      ready_row_limit = limits[l];
      ready_mode = READY_UNTIL_ROW;
      send_frames(2);
      wait_sent(2000);
      wait (dec_valid && !dec_ready);
      repeat (400) @(posedge clk);
      expect_true("row held at the port", dec_valid && (rx_row == limits[l]));
`ifndef REAL_CORE
      expect_equal("row number held", dec_data[31:0], limits[l]);
`endif
      dip_rail(phases[p], 30);
      wait_state(S_ON, 200, "recovery");
      repeat (20) @(posedge clk);
      expect_true("row still offered", dec_valid && (rx_row == limits[l]));
      ready_mode = READY_ALWAYS;
      repeat (30) @(posedge clk);
      expect_events('{0, -1}, "held frame, then the closing beat of the cut frame");
      expect_closing_rows('{limits[l] - 59}, "rows of the cut frame");
      send_frames(1);
      wait_frames(2, 5000);
      expect_events('{0, -1, 2}, "frame after the closing beat");
      expect_equal("sequence after the closing beat", rx_status[1][15:8], 2);
      expect_register(ADDR_FRAMES, 3, "FRAMES");
      expect_register(ADDR_ABORTED, 1, "ABORTED");
    end
  endtask

  task automatic test_withdraw_early();
    bit reset_seen;
    power_up();
    axi_write(ADDR_PD_WAIT, 32'h2000);
    reset_seen = 1'b0;
    fork
      begin
        @(posedge dut.decoder_in_reset);
        reset_seen = 1'b1;
      end
    join_none

    // withdrawn in STOP_IN while a frame is open
    tx_budget = 100;
    wait_sent(1000);
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_STOP_IN, 20, "stop input");
    repeat (50) @(posedge clk);
    expect_equal("waiting for llr_last", dut.u_power_seq.state, S_STOP_IN);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 20, "back to ON from STOP_IN");
    tx_budget = FRAME_BEATS - 100 + FRAME_BEATS;
    wait_frames(2, 5000);
    expect_events('{0, 1}, "frames through a withdrawn request in STOP_IN");

    // withdrawn in DRAIN while a frame waits at the output
    ready_mode = READY_HOLD;
    send_frames(1);
    wait_sent(1000);
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DRAIN, 400, "drain");
    repeat (50) @(posedge clk);
    expect_equal("waiting for the output", dut.u_power_seq.state, S_DRAIN);
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 20, "back to ON from DRAIN");
    ready_mode = READY_RANDOM;
    send_frames(1);
    wait_frames(4, 5000);
    expect_events('{0, 1, 2, 3}, "frames through a withdrawn request in DRAIN");
    expect_true("no decoder reset", !reset_seen);
    disable fork;
    expect_register(ADDR_ABORTED, 0, "ABORTED");
    expect_discarded(0, "DISCARDED");
  endtask

  task automatic test_pd_cut_frame();
    power_up();
    axi_write(ADDR_PD_WAIT, 200);
    ready_row_limit = 16;
    ready_mode = READY_UNTIL_ROW;
    send_frames(1);
    wait_sent(2000);
    wait (dec_valid && !dec_ready);
    repeat (50) @(posedge clk);
    expect_equal("rows taken before the stall", rx_row, 16);

    // the wait bound cuts the only frame owed
    axi_write(ADDR_CTRL, 32'h108);
    wait_state(S_DOWN, 2 * 200 + 40, "power-down with the output stalled");
    repeat (10) @(posedge clk);
    ready_mode = READY_ALWAYS;
    repeat (40) @(posedge clk);
    expect_events('{-1}, "one closing beat for the one frame owed");
    expect_closing_rows('{21}, "rows taken and held in the strip before the closing beat");
    expect_register(ADDR_ABORTED, 1, "ABORTED");
    expect_register(ADDR_FRAMES, 1, "FRAMES");
    expect_register(ADDR_LAST_STATUS, 32'h0020, "LAST_STATUS of the closing beat");

    // nothing more is queued while down, at a rail drop there or at the power-up
    repeat (300) @(posedge clk);
    rail_good = 1'b0;
    repeat (40) @(posedge clk);
    rail_good = 1'b1;
    repeat (20) @(posedge clk);
    expect_events('{-1}, "no second closing beat while down");
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up");
    send_frames(1);
    wait_frames(1, 5000);
    expect_events('{-1, 1}, "frame after the closing beat");
    expect_equal("sequence after the closing beat", rx_status[0][15:8], 1);
    expect_register(ADDR_ABORTED, 1, "ABORTED after the power-up");
    expect_register(ADDR_FRAMES, 2, "FRAMES after the power-up");
    expect_discarded(0, "DISCARDED");
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    #1000;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1000;
    rst_n = 1'b1;
  endtask

  task automatic test_pd_core_reset();
    logic [31:0] value;
    int clock_edges;
    bit reset_released;
    power_up();
    send_frames(1);
    wait_frames(1, 5000);
    clock_edges = 0;
    reset_released = 1'b0;

    // a request written just before a core reset outlives it
    axi_write(ADDR_CTRL, 32'h108);
    pulse_core_reset();
    fork
      forever begin
        @(posedge dut.decoder_clk);
        clock_edges = clock_edges + 1;
      end
      forever begin
        @(posedge dut.u_core.rst_n);
        reset_released = 1'b1;
      end
    join_none
    wait_state(S_DOWN, 20, "down after a core reset with the request pending");
    repeat (4) @(posedge clk);
    expect_true("rail_off_ok after the core reset", dut.rail_off_ok);
    expect_register(ADDR_STATUS, 32'd6 | (32'd1 << 4) | (32'd1 << 5) | (32'd1 << 6), "STATUS down after the core reset");

    // a core reset while down with the rail already off
    rail_good = 1'b0;
    repeat (20) @(posedge clk);
    pulse_core_reset();
    wait_state(S_DOWN, 20, "down after a core reset with the rail off");
    repeat (4) @(posedge clk);
    expect_register(ADDR_STATUS, 32'd6 | (32'd1 << 4) | (32'd1 << 5), "STATUS down with the rail off");
    rail_good = 1'b1;
    repeat (20) @(posedge clk);
    expect_equal("down while the request stands", dut.u_power_seq.state, S_DOWN);
    expect_true("rail_off_ok with the rail back", dut.rail_off_ok);
    expect_equal("decoder clock edges since the first core reset", clock_edges, 0);
    expect_true("decoder reset held since the first core reset", !reset_released);
    disable fork;

    // withdrawal powers up, and input is dropped through the next llr_last as after any rst_n
    axi_write(ADDR_CTRL, 32'h008);
    wait_state(S_ON, 60, "power-up after the request is withdrawn");
    send_frames(2);
    wait_frames(2, 10000);
    expect_events('{0, 2}, "frames around the core resets");
    expect_equal("sequence restarts after rst_n", rx_status[1][15:8], 0);
    expect_register(ADDR_DISCARDED, FRAME_BEATS, "DISCARDED after the core resets");
    expect_register(ADDR_ABORTED, 0, "ABORTED");
  endtask

`ifndef REAL_CORE
  task automatic test_clamp_window();
    int phases[3] = '{1500, 5000, 7300};
    logic [31:0] value;
    bit drain_to_down;
    bit off_seen;
    int previous_state;
    foreach (phases[p]) begin
      for (int late = 0; late < 2; late++) begin
        power_up();
        run_bist(16'h0204);

        // a partial frame keeps the decoder busy in DRAIN with no frame owed
        axi_write(ADDR_PD_WAIT, 100);
        tx_budget = 100;
        wait_sent(1000);
        axi_write(ADDR_CTRL, 32'h108);
        wait_state(S_DRAIN, 300, "drain");
        repeat (5) @(posedge clk);
        drain_to_down = 1'b0;
        off_seen = 1'b0;
        previous_state = S_DRAIN;
        fork
          forever begin
            @(dut.u_power_seq.state);
            if ((int'(dut.u_power_seq.state) == S_DOWN) && (previous_state == S_DRAIN)) begin
              drain_to_down = 1'b1;
            end
            if (int'(dut.u_power_seq.state) == S_OFF) begin
              off_seen = 1'b1;
            end
            previous_state = int'(dut.u_power_seq.state);
          end
        join_none
        clamp_window(phases[p], late[0]);
        wait_state(S_DOWN, 10, "down after the rail loss, the request standing");
        repeat (20) @(posedge clk);
        expect_true("the rail loss led through OFF", off_seen);
        expect_true($sformatf("no DOWN from a caught sts_idle, phase %0d late %0d", phases[p], late), !drain_to_down);
        disable fork;
        expect_equal("beats at the port", rx_beats, 0);
        expect_discarded(100, "DISCARDED counts only the abandoned beats");
        expect_register(ADDR_FRAMES, 0, "FRAMES");
        expect_register(ADDR_BIST_FAIL, 32'h0204, "BIST_FAIL after the window");
        axi_read(ADDR_STATUS, value);
        expect_equal("STATUS bist bits after the window", value[10:8], 3'b010);

        // the request still stands, so the decoder stays down until it is withdrawn
        expect_equal("down while the request stands", dut.u_power_seq.state, S_DOWN);
        expect_true("rail_off_ok while the request stands", dut.rail_off_ok);
        axi_write(ADDR_CTRL, 32'h008);
        wait_state(S_ON, 60, "power-up");
        expect_register(ADDR_BIST_FAIL, 32'h0204, "BIST_FAIL after the power cycle");
        run_bist(16'h0000);
      end
    end
  endtask
`endif

  // returns on the clk edge at which the beat moves
  task automatic wait_beat_taken(input int frame, input int beat);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (!(llr_valid && llr_ready && (tx_frame == frame) && (tx_beat == beat)) && (waited < 20000));
    expect_true($sformatf("beat %0d of frame %0d offered and taken", beat, frame), waited < 20000);
    @(posedge clk);
  endtask

  task automatic test_rail_ready_edges();
    int offsets[7] = '{500, 1500, 3000, 4500, 6000, 7000, 7418};
    int beats[5] = '{1, 2, 100, 200, 250};
    logic ready_at_fall;
    foreach (offsets[o]) foreach (beats[b]) begin
      power_up();
      send_frames(3);

      // the rail falls after beat k of frame 0 has moved, before the next edge
      wait_beat_taken(0, beats[b] - 1);
      #(offsets[o]);
      rail_good = 1'b0;
      ready_at_fall = llr_ready;
      expect_true("llr_ready high when the rail falls", ready_at_fall);
      for (int step = 1; step <= 2; step++) begin
        @(posedge clk);
        #100;
        expect_equal($sformatf("llr_ready at edge %0d after a fall %0d ps after beat %0d", step, offsets[o], beats[b]), llr_ready, ready_at_fall);
      end
      repeat (8) @(posedge clk);
      repeat (20) begin
        @(posedge clk);
        expect_true("llr_ready low while the decoder is reset", !llr_ready);
      end
      #(offsets[o]);
      rail_good = 1'b1;

      // frame 0 is dropped through its llr_last, frames 1 and 2 follow
      wait_state(S_ON, 200, "recovery");
      wait_frame_id(2, 20000);
      repeat (20) @(posedge clk);
      expect_events('{1, 2}, $sformatf("frames after a fall %0d ps after beat %0d", offsets[o], beats[b]));
      if (rx_status.size() != 0) begin
        expect_equal("sequence of the first frame after the cut", rx_status[0][15:8], 0);
      end
      expect_discarded(FRAME_BEATS, "DISCARDED counts the cut frame");
      expect_register(ADDR_ABORTED, 0, "ABORTED");
      expect_register(ADDR_FRAMES, 2, "FRAMES");
    end
  endtask

  task automatic test_rail_buffered_frame();
    int offsets[3] = '{700, 3759, 7418};
    foreach (offsets[o]) begin
      power_up();
      send_frames(3);

      // frame 0 ends on the edge before frame 1's first beat moves, then the rail falls
      wait_beat_taken(1, 0);
      #(offsets[o]);
      rail_good = 1'b0;
      repeat (30) @(posedge clk);
      #(offsets[o]);
      rail_good = 1'b1;
      wait_state(S_ON, 200, "recovery");
      wait_frame_id(2, 20000);
      repeat (20) @(posedge clk);

      // frame 0 is owed and closed, frame 1 was open at the port and is dropped
      expect_events('{-1, 2}, $sformatf("closing beat, then frame 2, fall %0d ps after frame 1 opened", offsets[o]));
      expect_closing_rows('{0}, "rows before the closing beat");
      if (rx_status.size() != 0) begin
        expect_equal("sequence of frame 2", rx_status[0][15:8], 1);
      end
      expect_discarded(FRAME_BEATS, "DISCARDED counts frame 1");
      expect_register(ADDR_ABORTED, 1, "ABORTED");
      expect_register(ADDR_FRAMES, 2, "FRAMES");
    end
  endtask

  task automatic test_pd_buffered_frame();
    int taken;
    for (int offered = 1; offered <= 4; offered++) begin
      power_up();
      axi_write(ADDR_PD_WAIT, 100);
      ready_mode = READY_HOLD;
      send_frames(3);
      wait_sent(6000);
      repeat (50) @(posedge clk);

      // frame 3 opens at the port while the decoder takes nothing
      taken = tx_accepted;
      tx_budget = offered;
      repeat (20) @(posedge clk);
      taken = tx_accepted - taken;
      $display("%0d of %0d beats of frame 3 taken at the port", taken, offered);
      expect_true("frame 3 open at the port", taken >= 1);

      // both wait bounds expire, and the decoder is reset with frame 3 open
`ifndef REAL_CORE
      // isolation withdraws a beat offered to the partition just before its reset, which the stand-in's hold check would flag
      dut.u_core.checking = 1'b0;
`endif
      axi_write(ADDR_CTRL, 32'h108);
      wait_state(S_DOWN, 2 * 100 + 60, "power-down with frame 3 open");
      repeat (10) @(posedge clk);
      ready_mode = READY_ALWAYS;
      repeat (100) @(posedge clk);
      expect_events('{-1, -1, -1}, "one closing beat for each frame owed");
      axi_write(ADDR_CTRL, 32'h008);
      wait_state(S_ON, 60, "power-up");
`ifndef REAL_CORE
      dut.u_core.checking = 1'b1;
`endif

      // the rest of frame 3 is dropped, frame 4 is decoded
      tx_budget = tx_budget + (FRAME_BEATS - offered) + FRAME_BEATS;
      wait_frame_id(4, 20000);
      repeat (20) @(posedge clk);
      expect_events('{-1, -1, -1, 4}, $sformatf("frame 3 dropped with %0d beats waiting in the strip", taken));
      if (rx_status.size() != 0) begin
        expect_equal("sequence of frame 4", rx_status[0][15:8], 3);
      end
      expect_discarded(FRAME_BEATS, "DISCARDED counts frame 3");
      expect_register(ADDR_ABORTED, 3, "ABORTED");
      expect_register(ADDR_FRAMES, 4, "FRAMES");
    end
  endtask

`ifdef REAL_CORE
  task automatic test_malformed_rail();
    int delays[3] = '{0, 32, 120};
    foreach (delays[d]) begin
      power_up();
      tx_length = 245;
      tx_budget = 245;

      // the loader is still reporting the short frame when the rail falls
      wait_beat_taken(0, 244);
      repeat (delays[d]) @(posedge clk);
      #2000;
      rail_good = 1'b0;
      repeat (30) @(posedge clk);
      #2000;
      rail_good = 1'b1;
      tx_length = FRAME_BEATS;
      wait_state(S_ON, 200, "recovery");
      repeat (400) @(posedge clk);
      expect_discarded(245, $sformatf("DISCARDED at rest, rail loss %0d cycles after the short frame", delays[d]));

      send_frames(1);
      wait_frames(1, 20000);
      expect_events('{1}, "frame after the short one");
      if (rx_status.size() != 0) begin
        expect_equal("sequence of the frame", rx_status[0][15:8], 0);
      end
      expect_discarded(245, "DISCARDED after the next frame");
      expect_register(ADDR_ABORTED, 0, "ABORTED");
      expect_register(ADDR_FRAMES, 1, "FRAMES");
    end
  endtask

  task automatic test_long_frame_rail();
    int cuts[9] = '{100, 250, 255, 256, 257, 258, 270, 300, 400};
    foreach (cuts[c]) begin
      power_up();
      tx_length = 500;
      tx_budget = 500;

      // cut after m beats, the rest follows the power-up
      wait_beat_taken(0, cuts[c] - 1);
      #2000;
      rail_good = 1'b0;
      repeat (30) @(posedge clk);
      #2000;
      rail_good = 1'b1;
      wait_state(S_ON, 200, "recovery");
      wait_sent(2000);
      tx_length = FRAME_BEATS;
      repeat (600) @(posedge clk);
      expect_discarded(500, $sformatf("DISCARDED at rest, 500-beat frame cut after %0d beats", cuts[c]));

      send_frames(1);
      wait_frames(1, 20000);
      expect_events('{1}, "frame after the long one");
      if (rx_status.size() != 0) begin
        expect_equal("sequence of the frame", rx_status[0][15:8], 0);
      end
      expect_discarded(500, "DISCARDED after the next frame");
      expect_register(ADDR_ABORTED, 0, "ABORTED");
      expect_register(ADDR_FRAMES, 1, "FRAMES");
    end
  endtask

  task automatic test_malformed_pd();
    int waits[3] = '{20, 40, 60};
    foreach (waits[w]) begin
      power_up();
      axi_write(ADDR_PD_WAIT, waits[w]);
      tx_length = 211;
      tx_budget = 211;

      // the request follows the short frame at once, so the drain bound expires while the loader reports
      wait_beat_taken(0, 210);
      axi_write(ADDR_CTRL, 32'h108);
      wait_state(S_DOWN, 2 * waits[w] + 300, "power-down after the short frame");
      tx_length = FRAME_BEATS;
      repeat (10) @(posedge clk);
      axi_write(ADDR_CTRL, 32'h008);
      wait_state(S_ON, 60, "power-up");
      repeat (400) @(posedge clk);
      expect_discarded(211, $sformatf("DISCARDED at rest, PD_WAIT %0d", waits[w]));

      send_frames(1);
      wait_frames(1, 20000);
      expect_events('{1}, "frame after the short one");
      if (rx_status.size() != 0) begin
        expect_equal("sequence of the frame", rx_status[0][15:8], 0);
      end
      expect_discarded(211, "DISCARDED after the next frame");
      expect_register(ADDR_ABORTED, 0, "ABORTED");
      expect_register(ADDR_FRAMES, 1, "FRAMES");
    end
  endtask

  // beats moved into the partition, seen from the strip
  int partition_beats = 0;

  always @(negedge clk) begin
    if (dut.u_port_in.taken === 1'b1) begin
      partition_beats = partition_beats + 1;
    end
  end

  // Edge 0 is the reference edge and edge n the nth rising clk edge after it. The counter holds a
  // value n edges after when edge n samples it, so it is read in the low phase before edge n and
  // was written at edge n - 1. The task starts in the low phase before edge 1.
  task automatic edges_until_discarded(input int want, input int limit, output int edges);
    edges = 1;
    while ((dut.u_counters.discarded != 32'(discard_base + want)) && (edges < limit)) begin
      @(negedge clk);
      edges = edges + 1;
    end
  endtask

  task automatic test_discard_latency();
    int lengths[4] = '{100, 245, 300, 600};
    int cut_lengths[2] = '{245, 500};
    int cut_beats[2] = '{245, 300};
    int cut_delays[2] = '{32, 0};
    int reported;
    int waited;
    int edges;
    int passed;

    // malformed frames alone, edge 0 takes the last beat into the loader
    foreach (lengths[l]) begin
      power_up();
      reported = (lengths[l] > FRAME_BEATS) ? FRAME_BEATS + 1 : lengths[l];
      tx_length = lengths[l];
      tx_budget = lengths[l];
      waited = 0;
      do begin
        @(negedge clk);
        waited = waited + 1;
      end while (!(dut.u_core.u_loader.take && dut.u_core.u_loader.head_last) && (waited < 2000));
      expect_true($sformatf("loader takes the last beat of the %0d-beat frame", lengths[l]), waited < 2000);
      @(posedge clk);
      @(negedge clk);
      edges_until_discarded(lengths[l], reported + 50, edges);
      $display("%0d-beat frame: DISCARDED complete %0d edges after the loader took its last beat", lengths[l], edges);
      expect_equal($sformatf("edges from the last beat of a %0d-beat frame to its last discard", lengths[l]), edges, reported + 7);
      wait_sent(100);
      tx_length = FRAME_BEATS;
      repeat (50) @(posedge clk);
      expect_discarded(lengths[l], $sformatf("DISCARDED at rest after a %0d-beat frame", lengths[l]));
    end

    // frames cut by a decoder reset, edge 0 asserts it
    foreach (cut_lengths[c]) begin
      power_up();
      partition_beats = 0;
      tx_length = cut_lengths[c];
      tx_budget = cut_lengths[c];
      wait_beat_taken(0, cut_beats[c] - 1);
      repeat (cut_delays[c]) @(posedge clk);
      #2000;
      rail_good = 1'b0;
      waited = 0;
      do begin
        @(negedge clk);
        waited = waited + 1;
      end while (!dut.u_power_seq.decoder_in_reset && (waited < 20));
      expect_true("decoder reset after the rail loss", waited < 20);
      passed = partition_beats;
      expect_true("loader still reporting at the decoder reset", dut.u_counters.discarded < 32'(discard_base + passed));
      edges_until_discarded(passed, 40, edges);
      $display("%0d-beat frame cut after %0d beats, %0d in the partition: DISCARDED holds them %0d edges after the decoder reset",
        cut_lengths[c], cut_beats[c], passed, edges);
      expect_true($sformatf("%0d beats of a %0d-beat frame in DISCARDED within 5 edges of the decoder reset (%s)",
        passed, cut_lengths[c], (dut.u_counters.discarded == 32'(discard_base + passed)) ? $sformatf("took %0d", edges) : "not held within 40 edges"),
        edges <= 5);
      expect_equal("beats moved into the partition during its reset", partition_beats, passed);

      repeat (30) @(posedge clk);
      #2000;
      rail_good = 1'b1;
      wait_state(S_ON, 200, "recovery");
      wait_sent(2000);
      tx_length = FRAME_BEATS;
      repeat (600) @(posedge clk);
      expect_discarded(cut_lengths[c], $sformatf("DISCARDED at rest, %0d-beat frame cut after %0d beats", cut_lengths[c], cut_beats[c]));
    end
  endtask
`endif

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    case (test_name)
      "registers": test_registers();
      "stream": test_stream();
      "power_cycle": test_power_cycle();
      "pd_no_last": test_power_down_without_last();
      "pd_output_stalled": test_power_down_output_stalled();
      "closing_beat": test_closing_beat();
      "rail_phases": test_rail_phases();
      "frame_open": test_frame_open();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "short_dip": test_short_dip();
      "withdraw": test_withdraw();
      "scan": test_scan();
      "minimum_resets": test_minimum_resets();
      "held_last": test_held_last();
      "withdraw_early": test_withdraw_early();
      "pd_cut_frame": test_pd_cut_frame();
      "pd_core_reset": test_pd_core_reset();
      "rail_ready_edges": test_rail_ready_edges();
      "rail_buffered_frame": test_rail_buffered_frame();
      "pd_buffered_frame": test_pd_buffered_frame();
`ifdef REAL_CORE
      "malformed_rail": test_malformed_rail();
      "long_frame_rail": test_long_frame_rail();
      "malformed_pd": test_malformed_pd();
      "discard_latency": test_discard_latency();
`endif
`ifndef REAL_CORE
      "bist": test_bist();
      "owed_rail": test_owed_rail();
      "owed_drain": test_owed_drain();
      "clamp_window": test_clamp_window();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge clk);
    if ((errors == 0) && (checks > 0)) begin
      $display("PASS %s: %0d checks", test_name, checks);
    end else begin
      $display("FAIL %s: %0d errors in %0d checks", test_name, errors, checks);
    end
    $finish;
  end

  // overall time limit
  initial begin
    #2_000_000_000;
    fail("time limit");
    $display("FAIL %s: time limit", test_name);
    $finish;
  end

endmodule
