// reference decoder of the bench, written from the decoding rules

localparam int MODEL_OFFSET = 1;
localparam int MODEL_BETA = 6;

// Loop bounds are variables, so the simulator builds loops rather than
// unrolled copies, which took the C++ compiler over half an hour.
int side = 64;
int half_side = 32;
int check_size = 16;
int tile_checks = 256;
int word_lanes = 8;
int frame_beats = 256;

int model_llr [0:63][0:63];
int model_v [0:63][0:63];
int model_v_next [0:63][0:63];
int model_c [0:63][0:63];
int model_c_next [0:63][0:63];
bit model_decision [0:63][0:63];

// members of tile check n as row and column
int tile_row [0:255][0:15];
int tile_column [0:255][0:15];
bit tables_built;

function automatic int sat7(int value);
  if (value > 7)
    return 7;
  if (value < -7)
    return -7;
  return value;
endfunction

function automatic int magnitude_of(int value);
  return (value < 0) ? -value : value;
endfunction

task automatic build_tile_tables();
  int count [0:255];
  int seen [0:63][0:63];
  int row;
  int column;
  int offset;
  int check;
  int shift;
  int q;
  int m;
  int half;
  int b;

  for (int check = 0; check < tile_checks; check++)
    count[check] = 0;
  for (int x = 0; x < side; x++)
    for (int c = 0; c < side; c++)
      seen[x][c] = 0;
  for (int group = 0; group < half_side; group++)
    for (int word = 0; word < check_size; word++) begin
      q = group / 8;
      m = group % 8;
      half = word / 8;
      b = word % 8;
      shift = (int'(gldpc_pkg::F_MAP[q][b]) + 4 * half) % 8;
      row = 8 * ((m + shift) % 8) + b;
      offset = (int'(gldpc_pkg::U_MUL[half][b]) * m + int'(gldpc_pkg::V_MUL[half][b]) * q) % 8;
      for (int lane = 0; lane < word_lanes; lane++) begin
        column = q + 4 * half + 8 * lane;
        check = 8 * (8 * q + m) + (int'(gldpc_pkg::SIGMA[half][b][lane]) + offset) % 8;
        if (count[check] < 16) begin
          tile_row[check][count[check]] = row;
          tile_column[check][count[check]] = column;
        end
        count[check]++;
        seen[row][column]++;
      end
    end

  // every tile check takes 16 bits, every bit lies in one tile check
  for (int check = 0; check < tile_checks; check++)
    if (count[check] != 16)
      fail($sformatf("bench model: tile check %0d has %0d bits", check, count[check]));
  for (int x = 0; x < side; x++)
    for (int c = 0; c < side; c++)
      if (seen[x][c] != 1)
        fail($sformatf("bench model: bit (%0d, %0d) in %0d tile checks", x, c, seen[x][c]));
  tables_built = 1'b1;
endtask

// offset min-sum over the inputs, extrinsic outputs in place
function automatic void min_sum(ref int values [16]);
  int least;
  int next;
  int index;
  bit parity;
  int size;

  least = 99;
  next = 99;
  index = 0;
  parity = 1'b0;
  for (int j = 0; j < check_size; j++) begin
    if (magnitude_of(values[j]) < least) begin
      next = least;
      least = magnitude_of(values[j]);
      index = j;
    end else if (magnitude_of(values[j]) < next) begin
      next = magnitude_of(values[j]);
    end
    parity ^= (values[j] < 0);
  end
  for (int j = 0; j < check_size; j++) begin
    size = (j == index) ? next : least;
    size = (size > MODEL_OFFSET) ? size - MODEL_OFFSET : 0;
    values[j] = (parity ^ (values[j] < 0)) ? -size : size;
  end
endfunction

// Chase soft-output decoding of one extended Hamming (32,26) check
function automatic void chase(ref int values [32]);
  bit hard [32];
  int size [32];
  int least;
  int second;
  logic [31:0] word;
  logic [31:0] candidate [4];
  bit valid [4];
  int metric [4];
  int best;
  int syndrome;
  bit parity;
  int competitor;
  int difference;
  bit decision;

  for (int p = 0; p < half_side; p++) begin
    hard[p] = (values[p] < 0);
    size[p] = magnitude_of(values[p]);
    word[p] = hard[p];
  end
  least = 0;
  for (int p = 1; p < half_side; p++)
    if (size[p] < size[least])
      least = p;
  second = (least == 0) ? 1 : 0;
  for (int p = 0; p < half_side; p++)
    if (p != least && size[p] < size[second])
      second = p;

  // test patterns
  best = -1;
  for (int t = 0; t < 4; t++) begin
    candidate[t] = word;
    if (t & 1)
      candidate[t][least] ^= 1'b1;
    if (t & 2)
      candidate[t][second] ^= 1'b1;
    syndrome = 0;
    parity = 1'b0;
    for (int p = 0; p < half_side; p++)
      if (candidate[t][p]) begin
        syndrome ^= p;
        parity ^= 1'b1;
      end
    valid[t] = 1'b1;
    if (parity)
      candidate[t][syndrome] ^= 1'b1;
    else if (syndrome != 0)
      valid[t] = 1'b0;
    metric[t] = 0;
    for (int p = 0; p < half_side; p++)
      if (candidate[t][p] != word[p])
        metric[t] += size[p];
    if (valid[t] && (best < 0 || metric[t] < metric[best]))
      best = t;
  end

  // soft outputs
  for (int p = 0; p < half_side; p++) begin
    decision = candidate[best][p];
    competitor = -1;
    for (int t = 0; t < 4; t++)
      if (valid[t] && candidate[t][p] != decision && (competitor < 0 || metric[t] < competitor))
        competitor = metric[t];
    if (competitor < 0) begin
      values[p] = decision ? -MODEL_BETA : MODEL_BETA;
    end else begin
      difference = competitor - metric[best] + ((decision == hard[p]) ? -size[p] : size[p]);
      values[p] = decision ? sat7(-difference) : sat7(difference);
    end
  end
endfunction

// row pass: V(i) from LLR and C(i-1), decisions
task automatic model_row_pass();
  int segment [16];
  int half [32];

  for (int x = 0; x < side; x++) begin
    if (x < 32) begin
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < half_side; p++)
          half[p] = sat7(model_llr[x][32 * h + p] + model_c[x][32 * h + p]);
        chase(half);
        for (int p = 0; p < half_side; p++)
          model_v_next[x][32 * h + p] = sat7(model_llr[x][32 * h + p] + half[p]);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < check_size; j++)
          segment[j] = sat7(model_llr[x][16 * s + j] + model_c[x][16 * s + j]);
        min_sum(segment);
        for (int j = 0; j < check_size; j++)
          model_v_next[x][16 * s + j] = sat7(model_llr[x][16 * s + j] + segment[j]);
      end
    end
    for (int c = 0; c < side; c++)
      model_decision[x][c] = (model_v_next[x][c] + model_c[x][c] < 0);
  end
