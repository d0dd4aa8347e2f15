module fifo_reset_miter (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        decoder_clk,
  input  logic        decoder_rst_n,

  input  logic        out_valid,
  input  logic [5:0]  out_row,
  input  logic [63:0] out_bits,
  input  logic [3:0]  result_iter,
  input  logic        result_converged,

  input  logic        isolate,
  input  logic        dec_ready,
  input  logic        decoder_in_reset,
  input  logic        loss_seen,
  input  logic        take_enable_next,
  input  logic        frame_complete
);

  // the output unit as written and with its entries' data never reset, each with its own clamp and port
  logic [1:0]        out_pop;
  logic [1:0][63:0]  core_data;
  logic [1:0]        core_valid;
  logic [1:0]        core_last;
  logic [1:0][15:0]  core_status;
  logic [1:0]        core_ready;
  logic [1:0]        frame_done;
  logic [1:0]        converged;
  logic [1:0][63:0]  clamp_data;
  logic [1:0]        clamp_valid;
  logic [1:0]        clamp_last;
  logic [1:0][7:0]   clamp_status;
  logic [1:0][63:0]  port_data;
  logic [1:0]        port_valid;
  logic [1:0]        port_last;
  logic [1:0][15:0]  port_status;
  logic [1:0]        output_empty;
  logic [1:0]        sent_last;
  logic [1:0][15:0]  sent_status;

  gldpc_output u_gold (
    .clk              (decoder_clk),
    .rst_n            (decoder_rst_n),
    .scan_en          (1'b0),
    .out_valid        (out_valid),
    .out_row          (out_row),
    .out_bits         (out_bits),
    .result_iter      (result_iter),
    .result_converged (result_converged),
    .out_pop          (out_pop[0]),
    .dec_data         (core_data[0]),
    .dec_valid        (core_valid[0]),
    .dec_last         (core_last[0]),
    .dec_status       (core_status[0]),
    .dec_ready        (core_ready[0]),
    .sts_frame_done   (frame_done[0]),
    .sts_converged    (converged[0])
  );

  gldpc_output_unreset u_mutant (
    .clk              (decoder_clk),
    .rst_n            (decoder_rst_n),
    .scan_en          (1'b0),
    .out_valid        (out_valid),
    .out_row          (out_row),
    .out_bits         (out_bits),
    .result_iter      (result_iter),
    .result_converged (result_converged),
    .out_pop          (out_pop[1]),
    .dec_data         (core_data[1]),
    .dec_valid        (core_valid[1]),
    .dec_last         (core_last[1]),
    .dec_status       (core_status[1]),
    .dec_ready        (core_ready[1]),
    .sts_frame_done   (frame_done[1]),
    .sts_converged    (converged[1])
  );

  for (genvar n = 0; n < 2; n++) begin : side
    gldpc_clamp u_clamp (
      .isolate          (isolate),
      .core_llr_ready   (1'b0),
      .core_dec_data    (core_data[n]),
      .core_dec_valid   (core_valid[n]),
      .core_dec_last    (core_last[n]),
      .core_dec_status  (core_status[n][7:0]),
      .core_sts_idle    (1'b0),
      .core_sts_discard (1'b0),
      .core_bist_busy   (1'b0),
      .core_bist_done   (1'b0),
      .core_bist_fail   (16'd0),
      .core_scan_out    (8'd0),
      .llr_ready        (),
      .dec_data         (clamp_data[n]),
      .dec_valid        (clamp_valid[n]),
      .dec_last         (clamp_last[n]),
      .dec_status       (clamp_status[n]),
      .sts_idle         (),
      .sts_discard      (),
      .bist_busy        (),
      .bist_done        (),
      .bist_fail        (),
      .scan_out         ()
    );

    gldpc_port_out u_port (
      .clk              (clk),
      .rst_n            (port_rst_n),
      .core_dec_data    (clamp_data[n]),
      .core_dec_valid   (clamp_valid[n]),
      .core_dec_last    (clamp_last[n]),
      .core_dec_status  (clamp_status[n]),
      .core_dec_ready   (core_ready[n]),
      .dec_data         (port_data[n]),
      .dec_valid        (port_valid[n]),
      .dec_last         (port_last[n]),
      .dec_status       (port_status[n]),
      .dec_ready        (dec_ready),
      .decoder_in_reset (decoder_in_reset),
      .loss_seen        (loss_seen),
      .take_enable_next (take_enable_next),
      .frame_complete   (frame_complete),
      .output_empty     (output_empty[n]),
      .sent_last        (sent_last[n]),
      .sent_status      (sent_status[n])
    );
  end

  // The scheduler never issues an output row without a free entry, which the
  // unit's own assertion fifo_no_overflow checks in every bench run.
  always_comb begin
    assume (!(u_gold.push && u_gold.count >= 4'd8 && !u_gold.pop));
  end

  // every output that leaves the strip or goes back into the partition
  always_comb begin
    assert (port_data[0] == port_data[1]);
    assert (port_valid[0] == port_valid[1]);
    assert (port_last[0] == port_last[1]);
    assert (port_status[0] == port_status[1]);
    assert (output_empty[0] == output_empty[1]);
    assert (sent_last[0] == sent_last[1]);
    assert (sent_status[0] == sent_status[1]);
    assert (core_ready[0] == core_ready[1]);
    assert (out_pop[0] == out_pop[1]);
    assert (core_valid[0] == core_valid[1]);
    assert (!core_valid[0] || core_data[0] == core_data[1]);
    assert (core_last[0] == core_last[1]);
    assert (core_status[0] == core_status[1]);
    assert (frame_done[0] == frame_done[1]);
    assert (converged[0] == converged[1]);
  end

  // the invariant: the fifos differ only outside the occupied entries, and
  // the ports only in line stages that hold no beat
  logic       decoder_reset_seen;
  logic [7:0] occupied;
  logic [7:0] entry_equal;
  logic [2:0] stage_equal;

  always_ff @(posedge decoder_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      decoder_reset_seen <= 1'b1;
    end else begin
      decoder_reset_seen <= decoder_reset_seen;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      occupied[entry] = {1'b0, 3'(entry) - u_gold.read_pointer} < u_gold.count;
      entry_equal[entry] = u_gold.fifo_data[entry] == u_mutant.fifo_data[entry];
    end
    for (int stage = 0; stage < 3; stage++) begin
      stage_equal[stage] = side[0].u_port.line_data[stage] == side[1].u_port.line_data[stage];
    end
  end

  always_comb begin
    assert (u_gold.write_pointer == u_mutant.write_pointer);
    assert (u_gold.read_pointer == u_mutant.read_pointer);
    assert (u_gold.count == u_mutant.count);
    assert (u_gold.fifo_last == u_mutant.fifo_last);
    assert (u_gold.status_iter == u_mutant.status_iter);
    assert (u_gold.status_converged == u_mutant.status_converged);
    assert (u_gold.count <= 4'd8);
    assert (u_gold.write_pointer == u_gold.read_pointer + u_gold.count[2:0]);
    assert (decoder_reset_seen || entry_equal == 8'hff);
    assert ((occupied & ~entry_equal) == 8'h00);

    assert (side[0].u_port.line_valid == side[1].u_port.line_valid);
    assert (side[0].u_port.line_last == side[1].u_port.line_last);
    assert (side[0].u_port.line_status == side[1].u_port.line_status);
    assert ((side[0].u_port.line_valid & ~stage_equal) == 3'b000);
    assert (side[0].u_port.fifo_data == side[1].u_port.fifo_data);
    assert (side[0].u_port.fifo_last == side[1].u_port.fifo_last);
    assert (side[0].u_port.fifo_status == side[1].u_port.fifo_status);
    assert (side[0].u_port.write_pointer == side[1].u_port.write_pointer);
    assert (side[0].u_port.read_pointer == side[1].u_port.read_pointer);
    assert (side[0].u_port.fifo_count == side[1].u_port.fifo_count);
    assert (side[0].u_port.owed == side[1].u_port.owed);
    assert (side[0].u_port.closing == side[1].u_port.closing);
    assert (side[0].u_port.held == side[1].u_port.held);
    assert (side[0].u_port.sequence_number == side[1].u_port.sequence_number);
  end

endmodule
