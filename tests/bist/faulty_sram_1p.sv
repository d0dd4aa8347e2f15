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

  // fault of this instance
  // Each of +fault_bank, +fault_kind, +fault_addr, +fault_bit and +fault_run
  // holds a comma-separated list, and entry n of each list describes fault n.
  // A fault with a run number is present only in that BIST run of the macro,
  // and one without it, or with run 0, in every run.
  logic       stuck0 = 1'b0;
  logic       stuck1 = 1'b0;
  logic       nowrite = 1'b0;
  logic       deceptive = 1'b0;
  logic [5:0] fault_addr = '0;
  logic [5:0] fault_bit = '0;
  int         fault_run = 0;

  function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int entries(input string list);
    int count = 1;
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string entry(input string list, input int index);
    int start = 0;
    int count = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (count == index) begin
          return list.substr(start, i - 1);
        end
        count++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  // a bank name must be one the design has, so a misspelt one cannot go unused
  function automatic bit known_bank(input string bank);
    return bank.len() == 12 && (bank.substr(0, 10) == "u_llr_bank_" || bank.substr(0, 10) == "u_msg_bank_")
           && bank[11] >= "0" && bank[11] <= "7";
  endfunction

  // module-level, so that %m names the macro instance
  string banks;
  string kinds;
  string addrs;
  string bits;
  string runs;
  string kind;
  int    count;
  int    number;
  int    index;

  initial begin
    if ($value$plusargs("fault_bank=%s", banks)) begin
      kinds = "";
      addrs = "";
      bits = "";
      runs = "";
      void'($value$plusargs("fault_kind=%s", kinds));
      void'($value$plusargs("fault_addr=%s", addrs));
      void'($value$plusargs("fault_bit=%s", bits));
      void'($value$plusargs("fault_run=%s", runs));
      count = entries(banks);
      if (entries(kinds) != count || entries(addrs) != count || (bits != "" && entries(bits) != count)
          || (runs != "" && entries(runs) != count)) begin
        $error("fault lists of unequal length: bank %s, kind %s, addr %s, bit %s, run %s", banks, kinds, addrs, bits, runs);
      end
      for (index = 0; index < count; index++) begin
        if (!known_bank(entry(banks, index))) begin
          $error("no bank %s in the design", entry(banks, index));
        end
        if (path_holds($sformatf("%m"), {".", entry(banks, index), "."})) begin
          kind = entry(kinds, index);
          number = entry(addrs, index).atoi();
          if (number < 0 || number > 63) begin
            $error("fault address %0d outside the macro", number);
          end
          fault_addr = 6'(number);
          number = (bits == "") ? 0 : entry(bits, index).atoi();
          if (number < 0 || number > 63) begin
            $error("fault bit %0d outside the word", number);
          end
          fault_bit = 6'(number);
          number = (runs == "") ? 0 : entry(runs, index).atoi();
          if (number < 0 || (runs != "" && $sformatf("%0d", number) != entry(runs, index))) begin
            $error("fault run %s is not a run number", entry(runs, index));
          end
          fault_run = number;
          stuck0 = (kind == "stuck0");
          stuck1 = (kind == "stuck1");
          nowrite = (kind == "nowrite");
          deceptive = (kind == "deceptive");
          if (!(stuck0 || stuck1 || nowrite || deceptive)) begin
            $error("unknown fault kind %s for a single-port macro", kind);
          end
          if (fault_run == 0) begin
            $display("fault %s at address %0d bit %0d in %m", kind, fault_addr, fault_bit);
          end else begin
            $display("fault %s at address %0d bit %0d in %m, BIST run %0d only", kind, fault_addr, fault_bit, fault_run);
          end
        end
      end
    end
  end

  // BIST runs of this macro, counted by the rises of BIST_EN
  int   run;
  logic enable_seen;
  logic fault_on;

  // an enable already high at the first edge is not a rise
  initial begin
    run = 0;
    enable_seen = 1'b1;
  end

  always @(posedge A_BIST_CLK) begin
    enable_seen <= A_BIST_EN;
    if (A_BIST_EN === 1'b1 && enable_seen === 1'b0) begin
      run <= run + 1;
    end
  end

  assign fault_on = (fault_run == 0) || (fault_run == run);

  function automatic logic [63:0] read_word(input logic [5:0] location);
    logic [63:0] word;
    word = memory[location];
    if (fault_on && location == fault_addr) begin
      if (stuck0) begin
        word[fault_bit] = 1'b0;
      end else if (stuck1) begin
        word[fault_bit] = 1'b1;
      end
    end
    return word;
  endfunction

  // BIST multiplexer
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  addr;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  assign enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  assign write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  assign read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  assign addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  assign mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (enable && !A_DLY) begin
      $error("A_DLY must be tied high");
    end
    if (enable == 1'b1 && write == 1'b1) begin
      if (!(nowrite && fault_on && addr == fault_addr)) begin
        memory[addr] <= (memory[addr] & ~mask) | (data & mask);
      end
      if (read == 1'b1) begin
        A_DOUT <= (memory[addr] & ~mask) | (data & mask);
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      A_DOUT <= read_word(addr);
      if (deceptive && fault_on && addr == fault_addr) begin
        memory[addr][fault_bit] <= ~memory[addr][fault_bit];
      end
    end
  end

endmodule
