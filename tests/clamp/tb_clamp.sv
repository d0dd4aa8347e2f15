module tb_clamp;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 3759;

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

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // partition outputs are unknown whenever isolation is not clearly off
  initial begin
    forever begin
      @(dut.isolate);
      if (dut.isolate !== 1'b0) begin
        force dut.core_llr_ready = 1'bx;
        force dut.core_dec_data = 'x;
        force dut.core_dec_valid = 1'bx;
        force dut.core_dec_last = 1'bx;
        force dut.core_dec_status = 'x;
        force dut.core_sts_idle = 1'bx;
        force dut.core_sts_discard = 1'bx;
        force dut.core_bist_busy = 1'bx;
        force dut.core_bist_done = 1'bx;
        force dut.core_bist_fail = 'x;
        force dut.core_scan_out = 'x;
      end else begin
        release dut.core_llr_ready;
        release dut.core_dec_data;
        release dut.core_dec_valid;
        release dut.core_dec_last;
        release dut.core_dec_status;
        release dut.core_sts_idle;
        release dut.core_sts_discard;
        release dut.core_bist_busy;
        release dut.core_bist_done;
        release dut.core_bist_fail;
        release dut.core_scan_out;
      end
    end
  end

  // always-on flops and block outputs
  function automatic bit outputs_unknown();
    return $isunknown({llr_ready, dec_data, dec_valid, dec_last, dec_status,
                       s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                       s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out});
  endfunction

  function automatic bit strip_unknown();
    return $isunknown({dut.u_power_seq.state, dut.u_power_seq.count, dut.u_power_seq.loss,
                       dut.u_power_seq.isolate_held, dut.u_power_seq.decoder_clock_enable,
                       dut.u_power_seq.decoder_in_reset, dut.u_power_seq.pd_req_seen,
                       dut.u_power_seq.loss_seen, dut.u_power_seq.rail_good_seen,
                       dut.u_power_seq.bist_req_seen, dut.u_power_seq.bist_start, dut.u_power_seq.bist_guard,
                       dut.u_port_in.entry_data, dut.u_port_in.entry_last, dut.u_port_in.entry_drop,
                       dut.u_port_in.count, dut.u_port_in.write_pointer, dut.u_port_in.read_pointer,
                       dut.u_port_in.taken, dut.u_port_in.dropped,
                       dut.u_port_in.frame_open, dut.u_port_in.dropping, dut.u_port_in.core_open,
                       dut.u_port_in.core_beats, dut.u_port_in.abandoned_beats,
                       dut.u_port_out.line_valid, dut.u_port_out.line_data, dut.u_port_out.line_last,
                       dut.u_port_out.line_status, dut.u_port_out.fifo_data, dut.u_port_out.fifo_last,
                       dut.u_port_out.fifo_status, dut.u_port_out.write_pointer,
                       dut.u_port_out.read_pointer, dut.u_port_out.fifo_count,
                       dut.u_port_out.core_dec_ready, dut.u_port_out.owed, dut.u_port_out.closing,
                       dut.u_port_out.sequence_number,
                       dut.u_counters.line, dut.u_counters.bist_done, dut.u_counters.bist_fail,
                       dut.u_counters.frame_sent, dut.u_counters.frame_status, dut.u_counters.discard_step,
                       dut.u_counters.unreported,
                       dut.u_counters.frames, dut.u_counters.uncorrected, dut.u_counters.aborted,
                       dut.u_counters.discarded, dut.u_counters.last_status,
                       dut.u_axi_regs.max_iter, dut.u_axi_regs.cfg_early_stop, dut.u_axi_regs.pd_req,
                       dut.u_axi_regs.pd_wait, dut.u_axi_regs.bist_req});
  endfunction

  int  errors = 0;
  int  checks = 0;
  int  isolated_checks = 0;
  bit  watching = 1'b0;

  always @(posedge clk or negedge clk) begin
    #1;
    if (watching) begin
      checks = checks + 1;
      if (dut.isolate === 1'b1) begin
        isolated_checks = isolated_checks + 1;
      end
      if (outputs_unknown()) begin
        errors = errors + 1;
        $error("block output unknown, isolation %b, state %0d", dut.isolate, dut.u_power_seq.state);
      end
      if (strip_unknown()) begin
        errors = errors + 1;
        $error("always-on flop unknown, isolation %b, state %0d", dut.isolate, dut.u_power_seq.state);
      end
    end
  end

  // framer: even frames carry the all-zeros codeword at LLR +5, odd frames the all-ones codeword at -5
  int beat = 0;
  int budget = 0;

  always @(posedge clk) begin
    if (llr_valid && llr_ready) begin
      beat = beat + 1;
      budget = budget - 1;
    end
    if (!llr_valid || llr_ready) begin
      llr_valid <= budget > 0;
      llr_data <= ((beat / 256) % 2 == 0) ? {16{4'h5}} : {16{4'hB}};
      llr_last <= (beat % 256) == 255;
    end
  end

  // receiver: decoded rows are all zeros or all ones, frames end in sequence
  int sent_frames = 0;
  int aborted_frames = 0;

  always @(posedge clk) begin
    if (watching && dec_valid && dec_ready) begin
      checks = checks + 1;
      if ((dec_data != '0) && (dec_data != '1)) begin
        errors = errors + 1;
        $error("decoded row %h is not a codeword row", dec_data);
      end
      if (dec_last && (dec_status[15:8] != 8'(sent_frames))) begin
        errors = errors + 1;
        $error("frame sequence %0d, expected %0d", dec_status[15:8], sent_frames);
      end
      if (dec_last) begin
        sent_frames = sent_frames + 1;
        aborted_frames = aborted_frames + int'(dec_status[5]);
      end
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axi_aclk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge axi_aclk);
    end while (!s_axi_awready);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do begin
      @(posedge axi_aclk);
    end while (!s_axi_bvalid);
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(posedge axi_aclk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge axi_aclk);
    end while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do begin
      @(posedge axi_aclk);
    end while (!s_axi_rvalid);
  endtask

  task automatic wait_state(input int code);
    int waited;
    waited = 0;
    while ((dut.u_power_seq.state !== 3'(code)) && (waited < 5000)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (dut.u_power_seq.state !== 3'(code)) begin
      $error("state %0d not reached", code);
    end
  endtask

  task automatic rail_fall(input int phase, input int cycles);
    @(posedge clk);
    #(phase);
    rail_good = 1'b0;
    repeat (cycles) @(posedge clk);
    #(phase);
    rail_good = 1'b1;
  endtask

  initial begin
    automatic int phases[4] = '{300, 2000, 3700, 6900};

    // outputs must be known once both resets have been held for their minimum length
    repeat (8) @(posedge clk);
    watching = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_state(3);
    axi_write(8'h04, 32'h18);

    // traffic, then rail loss in several phases of a beat
    foreach (phases[p]) begin
      budget = budget + 3 * 256;
      repeat (300 + 57 * p) @(posedge clk);
      rail_fall(phases[p], 40);
      wait_state(3);
      axi_read(8'h08);
      axi_read(8'h24);
    end

    // a dip shorter than a clock period
    @(posedge clk);
    #1500;
    rail_good = 1'b0;
    #4000;
    rail_good = 1'b1;
    wait_state(3);

    // power-down with the rail dropped, then a withdrawn request
    budget = budget + 2 * 256;
    repeat (200) @(posedge clk);
    axi_write(8'h14, 32'd300);
    axi_write(8'h04, 32'h118);
    wait_state(6);
    rail_good = 1'b0;
    repeat (50) @(posedge clk);
    axi_read(8'h08);
    axi_write(8'h0C, 32'h1);
    rail_good = 1'b1;
    repeat (20) @(posedge clk);
    axi_write(8'h04, 32'h018);
    wait_state(3);
    repeat (3000) @(posedge clk);

    if ((errors == 0) && (isolated_checks > 0) && (sent_frames > 0)) begin
      $display("clamp: pass, %0d checks, %0d with isolation on, %0d frames sent, %0d aborted", checks, isolated_checks, sent_frames, aborted_frames);
    end else begin
      $error("clamp: %0d errors in %0d checks, %0d with isolation on", errors, checks, isolated_checks);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $error("time limit");
    $finish;
  end

endmodule
