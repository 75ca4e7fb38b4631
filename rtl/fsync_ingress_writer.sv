// Ingress FIFO write side

module fsync_ingress_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         net_core_rst_n,

  input  logic [127:0] rx_axis_tdata,
  input  logic [15:0]  rx_axis_tkeep,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tuser,
  input  logic         rx_axis_tvalid,
  output logic         rx_axis_tready,

  output logic         ram_men,
  output logic         ram_wen,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_din,

  input  logic         core_request,
  input  logic         core_acknowledge,
  output logic         request,
  output logic         acknowledge,
  input  logic [8:0]   read_pointer_gray,
  output logic [7:0]   frame_count_gray,
  output logic [2:0]   overflow_count_gray,
  output logic [2:0]   error_count_gray
);

  localparam logic [10:0] MAX_FRAME_BYTES = 11'd1522;
  localparam logic [7:0]  MAX_FRAME_WORDS = 8'd96;

  // Input registers at the west edge
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic         beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_data <= rx_axis_tdata;
      beat_keep <= rx_axis_tkeep;
      beat_last <= rx_axis_tlast;
      beat_user <= rx_axis_tuser;
      beat_valid <= rx_axis_tvalid & rx_axis_tready;
    end
  end

  // Flush handshake with the core side
  logic open;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (core_acknowledge) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= core_request;
    end
  end

  assign clear = request | acknowledge | core_request;
  assign open = ~clear & ~core_acknowledge;

  // Register the core reset
  // Its synchronizer asserts it between net_clk edges. It is taken here as data and never on the
  // reset pin of the ready flip-flop, so that tready changes only on an edge and the MAC and
  // beat_valid always see the same handshake.
  logic core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= net_core_rst_n;
    end
  end

  // Drive the ready output
  // The cycle after an accepted tlast is kept free for the length word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_axis_tready <= 1'b0;
    end else begin
      rx_axis_tready <= core_running & open & ~(rx_axis_tvalid & rx_axis_tready & rx_axis_tlast);
    end
  end

  // Read pointer from the core, one stage after the handshake flags
  logic [8:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        read_pointer[bit_index] <= ^(read_pointer_gray >> bit_index);
      end
    end
  end

  // Frame state
  logic [8:0]  start_pointer;
  logic [8:0]  write_pointer;
  logic [10:0] byte_count;
  logic [7:0]  word_count;
  logic        frame_error;
  logic        frame_overflow;
  logic        finish;
  logic        discard;
  logic        mac_in_frame;
  logic [7:0]  frame_count;
  logic [2:0]  overflow_count;
  logic [2:0]  error_count;

  logic [4:0]  keep_bytes;
  logic [8:0]  used_words;
  logic        space;
  logic        word_limit;
  logic        take_beat;
  logic        write_beat;
  logic        frame_good;
  logic        write_length;
  logic        drop_frame;
  logic        mac_in_frame_next;

  always_comb begin
    keep_bytes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      keep_bytes = keep_bytes + {4'd0, beat_keep[lane]};
    end
  end

  assign used_words = write_pointer - read_pointer;
  assign space = used_words < 9'd256;
  assign word_limit = (word_count == MAX_FRAME_WORDS);
  assign take_beat = beat_valid & open & ~discard;
  assign write_beat = take_beat & ~frame_error & ~frame_overflow & space & ~word_limit;
  assign frame_good = ~frame_error & ~frame_overflow & (byte_count <= MAX_FRAME_BYTES);
  assign write_length = finish & open & frame_good;
  assign drop_frame = finish & open & ~frame_good;
  assign mac_in_frame_next = beat_valid ? ~beat_last : mac_in_frame;

  // Write beats, then the length word in the cycle after tlast
  // Only the low bits of the length word matter, so the upper lanes keep the beat data.
  assign ram_men = write_beat | write_length;
  assign ram_wen = 1'b1;
  assign ram_addr = write_length ? start_pointer[7:0] : write_pointer[7:0];
  assign ram_din = {beat_data[127:24],
                    write_length ? word_count : beat_data[23:16],
                    write_length ? {5'd0, byte_count} : beat_data[15:0]};

  // Track the MAC's frame boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_in_frame <= 1'b0;
    end else begin
      mac_in_frame <= mac_in_frame_next;
    end
  end

  // Discard the rest of a frame cut by a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (!open) begin
      discard <= mac_in_frame_next;
    end else if (beat_valid && beat_last) begin
      discard <= 1'b0;
    end
  end

  // Receive, commit or rewind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pointer <= '0;
      write_pointer <= 9'd1;
      byte_count <= '0;
      word_count <= '0;
      frame_error <= 1'b0;
      frame_overflow <= 1'b0;
      finish <= 1'b0;
      frame_count <= '0;
    end else if (!open) begin
      start_pointer <= '0;
      write_pointer <= 9'd1;
      byte_count <= '0;
      word_count <= '0;
      frame_error <= 1'b0;
      frame_overflow <= 1'b0;
      finish <= 1'b0;
      frame_count <= '0;
    end else if (finish) begin
      finish <= 1'b0;
      byte_count <= '0;
      word_count <= '0;
      frame_error <= 1'b0;
      frame_overflow <= 1'b0;
      if (frame_good) begin
        start_pointer <= write_pointer;
        write_pointer <= write_pointer + 9'd1;
        frame_count <= frame_count + 8'd1;
      end else begin
        write_pointer <= start_pointer + 9'd1;
      end
    end else if (take_beat) begin
      finish <= beat_last;
      if (beat_user) begin
        frame_error <= 1'b1;
      end
      if (!space || word_limit) begin
        frame_overflow <= 1'b1;
      end
      if (!word_limit) begin
        byte_count <= byte_count + {6'd0, keep_bytes};
      end
      if (write_beat) begin
        write_pointer <= write_pointer + 9'd1;
        word_count <= word_count + 8'd1;
      end
    end
  end

  // Drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      error_count <= '0;
    end else if (drop_frame) begin
      if (frame_error) begin
        error_count <= error_count + 3'd1;
      end else begin
        overflow_count <= overflow_count + 3'd1;
      end
    end
  end

  // Gray codes for the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_gray <= '0;
      overflow_count_gray <= '0;
      error_count_gray <= '0;
    end else begin
      frame_count_gray <= frame_count ^ (frame_count >> 1);
      overflow_count_gray <= overflow_count ^ (overflow_count >> 1);
      error_count_gray <= error_count ^ (error_count >> 1);
    end
  end

endmodule
