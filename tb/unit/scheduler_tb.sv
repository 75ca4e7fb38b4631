// Burst scheduler unit testbench

`timescale 1ns / 1ps

module scheduler_tb;

  import fsync_pkg::*;

  localparam int LINES = 2;
  localparam int FRAME_BURSTS = LINES * ROW_WORDS / BEATS;
  localparam logic [31:0] BASE = 32'h2000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Shared clock, which the root gate stops in and after a core reset
  // clock_open changes only while clk is low, so the gated clock never glitches.
  logic clock_open = 1'b1;
  logic clk_shared;

  assign clk_shared = clk & clock_open;

  // ------------------------------------------------------------------
  // Design under test

  logic [FLOWS-1:0]            flow_accept = '0;
  logic                        stage_write_valid = 1'b0;
  logic                        stage_write_ready;
  logic [7:0]                  stage_write_addr = '0;
  logic [255:0]                stage_write_data = '0;
  logic                        burst_valid = 1'b0;
  logic [FLOW_BITS-1:0]        burst_flow = '0;
  logic [BURST_INDEX_BITS-1:0] burst_index = '0;
  logic [BEATS-1:0]            burst_word_mask = '0;
  logic                        burst_frame_start = 1'b0;
  logic                        burst_frame_end = 1'b0;
  logic                        slot_release_valid;
  logic [FLOW_BITS-1:0]        slot_release_flow;
  logic [SLOT_BITS-1:0]        slot_release_slot;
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
  logic [FLOWS-1:0]            read_frame_start = '0;
  logic [FLOWS-1:0][1:0]       read_buffer = '0;
  logic [FLOWS-1:0]            read_frame_valid = '0;
  logic [FLOWS-1:0]            lane_restart = '0;
  logic                        readahead_release_valid = 1'b0;
  logic [FLOW_BITS-1:0]        readahead_release_flow = '0;
  logic                        read_burst_done_valid = 1'b0;
  logic [FLOW_BITS-1:0]        read_burst_done_flow = '0;
  logic                        read_burst_error = 1'b0;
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

  fsync_scheduler u_scheduler (
    .clk                      (clk_shared),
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
    .read_frame_start         (read_frame_start),
    .read_buffer              (read_buffer),
    .read_frame_valid         (read_frame_valid),
    .lane_restart             (lane_restart),
    .readahead_release_valid  (readahead_release_valid),
    .readahead_release_flow   (readahead_release_flow),
    .read_burst_done_valid    (read_burst_done_valid),
    .read_burst_done_flow     (read_burst_done_flow),
    .read_burst_error         (read_burst_error),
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
      .clk        (clk_shared),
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

  function automatic logic [255:0] burst_word(int flow, int index, int beat);
    return {8{32'(flow) << 28 ^ 32'(index) << 8 ^ 32'(beat) ^ 32'h5A5A_0000}};
  endfunction

  // ------------------------------------------------------------------
  // Write a burst into staging and push its descriptor, as the aligner does

  bit slot_busy [FLOWS][SLOTS];
  int slot_releases = 0;

  always @(posedge clk) begin
    if (slot_release_valid) begin
      if (!slot_busy[slot_release_flow][slot_release_slot]) begin
        fail($sformatf("release of free slot %0d of flow %0d", slot_release_slot, slot_release_flow));
      end
      slot_busy[slot_release_flow][slot_release_slot] = 0;
      slot_releases++;
    end
  end

  // Bursts expected at the port, per flow in order
  typedef struct {
    int         flow;
    int         index;
    logic [7:0] mask;
    bit         frame_end;
    int         buffer;
  } expected_t;

  expected_t expected [FLOWS][$];
  expected_t answered [FLOWS][$];
  int        frame_buffer [FLOWS];
  int        discard_next [FLOWS];
  int        pushed = 0;
  bit        port_taken = 0;

  task automatic write_burst(int flow, int index, logic [7:0] mask, bit frame_start, bit frame_end);
    int slot;
    bit accepted;
    slot = index % SLOTS;
    @(negedge clk);
    while (slot_busy[flow][slot] || port_taken) begin
      @(negedge clk);
    end
    port_taken = 1;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (mask[beat]) begin
        stage_write_valid = 1'b1;
        stage_write_addr = {3'(flow), 2'(slot), 3'(beat)};
        stage_write_data = burst_word(flow, index, beat);
        do begin
          accepted = stage_write_ready;
          @(negedge clk);
        end while (!accepted);
        stage_write_valid = 1'b0;
      end
    end
    slot_busy[flow][slot] = 1;
    burst_valid = 1'b1;
    burst_flow = 3'(flow);
    burst_index = 14'(index);
    burst_word_mask = mask;
    burst_frame_start = frame_start;
    burst_frame_end = frame_end;
    @(negedge clk);
    burst_valid = 1'b0;
    port_taken = 0;
    if (frame_start) begin
      frame_buffer[flow] = discard_next[flow] ? 3 : (frame_buffer[flow] + 1) % 3;
    end
    if (frame_buffer[flow] != 3) begin
      expected[flow].push_back('{flow, index, mask, frame_end, frame_buffer[flow]});
    end
    pushed++;
  endtask

  // Frame pointer stand-in answers each frame start one cycle later
  always @(posedge clk) begin
    write_buffer_valid <= burst_valid && burst_frame_start;
    write_buffer_flow <= burst_flow;
    write_buffer_index <= 2'(discard_next[burst_flow] ? 3 : (frame_buffer[burst_flow] + 1) % 3);
  end

  // ------------------------------------------------------------------
  // Port monitors

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  beat_t w_beats [$];

  expected_t in_flight [$];
  int        beat_count = 0;
  int        w_bursts = 0;
  int        b_seen = 0;
  int        error_responses = 0;
  int        issued = 0;
  bit        aw_taken = 0;
  logic [2:0] aw_taken_flow = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (mem_awvalid && mem_awready) begin
        int flow;
        flow = int'(mem_awid);
        if (expected[flow].size() == 0) begin
          fail($sformatf("unexpected AW of flow %0d at %h", flow, mem_awaddr));
        end else begin
          expected_t burst;
          burst = expected[flow].pop_front();
          if (mem_awaddr != BASE + 32'(flow) * FLOW_STRIDE + 32'(burst.buffer) * FRAME_STRIDE + 32'(burst.index * 256)) begin
            fail($sformatf("AW of flow %0d at %h, expected burst %0d of buffer %0d", flow, mem_awaddr, burst.index, burst.buffer));
          end
          in_flight.push_back(burst);
          answered[flow].push_back(burst);
        end
      end
      if (mem_wvalid && mem_wready) begin
        w_beats.push_back('{mem_wdata, mem_wstrb, mem_wlast});
      end
      while (w_beats.size() > 0 && in_flight.size() > 0) begin
        expected_t burst;
        burst = in_flight[0];
        if (w_beats[0].strobe != (burst.mask[beat_count] ? '1 : '0)) begin
          fail($sformatf("flow burst %0d beat %0d: wstrb %h for mask %b", burst.index, beat_count, w_beats[0].strobe, burst.mask));
        end
        if (burst.mask[beat_count] && w_beats[0].data != burst_word(burst.flow, burst.index, beat_count)) begin
          fail($sformatf("flow %0d burst %0d beat %0d mask %b: wrong data %h", burst.flow, burst.index, beat_count, burst.mask, w_beats[0].data));
        end
        if (w_beats[0].last != (beat_count == 7)) begin
          fail("WLAST misplaced");
        end
        w_beats.pop_front();
        beat_count++;
        if (beat_count == 8) begin
          beat_count = 0;
          in_flight.pop_front();
          w_bursts++;
        end
      end
      if (write_burst_issued) begin
        issued++;
        if (!aw_taken || write_burst_issued_flow != aw_taken_flow) begin
          fail("write_burst_issued does not follow its AW handshake");
        end
      end
      aw_taken = mem_awvalid && mem_awready;
      aw_taken_flow = mem_awid;
      if (write_response_valid) begin
        b_seen++;
        if (answered[write_response_flow].size() == 0) begin
          fail($sformatf("response of flow %0d with nothing outstanding", write_response_flow));
        end else begin
          expected_t burst;
          burst = answered[write_response_flow].pop_front();
          if (write_response_frame_end != burst.frame_end) begin
            fail($sformatf("flow %0d burst %0d: response frame_end %0b, expected %0b", write_response_flow, burst.index, write_response_frame_end, burst.frame_end));
          end
        end
        if (write_response_error) begin
          error_responses++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Reader stand-in, which consumes each read burst some cycles after its AR

  int read_next [FLOWS];
  int read_frame_buffer [FLOWS];
  int read_held [FLOWS];
  int release_delay = 20;
  int release_due [$];
  int release_flow [$];
  int reads_seen = 0;
  int read_errors_sent = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    readahead_release_valid <= 1'b0;
    read_burst_done_valid <= 1'b0;
    if (rst_n && mem_arvalid && mem_arready) begin
      int flow;
      flow = int'(mem_arid);
      reads_seen++;
      if (mem_araddr != BASE + 32'(flow) * FLOW_STRIDE + 32'(read_frame_buffer[flow]) * FRAME_STRIDE + 32'(read_next[flow] * 256)) begin
        fail($sformatf("AR of flow %0d at %h, expected burst %0d of buffer %0d", flow, mem_araddr, read_next[flow], read_frame_buffer[flow]));
      end
      if (read_next[flow] >= FRAME_BURSTS) begin
        fail($sformatf("AR of flow %0d past the frame", flow));
      end
      read_next[flow]++;
      read_held[flow]++;
      if (read_held[flow] > 4) begin
        fail($sformatf("flow %0d holds %0d read bursts", flow, read_held[flow]));
      end
      release_due.push_back(cycle + release_delay);
      release_flow.push_back(flow);
    end
    if (release_due.size() > 0 && release_due[0] <= cycle) begin
      readahead_release_valid <= 1'b1;
      readahead_release_flow <= 3'(release_flow[0]);
      read_burst_done_valid <= 1'b1;
      read_burst_done_flow <= 3'(release_flow[0]);
      read_burst_error <= (release_flow[0] == 5);
      if (release_flow[0] == 5) begin
        read_errors_sent++;
      end
      read_held[release_flow[0]]--;
      release_due.pop_front();
      release_flow.pop_front();
    end
  end

  task automatic start_read(int flow, int buffer);
    @(negedge clk);
    read_next[flow] = 0;
    read_frame_buffer[flow] = buffer;
    read_buffer[flow] = 2'(buffer);
    read_frame_start[flow] = 1'b1;
    @(negedge clk);
    read_frame_start[flow] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Grant fairness, counting writes that wait while other writes are granted

  int write_wait [FLOWS];
  int worst_write_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (u_scheduler.write_request[flow] && !(u_scheduler.grant_write_now && u_scheduler.write_pick == 3'(flow))) begin
          if (u_scheduler.grant_write_now || u_scheduler.grant_read_now) begin
            write_wait[flow]++;
          end
        end else if (!u_scheduler.head_write[flow] || (u_scheduler.grant_write_now && u_scheduler.write_pick == 3'(flow))) begin
          if (write_wait[flow] > worst_write_wait) begin
            worst_write_wait = write_wait[flow];
          end
          write_wait[flow] = 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Check that no transfer is offered while reset is asserted

  always @(posedge clk) begin
    if (!rst_n && (mem_awvalid || mem_wvalid || mem_arvalid || mem_bready)) begin
      fail("AXI valid or ready high during reset");
    end
  end

  // ------------------------------------------------------------------
  // Tests

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (write_outstanding != '0 || read_outstanding != '0 || mem_wvalid || mem_awvalid || mem_arvalid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic frame_writes(int flow, int bursts, bit damaged);
    for (int index = 0; index < bursts; index++) begin
      logic [7:0] mask;
      mask = damaged ? 8'($urandom) : 8'hFF;
      if (mask == 8'h00) begin
        mask = 8'h01;
      end
      if (index == bursts - 1 && damaged && $urandom_range(1)) begin
        mask = 8'h00;
      end
      write_burst(flow, index, mask, index == 0, index == bursts - 1);
    end
  endtask

  // Forget the traffic that a reset cut
  task automatic forget_traffic();
    for (int flow = 0; flow < FLOWS; flow++) begin
      expected[flow].delete();
      answered[flow].delete();
      read_held[flow] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_busy[flow][slot] = 0;
      end
    end
    in_flight.delete();
    w_beats.delete();
    issued = w_bursts;
    beat_count = 0;
    release_due.delete();
    release_flow.delete();
  endtask

  task automatic report(string name);
    $display("[%0t] %s: pushed %0d, W bursts %0d, responses %0d, reads %0d, releases %0d, worst write wait %0d grants, errors %0d",
      $time, name, pushed, w_bursts, b_seen, reads_seen, slot_releases, worst_write_wait, errors);
  endtask

  initial begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      frame_buffer[flow] = 2;
      discard_next[flow] = 0;
      read_next[flow] = 0;
      read_held[flow] = 0;
      write_wait[flow] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    flow_accept <= '1;

    $display("[%0t] single write burst, first beat timing", $time);
    write_burst(0, 0, 8'hFF, 1, 1);
    wait_idle();
    report("single");

    $display("[%0t] eight flows writing and reading together, zero-wait memory", $time);
    read_frame_valid <= '1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      start_read(flow, flow % 3);
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      automatic int f = flow;
      fork
        frame_writes(f, 12, 0);
      join_none
    end
    wait fork;
    wait_idle();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (read_next[flow] != FRAME_BURSTS) begin
        fail($sformatf("flow %0d read %0d of %0d bursts", flow, read_next[flow], FRAME_BURSTS));
      end
    end
    report("full");

    $display("[%0t] damaged bursts, responses out of order between flows, stalls and errors", $time);
    u_memory.b_reorder = 1;
    u_memory.b_delay = 60;
    u_memory.aw_stall = 40;
    u_memory.w_stall = 40;
    u_memory.ar_stall = 40;
    u_memory.error_every = 7;
    release_delay = 50;
    for (int flow = 0; flow < FLOWS; flow++) begin
      start_read(flow, (flow + 1) % 3);
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      automatic int f = flow;
      fork
        begin
          frame_writes(f, 10, 1);
          frame_writes(f, 6, 1);
        end
      join_none
    end
    wait fork;
    wait_idle();
    if (32'(axi_error_count) != error_responses + read_errors_sent) begin
      fail($sformatf("AXI error count %0d, expected %0d write and %0d read errors", axi_error_count, error_responses, read_errors_sent));
    end
    report("stalled");

    $display("[%0t] discarded frame, lane restart and a disabled reader", $time);
    u_memory.error_every = 0;
    discard_next[2] = 1;
    frame_writes(2, 5, 0);
    discard_next[2] = 0;
    // A frame start given during a lane restart is read once the restart ends.
    lane_restart[3] <= 1'b1;
    read_frame_valid[4] <= 1'b0;
    start_read(3, 1);
    start_read(4, 0);
    repeat (200) @(posedge clk);
    if (read_next[3] != 0 || read_next[4] != 0) begin
      fail("read issued for a restarting lane or an invalid frame");
    end
    lane_restart[3] <= 1'b0;
    start_read(4, 1);
    read_frame_valid[4] <= 1'b1;
    wait_idle();
    report("discard");

    $display("[%0t] core reset in mid-burst, then a write in the first cycle after", $time);
    u_memory.b_delay = 0;
    u_memory.aw_stall = 0;
    u_memory.w_stall = 0;
    u_memory.ar_stall = 0;
    fork
      frame_writes(6, 12, 0);
    join_none
    wait (mem_wvalid);
    repeat (3) @(posedge clk);
    disable fork;
    port_taken = 0;
    @(negedge clk);
    rst_n = 1'b0;
    stage_write_valid = 1'b0;
    burst_valid = 1'b0;
    repeat (2) @(posedge clk);
    forget_traffic();
    rst_n = 1'b1;
    write_burst(1, 0, 8'hFF, 1, 1);
    wait_idle();
    report("reset");

    $display("[%0t] core reset with the shared clock stopped through it and for a while after", $time);
    fork
      frame_writes(3, 12, 0);
      frame_writes(5, 12, 0);
    join_none

    // Stop the clock just after an edge that sampled a write grant with a free credit
    // The last edges before the reset then still carry that grant when the clock starts again.
    do begin
      @(posedge clk);
    end while (!(u_scheduler.grant_valid && u_scheduler.grant_write && u_scheduler.credit_available));
    @(negedge clk);
    disable fork;
    port_taken = 0;
    rst_n = 1'b0;
    clock_open = 1'b0;
    stage_write_valid = 1'b0;
    burst_valid = 1'b0;
    repeat (10) @(posedge clk);
    forget_traffic();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    clock_open = 1'b1;
    write_burst(4, 0, 8'hFF, 1, 0);
    write_burst(4, 1, 8'hFF, 0, 1);
    wait_idle();
    report("stopped clock");

    if (u_memory.protocol_errors != 0) begin
      fail($sformatf("%0d AXI protocol errors", u_memory.protocol_errors));
    end
    if (issued != w_bursts) begin
      fail($sformatf("%0d write_burst_issued pulses for %0d bursts", issued, w_bursts));
    end
    if (worst_write_wait > 15) begin
      fail($sformatf("a write waited %0d grants", worst_write_wait));
    end
    if (errors == 0) begin
      $display("SCHEDULER TB PASS");
    end else begin
      $display("SCHEDULER TB FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("SCHEDULER TB FAIL: timeout");
    $finish;
  end

endmodule
