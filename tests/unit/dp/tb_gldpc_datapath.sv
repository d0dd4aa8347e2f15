module tb_gldpc_datapath;
  import gldpc_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             iss_valid = 1'b0;
  logic [1:0]       iss_kind = '0;
  logic [5:0]       iss_row = '0;
  logic [2:0]       iss_m = '0;
  logic [1:0]       iss_q = '0;
  logic             iss_half = 1'b0;
  logic [3:0]       iss_iter = '0;
  logic             iss_first = 1'b0;
  logic             iss_last = 1'b0;
  logic             iss_fbuf = 1'b0;
  logic [3:1]       write_reserved = '0;
  logic [7:0][31:0] msg_rd_a;
  logic [7:0][31:0] msg_rd_b;
  logic [7:0][63:0] llr_rd;
  logic [7:0]       wr_en;
  logic [7:0][7:0]  wr_addr;
  logic [7:0][31:0] wr_data;
  logic             out_valid;
  logic [5:0]       out_row;
  logic [63:0]      out_bits;
  logic             synd_valid;
  logic             synd_ok;
  logic [3:0]       synd_iter;

  gldpc_datapath dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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
    .msg_rd_a   (msg_rd_a),
    .msg_rd_b   (msg_rd_b),
    .llr_rd     (llr_rd),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .out_valid  (out_valid),
    .out_row    (out_row),
    .out_bits   (out_bits),
    .synd_valid (synd_valid),
    .synd_ok    (synd_ok),
    .synd_iter  (synd_iter)
  );

  always #3.759 clk = ~clk;

  // behavioural banks: address at edge -1, macro at edge 0, read register at edge 1
  logic [31:0]      message_bank [8][256];
  logic [63:0]      llr_bank [8][64];
  logic [7:0][7:0]  address_a = '0;
  logic [7:0][7:0]  address_b = '0;
  logic [5:0]       address_llr = '0;
  logic [7:0][31:0] macro_a;
  logic [7:0][31:0] macro_b;
  logic [7:0][63:0] macro_llr;

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      macro_a[n] <= message_bank[n][address_a[n]];
      macro_b[n] <= message_bank[n][address_b[n]];
      macro_llr[n] <= llr_bank[n][address_llr];
      if (wr_en[n]) begin
        message_bank[n][wr_addr[n]] <= wr_data[n];
      end
    end
    msg_rd_a <= macro_a;
    msg_rd_b <= macro_b;
    llr_rd <= macro_llr;
  end

  typedef struct {
    logic [1:0]       kind;
    logic [5:0]       row;
    logic [2:0]       m;
    logic [1:0]       q;
    logic             half;
    logic [3:0]       iteration;
    logic             first;
    logic             last;
    logic             frame;
    logic             valid;
    logic [5:0]       llr_row;
    logic [63:0]      read_a;
    logic [63:0]      read_b;
    logic             load;
    logic [2:0]       load_bank;
    logic [5:0]       load_row;
    logic [63:0]      load_data;
  } stimulus_t;

  typedef struct {
    logic             write;
    logic [63:0]      write_addr;
    logic [255:0]     write_data;
    logic             out;
    logic [5:0]       row;
    logic [63:0]      bits;
    logic             synd;
    logic             ok;
    logic [3:0]       iteration;
  } expected_t;

  stimulus_t stimulus [$];
  expected_t expected [$];
  int        failed = 0;
  int        writes = 0;
  int        outputs = 0;
  int        syndromes = 0;
  int        reservations = 0;
  int        early_reservation = 0;
  bit        planted = 1'b0;

  // write cycles taken at issue: issue + 7 + L, with L_HAM for Hamming rows of a row pass
  bit        reserved [int];

  function automatic int write_delay(stimulus_t slot);
    if (slot.kind == 2'd1 && slot.row < 6'd32) begin
      return 7 + L_HAM;
    end
    return 7 + L_SPC;
  endfunction

  task automatic reserve(int cycle);
    int due;
    if (stimulus[cycle].valid && stimulus[cycle].kind != 2'd3) begin
      due = cycle + write_delay(stimulus[cycle]);
      reservations++;
      // Only slots issued earlier can reserve the cycle before, so the free cycle found here stays free.
      if (!planted && early_reservation != 0 && reservations >= early_reservation && !reserved.exists(due - 1)) begin
        $display("reservation of write %0d planted one cycle early, in cycle %0d instead of %0d", reservations, due - 1,
                 due);
        planted = 1'b1;
        due--;
      end
      if (reserved.exists(due)) begin
        $fatal(1, "bench issues two writes for cycle %0d", due);
      end
      reserved[due] = 1'b1;
    end
  endtask

  task automatic load_files();
    string     folder;
    int        file;
    int        count;
    int        fields [11];
    logic [63:0] wide [6];
    logic [255:0] data;
    stimulus_t entry;
    expected_t result;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    file = $fopen({folder, "/stimulus.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/stimulus.hex", folder);
    end
    while (1) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      entry.valid, entry.kind, entry.row, entry.m, entry.q, entry.half, entry.iteration,
                      entry.first, entry.last, entry.frame, entry.llr_row, entry.read_a, entry.read_b,
                      entry.load, entry.load_bank, entry.load_row, entry.load_data);
      if (count != 17) begin
        break;
      end
      stimulus.push_back(entry);
    end
    $fclose(file);
    file = $fopen({folder, "/expected.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expected.hex", folder);
    end
    while (1) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", result.write, result.write_addr, result.write_data,
                      result.out, result.row, result.bits, result.synd, result.ok, result.iteration);
      if (count != 9) begin
        break;
      end
      expected.push_back(result);
    end
    $fclose(file);
    if (stimulus.size() == 0 || stimulus.size() != expected.size()) begin
      $fatal(1, "%0d stimulus and %0d expected lines", stimulus.size(), expected.size());
    end
  endtask

  task automatic report(int cycle, string what);
    failed++;
    if (failed <= 12) begin
      $display("error in cycle %0d: %s", cycle, what);
    end
  endtask

  // the datapath must present exactly the writes that were reserved for this cycle
  task automatic check_reservation(int cycle);
    if (reserved.exists(cycle) && wr_en !== '1) begin
      report(cycle, "write reserved for this cycle but not presented");
    end
    if (!reserved.exists(cycle) && wr_en !== '0) begin
      report(cycle, "write presented but not reserved");
    end
  endtask

  task automatic check(int cycle);
    expected_t result;
    result = expected[cycle];
    if (wr_en !== {8{result.write}}) begin
      report(cycle, $sformatf("wr_en %h, expected %b", wr_en, result.write));
    end else if (result.write) begin
      writes++;
      if (wr_addr !== result.write_addr) begin
        report(cycle, $sformatf("wr_addr %h, expected %h", wr_addr, result.write_addr));
      end
      if (wr_data !== result.write_data) begin
        report(cycle, $sformatf("wr_data %h, expected %h", wr_data, result.write_data));
      end
    end
    if (out_valid !== result.out) begin
      report(cycle, $sformatf("out_valid %b, expected %b", out_valid, result.out));
    end else if (result.out) begin
      outputs++;
      if (out_row !== result.row || out_bits !== result.bits) begin
        report(cycle, $sformatf("row %0d bits %h, expected row %0d bits %h", out_row, out_bits, result.row,
                                result.bits));
      end
    end
    if (synd_valid !== result.synd) begin
      report(cycle, $sformatf("synd_valid %b, expected %b", synd_valid, result.synd));
    end else if (result.synd) begin
      syndromes++;
      if (synd_ok !== result.ok || synd_iter !== result.iteration) begin
        report(cycle, $sformatf("synd_ok %b iteration %0d, expected %b and %0d", synd_ok, synd_iter, result.ok,
                                result.iteration));
      end
    end
  endtask

  // stimulus on the rising edge, checks on the falling edge
  int   cycle = 0;
  logic running = 1'b0;
  logic driven = 1'b0;

  always @(posedge clk) begin
    if (running && cycle < stimulus.size()) begin
      iss_valid <= stimulus[cycle].valid;
      iss_kind <= stimulus[cycle].kind;
      iss_row <= stimulus[cycle].row;
      iss_m <= stimulus[cycle].m;
      iss_q <= stimulus[cycle].q;
      iss_half <= stimulus[cycle].half;
      iss_iter <= stimulus[cycle].iteration;
      iss_first <= stimulus[cycle].first;
      iss_last <= stimulus[cycle].last;
      iss_fbuf <= stimulus[cycle].frame;
      address_a <= stimulus[cycle].read_a;
      address_b <= stimulus[cycle].read_b;
      address_llr <= stimulus[cycle].llr_row;
      reserve(cycle);
      for (int n = 1; n <= 3; n++) begin
        write_reserved[n] <= reserved.exists(cycle + n) != 0;
      end
      if (stimulus[cycle].load) begin
        llr_bank[stimulus[cycle].load_bank][stimulus[cycle].load_row] <= stimulus[cycle].load_data;
      end
      driven <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (driven && cycle < stimulus.size()) begin
      check(cycle);
      check_reservation(cycle);
      cycle <= cycle + 1;
    end
  end

  initial begin
    load_files();
    void'($value$plusargs("early_reservation=%d", early_reservation));

    // banks start with garbage
    for (int n = 0; n < 8; n++) begin
      for (int address = 0; address < 256; address++) begin
        message_bank[n][address] = $urandom;
      end
      for (int address = 0; address < 64; address++) begin
        llr_bank[n][address] = {$urandom, $urandom};
      end
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;
    wait (cycle == stimulus.size());

    if (writes != reservations) begin
      report(cycle, $sformatf("%0d writes reserved, %0d presented", reservations, writes));
    end
    $display("datapath: %0d cycles, %0d writes, %0d output rows, %0d syndromes checked, %0d errors",
             stimulus.size(), writes, outputs, syndromes, failed);
    if (failed != 0 || writes == 0 || outputs == 0 || syndromes == 0) begin
      $fatal(1, "datapath bench failed");
    end
    $finish;
  end

endmodule
