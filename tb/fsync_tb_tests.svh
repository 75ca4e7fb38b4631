// Test programs of the top-level testbench

  // Start every flow of a mask as a locked sender, flows spread across one packet interval
  task automatic start_locked(logic [7:0] mask, real phase_ns);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (mask[flow]) begin
        senders[flow].ticks_per_frame = pulse_period_ns() * 9.0e-5;
        start_sender(flow, pulse_period_ns(), phase_ns + real'(flow) * pulse_period_ns() / 160.0);
      end
    end
  endtask

  task automatic stop_flow(int flow);
    senders[flow].running = 0;
  endtask

  // Disable a flow and wait until its drain has ended
  task automatic drain_flow(logic [7:0] remaining, int flow, bit keep_sending = 0);
    logic [31:0] status;
    real deadline;
    bit draining_seen;
    if (!keep_sending) begin
      stop_flow(flow);
    end
    write_register(REG_FLOW_ENABLE, 32'(remaining));
    note($sformatf("flow %0d disabled with %0d W beats, %0d write responses and %0d read bursts outstanding", flow,
                   u_memory.w_words.size() + (mem_wvalid ? 1 : 0), u_memory.b_frame[flow].size(), u_memory.r_address[flow].size()));
    draining_seen = 0;
    deadline = $realtime + 200000.0;
    do begin
      read_register(REG_FLOW_STATUS, status);
      draining_seen |= status[8 + flow];
    end while ((status[flow] || status[8 + flow]) && $realtime < deadline);
    if (status[flow] || status[8 + flow]) begin
      fail($sformatf("flow %0d still active or draining after 200 us (FLOW_STATUS %h)", flow, status));
    end
    note($sformatf("flow %0d drained%s", flow, draining_seen ? ", draining seen" : ""));
  endtask

  // Re-enable a flow and restart its sender
  // A restart with a phase of -1.5 periods starts the sender's frame half a period before the last
  // pulse, so the packets it owes go out back to back and the frame is shown at the next pulse.
  task automatic restart_flow(logic [7:0] mask, int flow, real phase_ns);
    set_enable(mask);
    senders[flow].ticks_per_frame = pulse_period_ns() * 9.0e-5;
    start_sender(flow, pulse_period_ns(), phase_ns);
  endtask

  function automatic void expect_zero_underrun();
    if (underrun_at_stop != 0) begin
      fail($sformatf("UNDERRUN reads %h", underrun_at_stop));
    end
  endfunction

  task automatic expect_frame_errors(logic [7:0] mask);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (mask[flow]) begin
        expect_register(flow_reg(flow, REG_FRAME_ERRORS), 32'(frame_errors[flow]), $sformatf("flow %0d FRAME_ERRORS", flow));
      end
    end
  endtask

  // Frames shown before a re-enable or a reset
  int shown_before;
  int shown_after[FLOWS];

  // Count drops and repeats before the senders stop, since the last frame repeats after that
  int drops_seen[FLOWS];
  int repeats_seen[FLOWS];

  function automatic void snapshot_events();
    for (int flow = 0; flow < FLOWS; flow++) begin
      drops_seen[flow] = drops[flow];
      repeats_seen[flow] = repeats[flow];
    end
  endfunction

  // Eight flows at line rate, measuring the accepted payload over whole frames
  task automatic line_rate_traffic(bit virus, int window_pulses);
    real start_ns;
    real end_ns;
    longint start_bytes;
    longint end_bytes;
    real gbps;
    config_request request;

    // Start the frames half a period after the first pulse, so that each completes about half a period
    // before a pulse, as far as it can be from the DPLL's phase at reset. The DPLL takes a completion only
    // once it has measured a pulse period, so the first one counts, and every flow shows LOCKED from its
    // ninth completion, 39 us after the last pulse of the window. The virus run checks no lock and starts
    // its frames half a period ahead of the first pulse instead.
    bring_up(LINE_RATE, virus ? -1.0 : 0.0);
    set_enable(8'hFF);
    for (int flow = 0; flow < FLOWS; flow++) begin
      senders[flow].virus = virus;
    end
    start_locked(8'hFF, -0.5 * pulse_period_ns());

    // Open the window at the pulse after the first frames, and clear UNDERRUN in its first blank line
    wait_pulses(virus ? 2 : 3);
    start_ns = $realtime;
    start_bytes = u_mac.video_payload_bytes;
    if (virus) begin
      $display("FIGURE virus_start_ns %0.1f", start_ns);
    end
    write_register(REG_UNDERRUN, 32'hFF);

    // Largest answer while every flow runs
    wait_pulses(1);
    request = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      request.read(k < 8 ? flow_reg(k, REG_PACKETS) : REG_ID);
    end
    exchange(request);
    wait_pulses(window_pulses - 1);

    end_ns = $realtime;
    end_bytes = u_mac.video_payload_bytes;
    expect_register(REG_UNDERRUN, 32'h0, "UNDERRUN over the window");
    gbps = real'(end_bytes - start_bytes) * 8.0 / (end_ns - start_ns);
    if (virus) begin
      $display("FIGURE virus_end_ns %0.1f", end_ns);
    end else begin
      $display("FIGURE payload_gbps %0.3f", gbps);
    end
    note($sformatf("accepted %0d payload bytes in %0.1f ns: %0.3f Gb/s", end_bytes - start_bytes, end_ns - start_ns, gbps));
    if (!virus && gbps < 8.8) begin
      fail($sformatf("payload %0.3f Gb/s is below 8.8 Gb/s", gbps));
    end

    for (int flow = 0; flow < FLOWS; flow++) begin
      if (drops[flow] != 0 || repeats[flow] != 0) begin
        fail($sformatf("locked flow %0d had %0d drops and %0d repeats", flow, drops[flow], repeats[flow]));
      end
      if (shown_count[flow] < window_pulses) begin
        fail($sformatf("flow %0d showed only %0d frames", flow, shown_count[flow]));
      end
    end

    // Let every flow complete its ninth frame before the senders stop
    if (!virus) begin
      real deadline;
      bit waiting;
      deadline = $realtime + 0.5 * pulse_period_ns();
      do begin
        @(posedge core_clk);
        waiting = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          waiting |= completions(flow) < 9;
        end
      end while (waiting && $realtime < deadline);
    end
    stop_senders();
    if (!virus) begin
      check_locked(8'hFF);
    end
    check_counters(8'hFF, 1);
    expect_zero_underrun();
    expect_frame_errors(8'hFF);
    if (overflow_drops != 0 || error_drops != 0 || parse_drops != 0) begin
      fail("packets were dropped under the sustained workload");
    end
  endtask

  // Send the next packet of every sender and let the block take them
  task automatic send_to_every_flow();
    for (int flow = 0; flow < FLOWS; flow++) begin
      mac_urgent.push_back(senders[flow].next_packet());
    end
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    #3000;
  endtask

  // With a write burst of every flow waiting, the grants go round the flows in order
  // Each flow first gets a 640-byte packet that starts a new frame, which also closes the frame that
  // stop_senders cut. Then AW is held while a second such packet of each flow arrives, which pushes
  // bursts 2 and 3 and leaves burst 4 open, so no packet waits for a staging slot. The first flow's
  // burst waits at the port, and the next sixteen AW handshakes must go round the flows twice.
  task automatic check_write_order();
    int first;
    real deadline;

    // The pulses have stopped, so the raster runs on without a frame to compare
    raster_check_from_ns = 1.0e12;
    for (int flow = 0; flow < FLOWS; flow++) begin
      next_frame(flow);
      senders[flow].payload = 640;
    end
    send_to_every_flow();
    u_memory.hold_writes = 1;
    send_to_every_flow();

    // Release AW and take the next sixteen handshakes
    first = u_memory.aw_flows.size();
    u_memory.hold_writes = 0;
    deadline = $realtime + 20000.0;
    while (u_memory.aw_flows.size() < first + 2 * FLOWS && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (u_memory.aw_flows.size() < first + 2 * FLOWS) begin
      fail($sformatf("only %0d write bursts after the AW hold, expected %0d", u_memory.aw_flows.size() - first, 2 * FLOWS));
    end else begin
      string order;
      bit in_turn;
      order = "";
      in_turn = 1;
      for (int k = 0; k < 2 * FLOWS; k++) begin
        order = {order, $sformatf(" %0d", u_memory.aw_flows[first + k])};
        if (k > 0 && u_memory.aw_flows[first + k] != (u_memory.aw_flows[first + k - 1] + 1) % FLOWS) begin
          in_turn = 0;
        end
      end
      if (!in_turn) begin
        fail($sformatf("write bursts granted out of turn with every flow waiting:%s", order));
      end else begin
        note($sformatf("write bursts granted in turn:%s", order));
      end
    end
  endtask

  // A core reset returns every register to its reset value
  task automatic core_reset_readback();
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    core_reset();
    #300;
    core_rst_n = 1'b1;
    repeat (12) @(posedge net_clk);
    check_reset_registers("after the core reset");
  endtask

  task automatic test_workload();
    watchdog_ns = 1.2e6;
    line_rate_traffic(0, 6);
  endtask

  task automatic test_virus();
    watchdog_ns = 0.55e6;
    line_rate_traffic(1, 2);
    check_write_order();
    core_reset_readback();
  endtask

  // Every flow disabled, while reference timing runs and configuration is exchanged
  task automatic test_idle();
    real start_ns;
    real end_ns;
    config_request request;
    watchdog_ns = 0.55e6;
    bring_up(SHORT, 1000.0);
    for (int flow = 0; flow < FLOWS; flow++) begin
      black_allowed_until[flow] = 0.0;
    end
    wait_pulses(1);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    end_ns = start_ns + 2.0 * pulse_period_ns();
    while ($realtime < end_ns) begin
      request = new_request();
      request.write(flow_reg(int'(request.tag % 8), REG_DST_IP), 32'hEF0B_0000 + 32'(request.tag));
      request.read(REG_FLOW_STATUS);
      request.read(REG_PARSE_DROPS);
      request.read(REG_UNDERRUN);
      exchange(request);
      if (values.size() == 4 && (values[0] != 32'hEF0B_0000 + 32'(request.tag) || values[1] != 0 || values[2] != 0
          || values[3] != 0)) begin
        fail($sformatf("idle answer %h %h %h %h", values[0], values[1], values[2], values[3]));
      end
      wait_until($realtime + 20000.0 < end_ns ? $realtime + 20000.0 : end_ns);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_memory.write_bursts != 0 || u_memory.read_bursts != 0) begin
      fail($sformatf("%0d write and %0d read bursts while every flow is disabled", u_memory.write_bursts,
                     u_memory.read_bursts));
    end
    if (u_video.restarts < 2 || u_video.restarts_without_pulse > 0) begin
      fail($sformatf("raster restarted %0d times, %0d without a pulse", u_video.restarts, u_video.restarts_without_pulse));
    end
    check_gates_in_idle();
    check_counters(8'h00, 0);
    check_completion_at_stall();
  endtask

  // Start the sender of a flow at the beginning of its next frame
  function automatic void next_frame(int flow);
    if (senders[flow].index != 0) begin
      senders[flow].index = 0;
      senders[flow].frame++;
    end
  endfunction

  // Send the first packet of a new frame of a flow and count core edges, from the first one at which
  // the MAC holds the packet, to the AW of the frame's burst 0. A pulse_edge above 0 also places a
  // reference pulse on that edge and releases flow 7's held write response for the edge after it.
  task automatic frame_start_edges(int flow, int pulse_edge, output int start_edges);
    packet start;
    next_frame(flow);
    start = senders[flow].next_packet();
    mac_urgent.push_back(start);
    do begin
      @(posedge core_clk);
    end while (u_mac.current != start);
    start_edges = 0;
    do begin
      if (start_edges == pulse_edge - 2) begin
        #1;
        pulse_now = 1;
        u_memory.b_last_release_ns[7] = $realtime + 2.0 * core_period - 2.0;
      end
      @(posedge core_clk);
      start_edges++;
      #0.5;
    end while (!(mem_awvalid && int'(mem_awid) == flow && (mem_awaddr - buffer_address(flow, 0)) % 32'h0040_0000 == 0)
               && start_edges < 2000);
  endtask

  // A frame that completes just after a pulse is not taken at it, also when the decision pipeline
  // holds for another flow's frame start in the cycle in which it takes that frame's age. Flow 4's
  // decision is applied in the cycle in which flow 7's age is taken, and a frame start of flow 4 then
  // holds the pipeline. In each trial flow 7's frame completes just after the pulse and a packet starts
  // a frame of flow 4 at a different cycle against the pulse. That frame start shows as the AW of its
  // burst 0 three cycles later, so the trials go on until the AW has come 12, 13 and 14 cycles after
  // the pulse.
  task automatic check_completion_at_stall();
    config_request request;
    int latency;
    int start_edges;
    int pulse_edge;
    bit covered[int];
    int trial;
    string seen;

    // Two-line frames on a raster of 1290 x 4 whose active video ends 52 us after the pulse, a guard
    // of 1 us, and single pulses from the bench about 55 us apart, the first of which loads the raster
    pulses_on = 0;
    #2000;
    request = new_request();
    request.write(REG_FRAME_LINES, 2);
    request.write(REG_H_TOTAL, 1290);
    request.write(REG_H_ACTIVE_START, 10);
    request.write(REG_H_SYNC_WIDTH, 8);
    request.write(REG_V_TOTAL, 4);
    request.write(REG_V_ACTIVE_START, 1);
    request.write(REG_V_SYNC_WIDTH, 1);
    request.write(REG_GUARD_NS, 1000);
    exchange(request);
    senders[4].lines = 2;
    senders[7].lines = 2;
    set_enable(8'h90);

    // A first frame of flow 7, so that it has one to take at the first trial's pulse
    next_frame(7);
    do begin
      mac_urgent.push_back(senders[7].next_packet());
    end while (senders[7].index != 0);

    // Edges from a packet's start to the AW of its frame start, when the packet also closes the frame
    // before it, as in every trial. Every trial measures this again.
    frame_start_edges(4, 0, latency);
    #3000;
    frame_start_edges(4, 0, latency);

    trial = 0;
    seen = "";
    while (covered.size() < 3 && trial < 8) begin
      int target;
      target = 12;
      while (covered.exists(target)) begin
        target++;
      end
      wait_until(pulse_ns[$] + 44000.0);

      // Flow 7 sends a frame and its last write response waits
      u_memory.b_last_hold_from_ns[7] = $realtime;
      u_memory.b_last_release_ns[7] = 1.0e12;
      next_frame(7);
      do begin
        mac_urgent.push_back(senders[7].next_packet());
      end while (senders[7].index != 0);
      while (mac_urgent.size() > 0 || u_mac.current != null) begin
        @(posedge net_clk);
      end
      #2000;

      // Flow 4 starts a frame, with the pulse placed against its expected AW. A trial counts when
      // flow 7 takes a frame at the pulse, since only then does its choice show.
      pulse_edge = latency - target;
      frame_start_edges(4, pulse_edge, start_edges);
      #3000;
      if (read_start_ns[7].size() > 0 && read_start_ns[7][$] > pulse_ns[$]) begin
        if (start_edges - pulse_edge >= 12 && start_edges - pulse_edge <= 14) begin
          covered[start_edges - pulse_edge] = 1;
        end
        seen = {seen, $sformatf(" %0d", start_edges - pulse_edge)};
      end
      latency = start_edges;
      trial++;
    end
    note($sformatf("%0d trials, flow 4 frame start on AW this many cycles after the pulse when flow 7 took a frame:%s",
                   trial, seen));
    if (covered.size() < 3) begin
      fail($sformatf("flow 4's frame start came on only %0d of the cycles 12 to 14 after the pulse", covered.size()));
    end
    #5000;
    decide_pulses($realtime, 1);
    check_counters(8'h90, 1);

    // Flow 4's last frame was never closed
    abandon_open_frames(4);
  endtask

  // Every listed register as it reads after a core reset, with the counters that the model keeps
  function automatic void expect_reset_registers();
    register_expect.delete();
    register_expect[REG_ID] = ID_VALUE;
    register_expect[REG_VERSION] = VERSION_VALUE;
    register_expect[REG_FLOW_ENABLE] = 0;
    register_expect[REG_FLOW_STATUS] = 0;
    register_expect[REG_DRAM_BASE] = 0;
    register_expect[REG_FRAME_LINES] = 720;
    register_expect[REG_H_TOTAL] = 1650;
    register_expect[REG_H_ACTIVE_START] = 260;
    register_expect[REG_H_SYNC_WIDTH] = 40;
    register_expect[REG_V_TOTAL] = 750;
    register_expect[REG_V_ACTIVE_START] = 25;
    register_expect[REG_V_SYNC_WIDTH] = 5;
    register_expect[REG_GUARD_NS] = 20000;
    register_expect[REG_WINDOW_NS] = 40000;
    register_expect[REG_DPLL_CONTROL] = 'h0603;
    register_expect[REG_OVERFLOW_DROPS] = 32'(overflow_drops);
    register_expect[REG_ERROR_DROPS] = 32'(error_drops);
    register_expect[REG_PARSE_DROPS] = 32'(parse_drops);
    register_expect[REG_CONFIG_DROPS] = 32'(config_drops);
    register_expect[REG_AXI_ERRORS] = 32'(axi_errors);
    register_expect[REG_UNDERRUN] = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int offset = 0; offset <= REG_LOCKED; offset++) begin
        register_expect[flow_reg(flow, offset)] = 0;
      end
    end
  endfunction

  // Read a list of addresses, 29 to a request, against register_expect, where unlisted ones read zero
  // The counters are taken from the model once the answer is in, since every frame ahead of the
  // request on the wire has then been counted by both.
  task automatic check_registers(int address_list[$], string when);
    config_request request;
    while (address_list.size() > 0) begin
      int count;
      request = new_request();
      count = address_list.size() < MAX_COMMANDS ? address_list.size() : MAX_COMMANDS;
      for (int k = 0; k < count; k++) begin
        request.read(address_list[k]);
      end
      exchange(request);
      expect_reset_registers();
      for (int k = 0; k < count && k < values.size(); k++) begin
        logic [31:0] expected;
        expected = register_expect.exists(address_list[k]) ? register_expect[address_list[k]] : 32'h0;
        if (values[k] != expected) begin
          fail($sformatf("register %h reads %h %s, expected %h", address_list[k], values[k], when, expected));
        end
      end
      for (int k = 0; k < count; k++) begin
        void'(address_list.pop_front());
      end
    end
  endtask

  task automatic check_reset_registers(string when);
    int address_list[$];
    expect_reset_registers();
    foreach (register_expect[address]) begin
      address_list.push_back(address);
    end
    check_registers(address_list, when);
    note($sformatf("%0d register values checked %s", register_expect.size(), when));
  endtask

  // Register map, the largest answer, malformed requests and a full answer FIFO
  task automatic test_config();
    config_request request;
    config_request held;
    int address_list[$];
    watchdog_ns = 0.2e6;

    reset_all();
    pulse_cycles = SHORT.pulse_cycles;
    pulse_countdown = 100;
    pulses_on = 1;
    core_cycles(40);

    // Reset values, then addresses that are not listed
    check_reset_registers("after reset");
    address_list = '{'h00F, 'h016, 'h0FF, 'h10A, 'h17F, 'h180, 'hFFFF};
    check_registers(address_list, "at an unlisted address");

    // Writes, read-backs in order, and writes that must be ignored
    request = new_request();
    request.write(REG_H_TOTAL, 1700);
    request.read(REG_H_TOTAL);
    request.write(REG_DRAM_BASE, 32'h1234_5678);
    request.read(REG_DRAM_BASE);
    request.write(REG_GUARD_NS, 12345);
    request.write(REG_WINDOW_NS, 23456);
    request.write(REG_DPLL_CONTROL, 'h0502);
    request.write(REG_ID, 32'h0);
    request.write(REG_VERSION, 32'h5);
    request.write(REG_FLOW_STATUS, 32'hFFFF);
    request.write(REG_PARSE_DROPS, 32'h7);
    request.write('h00F, 32'h55);
    request.read('h00F);
    request.write(flow_reg(3, REG_DST_IP), 32'hEF01_0203);
    request.write(flow_reg(3, REG_DST_PORT), 32'h0000_4321);
    request.write(flow_reg(3, REG_PACKETS), 32'h99);
    request.write(REG_UNDERRUN, 32'hFF);
    request.write(REG_FRAME_LINES, 6);
    request.read(REG_FRAME_LINES);
    exchange(request);
    begin
      logic [31:0] expected[$];
      expected = '{32'd1700, 32'd1700, 32'h1200_0000, 32'h1200_0000, 32'd12345, 32'd23456, 32'h0502, ID_VALUE,
                   VERSION_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'hEF01_0203, 32'h4321, 32'h0, 32'h0, 32'd6, 32'd6};
      foreach (expected[k]) begin
        if (k < values.size() && values[k] != expected[k]) begin
          fail($sformatf("command %0d (register %h) answers %h, expected %h", k, request.address[k], values[k], expected[k]));
        end
      end
    end

    // Requests that must be dropped unexecuted
    request = new_request();
    request.count_override = 0;
    expect_dropped(request);
    request = new_request();
    for (int k = 0; k < 30; k++) begin
      request.read(REG_ID);
    end
    expect_dropped(request);

    // A bad opcode or a payload that ends early stops the request after the commands before it
    request = new_request();
    request.write(REG_GUARD_NS, 111);
    request.read(REG_ID);
    request.opcode[1] = 4'd3;
    expect_dropped(request);
    expect_register(REG_GUARD_NS, 111, "GUARD_NS written ahead of a bad opcode");
    request = new_request();
    request.read(REG_ID);
    request.write(REG_H_TOTAL, 1900);
    request.length_error = -4;
    expect_dropped(request);
    expect_register(REG_H_TOTAL, 1700, "H_TOTAL after a write without its value");

    // Bytes after the last command are ignored
    request = new_request();
    request.write(REG_GUARD_NS, 12345);
    request.write(REG_H_TOTAL, 1800);
    request.length_error = 4;
    exchange(request);
    if (values.size() == 2 && (values[0] != 12345 || values[1] != 1800)) begin
      fail($sformatf("request with trailing bytes answers %0d %0d", values[0], values[1]));
    end

    // A padded short request runs by its UDP length, and frames of no flow are counted
    mac_urgent.push_back(arp_frame());
    mac_urgent.push_back(short_udp_frame(16'd9999));
    mac_urgent.push_back(runt_frame(10));
    mac_urgent.push_back(runt_frame(30));
    mac_urgent.push_back(runt_frame(40));
    request = new_request();
    request.read(REG_ID);
    exchange(request, 1);
    if (values.size() == 1 && values[0] != ID_VALUE) begin
      fail($sformatf("padded request reads ID %h", values[0]));
    end

    // A request behind an 802.1Q tag
    request = new_request();
    request.vlan = 1;
    request.read(REG_VERSION);
    exchange(request);
    if (values.size() == 1 && values[0] != VERSION_VALUE) begin
      fail($sformatf("tagged request reads VERSION %h", values[0]));
    end

    // A full answer FIFO drops the next request
    u_mac.ready_hold = 1;
    held = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      held.read(k % 2 == 0 ? REG_GUARD_NS : flow_reg(3, REG_DST_IP));
    end
    send_request(held, 0);
    repeat (400) @(posedge net_clk);
    request = new_request();
    request.read(REG_VERSION);
    expect_dropped(request);
    u_mac.ready_hold = 0;
    receive_answer(held);
    foreach (values[k]) begin
      if (values[k] != (k % 2 == 0 ? 32'd12345 : 32'hEF01_0203)) begin
        fail($sformatf("held answer word %0d is %h", k, values[k]));
      end
    end
    if (mac_answers.size() != 0) begin
      fail("an answer arrived for the request dropped while the FIFO was full");
    end

    // Random tready on the answer port
    u_mac.ready_percent = 40;
    for (int round = 0; round < 4; round++) begin
      request = new_request();
      for (int k = 0; k < 10 + 6 * round; k++) begin
        request.read(k % 3 == 0 ? REG_DRAM_BASE : REG_H_TOTAL);
      end
      exchange(request);
      foreach (values[k]) begin
        if (values[k] != (k % 3 == 0 ? 32'h1200_0000 : 32'd1800)) begin
          fail($sformatf("answer word %0d under back-pressure is %h", k, values[k]));
        end
      end
    end
    u_mac.ready_percent = 100;
    check_counters(8'h00, 0);
    check_flow_match();
  endtask

  // A video packet whose destination differs from a flow's DST_IP and DST_PORT in one bit matches no flow
  task automatic check_flow_match();
    config_request request;
    int number;
    request = new_request();
    for (int flow = 0; flow < FLOWS; flow++) begin
      request.write(flow_reg(flow, REG_DST_IP), flow_ip(flow));
      request.write(flow_reg(flow, REG_DST_PORT), 32'(flow_port(flow)));
    end
    exchange(request);
    set_enable(8'hFF);

    // Every bit of both fields flipped for every flow, then one exact packet per flow
    number = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int bit_index = 0; bit_index < 48; bit_index++) begin
        logic [47:0] near;
        near = {flow_ip(flow), flow_port(flow)} ^ (48'h1 << bit_index);
        mac_urgent.push_back(probe_frame(near[47:16], near[15:0], number));
        number++;
      end
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      packet exact;
      exact = probe_frame(flow_ip(flow), flow_port(flow), number);
      exact.probe_flow = flow;
      mac_urgent.push_back(exact);
      number++;
    end
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    #5000;
    note($sformatf("%0d near-miss and %0d exact video packets sent", 48 * FLOWS, FLOWS));
    check_counters(8'hFF, 1);
  endtask

  function automatic void check_phase(int flow, logic [31:0] phase, logic [31:0] locked);
    real age;
    real error;
    age = completion_age(flow);
    error = real'(phase) - age;
    error = error > pulse_period_ns() / 2.0 ? error - pulse_period_ns() : error;
    error = error < -pulse_period_ns() / 2.0 ? error + pulse_period_ns() : error;
    note($sformatf("flow %0d PHASE %0d ns, last completion %0.1f ns before its pulse, %0d completions, LOCKED %0d", flow,
                   phase, age, completions(flow), locked));
    if (completions(flow) < 9) begin
      fail($sformatf("flow %0d has only %0d completions, too few for LOCKED", flow, completions(flow)));
    end else if (locked != 1 || error > 4000.0 || error < -4000.0) begin
      fail($sformatf("flow %0d PHASE %0d LOCKED %0d, completion age %0.1f ns", flow, phase, locked, age));
    end
  endfunction

  // The filtered phase of each locked flow follows the age of its completions, and LOCKED is set
  // from the ninth completion on
  task automatic check_locked(logic [7:0] flows);
    config_request request;
    int listed[$];
    request = new_request();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (flows[flow]) begin
        request.read(flow_reg(flow, REG_PHASE));
        request.read(flow_reg(flow, REG_LOCKED));
        listed.push_back(flow);
      end
    end
    exchange(request);
    foreach (listed[k]) begin
      if (values.size() == 2 * listed.size()) begin
        check_phase(listed[k], values[2 * k], values[2 * k + 1]);
      end
    end
  endtask

  // Hold the write response that completes each frame of a flow until a cycle near the next pulse
  task automatic hold_completions(int flow, int count);
    for (int k = 0; k < count; k++) begin
      real pulse;
      pulse = pulse_time(pulses_seen());
      u_memory.b_last_hold_from_ns[flow] = pulse - 10000.0;
      u_memory.b_last_release_ns[flow] = pulse + real'((k + 1) % 12 - 7) * core_period - 1.0;
      wait_pulses(1);
      #1000;
    end
  endtask

  // Drop and repeat in both directions, a locked sender at the guard boundary, and a timestamp jump
  task automatic test_sync();
    real period;
    watchdog_ns = 1.05e6;

    // Pulses from the set-up on, so that the DPLL has measured their period before the first completions
    bring_up(SHORT_BLANKING, 0.0);
    set_enable(8'hA7);
    period = pulse_period_ns();
    for (int flow = 0; flow < FLOWS; flow++) begin
      senders[flow].ticks_per_frame = period * 9.0e-5;
    end

    // A fast and a slow sender, 5.3 us off per frame so that the drift stays inside the filter's 8,192 ns range,
    // start a few frames away from the wrap of their completion age. Every phase below counts from the
    // pulse after the set-up, and a negative one starts its sender in the period before that pulse.
    start_sender(0, period - 5328.0, 18700.0 - period);
    start_sender(1, period + 5328.0, -20000.0);

    // Flow 2 completes about 10 us after its last packet is due, so this phase puts its completions
    // a guard time before the pulse, spread by the jitter across the boundary.
    senders[2].jitter_ns = 1500.0;
    start_sender(2, period, 10000.0 - guard_ns);
    senders[7].jump_frame = 7;
    senders[7].jump_ticks = 750;
    start_sender(7, period, -0.55 * period);

    // Flow 5 completes within 1.5 us of the pulse, and most of its completions are then held to
    // a cycle between 6 before and 5 after the pulse, so that some fall between the pulse and the
    // cycle in which the block looks at flow 5. Flow 3 stays disabled, so that a mix-up of flow
    // numbers that differ in bit 2 shows in flow 7's LOCKED.
    senders[5].jitter_ns = 1500.0;
    start_sender(5, period, 10000.0 - period);
    fork
      hold_completions(5, 10);
    join_none
    wait_pulses(10);
    snapshot_events();
    stop_senders();
    check_counters(8'hA7, 1);
    expect_frame_errors(8'hA7);
    if (drops_seen[0] == 0 || repeats_seen[0] != 0) begin
      fail($sformatf("fast sender: %0d drops, %0d repeats", drops_seen[0], repeats_seen[0]));
    end
    if (repeats_seen[1] == 0 || drops_seen[1] != 0) begin
      fail($sformatf("slow sender: %0d drops, %0d repeats", drops_seen[1], repeats_seen[1]));
    end
    for (int flow = 2; flow < 6; flow += 3) begin
      if (alternations[flow] != 0 || drops_seen[flow] + repeats_seen[flow] > 1) begin
        fail($sformatf("locked flow %0d at a boundary: %0d drops, %0d repeats", flow, drops_seen[flow], repeats_seen[flow]));
      end
    end
    if (drops_seen[7] + repeats_seen[7] != 0) begin
      fail($sformatf("locked flow 7: %0d drops, %0d repeats", drops_seen[7], repeats_seen[7]));
    end

    // The fast sender's clock reads fast and the slow one's slow
    begin
      config_request request;
      request = new_request();
      request.read(flow_reg(0, REG_FREQUENCY));
      request.read(flow_reg(1, REG_FREQUENCY));
      exchange(request);
      if (values.size() == 2 && !($signed(values[0]) > 0 && $signed(values[1]) < 0)) begin
        fail($sformatf("FREQUENCY of the fast sender %0d, of the slow sender %0d", $signed(values[0]), $signed(values[1])));
      end
    end

    check_locked(8'hA4);
    expect_zero_underrun();
  endtask

  // Lost and MAC-error packets, frames of no flow, an oversize frame and ingress overload
  task automatic test_damage();
    real hold_start;
    packet oversize;
    int ip_start;
    watchdog_ns = 0.55e6;
    bring_up(SHORT);
    set_enable(8'h0F);

    // Damage frames 3 and 4, the first ones written over a buffer that already holds a frame, so that a
    // lost area shows that frame's data
    senders[0].fate[3 * 256 + 3] = 1;
    senders[1].fate[3 * 256 + 4] = 2;
    senders[2].fate[4 * 256 + 2] = 3;
    start_locked(8'h0F, -0.5 * pulse_period_ns());
    wait_pulses(2);

    // Frames of no flow, and malformed video frames, between video packets
    mac_urgent.push_back(arp_frame());
    mac_urgent.push_back(short_udp_frame(flow_port(2)));
    for (int kind = 0; kind < MALFORMED_KINDS; kind++) begin
      mac_urgent.push_back(malformed_frame(kind, 3, senders[3].timestamp(senders[3].frame)));
    end
    oversize = new();
    ip_start = oversize.open_udp(SENDER_IP, flow_ip(3), 16'd5004, flow_port(3), 0);
    for (int k = 0; k < 1560; k++) begin
      oversize.put8(8'(k));
    end
    oversize.close_udp(ip_start);
    mac_urgent.push_back(oversize);
    wait_pulses(2);
    check_counters(8'h0F, 1);

    // Stall the memory during vertical blanking so that the ingress FIFO overflows
    hold_start = pulse_time(pulses_seen()) + 0.05 * real'(geometry.h_total) * VID_PERIOD;
    wait_until(hold_start - 12000.0);
    for (int flow = 0; flow < 4; flow++) begin
      senders[flow].overload = 1;
    end
    wait_until(hold_start);
    u_memory.hold = 1;
    wait_until(hold_start + 12000.0);
    u_memory.hold = 0;
    #8000;
    for (int flow = 0; flow < 4; flow++) begin
      senders[flow].overload = 0;
    end
    wait_pulses(2);
    stop_senders();
    finalize_all();
    if (overflow_drops < 2) begin
      fail($sformatf("overload dropped only %0d frames", overflow_drops));
    end
    check_counters(8'h0F, 0);
    expect_zero_underrun();
  endtask

  // A flow disabled in the middle of a burst with reads outstanding, and enabled a frame later
  task automatic test_disable();
    bit outstanding;
    real deadline;
    watchdog_ns = 0.4e6;
    bring_up(SHORT);
    u_memory.b_latency_max = 60;
    u_memory.r_latency_max = 150;
    u_memory.w_ready_percent = 60;
    set_enable(8'h21);

    // Let a packet of flow 5 end just before each pulse, so that its write bursts meet the first reads of a frame
    start_locked(8'h21, -0.5 * pulse_period_ns() - 3500.0);
    wait_pulses(2);
    drain_flow(8'h20, 0);

    // Wait for a burst in flight with reads outstanding, in the blank line before active video, then disable the
    // last flow
    outstanding = 0;
    deadline = $realtime + 2.0 * pulse_period_ns();
    while (!outstanding && $realtime < deadline) begin
      @(posedge core_clk);
      outstanding = mem_wvalid && u_memory.beat > 0 && u_memory.r_address[5].size() > 0
                    && u_video.line < geometry.v_active_start;
    end
    if (!outstanding) begin
      fail("no write burst in flight with reads outstanding");
    end
    drain_flow(8'h00, 5, 1);
    if (u_memory.write_flow.size() != 0 || u_memory.r_address[5].size() != 0 || u_memory.b_frame[5].size() != 0) begin
      fail("flow 5 shows inactive while memory transfers are outstanding");
    end

    // Enable it again 19 us after the pulse, so that two of its packets arrive while it is disabled
    // and its first new frame is still shown at the next pulse
    wait_until(pulse_time(pulses_seen() - 1) + 0.35 * pulse_period_ns());
    shown_before = new_frames[5];
    restart_flow(8'h20, 5, -1.5 * pulse_period_ns());
    wait_pulses(2);
    stop_senders();
    if (new_frames[5] - shown_before < 2) begin
      fail($sformatf("flow 5 shows %0d new frames after its re-enable", new_frames[5] - shown_before));
    end
    check_counters(8'h21, 1);
    expect_zero_underrun();
  endtask

  // Stalls on every channel, interleaved read data, and error responses
  task automatic test_axi();
    watchdog_ns = 0.5e6;
    bring_up(SHORT_BLANKING);
    u_memory.aw_ready_percent = 50;
    u_memory.w_ready_percent = 60;
    u_memory.ar_ready_percent = 50;
    u_memory.r_gap_percent = 30;
    u_memory.b_latency_max = 40;
    u_memory.r_latency_max = 40;
    u_memory.r_interleave = 1;
    u_memory.b_shuffle = 1;
    set_enable(8'h0F);
    start_locked(8'h0F, -0.5 * pulse_period_ns());
    wait_pulses(2);
    u_memory.b_errors[1] = 1;
    u_memory.r_errors[2] = 1;
    hold_response_queue(3);
    wait_pulses(1);

    // Starve the reads in the middle of active video, then clear the underrun bits
    black_ok_from_ns = pulse_time(pulses_seen() - 1) - 10.0;
    black_ok_to_ns = black_ok_from_ns + 20.0;
    wait_until(pulse_time(pulses_seen() - 1) + 2.5 * real'(geometry.h_total) * VID_PERIOD);
    u_memory.hold_reads = 1;
    #15000;
    u_memory.hold_reads = 0;
    wait_pulses(2);
    check_underrun();
    stop_senders();
    if (frame_errors[1] != 1) begin
      fail($sformatf("the model saw %0d bad frames of flow 1", frame_errors[1]));
    end
    check_counters(8'h0F, 1);
    expect_frame_errors(8'h0F);
    expect_zero_underrun();
  endtask

  // Hold the write response that completes a frame of a flow until its response queue has been full
  // for 500 ns, so that the next burst waits for a free entry while the oldest one still holds the
  // frame end. The flow's frames complete about 47 us before the pulse, and two packets of the next
  // frame bring eight more bursts within 30 us. The hold ends 12 us before the pulse in any case,
  // ahead of the next packet, which would fill the flow's staging slots.
  task automatic hold_response_queue(int flow);
    real pulse;
    real full_ns;
    int most;
    pulse = pulse_time(pulses_seen());
    u_memory.b_last_hold_from_ns[flow] = pulse - 55000.0;
    u_memory.b_last_release_ns[flow] = pulse - 12000.0;
    full_ns = -1.0;
    most = 0;
    while ($realtime < u_memory.b_last_release_ns[flow]) begin
      int waiting;
      @(posedge core_clk);
      waiting = u_memory.b_frame[flow].size();
      foreach (u_memory.write_flow[k]) begin
        waiting += int'(u_memory.write_flow[k] == flow);
      end
      most = waiting > most ? waiting : most;
      if (waiting >= 8 && full_ns < 0.0) begin
        full_ns = $realtime;
      end
      if (full_ns >= 0.0 && $realtime >= full_ns + 500.0) begin
        u_memory.b_last_release_ns[flow] = $realtime;
      end
    end
    note($sformatf("flow %0d frame end released %0.1f us before the pulse, with up to %0d write bursts of the flow awaiting responses",
                   flow, (pulse - $realtime) / 1000.0, most));
    if (full_ns < 0.0) begin
      fail($sformatf("flow %0d had only %0d write bursts awaiting responses behind its held frame end, not 8", flow, most));
    end
  endtask

  // Every starved flow shows in UNDERRUN, which a write of ones clears
  task automatic check_underrun();
    logic [31:0] expected;
    expected = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      expected[flow] = starved[flow];
    end
    if (expected == 0) begin
      fail("the read stall starved no flow");
    end
    expect_register(REG_UNDERRUN, expected, "UNDERRUN after the read stall");
    write_register(REG_UNDERRUN, expected);
    check_value(REG_UNDERRUN, 32'h0, "UNDERRUN written with ones");
    expect_register(REG_UNDERRUN, 32'h0, "UNDERRUN after clearing");
  endtask

  // Net reset in the middle of a frame and of an answer, with one flow disabled
  task automatic test_reset_net();
    config_request request;
    config_request first;
    watchdog_ns = 0.25e6;
    bring_up(SHORT);
    set_enable(8'h0F);
    start_locked(8'h0F, -0.5 * pulse_period_ns());
    wait_pulses(1);
    drain_flow(8'h07, 3);

    // Start a long answer slowly and hold it after three words, then reset while a frame is on the wire
    u_mac.ready_percent = 10;
    request = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      request.read(REG_ID);
    end
    send_request(request, 0);
    while (u_mac.answer_words.size() < 3) begin
      @(posedge net_clk);
    end
    u_mac.ready_hold = 1;
    while (!(rx_axis_tvalid && u_mac.position > 0)) begin
      @(posedge net_clk);
    end
    #2.9;
    net_rst_n = 1'b0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      abandon_open_frames(flow);
    end
    first = new_request();
    first.read(REG_FLOW_ENABLE);
    send_request(first, 0);
    #1000;
    u_mac.ready_percent = 100;
    u_mac.ready_hold = 0;
    net_rst_n = 1'b1;
    receive_answer(first);
    if (u_ports.rx_ready_rise_cycles != 10) begin
      fail($sformatf("rx_axis_tready first high on edge %0d after the net reset, not 10", u_ports.rx_ready_rise_cycles));
    end
    if (values.size() == 1 && values[0] != 32'h07) begin
      fail($sformatf("FLOW_ENABLE reads %h after the net reset", values[0]));
    end
    if (u_mac.answers_abandoned != 1) begin
      fail("the answer in progress was not abandoned by the net reset");
    end
    shown_before = new_frames[3];
    restart_flow(8'h0F, 3, -1.5 * pulse_period_ns());
    wait_pulses(2);
    stop_senders();
    if (new_frames[3] - shown_before < 2) begin
      fail($sformatf("flow 3 shows %0d new frames after its re-enable", new_frames[3] - shown_before));
    end
    expect_zero_underrun();
  endtask

  // Core reset in the middle of a burst with reads outstanding, and in the middle of an answer held by the MAC
  task automatic test_reset_core();
    config_request held;
    bit reached;
    real deadline;
    watchdog_ns = 0.4e6;
    bring_up(SHORT);
    u_memory.r_latency_max = 120;
    u_memory.w_ready_percent = 70;
    set_enable(8'h0F);
    start_locked(8'h0F, -0.5 * pulse_period_ns());
    wait_pulses(1);
    drain_flow(8'h0B, 2);

    // Let the answer start, then hold tready low
    held = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      held.read(k % 2 == 0 ? REG_FRAME_LINES : flow_reg(1, REG_DST_PORT));
    end
    send_request(held, 0);
    while (u_mac.answer_words.size() < 4) begin
      @(posedge net_clk);
    end
    u_mac.ready_hold = 1;

    // Reset in the middle of a write burst while reads are outstanding
    reached = 0;
    deadline = $realtime + 2.0 * pulse_period_ns();
    while (!reached && $realtime < deadline) begin
      @(posedge core_clk);
      reached = mem_wvalid && u_memory.beat >= 2 && u_memory.beat <= 5
                && (u_memory.r_address[0].size() + u_memory.r_address[1].size() + u_memory.r_address[3].size()) > 0;
    end
    if (!reached) begin
      fail("no write burst in flight with reads outstanding for the core reset");
    end
    #1.3;
    core_rst_n = 1'b0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      senders[flow].running = 0;
    end
    core_reset();
    raster_check_from_ns = $realtime + 3.0 * pulse_period_ns();

    // A frame of no flow waits on rx_axis for the first cycle that accepts it
    mac_urgent.push_back(arp_frame());
    #300;
    core_rst_n = 1'b1;
    repeat (30) @(posedge net_clk);
    u_mac.ready_hold = 0;

    // The held answer ends with its own tlast, and the next one is separate
    receive_answer(held);
    if (u_ports.core_rise_cycles < 7 || u_ports.core_rise_cycles > 8) begin
      fail($sformatf("rx_axis_tready first high on edge %0d after the core reset, not 7 or 8", u_ports.core_rise_cycles));
    end
    foreach (values[k]) begin
      if (values[k] != (k % 2 == 0 ? 32'(SHORT.lines) : 32'(flow_port(1)))) begin
        fail($sformatf("held answer word %0d is %h", k, values[k]));
      end
    end
    // Every register is back at its reset value, and the frame that waited on rx_axis was parsed
    check_reset_registers("after the core reset");
    if (parse_drops == 0) begin
      fail("the frame waiting on rx_axis during the core reset never arrived");
    end

    // Configure again, and enable flow 2 after the other three
    for (int flow = 0; flow < FLOWS; flow++) begin
      shown_after[flow] = new_frames[flow];
    end
    configure(0);
    set_enable(8'h0B);
    start_locked(8'h0B, -0.5 * pulse_period_ns());
    restart_flow(8'h0F, 2, -0.5 * pulse_period_ns());
    wait_pulses(3);
    stop_senders();
    for (int flow = 0; flow < 4; flow++) begin
      if (new_frames[flow] - shown_after[flow] < 2) begin
        fail($sformatf("flow %0d shows %0d new frames after the core reset", flow, new_frames[flow] - shown_after[flow]));
      end
    end
    check_counters(8'h0F, 0);
    expect_zero_underrun();
  endtask

  // Video reset in the middle of an active line, released just before a pulse, with one flow disabled
  task automatic test_reset_vid();
    real release_ns;
    watchdog_ns = 0.4e6;
    bring_up(SHORT);
    set_enable(8'h0F);
    start_locked(8'h0F, -0.5 * pulse_period_ns());
    wait_pulses(1);
    drain_flow(8'h0B, 2);
    wait_pulses(1);
    while (!(u_video.line == geometry.v_active_start + 1 && u_video.pixel == geometry.h_active_start + 600)) begin
      @(posedge vid_clk);
    end
    #3.1;
    vid_rst_n = 1'b0;
    release_ns = pulse_time(pulses_seen()) - 4.0;
    wait_until(release_ns);
    vid_rst_n = 1'b1;

    // A lane still flushing at the first pulse takes its frame at the next one, so neither counts
    for (int flow = 0; flow < FLOWS; flow++) begin
      black_allowed_until[flow] = release_ns + 1.5 * pulse_period_ns();
      rebase_from[flow] = release_ns;
    end
    shown_before = new_frames[2];
    restart_flow(8'h0F, 2, -1.5 * pulse_period_ns());
    wait_pulses(2);
    stop_senders();
    if (new_frames[2] - shown_before < 2) begin
      fail($sformatf("flow 2 shows %0d new frames after its re-enable", new_frames[2] - shown_before));
    end
    check_counters(8'h0F, 1);
  endtask

  // Release core_rst_n with a reference pulse sampled at one edge after it, and see whether the raster restarts
  // Edge 1 is the first core_clk edge after the pin rises. A video reset first stops the raster, so that the
  // pulse is the only thing that can start it.
  task automatic pulse_after_core_reset(int pulse_edge, bit restart_expected);
    int restarts_before;
    core_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    core_reset();
    #100;
    vid_rst_n = 1'b1;
    repeat (20) @(posedge vid_clk);
    restarts_before = u_video.restarts;

    @(posedge core_clk);
    #1;
    pulse_now = pulse_edge == 1;
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    pulse_now = pulse_edge == 2;
    if (pulse_edge == 3) begin
      @(posedge core_clk);
      #1;
      pulse_now = 1;
    end
    repeat (24) @(posedge vid_clk);

    if (restart_expected && u_video.restarts == restarts_before) begin
      fail($sformatf("a pulse on edge %0d after core_rst_n with test_mode %0d did not restart the raster", pulse_edge,
                     test_mode));
    end else if (!restart_expected && u_video.restarts != restarts_before) begin
      fail($sformatf("a pulse on edge %0d after core_rst_n with test_mode %0d restarted the raster", pulse_edge, test_mode));
    end else begin
      note($sformatf("pulse on edge %0d after core_rst_n with test_mode %0d: raster restarts %0d", pulse_edge, test_mode,
                     u_video.restarts - restarts_before));
    end
  endtask

  // SRAMs whose model has a coupling fault, staging 0 and read-ahead 2
  localparam logic [11:0] BIST_FAULTY_SRAMS = 12'h410;

  // March test of all twelve SRAMs, after the reference pulse has shown where each core reset ends
  task automatic test_bist();
    int          edge_count;
    logic [11:0] expected_fail;
    watchdog_ns = 0.3e6;
    reset_all();

    // The reset synchronizer releases the core after two edges, and test_mode bypasses it
    pulse_after_core_reset(2, 0);
    pulse_after_core_reset(3, 1);
    test_mode = 1'b1;
    pulse_after_core_reset(1, 1);
    test_mode = 1'b0;

    bist_mode = 1'b1;
    core_cycles(20);
    if (bist_done !== 1'b0) begin
      fail("bist_done is high before the first start");
    end

    // Run on good memories, then with a coupling fault in two SRAMs, then on good memories again
    // Each fault is found only by a march element that descends, so the second run checks the address order.
    for (int round = 0; round < 3; round++) begin
      fsync_sram_fault_pkg::coupling_faults_on = (round == 1);
      expected_fail = (round == 1) ? BIST_FAULTY_SRAMS : 12'h000;
      @(posedge core_clk);
      #1;
      bist_start = 1'b1;
      @(posedge core_clk);
      #1;
      bist_start = 1'b0;

      // Count edges from the one that sampled bist_start, looking just after each edge
      edge_count = 0;
      do begin
        @(posedge core_clk);
        #1;
        edge_count++;
        if (edge_count == 3 && bist_done !== 1'b0) begin
          fail("bist_done stays high after a start");
        end
      end while (bist_done !== 1'b1 && edge_count < 10000);
      if (bist_done !== 1'b1) begin
        fail("memory BIST did not finish in 10,000 cycles");
      end else if (edge_count != 2571) begin
        fail($sformatf("bist_done rose on edge %0d after the start, the plan gives 2,571", edge_count));
      end else if (bist_fail !== expected_fail) begin
        fail($sformatf("memory BIST reports failing SRAMs %h, expected %h", bist_fail, expected_fail));
      end
      note($sformatf("memory BIST pass %0d done on edge %0d, failing SRAMs %h", round, edge_count, bist_fail));
      core_cycles(200);
      if (bist_done !== 1'b1 || bist_fail !== expected_fail) begin
        fail("bist_done or bist_fail changed before the next start");
      end
    end
    fsync_sram_fault_pkg::coupling_faults_on = 1'b0;
    bist_mode = 1'b0;
  endtask
