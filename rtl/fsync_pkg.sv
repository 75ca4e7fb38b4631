// Frame synchronizer constants

package fsync_pkg;

  // Flows and words
  localparam int FLOWS = 8;
  localparam int FLOW_BITS = 3;
  localparam int WORD_BITS = 256;
  localparam int WORD_BYTES = 32;
  localparam int BEATS = 8;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int PIXEL_BITS = 20;

  // Frame geometry in DRAM
  localparam int ROW_BYTES = 3200;
  localparam int LINE_PIXELS = 1280;
  localparam int ROW_WORDS = ROW_BYTES / WORD_BYTES;
  localparam int LINE_BITS = 11;
  localparam int BURST_INDEX_BITS = 14;
  localparam int BUFFERS = 3;
  localparam logic [31:0] FRAME_STRIDE = 32'h0040_0000;
  localparam logic [31:0] FLOW_STRIDE = 32'h0100_0000;

  // AXI4 constants
  localparam logic [7:0] AXI_LEN = 8'd7;
  localparam logic [2:0] AXI_SIZE = 3'd5;
  localparam logic [1:0] AXI_INCR = 2'b01;
  localparam logic [1:0] AXI_OKAY = 2'b00;

  // Configuration packets
  localparam logic [15:0] CONFIG_UDP_PORT = 16'd18003;
  localparam int ANSWER_WORDS = 32;

  // Station time
  localparam int NS_BITS = 30;
  localparam int PHASE_BITS = 25;

endpackage
