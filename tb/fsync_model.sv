// Reference model and scoreboard

`timescale 1ns / 1ps

package fsync_model;

  import fsync_tb_pkg::*;

  typedef class sender;

  // Failure reporting
  int errors = 0;
  string first_error = "";

  // Set when the bench first asserts the resets
  // Nothing at the ports is judged or answered before.
  bit resets_applied = 0;

  // Settings that the bench has written into the block
  int frame_lines = 720;
  real guard_ns = 20000.0;
  logic [31:0] dram_base = 32'h0;
  int h_total = 1650;
  int h_active_start = 260;
  int h_sync_width = 40;
  int v_total = 750;
  int v_active_start = 25;
  int v_sync_width = 5;
  bit flow_enabled[FLOWS];
  bit allow_discard = 0;
  real pulse_tolerance_ns = 200.0;

  // DRAM contents, indexed by 32-byte word address
  logic [255:0] dram[logic [26:0]];

  // One frame of one flow as sent
  class frame_record;
    int flow;
    int number;
    int lines;
    bit virus;
    int word_bytes[];
    int word_maybe[];
    bit word_written[];
    int maybe_start[$];
    int maybe_end[$];
    int buffer;
    int bursts;
    int answered;
    bit bad;
    real complete_ns;
    bit finalized;
    bit abandon_ok;
    int accepted_bytes;

    function new(int frame_flow, int frame_number, int frame_lines_now, bit frame_virus);
      flow = frame_flow;
      number = frame_number;
      lines = frame_lines_now;
      virus = frame_virus;
      word_bytes = new[lines * ROW_WORDS];
      word_maybe = new[lines * ROW_WORDS];
      word_written = new[lines * ROW_WORDS];
      buffer = -1;
      bursts = 0;
      answered = 0;
      bad = 0;
      complete_ns = 0.0;
      finalized = 0;
      abandon_ok = 0;
      accepted_bytes = 0;
    endfunction

    function void add_bytes(int first, int last_end, bit maybe);
      for (int position = first; position < last_end; position++) begin
        if (maybe) begin
          word_maybe[position / 32]++;
        end else begin
          word_bytes[position / 32]++;
        end
      end
      if (maybe) begin
        maybe_start.push_back(first);
        maybe_end.push_back(last_end);
      end else begin
        accepted_bytes += last_end - first;
      end
    endfunction

    function bit complete();
      return bursts > 0 && answered == bursts && !bad;
    endfunction
  endclass

  frame_record frames[FLOWS][int];
  int newest_frame[FLOWS];
  int write_frame[FLOWS];
  int buffer_frame[FLOWS][BUFFERS];
  int buffer_writes[FLOWS][BUFFERS];

  // Reader side as observed at the memory port and the outputs
  real read_start_ns[FLOWS][$];
  int read_start_buffer[FLOWS][$];
  int read_start_frame[FLOWS][$];
  int read_start_writes[FLOWS][$];
  int decided_pulses = 0;
  int shown_frame[FLOWS];
  int shown_count[FLOWS];
  int new_frames[FLOWS];
  int drops[FLOWS];
  int drops_either[FLOWS];
  int repeats[FLOWS];
  int frame_errors[FLOWS];
  int last_event[FLOWS];
  int alternations[FLOWS];
  real black_allowed_until[FLOWS];
  int min_frame[FLOWS];
  real skip_until[FLOWS];
  real rebase_from[FLOWS];
  int black_frames[FLOWS];
  real black_ok_from_ns = -1.0;
  real black_ok_to_ns = -1.0;
  bit starved[FLOWS];
  real age_min[FLOWS];
  real age_max[FLOWS];
  int checked_frames = 0;

  // Counters that the registers must show
  int packets_accepted[FLOWS];
  int sequence_gaps[FLOWS];
  logic [31:0] last_sequence[FLOWS];
  bit sequence_valid[FLOWS];
  int parse_drops = 0;
  int error_drops = 0;
  int overflow_drops = 0;
  int config_drops = 0;
  int axi_errors = 0;

  // Reference pulses as sampled by the block
  real pulse_ns[$];

  // Model operations, kept as class methods so that the simulator compiles each one once
  class ops;

    static function void fail(string text);
      errors++;
      if (first_error == "") begin
        first_error = text;
      end
      $display("[%0.1f ns] ERROR %s", $realtime, text);
      if (errors >= 25) begin
        $display("BENCH FAIL after %0d errors, first: %s", errors, first_error);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    static function logic [255:0] dram_read(logic [31:0] address);
      logic [26:0] word_address;
      word_address = address[31:5];
      if (dram.exists(word_address)) begin
        return dram[word_address];
      end
      return filler_word(32'(word_address));
    endfunction

    static function void dram_write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] word;
      word = dram_read(address);
      for (int k = 0; k < 32; k++) begin
        if (strobe[k]) begin
          word[8*k +: 8] = data[8*k +: 8];
        end
      end
      dram[address[31:5]] = word;
    endfunction

    static function logic [31:0] buffer_address(int flow, int buffer);
      return dram_base + 32'(flow) * 32'h0100_0000 + 32'(buffer) * 32'h0040_0000;
    endfunction

    static function void reset_flow_view(int flow);
      shown_frame[flow] = -1;
      last_event[flow] = 0;
      read_start_ns[flow].delete();
      read_start_buffer[flow].delete();
      read_start_frame[flow].delete();
      read_start_writes[flow].delete();
    endfunction

    static function void model_init();
      for (int flow = 0; flow < FLOWS; flow++) begin
        newest_frame[flow] = -1;
        write_frame[flow] = 0;
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          buffer_frame[flow][buffer] = -1;
          buffer_writes[flow][buffer] = 0;
        end
        reset_flow_view(flow);
        shown_count[flow] = 0;
        drops[flow] = 0;
        repeats[flow] = 0;
        frame_errors[flow] = 0;
        alternations[flow] = 0;
        black_allowed_until[flow] = 1.0e12;
        min_frame[flow] = 0;
        skip_until[flow] = 0.0;
        rebase_from[flow] = 1.0e12;
        age_min[flow] = 1.0e9;
        age_max[flow] = -1.0e9;
        black_frames[flow] = 0;
        packets_accepted[flow] = 0;
        sequence_gaps[flow] = 0;
        sequence_valid[flow] = 0;
        flow_enabled[flow] = 0;
      end
    endfunction

    // Forget what a core reset clears inside the block
    static function void core_reset();
      for (int flow = 0; flow < FLOWS; flow++) begin
        abandon_open_frames(flow);
        reset_flow_view(flow);
        flow_enabled[flow] = 0;
        packets_accepted[flow] = 0;
        sequence_gaps[flow] = 0;
        sequence_valid[flow] = 0;
        drops[flow] = 0;
        drops_either[flow] = 0;
        repeats[flow] = 0;
        frame_errors[flow] = 0;
        black_allowed_until[flow] = 1.0e12;
      end
      parse_drops = 0;
      error_drops = 0;
      overflow_drops = 0;
      config_drops = 0;
      axi_errors = 0;
      frame_lines = 720;
      guard_ns = 20000.0;
      dram_base = 32'h0;
      h_total = 1650;
      h_active_start = 260;
      h_sync_width = 40;
      v_total = 750;
      v_active_start = 25;
      v_sync_width = 5;
    endfunction

    // Frames that are not complete may be left unfinished by a drain or a reset
    static function void abandon_open_frames(int flow);
      for (int number = write_frame[flow]; number <= newest_frame[flow]; number++) begin
        if (frames[flow].exists(number)) begin
          frames[flow][number].abandon_ok = 1;
        end
      end
    endfunction

    static function frame_record open_frame(int flow, int number, bit virus);
      frame_record record;
      if (frames[flow].exists(number)) begin
        return frames[flow][number];
      end
      record = new(flow, number, frame_lines, virus);
      frames[flow][number] = record;
      if (number > newest_frame[flow]) begin
        newest_frame[flow] = number;
      end
      return record;
    endfunction

    // A video packet has left the MAC
    static function void packet_delivered(packet frame);
      frame_record record;
      if (frame.tuser) begin
        error_drops++;
        return;
      end
      if (!frame.expected_accept && !frame.fate_unknown) begin
        parse_drops++;
        return;
      end
      record = frames[frame.flow][frame.frame];
      record.add_bytes(frame.first_byte, frame.end_byte, frame.fate_unknown);
      if (frame.fate_unknown) begin
        return;
      end
      packets_accepted[frame.flow]++;
      if (sequence_valid[frame.flow] && frame.rtp_sequence != last_sequence[frame.flow] + 1) begin
        sequence_gaps[frame.flow]++;
      end
      last_sequence[frame.flow] = frame.rtp_sequence;
      sequence_valid[frame.flow] = 1;
    endfunction

    // Find the frame whose bytes a complete word carries
    static function int frame_of_word(int flow, int word, logic [255:0] data);
      for (int number = write_frame[flow]; number <= newest_frame[flow]; number++) begin
        if (frames[flow].exists(number) && word < frames[flow][number].lines * ROW_WORDS) begin
          if (data == frame_word(flow, number, word, frames[flow][number].virus)) begin
            return number;
          end
        end
      end
      return -1;
    endfunction

    // Check that every complete word of a finished frame reached DRAM
    static function void finalize_frame(frame_record record);
      int final_bytes[];
      int missing;
      int extra;
      if (record.finalized) begin
        return;
      end
      record.finalized = 1;
      if (record.bursts == 0) begin
        if (record.accepted_bytes > 0 || record.maybe_start.size() > 0) begin
          if (record.abandon_ok) begin
            return;
          end
          frame_errors[record.flow]++;
          if (!allow_discard) begin
            fail($sformatf("flow %0d frame %0d was never written", record.flow, record.number));
          end
        end
        return;
      end
      final_bytes = new[record.lines * ROW_WORDS];
      foreach (final_bytes[word]) begin
        final_bytes[word] = record.word_bytes[word];
      end
      foreach (record.maybe_start[packet_index]) begin
        int first_word;
        int end_word;
        int written;
        first_word = (record.maybe_start[packet_index] + 31) / 32;
        end_word = record.maybe_end[packet_index] / 32;
        written = 0;
        for (int word = first_word; word < end_word; word++) begin
          written += record.word_written[word];
        end
        if (written == 0) begin
          overflow_drops++;
        end else if (written == end_word - first_word) begin
          packets_accepted[record.flow]++;
          for (int position = record.maybe_start[packet_index]; position < record.maybe_end[packet_index]; position++) begin
            final_bytes[position / 32]++;
          end
        end else begin
          fail($sformatf("flow %0d frame %0d: packet at byte %0d written only in part (%0d of %0d words)",
                         record.flow, record.number, record.maybe_start[packet_index], written, end_word - first_word));
        end
      end
      if (record.abandon_ok) begin
        return;
      end
      missing = 0;
      extra = 0;
      foreach (final_bytes[word]) begin
        if (final_bytes[word] == 32 && !record.word_written[word]) begin
          missing++;
          if (missing == 1) begin
            fail($sformatf("flow %0d frame %0d: complete word %0d never written", record.flow, record.number, word));
          end
        end
        if (final_bytes[word] != 32 && record.word_written[word]) begin
          extra++;
          if (extra == 1) begin
            fail($sformatf("flow %0d frame %0d: word %0d written without all its bytes", record.flow, record.number, word));
          end
        end
      end
    endfunction

    static function void finalize_before(int flow, int number);
      for (int older = write_frame[flow]; older < number; older++) begin
        if (frames[flow].exists(older)) begin
          finalize_frame(frames[flow][older]);
        end
      end
    endfunction

    static function void finalize_all();
      for (int flow = 0; flow < FLOWS; flow++) begin
        finalize_before(flow, newest_frame[flow] + 1);
      end
    endfunction

    // Return the frame of a write burst that has left the block whole
    static function int write_burst(int flow, logic [31:0] address, logic [255:0] data[BURST_WORDS], logic [31:0] strobe[BURST_WORDS]);
      int buffer;
      int burst;
      int number;
      frame_record record;
      logic [31:0] offset;
      offset = address - buffer_address(flow, 0);
      buffer = int'(offset >> 22);
      burst = int'(offset[21:0] >> 8);
      if (buffer >= BUFFERS) begin
        fail($sformatf("flow %0d write to buffer %0d at %h", flow, buffer, address));
        return -1;
      end
      if ((burst + 1) * BURST_WORDS > frame_lines * ROW_WORDS) begin
        fail($sformatf("flow %0d write burst %0d lies beyond the frame", flow, burst));
        return -1;
      end
      buffer_writes[flow][buffer]++;

      // Attribute the burst by its data
      number = -1;
      for (int beat = 0; beat < BURST_WORDS; beat++) begin
        int word;
        word = burst * BURST_WORDS + beat;
        if (strobe[beat] != 32'h0 && strobe[beat] != 32'hFFFF_FFFF) begin
          fail($sformatf("flow %0d burst %0d beat %0d: strobe %h covers part of a word", flow, burst, beat, strobe[beat]));
        end else if (strobe[beat] == 32'hFFFF_FFFF) begin
          if (number < 0) begin
            number = frame_of_word(flow, word, data[beat]);
            if (number < 0) begin
              fail($sformatf("flow %0d buffer %0d word %0d: data %h belongs to no open frame", flow, buffer, word, data[beat][63:0]));
              return -1;
            end
          end else if (data[beat] != frame_word(flow, number, word, frames[flow][number].virus)) begin
            fail($sformatf("flow %0d frame %0d word %0d: wrong data", flow, number, word));
          end
        end
      end
      if (number < 0) begin
        number = write_frame[flow];
        if (!frames[flow].exists(number)) begin
          fail($sformatf("flow %0d: empty burst %0d with no frame open", flow, burst));
          return -1;
        end
      end
      if (number > write_frame[flow]) begin
        finalize_before(flow, number);
        write_frame[flow] = number;
      end
      record = frames[flow][number];

      // Check each word against what the frame received
      for (int beat = 0; beat < BURST_WORDS; beat++) begin
        int word;
        word = burst * BURST_WORDS + beat;
        if (strobe[beat] == 32'hFFFF_FFFF) begin
          if (record.word_bytes[word] + record.word_maybe[word] != 32) begin
            fail($sformatf("flow %0d frame %0d word %0d written with %0d of its bytes", flow, number, word,
                           record.word_bytes[word] + record.word_maybe[word]));
          end
          if (record.word_written[word]) begin
            fail($sformatf("flow %0d frame %0d word %0d written twice", flow, number, word));
          end
          record.word_written[word] = 1;
        end else if (strobe[beat] == 32'h0 && record.word_bytes[word] == 32 && !record.abandon_ok) begin
          fail($sformatf("flow %0d frame %0d word %0d complete but sent with strobes low", flow, number, word));
        end
      end
      if (record.buffer < 0) begin
        record.buffer = buffer;
      end else if (record.buffer != buffer) begin
        fail($sformatf("flow %0d frame %0d written to buffers %0d and %0d", flow, number, record.buffer, buffer));
      end
      buffer_frame[flow][buffer] = number;
      record.bursts++;
      return number;
    endfunction

    // A write response of a burst of a known frame
    static function void write_response(int flow, int number, logic [1:0] response, real now_ns);
      frame_record record;
      if (number < 0 || !frames[flow].exists(number)) begin
        return;
      end
      record = frames[flow][number];
      record.answered++;
      if (response != 2'b00) begin
        axi_errors++;
        if (!record.bad) begin
          frame_errors[flow]++;
        end
        record.bad = 1;
      end
      if (record.answered == record.bursts) begin
        record.complete_ns = now_ns;
      end
    endfunction

    static function void read_response_error();
      axi_errors++;
    endfunction

    // The first read burst of a frame, with the frame its buffer holds at that time
    static function void read_start(int flow, int buffer, real now_ns);
      read_start_ns[flow].push_back(now_ns);
      read_start_buffer[flow].push_back(buffer);
      read_start_frame[flow].push_back(buffer_frame[flow][buffer]);
      read_start_writes[flow].push_back(buffer_writes[flow][buffer]);
    endfunction

    static function void drop_read_start(int flow);
      void'(read_start_ns[flow].pop_front());
      void'(read_start_buffer[flow].pop_front());
      void'(read_start_frame[flow].pop_front());
      void'(read_start_writes[flow].pop_front());
    endfunction

    static function real last_pulse_before(real time_ns);
      for (int index = pulse_ns.size() - 1; index >= 0; index--) begin
        if (pulse_ns[index] <= time_ns) begin
          return pulse_ns[index];
        end
      end
      return -1.0;
    endfunction

    // Newest good frame that completed a guard time before a pulse
    static function int available_frame(int flow, real pulse, real margin_ns);
      for (int number = newest_frame[flow]; number >= min_frame[flow]; number--) begin
        if (frames[flow].exists(number)) begin
          frame_record record;
          record = frames[flow][number];
          if (record.complete() && record.complete_ns + guard_ns + margin_ns <= pulse) begin
            return number;
          end
        end
      end
      return -1;
    endfunction

    static function void count_event(int flow, int kind);
      note($sformatf("flow %0d %s", flow, kind > 0 ? "drops a frame" : "repeats a frame"));
      if (last_event[flow] != 0 && last_event[flow] != kind) begin
        alternations[flow]++;
      end
      last_event[flow] = kind;
    endfunction

    // Judge the frame each flow took at a pulse, from the first read of a frame before the next pulse
    static function void decide(int flow, real pulse, real next_pulse);
      int buffer;
      int number;
      frame_record record;

      while (read_start_ns[flow].size() > 0 && read_start_ns[flow][0] <= pulse) begin
        drop_read_start(flow);
      end
      if (pulse < skip_until[flow]) begin
        while (read_start_ns[flow].size() > 0 && read_start_ns[flow][0] < next_pulse) begin
          drop_read_start(flow);
        end
        return;
      end

      // No frame taken
      if (read_start_ns[flow].size() == 0 || read_start_ns[flow][0] >= next_pulse) begin
        if (flow_enabled[flow] && pulse > black_allowed_until[flow]) begin
          if (shown_frame[flow] >= 0) begin
            fail($sformatf("flow %0d took no frame at pulse %0.1f after frame %0d", flow, pulse, shown_frame[flow]));
          end else if (available_frame(flow, pulse, 2000.0) >= 0) begin
            fail($sformatf("flow %0d took no frame at pulse %0.1f although frame %0d was available", flow, pulse,
                           available_frame(flow, pulse, 2000.0)));
          end
        end
        return;
      end

      buffer = read_start_buffer[flow][0];
      number = read_start_frame[flow][0];
      if (!flow_enabled[flow]) begin
        fail($sformatf("flow %0d is disabled but reads a frame after pulse %0.1f", flow, pulse));
      end
      if (number < 0) begin
        fail($sformatf("flow %0d reads buffer %0d, which holds no frame", flow, buffer));
      end else begin
        record = frames[flow][number];
        if (number < min_frame[flow]) begin
          fail($sformatf("flow %0d takes stale frame %0d from before its enable (first new frame %0d)", flow, number,
                         min_frame[flow]));
        end
        if (!record.complete()) begin
          fail($sformatf("flow %0d takes frame %0d, which is not complete (%0d of %0d responses, bad %0d)",
                         flow, number, record.answered, record.bursts, record.bad));
        end else if (record.complete_ns > read_start_ns[flow][0]) begin
          fail($sformatf("flow %0d reads frame %0d before its last write response", flow, number));
        end else if (record.complete_ns + guard_ns > pulse + pulse_tolerance_ns) begin
          fail($sformatf("flow %0d takes frame %0d at pulse %0.1f, completed %0.1f ns before it (guard %0.1f)",
                         flow, number, pulse, pulse - record.complete_ns, guard_ns));
        end

        // Classify the decision against the previous one
        // After a restart a skipped frame may or may not count.
        if (pulse >= rebase_from[flow]) begin
          rebase_from[flow] = 1.0e12;
          for (int skipped = shown_frame[flow] + 1; shown_frame[flow] >= 0 && skipped < number; skipped++) begin
            if (frames[flow].exists(skipped) && frames[flow][skipped].complete()) begin
              drops_either[flow]++;
            end
          end
        end else if (shown_frame[flow] >= 0) begin
          if (number < shown_frame[flow]) begin
            fail($sformatf("flow %0d goes back from frame %0d to %0d", flow, shown_frame[flow], number));
          end else if (number == shown_frame[flow]) begin
            repeats[flow]++;
            count_event(flow, -1);
          end else begin
            for (int skipped = shown_frame[flow] + 1; skipped < number; skipped++) begin
              if (frames[flow].exists(skipped) && frames[flow][skipped].complete()) begin
                drops[flow]++;
                count_event(flow, 1);
              end
            end
          end
        end
        new_frames[flow] += number != shown_frame[flow];
        if (number != shown_frame[flow] && record.complete()) begin
          real age;
          age = pulse - record.complete_ns;
          age_min[flow] = age < age_min[flow] ? age : age_min[flow];
          age_max[flow] = age > age_max[flow] ? age : age_max[flow];
        end
        shown_frame[flow] = number;
        shown_count[flow]++;
      end
      while (read_start_ns[flow].size() > 0 && read_start_ns[flow][0] < next_pulse) begin
        drop_read_start(flow);
      end
    endfunction

    // Judge every pulse whose interval has ended
    static function void decide_pulses(real now_ns, bit last);
      while (decided_pulses + 1 < pulse_ns.size() || (last && decided_pulses < pulse_ns.size())) begin
        real next_pulse;
        next_pulse = decided_pulses + 1 < pulse_ns.size() ? pulse_ns[decided_pulses + 1] : now_ns;
        for (int flow = 0; flow < FLOWS; flow++) begin
          decide(flow, pulse_ns[decided_pulses], next_pulse);
        end
        decided_pulses++;
      end
    endfunction

    // Check the pixels of one output frame of one flow against the buffer read after its pulse
    static function void check_output(int flow, real pulse, logic [19:0] pixels[]);
      int index;
      int buffer;
      int wrong;
      int black;
      logic [31:0] base;

      if (pulse < skip_until[flow]) begin
        return;
      end
      checked_frames++;
      index = 0;
      while (index < read_start_ns[flow].size() && read_start_ns[flow][index] <= pulse) begin
        index++;
      end

      // Black without a frame
      if (index == read_start_ns[flow].size()) begin
        black = 0;
        foreach (pixels[position]) begin
          black += (pixels[position] == BLACK);
        end
        if (black != pixels.size()) begin
          fail($sformatf("flow %0d shows %0d pixels that are not black with no frame read after pulse %0.1f",
                         flow, pixels.size() - black, pulse));
        end
        black_frames[flow]++;
        return;
      end

      buffer = read_start_buffer[flow][index];
      if (buffer_writes[flow][buffer] != read_start_writes[flow][index]) begin
        fail($sformatf("flow %0d buffer %0d was written while it was being output", flow, buffer));
      end

      // Compare every pixel with the buffer's DRAM content
      // A starved frame is compared up to its first black pixel.
      base = buffer_address(flow, buffer);
      wrong = 0;
      black = 0;
      for (int line = 0; line < frame_lines; line++) begin
        for (int group = 0; group < LINE_PIXELS / 2; group++) begin
          logic [39:0] bytes_of_group;
          logic [39:0] expected;
          logic [39:0] shown;
          int position;
          position = line * ROW_BYTES + 5 * group;
          for (int k = 0; k < 5; k++) begin
            logic [255:0] word;
            word = dram_read(base + 32'((position + k) & ~31));
            bytes_of_group[39 - 8*k -: 8] = word[8 * ((position + k) & 31) +: 8];
          end
          expected = pixels_of_group(bytes_of_group);
          shown = {pixels[line * LINE_PIXELS + 2 * group], pixels[line * LINE_PIXELS + 2 * group + 1]};
          if (black > 0) begin
            black++;
          end else if (pulse >= black_ok_from_ns && pulse <= black_ok_to_ns && (shown[39:20] == BLACK || shown[19:0] == BLACK)) begin
            black++;
          end else if (shown != expected) begin
            wrong++;
            if (wrong == 1) begin
              fail($sformatf("flow %0d frame %0d line %0d pixel %0d: %h %h, expected %h %h", flow,
                             read_start_frame[flow][index], line, 2 * group, shown[39:20], shown[19:0], expected[39:20],
                             expected[19:0]));
            end
          end
        end
      end
      if (wrong > 1) begin
        note($sformatf("flow %0d: %0d pixel pairs wrong", flow, wrong));
      end
      if (black > 0) begin
        starved[flow] = 1;
        note($sformatf("flow %0d starved, %0d pixel pairs from the first black one not compared", flow, black));
      end
    endfunction

    // A disable takes effect for every packet behind its request on the wire
    static function void disable_at_delivery(int enables);
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (!enables[flow] && flow_enabled[flow]) begin
          flow_enabled[flow] = 0;
          abandon_open_frames(flow);
          black_allowed_until[flow] = 1.0e12;
          skip_until[flow] = $realtime;
        end
      end
    endfunction

    // A frame that its sender has finished and whose last write response has arrived
    static function bit completed(int flow, int number);
      return frames[flow].exists(number) && number < senders[flow].frame && frames[flow][number].complete()
             && !frames[flow][number].abandon_ok;
    endfunction

    // Completions since the flow was last enabled
    static function int completions(int flow);
      int count;
      count = 0;
      for (int number = min_frame[flow]; number <= newest_frame[flow]; number++) begin
        count += completed(flow, number);
      end
      return count;
    endfunction

    // Age of the newest completion at the pulse that follows it, one period after the pulse before it
    static function real completion_age(int flow);
      for (int number = newest_frame[flow]; number >= 0; number--) begin
        if (completed(flow, number) && pulse_ns.size() > 1) begin
          for (int index = pulse_ns.size() - 1; index >= 0; index--) begin
            if (pulse_ns[index] < frames[flow][number].complete_ns) begin
              return pulse_ns[index] + (pulse_ns[1] - pulse_ns[0]) - frames[flow][number].complete_ns;
            end
          end
          return -1.0;
        end
      end
      return -1.0;
    endfunction

    static function void senders_init();
      for (int flow = 0; flow < FLOWS; flow++) begin
        senders[flow] = new(flow);
      end
    endfunction
  endclass

  function automatic void fail(string text);
    ops::fail(text);
  endfunction

  function automatic void note(string text);
    ops::note(text);
  endfunction

  function automatic logic [255:0] dram_read(logic [31:0] address);
    return ops::dram_read(address);
  endfunction

  function automatic void dram_write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    ops::dram_write(address, data, strobe);
  endfunction

  function automatic logic [31:0] buffer_address(int flow, int buffer);
    return ops::buffer_address(flow, buffer);
  endfunction

  function automatic void reset_flow_view(int flow);
    ops::reset_flow_view(flow);
  endfunction

  function automatic void model_init();
    ops::model_init();
  endfunction

  function automatic void core_reset();
    ops::core_reset();
  endfunction

  function automatic void abandon_open_frames(int flow);
    ops::abandon_open_frames(flow);
  endfunction

  function automatic frame_record open_frame(int flow, int number, bit virus);
    return ops::open_frame(flow, number, virus);
  endfunction

  function automatic void packet_delivered(packet frame);
    ops::packet_delivered(frame);
  endfunction

  function automatic int frame_of_word(int flow, int word, logic [255:0] data);
    return ops::frame_of_word(flow, word, data);
  endfunction

  function automatic void finalize_frame(frame_record record);
    ops::finalize_frame(record);
  endfunction

  function automatic void finalize_before(int flow, int number);
    ops::finalize_before(flow, number);
  endfunction

  function automatic void finalize_all();
    ops::finalize_all();
  endfunction

  function automatic int write_burst(int flow, logic [31:0] address, logic [255:0] data[BURST_WORDS], logic [31:0] strobe[BURST_WORDS]);
    return ops::write_burst(flow, address, data, strobe);
  endfunction

  function automatic void write_response(int flow, int number, logic [1:0] response, real now_ns);
    ops::write_response(flow, number, response, now_ns);
  endfunction

  function automatic void read_response_error();
    ops::read_response_error();
  endfunction

  function automatic void read_start(int flow, int buffer, real now_ns);
    ops::read_start(flow, buffer, now_ns);
  endfunction

  function automatic real last_pulse_before(real time_ns);
    return ops::last_pulse_before(time_ns);
  endfunction

  function automatic int available_frame(int flow, real pulse, real margin_ns);
    return ops::available_frame(flow, pulse, margin_ns);
  endfunction

  function automatic void count_event(int flow, int kind);
    ops::count_event(flow, kind);
  endfunction

  function automatic void check_output(int flow, real pulse, logic [19:0] pixels[]);
    ops::check_output(flow, pulse, pixels);
  endfunction

  function automatic real completion_age(int flow);
    return ops::completion_age(flow);
  endfunction

  function automatic int completions(int flow);
    return ops::completions(flow);
  endfunction

  function automatic void disable_at_delivery(int enables);
    ops::disable_at_delivery(enables);
  endfunction

  function automatic void decide_pulses(real now_ns, bit last);
    ops::decide_pulses(now_ns, last);
  endfunction

  function automatic void senders_init();
    ops::senders_init();
  endfunction

  // One ST 2110-20 sender
  class sender;
    int flow;
    bit running;
    bit vlan;
    bit virus;
    int payload;
    int lines;
    real period_ns;
    real start_ns;
    int base_frame;
    int frame;
    int index;
    logic [31:0] destination_ip;
    logic [15:0] destination_port;
    logic [31:0] rtp_sequence;
    logic [31:0] timestamp_base;
    real ticks_per_frame;
    int jump_frame;
    int jump_ticks;
    bit overload;
    real jitter_ns;

    // Packet fates by frame * 256 + index (1 lost on the wire, 2 MAC error, 3 odd pixel offset)
    int fate[int];

    function new(int sender_flow);
      flow = sender_flow;
      running = 0;
      vlan = sender_flow[0];
      virus = 0;
      payload = 1200;
      lines = 4;
      period_ns = 100000.0;
      start_ns = 0.0;
      base_frame = 0;
      frame = 0;
      index = 0;
      destination_ip = flow_ip(sender_flow);
      destination_port = flow_port(sender_flow);
      rtp_sequence = 32'h0001_FFF0 + 32'(sender_flow) * 32'h0100_0000;
      timestamp_base = 32'h1000_0000 + 32'(sender_flow) * 32'h0111_0000;
      ticks_per_frame = 1500.0;
      jump_frame = -1;
      jump_ticks = 0;
      overload = 0;
      jitter_ns = 0.0;
    endfunction

    // Begin sending at a frame boundary
    function void start(real first_ns, real frame_period_ns, int frame_lines_now);
      if (index != 0) begin
        index = 0;
        frame++;
      end
      start_ns = first_ns;
      period_ns = frame_period_ns;
      lines = frame_lines_now;
      base_frame = frame;
      running = 1;
    endfunction

    function int packets_per_frame();
      return (lines * ROW_BYTES + payload - 1) / payload;
    endfunction

    // Shift whole frames by a repeatable amount of jitter
    function real due_ns();
      real shift;
      shift = 0.0;
      if (jitter_ns > 0.0) begin
        shift = jitter_ns * (real'(mix(32'(frame) ^ 32'(flow << 20)) % 2001) / 1000.0 - 1.0);
      end
      return start_ns + real'(frame - base_frame) * period_ns + real'(index) * period_ns / real'(packets_per_frame()) + shift;
    endfunction

    function bit ready(real now_ns);
      return running && due_ns() <= now_ns;
    endfunction

    function logic [31:0] timestamp(int number);
      logic [31:0] stamp;
      stamp = timestamp_base + 32'(longint'(real'(number) * ticks_per_frame + 0.5));
      if (jump_frame >= 0 && number >= jump_frame) begin
        stamp += 32'(jump_ticks);
      end
      return stamp;
    endfunction

    // Build the next packet
    // A lost packet comes back with no bytes.
    function packet next_packet();
      packet frame_out;
      int first;
      int last_end;
      int row;
      int row_end;
      int kind;
      int ip_start;
      bit marker;
      int key;

      if (index == 0) begin
        void'(open_frame(flow, frame, virus));
      end
      first = index * payload;
      last_end = first + payload;
      if (last_end > lines * ROW_BYTES) begin
        last_end = lines * ROW_BYTES;
      end
      marker = last_end == lines * ROW_BYTES;
      key = frame * 256 + index;
      kind = fate.exists(key) ? fate[key] : 0;

      frame_out = new();
      frame_out.flow = flow;
      frame_out.frame = frame;
      frame_out.first_byte = first;
      frame_out.end_byte = last_end;
      frame_out.payload_bytes = last_end - first;
      frame_out.rtp_sequence = rtp_sequence;
      frame_out.tuser = kind == 2;
      frame_out.expected_accept = kind == 0 && flow_enabled[flow] && !overload;
      frame_out.fate_unknown = kind == 0 && flow_enabled[flow] && overload;

      if (kind != 1) begin
        ip_start = frame_out.open_udp(SENDER_IP + 32'(flow), destination_ip, 16'd5004, destination_port, vlan);
        frame_out.put8(8'h80);
        frame_out.put8({marker, 7'd96});
        frame_out.put16(rtp_sequence[15:0]);
        frame_out.put32(timestamp(frame));
        frame_out.put32(32'h0000_1000 + 32'(flow));
        frame_out.put16(rtp_sequence[31:16]);

        // Sample row data headers, split at the row end
        row = first / ROW_BYTES;
        row_end = (row + 1) * ROW_BYTES;
        if (last_end > row_end) begin
          frame_out.put16(16'(row_end - first));
          frame_out.put16(16'(row));
          frame_out.put16({1'b1, 15'((first % ROW_BYTES) / 5 * 2 + (kind == 3 ? 1 : 0))});
          frame_out.put16(16'(last_end - row_end));
          frame_out.put16(16'(row + 1));
          frame_out.put16(16'h0000);
        end else begin
          frame_out.put16(16'(last_end - first));
          frame_out.put16(16'(row));
          frame_out.put16({1'b0, 15'((first % ROW_BYTES) / 5 * 2 + (kind == 3 ? 1 : 0))});
        end
        for (int position = first; position < last_end; position++) begin
          frame_out.put8(frame_byte(flow, frame, position, virus));
        end
        frame_out.close_udp(ip_start);
      end

      rtp_sequence++;
      index++;
      if (index == packets_per_frame()) begin
        index = 0;
        frame++;
      end
      return frame_out;
    endfunction
  endclass

  sender senders[FLOWS];

  // Configuration client
  packet mac_urgent[$];
  logic [31:0] mac_answers[$][$];
  logic [31:0] values[$];
  logic [15:0] next_tag = 16'h0100;
  real raster_check_from_ns = 0.0;
  string counter_names[$];
  int counter_expected[$];
  int counter_slack[$];

  class config_ops;

    // Keep the model's settings in step with every write that ran
    static function void apply_write(int address, logic [31:0] value);
      case (address)
        REG_FLOW_ENABLE: begin
          for (int flow = 0; flow < FLOWS; flow++) begin
            if (value[flow] && !flow_enabled[flow]) begin
              reset_flow_view(flow);
              sequence_valid[flow] = 0;
              min_frame[flow] = senders[flow].frame + (senders[flow].index != 0 ? 1 : 0);
              black_allowed_until[flow] = $realtime;
            end
            if (!value[flow] && flow_enabled[flow]) begin
              abandon_open_frames(flow);
              black_allowed_until[flow] = 1.0e12;
              skip_until[flow] = $realtime;
            end
            flow_enabled[flow] = value[flow];
          end
        end
        REG_DRAM_BASE: dram_base = value & 32'hFF00_0000;
        REG_FRAME_LINES: frame_lines = int'(value);
        REG_H_TOTAL: h_total = int'(value);
        REG_H_ACTIVE_START: h_active_start = int'(value);
        REG_H_SYNC_WIDTH: h_sync_width = int'(value);
        REG_V_TOTAL: v_total = int'(value);
        REG_V_ACTIVE_START: v_active_start = int'(value);
        REG_V_SYNC_WIDTH: v_sync_width = int'(value);
        REG_GUARD_NS: guard_ns = real'(value);
        default: begin
        end
      endcase
      if (address >= 'h100 && address < 'h180 && (address & 15) == REG_DST_IP) begin
        senders[(address - 'h100) / 16].destination_ip = value;
      end
      if (address >= 'h100 && address < 'h180 && (address & 15) == REG_DST_PORT) begin
        senders[(address - 'h100) / 16].destination_port = value[15:0];
      end
    endfunction

    // Queue a request ahead of video
    static function void send_request(config_request request, bit pad_short);
      mac_urgent.push_back(request.build(pad_short));
    endfunction

    // Check the frame of an answer and keep its values
    static function void check_answer(config_request request);
      logic [31:0] words[$];
      values.delete();
      if (mac_answers.size() == 0) begin
        fail($sformatf("no answer to configuration request %h", request.tag));
        return;
      end
      words = mac_answers.pop_front();
      if (words.size() != request.count() + 3) begin
        fail($sformatf("answer to %h has %0d words, expected %0d", request.tag, words.size(), request.count() + 3));
        return;
      end
      if (wire_word(words[0]) != CONTROL_IP || wire_word(words[1]) != {CONTROL_PORT, request.tag}
          || wire_word(words[2]) % 256 != request.count()) begin
        fail($sformatf("answer header %h %h %h for request %h", wire_word(words[0]), wire_word(words[1]),
                       wire_word(words[2]), request.tag));
      end
      for (int k = 3; k < words.size(); k++) begin
        values.push_back(wire_word(words[k]));
      end
      foreach (request.opcode[k]) begin
        if (request.opcode[k] == 4'd2) begin
          apply_write(int'(request.address[k]), values[k]);
        end
      end
    endfunction

    // A dropped request gets no answer and counts in CONFIG_DROPS
    static function void check_no_answer(config_request request);
      if (mac_answers.size() != 0) begin
        fail($sformatf("request %h should have been dropped but was answered", request.tag));
        void'(mac_answers.pop_front());
      end
      config_drops++;
    endfunction

    static function config_request new_request();
      config_request request;
      request = new(next_tag);
      next_tag++;
      return request;
    endfunction

    static function config_request one_command(int address, bit write, logic [31:0] value);
      config_request request;
      request = new_request();
      if (write) begin
        request.write(address, value);
      end else begin
        request.read(address);
      end
      return request;
    endfunction

    static function logic [31:0] first_value();
      return values.size() > 0 ? values[0] : 32'hDEAD_DEAD;
    endfunction

    static function void check_value(int address, logic [31:0] expected, string what);
      if (first_value() != expected) begin
        fail($sformatf("%s (register %h) reads %0d (%h), expected %0d", what, address, first_value(), first_value(), expected));
      end
    endfunction

    // Write the frame geometry and the flow table
    static function config_request geometry_request(geometry_t geometry, bit identify);
      config_request request;
      request = new_request();
      if (identify) begin
        request.read(REG_ID);
        request.read(REG_VERSION);
      end
      request.write(REG_DRAM_BASE, 32'h4000_0000);
      request.write(REG_FRAME_LINES, geometry.lines);
      request.write(REG_H_TOTAL, geometry.h_total);
      request.write(REG_H_ACTIVE_START, geometry.h_active_start);
      request.write(REG_H_SYNC_WIDTH, geometry.h_sync_width);
      request.write(REG_V_TOTAL, geometry.v_total);
      request.write(REG_V_ACTIVE_START, geometry.v_active_start);
      request.write(REG_V_SYNC_WIDTH, geometry.v_sync_width);
      for (int flow = 0; flow < FLOWS; flow++) begin
        request.write(flow_reg(flow, REG_DST_IP), flow_ip(flow));
        request.write(flow_reg(flow, REG_DST_PORT), 32'(flow_port(flow)));
      end
      return request;
    endfunction

    // Every written register reads back what was written
    static function void check_geometry(geometry_t geometry, config_request request, real period_ns);
      if (values.size() != request.count()) begin
        return;
      end
      foreach (request.opcode[k]) begin
        logic [31:0] expected;
        case (request.address[k])
          REG_ID: expected = ID_VALUE;
          REG_VERSION: expected = VERSION_VALUE;
          REG_DRAM_BASE: expected = request.value[k] & 32'hFF00_0000;
          default: expected = request.value[k];
        endcase
        if (values[k] != expected) begin
          fail($sformatf("register %h answers %h, expected %h", request.address[k], values[k], expected));
        end
      end

      // Check the raster from the first pulse that comes at least 1 us after the write, since the raster
      // takes new settings at a pulse
      if (pulse_ns.size() == 0) begin
        raster_check_from_ns = $realtime + 1000.0;
      end else begin
        real next_pulse;
        next_pulse = pulse_ns[$] + period_ns;
        while (next_pulse < $realtime + 1000.0) begin
          next_pulse += period_ns;
        end
        raster_check_from_ns = next_pulse - period_ns / 2.0;
      end
      note($sformatf("configured %0d lines, %0d x %0d raster, pulse every %0.1f ns", geometry.lines, geometry.h_total,
                     geometry.v_total, period_ns));
    endfunction

    static function void count_read(config_request request, int address, int expected, string name, int slack = 0);
      request.read(address);
      counter_expected.push_back(expected);
      counter_slack.push_back(slack);
      counter_names.push_back(name);
    endfunction

    // Read the counters that the model keeps
    static function config_request counters_request(logic [7:0] flows, bit exact_packets);
      config_request request;
      request = new_request();
      counter_names.delete();
      counter_expected.delete();
      counter_slack.delete();
      count_read(request, REG_OVERFLOW_DROPS, overflow_drops, "OVERFLOW_DROPS");
      count_read(request, REG_ERROR_DROPS, error_drops, "ERROR_DROPS");
      count_read(request, REG_PARSE_DROPS, parse_drops, "PARSE_DROPS");
      count_read(request, REG_CONFIG_DROPS, config_drops, "CONFIG_DROPS");
      count_read(request, REG_AXI_ERRORS, axi_errors, "AXI_ERRORS");
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (flows[flow]) begin
          if (exact_packets) begin
            count_read(request, flow_reg(flow, REG_PACKETS), packets_accepted[flow] & 16'hFFFF, $sformatf("flow %0d PACKETS", flow));
            count_read(request, flow_reg(flow, REG_SEQUENCE_GAPS), sequence_gaps[flow], $sformatf("flow %0d SEQUENCE_GAPS", flow));
          end
          count_read(request, flow_reg(flow, REG_FRAME_DROPS), drops[flow], $sformatf("flow %0d FRAME_DROPS", flow),
                     drops_either[flow]);
          count_read(request, flow_reg(flow, REG_FRAME_REPEATS), repeats[flow], $sformatf("flow %0d FRAME_REPEATS", flow));
        end
      end
      return request;
    endfunction

    // Compare them
    static function void compare_counters();
      foreach (counter_expected[k]) begin
        if (k < values.size() && (values[k] < 32'(counter_expected[k]) || values[k] > 32'(counter_expected[k] + counter_slack[k]))) begin
          fail($sformatf("%s reads %0d, the model counts %0d", counter_names[k], values[k], counter_expected[k]));
        end
      end
    endfunction
  endclass

  function automatic void apply_write(int address, logic [31:0] value);
    config_ops::apply_write(address, value);
  endfunction

  function automatic void send_request(config_request request, bit pad_short);
    config_ops::send_request(request, pad_short);
  endfunction

  function automatic void check_answer(config_request request);
    config_ops::check_answer(request);
  endfunction

  function automatic void check_no_answer(config_request request);
    config_ops::check_no_answer(request);
  endfunction

  function automatic config_request new_request();
    return config_ops::new_request();
  endfunction

  function automatic config_request one_command(int address, bit write, logic [31:0] value);
    return config_ops::one_command(address, write, value);
  endfunction

  function automatic logic [31:0] first_value();
    return config_ops::first_value();
  endfunction

  function automatic void check_value(int address, logic [31:0] expected, string what);
    config_ops::check_value(address, expected, what);
  endfunction

  function automatic config_request geometry_request(geometry_t geometry, bit identify);
    return config_ops::geometry_request(geometry, identify);
  endfunction

  function automatic void check_geometry(geometry_t geometry, config_request request, real period_ns);
    config_ops::check_geometry(geometry, request, period_ns);
  endfunction

  function automatic void count_read(config_request request, int address, int expected, string name);
    config_ops::count_read(request, address, expected, name);
  endfunction

  function automatic config_request counters_request(logic [7:0] flows, bit exact_packets);
    return config_ops::counters_request(flows, exact_packets);
  endfunction

  function automatic void compare_counters();
    config_ops::compare_counters();
  endfunction

endpackage
