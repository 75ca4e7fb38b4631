  // Bank and parser clock gates, while every flow is disabled

  // Let the wire and the parser empty, then wait with nothing sent, so that every gate shuts
  task automatic quiet_wait(real time_ns);
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    #(time_ns);
  endtask

  function automatic logic [31:0] gate_test_ip(int flow);
    return 32'hEF0C_0000 + 32'(flow * 'h0111);
  endfunction

  function automatic logic [31:0] gate_test_port(int flow);
    return 32'(6000 + 37 * flow);
  endfunction

  // Compare every value of an answer with its expected word
  function automatic void compare_values(logic [31:0] expected[$], string what);
    if (values.size() != expected.size()) begin
      fail($sformatf("%s: %0d values, expected %0d", what, values.size(), expected.size()));
      return;
    end
    foreach (expected[k]) begin
      if (values[k] != expected[k]) begin
        fail($sformatf("%s: word %0d is %h, expected %h", what, k, values[k], expected[k]));
      end
    end
  endfunction

  // The first request after a long quiet time gets the largest answer, whose three header words are
  // written on consecutive cycles. Neighbouring values all differ, so a word that took the data of
  // the next one shows.
  task automatic check_largest_answer_after_idle();
    config_request request;
    logic [31:0] expected[$];
    note("gates: largest answer after a quiet time");
    request = new_request();
    for (int flow = 0; flow < FLOWS; flow++) begin
      request.write(flow_reg(flow, REG_DST_IP), gate_test_ip(flow));
      request.write(flow_reg(flow, REG_DST_PORT), gate_test_port(flow));
    end
    exchange(request);

    quiet_wait(5000.0);
    request = new_request();
    for (int flow = 0; flow < FLOWS; flow++) begin
      request.read(flow_reg(flow, REG_DST_IP));
      expected.push_back(gate_test_ip(flow));
      request.read(flow_reg(flow, REG_DST_PORT));
      expected.push_back(gate_test_port(flow));
    end
    request.read(REG_ID);
    expected.push_back(ID_VALUE);
    request.read(REG_VERSION);
    expected.push_back(VERSION_VALUE);
    for (int flow = FLOWS - 1; expected.size() < MAX_COMMANDS; flow--) begin
      request.read(flow_reg(flow, REG_DST_PORT));
      expected.push_back(gate_test_port(flow));
      if (expected.size() < MAX_COMMANDS) begin
        request.read(flow_reg(flow, REG_DST_IP));
        expected.push_back(gate_test_ip(flow));
      end
    end
    exchange(request);
    compare_values(expected, "largest answer after a quiet time");
  endtask

  // A request of one command, alone on the wire after a quiet time
  task automatic check_short_request_alone();
    note("gates: one short request alone");
    quiet_wait(5000.0);
    exchange(one_command(REG_VERSION, 0, 0));
    check_value(REG_VERSION, VERSION_VALUE, "VERSION in a short request after a quiet time");
  endtask

  // Two short requests, the second sent a swept number of net cycles after the first has left the wire.
  // The parser gate shuts a few cycles after the first request has passed, so across the sweep the
  // second one reaches the parser before, in and after the cycle in which the gate shuts. The sweep
  // runs twice, so that the two clocks meet at other phases.
  task automatic check_requests_at_gate_close();
    config_request first;
    config_request second;
    note("gates: second request swept across the parser gate closing");
    for (int pass = 0; pass < 2; pass++) begin
      for (int gap = 0; gap < 16; gap++) begin
        quiet_wait(400.0);
        first = one_command(flow_reg(gap % FLOWS, REG_DST_PORT), 0, 0);
        second = one_command(flow_reg(gap % FLOWS, REG_DST_IP), 0, 0);
        send_request(first, 0);
        while (mac_urgent.size() > 0 || u_mac.current != null) begin
          @(posedge net_clk);
        end
        repeat (gap) @(posedge net_clk);
        send_request(second, 0);
        receive_answer(first);
        check_value(flow_reg(gap % FLOWS, REG_DST_PORT), gate_test_port(gap % FLOWS),
                    $sformatf("first request, gap %0d", gap));
        receive_answer(second);
        check_value(flow_reg(gap % FLOWS, REG_DST_IP), gate_test_ip(gap % FLOWS),
                    $sformatf("second request, gap %0d", gap));
      end
    end
  endtask

  // Each reset alone while the gates are shut, each followed by requests that must be answered
  task automatic check_resets_while_gated();
    config_request waiting;
    int restarts;

    // Core reset, with a request waiting on rx_axis for the first cycle that accepts it
    note("gates: core reset alone while the gates are shut");
    quiet_wait(5000.0);
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    core_reset();
    raster_check_from_ns = $realtime + 3.0 * pulse_period_ns();

    // Offer it once rx_axis_tready has fallen, since a frame accepted on edge 1 or 2 after the fall is discarded
    repeat (2) @(posedge net_clk);
    waiting = one_command(REG_VERSION, 0, 0);
    send_request(waiting, 0);
    #300;
    core_rst_n = 1'b1;
    receive_answer(waiting);
    check_value(REG_VERSION, VERSION_VALUE, "VERSION requested during a core reset in idle");
    check_reset_registers("after a core reset in idle");
    configure(0);

    // Net reset
    note("gates: net reset alone while the gates are shut");
    quiet_wait(5000.0);
    #2.9;
    net_rst_n = 1'b0;
    #1000;
    net_rst_n = 1'b1;
    repeat (12) @(posedge net_clk);
    exchange(one_command(REG_FRAME_LINES, 0, 0));
    check_value(REG_FRAME_LINES, 32'(geometry.lines), "FRAME_LINES after a net reset in idle");

    // Video reset, after which the raster starts again at the next pulse
    // The regular pulses stop here and a single pulse follows the reset, since the last test of the run
    // places its own pulses.
    note("gates: video reset alone while the gates are shut");
    quiet_wait(5000.0);
    restarts = u_video.restarts;
    #3.1;
    vid_rst_n = 1'b0;
    #1000;
    vid_rst_n = 1'b1;
    exchange(one_command(REG_H_TOTAL, 0, 0));
    check_value(REG_H_TOTAL, 32'(geometry.h_total), "H_TOTAL after a video reset in idle");
    pulses_on = 0;
    pulse_now = 1;
    #1000;
    if (u_video.restarts <= restarts) begin
      fail("the raster did not restart after a video reset in idle");
    end
  endtask

  task automatic check_gates_in_idle();
    check_largest_answer_after_idle();
    check_short_request_alone();
    check_requests_at_gate_close();
    check_resets_while_gated();
  endtask
