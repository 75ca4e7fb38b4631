// MAC-side ingress driver and configuration answer receiver

`timescale 1ns / 1ps

module fsync_tb_mac
  import fsync_tb_pkg::*;
  import fsync_model::*;
(
  input  logic         net_clk,
  input  logic         net_rst_n,
  output logic [127:0] rx_axis_tdata,
  output logic [15:0]  rx_axis_tkeep,
  output logic         rx_axis_tlast,
  output logic         rx_axis_tuser,
  output logic         rx_axis_tvalid,
  input  logic         rx_axis_tready,
  input  logic [31:0]  cfg_axis_tdata,
  input  logic [3:0]   cfg_axis_tkeep,
  input  logic         cfg_axis_tlast,
  input  logic         cfg_axis_tvalid,
  output logic         cfg_axis_tready
);

  // Frame on the wire
  packet current;
  int position;
  int gap;

  // Statistics of delivered video
  longint video_payload_bytes;
  int video_packets;

  // Answer receiver
  logic [31:0] answer_words[$];
  int answers_abandoned;
  int ready_percent;
  bit ready_hold;
  bit debug;
  int fault;

  initial begin
    restart();
    debug = $test$plusargs("debug");
    fault = 0;
    void'($value$plusargs("fault=%d", fault));
  end

  // State of a fresh run, also between the tests of a run
  function automatic void restart();
    current = null;
    position = 0;
    gap = 0;
    video_payload_bytes = 0;
    video_packets = 0;
    answer_words.delete();
    answers_abandoned = 0;
    ready_percent = 100;
    ready_hold = 0;
  endfunction

  // Pick the next frame for the wire, configuration first, then the sender that is most overdue
  function automatic packet pick(real now_ns);
    packet chosen;
    int best;
    real best_due;
    chosen = null;
    if (mac_urgent.size() > 0) begin
      chosen = mac_urgent.pop_front();
    end
    while (chosen == null) begin
      best = -1;
      best_due = 0.0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (senders[flow] != null && senders[flow].ready(now_ns)) begin
          if (best < 0 || senders[flow].due_ns() < best_due) begin
            best = flow;
            best_due = senders[flow].due_ns();
          end
        end
      end
      if (best < 0) begin
        break;
      end
      chosen = senders[best].next_packet();
      if (chosen.bytes.size() == 0) begin
        chosen = null;
      end
    end
    return chosen;
  endfunction

  // Tell the model what has left the wire
  function automatic void delivered(packet frame);
    if (frame.config_request) begin
      if (frame.enable_write >= 0) begin
        disable_at_delivery(frame.enable_write);
      end
      return;
    end
    if (frame.probe_flow >= 0) begin
      packets_accepted[frame.probe_flow]++;
      return;
    end
    if (frame.flow >= 0) begin
      // A bench fault (+fault=3) hides one delivered packet from the model
      if (fault == 3 && video_packets == 300) begin
        video_packets++;
        return;
      end
      packet_delivered(frame);
      if (frame.expected_accept) begin
        video_payload_bytes += frame.payload_bytes;
        video_packets++;
      end
    end else if (frame.bytes.size() > 1522) begin
      overflow_drops++;
    end else begin
      parse_drops++;
    end
  endfunction

  // Drive rx_axis one beat at a time
  always @(posedge net_clk or negedge net_rst_n) begin
    if (!net_rst_n) begin
      if (position > 0) begin
        note($sformatf("net reset cuts a frame after %0d bytes", position));
        current = null;
      end
      position = 0;
      gap = 0;
      rx_axis_tvalid <= 1'b0;
      rx_axis_tlast <= 1'b0;
      rx_axis_tuser <= 1'b0;
      rx_axis_tkeep <= '0;
      rx_axis_tdata <= '0;
    end else if (resets_applied) begin
      if (rx_axis_tvalid && rx_axis_tready) begin
        position += 16;
        if (rx_axis_tlast) begin
          if (debug) begin
            note($sformatf("delivered %0d bytes flow %0d config %0d", current.bytes.size(), current.flow, current.config_request));
          end
          delivered(current);
          current = null;
          position = 0;
          gap = 1;
        end
      end

      // Keep one idle cycle between frames
      if (current == null) begin
        if (gap > 0) begin
          gap--;
        end else begin
          current = pick($realtime);
        end
      end

      if (current != null) begin
        logic [127:0] data;
        logic [15:0] keep;
        int remaining;
        remaining = current.bytes.size() - position;
        data = '0;
        keep = '0;
        for (int k = 0; k < 16; k++) begin
          if (k < remaining) begin
            data[8*k +: 8] = current.bytes[position + k];
            keep[k] = 1'b1;
          end
        end
        rx_axis_tvalid <= 1'b1;
        rx_axis_tdata <= data;
        rx_axis_tkeep <= keep;
        rx_axis_tlast <= remaining <= 16;
        rx_axis_tuser <= current.tuser && remaining <= 16;
      end else begin
        rx_axis_tvalid <= 1'b0;
        rx_axis_tlast <= 1'b0;
        rx_axis_tuser <= 1'b0;
      end
    end
  end

  // Collect answers word by word
  always @(posedge net_clk or negedge net_rst_n) begin
    if (!net_rst_n) begin
      if (answer_words.size() > 0) begin
        answers_abandoned++;
        note($sformatf("net reset abandons an answer after %0d words", answer_words.size()));
        answer_words.delete();
      end
      cfg_axis_tready <= 1'b0;
    end else if (resets_applied) begin
      if (cfg_axis_tvalid && cfg_axis_tready) begin
        if (cfg_axis_tkeep != 4'hF) begin
          fail($sformatf("cfg_axis_tkeep %h", cfg_axis_tkeep));
        end
        answer_words.push_back(cfg_axis_tdata);
        if (debug) begin
          note($sformatf("cfg word %h last %0d", cfg_axis_tdata, cfg_axis_tlast));
        end
        if (cfg_axis_tlast) begin
          mac_answers.push_back(answer_words);
          answer_words.delete();
        end else if (answer_words.size() > ANSWER_FIFO_WORDS) begin
          fail("configuration answer longer than the answer FIFO");
          answer_words.delete();
        end
      end
      cfg_axis_tready <= !ready_hold && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
