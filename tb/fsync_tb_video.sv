// Video output monitor

`timescale 1ns / 1ps

module fsync_tb_video
  import fsync_tb_pkg::*;
  import fsync_model::*;
(
  input  logic         vid_clk,
  input  logic         vid_rst_n,
  input  logic         core_rst_n,
  input  logic [159:0] vout_data,
  input  logic [7:0]   vout_de,
  input  logic [7:0]   vout_hsync,
  input  logic [7:0]   vout_vsync
);

  // Raster position from the last restart
  bit raster_valid;
  bit capture_valid;
  int line;
  int pixel;
  bit previous_start;
  real frame_pulse;
  int raster_errors;
  int restarts;
  int restarts_without_pulse;
  real restart_delay_max;
  int core_reset_cycles;
  logic [19:0] pixels[FLOWS][];

  // Raster settings as the last restart took them
  // A write reaches the raster only at the next pulse.
  int shown_h_total;
  int shown_h_active_start;
  int shown_h_sync_width;
  int shown_v_total;
  int shown_v_active_start;
  int shown_v_sync_width;
  int shown_lines;


  function automatic logic [159:0] all_black();
    return {FLOWS{BLACK}};
  endfunction

  // Report the first mismatch of each frame and count the rest
  int frame_raster_errors;

  function automatic void raster_error(string text);
    raster_errors++;
    frame_raster_errors++;
    if (frame_raster_errors == 1 && raster_errors <= 50) begin
      fail(text);
    end
  endfunction

  always @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      raster_valid = 0;
      capture_valid = 0;
      previous_start = 0;
    end else if (resets_applied) begin
      bit start;
      bit expect_de;
      bit expect_hsync;
      bit expect_vsync;
      real now_ns;
      now_ns = $realtime;

      // Every output shares one raster
      if (!(vout_de == 8'h00 || vout_de == 8'hFF) || !(vout_hsync == 8'h00 || vout_hsync == 8'hFF)
          || !(vout_vsync == 8'h00 || vout_vsync == 8'hFF)) begin
        raster_error($sformatf("outputs disagree on timing: de %h hsync %h vsync %h", vout_de, vout_hsync, vout_vsync));
      end

      // Black while the core is in reset
      core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
      if (core_reset_cycles > 8 && vout_data != all_black()) begin
        raster_error("vout_data not black during core reset");
      end

      // Find the restart at the first pixel of the first line
      // With vsync over several lines, every line start inside it also shows both syncs rising.
      start = vout_hsync[0] && vout_vsync[0] && !previous_start
              && !(raster_valid && pixel == 0 && line > 0 && line < shown_v_sync_width);
      previous_start = vout_hsync[0] && vout_vsync[0];
      if (start) begin
        real pulse;
        if (frame_raster_errors > 1) begin
          note($sformatf("%0d raster mismatches in the frame before", frame_raster_errors));
        end
        frame_raster_errors = 0;
        pulse = last_pulse_before(now_ns);
        last_restart_ns = now_ns;
        restarts++;
        capture_valid = 1;
        if (pulse < 0.0 || now_ns - pulse > 16.0 * VID_PERIOD) begin
          restarts_without_pulse++;
          capture_valid = 0;
        end else if (now_ns - pulse > restart_delay_max) begin
          restart_delay_max = now_ns - pulse;
        end
        raster_valid = 1;
        line = 0;
        pixel = 0;
        frame_pulse = pulse;
        shown_h_total = h_total;
        shown_h_active_start = h_active_start;
        shown_h_sync_width = h_sync_width;
        shown_v_total = v_total;
        shown_v_active_start = v_active_start;
        shown_v_sync_width = v_sync_width;
        shown_lines = frame_lines;
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (pixels[flow].size() != shown_lines * LINE_PIXELS) begin
            pixels[flow] = new[shown_lines * LINE_PIXELS];
          end
        end
      end

      if (raster_valid) begin
        expect_hsync = pixel < shown_h_sync_width;
        expect_vsync = line < shown_v_sync_width;
        expect_de = line >= shown_v_active_start && line < shown_v_active_start + shown_lines
                    && pixel >= shown_h_active_start && pixel < shown_h_active_start + LINE_PIXELS;
        if (frame_pulse >= raster_check_from_ns && (vout_de[0] != expect_de || vout_hsync[0] != expect_hsync
            || vout_vsync[0] != expect_vsync)) begin
          raster_error($sformatf("raster line %0d pixel %0d: de %0d hsync %0d vsync %0d, expected %0d %0d %0d", line, pixel,
                                 vout_de[0], vout_hsync[0], vout_vsync[0], expect_de, expect_hsync, expect_vsync));
        end
        if (expect_de && vout_de[0]) begin
          int index;
          index = (line - shown_v_active_start) * LINE_PIXELS + pixel - shown_h_active_start;
          for (int flow = 0; flow < FLOWS; flow++) begin
            pixels[flow][index] = vout_data[20*flow +: 20];
          end
        end else if (frame_pulse >= raster_check_from_ns && vout_data != all_black()) begin
          raster_error($sformatf("vout_data not black outside active video at line %0d pixel %0d", line, pixel));
        end

        // Check each flow's frame after its last active pixel
        if (capture_valid && frame_pulse >= raster_check_from_ns && line == shown_v_active_start + shown_lines - 1
            && pixel == shown_h_active_start + LINE_PIXELS - 1) begin
          for (int flow = 0; flow < FLOWS; flow++) begin
            check_output(flow, frame_pulse, pixels[flow]);
          end
        end

        pixel++;
        if (pixel == shown_h_total) begin
          pixel = 0;
          line++;
          if (line == shown_v_total) begin
            line = 0;
            capture_valid = 0;
          end
        end
      end
    end
  end

  // Every pulse that finds both domains out of reset restarts the raster within 16 video cycles
  int  pulses_checked = 0;
  real last_restart_ns = -1.0;
  real reset_seen_ns = 0.0;

  always @(posedge vid_clk) begin
    if (!vid_rst_n || !core_rst_n) begin
      reset_seen_ns = $realtime;
    end
    while (pulses_checked < pulse_ns.size() && $realtime > pulse_ns[pulses_checked] + 16.0 * VID_PERIOD) begin
      if (pulse_ns[pulses_checked] > reset_seen_ns + 200.0 && last_restart_ns < pulse_ns[pulses_checked]) begin
        fail($sformatf("no raster restart within 16 video cycles of the pulse at %0.1f ns", pulse_ns[pulses_checked]));
      end
      pulses_checked++;
    end
  end

  // Syncs low and data black during a video reset, after the reset has reached the output flops
  int vid_reset_cycles = 0;

  always @(posedge vid_clk) begin
    vid_reset_cycles = vid_rst_n ? 0 : vid_reset_cycles + 1;
    if (vid_reset_cycles > 1 && (vout_data != all_black() || vout_hsync != 8'h00 || vout_vsync != 8'h00)) begin
      raster_error($sformatf("video outputs not black with syncs low during vid_rst_n: data %h hsync %h vsync %h", vout_data[39:0], vout_hsync, vout_vsync));
    end
  end

  // State of a fresh run, also between the tests of a run
  function automatic void restart();
    raster_valid = 0;
    capture_valid = 0;
    line = 0;
    pixel = 0;
    previous_start = 0;
    frame_pulse = 0.0;
    raster_errors = 0;
    frame_raster_errors = 0;
    restarts = 0;
    restarts_without_pulse = 0;
    restart_delay_max = 0.0;
    core_reset_cycles = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      pixels[flow].delete();
    end
    shown_h_total = 0;
    shown_h_active_start = 0;
    shown_h_sync_width = 0;
    shown_v_total = 0;
    shown_v_active_start = 0;
    shown_v_sync_width = 0;
    shown_lines = 0;
    pulses_checked = 0;
    last_restart_ns = -1.0;
    reset_seen_ns = 0.0;
    vid_reset_cycles = 0;
  endfunction

  initial begin
    restart();
  end

endmodule
