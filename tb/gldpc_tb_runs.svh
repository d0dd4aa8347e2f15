// background framer

int send_queue[$];
bit sender_busy;
int sender_gap;
bit ready_random;
int ready_percent;
int stall_after_beats;

task automatic sender_loop();
  forever begin
    if (send_queue.size() > 0) begin
      sender_busy = 1'b1;
      send_frame(send_queue.pop_front(), sender_gap);
    end else begin
      sender_busy = 1'b0;
      next_cycle();
    end
  end
endtask

always @(posedge clk) begin
  if (ready_random)
    dec_ready <= (int'($urandom_range(99)) < ready_percent);
  else if (stall_after_beats >= 0 && output_count >= stall_after_beats)
    dec_ready <= 1'b0;
end

task automatic queue_frames(input int first, input int count);
  for (int frame = first; frame < first + count; frame++)
    send_queue.push_back(frame);
endtask

task automatic wait_sender(input int limit);
  longint start;

  start = cycle;
  while (send_queue.size() > 0 || sender_busy) begin
    if (cycle - start > limit) begin
      fail($sformatf("framer still sending after %0d cycles", limit));
      return;
    end
    next_cycle();
  end

  // monitors take the last beat
  next_cycle();
endtask

task automatic wait_cycles(input int count);
  repeat (count) next_cycle();
endtask

// wait for an open output frame while an input frame is in its middle
task automatic wait_traffic(input int output_low, input int output_high, input int input_low, input int input_high,
                            input int limit);
  longint start;

  start = cycle;
  forever begin
    next_cycle();
    if (output_count >= output_low && output_count <= output_high && discard_state == DISCARD_OFF &&
        assemble_count >= input_low && assemble_count <= input_high)
      return;
    if (cycle - start > limit) begin
      fail("traffic point for the reset not reached");
      return;
    end
  end
endtask

task automatic wait_input_beats(input int count, input int limit);
  longint start;

  start = cycle;
  while (input_beats < count) begin
    if (cycle - start > limit) begin
      fail($sformatf("only %0d of %0d input beats taken", input_beats, count));
      return;
    end
    next_cycle();
  end
endtask

// resets of their minimum length, asserted and released between clock edges
task automatic core_reset(input int length);
  real phase;

  phase = period_ns * (0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0);
  @(posedge clk);
  #(phase);
  rst_n = 1'b0;
  note_core_reset();
  repeat (length) @(posedge clk);
  #(phase);
  rst_n = 1'b1;
endtask

task automatic axi_reset(input int length);
  real phase;

  phase = period_ns * (0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0);
  @(posedge axi_aclk);
  #(phase);
  axi_aresetn = 1'b0;
  repeat (length) @(posedge axi_aclk);
  #(phase);
  axi_aresetn = 1'b1;
endtask

// After every core reset the strip drops input through the next llr_last, so
// the framer ends that discard with a single beat carrying llr_last.
task automatic sync_input();
  send_beats(streaming_case.first, 255, 1, 255);
endtask

task automatic startup(input bit sync = 1'b1);
  note_core_reset();
  rst_n = 1'b0;
  axi_aresetn = 1'b0;
  rail_good = 1'b1;
  repeat (8) @(posedge clk);
  #(period_ns * 0.3);
  rst_n = 1'b1;
  axi_aresetn = 1'b1;
  port_checks = 1'b1;
  fork
    sender_loop();
  join_none
  wait_on(400);
  if (sync)
    sync_input();
endtask

task automatic set_case_ctrl(input vector_case_t vectors);
  set_ctrl(cfg_max_iter(vectors.first), cfg_early_stop(vectors.first));
endtask

task automatic check_all_output(input int expected_frames);
  if (output_frames != expected_frames)
    fail($sformatf("%0d frames decoded, expected %0d", output_frames, expected_frames));
endtask

// power window
// From the first output beat of the first frame to that of the last, so the
// decoder and the strip are busy throughout and reset, the first load and the
// drain of the last frame stay outside.
task automatic print_power_window();
  if (first_beat_ns.size() < 3) begin
    fail("fewer than three frames for the power window");
    return;
  end
  $display("FIGURE window_start_ns %0d", longint'(first_beat_ns[0]));
  $display("FIGURE window_end_ns %0d", longint'(first_beat_ns[first_beat_ns.size() - 1]));
endtask

// workload

task automatic run_workload();
  longint figure;

  watchdog_limit = 20000;
  startup();
  dec_ready = 1'b1;
  set_case_ctrl(workload_case);
  for (int frame = workload_case.first; frame < workload_case.first + workload_case.count; frame++)
    if (cfg_table[frame] !== cfg_table[workload_case.first])
      fail("workload frames differ in configuration");
  queue_frames(workload_case.first, workload_case.count);
  wait_sender(12000);
  wait_drained(3000);
  check_all_output(workload_case.count);
  check_counters();

  figure = 0;
  for (int index = 1; index < first_beat_cycles.size(); index++)
    if (first_beat_cycles[index] - first_beat_cycles[index - 1] > figure)
      figure = first_beat_cycles[index] - first_beat_cycles[index - 1];
  if (first_beat_cycles.size() < 2)
    fail("fewer than two frames for frame_cycles");
  $display("FIGURE frame_cycles %0d", figure);
  if (figure >= 1400)
    fail($sformatf("frame_cycles %0d not under 1,400", figure));
  print_power_window();
endtask

task automatic run_streaming();
  watchdog_limit = 12000;
  startup();
  dec_ready = 1'b1;
  set_case_ctrl(streaming_case);
  queue_frames(streaming_case.first, streaming_case.count);
  wait_sender(6000);
  wait_drained(2000);
  check_all_output(streaming_case.count);
  check_counters();
  print_power_window();
endtask

// noisy frames, decoded by the bench model

function automatic real gaussian();
  real first;
  real second;

  first = (real'($urandom) + 1.0) / 4294967296.0;
  second = real'($urandom) / 4294967296.0;
  return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
endfunction

// BPSK over AWGN from a codeword of the vectors, LLR = floor(8 y + 0.5)
task automatic make_frame(input int frame, input int codeword, input real ebn0_db);
  real sigma;
  real received;
  int llr;
  bit value;

  sigma = $sqrt(1.0 / (2.0 * (3329.0 / 4096.0) * (10.0 ** (ebn0_db / 10.0))));
  for (int beat = 0; beat < frame_beats; beat++)
    for (int j = 0; j < check_size; j++) begin
      value = out_table[codeword * 64 + beat / 4][16 * (beat % 4) + j];
      received = (value ? -1.0 : 1.0) + sigma * gaussian();
      llr = int'($floor(8.0 * received + 0.5));
      if (llr > 7)
        llr = 7;
      if (llr < -8)
        llr = -8;
      llr_table[frame * 256 + beat][4 * j +: 4] = 4'(llr);
    end
endtask

function automatic void set_llr(input int frame, input int row, input int column, input int llr);
  llr_table[frame * 256 + 4 * row + column / 16][4 * (column % 16) +: 4] = 4'(llr);
endfunction

// Every Hamming check of an all-zero word gets two errors. The least reliable
// bit is correct and lies in the upper block of one merge level (2 to 16
// positions), and the second, an error, ties with a correct bit of that block.
// The word is corrected in one row pass only when the tie goes to the lower
// position.
task automatic make_chase_frame(input int frame);
  int span;
  int base;
  int column;
  int other;

  for (int beat = 0; beat < frame_beats; beat++)
    llr_table[frame * 256 + beat] = {16{4'h7}};
  for (int check = 0; check < 2 * half_side; check++) begin
    span = 2 << ((check / 2) % 4);
    base = 2 * span * ((check / 8) % (16 / span));
    column = 32 * (check % 2);
    other = (span == 16) ? base ^ 8 : base ^ 16;
    set_llr(frame, check / 2, column + base, -2);
    set_llr(frame, check / 2, column + base + span, 1);
    set_llr(frame, check / 2, column + base + span + 1, 2);
    set_llr(frame, check / 2, column + other, -3);
  end
endtask

int noisy_frames;
int noisy_iterations [0:8];

typedef struct {
  int max_iter;
  bit early_stop;
  real ebn0_db;
  int count;
} noisy_batch_t;

noisy_batch_t noisy_batches [5] = '{
  '{max_iter: 8, early_stop: 1'b1, ebn0_db: 4.5, count: 6},
  '{max_iter: 8, early_stop: 1'b0, ebn0_db: 3.0, count: 6},
  '{max_iter: 3, early_stop: 1'b1, ebn0_db: 5.0, count: 3},
  '{max_iter: 2, early_stop: 1'b0, ebn0_db: 6.0, count: 2},
  '{max_iter: 1, early_stop: 1'b1, ebn0_db: 5.0, count: 2}
};

task automatic decode_noisy(input int max_iter, input bit early_stop, input real ebn0_db, input int count);
  int frame;
  int codeword;

  set_ctrl(max_iter, early_stop);
  for (int index = 0; index < count; index++) begin
    if (frames_loaded >= FRAME_LIMIT) begin
      fail("no room for another noisy frame");
      return;
    end
    frame = frames_loaded++;
    codeword = streaming_case.first + $urandom_range(streaming_case.count - 1);
    make_frame(frame, codeword, ebn0_db);
    run_model(frame, max_iter, early_stop);
    for (int x = 0; x < side; x++)
      out_table[frame * 64 + x] = model_rows[x];
    status_table[frame] = model_status;
    frame_iterations[frame] = int'(model_status[3:0]);
    frame_converged[frame] = model_status[4];
    noisy_iterations[frame_iterations[frame]]++;
    noisy_frames++;
    queue_frames(frame, 1);
  end
  wait_sender(count * 1500);
  wait_drained(3000);
endtask

task automatic decode_chase_frame();
  int frame;

  set_ctrl(1, 1'b1);
  frame = frames_loaded++;
  make_chase_frame(frame);
  run_model(frame, 1, 1'b1);
  if (model_status !== 16'h0011)
    fail($sformatf("bench: Hamming tie frame gives status %h in the model, not 0011", model_status));
  for (int x = 0; x < side; x++)
    out_table[frame * 64 + x] = model_rows[x];
  status_table[frame] = model_status;
  frame_iterations[frame] = 1;
  frame_converged[frame] = 1'b1;
  queue_frames(frame, 1);
  wait_sender(1500);
  wait_drained(3000);
endtask

// early stop, iteration limits and uncorrectable frames, one configuration per frame

task automatic run_early_stop();
  int total;
  int spread;

  watchdog_limit = 60000;
  check_model();
  startup();
  dec_ready = 1'b1;
  total = 0;
  for (int frame = stop_case.first; frame < iterations_case.first + iterations_case.count; frame++) begin
    set_ctrl(cfg_max_iter(frame), cfg_early_stop(frame));
    queue_frames(frame, 1);
    wait_sender(2000);
    wait_drained(2000);
    total++;
  end
  set_case_ctrl(weak_case);
  queue_frames(weak_case.first, weak_case.count);
  total += weak_case.count;
  wait_sender(8000);
  wait_drained(3000);
  check_all_output(total);
  check_counters();
  if (model_uncorrected == 0)
    fail("no uncorrected frame seen");

  // noisy frames near the threshold, mixed limits
  noisy_frames = 0;
  foreach (noisy_iterations[index])
    noisy_iterations[index] = 0;
  foreach (noisy_batches[index])
    decode_noisy(noisy_batches[index].max_iter, noisy_batches[index].early_stop, noisy_batches[index].ebn0_db,
                 noisy_batches[index].count);
  total += noisy_frames;
  decode_chase_frame();
  total++;
  check_all_output(total);
  check_counters();
  spread = 0;
  foreach (noisy_iterations[index])
    if (noisy_iterations[index] > 0)
      spread++;
  $display("noisy frames by iterations: %p", noisy_iterations);
  if (spread < 4)
    fail($sformatf("noisy frames stopped at only %0d iteration counts", spread));
endtask

// random output backpressure and input gaps

task automatic run_backpressure();
  int beats;

  watchdog_limit = 30000;
  startup();
  set_case_ctrl(streaming_case);
  ready_random = 1'b1;
  ready_percent = 50;
  sender_gap = 30;
  queue_frames(streaming_case.first, 4);
  wait_sender(6000);

  // output stopped until both buffers are full and the input stalls
  ready_percent = 0;
  sender_gap = 0;
  queue_frames(streaming_case.first + 4, 4);
  wait_cycles(1500);
  beats = input_beats;
  wait_cycles(200);
  if (input_beats != beats)
    fail("input still taken with the output stopped");
  if (llr_ready !== 1'b0)
    fail("llr_ready high with the output stopped");

  ready_percent = 70;
  sender_gap = 10;
  wait_sender(6000);
  wait_drained(3000);
  check_all_output(8);
  check_counters();
endtask

// resets alone and together

bit axi_traffic;

task automatic axi_traffic_loop();
  logic [31:0] data;
  bit ok;

  while (axi_traffic) begin
    axi_write_full(ADDR_PD_WAIT, $urandom_range(32'hffff), 4'hf, $urandom_range(2), $urandom_range(2),
                   $urandom_range(2), ok);
    axi_read_full(8'(4 * $urandom_range(10)), $urandom_range(2), data, ok);
  end
endtask

task automatic run_resets();
  logic [31:0] data;
  int state;
  bit ok;
  int frames_before;
  longint seen;

  watchdog_limit = 40000;
  startup();
  dec_ready = 1'b1;
  set_ctrl(8, 1'b1);

  // core reset alone in mid-traffic, then an access in the first cycle after it
  queue_frames(streaming_case.first, 4);
  wait_traffic(10, 40, 20, 200, 3000);
  core_reset(4);
  check_register(ADDR_CTRL, 32'h18);
  check_register(ADDR_FRAMES, 0);
  check_register(ADDR_LAST_STATUS, 0);
  wait_sender(4000);
  wait_drained(2000);
  if (model_frames == 0)
    fail("no frame decoded after the core reset");
  check_counters();

  // axi reset alone, the frame loading during it decoding with the reset configuration
  frames_before = output_frames;
  queue_frames(streaming_case.first + 4, 2);
  wait_input_beats(input_beats + 256 + 60, 2000);
  frame_iterations[streaming_case.first + 5] = 8;
  axi_reset(4);
  check_register(ADDR_CTRL, CTRL_RESET);
  check_register(ADDR_PD_WAIT, PD_WAIT_RESET);
  wait_sender(2000);
  wait_drained(3000);
  frame_iterations[streaming_case.first + 5] = int'(status_table[streaming_case.first + 5][3:0]);
  if (output_frames != frames_before + 2)
    fail("frames lost across the axi reset");
  check_counters();
  set_ctrl(8, 1'b1);

  // decoder reset through a power cycle in mid-traffic, losing nothing
  frames_before = output_frames;
  queue_frames(streaming_case.first + 6, 2);
  wait_input_beats(input_beats + 100, 1000);
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, 3000, seen);
  rail_good = 1'b0;
  wait_cycles(40);
  rail_good = 1'b1;
  wait_cycles(10);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  wait_sender(3000);
  wait_drained(2000);
  if (output_frames != frames_before + 2 || model_aborted != 0)
    fail("frames lost across a power cycle");
  check_counters();

  // axi reset in each cycle of a write and of a read
  for (int offset = 0; offset < 7; offset++) begin
    fork
      axi_write_full(ADDR_PD_WAIT, 32'h0000_0123, 4'hf, offset % 2, 0, 1, ok);
      begin
        repeat (offset) @(posedge axi_aclk);
        axi_reset(4);
      end
    join
    check_register(ADDR_PD_WAIT, PD_WAIT_RESET);
    fork
      axi_read_full(ADDR_ID, 1, data, ok);
      begin
        repeat (offset) @(posedge axi_aclk);
        axi_reset(4);
      end
    join
    if (ok && data !== ID_VALUE)
      fail($sformatf("read of ID cut by the axi reset returned %h", data));
    check_register(ADDR_ID, ID_VALUE);
  end

  // core reset in each cycle of a power-down request and its crossing
  for (int offset = 0; offset < 12; offset++) begin
    fork
      begin
        axi_write_full(ADDR_CTRL, 32'h0000_0118, 4'hf, 0, 0, 0, ok);
        if (!ok)
          fail("write cut by a core reset");
      end
      begin
        repeat (offset) @(posedge clk);
        core_reset(4);
      end
    join
    wait_cycles(60);
    read_state(state, data);
    if (state == STATE_ON || data[3] !== 1'b0)
      fail($sformatf("decoder powered up with a power-down request pending (STATUS %h)", data));
    check_register(ADDR_CTRL, 32'h0000_0118);
    set_ctrl(8, 1'b1, 1'b0);
    wait_on();
  end

  // every reset together from random points of random traffic
  repeat (3) begin
    sender_gap = 20;
    ready_random = 1'b1;
    ready_percent = 60;
    queue_frames(streaming_case.first + $urandom_range(3), 3);
    axi_traffic = 1'b1;
    fork
      axi_traffic_loop();
    join_none
    wait_cycles(300 + $urandom_range(900));
    all_resets();
    check_register(ADDR_CTRL, CTRL_RESET);
    check_register(ADDR_PD_WAIT, PD_WAIT_RESET);
    check_register(ADDR_BIST_FAIL, 0);
    check_register(ADDR_FRAMES, 0);
    check_register(ADDR_ABORTED, 0);
    check_register(ADDR_LAST_STATUS, 0);
    set_ctrl(8, 1'b1);
    wait_on();
    queue_frames(streaming_case.first + 4 + $urandom_range(2), 2);
    ready_random = 1'b0;
    dec_ready = 1'b1;
    sender_gap = 0;
    wait_sender(4000);
    wait_drained(4000);
    if (model_frames == 0)
      fail("no frame decoded after all resets");
    check_counters();
  end
endtask

task automatic all_resets();
  real phase;

  phase = period_ns * (0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0);
  @(posedge clk);
  #(phase);
  rst_n = 1'b0;
  axi_aresetn = 1'b0;
  rail_good = 1'b0;
  axi_traffic = 1'b0;
  note_core_reset();
  repeat (8) @(posedge clk);
  #(phase);
  rail_good = 1'b1;
  rst_n = 1'b1;
  axi_aresetn = 1'b1;
endtask

// power sequencing

task automatic run_power();
  longint start;
  longint seen;
  int beats;
  int frame;
  int unsigned aborted;

  watchdog_limit = 30000;
  startup();
  dec_ready = 1'b1;
  set_ctrl(8, 1'b1);
  frame = streaming_case.first;

  // power-down with a frame loading, which completes
  beats = input_beats;
  queue_frames(frame, 4);
  wait_input_beats(beats + 2 * 256 + 100, 3000);
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, 3000, seen);
  if (input_beats - beats != 3 * 256)
    fail($sformatf("input stopped after %0d beats, expected at the end of the third frame", input_beats));
  if (output_frames != 3 || output_count != 0)
    fail($sformatf("%0d frames and %0d beats out at DOWN, expected 3 whole frames", output_frames, output_count));
  check_register(ADDR_STATUS, 32'h0000_0076, 32'h0000_007f);
  beats = input_beats;
  rail_good = 1'b0;
  wait_cycles(80);
  check_register(ADDR_STATUS, 32'h0000_0020, 32'h0000_0068);
  if (input_beats != beats)
    fail("input taken while the decoder is down");
  rail_good = 1'b1;
  wait_cycles(10);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  wait_sender(2000);
  wait_drained(2000);
  check_all_output(4);
  check_counters();

  // power-down with the framer stopped in mid-frame, ended by the wait bound
  axi_write(ADDR_PD_WAIT, 300);
  send_beats(frame + 4, 0, 100, 255);
  set_ctrl(8, 1'b1, 1'b1);
  start = cycle;
  wait_state(STATE_DOWN, 1500, seen);
  if (seen - start < 300)
    fail($sformatf("DOWN %0d cycles after the request, before the wait bound", seen - start));
  note_decoder_reset();
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  send_beats(frame + 4, 100, 156, 255);
  queue_frames(frame + 5, 1);
  wait_sender(2000);
  wait_drained(2000);
  check_all_output(5);
  check_counters();

  // power-down with the output stalled, closed by the wait bound: the cut
  // frame and the frame behind it each get a closing beat
  stall_after_beats = 10;
  queue_frames(frame + 6, 2);
  wait_sender(3000);
  wait_cycles(300);
  aborted = model_aborted;
  if (expected_queue.size() != 2)
    fail($sformatf("%0d frames owed before the power-down, expected 2", expected_queue.size()));
  set_ctrl(8, 1'b1, 1'b1);
  start = cycle;
  wait_state(STATE_DOWN, 1500, seen);
  if (seen - start < 300)
    fail($sformatf("DOWN %0d cycles after the request, before the wait bound", seen - start));
  note_decoder_reset();
  stall_after_beats = -1;
  dec_ready = 1'b1;
  wait_cycles(40);
  if (owed_frames() > 0)
    fail($sformatf("%0d owed frames not closed at DOWN", owed_frames()));
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  queue_frames(frame, 1);
  wait_sender(2000);
  wait_drained(2000);
  if (model_aborted != aborted + 2)
    fail($sformatf("%0d frames closed as aborted, expected 2", model_aborted - aborted));
  check_counters();

  // power-down request withdrawn without a rail drop
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, 500, seen);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  beats = output_frames;
  queue_frames(frame + 1, 1);
  wait_sender(2000);
  wait_drained(2000);
  if (output_frames != beats + 1)
    fail("no frame decoded after a withdrawn power-down");
  check_counters();

  // request withdrawn while an input frame is open, then rail loss there with
  // the request still set, which ends in DOWN
  axi_write(ADDR_PD_WAIT, 32'h0000_ffff);
  send_beats(frame + 2, 0, 60, 255);
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_STOP_IN, 200, seen);
  wait_cycles(50);
  check_register(ADDR_STATUS, STATE_STOP_IN, 32'h0000_0007);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_STOP_IN, 200, seen);
  rail_drop(period_ns * 0.5, 30);
  wait_state(STATE_DOWN, 500, seen);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  send_beats(frame + 2, 60, 196, 255);
  queue_frames(frame + 3, 1);
  wait_sender(2000);
  wait_drained(2000);
  check_counters();

  // request withdrawn while the output is stalled, then rail loss there
  stall_after_beats = 10;
  queue_frames(frame + 4, 1);
  wait_sender(2000);
  wait_cycles(300);
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DRAIN, 200, seen);
  wait_cycles(50);
  check_register(ADDR_STATUS, STATE_DRAIN, 32'h0000_0007);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DRAIN, 200, seen);
  aborted = model_aborted;
  rail_drop(period_ns * 0.5, 30);
  stall_after_beats = -1;
  dec_ready = 1'b1;
  wait_state(STATE_DOWN, 500, seen);
  wait_cycles(40);
  if (model_aborted != aborted + 1)
    fail("stalled frame not closed after rail loss in the drain");
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  queue_frames(frame + 5, 1);
  wait_sender(2000);
  wait_drained(2000);
  check_counters();
endtask

// rail loss

task automatic rail_drop(input real phase, input int length);
  @(posedge clk);
  #(phase);
  rail_good = 1'b0;
  note_decoder_reset();
  repeat (length) @(posedge clk);
  #(period_ns * 0.5);
  rail_good = 1'b1;
endtask

task automatic run_rail();
  int frames_before;
  int unsigned discarded;
  int unsigned aborted;
  int owed;
  real phases [3];

  watchdog_limit = 30000;
  startup();
  dec_ready = 1'b1;
  set_ctrl(8, 1'b1);

  // dip shorter than a clock period, between two edges
  frames_before = output_frames;
  queue_frames(streaming_case.first, 4);
  wait_traffic(10, 40, 20, 200, 3000);
  @(posedge clk);
  #(period_ns * 0.3);
  rail_good = 1'b0;
  note_decoder_reset();
  #(period_ns * 0.4);
  rail_good = 1'b1;
  wait_cycles(200);
  if (owed_frames() > 0)
    fail($sformatf("%0d owed frames not closed after a short rail dip", owed_frames()));
  wait_on();
  wait_sender(3000);
  wait_drained(2000);
  if (owed_total == 0 || model_aborted != owed_total)
    fail($sformatf("%0d frames closed after a short rail dip, %0d owed", model_aborted, owed_total));
  if (output_frames == frames_before)
    fail("no frame decoded after the dip");
  check_counters();

  // rail loss during output, falling in several phases of a beat
  phases[0] = period_ns * 0.02;
  phases[1] = period_ns * 0.5;
  phases[2] = period_ns * 0.97;
  foreach (phases[index]) begin
    frames_before = output_frames;
    queue_frames(streaming_case.first + 4, 3);
    wait_traffic(5, 40, 20, 200, 3000);
    if (index == 1)
      dec_ready = 1'b0;
    fork
      rail_drop(phases[index], 150);
      begin
        wait_cycles(8);
        check_register(ADDR_STATUS, 32'h0000_0020, 32'h0000_006f);
        repeat (100) begin
          @(posedge clk);
          if (llr_ready !== 1'b0)
            fail("llr_ready high with the rail down");
        end
      end
    join
    dec_ready = 1'b1;
    wait_cycles(40);
    if (owed_frames() > 0)
      fail($sformatf("%0d owed frames not closed after rail loss during output", owed_frames()));
    wait_on();
    wait_sender(3000);
    wait_drained(2000);
    if (output_frames == frames_before)
      fail("no frame decoded after rail loss");
  end
  if (model_aborted != owed_total)
    fail($sformatf("%0d frames closed as aborted, %0d owed", model_aborted, owed_total));
  check_counters();

  // rail bouncing during the power-up sequence, in each of its cycles
  for (int delay = 2; delay < 18; delay++) begin
    rail_drop(period_ns * 0.3, 10);
    wait_cycles(delay);
    rail_drop(period_ns * 0.6, 10);
    wait_on();
  end
  frames_before = output_frames;
  queue_frames(streaming_case.first + 3, 1);
  wait_sender(2000);
  wait_drained(2000);
  if (output_frames != frames_before + 1)
    fail("no frame decoded after the rail bounced");
  check_counters();

  // rail loss just after the edge that takes llr_last, so the frame never
  // reaches the decoder and is discarded whole without a closing beat
  frames_before = output_frames;
  discarded = model_discarded;
  queue_frames(streaming_case.first, 1);
  wait_input_beats(input_beats + 256, 2000);
  rail_good = 1'b0;
  note_decoder_reset();
  wait_cycles(30);
  rail_good = 1'b1;
  wait_on();
  queue_frames(streaming_case.first + 1, 1);
  wait_sender(2000);
  wait_drained(2000);
  if (model_discarded != discarded + 256 || output_frames != frames_before + 1)
    fail("frame cut in the port flop by rail loss not discarded whole");
  check_counters();

  // rail loss while a frame decodes and no output has begun
  set_ctrl(8, 1'b0);
  aborted = model_aborted;
  queue_frames(streaming_case.first + 2, 1);
  wait_input_beats(input_beats + 256, 2000);
  wait_cycles(300);
  rail_drop(period_ns * 0.4, 30);
  wait_cycles(40);
  if (model_aborted != aborted + 1)
    fail("frame decoding at a rail loss not closed by one aborted beat");
  set_ctrl(8, 1'b1);
  wait_on();

  // rail loss with the output stopped and every buffer full
  aborted = model_aborted;
  dec_ready = 1'b0;
  queue_frames(streaming_case.first + 3, 4);
  wait_cycles(2500);
  owed = expected_queue.size();
  if (owed < 2)
    fail($sformatf("only %0d frames owed with the output stopped", owed));
  rail_drop(period_ns * 0.7, 30);
  wait_cycles(20);
  dec_ready = 1'b1;
  wait_cycles(40);
  if (model_aborted != aborted + owed)
    fail($sformatf("%0d of %0d owed frames closed", model_aborted - aborted, owed));
  wait_on();
  wait_sender(4000);
  wait_drained(3000);
  check_counters();
endtask

// resets and power cycles in mid-load, malformed frames

task automatic run_midload();
  int first;
  int frames_before;
  longint seen;

  watchdog_limit = 30000;
  startup();
  dec_ready = 1'b1;
  set_ctrl(8, 1'b1);
  first = streaming_case.first;

  // core reset at beat 100
  queue_frames(first, 3);
  wait_input_beats(input_beats + 256 + 100, 2000);
  core_reset(4);
  wait_sender(2000);
  wait_drained(2000);
  check_counters();

  // rail loss at beat 100
  queue_frames(first + 3, 2);
  wait_input_beats(input_beats + 100, 2000);
  rail_drop(period_ns * 0.6, 30);
  wait_on();
  wait_sender(2000);
  wait_drained(2000);
  check_counters();

  // power-down request at beat 100, the frame completing
  frames_before = output_frames;
  queue_frames(first + 5, 2);
  wait_input_beats(input_beats + 100, 2000);
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, 2000, seen);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  wait_sender(2000);
  wait_drained(2000);
  if (output_frames != frames_before + 2)
    fail("frames lost across a power cycle in mid-load");
  check_counters();

  // malformed frames, short then long
  send_beats(first + 7, 0, 100, 99);
  send_beats(first + 7, 0, 27, 26);
  send_beats(first + 7, 0, 300, 299);
  frames_before = output_frames;
  queue_frames(first + 7, 1);
  wait_sender(2000);
  wait_drained(2000);
  if (output_frames != frames_before + 1)
    fail("frame after malformed frames not decoded");
  check_counters();

  // a malformed frame is never owed, and every one of its beats is counted, also those the
  // loader has not yet reported when a rail loss resets the decoder
  send_beats(first + 6, 0, 40, 39);
  wait_cycles(20);
  rail_drop(period_ns * 0.6, 30);
  wait_on();
  wait_cycles(50);
  check_counters();
endtask

// configuration changes during iteration 6 act on the next frame

task automatic config_change(input int first, input bit axi_reset_change);
  longint change_cycle;
  longint loaded_cycle;
  int frame_index;

  frame_index = output_frames;
  queue_frames(first, 2);
  wait_input_beats(input_beats + 256, 2000);
  loaded_cycle = llr_last_cycle;
  while (cycle < loaded_cycle + 720)
    next_cycle();
  if (axi_reset_change) begin
    axi_reset(4);
    check_register(ADDR_CTRL, CTRL_RESET);
  end else begin
    set_ctrl(3, 1'b0);
  end
  change_cycle = cycle;
  wait_sender(2000);
  wait_drained(4000);
  if (output_frames != frame_index + 2)
    fail("frames missing around the configuration change");
  else if (first_beat_cycles[frame_index] < change_cycle + 100)
    fail($sformatf("frame out %0d cycles after the change, so the change was not in iteration 6",
                   first_beat_cycles[frame_index] - change_cycle));
endtask

task automatic run_config();
  int first;

  watchdog_limit = 20000;
  startup();
  dec_ready = 1'b1;
  first = streaming_case.first;

  // clean frames decode to the codeword at any iteration count
  set_ctrl(8, 1'b0);
  frame_iterations[first] = 8;
  frame_iterations[first + 1] = 3;
  config_change(first, 1'b0);

  set_ctrl(7, 1'b0);
  frame_iterations[first + 2] = 7;
  frame_iterations[first + 3] = 8;
  config_change(first + 2, 1'b1);
  check_counters();
endtask

// memory bist

bit watch_armed;
longint watch_cycle;

always @(posedge clk)
  if (watch_armed && llr_valid === 1'b1 && llr_ready === 1'b1) begin
    watch_cycle = cycle;
    watch_armed = 1'b0;
  end

task automatic wait_status_bit(input int bit_index, input logic value, input int limit, output longint seen);
  logic [31:0] status;
  longint start;

  start = cycle;
  seen = -1;
  forever begin
    axi_read(ADDR_STATUS, status);
    if (status[bit_index] === value) begin
      seen = cycle;
      return;
    end
    if (cycle - start > limit) begin
      fail($sformatf("STATUS bit %0d not %b after %0d cycles", bit_index, value, limit));
      return;
    end
  end
endtask

task automatic run_bist();
  longint start;
  longint busy_seen;
  longint done_seen;
  longint duration;
  longint seen;

  watchdog_limit = 80000;
  startup();
  dec_ready = 1'b1;
  set_ctrl(8, 1'b1);

  // bist from idle, with a frame offered during it
  start = cycle;
  axi_write(ADDR_BIST, 1);
  wait_status_bit(8, 1'b1, 100, busy_seen);
  queue_frames(streaming_case.first, 1);

  // The skid buffer may take the beats in flight at the start, and the end
  // is seen only at the next STATUS read.
  wait_cycles(8);
  watch_cycle = -1;
  watch_armed = 1'b1;
  wait_status_bit(9, 1'b1, 40000, done_seen);
  watch_armed = 1'b0;
  duration = done_seen - start;
  $display("bist took %0d cycles", duration);
  if (watch_cycle >= 0 && watch_cycle < done_seen - 24)
    fail($sformatf("input beat taken during bist at cycle %0d, bist seen done at %0d", watch_cycle, done_seen));
  check_register(ADDR_STATUS, 32'h0000_0600, 32'h0000_0700);
  check_register(ADDR_BIST_FAIL, 0);
  check_register(ADDR_BIST, 0);
  wait_sender(2000);
  wait_drained(2000);
  check_register(ADDR_STATUS, 32'h0000_0600, 32'h0000_0700);

  // start while decoding runs nothing and clears bist_done
  queue_frames(streaming_case.first + 1, 1);
  wait_input_beats(input_beats + 256, 1000);
  wait_cycles(20);
  axi_write(ADDR_BIST, 1);
  repeat (4) check_register(ADDR_STATUS, 32'h0000_0000, 32'h0000_0700);
  wait_drained(2000);

  // start while busy is ignored, and power-down waits for the end
  start = cycle;
  axi_write(ADDR_BIST, 1);
  wait_status_bit(8, 1'b1, 100, busy_seen);
  while (cycle < start + duration / 3)
    next_cycle();
  axi_write(ADDR_BIST, 1);
  while (cycle < start + 2 * duration / 3)
    next_cycle();
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, int'(duration), seen);
  if (seen < start + duration - 40 || seen > start + duration + 200)
    fail($sformatf("DOWN %0d cycles after a bist start, bist alone takes %0d", seen - start, duration));

  // start while the decoder is off is ignored
  axi_write(ADDR_BIST, 1);
  check_register(ADDR_STATUS, 32'h0000_0006, 32'h0000_0107);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  repeat (4) check_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0107);
  queue_frames(streaming_case.first + 2, 1);
  wait_sender(2000);
  wait_drained(2000);
  check_all_output(3);
  check_counters();
endtask

// memory bist with faulty macros

// The SRAM models take their faults from the +fault_ plusargs and the run its
// expected fail flags from +expect_fail, so the two are given together.
localparam int BIST_CYCLES = 20492;

task automatic bist_once(input logic [15:0] expected);
  longint busy_seen;
  longint done_seen;
  longint busy_cycles;

  axi_write(ADDR_BIST, 1);
  wait_status_bit(8, 1'b1, 100, busy_seen);
  check_register(ADDR_BIST_FAIL, 0);
  wait_status_bit(9, 1'b1, 40000, done_seen);
  busy_cycles = done_seen - busy_seen;
  $display("bist with faulty macros: busy seen for %0d cycles, BIST_FAIL expected %h", busy_cycles, expected);

  // both ends are seen by polling STATUS, a few reads late at most
  if (busy_cycles < BIST_CYCLES - 40 || busy_cycles > BIST_CYCLES + 40)
    fail($sformatf("bist busy for about %0d cycles, a run takes %0d", busy_cycles, BIST_CYCLES));
  check_register(ADDR_STATUS, (expected == 16'h0000) ? 32'h0000_0600 : 32'h0000_0200, 32'h0000_0700);
  check_register(ADDR_BIST_FAIL, {16'h0000, expected});
endtask

task automatic run_bist_faults();
  logic [15:0] expected;

  watchdog_limit = 50000;
  if (!$test$plusargs("fault_bank=") || !$value$plusargs("expect_fail=%h", expected)) begin
    fail("the faulty-macro run needs +fault_bank and +expect_fail");
    return;
  end
  startup();
  dec_ready = 1'b1;

  // exactly the expected macros fail, and a second start clears the flags
  // until its own run has found the same faults again
  bist_once(expected);
  bist_once(expected);
endtask

// bist starts that run nothing

// A STATUS read whose address is taken BIST_BOUND or more axi_aclk edges after
// the response of a BIST write shows whether that write started a run.
localparam int BIST_BOUND = 2;

int unsigned response_edge;
longint response_cycle;
int unsigned address_edge;
bit offer_armed = 1'b0;
longint offer_cycle;

always @(posedge clk)
  if (offer_armed && llr_valid === 1'b1) begin
    offer_cycle = cycle;
    offer_armed = 1'b0;
  end

always @(posedge axi_aclk) begin
  if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
    response_edge = axi_cycle;
    response_cycle = cycle;
  end
  if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
    address_edge = axi_cycle;
end

// Called a skew after an axi_aclk edge. The write's response is taken three
// edges later and the read's address two edges after the read begins, so the
// read begins read_offset + 1 edges into the write.
task automatic bist_request(input int read_offset, output logic [31:0] status);
  bit write_ok;
  bit read_ok;

  fork
    axi_write_full(ADDR_BIST, 32'h0000_0001, 4'hf, 0, 0, 0, write_ok);
    begin
      repeat (read_offset + 1) @(posedge axi_aclk);
      #(drive_skew);
      axi_read_full(ADDR_STATUS, 0, status, read_ok);
    end
  join
  if (!write_ok || !read_ok)
    fail("bist request: write or read cut");
  if (address_edge - response_edge != read_offset)
    fail($sformatf("bench: STATUS address taken %0d axi_aclk edges after the BIST response, not %0d",
                   int'(address_edge - response_edge), read_offset));
endtask

task automatic axi_edge();
  @(posedge axi_aclk);
  #(drive_skew);
endtask

// a write that must start a run on an idle decoder
task automatic bist_accepted(input string name, input int read_offset, output longint response);
  logic [31:0] status;

  axi_edge();
  bist_request(read_offset, status);
  response = response_cycle;
  if (read_offset >= BIST_BOUND && status[8] !== 1'b1)
    fail($sformatf("%s: STATUS %h at response + %0d, bist_busy 0 for a start on an idle decoder", name, status,
                   read_offset));
  if (verbose || read_offset < BIST_BOUND)
    $display("%s: STATUS %h at response + %0d", name, status, read_offset);
endtask

// from a start that ran to its end, with the pass flag from the fail flags
task automatic bist_result(input string name, input longint response, input logic [15:0] expected);
  longint done_seen;
  logic [31:0] pass;

  wait_status_bit(9, 1'b1, BIST_CYCLES + 200, done_seen);
  if (done_seen - response < BIST_CYCLES - 40 || done_seen - response > BIST_CYCLES + 60)
    fail($sformatf("%s: bist_done %0d cycles after the response, a run takes %0d", name, done_seen - response,
                   BIST_CYCLES));
  pass = (expected == 16'h0000) ? 32'h0000_0600 : 32'h0000_0200;
  check_register(ADDR_STATUS, pass, 32'h0000_0700);
  check_register(ADDR_BIST_FAIL, {16'h0000, expected});
endtask

task automatic bist_complete(input string name, input logic [15:0] expected, input int read_offset = BIST_BOUND);
  longint response;

  wait_cycles(40);
  bist_accepted(name, read_offset, response);
  bist_result(name, response, expected);
endtask

// STATUS at the bound after a start that ran nothing, and while no run ends
task automatic no_run_seen(input string name, input logic [31:0] status);
  if (status[10:8] !== 3'b000)
    fail($sformatf("%s: STATUS %h at response + %0d, expected bist_busy, bist_done and bist_pass 0", name,
                   status, BIST_BOUND));
endtask

task automatic no_run_held(input string name, input int cycles, input logic [15:0] flags);
  logic [31:0] status;
  longint start;

  start = cycle;
  while (cycle - start < cycles) begin
    axi_read(ADDR_STATUS, status);
    if (status[10:8] !== 3'b000) begin
      fail($sformatf("%s: STATUS %h %0d cycles after the start, with no run", name, status, cycle - response_cycle));
      break;
    end
  end
  check_register(ADDR_BIST_FAIL, {16'h0000, flags});
endtask

task automatic done_before(input string name, input logic [15:0] flags);
  logic [31:0] status;

  axi_read(ADDR_STATUS, status);
  if (status[9] !== 1'b1)
    fail($sformatf("%s: STATUS %h before the start, bist_done expected 1", name, status));
  check_register(ADDR_BIST_FAIL, {16'h0000, flags});
endtask

task automatic in_bist_refused(input string name);
  logic [31:0] status;

  axi_edge();
  bist_request(BIST_BOUND, status);
  if (status[10:8] !== 3'b001)
    fail($sformatf("%s: STATUS %h at response + %0d, expected bist_busy 1 and bist_done 0", name, status,
                   BIST_BOUND));
endtask

task automatic bist_refused(input string name, input logic [15:0] flags, input int hold);
  logic [31:0] status;

  axi_edge();
  bist_request(BIST_BOUND, status);
  no_run_seen(name, status);
  no_run_held(name, hold, flags);
endtask

// The frame's first beat is offered lead cycles after the BIST write's response
// (negative: before it). The strip sees the partition's idle flag three cycles
// late, so in the cycles just before the strip refuses, the partition drops the
// start that the strip sent.
task automatic late_idle_trial(input int lead, input int frame, output bit started);
  logic [31:0] status;
  int write_wait;
  int frame_wait;
  int beats;
  longint response;

  // the write's response is taken 6 cycles after the write begins
  write_wait = (lead + 5 < 0) ? 2 * ((-(lead + 5) + 1) / 2) : 0;
  frame_wait = write_wait + lead + 5;
  beats = input_beats;
  offer_cycle = -1;
  offer_armed = 1'b1;
  axi_edge();
  fork
    begin
      repeat (write_wait) next_cycle();
      bist_request(BIST_BOUND, status);
    end
    begin
      repeat (frame_wait) next_cycle();
      fork
        send_frame(frame);
      join_none
    end
  join
  response = response_cycle;
  if (offer_cycle - response != lead)
    fail($sformatf("bench: first beat offered %0d cycles after the BIST response, not %0d", offer_cycle - response,
                   lead));
  started = (status[8] === 1'b1);
  if (started)
    $display("late idle: first beat offered at response %0d, STATUS %h at response + %0d, the run started", lead,
             status, BIST_BOUND);
  else
    $display("late idle: first beat offered at response %0d, STATUS %h at response + %0d, no run", lead, status,
             BIST_BOUND);
  if (started) begin
    bist_result("late idle", response, 16'h0000);
  end else begin
    no_run_seen("late idle", status);
    no_run_held("late idle", 1200, 16'h0000);
  end
  wait_input_beats(beats + 256, 2000);
  wait_drained(3000);
endtask

// rail_good falls in the middle of the cycle that is loss cycles after the BIST
// write's response (negative: before it), before bist_busy reaches STATUS
task automatic rail_loss_trial(input int loss);
  logic [31:0] status;
  int write_wait;
  int loss_wait;

  write_wait = (loss + 6 < 0) ? 2 * ((-(loss + 6) + 1) / 2) : 0;
  loss_wait = write_wait + loss + 6;
  axi_edge();
  fork
    begin
      repeat (write_wait) next_cycle();
      bist_request(BIST_BOUND, status);
    end
    begin
      repeat (loss_wait) @(posedge clk);
      #(period_ns * 0.5);
      rail_good = 1'b0;
      note_decoder_reset();
    end
  join
  if (status[10:9] !== 2'b00)
    fail($sformatf("rail loss at response %0d: STATUS %h at response + %0d, bist_done or bist_pass set", loss,
                   status, BIST_BOUND));
  $display("rail loss at response %0d: STATUS %h at response + %0d", loss, status, BIST_BOUND);
  wait_cycles(30);
  rail_good = 1'b1;
  no_run_held($sformatf("rail loss at response %0d", loss), 40, 16'h0000);
  wait_on();
  no_run_held($sformatf("rail loss at response %0d, decoder on again", loss), 200, 16'h0000);
endtask

task automatic run_bist_start();
  logic [15:0] expected;
  longint response;
  longint seen;
  bit started;
  int started_count;
  int refused_count;

  run_bist();
  watchdog_limit = cycle + 450000;
  expected = 16'h0000;
  if ($test$plusargs("fault_bank=") && !$value$plusargs("expect_fail=%h", expected))
    fail("a fault needs +expect_fail");

  check_register(ADDR_ID, ID_VALUE);

  // the start while off that ended the bist run is still the last start
  check_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0707);

  // a start after a refused one runs, and reports the flags of its faults
  bist_complete("start after a refused one", expected);

  // decoder busy: bist_done cleared by the write, BIST_FAIL kept
  done_before("decoder busy", expected);
  queue_frames(streaming_case.first + 3, 1);
  wait_input_beats(input_beats + 256, 1000);
  wait_cycles(20);
  bist_refused("decoder busy", expected, 600);
  wait_drained(2000);
  no_run_held("decoder busy, frame sent", 100, expected);

  // a start on an idle decoder, read one edge before the bound
  bist_complete("idle decoder", 16'h0000, BIST_BOUND - 1);

  // already in bist, then with a power-down pending as well: the run goes on to its own end
  wait_cycles(40);
  bist_accepted("first start", BIST_BOUND, response);
  wait_cycles(BIST_CYCLES / 3);
  in_bist_refused("already in bist");
  set_ctrl(8, 1'b1, 1'b1);
  wait_cycles(BIST_CYCLES / 3);
  in_bist_refused("already in bist, power-down pending");
  bist_result("already in bist", response, 16'h0000);
  wait_state(STATE_DOWN, 200, seen);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();

  // power-down requested just before the start
  done_before("power-down pending", 16'h0000);
  set_ctrl(8, 1'b1, 1'b1);
  bist_refused("power-down pending", 16'h0000, 100);
  wait_state(STATE_DOWN, 2000, seen);
  no_run_held("power-down pending, decoder down", 100, 16'h0000);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  no_run_held("power-down pending, decoder on again", 100, 16'h0000);
  bist_complete("start after power-down", 16'h0000);

  // decoder powered down, then its rail off, each after a run
  set_ctrl(8, 1'b1, 1'b1);
  wait_state(STATE_DOWN, 2000, seen);
  done_before("decoder down", 16'h0000);
  bist_refused("decoder down", 16'h0000, 100);
  set_ctrl(8, 1'b1, 1'b0);
  wait_on();
  no_run_held("decoder down, on again", 100, 16'h0000);
  bist_complete("start after power-up", 16'h0000);
  rail_good = 1'b0;
  note_decoder_reset();
  wait_cycles(20);
  done_before("rail off", 16'h0000);
  bist_refused("rail off", 16'h0000, 100);
  rail_good = 1'b1;
  wait_on();
  no_run_held("rail off, on again", 100, 16'h0000);

  // a frame arriving around the start, from a start that runs to one the strip refuses
  started_count = 0;
  refused_count = 0;
  for (int lead = -1; lead >= -7; lead--) begin
    if (lead == -1 || !started)
      bist_complete("before late idle", 16'h0000);
    done_before("late idle", 16'h0000);
    late_idle_trial(lead, streaming_case.first + (-lead) % streaming_case.count, started);
    if (started && refused_count > 0)
      fail($sformatf("late idle: a start ran with the first beat at response %0d, after one with a later beat did not",
                     lead));
    if (started)
      started_count++;
    else
      refused_count++;
  end
  if (started_count == 0 || refused_count < 4)
    fail($sformatf("late idle: %0d starts ran and %0d did not, so the window of the late idle flag was not crossed",
                   started_count, refused_count));

  // rail loss between the start and bist_busy
  for (int loss = -1; loss <= 3; loss++) begin
    bist_complete("before rail loss", 16'h0000);
    done_before("rail loss", 16'h0000);
    rail_loss_trial(loss);
  end

  // a start after the refused ones
  bist_complete("start after rail loss", 16'h0000);
  check_counters();
endtask

// registers

task automatic run_registers();
  logic [31:0] data;
  logic [31:0] write_data;
  bit ok;
  bit met;
  longint seen;

  watchdog_limit = 20000;
  startup(1'b0);
  dec_ready = 1'b1;

  // reset values
  check_register(ADDR_ID, ID_VALUE);
  check_register(ADDR_CTRL, CTRL_RESET);
  check_register(ADDR_STATUS, 32'h0000_004b, 32'h0000_037f);
  check_register(ADDR_BIST, 0);
  check_register(ADDR_BIST_FAIL, 0);
  check_register(ADDR_PD_WAIT, PD_WAIT_RESET);
  check_register(ADDR_FRAMES, 0);
  check_register(ADDR_UNCORRECTED, 0);
  check_register(ADDR_ABORTED, 0);
  check_register(ADDR_DISCARDED, 0);
  check_register(ADDR_LAST_STATUS, 0);

  // unmapped addresses and address bits 1:0
  for (int index = 8'h2c; index < 256; index += 4)
    check_register(8'(index), 0);
  check_register(8'h01, ID_VALUE);
  check_register(8'h03, ID_VALUE);
  check_register(8'h06, CTRL_RESET);
  axi_write(8'h2c, '1);
  axi_write(8'h80, '1);
  axi_write(8'hfc, '1);
  check_register(8'h2c, 0);
  check_register(8'h80, 0);
  check_register(8'hfc, 0);

  // read-only registers ignore writes
  axi_write(ADDR_ID, 0);
  axi_write(ADDR_STATUS, '1);
  axi_write(ADDR_BIST_FAIL, '1);
  axi_write(ADDR_UNCORRECTED, '1);
  axi_write(ADDR_ABORTED, '1);
  axi_write(ADDR_DISCARDED, '1);
  axi_write(ADDR_LAST_STATUS, '1);
  check_register(ADDR_ID, ID_VALUE);
  check_register(ADDR_STATUS, 32'h0000_004b, 32'h0000_037f);
  check_register(ADDR_BIST_FAIL, 0);
  check_register(ADDR_UNCORRECTED, 0);
  check_register(ADDR_ABORTED, 0);
  check_register(ADDR_DISCARDED, 0);
  check_register(ADDR_LAST_STATUS, 0);
  check_register(ADDR_CTRL, CTRL_RESET);
  check_register(ADDR_PD_WAIT, PD_WAIT_RESET);

  // read-write fields and byte strobes
  axi_write(ADDR_CTRL, 32'h0000_001f);
  check_register(ADDR_CTRL, 32'h0000_001f);
  axi_write(ADDR_CTRL, 32'hffff_feff);
  check_register(ADDR_CTRL, 32'h0000_001f);
  axi_write(ADDR_CTRL, 32'hffff_ff13, 4'b0001);
  check_register(ADDR_CTRL, 32'h0000_0013);
  axi_write(ADDR_CTRL, 32'h0000_0100, 4'b0001);
  check_register(ADDR_CTRL, 32'h0000_0000);
  axi_write(ADDR_CTRL, 32'h0000_01ff, 4'b0000);
  check_register(ADDR_CTRL, 32'h0000_0000);
  axi_write(8'h07, 32'h0000_0005);
  check_register(ADDR_CTRL, 32'h0000_0005);
  axi_write(ADDR_PD_WAIT, 32'h0000_1234);
  check_register(ADDR_PD_WAIT, 32'h0000_1234);
  axi_write(ADDR_PD_WAIT, 32'h0000_ab00, 4'b0010);
  check_register(ADDR_PD_WAIT, 32'h0000_ab34);
  axi_write(ADDR_PD_WAIT, 32'hffff_ffff, 4'b1100);
  check_register(ADDR_PD_WAIT, 32'h0000_ab34);
  axi_write(8'h15, 32'h0000_0056, 4'b0001);
  check_register(ADDR_PD_WAIT, 32'h0000_ab56);
  axi_write(ADDR_PD_WAIT, 32'hffff_ffff);
  check_register(ADDR_PD_WAIT, 32'h0000_ffff);
  axi_write(ADDR_BIST, 0);
  check_register(ADDR_STATUS, 32'h0000_004b, 32'h0000_037f);

  // address before data, data before address, late response ready
  axi_write_full(ADDR_PD_WAIT, 32'h0000_0100, 4'hf, 0, 3, 2, ok);
  check_register(ADDR_PD_WAIT, 32'h0000_0100);
  axi_write_full(ADDR_PD_WAIT, 32'h0000_0200, 4'hf, 4, 0, 0, ok);
  axi_read_full(ADDR_PD_WAIT, 3, data, ok);
  if (data !== 32'h0000_0200)
    fail($sformatf("PD_WAIT %h after a write with late address", data));

  // read and write of one register in one cycle
  met = 1'b0;
  for (int attempt = 0; attempt < 4; attempt++) begin
    axi_write(ADDR_PD_WAIT, 32'h0000_0300 + attempt);
    write_data = 32'h0000_0400 + attempt;
    fork
      axi_write_full(ADDR_PD_WAIT, write_data, 4'hf, 0, 0, 0, ok);
      axi_read_full(ADDR_PD_WAIT, 0, data, ok);
    join
    if (read_accept_cycle == write_accept_cycle) begin
      met = 1'b1;
      if (data !== 32'h0000_0300 + attempt)
        fail($sformatf("read in the cycle of a write returned %h, expected the old value", data));
    end else if (read_accept_cycle < write_accept_cycle && data !== 32'h0000_0300 + attempt) begin
      fail($sformatf("read before a write returned %h", data));
    end else if (read_accept_cycle > write_accept_cycle && data !== write_data) begin
      fail($sformatf("read after a write returned %h", data));
    end
    check_register(ADDR_PD_WAIT, write_data);
  end
  if (!met)
    fail("read and write never accepted in one cycle");

  // power-down request acts at once
  axi_write(ADDR_CTRL, 32'h0000_0118);
  check_register(ADDR_STATUS, 32'h0000_0000, 32'h0000_0008);
  wait_state(STATE_DOWN, 200, seen);
  axi_write(ADDR_CTRL, 32'h0000_0018);
  wait_on();

  // max_iter 0 and 9 to 15 act as 8
  sync_input();
  frame_iterations[streaming_case.first] = 8;
  frame_iterations[streaming_case.first + 1] = 8;
  axi_write(ADDR_CTRL, 32'h0000_0000);
  queue_frames(streaming_case.first, 1);
  wait_sender(1000);
  wait_drained(2000);
  axi_write(ADDR_CTRL, 32'h0000_000c);
  queue_frames(streaming_case.first + 1, 1);
  wait_sender(1000);
  wait_drained(2000);
  check_all_output(2);
  check_counters();
  axi_write(ADDR_FRAMES, 0);
  check_register(ADDR_FRAMES, 2);

  // axi reset keeps the counters
  axi_reset(4);
  check_register(ADDR_CTRL, CTRL_RESET);
  check_register(ADDR_PD_WAIT, PD_WAIT_RESET);
  check_counters();
endtask
