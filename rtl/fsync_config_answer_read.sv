// Answer FIFO read side

module fsync_config_answer_read
  import fsync_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ANSWER_WORDS-1:0][32:0]  storage,

  output logic [31:0]                    cfg_axis_tdata,
  output logic [3:0]                     cfg_axis_tkeep,
  output logic                           cfg_axis_tlast,
  output logic                           cfg_axis_tvalid,
  input  logic                           cfg_axis_tready,

  input  logic                           core_request,
  input  logic                           core_acknowledge,
  output logic                           request,
  output logic                           acknowledge,
  input  logic [3:0]                     answer_count_gray,
  output logic [5:0]                     read_pointer_gray
);

  logic loading;
  logic idle;
  logic open;
  logic clear;

  assign idle = ~loading & ~cfg_axis_tvalid;

  // Flush handshake with the core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (core_acknowledge) begin
      request <= 1'b0;
    end
  end

  // Finish a started answer through tlast before acknowledging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!core_request) begin
      acknowledge <= 1'b0;
    end else if (idle) begin
      acknowledge <= 1'b1;
    end
  end

  assign clear = request | acknowledge;
  assign open = ~clear & ~core_request & ~core_acknowledge;

  // Answer count from the core, one stage after the handshake flags
  logic [3:0] answer_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_count <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        answer_count[bit_index] <= ^(answer_count_gray >> bit_index);
      end
    end
  end

  // Output register at the west edge
  logic [5:0]  read_pointer;
  logic [3:0]  answers_taken;
  logic [32:0] head;
  logic        advance;
  logic        start;
  logic        load;
  logic [5:0]  read_pointer_next;

  assign head = storage[read_pointer[4:0]];
  assign advance = ~cfg_axis_tvalid | cfg_axis_tready;
  assign start = open & ~loading & (answer_count != answers_taken) & advance;
  assign load = start | (loading & advance);
  assign read_pointer_next = clear ? 6'd0 : read_pointer + {5'd0, load};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_axis_tdata <= '0;
      cfg_axis_tlast <= 1'b0;
      cfg_axis_tvalid <= 1'b0;
      loading <= 1'b0;
    end else if (load) begin
      cfg_axis_tdata <= head[31:0];
      cfg_axis_tlast <= head[32];
      cfg_axis_tvalid <= 1'b1;
      loading <= ~head[32];
    end else if (cfg_axis_tready) begin
      cfg_axis_tvalid <= 1'b0;
    end
  end

  assign cfg_axis_tkeep = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      answers_taken <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      if (clear) begin
        answers_taken <= '0;
      end else if (start) begin
        answers_taken <= answers_taken + 4'd1;
      end
    end
  end

endmodule
