// Scan shift testbench on the gate-level netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_MATCH = 64;

`include "fsync_gate_dut.svh"

  int                    length [CHAINS];
  bit                    inverted [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  logic [31:0]           state [CHAINS];
  logic                  level [CHAINS];
  int                    toggle_mask = 7;
  int                    compared [CHAINS];
  int                    mismatches [CHAINS];
  int                    unknowns [CHAINS];
  int                    first_error [CHAINS];
  int                    cycles;
  int                    longest;
  int                    failed;

  // Next bit of one chain's pattern, which toggles where an xorshift word has its low bits clear.
  // A toggle on one shift in eight keeps the netlist's activity, and so the run time, low.
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    if ((value & toggle_mask) == 0) begin
      level[chain] = ~level[chain];
    end
    return level[chain];
  endfunction

  // Look for the pattern of any scan input, at any delay, on one scan output
  task automatic explain(int chain);
    int found;
    int source;
    int delay;
    int edge_count;
    int polarity;
    logic expected;
    found = 0;
    for (source = 0; source < CHAINS && !found; source++) begin
      for (polarity = 0; polarity < 2 && !found; polarity++) begin
        for (delay = 1; delay <= cycles - MIN_MATCH && !found; delay++) begin
          found = 1;
          for (edge_count = delay; edge_count <= cycles && found; edge_count++) begin
            expected = sent[source][edge_count - delay] ^ polarity[0];
            if (received[chain][edge_count - 1] !== expected) begin
              found = 0;
            end
          end
          if (found) begin
            $display("scan_shift_tb: scan_out[%0d] carries scan_in[%0d]%0s after %0d shifts, the netlist trace gives %0d%0s",
                     chain, source, polarity ? " inverted" : "", delay, length[chain], inverted[chain] ? " inverted" : "");
          end
        end
      end
    end
    if (!found) begin
      $display("scan_shift_tb: scan_out[%0d] carries no delayed copy of any scan input; last bits %b",
               chain, received[chain][cycles - 1 -: 32]);
    end
  endtask

  initial begin
    int chain;
    int cycle;
    int edges;
    int value;
    int polarity;
    logic expected;

    // Read the traced chains
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), polarity)) begin
        $display("scan_shift_tb: FAIL no traced length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      inverted[chain] = polarity[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Fill the longest chain and push 256 more bits through it
    cycles = longest + 256;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("toggle_mask=%d", toggle_mask));
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL %0d shifts exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift_tb: shifting %0d cycles through chains of %0d flops at most", cycles, longest);
    $fflush;

    for (chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      level[chain] = 1'b0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end

    // Enter shift mode with every reset released
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    core_rst_n = 1'b1;
    net_rst_n = 1'b1;
    vid_rst_n = 1'b1;
    #40;

    for (cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end

      // Stagger the rising edges of the three domains in the 40 ns shift cycle.
      // A chain link from one domain into a later one then shows as a wrong length.
      #5 core_clk = 1'b1;
      #5 net_clk = 1'b1;
      #5 vid_clk = 1'b1;
      #5 core_clk = 1'b0;
      #5 net_clk = 1'b0;
      #5 vid_clk = 1'b0;
      #10;

      // Compare once the chain is full
      edges = cycle + 1;
      for (chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (length[chain] > 0 && edges >= length[chain]) begin
          expected = sent[chain][edges - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && first_error[chain] < 0) begin
            first_error[chain] = edges;
          end
        end
      end

      if (edges % 1000 == 0) begin
        $display("scan_shift_tb: %0d of %0d shifts", edges, cycles);
        $fflush;
      end
    end

    // Report every chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan_shift_tb: chain %0d FAIL no flops traced", chain);
        failed++;
      end else if (mismatches[chain] || unknowns[chain]) begin
        $display("scan_shift_tb: chain %0d FAIL %0d flops, %0d bits compared, %0d wrong, %0d unknown, first at shift %0d",
                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
        failed++;
      end else if (compared[chain] < MIN_MATCH) begin
        $display("scan_shift_tb: chain %0d FAIL only %0d bits compared", chain, compared[chain]);
        failed++;
      end else begin
        $display("scan_shift_tb: chain %0d pass %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || mismatches[chain] || unknowns[chain]) begin
        explain(chain);
      end
    end

    if (failed) begin
      $display("scan_shift_tb: FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift_tb: PASS");
    end
    $finish;
  end

endmodule
