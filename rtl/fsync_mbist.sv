// Memory BIST sequencer

module fsync_mbist (
  input  logic        clk,
  input  logic        clk_bist,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_clock_enable,
  output logic        bist_run,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data_invert,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [11:0] collar_fail,
  output logic        bist_done,
  output logic [11:0] bist_fail
);

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_RUN,
    CONTROL_CLOSE
  } control_state_t;

  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_STEP,
    MARCH_DRAIN
  } march_state_t;

  // Control on the ungated clock
  control_state_t control_state;
  logic           start_reg;
  logic           completed;
  logic           close_wait;
  logic           march_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reg <= 1'b0;
    end else begin
      start_reg <= bist_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_state <= CONTROL_IDLE;
      bist_clock_enable <= 1'b0;
      bist_run <= 1'b0;
      completed <= 1'b0;
      close_wait <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      case (control_state)
        CONTROL_IDLE: begin
          if (start_reg & bist_mode) begin
            control_state <= CONTROL_RUN;
            bist_clock_enable <= 1'b1;
            bist_run <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= '0;
          end
        end

        CONTROL_RUN: begin
          if (march_finished | ~bist_mode) begin
            control_state <= CONTROL_CLOSE;
            bist_run <= 1'b0;
            completed <= march_finished;
            close_wait <= 1'b0;
          end
        end

        // Keep the gate open two more cycles so that the march sees bist_run fall.
        CONTROL_CLOSE: begin
          close_wait <= 1'b1;
          if (close_wait) begin
            control_state <= CONTROL_IDLE;
            bist_clock_enable <= 1'b0;
            bist_done <= completed;
            bist_fail <= collar_fail;
          end
        end

        default: begin
          control_state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // March C- position
  march_state_t march_state;
  logic [2:0]   element;
  logic [7:0]   index;
  logic         second_operation;
  logic         read_expect;
  logic [1:0]   read_delay;
  logic [1:0]   expect_delay;

  logic         paired;
  logic         step_write;
  logic         step_read;
  logic         write_value;
  logic         descending;
  logic         last_operation;

  // Decode the element
  // The elements are 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0) and 5 up(r0).
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign step_write = (element == 3'd0) | (paired & second_operation);
  assign step_read = ~step_write;
  assign write_value = element[0];
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_operation = (element == 3'd5) & (index == 8'hff);

  // Step through the elements on the BIST clock
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      march_state <= MARCH_IDLE;
      march_finished <= 1'b0;
      element <= '0;
      index <= '0;
      second_operation <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data_invert <= 1'b0;
      read_expect <= 1'b0;
    end else if (!bist_run) begin
      march_state <= MARCH_IDLE;
      march_finished <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      case (march_state)
        MARCH_IDLE: begin
          if (!march_finished) begin
            march_state <= MARCH_STEP;
            bist_clear <= 1'b1;
            element <= '0;
            index <= '0;
            second_operation <= 1'b0;
          end
        end

        MARCH_STEP: begin
          bist_clear <= 1'b0;
          bist_write <= step_write;
          bist_read <= step_read;
          bist_addr <= descending ? ~index : index;
          bist_data_invert <= write_value;
          read_expect <= ~element[0];
          if (paired & ~second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'hff) begin
              element <= element + 3'd1;
            end
          end
          if (last_operation) begin
            march_state <= MARCH_DRAIN;
          end
        end

        MARCH_DRAIN: begin
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          if (!bist_read & (read_delay == 2'b00) & !bist_compare) begin
            march_finished <= 1'b1;
            march_state <= MARCH_IDLE;
          end
        end

        default: begin
          march_state <= MARCH_IDLE;
        end
      endcase
    end
  end

  // Follow each read to its compare
  // A read registered at edge t is registered again in the SRAM wrappers at t + 1 and performed at t + 2, and the
  // collars capture its data at t + 3, so the compare and its expected value are registered at t + 3. That edge
  // registers a write in M1 to M4, so the expected value needs a line of its own beside the write data.
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      expect_delay <= '0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], bist_read};
      expect_delay <= {expect_delay[0], read_expect};
      bist_compare <= read_delay[1];
      bist_expect <= expect_delay[1];
    end
  end

endmodule
