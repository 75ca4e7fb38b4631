// Testbench constants and packet builders

`timescale 1ns / 1ps

package fsync_tb_pkg;

  // Clock periods in ns
  localparam real NET_PERIOD = 12.8;
  localparam real VID_PERIOD = 13.468;

  // Block geometry
  localparam int FLOWS = 8;
  localparam int ROW_BYTES = 3200;
  localparam int ROW_WORDS = 100;
  localparam int LINE_PIXELS = 1280;
  localparam int BUFFERS = 3;
  localparam int BURST_WORDS = 8;
  localparam int ANSWER_FIFO_WORDS = 32;
  localparam int MAX_COMMANDS = 29;
  localparam logic [19:0] BLACK = {10'h040, 10'h200};

  // Register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_VERSION = 'h001;
  localparam int REG_FLOW_ENABLE = 'h002;
  localparam int REG_FLOW_STATUS = 'h003;
  localparam int REG_DRAM_BASE = 'h004;
  localparam int REG_FRAME_LINES = 'h005;
  localparam int REG_H_TOTAL = 'h006;
  localparam int REG_H_ACTIVE_START = 'h007;
  localparam int REG_H_SYNC_WIDTH = 'h008;
  localparam int REG_V_TOTAL = 'h009;
  localparam int REG_V_ACTIVE_START = 'h00A;
  localparam int REG_V_SYNC_WIDTH = 'h00B;
  localparam int REG_GUARD_NS = 'h00C;
  localparam int REG_WINDOW_NS = 'h00D;
  localparam int REG_DPLL_CONTROL = 'h00E;
  localparam int REG_OVERFLOW_DROPS = 'h010;
  localparam int REG_ERROR_DROPS = 'h011;
  localparam int REG_PARSE_DROPS = 'h012;
  localparam int REG_CONFIG_DROPS = 'h013;
  localparam int REG_AXI_ERRORS = 'h014;
  localparam int REG_UNDERRUN = 'h015;
  localparam int REG_DST_IP = 'h0;
  localparam int REG_DST_PORT = 'h1;
  localparam int REG_PACKETS = 'h2;
  localparam int REG_SEQUENCE_GAPS = 'h3;
  localparam int REG_FRAME_DROPS = 'h4;
  localparam int REG_FRAME_REPEATS = 'h5;
  localparam int REG_FRAME_ERRORS = 'h6;
  localparam int REG_PHASE = 'h7;
  localparam int REG_FREQUENCY = 'h8;
  localparam int REG_LOCKED = 'h9;

  localparam logic [31:0] ID_VALUE = 32'h4653_5943;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  function automatic int flow_reg(int flow, int offset);
    return 'h100 + 16 * flow + offset;
  endfunction

  // Frame geometry written through configuration
  typedef struct {
    int lines;
    int h_total;
    int h_active_start;
    int h_sync_width;
    int v_total;
    int v_active_start;
    int v_sync_width;
    int pulse_cycles;
  } geometry_t;

  // Network addresses of the bench
  localparam logic [47:0] BLOCK_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [47:0] SENDER_MAC = 48'h02_00_5E_20_00_02;
  localparam logic [31:0] SENDER_IP = 32'h0A00_0009;
  localparam logic [31:0] CONTROL_IP = 32'h0A00_00C8;
  localparam logic [15:0] CONTROL_PORT = 16'd40404;
  localparam logic [15:0] CONFIG_PORT = 16'd18003;

  function automatic logic [31:0] flow_ip(int flow);
    return 32'hEF0A_0000 + 32'(flow) + 32'h100;
  endfunction

  function automatic logic [15:0] flow_port(int flow);
    return 16'(20000 + 2 * flow);
  endfunction

  // Data patterns, kept as class methods so that the simulator compiles each one once
  class data_ops;

    static function logic [31:0] mix(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7FEB_352D;
      x = x ^ (x >> 15);
      x = x * 32'h846C_A68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function logic [7:0] frame_byte(int flow, int frame, int position, bit virus);
      logic [31:0] x;
      if (virus) begin
        x = mix(32'(flow) * 32'h0101_0001 ^ 32'(frame) * 32'h9E37_79B9 ^ 32'(position & 31));
        return x[7:0] ^ (((position >> 5) & 1) != 0 ? 8'hFF : 8'h00);
      end
      x = mix(32'(position) * 32'h9E37_79B9 ^ 32'(frame) * 32'h85EB_CA77 ^ 32'(flow) * 32'hC2B2_AE3D ^ 32'h27D4_EB2F);
      return x[7:0] ^ x[23:16];
    endfunction

    static function logic [255:0] frame_word(int flow, int frame, int word, bit virus);
      logic [255:0] data;
      for (int k = 0; k < 32; k++) begin
        data[8*k +: 8] = frame_byte(flow, frame, 32 * word + k, virus);
      end
      return data;
    endfunction

    static function logic [255:0] filler_word(logic [31:0] word_address);
      logic [255:0] data;
      for (int k = 0; k < 8; k++) begin
        data[32*k +: 32] = mix(word_address * 8 + 32'(k) ^ 32'h5A5A_0000);
      end
      return data;
    endfunction
  endclass

  // Mix a 32-bit value into a well-spread hash
  function automatic logic [31:0] mix(logic [31:0] value);
    return data_ops::mix(value);
  endfunction

  // Pixel byte of a frame at a frame byte position
  // Virus data repeats one pattern per frame and inverts every bit from one 32-byte word to the next.
  function automatic logic [7:0] frame_byte(int flow, int frame, int position, bit virus);
    return data_ops::frame_byte(flow, frame, position, virus);
  endfunction

  function automatic logic [255:0] frame_word(int flow, int frame, int word, bit virus);
    return data_ops::frame_word(flow, frame, word, virus);
  endfunction

  // Content of DRAM that no frame has written
  function automatic logic [255:0] filler_word(logic [31:0] word_address);
    return data_ops::filler_word(word_address);
  endfunction

  // Pixels of a pixel group, first pixel {Y0, Cb}, second {Y1, Cr}
  function automatic logic [39:0] pixels_of_group(logic [39:0] group);
    return {group[29:20], group[39:30], group[9:0], group[19:10]};
  endfunction

  // Ethernet frame under construction
  class packet;
    logic [7:0] bytes[$];
    bit tuser;
    bit config_request;
    int flow;
    int frame;
    int payload_bytes;
    int first_byte;
    int end_byte;
    logic [31:0] rtp_sequence;
    bit expected_accept;
    bit fate_unknown;
    int enable_write;
    int probe_flow;

    function new();
      tuser = 0;
      config_request = 0;
      flow = -1;
      frame = -1;
      payload_bytes = 0;
      first_byte = 0;
      end_byte = 0;
      rtp_sequence = 0;
      expected_accept = 1;
      fate_unknown = 0;
      enable_write = -1;
      probe_flow = -1;
    endfunction

    function void put8(logic [7:0] value);
      bytes.push_back(value);
    endfunction

    function void put16(logic [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void put32(logic [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void put48(logic [47:0] value);
      put16(value[47:32]);
      put32(value[31:0]);
    endfunction

    function void set16(int position, logic [15:0] value);
      bytes[position] = value[15:8];
      bytes[position + 1] = value[7:0];
    endfunction

    // Write Ethernet, optional VLAN tag and IPv4 and UDP headers, and return the IPv4 header position
    function int open_udp(logic [31:0] source_ip, logic [31:0] destination_ip, logic [15:0] source_port,
                          logic [15:0] destination_port, bit vlan);
      int ip_start;
      put48(BLOCK_MAC);
      put48(SENDER_MAC);
      if (vlan) begin
        put16(16'h8100);
        put16(16'h2064);
      end
      put16(16'h0800);
      ip_start = bytes.size();
      put16(16'h4500);
      put16(16'h0000);
      put16(16'h1234);
      put16(16'h4000);
      put16(16'h4011);
      put16(16'h0000);
      put32(source_ip);
      put32(destination_ip);
      put16(source_port);
      put16(destination_port);
      put16(16'h0000);
      put16(16'h0000);
      return ip_start;
    endfunction

    // Fill in the IPv4 and UDP lengths and the IPv4 checksum
    function void close_udp(int ip_start);
      int ip_length;
      logic [31:0] sum;
      ip_length = bytes.size() - ip_start;
      set16(ip_start + 2, 16'(ip_length));
      set16(ip_start + 24, 16'(ip_length - 20));
      sum = 0;
      for (int k = 0; k < 20; k += 2) begin
        sum += {bytes[ip_start + k], bytes[ip_start + k + 1]};
      end
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      set16(ip_start + 10, ~sum[15:0]);
    endfunction

    // Pad to the Ethernet minimum of 60 bytes without the FCS
    function void pad();
      while (bytes.size() < 60) begin
        put8(8'h00);
      end
    endfunction
  endclass

  // Configuration command list of one request
  class config_request;
    logic [15:0] tag;
    logic [3:0] opcode[$];
    logic [15:0] address[$];
    logic [31:0] value[$];
    int length_error;
    int count_override;
    bit vlan;

    function new(logic [15:0] request_tag);
      tag = request_tag;
      length_error = 0;
      count_override = -1;
      vlan = 0;
    endfunction

    function void read(int register_address);
      opcode.push_back(4'd1);
      address.push_back(16'(register_address));
      value.push_back(32'h0);
    endfunction

    function void write(int register_address, logic [31:0] data);
      opcode.push_back(4'd2);
      address.push_back(16'(register_address));
      value.push_back(data);
    endfunction

    function int count();
      return opcode.size();
    endfunction

    function packet build(bit pad_short);
      packet frame;
      int ip_start;
      int count_field;
      frame = new();
      frame.config_request = 1;
      ip_start = frame.open_udp(CONTROL_IP, 32'hC0A8_0101, CONTROL_PORT, CONFIG_PORT, vlan);
      count_field = count_override >= 0 ? count_override : opcode.size();
      frame.put32({tag, 8'h00, 8'(count_field)});
      foreach (opcode[k]) begin
        frame.put32({opcode[k], 12'h000, address[k]});
        if (opcode[k] == 4'd2) begin
          frame.put32(value[k]);
          if (address[k] == 16'(REG_FLOW_ENABLE)) begin
            frame.enable_write = int'(value[k][7:0]);
          end
        end
      end
      for (int k = 0; k < length_error; k++) begin
        frame.put8(8'hEE);
      end
      for (int k = 0; k < -length_error; k++) begin
        void'(frame.bytes.pop_back());
      end
      frame.close_udp(ip_start);
      if (pad_short) begin
        frame.pad();
      end
      return frame;
    endfunction
  endclass

  // Frames that no flow takes
  function automatic packet arp_frame();
    packet frame;
    frame = new();
    frame.put48(48'hFFFF_FFFF_FFFF);
    frame.put48(SENDER_MAC);
    frame.put16(16'h0806);
    frame.put32(32'h0001_0800);
    frame.put32(32'h0604_0001);
    frame.put48(SENDER_MAC);
    frame.put32(SENDER_IP);
    frame.put48(48'h0);
    frame.put32(32'hC0A8_0101);
    frame.pad();
    return frame;
  endfunction

  function automatic packet short_udp_frame(logic [15:0] destination_port);
    packet frame;
    int ip_start;
    frame = new();
    ip_start = frame.open_udp(SENDER_IP, flow_ip(0), 16'd5004, destination_port, 0);
    frame.put32(32'hDEAD_BEEF);
    frame.close_udp(ip_start);
    frame.pad();
    return frame;
  endfunction

  // Video frames with one defect each, which the parser must drop whole
  localparam int MALFORMED_KINDS = 13;

  function automatic packet malformed_frame(int kind, int flow, logic [31:0] timestamp);
    packet frame;
    int ip_start;
    frame = new();
    if (kind == 9) begin
      frame.put48(BLOCK_MAC);
      frame.put48(SENDER_MAC);
      frame.put16(16'h8100);
      frame.put16(16'h0064);
      frame.put16(16'h0806);
      for (int k = 0; k < 46; k++) begin
        frame.put8(8'(k));
      end
      return frame;
    end
    ip_start = frame.open_udp(SENDER_IP, flow_ip(flow), 16'd5004, flow_port(flow), 0);
    if (kind == 1) begin
      frame.put32(32'h0000_0000);
    end
    frame.put8(kind == 3 ? 8'h40 : kind == 4 ? 8'hA0 : kind == 5 ? 8'h90 : kind == 6 ? 8'h81 : 8'h80);
    frame.put8(8'd96);
    frame.put16(16'hBEEF);
    frame.put32(timestamp);
    frame.put32(32'h0000_1000 + 32'(flow));
    if (kind == 6) begin
      frame.put32(32'h1234_5678);
    end
    frame.put16(16'h0000);
    frame.put16(kind == 11 ? 16'd0 : 16'd100);
    frame.put16(kind == 7 ? 16'd100 : 16'd0);
    frame.put16(kind == 8 ? 16'd1270 : kind == 12 ? 16'h8000 : 16'd0);
    if (kind == 12) begin
      frame.put48({16'd100, 16'd1, 16'h8000});
      frame.put48({16'd100, 16'd2, 16'h8000});
    end
    for (int k = 0; k < (kind == 12 ? 300 : 100); k++) begin
      frame.put8(8'hA5);
    end
    frame.close_udp(ip_start);

    // Break the IPv4 header after the lengths and the checksum are in
    case (kind)
      0: frame.bytes[ip_start + 9] = 8'd6;
      1: frame.bytes[ip_start] = 8'h46;
      2: frame.bytes[ip_start + 6] = 8'h60;
      10: frame.set16(ip_start + 24, 16'(frame.bytes.size() - ip_start));
      default: begin
      end
    endcase
    return frame;
  endfunction

  // Short video packet with one sample row data header of 20 bytes at the start of row 0
  function automatic packet probe_frame(logic [31:0] destination_ip, logic [15:0] destination_port, int number);
    packet frame;
    int ip_start;
    frame = new();
    ip_start = frame.open_udp(SENDER_IP, destination_ip, 16'd5004, destination_port, 0);
    frame.put8(8'h80);
    frame.put8(8'd96);
    frame.put16(16'(number));
    frame.put32(32'h7000_0000 + 32'(number));
    frame.put32(32'h0000_2000);
    frame.put16(16'h0000);
    frame.put48({16'd20, 16'd0, 16'd0});
    for (int k = 0; k < 20; k++) begin
      frame.put8(8'(k + 1));
    end
    frame.close_udp(ip_start);
    return frame;
  endfunction

  // A frame cut short after a number of bytes of a UDP frame, as a MAC would never pad it
  function automatic packet runt_frame(int length);
    packet frame;
    frame = short_udp_frame(16'd9999);
    while (frame.bytes.size() > length) begin
      void'(frame.bytes.pop_back());
    end
    return frame;
  endfunction

  // Answer word as it appears on cfg_axis_tdata
  function automatic logic [31:0] wire_word(logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

endpackage
