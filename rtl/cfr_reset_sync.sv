// Reset synchroniser

module cfr_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
  end

  // Hold the domain out of reset in test mode so that scan shift is never disturbed
  assign rst = ~stage2 & ~test_mode;

endmodule
