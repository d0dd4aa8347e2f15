module gldpc_axi_regs (
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        config_rst_n,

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

  output logic [3:0]  cfg_max_iter,
  output logic        cfg_early_stop,
  output logic        pd_req,
  output logic [15:0] pd_wait,
  output logic        bist_req,

  input  logic [2:0]  state_code,
  input  logic        decoder_on,
  input  logic        rail_off_ok,
  input  logic        isolation,
  input  logic        rail_good_seen,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic [31:0] frames,
  input  logic [31:0] uncorrected,
  input  logic [31:0] aborted,
  input  logic [31:0] discarded,
  input  logic [15:0] last_status
);

  localparam logic [31:0] ID_VALUE = 32'h474C_4402;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_BIST = 6'h03;
  localparam logic [5:0] ADDR_BIST_FAIL = 6'h04;
  localparam logic [5:0] ADDR_PD_WAIT = 6'h05;
  localparam logic [5:0] ADDR_FRAMES = 6'h06;
  localparam logic [5:0] ADDR_UNCORRECTED = 6'h07;
  localparam logic [5:0] ADDR_ABORTED = 6'h08;
  localparam logic [5:0] ADDR_DISCARDED = 6'h09;
  localparam logic [5:0] ADDR_LAST_STATUS = 6'h0A;

  logic [3:0]  max_iter;
  logic        write_start;
  logic        write_fire;
  logic [5:0]  write_address;
  logic        read_start;
  logic        read_fire;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        bist_pass;

  // write channels, both accepted in one cycle
  assign write_start = s_axi_awvalid & s_axi_wvalid & !s_axi_bvalid & !s_axi_awready;
  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_address = s_axi_awaddr[7:2];

  always_ff @(posedge axi_aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= write_start;
      s_axi_wready <= write_start;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // registers towards the decoder and the sequencer
  always_ff @(posedge axi_aclk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      max_iter <= 4'd8;
      cfg_early_stop <= 1'b0;
      pd_req <= 1'b0;
      pd_wait <= 16'h1000;
      bist_req <= 1'b0;
    end else begin
      bist_req <= write_fire & (write_address == ADDR_BIST) & s_axi_wstrb[0] & s_axi_wdata[0];
      if (write_fire && (write_address == ADDR_CTRL) && s_axi_wstrb[0]) begin
        max_iter <= s_axi_wdata[3:0];
        cfg_early_stop <= s_axi_wdata[4];
      end
      if (write_fire && (write_address == ADDR_CTRL) && s_axi_wstrb[1]) begin
        pd_req <= s_axi_wdata[8];
      end
      if (write_fire && (write_address == ADDR_PD_WAIT) && s_axi_wstrb[0]) begin
        pd_wait[7:0] <= s_axi_wdata[7:0];
      end
      if (write_fire && (write_address == ADDR_PD_WAIT) && s_axi_wstrb[1]) begin
        pd_wait[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // 0 and 9 to 15 run eight iterations
  assign cfg_max_iter = ((max_iter == 4'd0) || (max_iter > 4'd8)) ? 4'd8 : max_iter;

  // read channel
  assign read_start = s_axi_arvalid & !s_axi_rvalid & !s_axi_arready;
  assign read_fire = s_axi_arready & s_axi_arvalid;
  assign read_address = s_axi_araddr[7:2];
  assign bist_pass = bist_done & (bist_fail == 16'd0);

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {23'd0, pd_req, 3'd0, cfg_early_stop, max_iter};
      ADDR_STATUS: read_value = {21'd0, bist_pass, bist_done, bist_busy, 1'b0, rail_good_seen, isolation, rail_off_ok, decoder_on, state_code};
      ADDR_BIST_FAIL: read_value = {16'd0, bist_fail};
      ADDR_PD_WAIT: read_value = {16'd0, pd_wait};
      ADDR_FRAMES: read_value = frames;
      ADDR_UNCORRECTED: read_value = uncorrected;
      ADDR_ABORTED: read_value = aborted;
      ADDR_DISCARDED: read_value = discarded;
      ADDR_LAST_STATUS: read_value = {16'd0, last_status};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_arready <= read_start;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
