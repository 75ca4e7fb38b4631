// Unpacker lane

module fsync_unpacker_lane
  import fsync_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_enable,

  input  logic                       frame_start,
  input  logic                       restart,
  input  logic                       slot_filled,

  output logic                       request,
  output logic                       request_discard,
  output logic [SLOT_BITS-1:0]       request_slot,
  output logic [2:0]                 request_beat,
  output logic [2:0]                 request_phase,
  input  logic                       grant,
  input  logic                       in_flight,

  input  logic                       word_load,
  input  logic                       word_landing,
  input  logic [2:0]                 landing_phase,
  input  logic [WORD_BITS-1:0]       aligned_word,

  output logic                       pix_valid,
  input  logic                       pix_ready,
  output logic [PIXEL_BITS-1:0]      pix_data,
  output logic                       pix_frame_start
);

  // Position 0 is the pixel that straddles the previous word, 1 to 8 are whole pixels 0 to 7
  // in the word register, and 9 to 12 are whole pixels 8 to 11 in the residue.
  localparam logic [3:0] STRADDLE_PIXEL = 4'd0;
  localparam logic [3:0] FIRST_PIXEL = 4'd1;
  localparam logic [3:0] LAST_WORD_PIXEL = 4'd8;
  localparam logic [3:0] LAST_RESIDUE_PIXEL = 4'd12;

  // Word in stream nibble order after realignment, and the residue
  logic                       word_clk;
  logic                       residue_clk;
  logic [63:0][3:0]           word_nibbles;
  logic [23:0][3:0]           residue_nibbles;

  // Emission state
  logic [3:0]                 position;
  logic                       word_ready;
  logic [2:0]                 word_phase;
  logic                       word_first;
  logic                       residue_enable;
  logic                       residue_stage;
  logic                       residue_loaded;
  logic                       tail_pending;
  logic                       offer;
  logic                       move;
  logic                       out_valid;
  logic [PIXEL_BITS-1:0]      pixel_selected;

  // Read-ahead state
  logic [2:0]                 slots_ready;
  logic                       first_pending;
  logic                       first_in_flight;
  logic                       expecting;
  logic                       read_grant;
  logic                       release_slot;
  logic                       landing_accepted;
  logic                       can_read;
  logic                       can_discard;
  logic                       clear_emission;

  assign read_grant = grant && !request_discard;
  assign release_slot = grant && (request_discard || request_beat == 3'(BEATS - 1));
  assign landing_accepted = word_landing && expecting && !restart;
  assign clear_emission = restart || frame_start;

  // Load the word on its own gated edge, two cycles after the access stage
  fsync_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_load),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_nibbles <= '0;
    end else begin
      word_nibbles <= aligned_word;
    end
  end

  // Copy pixels 8 to 11 and the tail once the straddling pixel has left
  assign residue_enable = !clear_emission && word_ready && position >= FIRST_PIXEL
                          && position <= LAST_WORD_PIXEL && !residue_loaded && !residue_stage;

  fsync_clock_gate u_residue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (residue_enable),
    .scan_enable (scan_enable),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_nibbles <= '0;
    end else begin
      residue_nibbles <= word_nibbles[63:40];
    end
  end

  // Step through the pixels of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= FIRST_PIXEL;
      word_ready <= 1'b0;
      word_phase <= 3'd4;
      word_first <= 1'b0;
      residue_stage <= 1'b0;
      residue_loaded <= 1'b0;
      tail_pending <= 1'b0;
    end else if (clear_emission) begin
      position <= FIRST_PIXEL;
      word_ready <= 1'b0;
      word_phase <= 3'd4;
      word_first <= 1'b0;
      residue_stage <= 1'b0;
      residue_loaded <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      residue_stage <= residue_enable;

      if (residue_stage) begin
        residue_loaded <= 1'b1;
        tail_pending <= word_phase != 3'd4;
      end

      if (landing_accepted) begin
        word_ready <= 1'b1;
        word_phase <= landing_phase;
        word_first <= first_in_flight;
      end

      if (move) begin
        if (position == LAST_RESIDUE_PIXEL) begin
          position <= tail_pending ? STRADDLE_PIXEL : FIRST_PIXEL;
          residue_loaded <= 1'b0;
        end else begin
          position <= position + 4'd1;
        end

        if (position == FIRST_PIXEL) begin
          word_first <= 1'b0;
        end

        if (position == LAST_WORD_PIXEL) begin
          word_ready <= 1'b0;
        end
      end
    end
  end

  // Count full read-ahead slots and walk them in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_ready <= '0;
    end else begin
      slots_ready <= slots_ready + {2'b00, slot_filled} - {2'b00, release_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot <= '0;
      request_beat <= '0;
    end else if (grant) begin
      if (release_slot) begin
        request_slot <= request_slot + 1'b1;
        request_beat <= '0;
      end else begin
        request_beat <= request_beat + 3'd1;
      end
    end
  end

  // Mark the first word read after a frame start
  // A lane needs no word count, because the scheduler reads exactly the frame's bursts after
  // a frame start, and a lane that has not finished its frame is restarted at the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      first_in_flight <= 1'b0;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (read_grant && !restart) begin
      first_pending <= 1'b0;
      first_in_flight <= first_pending;
    end
  end

  // Accept only the landing of a read granted outside a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expecting <= 1'b0;
    end else if (clear_emission) begin
      expecting <= 1'b0;
    end else if (read_grant) begin
      expecting <= 1'b1;
    end else if (word_landing) begin
      expecting <= 1'b0;
    end
  end

  // Ask for the next word on the edge that moves pixel 7 out, or for a discard during a restart
  assign can_read = !clear_emission && (!word_ready || (move && position == LAST_WORD_PIXEL))
                    && !in_flight && !request && slots_ready != '0;
  assign can_discard = restart && !request && slots_ready != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_discard <= 1'b0;
    end else if (can_read || can_discard) begin
      request <= 1'b1;
      request_discard <= restart;
    end else if (grant) begin
      request <= 1'b0;
    end
  end

  // Read a frame's first word at phase 0, since a line of 100 words holds whole runs of five phases
  always_comb begin
    if (first_pending || word_phase == 3'd4) begin
      request_phase = 3'd0;
    end else begin
      request_phase = word_phase + 3'd1;
    end
  end

  // Pixel from five stream nibbles, chroma first on the wire and luma on top at the port
  function automatic logic [PIXEL_BITS-1:0] pixel(input logic [4:0][3:0] nibbles);
    pixel = {nibbles[2][1:0], nibbles[3], nibbles[4], nibbles[0], nibbles[1], nibbles[2][3:2]};
  endfunction

  // Join the tail of the previous word to the head of this one
  logic [4:0][3:0] straddle;

  assign straddle[0] = residue_nibbles[20];
  assign straddle[1] = word_phase <= 3'd3 ? residue_nibbles[21] : word_nibbles[60];
  assign straddle[2] = word_phase <= 3'd2 ? residue_nibbles[22] : word_nibbles[61];
  assign straddle[3] = word_phase <= 3'd1 ? residue_nibbles[23] : word_nibbles[62];
  assign straddle[4] = word_nibbles[63];

  // Select the pixel at the current position
  always_comb begin
    case (position)
      4'd1:    pixel_selected = pixel(word_nibbles[0 +: 5]);
      4'd2:    pixel_selected = pixel(word_nibbles[5 +: 5]);
      4'd3:    pixel_selected = pixel(word_nibbles[10 +: 5]);
      4'd4:    pixel_selected = pixel(word_nibbles[15 +: 5]);
      4'd5:    pixel_selected = pixel(word_nibbles[20 +: 5]);
      4'd6:    pixel_selected = pixel(word_nibbles[25 +: 5]);
      4'd7:    pixel_selected = pixel(word_nibbles[30 +: 5]);
      4'd8:    pixel_selected = pixel(word_nibbles[35 +: 5]);
      4'd9:    pixel_selected = pixel(residue_nibbles[0 +: 5]);
      4'd10:   pixel_selected = pixel(residue_nibbles[5 +: 5]);
      4'd11:   pixel_selected = pixel(residue_nibbles[10 +: 5]);
      4'd12:   pixel_selected = pixel(residue_nibbles[15 +: 5]);
      default: pixel_selected = pixel(straddle);
    endcase
  end

  // Register the pixel for the output FIFO, whose storage may sit far across the floorplan
  assign offer = position <= LAST_WORD_PIXEL ? word_ready : residue_loaded;
  assign move = !clear_emission && offer && (!out_valid || pix_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear_emission) begin
      out_valid <= 1'b0;
    end else if (!out_valid || pix_ready) begin
      out_valid <= offer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
      pix_frame_start <= 1'b0;
    end else if (move) begin
      pix_data <= pixel_selected;
      pix_frame_start <= position == FIRST_PIXEL && word_first;
    end
  end

  // Offer nothing from the first cycle of a restart
  assign pix_valid = out_valid && !restart;

endmodule
