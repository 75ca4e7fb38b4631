// Shared raster timing

module fsync_video_out_raster
  import fsync_pkg::*;
(
  input  logic                 vid_clk,
  input  logic                 vid_rst_n,
  input  logic                 restart,

  input  logic [11:0]          h_total,
  input  logic [11:0]          h_active_start,
  input  logic [11:0]          h_sync_width,
  input  logic [LINE_BITS-1:0] v_total,
  input  logic [LINE_BITS-1:0] v_active_start,
  input  logic [LINE_BITS-1:0] v_sync_width,
  input  logic [LINE_BITS-1:0] frame_lines,

  output logic                 active,
  output logic                 frame_first,
  output logic                 active_lines,
  output logic                 hsync,
  output logic                 vsync
);

  // Settings taken at each restart, with the ends of active video
  logic [11:0]          h_total_taken;
  logic [11:0]          h_active_start_taken;
  logic [12:0]          h_active_end_taken;
  logic [11:0]          h_sync_width_taken;
  logic [LINE_BITS-1:0] v_total_taken;
  logic [LINE_BITS-1:0] v_active_start_taken;
  logic [LINE_BITS:0]   v_active_end_taken;
  logic [LINE_BITS-1:0] v_sync_width_taken;

  // The settings come from the core and change only at a reference pulse, which is also
  // what raises restart here some cycles later, so they are stable when taken.
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      h_total_taken <= '0;
      h_active_start_taken <= '0;
      h_active_end_taken <= '0;
      h_sync_width_taken <= '0;
      v_total_taken <= '0;
      v_active_start_taken <= '0;
      v_active_end_taken <= '0;
      v_sync_width_taken <= '0;
    end else if (restart) begin
      h_total_taken <= h_total;
      h_active_start_taken <= h_active_start;
      h_active_end_taken <= {1'b0, h_active_start} + 13'(LINE_PIXELS);
      h_sync_width_taken <= h_sync_width;
      v_total_taken <= v_total;
      v_active_start_taken <= v_active_start;
      v_active_end_taken <= {1'b0, v_active_start} + {1'b0, frame_lines};
      v_sync_width_taken <= v_sync_width;
    end
  end

  // Next position
  logic                 running;
  logic [11:0]          h_count;
  logic [LINE_BITS-1:0] v_count;
  logic [11:0]          h_step;
  logic [LINE_BITS-1:0] v_step;
  logic                 line_end;
  logic [11:0]          h_next;
  logic [LINE_BITS-1:0] v_next;

  assign h_step = h_count + 12'd1;
  assign v_step = v_count + LINE_BITS'(1);
  assign line_end = h_step == h_total_taken;

  always_comb begin
    if (restart) begin
      h_next = '0;
      v_next = '0;
    end else if (line_end) begin
      h_next = '0;
      v_next = v_step == v_total_taken ? '0 : v_step;
    end else begin
      h_next = h_step;
      v_next = v_count;
    end
  end

  // Count pixels and lines from the first restart on
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      running <= 1'b0;
      h_count <= '0;
      v_count <= '0;
    end else if (restart || running) begin
      running <= 1'b1;
      h_count <= h_next;
      v_count <= v_next;
    end
  end

  // Judge the restart position by the settings it takes, not by the ones it replaces
  logic [11:0]          h_sync_width_now;
  logic [11:0]          h_active_start_now;
  logic [LINE_BITS-1:0] v_sync_width_now;
  logic [LINE_BITS-1:0] v_active_start_now;

  assign h_sync_width_now = restart ? h_sync_width : h_sync_width_taken;
  assign h_active_start_now = restart ? h_active_start : h_active_start_taken;
  assign v_sync_width_now = restart ? v_sync_width : v_sync_width_taken;
  assign v_active_start_now = restart ? v_active_start : v_active_start_taken;

  // Set and clear each timing flag where the next position meets its edge
  // A restart can cut a line or a frame short of its end, and the last active line may be
  // the last line of the frame, so the data enable flags also clear at every line and frame start.
  logic h_active;
  logic v_active;
  logic line_start;
  logic h_first;
  logic v_first;

  assign line_start = h_next == '0;
  assign h_first = h_next == h_active_start_now;
  assign v_first = v_next == v_active_start_now;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      hsync <= 1'b0;
      vsync <= 1'b0;
      h_active <= 1'b0;
      v_active <= 1'b0;
      frame_first <= 1'b0;
    end else if (restart || running) begin
      if (h_next == h_sync_width_now) begin
        hsync <= 1'b0;
      end else if (line_start) begin
        hsync <= 1'b1;
      end

      if (h_first) begin
        h_active <= 1'b1;
      end else if (line_start || {1'b0, h_next} == h_active_end_taken) begin
        h_active <= 1'b0;
      end

      if (line_start) begin
        if (v_next == v_sync_width_now) begin
          vsync <= 1'b0;
        end else if (v_next == '0) begin
          vsync <= 1'b1;
        end

        if (v_first) begin
          v_active <= 1'b1;
        end else if (v_next == '0 || {1'b0, v_next} == v_active_end_taken) begin
          v_active <= 1'b0;
        end
      end

      frame_first <= h_first && v_first;
    end
  end

  assign active = h_active && v_active;
  assign active_lines = v_active;

endmodule
