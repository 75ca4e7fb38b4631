// Read data skid register

module fsync_unpacker_skid
  import fsync_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [FLOW_BITS-1:0] mem_rid,
  input  logic [WORD_BITS-1:0] mem_rdata,
  input  logic [1:0]           mem_rresp,
  input  logic                 mem_rlast,
  input  logic                 mem_rvalid,
  output logic                 mem_rready,

  input  logic                 port_busy,
  input  logic                 port_busy_next,
  output logic                 beat_write,
  output logic [FLOW_BITS-1:0] next_flow,
  output logic [FLOW_BITS-1:0] beat_flow,
  output logic [WORD_BITS-1:0] beat_data,
  output logic                 beat_error,
  output logic                 beat_last
);

  localparam int BEAT_BITS = FLOW_BITS + 2 + WORD_BITS;

  // The input register takes the port in every cycle, and the older beat waits in the
  // spare. Ready is lowered a cycle ahead whenever the spare could still be full when a new
  // beat lands, so the input register is always free by the next edge. The lane grant of this
  // cycle already tells whether the read-ahead port is busy in the next.
  logic [BEAT_BITS-1:0] input_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic                 input_valid;
  logic                 spare_valid;
  logic                 accept;
  logic                 move;
  logic                 spare_valid_next;
  logic                 spare_valid_after;

  assign accept = mem_rvalid && mem_rready;

  // Capture the port with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_beat <= '0;
      input_valid <= 1'b0;
    end else begin
      input_beat <= {mem_rid, |mem_rresp, mem_rlast, mem_rdata};
      input_valid <= accept;
    end
  end

  // Move the input beat to the spare unless it goes straight to read-ahead
  assign move = input_valid && (spare_valid || port_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_beat <= '0;
    end else if (move) begin
      spare_beat <= input_beat;
    end
  end

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = port_busy || input_valid;
    end else begin
      spare_valid_next = port_busy && input_valid;
    end
    if (spare_valid_next) begin
      spare_valid_after = port_busy_next || accept;
    end else begin
      spare_valid_after = port_busy_next && accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      mem_rready <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      mem_rready <= !spare_valid_after;
    end
  end

  // Write the older beat when no lane read holds the port
  assign beat_write = (spare_valid || input_valid) && !port_busy;
  assign {beat_flow, beat_error, beat_last, beat_data} = spare_valid ? spare_beat : input_beat;

  // Tell the flow of the older beat in the next cycle, so that its address can be registered
  always_comb begin
    if (!spare_valid_next) begin
      next_flow = mem_rid;
    end else if (move) begin
      next_flow = input_beat[BEAT_BITS-1 -: FLOW_BITS];
    end else begin
      next_flow = spare_beat[BEAT_BITS-1 -: FLOW_BITS];
    end
  end

endmodule
