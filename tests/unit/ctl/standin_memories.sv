module gldpc_memories #(
  parameter int BIST_CYCLES = 400
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]       msg_rd_a_en,
  input  logic [7:0][7:0]  msg_rd_a_addr,
  input  logic [7:0]       msg_rd_b_en,
  input  logic [7:0][7:0]  msg_rd_b_addr,
  input  logic [7:0]       msg_wr_en,
  input  logic [7:0][7:0]  msg_wr_addr,
  input  logic [7:0][31:0] msg_wr_data,
  output logic [7:0][31:0] msg_rd_a_data,
  output logic [7:0][31:0] msg_rd_b_data,

  input  logic [7:0]       llr_rd_en,
  input  logic [5:0]       llr_rd_addr,
  output logic [7:0][63:0] llr_rd_data,
  input  logic [7:0]       llr_wr_en,
  input  logic [5:0]       llr_wr_addr,
  input  logic [63:0]      llr_wr_data,

  input  logic             bist_start,
  output logic             bist_busy,
  output logic             bist_done,
  output logic [15:0]      bist_fail
);

  logic [31:0]      message[8][256];
  logic [63:0]      llr[8][64];
  logic [7:0][31:0] macro_a;
  logic [7:0][31:0] macro_b;
  logic [7:0][63:0] macro_llr;
  int               bist_count;
  int               errors;

  // unwritten words read as a pattern that no tag matches
  initial begin
    errors = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address++) begin
        message[bank][address] = 32'hdead0000 | 32'(address);
      end
      for (int address = 0; address < 64; address++) begin
        llr[bank][address] = {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (msg_rd_a_en[bank]) begin
        macro_a[bank] <= message[bank][msg_rd_a_addr[bank]];
      end
      if (msg_rd_b_en[bank]) begin
        macro_b[bank] <= message[bank][msg_rd_b_addr[bank]];
      end
      if (msg_wr_en[bank]) begin
        message[bank][msg_wr_addr[bank]] <= msg_wr_data[bank];
      end
      if (llr_rd_en[bank]) begin
        macro_llr[bank] <= llr[bank][llr_rd_addr];
      end
      if (llr_wr_en[bank]) begin
        llr[bank][llr_wr_addr] <= llr_wr_data;
      end
    end
    msg_rd_a_data <= macro_a;
    msg_rd_b_data <= macro_b;
    llr_rd_data <= macro_llr;
  end

  // access rules
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (msg_rd_a_en[bank] && msg_wr_en[bank] && (msg_rd_a_addr[bank] == msg_wr_addr[bank])) begin
          errors++;
          $error("memory stand-in: bank %0d read and write of address %h in one cycle", bank, msg_wr_addr[bank]);
        end
        if (msg_rd_b_en[bank] && msg_wr_en[bank]) begin
          errors++;
          $error("memory stand-in: bank %0d port b read and write in one cycle", bank);
        end
        if (llr_rd_en[bank] && llr_wr_en[bank]) begin
          errors++;
          $error("memory stand-in: llr bank %0d read and write in one cycle", bank);
        end
      end
      if (bist_busy && ((msg_rd_a_en | msg_rd_b_en | msg_wr_en | llr_rd_en | llr_wr_en) != '0)) begin
        errors++;
        $error("memory stand-in: functional access during the memory test");
      end
      if (bist_busy && bist_start) begin
        errors++;
        $error("memory stand-in: start while the memory test runs");
      end
    end
  end

  // the memory test only counts cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_count <= 0;
    end else if (bist_start && !bist_busy) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_count <= BIST_CYCLES;
    end else if (bist_busy) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

endmodule
