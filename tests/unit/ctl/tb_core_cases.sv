`timescale 1ns / 1ps

module tb_core_cases;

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

  logic [63:0] input_beats[$];
  logic [63:0] output_beats[$];
  logic [15:0] statuses[$];
  logic [7:0]  controls[$];
  longint      first_beat[$];
  longint      cycle;
  int          frames;
  int          frames_done;
  int          rows_received;
  int          mismatches;
  int          frame_limit;
  int          ready_rate;
  logic        memory_test;
  string       directory;
  string       name;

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

  // hex files of the reference model, one value per line after comments
  task automatic read_hex(string path, ref logic [63:0] values[$]);
    int    file;
    string line;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if ((line.len() < 2) || (line.substr(0, 1) == "//")) begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  // ready only changes on a rising edge, so it is sampled on the falling one
  task automatic send_frame(int frame);
    for (int beat = 0; beat < 256; beat++) begin
      @(negedge clk);
      llr_valid = 1'b1;
      llr_data = input_beats[256 * frame + beat];
      llr_last = (beat == 255);
      while (!llr_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  // receiver, ready at random when a rate below 100 is given
  always @(posedge clk) begin
    dec_ready <= ($urandom % 100) < ready_rate;
  end

  // output check
  always @(posedge clk) begin
    logic [15:0] status;
    int          beat;
    if (rst_n && dec_valid && dec_ready) begin
      if (frames_done >= frames) begin
        mismatches++;
        $error("output beat after the last frame");
      end else begin
        beat = 64 * frames_done + rows_received;
        if (rows_received == 0) begin
          first_beat.push_back(cycle);
        end
        if (dec_data !== output_beats[beat]) begin
          mismatches++;
          $display("MISMATCH %s frame %0d row %0d: %h expected %h, %0d bits differ", name, frames_done,
                   rows_received, dec_data, output_beats[beat], $countones(dec_data ^ output_beats[beat]));
        end
        status = (rows_received == 63) ? statuses[frames_done] : 16'h0000;
        if ((dec_last !== (rows_received == 63)) || (dec_status !== status)) begin
          mismatches++;
          $display("MISMATCH %s frame %0d row %0d: last %b status %h expected %h", name, frames_done,
                   rows_received, dec_last, dec_status, status);
        end
        if (rows_received == 63) begin
          $display("%s frame %0d: status %h expected %h", name, frames_done, dec_status, statuses[frames_done]);
          rows_received = 0;
          frames_done++;
        end else begin
          rows_received++;
        end
      end
    end
  end

  initial begin
    logic [63:0] values[$];
    longint      gap;
    longint      largest;
    int          waited;

    cycle = 0;
    frames_done = 0;
    rows_received = 0;
    mismatches = 0;
    rst_n = 1'b0;
    bist_start = 1'b0;
    llr_valid = 1'b0;
    llr_last = 1'b0;
    llr_data = '0;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("frames=%d", frame_limit)) begin
      frame_limit = 1000;
    end
    if (!$value$plusargs("ready=%d", ready_rate)) begin
      ready_rate = 100;
    end
    memory_test = $test$plusargs("bist");

    read_hex({directory, "/", name, "_llr.hex"}, input_beats);
    read_hex({directory, "/", name, "_dec.hex"}, output_beats);
    read_hex({directory, "/", name, "_status.hex"}, values);
    foreach (values[index]) begin
      statuses.push_back(values[index][15:0]);
    end
    values.delete();
    read_hex({directory, "/", name, "_cfg.hex"}, values);
    foreach (values[index]) begin
      controls.push_back(values[index][7:0]);
    end
    frames = controls.size();
    if ((input_beats.size() != 256 * frames) || (output_beats.size() != 64 * frames) || (statuses.size() != frames)) begin
      $fatal(1, "%s: files disagree on the frame count", name);
    end
    if (frame_limit < frames) begin
      frames = frame_limit;
    end

    cfg_max_iter = controls[0][3:0];
    cfg_early_stop = controls[0][4];
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // memory test first, then the frames on the same macros
    if (memory_test) begin
      wait (sts_idle);
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      if (!bist_busy) begin
        $fatal(1, "%s: memory test not started", name);
      end
      wait (bist_done);
      $display("%s: memory test done, fail flags %h", name, bist_fail);
      if (bist_fail != '0) begin
        mismatches++;
      end
    end

    // frames stream back to back; a change of configuration waits for idle
    // because the decoder copies it at frame start
    for (int frame = 0; frame < frames; frame++) begin
      if ((frame > 0) && (controls[frame] != controls[frame - 1])) begin
        waited = 0;
        while (!sts_idle || (frames_done < frame)) begin
          @(posedge clk);
          waited++;
          if (waited > 10000) begin
            $fatal(1, "%s: frame %0d not finished", name, frame - 1);
          end
        end
        cfg_max_iter = controls[frame][3:0];
        cfg_early_stop = controls[frame][4];
      end
      send_frame(frame);
    end

    waited = 0;
    while (frames_done < frames) begin
      @(posedge clk);
      waited++;
      if (waited > 4000 * frames) begin
        $display("MISMATCH %s: %0d of %0d frames received", name, frames_done, frames);
        mismatches++;
        break;
      end
    end

    largest = 0;
    for (int frame = 1; frame < first_beat.size(); frame++) begin
      gap = first_beat[frame] - first_beat[frame - 1];
      if (gap > largest) begin
        largest = gap;
      end
    end
    // the frame time means something only when frames stream back to back
    if ((largest != 0) && (controls.find(value) with (value != controls[0])).size() == 0) begin
      $display("%s: frame cycles %0d", name, largest);
    end
    if (mismatches != 0) begin
      $fatal(1, "%s: FAIL, %0d mismatches", name, mismatches);
    end
    $display("%s: PASS, %0d frames", name, frames_done);
    $finish;
  end

endmodule
