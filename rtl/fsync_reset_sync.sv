// Reset synchronizer

module fsync_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Hand the reset pin to scan in test mode
  assign sync_rst_n = test_mode ? async_rst_n : sync_stage2;

endmodule
