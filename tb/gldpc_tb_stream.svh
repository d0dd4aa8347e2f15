// bench drivers change inputs a skew after the clock edge, never at it
task automatic next_cycle();
  @(posedge clk);
  #(drive_skew);
endtask

// expected output frames

typedef struct {
  int frame;
  int iterations;
  bit converged;
  bit droppable;
} expected_frame_t;

expected_frame_t expected_queue[$];

// bench model of the counters and the status sequence
int unsigned model_frames;
int unsigned model_uncorrected;
int unsigned model_aborted;
int unsigned model_discarded;
logic [15:0] model_last_status;
logic [7:0] model_sequence;

// input side
localparam int DISCARD_OFF = 0;
localparam int DISCARD_ON = 1;

int drive_frame;
int drive_beat;
int discard_state;
bit frame_open;
int assemble_frame;
int assemble_count;
bit assemble_clean;
int input_beats;
longint llr_last_cycle;

// output side
logic [63:0] output_beats [0:63];
longint output_beat_cycle [0:63];
int output_count;
int output_frames;
int lost_frames;
bit closing_allowed;
bit closing_required;
longint first_beat_cycles[$];
int frame_iterations [0:FRAME_LIMIT-1];
bit frame_converged [0:FRAME_LIMIT-1];

// output hold rule
bit hold_pending;
logic [63:0] hold_data;
logic hold_last;
logic [15:0] hold_status;
int hold_epoch;
int reset_epoch;

task automatic clear_model();
  expected_queue.delete();
  model_frames = 0;
  model_uncorrected = 0;
  model_aborted = 0;
  model_discarded = 0;
  model_last_status = '0;
  model_sequence = '0;
  output_count = 0;
  closing_allowed = 1'b0;
  closing_required = 1'b0;
endtask

