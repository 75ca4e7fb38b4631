// Read-ahead and unpacker

module fsync_unpacker
  import fsync_pkg::*;
(
  input  logic                              clk,
  input  logic [FLOWS-1:0]                  clk_flow,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  input  logic [FLOWS-1:0]                  read_frame_start,
  input  logic [FLOWS-1:0]                  lane_restart,

  output logic                              readahead_men,
  output logic                              readahead_wen,
  output logic [7:0]                        readahead_addr,
  output logic [WORD_BITS-1:0]              readahead_din,
  input  logic [WORD_BITS-1:0]              readahead_dout,

  output logic                              readahead_release_valid,
  output logic [FLOW_BITS-1:0]              readahead_release_flow,
  output logic                              read_burst_done_valid,
  output logic [FLOW_BITS-1:0]              read_burst_done_flow,
  output logic                              read_burst_error,

  input  logic [FLOW_BITS-1:0]              mem_rid,
  input  logic [WORD_BITS-1:0]              mem_rdata,
  input  logic [1:0]                        mem_rresp,
  input  logic                              mem_rlast,
  input  logic                              mem_rvalid,
  output logic                              mem_rready,

  output logic [FLOWS-1:0]                  pix_valid,
  input  logic [FLOWS-1:0]                  pix_ready,
  output logic [FLOWS-1:0][PIXEL_BITS-1:0]  pix_data,
  output logic [FLOWS-1:0]                  pix_frame_start
);

  // Lane requests and the read pipeline
  logic [FLOWS-1:0]                 lane_request;
  logic [FLOWS-1:0]                 lane_discard;
  logic [FLOWS-1:0][SLOT_BITS-1:0]  lane_slot;
  logic [FLOWS-1:0][2:0]            lane_beat;
  logic [FLOWS-1:0][2:0]            lane_phase;
  logic [FLOWS-1:0]                 grant;
  logic [FLOWS-1:0]                 priority_mask;
  logic [FLOWS-1:0]                 masked_request;
  logic [FLOWS-1:0]                 candidates;
  logic                             grant_any;
  logic [FLOW_BITS-1:0]             grant_flow;

  logic                 address_valid;
  logic [FLOW_BITS-1:0] address_flow;
  logic [SLOT_BITS-1:0] address_slot;
  logic [2:0]           address_beat;
  logic [2:0]           address_phase;
  logic                 access_valid;
  logic [FLOW_BITS-1:0] access_flow;
  logic [2:0]           access_phase;
  logic                 capture_valid;
  logic [FLOW_BITS-1:0] capture_flow;
  logic [2:0]           capture_phase;

  // R beats at the east edge
  logic                 port_busy_next;
  logic                 beat_write;
  logic [FLOW_BITS-1:0] next_flow;
  logic [FLOW_BITS-1:0] beat_flow;
  logic [WORD_BITS-1:0] beat_data;
  logic                 beat_error;
  logic                 beat_last;

  fsync_unpacker_skid u_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_rid        (mem_rid),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .port_busy      (address_valid),
    .port_busy_next (port_busy_next),
    .beat_write     (beat_write),
    .next_flow      (next_flow),
    .beat_flow      (beat_flow),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .beat_last      (beat_last)
  );

  // Grant the first request above the last grant, else the lowest
  assign masked_request = lane_request & priority_mask;
  assign candidates = masked_request != '0 ? masked_request : lane_request;
  assign grant = candidates & (~candidates + 1'b1);
  assign grant_any = lane_request != '0;

  always_comb begin
    grant_flow = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (grant[flow]) begin
        grant_flow = FLOW_BITS'(flow);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant_any) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        priority_mask[flow] <= flow > int'(grant_flow);
      end
    end
  end

  // Register the granted read as the SRAM address
  assign port_busy_next = grant_any && !lane_discard[grant_flow];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_flow <= '0;
      address_slot <= '0;
      address_beat <= '0;
      address_phase <= '0;
    end else begin
      address_valid <= port_busy_next;
      address_flow <= grant_flow;
      address_slot <= lane_slot[grant_flow];
      address_beat <= lane_beat[grant_flow];
      address_phase <= lane_phase[grant_flow];
    end
  end

  // Follow the read through the SRAM and the DOUT capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_flow <= '0;
      access_phase <= '0;
      capture_valid <= 1'b0;
      capture_flow <= '0;
      capture_phase <= '0;
    end else begin
      access_valid <= address_valid;
      access_flow <= address_flow;
      access_phase <= address_phase;
      capture_valid <= access_valid;
      capture_flow <= access_flow;
      capture_phase <= access_phase;
    end
  end

  // Return a read-ahead credit per finished or discarded slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readahead_release_valid <= 1'b0;
      readahead_release_flow <= '0;
    end else begin
      readahead_release_valid <= grant_any
                                 && (lane_discard[grant_flow] || lane_beat[grant_flow] == 3'(BEATS - 1));
      readahead_release_flow <= grant_flow;
    end
  end

  // Write position of each flow's R beats
  logic [FLOWS-1:0][SLOT_BITS-1:0] write_slot;
  logic [FLOWS-1:0][2:0]           write_beat;
  logic [FLOWS-1:0][SLOT_BITS-1:0] write_slot_next;
  logic [FLOWS-1:0][2:0]           write_beat_next;
  logic [FLOWS-1:0]                write_error;
  logic [FLOWS-1:0]                slot_filled;
  logic [7:0]                      write_address;

  always_comb begin
    write_slot_next = write_slot;
    write_beat_next = write_beat;
    if (beat_write) begin
      if (beat_last) begin
        write_slot_next[beat_flow] = write_slot[beat_flow] + 1'b1;
        write_beat_next[beat_flow] = '0;
      end else begin
        write_beat_next[beat_flow] = write_beat[beat_flow] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_beat <= '0;
      write_error <= '0;
    end else begin
      write_slot <= write_slot_next;
      write_beat <= write_beat_next;
      if (beat_write) begin
        write_error[beat_flow] <= !beat_last && (write_error[beat_flow] || beat_error);
      end
    end
  end

  // Register the address of the beat that will be the older one in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= {next_flow, write_slot_next[next_flow], write_beat_next[next_flow]};
    end
  end

  // Report each burst once its last beat is in read-ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_burst_done_valid <= 1'b0;
      read_burst_done_flow <= '0;
      read_burst_error <= 1'b0;
      slot_filled <= '0;
    end else begin
      read_burst_done_valid <= beat_write && beat_last;
      read_burst_done_flow <= beat_flow;
      read_burst_error <= write_error[beat_flow] || beat_error;
      for (int flow = 0; flow < FLOWS; flow++) begin
        slot_filled[flow] <= beat_write && beat_last && beat_flow == FLOW_BITS'(flow);
      end
    end
  end

  // Read-ahead port
  assign readahead_men = address_valid || beat_write;
  assign readahead_wen = !address_valid;
  assign readahead_din = beat_data;

  assign readahead_addr = address_valid ? {address_flow, address_slot, address_beat} : write_address;

  // Take the captured word in stream order, high nibble of each byte first
  logic [63:0][3:0] stream_nibbles;
  logic [63:0][3:0] aligned_nibbles;

  for (genvar nibble = 0; nibble < 64; nibble++) begin : g_stream
    assign stream_nibbles[nibble] = readahead_dout[8 * (nibble / 2) + 4 * (1 - nibble % 2) +: 4];
  end

  // Rotate it by its phase so that the first whole pixel starts at nibble 0
  always_comb begin
    for (int nibble = 0; nibble < 64; nibble++) begin
      case (capture_phase)
        3'd1:    aligned_nibbles[nibble] = stream_nibbles[(nibble + 1) % 64];
        3'd2:    aligned_nibbles[nibble] = stream_nibbles[(nibble + 2) % 64];
        3'd3:    aligned_nibbles[nibble] = stream_nibbles[(nibble + 3) % 64];
        3'd4:    aligned_nibbles[nibble] = stream_nibbles[(nibble + 4) % 64];
        default: aligned_nibbles[nibble] = stream_nibbles[nibble];
      endcase
    end
  end

  // Lanes
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_lane
    logic in_flight;
    logic word_load;
    logic word_landing;

    assign in_flight = (address_valid && address_flow == FLOW_BITS'(flow))
                       || (access_valid && access_flow == FLOW_BITS'(flow))
                       || (capture_valid && capture_flow == FLOW_BITS'(flow));
    assign word_load = access_valid && access_flow == FLOW_BITS'(flow);
    assign word_landing = capture_valid && capture_flow == FLOW_BITS'(flow);

    fsync_unpacker_lane u_lane (
      .clk             (clk_flow[flow]),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .frame_start     (read_frame_start[flow]),
      .restart         (lane_restart[flow]),
      .slot_filled     (slot_filled[flow]),
      .request         (lane_request[flow]),
      .request_discard (lane_discard[flow]),
      .request_slot    (lane_slot[flow]),
      .request_beat    (lane_beat[flow]),
      .request_phase   (lane_phase[flow]),
      .grant           (grant[flow]),
      .in_flight       (in_flight),
      .word_load       (word_load),
      .word_landing    (word_landing),
      .landing_phase   (capture_phase),
      .aligned_word    (aligned_nibbles),
      .pix_valid       (pix_valid[flow]),
      .pix_ready       (pix_ready[flow]),
      .pix_data        (pix_data[flow]),
      .pix_frame_start (pix_frame_start[flow])
    );
  end

endmodule
