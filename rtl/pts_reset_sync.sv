// Reset synchronizer, asserted asynchronously and released on clk
//
// TEST_BYPASS = 0 leaves out the test-mode bypass, for a copy that only gates
// a port and resets no register.
module pts_reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // scan drives the reset pin directly
  if (TEST_BYPASS) begin : g_bypass
    assign rst_sync_n = test_mode ? rst_async_n : stage_second;
  end else begin : g_no_bypass
    assign rst_sync_n = stage_second;
  end

endmodule
