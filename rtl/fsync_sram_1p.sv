// Single-port SRAM wrapper

module fsync_sram_1p (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_mode,
  input  logic        bist_clk,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  logic [63:0] macro_dout;
  logic        read;
  logic        read_pending;

  assign read = men & ~wen;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Capture DOUT the cycle after a read
  // The wrapper has no reset port, so these flops start unknown and settle on the first clock.
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      dout <= macro_dout;
    end
  end

  assign bist_dout = macro_dout;

endmodule
