// Frame synchronizer top-level testbench

`timescale 1ns / 1ps

module fsync_tb;

  import fsync_tb_pkg::*;
  import fsync_model::*;

  // Clocks, with phases that keep the three edges apart
  // Every test starts the clocks again from clock_origin_ns, so that a test later in a run meets the
  // same edges in all three domains as a run of its own. A parked clock stops after a falling edge.
  real core_period = 7.5;
  real clock_origin_ns = 0.0;
  bit clocks_parked = 0;
  logic core_clk = 1'b0;
  logic net_clk = 1'b0;
  logic vid_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      wait_until(clock_origin_ns + 1.1);
      do begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end while (core_clk || !clocks_parked);
    end
  end

  initial begin
    forever begin
      wait_until(clock_origin_ns + 2.3);
      do begin
        #(NET_PERIOD / 2.0) net_clk = ~net_clk;
      end while (net_clk || !clocks_parked);
    end
  end

  initial begin
    forever begin
      wait_until(clock_origin_ns + 3.7);
      do begin
        #(VID_PERIOD / 2.0) vid_clk = ~vid_clk;
      end while (vid_clk || !clocks_parked);
    end
  end

  // Ports of the block
  logic           core_rst_n = 1'b1;
  logic           net_rst_n = 1'b1;
  logic           vid_rst_n = 1'b1;
  logic [47:0]    ptp_seconds = '0;
  logic [29:0]    ptp_nanoseconds = '0;
  logic           ref_frame_pulse = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic           bist_mode = 1'b0;
  logic           bist_start = 1'b0;
  logic           bist_done;
  logic [11:0]    bist_fail;
  logic [127:0]   rx_axis_tdata;
  logic [15:0]    rx_axis_tkeep;
  logic           rx_axis_tlast;
  logic           rx_axis_tuser;
  logic           rx_axis_tvalid;
  logic           rx_axis_tready;
  logic [31:0]    cfg_axis_tdata;
  logic [3:0]     cfg_axis_tkeep;
  logic           cfg_axis_tlast;
  logic           cfg_axis_tvalid;
  logic           cfg_axis_tready;
  logic [2:0]     mem_awid;
  logic [31:0]    mem_awaddr;
  logic [7:0]     mem_awlen;
  logic [2:0]     mem_awsize;
  logic [1:0]     mem_awburst;
  logic           mem_awvalid;
  logic           mem_awready;
  logic [255:0]   mem_wdata;
  logic [31:0]    mem_wstrb;
  logic           mem_wlast;
  logic           mem_wvalid;
  logic           mem_wready;
  logic [2:0]     mem_bid;
  logic [1:0]     mem_bresp;
  logic           mem_bvalid;
  logic           mem_bready;
  logic [2:0]     mem_arid;
  logic [31:0]    mem_araddr;
  logic [7:0]     mem_arlen;
  logic [2:0]     mem_arsize;
  logic [1:0]     mem_arburst;
  logic           mem_arvalid;
  logic           mem_arready;
  logic [2:0]     mem_rid;
  logic [255:0]   mem_rdata;
  logic [1:0]     mem_rresp;
  logic           mem_rlast;
  logic           mem_rvalid;
  logic           mem_rready;
  logic [159:0]   vout_data;
  logic [7:0]     vout_de;
  logic [7:0]     vout_hsync;
  logic [7:0]     vout_vsync;

  fsync dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ptp_seconds     (ptp_seconds),
    .ptp_nanoseconds (ptp_nanoseconds),
    .ref_frame_pulse (ref_frame_pulse),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .net_clk         (net_clk),
    .net_rst_n       (net_rst_n),
    .rx_axis_tdata   (rx_axis_tdata),
    .rx_axis_tkeep   (rx_axis_tkeep),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tuser   (rx_axis_tuser),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tready  (rx_axis_tready),
    .cfg_axis_tdata  (cfg_axis_tdata),
    .cfg_axis_tkeep  (cfg_axis_tkeep),
    .cfg_axis_tlast  (cfg_axis_tlast),
    .cfg_axis_tvalid (cfg_axis_tvalid),
    .cfg_axis_tready (cfg_axis_tready),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (mem_awready),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (mem_wready),
    .mem_bid         (mem_bid),
    .mem_bresp       (mem_bresp),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .vid_clk         (vid_clk),
    .vid_rst_n       (vid_rst_n),
    .vout_data       (vout_data),
    .vout_de         (vout_de),
    .vout_hsync      (vout_hsync),
    .vout_vsync      (vout_vsync)
  );

  // MAC, memory, video monitor and port checks
  fsync_tb_mac u_mac (
    .net_clk         (net_clk),
    .net_rst_n       (net_rst_n),
    .rx_axis_tdata   (rx_axis_tdata),
    .rx_axis_tkeep   (rx_axis_tkeep),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tuser   (rx_axis_tuser),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tready  (rx_axis_tready),
    .cfg_axis_tdata  (cfg_axis_tdata),
    .cfg_axis_tkeep  (cfg_axis_tkeep),
    .cfg_axis_tlast  (cfg_axis_tlast),
    .cfg_axis_tvalid (cfg_axis_tvalid),
    .cfg_axis_tready (cfg_axis_tready)
  );

  fsync_tb_memory u_memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mem_awid    (mem_awid),
    .mem_awaddr  (mem_awaddr),
    .mem_awlen   (mem_awlen),
    .mem_awsize  (mem_awsize),
    .mem_awburst (mem_awburst),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_wlast   (mem_wlast),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_bid     (mem_bid),
    .mem_bresp   (mem_bresp),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_arid    (mem_arid),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_arsize  (mem_arsize),
    .mem_arburst (mem_arburst),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_rid     (mem_rid),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready)
  );

  fsync_tb_video u_video (
    .vid_clk    (vid_clk),
    .vid_rst_n  (vid_rst_n),
    .core_rst_n (core_rst_n),
    .vout_data  (vout_data),
    .vout_de    (vout_de),
    .vout_hsync (vout_hsync),
    .vout_vsync (vout_vsync)
  );

  fsync_tb_ports u_ports (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .net_clk         (net_clk),
    .net_rst_n       (net_rst_n),
    .vid_clk         (vid_clk),
    .vid_rst_n       (vid_rst_n),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (mem_awready),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (mem_wready),
    .mem_bready      (mem_bready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_rready      (mem_rready),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tready  (rx_axis_tready),
    .cfg_axis_tdata  (cfg_axis_tdata),
    .cfg_axis_tkeep  (cfg_axis_tkeep),
    .cfg_axis_tlast  (cfg_axis_tlast),
    .cfg_axis_tvalid (cfg_axis_tvalid),
    .cfg_axis_tready (cfg_axis_tready),
    .vout_data       (vout_data),
    .vout_de         (vout_de),
    .vout_hsync      (vout_hsync),
    .vout_vsync      (vout_vsync),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Station time, advanced every core cycle and counted from the test's clock origin
  always @(posedge core_clk) begin
    longint station;
    station = longint'($realtime - clock_origin_ns) + 64'd5_000_000_000;
    ptp_seconds <= 48'(station / 64'd1_000_000_000);
    ptp_nanoseconds <= 30'(station % 64'd1_000_000_000);
  end

  // Reference frame pulse, one core cycle wide
  // Setting pulse_now asks for a single pulse at the next edge.
  bit pulses_on = 0;
  bit pulse_now = 0;
  int pulse_cycles = 17760;
  int pulse_countdown = 0;

  always @(posedge core_clk) begin
    if (ref_frame_pulse) begin
      pulse_ns.push_back($realtime);
      decide_pulses($realtime, 0);
    end
    if (pulse_now) begin
      ref_frame_pulse <= 1'b1;
      pulse_now = 0;
    end else if (pulses_on && pulse_countdown == 0) begin
      ref_frame_pulse <= 1'b1;
      pulse_countdown = pulse_cycles - 1;
    end else begin
      ref_frame_pulse <= 1'b0;
      if (pulses_on) begin
        pulse_countdown--;
      end
    end
  end

  function automatic real pulse_period_ns();
    return real'(pulse_cycles) * core_period;
  endfunction

  // Time of a pulse, counted from the first one of the run, or from the planned one before it comes
  real first_pulse_ns = 0.0;

  function automatic real pulse_time(int index);
    return (pulse_ns.size() > 0 ? pulse_ns[0] : first_pulse_ns) + real'(index) * pulse_period_ns();
  endfunction

  function automatic int pulses_seen();
    return pulse_ns.size();
  endfunction


  // Two active lines of three, on the line of LINE_RATE, to keep the runs brief
  localparam geometry_t SHORT = '{lines: 2, h_total: 1376, h_active_start: 60, h_sync_width: 40, v_total: 3,
                                  v_active_start: 1, v_sync_width: 1, pulse_cycles: 7395};

  // Two active lines of four, which leave the reader a blank line more before each pulse
  localparam geometry_t SHORT_BLANKING = '{lines: 2, h_total: 1376, h_active_start: 60, h_sync_width: 40, v_total: 4,
                                           v_active_start: 1, v_sync_width: 1, pulse_cycles: 9866};

  // Four active lines of five, with the line shortened so that line rate matches the pulse
  localparam geometry_t LINE_RATE = '{lines: 4, h_total: 1376, h_active_start: 60, h_sync_width: 40, v_total: 5,
                                      v_active_start: 1, v_sync_width: 1, pulse_cycles: 12337};

  geometry_t geometry;
  string test_name;
  real watchdog_ns = 6.0e6;
  logic [31:0] register_expect[int];

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(real time_ns);
    if ($realtime < time_ns) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic wait_pulses(int count);
    int target;
    target = pulses_seen() + count;
    while (pulses_seen() < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_answer();
    real deadline;
    deadline = $realtime + 200000.0;
    while (mac_answers.size() == 0 && $realtime < deadline) begin
      @(posedge net_clk);
    end
  endtask

  task automatic receive_answer(config_request request);
    wait_answer();
    check_answer(request);
  endtask

  task automatic exchange(config_request request, bit pad_short = 0);
    send_request(request, pad_short);
    wait_answer();
    check_answer(request);
  endtask

  // Wait 5 us after the request has left the wire, where an answer is complete within 2 us even at full load
  task automatic expect_dropped(config_request request, bit pad_short = 0);
    send_request(request, pad_short);
    while (mac_urgent.size() > 0 || u_mac.current != null) begin
      @(posedge net_clk);
    end
    repeat (400) @(posedge net_clk);
    check_no_answer(request);
  endtask

  task automatic write_register(int address, logic [31:0] value);
    exchange(one_command(address, 1, value));
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    exchange(one_command(address, 0, 0));
    value = first_value();
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    exchange(one_command(address, 0, 0));
    check_value(address, expected, what);
  endtask

  // Reset every domain and release them apart from each other
  // Let the synchronizers see the pins high first, so that asserting them is an edge for every
  // asynchronous reset, including flops whose gated clocks do not run yet.
  task automatic reset_all();
    #60;
    core_rst_n = 1'b0;
    net_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    resets_applied = 1;
    #200;
    vid_rst_n = 1'b1;
    #37;
    net_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic configure(bit identify);
    config_request request;
    request = geometry_request(geometry, identify);
    exchange(request);
    check_geometry(geometry, request, pulse_period_ns());
  endtask

  // Start the pulses, the first one lead_ns from now
  task automatic start_pulses(real lead_ns);
    pulse_countdown = lead_ns > 2.0 * core_period ? int'(lead_ns / core_period) - 1 : 1;
    first_pulse_ns = $realtime + lead_ns;
    pulses_on = 1;
  endtask

  // Reset, set the geometry and start the pulses
  // The first pulse comes half a period and 6 us after the set-up by default, so that senders started half
  // a period ahead of it begin once their flows are enabled. The raster takes the geometry at that pulse.
  task automatic bring_up(geometry_t frame_geometry, real lead_ns = -1.0);
    geometry = frame_geometry;
    reset_all();
    pulse_cycles = geometry.pulse_cycles;
    core_cycles(50);
    configure(1);
    start_pulses(lead_ns >= 0.0 ? lead_ns : 0.5 * pulse_period_ns() + 6000.0);
  endtask

  // Enable flows and wait until they show as active
  function automatic void check_status(logic [7:0] mask, logic [31:0] status);
    if (status[7:0] != mask) begin
      fail($sformatf("FLOW_STATUS %h after enabling %h", status, mask));
    end
  endfunction

  task automatic set_enable(logic [7:0] mask);
    logic [31:0] status;
    real deadline;
    write_register(REG_FLOW_ENABLE, 32'(mask));
    deadline = $realtime + 100000.0;
    do begin
      core_cycles(100);
      read_register(REG_FLOW_STATUS, status);
    end while (status[7:0] != mask && $realtime < deadline);
    check_status(mask, status);
  endtask

  // Start a sender so that its frames begin a phase after the next pulse
  function automatic void start_sender(int flow, real period_ns, real phase_ns);
    senders[flow].lines = geometry.lines;
    senders[flow].start(pulse_time(pulses_seen()) + phase_ns, period_ns, geometry.lines);
    if (flow_enabled[flow]) begin
      min_frame[flow] = senders[flow].frame;
    end
  endfunction

  // Stop every sender after the packet on the wire
  // The frame that it cuts is left unfinished.
  function automatic void stop_all_senders();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (senders[flow].running) begin
        senders[flow].running = 0;
        if (senders[flow].index != 0 && frames[flow].exists(senders[flow].frame)) begin
          frames[flow][senders[flow].frame].abandon_ok = 1;
        end
      end
    end
  endfunction

  // Stop the pulses too, so that the block makes no decision that the model has not checked yet.
  // Read UNDERRUN first, because a raster that runs on without a pulse may ask for pixels. The runs stop
  // their senders just after a pulse, and the model judges that pulse by the first read burst after it,
  // which came at most 240 ns after the pulse in every run.
  logic [31:0] underrun_at_stop;

  task automatic stop_senders();
    stop_all_senders();
    #5000;
    read_register(REG_UNDERRUN, underrun_at_stop);
    pulses_on = 0;
    #5000;
    decide_pulses($realtime, 1);
  endtask

  // Take the model's counts with no packet on the wire, since the block counts every packet ahead of the request
  task automatic wait_wire_idle();
    while (u_mac.current != null) begin
      @(posedge net_clk);
    end
  endtask

  task automatic check_counters(logic [7:0] flows, bit exact_packets);
    wait_wire_idle();
    exchange(counters_request(8'h00, 0));
    compare_counters();
    for (int half = 0; half < 2; half++) begin
      if ((flows & (half == 0 ? 8'h0F : 8'hF0)) != 0) begin
        wait_wire_idle();
        exchange(counters_request(flows & (half == 0 ? 8'h0F : 8'hF0), exact_packets));
        compare_counters();
      end
    end
  endtask

  // Print what a test checked and keep its error count
  // The model counts errors from zero in every test, so its stop after 25 errors applies to each test
  // as it does in a run of its own.
  string test_names[$];
  int test_errors[$];
  string test_first_errors[$];
  bit run_complete = 0;

  function automatic void finish_test();
    finalize_all();
    note($sformatf("%0d output frames checked, %0d write and %0d read bursts, %0d video packets", checked_frames,
                   u_memory.write_bursts, u_memory.read_bursts, u_mac.video_packets));
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (shown_count[flow] > 0 || drops[flow] > 0 || repeats[flow] > 0) begin
        note($sformatf("flow %0d: %0d frames shown, %0d drops, %0d repeats, %0d black, taken %0.1f to %0.1f us after completion",
                       flow, shown_count[flow], drops[flow], repeats[flow], black_frames[flow], age_min[flow] / 1000.0,
                       age_max[flow] / 1000.0));
      end
    end
    note($sformatf("worst first-W delay %0d cycles, raster restart at most %0.1f ns after the pulse",
                   u_ports.w_wait_worst, u_video.restart_delay_max));
    test_errors.push_back(errors);
    test_first_errors.push_back(first_error);
    note($sformatf("test %s ends with %0d errors", test_name, errors));
    errors = 0;
    first_error = "";
  endfunction

  // List the outcome of each test that has ended
  function automatic void list_tests();
    foreach (test_errors[index]) begin
      if (test_errors[index] > 0) begin
        note($sformatf("test %s: FAIL, %0d errors, first: %s", test_names[index], test_errors[index],
                       test_first_errors[index]));
      end else begin
        note($sformatf("test %s: pass", test_names[index]));
      end
    end
  endfunction

  // Give the verdict of the run and end it
  function automatic void finish_run();
    int total;
    string first;
    list_tests();
    total = 0;
    first = "";
    foreach (test_errors[index]) begin
      if (test_errors[index] > 0 && total == 0) begin
        first = $sformatf("%s: %s", test_names[index], test_first_errors[index]);
      end
      total += test_errors[index];
    end
    run_complete = 1;
    if (total > 0) begin
      $display("BENCH FAIL %0d errors, first in test %s", total, first);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Name the test that the model stopped after too many errors
  final begin
    if (!run_complete) begin
      list_tests();
      $display("BENCH FAIL in test %s, first: %s", test_name, first_error);
    end
  end

  // Watchdog, counted from the start of each test
  task automatic watch_test(real start_ns);
    #1;
    wait_until(start_ns + watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
  endtask

  // Progress
  always @(posedge core_clk) begin
    if (ref_frame_pulse && pulse_ns.size() % 8 == 0) begin
      note($sformatf("pulse %0d: %0d frames checked, %0d errors", pulse_ns.size(), checked_frames, errors));
    end
  end

  `include "tb/fsync_tb_tests.svh"
  `include "tb/fsync_tb_gate_tests.svh"
  `include "tb/fsync_tb_sync_tests.svh"
  `include "tb/fsync_tb_reset_tests.svh"

  // Bring the bench and the block back to the state of a fresh run
  // Every test resets the block again itself, with the reset pins high just before, as at time zero.
  function automatic void restart_model();
    core_reset();
    model_init();
    senders_init();
    for (int flow = 0; flow < FLOWS; flow++) begin
      frames[flow].delete();
      new_frames[flow] = 0;
      drops_either[flow] = 0;
      starved[flow] = 0;
      last_sequence[flow] = 'x;
    end
    dram.delete();
    allow_discard = 0;
    pulse_tolerance_ns = 200.0;
    decided_pulses = 0;
    black_ok_from_ns = -1.0;
    black_ok_to_ns = -1.0;
    checked_frames = 0;
    pulse_ns.delete();
    mac_urgent.delete();
    mac_answers.delete();
    values.delete();
    next_tag = 16'h0100;
    raster_check_from_ns = 0.0;
    counter_names.delete();
    counter_expected.delete();
    counter_slack.delete();
  endfunction

  function automatic void restart_tests();
    pulses_on = 0;
    pulse_now = 0;
    pulse_cycles = 17760;
    pulse_countdown = 0;
    first_pulse_ns = clock_origin_ns;
    geometry = '{default: 0};
    watchdog_ns = 6.0e6;
    register_expect.delete();
    underrun_at_stop = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    fsync_sram_fault_pkg::coupling_faults_on = 1'b0;
    shown_before = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      shown_after[flow] = 0;
      drops_seen[flow] = 0;
      repeats_seen[flow] = 0;
    end
    watch_on = 0;
    watch_flow = 0;
    watch_active = 0;
    watch_shown = 0;
    watch_first = "";
    sample_ns.delete();
    sample_hsync.delete();
    sample_vsync.delete();
    sample_de.delete();
  endfunction

  task automatic restart_bench();
    real origin;

    // Stop the stimulus and quiet the monitors
    for (int flow = 0; flow < FLOWS; flow++) begin
      senders[flow].running = 0;
    end
    mac_urgent.delete();
    pulses_on = 0;
    pulse_now = 0;
    resets_applied = 0;

    // Reset every domain
    core_rst_n = 1'b0;
    net_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    #300;

    // Park the clocks and restart them from a new origin
    origin = real'(longint'($realtime)) + 100.0;
    clock_origin_ns = origin;
    clocks_parked = 1;
    wait_until(origin);
    clocks_parked = 0;

    // Clear the models and monitors, then release the pins
    restart_model();
    restart_tests();
    u_mac.restart();
    u_memory.restart();
    u_video.restart();
    u_ports.restart();
    core_rst_n = 1'b1;
    net_rst_n = 1'b1;
    vid_rst_n = 1'b1;
  endtask

  // Run one test by name
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "idle": test_idle();
      "config": test_config();
      "sync": test_sync();
      "damage": test_damage();
      "disable": test_disable();
      "axi": test_axi();
      "reset_net": test_reset_net();
      "reset_core": test_reset_core();
      "reset_vid": test_reset_vid();
      "bist": test_bist();
      "guard_older": test_guard_older();
      "start_at_decision": test_start_at_decision();
      "completion_at_pulse": test_completion_at_pulse();
      "drain_black": test_drain_black();
      "disable_underrun": test_disable_underrun();
      "reset_core_pixels": test_reset_core_pixels();
      "reset_core_syncs": test_reset_core_syncs();
      "reset_core_ready": test_reset_core_ready();
      "reset_core_grant": test_reset_core_grant();
      "reset_ingress": test_reset_ingress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Run the tests of +test, a list separated by commas, one after the other
  // Ending the fork also ends what a test left running, such as its watchdog or a join_none branch.
  initial begin
    string list;
    int first;
    model_init();
    senders_init();
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        if (position > first) begin
          test_names.push_back(list.substr(first, position - 1));
        end
        first = position + 1;
      end
    end

    foreach (test_names[index]) begin
      if (index > 0) begin
        restart_bench();
      end
      test_name = test_names[index];
      note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));
      fork
        run_test();
        watch_test($realtime);
      join_any
      disable fork;
      finish_test();
    end
    finish_run();
  end

endmodule
