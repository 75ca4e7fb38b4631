// Flow table match

module fsync_parser_match
  import fsync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic [31:0]            dst_ip,
  input  logic [15:0]            dst_port,
  input  logic [FLOWS-1:0]       flow_accept,
  input  logic [FLOWS-1:0][31:0] flow_dst_ip,
  input  logic [FLOWS-1:0][15:0] flow_dst_port,
  output logic                   hit,
  output logic [FLOW_BITS-1:0]   flow
);

  logic [FLOWS-1:0]     hits;
  logic [FLOW_BITS-1:0] lowest;

  // Compare every enabled entry
  always_comb begin
    for (int entry = 0; entry < FLOWS; entry++) begin
      hits[entry] = flow_accept[entry] & (flow_dst_ip[entry] == dst_ip) & (flow_dst_port[entry] == dst_port);
    end
  end

  // Lowest matching flow wins
  always_comb begin
    lowest = '0;
    for (int entry = FLOWS - 1; entry >= 0; entry--) begin
      if (hits[entry]) begin
        lowest = FLOW_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      flow <= '0;
    end else if (enable) begin
      hit <= |hits;
      flow <= lowest;
    end
  end

endmodule
