module gldpc_scheduler
  import gldpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      cfg_max_iter,
  input  logic            cfg_early_stop,

  input  logic [1:0]      buf_full,
  output logic [1:0]      buf_release,
  input  logic            loader_idle,

  output logic            iss_valid,
  output logic [1:0]      iss_kind,
  output logic [5:0]      iss_row,
  output logic [2:0]      iss_m,
  output logic [1:0]      iss_q,
  output logic            iss_half,
  output logic [3:0]      iss_iter,
  output logic            iss_first,
  output logic            iss_last,
  output logic            iss_fbuf,

  output logic [7:0]      msg_rd_a_en,
  output logic [7:0][7:0] msg_rd_a_addr,
  output logic [7:0]      msg_rd_b_en,
  output logic [7:0][7:0] msg_rd_b_addr,
  output logic [7:0]      llr_rd_en,
  output logic [5:0]      llr_rd_addr,
  output logic [3:1]      write_reserved,

  input  logic            synd_valid,
  input  logic            synd_ok,
  input  logic [3:0]      synd_iter,

  input  logic            out_pop,
  output logic [3:0]      result_iter,
  output logic            result_converged,

  input  logic            bist_start,
  input  logic            bist_busy,
  output logic            bist_accept,
  output logic            bist_block,

  output logic            sts_idle
);

  localparam logic [1:0] KIND_PRELUDE = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;
  localparam logic [1:0] KIND_TILE = 2'd2;
  localparam logic [1:0] KIND_OUTPUT = 2'd3;

  localparam int LAT_SPC = 7 + L_SPC;
  localparam int LAT_HAM = 7 + L_HAM;
  localparam int RESERVE_W = LAT_HAM + 2;

  localparam logic REGION_V = 1'b0;
  localparam logic REGION_C = 1'b1;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    DRAIN,
    OUTPUT
  } state_t;

  state_t                 state;
  logic [5:0]             slot;
  logic [3:0]             iteration;
  logic                   phase;
  logic                   prelude;
  logic                   frame_buf;
  logic                   read_buf;
  logic [3:0]             max_iter;
  logic                   early_stop;
  logic                   stop_flag;
  logic                   result_known;
  logic [RESERVE_W-1:0]   reserve;
  logic [RESERVE_W-1:0]   reserve_next;
  logic [3:0]             credits;
  logic                   bist_wait;

  logic                   row_pass;
  logic                   hamming_slot;
  logic                   tile_head;
  logic [1:0]             slot_kind;
  logic                   slot_free;
  logic                   stop_hit;
  logic                   stop_now;
  logic                   half_owed;
  logic                   issue_pass;
  logic                   dead_slot;
  logic                   skip_pass;
  logic                   issue_output;
  logic                   issue;
  logic                   last_pass;
  logic                   start;
  logic                   drained;
  logic                   result_hit;
  logic                   idle_now;
  logic [3:0]             frame_max_iter;
  logic [7:0][7:0]        tile_addr;

  // current slot
  assign row_pass = !prelude && (iteration[0] ^ phase);
  assign hamming_slot = row_pass && !slot[5];
  assign tile_head = !prelude && !row_pass && !slot[0];
  assign last_pass = row_pass && (iteration == max_iter);

  always_comb begin
    if (state == OUTPUT) begin
      slot_kind = KIND_OUTPUT;
    end else if (prelude) begin
      slot_kind = KIND_PRELUDE;
    end else if (row_pass) begin
      slot_kind = KIND_ROW;
    end else begin
      slot_kind = KIND_TILE;
    end
  end

  // write-slot reservation
  // A tile group's first half also needs the next cycle, so the two halves
  // always issue back to back.
  always_comb begin
    if (hamming_slot) begin
      slot_free = !reserve[LAT_HAM + 1];
    end else if (tile_head) begin
      slot_free = !reserve[LAT_SPC + 1] && !reserve[LAT_SPC + 2];
    end else begin
      slot_free = !reserve[LAT_SPC + 1];
    end
  end

  // early stop
  assign stop_hit = early_stop && synd_valid && synd_ok && (synd_iter != 4'd0) && (state == PASS);
  assign stop_now = stop_flag || stop_hit;
  assign half_owed = iss_valid && (iss_kind == KIND_TILE) && !iss_half;
  assign result_hit = synd_valid && !result_known && (synd_iter != 4'd0)
                      && ((state == PASS) || (state == DRAIN))
                      && ((synd_iter == max_iter) || (early_stop && synd_ok));

  // issue
  // The tile pass of an even last iteration writes C(N), which nothing reads: its slots pass
  // without issue, and the row pass that follows keeps its place in the frame.
  assign dead_slot = (state == PASS) && !prelude && !row_pass && (iteration == max_iter);
  assign skip_pass = dead_slot && !stop_now;
  assign issue_pass = (state == PASS) && slot_free && !dead_slot && (!stop_now || half_owed);
  assign issue_output = (state == OUTPUT) && (credits != 4'd0);
  assign issue = issue_pass || issue_output;

  always_comb begin
    reserve_next = reserve >> 1;
    if (issue_pass) begin
      if (hamming_slot) begin
        reserve_next[LAT_HAM] = 1'b1;
      end else begin
        reserve_next[LAT_SPC] = 1'b1;
      end
    end
  end

  assign drained = (reserve == '0) && result_known;
  assign start = (state == IDLE) && buf_full[read_buf] && !bist_block;

  // iteration limit, 0 and above 8 act as 8
  always_comb begin
    if ((cfg_max_iter == 4'd0) || (cfg_max_iter > 4'd8)) begin
      frame_max_iter = 4'd8;
    end else begin
      frame_max_iter = cfg_max_iter;
    end
  end

  // frame and pass sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      iteration <= '0;
      phase <= 1'b0;
      prelude <= 1'b0;
      frame_buf <= 1'b0;
      read_buf <= 1'b0;
      max_iter <= 4'd8;
      early_stop <= 1'b0;
      stop_flag <= 1'b0;
      result_known <= 1'b0;
      result_iter <= '0;
      result_converged <= 1'b0;
      buf_release <= '0;
    end else begin
      buf_release <= '0;

      if (result_hit) begin
        result_known <= 1'b1;
        result_iter <= synd_iter;
        result_converged <= synd_ok;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS;
            slot <= '0;
            iteration <= '0;
            phase <= 1'b0;
            prelude <= 1'b1;
            frame_buf <= read_buf;
            max_iter <= frame_max_iter;
            early_stop <= cfg_early_stop;
            stop_flag <= 1'b0;
            result_known <= 1'b0;
          end
        end

        PASS: begin
          if (stop_hit) begin
            stop_flag <= 1'b1;
          end
          if (stop_now && !half_owed) begin
            state <= DRAIN;
          end else if (issue_pass || skip_pass) begin
            slot <= slot + 6'd1;
            if (stop_now) begin
              state <= DRAIN;
            end else if (slot == 6'd63) begin
              if (prelude) begin
                prelude <= 1'b0;
                iteration <= 4'd1;
                phase <= 1'b0;
              end else if (last_pass) begin
                state <= DRAIN;
              end else if (!phase) begin
                phase <= 1'b1;
              end else begin
                iteration <= iteration + 4'd1;
                phase <= 1'b0;
              end
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= OUTPUT;
            slot <= '0;
            read_buf <= !read_buf;
            buf_release[frame_buf] <= 1'b1;
          end
        end

        OUTPUT: begin
          if (issue_output) begin
            slot <= slot + 6'd1;
            if (slot == 6'd63) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_reserved = reserve[3:1];

  // reservation and output credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= '0;
      credits <= 4'd8;
    end else begin
      reserve <= reserve_next;
      credits <= credits - {3'd0, issue_output} + {3'd0, out_pop};
    end
  end

  // tile read addresses
  // Bank n holds word k of the tile row whose lane group is (n - k) mod 8.
  always_comb begin
    logic [2:0] word;
    logic [2:0] group;
    logic [2:0] band;
    word = {slot[0], slot[5:4]};
    for (int bank = 0; bank < 8; bank++) begin
      group = 3'(bank) - word;
      band = slot[3:1] + F_MAP[slot[5:4]][group] + {slot[0], 2'b00};
      tile_addr[bank] = {!iteration[0], REGION_V, band, group};
    end
  end

  // read enables, one cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      msg_rd_a_en <= '0;
      msg_rd_b_en <= '0;
      llr_rd_en <= '0;
    end else begin
      iss_valid <= issue;
      msg_rd_a_en <= '0;
      msg_rd_b_en <= '0;
      llr_rd_en <= '0;

      if (issue) begin
        case (slot_kind)
          KIND_PRELUDE: begin
            llr_rd_en <= frame_buf ? 8'hf0 : 8'h0f;
          end

          KIND_ROW: begin
            llr_rd_en <= frame_buf ? 8'hf0 : 8'h0f;
            msg_rd_a_en <= (iteration == 4'd1) ? 8'h00 : 8'hff;
          end

          KIND_TILE: begin
            msg_rd_a_en <= 8'hff;
          end

          default: begin
            msg_rd_a_en <= 8'hff;
            msg_rd_b_en <= (result_iter == 4'd1) ? 8'h00 : 8'hff;
          end
        endcase
      end
    end
  end

  // descriptor and read addresses, loaded at issue
  logic descriptor_clk;
  logic port_b_clk;

  // Gates of registers with a reset open while the reset is asserted: each clock edge under reset then
  // clears those registers as it does the free-running ones, also when the reset is low from the start
  logic held_open;

  assign held_open = scan_en || !rst_n;

`ifndef SYNTHESIS
  // the reset opens these gates only while it is asserted: outside reset their test pin follows scan_en
  // (=== so that the four-state checks pass while the reset is still unknown)
  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

  gldpc_clock_gate u_descriptor_gate (.clk(clk), .enable(issue), .test_enable(held_open), .gated_clk(descriptor_clk));
  gldpc_clock_gate u_port_b_gate (.clk(clk), .enable(issue_output), .test_enable(held_open), .gated_clk(port_b_clk));

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_kind <= KIND_PRELUDE;
      iss_row <= '0;
      iss_m <= '0;
      iss_q <= '0;
      iss_half <= 1'b0;
      iss_iter <= '0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      iss_fbuf <= 1'b0;
      msg_rd_a_addr <= '0;
      llr_rd_addr <= '0;
    end else begin
      iss_kind <= slot_kind;
      iss_row <= slot;
      iss_m <= slot[3:1];
      iss_q <= slot[5:4];
      iss_half <= slot[0];
      iss_first <= (slot == 6'd0);
      iss_last <= (slot == 6'd63);
      iss_fbuf <= frame_buf;
      llr_rd_addr <= slot;

      case (slot_kind)
        KIND_PRELUDE: begin
          iss_iter <= '0;
        end

        KIND_ROW: begin
          iss_iter <= iteration;
          for (int bank = 0; bank < 8; bank++) begin
            msg_rd_a_addr[bank] <= {!iteration[0], REGION_C, slot};
          end
        end

        KIND_TILE: begin
          iss_iter <= iteration;
          msg_rd_a_addr <= tile_addr;
        end

        default: begin
          iss_iter <= result_iter;
          for (int bank = 0; bank < 8; bank++) begin
            msg_rd_a_addr[bank] <= {result_iter[0], REGION_V, slot};
          end
        end
      endcase
    end
  end

  always_ff @(posedge port_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_rd_b_addr <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        msg_rd_b_addr[bank] <= {!result_iter[0], REGION_C, slot};
      end
    end
  end

  // idle and memory test handoff
  assign idle_now = (state == IDLE) && (buf_full == 2'b00) && (credits == 4'd8) && !bist_block && loader_idle;
  assign bist_accept = bist_start && sts_idle;
  assign bist_block = bist_accept || bist_wait || bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      bist_wait <= 1'b0;
    end else begin
      sts_idle <= idle_now;
      if (bist_accept) begin
        bist_wait <= 1'b1;
      end else if (bist_busy) begin
        bist_wait <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // from a random start, registers mean nothing until a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_gate_descriptor: assert property (@(posedge clk) disable iff (!rst_n)
    u_descriptor_gate.enable == (((state == PASS) && slot_free && !dead_slot && (!stop_now || half_owed))
                                 || ((state == OUTPUT) && credits != 4'd0)));

  a_gate_port_b: assert property (@(posedge clk) disable iff (!rst_n)
    u_port_b_gate.enable == ((state == OUTPUT) && credits != 4'd0));

  // a slot leaves the scheduler only in the cycle after its issue, never across a reset
  a_issue_registered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    iss_valid == $past(issue));

  a_issue_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    !rst_n |-> !iss_valid);

  // no slot of the tile pass of the last iteration is issued, and that pass still takes its 64 cycles
  a_dead_pass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    iss_valid && iss_kind == KIND_TILE |-> iss_iter != max_iter);

  a_dead_pass_length: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    dead_slot && !stop_now |=> slot == $past(slot) + 6'd1);

  no_double_write: assert property (@(posedge clk) disable iff (!rst_n)
    issue_pass |-> !reserve[(hamming_slot ? LAT_HAM : LAT_SPC) + 1]);

  half_follows_half: assert property (@(posedge clk) disable iff (!rst_n)
    (iss_valid && (iss_kind == KIND_TILE) && !iss_half) |=>
    (iss_valid && (iss_kind == KIND_TILE) && iss_half && (iss_m == $past(iss_m)) && (iss_q == $past(iss_q))));

  half_after_half: assert property (@(posedge clk) disable iff (!rst_n)
    (iss_valid && (iss_kind == KIND_TILE) && iss_half) |->
    ($past(iss_valid) && ($past(iss_kind) == KIND_TILE) && !$past(iss_half)));

  no_issue_in_bist: assert property (@(posedge clk) disable iff (!rst_n)
    iss_valid |-> !bist_busy);

  output_after_writes: assert property (@(posedge clk) disable iff (!rst_n)
    issue_output |-> (reserve[RESERVE_W-1:1] == '0));

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits <= 4'd8);
`endif

endmodule
