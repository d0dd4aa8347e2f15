module gldpc_port_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] core_dec_data,
  input  logic        core_dec_valid,
  input  logic        core_dec_last,
  input  logic [7:0]  core_dec_status,
  output logic        core_dec_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  input  logic        decoder_in_reset,
  input  logic        loss_seen,
  input  logic        take_enable_next,
  input  logic        frame_complete,
  output logic        output_empty,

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
  logic [DEPTH-1:0][7:0]  fifo_status;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic [3:0]             in_line;
  logic [3:0]             stored;
  logic [3:0]             held;
  logic [3:0]             held_next;
  logic                   capture;
  logic                   arrive;
  logic                   push_beat;
  logic                   line_empty;
  logic [2:0]             owed;
  logic [2:0]             owed_next;
  logic [2:0]             closing;
  logic [2:0]             closing_next;
  logic                   hand_over;
  logic                   close_push;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_last;
  logic [7:0]             push_status;
  logic [7:0]             sequence_number;
  logic                   take;
  logic                   port_free;
  logic                   load_from_fifo;
  logic                   load_from_push;
  logic                   load;
  logic                   load_last;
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

  // a beat leaving the line while the rail loss is seen may have been caught by the clamp
  assign arrive = line_valid[LINE-1];
  assign push_beat = arrive & !loss_seen;
  assign line_empty = line_valid == '0;

  // frames owed by the partition, handed over to closing beats at a decoder reset
  assign hand_over = decoder_in_reset & line_empty;
  assign close_push = (closing != 3'd0) & !arrive & (held < 4'(CAPACITY));

  always_comb begin
    owed_next = owed + 3'(frame_complete) - 3'(push_beat & line_last[LINE-1]);
    closing_next = closing - 3'(close_push);
    if (hand_over) begin
      owed_next = 3'd0;
      closing_next = closing + owed + 3'(frame_complete) - 3'(close_push);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 3'd0;
      closing <= 3'd0;
    end else begin
      owed <= owed_next;
      closing <= closing_next;
    end
  end

  assign push = push_beat | close_push;
  assign push_last = push_beat ? line_last[LINE-1] : 1'b1;
  assign push_data = push_beat ? line_data[LINE-1] : 64'd0;
  assign push_status = push_beat ? line_status[LINE-1] : ABORTED_STATUS;

  // buffer and port register
  assign take = dec_valid & dec_ready;
  assign port_free = !dec_valid | take;
  assign load_from_fifo = port_free & (fifo_count != 3'd0);
  assign load_from_push = port_free & (fifo_count == 3'd0) & push;
  assign fifo_write = push & !load_from_push;
  assign load = load_from_fifo | load_from_push;
  assign load_last = load_from_fifo ? fifo_last[read_pointer] : push_last;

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

  // the sequence number is given when the dec_last beat is loaded into the port flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 64'd0;
      dec_last <= 1'b0;
      dec_status <= 16'd0;
      sequence_number <= 8'd0;
    end else begin
      if (load_from_fifo) begin
        dec_data <= fifo_data[read_pointer];
        dec_status <= {sequence_number & {8{load_last}}, fifo_status[read_pointer]};
      end else if (load_from_push) begin
        dec_data <= push_data;
        dec_status <= {sequence_number & {8{load_last}}, push_status};
      end
      if (load) begin
        dec_valid <= 1'b1;
        dec_last <= load_last;
      end else if (take) begin
        dec_valid <= 1'b0;
      end
      if (load && load_last) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // credit towards the decoder
  // The partition's dec_valid is clamped by the asynchronous rail-loss flop, so only the line's
  // first stage samples it. The credit counts a beat at every edge at which core_dec_ready is
  // high, whether or not one was offered.
  assign in_line = 4'(line_valid[0]) + 4'(line_valid[1]);
  assign stored = 4'(fifo_count) + 4'(dec_valid);
  assign held = stored + in_line + 4'(line_valid[2]);
  assign held_next = stored + 4'(push) - 4'(take) + in_line + 4'(core_dec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_dec_ready <= 1'b0;
    end else begin
      core_dec_ready <= (held_next < 4'(CAPACITY)) & (closing_next == 3'd0) & take_enable_next;
    end
  end

  assign output_empty = (owed == 3'd0) & (closing == 3'd0) & line_empty & (fifo_count == 3'd0) & !dec_valid;
  assign sent_last = take & dec_last;
  assign sent_status = dec_status;

`ifndef SYNTHESIS
  owed_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_beat && line_last[LINE-1] && (owed == 3'd0) && !frame_complete));
`endif

endmodule
