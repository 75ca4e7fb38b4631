// AXI4 memory model of the DRAM controller

`timescale 1ns / 1ps

module fsync_tb_memory
  import fsync_tb_pkg::*;
  import fsync_model::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   mem_awid,
  input  logic [31:0]  mem_awaddr,
  input  logic [7:0]   mem_awlen,
  input  logic [2:0]   mem_awsize,
  input  logic [1:0]   mem_awburst,
  input  logic         mem_awvalid,
  output logic         mem_awready,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_wstrb,
  input  logic         mem_wlast,
  input  logic         mem_wvalid,
  output logic         mem_wready,
  output logic [2:0]   mem_bid,
  output logic [1:0]   mem_bresp,
  output logic         mem_bvalid,
  input  logic         mem_bready,
  input  logic [2:0]   mem_arid,
  input  logic [31:0]  mem_araddr,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,
  input  logic         mem_arvalid,
  output logic         mem_arready,
  output logic [2:0]   mem_rid,
  output logic [255:0] mem_rdata,
  output logic [1:0]   mem_rresp,
  output logic         mem_rlast,
  output logic         mem_rvalid,
  input  logic         mem_rready
);

  // Stall and error settings
  int aw_ready_percent;
  int w_ready_percent;
  int ar_ready_percent;
  int b_latency_max;
  int r_latency_max;
  int r_gap_percent;
  bit r_interleave;
  bit b_shuffle;
  bit hold;
  bit hold_reads;
  bit hold_writes;
  bit hold_responses;
  int b_errors[FLOWS];
  int r_errors[FLOWS];

  // A write response of a frame's last burst that arrives between b_last_hold_from_ns and
  // b_last_release_ns waits until b_last_release_ns, which the bench may still move, so that it can
  // place a frame's completion against the reference pulse
  real b_last_hold_from_ns[FLOWS];
  real b_last_release_ns[FLOWS];

  // Outstanding work
  int write_flow[$];
  logic [31:0] write_address[$];
  logic [255:0] beat_data[BURST_WORDS];
  logic [31:0] beat_strobe[BURST_WORDS];
  int beat;
  logic [255:0] w_words[$];
  logic [31:0] w_strobes[$];
  int b_frame[FLOWS][$];
  logic [1:0] b_response[FLOWS][$];
  longint b_due[FLOWS][$];
  bit b_held[FLOWS][$];
  logic [31:0] r_address[FLOWS][$];
  longint r_due[FLOWS][$];
  bit r_bad[FLOWS][$];
  int r_beat[FLOWS];
  int r_current;
  longint cycle;

  // Faults of the bench itself (+fault=1 read data, +fault=2 write data), to see the checks fail
  int fault;

  // Traffic counts
  longint write_bursts;
  longint read_bursts;
  longint read_beats;

  // Flows of the write bursts in the order of their AW handshakes
  int aw_flows[$];

  initial begin
    fault = 0;
    void'($value$plusargs("fault=%d", fault));
    restart();
  end

  // State of a fresh run, also between the tests of a run
  function automatic void restart();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_latency_max = 0;
    r_latency_max = 0;
    r_gap_percent = 0;
    r_interleave = 0;
    b_shuffle = 0;
    hold = 0;
    hold_reads = 0;
    hold_writes = 0;
    hold_responses = 0;
    write_bursts = 0;
    read_bursts = 0;
    read_beats = 0;
    cycle = 0;
    aw_flows.delete();
    for (int flow = 0; flow < FLOWS; flow++) begin
      b_errors[flow] = 0;
      r_errors[flow] = 0;
      b_last_hold_from_ns[flow] = 0.0;
      b_last_release_ns[flow] = 0.0;
    end
    clear();
  endfunction

  function automatic void clear();
    write_flow.delete();
    write_address.delete();
    w_words.delete();
    w_strobes.delete();
    beat = 0;
    r_current = -1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      b_frame[flow].delete();
      b_response[flow].delete();
      b_due[flow].delete();
      b_held[flow].delete();
      r_address[flow].delete();
      r_due[flow].delete();
      r_bad[flow].delete();
      r_beat[flow] = 0;
    end
  endfunction

  function automatic bit check_burst(string channel, logic [2:0] id, logic [31:0] address, logic [7:0] length,
                                     logic [2:0] size, logic [1:0] kind);
    logic [31:0] offset;
    offset = address - buffer_address(int'(id), 0);
    if (length != 8'd7 || size != 3'd5 || kind != 2'b01) begin
      fail($sformatf("%s burst len %0d size %0d burst %0d", channel, length, size, kind));
      return 0;
    end
    if (address[7:0] != 8'h00) begin
      fail($sformatf("%s address %h not aligned to 256 bytes", channel, address));
      return 0;
    end
    if (offset >= 32'h00C0_0000) begin
      fail($sformatf("%s ID %0d address %h outside that flow's buffers", channel, id, address));
      return 0;
    end
    if (int'(offset[21:0] >> 8) * BURST_WORDS >= frame_lines * ROW_WORDS) begin
      fail($sformatf("%s ID %0d address %h beyond the frame", channel, id, address));
      return 0;
    end
    return 1;
  endfunction

  // Choose among the flows whose response is due
  // This runs twice in every cycle, so it keeps its choices in a fixed array and tests each queue with
  // nested conditions, which Verilator evaluates only as far as needed.
  function automatic int pick_flow(bit from_b);
    int choices[FLOWS];
    int count;
    count = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (from_b) begin
        if (b_due[flow].size() > 0) begin
          if (b_due[flow][0] <= cycle && !(b_held[flow][0] && $realtime < b_last_release_ns[flow])) begin
            choices[count] = flow;
            count++;
          end
        end
      end else if (r_due[flow].size() > 0) begin
        if (r_due[flow][0] <= cycle) begin
          choices[count] = flow;
          count++;
        end
      end
    end
    if (count == 0) begin
      return -1;
    end
    if ((from_b && b_shuffle) || (!from_b && r_interleave)) begin
      return choices[$urandom_range(count - 1)];
    end
    return choices[0];
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear();
      mem_awready <= 1'b0;
      mem_wready <= 1'b0;
      mem_arready <= 1'b0;
      mem_bvalid <= 1'b0;
      mem_bid <= '0;
      mem_bresp <= '0;
      mem_rvalid <= 1'b0;
      mem_rid <= '0;
      mem_rdata <= '0;
      mem_rresp <= '0;
      mem_rlast <= 1'b0;
    end else if (resets_applied) begin
      cycle++;

      // Write address
      if (mem_awvalid && mem_awready) begin
        void'(check_burst("AW", mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst));
        write_flow.push_back(int'(mem_awid));
        write_address.push_back(mem_awaddr);
        aw_flows.push_back(int'(mem_awid));
      end

      // Write data, joined to its address in order
      if (mem_wvalid && mem_wready) begin
        if (mem_wlast != (beat == BURST_WORDS - 1)) begin
          fail($sformatf("wlast %0d on beat %0d", mem_wlast, beat + 1));
        end
        w_words.push_back(mem_wdata);
        w_strobes.push_back(mem_wstrb);
        beat = beat == BURST_WORDS - 1 ? 0 : beat + 1;
      end

      while (write_flow.size() > 0 && w_words.size() >= BURST_WORDS) begin
        int flow;
        int number;
        logic [31:0] address;
        logic [1:0] response;
        for (int k = 0; k < BURST_WORDS; k++) begin
          beat_data[k] = w_words.pop_front();
          beat_strobe[k] = w_strobes.pop_front();
        end
        if (fault == 2 && write_bursts == 200) begin
          beat_data[3][77] = !beat_data[3][77];
        end
        flow = write_flow.pop_front();
        address = write_address.pop_front();
        number = write_burst(flow, address, beat_data, beat_strobe);
        for (int k = 0; k < BURST_WORDS; k++) begin
          dram_write(address + 32'(32 * k), beat_data[k], beat_strobe[k]);
        end
        response = 2'b00;
        if (b_errors[flow] > 0) begin
          b_errors[flow]--;
          response = 2'b10;
        end
        b_frame[flow].push_back(number);
        b_response[flow].push_back(response);
        b_due[flow].push_back(cycle + longint'(b_latency_max > 0 ? $urandom_range(b_latency_max) : 0));
        b_held[flow].push_back(int'((address - buffer_address(flow, 0)) % 32'h0040_0000) / 256
                               == (frame_lines * ROW_WORDS - 1) / BURST_WORDS
                               && $realtime >= b_last_hold_from_ns[flow] && $realtime < b_last_release_ns[flow]);
        write_bursts++;
      end

      // Write response
      if (mem_bvalid && mem_bready) begin
        int flow;
        flow = int'(mem_bid);
        write_response(flow, b_frame[flow].pop_front(), b_response[flow].pop_front(), $realtime);
        void'(b_due[flow].pop_front());
        void'(b_held[flow].pop_front());
      end

      // Read address
      if (mem_arvalid && mem_arready) begin
        if (check_burst("AR", mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst)) begin
          int flow;
          logic [31:0] offset;
          flow = int'(mem_arid);
          offset = mem_araddr - buffer_address(flow, 0);
          if (offset[21:0] == 22'h0) begin
            read_start(flow, int'(offset >> 22), $realtime);
          end
          r_address[flow].push_back(mem_araddr);
          r_due[flow].push_back(cycle + longint'(r_latency_max > 0 ? $urandom_range(r_latency_max) : 0));
          r_bad[flow].push_back(r_errors[flow] > 0);
          if (r_errors[flow] > 0) begin
            r_errors[flow]--;
          end
          read_bursts++;
        end
      end

      // Read data
      if (mem_rvalid && mem_rready) begin
        int flow;
        flow = int'(mem_rid);
        read_beats++;
        if (mem_rresp != 2'b00) begin
          read_response_error();
        end
        r_beat[flow]++;
        if (r_beat[flow] == BURST_WORDS) begin
          r_beat[flow] = 0;
          void'(r_address[flow].pop_front());
          void'(r_due[flow].pop_front());
          void'(r_bad[flow].pop_front());
          r_current = -1;
        end
      end

      // Present the next response
      if (!(mem_bvalid && !mem_bready)) begin
        int flow;
        flow = hold || hold_responses ? -1 : pick_flow(1);
        if (flow >= 0) begin
          mem_bvalid <= 1'b1;
          mem_bid <= 3'(flow);
          mem_bresp <= b_response[flow][0];
        end else begin
          mem_bvalid <= 1'b0;
        end
      end

      if (!(mem_rvalid && !mem_rready)) begin
        int flow;
        flow = -1;
        if (!hold && !hold_reads && $urandom_range(99) >= r_gap_percent) begin
          if (!r_interleave && r_current >= 0) begin
            flow = r_current;
          end else begin
            flow = pick_flow(0);
          end
        end
        if (flow >= 0) begin
          mem_rvalid <= 1'b1;
          mem_rid <= 3'(flow);
          mem_rdata <= dram_read(r_address[flow][0] + 32'(32 * r_beat[flow])) ^ (fault == 1 && read_beats == 1000 ? 256'h1 << 133 : 256'h0);
          mem_rresp <= (r_bad[flow][0] && r_beat[flow] == 3) ? 2'b10 : 2'b00;
          mem_rlast <= r_beat[flow] == BURST_WORDS - 1;
          r_current = flow;
        end else begin
          mem_rvalid <= 1'b0;
          mem_rlast <= 1'b0;
        end
      end

      mem_awready <= !hold && !hold_writes && $urandom_range(99) < aw_ready_percent;
      mem_wready <= !hold && $urandom_range(99) < w_ready_percent;
      mem_arready <= !hold && !hold_reads && $urandom_range(99) < ar_ready_percent;
    end
  end

endmodule
