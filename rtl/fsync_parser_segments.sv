// SRD header checks

module fsync_parser_segments (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_step,
  input  logic [2:0][15:0] srd_length,
  input  logic [2:0][14:0] srd_row,
  input  logic [2:0][14:0] srd_offset,
  input  logic [1:0]       segment_count,
  input  logic [10:0]      frame_lines,
  input  logic [15:0]      udp_length,
  output logic             check_result,
  output logic [2:0]       segment_valid,
  output logic [2:0]       segment_known
);

  localparam logic [12:0] ROW_BYTES = 13'd3200;

  // Pixel data room behind one, two or three SRD headers
  logic [2:0][16:0] limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit[0] <= {1'b0, udp_length} - 17'd28;
      limit[1] <= {1'b0, udp_length} - 17'd34;
      limit[2] <= {1'b0, udp_length} - 17'd40;
    end
  end

  // Step through the three headers, one per cycle
  // The first step repeats while the parser waits in HEADER3, so it needs no FIFO handshake.
  logic       running;
  logic [1:0] step;
  logic [1:0] index;
  logic       active;

  assign active = first_step | running;
  assign index = first_step ? 2'd0 : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (first_step) begin
      running <= 1'b1;
      step <= 2'd1;
    end else if (running) begin
      running <= step != 2'd2;
      step <= step + 2'd1;
    end
  end

  // Check row and parity, find offset, room and sum
  logic [15:0] length;
  logic [14:0] row;
  logic [14:0] offset;
  logic [9:0]  half_offset;
  logic        shape_ok;
  logic [17:0] sum_now;
  logic [17:0] sum;

  assign length = srd_length[index];
  assign row = srd_row[index];
  assign offset = srd_offset[index];
  assign half_offset = offset[10:1];
  assign shape_ok = (row < {4'd0, frame_lines}) & ~offset[0] & (offset[14:11] == 4'd0)
                  & (length != 16'd0) & (length <= {3'd0, ROW_BYTES});
  assign sum_now = (first_step ? 18'd0 : sum) + {2'd0, length};

  logic        check_valid;
  logic [1:0]  check_index;
  logic        check_shape;
  logic [12:0] check_offset;
  logic [12:0] check_room;
  logic [17:0] check_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      check_valid <= 1'b0;
      check_index <= '0;
      check_shape <= 1'b0;
      check_offset <= '0;
      check_room <= '0;
      check_sum <= '0;
    end else begin
      check_valid <= active;
      if (active) begin
        sum <= sum_now;
        check_index <= index;
        check_shape <= shape_ok;
        check_offset <= {1'b0, half_offset, 2'b00} + {3'd0, half_offset};
        check_room <= ROW_BYTES - length[12:0];
        check_sum <= sum_now;
      end
    end
  end

  // Compare with the row and the datagram
  logic [16:0] room_limit;
  logic        fits;

  always_comb begin
    case (segment_count)
      2'd3:    room_limit = limit[2];
      2'd2:    room_limit = limit[1];
      default: room_limit = limit[0];
    endcase
  end

  assign fits = ~room_limit[16] & (check_sum <= {2'd0, room_limit[15:0]});
  assign check_result = check_shape & (check_offset <= check_room) & fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= '0;
      segment_known <= '0;
    end else if (first_step) begin
      segment_known <= '0;
    end else if (check_valid) begin
      segment_valid[check_index] <= check_result;
      segment_known[check_index] <= 1'b1;
    end
  end

endmodule