// input driver
task automatic send_beats(input int frame, input int first_beat, input int count, input int last_beat, input int gap_percent = 0);
  bit taken;

  for (int beat = first_beat; beat < first_beat + count; beat++) begin
    while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
      llr_valid = 1'b0;
      next_cycle();
    end
    llr_data = llr_table[frame * 256 + beat % 256];
    llr_last = (beat == last_beat);
    llr_valid = 1'b1;
    drive_frame = frame;
    drive_beat = beat;
    do begin
      @(posedge clk);
      taken = (llr_ready === 1'b1);
      #(drive_skew);
    end while (!taken);
  end
  llr_valid = 1'b0;
  llr_last = 1'b0;
endtask

task automatic send_frame(input int frame, input int gap_percent = 0);
  send_beats(frame, 0, 256, 255, gap_percent);
endtask

function automatic void input_beat(int frame, int beat, bit last);
  input_beats++;
  if (last)
    llr_last_cycle = cycle;
  case (discard_state)
    DISCARD_ON: begin
      model_discarded++;
      if (last) begin
        discard_state = DISCARD_OFF;
        if (verbose)
          $display("cycle %0d: discard ends, %0d beats discarded", cycle, model_discarded);
      end
    end
    default: begin
      if (assemble_count == 0) begin
        assemble_frame = frame;
        assemble_clean = (beat == 0);
      end
      if (frame != assemble_frame || beat != assemble_count)
        assemble_clean = 1'b0;
      assemble_count++;
      if (last) begin
        if (assemble_count != 256)
          model_discarded += assemble_count;
        else if (assemble_clean) begin
          if (verbose)
            $display("cycle %0d: frame %0d loaded", cycle, frame);
          expected_queue.push_back('{frame: frame, iterations: frame_iterations[frame],
                                     converged: frame_converged[frame], droppable: 1'b0});
        end else
          fail($sformatf("bench: frame %0d assembled from a broken beat order", frame));
        assemble_count = 0;
      end
    end
  endcase
  frame_open = !last;
endfunction

// core reset
task automatic note_core_reset();
  if (verbose)
    $display("cycle %0d: core reset at input beat %0d, output beat %0d", cycle, assemble_count, output_count);
  reset_epoch++;
  expected_queue.delete();
  assemble_count = 0;
  discard_state = DISCARD_ON;
  frame_open = 1'b0;
  output_count = 0;
  closing_allowed = 1'b0;
  closing_required = 1'b0;
  model_frames = 0;
  model_uncorrected = 0;
  model_aborted = 0;
  model_discarded = 0;
  model_last_status = '0;
  model_sequence = '0;
endtask

// After a decoder reset (rail loss or the power-down bound) pending frames may
// be lost, and every beat of an open input frame counts as discarded, those
// taken before the reset and those dropped after it through llr_last. A beat
// already in the strip's delay line can still open an output frame, so a
// closing beat is allowed even when no beat had been taken yet.
task automatic note_decoder_reset();
  if (verbose)
    $display("cycle %0d: decoder reset, input frame open %b at beat %0d, output beat %0d", cycle, frame_open,
             assemble_count, output_count);
  foreach (expected_queue[index])
    expected_queue[index].droppable = 1'b1;
  closing_allowed = 1'b1;
  closing_required = (output_count > 0);
  if (frame_open && discard_state == DISCARD_OFF) begin
    model_discarded += assemble_count;
    discard_state = DISCARD_ON;
  end
  assemble_count = 0;
endtask

always @(posedge clk) begin
  if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
    if (rst_n !== 1'b1)
      fail("input beat accepted in core reset");
    input_beat(drive_frame, drive_beat, llr_last);
  end
end

// output checker
function automatic int first_mismatch(int frame, int count);
  for (int beat = 0; beat < count; beat++)
    if (output_beats[beat] !== out_table[frame * 64 + beat])
      return beat;
  return -1;
endfunction

function automatic void take_expected(int count, output expected_frame_t head, output bit found);
  found = 1'b0;
  while (expected_queue.size() > 0) begin
    head = expected_queue[0];
    if (!head.droppable || first_mismatch(head.frame, count) < 0) begin
      found = 1'b1;
      void'(expected_queue.pop_front());
      return;
    end
    void'(expected_queue.pop_front());
    lost_frames++;
  end
endfunction

function automatic void complete_frame();
  expected_frame_t head;
  bit found;
  int beat;
  logic [15:0] status;

  status = dec_status;
  take_expected(64, head, found);
  if (!found) begin
    fail($sformatf("unexpected output frame (beat 0 %h)", output_beats[0]));
  end else begin
    beat = first_mismatch(head.frame, 64);
    if (beat >= 0)
      fail($sformatf("frame %0d beat %0d at cycle %0d: expected %h, got %h", head.frame, beat,
                     output_beat_cycle[beat], out_table[head.frame * 64 + beat], output_beats[beat]));
    if (int'(status[3:0]) != head.iterations || status[4] !== head.converged)
      fail($sformatf("frame %0d status %h: expected iterations %0d converged %0d", head.frame, status,
                     head.iterations, head.converged));
  end
  if (status[5] !== 1'b0 || status[7:6] !== 2'b00)
    fail($sformatf("status %h of a complete frame: aborted or reserved bits set", status));
  if (status[15:8] !== model_sequence)
    fail($sformatf("status %h: sequence expected %0d", status, model_sequence));
  if (verbose)
    $display("cycle %0d: frame %0d out, status %h", cycle, head.frame, status);
  if (closing_required)
    fail($sformatf("frame %0d complete where a closing beat was expected", head.frame));
  closing_allowed = 1'b0;
  first_beat_cycles.push_back(output_beat_cycle[0]);
  output_frames++;
  model_frames++;
  if (!status[4])
    model_uncorrected++;
  model_last_status = status;
  model_sequence++;
endfunction

function automatic void closing_beat();
  expected_frame_t head;
  bit found;
  logic [15:0] status;

  status = dec_status;
  if (verbose)
    $display("cycle %0d: closing beat after %0d beats, status %h", cycle, output_count - 1, status);
  if (!closing_allowed)
    fail($sformatf("unexpected closing beat after %0d beats", output_count - 1));
  if (output_count == 1)
    fail("closing beat without an open frame");
  closing_allowed = 1'b0;
  closing_required = 1'b0;
  take_expected(output_count - 1, head, found);
  if (!found)
    fail("closing beat with no frame in flight");
  else if (first_mismatch(head.frame, output_count - 1) >= 0)
    fail($sformatf("frame %0d cut after %0d beats: beats before the cut differ", head.frame, output_count - 1));
  if (dec_data !== '0)
    fail($sformatf("closing beat data %h", dec_data));
  if (status[7:0] !== 8'h20 || status[15:8] !== model_sequence)
    fail($sformatf("closing beat status %h, expected %h", status, {model_sequence, 8'h20}));
  model_frames++;
  model_aborted++;
  model_last_status = status;
  model_sequence++;
endfunction

always @(posedge clk) begin
  if (hold_pending && hold_epoch == reset_epoch &&
      (dec_valid !== 1'b1 || dec_data !== hold_data || dec_last !== hold_last || dec_status !== hold_status))
    fail("offered output beat withdrawn or changed before it was taken");
  hold_pending = (dec_valid === 1'b1 && dec_ready !== 1'b1);
  hold_data = dec_data;
  hold_last = dec_last;
  hold_status = dec_status;
  hold_epoch = reset_epoch;

  if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
    if (rst_n !== 1'b1)
      fail("output beat taken in core reset");
    output_beats[output_count] = dec_data;
    output_beat_cycle[output_count] = cycle;
    output_count++;
    if (dec_last === 1'b1) begin
      if (output_count == 64)
        complete_frame();
      else
        closing_beat();
      output_count = 0;
    end else begin
      if (dec_status !== '0)
        fail($sformatf("status %h on a beat without dec_last", dec_status));
      if (output_count == 64) begin
        fail("64 output beats without dec_last");
        output_count = 0;
      end
    end
  end
end

// wait for every expected frame
task automatic wait_drained(input int limit);
  longint start;
  bit pending;

  start = cycle;
  next_cycle();
  forever begin
    pending = (output_count != 0) || closing_required;
    foreach (expected_queue[index])
      if (!expected_queue[index].droppable)
        pending = 1'b1;
    if (!pending)
      break;
    if (cycle - start > limit) begin
      fail($sformatf("%0d frames still expected after %0d cycles", expected_queue.size(), limit));
      break;
    end
    next_cycle();
  end
  lost_frames += expected_queue.size();
  expected_queue.delete();
endtask

task automatic check_counters();
  check_register(ADDR_FRAMES, model_frames);
  check_register(ADDR_UNCORRECTED, model_uncorrected);
  check_register(ADDR_ABORTED, model_aborted);
  check_register(ADDR_DISCARDED, model_discarded);
  check_register(ADDR_LAST_STATUS, {16'h0, model_last_status});
endtask
