module gldpc_power_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        rail_good,

  input  logic        pd_req,
  input  logic [15:0] pd_wait,
  input  logic        bist_req,

  input  logic        input_open,
  input  logic        input_idle,
  input  logic        output_empty,
  input  logic        core_idle,
  input  logic        core_bist_busy,

  output logic        isolate,
  output logic        decoder_clock_enable,
  output logic        decoder_rst_n,
  output logic        decoder_in_reset,
  output logic        loss_seen,
  output logic        rail_good_seen,
  output logic        input_accept_next,
  output logic        input_finish_next,
  output logic        input_drop_enable,
  output logic        decoder_open,
  output logic        decoder_open_next,
  output logic        bist_start,

  output logic [2:0]  state_code,
  output logic        decoder_on,
  output logic        rail_off_ok,
  output logic        isolation_status
);

  typedef enum logic [2:0] {
    OFF     = 3'd0,
    RESET   = 3'd1,
    WAKE    = 3'd2,
    ON      = 3'd3,
    STOP_IN = 3'd4,
    DRAIN   = 3'd5,
    DOWN    = 3'd6
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        expired;
  logic        pd_req_seen;
  logic        loss;
  logic        loss_set_n;
  logic        loss_clear;
  logic        isolate_held;
  logic        isolate_next;
  logic        clock_next;
  logic        reset_next;
  logic        bist_req_seen;
  logic [2:0]  bist_guard;
  logic        bist_pending;

  // crossings
  gldpc_sync u_pd_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pd_req),
    .q     (pd_req_seen)
  );

  gldpc_sync #(.RESET_VALUE(1'b1)) u_loss_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loss),
    .q     (loss_seen)
  );

  gldpc_sync u_rail_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rail_good),
    .q     (rail_good_seen)
  );

  // rail-loss flop
  assign loss_set_n = rst_n & (rail_good | scan_mode);
  assign loss_clear = loss_seen & decoder_in_reset & (state == OFF);

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss <= 1'b1;
    end else if (loss_clear) begin
      loss <= 1'b0;
    end
  end

  // next state
  assign expired = count >= pd_wait;

  always_comb begin
    state_next = state;
    count_next = 16'd0;
    case (state)
      OFF: begin
        // with a request pending, go straight to DOWN, since the decoder is already reset, isolated and unclocked
        if (pd_req_seen) begin
          state_next = DOWN;
          count_next = 16'd2;
        end else if (rail_good_seen && !loss_seen) begin
          state_next = RESET;
        end
      end
      RESET: begin
        if (loss_seen) begin
          state_next = OFF;
        end else if (count == 16'd7) begin
          state_next = WAKE;
        end else begin
          count_next = count + 16'd1;
        end
      end
      WAKE: begin
        if (loss_seen) begin
          state_next = OFF;
        end else if (count == 16'd1) begin
          state_next = ON;
        end else begin
          count_next = count + 16'd1;
        end
      end
      ON: begin
        if (loss_seen) begin
          state_next = OFF;
        end else if (pd_req_seen && !core_bist_busy && !bist_pending) begin
          state_next = STOP_IN;
        end
      end
      STOP_IN: begin
        if (loss_seen) begin
          state_next = OFF;
        end else if (!pd_req_seen) begin
          state_next = ON;
        end else if ((input_idle && !input_open) || expired) begin
          state_next = DRAIN;
        end else begin
          count_next = count + 16'd1;
        end
      end
      DRAIN: begin
        if (loss_seen) begin
          state_next = OFF;
        end else if (!pd_req_seen) begin
          state_next = ON;
        end else if ((core_idle && output_empty) || expired) begin
          state_next = DOWN;
        end else begin
          count_next = count + 16'd1;
        end
      end
      DOWN: begin
        // isolation, then clock stop, then reset, one cycle apart; a rail loss here changes nothing
        if (count < 16'd2) begin
          count_next = count + 16'd1;
        end else if (!pd_req_seen && rail_good_seen) begin
          state_next = OFF;
        end else begin
          count_next = count;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // decoder controls
  assign isolate_next = !((state_next == ON) || (state_next == STOP_IN) || (state_next == DRAIN));
  assign clock_next = (state_next == RESET) || (state_next == WAKE) || !isolate_next || ((state_next == DOWN) && (count_next == 16'd0));
  assign reset_next = (state_next == OFF) || (state_next == RESET) || ((state_next == DOWN) && (count_next >= 16'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= 16'd0;
      isolate_held <= 1'b1;
      decoder_clock_enable <= 1'b0;
      decoder_in_reset <= 1'b1;
    end else begin
      state <= state_next;
      count <= count_next;
      isolate_held <= isolate_next;
      decoder_clock_enable <= clock_next;
      decoder_in_reset <= reset_next;
    end
  end

  assign isolate = !scan_mode & (isolate_held | loss);
  assign decoder_rst_n = scan_mode ? rst_n : !decoder_in_reset;

  // input stream control
  assign input_accept_next = state_next == ON;
  assign input_finish_next = state_next == STOP_IN;
  assign input_drop_enable = (state == ON) || (state == STOP_IN);

  // no handshake with the decoder while the sequencer isolates it, since the clamps hide its side
  assign decoder_open = !isolate_held;
  assign decoder_open_next = !isolate_next;

  // bist start, with power-down held off until the delayed bist_busy shows the start
  assign bist_pending = bist_start | (bist_guard != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req_seen <= 1'b0;
      bist_start <= 1'b0;
      bist_guard <= 3'd0;
    end else begin
      bist_req_seen <= bist_req;
      bist_start <= bist_req && !bist_req_seen && (state_next == ON) && !pd_req_seen && core_idle && !core_bist_busy && !bist_pending;
      if (bist_start) begin
        bist_guard <= 3'd4;
      end else if (bist_guard != 3'd0) begin
        bist_guard <= bist_guard - 3'd1;
      end
    end
  end

  // status
  assign state_code = state;
  assign decoder_on = state == ON;
  assign rail_off_ok = (state == DOWN) && decoder_in_reset;
  assign isolation_status = isolate_held | loss_seen;

endmodule
