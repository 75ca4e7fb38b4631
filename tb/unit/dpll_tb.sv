// DPLL unit testbench

`timescale 1ns / 1ps

module dpll_tb;
  import fsync_pkg::*;

  // Station time runs 1 us per core cycle so that a run covers hundreds of frames.
  localparam longint STEP_NS = 1000;
  localparam longint SECOND_NS = 1_000_000_000;
  localparam int     FRAMES = 220;
  localparam int     SETTLE_FRAMES = 80;
  localparam longint TOLERANCE_NS = 4000;
  localparam int     SENDERS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic [47:0]                      ptp_seconds = '0;
  logic [NS_BITS-1:0]               ptp_nanoseconds = '0;
  logic                             ref_frame_pulse = 1'b0;
  logic                             reference_pulse;
  logic [NS_BITS-1:0]               station_ns;
  logic [FLOWS-1:0]                 flow_active = '0;
  logic                             rtp_valid = 1'b0;
  logic [FLOW_BITS-1:0]             rtp_flow = '0;
  logic [31:0]                      rtp_timestamp = '0;
  logic                             frame_complete_valid = 1'b0;
  logic [FLOW_BITS-1:0]             frame_complete_flow = '0;
  logic [FLOWS-1:0][PHASE_BITS-1:0] dpll_phase;
  logic [FLOWS-1:0][31:0]           dpll_frequency;
  logic [FLOWS-1:0]                 dpll_locked;

  // Clocks stay open in the unit bench
  fsync_dpll u_dpll (
    .clk                  (clk),
    .clk_shared           (clk),
    .clk_flow             ({FLOWS{clk}}),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .ptp_seconds          (ptp_seconds),
    .ptp_nanoseconds      (ptp_nanoseconds),
    .ref_frame_pulse      (ref_frame_pulse),
    .reference_pulse      (reference_pulse),
    .station_ns           (station_ns),
    .flow_active          (flow_active),
    .dpll_phase_shift     (4'd3),
    .dpll_frequency_shift (4'd6),
    .rtp_valid            (rtp_valid),
    .rtp_flow             (rtp_flow),
    .rtp_timestamp        (rtp_timestamp),
    .frame_complete_valid (frame_complete_valid),
    .frame_complete_flow  (frame_complete_flow),
    .dpll_phase           (dpll_phase),
    .dpll_frequency       (dpll_frequency),
    .dpll_locked          (dpll_locked)
  );

  // Senders
  // Sender 0 is locked with jitter, 1 is 100 ppm fast, 2 is locked with timestamps that
  // jump by 750 ticks at frame 150, 3 is locked with completions at the pulse, and 4 is
  // 100 ppm slow with RTP packets only. The offset places the completions after a pulse,
  // so the age is the period less it.
  real    sender_ppm [SENDERS] = '{0.0, 100.0, 0.0, 0.0, -100.0};
  longint sender_offset [SENDERS] = '{11_666_667, 7_666_667, 4_666_667, 0, 2_000_000};
  longint sender_jitter [SENDERS] = '{2000, 1000, 2000, 2000, 2000};
  int     jump_frame [SENDERS] = '{-1, -1, 150, -1, -1};
  logic   sender_completes [SENDERS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
  int     lock_pulse [SENDERS];

  longint pulse_period_ns;
  longint pulse_origin_ns;
  longint now_ns;
  longint next_pulse_ns;
  int     pulse_count;

  // Per-sender schedule
  int     frame_index [SENDERS];
  longint completion_due [SENDERS];
  longint completion_ideal [SENDERS];
  longint arrival_due [SENDERS];
  int     packet_index [SENDERS];
  longint newest_completion_ns [SENDERS];
  logic   newest_valid [SENDERS];

  // Results
  int     passed = 0;
  int     failed = 0;
  int     phase_errors [SENDERS];
  int     phase_checks [SENDERS];
  int     unlocked_after_settle [SENDERS];
  longint phase_at_frame [SENDERS][FRAMES + 2];
  longint frequency_at_frame [SENDERS][FRAMES + 2];

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic longint sender_period(input int sender);
    return longint'(real'(pulse_period_ns) / (1.0 + sender_ppm[sender] * 1.0e-6));
  endfunction

  function automatic longint jitter(input int sender);
    return longint'($urandom_range(0, 2 * sender_jitter[sender])) - sender_jitter[sender];
  endfunction

  function automatic longint circular(input longint value, input longint period);
    longint wrapped;
    wrapped = value % period;
    if (wrapped < 0) begin
      wrapped += period;
    end
    if (wrapped > period / 2) begin
      wrapped -= period;
    end
    return wrapped;
  endfunction

  // Schedule frame k of a sender
  task automatic schedule_frame(input int sender);
    longint ideal;
    ideal = pulse_origin_ns + sender_offset[sender] + longint'(frame_index[sender]) * sender_period(sender);
    completion_ideal[sender] = ideal;
    completion_due[sender] = ideal + jitter(sender);
    arrival_due[sender] = ideal - 12_000_000 + jitter(sender);
    packet_index[sender] = 0;
  endtask

  function automatic logic [31:0] sender_timestamp(input int sender);
    logic [31:0] ticks;
    ticks = 32'h1234_0000 + 32'(frame_index[sender] * 1500) + 32'(sender * 7);
    if (jump_frame[sender] >= 0 && frame_index[sender] >= jump_frame[sender]) begin
      ticks += 32'd750;
    end
    return ticks;
  endfunction

  // Compare the phase at each pulse with the true age of the newest completion
  task automatic check_phases();
    longint expected;
    longint error;
    for (int sender = 0; sender < SENDERS; sender++) begin
      if (newest_valid[sender] && pulse_count > 2) begin
        expected = now_ns - newest_completion_ns[sender] + 2 * STEP_NS;
        error = circular(longint'(dpll_phase[sender]) - expected, pulse_period_ns);
        if (pulse_count < FRAMES + 2) begin
          phase_at_frame[sender][pulse_count] = longint'(dpll_phase[sender]);
          frequency_at_frame[sender][pulse_count] = longint'(signed'(dpll_frequency[sender]));
        end
        if (pulse_count >= SETTLE_FRAMES) begin
          phase_checks[sender]++;
          if (error > TOLERANCE_NS || error < -TOLERANCE_NS) begin
            phase_errors[sender]++;
            if (phase_errors[sender] < 4) begin
              $display("  sender %0d pulse %0d: phase %0d, expected %0d", sender, pulse_count, dpll_phase[sender], expected);
            end
          end
          if (!dpll_locked[sender]) begin
            unlocked_after_settle[sender]++;
          end
        end
      end
    end
  endtask

  // Drive one cycle of station time and events
  task automatic step_cycle();
    logic rtp_issued;
    logic completion_issued;
    @(posedge clk);
    #1;
    now_ns += STEP_NS;
    ptp_seconds = 48'(now_ns / SECOND_NS);
    ptp_nanoseconds = NS_BITS'(now_ns % SECOND_NS);
    ref_frame_pulse = 1'b0;
    rtp_valid = 1'b0;
    frame_complete_valid = 1'b0;

    if (now_ns >= next_pulse_ns) begin
      ref_frame_pulse = 1'b1;
      pulse_count++;
      for (int sender = 0; sender < SENDERS; sender++) begin
        if (dpll_locked[sender] && lock_pulse[sender] < 0) begin
          lock_pulse[sender] = pulse_count;
        end
      end
      if (pulse_count < FRAMES + 2) begin
        frequency_at_frame[SENDERS - 1][pulse_count] = longint'(signed'(dpll_frequency[SENDERS - 1]));
      end
      check_phases();
      next_pulse_ns = pulse_origin_ns + longint'(pulse_count) * SECOND_NS / 60;
    end

    rtp_issued = 1'b0;
    completion_issued = 1'b0;
    for (int sender = 0; sender < SENDERS; sender++) begin
      if (!rtp_issued && now_ns >= arrival_due[sender] + longint'(packet_index[sender]) * 3_000_000 && packet_index[sender] < 4) begin
        rtp_valid = 1'b1;
        rtp_flow = FLOW_BITS'(sender);
        rtp_timestamp = sender_timestamp(sender);
        packet_index[sender]++;
        rtp_issued = 1'b1;
      end
      if (!completion_issued && now_ns >= completion_due[sender]) begin
        frame_complete_valid = flow_active[sender] & sender_completes[sender];
        frame_complete_flow = FLOW_BITS'(sender);
        if (flow_active[sender] && sender_completes[sender]) begin
          newest_completion_ns[sender] = now_ns;
          newest_valid[sender] = 1'b1;
        end
        completion_issued = 1'b1;
        frame_index[sender]++;
        schedule_frame(sender);
      end
    end
  endtask

  longint drift;
  longint frequency_ns;
  longint phase_before;
  longint frequency_before;
  int     relock_frames;

  initial begin
    pulse_period_ns = SECOND_NS / 60;
    now_ns = 999_000_000;
    pulse_origin_ns = now_ns + 3_000_000;
    next_pulse_ns = pulse_origin_ns;
    pulse_count = 0;
    for (int sender = 0; sender < SENDERS; sender++) begin
      frame_index[sender] = 2;
      newest_valid[sender] = 1'b0;
      phase_errors[sender] = 0;
      phase_checks[sender] = 0;
      unlocked_after_settle[sender] = 0;
      lock_pulse[sender] = -1;
      schedule_frame(sender);
    end

    $display("dpll_tb: reset");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    flow_active = 8'h1f;

    $display("dpll_tb: %0d frames of five senders", FRAMES);
    while (pulse_count < FRAMES) begin
      step_cycle();
      if (pulse_count == FRAMES - 20 && flow_active[0] && ref_frame_pulse) begin
        $display("dpll_tb: disable flow 0 for one frame");
        flow_active[0] = 1'b0;
        newest_valid[0] = 1'b0;
        repeat (3) step_cycle();
        check("lock cleared when the flow is disabled", !dpll_locked[0]);
      end
      if (pulse_count == FRAMES - 19 && !flow_active[0]) begin
        flow_active[0] = 1'b1;
        relock_frames = pulse_count;
      end
    end

    $display("  first locked at pulse %0d, %0d, %0d, %0d (senders 0 to 3, first completion at pulse 2)",
             lock_pulse[0], lock_pulse[1], lock_pulse[2], lock_pulse[3]);
    check("every sender with completions locks within 40 frames", lock_pulse[0] > 0 && lock_pulse[0] <= 40 &&
          lock_pulse[1] > 0 && lock_pulse[1] <= 40 && lock_pulse[2] > 0 && lock_pulse[2] <= 40 &&
          lock_pulse[3] > 0 && lock_pulse[3] <= 40);

    // Locked sender with jitter
    $display("dpll_tb: sender 0 phase errors %0d of %0d checks", phase_errors[0], phase_checks[0]);
    check("locked sender: phase within 4 us of the true age", phase_errors[0] == 0 && phase_checks[0] > 100);
    check("locked sender: phase near 5 ms", phase_at_frame[0][150] > 4_990_000 && phase_at_frame[0][150] < 5_010_000);
    frequency_ns = frequency_at_frame[0][150] / 128;
    $display("  sender 0 frequency %0d ns per frame", frequency_ns);
    check("locked sender: frequency within 200 ns per frame of zero", frequency_ns > -200 && frequency_ns < 200);
    check("locked sender: relocks after a re-enable", dpll_locked[0]);

    // Fast sender
    drift = phase_at_frame[1][180] - phase_at_frame[1][130];
    frequency_ns = frequency_at_frame[1][180] / 128;
    $display("  sender 1 phase drift over 50 frames %0d ns, frequency %0d ns per frame", drift, frequency_ns);
    check("fast sender: phase tracks the drifting age", phase_errors[1] == 0 && phase_checks[1] > 100);
    check("fast sender: phase drifts by 1667 ns per frame", drift > 50 * 1600 && drift < 50 * 1730);
    check("fast sender: frequency near 1667 ns per frame", frequency_ns > 1600 && frequency_ns < 1730);
    check("fast sender: stays locked", unlocked_after_settle[1] == 0);

    // Timestamp jump with unchanged completions
    phase_before = phase_at_frame[2][148];
    frequency_before = frequency_at_frame[2][148];
    $display("  sender 2 phase %0d before and %0d after the jump, frequency %0d and %0d",
             phase_before, phase_at_frame[2][170], frequency_before, frequency_at_frame[2][170]);
    check("timestamp jump: phase within 4 us of the true age", phase_errors[2] == 0 && phase_checks[2] > 100);
    check("timestamp jump: phase unmoved", circular(phase_at_frame[2][170] - phase_before, pulse_period_ns) < 3000 &&
          circular(phase_at_frame[2][170] - phase_before, pulse_period_ns) > -3000);
    check("timestamp jump: frequency unmoved", (frequency_at_frame[2][170] - frequency_before) / 128 < 200 &&
          (frequency_at_frame[2][170] - frequency_before) / 128 > -200);
    check("timestamp jump: stays locked", unlocked_after_settle[2] == 0);

    // Completions at the pulse
    check("completions at the pulse: phase within 4 us across the wrap", phase_errors[3] == 0 && phase_checks[3] > 100);
    check("completions at the pulse: stays locked", unlocked_after_settle[3] == 0);

    // Frequency from RTP timestamps alone, which settles with a time constant of 64 frames
    frequency_ns = frequency_at_frame[4][210] / 128;
    $display("  sender 4 frequency %0d ns per frame from RTP alone", frequency_ns);
    check("slow sender without completions: frequency within 10% of -1667 ns per frame", frequency_ns > -1834 && frequency_ns < -1500);
    check("slow sender without completions: never locked", lock_pulse[4] < 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
