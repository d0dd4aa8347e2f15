module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];

  // fault of this instance, chosen by plusargs
  logic  faulty = 1'b0;
  string kind = "";
  int    fault_addr = 0;
  int    fault_bit = 0;

  function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string bank;
    if ($value$plusargs("fault_bank=%s", bank)) begin
      faulty = path_holds($sformatf("%m"), {".", bank, "."});
    end
    void'($value$plusargs("fault_kind=%s", kind));
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    if (faulty) begin
      $display("fault %s at address %0d bit %0d in %m", kind, fault_addr, fault_bit);
    end
  end

  function automatic logic [31:0] read_word(input bit port_b, input logic [7:0] addr);
    logic [31:0] word;
    word = memory[addr];
    if (faulty && addr == 8'(fault_addr)) begin
      if (kind == "stuck0") begin
        word[fault_bit] = 1'b0;
      end else if (kind == "stuck1") begin
        word[fault_bit] = 1'b1;
      end else if (kind == "port_b_read" && port_b) begin
        word[fault_bit] = ~word[fault_bit];
      end
    end
    return word;
  endfunction

  function automatic bit write_lost(input logic [7:0] addr);
    return faulty && kind == "nowrite" && addr == 8'(fault_addr);
  endfunction

  function automatic bit read_flips(input logic [7:0] addr);
    return faulty && kind == "deceptive" && addr == 8'(fault_addr);
  endfunction

  // port a, functional or BIST pins
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_addr;
  logic [31:0] a_data;
  logic [31:0] a_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge a_clock) begin
    if (a_enable && !A_DLY) begin
      $error("A_DLY must be tied high");
    end
    if (a_enable && a_write) begin
      if (!write_lost(a_addr)) begin
        memory[a_addr] <= (memory[a_addr] & ~a_mask) | (a_data & a_mask);
      end
      if (a_read) begin
        A_DOUT <= (memory[a_addr] & ~a_mask) | (a_data & a_mask);
      end
    end else if (a_enable && a_read) begin
      A_DOUT <= read_word(1'b0, a_addr);
      if (read_flips(a_addr)) begin
        memory[a_addr][fault_bit] <= ~memory[a_addr][fault_bit];
      end
    end
  end

  // port b, functional or BIST pins
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_addr;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge b_clock) begin
    if (b_enable && !B_DLY) begin
      $error("B_DLY must be tied high");
    end
    if (b_enable && b_write) begin
      if (!write_lost(b_addr)) begin
        memory[b_addr] <= (memory[b_addr] & ~b_mask) | (b_data & b_mask);
      end
      if (b_read) begin
        B_DOUT <= (memory[b_addr] & ~b_mask) | (b_data & b_mask);
      end
    end else if (b_enable && b_read) begin
      B_DOUT <= read_word(1'b1, b_addr);
      if (read_flips(b_addr)) begin
        memory[b_addr][fault_bit] <= ~memory[b_addr][fault_bit];
      end
    end
  end

endmodule
