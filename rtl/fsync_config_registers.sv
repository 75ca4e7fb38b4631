// Configuration registers and counters

module fsync_config_registers
  import fsync_pkg::*;
(
  input  logic                        clk,
  input  logic                        clk_config,
  input  logic                        rst_n,

  input  logic                        select,
  input  logic [15:0]                 select_address,
  input  logic                        write_strobe,
  input  logic [31:0]                 write_data,
  output logic [31:0]                 read_data,

  output logic [FLOWS-1:0]            flow_enable_request,
  output logic [FLOWS-1:0][31:0]      flow_dst_ip,
  output logic [FLOWS-1:0][15:0]      flow_dst_port,
  output logic [31:0]                 dram_base,
  output logic [LINE_BITS-1:0]        frame_lines,
  output logic [11:0]                 raster_h_total,
  output logic [11:0]                 raster_h_active_start,
  output logic [11:0]                 raster_h_sync_width,
  output logic [LINE_BITS-1:0]        raster_v_total,
  output logic [LINE_BITS-1:0]        raster_v_active_start,
  output logic [LINE_BITS-1:0]        raster_v_sync_width,
  output logic [PHASE_BITS-1:0]       guard_ns,
  output logic [PHASE_BITS-1:0]       window_ns,
  output logic [3:0]                  dpll_phase_shift,
  output logic [3:0]                  dpll_frequency_shift,

  input  logic [FLOWS-1:0]            flow_active,
  input  logic [FLOWS-1:0]            flow_draining,
  input  logic [FLOWS-1:0][15:0]      frame_drop_count,
  input  logic [FLOWS-1:0][15:0]      frame_repeat_count,
  input  logic [FLOWS-1:0][15:0]      frame_error_count,
  input  logic [15:0]                 axi_error_count,
  input  logic [FLOWS-1:0][PHASE_BITS-1:0] dpll_phase,
  input  logic [FLOWS-1:0][31:0]      dpll_frequency,
  input  logic [FLOWS-1:0]            dpll_locked,
  input  logic [FLOWS-1:0]            underrun_sticky,
  output logic [FLOWS-1:0]            underrun_clear,
  input  logic [15:0]                 overflow_drops,
  input  logic [15:0]                 error_drops,

  input  logic [FLOWS-1:0]            packet_count_event,
  input  logic [FLOWS-1:0]            sequence_gap_event,
  input  logic                        parse_drop_event,
  input  logic                        config_drop_event
);

  localparam logic [31:0] BLOCK_ID = 32'h4653_5943;
  localparam logic [31:0] MAP_VERSION = 32'h0001_0000;

  // Global register numbers
  localparam int GLOBALS = 22;
  localparam int ID = 'h000;
  localparam int VERSION = 'h001;
  localparam int FLOW_ENABLE = 'h002;
  localparam int FLOW_STATUS = 'h003;
  localparam int DRAM_BASE = 'h004;
  localparam int FRAME_LINES = 'h005;
  localparam int H_TOTAL = 'h006;
  localparam int H_ACTIVE_START = 'h007;
  localparam int H_SYNC_WIDTH = 'h008;
  localparam int V_TOTAL = 'h009;
  localparam int V_ACTIVE_START = 'h00A;
  localparam int V_SYNC_WIDTH = 'h00B;
  localparam int GUARD_NS = 'h00C;
  localparam int WINDOW_NS = 'h00D;
  localparam int DPLL_CONTROL = 'h00E;
  localparam int OVERFLOW_DROPS = 'h010;
  localparam int ERROR_DROPS = 'h011;
  localparam int PARSE_DROPS = 'h012;
  localparam int CONFIG_DROPS = 'h013;
  localparam int AXI_ERRORS = 'h014;
  localparam int UNDERRUN = 'h015;

  // Flow register offsets, flow n at 0x100 + 16n
  localparam int OFFSETS = 10;
  localparam int DST_IP = 0;
  localparam int DST_PORT = 1;
  localparam int PACKETS = 2;
  localparam int SEQUENCE_GAPS = 3;
  localparam int FRAME_DROPS = 4;
  localparam int FRAME_REPEATS = 5;
  localparam int FRAME_ERRORS = 6;
  localparam int PHASE = 7;
  localparam int FREQUENCY = 8;
  localparam int LOCKED = 9;

  // Decode the address once, when the command is taken
  // Read and write then use registered one-hot selects, which keeps the wide read-back tree shallow.
  logic [GLOBALS-1:0] global_select;
  logic [FLOWS-1:0]   flow_select;
  logic [OFFSETS-1:0] offset_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_select <= '0;
      flow_select <= '0;
      offset_select <= '0;
    end else if (select) begin
      for (int index = 0; index < GLOBALS; index++) begin
        global_select[index] <= select_address == 16'(index);
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_select[flow] <= select_address[15:4] == 12'(16 + flow);
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        offset_select[offset] <= select_address[3:0] == 4'(offset);
      end
    end
  end

  // Global settings, clocked only by configuration writes
  logic [7:0] dram_base_high;

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      flow_enable_request <= '0;
      dram_base_high <= '0;
      frame_lines <= LINE_BITS'(720);
      raster_h_total <= 12'd1650;
      raster_h_active_start <= 12'd260;
      raster_h_sync_width <= 12'd40;
      raster_v_total <= LINE_BITS'(750);
      raster_v_active_start <= LINE_BITS'(25);
      raster_v_sync_width <= LINE_BITS'(5);
      guard_ns <= PHASE_BITS'(20000);
      window_ns <= PHASE_BITS'(40000);
      dpll_phase_shift <= 4'd3;
      dpll_frequency_shift <= 4'd6;
    end else if (write_strobe) begin
      if (global_select[FLOW_ENABLE]) begin
        flow_enable_request <= write_data[FLOWS-1:0];
      end
      if (global_select[DRAM_BASE]) begin
        dram_base_high <= write_data[31:24];
      end
      if (global_select[FRAME_LINES]) begin
        frame_lines <= write_data[LINE_BITS-1:0];
      end
      if (global_select[H_TOTAL]) begin
        raster_h_total <= write_data[11:0];
      end
      if (global_select[H_ACTIVE_START]) begin
        raster_h_active_start <= write_data[11:0];
      end
      if (global_select[H_SYNC_WIDTH]) begin
        raster_h_sync_width <= write_data[11:0];
      end
      if (global_select[V_TOTAL]) begin
        raster_v_total <= write_data[LINE_BITS-1:0];
      end
      if (global_select[V_ACTIVE_START]) begin
        raster_v_active_start <= write_data[LINE_BITS-1:0];
      end
      if (global_select[V_SYNC_WIDTH]) begin
        raster_v_sync_width <= write_data[LINE_BITS-1:0];
      end
      if (global_select[GUARD_NS]) begin
        guard_ns <= write_data[PHASE_BITS-1:0];
      end
      if (global_select[WINDOW_NS]) begin
        window_ns <= write_data[PHASE_BITS-1:0];
      end
      if (global_select[DPLL_CONTROL]) begin
        dpll_phase_shift <= write_data[3:0];
        dpll_frequency_shift <= write_data[11:8];
      end
    end
  end

  assign dram_base = {dram_base_high, 24'd0};

  // Flow table
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      flow_dst_ip <= '0;
      flow_dst_port <= '0;
    end else if (write_strobe) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (flow_select[flow] && offset_select[DST_IP]) begin
          flow_dst_ip[flow] <= write_data;
        end
        if (flow_select[flow] && offset_select[DST_PORT]) begin
          flow_dst_port[flow] <= write_data[15:0];
        end
      end
    end
  end

  // Write one to clear an underrun flag
  assign underrun_clear = (write_strobe && global_select[UNDERRUN]) ? write_data[FLOWS-1:0] : '0;

  // Event counters
  // The configuration drop is decided late in its cycle, so it is counted one cycle later.
  logic                   config_drop_late;
  logic [FLOWS-1:0][15:0] packets;
  logic [FLOWS-1:0][15:0] sequence_gaps;
  logic [15:0]            parse_drops;
  logic [15:0]            config_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
      sequence_gaps <= '0;
      parse_drops <= '0;
      config_drops <= '0;
      config_drop_late <= 1'b0;
    end else begin
      config_drop_late <= config_drop_event;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (packet_count_event[flow]) begin
          packets[flow] <= packets[flow] + 16'd1;
        end
        if (sequence_gap_event[flow]) begin
          sequence_gaps[flow] <= sequence_gaps[flow] + 16'd1;
        end
      end
      if (parse_drop_event) begin
        parse_drops <= parse_drops + 16'd1;
      end
      if (config_drop_late) begin
        config_drops <= config_drops + 16'd1;
      end
    end
  end

  // Read back as an AND-OR tree over the registered selects
  logic [31:0] global_value [GLOBALS];
  logic [31:0] flow_value [FLOWS][OFFSETS];

  always_comb begin
    for (int index = 0; index < GLOBALS; index++) begin
      global_value[index] = '0;
    end
    global_value[ID] = BLOCK_ID;
    global_value[VERSION] = MAP_VERSION;
    global_value[FLOW_ENABLE] = {24'd0, flow_enable_request};
    global_value[FLOW_STATUS] = {16'd0, flow_draining, flow_active};
    global_value[DRAM_BASE] = dram_base;
    global_value[FRAME_LINES] = 32'(frame_lines);
    global_value[H_TOTAL] = 32'(raster_h_total);
    global_value[H_ACTIVE_START] = 32'(raster_h_active_start);
    global_value[H_SYNC_WIDTH] = 32'(raster_h_sync_width);
    global_value[V_TOTAL] = 32'(raster_v_total);
    global_value[V_ACTIVE_START] = 32'(raster_v_active_start);
    global_value[V_SYNC_WIDTH] = 32'(raster_v_sync_width);
    global_value[GUARD_NS] = 32'(guard_ns);
    global_value[WINDOW_NS] = 32'(window_ns);
    global_value[DPLL_CONTROL] = {20'd0, dpll_frequency_shift, 4'd0, dpll_phase_shift};
    global_value[OVERFLOW_DROPS] = {16'd0, overflow_drops};
    global_value[ERROR_DROPS] = {16'd0, error_drops};
    global_value[PARSE_DROPS] = {16'd0, parse_drops};
    global_value[CONFIG_DROPS] = {16'd0, config_drops};
    global_value[AXI_ERRORS] = {16'd0, axi_error_count};
    global_value[UNDERRUN] = {24'd0, underrun_sticky};
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow_value
    assign flow_value[flow][DST_IP] = flow_dst_ip[flow];
    assign flow_value[flow][DST_PORT] = {16'd0, flow_dst_port[flow]};
    assign flow_value[flow][PACKETS] = {16'd0, packets[flow]};
    assign flow_value[flow][SEQUENCE_GAPS] = {16'd0, sequence_gaps[flow]};
    assign flow_value[flow][FRAME_DROPS] = {16'd0, frame_drop_count[flow]};
    assign flow_value[flow][FRAME_REPEATS] = {16'd0, frame_repeat_count[flow]};
    assign flow_value[flow][FRAME_ERRORS] = {16'd0, frame_error_count[flow]};
    assign flow_value[flow][PHASE] = 32'(dpll_phase[flow]);
    assign flow_value[flow][FREQUENCY] = dpll_frequency[flow];
    assign flow_value[flow][LOCKED] = {31'd0, dpll_locked[flow]};
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < GLOBALS; index++) begin
      read_data = read_data | (global_value[index] & {32{global_select[index]}});
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        read_data = read_data | (flow_value[flow][offset] & {32{flow_select[flow] & offset_select[offset]}});
      end
    end
  end

endmodule
