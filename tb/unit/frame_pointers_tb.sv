// Frame pointer manager unit testbench

`timescale 1ns / 1ps

module frame_pointers_tb;

  import fsync_pkg::*;

  // Station time advances 1,024 ns per core cycle, so one station unit of
  // the manager is one cycle. Guard and window sit 300 ns off whole cycles,
  // so that a guard rounded to whole units takes a frame one cycle too
  // young, while their sum stays at 60 cycles.
  localparam int PERIOD = 200;
  localparam int GUARD = 20;
  localparam int WINDOW = 40;
  localparam int READ_LENGTH = 120;
  localparam int LATENCY = 3;
  localparam int MAX_FRAMES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // ------------------------------------------------------------------
  // Design under test

  logic [FLOWS-1:0]                 flow_enable_request = '0;
  logic [FLOWS-1:0]                 flow_accept;
  logic [FLOWS-1:0]                 flow_active;
  logic [FLOWS-1:0]                 flow_draining;
  logic [FLOWS-1:0]                 flow_blank;
  logic [FLOWS-1:0]                 flow_clock_enable;
  logic                             shared_clock_enable;
  logic [FLOWS-1:0]                 aligner_flow_busy = '0;
  logic [FLOWS-1:0]                 read_outstanding = '0;
  logic [FLOWS-1:0]                 write_outstanding = '0;
  logic [PHASE_BITS-1:0]            guard_ns = PHASE_BITS'(GUARD * 1024 - 300);
  logic [PHASE_BITS-1:0]            window_ns = PHASE_BITS'(WINDOW * 1024 + 300);
  logic                             reference_pulse = 1'b0;
  logic [NS_BITS-1:0]               station_ns = '0;
  logic [FLOWS-1:0][PHASE_BITS-1:0] dpll_phase = '0;
  logic [FLOWS-1:0]                 dpll_locked = '0;
  logic                             burst_valid = 1'b0;
  logic [FLOW_BITS-1:0]             burst_flow = '0;
  logic                             burst_frame_start = 1'b0;
  logic                             write_buffer_valid;
  logic [FLOW_BITS-1:0]             write_buffer_flow;
  logic [1:0]                       write_buffer_index;
  logic                             write_burst_issued = 1'b0;
  logic [FLOW_BITS-1:0]             write_burst_issued_flow = '0;
  logic                             write_response_valid = 1'b0;
  logic [FLOW_BITS-1:0]             write_response_flow = '0;
  logic                             write_response_error = 1'b0;
  logic                             write_response_frame_end = 1'b0;
  logic [FLOWS-1:0]                 read_frame_start;
  logic [FLOWS-1:0][1:0]            read_buffer;
  logic [FLOWS-1:0]                 read_frame_valid;
  logic [FLOWS-1:0]                 video_restart = '0;
  logic [FLOWS-1:0]                 lane_restart;
  logic                             frame_complete_valid;
  logic [FLOW_BITS-1:0]             frame_complete_flow;
  logic [FLOWS-1:0][15:0]           frame_drop_count;
  logic [FLOWS-1:0][15:0]           frame_repeat_count;
  logic [FLOWS-1:0][15:0]           frame_error_count;

  // Clock gates as the wrapper builds them, an enable flop and then a latch while the clock is low
  logic [FLOWS-1:0] clk_flow;
  logic             clk_shared;
  logic [FLOWS-1:0] flow_gate_reg;
  logic             shared_gate_reg;
  logic [FLOWS-1:0] flow_gate_latch;
  logic             shared_gate_latch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_gate_reg <= '0;
      shared_gate_reg <= 1'b0;
    end else begin
      flow_gate_reg <= flow_clock_enable;
      shared_gate_reg <= shared_clock_enable;
    end
  end

  always @(clk or flow_gate_reg or shared_gate_reg) begin
    if (!clk) begin
      flow_gate_latch = flow_gate_reg;
      shared_gate_latch = shared_gate_reg;
    end
  end

  assign clk_flow = {FLOWS{clk}} & flow_gate_latch;
  assign clk_shared = clk & shared_gate_latch;

  fsync_frame_pointers u_dut (
    .clk                      (clk),
    .clk_shared               (clk_shared),
    .clk_flow                 (clk_flow),
    .rst_n                    (rst_n),
    .flow_enable_request      (flow_enable_request),
    .flow_accept              (flow_accept),
    .flow_active              (flow_active),
    .flow_draining            (flow_draining),
    .flow_blank               (flow_blank),
    .flow_clock_enable        (flow_clock_enable),
    .shared_clock_enable      (shared_clock_enable),
    .aligner_flow_busy        (aligner_flow_busy),
    .read_outstanding         (read_outstanding),
    .write_outstanding        (write_outstanding),
    .guard_ns                 (guard_ns),
    .window_ns                (window_ns),
    .reference_pulse          (reference_pulse),
    .station_ns               (station_ns),
    .dpll_phase               (dpll_phase),
    .dpll_locked              (dpll_locked),
    .burst_valid              (burst_valid),
    .burst_flow               (burst_flow),
    .burst_frame_start        (burst_frame_start),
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
    .video_restart            (video_restart),
    .lane_restart             (lane_restart),
    .frame_complete_valid     (frame_complete_valid),
    .frame_complete_flow      (frame_complete_flow),
    .frame_drop_count         (frame_drop_count),
    .frame_repeat_count       (frame_repeat_count),
    .frame_error_count        (frame_error_count)
  );

  // ------------------------------------------------------------------
  // Failures

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("[cycle %0d] ERROR %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Frames as the bench sees them

  typedef enum int { NEW, WRITING, GOOD, BAD, DISCARDED, SHOWN, DROPPED } frame_status_t;

  frame_status_t status [FLOWS][MAX_FRAMES];
  int            frame_buffer [FLOWS][MAX_FRAMES];
  int            completed_at [FLOWS][MAX_FRAMES];
  int            last_pulse;
  int            buffer_frame [FLOWS][3];
  int            frames_started [FLOWS];
  int            last_shown [FLOWS];
  int            bench_drops [FLOWS];
  int            bench_repeats [FLOWS];
  int            bench_errors [FLOWS];
  int            decisions [FLOWS];
  string         history [FLOWS];
  int            base_drops [FLOWS];
  int            base_repeats [FLOWS];
  int            base_errors [FLOWS];
  bit            hold_writes [FLOWS];

  // Sender nominal completion times in 1/16 cycle
  bit            sending [FLOWS];
  longint        nominal_end [FLOWS];
  int            sender_period16 [FLOWS];
  int            jitter [FLOWS];
  int            next_start [FLOWS];
  int            error_frame [FLOWS];

  // Write responses in order per flow
  typedef struct {
    int due;
    int frame;
    bit last;
    bit error;
  } response_t;

  response_t     responses [FLOWS][$];

  // Reader
  int            reading_until [FLOWS];
  int            reading_buffer [FLOWS];
  int            read_length [FLOWS];

  // DPLL stand-in with the ideal phase of the newest nominal completion
  longint        first_nominal [FLOWS];
  int            completions [FLOWS];
  bit            stuck [FLOWS];
  int            wobble [FLOWS];

  function automatic void reset_bench(int flow);
    for (int k = 0; k < MAX_FRAMES; k++) begin
      status[flow][k] = NEW;
      frame_buffer[flow][k] = 3;
    end
    for (int b = 0; b < 3; b++) begin
      buffer_frame[flow][b] = -1;
    end
    frames_started[flow] = 0;
    last_shown[flow] = -1;
    bench_drops[flow] = 0;
    bench_repeats[flow] = 0;
    bench_errors[flow] = 0;
    decisions[flow] = 0;
    history[flow] = "";
    expect_start[flow] = 0;
    sending[flow] = 0;
    responses[flow].delete();
    reading_until[flow] = 0;
    reading_buffer[flow] = 3;
    read_length[flow] = READ_LENGTH;
    first_nominal[flow] = -1;
    completions[flow] = 0;
    stuck[flow] = 0;
    wobble[flow] = 0;
    error_frame[flow] = -1;
    jitter[flow] = 0;
    base_drops[flow] = int'(frame_drop_count[flow]);
    base_repeats[flow] = int'(frame_repeat_count[flow]);
    base_errors[flow] = int'(frame_error_count[flow]);
  endfunction

  // Filter error of the DPLL stand-in, uniform within the flow's wobble
  function automatic int wobble_draw(int flow);
    if (wobble[flow] == 0) begin
      return 0;
    end
    return $urandom_range(2 * wobble[flow]) - wobble[flow];
  endfunction

  // Start a sender whose first frame completes at cycle first_end
  task automatic start_sender(int flow, int first_end, int period16, int jitter_cycles);
    sending[flow] = 1;
    sender_period16[flow] = period16;
    nominal_end[flow] = longint'(first_end) * 16;
    first_nominal[flow] = longint'(first_end) * 16;
    jitter[flow] = jitter_cycles;
    next_start[flow] = cycle + 2;
  endtask

  // ------------------------------------------------------------------
  // Per-cycle environment

  logic pulse_enable = 1'b1;
  int   pulse_offset = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      station_ns <= (station_ns >= NS_BITS'(1_000_000_000 - 1024)) ? NS_BITS'(station_ns + 1024 - 1_000_000_000) : station_ns + 1024;
    end
  end

  // Reference pulse and the DPLL stand-in
  always @(posedge clk) begin
    reference_pulse <= 1'b0;
    if (rst_n && pulse_enable && ((cycle + 1 - pulse_offset) % PERIOD == 0)) begin
      reference_pulse <= 1'b1;
      last_pulse = cycle + 1;
      for (int flow = 0; flow < FLOWS; flow++) begin
        longint now16;
        longint newest16;
        now16 = longint'(cycle + 1) * 16;
        if (sending[flow] && first_nominal[flow] >= 0 && now16 >= first_nominal[flow]) begin
          newest16 = first_nominal[flow] + ((now16 - first_nominal[flow]) / sender_period16[flow]) * sender_period16[flow];
          dpll_phase[flow] <= PHASE_BITS'(((((now16 - newest16) / 16) + PERIOD + wobble_draw(flow)) % PERIOD) * 1024);
        end
      end
    end
  end

  // Send frame start descriptors and write responses
  always @(posedge clk) begin
    logic pushed;
    logic answered;
    pushed = 1'b0;
    answered = 1'b0;
    burst_valid <= 1'b0;
    burst_frame_start <= 1'b0;
    write_response_valid <= 1'b0;
    write_response_error <= 1'b0;
    write_response_frame_end <= 1'b0;
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        // Push the frame start when due
        if (sending[flow] && flow_accept[flow] && !pushed && cycle >= next_start[flow]) begin
          int k;
          int end_cycle;
          k = frames_started[flow];
          frames_started[flow]++;
          status[flow][k] = WRITING;
          burst_valid <= 1'b1;
          burst_flow <= FLOW_BITS'(flow);
          burst_frame_start <= 1'b1;
          pushed = 1'b1;
          end_cycle = int'(nominal_end[flow] / 16) + ((jitter[flow] > 0) ? $urandom_range(2 * jitter[flow]) - jitter[flow] : 0);
          if (end_cycle < cycle + 8) begin
            end_cycle = cycle + 8;
          end
          responses[flow].push_back('{due: cycle + 4, frame: k, last: 1'b0, error: 1'b0});
          responses[flow].push_back('{due: end_cycle, frame: k, last: 1'b1, error: (k == error_frame[flow])});
          next_start[flow] = int'(nominal_end[flow] / 16) - 2;
          nominal_end[flow] += sender_period16[flow];
        end

        // Answer the oldest write of one flow per cycle
        if (!answered && responses[flow].size() != 0 && responses[flow][0].due <= cycle) begin
          response_t head;
          head = responses[flow].pop_front();
          if (frame_buffer[flow][head.frame] != 3) begin
            write_response_valid <= 1'b1;
            write_response_flow <= FLOW_BITS'(flow);
            write_response_error <= head.error;
            write_response_frame_end <= head.last;
            answered = 1'b1;
            if (head.last) begin
              status[flow][head.frame] = head.error ? BAD : GOOD;
              completed_at[flow][head.frame] = cycle + 1;
              completions[flow]++;
              if (head.error) begin
                bench_errors[flow]++;
              end
            end
          end
        end
      end
    end
  end

  // Corner events the scenarios must reach
  int stalls = 0;
  int early_releases = 0;
  int overwrites = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.stall) begin
      stalls++;
    end
  end

  // Writes are outstanding while the bench owes a write response
  always @(posedge clk) begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      write_outstanding[flow] <= hold_writes[flow] || (responses[flow].size() != 0);
    end
  end

  // Check the ownership of write buffer answers against the reader
  always @(posedge clk) begin
    if (rst_n && write_buffer_valid) begin
      int flow;
      int k;
      flow = int'(write_buffer_flow);
      k = frames_started[flow] - 1;
      frame_buffer[flow][k] = int'(write_buffer_index);
      if (write_buffer_index == 2'd3) begin
        status[flow][k] = DISCARDED;
        if (flow_accept[flow] || flow_draining[flow]) begin
          bench_errors[flow]++;
        end
      end else begin
        int old;
        old = buffer_frame[flow][write_buffer_index];
        if (reading_until[flow] > cycle && reading_buffer[flow] == int'(write_buffer_index)) begin
          fail($sformatf("flow %0d: frame %0d written to buffer %0d that the reader still reads", flow, k, write_buffer_index));
        end
        if (old >= 0 && status[flow][old] == WRITING) begin
          fail($sformatf("flow %0d: buffer %0d given to frame %0d while frame %0d is written", flow, write_buffer_index, k, old));
        end
        if (old >= 0 && status[flow][old] == GOOD && old > last_shown[flow]) begin
          status[flow][old] = DROPPED;
          bench_drops[flow]++;
          overwrites++;
        end
        if (old >= 0 && old == last_shown[flow]) begin
          early_releases++;
        end
        buffer_frame[flow][write_buffer_index] = k;
      end
    end
  end

  // A pulse without a frame for an accepting flow that has shown one is marked "-"
  int expect_start [FLOWS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (reference_pulse && flow_accept[flow] && last_shown[flow] >= 0) begin
          expect_start[flow] = cycle + 20;
        end else if (read_frame_start[flow]) begin
          expect_start[flow] = 0;
        end else if (expect_start[flow] != 0 && cycle > expect_start[flow]) begin
          history[flow] = {history[flow], "-"};
          expect_start[flow] = 0;
        end
      end
    end
  end

  // Reader, which checks each frame it is given and reads it for read_length cycles
  always @(posedge clk) begin
    if (rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (read_frame_start[flow]) begin
          int b;
          int k;
          b = int'(read_buffer[flow]);
          k = buffer_frame[flow][b];
          if (reading_until[flow] > cycle) begin
            fail($sformatf("flow %0d: new frame while the reader still reads", flow));
          end
          if (k < 0 || !(status[flow][k] == GOOD || status[flow][k] == SHOWN)) begin
            fail($sformatf("flow %0d: reader given buffer %0d holding frame %0d that is not complete", flow, b, k));
          end else if (k < last_shown[flow]) begin
            fail($sformatf("flow %0d: frame %0d shown after frame %0d", flow, k, last_shown[flow]));
          end else if (k == last_shown[flow]) begin
            bench_repeats[flow]++;
            history[flow] = {history[flow], "R"};
          end else begin
            int skipped;
            skipped = 0;
            if ((last_pulse - completed_at[flow][k]) * 1024 < int'(guard_ns)) begin
              fail($sformatf("flow %0d: frame %0d taken %0d ns after its completion, guard %0d ns", flow, k,
                             (last_pulse - completed_at[flow][k]) * 1024, guard_ns));
            end
            for (int m = last_shown[flow] + 1; m < k; m++) begin
              if (status[flow][m] == GOOD) begin
                status[flow][m] = DROPPED;
                bench_drops[flow]++;
                skipped++;
              end
            end
            history[flow] = {history[flow], (skipped != 0) ? "D" : "."};
            status[flow][k] = SHOWN;
            last_shown[flow] = k;
          end
          reading_buffer[flow] = b;
          reading_until[flow] = cycle + read_length[flow];
        end
        if (lane_restart[flow] && !stuck[flow] && reading_until[flow] > cycle + 3) begin
          reading_until[flow] = cycle + 3;
        end
        read_outstanding[flow] <= reading_until[flow] > cycle + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic enable_flow(int flow);
    reset_bench(flow);
    flow_enable_request[flow] = 1'b1;
    wait (flow_accept[flow]);
    @(posedge clk);
  endtask

  function automatic void check_counters(int flow, string scenario);
    int drops;
    int repeats;
    int frame_errors;
    drops = int'(frame_drop_count[flow]) - base_drops[flow];
    repeats = int'(frame_repeat_count[flow]) - base_repeats[flow];
    frame_errors = int'(frame_error_count[flow]) - base_errors[flow];
    if (drops != bench_drops[flow] || repeats != bench_repeats[flow] || frame_errors != bench_errors[flow]) begin
      fail($sformatf("%s flow %0d: counters drop %0d repeat %0d error %0d, bench saw %0d %0d %0d", scenario, flow,
                     drops, repeats, frame_errors, bench_drops[flow], bench_repeats[flow], bench_errors[flow]));
    end
  endfunction

  // Drops and repeats after the first locked pulse, from the history string
  function automatic void check_rule(int flow, string scenario, int skip, int max_drops, int max_repeats, int max_total);
    int drops;
    int repeats;
    int blanks;
    string tail;
    drops = 0;
    repeats = 0;
    blanks = 0;
    tail = history[flow].substr(skip, history[flow].len() - 1);
    for (int i = 0; i < tail.len(); i++) begin
      if (tail[i] == "D") begin
        drops++;
      end
      if (tail[i] == "R") begin
        repeats++;
      end
      if (tail[i] == "-") begin
        blanks++;
      end
    end
    $display("- %s flow %0d: %s", scenario, flow, history[flow]);
    if (blanks != 0) begin
      fail($sformatf("%s flow %0d: %0d pulses without a frame", scenario, flow, blanks));
    end
    if (drops > max_drops || repeats > max_repeats || drops + repeats > max_total) begin
      fail($sformatf("%s flow %0d: %0d drops and %0d repeats after lock, allowed %0d and %0d, %0d in all", scenario,
                     flow, drops, repeats, max_drops, max_repeats, max_total));
    end
  endfunction

  task automatic disable_flow(int flow);
    sending[flow] = 0;
    flow_enable_request[flow] = 1'b0;
    wait (!flow_active[flow]);
    wait_cycles(4);
  endtask

  // Push one frame start per entry at the given cycle, with its completion at the given cycle,
  // and leave the sender stopped
  task automatic push_frames(int flow, int starts[$], int ends[$]);
    int count;
    count = frames_started[flow];
    foreach (starts[i]) begin
      next_start[flow] = starts[i];
      nominal_end[flow] = longint'(ends[i]) * 16;
      sending[flow] = 1;
      wait (frames_started[flow] == count + 1);
      sending[flow] = 0;
      count++;
    end
  endtask

  // Cycle of the next reference pulse
  function automatic int next_pulse();
    return ((cycle / PERIOD) + 1) * PERIOD + pulse_offset;
  endfunction

  // ------------------------------------------------------------------
  // Scenarios

  int passed = 0;
  int failed_scenarios = 0;

  task automatic finish_scenario(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed_scenarios++;
      $display("FAIL %s", name);
    end
  endtask

  // A sender whose nominal completion sits `phase` cycles before the pulse
  task automatic run_sender(string name, int flow, int phase, int period16, int jitter_cycles, int phase_error,
                            int frames, int max_drops, int max_repeats, int max_total);
    int errors_before;
    int first_end;
    errors_before = errors;
    enable_flow(flow);
    wobble[flow] = phase_error;
    first_end = ((cycle / PERIOD) + 2) * PERIOD + pulse_offset - phase;
    start_sender(flow, first_end, period16, jitter_cycles);
    dpll_locked[flow] = 1'b0;
    wait_cycles(3 * PERIOD);
    dpll_locked[flow] = 1'b1;
    wait_cycles(frames * PERIOD);
    check_rule(flow, name, 4, max_drops, max_repeats, max_total);
    check_counters(flow, name);
    disable_flow(flow);
    dpll_locked[flow] = 1'b0;
    finish_scenario(name, errors_before);
  endtask

  initial begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      reset_bench(flow);
      hold_writes[flow] = 0;
    end
    // Start near a second boundary so that ages cross it
    station_ns = NS_BITS'(1_000_000_000 - 1024 * 3000);
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(5);

    // Gate enables and the opening sequence
    begin
      int errors_before;
      int opened;
      errors_before = errors;
      flow_enable_request[2] = 1'b1;
      @(posedge clk);
      opened = cycle;
      wait (flow_accept[2]);
      if (!flow_clock_enable[2] || !shared_clock_enable) begin
        fail("gates closed on an accepting flow");
      end
      if (cycle - opened < 3) begin
        fail($sformatf("flow accepts %0d cycles after its gate opens", cycle - opened));
      end
      flow_enable_request[2] = 1'b0;
      hold_writes[2] = 1'b1;
      wait_cycles(20);
      if (!flow_draining[2] || !flow_active[2] || !flow_clock_enable[2]) begin
        fail("drain ended with a write outstanding");
      end
      flow_enable_request[2] = 1'b1;
      wait_cycles(5);
      if (flow_accept[2]) begin
        fail("re-enable did not wait for the drain");
      end
      flow_enable_request[2] = 1'b0;
      hold_writes[2] = 1'b0;
      wait (!flow_active[2]);
      #1;
      if (!flow_clock_enable[2]) begin
        fail("gate closed at the end of the drain");
      end
      wait_cycles(2);
      #1;
      if (flow_clock_enable[2]) begin
        fail("flow gate still open two cycles after the drain");
      end
      wait_cycles(20);
      if (shared_clock_enable) begin
        fail("shared gate open with every flow disabled");
      end
      finish_scenario("enable and drain", errors_before);
    end

    // Offset rule with senders at several phases, drift and jitter
    run_sender("steady mid frame", 0, 100, PERIOD * 16, 3, 0, 30, 0, 0, 0);
    run_sender("steady at the pulse", 0, 0, PERIOD * 16, 6, 15, 40, 1, 1, 1);
    run_sender("steady at the guard", 0, GUARD, PERIOD * 16, 6, 15, 40, 1, 1, 1);
    run_sender("steady at guard and window", 0, GUARD + WINDOW, PERIOD * 16, 6, 15, 40, 1, 1, 1);
    run_sender("fast sender", 0, 50, PERIOD * 16 - 48, 2, 3, 80, 2, 0, 2);
    run_sender("slow sender", 0, 50, PERIOD * 16 + 48, 2, 3, 80, 0, 2, 2);

    // Completions 19 cycles before the pulse, 724 ns inside the guard, with the phase at 20 cycles
    run_sender("steady just inside the guard", 0, GUARD, PERIOD * 16, 0, 0, 20, 0, 1, 1);

    // Completions four cycles after the pulse, which flow 7 fetches after they are stamped
    run_sender("completions just after the pulse", 7, -3, PERIOD * 16, 0, 0, 20, 0, 0, 0);

    // A sender at the guard that never locks, where the measured age keeps the hysteresis
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD + pulse_offset - GUARD, PERIOD * 16, 6);
      wait_cycles(30 * PERIOD);
      check_rule(0, "unlocked at the guard", 1, 1, 1, 1);
      check_counters(0, "unlocked at the guard");
      disable_flow(0);
      finish_scenario("unlocked at the guard", errors_before);
    end

    // Two flows together, both served by the sequencer at each pulse
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      enable_flow(5);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 60, PERIOD * 16, 2);
      start_sender(5, ((cycle / PERIOD) + 2) * PERIOD - 61, PERIOD * 16, 2);
      dpll_locked[0] = 1'b1;
      dpll_locked[5] = 1'b1;
      wait_cycles(20 * PERIOD);
      check_rule(0, "two flows", 3, 0, 0, 0);
      check_rule(5, "two flows", 3, 0, 0, 0);
      check_counters(0, "two flows");
      check_counters(5, "two flows");
      disable_flow(0);
      disable_flow(5);
      dpll_locked[0] = 1'b0;
      dpll_locked[5] = 1'b0;
      finish_scenario("two flows", errors_before);
    end

    // A write error, after which the frame is never shown and counts as an error
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      error_frame[0] = 6;
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(12 * PERIOD);
      if (status[0][6] != BAD) begin
        fail("errored frame not seen as bad");
      end
      if (frame_error_count[0] == 16'd0) begin
        fail("errored frame not counted");
      end
      check_counters(0, "write error");
      $display("- write error flow 0: %s", history[0]);
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario("write error", errors_before);
    end

    // A reader that does not finish before the pulse, so the lane restarts with no frame that period
    begin
      int errors_before;
      int restarts;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(5 * PERIOD);
      read_length[0] = PERIOD + 50;
      restarts = 0;
      repeat (3 * PERIOD) begin
        @(posedge clk);
        if (lane_restart[0]) begin
          restarts++;
          if (read_frame_valid[0]) begin
            fail("frame offered during a lane restart");
          end
        end
      end
      if (restarts == 0) begin
        fail("no lane restart with reads unfinished at the pulse");
      end
      read_length[0] = READ_LENGTH;
      wait_cycles(3 * PERIOD);
      check_counters(0, "late reader");
      $display("- late reader flow 0: %s", history[0]);
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario("late reader", errors_before);
    end

    // Video restart in the middle of a frame's reads
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(4 * PERIOD);
      wait (read_frame_start[0]);
      wait_cycles(20);
      video_restart[0] = 1'b1;
      @(posedge clk);
      video_restart[0] = 1'b0;
      @(posedge clk);
      if (!lane_restart[0] || read_frame_valid[0]) begin
        fail("video restart did not restart the lane");
      end
      wait (!lane_restart[0]);
      wait (read_frame_start[0]);
      @(posedge clk);
      @(posedge clk);
      if (!read_frame_valid[0]) begin
        fail("no frame after the video restart");
      end
      wait_cycles(2 * PERIOD);
      check_counters(0, "video restart");
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario("video restart", errors_before);
    end

    // A reader that never finishes, so the writer overwrites the oldest waiting frame, then discards
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(4 * PERIOD);
      read_length[0] = 100 * PERIOD;
      stuck[0] = 1;
      wait_cycles(6 * PERIOD);
      if (frame_drop_count[0] == 16'd0) begin
        fail("waiting frames not overwritten while the reader is stuck");
      end
      read_length[0] = READ_LENGTH;
      stuck[0] = 0;
      reading_until[0] = cycle;
      wait_cycles(3 * PERIOD);
      check_counters(0, "stuck reader");
      $display("- stuck reader flow 0: %s", history[0]);
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario("stuck reader", errors_before);
    end

    // Frame start near the cycle in which the pulse decision of the same flow applies, with
    // the reader finished, one frame waiting and one being written
    for (int delay = 3; delay <= 8; delay++) begin
      int errors_before;
      string name;
      errors_before = errors;
      name = $sformatf("frame start %0d cycles after the pulse", delay);
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD + delay + 2, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(8 * PERIOD);
      check_counters(0, name);
      check_rule(0, name, 3, 0, 1, 1);
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario(name, errors_before);
    end

    // Disable in the middle of a frame, then enable again a frame later
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(5 * PERIOD + 50);
      hold_writes[0] = 1'b1;
      flow_enable_request[0] = 1'b0;
      sending[0] = 0;
      wait_cycles(10);
      if (flow_accept[0] || !flow_draining[0]) begin
        fail("disable did not start a drain");
      end
      if (read_frame_valid[0]) begin
        fail("draining flow still offers its frame");
      end
      hold_writes[0] = 1'b0;
      wait (!flow_active[0]);
      wait_cycles(PERIOD);
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      wait_cycles(6 * PERIOD);
      if (last_shown[0] < 2) begin
        fail("no frames after the re-enable");
      end
      check_counters(0, "disable and enable");
      disable_flow(0);
      dpll_locked[0] = 1'b0;
      finish_scenario("disable and enable", errors_before);
    end

    // Two waiting frames that both completed inside the guard, behind a shown frame whose reads
    // are finished. Then three waiting frames after an enable, of which only the oldest is old enough.
    begin
      int errors_before;
      int pulse;
      int shown;
      int first;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(4 * PERIOD);
      sending[0] = 0;
      wait (responses[0].size() == 0);
      pulse = next_pulse();
      wait (cycle == pulse + 150);
      pulse = next_pulse();
      shown = last_shown[0];
      first = frames_started[0];
      push_frames(0, '{pulse - 40, pulse - 20}, '{pulse - 12, pulse - 8});
      wait (cycle == pulse + 30);
      if (last_shown[0] != shown || status[0][first] != GOOD || status[0][first + 1] != GOOD) begin
        fail($sformatf("frame %0d taken with two waiting frames inside the guard", last_shown[0]));
      end
      check_counters(0, "waiting frames inside the guard");
      disable_flow(0);
      dpll_locked[0] = 1'b0;

      enable_flow(0);
      wait_cycles(20);
      pulse = next_pulse() + PERIOD;
      push_frames(0, '{pulse - 170, pulse - 30, pulse - 20}, '{pulse - 150, pulse - 12, pulse - 8});
      wait (cycle == pulse + 30);
      if (last_shown[0] != 0) begin
        fail($sformatf("frame %0d taken where only frame 0 was old enough", last_shown[0]));
      end
      check_counters(0, "waiting frames inside the guard");
      disable_flow(0);

      // The same with the middle frame 205 ns inside the guard, so that a guard taken in whole
      // units of 1,024 ns shows
      guard_ns = PHASE_BITS'(19 * 1024 + 205);
      enable_flow(0);
      wait_cycles(20);
      pulse = next_pulse() + PERIOD;
      push_frames(0, '{pulse - 170, pulse - 40, pulse - 30}, '{pulse - 150, pulse - 21, pulse - 8});
      wait (cycle == pulse + 30);
      if (last_shown[0] != 0) begin
        fail($sformatf("frame %0d taken where only frame 0 was old enough, guard off the unit", last_shown[0]));
      end
      check_counters(0, "waiting frames inside the guard");
      disable_flow(0);
      guard_ns = PHASE_BITS'(GUARD * 1024 - 300);
      finish_scenario("waiting frames inside the guard", errors_before);
    end

    // A frame start between the fetch and the apply of the flow's decision overwrites the oldest
    // waiting frame. Either order shows the next frame after the overwritten one, with one drop.
    for (int delay = 0; delay <= 4; delay++) begin
      int errors_before;
      int pulse;
      string name;
      errors_before = errors;
      name = $sformatf("overwrite %0d cycles after the fetch", delay);

      // Three waiting frames, the newest between G and G + W old, so the rule drops one
      enable_flow(0);
      wait_cycles(20);
      pulse = next_pulse() + PERIOD;
      push_frames(0, '{pulse - 170, pulse - 120, pulse - 70, pulse + delay}, '{pulse - 150, pulse - 100, pulse - 40, pulse + 150});
      wait (cycle == pulse + 30);
      if (last_shown[0] != 1 || bench_drops[0] != 1) begin
        fail($sformatf("%s: frame %0d shown with %0d drops, expected frame 1 with one", name, last_shown[0], bench_drops[0]));
      end
      check_counters(0, name);
      disable_flow(0);

      // Two waiting frames and one being written, the newest more than G + W old, so the rule drops
      // the frame that the start overwrites
      enable_flow(0);
      wait_cycles(20);
      pulse = next_pulse() + PERIOD;
      push_frames(0, '{pulse - 170, pulse - 120, pulse - 60, pulse + delay}, '{pulse - 150, pulse - 80, pulse + 100, pulse + 150});
      wait (cycle == pulse + 30);
      if (last_shown[0] != 1 || bench_drops[0] != 1) begin
        fail($sformatf("%s: frame %0d shown with %0d drops, expected frame 1 with one", name, last_shown[0], bench_drops[0]));
      end
      check_counters(0, name);
      disable_flow(0);

      // Three waiting frames and two starts in the window, which overwrite both frames of the drop
      if (delay <= 2) begin
        enable_flow(0);
        wait_cycles(20);
        pulse = next_pulse() + PERIOD;
        push_frames(0, '{pulse - 170, pulse - 120, pulse - 70, pulse + delay, pulse + delay + 2},
                    '{pulse - 150, pulse - 100, pulse - 40, pulse + 150, pulse + 160});
        wait (cycle == pulse + 30);
        if (last_shown[0] != 2 || bench_drops[0] != 2) begin
          fail($sformatf("%s: frame %0d shown with %0d drops after two overwrites, expected frame 2 with two", name,
                         last_shown[0], bench_drops[0]));
        end
        check_counters(0, name);
        disable_flow(0);
      end
      finish_scenario(name, errors_before);
    end

    // Output blanked from the cycle in which the flow stops accepting, through a drain held by a write
    begin
      int errors_before;
      errors_before = errors;
      enable_flow(0);
      start_sender(0, ((cycle / PERIOD) + 2) * PERIOD - 100, PERIOD * 16, 0);
      dpll_locked[0] = 1'b1;
      wait_cycles(3 * PERIOD + 50);
      hold_writes[0] = 1'b1;
      sending[0] = 0;
      flow_enable_request[0] = 1'b0;
      repeat (12) begin
        @(posedge clk);
        #1;
        if (!flow_accept[0] && !flow_blank[0]) begin
          fail("flow not blanked in its drain");
        end
        if (flow_accept[0] && flow_blank[0]) begin
          fail("accepting flow blanked");
        end
      end
      if (!flow_draining[0]) begin
        fail("drain not held by the outstanding write");
      end
      hold_writes[0] = 1'b0;
      wait (!flow_active[0]);
      #1;
      if (!flow_blank[0]) begin
        fail("flow not blanked after its drain");
      end
      check_counters(0, "blank in the drain");
      dpll_locked[0] = 1'b0;
      wait_cycles(4);
      finish_scenario("blank in the drain", errors_before);
    end

    $display("- corner events: %0d stalls, %0d early releases, %0d overwrites", stalls, early_releases, overwrites);
    if (stalls == 0 || early_releases == 0 || overwrites == 0) begin
      fail("a corner event of the protocol was never reached");
      failed_scenarios++;
    end
    $display("frame pointer bench: %0d passed, %0d failed", passed, failed_scenarios);
    $finish;
  end

endmodule
