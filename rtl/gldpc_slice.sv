module gldpc_slice (
  input  logic        clk,
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        axi_aresetn,
  input  logic        rail_good,

  input  logic [63:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        dec_ready,

  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic config_rst_n;

  // sequencer
  logic        isolate;
  logic        isolate_request;
  logic        decoder_clock_enable;
  logic        decoder_clk;
  logic        decoder_rst_n;
  logic        decoder_in_reset;
  logic        loss_seen;
  logic        rail_good_seen;
  logic        input_accept_next;
  logic        input_finish_next;
  logic        input_drop_enable;
  logic        decoder_open;
  logic        decoder_open_next;
  logic        bist_start;
  logic [2:0]  state_code;
  logic        decoder_on;
  logic        rail_off_ok;
  logic        isolation_status;

  // decoder side, before the clamps
  logic        core_llr_ready;
  logic [63:0] core_dec_data;
  logic        core_dec_valid;
  logic        core_dec_last;
  logic [15:0] core_dec_status;
  logic        core_sts_idle;
  logic        core_sts_discard;
  logic        core_bist_busy;
  logic        core_bist_done;
  logic [15:0] core_bist_fail;
  logic [7:0]  core_scan_out;

  // decoder side, after the clamps
  logic        clamp_llr_ready;
  logic [63:0] clamp_dec_data;
  logic        clamp_dec_valid;
  logic        clamp_dec_last;
  logic [7:0]  clamp_dec_status;
  logic        clamp_sts_idle;
  logic        clamp_sts_discard;
  logic        clamp_bist_busy;
  logic        clamp_bist_done;
  logic [15:0] clamp_bist_fail;
  logic [7:0]  clamp_scan_out;

  // decoder inputs
  logic [63:0] to_core_llr_data;
  logic        to_core_llr_valid;
  logic        to_core_llr_last;
  logic        to_core_dec_ready;
  logic [3:0]  cfg_max_iter;
  logic        cfg_early_stop;

  // strip
  logic        pd_req;
  logic [15:0] pd_wait;
  logic        bist_req;
  logic        input_open;
  logic        input_idle;
  logic        frame_complete;
  logic        output_empty;
  logic        drop_beat;
  logic [8:0]  abandoned_beats;
  logic [8:0]  malformed_beats;
  logic        sent_last;
  logic [15:0] sent_status;
  logic        core_idle;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;
  logic [31:0] frames;
  logic [31:0] uncorrected;
  logic [31:0] aborted;
  logic [31:0] discarded;
  logic [15:0] last_status;

  gldpc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  gldpc_reset_sync u_axi_reset_sync (
    .clk        (axi_aclk),
    .rst_n      (axi_aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_rst_n)
  );

  gldpc_reset_sync #(.SYNC_ASSERT(1'b1)) u_config_reset_sync (
    .clk        (axi_aclk),
    .rst_n      (axi_aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (config_rst_n)
  );

  gldpc_power_seq u_power_seq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .rail_good            (rail_good),
    .pd_req               (pd_req),
    .pd_wait              (pd_wait),
    .bist_req             (bist_req),
    .input_open           (input_open),
    .input_idle           (input_idle),
    .output_empty         (output_empty),
    .core_idle            (core_idle),
    .core_bist_busy       (bist_busy),
    .isolate              (isolate_request),
    .decoder_clock_enable (decoder_clock_enable),
    .decoder_rst_n        (decoder_rst_n),
    .decoder_in_reset     (decoder_in_reset),
    .loss_seen            (loss_seen),
    .rail_good_seen       (rail_good_seen),
    .input_accept_next    (input_accept_next),
    .input_finish_next    (input_finish_next),
    .input_drop_enable    (input_drop_enable),
    .decoder_open         (decoder_open),
    .decoder_open_next    (decoder_open_next),
    .bist_start           (bist_start),
    .state_code           (state_code),
    .decoder_on           (decoder_on),
    .rail_off_ok          (rail_off_ok),
    .isolation_status     (isolation_status)
  );

  // named driver of the isolation enable, the control point of the func_off constraints and the UPF
  sg13g2_buf_4 u_isolation_driver (
    .A (isolate_request),
    .X (isolate)
  );

  gldpc_clock_gate u_decoder_clock_gate (
    .clk         (clk),
    .enable      (decoder_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (decoder_clk)
  );

  gldpc_core u_core (
    .clk            (decoder_clk),
    .rst_n          (decoder_rst_n),
    .llr_data       (to_core_llr_data),
    .llr_valid      (to_core_llr_valid),
    .llr_last       (to_core_llr_last),
    .llr_ready      (core_llr_ready),
    .dec_data       (core_dec_data),
    .dec_valid      (core_dec_valid),
    .dec_last       (core_dec_last),
    .dec_status     (core_dec_status),
    .dec_ready      (to_core_dec_ready),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .sts_idle       (core_sts_idle),
    .sts_frame_done (),
    .sts_converged  (),
    .sts_discard    (core_sts_discard),
    .bist_start     (bist_start),
    .bist_busy      (core_bist_busy),
    .bist_done      (core_bist_done),
    .bist_fail      (core_bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (core_scan_out)
  );

  gldpc_clamp u_clamp (
    .isolate             (isolate),
    .core_llr_ready      (core_llr_ready),
    .core_dec_data       (core_dec_data),
    .core_dec_valid      (core_dec_valid),
    .core_dec_last       (core_dec_last),
    .core_dec_status     (core_dec_status[7:0]),
    .core_sts_idle       (core_sts_idle),
    .core_sts_discard    (core_sts_discard),
    .core_bist_busy      (core_bist_busy),
    .core_bist_done      (core_bist_done),
    .core_bist_fail      (core_bist_fail),
    .core_scan_out       (core_scan_out),
    .llr_ready           (clamp_llr_ready),
    .dec_data            (clamp_dec_data),
    .dec_valid           (clamp_dec_valid),
    .dec_last            (clamp_dec_last),
    .dec_status          (clamp_dec_status),
    .sts_idle            (clamp_sts_idle),
    .sts_discard         (clamp_sts_discard),
    .bist_busy           (clamp_bist_busy),
    .bist_done           (clamp_bist_done),
    .bist_fail           (clamp_bist_fail),
    .scan_out            (clamp_scan_out)
  );

  gldpc_port_in u_port_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .llr_data         (llr_data),
    .llr_valid        (llr_valid),
    .llr_last         (llr_last),
    .llr_ready        (llr_ready),
    .core_llr_data    (to_core_llr_data),
    .core_llr_valid   (to_core_llr_valid),
    .core_llr_last    (to_core_llr_last),
    .core_llr_ready   (clamp_llr_ready),
    .accept_next      (input_accept_next),
    .finish_next      (input_finish_next),
    .drop_enable      (input_drop_enable),
    .deliver_enable   (decoder_open),
    .decoder_in_reset (decoder_in_reset),
    .loss_seen        (loss_seen),
    .frame_open       (input_open),
    .input_idle       (input_idle),
    .frame_complete   (frame_complete),
    .drop_beat        (drop_beat),
    .abandoned_beats  (abandoned_beats),
    .malformed_beats  (malformed_beats)
  );

  gldpc_port_out u_port_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_dec_data    (clamp_dec_data),
    .core_dec_valid   (clamp_dec_valid),
    .core_dec_last    (clamp_dec_last),
    .core_dec_status  (clamp_dec_status),
    .core_dec_ready   (to_core_dec_ready),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .dec_ready        (dec_ready),
    .decoder_in_reset (decoder_in_reset),
    .loss_seen        (loss_seen),
    .take_enable_next (decoder_open_next),
    .frame_complete   (frame_complete),
    .output_empty     (output_empty),
    .sent_last        (sent_last),
    .sent_status      (sent_status)
  );

  gldpc_aon_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .loss_seen        (loss_seen),
    .core_sts_idle    (clamp_sts_idle),
    .core_sts_discard (clamp_sts_discard),
    .core_bist_busy   (clamp_bist_busy),
    .core_bist_done   (clamp_bist_done),
    .core_bist_fail   (clamp_bist_fail),
    .bist_req         (bist_req),
    .sent_last        (sent_last),
    .sent_status      (sent_status),
    .drop_beat        (drop_beat),
    .abandoned_beats  (abandoned_beats),
    .malformed_beats  (malformed_beats),
    .decoder_in_reset (decoder_in_reset),
    .core_idle        (core_idle),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .frames           (frames),
    .uncorrected      (uncorrected),
    .aborted          (aborted),
    .discarded        (discarded),
    .last_status      (last_status)
  );

  gldpc_axi_regs u_axi_regs (
    .axi_aclk       (axi_aclk),
    .rst_n          (axi_rst_n),
    .config_rst_n   (config_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .pd_req         (pd_req),
    .pd_wait        (pd_wait),
    .bist_req       (bist_req),
    .state_code     (state_code),
    .decoder_on     (decoder_on),
    .rail_off_ok    (rail_off_ok),
    .isolation      (isolation_status),
    .rail_good_seen (rail_good_seen),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .frames         (frames),
    .uncorrected    (uncorrected),
    .aborted        (aborted),
    .discarded      (discarded),
    .last_status    (last_status)
  );

  // chains 8 and 9 are stitched in the strip after placement
  // the partition's chains end in flops without reset, so their outputs are held low outside scan mode
  assign scan_out = {2'b00, clamp_scan_out & {8{scan_mode}}};

endmodule
