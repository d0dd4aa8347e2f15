`timescale 1ns / 1ps

module tb_bist;

  localparam real PERIOD = 6.666;
  localparam int TIMEOUT = 30000;

  // edges after the start edge S
  localparam int CLEAR_EDGE = 2;
  localparam int FIRST_COMPARE_EDGE = 10;
  localparam int FINAL_FLAGS_EDGE = 20488;
  localparam int RUN_CYCLES = 20492;

  // the sequencer holds the decoder reset for 8 cycles
  localparam int RESET_CYCLES = 8;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;

  // functional ports and scan stay idle
  logic                 scan_en = 1'b0;
  logic [7:0]           msg_rd_a_en = '0;
  logic [7:0][7:0]      msg_rd_a_addr = '0;
  logic [7:0][31:0]     msg_rd_a_data;
  logic [7:0]           msg_rd_b_en = '0;
  logic [7:0][7:0]      msg_rd_b_addr = '0;
  logic [7:0][31:0]     msg_rd_b_data;
  logic [7:0]           msg_wr_en = '0;
  logic [7:0][7:0]      msg_wr_addr = '0;
  logic [7:0][31:0]     msg_wr_data = '0;
  logic [7:0]           llr_rd_en = '0;
  logic [5:0]           llr_rd_addr = '0;
  logic [7:0][63:0]     llr_rd_data;
  logic [7:0]           llr_wr_en = '0;
  logic [5:0]           llr_wr_addr = '0;
  logic [63:0]          llr_wr_data = '0;

  // scan_en stays low, because a high test enable opens every clock gate and
  // would hide a group that misses the start or the end of busy
  gldpc_memories u_dut (.*);

  // comma-separated plusarg lists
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

  function automatic bit is_hex(input string word);
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (!((word[i] >= "0" && word[i] <= "9") || (word[i] >= "a" && word[i] <= "f") || (word[i] >= "A" && word[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_number(input string word);
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // settings of the case
  string       expect_list;
  int          runs;
  logic [15:0] expect_fail [];
  int          gap = 1;
  int          run_cycles = RUN_CYCLES;
  string       start_list = "";
  int          busy_starts [];
  int          reset_run = 0;
  int          reset_at = 0;

  task automatic read_settings();
    if (!$value$plusargs("expect_fail=%s", expect_list)) begin
      $fatal(1, "no +expect_fail given");
    end
    runs = (entries(expect_list) == 1) ? 2 : entries(expect_list);
    expect_fail = new[runs];
    for (int n = 0; n < runs; n++) begin
      string word;
      word = entry(expect_list, (entries(expect_list) == 1) ? 0 : n);
      if (!is_hex(word) || word.len() > 4) begin
        $fatal(1, "+expect_fail entry %0d is not a 16-bit hex value: %s", n + 1, word);
      end
      expect_fail[n] = 16'(word.atohex());
    end

    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    if ($value$plusargs("busy_starts=%s", start_list)) begin
      busy_starts = new[entries(start_list)];
      for (int n = 0; n < busy_starts.size(); n++) begin
        if (!is_number(entry(start_list, n))) begin
          $fatal(1, "+busy_starts entry %0d is not a cycle number: %s", n + 1, entry(start_list, n));
        end
        busy_starts[n] = entry(start_list, n).atoi();
        if (busy_starts[n] < 1 || busy_starts[n] > RUN_CYCLES) begin
          $fatal(1, "+busy_starts entry %0d falls outside bist_busy", busy_starts[n]);
        end
      end
    end

    if ($value$plusargs("reset_run=%d", reset_run)) begin
      if (!$value$plusargs("reset_at=%d", reset_at)) begin
        $fatal(1, "+reset_run needs +reset_at");
      end
      if (reset_run < 1 || reset_run >= runs) begin
        $fatal(1, "the reset must come in a run that another run follows, not in run %0d of %0d", reset_run, runs);
      end
      if (reset_at < 0 || reset_at >= RUN_CYCLES) begin
        $fatal(1, "+reset_at %0d falls outside bist_busy", reset_at);
      end
    end
  endtask

  // checks
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // drives bist_start for edge S + edge_number of a run
  task automatic busy_start(input int number, input int edge_number);
    bist_start = 1'b0;
    foreach (busy_starts[n]) begin
      if (busy_starts[n] == edge_number) begin
        bist_start = 1'b1;
        $display("run %0d: bist_start at cycle %0d while busy", number, edge_number);
      end
    end
  endtask

  // flags at the end of the last run, or zero after a reset
  logic [15:0] held_fail = 16'h0000;
  logic        held_done = 1'b0;

  task automatic idle(input int number, input int count);
    repeat (count) begin
      if (bist_busy !== 1'b0 || bist_done !== held_done || bist_fail !== held_fail) begin
        fail($sformatf("idle after run %0d: busy %b, done %b, bist_fail %h, expected 0, %b, %h", number, bist_busy,
                        bist_done, bist_fail, held_done, held_fail));
      end
      @(negedge clk);
    end
  endtask

  // One run: bist_start is set at the current negedge, so edge S follows it.
  // Each check is made at the negedge after edge S + cycle.
  task automatic run(input int number);
    logic [15:0] expected;
    logic [15:0] previous;
    logic [15:0] final_fail;
    int          cycle;
    int          first_fail;
    bit          aborted;
    bit          done_reported;
    bit          flags_reported;
    string       problem;

    expected = expect_fail[number - 1];
    aborted = (number == reset_run);
    bist_start = 1'b1;
    @(negedge clk);
    busy_start(number, 1);
    cycle = 0;
    first_fail = 0;
    previous = held_fail;
    final_fail = 'x;
    done_reported = 1'b0;
    flags_reported = 1'b0;

    while (bist_busy === 1'b1 && cycle < TIMEOUT) begin
      if (bist_done !== 1'b0 && !done_reported) begin
        done_reported = 1'b1;
        fail($sformatf("run %0d: bist_done %b at cycle %0d while busy", number, bist_done, cycle));
      end

      // flags hold until the clear, stay clear until the first compare, then only gain expected bits
      problem = "";
      if (cycle < CLEAR_EDGE) begin
        if (bist_fail !== held_fail) begin
          problem = $sformatf("expected %h before the clear", held_fail);
        end
      end else if (cycle < FIRST_COMPARE_EDGE) begin
        if (bist_fail !== 16'h0000) begin
          problem = "expected 0000 after the clear";
        end
      end else if ($isunknown(bist_fail) || (bist_fail & ~expected) != 16'h0000) begin
        problem = $sformatf("expected only bits of %h", expected);
      end else if ((previous & ~bist_fail) != 16'h0000) begin
        problem = $sformatf("dropped flags of %h", previous);
      end else if (cycle > FINAL_FLAGS_EDGE && bist_fail !== final_fail) begin
        problem = $sformatf("changed after the last compare from %h", final_fail);
      end
      if (problem != "" && !flags_reported) begin
        flags_reported = 1'b1;
        fail($sformatf("run %0d: bist_fail %h at cycle %0d, %s", number, bist_fail, cycle, problem));
      end
      if (cycle >= FIRST_COMPARE_EDGE && first_fail == 0 && bist_fail != 16'h0000) begin
        first_fail = cycle;
      end
      if (cycle == FINAL_FLAGS_EDGE) begin
        final_fail = bist_fail;
      end
      previous = bist_fail;

      // decoder reset in mid-run, asserted between edges
      if (aborted && cycle == reset_at) begin
        $display("run %0d: reset at cycle %0d with bist_fail %h", number, cycle, bist_fail);
        if (bist_fail !== expected) begin
          fail($sformatf("run %0d: bist_fail %h at the reset, expected %h", number, bist_fail, expected));
        end
        bist_start = 1'b0;
        rst_n = 1'b0;
        #1;
        if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 16'h0000) begin
          fail($sformatf("run %0d: busy %b, done %b, bist_fail %h as the reset asserts, expected all clear", number,
                          bist_busy, bist_done, bist_fail));
        end
        repeat (RESET_CYCLES) begin
          @(negedge clk);
          if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 16'h0000) begin
            fail($sformatf("run %0d: busy %b, done %b, bist_fail %h in reset, expected all clear", number, bist_busy,
                            bist_done, bist_fail));
          end
        end
        rst_n = 1'b1;
        held_fail = 16'h0000;
        held_done = 1'b0;
        idle(number, gap);
        return;
      end

      @(negedge clk);
      cycle++;
      busy_start(number, cycle + 1);
    end
    bist_start = 1'b0;

    if (aborted) begin
      fail($sformatf("run %0d: ended after %0d cycles before the reset at cycle %0d", number, cycle, reset_at));
    end
    if (bist_busy !== 1'b0 || bist_done !== 1'b1) begin
      fail($sformatf("run %0d: BIST did not end (busy %b, done %b)", number, bist_busy, bist_done));
    end
    $display("run %0d: bist_fail %h after %0d cycles, first flag at cycle %0d", number, bist_fail, cycle, first_fail);
    $display("FIGURE bist_cycles %0d", cycle);
    if (cycle != run_cycles) begin
      fail($sformatf("run %0d: busy for %0d cycles, expected %0d", number, cycle, run_cycles));
    end
    if (bist_fail !== expected) begin
      fail($sformatf("run %0d: bist_fail %h, expected %h", number, bist_fail, expected));
    end
    held_fail = bist_fail;
    held_done = 1'b1;
    idle(number, gap);
  endtask

  // Reset falls after time 0 so that every flop sees the edge. A flop behind a
  // closed clock gate is cleared only by that edge.
  initial begin
    rst_n = 1'b1;
    bist_start = 1'b0;
    read_settings();
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int number = 1; number <= runs; number++) begin
      run(number);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS bist, flags %s as expected", expect_list);
    $finish;
  end

endmodule
