// Round-robin pick over the flows

module fsync_scheduler_round_robin
  import fsync_pkg::*;
(
  input  logic [FLOWS-1:0]     request,
  input  logic [FLOW_BITS-1:0] pointer,
  output logic                 found,
  output logic [FLOW_BITS-1:0] pick
);

  logic [FLOWS-1:0] upper;
  logic             upper_found;
  logic [FLOW_BITS-1:0] upper_pick;
  logic [FLOW_BITS-1:0] lower_pick;

  // Requests at or after the pointer come first
  assign upper = request & ~((FLOWS'(1) << pointer) - 1'b1);
  assign upper_found = upper != '0;
  assign found = request != '0;

  always_comb begin
    upper_pick = '0;
    lower_pick = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (upper[flow]) begin
        upper_pick = FLOW_BITS'(flow);
      end
      if (request[flow]) begin
        lower_pick = FLOW_BITS'(flow);
      end
    end
  end

  assign pick = upper_found ? upper_pick : lower_pick;

endmodule
