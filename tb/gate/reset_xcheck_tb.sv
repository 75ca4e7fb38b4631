// Four-state reset testbench on the gate-level netlist

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam logic [19:0] BLACK = {10'h040, 10'h200};

`include "fsync_gate_dut.svh"

  // Control outputs by clock domain, most significant bit first
  wire [17:0] core_controls = {mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready, bist_done, bist_fail};
  wire [6:0]  net_controls = {rx_axis_tready, cfg_axis_tvalid, cfg_axis_tlast, cfg_axis_tkeep};
  wire [23:0] vid_controls = {vout_de, vout_hsync, vout_vsync};

  bit checking = 1'b0;
  int core_checks = 0;
  int net_checks = 0;
  int vid_checks = 0;

  // Failing samples of each bit and the time of the first in whole ns
  int      core_failures [18];
  int      net_failures [7];
  int      vid_failures [24];
  int      pixel_failures [8];
  int      core_first [18];
  int      net_first [7];
  int      vid_first [24];
  int      pixel_first [8];

  // Name one bit of each domain's control outputs
  function automatic string core_name(int index);
    case (index)
      17: return "mem_awvalid";
      16: return "mem_wvalid";
      15: return "mem_arvalid";
      14: return "mem_bready";
      13: return "mem_rready";
      12: return "bist_done";
      default: return $sformatf("bist_fail[%0d]", index);
    endcase
  endfunction

  function automatic string net_name(int index);
    case (index)
      6: return "rx_axis_tready";
      5: return "cfg_axis_tvalid";
      4: return "cfg_axis_tlast";
      default: return $sformatf("cfg_axis_tkeep[%0d]", index);
    endcase
  endfunction

  function automatic string vid_name(int index);
    case (index / 8)
      2: return $sformatf("vout_de[%0d]", index % 8);
      1: return $sformatf("vout_hsync[%0d]", index % 8);
      default: return $sformatf("vout_vsync[%0d]", index % 8);
    endcase
  endfunction

  // Clocks at their functional periods, started at unrelated phases
  initial begin
    forever #3.75 core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #6.4 net_clk = ~net_clk;
  end

  initial begin
    #2.9;
    forever #6.734 vid_clk = ~vid_clk;
  end

  // Sample each domain's outputs on the falling edge of its own clock
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      for (int index = 0; index < 18; index++) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
          core_failures[index] += 1;
          if (core_failures[index] == 1) begin
            core_first[index] = $rtoi($realtime);
          end
        end
      end
    end
  end

  always @(negedge net_clk) begin
    if (checking) begin
      net_checks++;
      for (int index = 0; index < 7; index++) begin
        if (net_controls[index] !== 1'b0 && net_controls[index] !== 1'b1) begin
          net_failures[index] += 1;
          if (net_failures[index] == 1) begin
            net_first[index] = $rtoi($realtime);
          end
        end
      end
    end
  end

  // Expect black video, not only known values, because every flow is disabled
  always @(negedge vid_clk) begin
    if (checking) begin
      vid_checks++;
      for (int index = 0; index < 24; index++) begin
        if (vid_controls[index] !== 1'b0 && vid_controls[index] !== 1'b1) begin
          vid_failures[index] += 1;
          if (vid_failures[index] == 1) begin
            vid_first[index] = $rtoi($realtime);
          end
        end
      end
      for (int flow = 0; flow < 8; flow++) begin
        if (vout_data[20 * flow +: 20] !== BLACK) begin
          pixel_failures[flow] += 1;
          if (pixel_failures[flow] == 1) begin
            pixel_first[flow] = $rtoi($realtime);
            $display("reset_xcheck_tb: %0.2f ns vout_data of flow %0d is %h, not black", $realtime, flow, vout_data[20 * flow +: 20]);
          end
        end
      end
    end
  end

  // Name an output that holds unknown bits, which is reported but not checked
  task automatic note_unknown(string name, logic [255:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        count++;
      end
    end
    if (count) begin
      $display("reset_xcheck_tb: %s holds %0d unknown bits of %0d (not checked)", name, count, width);
    end
  endtask

  initial begin
    int failing;

    // Hold the idle functional inputs and assert all three resets from time zero
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    core_rst_n = 1'b0;
    net_rst_n = 1'b0;
    vid_rst_n = 1'b0;
    $display("reset_xcheck_tb: resets asserted for %0d cycles of each clock", RESET_CYCLES);
    $fflush;
    fork
      repeat (RESET_CYCLES) @(posedge core_clk);
      repeat (RESET_CYCLES) @(posedge net_clk);
      repeat (RESET_CYCLES) @(posedge vid_clk);
    join

    // Check from the last cycles of reset to the end of the run
    checking = 1'b1;
    repeat (4) @(posedge vid_clk);
    $display("reset_xcheck_tb: %0.2f ns in reset, rx_axis_tready %b cfg_axis_tvalid %b mem_awvalid %b vout_de %b",
             $realtime, rx_axis_tready, cfg_axis_tvalid, mem_awvalid, vout_de);

    // Release the resets one after another, away from the clock edges
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge net_clk) net_rst_n = 1'b1;
    @(negedge vid_clk) vid_rst_n = 1'b1;
    $display("reset_xcheck_tb: %0.2f ns resets released, running %0d core_clk cycles", $realtime, RUN_CYCLES);
    $fflush;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    checking = 1'b0;

    $display("reset_xcheck_tb: %0.2f ns after reset, rx_axis_tready %b cfg_axis_tvalid %b mem_awvalid %b vout_de %b",
             $realtime, rx_axis_tready, cfg_axis_tvalid, mem_awvalid, vout_de);
    $display("reset_xcheck_tb: %0d core_clk, %0d net_clk and %0d vid_clk samples of %0d control bits and 8 pixels",
             core_checks, net_checks, vid_checks, 18 + 7 + 24);
    note_unknown("cfg_axis_tdata", cfg_axis_tdata, 32);
    note_unknown("mem_awid", mem_awid, 3);
    note_unknown("mem_awaddr", mem_awaddr, 32);
    note_unknown("mem_awlen", mem_awlen, 8);
    note_unknown("mem_awsize", mem_awsize, 3);
    note_unknown("mem_awburst", mem_awburst, 2);
    note_unknown("mem_wdata", mem_wdata, 256);
    note_unknown("mem_wstrb", mem_wstrb, 32);
    note_unknown("mem_wlast", mem_wlast, 1);
    note_unknown("mem_arid", mem_arid, 3);
    note_unknown("mem_araddr", mem_araddr, 32);
    note_unknown("mem_arlen", mem_arlen, 8);
    note_unknown("mem_arsize", mem_arsize, 3);
    note_unknown("mem_arburst", mem_arburst, 2);
    note_unknown("scan_out", scan_out, 8);

    // List every failing output
    failing = 0;
    for (int index = 17; index >= 0; index--) begin
      if (core_failures[index]) begin
        $display("reset_xcheck_tb: %s unknown in %0d of %0d core_clk samples, first at %0d ns",
                 core_name(index), core_failures[index], core_checks, core_first[index]);
        failing++;
      end
    end
    for (int index = 6; index >= 0; index--) begin
      if (net_failures[index]) begin
        $display("reset_xcheck_tb: %s unknown in %0d of %0d net_clk samples, first at %0d ns",
                 net_name(index), net_failures[index], net_checks, net_first[index]);
        failing++;
      end
    end
    for (int index = 23; index >= 0; index--) begin
      if (vid_failures[index]) begin
        $display("reset_xcheck_tb: %s unknown in %0d of %0d vid_clk samples, first at %0d ns",
                 vid_name(index), vid_failures[index], vid_checks, vid_first[index]);
        failing++;
      end
    end
    for (int flow = 7; flow >= 0; flow--) begin
      if (pixel_failures[flow]) begin
        $display("reset_xcheck_tb: vout_data of flow %0d not black in %0d of %0d vid_clk samples, first at %0d ns",
                 flow, pixel_failures[flow], vid_checks, pixel_first[flow]);
        failing++;
      end
    end

    if (core_checks < RUN_CYCLES || net_checks < RUN_CYCLES / 2 || vid_checks < RUN_CYCLES / 2) begin
      $display("reset_xcheck_tb: FAIL too few samples");
    end else if (failing) begin
      $display("reset_xcheck_tb: FAIL %0d outputs unknown or not black after reset", failing);
    end else begin
      $display("reset_xcheck_tb: PASS");
    end
    $finish;
  end

endmodule
