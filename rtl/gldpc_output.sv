module gldpc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        out_valid,
  input  logic [5:0]  out_row,
  input  logic [63:0] out_bits,

  input  logic [3:0]  result_iter,
  input  logic        result_converged,
  output logic        out_pop,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  output logic        sts_frame_done,
  output logic        sts_converged
);

  localparam int DEPTH = 8;

  logic [63:0]            fifo_data [DEPTH];
  logic                   fifo_last [DEPTH];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic [3:0]             status_iter;
  logic                   status_converged;
  logic                   push;
  logic                   pop;

  assign push = out_valid;
  assign pop = dec_valid && dec_ready;
  assign out_pop = pop;

  // Gates of registers with a reset open while the reset is asserted: each clock edge under reset then
  // clears those registers as it does the free-running ones, also when the reset is low from the start
  logic held_open;

  assign held_open = scan_en || !rst_n;

`ifndef SYNTHESIS
  // the reset opens these gates only while it is asserted: outside reset their test pin follows scan_en
  // (=== so that the four-state checks pass while the reset is still unknown)
  a_held_open: assert property (@(posedge clk) held_open === (scan_en || !rst_n));
`endif

  // row fifo, a gate for each entry
  logic [DEPTH-1:0] entry_open;
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : row
    assign entry_open[entry] = push && write_pointer == 3'(entry);

    gldpc_clock_gate u_gate (.clk(clk), .enable(entry_open[entry]), .test_enable(held_open),
      .gated_clk(entry_clk[entry]));

    logic [63:0] data;
    logic        last;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= out_bits;
        last <= (out_row == 6'd63);
      end
    end

    assign fifo_data[entry] = data;
    assign fifo_last[entry] = last;
  end

  // pointers, open while the fifo holds a row or one arrives
  logic pointer_open;
  logic pointer_clk;

  assign pointer_open = push || dec_valid;

  gldpc_clock_gate u_pointer_gate (.clk(clk), .enable(pointer_open), .test_enable(held_open), .gated_clk(pointer_clk));

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // frame status, taken with row 63
  // Only one closing row can wait in the fifo, because a frame has 64 rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_iter <= '0;
      status_converged <= 1'b0;
    end else if (push && (out_row == 6'd63)) begin
      status_iter <= result_iter;
      status_converged <= result_converged;
    end
  end

  assign dec_valid = (count != 4'd0);
  assign dec_data = fifo_data[read_pointer];
  assign dec_last = dec_valid && fifo_last[read_pointer];
  assign dec_status = dec_last ? {8'h00, 3'b000, status_converged, status_iter} : 16'h0000;

  // frame pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_frame_done <= 1'b0;
      sts_converged <= 1'b0;
    end else begin
      sts_frame_done <= pop && dec_last;
      sts_converged <= pop && dec_last && status_converged;
    end
  end

`ifndef SYNTHESIS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_check
    a_gate_entry: assert property (@(posedge clk) disable iff (!rst_n)
      row[entry].u_gate.enable == (out_valid && write_pointer == 3'(entry)));
  end

  a_gate_pointer: assert property (@(posedge clk) disable iff (!rst_n)
    u_pointer_gate.enable == (out_valid || count != 4'd0));

  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> ((count < 4'(DEPTH)) || pop));

  fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> (count != 4'd0));
`endif

endmodule
