// Eight-flow video frame synchronizer

module fsync
  import fsync_pkg::*;
#(
  parameter int OUT_FIFO_DEPTH = 7
) (
  // North edge
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic [47:0]    ptp_seconds,
  input  logic [29:0]    ptp_nanoseconds,
  input  logic           ref_frame_pulse,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic           bist_mode,
  input  logic           bist_start,
  output logic           bist_done,
  output logic [11:0]    bist_fail,

  // West edge, MAC side
  input  logic           net_clk,
  input  logic           net_rst_n,
  input  logic [127:0]   rx_axis_tdata,
  input  logic [15:0]    rx_axis_tkeep,
  input  logic           rx_axis_tlast,
  input  logic           rx_axis_tuser,
  input  logic           rx_axis_tvalid,
  output logic           rx_axis_tready,
  output logic [31:0]    cfg_axis_tdata,
  output logic [3:0]     cfg_axis_tkeep,
  output logic           cfg_axis_tlast,
  output logic           cfg_axis_tvalid,
  input  logic           cfg_axis_tready,

  // East edge, AXI4 master to the DRAM controller
  output logic [2:0]     mem_awid,
  output logic [31:0]    mem_awaddr,
  output logic [7:0]     mem_awlen,
  output logic [2:0]     mem_awsize,
  output logic [1:0]     mem_awburst,
  output logic           mem_awvalid,
  input  logic           mem_awready,
  output logic [255:0]   mem_wdata,
  output logic [31:0]    mem_wstrb,
  output logic           mem_wlast,
  output logic           mem_wvalid,
  input  logic           mem_wready,
  input  logic [2:0]     mem_bid,
  input  logic [1:0]     mem_bresp,
  input  logic           mem_bvalid,
  output logic           mem_bready,
  output logic [2:0]     mem_arid,
  output logic [31:0]    mem_araddr,
  output logic [7:0]     mem_arlen,
  output logic [2:0]     mem_arsize,
  output logic [1:0]     mem_arburst,
  output logic           mem_arvalid,
  input  logic           mem_arready,
  input  logic [2:0]     mem_rid,
  input  logic [255:0]   mem_rdata,
  input  logic [1:0]     mem_rresp,
  input  logic           mem_rlast,
  input  logic           mem_rvalid,
  output logic           mem_rready,

  // South edge, video outputs
  input  logic           vid_clk,
  input  logic           vid_rst_n,
  output logic [159:0]   vout_data,
  output logic [7:0]     vout_de,
  output logic [7:0]     vout_hsync,
  output logic [7:0]     vout_vsync
);

  // Reset synchronizers
  logic core_reset_n;
  logic net_reset_n;
  logic vid_reset_n;

  fsync_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  fsync_reset_sync u_net_reset_sync (
    .clk         (net_clk),
    .test_mode   (test_mode),
    .async_rst_n (net_rst_n),
    .sync_rst_n  (net_reset_n)
  );

  // Core reset seen in the net domain
  // It reaches only a data input, so it keeps its synchronizer in test mode as well.
  logic net_core_reset_n;

  fsync_reset_sync u_net_core_reset_sync (
    .clk         (net_clk),
    .test_mode   (1'b0),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (net_core_reset_n)
  );

  fsync_reset_sync u_vid_reset_sync (
    .clk         (vid_clk),
    .test_mode   (test_mode),
    .async_rst_n (vid_rst_n),
    .sync_rst_n  (vid_reset_n)
  );

  // Core clock gates near the root
  logic [FLOWS-1:0] flow_clock_enable;
  logic             shared_clock_enable;
  logic             bist_clock_enable;
  logic             parser_clock_enable;
  logic [FLOWS-1:0] clk_flow;
  logic             clk_shared;
  logic             clk_bist;
  logic             clk_parser;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow_gate
    fsync_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .enable      (flow_clock_enable[flow]),
      .scan_enable (scan_en),
      .gated_clk   (clk_flow[flow])
    );
  end

  fsync_clock_gate u_shared_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (shared_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_shared)
  );

  fsync_clock_gate u_bist_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (bist_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  // Parser datapath, open from the cycle before a waiting frame is read until the parser is empty
  fsync_clock_gate u_parser_gate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (parser_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_parser)
  );

  // Ingress FIFO memories
  logic         ingress_a_men;
  logic         ingress_a_wen;
  logic [7:0]   ingress_a_addr;
  logic [127:0] ingress_a_din;
  logic         ingress_b_men;
  logic [7:0]   ingress_b_addr;
  logic [127:0] ingress_b_dout;

  // Staging memories
  logic         staging_men;
  logic         staging_wen;
  logic [7:0]   staging_addr;
  logic [255:0] staging_din;
  logic [255:0] staging_dout;

  // Read-ahead memories
  logic         readahead_men;
  logic         readahead_wen;
  logic [7:0]   readahead_addr;
  logic [255:0] readahead_din;
  logic [255:0] readahead_dout;

  // BIST broadcast to the collars
  logic         bist_run;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data_invert;
  logic         bist_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic [11:0]  collar_fail;

  for (genvar slice = 0; slice < 4; slice++) begin : u_ingress_ram
    logic [31:0] bist_dout;

    fsync_sram_2p u_ram (
      .a_clk       (net_clk),
      .a_men       (ingress_a_men),
      .a_wen       (ingress_a_wen),
      .a_addr      (ingress_a_addr),
      .a_din       (ingress_a_din[32*slice +: 32]),
      .b_clk       (core_clk),
      .b_men       (ingress_b_men),
      .b_addr      (ingress_b_addr),
      .b_dout      (ingress_b_dout[32*slice +: 32]),
      .bist_mode   (bist_mode),
      .bist_clk    (clk_bist),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data_invert),
      .bist_dout   (bist_dout)
    );

    fsync_mbist_collar #(.WIDTH(32)) u_collar (
      .clk         (clk_bist),
      .rst_n       (core_reset_n),
      .clear       (bist_clear),
      .compare     (bist_compare),
      .expect_ones (bist_expect),
      .dout        (bist_dout),
      .fail        (collar_fail[slice])
    );
  end

  for (genvar slice = 0; slice < 4; slice++) begin : u_staging_ram
    logic [63:0] bist_dout;

    fsync_sram_1p u_ram (
      .clk         (clk_shared),
      .men         (staging_men),
      .wen         (staging_wen),
      .addr        (staging_addr),
      .din         (staging_din[64*slice +: 64]),
      .dout        (staging_dout[64*slice +: 64]),
      .bist_mode   (bist_mode),
      .bist_clk    (clk_bist),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data_invert),
      .bist_dout   (bist_dout)
    );

    fsync_mbist_collar #(.WIDTH(64)) u_collar (
      .clk         (clk_bist),
      .rst_n       (core_reset_n),
      .clear       (bist_clear),
      .compare     (bist_compare),
      .expect_ones (bist_expect),
      .dout        (bist_dout),
      .fail        (collar_fail[4 + slice])
    );
  end

  for (genvar slice = 0; slice < 4; slice++) begin : u_readahead_ram
    logic [63:0] bist_dout;

    fsync_sram_1p u_ram (
      .clk         (clk_shared),
      .men         (readahead_men),
      .wen         (readahead_wen),
      .addr        (readahead_addr),
      .din         (readahead_din[64*slice +: 64]),
      .dout        (readahead_dout[64*slice +: 64]),
      .bist_mode   (bist_mode),
      .bist_clk    (clk_bist),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data_invert),
      .bist_dout   (bist_dout)
    );

    fsync_mbist_collar #(.WIDTH(64)) u_collar (
      .clk         (clk_bist),
      .rst_n       (core_reset_n),
      .clear       (bist_clear),
      .compare     (bist_compare),
      .expect_ones (bist_expect),
      .dout        (bist_dout),
      .fail        (collar_fail[8 + slice])
    );
  end

  // Memory BIST sequencer
  fsync_mbist u_mbist (
    .clk               (core_clk),
    .clk_bist          (clk_bist),
    .rst_n             (core_reset_n),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_clock_enable (bist_clock_enable),
    .bist_run          (bist_run),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data_invert  (bist_data_invert),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .collar_fail       (collar_fail),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Configuration outputs
  logic [FLOWS-1:0]        flow_enable_request;
  logic [FLOWS-1:0][31:0]  flow_dst_ip;
  logic [FLOWS-1:0][15:0]  flow_dst_port;
  logic [31:0]             dram_base;
  logic [LINE_BITS-1:0]    frame_lines;
  logic [11:0]             raster_h_total;
  logic [11:0]             raster_h_active_start;
  logic [11:0]             raster_h_sync_width;
  logic [LINE_BITS-1:0]    raster_v_total;
  logic [LINE_BITS-1:0]    raster_v_active_start;
  logic [LINE_BITS-1:0]    raster_v_sync_width;
  logic [PHASE_BITS-1:0]   guard_ns;
  logic [PHASE_BITS-1:0]   window_ns;
  logic [3:0]              dpll_phase_shift;
  logic [3:0]              dpll_frequency_shift;

  // Status into configuration
  logic [FLOWS-1:0]        flow_active;
  logic [FLOWS-1:0]        flow_draining;
  logic [FLOWS-1:0][15:0]  frame_drop_count;
  logic [FLOWS-1:0][15:0]  frame_repeat_count;
  logic [FLOWS-1:0][15:0]  frame_error_count;
  logic [15:0]             axi_error_count;
  logic [FLOWS-1:0][PHASE_BITS-1:0] dpll_phase;
  logic [FLOWS-1:0][31:0]  dpll_frequency;
  logic [FLOWS-1:0]        dpll_locked;
  logic [FLOWS-1:0]        underrun_sticky;
  logic [FLOWS-1:0]        underrun_clear;

  // Parser to aligner payload stream
  logic                    pay_valid;
  logic                    pay_ready;
  logic [FLOW_BITS-1:0]    pay_flow;
  logic [127:0]            pay_data;
  logic [4:0]              pay_bytes;
  logic                    pay_first;
  logic [14:0]             pay_row;
  logic [14:0]             pay_offset;
  logic                    pay_packet_first;
  logic                    pay_packet_last;
  logic                    pay_marker;
  logic [31:0]             pay_timestamp;

  // Parser to DPLL timestamps
  logic                    rtp_valid;
  logic [FLOW_BITS-1:0]    rtp_flow;
  logic [31:0]             rtp_timestamp;

  // Flow control from the frame pointer manager
  logic [FLOWS-1:0]        flow_accept;
  logic [FLOWS-1:0]        flow_blank;
  logic [FLOWS-1:0]        video_lane_restart;

  // Ingress, parser and configuration
  logic         fifo_valid;
  logic         fifo_ready;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic [15:0]  ingress_overflow_drops;
  logic [15:0]  ingress_error_drops;

  fsync_ingress u_ingress (
    .net_clk            (net_clk),
    .net_rst_n          (net_reset_n),
    .net_core_rst_n     (net_core_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_enable        (scan_en),
    .rx_axis_tdata      (rx_axis_tdata),
    .rx_axis_tkeep      (rx_axis_tkeep),
    .rx_axis_tlast      (rx_axis_tlast),
    .rx_axis_tuser      (rx_axis_tuser),
    .rx_axis_tvalid     (rx_axis_tvalid),
    .rx_axis_tready     (rx_axis_tready),
    .ram_a_men          (ingress_a_men),
    .ram_a_wen          (ingress_a_wen),
    .ram_a_addr         (ingress_a_addr),
    .ram_a_din          (ingress_a_din),
    .ram_b_men          (ingress_b_men),
    .ram_b_addr         (ingress_b_addr),
    .ram_b_dout         (ingress_b_dout),
    .fifo_valid         (fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (fifo_data),
    .fifo_last          (fifo_last),
    .overflow_drops     (ingress_overflow_drops),
    .error_drops        (ingress_error_drops)
  );

  logic                    cfgreq_valid;
  logic                    cfgreq_ready;
  logic [127:0]            cfgreq_data;
  logic [4:0]              cfgreq_bytes;
  logic                    cfgreq_first;
  logic                    cfgreq_last;
  logic [31:0]             cfgreq_src_ip;
  logic [15:0]             cfgreq_src_port;
  logic [15:0]             cfgreq_length;
  logic [FLOWS-1:0]        packet_count_event;
  logic [FLOWS-1:0]        sequence_gap_event;
  logic                    parse_drop_event;

  fsync_parser u_parser (
    .clk                (core_clk),
    .clk_parser         (clk_parser),
    .rst_n              (core_reset_n),
    .scan_enable        (scan_en),
    .clock_enable       (parser_clock_enable),
    .fifo_valid         (fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (fifo_data),
    .fifo_last          (fifo_last),
    .flow_accept        (flow_accept),
    .flow_dst_ip        (flow_dst_ip),
    .flow_dst_port      (flow_dst_port),
    .frame_lines        (frame_lines),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_flow           (pay_flow),
    .pay_data           (pay_data),
    .pay_bytes          (pay_bytes),
    .pay_first          (pay_first),
    .pay_row            (pay_row),
    .pay_offset         (pay_offset),
    .pay_packet_first   (pay_packet_first),
    .pay_packet_last    (pay_packet_last),
    .pay_marker         (pay_marker),
    .pay_timestamp      (pay_timestamp),
    .rtp_valid          (rtp_valid),
    .rtp_flow           (rtp_flow),
    .rtp_timestamp      (rtp_timestamp),
    .cfgreq_valid       (cfgreq_valid),
    .cfgreq_ready       (cfgreq_ready),
    .cfgreq_data        (cfgreq_data),
    .cfgreq_bytes       (cfgreq_bytes),
    .cfgreq_first       (cfgreq_first),
    .cfgreq_last        (cfgreq_last),
    .cfgreq_src_ip      (cfgreq_src_ip),
    .cfgreq_src_port    (cfgreq_src_port),
    .cfgreq_length      (cfgreq_length),
    .packet_count_event (packet_count_event),
    .sequence_gap_event (sequence_gap_event),
    .parse_drop_event   (parse_drop_event)
  );

  fsync_config u_config (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_enable            (scan_en),
    .net_clk                (net_clk),
    .net_rst_n              (net_reset_n),
    .cfgreq_valid           (cfgreq_valid),
    .cfgreq_ready           (cfgreq_ready),
    .cfgreq_data            (cfgreq_data),
    .cfgreq_bytes           (cfgreq_bytes),
    .cfgreq_first           (cfgreq_first),
    .cfgreq_last            (cfgreq_last),
    .cfgreq_src_ip          (cfgreq_src_ip),
    .cfgreq_src_port        (cfgreq_src_port),
    .cfgreq_length          (cfgreq_length),
    .cfg_axis_tdata         (cfg_axis_tdata),
    .cfg_axis_tkeep         (cfg_axis_tkeep),
    .cfg_axis_tlast         (cfg_axis_tlast),
    .cfg_axis_tvalid        (cfg_axis_tvalid),
    .cfg_axis_tready        (cfg_axis_tready),
    .flow_enable_request    (flow_enable_request),
    .flow_dst_ip            (flow_dst_ip),
    .flow_dst_port          (flow_dst_port),
    .dram_base              (dram_base),
    .frame_lines            (frame_lines),
    .raster_h_total         (raster_h_total),
    .raster_h_active_start  (raster_h_active_start),
    .raster_h_sync_width    (raster_h_sync_width),
    .raster_v_total         (raster_v_total),
    .raster_v_active_start  (raster_v_active_start),
    .raster_v_sync_width    (raster_v_sync_width),
    .guard_ns               (guard_ns),
    .window_ns              (window_ns),
    .dpll_phase_shift       (dpll_phase_shift),
    .dpll_frequency_shift   (dpll_frequency_shift),
    .flow_active            (flow_active),
    .flow_draining          (flow_draining),
    .frame_drop_count       (frame_drop_count),
    .frame_repeat_count     (frame_repeat_count),
    .frame_error_count      (frame_error_count),
    .axi_error_count        (axi_error_count),
    .dpll_phase             (dpll_phase),
    .dpll_frequency         (dpll_frequency),
    .dpll_locked            (dpll_locked),
    .underrun_sticky        (underrun_sticky),
    .underrun_clear         (underrun_clear),
    .overflow_drops         (ingress_overflow_drops),
    .error_drops            (ingress_error_drops),
    .packet_count_event     (packet_count_event),
    .sequence_gap_event     (sequence_gap_event),
    .parse_drop_event       (parse_drop_event)
  );

  // Staging writes and burst descriptors
  logic                        stage_write_valid;
  logic                        stage_write_ready;
  logic [7:0]                  stage_write_addr;
  logic [255:0]                stage_write_data;
  logic                        burst_valid;
  logic [FLOW_BITS-1:0]        burst_flow;
  logic [BURST_INDEX_BITS-1:0] burst_index;
  logic [BEATS-1:0]            burst_word_mask;
  logic                        burst_frame_start;
  logic                        burst_frame_end;
  logic                        slot_release_valid;
  logic [FLOW_BITS-1:0]        slot_release_flow;
  logic [SLOT_BITS-1:0]        slot_release_slot;
  logic [FLOWS-1:0]            aligner_flow_busy;

  fsync_aligner u_aligner (
    .clk                (clk_shared),
    .clk_flow           (clk_flow),
    .rst_n              (core_reset_n),
    .flow_accept        (flow_accept),
    .frame_lines        (frame_lines),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_flow           (pay_flow),
    .pay_data           (pay_data),
    .pay_bytes          (pay_bytes),
    .pay_first          (pay_first),
    .pay_row            (pay_row),
    .pay_offset         (pay_offset),
    .pay_packet_first   (pay_packet_first),
    .pay_packet_last    (pay_packet_last),
    .pay_marker         (pay_marker),
    .pay_timestamp      (pay_timestamp),
    .stage_write_valid  (stage_write_valid),
    .stage_write_ready  (stage_write_ready),
    .stage_write_addr   (stage_write_addr),
    .stage_write_data   (stage_write_data),
    .burst_valid        (burst_valid),
    .burst_flow         (burst_flow),
    .burst_index        (burst_index),
    .burst_word_mask    (burst_word_mask),
    .burst_frame_start  (burst_frame_start),
    .burst_frame_end    (burst_frame_end),
    .slot_release_valid (slot_release_valid),
    .slot_release_flow  (slot_release_flow),
    .slot_release_slot  (slot_release_slot),
    .flow_busy          (aligner_flow_busy)
  );

  // Scheduler, frame pointers and read-ahead credits
  logic                        write_buffer_valid;
  logic [FLOW_BITS-1:0]        write_buffer_flow;
  logic [1:0]                  write_buffer_index;
  logic                        write_burst_issued;
  logic [FLOW_BITS-1:0]        write_burst_issued_flow;
  logic                        write_response_valid;
  logic [FLOW_BITS-1:0]        write_response_flow;
  logic                        write_response_error;
  logic                        write_response_frame_end;
  logic [FLOWS-1:0]            read_frame_start;
  logic [FLOWS-1:0][1:0]       read_buffer;
  logic [FLOWS-1:0]            read_frame_valid;
  logic                        readahead_release_valid;
  logic [FLOW_BITS-1:0]        readahead_release_flow;
  logic                        read_burst_done_valid;
  logic [FLOW_BITS-1:0]        read_burst_done_flow;
  logic                        read_burst_error;
  logic [FLOWS-1:0]            read_outstanding;
  logic [FLOWS-1:0]            write_outstanding;
  logic [FLOWS-1:0]            lane_restart;

  fsync_scheduler u_scheduler (
    .clk                      (clk_shared),
    .rst_n                    (core_reset_n),
    .flow_accept              (flow_accept),
    .dram_base                (dram_base),
    .frame_lines              (frame_lines),
    .stage_write_valid        (stage_write_valid),
    .stage_write_ready        (stage_write_ready),
    .stage_write_addr         (stage_write_addr),
    .stage_write_data         (stage_write_data),
    .burst_valid              (burst_valid),
    .burst_flow               (burst_flow),
    .burst_index              (burst_index),
    .burst_word_mask          (burst_word_mask),
    .burst_frame_start        (burst_frame_start),
    .burst_frame_end          (burst_frame_end),
    .slot_release_valid       (slot_release_valid),
    .slot_release_flow        (slot_release_flow),
    .slot_release_slot        (slot_release_slot),
    .staging_men              (staging_men),
    .staging_wen              (staging_wen),
    .staging_addr             (staging_addr),
    .staging_din              (staging_din),
    .staging_dout             (staging_dout),
    .write_buffer_valid       (write_buffer_valid),
    .write_buffer_flow        (write_buffer_flow),
    .write_buffer_index       (write_buffer_index),
    .write_burst_issued       (write_burst_issued),
    .write_burst_issued_flow  (write_burst_issued_flow),
    .write_response_valid     (write_response_valid),
    .write_response_flow      (write_response_flow),
    .write_response_error     (write_response_error),
    .write_response_frame_end (write_response_frame_end),
    .read_frame_start         (read_frame_start),
    .read_buffer              (read_buffer),
    .read_frame_valid         (read_frame_valid),
    .lane_restart             (lane_restart),
    .readahead_release_valid  (readahead_release_valid),
    .readahead_release_flow   (readahead_release_flow),
    .read_burst_done_valid    (read_burst_done_valid),
    .read_burst_done_flow     (read_burst_done_flow),
    .read_burst_error         (read_burst_error),
    .read_outstanding         (read_outstanding),
    .write_outstanding        (write_outstanding),
    .axi_error_count          (axi_error_count),
    .mem_awid                 (mem_awid),
    .mem_awaddr               (mem_awaddr),
    .mem_awlen                (mem_awlen),
    .mem_awsize               (mem_awsize),
    .mem_awburst              (mem_awburst),
    .mem_awvalid              (mem_awvalid),
    .mem_awready              (mem_awready),
    .mem_wdata                (mem_wdata),
    .mem_wstrb                (mem_wstrb),
    .mem_wlast                (mem_wlast),
    .mem_wvalid               (mem_wvalid),
    .mem_wready               (mem_wready),
    .mem_bid                  (mem_bid),
    .mem_bresp                (mem_bresp),
    .mem_bvalid               (mem_bvalid),
    .mem_bready               (mem_bready),
    .mem_arid                 (mem_arid),
    .mem_araddr               (mem_araddr),
    .mem_arlen                (mem_arlen),
    .mem_arsize               (mem_arsize),
    .mem_arburst              (mem_arburst),
    .mem_arvalid              (mem_arvalid),
    .mem_arready              (mem_arready)
  );

  // Frame completion and the reference pulse
  logic                        frame_complete_valid;
  logic [FLOW_BITS-1:0]        frame_complete_flow;
  logic                        reference_pulse;
  logic [NS_BITS-1:0]          station_ns;

  fsync_frame_pointers u_frame_pointers (
    .clk                      (core_clk),
    .clk_shared               (clk_shared),
    .clk_flow                 (clk_flow),
    .rst_n                    (core_reset_n),
    .flow_enable_request      (flow_enable_request),
    .flow_accept              (flow_accept),
    .flow_active              (flow_active),
    .flow_draining            (flow_draining),
    .flow_blank               (flow_blank),
    .flow_clock_enable        (flow_clock_enable),
    .shared_clock_enable      (shared_clock_enable),
    .aligner_flow_busy        (aligner_flow_busy),
    .read_outstanding         (read_outstanding),
    .write_outstanding        (write_outstanding),
    .guard_ns                 (guard_ns),
    .window_ns                (window_ns),
    .reference_pulse          (reference_pulse),
    .station_ns               (station_ns),
    .dpll_phase               (dpll_phase),
    .dpll_locked              (dpll_locked),
    .burst_valid              (burst_valid),
    .burst_flow               (burst_flow),
    .burst_frame_start        (burst_frame_start),
    .write_buffer_valid       (write_buffer_valid),
    .write_buffer_flow        (write_buffer_flow),
    .write_buffer_index       (write_buffer_index),
    .write_burst_issued       (write_burst_issued),
    .write_burst_issued_flow  (write_burst_issued_flow),
    .write_response_valid     (write_response_valid),
    .write_response_flow      (write_response_flow),
    .write_response_error     (write_response_error),
    .write_response_frame_end (write_response_frame_end),
    .read_frame_start         (read_frame_start),
    .read_buffer              (read_buffer),
    .read_frame_valid         (read_frame_valid),
    .video_restart            (video_lane_restart),
    .lane_restart             (lane_restart),
    .frame_complete_valid     (frame_complete_valid),
    .frame_complete_flow      (frame_complete_flow),
    .frame_drop_count         (frame_drop_count),
    .frame_repeat_count       (frame_repeat_count),
    .frame_error_count        (frame_error_count)
  );

  // Station time, reference pulse and the time-shared DPLL
  fsync_dpll u_dpll (
    .clk                  (core_clk),
    .clk_shared           (clk_shared),
    .clk_flow             (clk_flow),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_en),
    .ptp_seconds          (ptp_seconds),
    .ptp_nanoseconds      (ptp_nanoseconds),
    .ref_frame_pulse      (ref_frame_pulse),
    .reference_pulse      (reference_pulse),
    .station_ns           (station_ns),
    .flow_active          (flow_active),
    .dpll_phase_shift     (dpll_phase_shift),
    .dpll_frequency_shift (dpll_frequency_shift),
    .rtp_valid            (rtp_valid),
    .rtp_flow             (rtp_flow),
    .rtp_timestamp        (rtp_timestamp),
    .frame_complete_valid (frame_complete_valid),
    .frame_complete_flow  (frame_complete_flow),
    .dpll_phase           (dpll_phase),
    .dpll_frequency       (dpll_frequency),
    .dpll_locked          (dpll_locked)
  );

  // Read-ahead and unpacker
  logic [FLOWS-1:0]                  pix_valid;
  logic [FLOWS-1:0]                  pix_ready;
  logic [FLOWS-1:0][PIXEL_BITS-1:0]  pix_data;
  logic [FLOWS-1:0]                  pix_frame_start;

  fsync_unpacker u_unpacker (
    .clk                     (clk_shared),
    .clk_flow                (clk_flow),
    .rst_n                   (core_reset_n),
    .scan_enable             (scan_en),
    .read_frame_start        (read_frame_start),
    .lane_restart            (lane_restart),
    .readahead_men           (readahead_men),
    .readahead_wen           (readahead_wen),
    .readahead_addr          (readahead_addr),
    .readahead_din           (readahead_din),
    .readahead_dout          (readahead_dout),
    .readahead_release_valid (readahead_release_valid),
    .readahead_release_flow  (readahead_release_flow),
    .read_burst_done_valid   (read_burst_done_valid),
    .read_burst_done_flow    (read_burst_done_flow),
    .read_burst_error        (read_burst_error),
    .mem_rid                 (mem_rid),
    .mem_rdata               (mem_rdata),
    .mem_rresp               (mem_rresp),
    .mem_rlast               (mem_rlast),
    .mem_rvalid              (mem_rvalid),
    .mem_rready              (mem_rready),
    .pix_valid               (pix_valid),
    .pix_ready               (pix_ready),
    .pix_data                (pix_data),
    .pix_frame_start         (pix_frame_start)
  );

  // Output FIFOs and rasters
  fsync_video_out #(
    .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
  ) u_video_out (
    .clk                   (core_clk),
    .clk_flow              (clk_flow),
    .rst_n                 (core_reset_n),
    .vid_clk               (vid_clk),
    .vid_rst_n             (vid_reset_n),
    .scan_enable           (scan_en),
    .reference_pulse       (reference_pulse),
    .flow_blank            (flow_blank),
    .frame_lines           (frame_lines),
    .raster_h_total        (raster_h_total),
    .raster_h_active_start (raster_h_active_start),
    .raster_h_sync_width   (raster_h_sync_width),
    .raster_v_total        (raster_v_total),
    .raster_v_active_start (raster_v_active_start),
    .raster_v_sync_width   (raster_v_sync_width),
    .pix_valid             (pix_valid),
    .pix_ready             (pix_ready),
    .pix_data              (pix_data),
    .pix_frame_start       (pix_frame_start),
    .lane_restart          (video_lane_restart),
    .underrun_sticky       (underrun_sticky),
    .underrun_clear        (underrun_clear),
    .vout_data             (vout_data),
    .vout_de               (vout_de),
    .vout_hsync            (vout_hsync),
    .vout_vsync            (vout_vsync)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
