// DPLL state of one flow

module fsync_dpll_flow
  import fsync_pkg::*;
#(
  parameter int TIME_BITS = 26,
  parameter int TICK_BITS = 12,
  parameter int FREQUENCY_BITS = 21
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      timestamp_write,
  input  logic [TICK_BITS-1:0]      timestamp,
  output logic [TICK_BITS-1:0]      last_timestamp,
  input  logic                      completion_write,
  input  logic [TIME_BITS-1:0]      completion_time_in,
  output logic [TIME_BITS-1:0]      completion_time,
  input  logic                      arrival_write,
  input  logic [TIME_BITS-1:0]      arrival_time_in,
  output logic [TIME_BITS-1:0]      arrival_time,
  input  logic                      phase_write,
  input  logic [PHASE_BITS-1:0]     phase_in,
  output logic [PHASE_BITS-1:0]     phase,
  input  logic                      frequency_write,
  input  logic [FREQUENCY_BITS-1:0] frequency_in,
  output logic [FREQUENCY_BITS-1:0] frequency
);

  // Low bits of the last RTP timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_timestamp <= '0;
    end else if (timestamp_write) begin
      last_timestamp <= timestamp;
    end
  end

  // Station time of the last frame completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_time <= '0;
    end else if (completion_write) begin
      completion_time <= completion_time_in;
    end
  end

  // Station time of the last frame change in the RTP stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_time <= '0;
    end else if (arrival_write) begin
      arrival_time <= arrival_time_in;
    end
  end

  // Loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_write) begin
      phase <= phase_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (frequency_write) begin
      frequency <= frequency_in;
    end
  end

endmodule
