module tb_gldpc_ham_proc;
  import gldpc_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [31:0][3:0] in_msg = '0;
  logic             out_valid;
  logic [31:0][3:0] out_msg;

  gldpc_ham_proc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_msg    (in_msg),
    .out_valid (out_valid),
    .out_msg   (out_msg)
  );

  always #3.759 clk = ~clk;

  logic [127:0] stimulus [$];
  logic [127:0] expected [$];
  int           resend [$];
  logic         sent_valid [$];
  int           sent_index [$];
  int           next_vector = 0;
  int           passed = 0;
  int           failed = 0;
  int           reported = 0;

  // vectors
  task automatic load_vectors();
    string        path;
    int           file;
    logic [127:0] input_word;
    logic [127:0] output_word;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h\n", input_word, output_word) == 2) begin
      stimulus.push_back(input_word);
      expected.push_back(output_word);
    end
    $fclose(file);
    if (stimulus.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // output check, one cycle
  task automatic check_outputs();
    logic valid;
    int   index;
    valid = sent_valid.pop_front();
    index = sent_index.pop_front();
    if (out_valid !== valid) begin
      failed++;
      if (reported < 10) begin
        $display("error at %0t: out_valid %b, expected %b", $time, out_valid, valid);
        reported++;
      end
    end else if (valid) begin
      if (out_msg === expected[index]) begin
        passed++;
      end else begin
        failed++;
        if (reported < 10) begin
          $display("error at %0t: vector %0d in %h", $time, index, stimulus[index]);
          $display("  out      %h", out_msg);
          $display("  expected %h", expected[index]);
          reported++;
        end
      end
    end
  endtask

  // one input cycle; inputs in reset are dropped by the valid pipeline
  task automatic drive(input logic valid);
    int index;
    index = -1;
    if (valid && resend.size() > 0) begin
      index = resend.pop_front();
    end else if (valid && next_vector < stimulus.size()) begin
      index = next_vector;
      next_vector++;
    end
    in_valid = index >= 0;
    in_msg = index >= 0 ? stimulus[index] : {$urandom, $urandom, $urandom, $urandom};
    if (index >= 0 && !rst_n) begin
      resend.push_back(index);
    end
    sent_valid.push_back(index >= 0 && rst_n);
    sent_index.push_back(index);
  endtask

  // reset in mid-traffic: every result in flight is lost and sent again
  task automatic assert_reset();
    rst_n = 1'b0;
    for (int i = 0; i < sent_valid.size(); i++) begin
      if (sent_valid[i]) begin
        resend.push_back(sent_index[i]);
        sent_valid[i] = 1'b0;
      end
    end
  endtask

  initial begin
    int cycle;
    load_vectors();
    for (int i = 0; i < L_HAM; i++) begin
      sent_valid.push_back(1'b0);
      sent_index.push_back(-1);
    end

    // reset
    repeat (4) begin
      @(negedge clk);
      check_outputs();
      drive(1'b0);
    end
    rst_n = 1'b1;

    // back to back, then with gaps and one reset in mid-traffic
    cycle = 0;
    while (next_vector < stimulus.size() || resend.size() > 0) begin
      @(negedge clk);
      check_outputs();
      if (cycle == 3000) begin
        assert_reset();
      end
      if (cycle == 3003) begin
        rst_n = 1'b1;
      end
      if (cycle < 2000) begin
        drive(1'b1);
      end else begin
        drive(($urandom % 4) != 0);
      end
      cycle++;
    end

    // drain
    repeat (L_HAM + 2) begin
      @(negedge clk);
      check_outputs();
      drive(1'b0);
    end

    if (passed != stimulus.size()) begin
      $display("error: %0d results checked of %0d vectors", passed, stimulus.size());
      failed++;
    end
    $display("ham_proc: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ham_proc bench failed");
    end
    $finish;
  end

endmodule
