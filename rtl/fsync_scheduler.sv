// Burst scheduler and AXI4 master

module fsync_scheduler
  import fsync_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [FLOWS-1:0]             flow_accept,
  input  logic [31:0]                  dram_base,
  input  logic [LINE_BITS-1:0]         frame_lines,

  input  logic                         stage_write_valid,
  output logic                         stage_write_ready,
  input  logic [7:0]                   stage_write_addr,
  input  logic [WORD_BITS-1:0]         stage_write_data,

  input  logic                         burst_valid,
  input  logic [FLOW_BITS-1:0]         burst_flow,
  input  logic [BURST_INDEX_BITS-1:0]  burst_index,
  input  logic [BEATS-1:0]             burst_word_mask,
  input  logic                         burst_frame_start,
  input  logic                         burst_frame_end,

  output logic                         slot_release_valid,
  output logic [FLOW_BITS-1:0]         slot_release_flow,
  output logic [SLOT_BITS-1:0]         slot_release_slot,

  output logic                         staging_men,
  output logic                         staging_wen,
  output logic [7:0]                   staging_addr,
  output logic [WORD_BITS-1:0]         staging_din,
  input  logic [WORD_BITS-1:0]         staging_dout,

  input  logic                         write_buffer_valid,
  input  logic [FLOW_BITS-1:0]         write_buffer_flow,
  input  logic [1:0]                   write_buffer_index,
  output logic                         write_burst_issued,
  output logic [FLOW_BITS-1:0]         write_burst_issued_flow,
  output logic                         write_response_valid,
  output logic [FLOW_BITS-1:0]         write_response_flow,
  output logic                         write_response_error,
  output logic                         write_response_frame_end,

  input  logic [FLOWS-1:0]             read_frame_start,
  input  logic [FLOWS-1:0][1:0]        read_buffer,
  input  logic [FLOWS-1:0]             read_frame_valid,
  input  logic [FLOWS-1:0]             lane_restart,
  input  logic                         readahead_release_valid,
  input  logic [FLOW_BITS-1:0]         readahead_release_flow,
  input  logic                         read_burst_done_valid,
  input  logic [FLOW_BITS-1:0]         read_burst_done_flow,
  input  logic                         read_burst_error,

  output logic [FLOWS-1:0]             read_outstanding,
  output logic [FLOWS-1:0]             write_outstanding,
  output logic [15:0]                  axi_error_count,

  output logic [2:0]                   mem_awid,
  output logic [31:0]                  mem_awaddr,
  output logic [7:0]                   mem_awlen,
  output logic [2:0]                   mem_awsize,
  output logic [1:0]                   mem_awburst,
  output logic                         mem_awvalid,
  input  logic                         mem_awready,
  output logic [WORD_BITS-1:0]         mem_wdata,
  output logic [31:0]                  mem_wstrb,
  output logic                         mem_wlast,
  output logic                         mem_wvalid,
  input  logic                         mem_wready,
  input  logic [2:0]                   mem_bid,
  input  logic [1:0]                   mem_bresp,
  input  logic                         mem_bvalid,
  output logic                         mem_bready,
  output logic [2:0]                   mem_arid,
  output logic [31:0]                  mem_araddr,
  output logic [7:0]                   mem_arlen,
  output logic [2:0]                   mem_arsize,
  output logic [1:0]                   mem_arburst,
  output logic                         mem_arvalid,
  input  logic                         mem_arready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 8;
  localparam int READ_CREDITS = 4;
  localparam logic [1:0] DISCARD = 2'd3;

  // Queued write burst
  typedef struct packed {
    logic [BURST_INDEX_BITS-1:0] index;
    logic [BEATS-1:0]            mask;
    logic                        frame_end;
    logic [1:0]                  buffer;
  } descriptor_t;

  // Bursts per frame
  logic [BURST_INDEX_BITS-1:0] last_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_burst <= '0;
    end else begin
      last_burst <= BURST_INDEX_BITS'(frame_lines[LINE_BITS-1:1]) * BURST_INDEX_BITS'(ROW_WORDS / 4) - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Descriptor register and per-flow queues

  logic                        incoming_valid;
  logic [FLOW_BITS-1:0]        incoming_flow;
  logic [BURST_INDEX_BITS-1:0] incoming_index;
  logic [BEATS-1:0]            incoming_mask;
  logic                        incoming_end;
  logic                        incoming_start;
  logic [1:0]                  flow_buffer [FLOWS];
  logic [1:0]                  incoming_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_flow <= '0;
      incoming_index <= '0;
      incoming_mask <= '0;
      incoming_end <= 1'b0;
      incoming_start <= 1'b0;
    end else begin
      incoming_valid <= burst_valid;
      if (burst_valid) begin
        incoming_flow <= burst_flow;
        incoming_index <= burst_index;
        incoming_mask <= burst_word_mask;
        incoming_end <= burst_frame_end;
        incoming_start <= burst_frame_start;
      end
    end
  end

  // The frame pointer manager answers a frame start one cycle later.
  assign incoming_buffer = incoming_start ? write_buffer_index : flow_buffer[incoming_flow];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_buffer[flow] <= '0;
      end
    end else if (write_buffer_valid) begin
      flow_buffer[write_buffer_flow] <= write_buffer_index;
    end
  end

  descriptor_t                 queue [FLOWS][QUEUE_DEPTH];
  logic [1:0]                  queue_write [FLOWS];
  logic [1:0]                  queue_read [FLOWS];
  logic [2:0]                  queue_count [FLOWS];
  logic [BURST_INDEX_BITS-1:0] head_index [FLOWS];
  logic [BEATS-1:0]            head_mask [FLOWS];
  logic [FLOWS-1:0]            head_end;
  logic [1:0]                  head_buffer [FLOWS];
  logic [FLOWS-1:0]            queue_pop;
  logic [FLOWS-1:0]            head_write;
  logic [FLOWS-1:0]            head_discard;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      descriptor_t head;

      head = queue[flow][queue_read[flow]];
      head_index[flow] = head.index;
      head_mask[flow] = head.mask;
      head_end[flow] = head.frame_end;
      head_buffer[flow] = head.buffer;
      head_write[flow] = (queue_count[flow] != 3'd0) && (head.buffer != DISCARD);
      head_discard[flow] = (queue_count[flow] != 3'd0) && (head.buffer == DISCARD);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          queue[flow][entry] <= '0;
        end
        queue_write[flow] <= '0;
        queue_read[flow] <= '0;
        queue_count[flow] <= '0;
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (incoming_valid && (incoming_flow == FLOW_BITS'(flow))) begin
          queue[flow][queue_write[flow]] <= '{incoming_index, incoming_mask, incoming_end, incoming_buffer};
          queue_write[flow] <= queue_write[flow] + 1'b1;
        end
        if (queue_pop[flow]) begin
          queue_read[flow] <= queue_read[flow] + 1'b1;
        end
        queue_count[flow] <= queue_count[flow] + 3'(incoming_valid && (incoming_flow == FLOW_BITS'(flow))) - 3'(queue_pop[flow]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Read state per flow

  logic [FLOWS-1:0]            read_active;
  logic [BURST_INDEX_BITS-1:0] read_index [FLOWS];
  logic [1:0]                  read_frame_buffer [FLOWS];
  logic [2:0]                  read_credits [FLOWS];

  // ------------------------------------------------------------------
  // Write responses outstanding per flow, with their frame end flags

  logic [RESPONSE_DEPTH-1:0]   response_end [FLOWS];
  logic [2:0]                  response_write [FLOWS];
  logic [2:0]                  response_read [FLOWS];
  logic [3:0]                  response_count [FLOWS];

  // ------------------------------------------------------------------
  // Discarded frames release their slots without AXI traffic

  logic                 discard_pop;
  logic [FLOW_BITS-1:0] discard_flow;
  logic                 write_finishing;

  always_comb begin
    discard_flow = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (head_discard[flow]) begin
        discard_flow = FLOW_BITS'(flow);
      end
    end
  end

  assign discard_pop = (head_discard != '0) && !write_finishing;

  // ------------------------------------------------------------------
  // Grant

  logic                        grant_valid;
  logic                        grant_write;
  logic [FLOW_BITS-1:0]        grant_flow;
  logic [1:0]                  grant_buffer;
  logic [BURST_INDEX_BITS-1:0] grant_index;

  logic                        write_active;
  logic [FLOW_BITS-1:0]        write_flow;
  logic [SLOT_BITS-1:0]        write_slot;
  logic [BEATS-1:0]            write_mask;
  logic [2:0]                  write_beat;
  logic                        credit_available;
  logic                        beat_issue;

  logic                        write_path_free;
  logic                        read_path_free;
  logic [FLOWS-1:0]            write_request;
  logic [FLOWS-1:0]            read_request;
  logic [FLOW_BITS-1:0]        write_pointer;
  logic [FLOW_BITS-1:0]        read_pointer;
  logic                        prefer_read;
  logic                        write_found;
  logic                        read_found;
  logic [FLOW_BITS-1:0]        write_pick;
  logic [FLOW_BITS-1:0]        read_pick;
  logic                        grant_write_now;
  logic                        grant_read_now;

  assign beat_issue = write_active && credit_available;
  assign write_finishing = beat_issue && (write_beat == 3'(BEATS - 1));
  assign write_path_free = (!write_active || write_finishing) && !mem_awvalid && !(grant_valid && grant_write);
  assign read_path_free = !mem_arvalid && !(grant_valid && !grant_write);

  // The frame pointer manager lowers read_frame_valid in the cycle a flow leaves Active, so it
  // stands for flow_accept here and keeps that wide net off the grant path.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      write_request[flow] = write_path_free && head_write[flow] && (response_count[flow] != 4'(RESPONSE_DEPTH));
      read_request[flow] = read_path_free && read_active[flow] && (read_credits[flow] != 3'd0) && read_frame_valid[flow] && !lane_restart[flow];
    end
  end

  fsync_scheduler_round_robin u_write_pick (
    .request (write_request),
    .pointer (write_pointer),
    .found   (write_found),
    .pick    (write_pick)
  );

  fsync_scheduler_round_robin u_read_pick (
    .request (read_request),
    .pointer (read_pointer),
    .found   (read_found),
    .pick    (read_pick)
  );

  // Writes and reads take turns when both are ready.
  assign grant_write_now = write_found && (!read_found || !prefer_read);
  assign grant_read_now = read_found && !grant_write_now;

  always_comb begin
    queue_pop = '0;
    if (grant_write_now) begin
      queue_pop[write_pick] = 1'b1;
    end
    if (discard_pop) begin
      queue_pop[discard_flow] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_write <= 1'b0;
      grant_flow <= '0;
      grant_buffer <= '0;
      grant_index <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      prefer_read <= 1'b0;
    end else begin
      grant_valid <= grant_write_now || grant_read_now;
      if (grant_write_now) begin
        grant_write <= 1'b1;
        grant_flow <= write_pick;
        grant_buffer <= head_buffer[write_pick];
        grant_index <= head_index[write_pick];
        write_pointer <= write_pick + 1'b1;
        prefer_read <= 1'b1;
      end else if (grant_read_now) begin
        grant_write <= 1'b0;
        grant_flow <= read_pick;
        grant_buffer <= read_frame_buffer[read_pick];
        grant_index <= read_index[read_pick];
        read_pointer <= read_pick + 1'b1;
        prefer_read <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read state updates

  logic [FLOWS-1:0] read_granted;
  logic [FLOWS-1:0] read_released;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      read_granted[flow] = grant_read_now && (read_pick == FLOW_BITS'(flow));
      read_released[flow] = readahead_release_valid && (readahead_release_flow == FLOW_BITS'(flow));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= '0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        read_index[flow] <= '0;
        read_frame_buffer[flow] <= '0;
        read_credits[flow] <= 3'(READ_CREDITS);
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (read_frame_start[flow]) begin
          read_active[flow] <= 1'b1;
          read_index[flow] <= '0;
          read_frame_buffer[flow] <= read_buffer[flow];
        end else if (!flow_accept[flow]) begin
          read_active[flow] <= 1'b0;
        end else if (read_granted[flow]) begin
          read_index[flow] <= read_index[flow] + 1'b1;
          if (read_index[flow] == last_burst) begin
            read_active[flow] <= 1'b0;
          end
        end
        read_credits[flow] <= read_credits[flow] - 3'(read_granted[flow]) + 3'(read_released[flow]);
      end
    end
  end

  // Count bursts not yet issued too, so that the frame pointer manager never
  // hands the shown buffer to the writer while reads of it can still start.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      read_outstanding[flow] = (read_credits[flow] != 3'(READ_CREDITS)) || (read_active[flow] && read_frame_valid[flow] && !lane_restart[flow]);
    end
  end

  // ------------------------------------------------------------------
  // W sequencer, one staging read per beat while a credit is free

  logic                 read_valid;
  logic                 read_strobe;
  logic                 read_last;
  logic [7:0]           read_addr;
  logic [1:0]           beat_strobe;
  logic [1:0]           beat_last;
  logic [1:0]           beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_flow <= '0;
      write_slot <= '0;
      write_mask <= '0;
      write_beat <= '0;
      read_valid <= 1'b0;
      read_strobe <= 1'b0;
      read_last <= 1'b0;
      read_addr <= '0;
      slot_release_valid <= 1'b0;
      slot_release_flow <= '0;
      slot_release_slot <= '0;
    end else begin
      if (grant_write_now) begin
        write_active <= 1'b1;
        write_flow <= write_pick;
        write_slot <= head_index[write_pick][SLOT_BITS-1:0];
        write_mask <= head_mask[write_pick];
        write_beat <= '0;
      end else if (beat_issue) begin
        write_beat <= write_beat + 1'b1;
        if (write_finishing) begin
          write_active <= 1'b0;
        end
      end

      read_valid <= beat_issue;
      if (beat_issue) begin
        read_strobe <= write_mask[write_beat];
        read_last <= write_finishing;
        read_addr <= {write_flow, write_slot, write_beat};
      end

      slot_release_valid <= write_finishing || discard_pop;
      if (write_finishing) begin
        slot_release_flow <= write_flow;
        slot_release_slot <= write_slot;
      end else if (discard_pop) begin
        slot_release_flow <= discard_flow;
        slot_release_slot <= head_index[discard_flow][SLOT_BITS-1:0];
      end
    end
  end

  // Give a W-burst read the staging port ahead of an aligner write
  logic staging_read;

  assign staging_read = read_valid && read_strobe;
  assign staging_men = staging_read || stage_write_valid;
  assign staging_wen = !staging_read && stage_write_valid;
  assign staging_addr = staging_read ? read_addr : stage_write_addr;
  assign staging_din = stage_write_data;
  assign stage_write_ready = !staging_read;

  // Beat flags follow the SRAM read to DOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_strobe <= '0;
      beat_last <= '0;
    end else begin
      beat_valid <= {beat_valid[0], read_valid};
      beat_strobe <= {beat_strobe[0], read_strobe};
      beat_last <= {beat_last[0], read_last};
    end
  end

  fsync_scheduler_write_buffer u_write_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (beat_issue),
    .credit_available (credit_available),
    .push             (beat_valid[1]),
    .push_data        (staging_dout),
    .push_strobe      (beat_strobe[1]),
    .push_last        (beat_last[1]),
    .mem_wdata        (mem_wdata),
    .mem_wstrb        (mem_wstrb),
    .mem_wlast        (mem_wlast),
    .mem_wvalid       (mem_wvalid),
    .mem_wready       (mem_wready)
  );

  // ------------------------------------------------------------------
  // AW and AR registers at the east edge

  logic [31:0] grant_address;

  assign grant_address = {dram_base[31:24] + 8'(grant_flow), grant_buffer, grant_index, 8'h00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_awvalid <= 1'b0;
      mem_awid <= '0;
      mem_awaddr <= '0;
      mem_arvalid <= 1'b0;
      mem_arid <= '0;
      mem_araddr <= '0;
      write_burst_issued <= 1'b0;
      write_burst_issued_flow <= '0;
    end else begin
      if (grant_valid && grant_write) begin
        mem_awvalid <= 1'b1;
        mem_awid <= grant_flow;
        mem_awaddr <= grant_address;
      end else if (mem_awready) begin
        mem_awvalid <= 1'b0;
      end
      if (grant_valid && !grant_write) begin
        mem_arvalid <= 1'b1;
        mem_arid <= grant_flow;
        mem_araddr <= grant_address;
      end else if (mem_arready) begin
        mem_arvalid <= 1'b0;
      end
      write_burst_issued <= mem_awvalid && mem_awready;
      write_burst_issued_flow <= mem_awid;
    end
  end

  assign mem_awlen = AXI_LEN;
  assign mem_awsize = AXI_SIZE;
  assign mem_awburst = AXI_INCR;
  assign mem_arlen = AXI_LEN;
  assign mem_arsize = AXI_SIZE;
  assign mem_arburst = AXI_INCR;

  // ------------------------------------------------------------------
  // B channel

  logic                 response_valid;
  logic [FLOW_BITS-1:0] response_flow;
  logic [1:0]           response_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      response_valid <= 1'b0;
      response_flow <= '0;
      response_code <= '0;
    end else begin
      mem_bready <= 1'b1;
      response_valid <= mem_bvalid && mem_bready;
      response_flow <= mem_bid;
      response_code <= mem_bresp;
    end
  end

  assign write_response_valid = response_valid;
  assign write_response_flow = response_flow;
  assign write_response_error = response_code != AXI_OKAY;
  assign write_response_frame_end = response_end[response_flow][response_read[response_flow]];

  logic [FLOWS-1:0] response_pushed;
  logic [FLOWS-1:0] response_popped;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      response_pushed[flow] = grant_write_now && (write_pick == FLOW_BITS'(flow));
      response_popped[flow] = response_valid && (response_flow == FLOW_BITS'(flow));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        response_end[flow] <= '0;
        response_write[flow] <= '0;
        response_read[flow] <= '0;
        response_count[flow] <= '0;
      end
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (response_pushed[flow]) begin
          response_end[flow][response_write[flow]] <= head_end[flow];
          response_write[flow] <= response_write[flow] + 1'b1;
        end
        if (response_popped[flow]) begin
          response_read[flow] <= response_read[flow] + 1'b1;
        end
        response_count[flow] <= response_count[flow] + 4'(response_pushed[flow]) - 4'(response_popped[flow]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Status

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      write_outstanding[flow] = (incoming_valid && (incoming_flow == FLOW_BITS'(flow))) || (queue_count[flow] != 3'd0) || (response_count[flow] != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error_count <= '0;
    end else begin
      axi_error_count <= axi_error_count + 16'(write_response_valid && write_response_error) + 16'(read_burst_done_valid && read_burst_error);
    end
  end

  // ------------------------------------------------------------------
  // Checks

  logic reset_active;

  assign reset_active = !rst_n;

`ifndef SYNTHESIS
  // Count edges since reset
  // The clock is gated and stops in and after a reset, so $past alone would read edges from before it.
  logic [2:0] edges_since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_reset <= '0;
    end else if (edges_since_reset != 3'd4) begin
      edges_since_reset <= edges_since_reset + 3'd1;
    end
  end

  // The first beat reaches the port in cycle 4 after the grant register when a credit is free and W is not held back.
  logic write_flowing;

  assign write_flowing = mem_wready || !mem_wvalid;

  a_first_beat: assert property (@(posedge clk) disable iff (reset_active)
    !((edges_since_reset == 3'd4)
      && $past(grant_valid && grant_write && credit_available, 4)
      && $past(write_flowing, 4) && $past(write_flowing, 3) && $past(write_flowing, 2) && $past(write_flowing, 1))
    || mem_wvalid);
`endif

  a_settings: assert property (@(posedge clk) disable iff (reset_active)
    (dram_base[23:0] == 24'd0) && !frame_lines[0]);

  a_first_issue: assert property (@(posedge clk) disable iff (reset_active)
    !(grant_valid && grant_write && credit_available) || (beat_issue && (write_beat == 3'd0)));

  a_frame_start_buffer: assert property (@(posedge clk) disable iff (reset_active)
    !(incoming_valid && incoming_start) || (write_buffer_valid && (write_buffer_flow == incoming_flow)));

  a_queue_room: assert property (@(posedge clk) disable iff (reset_active)
    !incoming_valid || (queue_count[incoming_flow] != 3'(QUEUE_DEPTH)));

  a_response_expected: assert property (@(posedge clk) disable iff (reset_active)
    !response_valid || (response_count[response_flow] != 4'd0));

  a_read_done_expected: assert property (@(posedge clk) disable iff (reset_active)
    !read_burst_done_valid || (read_credits[read_burst_done_flow] != 3'(READ_CREDITS)));

  a_release_expected: assert property (@(posedge clk) disable iff (reset_active)
    !readahead_release_valid || (read_credits[readahead_release_flow] != 3'(READ_CREDITS)));

endmodule
