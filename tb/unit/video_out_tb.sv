// Video output unit testbench

`timescale 1ns / 1ps

module video_out_tb;

  import fsync_pkg::*;

`ifndef DEPTH
  `define DEPTH 8
`endif

  localparam int DEPTH = `DEPTH;
  localparam int H_TOTAL = 1300;
  localparam int H_ACTIVE_START = 12;
  localparam int H_SYNC_WIDTH = 4;
  localparam int V_TOTAL = 8;
  localparam int V_ACTIVE_START = 2;
  localparam int V_SYNC_WIDTH = 1;
  localparam int FRAME_LINES = 4;
  localparam int FRAME_PIXELS = FRAME_LINES * LINE_PIXELS;
  localparam int PULSE_CYCLES = 18680;
  localparam int FRAMES = 18;
  localparam logic [PIXEL_BITS-1:0] BLACK = {10'h040, 10'h200};

  // Asynchronous clocks, the video clock at a random phase
  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic vid_rst_n = 1'b1;
  int   vid_phase_ps = 0;

  // Assert both resets with an edge, so that every flop sees it
  initial begin
    #1;
    core_rst_n = 1'b0;
    vid_rst_n = 1'b0;
  end

  always #3.75 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("phase=%d", vid_phase_ps));
    #(real'(vid_phase_ps % 13468) / 1000.0);
    forever #6.734 vid_clk = ~vid_clk;
  end

  // Flow gates as the frame pointer manager drives them, with blank falling with the enable
  logic [FLOWS-1:0] flow_enabled = '1;
  logic [FLOWS-1:0] clk_flow;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_gate
    fsync_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (flow_enabled[flow]),
      .scan_enable (1'b0),
      .gated_clk   (clk_flow[flow])
    );
  end

  // Unit under test
  logic                             reference_pulse = 1'b0;
  logic [FLOWS-1:0]                 pix_valid = '0;
  logic [FLOWS-1:0]                 pix_ready;
  logic [FLOWS-1:0][PIXEL_BITS-1:0] pix_data = '0;
  logic [FLOWS-1:0]                 pix_frame_start = '0;
  logic [FLOWS-1:0]                 lane_restart;
  logic [FLOWS-1:0]                 underrun_sticky;
  logic [FLOWS-1:0]                 underrun_clear = '0;
  logic [FLOWS*PIXEL_BITS-1:0]      vout_data;
  logic [FLOWS-1:0]                 vout_de;
  logic [FLOWS-1:0]                 vout_hsync;
  logic [FLOWS-1:0]                 vout_vsync;

  fsync_video_out #(
    .OUT_FIFO_DEPTH (DEPTH)
  ) u_video_out (
    .clk                   (core_clk),
    .clk_flow              (clk_flow),
    .rst_n                 (core_rst_n),
    .vid_clk               (vid_clk),
    .vid_rst_n             (vid_rst_n),
    .scan_enable           (1'b0),
    .reference_pulse       (reference_pulse),
    .flow_blank            (~flow_enabled),
    .frame_lines           (LINE_BITS'(FRAME_LINES)),
    .raster_h_total        (12'(H_TOTAL)),
    .raster_h_active_start (12'(H_ACTIVE_START)),
    .raster_h_sync_width   (12'(H_SYNC_WIDTH)),
    .raster_v_total        (LINE_BITS'(V_TOTAL)),
    .raster_v_active_start (LINE_BITS'(V_ACTIVE_START)),
    .raster_v_sync_width   (LINE_BITS'(V_SYNC_WIDTH)),
    .pix_valid             (pix_valid),
    .pix_ready             (pix_ready),
    .pix_data              (pix_data),
    .pix_frame_start       (pix_frame_start),
    .lane_restart          (lane_restart),
    .underrun_sticky       (underrun_sticky),
    .underrun_clear        (underrun_clear),
    .vout_data             (vout_data),
    .vout_de               (vout_de),
    .vout_hsync            (vout_hsync),
    .vout_vsync            (vout_vsync)
  );

  int errors = 0;
  int case_errors = 0;

  // Print the first failures of each case
  task automatic fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 12) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic begin_case(string name);
    case_errors = 0;
    $display("video_out_tb: %s", name);
  endtask

  function automatic logic [PIXEL_BITS-1:0] frame_pixel(int flow, int frame, int pixel);
    return {3'(flow), 3'(frame), 14'(pixel)} ^ 20'h5_A5A5;
  endfunction

  // Numbered reference pulses, with frame n written and shown after pulse n
  int pulses = 0;

  initial begin
    forever begin
      repeat (PULSE_CYCLES) @(posedge core_clk);
      reference_pulse <= 1'b1;
      pulses++;
      @(posedge core_clk);
      reference_pulse <= 1'b0;
    end
  end

  // Pixel writers, one per flow, each starting its frame at a pulse like a lane
  int   write_frame[FLOWS];
  int   write_pixel[FLOWS];
  logic writing[FLOWS];
  int   pause_flow = -1;
  int   pause_at = 0;
  int   pause_cycles = 0;
  int   valid_percent = 90;
  logic offer_after_reset = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        writing[flow] = 1'b0;
      end
      pix_valid <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (pix_valid[flow] && pix_ready[flow]) begin
          write_pixel[flow]++;
          if (write_pixel[flow] == FRAME_PIXELS) begin
            writing[flow] = 1'b0;
          end
        end
        if (lane_restart[flow]) begin
          writing[flow] = 1'b0;
        end
        if (reference_pulse && flow_enabled[flow]) begin
          writing[flow] = 1'b1;
          write_frame[flow] = pulses;
          write_pixel[flow] = 0;
        end
        if (flow == pause_flow && write_pixel[flow] == pause_at && pause_cycles > 0) begin
          pause_cycles--;
          pix_valid[flow] <= 1'b0;
        end else if (writing[flow] && (pix_valid[flow] && !pix_ready[flow]
                                       || $urandom_range(99) < valid_percent)) begin
          pix_valid[flow] <= 1'b1;
          pix_data[flow] <= frame_pixel(flow, write_frame[flow], write_pixel[flow]);
          pix_frame_start[flow] <= write_pixel[flow] == 0;
        end else begin
          pix_valid[flow] <= offer_after_reset;
          pix_data[flow] <= BLACK;
          pix_frame_start[flow] <= 1'b0;
        end
      end
    end
  end

  // Frames in which a flow must show exactly the pixels written
  logic strict[FLOWS][FRAMES + 2];
  logic expect_underrun[FLOWS];

  // Check the raster and every active pixel in the video domain
  int   line_count = 0;
  int   pixel_in_line = 0;
  int   active_pixel = 0;
  int   shown_frame = -1;
  int   hsync_length = 0;
  logic last_vsync = 1'b0;
  logic last_hsync = 1'b0;
  logic in_vid_reset = 1'b0;
  int   checked_pixels = 0;
  logic raster_running = 1'b0;
  int   since_hsync = 0;

  // Count video edges from the fall of the core reset until the next pulse
  logic core_reset_watch = 1'b0;
  int   core_reset_pulse = 0;
  int   core_reset_edges = 0;
  int   core_reset_black = 0;

  always @(negedge core_rst_n) begin
    if (pulses > 0) begin
      core_reset_watch = 1'b1;
      core_reset_pulse = pulses;
      core_reset_edges = 0;
      core_reset_black = 0;
    end
  end

  always @(posedge vid_clk) begin
    if (core_reset_watch) begin
      core_reset_edges++;
    end
  end

  // Enables as the outputs show them, after the blank crossing and the output register
  logic [FLOWS-1:0] enabled_delay[4];
  logic [FLOWS-1:0] enabled_late;

  always @(posedge vid_clk) begin
    enabled_delay[0] <= flow_enabled;
    for (int stage = 1; stage < 4; stage++) begin
      enabled_delay[stage] <= enabled_delay[stage - 1];
    end
  end

  assign enabled_late = enabled_delay[3] | flow_enabled;

  always @(negedge vid_clk) begin
    if (in_vid_reset) begin
      if (vout_de != '0 || vout_hsync != '0 || vout_vsync != '0) begin
        fail("syncs not low during the video reset");
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (vout_data[PIXEL_BITS*flow +: PIXEL_BITS] !== BLACK) begin
          fail($sformatf("flow %0d not black during the video reset", flow));
        end
      end
    end
    if (vout_de != '0 && vout_de != '1 || vout_hsync != '0 && vout_hsync != '1) begin
      fail("flows disagree on the raster");
    end
    if (vout_vsync[0] && !last_vsync) begin
      if (shown_frame >= 0 && shown_frame < FRAMES + 2 && strict[0][shown_frame]
          && active_pixel != FRAME_PIXELS) begin
        fail($sformatf("frame %0d had %0d active pixels", shown_frame, active_pixel));
      end
      shown_frame = pulses;
      active_pixel = 0;
      line_count = 0;
    end
    if (vout_hsync[0] && !last_hsync) begin
      line_count++;
      pixel_in_line = 0;
    end

    // Require an hsync every two lines once the raster runs, except in a video reset
    // A restart that falls in the hsync of the line before merges two hsyncs, so allow two lines.
    if (!vid_rst_n) begin
      raster_running = 1'b0;
    end else if (vout_hsync[0] && !last_hsync) begin
      raster_running = 1'b1;
      since_hsync = 0;
    end else if (raster_running) begin
      since_hsync++;
      if (since_hsync == 2 * H_TOTAL) begin
        fail($sformatf("no hsync for %0d video cycles", since_hsync));
      end
    end

    // Expect the frame's own pixels until a core reset has crossed, then black from video edge 3
    if (core_reset_watch && pulses != core_reset_pulse) begin
      core_reset_watch = 1'b0;
    end
    if (core_reset_watch && core_reset_edges > 0) begin
      logic all_black;
      all_black = 1'b1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        logic [PIXEL_BITS-1:0] pixel;
        pixel = vout_data[PIXEL_BITS*flow +: PIXEL_BITS];
        all_black &= pixel === BLACK;
        if (core_reset_edges < 3 && vout_de[0] && enabled_late[flow]
            && pixel !== frame_pixel(flow, shown_frame, active_pixel)) begin
          fail($sformatf("flow %0d shows %05h on video edge %0d of a core reset, expected %05h of frame %0d", flow,
                         pixel, core_reset_edges, frame_pixel(flow, shown_frame, active_pixel), shown_frame));
        end
        if (core_reset_edges >= 3 && pixel !== BLACK) begin
          fail($sformatf("flow %0d shows %05h on video edge %0d of a core reset", flow, pixel, core_reset_edges));
        end
      end
      if (all_black && core_reset_black == 0) begin
        core_reset_black = core_reset_edges;
        $display("video_out_tb: outputs black from video edge %0d after the core reset", core_reset_black);
      end
    end

    if (vout_hsync[0]) begin
      hsync_length++;
    end else if (last_hsync) begin
      // The restart at a pulse may move the first hsync of a frame by the pulse's offset
      if (hsync_length != H_SYNC_WIDTH && !(line_count == 1 && vout_vsync[0])) begin
        fail($sformatf("hsync of %0d pixels in line %0d", hsync_length, line_count));
      end
      hsync_length = 0;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      logic [PIXEL_BITS-1:0] pixel;
      pixel = vout_data[PIXEL_BITS*flow +: PIXEL_BITS];
      if (!vout_de[0] && pixel !== BLACK) begin
        fail($sformatf("flow %0d not black outside active video", flow));
      end
      if (vout_de[0] && shown_frame >= 0 && shown_frame < FRAMES + 2 && strict[flow][shown_frame]) begin
        if (pixel !== frame_pixel(flow, shown_frame, active_pixel)) begin
          fail($sformatf("flow %0d frame %0d pixel %0d is %05h, expected %05h", flow, shown_frame,
                         active_pixel, pixel, frame_pixel(flow, shown_frame, active_pixel)));
        end
        checked_pixels++;
      end
      if (!enabled_late[flow] && vout_de[0] && pixel !== BLACK) begin
        fail($sformatf("disabled flow %0d shows a pixel", flow));
      end
    end
    if (vout_de[0]) begin
      active_pixel++;
      if (pixel_in_line < H_ACTIVE_START || pixel_in_line >= H_ACTIVE_START + LINE_PIXELS) begin
        fail($sformatf("de at pixel %0d of the line", pixel_in_line));
      end
    end
    pixel_in_line++;
    last_vsync = vout_vsync[0];
    last_hsync = vout_hsync[0];
  end

  // Underruns only where a writer was paused
  always @(negedge core_clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (underrun_sticky[flow] && !expect_underrun[flow]) begin
        fail($sformatf("flow %0d underrun", flow));
        expect_underrun[flow] = 1'b1;
      end
    end
  end

  // Count gated video edges of one flow
  int gated_edges[FLOWS];

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_edges
    always @(posedge u_video_out.g_flow[flow].u_fifo.gated_vid_clk) begin
      gated_edges[flow]++;
    end
  end

  // No transfer while a reset or the flush after it holds the write side
  always @(posedge core_clk) begin
    if (pix_ready != '0 && !u_video_out.core_open) begin
      fail("write side ready while closed");
    end
  end

  // Require one Gray bit per write pointer change while the read side is open
  logic [FLOWS-1:0][7:0] last_write_gray = '0;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_gray
    always @(posedge core_clk) begin
      logic [7:0] now;
      now = 8'(u_video_out.g_flow[flow].u_fifo.write_gray);
      if (u_video_out.vid_open && $countones(now ^ last_write_gray[flow]) > 1) begin
        fail($sformatf("flow %0d write pointer Gray code jumps from %h to %h with the read side open", flow,
                       last_write_gray[flow], now));
      end
      last_write_gray[flow] = now;
    end
  end

  // Note a raster restart
  logic restarted = 1'b0;

  always @(posedge vid_clk) begin
    if (u_video_out.raster_restart) begin
      restarted = 1'b1;
    end
  end

  // Measure how long each side stays closed after a reset ends
  task automatic measure_core_reopen();
    int cycles;
    cycles = 0;
    while (!u_video_out.core_open) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("video_out_tb: write side open %0d core cycles after the core reset", cycles);
  endtask

  task automatic measure_vid_reopen();
    int cycles;
    cycles = 0;
    while (!u_video_out.vid_open) begin
      @(posedge vid_clk);
      cycles++;
    end
    $display("video_out_tb: read side open %0d video cycles after the video reset", cycles);
  endtask

  task automatic wait_pulse(int number);
    while (pulses < number) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_active_line();
    @(posedge vout_de[0]);
    repeat (300) @(posedge vid_clk);
  endtask

  task automatic mark_strict(int first, int last, int flow);
    for (int frame = first; frame <= last && frame < FRAMES + 2; frame++) begin
      strict[flow][frame] = 1'b1;
    end
  endtask

  task automatic loosen(int frame, int flow);
    if (frame < FRAMES + 2) begin
      strict[flow][frame] = 1'b0;
    end
  endtask

  initial begin
    int seed;
    int restarts;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("valid=%d", valid_percent));
    $display("video_out_tb: depth %0d, seed %0d, video phase %0d ps", DEPTH, seed, vid_phase_ps % 13468);
    for (int flow = 0; flow < FLOWS; flow++) begin
      mark_strict(2, FRAMES + 1, flow);
    end

    // Release the resets apart from each other
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (7) @(posedge vid_clk);
    vid_rst_n = 1'b1;

    // Writer pauses in mid-frame, giving an underrun on that flow alone
    wait_pulse(3);
    begin_case("underrun on flow 1 in frame 3");
    loosen(3, 1);
    pause_at = FRAME_PIXELS / 2;
    pause_cycles = 400;
    pause_flow = 1;
    expect_underrun[1] = 1'b1;
    wait_pulse(4);
    if (!underrun_sticky[1]) begin
      fail("flow 1 underrun not reported");
    end
    @(negedge core_clk);
    underrun_clear[1] = 1'b1;
    @(negedge core_clk);
    underrun_clear[1] = 1'b0;
    @(negedge core_clk);
    if (underrun_sticky[1]) begin
      fail("flow 1 underrun not cleared");
    end
    expect_underrun[1] = 1'b0;

    // Video reset alone in mid-line, then frames from the next pulse
    wait_pulse(5);
    wait_active_line();
    begin_case("video reset in mid-line of frame 5");
    for (int flow = 0; flow < FLOWS; flow++) begin
      loosen(5, flow);
    end
    restarts = 0;
    fork
      begin
        while (pulses < 6) begin
          @(posedge core_clk);
          if (lane_restart != '0) begin
            restarts++;
            if (lane_restart != '1) begin
              fail("refill not on every flow");
            end
          end
        end
      end
    join_none
    vid_rst_n = 1'b0;
    in_vid_reset = 1'b1;
    repeat (25) @(posedge vid_clk);
    in_vid_reset = 1'b0;
    vid_rst_n = 1'b1;
    measure_vid_reopen();
    wait_pulse(6);
    if (restarts != 1) begin
      fail($sformatf("%0d refill pulses after the video reset", restarts));
    end

    // Core reset alone in mid-line, with a pixel offered in the first cycle after it
    wait_pulse(7);
    wait_active_line();
    begin_case("core reset in mid-line of frame 7");
    for (int flow = 0; flow < FLOWS; flow++) begin
      loosen(7, flow);
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    offer_after_reset = 1'b1;
    core_rst_n = 1'b1;
    measure_core_reopen();
    offer_after_reset = 1'b0;

    // Disable flow 6, reset the video side while its core gate is closed, enable it again
    wait_pulse(9);
    wait_active_line();
    begin_case("flow 6 disabled, video reset while its gate is closed");
    loosen(9, 6);
    loosen(10, 6);
    loosen(11, 6);
    for (int flow = 0; flow < FLOWS; flow++) begin
      loosen(10, flow);
    end
    @(negedge core_clk);
    while (u_video_out.g_flow[6].u_fifo.write_pointer == '0) begin
      @(negedge core_clk);
    end
    flow_enabled[6] = 1'b0;
    wait_pulse(10);
    wait_active_line();
    gated_edges[6] = 0;
    repeat (200) @(posedge vid_clk);
    if (gated_edges[6] != 0) begin
      fail($sformatf("video gate of disabled flow 6 open: %0d edges", gated_edges[6]));
    end
    vid_rst_n = 1'b0;
    in_vid_reset = 1'b1;
    repeat (25) @(posedge vid_clk);
    in_vid_reset = 1'b0;
    vid_rst_n = 1'b1;
    repeat (200) @(posedge vid_clk);
    if (u_video_out.g_flow[6].u_fifo.write_pointer != '0) begin
      fail("flow 6 write pointer not cleared by the flush");
    end
    wait_pulse(11);
    @(negedge core_clk);
    flow_enabled[6] = 1'b1;

    // Reset the core one, two and three cycles after the unit takes a pulse
    for (int offset = 1; offset <= 3; offset++) begin
      wait_pulse(11 + offset);
      repeat (10) @(posedge core_clk);
      begin_case($sformatf("core reset %0d cycles after the pulse of frame %0d", offset, 12 + offset));
      for (int flow = 0; flow < FLOWS; flow++) begin
        loosen(12 + offset, flow);
      end
      do begin
        @(posedge core_clk);
      end while (!reference_pulse);
      restarted = 1'b0;
      repeat (offset) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (20) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (10) @(posedge vid_clk);
      $display("video_out_tb: raster restarts %0s", restarted ? "at this pulse" : "at the next pulse, this one lost");
    end

    // Disable flow 2 while its writer is stalled, two pixels before its FIFO runs dry
    wait_pulse(16);
    begin_case("flow 2 disabled as its FIFO runs dry in frame 16");
    loosen(16, 2);
    loosen(17, 2);
    pause_at = LINE_PIXELS + 640;
    pause_cycles = PULSE_CYCLES;
    pause_flow = 2;
    do begin
      @(negedge vid_clk);
    end while (!(vout_de[0] && vout_data[PIXEL_BITS*2 +: PIXEL_BITS] === frame_pixel(2, 16, pause_at - 2)));
    flow_enabled[2] = 1'b0;
    repeat (100) @(posedge vid_clk);
    pause_cycles = 0;
    pause_flow = -1;
    if (underrun_sticky[2]) begin
      fail("flow 2 reports an underrun after its disable");
    end
    wait_pulse(17);
    @(negedge core_clk);
    flow_enabled[2] = 1'b1;

    wait_pulse(FRAMES + 1);
    repeat (100) @(posedge core_clk);
    $display("video_out_tb: %0d active pixels checked", checked_pixels);
    if (errors == 0) begin
      $display("PASS video_out_tb");
    end else begin
      $display("FAIL video_out_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
