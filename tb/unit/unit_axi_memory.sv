// AXI4 memory model for the write-path unit benches

`timescale 1ns / 1ps

module unit_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [2:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready
);

  // Stall controls, in percent of cycles
  int aw_stall = 0;
  int w_stall = 0;
  int ar_stall = 0;
  int b_delay = 0;
  int error_every = 0;

  // DRAM words by 32-byte address
  logic [255:0] dram [logic [26:0]];

  // Accepted write and read addresses, oldest first
  typedef struct {
    logic [2:0]  id;
    logic [31:0] addr;
    bit          any_strobe;
    int          beats;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  beat_t  w_beats [$];
  int     presented = 0;
  int     started = 0;
  int     w_total = 0;
  bit     b_reorder = 0;
  burst_t write_bursts [$];
  burst_t read_bursts [$];
  burst_t finished [$];
  int     b_wait [$];
  int     bursts_written = 0;
  int     zero_bursts = 0;
  int     responses = 0;
  bit     response_zero;
  bit     responded_zero [$];
  int     errors = 0;
  longint cycle = 0;

  // First W beat of a burst
  // When at most three W beats of earlier bursts are still open after cycle A - 2,
  // where A is the burst's first AWVALID cycle, and WVALID is never held back in
  // cycles A - 1 to A + 2, the burst's first WVALID is in cycle A + 3.
  int  aw_rise [$];
  int  accepted_before [$];
  bit  held_back [$];
  int  beats_accepted = 0;
  int  w_bursts_seen = 0;
  bit  w_in_burst = 0;
  int  first_beats_checked = 0;

  // Checks of the master's side of the protocol
  int protocol_errors = 0;
  logic        awvalid_before;
  logic        awready_before;
  logic [34:0] aw_before;
  logic        wvalid_before;
  logic        wready_before;
  logic        arvalid_before;
  logic        arready_before;

  function automatic void protocol_fail(string text);
    protocol_errors++;
    $display("[%0t] AXI ERROR %s", $time, text);
  endfunction

  function automatic logic [255:0] read_word(logic [31:0] address);
    if (dram.exists(address[31:5])) begin
      return dram[address[31:5]];
    end
    return {8{address}};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      write_bursts.delete();
      w_beats.delete();
      aw_rise.delete();
      accepted_before.delete();
      held_back.delete();
      beats_accepted = 0;
      w_bursts_seen = 0;
      w_in_burst = 0;
      cycle = 0;
      presented = 0;
      started = 0;
      w_total = 0;
      read_bursts.delete();
      finished.delete();
      b_wait.delete();
      responded_zero.delete();
      awvalid_before <= 1'b0;
      wvalid_before <= 1'b0;
      arvalid_before <= 1'b0;
    end else begin
      cycle++;

      // Check that valid holds until ready, and the address with it
      if (awvalid_before && !awready_before && !(awvalid && {awid, awaddr} == aw_before)) begin
        protocol_fail("AW changed or dropped before AWREADY");
      end
      if (wvalid_before && !wready_before && !wvalid) begin
        protocol_fail("WVALID dropped before WREADY");
      end
      if (arvalid_before && !arready_before && !arvalid) begin
        protocol_fail("ARVALID dropped before ARREADY");
      end
      awvalid_before <= awvalid;
      awready_before <= awready;
      aw_before <= {awid, awaddr};
      wvalid_before <= wvalid;
      wready_before <= wready;
      arvalid_before <= arvalid;
      arready_before <= arready;

      // First W beat timing at the ports
      held_back.push_back(wvalid && !wready);
      accepted_before.push_back(beats_accepted);
      if (awvalid && !(awvalid_before && !awready_before)) begin
        aw_rise.push_back(int'(cycle));
      end
      if (wvalid && !w_in_burst) begin
        w_in_burst = 1;
        if (w_bursts_seen < aw_rise.size()) begin
          int rise;
          int open_beats;
          bit flowing;
          rise = aw_rise[w_bursts_seen];
          open_beats = 8 * w_bursts_seen - ((rise >= 2) ? accepted_before[rise - 2] : 0);
          flowing = 1;
          for (int c = rise - 1; c <= rise + 2 && c <= int'(cycle); c++) begin
            if (c >= 1 && held_back[c - 1]) begin
              flowing = 0;
            end
          end
          if (open_beats <= 3 && flowing) begin
            first_beats_checked++;
            if (int'(cycle) != rise + 3) begin
              protocol_fail($sformatf("burst %0d: AWVALID rose in cycle %0d, first WVALID in cycle %0d", w_bursts_seen, rise, cycle));
            end
          end
        end
      end
      if (wvalid && wready) begin
        beats_accepted++;
        if (wlast) begin
          w_in_burst = 0;
          w_bursts_seen++;
        end
      end

      // Address channels
      if (awvalid && awready) begin
        if (awlen != 8'd7 || awsize != 3'd5 || awburst != 2'b01 || awaddr[7:0] != 8'd0) begin
          protocol_fail($sformatf("AW attributes len %0d size %0d burst %0d addr %h", awlen, awsize, awburst, awaddr));
        end
        write_bursts.push_back('{awid, awaddr, 1'b0, 0});
      end
      if (arvalid && arready) begin
        if (arlen != 8'd7 || arsize != 3'd5 || arburst != 2'b01 || araddr[7:0] != 8'd0) begin
          protocol_fail($sformatf("AR attributes len %0d size %0d burst %0d addr %h", arlen, arsize, arburst, araddr));
        end
        read_bursts.push_back('{arid, araddr, 1'b0, 0});
      end

      // A burst's first W beat may come before its AW is accepted, never before AWVALID
      if (awvalid && !(awvalid_before && !awready_before)) begin
        presented++;
      end
      if (wvalid && wready) begin
        if (wstrb != '0 && wstrb != '1) begin
          protocol_fail($sformatf("partial wstrb %h", wstrb));
        end
        if (w_total % 8 == 0) begin
          started++;
          if (started > presented) begin
            protocol_fail("W beat before AWVALID of its burst");
          end
        end
        w_total++;
        w_beats.push_back('{wdata, wstrb, wlast});
      end

      // Write data goes to the oldest address
      while (write_bursts.size() > 0 && w_beats.size() > 0) begin
        logic [31:0] address;
        logic [255:0] word;
        address = write_bursts[0].addr + 32'(32 * write_bursts[0].beats);
        word = read_word(address);
        for (int k = 0; k < 32; k++) begin
          if (w_beats[0].strobe[k]) begin
            word[8*k +: 8] = w_beats[0].data[8*k +: 8];
          end
        end
        dram[address[31:5]] = word;
        if (w_beats[0].strobe != '0) begin
          write_bursts[0].any_strobe = 1'b1;
        end
        write_bursts[0].beats++;
        if (w_beats[0].last != (write_bursts[0].beats == 8)) begin
          protocol_fail("WLAST not on the eighth beat");
        end
        w_beats.pop_front();
        if (write_bursts[0].beats == 8) begin
          bursts_written++;
          if (!write_bursts[0].any_strobe) begin
            zero_bursts++;
          end
          finished.push_back(write_bursts[0]);
          b_wait.push_back(b_delay > 0 ? $urandom_range(b_delay) : 0);
          write_bursts.pop_front();
        end
      end

      // Responses in order of the last W beat
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        responses++;
        responded_zero.push_back(response_zero);
      end
      foreach (b_wait[k]) begin
        if (b_wait[k] > 0) begin
          b_wait[k]--;
        end
      end
      if ((!bvalid || bready) && finished.size() > 0) begin
        int pick;
        pick = -1;
        // Any ready burst whose ID has no older response waiting
        foreach (finished[k]) begin
          bit older;
          older = 0;
          for (int j = 0; j < k; j++) begin
            if (finished[j].id == finished[k].id) begin
              older = 1;
            end
          end
          if (pick < 0 && !older && b_wait[k] == 0 && (b_reorder || k == 0)) begin
            pick = k;
          end
        end
        if (pick >= 0) begin
          bvalid <= 1'b1;
          bid <= finished[pick].id;
          response_zero = !finished[pick].any_strobe;
          bresp <= (error_every > 0 && ((responses + 1) % error_every) == 0) ? 2'b10 : 2'b00;
          if (error_every > 0 && ((responses + 1) % error_every) == 0) begin
            errors++;
          end
          finished.delete(pick);
          b_wait.delete(pick);
        end
      end

      awready <= ($urandom_range(99) >= aw_stall);
      wready <= ($urandom_range(99) >= w_stall);
      arready <= ($urandom_range(99) >= ar_stall);
    end
  end

endmodule
