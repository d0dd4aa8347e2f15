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

  // fault of this instance
  // Each of +fault_bank, +fault_kind, +fault_addr, +fault_bit and +fault_run
  // holds a comma-separated list, and entry n of each list describes fault n.
  // A fault with a run number is present only in that BIST run of the macro,
  // and one without it, or with run 0, in every run.
  logic       stuck0 = 1'b0;
  logic       stuck1 = 1'b0;
  logic       nowrite = 1'b0;
  logic       deceptive = 1'b0;
  logic       port_b_read = 1'b0;
  logic       disturb = 1'b0;
  logic       cross_port = 1'b0;
  logic [7:0] fault_addr = '0;
  logic [4:0] fault_bit = '0;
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
          if (number < 0 || number > 255) begin
            $error("fault address %0d outside the macro", number);
          end
          fault_addr = 8'(number);
          number = (bits == "") ? 0 : entry(bits, index).atoi();
          if (number < 0 || number > 31) begin
            $error("fault bit %0d outside the word", number);
          end
          fault_bit = 5'(number);
          number = (runs == "") ? 0 : entry(runs, index).atoi();
          if (number < 0 || (runs != "" && $sformatf("%0d", number) != entry(runs, index))) begin
            $error("fault run %s is not a run number", entry(runs, index));
          end
          fault_run = number;
          stuck0 = (kind == "stuck0");
          stuck1 = (kind == "stuck1");
          nowrite = (kind == "nowrite");
          deceptive = (kind == "deceptive");
          port_b_read = (kind == "port_b_read");
          disturb = (kind == "disturb");
          cross_port = (kind == "cross_port");
          if (!(stuck0 || stuck1 || nowrite || deceptive || port_b_read || disturb || cross_port)) begin
            $error("unknown fault kind %s", kind);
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
    enable_seen <= A_BIST_EN || B_BIST_EN;
    if ((A_BIST_EN || B_BIST_EN) === 1'b1 && enable_seen === 1'b0) begin
      run <= run + 1;
    end
  end

  assign fault_on = (fault_run == 0) || (fault_run == run);

  // The cross_port fault stands for a collision window between the ports
  // longer than a cycle: a read of the word on one port in the cycle after a
  // write of it on the other port returns the fault bit inverted. The march
  // tests one port at a time with the other idle, so it must pass such a word.
  logic a_wrote;
  logic b_wrote;

  function automatic logic [31:0] read_word(input bit port_b, input logic [7:0] addr);
    logic [31:0] word;
    word = memory[addr];
    if (fault_on && addr == fault_addr) begin
      if (stuck0) begin
        word[fault_bit] = 1'b0;
      end else if (stuck1) begin
        word[fault_bit] = 1'b1;
      end else if (port_b_read && port_b) begin
        word[fault_bit] = ~word[fault_bit];
      end else if (cross_port && (port_b ? a_wrote : b_wrote)) begin
        word[fault_bit] = ~word[fault_bit];
      end
    end
    return word;
  endfunction

  // BIST multiplexer
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_addr;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_addr;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign a_clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  assign a_enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  assign a_write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  assign a_read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  assign a_addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign a_data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  assign a_mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
  assign b_clock = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  assign b_enable = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
  assign b_write = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
  assign b_read = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
  assign b_addr = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  assign b_data = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
  assign b_mask = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;

  // The disturb fault is the upset of a dual-port cell whose word lines are
  // both on in one cycle (Cost-Effective Test Screening Method on 40-nm
  // Embedded SRAMs for Low-power MCUs, section III.A). It is modelled for two
  // reads of the word in one cycle, one on each port: both return the stored
  // value and the bit is inverted after them. Only port b's process changes
  // the word, so the two processes never update it on the same edge.
  logic both_read;

  assign both_read = disturb && fault_on && a_enable && a_read && !a_write && b_enable && b_read && !b_write
                     && a_addr == fault_addr && b_addr == fault_addr;

  // port a
  always @(posedge a_clock) begin
    a_wrote <= cross_port && fault_on && a_enable && a_write && a_addr == fault_addr;
    if (a_enable && !A_DLY) begin
      $error("A_DLY must be tied high");
    end
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      if (!(nowrite && fault_on && a_addr == fault_addr)) begin
        memory[a_addr] <= (memory[a_addr] & ~a_mask) | (a_data & a_mask);
      end
      if (a_read == 1'b1) begin
        A_DOUT <= (memory[a_addr] & ~a_mask) | (a_data & a_mask);
      end
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      A_DOUT <= read_word(1'b0, a_addr);
      if (deceptive && fault_on && a_addr == fault_addr) begin
        memory[a_addr][fault_bit] <= ~memory[a_addr][fault_bit];
      end
    end
  end

  // port b
  always @(posedge b_clock) begin
    b_wrote <= cross_port && fault_on && b_enable && b_write && b_addr == fault_addr;
    if (b_enable && !B_DLY) begin
      $error("B_DLY must be tied high");
    end
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      if (!(nowrite && fault_on && b_addr == fault_addr)) begin
        memory[b_addr] <= (memory[b_addr] & ~b_mask) | (b_data & b_mask);
      end
      if (b_read == 1'b1) begin
        B_DOUT <= (memory[b_addr] & ~b_mask) | (b_data & b_mask);
      end
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      B_DOUT <= read_word(1'b1, b_addr);
      if ((deceptive && fault_on && b_addr == fault_addr) || both_read) begin
        memory[b_addr][fault_bit] <= ~memory[b_addr][fault_bit];
      end
    end
  end

endmodule
