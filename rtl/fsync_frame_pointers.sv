// Frame pointer manager

module fsync_frame_pointers
  import fsync_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_shared,
  input  logic [FLOWS-1:0]                 clk_flow,
  input  logic                             rst_n,

  // Flow enable, drain and clock gates
  input  logic [FLOWS-1:0]                 flow_enable_request,
  output logic [FLOWS-1:0]                 flow_accept,
  output logic [FLOWS-1:0]                 flow_active,
  output logic [FLOWS-1:0]                 flow_draining,
  output logic [FLOWS-1:0]                 flow_blank,
  output logic [FLOWS-1:0]                 flow_clock_enable,
  output logic                             shared_clock_enable,
  input  logic [FLOWS-1:0]                 aligner_flow_busy,
  input  logic [FLOWS-1:0]                 read_outstanding,
  input  logic [FLOWS-1:0]                 write_outstanding,

  // Decision settings, station time and DPLL estimates
  input  logic [PHASE_BITS-1:0]            guard_ns,
  input  logic [PHASE_BITS-1:0]            window_ns,
  input  logic                             reference_pulse,
  input  logic [NS_BITS-1:0]               station_ns,
  input  logic [FLOWS-1:0][PHASE_BITS-1:0] dpll_phase,
  input  logic [FLOWS-1:0]                 dpll_locked,

  // Write side
  input  logic                             burst_valid,
  input  logic [FLOW_BITS-1:0]             burst_flow,
  input  logic                             burst_frame_start,
  output logic                             write_buffer_valid,
  output logic [FLOW_BITS-1:0]             write_buffer_flow,
  output logic [1:0]                       write_buffer_index,
  input  logic                             write_burst_issued,
  input  logic [FLOW_BITS-1:0]             write_burst_issued_flow,
  input  logic                             write_response_valid,
  input  logic [FLOW_BITS-1:0]             write_response_flow,
  input  logic                             write_response_error,
  input  logic                             write_response_frame_end,

  // Read side
  output logic [FLOWS-1:0]                 read_frame_start,
  output logic [FLOWS-1:0][1:0]            read_buffer,
  output logic [FLOWS-1:0]                 read_frame_valid,
  input  logic [FLOWS-1:0]                 video_restart,
  output logic [FLOWS-1:0]                 lane_restart,

  // Events and counters
  output logic                             frame_complete_valid,
  output logic [FLOW_BITS-1:0]             frame_complete_flow,
  output logic [FLOWS-1:0][15:0]           frame_drop_count,
  output logic [FLOWS-1:0][15:0]           frame_repeat_count,
  output logic [FLOWS-1:0][15:0]           frame_error_count
);

  // Flow states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] ACTIVE = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;

  // Rank of the waiting frame to take, or the same frame again
  localparam logic [1:0] REPEAT = 2'd3;

  // A second of station time, in ns and in units of 1,024 ns (976,562.5)
  localparam logic [NS_BITS-1:0] SECOND_NS = 30'd1_000_000_000;
  localparam logic [20:0] SECOND_UNITS = 21'd976562;

  // ------------------------------------------------------------------
  // Flow state machine and gate enables on the ungated clock

  logic [2:0]       flow_state [FLOWS];
  logic [1:0]       flow_count [FLOWS];
  logic [2:0]       state_next [FLOWS];
  logic [1:0]       count_next [FLOWS];
  logic [FLOWS-1:0] quiet;
  logic [FLOWS-1:0] clear;
  logic             sequencer_busy;
  logic             sequencer_next;
  logic             shared_running;
  logic             any_open_next;

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      quiet[flow] = !aligner_flow_busy[flow] && !write_outstanding[flow] && !read_outstanding[flow];
    end
  end

  // Open a gate three cycles before a flow starts, and close it two cycles after its drain ends
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      state_next[flow] = flow_state[flow];
      count_next[flow] = '0;
      case (flow_state[flow])
        IDLE: begin
          if (flow_enable_request[flow]) begin
            state_next[flow] = OPEN;
          end
        end
        OPEN: begin
          count_next[flow] = flow_count[flow] + 2'd1;
          if (flow_count[flow] == 2'd2) begin
            state_next[flow] = ACTIVE;
            count_next[flow] = '0;
          end
        end
        ACTIVE: begin
          if (!flow_enable_request[flow]) begin
            state_next[flow] = DRAIN;
          end
        end
        DRAIN: begin
          // Require two quiet cycles in a row, since the units raise their flags a cycle apart
          count_next[flow] = quiet[flow] ? 2'd1 : 2'd0;
          if (quiet[flow] && flow_count[flow] == 2'd1) begin
            state_next[flow] = CLOSE;
            count_next[flow] = '0;
          end
        end
        CLOSE: begin
          count_next[flow] = flow_count[flow] + 2'd1;
          if (flow_count[flow] == 2'd1) begin
            state_next[flow] = IDLE;
            count_next[flow] = '0;
          end
        end
        default: begin
          state_next[flow] = IDLE;
        end
      endcase
    end
  end

  always_comb begin
    any_open_next = 1'b0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (state_next[flow] != IDLE) begin
        any_open_next = 1'b1;
      end
    end
  end

  // The flow outputs and gate enables fan out across the block, so each one is a flip-flop
  // loaded from the next state rather than a decode of the state register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_state[flow] <= IDLE;
        flow_count[flow] <= '0;
      end
      flow_accept <= '0;
      flow_draining <= '0;
      flow_active <= '0;
      flow_blank <= '1;
      flow_clock_enable <= '0;
      clear <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        flow_state[flow] <= state_next[flow];
        flow_count[flow] <= count_next[flow];
        flow_accept[flow] <= state_next[flow] == ACTIVE;
        flow_draining[flow] <= state_next[flow] == DRAIN;
        flow_active[flow] <= (state_next[flow] == ACTIVE) || (state_next[flow] == DRAIN);
        flow_blank[flow] <= state_next[flow] != ACTIVE;
        flow_clock_enable[flow] <= state_next[flow] != IDLE;
        clear[flow] <= state_next[flow] == OPEN;
      end
    end
  end

  // Keep the shared gate open while any flow is out of Idle or the decision pipeline holds a
  // flow. The pipeline moves only on shared clock edges, which a copy of the gate's own enable
  // register predicts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_clock_enable <= 1'b0;
      shared_running <= 1'b0;
    end else begin
      shared_clock_enable <= any_open_next || (shared_running ? sequencer_next : sequencer_busy);
      shared_running <= shared_clock_enable;
    end
  end

  // ------------------------------------------------------------------
  // Per-flow pointer state on the flow clocks

  logic [FLOWS-1:0]        allocate;
  logic [FLOWS-1:0][1:0]   allocate_index;
  logic [FLOWS-1:0]        response;
  logic                    response_error;
  logic                    response_frame_end;
  logic [FLOWS-1:0]        fetch;
  logic [FLOWS-1:0]        apply;
  logic [2:0][1:0]         apply_rank;
  logic [FLOWS-1:0][1:0]   ready_count;
  logic [FLOWS-1:0][2:0]   ready_buffers;
  logic [FLOWS-1:0][2:0][NS_BITS-1:0] stamp;
  logic [FLOWS-1:0][2:0]   stamp_after_pulse;
  logic [FLOWS-1:0][NS_BITS-1:0] newest_stamp;
  logic [FLOWS-1:0]        newest_after_pulse;

  // Register each write response at the input, decoded by flow, to keep the scheduler's response
  // queue out of the buffer and counter logic of every flow. The flow takes the response one
  // cycle later, like a later B handshake.
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      response <= '0;
      response_error <= 1'b0;
      response_frame_end <= 1'b0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        response[flow] <= write_response_valid && (write_response_flow == FLOW_BITS'(flow));
      end
      response_error <= write_response_error;
      response_frame_end <= write_response_frame_end;
    end
  end

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    assign allocate[flow] = burst_valid && burst_frame_start && (burst_flow == FLOW_BITS'(flow));

    fsync_frame_pointers_flow u_flow (
      .clk                (clk_flow[flow]),
      .rst_n              (rst_n),
      .clear              (clear[flow]),
      .active             (flow_accept[flow]),
      .active_next        (state_next[flow] == ACTIVE),
      .draining           (flow_draining[flow]),
      .allocate           (allocate[flow]),
      .allocate_index     (allocate_index[flow]),
      .response_valid     (response[flow]),
      .response_error     (response_error),
      .response_frame_end (response_frame_end),
      .station_ns         (station_ns),
      .reference_pulse    (reference_pulse),
      .fetch              (fetch[flow]),
      .apply              (apply[flow]),
      .apply_rank         (apply_rank),
      .ready_count        (ready_count[flow]),
      .ready_buffers      (ready_buffers[flow]),
      .stamp              (stamp[flow]),
      .stamp_after_pulse  (stamp_after_pulse[flow]),
      .newest_stamp       (newest_stamp[flow]),
      .newest_after_pulse (newest_after_pulse[flow]),
      .read_outstanding   (read_outstanding[flow]),
      .video_restart      (video_restart[flow]),
      .read_frame_start   (read_frame_start[flow]),
      .read_buffer        (read_buffer[flow]),
      .read_frame_valid   (read_frame_valid[flow]),
      .lane_restart       (lane_restart[flow]),
      .drop_count         (frame_drop_count[flow]),
      .repeat_count       (frame_repeat_count[flow]),
      .error_count        (frame_error_count[flow])
    );
  end

  // ------------------------------------------------------------------
  // Write buffer answers and completion events

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer_valid <= 1'b0;
      write_buffer_flow <= '0;
      write_buffer_index <= '0;
      frame_complete_valid <= 1'b0;
      frame_complete_flow <= '0;
    end else begin
      write_buffer_valid <= burst_valid && burst_frame_start;
      if (burst_valid && burst_frame_start) begin
        write_buffer_flow <= burst_flow;
        write_buffer_index <= allocate_index[burst_flow];
      end
      frame_complete_valid <= write_response_valid && write_response_frame_end;
      if (write_response_valid && write_response_frame_end) begin
        frame_complete_flow <= write_response_flow;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pulse time, frame period and settings

  logic [NS_BITS-1:0] pulse_ns;
  logic [NS_BITS-1:0] pulse_wrapped;
  logic [19:0] previous_units;
  logic [1:0]  pulses_seen;
  logic [20:0] period_raw;
  logic [19:0] period;
  logic [20:0] half_period;
  logic [20:0] three_half_period;
  logic [25:0] guard_window;
  logic signed [NS_BITS:0] guard_direct;
  logic [NS_BITS:0] guard_across;
  logic [NS_BITS-1:0] guard_start;
  logic        guard_wrapped;
  logic        pulse_late;

  assign period_raw = {1'b0, pulse_ns[29:10]} - {1'b0, previous_units};

  // Completions after the guard start are inside the guard. When the guard reaches back into the
  // second before, its start is taken in that second.
  assign guard_direct = $signed({1'b0, station_ns}) - $signed({6'd0, guard_ns});
  assign guard_across = {1'b0, station_ns} + {1'b0, SECOND_NS} - {6'd0, guard_ns};

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      pulse_ns <= '0;
      pulse_wrapped <= '0;
      previous_units <= '0;
      pulses_seen <= '0;
      pulse_late <= 1'b0;
      period <= '0;
      half_period <= '0;
      three_half_period <= '0;
      guard_window <= '0;
      guard_start <= '0;
      guard_wrapped <= 1'b0;
    end else begin
      pulse_late <= reference_pulse;
      if (reference_pulse) begin
        pulse_ns <= station_ns;
        guard_wrapped <= guard_direct < 0;
        guard_start <= (guard_direct < 0) ? guard_across[NS_BITS-1:0] : guard_direct[NS_BITS-1:0];
        previous_units <= pulse_ns[29:10];
        if (!pulses_seen[1]) begin
          pulses_seen <= pulses_seen + 2'd1;
        end
      end

      // Measure the period one cycle after the pulse, across a second boundary if needed
      if (pulse_late) begin
        pulse_wrapped <= pulse_ns + SECOND_NS;
        period <= period_raw[20] ? 20'(period_raw + SECOND_UNITS) : period_raw[19:0];
      end
      half_period <= 21'(period[19:1]);
      three_half_period <= 21'(period) + 21'(period[19:1]);
      guard_window <= 26'(guard_ns) + 26'(window_ns);
    end
  end

  // ------------------------------------------------------------------
  // Decision pipeline, one flow per cycle after each pulse

  logic                 fetch_valid;
  logic [FLOW_BITS-1:0] fetch_flow;

  logic                 age_valid;
  logic [FLOW_BITS-1:0] age_flow;
  logic [NS_BITS-1:0]   age_stamp;
  logic                 age_after_pulse;
  logic                 age_usable;
  logic [1:0]           age_ready;
  logic [1:0]           age_available;
  logic [PHASE_BITS-1:0] age_phase;

  logic                 late_valid;
  logic [FLOW_BITS-1:0] late_flow;
  logic [NS_BITS-1:0]   late_age;
  logic                 late_after_pulse;
  logic                 late_usable;
  logic [1:0]           late_ready;
  logic [1:0]           late_available;
  logic [14:0]          late_phase_units;
  logic                 late_below_guard;
  logic                 late_above_window;

  logic                 rule_valid;
  logic [FLOW_BITS-1:0] rule_flow;
  logic signed [21:0]   rule_distance;
  logic [1:0]           rule_ready;
  logic [1:0]           rule_available;
  logic                 rule_below_guard;
  logic                 rule_above_window;

  logic                 apply_valid;
  logic [FLOW_BITS-1:0] apply_flow;

  logic                 stall;

  // Hold the pipeline for a cycle when the flow it applies to starts a frame
  assign stall = apply_valid && allocate[apply_flow];

  assign sequencer_busy = fetch_valid || age_valid || late_valid || rule_valid || apply_valid;
  assign sequencer_next = reference_pulse || fetch_valid || age_valid || late_valid || rule_valid || stall;

  // Age of the newest completion in ns, across a second boundary if needed. The pulse time
  // plus a second wraps at 2^30, and the difference is below a second, so 30 bits suffice.
  logic [NS_BITS-1:0] age_direct;
  logic [NS_BITS-1:0] age_across;

  assign age_direct = pulse_ns - age_stamp;
  assign age_across = pulse_wrapped - age_stamp;

  // Count the waiting frames of the fetched flow that completed at least the guard time before
  // the pulse. A stamp above the pulse time without the after-pulse flag is from the second before,
  // and it is inside the guard only when the guard reaches back into that second.
  logic [2:0] fetch_after_start;
  logic [2:0] fetch_by_pulse;
  logic [2:0] fetch_inside;
  logic [1:0] fetch_available;

  always_comb begin
    fetch_available = '0;
    for (int b = 0; b < 3; b++) begin
      fetch_after_start[b] = stamp[fetch_flow][b] > guard_start;
      fetch_by_pulse[b] = stamp[fetch_flow][b] <= pulse_ns;
      if (guard_wrapped) begin
        fetch_inside[b] = fetch_after_start[b] || fetch_by_pulse[b];
      end else begin
        fetch_inside[b] = fetch_after_start[b] && fetch_by_pulse[b];
      end
      if (ready_buffers[fetch_flow][b] && !stamp_after_pulse[fetch_flow][b] && !fetch_inside[b]) begin
        fetch_available = fetch_available + 2'd1;
      end
    end
  end

  // Rank of the waiting frame to take, from the offset and the available frames
  function automatic logic [1:0] rank_of(input logic signed [3:0] offset, input logic [1:0] available,
                                         input logic below_guard, input logic above_window);
    logic [1:0] rank;

    // Repeat while the next frame is younger than the guard
    if (offset <= -4'sd1 || (offset == 4'sd0 && below_guard)) begin
      rank = REPEAT;

    // Drop once the frame after next is older than guard and window
    end else if (offset >= 4'sd2 || (offset == 4'sd1 && above_window)) begin
      rank = (available >= 2'd2) ? 2'd1 : ((available != 2'd0) ? 2'd0 : REPEAT);

    // Otherwise the next frame
    end else begin
      rank = (available != 2'd0) ? 2'd0 : REPEAT;
    end
    return rank;
  endfunction

  // Count waiting frames beyond the next one and predicted completions not yet seen
  // Ranks for one and two frames overwritten after the fetch are decided beside the plain one.
  logic signed [2:0]  late;
  logic signed [3:0]  offset;
  logic [2:0][1:0]    command;

  always_comb begin
    if (rule_distance > $signed({1'b0, three_half_period})) begin
      late = 3'sd2;
    end else if (rule_distance > $signed({1'b0, half_period})) begin
      late = 3'sd1;
    end else if (rule_distance < -$signed({1'b0, half_period})) begin
      late = -3'sd1;
    end else begin
      late = 3'sd0;
    end
    offset = $signed({2'b00, rule_ready}) - 4'sd1 + $signed({late[2], late});
    command[0] = rank_of(offset, rule_available, rule_below_guard, rule_above_window);
    command[1] = rank_of(offset - 4'sd1, (rule_available > 2'd1) ? rule_available - 2'd1 : 2'd0,
                         rule_below_guard, rule_above_window);
    command[2] = rank_of(offset - 4'sd2, (rule_available > 2'd2) ? rule_available - 2'd2 : 2'd0,
                         rule_below_guard, rule_above_window);
  end

  // Compare the measured age with guard and window
  // A completion after the pulse counts as age zero.
  logic [19:0] late_age_units;
  logic        late_fresh;
  logic        late_beyond_window;

  assign late_age_units = late_after_pulse ? '0 : late_age[29:10];
  assign late_fresh = late_after_pulse || (late_age < NS_BITS'(guard_ns));
  assign late_beyond_window = !late_after_pulse && (late_age > NS_BITS'(guard_window));

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_flow <= '0;
      age_valid <= 1'b0;
      age_flow <= '0;
      age_stamp <= '0;
      age_after_pulse <= 1'b0;
      age_usable <= 1'b0;
      age_ready <= '0;
      age_available <= '0;
      age_phase <= '0;
      late_valid <= 1'b0;
      late_flow <= '0;
      late_age <= '0;
      late_after_pulse <= 1'b0;
      late_usable <= 1'b0;
      late_ready <= '0;
      late_available <= '0;
      late_phase_units <= '0;
      late_below_guard <= 1'b0;
      late_above_window <= 1'b0;
      rule_valid <= 1'b0;
      rule_flow <= '0;
      rule_distance <= '0;
      rule_ready <= '0;
      rule_available <= '0;
      rule_below_guard <= 1'b0;
      rule_above_window <= 1'b0;
      apply_valid <= 1'b0;
      apply_flow <= '0;
      apply_rank <= {3{REPEAT}};
    end else if (!stall) begin
      // Step through the flows after a pulse
      if (reference_pulse) begin
        fetch_valid <= 1'b1;
        fetch_flow <= '0;
      end else if (fetch_valid && fetch_flow == FLOW_BITS'(FLOWS - 1)) begin
        fetch_valid <= 1'b0;
      end else if (fetch_valid) begin
        fetch_flow <= fetch_flow + 1'b1;
      end

      // Fetch one snapshot of the flow
      age_valid <= fetch_valid;
      age_flow <= fetch_flow;
      age_stamp <= newest_stamp[fetch_flow];
      age_after_pulse <= newest_after_pulse[fetch_flow];
      age_usable <= dpll_locked[fetch_flow] && pulses_seen[1];
      age_ready <= ready_count[fetch_flow];
      age_available <= fetch_available;
      age_phase <= dpll_phase[fetch_flow];

      // Age
      late_valid <= age_valid;
      late_flow <= age_flow;
      late_age <= (pulse_ns < age_stamp) ? age_across : age_direct;
      late_after_pulse <= age_after_pulse;
      late_usable <= age_usable;
      late_ready <= age_ready;
      late_available <= age_available;
      late_phase_units <= age_phase[24:10];
      late_below_guard <= age_phase < guard_ns;
      late_above_window <= 26'(age_phase) > guard_window;

      // Distance between the completion seen and the completion predicted. Until the DPLL
      // locks, the measured age stands in for the filtered phase, which keeps the hysteresis.
      rule_valid <= late_valid;
      rule_flow <= late_flow;
      if (late_usable) begin
        rule_distance <= $signed({2'b00, late_age_units}) - $signed({7'd0, late_phase_units});
        rule_below_guard <= late_below_guard;
        rule_above_window <= late_above_window;
      end else begin
        rule_distance <= '0;
        rule_below_guard <= late_fresh;
        rule_above_window <= late_beyond_window;
      end
      rule_ready <= late_ready;
      rule_available <= late_available;

      // Rule
      apply_valid <= rule_valid;
      apply_flow <= rule_flow;
      apply_rank <= command;
    end
  end

  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      fetch[flow] = fetch_valid && !stall && (fetch_flow == FLOW_BITS'(flow));
      apply[flow] = apply_valid && !stall && (apply_flow == FLOW_BITS'(flow));
    end
  end

  // ------------------------------------------------------------------
  // Checks

  logic reset_active;

  assign reset_active = !rst_n;

  a_pulse_spacing: assert property (@(posedge clk_shared) disable iff (reset_active)
    !reference_pulse || !sequencer_busy);

  a_burst_of_live_flow: assert property (@(posedge clk) disable iff (reset_active)
    !write_burst_issued || (flow_state[write_burst_issued_flow] != IDLE));

  a_frame_valid_accepted: assert property (@(posedge clk) disable iff (reset_active)
    (read_frame_valid & ~flow_accept) == '0);

  a_response_of_live_flow: assert property (@(posedge clk) disable iff (reset_active)
    !write_response_valid || (flow_state[write_response_flow] != IDLE));

endmodule