endtask

// tile pass: C(i) from V(i-1)
task automatic model_tile_pass();
  int inputs [16];

  for (int check = 0; check < tile_checks; check++) begin
    for (int j = 0; j < check_size; j++)
      inputs[j] = model_v[tile_row[check][j]][tile_column[check][j]];
    min_sum(inputs);
    for (int j = 0; j < check_size; j++)
      model_c_next[tile_row[check][j]][tile_column[check][j]] = inputs[j];
  end
endtask

function automatic bit model_satisfied();
  int syndrome;
  bit parity;

  for (int x = 0; x < half_side; x++)
    for (int h = 0; h < 2; h++) begin
      syndrome = 0;
      parity = 1'b0;
      for (int p = 0; p < half_side; p++)
        if (model_decision[x][32 * h + p]) begin
          syndrome ^= p;
          parity ^= 1'b1;
        end
      if (syndrome != 0 || parity)
        return 1'b0;
    end
  for (int x = 32; x < side; x++)
    for (int s = 0; s < 4; s++) begin
      parity = 1'b0;
      for (int j = 0; j < check_size; j++)
        parity ^= model_decision[x][16 * s + j];
      if (parity)
        return 1'b0;
    end
  for (int check = 0; check < tile_checks; check++) begin
    parity = 1'b0;
    for (int j = 0; j < check_size; j++)
      parity ^= model_decision[tile_row[check][j]][tile_column[check][j]];
    if (parity)
      return 1'b0;
  end
  return 1'b1;
endfunction

logic [63:0] model_rows [0:63];
logic [15:0] model_status;

// decodes one frame of llr_table into model_rows and model_status
task automatic model_decode(input int frame, input int max_iter, input bit early_stop);
  logic [3:0] value;
  bit satisfied;
  int iterations;

  if (!tables_built)
    build_tile_tables();
  if (max_iter < 1 || max_iter > 8)
    max_iter = 8;
  for (int beat = 0; beat < frame_beats; beat++)
    for (int j = 0; j < check_size; j++) begin
      value = llr_table[frame * 256 + beat][4 * j +: 4];
      model_llr[beat / 4][16 * (beat % 4) + j] = sat7(int'($signed(value)));
    end
  for (int x = 0; x < side; x++)
    for (int c = 0; c < side; c++) begin
      model_c[x][c] = 0;
      model_v[x][c] = model_llr[x][c];
    end

  // flooding: the row pass reads C(i-1), the tile pass V(i-1)
  iterations = 0;
  satisfied = 1'b0;
  for (int i = 1; i <= max_iter; i++) begin
    model_row_pass();
    satisfied = model_satisfied();
    iterations = i;
    if (i == max_iter || (early_stop && satisfied))
      break;
    model_tile_pass();
    model_c = model_c_next;
    model_v = model_v_next;
  end

  for (int x = 0; x < side; x++)
    for (int c = 0; c < side; c++)
      model_rows[x][c] = model_decision[x][c];
  model_status = {8'h00, 3'b000, satisfied, 4'(iterations)};
endtask

// One process runs the model, so its code is built once. A caller sets the
// request and waits until the process clears it.
int model_frame;
int model_max_iter;
bit model_early_stop;
bit model_request = 1'b0;

initial begin
  forever begin
    wait (model_request);
    model_decode(model_frame, model_max_iter, model_early_stop);
    model_request = 1'b0;
  end
end

task automatic run_model(input int frame, input int max_iter, input bit early_stop);
  model_frame = frame;
  model_max_iter = max_iter;
  model_early_stop = early_stop;
  model_request = 1'b1;
  wait (!model_request);
endtask

// the bench model against every frame of the reference vectors
task automatic check_model();
  int wrong;

  for (int frame = 0; frame < frames_loaded; frame++) begin
    run_model(frame, cfg_max_iter(frame), cfg_early_stop(frame));
    wrong = 0;
    for (int x = 0; x < side; x++)
      if (model_rows[x] !== out_table[frame * 64 + x])
        wrong++;
    if (wrong != 0 || model_status !== status_table[frame])
      fail($sformatf("bench model: vector frame %0d gives status %h and %0d rows unlike the vectors (status %h)",
                     frame, model_status, wrong, status_table[frame]));
  end
endtask
