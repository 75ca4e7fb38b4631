// Write path unit testbench

`timescale 1ns / 1ps

module aligner_tb;

  import fsync_pkg::*;

  localparam int LINES = 4;
  localparam int FRAME_BYTES = LINES * ROW_BYTES;
  localparam int FRAME_WORDS = LINES * ROW_WORDS;
  localparam int TEST_FLOWS = 4;
  localparam logic [31:0] BASE = 32'h4000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // ------------------------------------------------------------------
  // Design under test

  logic [FLOWS-1:0]            flow_accept = '0;
  logic                        pay_valid = 1'b0;
  logic                        pay_ready;
  logic [FLOW_BITS-1:0]        pay_flow = '0;
  logic [127:0]                pay_data = '0;
  logic [4:0]                  pay_bytes = '0;
  logic                        pay_first = 1'b0;
  logic [14:0]                 pay_row = '0;
  logic [14:0]                 pay_offset = '0;
  logic                        pay_packet_first = 1'b0;
  logic                        pay_packet_last = 1'b0;
  logic                        pay_marker = 1'b0;
  logic [31:0]                 pay_timestamp = '0;
  logic                        stage_write_valid;
  logic                        stage_write_ready;
  logic [7:0]                  stage_write_addr;
  logic [255:0]                stage_write_data;
  logic                        burst_valid;
  logic [FLOW_BITS-1:0]        burst_flow;
  logic [BURST_INDEX_BITS-1:0] burst_index;
  logic [BEATS-1:0]            burst_word_mask;
  logic                        burst_frame_start;
  logic                        burst_frame_end;
  logic                        slot_release_valid;
  logic [FLOW_BITS-1:0]        slot_release_flow;
  logic [SLOT_BITS-1:0]        slot_release_slot;
  logic [FLOWS-1:0]            flow_busy;
  logic                        staging_men;
  logic                        staging_wen;
  logic [7:0]                  staging_addr;
  logic [255:0]                staging_din;
  logic [255:0]                staging_dout;
  logic                        write_buffer_valid = 1'b0;
  logic [FLOW_BITS-1:0]        write_buffer_flow = '0;
  logic [1:0]                  write_buffer_index = '0;
  logic                        write_burst_issued;
  logic [FLOW_BITS-1:0]        write_burst_issued_flow;
  logic                        write_response_valid;
  logic [FLOW_BITS-1:0]        write_response_flow;
  logic                        write_response_error;
  logic                        write_response_frame_end;
  logic [FLOWS-1:0]            read_outstanding;
  logic [FLOWS-1:0]            write_outstanding;
  logic [15:0]                 axi_error_count;
  logic [2:0]   mem_awid;
  logic [31:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_awvalid;
  logic         mem_awready;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [2:0]   mem_bid;
  logic [1:0]   mem_bresp;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [2:0]   mem_arid;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_arvalid;
  logic         mem_arready;

  fsync_aligner u_aligner (
    .clk                (clk),
    .clk_flow           ({FLOWS{clk}}),
    .rst_n              (rst_n),
    .flow_accept        (flow_accept),
    .frame_lines        (LINE_BITS'(LINES)),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_flow           (pay_flow),
    .pay_data           (pay_data),
    .pay_bytes          (pay_bytes),
    .pay_first          (pay_first),
    .pay_row            (pay_row),
    .pay_offset         (pay_offset),
    .pay_packet_first   (pay_packet_first),
    .pay_packet_last    (pay_packet_last),
    .pay_marker         (pay_marker),
    .pay_timestamp      (pay_timestamp),
    .stage_write_valid  (stage_write_valid),
    .stage_write_ready  (stage_write_ready),
    .stage_write_addr   (stage_write_addr),
    .stage_write_data   (stage_write_data),
    .burst_valid        (burst_valid),
    .burst_flow         (burst_flow),
    .burst_index        (burst_index),
    .burst_word_mask    (burst_word_mask),
    .burst_frame_start  (burst_frame_start),
    .burst_frame_end    (burst_frame_end),
    .slot_release_valid (slot_release_valid),
    .slot_release_flow  (slot_release_flow),
    .slot_release_slot  (slot_release_slot),
    .flow_busy          (flow_busy)
  );

  fsync_scheduler u_scheduler (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .flow_accept              (flow_accept),
    .dram_base                (BASE),
    .frame_lines              (LINE_BITS'(LINES)),
    .stage_write_valid        (stage_write_valid),
    .stage_write_ready        (stage_write_ready),
    .stage_write_addr         (stage_write_addr),
    .stage_write_data         (stage_write_data),
    .burst_valid              (burst_valid),
    .burst_flow               (burst_flow),
    .burst_index              (burst_index),
    .burst_word_mask          (burst_word_mask),
    .burst_frame_start        (burst_frame_start),
    .burst_frame_end          (burst_frame_end),
    .slot_release_valid       (slot_release_valid),
    .slot_release_flow        (slot_release_flow),
    .slot_release_slot        (slot_release_slot),
    .staging_men              (staging_men),
    .staging_wen              (staging_wen),
    .staging_addr             (staging_addr),
    .staging_din              (staging_din),
    .staging_dout             (staging_dout),
    .write_buffer_valid       (write_buffer_valid),
    .write_buffer_flow        (write_buffer_flow),
    .write_buffer_index       (write_buffer_index),
    .write_burst_issued       (write_burst_issued),
    .write_burst_issued_flow  (write_burst_issued_flow),
    .write_response_valid     (write_response_valid),
    .write_response_flow      (write_response_flow),
    .write_response_error     (write_response_error),
    .write_response_frame_end (write_response_frame_end),
    .read_frame_start         ('0),
    .read_buffer              ('0),
    .read_frame_valid         ('0),
    .lane_restart             ('0),
    .readahead_release_valid  (1'b0),
    .readahead_release_flow   ('0),
    .read_burst_done_valid    (1'b0),
    .read_burst_done_flow     ('0),
    .read_burst_error         (1'b0),
    .read_outstanding         (read_outstanding),
    .write_outstanding        (write_outstanding),
    .axi_error_count          (axi_error_count),
    .mem_awid                 (mem_awid),
    .mem_awaddr               (mem_awaddr),
    .mem_awlen                (mem_awlen),
    .mem_awsize               (mem_awsize),
    .mem_awburst              (mem_awburst),
    .mem_awvalid              (mem_awvalid),
    .mem_awready              (mem_awready),
    .mem_wdata                (mem_wdata),
    .mem_wstrb                (mem_wstrb),
    .mem_wlast                (mem_wlast),
    .mem_wvalid               (mem_wvalid),
    .mem_wready               (mem_wready),
    .mem_bid                  (mem_bid),
    .mem_bresp                (mem_bresp),
    .mem_bvalid               (mem_bvalid),
    .mem_bready               (mem_bready),
    .mem_arid                 (mem_arid),
    .mem_araddr               (mem_araddr),
    .mem_arlen                (mem_arlen),
    .mem_arsize               (mem_arsize),
    .mem_arburst              (mem_arburst),
    .mem_arvalid              (mem_arvalid),
    .mem_arready              (mem_arready)
  );

  for (genvar slice = 0; slice < 4; slice++) begin : u_staging_ram
    logic [63:0] bist_dout;

    fsync_sram_1p u_ram (
      .clk        (clk),
      .men        (staging_men),
      .wen        (staging_wen),
      .addr       (staging_addr),
      .din        (staging_din[64*slice +: 64]),
      .dout       (staging_dout[64*slice +: 64]),
      .bist_mode  (1'b0),
      .bist_clk   (1'b0),
      .bist_write (1'b0),
      .bist_read  (1'b0),
      .bist_addr  (8'd0),
      .bist_data  (1'b0),
      .bist_dout  (bist_dout)
    );
  end

  unit_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (mem_awid),
    .awaddr  (mem_awaddr),
    .awlen   (mem_awlen),
    .awsize  (mem_awsize),
    .awburst (mem_awburst),
    .awvalid (mem_awvalid),
    .awready (mem_awready),
    .wdata   (mem_wdata),
    .wstrb   (mem_wstrb),
    .wlast   (mem_wlast),
    .wvalid  (mem_wvalid),
    .wready  (mem_wready),
    .bid     (mem_bid),
    .bresp   (mem_bresp),
    .bvalid  (mem_bvalid),
    .bready  (mem_bready),
    .arid    (mem_arid),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .arburst (mem_arburst),
    .arvalid (mem_arvalid),
    .arready (mem_arready)
  );

  // ------------------------------------------------------------------
  // Failure reporting

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR %s", $time, text);
  endfunction

  // Frame bytes as the sender has them
  function automatic logic [7:0] frame_byte(int flow, int frame, int position);
    logic [31:0] x;
    x = 32'(position) * 32'h9E37_79B9 ^ 32'(frame) * 32'h85EB_CA77 ^ 32'(flow) * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x[23:16] ^ x[7:0];
  endfunction

  // ------------------------------------------------------------------
  // Frames as sent and as written

  typedef struct {
    int  flow;
    int  number;
    int  buffer;
    bit  started;
    bit  completed;
    int  delivered [];
  } frame_t;

  frame_t frames [$];
  int     open_frames [FLOWS][$];
  int     sent_frames [FLOWS][$];
  logic [255:0] shadow [logic [26:0]];
  int     next_buffer [FLOWS];
  int     discard_every = 0;
  int     frames_started = 0;
  int     frames_completed = 0;
  int     frames_discarded = 0;

  function automatic logic [31:0] word_address(int flow, int buffer, int word);
    return BASE + 32'(flow) * FLOW_STRIDE + 32'(buffer) * FRAME_STRIDE + 32'(word * 32);
  endfunction

  function automatic logic [255:0] expected_word(logic [31:0] address);
    if (shadow.exists(address[31:5])) begin
      return shadow[address[31:5]];
    end
    return {8{address}};
  endfunction

  function automatic bit frame_has_word(int index);
    foreach (frames[index].delivered[word]) begin
      if (frames[index].delivered[word] == 32) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Frame pointer stand-in, giving buffers in turn and discarding some frames
  always @(posedge clk) begin
    write_buffer_valid <= 1'b0;
    if (burst_valid && burst_frame_start) begin
      int index;
      index = -1;
      while (sent_frames[burst_flow].size() > 0 && index < 0) begin
        int candidate;
        candidate = sent_frames[burst_flow].pop_front();
        if (frame_has_word(candidate)) begin
          index = candidate;
        end
      end
      if (index < 0) begin
        fail($sformatf("frame start of flow %0d with no frame holding a word", burst_flow));
      end else begin
        frames[index].started = 1;
        frames_started++;
        if (discard_every > 0 && frames_started % discard_every == 0) begin
          frames[index].buffer = 3;
          frames_discarded++;
        end else begin
          frames[index].buffer = next_buffer[burst_flow];
          next_buffer[burst_flow] = (next_buffer[burst_flow] + 1) % 3;
          open_frames[burst_flow].push_back(index);
        end
        write_buffer_valid <= 1'b1;
        write_buffer_flow <= burst_flow;
        write_buffer_index <= 2'(frames[index].buffer);
      end
    end
  end

  // Check a frame's buffer against the words it received
  task automatic check_frame(int index);
    int bad;
    bad = 0;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      logic [31:0] address;
      address = word_address(frames[index].flow, frames[index].buffer, word);
      if (frames[index].delivered[word] == 32) begin
        logic [255:0] data;
        for (int k = 0; k < 32; k++) begin
          data[8*k +: 8] = frame_byte(frames[index].flow, frames[index].number, 32 * word + k);
        end
        shadow[address[31:5]] = data;
      end
      if (u_memory.read_word(address) !== expected_word(address)) begin
        if (bad < 4) begin
          fail($sformatf("flow %0d frame %0d buffer %0d word %0d: DRAM %h expected %h (bytes delivered %0d)",
            frames[index].flow, frames[index].number, frames[index].buffer, word,
            u_memory.read_word(address), expected_word(address), frames[index].delivered[word]));
        end
        bad++;
      end
    end
  endtask

  // Frame completion at the frame end response
  always @(posedge clk) begin
    if (write_response_valid) begin
      if (u_memory.responded_zero.size() == 0) begin
        fail("write response without a burst");
      end else if (u_memory.responded_zero.pop_front() && !write_response_frame_end) begin
        fail($sformatf("empty burst of flow %0d that does not end a frame", write_response_flow));
      end
    end
    if (write_response_valid && write_response_frame_end) begin
      if (open_frames[write_response_flow].size() == 0) begin
        fail($sformatf("frame end response of flow %0d with no open frame", write_response_flow));
      end else begin
        int index;
        index = open_frames[write_response_flow].pop_front();
        frames[index].completed = 1;
        frames_completed++;
        check_frame(index);
      end
    end
  end

  // No AXI traffic for a discarded frame's buffer
  always @(posedge clk) begin
    if (mem_awvalid && mem_awready && mem_awaddr[23:22] == 2'd3) begin
      fail($sformatf("write burst to buffer 3 at %h", mem_awaddr));
    end
  end

  // Count parser stalls, cycles with a beat offered but not taken
  longint offered_cycles = 0;
  longint stalled_cycles = 0;

  always @(posedge clk) begin
    if (pay_valid) begin
      offered_cycles++;
      if (!pay_ready) begin
        stalled_cycles++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Payload stream

  int beat_gap = 10;
  time beat_end_time = 0;

  task automatic send_beat(int flow, logic [127:0] data, int bytes, bit first, int row, int offset,
                           bit packet_first, bit packet_last, bit marker, logic [31:0] timestamp);
    bit accepted;
    // Continue straight from the previous beat so that beats can come back to back.
    if ($time != beat_end_time) begin
      @(negedge clk);
    end
    while ($urandom_range(99) < beat_gap) begin
      pay_valid = 1'b0;
      @(negedge clk);
    end
    pay_valid = 1'b1;
    pay_flow = FLOW_BITS'(flow);
    pay_data = data;
    pay_bytes = 5'(bytes);
    pay_first = first;
    pay_row = 15'(row);
    pay_offset = 15'(offset);
    pay_packet_first = packet_first;
    pay_packet_last = packet_last;
    pay_marker = marker;
    pay_timestamp = timestamp;
    do begin
      accepted = pay_ready;
      @(negedge clk);
    end while (!accepted);
    pay_valid = 1'b0;
    beat_end_time = $time;
  endtask

  // One packet covering frame bytes [start, start + length)
  task automatic send_packet(int index, int start, int length, bit marker, bit lost, bit counted = 1);
    int flow;
    int number;
    int position;
    int chunk;
    bit packet_first;
    logic [31:0] timestamp;
    flow = frames[index].flow;
    number = frames[index].number;
    timestamp = 32'h1000 + 32'(number) * 32'd1501;
    if (!lost && counted) begin
      for (int b = start; b < start + length; b++) begin
        frames[index].delivered[b / 32]++;
      end
    end
    if (lost) begin
      return;
    end
    position = start;
    packet_first = 1;
    while (position < start + length) begin
      int segment_end;
      bit first;
      segment_end = ((position / ROW_BYTES) + 1) * ROW_BYTES;
      if (segment_end > start + length) begin
        segment_end = start + length;
      end
      first = 1;
      while (position < segment_end) begin
        logic [127:0] data;
        chunk = first ? $urandom_range(16, 1) : 16;
        if ($urandom_range(9) == 0) begin
          chunk = $urandom_range(16, 1);
        end
        if (chunk > segment_end - position) begin
          chunk = segment_end - position;
        end
        data = {$urandom, $urandom, $urandom, $urandom};
        for (int k = 0; k < chunk; k++) begin
          data[8*k +: 8] = frame_byte(flow, number, position + k);
        end
        send_beat(flow, data, chunk, first, position / ROW_BYTES, ((position % ROW_BYTES) / 5) * 2,
                  packet_first, position + chunk == start + length, marker, timestamp);
        first = 0;
        packet_first = 0;
        position += chunk;
      end
    end
  endtask

  // Packet plan of one frame
  typedef struct {
    int  index;
    int  start;
    int  length;
    bit  marker;
    bit  lost;
  } packet_t;

  packet_t plans [FLOWS][$];
  int loss_percent = 0;
  int marker_loss_percent = 0;
  int duplicate_percent = 0;
  int short_percent = 0;
  int forced_end = 0;
  int no_marker_percent = 0;

  function automatic void plan_frame(int flow, int number);
    frame_t record;
    int position;
    int index;
    int frame_end;
    record.flow = flow;
    record.number = number;
    record.buffer = -1;
    record.started = 0;
    record.completed = 0;
    record.delivered = new[FRAME_WORDS];
    frames.push_back(record);
    index = frames.size() - 1;
    sent_frames[flow].push_back(index);
    // A short frame ends with its marker before the last row is full.
    frame_end = FRAME_BYTES;
    if (forced_end > 0) begin
      frame_end = forced_end;
    end else if ($urandom_range(99) < short_percent) begin
      frame_end = 5 * $urandom_range(FRAME_BYTES / 5 - 1, FRAME_BYTES / 10);
      // Some end a few bytes into a burst, which then holds no whole word.
      if ($urandom_range(1)) begin
        frame_end = 1280 * $urandom_range(FRAME_BYTES / 1280 - 1, 1) + 5 * $urandom_range(6, 1);
      end
    end
    position = 0;
    while (position < frame_end) begin
      packet_t packet;
      int length;
      length = 5 * $urandom_range(300, 1);
      if (position + length > frame_end) begin
        length = frame_end - position;
      end
      packet.index = index;
      packet.start = position;
      packet.length = length;
      packet.marker = (position + length == frame_end) && ($urandom_range(99) >= no_marker_percent);
      packet.lost = $urandom_range(99) < loss_percent;
      if (packet.marker && $urandom_range(99) < marker_loss_percent) begin
        packet.lost = 1;
      end
      plans[flow].push_back(packet);
      if (plans[flow].size() > 1 && !plans[flow][plans[flow].size() - 2].lost && plans[flow][plans[flow].size() - 2].start >= 0 && plans[flow][plans[flow].size() - 2].index == index && $urandom_range(99) < duplicate_percent) begin
        packet_t again;
        again = plans[flow][plans[flow].size() - 2];
        again.marker = 0;
        again.lost = 0;
        again.start = -again.start - 1;
        plans[flow].push_back(again);
      end
      position += length;
    end
  endfunction

  // Send frames of several flows, one packet at a time from a random flow
  task automatic run_frames(int flow_count, int frame_count, int first_number);
    int remaining;
    for (int flow = 0; flow < flow_count; flow++) begin
      for (int number = first_number; number < first_number + frame_count; number++) begin
        plan_frame(flow, number);
      end
    end
    remaining = flow_count;
    while (remaining > 0) begin
      int flow;
      packet_t packet;
      flow = $urandom_range(flow_count - 1);
      if (plans[flow].size() == 0) begin
        continue;
      end
      packet = plans[flow].pop_front();
      if (packet.start < 0) begin
        // A duplicate lies behind the writer and is ignored, so it counts nothing.
        send_duplicate(packet.index, -packet.start - 1, packet.length);
      end else begin
        send_packet(packet.index, packet.start, packet.length, packet.marker, packet.lost);
      end
      if (plans[flow].size() == 0) begin
        remaining--;
      end
    end
  endtask

  task automatic send_duplicate(int index, int start, int length);
    send_packet(index, start, length, 0, 0, 0);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (pay_valid || write_outstanding != '0 || mem_wvalid || mem_awvalid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic report(string name);
    $display("[%0t] %s: frames started %0d, completed %0d, discarded %0d, bursts %0d, zero-strobe bursts %0d, first beats checked %0d, parser stalled %0d of %0d cycles, errors %0d",
      $time, name, frames_started, frames_completed, frames_discarded, u_memory.bursts_written, u_memory.zero_bursts, u_memory.first_beats_checked, stalled_cycles, offered_cycles, errors);
    offered_cycles = 0;
    stalled_cycles = 0;
  endtask

  task automatic check_all_completed();
    foreach (frames[index]) begin
      if (frames[index].started && frames[index].buffer != 3 && !frames[index].completed) begin
        fail($sformatf("flow %0d frame %0d started but never completed", frames[index].flow, frames[index].number));
      end
      if (!frames[index].started && frame_has_word(index) && sent_frames[frames[index].flow].size() == 0) begin
        fail($sformatf("flow %0d frame %0d had data but never started", frames[index].flow, frames[index].number));
      end
    end
  endtask

  initial begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      next_buffer[flow] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    flow_accept <= '1;

    $display("[%0t] clean frames, four flows, no stalls", $time);
    beat_gap = 0;
    run_frames(TEST_FLOWS, 2, 0);
    wait_idle();
    check_all_completed();
    report("clean");

    $display("[%0t] lost packets, lost markers, duplicates, memory stalls", $time);
    loss_percent = 8;
    marker_loss_percent = 50;
    duplicate_percent = 5;
    short_percent = 40;
    beat_gap = 20;
    u_memory.aw_stall = 30;
    u_memory.w_stall = 30;
    u_memory.b_delay = 40;
    run_frames(TEST_FLOWS, 3, 2);
    wait_idle();
    report("damaged");

    $display("[%0t] every flow disabled and enabled again, open frames closed", $time);
    flow_accept <= '0;
    repeat (50) @(posedge clk);
    wait_idle();
    if (flow_busy != '0) begin
      fail($sformatf("flows %b still busy after the drain", flow_busy));
    end
    flow_accept <= '1;
    report("drain");

    $display("[%0t] frame ending 12 bytes into its fourth burst", $time);
    short_percent = 0;
    begin
      int zero_before;
      zero_before = u_memory.zero_bursts;
      loss_percent = 0;
      marker_loss_percent = 0;
      duplicate_percent = 0;
      forced_end = 780;
      run_frames(1, 1, 20);
      forced_end = 0;
      wait_idle();
      if (u_memory.zero_bursts != zero_before + 1) begin
        fail("the frame did not end with one empty burst");
      end
    end
    report("empty tail");

    $display("[%0t] frame without a marker ends at its last word", $time);
    begin
      loss_percent = 0;
      no_marker_percent = 100;
      run_frames(1, 1, 21);
      no_marker_percent = 0;
      wait_idle();
      foreach (frames[index]) begin
        if (frames[index].flow == 0 && frames[index].number == 21 && !frames[index].completed) begin
          fail("frame without a marker did not complete at its last word");
        end
      end
    end
    report("last word");

    $display("[%0t] burst that receives only part of a word", $time);
    begin
      int index;
      frame_t record;
      int zero_before;
      record.flow = 2;
      record.number = 22;
      record.buffer = -1;
      record.started = 0;
      record.completed = 0;
      record.delivered = new[FRAME_WORDS];
      frames.push_back(record);
      index = frames.size() - 1;
      sent_frames[2].push_back(index);
      zero_before = u_memory.zero_bursts;
      // Bytes 600 to 619 land in burst 2, which gets no whole word and must not be sent.
      send_packet(index, 0, 300, 0, 0);
      send_packet(index, 600, 20, 0, 0);
      for (int start = 1000; start < FRAME_BYTES; start += 1000) begin
        send_packet(index, start, (start + 1000 > FRAME_BYTES) ? FRAME_BYTES - start : 1000, start + 1000 >= FRAME_BYTES, 0);
      end
      wait_idle();
      if (!frames[index].completed) begin
        fail("frame with a partial burst did not complete");
      end
      if (u_memory.zero_bursts != zero_before) begin
        fail("a burst without a whole word was sent");
      end
    end
    report("partial burst");

    $display("[%0t] discarded frames and zero-wait memory", $time);
    loss_percent = 3;
    marker_loss_percent = 0;
    duplicate_percent = 0;
    short_percent = 0;
    beat_gap = 0;
    u_memory.aw_stall = 0;
    u_memory.w_stall = 0;
    u_memory.b_delay = 0;
    discard_every = 3;
    run_frames(TEST_FLOWS, 3, 5);
    wait_idle();
    report("discard");

    $display("[%0t] flow disabled in mid-frame", $time);
    discard_every = 0;
    loss_percent = 0;
    begin
      int index;
      int half;
      plan_frame(1, 8);
      index = plans[1][0].index;
      half = plans[1].size() / 2;
      for (int k = 0; k < half; k++) begin
        send_packet(index, plans[1][k].start, plans[1][k].length, 0, 0);
      end
      plans[1].delete();
      repeat (20) @(posedge clk);
      flow_accept[1] <= 1'b0;
      repeat (50) @(posedge clk);
      wait_idle();
      if (flow_busy[1] || write_outstanding[1]) begin
        fail("flow 1 still busy after its drain");
      end
      if (!frames[index].completed) begin
        fail("frame of the disabled flow was not closed");
      end
      flow_accept[1] <= 1'b1;
    end
    report("disable");

    $display("[%0t] every flow disabled, open frames closed", $time);
    flow_accept <= '0;
    repeat (50) @(posedge clk);
    wait_idle();
    if (flow_busy != '0 || write_outstanding != '0) begin
      fail($sformatf("flows still busy %b or writing %b after the drain", flow_busy, write_outstanding));
    end
    check_all_completed();
    report("drain");
    if (u_memory.protocol_errors != 0) begin
      fail($sformatf("%0d AXI protocol errors", u_memory.protocol_errors));
    end
    if (u_memory.zero_bursts > frames_completed) begin
      fail($sformatf("%0d zero-strobe bursts for %0d frames", u_memory.zero_bursts, frames_completed));
    end
    if (u_memory.first_beats_checked == 0) begin
      fail("first W beat rule never applied");
    end
    if (errors == 0) begin
      $display("ALIGNER TB PASS");
    end else begin
      $display("ALIGNER TB FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ALIGNER TB FAIL: timeout");
    $finish;
  end

endmodule
