module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [64];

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

  function automatic logic [63:0] read_word(input logic [5:0] location);
    logic [63:0] word;
    word = memory[location];
    if (faulty && location == 6'(fault_addr)) begin
      if (kind == "stuck0") begin
        word[fault_bit] = 1'b0;
      end else if (kind == "stuck1") begin
        word[fault_bit] = 1'b1;
      end
    end
    return word;
  endfunction

  // functional or BIST pins
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  addr;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (enable && !A_DLY) begin
      $error("A_DLY must be tied high");
    end
    if (enable && write) begin
      if (!(faulty && kind == "nowrite" && addr == 6'(fault_addr))) begin
        memory[addr] <= (memory[addr] & ~mask) | (data & mask);
      end
      if (read) begin
        A_DOUT <= (memory[addr] & ~mask) | (data & mask);
      end
    end else if (enable && read) begin
      A_DOUT <= read_word(addr);
      if (faulty && kind == "deceptive" && addr == 6'(fault_addr)) begin
        memory[addr][fault_bit] <= ~memory[addr][fault_bit];
      end
    end
  end

endmodule
