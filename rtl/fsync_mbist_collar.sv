// Memory BIST collar

module fsync_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             compare,
  input  logic             expect_ones,
  input  logic [WIDTH-1:0] dout,
  output logic             fail
);

  logic [WIDTH-1:0] captured;
  logic             mismatch;

  // Capture the raw macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= dout;
    end
  end

  // Compare against the background
  assign mismatch = |(captured ^ {WIDTH{expect_ones}});

  // Keep the first failure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
