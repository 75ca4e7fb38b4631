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

  // Eight flows at line rate; the accepted payload over whole frames
  task automatic line_rate_traffic(bit virus, int window_pulses);
    real start_ns;
    real end_ns;
    longint start_bytes;
    longint end_bytes;
    real gbps;
    config_request request;

    bring_up(LINE_RATE);
    set_enable(8'hFF);
    for (int flow = 0; flow < FLOWS; flow++) begin
      senders[flow].virus = virus;
    end
    start_locked(8'hFF, 0.5 * pulse_period_ns());
    wait_pulses(3);

    // Clear UNDERRUN once the first frames are out, so that it covers the measured window
    write_register(REG_UNDERRUN, 32'hFF);
    wait_pulses(1);
    start_ns = $realtime;
    start_bytes = u_mac.video_payload_bytes;
    if (virus) begin
      $display("FIGURE virus_start_ns %0.1f", start_ns);
    end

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
    stop_senders();
    check_counters(8'hFF, 1);
    expect_zero_underrun();
    expect_frame_errors(8'hFF);
    if (overflow_drops != 0 || error_drops != 0 || parse_drops != 0) begin
      fail("packets were dropped under the sustained workload");
    end
  endtask

  task automatic test_workload();
    watchdog_ns = 2.5e6;
    line_rate_traffic(0, 6);
  endtask

  task automatic test_virus();
    watchdog_ns = 1.8e6;
    line_rate_traffic(1, 3);
  endtask

  // Every flow disabled; reference timing runs and configuration is exchanged
  task automatic test_idle();
    real start_ns;
    config_request request;
    watchdog_ns = 1.2e6;
    bring_up(SHORT);
    for (int flow = 0; flow < FLOWS; flow++) begin
      black_allowed_until[flow] = 0.0;
    end
    wait_pulses(2);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    while ($realtime < start_ns + 4.0 * pulse_period_ns()) begin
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
      #20000;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_memory.write_bursts != 0 || u_memory.read_bursts != 0) begin
      fail($sformatf("%0d write and %0d read bursts while every flow is disabled", u_memory.write_bursts,
                     u_memory.read_bursts));
    end
    if (u_video.restarts < 4 || u_video.restarts_without_pulse > 0) begin
      fail($sformatf("raster restarted %0d times, %0d without a pulse", u_video.restarts, u_video.restarts_without_pulse));
    end
    check_counters(8'h00, 0);
  endtask

  // Register map, the largest answer, malformed requests and a full answer FIFO
  task automatic test_config();
    config_request request;
    config_request held;
    int reset_value[int];
    int address_list[$];
    watchdog_ns = 1.5e6;

    reset_all();
    pulse_cycles = SHORT.pulse_cycles;
    pulse_countdown = 100;
    pulses_on = 1;
    core_cycles(40);

    // Reset values, in answers of 29 words of data
    reset_value[REG_ID] = ID_VALUE;
    reset_value[REG_VERSION] = VERSION_VALUE;
    reset_value[REG_FLOW_ENABLE] = 0;
    reset_value[REG_FLOW_STATUS] = 0;
    reset_value[REG_DRAM_BASE] = 0;
    reset_value[REG_FRAME_LINES] = 720;
    reset_value[REG_H_TOTAL] = 1650;
    reset_value[REG_H_ACTIVE_START] = 260;
    reset_value[REG_H_SYNC_WIDTH] = 40;
    reset_value[REG_V_TOTAL] = 750;
    reset_value[REG_V_ACTIVE_START] = 25;
    reset_value[REG_V_SYNC_WIDTH] = 5;
    reset_value[REG_GUARD_NS] = 20000;
    reset_value[REG_WINDOW_NS] = 40000;
    reset_value[REG_DPLL_CONTROL] = 'h0603;
    for (int address = REG_OVERFLOW_DROPS; address <= REG_UNDERRUN; address++) begin
      reset_value[address] = 0;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      for (int offset = 0; offset <= REG_LOCKED; offset++) begin
        reset_value[flow_reg(flow, offset)] = 0;
      end
    end
    foreach (reset_value[address]) begin
      address_list.push_back(address);
    end
    // Unlisted addresses read as zero
    address_list.push_back('h00F);
    address_list.push_back('h016);
    address_list.push_back('h0FF);
    address_list.push_back('h10A);
    address_list.push_back('h17F);
    address_list.push_back('h180);
    address_list.push_back('hFFFF);
    while (address_list.size() > 0) begin
      int count;
      request = new_request();
      count = address_list.size() < MAX_COMMANDS ? address_list.size() : MAX_COMMANDS;
      for (int k = 0; k < count; k++) begin
        request.read(address_list[k]);
      end
      exchange(request);
      for (int k = 0; k < count && k < values.size(); k++) begin
        logic [31:0] expected;
        expected = reset_value.exists(address_list[k]) ? 32'(reset_value[address_list[k]]) : 32'h0;
        if (values[k] != expected) begin
          fail($sformatf("register %h reads %h after reset, expected %h", address_list[k], values[k], expected));
        end
      end
      for (int k = 0; k < count; k++) begin
        void'(address_list.pop_front());
      end
    end
    note("reset values checked");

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
  endtask

  function automatic void check_phase(int flow);
    real age;
    real error;
    if (values.size() != 2) begin
      return;
    end
    age = completion_age(flow);
    error = real'(values[0]) - age;
    error = error > pulse_period_ns() / 2.0 ? error - pulse_period_ns() : error;
    error = error < -pulse_period_ns() / 2.0 ? error + pulse_period_ns() : error;
    note($sformatf("flow %0d PHASE %0d ns, last completion %0.1f ns before its pulse, LOCKED %0d", flow, values[0], age,
                   values[1]));
    if (values[1] != 1 || error > 4000.0 || error < -4000.0) begin
      fail($sformatf("flow %0d PHASE %0d LOCKED %0d, completion age %0.1f ns", flow, values[0], values[1], age));
    end
  endfunction

  // Drop and repeat in both directions, a locked sender at the guard boundary, and a timestamp jump
  task automatic test_sync();
    real period;
    int locked_flows[3] = '{2, 3, 5};
    watchdog_ns = 4.6e6;
    bring_up(SHORT);
    set_enable(8'h2F);
    period = pulse_period_ns();
    for (int flow = 0; flow < 6; flow++) begin
      senders[flow].ticks_per_frame = period * 9.0e-5;
    end

    // A fast and a slow sender, 4% off so that the drift stays inside the filter's 8,192 ns range,
    // start a few frames away from the wrap of their completion age
    start_sender(0, period * 0.96, 40000.0);
    start_sender(1, period * 1.04, period - 20000.0);

    // Flow 2 completes about 10 us after its last packet is due, so this phase puts its completions
    // a guard time before the pulse, spread by the jitter across the boundary.
    senders[2].jitter_ns = 1500.0;
    start_sender(2, period, period + 10000.0 - guard_ns);
    senders[3].jump_frame = 8;
    senders[3].jump_ticks = 750;
    start_sender(3, period, 0.45 * period);
    senders[5].jitter_ns = 1500.0;
    start_sender(5, period, period + 10000.0);
    wait_pulses(16);
    snapshot_events();
    stop_senders();
    check_counters(8'h2F, 1);
    expect_frame_errors(8'h2F);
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
    for (int flow = 3; flow < 4; flow++) begin
      if (drops_seen[flow] + repeats_seen[flow] != 0) begin
        fail($sformatf("locked flow %0d: %0d drops, %0d repeats", flow, drops_seen[flow], repeats_seen[flow]));
      end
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

    // The filtered phase of each locked flow follows the age of its completions
    foreach (locked_flows[k]) begin
      config_request request;
      request = new_request();
      request.read(flow_reg(locked_flows[k], REG_PHASE));
      request.read(flow_reg(locked_flows[k], REG_LOCKED));
      exchange(request);
      check_phase(locked_flows[k]);
    end
    expect_zero_underrun();
  endtask

  // Lost and MAC-error packets, frames of no flow, an oversize frame and ingress overload
  task automatic test_damage();
    real hold_start;
    packet oversize;
    int ip_start;
    watchdog_ns = 3.0e6;
    bring_up(SHORT);
    set_enable(8'h0F);
    senders[0].fate[4 * 256 + 3] = 1;
    senders[1].fate[4 * 256 + 5] = 2;
    senders[2].fate[5 * 256 + 2] = 3;
    start_locked(8'h0F, 0.5 * pulse_period_ns());
    wait_pulses(4);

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
    hold_start = pulse_time(pulses_seen() - 1) + 5.05 * real'(geometry.h_total) * VID_PERIOD;
    wait_until(hold_start - 12000.0);
    for (int flow = 0; flow < 4; flow++) begin
      senders[flow].overload = 1;
    end
    wait_until(hold_start);
    u_memory.hold = 1;
    wait_until(hold_start + 18000.0);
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
    watchdog_ns = 2.6e6;
    bring_up(SHORT);
    u_memory.b_latency_max = 60;
    u_memory.r_latency_max = 150;
    u_memory.w_ready_percent = 60;
    set_enable(8'h21);
    start_locked(8'h21, 0.5 * pulse_period_ns());
    wait_pulses(3);
    drain_flow(8'h20, 0);
    wait_pulses(1);

    // Wait for a burst in flight with reads outstanding, then disable the last flow
    outstanding = 0;
    deadline = $realtime + 2.0 * pulse_period_ns();
    while (!outstanding && $realtime < deadline) begin
      @(posedge core_clk);
      outstanding = mem_wvalid && u_memory.beat > 0 && u_memory.r_address[5].size() > 0;
    end
    if (!outstanding) begin
      fail("no write burst in flight with reads outstanding");
    end
    drain_flow(8'h00, 5, 1);
    if (u_memory.write_flow.size() != 0 || u_memory.r_address[5].size() != 0 || u_memory.b_frame[5].size() != 0) begin
      fail("flow 5 shows inactive while memory transfers are outstanding");
    end

    // Enable it again a frame later
    wait_pulses(1);
    shown_before = new_frames[5];
    restart_flow(8'h20, 5, 0.5 * pulse_period_ns());
    wait_pulses(4);
    stop_senders();
    if (new_frames[5] - shown_before < 2) begin
      fail($sformatf("flow 5 shows %0d new frames after its re-enable", new_frames[5] - shown_before));
    end
    check_counters(8'h21, 1);
    expect_zero_underrun();
  endtask

  // Stalls on every channel, interleaved read data, and error responses
  task automatic test_axi();
    watchdog_ns = 2.6e6;
    bring_up(SHORT);
    u_memory.aw_ready_percent = 50;
    u_memory.w_ready_percent = 60;
    u_memory.ar_ready_percent = 50;
    u_memory.r_gap_percent = 30;
    u_memory.b_latency_max = 40;
    u_memory.r_latency_max = 40;
    u_memory.r_interleave = 1;
    u_memory.b_shuffle = 1;
    set_enable(8'h0F);
    start_locked(8'h0F, 0.5 * pulse_period_ns());
    wait_pulses(3);
    u_memory.b_errors[1] = 1;
    u_memory.r_errors[2] = 1;
    wait_pulses(3);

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
    watchdog_ns = 2.6e6;
    bring_up(SHORT);
    set_enable(8'h0F);
    start_locked(8'h0F, 0.5 * pulse_period_ns());
    wait_pulses(2);
    drain_flow(8'h07, 3);

    // Start a long answer slowly, then reset while a frame is on the wire
    u_mac.ready_percent = 10;
    request = new_request();
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      request.read(REG_ID);
    end
    send_request(request, 0);
    while (u_mac.answer_words.size() < 3) begin
      @(posedge net_clk);
    end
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
    wait_pulses(1);
    shown_before = new_frames[3];
    restart_flow(8'h0F, 3, 0.5 * pulse_period_ns());
    wait_pulses(4);
    stop_senders();
    if (new_frames[3] - shown_before < 2) begin
      fail($sformatf("flow 3 shows %0d new frames after its re-enable", new_frames[3] - shown_before));
    end
    expect_zero_underrun();
  endtask

  // Core reset in the middle of a burst with reads outstanding, and in the middle of an answer held by the MAC
  task automatic test_reset_core();
    config_request held;
    config_request after;
    bit reached;
    real deadline;
    watchdog_ns = 3.0e6;
    bring_up(SHORT);
    u_memory.r_latency_max = 120;
    u_memory.w_ready_percent = 70;
    set_enable(8'h0F);
    start_locked(8'h0F, 0.5 * pulse_period_ns());
    wait_pulses(2);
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
    after = new_request();
    after.read(REG_FLOW_ENABLE);
    after.read(REG_FRAME_LINES);
    after.read(REG_DPLL_CONTROL);
    after.read(REG_PARSE_DROPS);
    send_request(after, 0);
    receive_answer(after);
    if (values.size() == 4 && (values[0] != 0 || values[1] != 720 || values[2] != 'h0603 || values[3] == 0)) begin
      fail($sformatf("after the core reset FLOW_ENABLE %h FRAME_LINES %0d DPLL_CONTROL %h PARSE_DROPS %0d", values[0],
                     values[1], values[2], values[3]));
    end

    // Configure again; flow 2 stays off for a frame
    for (int flow = 0; flow < FLOWS; flow++) begin
      shown_after[flow] = new_frames[flow];
    end
    configure(0);
    set_enable(8'h0B);
    start_locked(8'h0B, 0.5 * pulse_period_ns());
    wait_pulses(2);
    restart_flow(8'h0F, 2, 0.5 * pulse_period_ns());
    wait_pulses(4);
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
    watchdog_ns = 2.6e6;
    bring_up(SHORT);
    set_enable(8'h0F);
    start_locked(8'h0F, 0.5 * pulse_period_ns());
    wait_pulses(2);
    drain_flow(8'h0D, 1);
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
    wait_pulses(2);
    shown_before = new_frames[1];
    restart_flow(8'h0F, 1, 0.5 * pulse_period_ns());
    wait_pulses(4);
    stop_senders();
    if (new_frames[1] - shown_before < 2) begin
      fail($sformatf("flow 1 shows %0d new frames after its re-enable", new_frames[1] - shown_before));
    end
    check_counters(8'h0F, 1);
  endtask

  // March test of all twelve SRAMs
  task automatic test_bist();
    int cycles;
    watchdog_ns = 1.0e6;
    reset_all();
    bist_mode = 1'b1;
    core_cycles(20);
    if (bist_done !== 1'b0) begin
      fail("bist_done is high before the first start");
    end
    for (int round = 0; round < 2; round++) begin
      @(posedge core_clk);
      bist_start = 1'b1;
      @(posedge core_clk);
      bist_start = 1'b0;
      cycles = 1;
      core_cycles(3);
      if (bist_done !== 1'b0) begin
        fail("bist_done stays high after a start");
      end
      while (bist_done !== 1'b1 && cycles < 100000) begin
        @(posedge core_clk);
        cycles++;
      end
      // A run takes 2,570 cycles from the edge that samples bist_start
      if (bist_done !== 1'b1) begin
        fail("memory BIST did not finish in 100,000 cycles");
      end else if (cycles < 2565 || cycles > 2575) begin
        fail($sformatf("memory BIST took %0d cycles, the plan gives 2,570", cycles));
      end else if (bist_fail !== 12'h000) begin
        fail($sformatf("memory BIST reports failing SRAMs %h", bist_fail));
      end
      note($sformatf("memory BIST pass %0d done after %0d core cycles", round, cycles));
      core_cycles(200);
      if (bist_done !== 1'b1 || bist_fail !== 12'h000) begin
        fail("bist_done or bist_fail changed before the next start");
      end
    end
    bist_mode = 1'b0;
  endtask
