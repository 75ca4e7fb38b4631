// Reset tests at the ports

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

  // Frames queued behind the largest request for each reset, and the video packets among them
  localparam int QUEUED_FRAMES = 8;
  int queued_probes;
  int probe_number;

  // Time since the last rising edge of a clock
  function automatic real since_edge(real time_ns, real first_edge_ns, real period_ns);
    real offset;
    offset = time_ns - first_edge_ns;
    return offset - period_ns * $floor(offset / period_ns);
  endfunction

  function automatic real since_core_edge(real time_ns);
    return since_edge(time_ns, clock_origin_ns + 1.1 + core_period / 2.0, core_period);
  endfunction

  function automatic real since_net_edge(real time_ns);
    return since_edge(time_ns, clock_origin_ns + 2.3 + NET_PERIOD / 2.0, NET_PERIOD);
  endfunction

  // Release time after earliest_ns, net_lead_ns ahead of a net_clk edge and about core_lead_ns ahead of a core_clk edge
  // Over twelve net_clk cycles the core_clk phase steps through its period in about 0.7 ns, so the closest is taken.
  function automatic real release_time(real earliest_ns, real net_lead_ns, real core_lead_ns);
    real first_edge_ns;
    real best_ns;
    real best_error;
    first_edge_ns = earliest_ns + NET_PERIOD - since_net_edge(earliest_ns);
    best_ns = 0.0;
    best_error = 1.0e9;
    for (int cycle = 1; cycle <= 12; cycle++) begin
      real candidate_ns;
      real error;
      candidate_ns = first_edge_ns + real'(cycle) * NET_PERIOD - net_lead_ns;
      error = core_period - since_core_edge(candidate_ns) - core_lead_ns;
      error = error < 0.0 ? -error : error;
      error = error < core_period - error ? error : core_period - error;
      if (error < best_error) begin
        best_ns = candidate_ns;
        best_error = error;
      end
    end
    return best_ns;
  endfunction

  // Whether a pin change falls within 0.5 ns of an edge of either clock
  function automatic bit near_edge(real time_ns);
    real core_offset;
    real net_offset;
    core_offset = since_core_edge(time_ns);
    net_offset = since_net_edge(time_ns);
    return core_offset < 0.5 || core_offset > core_period - 0.5 || net_offset < 0.5 || net_offset > NET_PERIOD - 0.5;
  endfunction

  // Send the largest request with frames behind it, and wait until the last has left the wire
  // The request holds the parser for 151 core cycles, and the frames wait in the ingress FIFO meanwhile.
  // With probes set, every other frame is a video packet to flow 0.
  task automatic queue_behind_request(bit probes, output config_request long_request,
                                      output config_request queued_request);
    long_request = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      long_request.write(REG_WINDOW_NS, 40000);
    end
    send_request(long_request, 0);
    queued_probes = 0;
    for (int k = 0; k < QUEUED_FRAMES; k++) begin
      if (probes && k % 2 == 0) begin
        packet probe;
        probe = probe_frame(flow_ip(0), flow_port(0), probe_number);
        probe.probe_flow = 0;
        mac_urgent.push_back(probe);
        probe_number++;
        queued_probes++;
      end else begin
        mac_urgent.push_back(arp_frame());
      end
    end
    queued_request = one_command(REG_ID, 0, 0);
    send_request(queued_request, 0);
    do begin
      @(posedge net_clk);
      #0.1;
    end while (mac_urgent.size() > 0 || u_mac.current != null);
  endtask

  // Two ARP frames and a read of the drop counters, queued while the port is closed
  function automatic config_request queue_after_reset();
    config_request request;
    mac_urgent.push_back(arp_frame());
    mac_urgent.push_back(arp_frame());
    request = new_request();
    request.read(REG_OVERFLOW_DROPS);
    request.read(REG_ERROR_DROPS);
    request.read(REG_PARSE_DROPS);
    request.read(REG_CONFIG_DROPS);
    request.read(flow_reg(0, REG_PACKETS));
    request.read(REG_ID);
    send_request(request, 0);
    return request;
  endfunction

  // Check the counters against the model once the answer is in, and that no other answer came
  task automatic check_after_reset(config_request request, string what);
    logic [31:0] expected[6];
    string names[6] = '{"OVERFLOW_DROPS", "ERROR_DROPS", "PARSE_DROPS", "CONFIG_DROPS", "flow 0 PACKETS", "ID"};
    receive_answer(request);
    expected = '{32'(overflow_drops), 32'(error_drops), 32'(parse_drops), 32'(config_drops),
                 32'(packets_accepted[0] & 16'hFFFF), ID_VALUE};
    for (int k = 0; k < 6 && k < values.size(); k++) begin
      if (values[k] != expected[k]) begin
        fail($sformatf("%s reads %0d after %s, expected %0d", names[k], values[k], what, expected[k]));
      end
    end
    wait_wire_idle();
    repeat (100) @(posedge net_clk);
    if (mac_answers.size() != 0 || u_mac.answer_words.size() != 0) begin
      fail($sformatf("an answer to a request from before %s", what));
      mac_answers.delete();
    end
  endtask

  // Core reset of pulse_ns with frames in the ingress FIFO, released ahead of the edges of both clocks by the leads
  task automatic core_reset_with_frames(real pulse_ns, real net_lead_ns, real core_lead_ns, int earliest, int latest,
                                        output int rise_edge);
    config_request long_request;
    config_request queued_request;
    config_request request;
    real release_ns;
    real fall_ns;
    string what;
    queue_behind_request(0, long_request, queued_request);

    // Place both pin changes clear of the recovery windows of both clocks
    // The fall comes after the low cycle of the last tlast, so that tready is high until the reset lowers it.
    release_ns = release_time(u_ports.net_edge_ns + NET_PERIOD + 1.0 + pulse_ns, net_lead_ns, core_lead_ns);
    while (near_edge(release_ns) || near_edge(release_ns - pulse_ns)) begin
      release_ns += 0.3;
    end
    fall_ns = release_ns - pulse_ns;
    what = $sformatf("a core reset of %0.1f ns released %0.1f ns before net_clk and %0.1f ns before core_clk", pulse_ns,
                     NET_PERIOD - since_net_edge(release_ns), core_period - since_core_edge(release_ns));
    wait_until(fall_ns);
    if (cfg_axis_tvalid || mac_answers.size() > 0 || u_mac.answer_words.size() > 0) begin
      fail("the largest request was answered before the core reset, so its queued frames may have left the FIFO");
    end

    // Reset, and queue the next frames once tready is low
    core_rst_n = 1'b0;
    core_reset();
    u_ports.core_rise_cycles = 0;
    fork
      begin
        wait_until(release_ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge net_clk);
        #0.1;
        request = queue_after_reset();
      end
    join

    // Check that the frames queued in reset are parsed and nothing older is
    check_after_reset(request, what);
    rise_edge = u_ports.core_rise_cycles;
    if (rise_edge < earliest || rise_edge > latest) begin
      fail($sformatf("rx_axis_tready first high on edge %0d after %s, not %0d to %0d", rise_edge, what, earliest, latest));
    end
    note($sformatf("%s: first beat on edge %0d", what, rise_edge));
  endtask

  // Net reset, alone or with the core reset, with frames in the ingress FIFO
  // A net reset alone is held until the largest request has executed, so that the answer FIFO is open again
  // when the first request after the reset arrives.
  task automatic net_reset_with_frames(bit with_core, real pulse_ns);
    config_request long_request;
    config_request queued_request;
    config_request request;
    real release_ns;
    int expected_edge;
    string what;
    queue_behind_request(1, long_request, queued_request);
    release_ns = $realtime + 2.0 + pulse_ns;
    while (near_edge(release_ns) || near_edge(release_ns - pulse_ns)) begin
      release_ns += 0.3;
    end
    wait_until(release_ns - pulse_ns);
    what = with_core ? "both resets" : "a net reset";

    // Reset, queue the next frames, then release
    // The model counted the queued frames as they left the wire, and the flush must drop every one of them.
    net_rst_n = 1'b0;
    if (with_core) begin
      core_rst_n = 1'b0;
      core_reset();
    end else begin
      parse_drops -= QUEUED_FRAMES - queued_probes;
      packets_accepted[0] -= queued_probes;
    end
    request = queue_after_reset();
    wait_until(release_ns);
    net_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Check that the frames queued in reset are parsed and nothing older is
    check_after_reset(request, what);
    expected_edge = with_core ? 11 : 10;
    if (u_ports.rx_ready_rise_cycles != expected_edge) begin
      fail($sformatf("rx_axis_tready first high on edge %0d after %s, not %0d", u_ports.rx_ready_rise_cycles, what,
                     expected_edge));
    end
    note($sformatf("%s of %0.1f ns: first beat on edge %0d", what, pulse_ns, u_ports.rx_ready_rise_cycles));
  endtask

  // Core resets of one length at several release phases, with every edge in range and both ends of it seen
  task automatic sweep_core_resets(real pulse_ns, real net_leads[$], real core_leads[$], int earliest, int latest);
    bit seen[int];
    foreach (net_leads[index]) begin
      int rise_edge;
      core_reset_with_frames(pulse_ns, net_leads[index], core_leads[index], earliest, latest, rise_edge);
      seen[rise_edge] = 1;
    end
    if (net_leads.size() > 1 && !(seen.exists(earliest) && seen.exists(latest))) begin
      fail($sformatf("core resets of %0.1f ns at %0d release phases never gave edge %0d or never %0d", pulse_ns,
                     net_leads.size(), earliest, latest));
    end
  endtask

  // Resets of each domain with frames waiting in the ingress FIFO
  task automatic test_reset_ingress();
    config_request long_request;
    config_request queued_request;
    real idle_ns;
    watchdog_ns = 0.07e6;
    probe_number = 0;
    reset_all();
    core_cycles(50);

    // Without a reset every queued frame is parsed, and the answer comes well after the last one
    // Every core reset below falls within 185 ns of the last frame, and the parser resumes a few net_clk
    // cycles ahead of the answer, so 300 ns keeps the frames in the FIFO at every reset.
    queue_behind_request(0, long_request, queued_request);
    idle_ns = $realtime;
    while (!cfg_axis_tvalid) begin
      @(posedge net_clk);
    end
    note($sformatf("largest request answered %0.1f ns after the %0d frames behind it left the wire", $realtime - idle_ns,
                   QUEUED_FRAMES + 1));
    if ($realtime - idle_ns < 300.0) begin
      fail("the largest request was answered less than 300 ns after its queued frames, too soon for the resets");
    end
    receive_answer(long_request);
    receive_answer(queued_request);
    check_counters(8'h00, 0);

    // Core resets held four net_clk cycles or more, of one core_clk cycle, and between
    sweep_core_resets(150.0, '{11.5, 9.0, 6.5, 4.8, 1.5, 11.5}, '{1.0, 4.0, 6.5, 1.0, 4.0, 6.5}, 7, 8);
    sweep_core_resets(7.5, '{11.5, 8.0, 4.5, 1.5}, '{1.0, 6.5, 1.0, 6.5}, 8, 9);
    sweep_core_resets(22.5, '{10.0}, '{3.0}, 7, 9);
    sweep_core_resets(37.5, '{3.0}, '{5.5}, 7, 9);

    // Net reset alone with flow 0 enabled, then both together
    write_register(flow_reg(0, REG_DST_IP), flow_ip(0));
    write_register(flow_reg(0, REG_DST_PORT), 32'(flow_port(0)));
    set_enable(8'h01);
    net_reset_with_frames(0, 1500.0);
    net_reset_with_frames(1, 300.0);
  endtask
