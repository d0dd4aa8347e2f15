module gldpc_clamp (
  input  logic        isolate,

  input  logic        core_llr_ready,
  input  logic [63:0] core_dec_data,
  input  logic        core_dec_valid,
  input  logic        core_dec_last,
  input  logic [7:0]  core_dec_status,
  input  logic        core_sts_idle,
  input  logic        core_sts_discard,
  input  logic        core_bist_busy,
  input  logic        core_bist_done,
  input  logic [15:0] core_bist_fail,
  input  logic [7:0]  core_scan_out,

  output logic        llr_ready,
  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic [7:0]  dec_status,
  output logic        sts_idle,
  output logic        sts_discard,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] bist_fail,
  output logic [7:0]  scan_out
);

  logic pass;

  assign pass = ~isolate;

  // clamp to 0
  assign llr_ready = core_llr_ready & pass;
  assign dec_data = core_dec_data & {64{pass}};
  assign dec_valid = core_dec_valid & pass;
  assign dec_last = core_dec_last & pass;
  assign dec_status = core_dec_status & {8{pass}};
  assign sts_discard = core_sts_discard & pass;
  assign bist_busy = core_bist_busy & pass;
  assign bist_done = core_bist_done & pass;
  assign bist_fail = core_bist_fail & {16{pass}};
  assign scan_out = core_scan_out & {8{pass}};

  // clamp to 1
  assign sts_idle = core_sts_idle | isolate;

endmodule
