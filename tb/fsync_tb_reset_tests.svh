// Core reset tests at the ports

  // Raster of 1,400 x 6 with two active lines and a pulse every 100 us
  localparam geometry_t RESET_RASTER = '{lines: 2, h_total: 1400, h_active_start: 60, h_sync_width: 20, v_total: 6,
                                         v_active_start: 2, v_sync_width: 1, pulse_cycles: 13333};

  // Raster registers at their reset values
  localparam geometry_t RESET_VALUES = '{lines: 720, h_total: 1650, h_active_start: 260, h_sync_width: 40, v_total: 750,
                                         v_active_start: 25, v_sync_width: 5, pulse_cycles: 0};

  // Video cycles that a core reset may take to blacken the outputs, as the output monitor allows
  localparam int CORE_RESET_CROSSING = 8;

  // Buffer that a flow reads for the frame of a pulse, or -1
  function automatic int shown_buffer(int flow, real pulse);
    foreach (read_start_ns[flow][index]) begin
      if (read_start_ns[flow][index] > pulse) begin
        return read_start_frame[flow][index] >= 0 ? read_start_buffer[flow][index] : -1;
      end
    end
    return -1;
  endfunction

  // Pixel of a frame at a buffer's DRAM address
  function automatic logic [19:0] frame_pixel(logic [31:0] base, int line, int pixel);
    logic [39:0] group_bytes;
    logic [39:0] pair;
    int position;
    position = line * ROW_BYTES + 5 * (pixel / 2);
    for (int k = 0; k < 5; k++) begin
      logic [255:0] word;
      word = dram_read(base + 32'((position + k) & ~31));
      group_bytes[39 - 8*k -: 8] = word[8 * ((position + k) & 31) +: 8];
    end
    pair = pixels_of_group(group_bytes);
    return pixel % 2 == 0 ? pair[39:20] : pair[19:0];
  endfunction

  // Core reset in the middle of an active line, with flows 0 to 3 showing frames
  // Every word of two lines from the fall of core_rst_n is compared with the frame's own pixel at its
  // raster place. Until the reset has crossed a word may also be black, and after that it must be.
  task automatic test_reset_core_pixels();
    int buffer[FLOWS];
    logic [31:0] base[FLOWS];
    int frame_words[FLOWS];
    int black_from[FLOWS];
    int wrong[FLOWS];
    real restart_ns;
    bit showing;
    watchdog_ns = 0.6e6;
    bring_up(RESET_RASTER);
    set_enable(8'h0F);
    start_locked(8'h0F, -0.5 * pulse_period_ns());

    // Wait for a pulse at which every enabled flow reads a frame
    showing = 0;
    for (int pulse = 0; pulse < 4 && !showing; pulse++) begin
      wait_pulses(1);
      while (!(u_video.frame_pulse == pulse_ns[$] && u_video.line == geometry.v_active_start
               && u_video.pixel == geometry.h_active_start + 600)) begin
        @(posedge vid_clk);
      end
      showing = 1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        buffer[flow] = flow < 4 ? shown_buffer(flow, u_video.frame_pulse) : -1;
        showing &= flow >= 4 || buffer[flow] >= 0;
      end
    end
    if (!showing) begin
      fail("flows 0 to 3 show no frames in four pulses");
      return;
    end
    restart_ns = u_video.last_restart_ns;

    // Take the buffer addresses now, since the model forgets DRAM_BASE at the reset
    for (int flow = 0; flow < FLOWS; flow++) begin
      base[flow] = buffer_address(flow, buffer[flow] >= 0 ? buffer[flow] : 0);
    end
    note($sformatf("flows 0 to 3 show buffers %0d %0d %0d %0d from the pulse at %0.1f ns", buffer[0], buffer[1], buffer[2],
                   buffer[3], u_video.frame_pulse));

    // Reset between core edges for 20 cycles
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    note("core_rst_n falls in the middle of an active line");
    stop_all_senders();
    core_reset();
    raster_check_from_ns = $realtime + 3.0 * pulse_period_ns();
    fork
      begin
        core_cycles(20);
        #1.3;
        core_rst_n = 1'b1;
      end
    join_none

    // Compare every word with its frame pixel or black
    for (int flow = 0; flow < FLOWS; flow++) begin
      frame_words[flow] = 0;
      black_from[flow] = -1;
      wrong[flow] = 0;
    end
    for (int cycle = 1; cycle <= geometry.h_total * 2; cycle++) begin
      int position;
      int line;
      int pixel;
      bit active;
      @(posedge vid_clk);
      position = int'(($realtime - restart_ns) / VID_PERIOD);
      line = position / geometry.h_total;
      pixel = position % geometry.h_total;
      active = line >= geometry.v_active_start && line < geometry.v_active_start + geometry.lines
               && pixel >= geometry.h_active_start && pixel < geometry.h_active_start + LINE_PIXELS;
      for (int flow = 0; flow < FLOWS; flow++) begin
        logic [19:0] word;
        logic [19:0] expected;
        word = vout_data[20*flow +: 20];
        expected = BLACK;
        if (active && buffer[flow] >= 0) begin
          expected = frame_pixel(base[flow], line - geometry.v_active_start, pixel - geometry.h_active_start);
        end
        if (word == BLACK) begin
          if (black_from[flow] < 0) begin
            black_from[flow] = cycle;
          end
        end else if (word == expected && black_from[flow] < 0 && cycle <= CORE_RESET_CROSSING) begin
          frame_words[flow]++;
        end else begin
          wrong[flow]++;
          if (wrong[flow] == 1 && cycle <= CORE_RESET_CROSSING) begin
            fail($sformatf("flow %0d shows %h at line %0d pixel %0d, video cycle %0d after core_rst_n fell, where its frame holds %h",
                           flow, word, line, pixel, cycle, expected));
          end else if (wrong[flow] == 1) begin
            fail($sformatf("flow %0d shows %h at line %0d pixel %0d, video cycle %0d after core_rst_n fell, where it must be black",
                           flow, word, line, pixel, cycle));
          end
        end
      end
    end

    // Report each flow
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (black_from[flow] < 0 || black_from[flow] > CORE_RESET_CROSSING + 1) begin
        fail($sformatf("flow %0d not black by video cycle %0d of the core reset", flow, CORE_RESET_CROSSING + 1));
      end
      if (flow < 4) begin
        note($sformatf("flow %0d: %0d frame pixels after core_rst_n fell, black from video cycle %0d, %0d other words",
                       flow, frame_words[flow], black_from[flow], wrong[flow]));
      end else if (wrong[flow] == 0) begin
        note($sformatf("flow %0d: black throughout", flow));
      end
    end
  endtask

  // Raster samples of all eight outputs, one per video edge
  real         sample_ns[$];
  logic [7:0]  sample_hsync[$];
  logic [7:0]  sample_vsync[$];
  logic [7:0]  sample_de[$];

  task automatic capture_raster(int cycles);
    sample_ns.delete();
    sample_hsync.delete();
    sample_vsync.delete();
    sample_de.delete();
    repeat (cycles) begin
      @(posedge vid_clk);
      sample_ns.push_back($realtime);
      sample_hsync.push_back(vout_hsync);
      sample_vsync.push_back(vout_vsync);
      sample_de.push_back(vout_de);
    end
  endtask

  // First sample from first on that departs from a raster with its first pixel at origin_ns, or the end
  function automatic int raster_departure(int first, real origin_ns, geometry_t raster);
    for (int index = first; index < sample_ns.size(); index++) begin
      int position;
      int line;
      int pixel;
      bit hsync;
      bit vsync;
      bit de;
      position = int'((sample_ns[index] - origin_ns) / VID_PERIOD);
      line = (position / raster.h_total) % raster.v_total;
      pixel = position % raster.h_total;
      hsync = pixel < raster.h_sync_width;
      vsync = line < raster.v_sync_width;
      de = line >= raster.v_active_start && line < raster.v_active_start + raster.lines
           && pixel >= raster.h_active_start && pixel < raster.h_active_start + LINE_PIXELS;
      if (sample_hsync[index] != {8{hsync}} || sample_vsync[index] != {8{vsync}} || sample_de[index] != {8{de}}) begin
        return index;
      end
    end
    return sample_ns.size();
  endfunction

  function automatic int hsync_rises();
    int count;
    count = 0;
    for (int index = 1; index < sample_ns.size(); index++) begin
      count += sample_hsync[index][0] && !sample_hsync[index - 1][0];
    end
    return count;
  endfunction

  // Core reset two to four core edges after the edge that samples a reference pulse, no flow enabled
  // The raster may go on as before, or restart from that pulse with the registers' settings or with their
  // reset values. Two lines from the pulse on are matched against each, and the one that fits is carried
  // into the next round. The registers are written again before the next pulse.
  task automatic test_reset_core_syncs();
    real origin_ns;
    geometry_t raster;
    watchdog_ns = 0.6e6;
    bring_up(RESET_RASTER);
    wait_pulses(1);
    core_cycles(10);
    if (u_video.last_restart_ns < pulse_ns[0]) begin
      fail("the raster did not restart at the first pulse");
      return;
    end
    origin_ns = u_video.last_restart_ns;
    raster = RESET_RASTER;

    for (int offset = 2; offset <= 4; offset++) begin
      real pulse_edge_ns;
      int going_on;
      int restart_at;
      string outcome;

      // Find the core edge that samples the pulse
      do begin
        @(posedge core_clk);
      end while (!ref_frame_pulse);
      pulse_edge_ns = $realtime;

      // Reset between core edges offset and offset + 1 after it, for 20 cycles
      fork
        capture_raster(2 * RESET_RASTER.h_total + 200);
        begin
          repeat (offset) @(posedge core_clk);
          #1.3;
          core_rst_n = 1'b0;
          core_reset();
          raster_check_from_ns = 1.0e12;
          core_cycles(20);
          #1.3;
          core_rst_n = 1'b1;
        end
      join

      // Match the raster going on, else a restart within 16 video cycles of the pulse
      going_on = raster_departure(0, origin_ns, raster);
      restart_at = -1;
      outcome = "";
      if (going_on == sample_ns.size()) begin
        outcome = "the pulse was lost and the raster went on";
      end
      for (int index = 0; outcome == "" && index <= going_on && sample_ns[index] <= pulse_edge_ns + 16.0 * VID_PERIOD;
           index++) begin
        if (raster_departure(index, sample_ns[index], RESET_RASTER) == sample_ns.size()) begin
          outcome = "the raster restarted with the registers' settings";
          raster = RESET_RASTER;
        end else if (raster_departure(index, sample_ns[index], RESET_VALUES) == sample_ns.size()) begin
          outcome = "the raster restarted with the reset values";
          raster = RESET_VALUES;
        end
        restart_at = index;
      end
      if (outcome == "") begin
        int index;
        index = going_on < sample_ns.size() ? going_on : sample_ns.size() - 1;
        fail($sformatf("core reset %0d edges after the pulse: hsync %h vsync %h de %h %0d video cycles after the pulse fit neither the raster going on nor a restart from the pulse; hsync rose %0d times in %0d cycles",
                       offset, sample_hsync[index], sample_vsync[index], sample_de[index], index + 1, hsync_rises(),
                       sample_ns.size()));
        return;
      end
      if (outcome != "the pulse was lost and the raster went on") begin
        origin_ns = sample_ns[restart_at];
        outcome = $sformatf("%s %0d video cycles after the pulse", outcome, restart_at + 1);
      end
      note($sformatf("core reset %0d edges after the pulse: %s, %0d hsync pulses in %0d video cycles", offset, outcome,
                     hsync_rises(), sample_ns.size()));

      // Write the registers again before the next pulse
      configure(0);
    end
  endtask

  // Core reset just before the net_clk edge that accepts a beat
  // rx_axis_tready may fall only at a net_clk edge, since the MAC samples it there.
  task automatic reset_before_beat(bit last_beat, real lead_ns);
    real edge_ns;
    int off_edge;
    int edges;
    logic [8:1] ready_at;
    string beat;
    beat = "middle";
    if (last_beat) begin
      beat = "tlast";
    end
    repeat (6) begin
      mac_urgent.push_back(arp_frame());
    end

    // Find the edge that will accept the beat
    do begin
      @(posedge net_clk);
      #0.1;
    end while (!(rx_axis_tvalid && rx_axis_tready && rx_axis_tlast == last_beat && (last_beat || u_mac.position > 0)));
    edge_ns = $realtime - 0.1 + NET_PERIOD;
    off_edge = u_ports.ready_off_edge;

    // Reset lead_ns ahead of it, and see tready still high halfway to the edge
    wait_until(edge_ns - lead_ns);
    core_rst_n = 1'b0;
    core_reset();
    #(lead_ns / 2.0);
    if (rx_axis_tready !== 1'b1) begin
      fail($sformatf("rx_axis_tready fell within %0.1f ns of core_rst_n, %0.1f ns before the net_clk edge", lead_ns / 2.0,
                     lead_ns / 2.0));
    end

    // Sample tready just ahead of net_clk edges 1 to 8 after the fall
    // Edges 1 and 2 may still accept beats, and from edge 3 on tready is low.
    edges = 0;
    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
      wait_until(edge_ns + real'(edge_index - 1) * NET_PERIOD - 0.1);
      ready_at[edge_index] = rx_axis_tready;
      if (edges == 0 && !rx_axis_tready) begin
        edges = edge_index;
      end
    end
    if (!last_beat && (!ready_at[1] || !ready_at[2])) begin
      fail($sformatf("rx_axis_tready %0d %0d at net_clk edges 1 and 2 after core_rst_n fell, not high", ready_at[1],
                     ready_at[2]));
    end
    if (ready_at[8:3] != 6'b0) begin
      fail($sformatf("rx_axis_tready not low from net_clk edge 3 after core_rst_n fell: %b at edges 8 to 3", ready_at[8:3]));
    end

    // Hold for 20 core cycles in all
    wait_until(edge_ns - lead_ns + 20.0 * core_period);
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    repeat (20) @(posedge net_clk);
    if (u_ports.ready_off_edge != off_edge) begin
      fail($sformatf("rx_axis_tready changed %0d times between net_clk edges around the core reset",
                     u_ports.ready_off_edge - off_edge));
    end
    if (u_ports.core_rise_cycles < 7 || u_ports.core_rise_cycles > 8) begin
      fail($sformatf("rx_axis_tready first high on edge %0d after the core reset, not 7 or 8", u_ports.core_rise_cycles));
    end
    note($sformatf("core_rst_n fell %0.1f ns before the edge that accepts a %s beat: rx_axis_tready first low at net_clk edge %0d after the fall, %0d changes between edges, first high again on edge %0d after the release",
                   lead_ns, beat, edges, u_ports.ready_off_edge - off_edge, u_ports.core_rise_cycles));
  endtask

  // Core resets against a stream of frames on rx_axis
  task automatic test_reset_core_ready();
    watchdog_ns = 0.1e6;
    reset_all();
    core_cycles(50);
    reset_before_beat(1, 2.0);
    reset_before_beat(0, 6.4);

    // Take a configuration packet after both resets
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    expect_register(REG_ID, ID_VALUE, "ID after the core resets");
  endtask

  // Core reset just after a write burst's address rises, then enable every flow again
  // The block's own assertions watch the scheduler, and the port monitor the first write beat.
  task automatic test_reset_core_grant();
    int holds[3] = '{2, 13, 40};
    watchdog_ns = 0.4e6;
    bring_up(RESET_RASTER);
    set_enable(8'hFF);
    start_locked(8'hFF, -0.5 * pulse_period_ns());

    foreach (holds[round]) begin
      longint bursts;
      real deadline;
      bit address_before;

      // Wait for mem_awvalid to rise
      deadline = $realtime + 50000.0;
      address_before = 1'b1;
      do begin
        address_before = mem_awvalid;
        @(posedge core_clk);
      end while (!(mem_awvalid && !address_before) && $realtime < deadline);
      if (!mem_awvalid) begin
        fail($sformatf("no write burst within 50 us in round %0d", round));
        return;
      end

      // Reset between core edges and hold it
      #1.3;
      core_rst_n = 1'b0;
      stop_all_senders();
      core_reset();
      core_cycles(holds[round]);
      #1.3;
      core_rst_n = 1'b1;
      note($sformatf("core reset for %0d cycles from the cycle after mem_awvalid rose", holds[round]));

      // Write the registers again, enable every flow and let the senders catch up
      configure(0);
      bursts = u_memory.write_bursts;
      set_enable(8'hFF);
      start_locked(8'hFF, -1.5 * pulse_period_ns());
      deadline = $realtime + 50000.0;
      while (u_memory.write_bursts < bursts + 2 * FLOWS && $realtime < deadline) begin
        @(posedge core_clk);
      end
      if (u_memory.write_bursts < bursts + 2 * FLOWS) begin
        fail($sformatf("only %0d write bursts in 50 us after the enable", u_memory.write_bursts - bursts));
      end else begin
        note($sformatf("%0d write bursts after the enable, first write beat at most %0d cycles after mem_awvalid",
                       u_memory.write_bursts - bursts, u_ports.w_wait_worst));
      end
    end

    // Let the frames on the wire reach DRAM
    stop_all_senders();
    #20000;
  endtask
