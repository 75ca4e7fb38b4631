// Unpacker unit testbench

`timescale 1ns / 1ps

module unpacker_tb;

  import fsync_pkg::*;

  localparam int LINES = 2;
  localparam int FRAME_BURSTS = LINES * 100 / 8;
  localparam int FRAME_PIXELS = LINES * LINE_PIXELS;
  localparam int FRAMES = 6;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 core_clk = ~core_clk;

  // Bench controls from plusargs
  int seed = 1;
  int ready_percent = 70;
  int rvalid_percent = 80;
  int corrupt_beat = -1;

  // Flow gates, open except while a drained flow is stopped
  logic [FLOWS-1:0] flow_clock_enable = '1;
  logic [FLOWS-1:0] clk_flow;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_gate
    fsync_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (flow_clock_enable[flow]),
      .scan_enable (1'b0),
      .gated_clk   (clk_flow[flow])
    );
  end

  // Unit under test
  logic [FLOWS-1:0]                 read_frame_start = '0;
  logic [FLOWS-1:0]                 lane_restart = '0;
  logic                             readahead_men;
  logic                             readahead_wen;
  logic [7:0]                       readahead_addr;
  logic [WORD_BITS-1:0]             readahead_din;
  logic [WORD_BITS-1:0]             readahead_dout;
  logic                             readahead_release_valid;
  logic [FLOW_BITS-1:0]             readahead_release_flow;
  logic                             read_burst_done_valid;
  logic [FLOW_BITS-1:0]             read_burst_done_flow;
  logic                             read_burst_error;
  logic [FLOW_BITS-1:0]             mem_rid = '0;
  logic [WORD_BITS-1:0]             mem_rdata = '0;
  logic [1:0]                       mem_rresp = '0;
  logic                             mem_rlast = 1'b0;
  logic                             mem_rvalid = 1'b0;
  logic                             mem_rready;
  logic [FLOWS-1:0]                 pix_valid;
  logic [FLOWS-1:0]                 pix_ready = '0;
  logic [FLOWS-1:0][PIXEL_BITS-1:0] pix_data;
  logic [FLOWS-1:0]                 pix_frame_start;

  fsync_unpacker u_unpacker (
    .clk                     (core_clk),
    .clk_flow                (clk_flow),
    .rst_n                   (rst_n),
    .scan_enable             (1'b0),
    .read_frame_start        (read_frame_start),
    .lane_restart            (lane_restart),
    .readahead_men           (readahead_men),
    .readahead_wen           (readahead_wen),
    .readahead_addr          (readahead_addr),
    .readahead_din           (readahead_din),
    .readahead_dout          (readahead_dout),
    .readahead_release_valid (readahead_release_valid),
    .readahead_release_flow  (readahead_release_flow),
    .read_burst_done_valid   (read_burst_done_valid),
    .read_burst_done_flow    (read_burst_done_flow),
    .read_burst_error        (read_burst_error),
    .mem_rid                 (mem_rid),
    .mem_rdata               (mem_rdata),
    .mem_rresp               (mem_rresp),
    .mem_rlast               (mem_rlast),
    .mem_rvalid              (mem_rvalid),
    .mem_rready              (mem_rready),
    .pix_valid               (pix_valid),
    .pix_ready               (pix_ready),
    .pix_data                (pix_data),
    .pix_frame_start         (pix_frame_start)
  );

  // Read-ahead memories as in the top level
  for (genvar slice = 0; slice < 4; slice++) begin : u_readahead_ram
    logic [63:0] bist_dout;

    fsync_sram_1p u_ram (
      .clk        (core_clk),
      .men        (readahead_men),
      .wen        (readahead_wen),
      .addr       (readahead_addr),
      .din        (readahead_din[64*slice +: 64]),
      .dout       (readahead_dout[64*slice +: 64]),
      .bist_mode  (1'b0),
      .bist_clk   (1'b0),
      .bist_write (1'b0),
      .bist_read  (1'b0),
      .bist_addr  (8'd0),
      .bist_data  (1'b0),
      .bist_dout  (bist_dout)
    );
  end

  // Frame content, one byte per frame position, different for every flow and frame
  function automatic logic [7:0] frame_byte(int flow, int frame, int position);
    logic [31:0] mixed;
    mixed = 32'(position) * 32'h9E37_79B1 + 32'(flow) * 32'h85EB_CA6B + 32'(frame) * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7:0] ^ mixed[23:16];
  endfunction

  function automatic logic [WORD_BITS-1:0] frame_word(int flow, int frame, int word);
    logic [WORD_BITS-1:0] value;
    for (int index = 0; index < WORD_BYTES; index++) begin
      value[8*index +: 8] = frame_byte(flow, frame, WORD_BYTES * word + index);
    end
    return value;
  endfunction

  // Reference pixel, where pixel 2k is {Y0, Cb} and pixel 2k+1 is {Y1, Cr} of pixel group k
  function automatic logic [PIXEL_BITS-1:0] frame_pixel(int flow, int frame, int pixel);
    logic [39:0] group;
    for (int index = 0; index < 5; index++) begin
      group[39 - 8*index -: 8] = frame_byte(flow, frame, 5 * (pixel / 2) + index);
    end
    if (pixel % 2 == 0) begin
      return {group[29:20], group[39:30]};
    end
    return {group[9:0], group[19:10]};
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Memory and scheduler model
  int          frame_of[FLOWS];
  int          next_burst[FLOWS];
  int          bursts_wanted[FLOWS];
  int          credits[FLOWS];
  int          beats_out[FLOWS];
  int          burst_queue[FLOWS][$];
  int          ready_time[FLOWS][$];
  logic        burst_bad[FLOWS][$];
  logic        done_expect[FLOWS][$];
  int          beat_index[FLOWS];
  longint      cycle = 0;
  int          releases[FLOWS];
  int          corrupted = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Issue read bursts as credits allow, as the scheduler does
  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (readahead_release_valid && readahead_release_flow == FLOW_BITS'(flow)) begin
          credits[flow]++;
          releases[flow]++;
        end
        if (!lane_restart[flow] && credits[flow] > 0 && next_burst[flow] < bursts_wanted[flow]
            && $urandom_range(99) < 50) begin
          burst_queue[flow].push_back(frame_of[flow] * 1000 + next_burst[flow]);
          ready_time[flow].push_back(int'(cycle) + $urandom_range(40, 4));
          burst_bad[flow].push_back($urandom_range(99) < 10);
          next_burst[flow]++;
          credits[flow]--;
          beats_out[flow] += 8;
        end
      end
    end
  end

  // Present R beats, interleaving flows beat by beat, and hold each until taken
  int present_flow = 0;
  int stall_cycles = 0;

  always @(posedge core_clk) begin
    if (mem_rvalid && !mem_rready) begin
      stall_cycles++;
    end
    if (mem_rvalid && mem_rready) begin
      beats_out[present_flow]--;
      beat_index[present_flow]++;
      if (beat_index[present_flow] == 8) begin
        beat_index[present_flow] = 0;
        done_expect[present_flow].push_back(burst_bad[present_flow][0]);
        void'(burst_queue[present_flow].pop_front());
        void'(ready_time[present_flow].pop_front());
        void'(burst_bad[present_flow].pop_front());
      end
      mem_rvalid <= 1'b0;
    end
    if (!(mem_rvalid && !mem_rready) && rst_n && $urandom_range(99) < rvalid_percent) begin
      int choices[$];
      choices.delete();
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (burst_queue[flow].size() > 0 && ready_time[flow][0] <= int'(cycle)) begin
          choices.push_back(flow);
        end
      end
      if (choices.size() > 0) begin
        int flow;
        int frame;
        int burst;
        logic target;
        flow = choices[$urandom_range(choices.size() - 1)];
        frame = burst_queue[flow][0] / 1000;
        burst = burst_queue[flow][0] % 1000;
        target = flow == 2 && frame == 1 && burst == 3 && beat_index[flow] == 5;
        present_flow = flow;
        mem_rid <= FLOW_BITS'(flow);
        mem_rdata <= frame_word(flow, frame, 8 * burst + beat_index[flow]);
        if (target && corrupt_beat == corrupted) begin
          mem_rdata <= frame_word(flow, frame, 8 * burst + beat_index[flow]) ^ 256'h100;
        end
        if (target) begin
          corrupted++;
        end
        mem_rresp <= burst_bad[flow][0] && beat_index[flow] == 3 ? 2'b10 : 2'b00;
        mem_rlast <= beat_index[flow] == 7;
        mem_rvalid <= 1'b1;
      end
    end
  end

  // Check that a presented beat stays until it is taken
  logic [WORD_BITS-1:0] held_data;
  logic                 held_valid = 1'b0;

  always @(posedge core_clk) begin
    if (held_valid && (!mem_rvalid || mem_rdata != held_data)) begin
      fail("R beat changed before it was taken");
    end
    held_valid <= mem_rvalid && !mem_rready;
    held_data <= mem_rdata;
  end

  // Check burst completions against the beats handed over
  always @(posedge core_clk) begin
    if (read_burst_done_valid) begin
      int flow;
      flow = int'(read_burst_done_flow);
      if (done_expect[flow].size() == 0) begin
        fail($sformatf("burst done of flow %0d without a burst", flow));
      end else begin
        logic expected;
        expected = done_expect[flow].pop_front();
        if (read_burst_error !== expected) begin
          fail($sformatf("flow %0d burst error flag %0b, expected %0b", flow, read_burst_error, expected));
        end
      end
    end
  end

  // Check every pixel against the reference
  int  pixel_count[FLOWS];
  int  shown_frame[FLOWS];
  logic expect_pixels[FLOWS];

  always @(posedge core_clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (pix_valid[flow] && lane_restart[flow]) begin
        fail($sformatf("flow %0d offers a pixel during a restart", flow));
      end
      if (pix_valid[flow] && pix_ready[flow]) begin
        if (!expect_pixels[flow]) begin
          fail($sformatf("flow %0d pixel outside a frame", flow));
        end else begin
          logic [PIXEL_BITS-1:0] expected;
          expected = frame_pixel(flow, shown_frame[flow], pixel_count[flow]);
          if (pix_data[flow] !== expected) begin
            fail($sformatf("flow %0d frame %0d pixel %0d is %05h, expected %05h", flow, shown_frame[flow],
                           pixel_count[flow], pix_data[flow], expected));
          end
          if (pix_frame_start[flow] !== (pixel_count[flow] == 0)) begin
            fail($sformatf("flow %0d frame %0d pixel %0d frame start tag %0b", flow, shown_frame[flow],
                           pixel_count[flow], pix_frame_start[flow]));
          end
          pixel_count[flow]++;
          if (pixel_count[flow] == FRAME_PIXELS) begin
            expect_pixels[flow] = 1'b0;
          end
        end
      end
    end
  end

  // Lane readiness
  logic all_ready = 1'b0;

  always @(posedge core_clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      pix_ready[flow] <= all_ready || $urandom_range(99) < ready_percent;
    end
  end

  // Start one frame of one flow, optionally restarting the lane together with it
  task automatic start_frame(int flow, int frame, bit with_restart);
    @(negedge core_clk);
    frame_of[flow] = frame;
    next_burst[flow] = 0;
    bursts_wanted[flow] = FRAME_BURSTS;
    shown_frame[flow] = frame;
    pixel_count[flow] = 0;
    expect_pixels[flow] = 1'b1;
    read_frame_start[flow] = 1'b1;
    lane_restart[flow] = with_restart;
    @(negedge core_clk);
    read_frame_start[flow] = 1'b0;
    if (with_restart) begin
      wait_outstanding(flow);
      @(negedge core_clk);
      lane_restart[flow] = 1'b0;
    end
  endtask

  task automatic wait_outstanding(int flow);
    while (credits[flow] != SLOTS || beats_out[flow] != 0) begin
      @(negedge core_clk);
    end
  endtask

  // Abandon the frame in the middle and restart the lane alone
  task automatic restart_alone(int flow);
    @(negedge core_clk);
    bursts_wanted[flow] = next_burst[flow];
    expect_pixels[flow] = 1'b0;
    lane_restart[flow] = 1'b1;
    wait_outstanding(flow);
    @(negedge core_clk);
    lane_restart[flow] = 1'b0;
  endtask

  // Stop reading in mid-frame, let the lane drain, stop its clock, and start it again
  task automatic drain_and_stop(int flow);
    int quiet;
    @(negedge core_clk);
    bursts_wanted[flow] = next_burst[flow];
    wait_outstanding(flow);
    quiet = 0;
    while (quiet < 20) begin
      @(negedge core_clk);
      quiet = pix_valid[flow] ? 0 : quiet + 1;
    end
    expect_pixels[flow] = 1'b0;
    flow_clock_enable[flow] = 1'b0;
    repeat (200) @(negedge core_clk);
    flow_clock_enable[flow] = 1'b1;
    repeat (3) @(negedge core_clk);
  endtask

  task automatic run_flow(int flow);
    for (int frame = 0; frame < FRAMES; frame++) begin
      repeat ($urandom_range(300, 20)) @(negedge core_clk);
      if (flow == 5 && frame == 3) begin
        // Restart with the start when the next frame start meets an unfinished frame
        start_frame(flow, frame, 1'b0);
        wait (pixel_count[flow] > FRAME_PIXELS / 2);
        bursts_wanted[flow] = next_burst[flow];
        start_frame(flow, frame + 100, 1'b1);
      end else begin
        start_frame(flow, frame, 1'b0);
      end
      if (flow == 3 && frame == 2) begin
        wait (pixel_count[flow] > FRAME_PIXELS / 3);
        restart_alone(flow);
      end else if (flow == 6 && frame == 2) begin
        wait (pixel_count[flow] > FRAME_PIXELS / 2);
        drain_and_stop(flow);
      end else begin
        wait (!expect_pixels[flow]);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("rvalid=%d", rvalid_percent));
    void'($value$plusargs("corrupt=%d", corrupt_beat));
    void'($urandom(seed));
    $display("unpacker_tb: seed %0d, ready %0d%%, rvalid %0d%%", seed, ready_percent, rvalid_percent);
    for (int flow = 0; flow < FLOWS; flow++) begin
      credits[flow] = SLOTS;
    end

    // Assert reset with an edge, hold it, and check the port is closed
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    if (mem_rready !== 1'b0) begin
      fail("mem_rready high in reset");
    end
    rst_n = 1'b1;

    // All lanes start in the same cycle with every pixel taken at once
    $display("unpacker_tb: lockstep frame on all lanes");
    all_ready = 1'b1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      frame_of[flow] = 1000;
      shown_frame[flow] = 1000;
      next_burst[flow] = 0;
      bursts_wanted[flow] = FRAME_BURSTS;
      pixel_count[flow] = 0;
      expect_pixels[flow] = 1'b1;
    end
    @(negedge core_clk);
    read_frame_start = '1;
    @(negedge core_clk);
    read_frame_start = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      wait (!expect_pixels[flow]);
    end
    all_ready = 1'b0;

    // Independent frames with stalls, restarts and read errors
    $display("unpacker_tb: %0d frames per lane with random stalls", FRAMES);
    fork
      run_flow(0);
      run_flow(1);
      run_flow(2);
      run_flow(3);
      run_flow(4);
      run_flow(5);
      run_flow(6);
      run_flow(7);
    join

    repeat (50) @(negedge core_clk);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (credits[flow] != SLOTS) begin
        fail($sformatf("flow %0d holds %0d credits at the end", flow, credits[flow]));
      end
      if (done_expect[flow].size() != 0) begin
        fail($sformatf("flow %0d misses %0d burst completions", flow, done_expect[flow].size()));
      end
    end
    $display("unpacker_tb: %0d slot releases on lane 0, %0d cycles with an R beat held off", releases[0],
             stall_cycles);
    if (errors == 0) begin
      $display("PASS unpacker_tb");
    end else begin
      $display("FAIL unpacker_tb: %0d errors", errors);
    end
    $finish;
  end

  // Give up on a hang
  initial begin
    #20ms;
    $display("FAIL unpacker_tb: timeout");
    $finish;
  end

endmodule
