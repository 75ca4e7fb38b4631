// Ingress port unit testbench

`timescale 1ns / 1ps

module ingress_tb;

  localparam real NET_HALF_PERIOD = 6.4;
  localparam real CORE_HALF_PERIOD = 3.75;

  logic net_clk = 1'b0;
  logic core_clk = 1'b0;
  logic net_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  // The net clock starts at a phase given by +net_phase_ps, so a sweep covers every alignment
  int net_phase_ps = 1300;

  // Reset pins rise release_ps after a net_clk edge, 1 to 5,001 ps, set by +release_ps
  // A pin that rose in the same time step as an edge would be taken by its synchronizer on that
  // edge, one edge early. Core edges fall on even picoseconds, so an odd release time misses them too.
  int release_ps = 3201;

  initial begin
    void'($value$plusargs("net_phase_ps=%d", net_phase_ps));
    void'($value$plusargs("release_ps=%d", release_ps));
    release_ps = 1 + release_ps % 5000;
    if ((net_phase_ps + release_ps) % 2 == 0) begin
      release_ps++;
    end
    #(net_phase_ps * 1ps);
    forever #(NET_HALF_PERIOD) net_clk = ~net_clk;
  end

  task automatic wait_release();
    @(posedge net_clk);
    #(release_ps * 1ps);
  endtask

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  // Reset synchronizers as in the top level
  logic net_reset_n;
  logic core_reset_n;
  logic net_core_reset_n;

  fsync_reset_sync u_net_reset_sync (
    .clk         (net_clk),
    .test_mode   (1'b0),
    .async_rst_n (net_rst_n),
    .sync_rst_n  (net_reset_n)
  );

  fsync_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (1'b0),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  fsync_reset_sync u_net_core_reset_sync (
    .clk         (net_clk),
    .test_mode   (1'b0),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (net_core_reset_n)
  );

  // Device under test
  logic [127:0] rx_axis_tdata = '0;
  logic [15:0]  rx_axis_tkeep = '0;
  logic         rx_axis_tlast = 1'b0;
  logic         rx_axis_tuser = 1'b0;
  logic         rx_axis_tvalid = 1'b0;
  logic         rx_axis_tready;
  logic         ram_a_men;
  logic         ram_a_wen;
  logic [7:0]   ram_a_addr;
  logic [127:0] ram_a_din;
  logic         ram_b_men;
  logic [7:0]   ram_b_addr;
  logic [127:0] ram_b_dout;
  logic         fifo_valid;
  logic         fifo_ready = 1'b0;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic [15:0]  overflow_drops;
  logic [15:0]  error_drops;

  fsync_ingress dut (
    .net_clk        (net_clk),
    .net_rst_n      (net_reset_n),
    .net_core_rst_n (net_core_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_enable    (1'b0),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready),
    .ram_a_men      (ram_a_men),
    .ram_a_wen      (ram_a_wen),
    .ram_a_addr     (ram_a_addr),
    .ram_a_din      (ram_a_din),
    .ram_b_men      (ram_b_men),
    .ram_b_addr     (ram_b_addr),
    .ram_b_dout     (ram_b_dout),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .overflow_drops (overflow_drops),
    .error_drops    (error_drops)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : u_ingress_ram
    logic [31:0] bist_dout;

    fsync_sram_2p u_ram (
      .a_clk      (net_clk),
      .a_men      (ram_a_men),
      .a_wen      (ram_a_wen),
      .a_addr     (ram_a_addr),
      .a_din      (ram_a_din[32*slice +: 32]),
      .b_clk      (core_clk),
      .b_men      (ram_b_men),
      .b_addr     (ram_b_addr),
      .b_dout     (ram_b_dout[32*slice +: 32]),
      .bist_mode  (1'b0),
      .bist_clk   (1'b0),
      .bist_write (1'b0),
      .bist_read  (1'b0),
      .bist_addr  (8'd0),
      .bist_data  (1'b0),
      .bist_dout  (bist_dout)
    );
  end

  // Check bookkeeping
  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %0t ns: %s", $time, what);
    end
  endtask

  // Frames offered by the MAC
  class Frame;
    byte unsigned bytes[$];
    int           user_beat;
    int           number;
  endclass

  Frame mac_queue[$];
  Frame good_sent[$];
  int   frame_number = 0;
  int   good_count = 0;
  int   error_count = 0;
  int   long_count = 0;
  bit   mac_busy = 1'b0;
  bit   mac_abort = 1'b0;
  int   mac_gap = 0;

  function automatic Frame make_frame(input int length, input int user_beat);
    Frame frame = new();
    frame.number = frame_number++;
    frame.user_beat = user_beat;
    for (int index = 0; index < length; index++) begin
      frame.bytes.push_back(8'($urandom()));
    end
    frame.bytes[0] = 8'(frame.number);
    frame.bytes[1] = 8'(frame.number >> 8);
    return frame;
  endfunction

  task automatic offer(input int length, input int user_beat);
    Frame frame = make_frame(length, user_beat);
    mac_queue.push_back(frame);
    if (user_beat >= 0) begin
      error_count++;
    end else if (length > 1522) begin
      long_count++;
    end else begin
      good_count++;
      good_sent.push_back(frame);
    end
  endtask

  // MAC driver, which takes the handshake on the edge and drives the next beat after it
  Frame mac_frame;
  int   mac_beat = 0;
  int   mac_beats = 0;
  int   mac_wait = 0;

  task automatic drive_beat();
    for (int lane = 0; lane < 16; lane++) begin
      int position;
      position = 16 * mac_beat + lane;
      rx_axis_tdata[8*lane +: 8] <= (position < mac_frame.bytes.size()) ? mac_frame.bytes[position] : 8'hEE;
      rx_axis_tkeep[lane] <= position < mac_frame.bytes.size();
    end
    rx_axis_tlast <= mac_beat == mac_beats - 1;
    rx_axis_tuser <= mac_beat == mac_frame.user_beat;
    rx_axis_tvalid <= 1'b1;
  endtask

  task automatic start_frame();
    mac_frame = mac_queue.pop_front();
    mac_beat = 0;
    mac_beats = (mac_frame.bytes.size() + 15) / 16;
    mac_busy = 1'b1;
    mac_wait = 0;
    drive_beat();
  endtask

  always @(posedge net_clk) begin
    if (mac_abort) begin
      rx_axis_tvalid <= 1'b0;
      mac_busy = 1'b0;
    end else if (mac_busy) begin
      if (mac_wait > 0) begin
        mac_wait--;
        if (mac_wait == 0) begin
          drive_beat();
        end
      end else if (rx_axis_tvalid && rx_axis_tready) begin
        if (mac_beat == mac_beats - 1) begin
          rx_axis_tvalid <= 1'b0;
          mac_busy = 1'b0;
          if (mac_queue.size() != 0) begin
            start_frame();
          end
        end else begin
          mac_beat++;
          if (mac_gap > 0) begin
            rx_axis_tvalid <= 1'b0;
            mac_wait = mac_gap;
          end else begin
            drive_beat();
          end
        end
      end
    end else if (mac_queue.size() != 0) begin
      start_frame();
    end
  end

  // The cycle after an accepted tlast carries the length word, so tready is low in it
  logic tlast_taken = 1'b0;

  always @(posedge net_clk) begin
    if (tlast_taken) begin
      check(!(rx_axis_tvalid && rx_axis_tready), "no beat accepted in the cycle after tlast");
    end
    tlast_taken <= rx_axis_tvalid && rx_axis_tready && rx_axis_tlast;
  end

  // Check that rx_axis_tready changes only on net_clk edges while the net side is out of reset
  realtime net_edge_time = 0.0;

  always @(posedge net_clk) begin
    net_edge_time = $realtime;
  end

  always @(rx_axis_tready) begin
    if (net_reset_n === 1'b1) begin
      check($realtime == net_edge_time, $sformatf("rx_axis_tready changed %0.3f ns after a net_clk edge", $realtime - net_edge_time));
    end
  end

  // Reassemble frames in the parser's place and compare
  int   ready_percent = 100;
  bit   expect_length = 1'b1;
  int   frame_bytes = 0;
  int   frame_words = 0;
  int   words_seen = 0;
  byte unsigned received[$];
  int   delivered = 0;
  int   lost = 0;
  int   good_index = 0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      expect_length = 1'b1;
      received.delete();
      fifo_ready <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready) begin
        if (expect_length) begin
          frame_bytes = int'(fifo_data[10:0]);

          frame_words = int'(fifo_data[23:16]);
          words_seen = 0;
          received.delete();
          expect_length = 1'b0;
          check(!fifo_last, "a length word carries no last tag");
        end else begin
          words_seen++;
          for (int lane = 0; lane < 16; lane++) begin
            received.push_back(fifo_data[8*lane +: 8]);
          end
          if (fifo_last) begin
            expect_length = 1'b1;
            check(words_seen == frame_words, $sformatf("word count %0d against length word %0d", words_seen, frame_words));
            check(frame_words == (frame_bytes + 15) / 16, "word count matches the byte length");
            compare_frame();
          end
        end
      end
      fifo_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic compare_frame();
    bit found = 1'b0;
    while (good_index < good_sent.size() && !found) begin
      Frame frame = good_sent[good_index];
      good_index++;
      if (frame.bytes.size() == frame_bytes && frame.bytes[0] == received[0] && frame.bytes[1] == received[1]) begin
        bit same = 1'b1;
        for (int index = 0; index < frame_bytes; index++) begin
          if (frame.bytes[index] != received[index]) begin
            same = 1'b0;
          end
        end
        check(same, $sformatf("frame %0d content", frame.number));
        found = 1'b1;
      end else begin
        lost++;
      end
    end
    check(found, $sformatf("delivered frame of %0d bytes was never sent whole", frame_bytes));
    delivered++;
  endtask

  // Wait until the MAC and the FIFO are idle
  task automatic drain();
    int quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      if (mac_queue.size() == 0 && !mac_busy && !fifo_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Count net_clk edges from a reset pin rising to the first one that can accept a beat
  // Edge 1 is the first edge after the pin rises, and tready is sampled on the edge. A short core
  // reset lowers tready only after the pin has risen, so the count waits for tready to have been low.
  task automatic measure_ready(input string which, input int earliest, input int latest, output int cycles);
    bit closed;
    cycles = 0;
    closed = !rx_axis_tready;
    while (!(closed && rx_axis_tready)) begin
      @(posedge net_clk);
      cycles++;
      closed |= !rx_axis_tready;
    end
    $display("  %s: first beat can be accepted on net_clk edge %0d after the pin rose", which, cycles);
    check(cycles >= earliest && cycles <= latest,
          $sformatf("%s: edge %0d, expected %0d to %0d", which, cycles, earliest, latest));
  endtask

  int words_taken;
  int start_overflow;
  int start_error;
  int start_delivered;
  int start_lost;
  int cycles;

  initial begin
    $display("ingress_tb: reset");
    repeat (3) @(posedge net_clk);
    wait_release();
    net_rst_n = 1'b1;
    core_rst_n = 1'b1;
    measure_ready("both resets", 11, 11, cycles);

    // Clean frames of every length class, at full rate
    $display("ingress_tb: clean frames, padded short frames, full size");
    offer(60, -1);
    offer(1522, -1);
    offer(61, -1);
    offer(64, -1);
    for (int index = 0; index < 30; index++) begin
      offer($urandom_range(1522, 60), -1);
    end
    offer(60, -1);
    drain();
    check(delivered == good_count, $sformatf("all %0d clean frames delivered (%0d)", good_count, delivered));
    check(lost == 0 && overflow_drops == 0 && error_drops == 0, "no drop at full rate");

    // MAC errors on the first, a middle and the last beat
    $display("ingress_tb: MAC error frames");
    offer(200, -1);
    offer(500, 0);
    offer(300, -1);
    offer(1000, 30);
    offer(128, 7);
    offer(77, -1);
    drain();
    check(error_drops == 3, $sformatf("three error drops (%0d)", error_drops));
    check(overflow_drops == 0, "no overflow drop");
    check(delivered == good_count && lost == 0, "clean frames around error frames delivered");

    // Frames longer than 1,522 bytes
    $display("ingress_tb: frames over 1,522 bytes");
    offer(1523, -1);
    offer(90, -1);
    offer(2400, -1);
    offer(1522, -1);
    drain();
    check(overflow_drops == 2, $sformatf("two long frames dropped (%0d)", overflow_drops));
    check(delivered == good_count && lost == 0, "frames around long frames delivered");

    // Stalled reader, so the FIFO fills and later frames drop whole
    $display("ingress_tb: overflow with the reader stalled");
    start_overflow = int'(overflow_drops);
    ready_percent = 0;
    for (int index = 0; index < 6; index++) begin
      offer(1500, -1);
    end
    offer(100, -1);
    while (mac_queue.size() != 0 || mac_busy) begin
      @(posedge net_clk);
    end
    repeat (20) @(posedge core_clk);
    ready_percent = 100;
    words_taken = 0;
    cycles = 0;
    @(posedge core_clk);
    while (fifo_valid || cycles < 3) begin
      @(posedge core_clk);
      cycles++;
      words_taken += int'(fifo_valid && fifo_ready);
    end
    $display("  backlog of %0d words read in %0d core cycles", words_taken, cycles);
    check(words_taken >= cycles - 4, "the read side delivers one word per core cycle");
    drain();
    $display("  overflow drops %0d, frames lost %0d", int'(overflow_drops) - start_overflow, lost);
    check(int'(overflow_drops) - start_overflow == lost, "every lost frame is counted as an overflow");
    check(lost >= 3, "the stalled FIFO dropped frames");
    check(delivered + lost == good_count, "every clean frame delivered or counted");

    // Reader at 40 percent and the MAC with gaps
    $display("ingress_tb: slow reader, gaps in the stream");
    ready_percent = 60;
    mac_gap = 1;
    start_lost = lost;
    for (int index = 0; index < 12; index++) begin
      offer($urandom_range(700, 60), -1);
    end
    drain();
    mac_gap = 0;
    ready_percent = 100;
    check(delivered + lost == good_count, "every clean frame delivered or counted at 60 percent");
    check(lost == start_lost, "no frame lost while the reader keeps up");

    // Net reset alone in mid-frame
    $display("ingress_tb: net reset in mid-frame");
    start_delivered = delivered;
    start_error = int'(error_drops);
    offer(1400, -1);
    offer(1400, -1);
    while (!mac_busy) @(posedge net_clk);
    repeat (40) @(posedge net_clk);
    mac_abort = 1'b1;
    net_rst_n = 1'b0;
    mac_queue.delete();
    repeat (3) @(posedge net_clk);
    mac_abort = 1'b0;
    repeat (4) @(posedge net_clk);
    wait_release();
    net_rst_n = 1'b1;
    offer(333, -1);
    measure_ready("net reset", 10, 10, cycles);
    drain();
    check(delivered > start_delivered, "the frame offered in the first ready cycle is delivered");
    check(good_sent[good_sent.size() - 1].number == good_sent[good_index - 1].number, "the last frame after the net reset arrived");

    // Net reset while the core side is still reading a frame, which is finished first
    $display("ingress_tb: net reset while the core reads a frame");
    start_delivered = delivered;
    ready_percent = 10;
    offer(1500, -1);
    while (!(fifo_valid && fifo_ready && !expect_length)) @(posedge core_clk);
    repeat (5) @(posedge core_clk);
    @(posedge net_clk);
    net_rst_n = 1'b0;
    repeat (8) @(posedge net_clk);
    net_rst_n = 1'b1;
    ready_percent = 100;
    drain();
    check(delivered == start_delivered + 1, "the frame being read when the net reset came is delivered whole");

    // Core reset alone in mid-frame, with tready low from edge 3 after the pin falls and the cut frame discarded
    $display("ingress_tb: core reset in mid-frame");
    start_delivered = delivered;
    offer(1400, -1);
    offer(900, -1);
    while (!mac_busy) @(posedge net_clk);
    repeat (29) @(posedge net_clk);
    wait_release();
    core_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge net_clk);
      check(rx_axis_tready == (edge_number < 3),
            $sformatf("rx_axis_tready %0b on net_clk edge %0d after core_rst_n fell", rx_axis_tready, edge_number));
    end
    #(release_ps * 1ps);
    core_rst_n = 1'b1;
    measure_ready("core reset", 7, 8, cycles);
    drain();
    check(overflow_drops == 0 && error_drops == 0, "core reset clears the drop counters");
    check(delivered == start_delivered + 1, $sformatf("only the frame after the cut one is delivered (%0d)", delivered - start_delivered));

    // Core reset just before the edge that accepts a tlast, which both sides must see alike
    $display("ingress_tb: core reset just before an accepted tlast");
    start_delivered = delivered;
    start_lost = lost;
    offer(700, -1);
    offer(300, -1);
    offer(200, -1);
    @(negedge net_clk);
    while (!(rx_axis_tvalid && rx_axis_tready && rx_axis_tlast)) @(negedge net_clk);
    #(NET_HALF_PERIOD - 1.0);
    core_rst_n = 1'b0;
    repeat (6) @(posedge net_clk);
    wait_release();
    core_rst_n = 1'b1;
    drain();
    check(delivered == start_delivered + 2 && lost == start_lost + 1,
          $sformatf("only the cut frame is lost (%0d delivered, %0d lost)", delivered - start_delivered, lost - start_lost));

    // A frame waiting at the port when tready first rises after a core reset
    $display("ingress_tb: frame waiting while the core is reset");
    start_delivered = delivered;
    core_rst_n = 1'b0;
    repeat (3) @(posedge net_clk);
    offer(250, -1);
    repeat (3) @(posedge net_clk);
    core_rst_n = 1'b1;
    drain();
    check(delivered == start_delivered + 1, "the waiting frame is delivered whole");

    // Back to full rate after the resets
    $display("ingress_tb: full rate after the resets");
    start_delivered = delivered;
    for (int index = 0; index < 10; index++) begin
      offer($urandom_range(1522, 60), -1);
    end
    drain();
    check(delivered == start_delivered + 10, "ten frames after the resets delivered");

    // Short reset pulses, which the other side sees only after the pin has risen
    $display("ingress_tb: one-cycle reset pulses");
    wait_release();
    net_rst_n = 1'b0;
    wait_release();
    net_rst_n = 1'b1;
    measure_ready("one-cycle net reset", 10, 10, cycles);
    repeat (20) @(posedge net_clk);
    wait_release();
    core_rst_n = 1'b0;
    #(2.0 * CORE_HALF_PERIOD);
    core_rst_n = 1'b1;
    measure_ready("one-cycle core reset", 8, 9, cycles);
    start_delivered = delivered;
    offer(500, -1);
    drain();
    check(delivered == start_delivered + 1, "a frame after the short resets is delivered");

    $display("ingress_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "ingress_tb: watchdog expired");
  end

endmodule
