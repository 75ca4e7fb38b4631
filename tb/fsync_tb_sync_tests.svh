  // Frame choice and drain tests on a small raster

  // Two active lines of six, 1400 pixels a line, with a pulse every 100 us
  localparam geometry_t SMALL_RASTER = '{lines: 2, h_total: 1400, h_active_start: 60, h_sync_width: 20, v_total: 6,
                                         v_active_start: 2, v_sync_width: 1, pulse_cycles: 13333};
  localparam int SMALL_GUARD_NS = 5000;
  localparam int SMALL_WINDOW_NS = 10000;
  localparam int SHORT_FRAME_BYTES = 320;

  // Reset, set the raster, guard and window, and load the raster with a first pulse
  // Without periodic pulses the test places every later pulse itself.
  task automatic small_bring_up(bit periodic);
    config_request request;
    geometry = SMALL_RASTER;
    reset_all();
    pulse_cycles = geometry.pulse_cycles;
    core_cycles(50);
    configure(1);
    request = new_request();
    request.write(REG_GUARD_NS, SMALL_GUARD_NS);
    request.write(REG_WINDOW_NS, SMALL_WINDOW_NS);
    exchange(request);
    if (periodic) begin
      start_pulses(2000.0);
      wait_pulses(1);
    end else begin
      place_pulse($realtime + 1000.0);
    end
  endtask

  // Place one reference pulse, sampled at the second core edge after time_ns
  task automatic place_pulse(real time_ns);
    int count;
    wait_until(time_ns);
    count = pulses_seen();
    @(posedge core_clk);
    #1;
    pulse_now = 1;
    while (pulses_seen() == count) begin
      @(posedge core_clk);
    end
  endtask

  // Frame of one packet, 320 bytes at the start of row 0 with the marker set
  function automatic packet short_frame(int flow);
    packet frame_out;
    sender source;
    int ip_start;
    int number;
    source = senders[flow];
    number = source.frame;
    void'(open_frame(flow, number, 0));
    frame_out = new();
    frame_out.flow = flow;
    frame_out.frame = number;
    frame_out.first_byte = 0;
    frame_out.end_byte = SHORT_FRAME_BYTES;
    frame_out.payload_bytes = SHORT_FRAME_BYTES;
    frame_out.rtp_sequence = source.rtp_sequence;
    frame_out.expected_accept = flow_enabled[flow];
    ip_start = frame_out.open_udp(SENDER_IP + 32'(flow), source.destination_ip, 16'd5004, source.destination_port,
                                  source.vlan);
    frame_out.put8(8'h80);
    frame_out.put8({1'b1, 7'd96});
    frame_out.put16(source.rtp_sequence[15:0]);
    frame_out.put32(source.timestamp(number));
    frame_out.put32(32'h0000_1000 + 32'(flow));
    frame_out.put16(source.rtp_sequence[31:16]);
    frame_out.put48({16'(SHORT_FRAME_BYTES), 16'd0, 16'd0});
    for (int position = 0; position < SHORT_FRAME_BYTES; position++) begin
      frame_out.put8(frame_byte(flow, number, position, 0));
    end
    frame_out.close_udp(ip_start);
    source.rtp_sequence++;
    source.index = 0;
    source.frame++;
    return frame_out;
  endfunction

  // Queue a short frame and return its number
  function automatic int queue_short_frame(int flow);
    packet frame_out;
    frame_out = short_frame(flow);
    mac_urgent.push_back(frame_out);
    return frame_out.frame;
  endfunction

  // Wait for the write response that completes a frame
  task automatic wait_complete(int flow, int number);
    real deadline;
    deadline = $realtime + 30000.0;
    while (!frames[flow][number].complete() && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!frames[flow][number].complete()) begin
      fail($sformatf("flow %0d frame %0d not complete 30 us after it was queued", flow, number));
    end
  endtask

  // Wait for the response of a short frame's end burst
  // Burst 0 is answered before the end burst is written, and the model then counts the frame as complete.
  task automatic wait_end_response(int flow, int number);
    wait_complete(flow, number);
    while (frames[flow][number].answered < (SHORT_FRAME_BYTES + 32 * BURST_WORDS - 1) / (32 * BURST_WORDS)
           && !frames[flow][number].bad) begin
      @(posedge core_clk);
    end
  endtask

  // Send a short frame and count core edges, from the first one at which the MAC holds it, to the AW
  // of its burst 0. A pulse_edge above 1 also places a reference pulse sampled on that edge.
  task automatic timed_short_frame(int flow, int pulse_edge, output int number, output int start_edges);
    packet frame_out;
    frame_out = short_frame(flow);
    number = frame_out.frame;
    mac_urgent.push_back(frame_out);
    do begin
      @(posedge core_clk);
    end while (u_mac.current != frame_out);
    start_edges = 0;
    do begin
      if (start_edges == pulse_edge - 2) begin
        #1;
        pulse_now = 1;
      end
      @(posedge core_clk);
      start_edges++;
      #0.5;
    end while (!(mem_awvalid && int'(mem_awid) == flow && (mem_awaddr - buffer_address(flow, 0)) % 32'h0040_0000 == 0)
               && start_edges < 2000);
    if (start_edges >= 2000) begin
      fail($sformatf("no AW for the start of flow %0d frame %0d", flow, number));
    end
  endtask

  // Frame and buffer of the first read burst after a pulse, or -1
  task automatic first_read_after(int flow, real pulse, output int number, output int buffer);
    real deadline;
    bit found;
    deadline = pulse + 5000.0;
    number = -1;
    buffer = -1;
    found = 0;
    while (!found && $realtime < deadline) begin
      @(posedge core_clk);
      foreach (read_start_ns[flow][k]) begin
        if (!found && read_start_ns[flow][k] > pulse) begin
          number = read_start_frame[flow][k];
          buffer = read_start_buffer[flow][k];
          found = 1;
        end
      end
    end
  endtask

  task automatic read_frame_events(int flow, output int drop_count, output int repeat_count);
    config_request request;
    request = new_request();
    request.read(flow_reg(flow, REG_FRAME_DROPS));
    request.read(flow_reg(flow, REG_FRAME_REPEATS));
    exchange(request);
    drop_count = values.size() == 2 ? int'(values[0]) : -1;
    repeat_count = values.size() == 2 ? int'(values[1]) : -1;
  endtask

  // Wait until a flow shows neither active nor draining
  task automatic wait_inactive(int flow, real limit_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    do begin
      read_register(REG_FLOW_STATUS, status);
    end while ((status[flow] || status[8 + flow]) && $realtime < deadline);
    if (status[flow] || status[8 + flow]) begin
      fail($sformatf("flow %0d still active or draining (FLOW_STATUS %h)", flow, status));
    end
  endtask

  // Count the active pixels of one output and those that are not black
  bit watch_on = 0;
  int watch_flow = 0;
  int watch_active = 0;
  int watch_shown = 0;
  string watch_first = "";

  always @(posedge vid_clk) begin
    if (watch_on && vout_de[watch_flow]) begin
      watch_active++;
      if (vout_data[20 * watch_flow +: 20] != BLACK) begin
        if (watch_shown == 0) begin
          watch_first = $sformatf("line %0d pixel %0d shows %h", u_video.line, u_video.pixel,
                                  vout_data[20 * watch_flow +: 20]);
        end
        watch_shown++;
      end
    end
  end

  function automatic void start_watch(int flow);
    watch_flow = flow;
    watch_active = 0;
    watch_shown = 0;
    watch_first = "";
    watch_on = 1;
  endfunction

  // Time from a pulse to the end of its active video
  function automatic real active_end_ns();
    return real'((geometry.v_active_start + geometry.lines) * geometry.h_total) * VID_PERIOD;
  endfunction

  // An older waiting frame inside the guard is not taken either
  // Flow 0 shows one frame, then two frames complete back to back 3.2 and 2.9 us before the next
  // pulse, so that neither is available and the shown frame repeats.
  task automatic test_guard_older();
    int shown;
    int older;
    int newer;
    int taken;
    int buffer;
    int drops_before;
    int repeats_before;
    int drops_after;
    int repeats_after;
    real pulse;
    real older_age;
    real newer_age;
    watchdog_ns = 0.4e6;
    small_bring_up(0);
    set_enable(8'h01);

    // Show one frame, 8 us old at its pulse
    shown = queue_short_frame(0);
    wait_complete(0, shown);
    place_pulse(frames[0][shown].complete_ns + 8000.0);
    first_read_after(0, pulse_ns[$], taken, buffer);
    if (taken != shown) begin
      fail($sformatf("flow 0 reads frame %0d at the first pulse, expected frame %0d", taken, shown));
    end
    note($sformatf("flow 0 shows frame %0d from buffer %0d", shown, buffer));
    read_frame_events(0, drops_before, repeats_before);

    // Send two frames back to back once the reader has finished the shown one
    wait_until(pulse_ns[$] + 94000.0);
    older = queue_short_frame(0);
    newer = queue_short_frame(0);
    wait_complete(0, older);
    wait_complete(0, newer);
    place_pulse(frames[0][newer].complete_ns + 2900.0);
    pulse = pulse_ns[$];
    older_age = pulse - frames[0][older].complete_ns;
    newer_age = pulse - frames[0][newer].complete_ns;
    note($sformatf("frames %0d and %0d completed %0.2f and %0.2f us before the pulse, guard %0d ns", older, newer,
                   older_age / 1000.0, newer_age / 1000.0, SMALL_GUARD_NS));
    if (older_age >= real'(SMALL_GUARD_NS) || newer_age <= 0.0) begin
      fail($sformatf("frames %0d and %0d are not both inside the guard at the pulse", older, newer));
    end

    // Expect a repeat of the shown frame
    first_read_after(0, pulse, taken, buffer);
    read_frame_events(0, drops_after, repeats_after);
    note($sformatf("flow 0 reads frame %0d from buffer %0d, FRAME_REPEATS %0d to %0d, FRAME_DROPS %0d to %0d", taken,
                   buffer, repeats_before, repeats_after, drops_before, drops_after));
    if (taken != shown) begin
      fail($sformatf("flow 0 takes frame %0d, %0.2f us old at the pulse with a guard of %0d ns, instead of repeating frame %0d",
                     taken, taken >= 0 ? (pulse - frames[0][taken].complete_ns) / 1000.0 : 0.0, SMALL_GUARD_NS, shown));
    end
    if (repeats_after != repeats_before + 1 || drops_after != drops_before) begin
      fail($sformatf("FRAME_REPEATS rose by %0d and FRAME_DROPS by %0d, expected 1 and 0", repeats_after - repeats_before,
                     drops_after - drops_before));
    end
    decide_pulses($realtime, 1);
  endtask

  // A frame start between the pulse decision's Fetch and Apply of its flow
  // Flow 2 is fetched in cycle 3 and applied in cycle 7 after reference_pulse, which follows the pin
  // by a cycle, and a burst pushed in cycle c shows as AW in cycle c + 4 at the earliest. The trials
  // sweep the AW of frame D from 5 to 12 cycles after the edge that samples the pulse, each with
  // waiting frames A, B and C in the three buffers, none shown, and C 8 us old at the pulse. A start
  // first overwrites A and leaves B as the next frame, and a decision first drops A and shows B,
  // so every trial must show B and count one drop.
  task automatic test_start_at_decision();
    bit covered[int];
    string seen;
    int trial;
    int latency;
    watchdog_ns = 1.0e6;
    small_bring_up(0);
    trial = 0;
    seen = "";
    while (covered.size() < 8 && trial < 14) begin
      int target;
      int first;
      int second;
      int third;
      int fourth;
      int pulse_edge;
      int start_edges;
      int offset;
      int taken;
      int buffer;
      int drops_before;
      int repeats_before;
      int drops_after;
      int repeats_after;
      real pulse;
      real newest_age;

      target = 5;
      while (covered.exists(target)) begin
        target++;
      end
      set_enable(8'h04);
      read_frame_events(2, drops_before, repeats_before);

      // Fill the three buffers, timing the first frame start
      timed_short_frame(2, 0, first, latency);
      second = queue_short_frame(2);
      third = queue_short_frame(2);
      wait_complete(2, first);
      wait_complete(2, second);
      wait_complete(2, third);

      // Start the fourth frame with the pulse placed 8 us after the third completed
      pulse_edge = latency - target;
      if (pulse_edge < 2) begin
        fail($sformatf("trial %0d: frame start only %0d edges after the MAC takes it", trial, latency));
        break;
      end
      wait_until(frames[2][third].complete_ns + 8000.0 - real'(pulse_edge) * core_period);
      timed_short_frame(2, pulse_edge, fourth, start_edges);
      offset = start_edges - pulse_edge;
      pulse = pulse_ns[$];
      newest_age = pulse - frames[2][third].complete_ns;
      first_read_after(2, pulse, taken, buffer);
      #2000;
      read_frame_events(2, drops_after, repeats_after);
      note($sformatf("trial %0d: frames %0d to %0d wait, frame %0d AW %0d cycles after the pulse, newest %0.2f us old; flow 2 reads frame %0d, FRAME_DROPS +%0d",
                     trial, first, third, fourth, offset, newest_age / 1000.0, taken, drops_after - drops_before));
      if (newest_age < real'(SMALL_GUARD_NS) || newest_age > real'(SMALL_GUARD_NS + SMALL_WINDOW_NS)) begin
        fail($sformatf("trial %0d: newest waiting frame %0.2f us old at the pulse, outside G to G + W", trial,
                       newest_age / 1000.0));
      end
      if (taken != second) begin
        fail($sformatf("trial %0d: frame start %0d cycles after the pulse, flow 2 reads frame %0d from buffer %0d, expected frame %0d",
                       trial, offset, taken, buffer, second));
      end
      if (drops_after - drops_before != 1 || repeats_after != repeats_before) begin
        fail($sformatf("trial %0d: frame start %0d cycles after the pulse, FRAME_DROPS +%0d and FRAME_REPEATS +%0d, expected +1 and +0",
                       trial, offset, drops_after - drops_before, repeats_after - repeats_before));
      end
      if (offset >= 5 && offset <= 12) begin
        covered[offset] = 1;
      end
      seen = {seen, $sformatf(" %0d", offset)};
      trial++;
      drain_flow(8'h00, 2);
    end
    note($sformatf("%0d trials, frame start AW this many cycles after the pulse:%s", trial, seen));
    if (covered.size() < 8) begin
      fail($sformatf("frame starts fell on only %0d of the cycles 5 to 12 after the pulse", covered.size()));
    end
  endtask

  // A completion between the pulse and the decision counts as completed at the pulse
  // Flow 7 locks on nine short frames that complete about 40 us before the next pulse. On the short
  // raster at the reset values of GUARD_NS and WINDOW_NS, that phase lies above half the period and
  // within G + W. A tenth frame's write responses are held until just after the pulse, so that it
  // completes before the block looks at flow 7, nine cycles after the edge that samples the pulse.
  // A frame start of flow 4 then holds the decision pipeline for a cycle. The rule counts the new
  // frame as one that came early (offset 1), so flow 7 must take the older of the two available
  // frames with no drop and no repeat.
  task automatic test_completion_at_pulse();
    config_request request;
    int numbers[$];
    int older;
    int held;
    int taken;
    int buffer;
    int landing;
    int drops_before;
    int repeats_before;
    int drops_after;
    int repeats_after;
    int measured;
    int latency;
    int pulse_edge;
    int start_edges;
    int offset;
    real previous;
    real pulse;
    real deadline;
    logic [31:0] guard;
    logic [31:0] window;
    logic [31:0] locked;
    logic [31:0] phase;
    watchdog_ns = 0.16e6;

    // Start the pulses at once, so that the DPLL has measured a period before the first completion
    bring_up(SHORT, 2000.0);
    set_enable(8'h90);
    while (pulses_seen() < 2) begin
      @(posedge core_clk);
    end

    // Place the next pulse from the bench
    pulses_on = 0;
    previous = pulse_ns[$];

    // Count edges from a packet of flow 4 to the AW of its frame start
    timed_short_frame(4, 0, measured, latency);

    // Lock flow 7 on nine frames sent one after the other from 10 us after the pulse
    wait_until(previous + 10000.0);
    repeat (9) begin
      numbers.push_back(queue_short_frame(7));
      wait_end_response(7, numbers[$]);
    end
    older = numbers[7];
    note($sformatf("frames %0d to %0d completed %0.2f to %0.2f us after the pulse", numbers[0], numbers[8],
                   (frames[7][numbers[0]].complete_ns - pulse_ns[$]) / 1000.0,
                   (frames[7][numbers[8]].complete_ns - pulse_ns[$]) / 1000.0));

    // Start a tenth frame and hold its write responses
    u_memory.hold_responses = 1;
    held = queue_short_frame(7);
    deadline = $realtime + 20000.0;
    while (u_memory.b_frame[7].size() < 2 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (u_memory.b_frame[7].size() < 2) begin
      fail($sformatf("flow 7 frame %0d: only %0d write bursts awaiting responses", held, u_memory.b_frame[7].size()));
    end

    // Read the settings, the lock and the counters before the pulse
    request = new_request();
    request.read(REG_GUARD_NS);
    request.read(REG_WINDOW_NS);
    request.read(flow_reg(7, REG_LOCKED));
    request.read(flow_reg(7, REG_PHASE));
    request.read(flow_reg(7, REG_FRAME_DROPS));
    request.read(flow_reg(7, REG_FRAME_REPEATS));
    exchange(request);
    if (values.size() != 6) begin
      fail($sformatf("%0d words in the answer, expected 6", values.size()));
      return;
    end
    guard = values[0];
    window = values[1];
    locked = values[2];
    phase = values[3];
    drops_before = int'(values[4]);
    repeats_before = int'(values[5]);
    note($sformatf("flow 7 LOCKED %0d, PHASE %0d ns, GUARD_NS %0d, WINDOW_NS %0d", locked, phase, guard, window));
    if (locked != 32'd1 || real'(phase) <= 0.5 * pulse_period_ns() || phase > guard + window) begin
      fail("flow 7 is not locked with its phase above half the period and within G + W");
    end

    // Start a frame of flow 4 in the cycle in which its decision is applied, with its AW 13 cycles after
    // the edge that samples the pulse. That frame start holds the pipeline while it carries flow 7's
    // snapshot. Release the held responses in the cycle after the sampling edge.
    pulse_edge = latency - 13;
    wait_until(previous + pulse_period_ns() - real'(latency + 2) * core_period);
    fork
      timed_short_frame(4, pulse_edge, measured, start_edges);
      begin
        do begin
          @(posedge core_clk);
          #1;
        end while (pulses_seen() < 3);
        @(posedge core_clk);
        #1;
        u_memory.hold_responses = 0;
      end
    join
    pulse = pulse_ns[$];
    offset = start_edges - pulse_edge;
    note($sformatf("flow 4 frame %0d starts with its AW %0d cycles after the edge that samples the pulse", measured,
                   offset));
    if (offset != 13) begin
      fail($sformatf("flow 4 frame %0d starts with its AW %0d cycles after the pulse, expected 13", measured, offset));
    end
    wait_end_response(7, held);
    landing = int'((frames[7][held].complete_ns - pulse) / core_period);
    note($sformatf("frame %0d completes %0d cycles after the edge that samples the pulse, frame %0d %0.2f us old",
                   held, landing, older, (pulse - frames[7][older].complete_ns) / 1000.0));
    if (landing < 1 || landing > 6) begin
      fail($sformatf("frame %0d completes %0d cycles after the pulse, outside cycles 1 to 6", held, landing));
    end

    // Expect the older waiting frame
    first_read_after(7, pulse, taken, buffer);
    read_frame_events(7, drops_after, repeats_after);
    note($sformatf("flow 7 reads frame %0d from buffer %0d, FRAME_DROPS +%0d, FRAME_REPEATS +%0d", taken, buffer,
                   drops_after - drops_before, repeats_after - repeats_before));
    if (taken != older) begin
      fail($sformatf("flow 7 takes frame %0d at the pulse, expected frame %0d", taken, older));
    end
    if (drops_after != drops_before || repeats_after != repeats_before) begin
      fail($sformatf("FRAME_DROPS rose by %0d and FRAME_REPEATS by %0d, expected 0 and 0", drops_after - drops_before,
                     repeats_after - repeats_before));
    end
    decide_pulses($realtime, 1);
  endtask

  // A drain that waits for write responses blanks the output at once
  // Flow 0 takes a frame at a pulse, a new frame's write responses are held, and the flow is disabled
  // before active video. The drain lasts past the end of active video, in which every pixel of the
  // flow must be black.
  task automatic test_drain_black();
    int shown;
    int held;
    int taken;
    int buffer;
    real pulse;
    real deadline;
    logic [31:0] status;
    watchdog_ns = 0.5e6;
    small_bring_up(1);
    set_enable(8'h01);

    // Queue a frame for the next pulse
    shown = queue_short_frame(0);
    wait_complete(0, shown);
    wait_pulses(1);
    pulse = pulse_ns[$];
    first_read_after(0, pulse, taken, buffer);
    if (taken != shown) begin
      fail($sformatf("flow 0 reads frame %0d at the pulse, expected frame %0d", taken, shown));
    end

    // Hold write responses, start a frame, and disable once its bursts wait for them
    u_memory.hold_responses = 1;
    held = queue_short_frame(0);
    deadline = $realtime + 20000.0;
    while (u_memory.b_frame[0].size() < 2 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (u_memory.b_frame[0].size() < 2) begin
      fail($sformatf("flow 0 frame %0d: only %0d write bursts awaiting responses", held, u_memory.b_frame[0].size()));
    end
    write_register(REG_FLOW_ENABLE, 32'h0);
    start_watch(0);
    note($sformatf("flow 0 disabled %0.2f us after the pulse with %0d write responses held", ($realtime - pulse) / 1000.0,
                   u_memory.b_frame[0].size()));

    // Release the responses after active video
    wait_until(pulse + active_end_ns() + 2000.0);
    read_register(REG_FLOW_STATUS, status);
    if (!status[8]) begin
      fail($sformatf("flow 0 no longer drains at the end of active video (FLOW_STATUS %h)", status));
    end
    u_memory.hold_responses = 0;
    wait_inactive(0, 50000.0);
    watch_on = 0;
    note($sformatf("flow 0 drained through active video: %0d active pixels, %0d not black", watch_active, watch_shown));
    if (watch_active < geometry.lines * LINE_PIXELS) begin
      fail($sformatf("only %0d active pixels seen during the drain", watch_active));
    end
    if (watch_shown != 0) begin
      fail($sformatf("flow 0 shows %0d pixels that are not black while it drains, the first at %s", watch_shown,
                     watch_first));
    end
  endtask

  // A disable in the middle of an active line leaves UNDERRUN clear
  task automatic test_disable_underrun();
    config_request request;
    int shown;
    int taken;
    int buffer;
    int shown_pixels;
    int delivered_pixel;
    int answered_pixel;
    int delivered_line;
    int answered_line;
    real pulse;
    logic [31:0] underrun;
    watchdog_ns = 0.5e6;
    small_bring_up(1);
    set_enable(8'h01);

    // Queue a frame for the next pulse and clear UNDERRUN ahead of it
    shown = queue_short_frame(0);
    wait_complete(0, shown);
    write_register(REG_UNDERRUN, 32'hFF);
    check_value(REG_UNDERRUN, 32'h0, "UNDERRUN cleared before the pulse");
    wait_pulses(1);
    pulse = pulse_ns[$];
    first_read_after(0, pulse, taken, buffer);
    if (taken != shown) begin
      fail($sformatf("flow 0 reads frame %0d at the pulse, expected frame %0d", taken, shown));
    end
    start_watch(0);

    // Disable a quarter of the way into the first active line
    while (!(u_video.line == geometry.v_active_start && u_video.pixel == geometry.h_active_start + 320)) begin
      @(posedge vid_clk);
    end
    shown_pixels = watch_shown;
    request = one_command(REG_FLOW_ENABLE, 1, 32'h0);
    send_request(request, 0);
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    delivered_line = u_video.line;
    delivered_pixel = u_video.pixel;
    receive_answer(request);
    answered_line = u_video.line;
    answered_pixel = u_video.pixel;
    note($sformatf("flow 0 disabled after %0d shown pixels: request in at line %0d pixel %0d, answer out at line %0d pixel %0d",
                   shown_pixels, delivered_line, delivered_pixel, answered_line, answered_pixel));
    if (shown_pixels == 0) begin
      fail("flow 0 showed no pixel of its frame before the disable");
    end
    if (delivered_line != geometry.v_active_start || answered_line != geometry.v_active_start
        || answered_pixel >= geometry.h_active_start + LINE_PIXELS) begin
      fail("the disable did not run inside the active line");
    end

    // Read UNDERRUN once the drain and active video are over
    wait_inactive(0, 50000.0);
    wait_until(pulse + active_end_ns() + 2000.0);
    watch_on = 0;
    read_register(REG_UNDERRUN, underrun);
    note($sformatf("UNDERRUN reads %h after the drain", underrun));
    if (underrun != 32'h0) begin
      fail($sformatf("UNDERRUN reads %h after flow 0 was disabled in an active line, expected 00", underrun));
    end
  endtask
