`timescale 1ns / 1ps

module tb_ctl;

  typedef struct {
    logic [63:0] data;
    logic        last;
  } beat_t;

  typedef struct {
    logic [63:0][63:0] bits;
    int                iterations;
    logic              converged;
  } frame_t;

  logic        clk;
  logic        rst_n;
  logic [63:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        dec_ready;
  logic [3:0]  cfg_max_iter;
  logic        cfg_early_stop;
  logic        sts_idle;
  logic        sts_frame_done;
  logic        sts_converged;
  logic        sts_discard;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;
  logic [7:0]  scan_out;

  beat_t       beats[$];
  frame_t      expected[$];
  longint      first_beat[$];
  longint      cycle;
  int          input_rate;
  int          output_rate;
  int          output_hold;
  int          discards_expected;
  int          discards_seen;
  int          frames_sent;
  int          frames_done;
  int          converged_done;
  int          converged_expected;
  int          rows_received;
  int          mismatches;
  int          output_stalls;
  int          fifo_peak;
  int          write_stalls;
  string       test;

  gldpc_core u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .dec_ready      (dec_ready),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .sts_idle       (sts_idle),
    .sts_frame_done (sts_frame_done),
    .sts_converged  (sts_converged),
    .sts_discard    (sts_discard),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #3.759 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // frames
  function automatic int limit_of(logic [3:0] setting);
    return ((setting == 4'd0) || (setting > 4'd8)) ? 8 : int'(setting);
  endfunction

  // Sends a well-formed frame. The stand-in datapath converges at the
  // iteration held in the magnitude of LLR (0, 0), 0 meaning never.
  task automatic send_frame(int converge);
    logic [3:0]  value;
    logic [63:0] data;
    frame_t      frame;
    int          limit;
    for (int beat = 0; beat < 256; beat++) begin
      for (int lane = 0; lane < 16; lane++) begin
        value = 4'($urandom);
        if (beat == 0 && lane == 0) begin
          value = ($urandom % 2 == 1) ? 4'(-converge) : 4'(converge);
        end
        data[4*lane +: 4] = value;
        frame.bits[beat / 4][16 * (beat % 4) + lane] = value[3];
      end
      beats.push_back('{data: data, last: (beat == 255)});
    end
    limit = limit_of(cfg_max_iter);
    frame.converged = (converge != 0) && (converge <= limit);
    frame.iterations = (cfg_early_stop && frame.converged) ? converge : limit;
    expected.push_back(frame);
    u_dut.u_datapath.frame_limits.push_back(limit);
    frames_sent++;
    if (frame.converged) begin
      converged_expected++;
    end
  endtask

  // A frame cut short by llr_last, or running past 256 beats, is discarded whole.
  task automatic send_malformed(int length);
    if (length == 256) begin
      length = 257;
    end
    for (int beat = 0; beat < length; beat++) begin
      beats.push_back('{data: {$urandom, $urandom}, last: (beat == length - 1)});
    end
    discards_expected += length;
  endtask

  // input stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_last <= 1'b0;
    end else if (!llr_valid || llr_ready) begin
      if ((beats.size() != 0) && (($urandom % 100) < input_rate)) begin
        llr_valid <= 1'b1;
        llr_data <= beats[0].data;
        llr_last <= beats[0].last;
        void'(beats.pop_front());
      end else begin
        llr_valid <= 1'b0;
      end
    end
  end

  // output stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else if (output_hold > 0) begin
      output_hold <= output_hold - 1;
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= (($urandom % 100) < output_rate);
    end
  end

  always @(posedge clk) begin
    frame_t frame;
    logic [15:0] status;
    if (rst_n && dec_valid && dec_ready) begin
      if (expected.size() == 0) begin
        mismatches++;
        $error("output beat with no frame expected");
      end else begin
        frame = expected[0];
        if (rows_received == 0) begin
          first_beat.push_back(cycle);
        end
        if (dec_data !== frame.bits[rows_received]) begin
          mismatches++;
          $error("frame %0d row %0d: %h, expected %h", frames_done, rows_received, dec_data, frame.bits[rows_received]);
        end
        if (dec_last !== (rows_received == 63)) begin
          mismatches++;
          $error("frame %0d row %0d: dec_last %b", frames_done, rows_received, dec_last);
        end
        status = (rows_received == 63) ? {11'd0, frame.converged, 4'(frame.iterations)} : 16'd0;
        if (dec_status !== status) begin
          mismatches++;
          $error("frame %0d row %0d: status %h, expected %h", frames_done, rows_received, dec_status, status);
        end
        if (rows_received == 63) begin
          rows_received = 0;
          void'(expected.pop_front());
        end else begin
          rows_received++;
        end
      end
    end
  end

  // status pulses and rules seen at the ports
  always @(posedge clk) begin
    if (rst_n) begin
      if (sts_discard) begin
        discards_seen++;
      end
      if (sts_frame_done) begin
        frames_done++;
      end
      if (sts_converged) begin
        converged_done++;
        if (!sts_frame_done) begin
          mismatches++;
          $error("sts_converged without sts_frame_done");
        end
      end
      if (bist_busy && llr_ready) begin
        mismatches++;
        $error("llr_ready high during the memory test");
      end
      if ((u_dut.u_scheduler.state == u_dut.u_scheduler.OUTPUT) && !u_dut.u_scheduler.issue_output) begin
        output_stalls++;
      end
      if ((u_dut.u_scheduler.state == u_dut.u_scheduler.PASS) && !u_dut.u_scheduler.slot_free) begin
        write_stalls++;
      end
      if (int'(u_dut.u_output.count) > fifo_peak) begin
        fifo_peak = int'(u_dut.u_output.count);
      end
      if (dec_valid && !dec_last && (dec_status != 16'd0)) begin
        mismatches++;
        $error("status word on a beat other than the last");
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n && (llr_ready || dec_valid)) begin
      mismatches++;
      $error("a port accepts a transfer in reset");
    end
  end

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!(sts_idle && (beats.size() == 0) && (expected.size() == 0) && !llr_valid)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "%s: not idle after %0d cycles (%0d frames pending, %0d beats pending)", test, limit, expected.size(), beats.size());
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_bist;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // tests
  task automatic run_timing;
    longint gap;
    longint largest;
    cfg_max_iter = 4'd8;
    cfg_early_stop = 1'b0;
    for (int frame = 0; frame < 6; frame++) begin
      send_frame(0);
    end
    wait_idle(20000);
    largest = 0;
    for (int frame = 1; frame < first_beat.size(); frame++) begin
      gap = first_beat[frame] - first_beat[frame - 1];
      $display("frame %0d: %0d cycles after the previous frame", frame, gap);
      if (gap > largest) begin
        largest = gap;
      end
    end
    $display("frame cycles %0d", largest);
    if (largest > 1400) begin
      mismatches++;
      $error("frame time %0d exceeds 1400 cycles", largest);
    end
  endtask

  task automatic run_early;
    logic [3:0] settings[$] = '{4'd1, 4'd2, 4'd3, 4'd5, 4'd8, 4'd0, 4'd9, 4'd15};
    foreach (settings[index]) begin
      for (int stop = 0; stop < 2; stop++) begin
        wait_idle(40000);
        cfg_max_iter = settings[index];
        cfg_early_stop = stop[0];
        for (int frame = 0; frame < 5; frame++) begin
          send_frame($urandom % 9 == 8 ? 0 : $urandom % 8);
        end
      end
    end
    wait_idle(40000);
  endtask

  task automatic run_backpressure;
    cfg_max_iter = 4'd2;
    cfg_early_stop = 1'b1;
    output_rate = 30;
    input_rate = 70;
    for (int frame = 0; frame < 12; frame++) begin
      send_frame($urandom % 4);
    end
    repeat (3000) begin
      @(posedge clk);
      if ($urandom % 200 == 0) begin
        output_hold = $urandom % 400;
      end
    end
    output_rate = 60;
    wait_idle(100000);
  endtask

  task automatic run_malformed;
    cfg_max_iter = 4'd1;
    cfg_early_stop = 1'b0;
    input_rate = 80;
    send_frame(1);
    send_malformed(1);
    send_malformed(100);
    send_frame(0);
    send_malformed(255);
    send_malformed(257);
    send_malformed(300);
    send_frame(1);
    send_frame(0);
    send_malformed(512);
    send_malformed(768);
    send_malformed(256 + 1 + $urandom % 50);
    send_frame(1);
    for (int round = 0; round < 10; round++) begin
      if ($urandom % 2 == 1) begin
        send_frame($urandom % 2);
      end else begin
        send_malformed(1 + $urandom % 400);
      end
    end
    wait_idle(100000);
  endtask

  task automatic run_bist;
    cfg_max_iter = 4'd3;
    cfg_early_stop = 1'b0;
    wait_idle(1000);
    pulse_bist;
    @(posedge clk);
    if (!bist_busy) begin
      mismatches++;
      $error("memory test not started from idle");
    end
    send_frame(0);
    send_frame(2);
    repeat (50) @(posedge clk);
    pulse_bist;
    wait (bist_done);
    wait_idle(20000);

    send_frame(0);
    send_frame(0);
    repeat (700) @(posedge clk);
    pulse_bist;
    repeat (4) @(posedge clk);
    if (bist_busy) begin
      mismatches++;
      $error("memory test started while decoding");
    end
    wait_idle(20000);
  endtask

  // Decoder reset at a random point of loading, decoding or output. The
  // strip drops the cut frames, so the bench forgets them.
  task automatic run_reset;
    cfg_max_iter = 4'd8;
    cfg_early_stop = 1'b0;
    input_rate = 90;
    output_rate = 70;
    for (int round = 0; round < 8; round++) begin
      for (int frame = 0; frame < 3; frame++) begin
        send_frame(0);
      end
      repeat ($urandom % 3000) @(posedge clk);
      #($urandom % 7);
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      beats.delete();
      expected.delete();
      rows_received = 0;
      frames_sent = frames_done;
      converged_expected = converged_done;
      @(negedge clk);
      rst_n = 1'b1;
    end
    send_frame(3);
    send_frame(0);
    wait_idle(20000);
  endtask

  // random configuration, stream rates, malformed frames and memory tests
  task automatic run_mixed;
    for (int round = 0; round < 12; round++) begin
      wait_idle(100000);
      cfg_max_iter = 4'($urandom);
      cfg_early_stop = 1'($urandom);
      input_rate = 20 + $urandom % 81;
      output_rate = 10 + $urandom % 91;
      if ($urandom % 3 == 0) begin
        pulse_bist;
      end
      for (int frame = 0; frame < 1 + $urandom % 5; frame++) begin
        if ($urandom % 4 == 0) begin
          send_malformed(1 + $urandom % 600);
        end
        send_frame($urandom % 8);
      end
      repeat ($urandom % 2000) begin
        @(posedge clk);
        if ($urandom % 500 == 0) begin
          output_hold = $urandom % 300;
        end
      end
    end
    wait_idle(100000);
  endtask

  initial begin
    cycle = 0;
    output_stalls = 0;
    fifo_peak = 0;
    write_stalls = 0;
    rst_n = 1'b0;
    bist_start = 1'b0;
    cfg_max_iter = 4'd8;
    cfg_early_stop = 1'b0;
    input_rate = 100;
    output_rate = 100;
    output_hold = 0;
    discards_expected = 0;
    discards_seen = 0;
    frames_sent = 0;
    frames_done = 0;
    converged_done = 0;
    converged_expected = 0;
    rows_received = 0;
    mismatches = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "timing";
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    case (test)
      "timing": run_timing();
      "early": run_early();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "bist": run_bist();
      "reset": run_reset();
      "mixed": run_mixed();
      default: $fatal(1, "unknown test %s", test);
    endcase

    if (frames_done != frames_sent) begin
      mismatches++;
      $error("%0d frames sent, %0d done", frames_sent, frames_done);
    end
    if (converged_done != converged_expected) begin
      mismatches++;
      $error("%0d converged pulses, expected %0d", converged_done, converged_expected);
    end
    if (discards_seen != discards_expected) begin
      mismatches++;
      $error("%0d discard pulses, expected %0d", discards_seen, discards_expected);
    end
    if (u_dut.u_datapath.errors != 0 || u_dut.u_memories.errors != 0) begin
      mismatches++;
    end
    $display("%s: %0d frames, %0d discarded beats, %0d slots checked, %0d mismatches",
             test, frames_done, discards_seen, u_dut.u_datapath.slots_checked, mismatches);
    $display("%s: %0d write-slot stalls, %0d output stalls, fifo peak %0d",
             test, write_stalls, output_stalls, fifo_peak);
    if (mismatches != 0) begin
      $fatal(1, "%s: FAIL", test);
    end
    $display("%s: PASS", test);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
