// Byte aligner

module fsync_aligner
  import fsync_pkg::*;
(
  input  logic                        clk,
  input  logic [FLOWS-1:0]            clk_flow,
  input  logic                        rst_n,
  input  logic [FLOWS-1:0]            flow_accept,
  input  logic [LINE_BITS-1:0]        frame_lines,

  input  logic                        pay_valid,
  output logic                        pay_ready,
  input  logic [FLOW_BITS-1:0]        pay_flow,
  input  logic [127:0]                pay_data,
  input  logic [4:0]                  pay_bytes,
  input  logic                        pay_first,
  input  logic [14:0]                 pay_row,
  input  logic [14:0]                 pay_offset,
  input  logic                        pay_packet_first,
  input  logic                        pay_packet_last,
  input  logic                        pay_marker,
  input  logic [31:0]                 pay_timestamp,

  output logic                        stage_write_valid,
  input  logic                        stage_write_ready,
  output logic [7:0]                  stage_write_addr,
  output logic [WORD_BITS-1:0]        stage_write_data,

  output logic                        burst_valid,
  output logic [FLOW_BITS-1:0]        burst_flow,
  output logic [BURST_INDEX_BITS-1:0] burst_index,
  output logic [BEATS-1:0]            burst_word_mask,
  output logic                        burst_frame_start,
  output logic                        burst_frame_end,

  input  logic                        slot_release_valid,
  input  logic [FLOW_BITS-1:0]        slot_release_flow,
  input  logic [SLOT_BITS-1:0]        slot_release_slot,

  output logic [FLOWS-1:0]            flow_busy
);

  localparam int WORD_INDEX_BITS = BURST_INDEX_BITS + 3;

  // Payload beat
  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [127:0]         data;
    logic [4:0]           bytes;
    logic                 first;
    logic                 packet_first;
    logic                 packet_last;
    logic                 marker;
    logic [31:0]          timestamp;
  } beat_t;

  // Beat with its segment position in words and bytes
  typedef struct packed {
    beat_t                      beat;
    logic [WORD_INDEX_BITS-1:0] row_words;
    logic [12:0]                pgroup_bytes;
  } entry_t;

  // Saved state of one flow
  typedef struct packed {
    logic                        frame_open;
    logic                        timestamp_valid;
    logic [31:0]                 timestamp;
    logic                        start_pending;
    logic                        in_packet;
    logic                        segment_drop;
    logic [WORD_INDEX_BITS-1:0]  word;
    logic [4:0]                  offset;
    logic                        clean;
    logic                        burst_open;
    logic [BURST_INDEX_BITS-1:0] burst;
    logic [BEATS-1:0]            mask;
  } context_t;

  // Pipeline control
  logic o_free;
  logic p_accept;
  logic head_valid;
  logic head_pop;

  // Frame size in words
  logic [WORD_INDEX_BITS-1:0] last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
    end else begin
      last_word <= WORD_INDEX_BITS'(frame_lines) * WORD_INDEX_BITS'(ROW_WORDS) - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Input buffer

  // Two entries keep pay_ready a plain register decode. Entries are written only on a push and
  // read through a pointer, so the late pop decision reaches no data flop.
  entry_t     buffer_entry [2];
  entry_t     head;
  logic [1:0] buffer_count;
  logic       write_pointer;
  logic       read_pointer;
  entry_t     pay_entry;
  logic       buffer_push;
  logic       buffer_pop;

  assign pay_ready = !buffer_count[1];
  assign buffer_push = pay_valid && pay_ready;
  assign head = buffer_entry[read_pointer];

  // Convert row and pixel offset on the way in
  assign pay_entry.beat.flow = pay_flow;
  assign pay_entry.beat.data = pay_data;
  assign pay_entry.beat.bytes = pay_bytes;
  assign pay_entry.beat.first = pay_first;
  assign pay_entry.beat.packet_first = pay_packet_first;
  assign pay_entry.beat.packet_last = pay_packet_last;
  assign pay_entry.beat.marker = pay_marker;
  assign pay_entry.beat.timestamp = pay_timestamp;
  assign pay_entry.row_words = WORD_INDEX_BITS'(pay_row[9:0]) * WORD_INDEX_BITS'(ROW_WORDS);
  assign pay_entry.pgroup_bytes = 13'(pay_offset[10:1]) * 13'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_entry[0] <= '0;
      buffer_entry[1] <= '0;
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_entry[write_pointer] <= pay_entry;
        write_pointer <= !write_pointer;
      end
      if (buffer_pop) begin
        read_pointer <= !read_pointer;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  // ------------------------------------------------------------------
  // Flow contexts

  context_t             context_reg [FLOWS];
  logic [31:0]          context_timestamp [FLOWS];
  logic [SLOTS-1:0]     slot_busy [FLOWS];
  logic [FLOWS-1:0]     flow_needs_abort;
  logic                 abort_pending;
  logic [FLOW_BITS-1:0] abort_pending_flow;
  logic [FLOW_BITS-1:0] abort_flow;
  logic                 abort_inject;
  logic                 abort_done;

  // Pick a disabled flow whose context still holds a frame
  always_comb begin
    abort_flow = '0;
    for (int flow = FLOWS - 1; flow >= 0; flow--) begin
      if (flow_needs_abort[flow]) begin
        abort_flow = FLOW_BITS'(flow);
      end
    end
  end

  // An abort token takes the place of the buffer head for one cycle.
  logic abort_waiting;

  assign abort_waiting = |flow_needs_abort && !abort_pending;
  assign head_valid = abort_waiting || (buffer_count != 2'd0);
  assign abort_inject = head_pop && abort_waiting;
  assign buffer_pop = head_pop && !abort_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      abort_pending_flow <= '0;
    end else if (abort_inject) begin
      abort_pending <= 1'b1;
      abort_pending_flow <= abort_flow;
    end else if (abort_done) begin
      abort_pending <= 1'b0;
    end
  end

  // Byte offset of the head beat in its word
  logic [4:0]                 stream_offset;
  logic [4:0]                 head_start;
  logic [FLOW_BITS-1:0]       head_flow;

  logic [WORD_INDEX_BITS-1:0] head_segment_word;
  logic [5:0]                 head_fill_end;

  assign head_start = head.beat.first ? head.pgroup_bytes[4:0] : stream_offset;
  assign head_segment_word = head.row_words + WORD_INDEX_BITS'(head.pgroup_bytes[12:5]);
  assign head_fill_end = 6'(head_start) + 6'(head.beat.bytes);
  assign head_flow = abort_waiting ? abort_flow : head.beat.flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_offset <= '0;
    end else if (buffer_pop) begin
      stream_offset <= head_fill_end[4:0];
    end
  end

  // ------------------------------------------------------------------
  // Frame and burst decisions (stage P)

  logic                       p_valid;
  logic                       p_abort;
  logic                       p_closing;
  beat_t                      p_beat;
  logic [4:0]                 p_start;
  logic [5:0]                 p_fill_end;
  logic [WORD_BYTES-1:0]      p_byte_kept;
  logic [WORD_BYTES-1:0]      p_byte_enable;
  logic [FLOWS-1:0]           p_partial_select;
  logic [WORD_INDEX_BITS-1:0] p_segment_word;
  logic                       p_segment_last;
  logic                       p_timestamp_equal;
  context_t                   state;
  context_t                   state_next;

  logic                        p_release;
  logic                        p_update;
  logic                        closing_next;
  logic                        emit_data;
  logic                        emit_write;
  logic                        emit_push;
  logic [BURST_INDEX_BITS-1:0] emit_index;
  logic [BEATS-1:0]            emit_mask;
  logic                        emit_start;
  logic                        emit_end;

  // Close the open frame
  logic close_push;

  assign close_push = state.burst_open && ((state.mask != '0) || !state.start_pending);

  // Byte placement of the beat
  logic                        timestamp_same;
  logic                        close_old;
  logic                        new_frame;
  logic                        in_packet;
  logic                        position_equal;
  logic                        position_behind;
  logic                        segment_drop;
  logic                        active;
  logic [WORD_INDEX_BITS-1:0]  word;
  logic                        clean;
  logic                        wrap;
  logic [BURST_INDEX_BITS-1:0] burst;
  logic [2:0]                  beat_index;
  logic                        last;
  logic                        write;
  logic                        entering;
  logic [BEATS-1:0]            burst_mask;
  logic                        old_push;
  logic                        crossing;
  logic                        cross_push;
  logic [BURST_INDEX_BITS-1:0] open_next;
  logic                        opening;
  logic                        switch_needed;
  logic                        slot_wait;
  logic                        frame_end;

  assign timestamp_same = state.timestamp_valid && p_timestamp_equal;
  assign close_old = p_beat.packet_first && state.frame_open && !timestamp_same;
  assign new_frame = p_beat.packet_first && !state.frame_open && !timestamp_same;
  assign in_packet = p_beat.packet_first ? (state.frame_open || new_frame) : state.in_packet;

  // Compare words and byte offsets apart, so that the start offset, which arrives late through
  // its fanout to the rotation, meets only a 5-bit comparison.
  logic word_equal;
  logic word_behind;
  logic offset_equal;
  logic offset_behind;

  assign word_equal = p_segment_word == state.word;
  assign word_behind = p_segment_word < state.word;
  assign offset_equal = p_start == state.offset;
  assign offset_behind = p_start < state.offset;
  assign position_equal = word_equal && offset_equal;
  assign position_behind = word_behind || (word_equal && offset_behind);
  assign segment_drop = (p_beat.first && !new_frame) ? position_behind : (!p_beat.first && state.segment_drop);
  assign active = in_packet && !segment_drop;

  // Compare and increment both word candidates before the select to keep the loop short.
  logic [WORD_INDEX_BITS-1:0] word_next;
  logic                       burst_change;

  assign word = p_beat.first ? p_segment_word : state.word;
  assign word_next = p_beat.first ? p_segment_word + 1'b1 : state.word + 1'b1;
  assign clean = (p_beat.first && (new_frame || !position_equal)) ? (p_start == 5'd0) : state.clean;
  assign wrap = p_fill_end[5];
  assign burst = word[WORD_INDEX_BITS-1:3];
  assign beat_index = word[2:0];
  assign last = p_beat.first ? p_segment_last : (state.word == last_word);
  assign write = wrap && clean;
  assign burst_change = p_beat.first ? (p_segment_word[WORD_INDEX_BITS-1:3] != state.burst) : (state.word[WORD_INDEX_BITS-1:3] != state.burst);

  assign entering = new_frame || !state.burst_open || burst_change;
  assign burst_mask = ((entering ? '0 : state.mask) | (BEATS'(write) << beat_index));
  assign old_push = entering && !new_frame && state.burst_open && (state.mask != '0);
  assign crossing = wrap && (beat_index == 3'd7) && (p_fill_end != 6'd32) && !last;
  assign cross_push = crossing && (burst_mask != '0);
  assign open_next = crossing ? burst + 1'b1 : burst;
  assign opening = entering || crossing;
  assign switch_needed = old_push && (open_next[SLOT_BITS-1:0] == state.burst[SLOT_BITS-1:0]);
  assign slot_wait = opening && (crossing ? slot_busy[p_beat.flow][burst[SLOT_BITS-1:0] + 1'b1] : slot_busy[p_beat.flow][burst[SLOT_BITS-1:0]]);
  assign frame_end = in_packet && ((p_beat.packet_last && p_beat.marker) || (active && wrap && last));

  always_comb begin
    state_next = state;
    p_release = 1'b0;
    p_update = 1'b0;
    closing_next = p_closing;
    emit_data = 1'b0;
    emit_write = 1'b0;
    emit_push = 1'b0;
    emit_index = state.burst;
    emit_mask = state.mask;
    emit_start = state.start_pending;
    emit_end = 1'b0;

    if (!p_valid) begin
      closing_next = 1'b0;
    end else if (p_closing || p_abort || (close_old && flow_accept[p_beat.flow])) begin
      // Close the frame and push its last burst
      emit_push = close_push;
      emit_end = 1'b1;
      state_next.frame_open = 1'b0;
      state_next.start_pending = 1'b0;
      state_next.in_packet = 1'b0;
      state_next.segment_drop = 1'b0;
      state_next.burst_open = 1'b0;
      state_next.mask = '0;
      if (p_abort) begin
        state_next.timestamp_valid = 1'b0;
      end
      p_update = 1'b1;
      p_release = p_closing || p_abort;
      closing_next = 1'b0;
    end else if (!flow_accept[p_beat.flow]) begin
      // Drop beats of a disabled flow
      p_release = 1'b1;
    end else if (active && switch_needed) begin
      // Push the old burst first when the new one needs its slot
      emit_push = 1'b1;
      state_next.start_pending = 1'b0;
      state_next.burst_open = 1'b0;
      p_update = 1'b1;
    end else if (!(active && slot_wait)) begin
      // Track packet, segment and frame state
      p_update = 1'b1;
      if (new_frame) begin
        state_next.frame_open = 1'b1;
        state_next.timestamp_valid = 1'b1;
        state_next.timestamp = p_beat.timestamp;
        state_next.start_pending = 1'b1;
        state_next.burst_open = 1'b0;
        state_next.mask = '0;
      end
      state_next.in_packet = in_packet && !p_beat.packet_last;
      state_next.segment_drop = segment_drop;

      // Place the bytes and push a finished burst
      if (active) begin
        emit_data = 1'b1;
        emit_write = write;
        if (old_push) begin
          emit_push = 1'b1;
        end else if (cross_push) begin
          emit_push = 1'b1;
          emit_index = burst;
          emit_mask = burst_mask;
        end
        if (emit_push) begin
          state_next.start_pending = 1'b0;
        end
        state_next.word = wrap ? word_next : word;
        state_next.offset = p_fill_end[4:0];
        state_next.clean = clean || wrap;
        state_next.burst_open = 1'b1;
        state_next.burst = open_next;
        state_next.mask = crossing ? '0 : burst_mask;
      end

      // Hold the beat for one more cycle to close the frame
      if (frame_end) begin
        closing_next = 1'b1;
      end else begin
        p_release = 1'b1;
      end
    end
  end

  assign p_accept = !p_valid || p_release;

  // Compare the head's timestamp with every source the flow's state can come from. The
  // comparison is loaded only with a buffered beat, never with an abort token, so it follows
  // the beat's own flow and stays clear of the abort selection.
  logic head_forward;
  logic beat_forward;
  logic head_timestamp_equal;

  assign head_forward = p_valid && (p_beat.flow == head_flow);
  assign beat_forward = p_valid && (p_beat.flow == head.beat.flow);
  assign head_timestamp_equal = !beat_forward ? (head.beat.timestamp == context_timestamp[head.beat.flow])
                              : new_frame ? (head.beat.timestamp == p_beat.timestamp)
                              : (head.beat.timestamp == state.timestamp);
  assign head_pop = head_valid && o_free && p_accept;

  // Decode the byte masks and the partial word select of the head beat before it enters P
  logic [WORD_BYTES-1:0] head_byte_kept;
  logic [WORD_BYTES-1:0] head_byte_enable;
  logic [FLOWS-1:0]      head_partial_select;

  always_comb begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      head_byte_kept[index] = 5'(index) < head_start;
      head_byte_enable[index] = (!head_byte_kept[index] && (6'(index) < head_fill_end)) || (6'(index + WORD_BYTES) < head_fill_end);
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      head_partial_select[flow] = head.beat.flow == FLOW_BITS'(flow);
    end
  end
  assign abort_done = o_free && p_valid && p_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_abort <= 1'b0;
      p_closing <= 1'b0;
      p_beat <= '0;
      p_start <= '0;
      p_fill_end <= '0;
      p_byte_kept <= '0;
      p_byte_enable <= '0;
      p_partial_select <= '0;
      p_segment_word <= '0;
      p_segment_last <= 1'b0;
      p_timestamp_equal <= 1'b0;
      state <= '0;
    end else if (o_free) begin
      p_closing <= closing_next;
      if (p_accept) begin
        p_valid <= head_valid;
        p_abort <= abort_inject;
      end
      if (buffer_pop) begin
        p_beat <= head.beat;
        p_start <= head_start;
        p_fill_end <= head_fill_end;
        p_byte_kept <= head_byte_kept;
        p_byte_enable <= head_byte_enable;
        p_partial_select <= head_partial_select;
        p_segment_word <= head_segment_word;
        p_segment_last <= head_segment_word == last_word;
        p_timestamp_equal <= head_timestamp_equal;
      end else if (abort_inject) begin
        p_beat.flow <= abort_flow;
      end
      if (head_pop) begin
        state <= head_forward ? state_next : context_reg[head_flow];
      end else if (p_valid) begin
        state <= state_next;
      end
    end
  end

  // Flow contexts and staging slots in use
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_context
    context_t         context_q;
    logic [SLOTS-1:0] busy_q;
    logic [SLOTS-1:0] slot_set;
    logic [SLOTS-1:0] slot_clear;

    assign slot_set = (o_free && p_valid && emit_push && (p_beat.flow == FLOW_BITS'(flow))) ? SLOTS'(1) << emit_index[SLOT_BITS-1:0] : '0;
    assign slot_clear = (slot_release_valid && (slot_release_flow == FLOW_BITS'(flow))) ? SLOTS'(1) << slot_release_slot : '0;

    always_ff @(posedge clk_flow[flow] or negedge rst_n) begin
      if (!rst_n) begin
        context_q <= '0;
        busy_q <= '0;
      end else begin
        if (o_free && p_valid && p_update && (p_beat.flow == FLOW_BITS'(flow))) begin
          context_q <= state_next;
        end
        busy_q <= (busy_q & ~slot_clear) | slot_set;
      end
    end

    assign context_reg[flow] = context_q;
    assign context_timestamp[flow] = context_q.timestamp;
    assign flow_needs_abort[flow] = !flow_accept[flow] && (context_q.frame_open || context_q.timestamp_valid);
    assign slot_busy[flow] = busy_q;
    assign flow_busy[flow] = context_q.frame_open || (busy_q != '0) || flow_needs_abort[flow] || (abort_pending && (abort_pending_flow == FLOW_BITS'(flow)));
  end

  // ------------------------------------------------------------------
  // Byte rotation and merge with the partial word

  // The 16 beat bytes land in a 48-byte window that folds onto the 32-byte word.
  logic [47:0][7:0]           window;
  logic [WORD_BYTES-1:0][7:0] rotated;
  logic [WORD_BYTES-1:0][7:0] partial [FLOWS];
  logic [WORD_BYTES-1:0][7:0] partial_selected;
  logic [WORD_BYTES-1:0][7:0] merged;

  assign window = {256'b0, p_beat.data} << {p_start, 3'b000};

  // Select the flow's partial word with the one-hot select, which spreads its fanout
  always_comb begin
    partial_selected = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      partial_selected = partial_selected | (partial[flow] & {WORD_BITS{p_partial_select[flow]}});
    end
    for (int index = 0; index < WORD_BYTES; index++) begin
      rotated[index] = window[index];
      if (index < 16) begin
        rotated[index] = window[index] | window[index + WORD_BYTES];
      end
      merged[index] = p_byte_kept[index] ? partial_selected[index] : rotated[index];
    end
  end

  // Partial words of every flow
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_partial
    logic [WORD_BYTES-1:0][7:0] partial_q;

    always_ff @(posedge clk_flow[flow] or negedge rst_n) begin
      if (!rst_n) begin
        partial_q <= '0;
      end else if (o_free && p_valid && emit_data && p_partial_select[flow]) begin
        for (int index = 0; index < WORD_BYTES; index++) begin
          if (p_byte_enable[index]) begin
            partial_q[index] <= rotated[index];
          end
        end
      end
    end

    assign partial[flow] = partial_q;
  end

  // ------------------------------------------------------------------
  // Staging write and burst descriptor (stage O)

  logic o_valid;
  logic o_write;
  logic o_push;

  assign o_free = !o_valid || !o_write || stage_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_write <= 1'b0;
      o_push <= 1'b0;
      stage_write_addr <= '0;
      stage_write_data <= '0;
      burst_flow <= '0;
      burst_index <= '0;
      burst_word_mask <= '0;
      burst_frame_start <= 1'b0;
      burst_frame_end <= 1'b0;
    end else if (o_free) begin
      o_valid <= p_valid && (emit_write || emit_push);
      o_write <= emit_write;
      o_push <= emit_push;
      // Load the word on every beat that fills one, written or not, to keep the enable early.
      if (p_valid && wrap) begin
        stage_write_addr <= {p_beat.flow, burst[SLOT_BITS-1:0], beat_index};
        stage_write_data <= merged;
      end
      if (emit_push) begin
        burst_flow <= p_beat.flow;
        burst_index <= emit_index;
        burst_word_mask <= emit_mask;
        burst_frame_start <= emit_start;
        burst_frame_end <= emit_end;
      end
    end
  end

  assign stage_write_valid = o_valid && o_write;
  assign burst_valid = o_valid && o_push && o_free;

  // ------------------------------------------------------------------
  // Checks

  logic reset_active;

  assign reset_active = !rst_n;

  a_one_push: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && active && !p_abort && !p_closing) || !(old_push && cross_push));

  a_stream_offset: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && !p_abort && !p_closing && active && !p_beat.first) || (p_start == state.offset));

  a_packet_starts_segment: assert property (@(posedge clk) disable iff (reset_active)
    !(pay_valid && pay_packet_first) || pay_first);

  a_segment_in_frame: assert property (@(posedge clk) disable iff (reset_active)
    !(pay_valid && pay_first) || ((pay_row < 15'(frame_lines)) && !pay_offset[0] && (pay_offset < 15'(LINE_PIXELS))));

  a_timestamp_equal: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && !p_abort && !p_closing && p_beat.packet_first) || (p_timestamp_equal == (p_beat.timestamp == state.timestamp)));

  a_fill_end: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && !p_abort) || (p_fill_end == 6'(p_start) + 6'(p_beat.bytes)));

  a_bytes: assert property (@(posedge clk) disable iff (reset_active)
    !pay_valid || ((pay_bytes != 5'd0) && (pay_bytes <= 5'd16)));

  a_partial_select: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && !p_abort) || (p_partial_select == (FLOWS'(1) << p_beat.flow)));

  a_close_has_burst: assert property (@(posedge clk) disable iff (reset_active)
    !(p_valid && (p_closing || p_abort) && state.frame_open && !state.start_pending) || (state.burst_open));

endmodule
