// Output FIFO and pixel reader of one flow

module fsync_video_out_fifo
  import fsync_pkg::*;
#(
  parameter int DEPTH = 8
) (
  // Core side
  input  logic                  clk,
  input  logic                  clk_flow,
  input  logic                  rst_n,
  input  logic                  write_open,
  input  logic                  write_clear,
  input  logic                  blank,
  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic [PIXEL_BITS-1:0] pix_data,
  input  logic                  pix_frame_start,
  output logic                  underrun_event,

  // Video side
  input  logic                  vid_clk,
  input  logic                  vid_rst_n,
  input  logic                  scan_enable,
  input  logic                  read_open,
  input  logic                  vid_blank,
  input  logic                  active,
  input  logic                  frame_first,
  input  logic                  active_lines,
  output logic [PIXEL_BITS-1:0] pixel_out
);

  // Pointers run over twice the depth. A depth that is not a power of two uses the
  // middle of the reflected Gray sequence, whose two ends differ in one bit only.
  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int SPAN = 2 * DEPTH;
  localparam int OFFSET = (2 ** POINTER_BITS - SPAN) / 2;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [PIXEL_BITS-1:0] BLACK = {10'h040, 10'h200};

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // Gray code of a pointer, shifted so that pointer 0 is code 0
  function automatic pointer_t to_gray(input pointer_t value);
    pointer_t shifted;
    pointer_t base;
    shifted = value + pointer_t'(OFFSET);
    base = pointer_t'(OFFSET);
    to_gray = (shifted ^ (shifted >> 1)) ^ (base ^ (base >> 1));
  endfunction

  function automatic pointer_t from_gray(input pointer_t code);
    pointer_t base;
    pointer_t plain;
    base = pointer_t'(OFFSET);
    plain = code ^ base ^ (base >> 1);
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      plain[bit_index] = plain[bit_index] ^ plain[bit_index + 1];
    end
    from_gray = plain - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t step(input pointer_t value);
    step = value == pointer_t'(SPAN - 1) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry(input pointer_t value);
    entry = value >= pointer_t'(DEPTH) ? INDEX_BITS'(value - pointer_t'(DEPTH)) : INDEX_BITS'(value);
  endfunction

  // Pointers of both sides
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray_sync;
  pointer_t fill;
  pointer_t fill_next;
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_sync;

  // Storage on the flow clock, one frame-start tag per pixel
  logic [DEPTH-1:0][PIXEL_BITS:0] storage;
  logic                           write;
  logic                           ready;

  // Close at once when a flush starts, not a cycle later
  assign pix_ready = ready && write_open;
  assign write = pix_valid && pix_ready;

  // Keep the storage through a core reset, because the reader goes on until the reset has crossed
  always_ff @(posedge clk_flow) begin
    if (write) begin
      storage[entry(write_pointer)] <= {pix_frame_start, pix_data};
    end
  end

  // Write pointer on the ungated clock, so that a flush clears it with the flow gate closed
  // It has no reset, because the reader may still be open during a core reset. The flush
  // clears it once the read side has closed, and a write cut by the reset moves one Gray bit.
  always_ff @(posedge clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= step(write_pointer);
      write_gray <= to_gray(step(write_pointer));
    end
  end

  // Track the room after this cycle's write
  always_comb begin
    fill = write_pointer - from_gray(read_gray_sync);
    if (write_pointer < from_gray(read_gray_sync)) begin
      fill = fill + pointer_t'(SPAN);
    end
    fill_next = fill + pointer_t'(write);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!write_open) begin
      ready <= 1'b0;
    end else begin
      ready <= !blank && fill_next != pointer_t'(DEPTH);
    end
  end

  fsync_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Video clock of this flow, open while it shows pixels, holds any, or flushes
  logic gated_vid_clk;
  logic empty;
  logic gate_enable;

  assign gate_enable = !vid_blank || !empty || !read_open;

  fsync_clock_gate u_vid_gate (
    .clk         (vid_clk),
    .rst_n       (vid_rst_n),
    .enable      (gate_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_vid_clk)
  );

  fsync_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (gated_vid_clk),
    .rst_n (vid_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Read side
  logic                  head_tag;
  logic [PIXEL_BITS-1:0] head_pixel;
  logic                  aligned;
  logic                  aligned_next;
  logic                  pop;
  logic                  show;
  logic                  underrun;
  logic                  underrun_toggle;

  assign empty = read_gray == write_gray_sync;
  assign {head_tag, head_pixel} = storage[entry(read_pointer)];

  // Show the head in active video while aligned to the frame, else black. Between frames,
  // and while not aligned, drop untagged pixels and hold a tagged one for the next frame.
  always_comb begin
    pop = 1'b0;
    show = 1'b0;
    underrun = 1'b0;
    aligned_next = aligned;
    if (vid_blank) begin
      pop = !empty;
      aligned_next = 1'b0;
    end else if (active && frame_first) begin
      show = !empty && head_tag;
      pop = !empty;
      aligned_next = !empty && head_tag;
    end else if (active && aligned) begin
      show = !empty && !head_tag;
      pop = !empty && !head_tag;
      underrun = empty;
      aligned_next = empty || !head_tag;
    end else if (!aligned || !active_lines) begin
      pop = !empty && !head_tag;
    end
  end

  always_ff @(posedge gated_vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      aligned <= 1'b0;
      pixel_out <= BLACK;
      underrun_toggle <= 1'b0;
    end else if (!read_open) begin
      read_pointer <= '0;
      read_gray <= '0;
      aligned <= 1'b0;
      pixel_out <= BLACK;
    end else begin
      if (pop) begin
        read_pointer <= step(read_pointer);
        read_gray <= to_gray(step(read_pointer));
      end
      aligned <= aligned_next;
      pixel_out <= show ? head_pixel : BLACK;
      if (underrun) begin
        underrun_toggle <= !underrun_toggle;
      end
    end
  end

  // Bring underrun events to the core as changes of a toggle
  // The two extra stages keep a toggle change made by a video reset behind the flush
  // handshake's notice, which closes the write side first and masks the change. A change
  // that arrives once the flow is blanked is dropped, so a disabled flow reports no underrun.
  logic       underrun_sync;
  logic [1:0] underrun_delay;

  fsync_sync u_underrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (underrun_toggle),
    .q     (underrun_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_delay <= '0;
    end else begin
      underrun_delay <= {underrun_delay[0], underrun_sync};
    end
  end

  assign underrun_event = write_open && !blank && (underrun_delay[1] != underrun_delay[0]);

endmodule
