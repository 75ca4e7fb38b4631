// Parser byte realigner

module fsync_parser_shifter (
  input  logic [127:0] low,
  input  logic [127:0] head,
  input  logic [3:0]   shift,
  output logic [127:0] chunk
);

  logic [255:0]      window;
  logic [27:0][7:0]  fine;

  assign window = {head, low};

  // Move by zero to three bytes
  always_comb begin
    for (int index = 0; index < 28; index++) begin
      case (shift[1:0])
        2'd0:    fine[index] = window[8*index +: 8];
        2'd1:    fine[index] = window[8*(index + 1) +: 8];
        2'd2:    fine[index] = window[8*(index + 2) +: 8];
        default: fine[index] = window[8*(index + 3) +: 8];
      endcase
    end
  end

  // Move by zero to twelve bytes in steps of four
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      case (shift[3:2])
        2'd0:    chunk[8*index +: 8] = fine[index];
        2'd1:    chunk[8*index +: 8] = fine[index + 4];
        2'd2:    chunk[8*index +: 8] = fine[index + 8];
        default: chunk[8*index +: 8] = fine[index + 12];
      endcase
    end
  end

endmodule
