module gldpc_port_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] core_dec_data,
  input  logic        core_dec_valid,
  input  logic        core_dec_last,
  input  logic [15:0] core_dec_status,
  output logic        core_dec_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  input  logic        decoder_in_reset,
  input  logic        loss_seen,
  input  logic        take_enable_next,
  output logic        output_closed,

  output logic        sent_last,
  output logic [15:0] sent_status
);

  localparam int LINE = 3;
  localparam int DEPTH = 4;
  localparam int CAPACITY = DEPTH + 1;
  localparam logic [7:0] ABORTED_STATUS = 8'h20;

  logic [LINE-1:0]        line_valid;
  logic [LINE-1:0][63:0]  line_data;
  logic [LINE-1:0]        line_last;
  logic [LINE-1:0][7:0]   line_status;
  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0][15:0] fifo_status;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic [2:0]             held;
  logic [2:0]             held_next;
  logic                   capture;
  logic                   arrive;
  logic                   drop_arrival;
  logic                   push_beat;
  logic                   line_empty;
  logic                   close_pending;
  logic                   close_pending_next;
  logic                   close_now;
  logic                   close_skip;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_last;
  logic [15:0]            push_status;
  logic                   frame_open;
  logic [7:0]             sequence_number;
  logic                   take;
  logic                   port_free;
  logic                   load_from_fifo;
  logic                   load_from_push;
  logic                   fifo_write;

  // delay line, one stage longer than the rail-loss synchronizer
  assign capture = core_dec_valid & core_dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_data <= '0;
      line_last <= '0;
      line_status <= '0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], capture};
      line_data <= {line_data[LINE-2:0], core_dec_data};
      line_last <= {line_last[LINE-2:0], core_dec_last};
      line_status <= {line_status[LINE-2:0], core_dec_status[7:0]};
    end
  end

  // a beat leaving the line is dropped when the rail loss was seen one edge after its capture
  assign arrive = line_valid[LINE-1];
  assign drop_arrival = arrive & loss_seen;
  assign push_beat = arrive & !loss_seen;
  assign line_empty = line_valid == '0;

  // closing beat after a decoder reset
  assign close_now = close_pending & line_empty & frame_open & (held < 3'(CAPACITY));
  assign close_skip = close_pending & line_empty & !frame_open;
  assign close_pending_next = decoder_in_reset | (close_pending & !close_now & !close_skip);

  assign push = push_beat | close_now;
  assign push_last = push_beat ? line_last[LINE-1] : 1'b1;
  assign push_data = push_beat ? line_data[LINE-1] : 64'd0;

  always_comb begin
    push_status = 16'd0;
    if (push_last && push_beat) begin
      push_status = {sequence_number, line_status[LINE-1]};
    end else if (push_last) begin
      push_status = {sequence_number, ABORTED_STATUS};
    end
  end

  // port register and buffer
  assign take = dec_valid & dec_ready;
  assign port_free = !dec_valid | take;
  assign load_from_fifo = port_free & (fifo_count != 3'd0);
  assign load_from_push = port_free & (fifo_count == 3'd0) & push;
  assign fifo_write = push & !load_from_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data <= '0;
      fifo_last <= '0;
      fifo_status <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_write) begin
        fifo_data[write_pointer] <= push_data;
        fifo_last[write_pointer] <= push_last;
        fifo_status[write_pointer] <= push_status;
        write_pointer <= write_pointer + 2'd1;
      end
      if (load_from_fifo) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_write) - 3'(load_from_fifo);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 64'd0;
      dec_last <= 1'b0;
      dec_status <= 16'd0;
    end else if (load_from_fifo) begin
      dec_valid <= 1'b1;
      dec_data <= fifo_data[read_pointer];
      dec_last <= fifo_last[read_pointer];
      dec_status <= fifo_status[read_pointer];
    end else if (load_from_push) begin
      dec_valid <= 1'b1;
      dec_data <= push_data;
      dec_last <= push_last;
      dec_status <= push_status;
    end else if (take) begin
      dec_valid <= 1'b0;
    end
  end

  // credit towards the decoder
  assign held_next = held + 3'(capture) + 3'(close_now) - 3'(take) - 3'(drop_arrival);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 3'd0;
      core_dec_ready <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      held <= held_next;
      core_dec_ready <= (held_next < 3'(CAPACITY)) & !close_pending_next & take_enable_next;
      close_pending <= close_pending_next;
    end
  end

  // output frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      sequence_number <= 8'd0;
    end else if (push) begin
      frame_open <= !push_last;
      if (push_last) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  assign output_closed = !frame_open & line_empty;
  assign sent_last = take & dec_last;
  assign sent_status = dec_status;

endmodule
