// Flop synchronizer

module fsync_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]               sync_stage1;
  logic [STAGES-2:0][WIDTH-1:0]   sync_later;

  // Sample the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
    end else begin
      sync_stage1 <= d;
    end
  end

  // Settle through the remaining stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_later <= '0;
    end else begin
      sync_later[0] <= sync_stage1;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        sync_later[stage] <= sync_later[stage - 1];
      end
    end
  end

  assign q = sync_later[STAGES-2];

endmodule
