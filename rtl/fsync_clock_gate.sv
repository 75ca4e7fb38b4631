// Root clock gate

module fsync_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic enable_reg;

  // Register the enable beside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
    end else begin
      enable_reg <= enable;
    end
  end

  sg13g2_slgcp_1 u_icg (
    .GATE (enable_reg),
    .SCE  (scan_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
