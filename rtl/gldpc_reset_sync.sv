module gldpc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // no asynchronous clear: the assertion is taken on a clock edge as well
      always_ff @(posedge clk) begin
        stages <= {stages[0], rst_n};
      end
    end else begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stages <= 2'b00;
        end else begin
          stages <= {stages[0], 1'b1};
        end
      end
    end
  endgenerate

  assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
