// Header parser unit testbench

`timescale 1ns / 1ps

module parser_tb;

  import fsync_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Device under test
  logic                   fifo_valid = 1'b0;
  logic                   fifo_ready;
  logic [127:0]           fifo_data = '0;
  logic                   fifo_last = 1'b0;
  logic [FLOWS-1:0]       flow_accept = '1;
  logic [FLOWS-1:0][31:0] flow_dst_ip;
  logic [FLOWS-1:0][15:0] flow_dst_port;
  logic [LINE_BITS-1:0]   frame_lines = LINE_BITS'(720);
  logic                   pay_valid;
  logic                   pay_ready = 1'b1;
  logic [FLOW_BITS-1:0]   pay_flow;
  logic [127:0]           pay_data;
  logic [4:0]             pay_bytes;
  logic                   pay_first;
  logic [14:0]            pay_row;
  logic [14:0]            pay_offset;
  logic                   pay_packet_first;
  logic                   pay_packet_last;
  logic                   pay_marker;
  logic [31:0]            pay_timestamp;
  logic                   rtp_valid;
  logic [FLOW_BITS-1:0]   rtp_flow;
  logic [31:0]            rtp_timestamp;
  logic                   cfgreq_valid;
  logic                   cfgreq_ready = 1'b1;
  logic [127:0]           cfgreq_data;
  logic [4:0]             cfgreq_bytes;
  logic                   cfgreq_first;
  logic                   cfgreq_last;
  logic [31:0]            cfgreq_src_ip;
  logic [15:0]            cfgreq_src_port;
  logic [15:0]            cfgreq_length;
  logic [FLOWS-1:0]       packet_count_event;
  logic [FLOWS-1:0]       sequence_gap_event;
  logic                   parse_drop_event;

  // Parser clock gate as in the top level
  logic scan_enable = 1'b0;
  logic clock_enable;
  logic clk_parser;

  fsync_clock_gate u_parser_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (clk_parser)
  );

  fsync_parser dut (.*);

  // Flow table with 239.1.0.n and port 5000 + n for flow n, and flow 5's entry again for flow 6
  initial begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_dst_ip[flow] = 32'hEF01_0000 + 32'(flow);
      flow_dst_port[flow] = 16'(5000 + flow);
    end
    flow_dst_ip[6] = flow_dst_ip[5];
    flow_dst_port[6] = flow_dst_port[5];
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

  // What one packet should produce
  class Segment;
    byte unsigned bytes[$];
    int           row;
    int           offset;
  endclass

  class Expected;
    bit           video;
    int           flow;
    bit           marker;
    int unsigned  timestamp;
    Segment       segments[$];
    byte unsigned payload[$];
    int unsigned  source_ip;
    int           source_port;
  endclass

  Expected video_expected[$];
  Expected config_expected[$];
  int expected_drops = 0;
  int expected_packets[FLOWS];
  int expected_gaps[FLOWS];
  int frames_sent = 0;

  // Words in the ingress FIFO's format, a length word and then data words
  logic [127:0] word_queue[$];
  bit           last_queue[$];

  task automatic queue_frame(input byte unsigned frame[$]);
    logic [127:0] word;
    int words;
    words = (frame.size() + 15) / 16;
    word = '0;
    word[10:0] = 11'(frame.size());
    word[23:16] = 8'(words);
    word_queue.push_back(word);
    last_queue.push_back(1'b0);
    for (int index = 0; index < words; index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        int position;
        position = 16 * index + lane;
        word[8*lane +: 8] = (position < frame.size()) ? frame[position] : 8'($urandom());
      end
      word_queue.push_back(word);
      last_queue.push_back(index == words - 1);
    end
    frames_sent++;
  endtask

  // Packet description
  class Packet;
    bit           vlan = 1'b0;
    logic [15:0]  ethertype = 16'h0800;
    logic [7:0]   ip_first = 8'h45;
    logic [15:0]  fragment = 16'h4000;
    logic [7:0]   protocol = 8'd17;
    int unsigned  src_ip = 32'h0A00_0001;
    int unsigned  dst_ip = 32'hEF01_0000;
    int           src_port = 40000;
    int           dst_port = 5000;
    int           udp_adjust = 0;
    logic [7:0]   rtp_first = 8'h80;
    bit           marker = 1'b0;
    int unsigned  sequence_number = 0;
    int unsigned  timestamp = 0;
    int           srd_length[$];
    int           srd_row[$];
    int           srd_offset[$];
    bit           extra_continue = 1'b0;
    byte unsigned udp_payload[$];
    bit           raw = 1'b0;
    int           pad_to = 60;
  endclass

  function automatic void push16(ref byte unsigned frame[$], input int value);
    frame.push_back(8'(value >> 8));
    frame.push_back(8'(value));
  endfunction

  function automatic void push32(ref byte unsigned frame[$], input int unsigned value);
    push16(frame, int'(value >> 16));
    push16(frame, int'(value & 32'hFFFF));
  endfunction

  // Build a frame whose UDP payload is either raw bytes or an RTP video payload
  function automatic void build(input Packet packet, ref byte unsigned frame[$]);
    byte unsigned udp[$];
    frame.delete();
    for (int index = 0; index < 12; index++) begin
      frame.push_back(8'(index));
    end
    if (packet.vlan) begin
      push16(frame, 16'h8100);
      push16(frame, 16'h0064);
    end
    push16(frame, int'(packet.ethertype));
    if (packet.raw) begin
      udp = packet.udp_payload;
    end else begin
      udp.push_back(packet.rtp_first);
      udp.push_back({packet.marker, 7'd96});
      push16(udp, int'(packet.sequence_number & 32'hFFFF));
      push32(udp, packet.timestamp);
      push32(udp, 32'h1234_5678);
      push16(udp, int'(packet.sequence_number >> 16));
      for (int index = 0; index < packet.srd_length.size(); index++) begin
        bit more;
        more = (index != packet.srd_length.size() - 1) || packet.extra_continue;
        push16(udp, packet.srd_length[index]);
        push16(udp, packet.srd_row[index]);
        push16(udp, (int'(more) << 15) | packet.srd_offset[index]);
      end
      foreach (packet.udp_payload[index]) begin
        udp.push_back(packet.udp_payload[index]);
      end
    end
    frame.push_back(packet.ip_first);
    frame.push_back(8'd0);
    push16(frame, 20 + 8 + udp.size());
    push16(frame, 16'h1111);
    push16(frame, int'(packet.fragment));
    frame.push_back(8'd64);
    frame.push_back(packet.protocol);
    push16(frame, 0);
    push32(frame, packet.src_ip);
    push32(frame, packet.dst_ip);
    push16(frame, packet.src_port);
    push16(frame, packet.dst_port);
    push16(frame, 8 + udp.size() + packet.udp_adjust);
    push16(frame, 0);
    foreach (udp[index]) begin
      frame.push_back(udp[index]);
    end
    while (frame.size() < packet.pad_to) begin
      frame.push_back(8'h00);
    end
  endfunction

  // Fill a video packet's pixel data and its expected segments
  function automatic Expected video_packet(input Packet packet, input int flow, input int valid_segments);
    Expected expected = new();
    expected.video = 1'b1;
    expected.flow = flow;
    expected.marker = packet.marker;
    expected.timestamp = packet.timestamp;
    packet.udp_payload.delete();
    for (int index = 0; index < packet.srd_length.size(); index++) begin
      Segment segment = new();
      segment.row = packet.srd_row[index];
      segment.offset = packet.srd_offset[index];
      for (int position = 0; position < packet.srd_length[index]; position++) begin
        byte unsigned value;
        value = 8'($urandom());
        packet.udp_payload.push_back(value);
        segment.bytes.push_back(value);
      end
      if (index < valid_segments) begin
        expected.segments.push_back(segment);
      end
    end
    return expected;
  endfunction

  int unsigned next_sequence[FLOWS];
  bit          sequence_seen[FLOWS];

  // Offer a video packet
  // A valid_segments below the SRD count drops the rest.
  task automatic send_video(input Packet packet, input int flow, input int valid_segments);
    byte unsigned frame[$];
    Expected expected;
    expected = video_packet(packet, flow, valid_segments);
    build(packet, frame);
    queue_frame(frame);
    if (valid_segments > 0) begin
      video_expected.push_back(expected);
      expected_packets[flow]++;
      if (sequence_seen[flow] && packet.sequence_number != next_sequence[flow]) begin
        expected_gaps[flow]++;
      end
      sequence_seen[flow] = 1'b1;
      next_sequence[flow] = packet.sequence_number + 1;
    end
    if (valid_segments < packet.srd_length.size()) begin
      expected_drops++;
    end
  endtask

  task automatic send_dropped(input Packet packet);
    byte unsigned frame[$];
    if (!packet.raw && packet.srd_length.size() != 0) begin
      void'(video_packet(packet, 0, 0));
    end
    build(packet, frame);
    queue_frame(frame);
    expected_drops++;
  endtask

  task automatic send_config(input Packet packet, input int length);
    byte unsigned frame[$];
    Expected expected = new();
    packet.raw = 1'b1;
    packet.dst_port = 18003;
    packet.udp_payload.delete();
    for (int index = 0; index < length; index++) begin
      packet.udp_payload.push_back(8'($urandom()));
    end
    expected.video = 1'b0;
    expected.payload = packet.udp_payload;
    expected.source_ip = packet.src_ip;
    expected.source_port = packet.src_port;
    build(packet, frame);
    queue_frame(frame);
    config_expected.push_back(expected);
  endtask

  function automatic Packet video(input int flow, input bit vlan, input int segments, input int total);
    Packet packet = new();
    int left;
    packet.vlan = vlan;
    packet.dst_ip = 32'hEF01_0000 + flow;
    packet.dst_port = 5000 + flow;
    packet.timestamp = $urandom();
    packet.marker = $urandom_range(1);
    if (sequence_seen[flow]) begin
      packet.sequence_number = next_sequence[flow];
    end else begin
      packet.sequence_number = $urandom();
    end
    left = total;
    for (int index = 0; index < segments; index++) begin
      int length;
      length = (index == segments - 1) ? left : 5 * $urandom_range(left / 5 - (segments - index - 1), 1);
      left -= length;
      packet.srd_length.push_back(length);
      packet.srd_row.push_back($urandom_range(int'(frame_lines) - 1));
      packet.srd_offset.push_back(2 * $urandom_range((1280 - 2 * ((length + 4) / 5)) / 2));
    end
    return packet;
  endfunction

  // FIFO source, which offers a word until it is taken
  int source_percent = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready) begin
        void'(word_queue.pop_front());
        void'(last_queue.pop_front());
      end
      if (!(fifo_valid && !fifo_ready)) begin
        if (word_queue.size() != 0 && $urandom_range(99) < source_percent) begin
          fifo_valid <= 1'b1;
          fifo_data <= word_queue[0];
          fifo_last <= last_queue[0];
        end else begin
          fifo_valid <= 1'b0;
        end
      end
    end
  end

  // Sinks with optional stalls
  int pay_percent = 100;
  int config_percent = 100;

  always @(posedge clk) begin
    pay_ready <= $urandom_range(99) < pay_percent;
    cfgreq_ready <= $urandom_range(99) < config_percent;
  end

  // Payload checker
  Expected current_video;
  int      video_segment = 0;
  int      video_position = 0;
  bit      in_packet = 1'b0;
  int      packets_seen = 0;
  int      rtp_seen = 0;
  int      drop_seen = 0;
  int      counted_packets[FLOWS];
  int      counted_gaps[FLOWS];

  always @(posedge clk) begin
    if (pay_valid && pay_ready) begin
      if (pay_packet_first) begin
        check(!in_packet, "pay_packet_first inside a packet");
        check(video_expected.size() != 0, "no video packet expected");
        current_video = video_expected.pop_front();
        in_packet = 1'b1;
        video_segment = -1;
        check(pay_flow == FLOW_BITS'(current_video.flow), $sformatf("flow %0d, expected %0d", pay_flow, current_video.flow));
        check(pay_first, "packet starts with a segment");
      end
      check(in_packet, "chunk outside a packet");
      check(pay_marker == current_video.marker && pay_timestamp == current_video.timestamp, "marker and timestamp on every chunk");
      if (pay_first) begin
        if (video_segment >= 0) begin
          check(video_position == current_video.segments[video_segment].bytes.size(), "previous segment complete");
        end
        video_segment++;
        video_position = 0;
        check(int'(pay_row) == current_video.segments[video_segment].row
              && int'(pay_offset) == current_video.segments[video_segment].offset, "row and offset");
      end
      check(pay_bytes >= 5'd1 && pay_bytes <= 5'd16, "chunk size 1 to 16");
      for (int lane = 0; lane < int'(pay_bytes); lane++) begin
        check(pay_data[8*lane +: 8] == current_video.segments[video_segment].bytes[video_position],
              $sformatf("payload byte %0d of segment %0d", video_position, video_segment));
        video_position++;
      end
      if (video_position != current_video.segments[video_segment].bytes.size()) begin
        check(pay_bytes == 5'd16, "only a segment's last chunk is short");
      end
      if (pay_packet_last) begin
        check(video_segment == current_video.segments.size() - 1
              && video_position == current_video.segments[video_segment].bytes.size(), "packet ends after its last valid segment");
        in_packet = 1'b0;
        packets_seen++;
      end
    end
    if (rtp_valid) begin
      rtp_seen++;
      check(pay_valid && pay_packet_first && rtp_timestamp == pay_timestamp && rtp_flow == pay_flow,
            "rtp event with the first chunk");
    end
    if (parse_drop_event) begin
      drop_seen++;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      counted_packets[flow] += int'(packet_count_event[flow]);
      counted_gaps[flow] += int'(sequence_gap_event[flow]);
    end
  end

  // Configuration checker
  Expected current_config;
  int      config_position = 0;
  int      configs_seen = 0;

  always @(posedge clk) begin
    if (cfgreq_valid && cfgreq_ready) begin
      if (cfgreq_first) begin
        check(config_expected.size() != 0, "no configuration packet expected");
        current_config = config_expected.pop_front();
        config_position = 0;
        check(cfgreq_src_ip == current_config.source_ip && int'(cfgreq_src_port) == current_config.source_port,
              "configuration source");
        check(int'(cfgreq_length) == current_config.payload.size(), "configuration length");
      end
      for (int lane = 0; lane < int'(cfgreq_bytes); lane++) begin
        check(cfgreq_data[8*lane +: 8] == current_config.payload[config_position], "configuration byte");
        config_position++;
      end
      if (cfgreq_last) begin
        check(config_position == current_config.payload.size(), "configuration packet complete");
        configs_seen++;
      end
    end
  end

  task automatic drain();
    int quiet = 0;
    while (quiet < 50) begin
      @(posedge clk);
      quiet = (word_queue.size() == 0 && !pay_valid && !cfgreq_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic check_totals(input string what);
    bit counts_ok = 1'b1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (counted_packets[flow] != expected_packets[flow] || counted_gaps[flow] != expected_gaps[flow]) begin
        counts_ok = 1'b0;
      end
    end
    check(video_expected.size() == 0 && !in_packet, {what, ": every video packet delivered"});
    check(config_expected.size() == 0, {what, ": every configuration packet delivered"});
    check(drop_seen == expected_drops, $sformatf("%s: drops %0d, expected %0d", what, drop_seen, expected_drops));
    check(rtp_seen == packets_seen, {what, ": one rtp event per packet"});
    check(counts_ok, {what, ": per-flow packet and gap events"});
  endtask

  // Measure the cycles spent per packet with the FIFO always full
  task automatic measure(input string what, input int segments, input bit vlan, input int count);
    int start_cycle;
    int end_cycle;
    int cycle = 0;
    int start_seen;
    fork
      forever begin
        @(posedge clk);
        cycle++;
      end
    join_none
    start_seen = packets_seen;
    for (int index = 0; index < count; index++) begin
      Packet packet = video(index % 5, vlan, segments, 1200);
      send_video(packet, index % 5, segments);
    end
    wait (packets_seen == start_seen + 1);
    start_cycle = cycle;
    wait (packets_seen == start_seen + count);
    end_cycle = cycle;
    disable fork;
    $display("  %s: %.1f cycles per 1,200-byte packet, %.2f Gb/s of payload at 133.33 MHz",
             what, real'(end_cycle - start_cycle) / real'(count - 1),
             1200.0 * 8.0 * 133.333e6 / (real'(end_cycle - start_cycle) / real'(count - 1)) / 1.0e9);
  endtask

  Packet packet;

  // Parser clock edges, to see the gate shut
  int parser_edges = 0;

  always @(posedge clk_parser) begin
    parser_edges++;
  end

  // Offer a held frame a number of cycles after the parser clock enable first falls, with zero
  // landing in the cycle in which the gate shuts
  task automatic offer_at_gate_close(input int offset);
    source_percent = 100;
    packet = video(offset % 5, 1'b0, 1, 200);
    send_video(packet, offset % 5, 1);
    wait (word_queue.size() == 0);
    source_percent = 0;
    packet = new();
    send_config(packet, 8 + offset);
    @(negedge clk);
    while (clock_enable) begin
      @(negedge clk);
    end
    repeat (offset) @(negedge clk);
    source_percent = 100;
    @(posedge clk);
    #0.1;
    if (offset == 0) begin
      check(!u_parser_gate.gate_open && fifo_valid, "frame offered in the cycle in which the parser gate shuts");
    end
    drain();
    check_totals($sformatf("frame offered %0d cycles into the gate closing", offset));
  endtask

  initial begin
    $display("parser_tb: reset");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("parser_tb: video without and with a VLAN tag, one to three SRDs");
    for (int round = 0; round < 24; round++) begin
      int flow;
      flow = round % 6;
      packet = video(flow, round % 2 == 1, 1 + (round / 2) % 3, $urandom_range(1400, 100));
      send_video(packet, flow, packet.srd_length.size());
    end
    drain();
    check_totals("mixed video");

    $display("parser_tb: very short segments");
    packet = video(1, 1'b0, 3, 30);
    packet.srd_length[0] = 5;
    packet.srd_length[1] = 5;
    packet.srd_length[2] = 20;
    send_video(packet, 1, 3);
    packet = video(2, 1'b1, 2, 16);
    packet.srd_length[0] = 10;
    packet.srd_length[1] = 6;
    send_video(packet, 2, 2);
    drain();
    check_totals("short segments");

    $display("parser_tb: non-IP, padded short UDP and unmatched frames between video");
    packet = new();
    packet.raw = 1'b1;
    packet.ethertype = 16'h0806;
    packet.udp_payload = '{8'd1, 8'd2, 8'd3};
    send_dropped(packet);
    packet = video(3, 1'b0, 1, 600);
    send_video(packet, 3, 1);
    packet = new();
    packet.raw = 1'b1;
    packet.dst_ip = 32'hEF01_0003;
    packet.dst_port = 5003;
    packet.udp_payload = '{8'd9, 8'd9};
    send_dropped(packet);
    packet = video(3, 1'b1, 2, 1000);
    send_video(packet, 3, 2);
    packet = video(4, 1'b0, 1, 400);
    packet.dst_port = 6000;
    send_dropped(packet);
    packet = video(4, 1'b1, 1, 400);
    packet.dst_ip = 32'hEF01_0099;
    send_dropped(packet);
    drain();
    check_totals("other traffic");

    $display("parser_tb: configuration packets");
    packet = new();
    send_config(packet, 4);
    packet = new();
    packet.vlan = 1'b1;
    packet.src_ip = 32'hC0A8_0102;
    packet.src_port = 1234;
    send_config(packet, 236);
    packet = video(0, 1'b0, 2, 900);
    send_video(packet, 0, 2);
    packet = new();
    packet.dst_ip = 32'hEF01_0002;
    send_config(packet, 60);
    packet = new();
    packet.vlan = 1'b1;
    send_config(packet, 17);
    drain();
    check_totals("configuration");

    $display("parser_tb: bad headers");
    packet = video(1, 1'b0, 1, 100);
    packet.ip_first = 8'h46;
    send_dropped(packet);
    packet = video(1, 1'b1, 1, 100);
    packet.fragment = 16'h2000;
    send_dropped(packet);
    packet = video(1, 1'b0, 1, 100);
    packet.fragment = 16'h0001;
    send_dropped(packet);
    packet = video(1, 1'b0, 1, 100);
    packet.protocol = 8'd6;
    send_dropped(packet);
    packet = video(1, 1'b0, 1, 100);
    packet.rtp_first = 8'hA0;
    send_dropped(packet);
    packet = video(1, 1'b1, 1, 100);
    packet.rtp_first = 8'h81;
    send_dropped(packet);
    packet = video(1, 1'b0, 1, 100);
    packet.udp_adjust = 200;
    send_dropped(packet);
    packet = video(1, 1'b0, 3, 300);
    packet.extra_continue = 1'b1;
    send_dropped(packet);
    packet = new();
    packet.raw = 1'b1;
    packet.vlan = 1'b1;
    packet.ethertype = 16'h86DD;
    packet.udp_payload = '{8'd0};
    send_dropped(packet);
    packet = new();
    packet.dst_port = 18003;
    packet.raw = 1'b1;
    packet.udp_adjust = 40;
    packet.udp_payload = '{8'd7, 8'd7, 8'd7, 8'd7};
    send_dropped(packet);
    drain();
    check_totals("bad headers");

    $display("parser_tb: bad SRDs drop the rest of the packet");
    packet = video(2, 1'b0, 1, 100);
    packet.srd_row[0] = int'(frame_lines);
    send_video(packet, 2, 0);
    packet = video(2, 1'b1, 2, 200);
    packet.srd_offset[1] = 3;
    send_video(packet, 2, 1);
    packet = video(2, 1'b0, 3, 300);
    packet.srd_offset[2] = 1278;
    packet.srd_length[2] = 10;
    send_video(packet, 2, 2);
    packet = video(2, 1'b0, 2, 200);
    packet.srd_length[1] = 0;
    send_video(packet, 2, 1);
    packet = video(2, 1'b1, 3, 300);
    packet.srd_row[1] = 32767;
    send_video(packet, 2, 1);
    packet = video(2, 1'b0, 1, 1440);
    packet.srd_offset[0] = 704;
    send_video(packet, 2, 1);
    packet = video(2, 1'b1, 1, 1440);
    packet.srd_offset[0] = 706;
    send_video(packet, 2, 0);
    packet = video(2, 1'b0, 1, 100);
    packet.udp_adjust = -1;
    send_dropped(packet);
    drain();
    check_totals("bad SRDs");

    $display("parser_tb: flow_accept, lowest flow wins, sequence gaps");
    flow_accept = 8'b1111_1101;
    packet = video(1, 1'b0, 1, 100);
    send_dropped(packet);
    packet = video(5, 1'b0, 1, 100);
    send_video(packet, 5, 1);
    drain();
    flow_accept = 8'b1101_1111;
    packet = video(5, 1'b1, 1, 100);
    send_video(packet, 6, 1);
    drain();
    flow_accept = '1;
    packet = video(7, 1'b0, 1, 100);
    send_video(packet, 7, 1);
    packet = video(7, 1'b0, 1, 100);
    packet.sequence_number = packet.sequence_number + 5;
    send_video(packet, 7, 1);
    packet = video(7, 1'b1, 1, 100);
    packet.sequence_number = packet.sequence_number + 32'h0001_0000;
    send_video(packet, 7, 1);
    packet = video(7, 1'b0, 1, 100);
    packet.sequence_number = 32'hFFFF_FFFF;
    send_video(packet, 7, 1);
    packet = video(7, 1'b1, 1, 100);
    send_video(packet, 7, 1);
    drain();
    check(next_sequence[7] == 32'd1, "sequence wraps from all ones");
    check_totals("flow table and sequence");

    $display("parser_tb: random source gaps and sink stalls");
    source_percent = 70;
    pay_percent = 55;
    config_percent = 30;
    for (int round = 0; round < 40; round++) begin
      int flow;
      flow = $urandom_range(5);
      if (round % 9 == 4) begin
        packet = new();
        packet.vlan = $urandom_range(1);
        send_config(packet, $urandom_range(240, 4));
      end else begin
        packet = video(flow, $urandom_range(1), $urandom_range(3, 1), $urandom_range(1500, 30));
        send_video(packet, flow, packet.srd_length.size());
      end
    end
    drain();
    check_totals("stalls");

    $display("parser_tb: parser clock gate");
    source_percent = 100;
    pay_percent = 100;
    config_percent = 100;
    drain();
    begin
      int start_edges;
      start_edges = parser_edges;
      repeat (100) @(posedge clk);
      check(parser_edges == start_edges, $sformatf("%0d parser clock edges while idle", parser_edges - start_edges));
    end
    for (int offset = 0; offset < 3; offset++) begin
      offer_at_gate_close(offset);
    end

    // A flow disabled and enabled again while the parser clock is shut forgets its sequence number
    packet = video(7, 1'b0, 1, 100);
    send_video(packet, 7, 1);
    drain();
    flow_accept[7] = 1'b0;
    repeat (3) @(posedge clk);
    flow_accept[7] = 1'b1;
    sequence_seen[7] = 1'b0;
    packet = video(7, 1'b0, 1, 100);
    packet.sequence_number = next_sequence[7] + 9;
    send_video(packet, 7, 1);
    drain();
    check_totals("flow enabled again while the parser clock is shut");

    $display("parser_tb: throughput");
    source_percent = 100;
    pay_percent = 100;
    config_percent = 100;
    measure("one SRD, no tag, sink always ready", 1, 1'b0, 40);
    measure("two SRDs, no tag, sink always ready", 2, 1'b0, 40);
    measure("two SRDs, VLAN tag, sink always ready", 2, 1'b1, 40);
    measure("three SRDs, VLAN tag, sink always ready", 3, 1'b1, 40);
    pay_percent = 60;
    measure("two SRDs, no tag, sink ready 60 percent", 2, 1'b0, 40);
    pay_percent = 100;
    drain();
    check_totals("throughput");

    $display("parser_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "parser_tb failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "parser_tb: watchdog expired");
  end

endmodule
