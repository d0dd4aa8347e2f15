module gldpc_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       bist_start,
  output logic       bist_busy,
  output logic       bist_done,

  output logic       march_enable,
  output logic       march_clear,
  output logic       march_port,
  output logic       march_read,
  output logic       march_write,
  output logic [7:0] march_addr,
  output logic       march_background,
  output logic       march_invert
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  // guard cycles around the change of BIST_EN at the macros
  localparam logic [2:0] ENABLE_ON = 3'd0;
  localparam logic [2:0] RUN_START = 3'd3;
  localparam logic [2:0] ENABLE_OFF = 3'd3;
  localparam logic [2:0] FINISH = 3'd7;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] LAST_ADDR = 8'd255;

  state_t     state;
  logic [2:0] guard;
  logic       port;
  logic       background;
  logic [2:0] element;
  logic [1:0] step;
  logic [7:0] addr;

  // operation of the current step
  logic op_write;
  logic op_invert;

  assign op_write = (step == 2'd2);
  assign op_invert = ~element[0] ^ step[1];

  // sequence position after the current step
  logic       down;
  logic       last_step;
  logic       last_addr;
  logic       last_element;
  logic       last_pass;
  logic [2:0] next_element;
  logic       next_down;
  logic [1:0] first_step;
  logic [1:0] next_first_step;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_step = (element == LAST_ELEMENT) ? (step == 2'd1) : (step == 2'd3);
  assign last_addr = down ? (addr == 8'd0) : (addr == LAST_ADDR);
  assign last_element = (element == LAST_ELEMENT);
  assign last_pass = port && background;
  assign next_element = last_element ? 3'd0 : element + 3'd1;
  assign next_down = (next_element == 3'd3) || (next_element == 3'd4);
  assign first_step = (element == 3'd0) ? 2'd2 : 2'd0;
  assign next_first_step = (next_element == 3'd0) ? 2'd2 : 2'd0;

  // the controller runs only from a start to the end of busy
  logic run_open;
  logic run_clk;

  assign run_open = bist_start || bist_busy;

  // Gates of registers with a reset open while the reset is asserted: each clock edge under reset then
  // clears those registers as it does the free-running ones, also when the reset is low from the start
  logic held_open;

  assign held_open = scan_en || !rst_n;

`ifndef SYNTHESIS
  // the reset opens these gates only while it is asserted: outside reset their test pin follows scan_en
  // (=== so that the four-state checks pass while the reset is still unknown)
  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

  gldpc_clock_gate u_run_gate (.clk(clk), .enable(run_open), .test_enable(held_open), .gated_clk(run_clk));

  // flag clear, a pulse at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_clear <= 1'b0;
    end else begin
      march_clear <= (state == IDLE) && bist_start;
    end
  end

  // control
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      march_enable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= ENTER;
            guard <= '0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        ENTER: begin
          guard <= guard + 3'd1;
          if (guard == ENABLE_ON) begin
            march_enable <= 1'b1;
          end
          if (guard == RUN_START) begin
            state <= RUN;
          end
        end
        RUN: begin
          guard <= '0;
          if (last_step && last_addr && last_element && last_pass) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          guard <= guard + 3'd1;
          if (guard == ENABLE_OFF) begin
            march_enable <= 1'b0;
          end
          if (guard == FINISH) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sequence counters
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= 1'b0;
      background <= 1'b0;
      element <= '0;
      step <= 2'd2;
      addr <= '0;
    end else if (state != RUN) begin
      port <= 1'b0;
      background <= 1'b0;
      element <= '0;
      step <= 2'd2;
      addr <= '0;
    end else if (!last_step) begin
      step <= step + 2'd1;
    end else if (!last_addr) begin
      step <= first_step;
      addr <= down ? addr - 8'd1 : addr + 8'd1;
    end else begin
      step <= next_first_step;
      addr <= next_down ? LAST_ADDR : 8'd0;
      element <= next_element;
      if (last_element) begin
        background <= ~background;
        if (background) begin
          port <= ~port;
        end
      end
    end
  end

  // broadcast operation
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      march_port <= 1'b0;
      march_read <= 1'b0;
      march_write <= 1'b0;
      march_addr <= '0;
      march_background <= 1'b0;
      march_invert <= 1'b0;
    end else begin
      march_port <= port;
      march_read <= (state == RUN) && !op_write;
      march_write <= (state == RUN) && op_write;
      march_addr <= addr;
      march_background <= background;
      march_invert <= op_invert;
    end
  end

`ifndef SYNTHESIS
  a_gate_run: assert property (@(posedge clk) disable iff (!rst_n) u_run_gate.enable == (bist_start || bist_busy));
`endif

endmodule
