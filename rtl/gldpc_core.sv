module gldpc_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  input  logic [3:0]  cfg_max_iter,
  input  logic        cfg_early_stop,

  output logic        sts_idle,
  output logic        sts_frame_done,
  output logic        sts_converged,
  output logic        sts_discard,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] bist_fail,

  // chains are stitched after placement, so the scan inputs have no load here; scan_en also
  // opens every clock gate
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // loader and scheduler
  logic [1:0]        buf_full;
  logic [1:0]        buf_release;
  logic              loader_idle;
  logic              bist_accept;
  logic              bist_block;

  // slot descriptor
  logic              iss_valid;
  logic [1:0]        iss_kind;
  logic [5:0]        iss_row;
  logic [2:0]        iss_m;
  logic [1:0]        iss_q;
  logic              iss_half;
  logic [3:0]        iss_iter;
  logic              iss_first;
  logic              iss_last;
  logic              iss_fbuf;

  // memory ports
  logic [7:0]        msg_rd_a_en;
  logic [7:0][7:0]   msg_rd_a_addr;
  logic [7:0]        msg_rd_b_en;
  logic [7:0][7:0]   msg_rd_b_addr;
  logic [7:0][31:0]  msg_rd_a_data;
  logic [7:0][31:0]  msg_rd_b_data;
  logic [7:0]        msg_wr_en;
  logic [7:0][7:0]   msg_wr_addr;
  logic [7:0][31:0]  msg_wr_data;
  logic [7:0]        llr_rd_en;
  logic [5:0]        llr_rd_addr;
  logic [7:0][63:0]  llr_rd_data;
  logic [7:0]        llr_wr_en;
  logic [5:0]        llr_wr_addr;
  logic [63:0]       llr_wr_data;
  logic [3:1]        write_reserved;

  // datapath results
  logic              out_valid;
  logic [5:0]        out_row;
  logic [63:0]       out_bits;
  logic              synd_valid;
  logic              synd_ok;
  logic [3:0]        synd_iter;
  logic              out_pop;
  logic [3:0]        result_iter;
  logic              result_converged;

  assign scan_out = '0;

  gldpc_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_ready   (llr_ready),
    .llr_wr_en   (llr_wr_en),
    .llr_wr_addr (llr_wr_addr),
    .llr_wr_data (llr_wr_data),
    .buf_full    (buf_full),
    .buf_release (buf_release),
    .bist_block  (bist_block),
    .loader_idle (loader_idle),
    .sts_discard (sts_discard)
  );

  gldpc_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_max_iter     (cfg_max_iter),
    .cfg_early_stop   (cfg_early_stop),
    .buf_full         (buf_full),
    .buf_release      (buf_release),
    .loader_idle      (loader_idle),
    .iss_valid        (iss_valid),
    .iss_kind         (iss_kind),
    .iss_row          (iss_row),
    .iss_m            (iss_m),
    .iss_q            (iss_q),
    .iss_half         (iss_half),
    .iss_iter         (iss_iter),
    .iss_first        (iss_first),
    .iss_last         (iss_last),
    .iss_fbuf         (iss_fbuf),
    .msg_rd_a_en      (msg_rd_a_en),
    .msg_rd_a_addr    (msg_rd_a_addr),
    .msg_rd_b_en      (msg_rd_b_en),
    .msg_rd_b_addr    (msg_rd_b_addr),
    .llr_rd_en        (llr_rd_en),
    .llr_rd_addr      (llr_rd_addr),
    .write_reserved   (write_reserved),
    .synd_valid       (synd_valid),
    .synd_ok          (synd_ok),
    .synd_iter        (synd_iter),
    .out_pop          (out_pop),
    .result_iter      (result_iter),
    .result_converged (result_converged),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_accept      (bist_accept),
    .bist_block       (bist_block),
    .sts_idle         (sts_idle)
  );

  gldpc_datapath u_datapath (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .iss_valid  (iss_valid),
    .iss_kind   (iss_kind),
    .iss_row    (iss_row),
    .iss_m      (iss_m),
    .iss_q      (iss_q),
    .iss_half   (iss_half),
    .iss_iter   (iss_iter),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .iss_fbuf   (iss_fbuf),
    .write_reserved (write_reserved),
    .msg_rd_a   (msg_rd_a_data),
    .msg_rd_b   (msg_rd_b_data),
    .llr_rd     (llr_rd_data),
    .wr_en      (msg_wr_en),
    .wr_addr    (msg_wr_addr),
    .wr_data    (msg_wr_data),
    .out_valid  (out_valid),
    .out_row    (out_row),
    .out_bits   (out_bits),
    .synd_valid (synd_valid),
    .synd_ok    (synd_ok),
    .synd_iter  (synd_iter)
  );

  gldpc_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .out_valid        (out_valid),
    .out_row          (out_row),
    .out_bits         (out_bits),
    .result_iter      (result_iter),
    .result_converged (result_converged),
    .out_pop          (out_pop),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .dec_ready        (dec_ready),
    .sts_frame_done   (sts_frame_done),
    .sts_converged    (sts_converged)
  );

  gldpc_memories u_memories (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .msg_rd_a_en   (msg_rd_a_en),
    .msg_rd_a_addr (msg_rd_a_addr),
    .msg_rd_b_en   (msg_rd_b_en),
    .msg_rd_b_addr (msg_rd_b_addr),
    .msg_wr_en     (msg_wr_en),
    .msg_wr_addr   (msg_wr_addr),
    .msg_wr_data   (msg_wr_data),
    .msg_rd_a_data (msg_rd_a_data),
    .msg_rd_b_data (msg_rd_b_data),
    .llr_rd_en     (llr_rd_en),
    .llr_rd_addr   (llr_rd_addr),
    .llr_rd_data   (llr_rd_data),
    .llr_wr_en     (llr_wr_en),
    .llr_wr_addr   (llr_wr_addr),
    .llr_wr_data   (llr_wr_data),
    .bist_start    (bist_accept),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

`ifndef SYNTHESIS
  no_llr_bank_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    (llr_rd_en & llr_wr_en) == '0);

  no_port_b_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    (msg_rd_b_en & msg_wr_en) == '0);
`endif

endmodule
