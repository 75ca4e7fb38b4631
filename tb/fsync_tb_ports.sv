// Protocol and reset checks at the block's ports

`timescale 1ns / 1ps

module fsync_tb_ports
  import fsync_tb_pkg::*;
  import fsync_model::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         net_clk,
  input logic         net_rst_n,
  input logic         vid_clk,
  input logic         vid_rst_n,
  input logic [2:0]   mem_awid,
  input logic [31:0]  mem_awaddr,
  input logic [7:0]   mem_awlen,
  input logic [2:0]   mem_awsize,
  input logic [1:0]   mem_awburst,
  input logic         mem_awvalid,
  input logic         mem_awready,
  input logic [255:0] mem_wdata,
  input logic [31:0]  mem_wstrb,
  input logic         mem_wlast,
  input logic         mem_wvalid,
  input logic         mem_wready,
  input logic         mem_bready,
  input logic [2:0]   mem_arid,
  input logic [31:0]  mem_araddr,
  input logic [7:0]   mem_arlen,
  input logic [2:0]   mem_arsize,
  input logic [1:0]   mem_arburst,
  input logic         mem_arvalid,
  input logic         mem_arready,
  input logic         mem_rready,
  input logic         rx_axis_tvalid,
  input logic         rx_axis_tlast,
  input logic         rx_axis_tready,
  input logic [31:0]  cfg_axis_tdata,
  input logic [3:0]   cfg_axis_tkeep,
  input logic         cfg_axis_tlast,
  input logic         cfg_axis_tvalid,
  input logic         cfg_axis_tready,
  input logic [159:0] vout_data,
  input logic [7:0]   vout_de,
  input logic [7:0]   vout_hsync,
  input logic [7:0]   vout_vsync,
  input logic         bist_done,
  input logic [11:0]  bist_fail
);

  // Previous cycle of each channel
  logic         aw_valid_q;
  logic         aw_ready_q;
  logic [44:0]  aw_payload_q;
  logic         w_valid_q;
  logic         w_ready_q;
  logic [288:0] w_payload_q;
  logic         ar_valid_q;
  logic         ar_ready_q;
  logic [44:0]  ar_payload_q;
  logic         cfg_valid_q;
  logic         cfg_ready_q;
  logic [36:0]  cfg_payload_q;
  bit           cfg_in_answer;

  // Write data timing
  longint aw_accepted;
  longint w_accepted;
  bit     w_waiting;
  int     w_wait_cycles;
  int     w_wait_worst;
  int     core_out_of_reset;
  int     net_out_of_reset;
  int     vid_out_of_reset;
  int     core_reset_net_cycles;
  int     rx_ready_rise_cycles;
  int     net_release_cycles;
  bit     net_release_counting;
  int     protocol_errors;
  bit     rx_open;
  bit     core_low_seen;
  int     core_release_cycles;
  int     core_rise_cycles;
  bit     release_together;
  bit     rx_last_taken;
  bit     core_fall_pending;
  bit     core_ready_dropped;

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_errors <= 10) begin
      fail(text);
    end
  endfunction

  // AXI4 master rules on the memory port
  always @(posedge core_clk) begin
    logic [44:0] aw_payload;
    logic [288:0] w_payload;
    logic [44:0] ar_payload;
    aw_payload = {mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst};
    w_payload = {mem_wdata, mem_wstrb, mem_wlast};
    ar_payload = {mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst};
    core_out_of_reset = core_rst_n && resets_applied ? core_out_of_reset + 1 : 0;

    if (!core_rst_n) begin
      if (mem_awvalid || mem_wvalid || mem_arvalid || mem_bready || mem_rready) begin
        protocol_error($sformatf("memory port active during core reset: aw %0d w %0d ar %0d b %0d r %0d", mem_awvalid,
                                 mem_wvalid, mem_arvalid, mem_bready, mem_rready));
      end
      aw_accepted = 0;
      w_accepted = 0;
      w_waiting = 0;
    end else if (core_out_of_reset > 1) begin
      if (aw_valid_q && !aw_ready_q && (!mem_awvalid || aw_payload != aw_payload_q)) begin
        protocol_error("mem_awvalid fell or AW changed before mem_awready");
      end
      if (w_valid_q && !w_ready_q && (!mem_wvalid || w_payload != w_payload_q)) begin
        protocol_error("mem_wvalid fell or W changed before mem_wready");
      end
      if (ar_valid_q && !ar_ready_q && (!mem_arvalid || ar_payload != ar_payload_q)) begin
        protocol_error("mem_arvalid fell or AR changed before mem_arready");
      end
      if ($isunknown({mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready, aw_payload, ar_payload, w_payload,
                      bist_done, bist_fail})) begin
        protocol_error("unknown value on a memory port or BIST output");
      end

      // Write data starts with or after its address, within four cycles when nothing is owed
      if (mem_wvalid && aw_accepted * BURST_WORDS + (mem_awvalid ? BURST_WORDS : 0) <= w_accepted) begin
        protocol_error("mem_wvalid ahead of its write address");
      end
      if (w_waiting) begin
        if (mem_wvalid) begin
          w_waiting = 0;
        end else begin
          w_wait_cycles++;
          if (w_wait_cycles > w_wait_worst) begin
            w_wait_worst = w_wait_cycles;
          end
          if (w_wait_cycles > 4) begin
            protocol_error($sformatf("first mem_wvalid %0d cycles after mem_awvalid rose", w_wait_cycles));
            w_waiting = 0;
          end
        end
      end
      if (mem_awvalid && !(aw_valid_q && !aw_ready_q) && aw_accepted * BURST_WORDS == w_accepted && !mem_wvalid) begin
        w_waiting = 1;
        w_wait_cycles = 0;
      end

      if (mem_awvalid && mem_awready) begin
        aw_accepted++;
      end
      if (mem_wvalid && mem_wready) begin
        w_accepted++;
      end
    end
    aw_valid_q <= mem_awvalid;
    aw_ready_q <= mem_awready;
    aw_payload_q <= aw_payload;
    w_valid_q <= mem_wvalid;
    w_ready_q <= mem_wready;
    w_payload_q <= w_payload;
    ar_valid_q <= mem_arvalid;
    ar_ready_q <= mem_arready;
    ar_payload_q <= ar_payload;
  end

  // AXI4-Stream rules on both MAC-side ports
  always @(posedge net_clk) begin
    logic [36:0] cfg_payload;
    cfg_payload = {cfg_axis_tdata, cfg_axis_tkeep, cfg_axis_tlast};
    net_out_of_reset = net_rst_n ? net_out_of_reset + 1 : 0;
    core_reset_net_cycles = core_rst_n ? 0 : core_reset_net_cycles + 1;

    if (!resets_applied) begin
      net_out_of_reset = 0;
    end else if (!net_rst_n) begin
      rx_open = 0;
      rx_last_taken = 0;
      release_together = !core_rst_n;
      if (rx_axis_tready || cfg_axis_tvalid) begin
        protocol_error($sformatf("rx_axis_tready %0d cfg_axis_tvalid %0d during net reset", rx_axis_tready, cfg_axis_tvalid));
      end
      cfg_in_answer = 0;
      core_fall_pending = 0;
      net_release_counting = 1;
      net_release_cycles = 0;
    end else begin
      // The core reset reaches the net side through a synchronizer, so allow its latency
      // A pulse shorter than two net cycles can end before tready falls, so count the rise only once
      // tready has been low.
      if (core_fall_pending) begin
        core_fall_pending = 0;
        core_low_seen = 1;
        core_ready_dropped = 0;
        core_release_cycles = 0;
      end
      if (core_reset_net_cycles > 4 && rx_axis_tready) begin
        protocol_error("rx_axis_tready high during core reset");
      end
      if (core_low_seen && !rx_axis_tready) begin
        core_ready_dropped = 1;
      end
      if (core_reset_net_cycles == 0 && core_low_seen) begin
        core_release_cycles++;
        if (rx_axis_tready && core_ready_dropped) begin
          note($sformatf("rx_axis_tready rose %0d net cycles after core reset", core_release_cycles));
          core_rise_cycles = core_release_cycles;
          core_low_seen = 0;
        end
      end else if (core_reset_net_cycles > 0) begin
        core_low_seen = 1;
        core_release_cycles = 0;
      end
      if (net_release_counting) begin
        net_release_cycles++;
        if (rx_axis_tready) begin
          rx_ready_rise_cycles = net_release_cycles;
          net_release_counting = 0;
          note($sformatf("rx_axis_tready rose %0d net cycles after net reset", net_release_cycles));

          // Expect the first beat on the 11th edge when net and core are released together
          if (release_together && net_release_cycles != 11) begin
            note($sformatf("rx_axis_tready first high on edge %0d after both resets, not 11", net_release_cycles));
          end
        end
      end
      if (net_out_of_reset > 1) begin
        if (cfg_valid_q && !cfg_ready_q && (!cfg_axis_tvalid || cfg_payload != cfg_payload_q)) begin
          protocol_error("cfg_axis_tvalid fell or data changed before cfg_axis_tready");
        end
        if (cfg_in_answer && !cfg_axis_tvalid) begin
          protocol_error("cfg_axis_tvalid fell inside an answer");
        end
        if ($isunknown({rx_axis_tready, cfg_axis_tvalid, cfg_payload})) begin
          protocol_error("unknown value on a MAC-side output");
        end
      end
      if (cfg_axis_tvalid && cfg_axis_tready) begin
        cfg_in_answer = !cfg_axis_tlast;
      end

      // Once open after a reset, rx_axis_tready is low only in the cycle after an accepted tlast
      if (!core_rst_n || core_low_seen) begin
        rx_open = 0;
      end else if (rx_open && rx_axis_tready == rx_last_taken) begin
        protocol_error($sformatf("rx_axis_tready %0d %s an accepted tlast", rx_axis_tready,
                                 rx_last_taken ? "in the cycle after" : "not after"));
      end else if (!rx_open && rx_axis_tready) begin
        rx_open = 1;
      end
      rx_last_taken = rx_axis_tvalid && rx_axis_tready && rx_axis_tlast;
    end
    cfg_valid_q <= cfg_axis_tvalid;
    cfg_ready_q <= cfg_axis_tready;
    cfg_payload_q <= cfg_payload;
  end

  always @(negedge core_rst_n) begin
    core_fall_pending = 1;
  end

  // rx_axis_tready changes only at a rising net_clk edge, apart from the net reset asserting
  real net_edge_ns = -1.0;
  int  ready_off_edge = 0;

  always @(posedge net_clk) begin
    net_edge_ns = $realtime;
  end

  always @(rx_axis_tready) begin
    if (resets_applied && net_rst_n && $realtime != net_edge_ns) begin
      ready_off_edge++;
      protocol_error($sformatf("rx_axis_tready changed to %0d %0.3f ns after a net_clk edge", rx_axis_tready,
                               $realtime - net_edge_ns));
    end
  end

  // Known values on the video outputs
  always @(posedge vid_clk) begin
    vid_out_of_reset = vid_rst_n && resets_applied ? vid_out_of_reset + 1 : 0;
    if (vid_out_of_reset > 1 && $isunknown({vout_data, vout_de, vout_hsync, vout_vsync})) begin
      protocol_error("unknown value on a video output");
    end
  end

  // State of a fresh run, also between the tests of a run
  function automatic void restart();
    aw_accepted = 0;
    w_accepted = 0;
    w_waiting = 0;
    w_wait_cycles = 0;
    w_wait_worst = 0;
    cfg_in_answer = 0;
    core_out_of_reset = 0;
    net_out_of_reset = 0;
    vid_out_of_reset = 0;
    core_reset_net_cycles = 0;
    rx_ready_rise_cycles = -1;
    net_release_cycles = 0;
    net_release_counting = 0;
    protocol_errors = 0;
    rx_open = 0;
    core_low_seen = 0;
    core_release_cycles = 0;
    core_rise_cycles = 0;
    release_together = 0;
    rx_last_taken = 0;
    core_fall_pending = 0;
    core_ready_dropped = 0;
    aw_valid_q = 0;
    w_valid_q = 0;
    ar_valid_q = 0;
    cfg_valid_q = 0;
    ready_off_edge = 0;
  endfunction

  initial begin
    restart();
  end

endmodule
