// Output FIFO flush handshake

module fsync_video_out_flush (
  input  logic clk,
  input  logic rst_n,
  output logic core_open,
  output logic core_clear,
  output logic core_refill,

  input  logic vid_clk,
  input  logic vid_rst_n,
  output logic vid_open
);

  // Each side raises a notice in its own reset and keeps it until the other side acknowledges
  // it, then stays closed until that acknowledge falls again. The other side acknowledges only
  // after it has cleared its pointers, and drops the acknowledge when the notice falls.

  logic       core_notice;
  logic       core_wait;
  logic       core_ack;
  logic       vid_notice_sync;
  logic       vid_ack_sync;
  logic       vid_notice;
  logic       vid_wait;
  logic       vid_ack;
  logic [1:0] flush_cycles;
  logic       core_notice_sync;
  logic       core_ack_sync;

  // Core half

  fsync_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({vid_notice, vid_ack}),
    .q     ({vid_notice_sync, vid_ack_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_notice <= 1'b1;
      core_wait <= 1'b1;
      core_ack <= 1'b0;
    end else begin
      if (vid_ack_sync) begin
        core_notice <= 1'b0;
      end
      if (!core_notice && !vid_ack_sync) begin
        core_wait <= 1'b0;
      end
      core_ack <= vid_notice_sync;
    end
  end

  // Clear the write pointers only while the read side is known to be closed, that is while the
  // video side's notice or acknowledge is seen. A core reset alone leaves them as they are until then.
  assign core_clear = vid_notice_sync || vid_ack_sync;

  assign core_open = !core_wait && !core_ack && !vid_notice_sync;

  // Refill the lanes once a flush that the video side asked for is over
  assign core_refill = core_ack && !vid_notice_sync;

  // Video half
  fsync_sync #(
    .WIDTH (2)
  ) u_vid_sync (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     ({core_notice, core_ack}),
    .q     ({core_notice_sync, core_ack_sync})
  );

  // Acknowledge three cycles into a flush, because the read pointers sit behind the
  // per-flow gates, whose first edge comes two cycles after the flush opens them
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      flush_cycles <= '0;
    end else if (!core_notice_sync) begin
      flush_cycles <= '0;
    end else if (flush_cycles != 2'd3) begin
      flush_cycles <= flush_cycles + 2'd1;
    end
  end

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_notice <= 1'b1;
      vid_wait <= 1'b1;
      vid_ack <= 1'b0;
    end else begin
      if (core_ack_sync) begin
        vid_notice <= 1'b0;
      end
      if (!vid_notice && !core_ack_sync) begin
        vid_wait <= 1'b0;
      end
      vid_ack <= core_notice_sync && flush_cycles == 2'd3;
    end
  end

  assign vid_open = !vid_wait && !vid_ack && !core_notice_sync;

endmodule
