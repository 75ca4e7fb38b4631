// Output FIFOs and rasters

module fsync_video_out
  import fsync_pkg::*;
#(
  parameter int OUT_FIFO_DEPTH = 7
) (
  input  logic                              clk,
  input  logic [FLOWS-1:0]                  clk_flow,
  input  logic                              rst_n,
  input  logic                              vid_clk,
  input  logic                              vid_rst_n,
  input  logic                              scan_enable,

  input  logic                              reference_pulse,
  input  logic [FLOWS-1:0]                  flow_blank,
  input  logic [LINE_BITS-1:0]              frame_lines,
  input  logic [11:0]                       raster_h_total,
  input  logic [11:0]                       raster_h_active_start,
  input  logic [11:0]                       raster_h_sync_width,
  input  logic [LINE_BITS-1:0]              raster_v_total,
  input  logic [LINE_BITS-1:0]              raster_v_active_start,
  input  logic [LINE_BITS-1:0]              raster_v_sync_width,

  input  logic [FLOWS-1:0]                  pix_valid,
  output logic [FLOWS-1:0]                  pix_ready,
  input  logic [FLOWS-1:0][PIXEL_BITS-1:0]  pix_data,
  input  logic [FLOWS-1:0]                  pix_frame_start,

  output logic [FLOWS-1:0]                  lane_restart,
  output logic [FLOWS-1:0]                  underrun_sticky,
  input  logic [FLOWS-1:0]                  underrun_clear,

  output logic [FLOWS*PIXEL_BITS-1:0]       vout_data,
  output logic [FLOWS-1:0]                  vout_de,
  output logic [FLOWS-1:0]                  vout_hsync,
  output logic [FLOWS-1:0]                  vout_vsync
);

  // Flush handshake between the two sides of every FIFO
  logic core_open;
  logic core_clear;
  logic core_refill;
  logic vid_open;

  fsync_video_out_flush u_flush (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_open   (core_open),
    .core_clear  (core_clear),
    .core_refill (core_refill),
    .vid_clk     (vid_clk),
    .vid_rst_n   (vid_rst_n),
    .vid_open    (vid_open)
  );

  assign lane_restart = {FLOWS{core_refill}};

  // Stretch the reference pulse to four core cycles, enough for two video edges
  // A level, unlike a toggle, cannot show a false edge when either side is reset.
  logic [1:0] pulse_cycles;
  logic       pulse_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_cycles <= '0;
      pulse_level <= 1'b0;
    end else if (reference_pulse) begin
      pulse_cycles <= 2'd3;
      pulse_level <= 1'b1;
    end else if (pulse_cycles != '0) begin
      pulse_cycles <= pulse_cycles - 2'd1;
    end else begin
      pulse_level <= 1'b0;
    end
  end

  // Hold the raster settings from one reference pulse to the next
  // They have no reset, so they change only in the cycle that raises pulse_level, which is never
  // a cycle in which the raster takes them. A core reset leaves the raster running on them.
  logic [11:0]          h_total_held;
  logic [11:0]          h_active_start_held;
  logic [11:0]          h_sync_width_held;
  logic [LINE_BITS-1:0] v_total_held;
  logic [LINE_BITS-1:0] v_active_start_held;
  logic [LINE_BITS-1:0] v_sync_width_held;
  logic [LINE_BITS-1:0] frame_lines_held;

  always_ff @(posedge clk) begin
    if (reference_pulse) begin
      h_total_held <= raster_h_total;
      h_active_start_held <= raster_h_active_start;
      h_sync_width_held <= raster_h_sync_width;
      v_total_held <= raster_v_total;
      v_active_start_held <= raster_v_active_start;
      v_sync_width_held <= raster_v_sync_width;
      frame_lines_held <= frame_lines;
    end
  end

  // Restart the raster on the rising edge of the synchronized pulse
  logic pulse_sync;
  logic pulse_seen;
  logic raster_restart;

  fsync_sync u_pulse_sync (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (pulse_level),
    .q     (pulse_sync)
  );

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      pulse_seen <= 1'b0;
    end else begin
      pulse_seen <= pulse_sync;
    end
  end

  assign raster_restart = pulse_sync && !pulse_seen;

  logic active;
  logic frame_first;
  logic active_lines;
  logic hsync;
  logic vsync;

  fsync_video_out_raster u_raster (
    .vid_clk        (vid_clk),
    .vid_rst_n      (vid_rst_n),
    .restart        (raster_restart),
    .h_total        (h_total_held),
    .h_active_start (h_active_start_held),
    .h_sync_width   (h_sync_width_held),
    .v_total        (v_total_held),
    .v_active_start (v_active_start_held),
    .v_sync_width   (v_sync_width_held),
    .frame_lines    (frame_lines_held),
    .active         (active),
    .frame_first    (frame_first),
    .active_lines   (active_lines),
    .hsync          (hsync),
    .vsync          (vsync)
  );

  // Delay the syncs to the stage of the pixel registers
  logic de_out;
  logic hsync_out;
  logic vsync_out;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      de_out <= 1'b0;
      hsync_out <= 1'b0;
      vsync_out <= 1'b0;
    end else begin
      de_out <= active;
      hsync_out <= hsync;
      vsync_out <= vsync;
    end
  end

  assign vout_de = {FLOWS{de_out}};
  assign vout_hsync = {FLOWS{hsync_out}};
  assign vout_vsync = {FLOWS{vsync_out}};

  // Blanking of each flow, a level that changes only after a drain
  logic [FLOWS-1:0] vid_blank;

  fsync_sync #(
    .WIDTH (FLOWS)
  ) u_blank_sync (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (flow_blank),
    .q     (vid_blank)
  );

  // One FIFO per flow
  logic [FLOWS-1:0] underrun_event;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    fsync_video_out_fifo #(
      .DEPTH (OUT_FIFO_DEPTH)
    ) u_fifo (
      .clk             (clk),
      .clk_flow        (clk_flow[flow]),
      .rst_n           (rst_n),
      .write_open      (core_open),
      .write_clear     (core_clear),
      .blank           (flow_blank[flow]),
      .pix_valid       (pix_valid[flow]),
      .pix_ready       (pix_ready[flow]),
      .pix_data        (pix_data[flow]),
      .pix_frame_start (pix_frame_start[flow]),
      .underrun_event  (underrun_event[flow]),
      .vid_clk         (vid_clk),
      .vid_rst_n       (vid_rst_n),
      .scan_enable     (scan_enable),
      .read_open       (vid_open),
      .vid_blank       (vid_blank[flow]),
      .active          (active),
      .frame_first     (frame_first),
      .active_lines    (active_lines),
      .pixel_out       (vout_data[PIXEL_BITS*flow +: PIXEL_BITS])
    );
  end

  // Keep underruns until a status read clears them
  // A new underrun wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_sticky <= '0;
    end else begin
      underrun_sticky <= underrun_event | (underrun_sticky & ~underrun_clear);
    end
  end

endmodule
