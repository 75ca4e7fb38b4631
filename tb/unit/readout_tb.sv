// Read path testbench

`timescale 1ns / 1ps

module readout_tb;

  import fsync_pkg::*;

`ifndef DEPTH
  `define DEPTH 8
`endif

  localparam int DEPTH = `DEPTH;
  localparam int H_TOTAL = 1650;
  localparam int H_ACTIVE_START = 260;
  localparam int H_SYNC_WIDTH = 40;
  localparam int V_TOTAL = 10;
  localparam int V_ACTIVE_START = 3;
  localparam int V_SYNC_WIDTH = 1;
  localparam int LINES = 6;
  localparam int FRAME_BURSTS = LINES * 100 / 8;
  localparam int FRAME_PIXELS = LINES * LINE_PIXELS;
  localparam int PULSE_CYCLES = 29630;
  localparam int FRAMES = 5;

  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic rst_n = 1'b1;
  logic vid_rst_n = 1'b1;
  int   vid_phase_ps = 0;
  int   vid_period_ps = 13468;

  always #3.75 core_clk = ~core_clk;

  // Video clock at a chosen phase and period, so that a run can sweep their relation
  initial begin
    void'($value$plusargs("phase=%d", vid_phase_ps));
    void'($value$plusargs("period=%d", vid_period_ps));
    #(real'(vid_phase_ps % vid_period_ps) / 1000.0);
    forever #(real'(vid_period_ps) / 2000.0) vid_clk = ~vid_clk;
  end

  // Read-ahead, unpacker and video output as in the top level
  logic [FLOWS-1:0]                 read_frame_start = '0;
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
  logic                             mem_rlast = 1'b0;
  logic                             mem_rvalid = 1'b0;
  logic                             mem_rready;
  logic [FLOWS-1:0]                 pix_valid;
  logic [FLOWS-1:0]                 pix_ready;
  logic [FLOWS-1:0][PIXEL_BITS-1:0] pix_data;
  logic [FLOWS-1:0]                 pix_frame_start;
  logic                             reference_pulse = 1'b0;
  logic [FLOWS-1:0]                 video_restart;
  logic [FLOWS-1:0]                 underrun_sticky;
  logic [FLOWS*PIXEL_BITS-1:0]      vout_data;
  logic [FLOWS-1:0]                 vout_de;
  logic [FLOWS-1:0]                 vout_hsync;
  logic [FLOWS-1:0]                 vout_vsync;

  fsync_unpacker u_unpacker (
    .clk                     (core_clk),
    .clk_flow                ({FLOWS{core_clk}}),
    .rst_n                   (rst_n),
    .scan_enable             (1'b0),
    .read_frame_start        (read_frame_start),
    .lane_restart            ('0),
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
    .mem_rresp               (2'b00),
    .mem_rlast               (mem_rlast),
    .mem_rvalid              (mem_rvalid),
    .mem_rready              (mem_rready),
    .pix_valid               (pix_valid),
    .pix_ready               (pix_ready),
    .pix_data                (pix_data),
    .pix_frame_start         (pix_frame_start)
  );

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

  fsync_video_out #(
    .OUT_FIFO_DEPTH (DEPTH)
  ) u_video_out (
    .clk                   (core_clk),
    .clk_flow              ({FLOWS{core_clk}}),
    .rst_n                 (rst_n),
    .vid_clk               (vid_clk),
    .vid_rst_n             (vid_rst_n),
    .scan_enable           (1'b0),
    .reference_pulse       (reference_pulse),
    .flow_blank            ('0),
    .frame_lines           (LINE_BITS'(LINES)),
    .raster_h_total        (12'(H_TOTAL)),
    .raster_h_active_start (12'(H_ACTIVE_START)),
    .raster_h_sync_width   (12'(H_SYNC_WIDTH)),
    .raster_v_total        (LINE_BITS'(V_TOTAL)),
    .raster_v_active_start (LINE_BITS'(V_ACTIVE_START)),
    .raster_v_sync_width   (LINE_BITS'(V_SYNC_WIDTH)),
    .pix_valid             (pix_valid),
    .pix_ready             (pix_ready),
    .pix_data              (pix_data),
    .pix_frame_start       (pix_frame_start),
    .lane_restart          (video_restart),
    .underrun_sticky       (underrun_sticky),
    .underrun_clear        ('0),
    .vout_data             (vout_data),
    .vout_de               (vout_de),
    .vout_hsync            (vout_hsync),
    .vout_vsync            (vout_vsync)
  );

  // Frame content, the same for every flow so that the lanes run in step
  function automatic logic [7:0] frame_byte(int frame, int position);
    logic [31:0] mixed;
    mixed = 32'(position) * 32'h9E37_79B1 + 32'(frame) * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7:0] ^ mixed[23:16];
  endfunction

  function automatic logic [PIXEL_BITS-1:0] frame_pixel(int frame, int pixel);
    logic [39:0] group;
    for (int index = 0; index < 5; index++) begin
      group[39 - 8*index -: 8] = frame_byte(frame, 5 * (pixel / 2) + index);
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

  // Zero-wait memory, with bursts issued as credits allow and beats back to back
  int pulses = 0;
  int credits[FLOWS];
  int next_burst[FLOWS];
  int queue_burst[$];
  int queue_flow[$];
  int beat = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (readahead_release_valid && readahead_release_flow == FLOW_BITS'(flow)) begin
          credits[flow]++;
        end
        if (credits[flow] > 0 && next_burst[flow] < FRAME_BURSTS) begin
          queue_flow.push_back(flow);
          queue_burst.push_back(next_burst[flow]);
          next_burst[flow]++;
          credits[flow]--;
        end
      end
      if (mem_rvalid && mem_rready) begin
        beat++;
        if (beat == 8) begin
          beat = 0;
          void'(queue_flow.pop_front());
          void'(queue_burst.pop_front());
        end
      end
      if (!(mem_rvalid && !mem_rready)) begin
        if (queue_flow.size() > 0) begin
          logic [WORD_BITS-1:0] word;
          for (int index = 0; index < WORD_BYTES; index++) begin
            word[8*index +: 8] = frame_byte(pulses, WORD_BYTES * (8 * queue_burst[0] + beat) + index);
          end
          mem_rid <= FLOW_BITS'(queue_flow[0]);
          mem_rdata <= word;
          mem_rlast <= beat == 7;
          mem_rvalid <= 1'b1;
        end else begin
          mem_rvalid <= 1'b0;
        end
      end
    end
  end

  // Count cycles in which all eight lanes ask for a word together, and measure each lane's
  // wait from the edge that raises its request, which is the edge that moves pixel 7 out when
  // read-ahead has the word, to the edge that can move the new word's first pixel out
  int  requests_in_step = 0;
  int  longest_wait = 0;
  real request_time[FLOWS];

  always @(posedge core_clk) begin
    if (u_unpacker.lane_request == '1) begin
      requests_in_step++;
    end
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_wait
    always @(posedge core_clk) begin
      if (u_unpacker.g_lane[flow].u_lane.can_read) begin
        request_time[flow] = $realtime;
      end
      if (u_unpacker.g_lane[flow].u_lane.landing_accepted && request_time[flow] > 0.0) begin
        if (int'(($realtime + 7.5 - request_time[flow]) / 7.5) > longest_wait) begin
          longest_wait = int'(($realtime + 7.5 - request_time[flow]) / 7.5);
        end
        request_time[flow] = 0.0;
      end
    end
  end

  // Reference pulses start a frame on every flow at once
  initial begin
    #1;
    rst_n = 1'b0;
    vid_rst_n = 1'b0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      credits[flow] = SLOTS;
      next_burst[flow] = FRAME_BURSTS;
    end
    repeat (10) @(negedge core_clk);
    rst_n = 1'b1;
    vid_rst_n = 1'b1;
    forever begin
      repeat (200) @(negedge core_clk);
      for (int flow = 0; flow < FLOWS; flow++) begin
        next_burst[flow] = 0;
      end
      reference_pulse = 1'b1;
      read_frame_start = '1;
      pulses++;
      @(negedge core_clk);
      reference_pulse = 1'b0;
      read_frame_start = '0;
      repeat (PULSE_CYCLES - 201) @(negedge core_clk);
    end
  end

  // Check every active pixel of every flow
  int   active_pixel = 0;
  int   shown_frame = -1;
  logic last_vsync = 1'b0;
  int   checked = 0;

  always @(negedge vid_clk) begin
    if (vout_vsync[0] && !last_vsync) begin
      shown_frame = pulses;
      active_pixel = 0;
    end
    last_vsync = vout_vsync[0];
    if (vout_de[0] && shown_frame >= 1) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (vout_data[PIXEL_BITS*flow +: PIXEL_BITS] !== frame_pixel(shown_frame, active_pixel)) begin
          fail($sformatf("flow %0d frame %0d pixel %0d is %05h, expected %05h", flow, shown_frame,
                         active_pixel, vout_data[PIXEL_BITS*flow +: PIXEL_BITS],
                         frame_pixel(shown_frame, active_pixel)));
        end
        checked++;
      end
    end
    if (vout_de[0]) begin
      active_pixel++;
    end
  end

  initial begin
    $display("readout_tb: depth %0d, video period %0d ps, phase %0d ps", DEPTH, vid_period_ps,
             vid_phase_ps % vid_period_ps);
    while (pulses < FRAMES + 1) begin
      @(posedge core_clk);
    end
    if (underrun_sticky != '0) begin
      fail($sformatf("underrun on flows %b", underrun_sticky));
    end
    $display("readout_tb: %0d pixels checked, %0d cycles with every lane asking, longest wait %0d cycles",
             checked, requests_in_step, longest_wait);
    if (longest_wait > 12) begin
      fail($sformatf("a lane waited %0d cycles for its next word", longest_wait));
    end
    if (errors == 0) begin
      $display("PASS readout_tb");
    end else begin
      $display("FAIL readout_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
