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
  bit owed;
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
longint queued_cycle;

// output side
logic [63:0] output_beats [0:63];
longint output_beat_cycle [0:63];
int output_count;
int output_frames;
bit closing_started;
int unsigned owed_total;
longint first_beat_cycles[$];
realtime output_first_ns;
realtime first_beat_ns[$];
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
  closing_started = 1'b0;
  owed_total = 0;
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
                                     converged: frame_converged[frame], owed: 1'b0});
          queued_cycle = cycle;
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
  closing_started = 1'b0;
  owed_total = 0;
  model_frames = 0;
  model_uncorrected = 0;
  model_aborted = 0;
  model_discarded = 0;
  model_last_status = '0;
  model_sequence = '0;
endtask

function automatic int owed_frames();
  int count;

  count = 0;
  foreach (expected_queue[index])
    if (expected_queue[index].owed)
      count++;
  return count;
endfunction

// Every frame passed to the decoder and not yet sent when the decoder is reset
// is owed a closing beat. Beats already in the strip's delay line can still
// finish the head frame or add to it, so an owed frame may yet end whole before
// the first closing beat. Every beat of an input frame cut by the reset counts
// as discarded, those taken before the reset and those dropped after it
// through llr_last.
task automatic note_decoder_reset();
  if (verbose)
    $display("cycle %0d: decoder reset, input frame open %b at beat %0d, output beat %0d, %0d frames owed", cycle,
             frame_open, assemble_count, output_count, expected_queue.size());

  // An llr_last beat taken at the last edge is still in the port flop, and
  // isolation keeps it from the decoder, so its frame is cut.
  if (expected_queue.size() > 0 && queued_cycle == cycle - 1) begin
    if (verbose)
      $display("cycle %0d: frame %0d cut in the port flop", cycle, expected_queue[$].frame);
    void'(expected_queue.pop_back());
    model_discarded += 256;
  end

  if (owed_frames() == 0)
    closing_started = 1'b0;
  owed_total += expected_queue.size() - owed_frames();
  foreach (expected_queue[index])
    expected_queue[index].owed = 1'b1;
  if (frame_open && discard_state == DISCARD_OFF) begin
    model_discarded += assemble_count;
    discard_state = DISCARD_ON;
  end
  assemble_count = 0;
endtask

always @(posedge clk) begin
  if (core_reset_seen && llr_valid === 1'b1 && llr_ready === 1'b1) begin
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

function automatic void complete_frame(input expected_frame_t head, input logic [15:0] status);
  int beat;

  if (output_count != 64) begin
    fail($sformatf("frame %0d ended after %0d beats (status %h)", head.frame, output_count, status));
    return;
  end
  beat = first_mismatch(head.frame, 64);
  if (beat >= 0)
    fail($sformatf("frame %0d beat %0d at cycle %0d: expected %h, got %h", head.frame, beat,
                   output_beat_cycle[beat], out_table[head.frame * 64 + beat], output_beats[beat]));
  if (int'(status[3:0]) != head.iterations || status[4] !== head.converged)
    fail($sformatf("frame %0d status %h: expected iterations %0d converged %0d", head.frame, status,
                   head.iterations, head.converged));
  if (status[7:5] !== 3'b000)
    fail($sformatf("frame %0d status %h: aborted or reserved bits set", head.frame, status));
  if (verbose)
    $display("cycle %0d: frame %0d out, status %h", cycle, head.frame, status);
  first_beat_cycles.push_back(output_beat_cycle[0]);
  first_beat_ns.push_back(output_first_ns);
  output_frames++;
  if (!status[4])
    model_uncorrected++;
endfunction

function automatic void closing_beat(input expected_frame_t head, input logic [15:0] status);
  int cut;

  cut = output_count - 1;
  if (verbose)
    $display("cycle %0d: frame %0d closed after %0d beats, status %h", cycle, head.frame, cut, status);
  if (closing_started && cut != 0)
    fail($sformatf("frame %0d closed after %0d beats, though only the first closing beat ends a cut frame",
                   head.frame, cut));
  if (first_mismatch(head.frame, cut) >= 0)
    fail($sformatf("frame %0d cut after %0d beats: beats before the cut differ", head.frame, cut));
  if (dec_data !== '0)
    fail($sformatf("closing beat of frame %0d: data %h", head.frame, dec_data));
  if (status[7:0] !== 8'h20)
    fail($sformatf("closing beat of frame %0d: status %h, expected %h", head.frame, status,
                   {model_sequence, 8'h20}));
  closing_started = 1'b1;
  model_aborted++;
endfunction

// A dec_last beat ends the frame at the head of the queue: whole when the frame
// is not owed, else by a closing beat unless it ends whole before any closing.
function automatic void frame_end();
  expected_frame_t head;
  logic [15:0] status;

  status = dec_status;
  if (expected_queue.size() == 0) begin
    fail($sformatf("output frame of %0d beats with none expected (status %h)", output_count, status));
  end else begin
    head = expected_queue.pop_front();
    if (head.owed && !closing_started && output_count == 64 && status[5] === 1'b0)
      head.owed = 1'b0;
    if (head.owed)
      closing_beat(head, status);
    else
      complete_frame(head, status);
  end
  if (status[15:8] !== model_sequence)
    fail($sformatf("status %h: sequence expected %0d", status, model_sequence));
  model_frames++;
  model_last_status = status;
  model_sequence++;
endfunction

always @(posedge clk) begin
  if (hold_pending && hold_epoch == reset_epoch &&
      (dec_valid !== 1'b1 || dec_data !== hold_data || dec_last !== hold_last || dec_status !== hold_status))
    fail("offered output beat withdrawn or changed before it was taken");
  hold_pending = core_reset_seen && dec_valid === 1'b1 && dec_ready !== 1'b1;
  hold_data = dec_data;
  hold_last = dec_last;
  hold_status = dec_status;
  hold_epoch = reset_epoch;

  if (core_reset_seen && dec_valid === 1'b1 && dec_ready === 1'b1) begin
    if (rst_n !== 1'b1)
      fail("output beat taken in core reset");
    if (output_count == 0)
      output_first_ns = $realtime;
    output_beats[output_count] = dec_data;
    output_beat_cycle[output_count] = cycle;
    output_count++;
    if (dec_last === 1'b1) begin
      frame_end();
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
    pending = (output_count != 0) || (expected_queue.size() > 0);
    if (!pending)
      break;
    if (cycle - start > limit) begin
      fail($sformatf("%0d frames still expected after %0d cycles", expected_queue.size(), limit));
      break;
    end
    next_cycle();
  end
  expected_queue.delete();
endtask

task automatic check_counters();
  check_register(ADDR_FRAMES, model_frames);
  check_register(ADDR_UNCORRECTED, model_uncorrected);
  check_register(ADDR_ABORTED, model_aborted);
  check_register(ADDR_DISCARDED, model_discarded);
  check_register(ADDR_LAST_STATUS, {16'h0, model_last_status});
endtask
