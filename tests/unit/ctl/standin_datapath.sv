module gldpc_datapath
  import gldpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             iss_valid,
  input  logic [1:0]       iss_kind,
  input  logic [5:0]       iss_row,
  input  logic [2:0]       iss_m,
  input  logic [1:0]       iss_q,
  input  logic             iss_half,
  input  logic [3:0]       iss_iter,
  input  logic             iss_first,
  input  logic             iss_last,
  input  logic             iss_fbuf,

  input  logic [3:1]       write_reserved,

  input  logic [7:0][31:0] msg_rd_a,
  input  logic [7:0][31:0] msg_rd_b,
  input  logic [7:0][63:0] llr_rd,

  output logic [7:0]       wr_en,
  output logic [7:0][7:0]  wr_addr,
  output logic [7:0][31:0] wr_data,

  output logic             out_valid,
  output logic [5:0]       out_row,
  output logic [63:0]      out_bits,

  output logic             synd_valid,
  output logic             synd_ok,
  output logic [3:0]       synd_iter
);

  localparam longint OUT_DELAY = 2;
  localparam longint SYND_DELAY = L_SPC + 4;

  typedef struct {
    logic [1:0] kind;
    logic [5:0] row;
    logic [2:0] m;
    logic [1:0] q;
    logic       half;
    logic [3:0] iter;
    logic       first;
    logic       last;
    logic       fbuf;
  } slot_t;

  typedef struct {
    logic [7:0][7:0]  addr;
    logic [7:0][31:0] data;
  } write_t;

  typedef struct {
    logic [5:0]  row;
    logic [63:0] bits;
  } row_t;

  typedef struct {
    logic       ok;
    logic [3:0] iter;
  } synd_t;

  longint           now;
  slot_t            reads[longint];
  write_t           writes[longint];
  row_t             rows[longint];
  synd_t            synds[longint];

  logic [63:0][3:0] frame_llr[64];
  int               converge;
  int               errors;
  int               slots_checked;

  logic [1:0]       last_kind;
  logic [3:0]       last_iter;
  logic [5:0]       next_position;
  longint           last_taken;

  // iteration limit of each well-formed frame, in order, pushed by the bench as it sends the frame
  int               frame_limits[$];
  int               frame_limit;

  // Every message word carries its region, iteration, row and word, so a read
  // of the wrong half, region or row is seen at once.
  function automatic logic [31:0] tag(logic region, logic [3:0] iter, logic [5:0] row, logic [2:0] word);
    return {8'hc5, 3'd0, region, iter, 2'd0, row, 5'd0, word};
  endfunction

  function automatic logic [2:0] tile_band(logic [2:0] m, logic [2:0] word, logic [2:0] group);
    logic [2:0] shift;
    shift = F_MAP[word % 4][group];
    if (word >= 4) begin
      shift = shift + 3'd4;
    end
    return m + shift;
  endfunction

  task automatic fail(string text);
    errors++;
    $error("datapath stand-in: %s", text);
  endtask

  // pass order: prelude R1 T1 T2 R2 R3 T3 ..., output after any row pass. The tile pass of an
  // even last iteration is not issued, and its 64 slots pass empty before the last row pass.
  task automatic check_order(slot_t slot, longint taken);
    logic ok;
    logic skipped;
    ok = 1'b0;
    skipped = (last_kind == 2'd2) && (slot.iter == last_iter + 4'd1) && !slot.iter[0];
    case (slot.kind)
      2'd0: ok = (last_kind == 2'd3);
      2'd1: ok = ((last_kind == 2'd0) && (slot.iter == 4'd1))
              || ((last_kind == 2'd1) && (slot.iter == last_iter + 4'd1) && slot.iter[0])
              || ((last_kind == 2'd2) && (slot.iter == last_iter) && !slot.iter[0])
              || (skipped && (int'(slot.iter) == frame_limit));
      2'd2: ok = (((last_kind == 2'd1) && (slot.iter == last_iter) && slot.iter[0])
              || ((last_kind == 2'd2) && (slot.iter == last_iter + 4'd1) && !slot.iter[0]))
              && (int'(slot.iter) != frame_limit);
      default: ok = (last_kind == 2'd1) || (last_kind == 2'd2);
    endcase
    if (!ok) begin
      fail($sformatf("pass kind %0d iteration %0d after kind %0d iteration %0d, limit %0d", slot.kind, slot.iter, last_kind,
                     last_iter, frame_limit));
    end
    if (ok && (slot.kind == 2'd1) && skipped && (taken - last_taken != 64'd65)) begin
      fail($sformatf("last row pass %0d cycles after the last tile slot, expected 65", taken - last_taken));
    end
    last_kind = slot.kind;
    last_iter = slot.iter;
  endtask

  task automatic take_slot(slot_t slot, longint taken);
    logic [2:0]       word;
    logic [2:0]       group;
    logic [5:0]       row;
    logic [7:0][7:0]  addr;
    logic [7:0][31:0] data;
    logic [63:0]      bits;
    longint           latency;
    logic [2:0]       base;

    base = slot.fbuf ? 3'd4 : 3'd0;
    slots_checked++;

    // slot order inside a pass
    if (slot.first) begin
      if (slot.kind == 2'd0) begin
        if (frame_limits.size() == 0) begin
          fail("prelude of a frame that the bench did not send");
          frame_limit = 8;
        end else begin
          frame_limit = frame_limits.pop_front();
        end
      end
      check_order(slot, taken);
      next_position = '0;
    end
    last_taken = taken;
    if (slot.kind == 2'd2) begin
      if ({slot.q, slot.m, slot.half} != next_position) begin
        fail($sformatf("tile slot q %0d m %0d half %0d out of order", slot.q, slot.m, slot.half));
      end
    end else if (slot.row != next_position) begin
      fail($sformatf("row %0d out of order, expected %0d", slot.row, next_position));
    end
    if (slot.last != (next_position == 6'd63)) begin
      fail("last flag on the wrong slot");
    end
    next_position = next_position + 6'd1;

    // llr reads, with -8 stored as -7
    if ((slot.kind == 2'd0) || (slot.kind == 2'd1)) begin
      for (int lane = 0; lane < 16; lane++) begin
        for (int j = 0; j < 4; j++) begin
          if (llr_rd[base + 3'(j)][4*lane +: 4] == 4'b1000) begin
            fail($sformatf("llr -8 stored in row %0d", slot.row));
          end
        end
      end
    end
    if (slot.kind == 2'd0) begin
      for (int j = 0; j < 4; j++) begin
        for (int n = 0; n < 16; n++) begin
          frame_llr[slot.row][16*j + n] = llr_rd[base + 3'(j)][4*n +: 4];
        end
      end
      // the frame converges at the iteration held in |LLR (0, 0)|, 0 meaning never
      if (slot.row == 6'd0) begin
        converge = (frame_llr[0][0][3]) ? int'(-$signed({1'b1, frame_llr[0][0]})) : int'(frame_llr[0][0]);
      end
    end
    if (slot.kind == 2'd1) begin
      for (int j = 0; j < 4; j++) begin
        for (int n = 0; n < 16; n++) begin
          if (frame_llr[slot.row][16*j + n] !== llr_rd[base + 3'(j)][4*n +: 4]) begin
            fail($sformatf("llr row %0d column %0d differs from the prelude's", slot.row, 16*j + n));
          end
        end
      end
    end

    // message reads and writes
    latency = L_SPC;
    for (int bank = 0; bank < 8; bank++) begin
      case (slot.kind)
        2'd0: begin
          word = 3'(bank) - slot.row[2:0];
          addr[bank] = {1'b0, 1'b0, slot.row};
          data[bank] = tag(1'b0, 4'd0, slot.row, word);
        end

        2'd1: begin
          word = 3'(bank) - slot.row[2:0];
          if ((slot.iter > 4'd1) && (msg_rd_a[bank] !== tag(1'b1, slot.iter - 4'd1, slot.row, word))) begin
            fail($sformatf("row pass %0d row %0d bank %0d read %h", slot.iter, slot.row, bank, msg_rd_a[bank]));
          end
          addr[bank] = {slot.iter[0], 1'b0, slot.row};
          data[bank] = tag(1'b0, slot.iter, slot.row, word);
          if (!slot.row[5]) begin
            latency = L_HAM;
          end
        end

        2'd2: begin
          word = {slot.half, slot.q};
          group = 3'(bank) - word;
          row = {tile_band(slot.m, word, group), group};
          if (msg_rd_a[bank] !== tag(1'b0, slot.iter - 4'd1, row, word)) begin
            fail($sformatf("tile pass %0d group %0d half %0d bank %0d read %h", slot.iter, 8*slot.q + slot.m, slot.half, bank, msg_rd_a[bank]));
          end
          addr[bank] = {slot.iter[0], 1'b1, row};
          data[bank] = tag(1'b1, slot.iter, row, word);
        end

        default: begin
          word = 3'(bank) - slot.row[2:0];
          if (msg_rd_a[bank] !== tag(1'b0, slot.iter, slot.row, word)) begin
            fail($sformatf("output row %0d bank %0d port a read %h", slot.row, bank, msg_rd_a[bank]));
          end
          if ((slot.iter > 4'd1) && (msg_rd_b[bank] !== tag(1'b1, slot.iter - 4'd1, slot.row, word))) begin
            fail($sformatf("output row %0d bank %0d port b read %h", slot.row, bank, msg_rd_b[bank]));
          end
        end
      endcase
    end

    // results, timed from the edge at which the read data were taken
    if (slot.kind != 2'd3) begin
      if (writes.exists(taken + 4 + latency)) begin
        fail($sformatf("two writes at edge %0d", taken + 4 + latency));
      end
      writes[taken + 4 + latency] = '{addr: addr, data: data};
    end
    if ((slot.kind == 2'd1) && slot.last) begin
      synds[taken + SYND_DELAY] = '{ok: (converge != 0) && (int'(slot.iter) >= converge), iter: slot.iter};
    end
    if (slot.kind == 2'd3) begin
      for (int column = 0; column < 64; column++) begin
        bits[column] = frame_llr[slot.row][column][3];
      end
      rows[taken + OUT_DELAY] = '{row: slot.row, bits: bits};
    end
  endtask

  initial begin
    now = 0;
    errors = 0;
    slots_checked = 0;
    converge = 0;
    last_kind = 2'd3;
    last_iter = '0;
    next_position = '0;
    last_taken = 0;
    frame_limit = 8;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      out_valid <= 1'b0;
      out_row <= '0;
      out_bits <= '0;
      synd_valid <= 1'b0;
      synd_ok <= 1'b0;
      synd_iter <= '0;
      reads.delete();
      writes.delete();
      rows.delete();
      synds.delete();
      frame_limits.delete();
      last_kind = 2'd3;
    end else begin
      now <= now + 1;

      if (reads.exists(now)) begin
        take_slot(reads[now], now);
        reads.delete(now);
      end
      if (iss_valid) begin
        reads[now + 2] = '{kind: iss_kind, row: iss_row, m: iss_m, q: iss_q, half: iss_half,
                           iter: iss_iter, first: iss_first, last: iss_last, fbuf: iss_fbuf};
      end

      // write_reserved[n] is high n cycles before the cycle in which wr_en presents a write
      for (int n = 1; n <= 3; n++) begin
        if (write_reserved[n] !== logic'(writes.exists(now + longint'(n) - 1) != 0)) begin
          fail($sformatf("write_reserved[%0d] is %b, a write is %0sdue %0d cycles ahead", n, write_reserved[n],
                         writes.exists(now + longint'(n) - 1) ? "" : "not ", n));
        end
      end

      wr_en <= '0;
      if (writes.exists(now)) begin
        wr_en <= '1;
        wr_addr <= writes[now].addr;
        wr_data <= writes[now].data;
        writes.delete(now);
      end

      out_valid <= 1'b0;
      if (rows.exists(now)) begin
        out_valid <= 1'b1;
        out_row <= rows[now].row;
        out_bits <= rows[now].bits;
        rows.delete(now);
      end

      synd_valid <= 1'b0;
      if (synds.exists(now)) begin
        synd_valid <= 1'b1;
        synd_ok <= synds[now].ok;
        synd_iter <= synds[now].iter;
        synds.delete(now);
      end
    end
  end

endmodule
