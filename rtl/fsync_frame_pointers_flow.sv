// Frame buffers of one flow

module fsync_frame_pointers_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        active,
  input  logic        active_next,
  input  logic        draining,

  input  logic        allocate,
  output logic [1:0]  allocate_index,

  input  logic        response_valid,
  input  logic        response_error,
  input  logic        response_frame_end,
  input  logic [29:0] station_ns,
  input  logic        reference_pulse,

  input  logic        fetch,
  input  logic        apply,
  input  logic [2:0][1:0] apply_rank,
  output logic [1:0]  ready_count,
  output logic [2:0]  ready_buffers,
  output logic [2:0][29:0] stamp,
  output logic [2:0]  stamp_after_pulse,
  output logic [29:0] newest_stamp,
  output logic        newest_after_pulse,

  input  logic        read_outstanding,
  input  logic        video_restart,
  output logic        read_frame_start,
  output logic [1:0]  read_buffer,
  output logic        read_frame_valid,
  output logic        lane_restart,

  output logic [15:0] drop_count,
  output logic [15:0] repeat_count,
  output logic [15:0] error_count
);

  // Buffer states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] SHOWN = 2'd3;

  // No buffer, and the repeat command
  localparam logic [1:0] NONE = 2'd3;

  // Age order bits (0 set when buffer 0 is older than 1, 1 when 0 is older than 2, 2 when 1 is older than 2)
  function automatic logic is_older(input int a, input int b, input logic [2:0] order);
    logic result;
    result = 1'b0;
    if (a == 0 && b == 1) begin
      result = order[0];
    end else if (a == 1 && b == 0) begin
      result = !order[0];
    end else if (a == 0 && b == 2) begin
      result = order[1];
    end else if (a == 2 && b == 0) begin
      result = !order[1];
    end else if (a == 1 && b == 2) begin
      result = order[2];
    end else if (a == 2 && b == 1) begin
      result = !order[2];
    end
    return result;
  endfunction

  function automatic logic [1:0] oldest_of(input logic [2:0] members, input logic [2:0] order);
    logic [1:0] pick;
    logic       first;
    pick = NONE;
    for (int b = 0; b < 3; b++) begin
      first = members[b];
      for (int c = 0; c < 3; c++) begin
        if (c != b && members[c] && !is_older(b, c, order)) begin
          first = 1'b0;
        end
      end
      if (first) begin
        pick = 2'(b);
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] newest_of(input logic [2:0] members, input logic [2:0] order);
    logic [1:0] pick;
    logic       last;
    pick = NONE;
    for (int b = 0; b < 3; b++) begin
      last = members[b];
      for (int c = 0; c < 3; c++) begin
        if (c != b && members[c] && is_older(b, c, order)) begin
          last = 1'b0;
        end
      end
      if (last) begin
        pick = 2'(b);
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] make_newest(input logic [1:0] b, input logic [2:0] order);
    logic [2:0] result;
    result = order;
    case (b)
      2'd0: begin
        result[0] = 1'b0;
        result[1] = 1'b0;
      end
      2'd1: begin
        result[0] = 1'b1;
        result[2] = 1'b0;
      end
      2'd2: begin
        result[1] = 1'b1;
        result[2] = 1'b1;
      end
      default: begin
        result = order;
      end
    endcase
    return result;
  endfunction

  // Registers
  logic [1:0]  state [3];
  logic [2:0]  failed;
  logic [2:0]  order;
  logic        reading;
  logic        frame_start;
  logic [1:0]  shown_buffer;
  logic        frame_valid;
  logic        restart;
  logic [2:0][29:0] completion;
  logic [2:0]  completion_after_pulse;
  logic [1:0]  overwrites;
  logic [15:0] drops;
  logic [15:0] repeats;
  logic [15:0] errors;

  // Buffer sets
  logic [2:0] free_set;
  logic [2:0] writing_set;
  logic [2:0] ready_set;
  logic [2:0] shown_set;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      free_set[b] = state[b] == FREE;
      writing_set[b] = state[b] == WRITING;
      ready_set[b] = state[b] == READY;
      shown_set[b] = state[b] == SHOWN;
    end
  end

  // Reads of the shown frame run until read_outstanding falls after read_frame_start
  logic unfinished;

  assign unfinished = reading && (read_outstanding || frame_start);

  // Pick the buffers the events act on
  logic [1:0] free_pick;
  logic [1:0] shown_pick;
  logic [1:0] oldest_ready;
  logic [1:0] newest_ready;
  logic [1:0] response_target;
  logic [1:0] rank [3];

  always_comb begin
    free_pick = NONE;
    shown_pick = NONE;
    for (int b = 2; b >= 0; b--) begin
      if (free_set[b]) begin
        free_pick = 2'(b);
      end
      if (shown_set[b]) begin
        shown_pick = 2'(b);
      end
    end
  end

  assign oldest_ready = oldest_of(ready_set, order);
  assign newest_ready = newest_of(ready_set, order);
  assign response_target = oldest_of(writing_set, order);

  // Rank each waiting frame by the waiting frames older than it
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      rank[b] = '0;
      for (int c = 0; c < 3; c++) begin
        if (c != b && ready_set[c] && is_older(c, b, order)) begin
          rank[b] = rank[b] + 2'd1;
        end
      end
    end
  end

  // Start a frame in a free buffer, else the reader's finished one, else the oldest waiting frame
  logic take_shown;
  logic overwrite;
  logic discard;

  always_comb begin
    take_shown = 1'b0;
    overwrite = 1'b0;
    if (!active) begin
      allocate_index = NONE;
    end else if (free_pick != NONE) begin
      allocate_index = free_pick;
    end else if (shown_pick != NONE && !unfinished) begin
      allocate_index = shown_pick;
      take_shown = 1'b1;
    end else begin
      allocate_index = oldest_ready;
      overwrite = oldest_ready != NONE;
    end
  end

  assign discard = allocate && active && (allocate_index == NONE);

  // Count the waiting frames overwritten since the decision fetched this flow
  // The decision then uses the rank that its rule gives with that many fewer frames, which is the
  // outcome of the frame starts coming first.
  logic overwrite_now;

  assign overwrite_now = allocate && active && overwrite;

  // Decide at the pulse
  // A lane still reading its last frame restarts. Otherwise the waiting frame of the given rank is
  // taken and the older ones dropped, or the same frame is shown again.
  logic       decide;
  logic       lane_stop;
  logic [1:0] decided_rank;
  logic [1:0] take;
  logic       show;
  logic [1:0] show_buffer;

  assign decide = apply && active && !unfinished;
  assign lane_stop = apply && active && unfinished;
  assign decided_rank = (overwrites == 2'd3) ? NONE : apply_rank[overwrites];

  always_comb begin
    take = NONE;
    for (int b = 0; b < 3; b++) begin
      if (ready_set[b] && rank[b] == decided_rank) begin
        take = 2'(b);
      end
    end
  end

  assign show = decide && ((take != NONE) || (shown_pick != NONE));
  assign show_buffer = (take != NONE) ? take : shown_pick;

  // Next buffer states
  // A decision never meets a frame start in one cycle, because the sequencer stalls.
  logic [1:0] state_next [3];
  logic [2:0] failed_next;
  logic [2:0] order_next;
  logic       target_found;
  logic       target_failed;
  logic       frame_end;
  logic       frame_bad;

  assign target_found = response_target != NONE;
  assign target_failed = |(failed & writing_set & (3'b001 << response_target));
  assign frame_end = response_valid && response_frame_end && target_found;
  assign frame_bad = frame_end && (response_error || target_failed);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      state_next[b] = state[b];
    end
    failed_next = failed;
    order_next = order;

    // Apply a write response to the oldest frame in flight
    if (response_valid && response_error && target_found) begin
      failed_next[response_target] = 1'b1;
    end
    if (frame_end) begin
      state_next[response_target] = frame_bad ? FREE : READY;
    end

    // Start a frame
    if (allocate && active && allocate_index != NONE) begin
      state_next[allocate_index] = WRITING;
      failed_next[allocate_index] = 1'b0;
      order_next = make_newest(allocate_index, order);
    end

    // Hand the reader its frame and free what it passed
    if (decide && take != NONE) begin
      for (int b = 0; b < 3; b++) begin
        if (shown_set[b] || (ready_set[b] && rank[b] < decided_rank)) begin
          state_next[b] = FREE;
        end
      end
      state_next[take] = SHOWN;
    end
  end

  // Counter steps
  logic [1:0] pass_step;
  logic       repeat_step;
  logic [1:0] error_step;

  assign pass_step = (decide && take != NONE) ? decided_rank : 2'd0;
  assign repeat_step = decide && (take == NONE) && (shown_pick != NONE);
  assign error_step = 2'(frame_bad) + 2'(discard);

  // Registers of the flow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        state[b] <= FREE;
      end
      failed <= '0;
      order <= '0;
      reading <= 1'b0;
      frame_start <= 1'b0;
      shown_buffer <= '0;
      frame_valid <= 1'b0;
      restart <= 1'b0;
      completion <= '0;
      completion_after_pulse <= '0;
      overwrites <= 2'd3;
    end else if (clear) begin
      for (int b = 0; b < 3; b++) begin
        state[b] <= FREE;
      end
      failed <= '0;
      order <= '0;
      reading <= 1'b0;
      frame_start <= 1'b0;
      shown_buffer <= '0;
      frame_valid <= 1'b0;
      restart <= 1'b0;
      completion_after_pulse <= '0;

      // Void a decision fetched before the clear
      overwrites <= 2'd3;
    end else begin
      for (int b = 0; b < 3; b++) begin
        state[b] <= state_next[b];
      end
      failed <= failed_next;
      order <= order_next;
      frame_start <= show;

      // Track the reader
      if (show) begin
        reading <= 1'b1;
        shown_buffer <= show_buffer;
      end else if (reading && !unfinished) begin
        reading <= 1'b0;
      end

      // Keep a lane in restart until its reads have drained
      if (reading && !unfinished) begin
        restart <= 1'b0;
      end else if (unfinished && (lane_stop || video_restart || draining)) begin
        restart <= 1'b1;
      end

      // Offer a frame one cycle after its start, once the scheduler has dropped the previous one.
      // Withdraw it in the cycle the flow leaves Active, so that the scheduler needs no accept term.
      if (decide || lane_stop || !active_next || (video_restart && unfinished) || (allocate && take_shown)) begin
        frame_valid <= 1'b0;
      end else if (frame_start) begin
        frame_valid <= 1'b1;
      end

      // Stamp each good completion in its buffer. The decision fetches a flow a few cycles after
      // the pulse, so a completion in that gap is flagged, because its stamp lies past the pulse time.
      for (int b = 0; b < 3; b++) begin
        if (frame_end && !frame_bad && response_target == 2'(b)) begin
          completion[b] <= station_ns;
          completion_after_pulse[b] <= 1'b1;
        end else if (reference_pulse) begin
          completion_after_pulse[b] <= 1'b0;
        end
      end

      // Count overwrites from the fetch to the apply
      if (fetch) begin
        overwrites <= 2'(overwrite_now);
      end else if (overwrite_now && overwrites != 2'd3) begin
        overwrites <= overwrites + 2'd1;
      end
    end
  end

  // Count one cycle after the event, from registered steps, to keep the decisions out of the
  // carry chains. The frames passed at a decision and the frame overwritten by a start are held
  // apart and added in the counter, because their sum closed the slowest path of the decision.
  // Counters keep their values across a disable.
  logic [1:0] pass_held;
  logic       overwrite_held;
  logic       repeat_held;
  logic [1:0] error_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_held <= '0;
      overwrite_held <= 1'b0;
      repeat_held <= 1'b0;
      error_held <= '0;
      drops <= '0;
      repeats <= '0;
      errors <= '0;
    end else begin
      pass_held <= pass_step;
      overwrite_held <= overwrite_now;
      repeat_held <= repeat_step;
      error_held <= error_step;
      drops <= drops + 16'(pass_held) + 16'(overwrite_held);
      repeats <= repeats + 16'(repeat_held);
      errors <= errors + 16'(error_held);
    end
  end

  // Outputs
  always_comb begin
    ready_count = '0;
    for (int b = 0; b < 3; b++) begin
      ready_count = ready_count + 2'(ready_set[b]);
    end
  end

  assign ready_buffers = ready_set;
  assign stamp = completion;
  assign stamp_after_pulse = completion_after_pulse;
  assign newest_stamp = completion[(newest_ready == NONE) ? 2'd0 : newest_ready];
  assign newest_after_pulse = (newest_ready != NONE) && completion_after_pulse[newest_ready];
  assign read_frame_start = frame_start;
  assign read_buffer = shown_buffer;
  assign read_frame_valid = frame_valid;
  assign lane_restart = restart;
  assign drop_count = drops;
  assign repeat_count = repeats;
  assign error_count = errors;

  // Checks
  logic reset_active;

  assign reset_active = !rst_n;

  a_response_expected: assert property (@(posedge clk) disable iff (reset_active)
    !(response_valid && !clear) || (writing_set != '0));

  a_one_shown: assert property (@(posedge clk) disable iff (reset_active)
    (shown_set & (shown_set - 3'd1)) == '0);

  a_reader_owns_shown: assert property (@(posedge clk) disable iff (reset_active)
    !reading || shown_set[shown_buffer]);

  a_decided_frame_waits: assert property (@(posedge clk) disable iff (reset_active)
    !decide || decided_rank == NONE || take != NONE);

  logic ready_before_writing;

  always_comb begin
    ready_before_writing = 1'b1;
    for (int b = 0; b < 3; b++) begin
      for (int c = 0; c < 3; c++) begin
        if (ready_set[b] && writing_set[c] && !is_older(b, c, order)) begin
          ready_before_writing = 1'b0;
        end
      end
    end
  end

  a_ready_before_writing: assert property (@(posedge clk) disable iff (reset_active)
    ready_before_writing);

endmodule
