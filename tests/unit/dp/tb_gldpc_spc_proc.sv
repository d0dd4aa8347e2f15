module tb_gldpc_spc_proc;
  import gldpc_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [1:0]       in_mode = 2'd0;
  logic [15:0][3:0] in_msg = '0;
  logic             out_valid;
  logic [15:0][3:0] out_msg;

  gldpc_spc_proc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_mode   (in_mode),
    .in_msg    (in_msg),
    .out_valid (out_valid),
    .out_msg   (out_msg)
  );

  always #3.759 clk = ~clk;

  logic [1:0]  modes [$];
  logic [63:0] stimulus [$];
  logic [63:0] expected [$];
  int          sent [$];
  int          passed = 0;
  int          failed = 0;
  int          reported = 0;

  task automatic load_vectors();
    string       path;
    int          file;
    int          mode;
    logic [63:0] input_word;
    logic [63:0] output_word;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", mode, input_word, output_word) == 3) begin
      modes.push_back(2'(mode));
      stimulus.push_back(input_word);
      expected.push_back(output_word);
    end
    $fclose(file);
    if (stimulus.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // sent holds, per cycle, the vector that entered or -1; its head leaves L_SPC cycles later
  task automatic check_outputs();
    int index;
    index = sent.pop_front();
    if (out_valid !== (index >= 0)) begin
      failed++;
      if (reported < 10) begin
        $display("error at %0t: out_valid %b, expected %b", $time, out_valid, index >= 0);
        reported++;
      end
    end else if (index >= 0) begin
      if (out_msg === expected[index]) begin
        passed++;
      end else begin
        failed++;
        if (reported < 10) begin
          $display("error at %0t: vector %0d mode %0d in %h", $time, index, modes[index], stimulus[index]);
          $display("  out      %h", out_msg);
          $display("  expected %h", expected[index]);
          reported++;
        end
      end
    end
  endtask

  initial begin
    int next;
    int seed;
    next = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_vectors();
    for (int n = 0; n < L_SPC; n++) begin
      sent.push_back(-1);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // random gaps, never inside a tile pair
    while (next < stimulus.size()) begin
      @(negedge clk);
      check_outputs();
      if (modes[next] == 2'd2 || $urandom_range(3) != 0) begin
        in_valid = 1'b1;
        in_mode = modes[next];
        in_msg = stimulus[next];
        sent.push_back(next);
        next++;
      end else begin
        in_valid = 1'b0;
        in_mode = 2'($urandom_range(2));
        in_msg = {$urandom, $urandom};
        sent.push_back(-1);
      end
    end

    // drain
    repeat (L_SPC + 2) begin
      @(negedge clk);
      check_outputs();
      in_valid = 1'b0;
      sent.push_back(-1);
    end

    $display("spc processor: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != stimulus.size()) begin
      $fatal(1, "spc processor bench failed");
    end
    $finish;
  end

endmodule
