// Time-shared DPLL filter

module fsync_dpll_filter
  import fsync_pkg::*;
#(
  parameter int TIME_BITS = 26,
  parameter int TICK_BITS = 12,
  parameter int FREQUENCY_BITS = 21
) (
  input  logic                      clk,
  input  logic                      clk_shared,
  input  logic                      rst_n,
  input  logic [3:0]                phase_shift,
  input  logic [3:0]                frequency_shift,
  input  logic [TIME_BITS-1:0]      pulse_time,
  input  logic [TIME_BITS-1:0]      frame_period,
  input  logic                      period_valid,

  // Frame changes queued from the RTP stream
  input  logic                      rtp_event_valid,
  input  logic [FLOW_BITS-1:0]      rtp_event_flow,
  input  logic [TICK_BITS-1:0]      rtp_event_ticks,
  input  logic [TIME_BITS-1:0]      rtp_event_time,
  output logic                      rtp_event_pop,

  // Frame completions waiting per flow
  input  logic [FLOWS-1:0]          completion_pending,
  output logic [FLOWS-1:0]          completion_taken,

  // State of the selected flow, and the completion time of the next pending flow
  output logic [FLOW_BITS-1:0]      read_flow,
  output logic [FLOW_BITS-1:0]      pending_flow,
  input  logic [TIME_BITS-1:0]      flow_completion_time,
  input  logic [TIME_BITS-1:0]      flow_arrival_time,
  input  logic                      flow_arrival_valid,
  input  logic [PHASE_BITS-1:0]     flow_phase,
  input  logic                      flow_phase_valid,
  input  logic [FREQUENCY_BITS-1:0] flow_frequency,
  input  logic [2:0]                flow_lock_count,

  // Updates of the selected flow
  output logic                      arrival_write,
  output logic [TIME_BITS-1:0]      arrival_time_out,
  output logic                      phase_write,
  output logic [PHASE_BITS-1:0]     phase_out,
  output logic                      frequency_write,
  output logic [FREQUENCY_BITS-1:0] frequency_out,
  output logic                      lock_write,
  output logic [2:0]                lock_count_out,
  output logic                      locked_out
);

  localparam int W = TIME_BITS + 1;

  // Ticks to nanoseconds, 100000/9 in units of 1/16 ns
  localparam logic [W-1:0] TICK_NS = W'(177_778);

  typedef enum logic [4:0] {
    IDLE,
    RTP_LOAD,
    RTP_MULTIPLY,
    RTP_SAMPLE,
    RTP_FRAME,
    RTP_FILTER,
    RTP_FREQUENCY,
    RTP_WRITE,
    COMPLETION_AGE,
    COMPLETION_AGE_WRAP,
    COMPLETION_PREDICT,
    COMPLETION_PREDICT_WRAP,
    COMPLETION_ERROR,
    COMPLETION_ERROR_OFFSET,
    COMPLETION_ERROR_WRAP,
    COMPLETION_ERROR_BACK,
    COMPLETION_PHASE,
    COMPLETION_FREQUENCY,
    COMPLETION_PHASE_WRAP
  } state_t;

  // Sequencer on the ungated clock
  // It keeps stepping when the shared gate closes under an unfinished event, so it is
  // always idle when a flow starts again. Writes for inactive flows are dropped.
  state_t               state;
  logic [FLOW_BITS-1:0] flow_select;
  logic [3:0]           step;

  // Working registers on the shared clock
  logic [W-1:0]         x;
  logic [W-1:0]         y;
  logic [W-1:0]         z;
  logic [TICK_BITS-1:0] ticks;
  logic [TIME_BITS-1:0] event_time;

  // Pick the next event
  logic                 any_completion;
  logic [FLOW_BITS-1:0] completion_flow;
  logic [FLOW_BITS-1:0] event_flow;

  assign any_completion = |completion_pending;

  always_comb begin
    completion_flow = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (completion_pending[flow]) begin
        completion_flow = FLOW_BITS'(flow);
      end
    end
  end

  // The flow registers are read and written only outside IDLE, where the selection is
  // registered. This keeps the state decode off the flow multiplexers, whose selects fan out
  // wide. Only the completion time is read in IDLE, from the lowest pending flow.
  assign event_flow = rtp_event_valid ? rtp_event_flow : completion_flow;
  assign read_flow = flow_select;
  assign pending_flow = completion_flow;
  assign rtp_event_pop = (state == IDLE) & rtp_event_valid;

  always_comb begin
    completion_taken = '0;
    if ((state == IDLE) & ~rtp_event_valid & any_completion) begin
      completion_taken[completion_flow] = 1'b1;
    end
  end

  // Operands
  logic [W-1:0] period;
  logic [W-1:0] half_period;
  logic [W-1:0] frequency_whole;
  logic [W-1:0] frequency_wide;
  logic [W-1:0] expected_ns;

  assign period = W'(frame_period);
  assign half_period = W'(frame_period >> 1);
  assign frequency_wide = W'(signed'(flow_frequency));
  assign frequency_whole = W'(signed'(flow_frequency) >>> 7);
  assign expected_ns = {1'b0, z[17:0], ticks[TICK_BITS-1:4]};

  // Limit the error fed to the frequency to +-8191 ns
  logic         error_small;
  logic [W-1:0] error_clamped;

  assign error_small = (&x[W-1:13]) | ~(|x[W-1:13]);
  assign error_clamped = error_small ? x : (x[W-1] ? -W'(8191) : W'(8191));

  // Datapath control, decoded from the next state and registered
  typedef struct packed {
    logic       a_event_time;
    logic       a_z;
    logic       a_expected;
    logic       a_y_scaled;
    logic       a_frequency;
    logic       a_pulse_time;
    logic       a_phase;
    logic       a_y;
    logic       b_arrival_time;
    logic       b_tick;
    logic       b_x;
    logic       b_frequency;
    logic       b_shifted;
    logic       b_event_time;
    logic       b_frequency_whole;
    logic       b_y;
    logic       b_half_period;
    logic       subtract;
    logic       shift_phase;
    logic       shift_error;
    logic       wrap_y;
  } control_t;

  function automatic control_t decode(input state_t next);
    control_t c;
    c = '0;
    case (next)
      RTP_LOAD: begin
        c.a_event_time = 1'b1;
        c.b_arrival_time = 1'b1;
        c.subtract = 1'b1;
      end
      RTP_MULTIPLY: begin
        c.a_z = 1'b1;
        c.b_tick = 1'b1;
      end
      RTP_SAMPLE: begin
        c.a_expected = 1'b1;
        c.b_x = 1'b1;
        c.subtract = 1'b1;
      end
      RTP_FRAME: begin
        c.subtract = 1'b1;
      end
      RTP_FILTER: begin
        c.a_y_scaled = 1'b1;
        c.b_frequency = 1'b1;
        c.subtract = 1'b1;
      end
      RTP_FREQUENCY: begin
        c.a_frequency = 1'b1;
        c.b_shifted = 1'b1;
      end
      COMPLETION_FREQUENCY: begin
        c.a_frequency = 1'b1;
        c.b_shifted = 1'b1;
        c.shift_error = 1'b1;
      end
      COMPLETION_AGE: begin
        c.a_pulse_time = 1'b1;
        c.b_event_time = 1'b1;
        c.subtract = 1'b1;
      end
      COMPLETION_PREDICT: begin
        c.a_phase = 1'b1;
        c.b_frequency_whole = 1'b1;
      end
      COMPLETION_PREDICT_WRAP, COMPLETION_PHASE_WRAP: begin
        c.a_y = 1'b1;
        c.wrap_y = 1'b1;
      end
      COMPLETION_ERROR: begin
        c.b_y = 1'b1;
        c.subtract = 1'b1;
      end
      COMPLETION_ERROR_OFFSET: begin
        c.b_half_period = 1'b1;
      end
      COMPLETION_ERROR_BACK: begin
        c.b_half_period = 1'b1;
        c.subtract = 1'b1;
      end
      COMPLETION_PHASE: begin
        c.a_y = 1'b1;
        c.b_shifted = 1'b1;
        c.shift_phase = 1'b1;
      end
      default: begin
      end
    endcase
    return c;
  endfunction

  control_t control;

  // Shared arithmetic shifter
  logic [W-1:0] shift_in;
  logic [3:0]   shift_amount;
  logic [W-1:0] shifted;

  assign shift_in = control.shift_phase ? x : (control.shift_error ? error_clamped << 7 : z);
  assign shift_amount = control.shift_phase ? phase_shift : frequency_shift;
  assign shifted = signed'(shift_in) >>> shift_amount;

  // Shared adder, with x and the period as the default operands
  logic         a_default;
  logic         b_default;
  logic [W-1:0] operand_a;
  logic [W-1:0] operand_b;
  logic         subtract;
  logic [W-1:0] sum;

  assign a_default = ~(control.a_event_time | control.a_z | control.a_expected | control.a_y_scaled |
                       control.a_frequency | control.a_pulse_time | control.a_phase | control.a_y);
  assign b_default = ~(control.b_arrival_time | control.b_tick | control.b_x | control.b_frequency |
                       control.b_shifted | control.b_event_time | control.b_frequency_whole | control.b_y |
                       control.b_half_period);

  assign operand_a = ({W{a_default}} & x)
                   | ({W{control.a_event_time}} & W'(event_time))
                   | ({W{control.a_z}} & z)
                   | ({W{control.a_expected}} & expected_ns)
                   | ({W{control.a_y_scaled}} & (y << 7))
                   | ({W{control.a_frequency}} & frequency_wide)
                   | ({W{control.a_pulse_time}} & W'(pulse_time))
                   | ({W{control.a_phase}} & W'(flow_phase))
                   | ({W{control.a_y}} & y);

  assign operand_b = ({W{b_default}} & period)
                   | ({W{control.b_arrival_time}} & W'(flow_arrival_time))
                   | ({W{control.b_tick & ticks[0]}} & TICK_NS)
                   | ({W{control.b_x}} & x)
                   | ({W{control.b_frequency}} & frequency_wide)
                   | ({W{control.b_shifted}} & shifted)
                   | ({W{control.b_event_time}} & W'(event_time))
                   | ({W{control.b_frequency_whole}} & frequency_whole)
                   | ({W{control.b_y}} & y)
                   | ({W{control.b_half_period}} & half_period);

  assign subtract = control.subtract;

  // Add in two cycles
  // Every step except IDLE takes two cycles. The first registers the lower half of the sum,
  // its carry and the upper halves of both operands, so the flow read multiplexers and the
  // operand selection meet only the lower adder, and the second cycle holds only the upper
  // adder ahead of the result's destination.
  localparam int LOW = W / 2;

  logic             second_half;
  logic [W-1:0]     addend;
  logic [LOW:0]     sum_low;
  logic [LOW-1:0]   sum_low_held;
  logic             carry_held;
  logic [W-LOW-1:0] operand_high_held;
  logic [W-LOW-1:0] addend_high_held;
  logic [W-LOW-1:0] sum_high;

  assign addend = subtract ? ~operand_b : operand_b;
  assign sum_low = {1'b0, operand_a[LOW-1:0]} + {1'b0, addend[LOW-1:0]} + (LOW + 1)'(subtract);
  assign sum_high = operand_high_held + addend_high_held + (W - LOW)'(carry_held);
  assign sum = {sum_high, sum_low_held};

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      sum_low_held <= '0;
      carry_held <= 1'b0;
      operand_high_held <= '0;
      addend_high_held <= '0;
    end else if (!second_half) begin
      sum_low_held <= sum_low[LOW-1:0];
      carry_held <= sum_low[LOW];
      operand_high_held <= operand_a[W-1:LOW];
      addend_high_held <= addend[W-1:LOW];
    end
  end

  // Reduce into one frame period
  logic [W-1:0] wrap_in;
  logic [W-1:0] wrap_above;
  logic [W-1:0] wrapped;
  logic         wrap_stale;

  assign wrap_in = control.wrap_y ? y : x;
  assign wrap_above = wrap_in - period;
  assign wrapped = wrap_in[W-1] ? sum : (wrap_above[W-1] ? wrap_in : wrap_above);
  assign wrap_stale = ~wrap_in[W-1] & ~wrap_above[W-1];

  // Check the RTP sample
  // A frame change counts only when its interval is one reference period within about
  // 1 ms and the timestamps agree with station time within 8 us over that interval.
  logic sample_small;
  logic one_frame;

  assign sample_small = (&y[W-1:13]) | ~(|y[W-1:13]);
  assign one_frame = (&x[W-1:20]) | ~(|x[W-1:20]);

  // Saturate the new frequency, which waits in z for one cycle
  logic                      frequency_fits;
  logic [FREQUENCY_BITS-1:0] frequency_saturated;

  assign frequency_fits = (&z[W-1:FREQUENCY_BITS-1]) | ~(|z[W-1:FREQUENCY_BITS-1]);
  assign frequency_saturated = frequency_fits ? z[FREQUENCY_BITS-1:0] : {z[W-1], {(FREQUENCY_BITS - 1){~z[W-1]}}};

  // Lock rule
  logic in_window;

  assign in_window = (&x[W-1:13]) | ~(|x[W-1:13]);

  // Step the sequencer
  logic multiply_done;

  assign multiply_done = step == 4'(TICK_BITS - 1);

  state_t               state_next;
  logic [FLOW_BITS-1:0] flow_select_next;
  logic [3:0]           step_next;

  always_comb begin
    state_next = state;
    flow_select_next = flow_select;
    step_next = step;
    if (state == IDLE || second_half) begin
      case (state)
        IDLE: begin
          flow_select_next = event_flow;
          if (rtp_event_valid) begin
            state_next = RTP_LOAD;
          end else if (any_completion) begin
            state_next = COMPLETION_AGE;
          end
        end

        RTP_LOAD: begin
          step_next = '0;
          if (flow_arrival_valid) begin
            state_next = RTP_MULTIPLY;
          end else begin
            state_next = IDLE;
          end
        end

        RTP_MULTIPLY: begin
          step_next = step + 4'd1;
          if (multiply_done) begin
            state_next = RTP_SAMPLE;
          end
        end

        RTP_SAMPLE: begin
          state_next = RTP_FRAME;
        end

        RTP_FRAME: begin
          state_next = RTP_FILTER;
        end

        RTP_FILTER: begin
          if (sample_small & one_frame) begin
            state_next = RTP_FREQUENCY;
          end else begin
            state_next = IDLE;
          end
        end

        RTP_FREQUENCY: begin
          state_next = RTP_WRITE;
        end

        COMPLETION_AGE: begin
          if (period_valid) begin
            state_next = COMPLETION_AGE_WRAP;
          end else begin
            state_next = IDLE;
          end
        end

        COMPLETION_AGE_WRAP: begin
          if (wrap_stale | ~flow_phase_valid) begin
            state_next = IDLE;
          end else begin
            state_next = COMPLETION_PREDICT;
          end
        end

        COMPLETION_PREDICT: begin
          state_next = COMPLETION_PREDICT_WRAP;
        end

        COMPLETION_PREDICT_WRAP: begin
          state_next = COMPLETION_ERROR;
        end

        COMPLETION_ERROR: begin
          state_next = COMPLETION_ERROR_OFFSET;
        end

        COMPLETION_ERROR_OFFSET: begin
          state_next = COMPLETION_ERROR_WRAP;
        end

        COMPLETION_ERROR_WRAP: begin
          state_next = COMPLETION_ERROR_BACK;
        end

        COMPLETION_ERROR_BACK: begin
          state_next = COMPLETION_PHASE;
        end

        COMPLETION_PHASE: begin
          state_next = COMPLETION_FREQUENCY;
        end

        COMPLETION_FREQUENCY: begin
          state_next = COMPLETION_PHASE_WRAP;
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_half <= 1'b0;
      flow_select <= '0;
      step <= '0;
      control <= '0;
    end else begin
      state <= state_next;
      second_half <= (state != IDLE) & ~second_half;
      flow_select <= flow_select_next;
      step <= step_next;
      control <= decode(state_next);
    end
  end

  // Load the event and keep intermediate results
  // Station times are modulo 2^TIME_BITS, so the interval since the last frame change is
  // taken as unsigned and the age against the pulse as signed.
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      event_time <= '0;
      ticks <= '0;
    end else if (state == IDLE) begin
      event_time <= rtp_event_valid ? rtp_event_time : flow_completion_time;
      ticks <= rtp_event_ticks;
    end else if ((state == RTP_MULTIPLY) & second_half) begin
      ticks <= {sum[0], ticks[TICK_BITS-1:1]};
    end
  end

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (second_half) begin
      case (state)
        RTP_LOAD: begin
          x <= {1'b0, sum[TIME_BITS-1:0]};
          z <= '0;
        end
        RTP_MULTIPLY: begin
          z <= sum >> 1;
        end
        RTP_SAMPLE: begin
          y <= sum;
        end
        COMPLETION_AGE: begin
          x <= {sum[TIME_BITS-1], sum[TIME_BITS-1:0]};
        end
        RTP_FRAME, COMPLETION_ERROR, COMPLETION_ERROR_OFFSET, COMPLETION_ERROR_BACK: begin
          x <= sum;
        end
        RTP_FILTER, RTP_FREQUENCY, COMPLETION_FREQUENCY: begin
          z <= sum;
        end
        COMPLETION_AGE_WRAP, COMPLETION_ERROR_WRAP: begin
          x <= wrapped;
        end
        COMPLETION_PREDICT, COMPLETION_PHASE: begin
          y <= sum;
        end
        COMPLETION_PREDICT_WRAP: begin
          y <= wrapped;
        end
        default: begin
        end
      endcase
    end
  end

  // Write back to the selected flow
  assign arrival_write = (state == RTP_LOAD) & second_half;
  assign arrival_time_out = event_time;

  assign phase_write = second_half & (((state == COMPLETION_AGE_WRAP) & ~wrap_stale & ~flow_phase_valid) | (state == COMPLETION_PHASE_WRAP));
  assign phase_out = wrapped[PHASE_BITS-1:0];

  // Start a flow's frequency from zero at its first frame change
  assign frequency_write = second_half & ((state == RTP_WRITE) | (state == COMPLETION_PHASE_WRAP) | ((state == RTP_LOAD) & ~flow_arrival_valid));
  assign frequency_out = (state == RTP_LOAD) ? '0 : frequency_saturated;

  assign lock_write = second_half & (state == COMPLETION_PHASE) | phase_write & (state == COMPLETION_AGE_WRAP);
  assign lock_count_out = (state == COMPLETION_PHASE & in_window) ? ((flow_lock_count == 3'd7) ? 3'd7 : flow_lock_count + 3'd1) : 3'd0;
  assign locked_out = (state == COMPLETION_PHASE) & in_window & (flow_lock_count == 3'd7);

endmodule
