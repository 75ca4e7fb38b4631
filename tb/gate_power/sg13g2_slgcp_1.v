// Clock gate cell model

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // Trace the pins only
  /* verilator tracing_off */
  reg enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
  /* verilator tracing_on */

endmodule
