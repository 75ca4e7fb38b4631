// Power replay of a recorded run

`timescale 1ps / 1ps

`include "fsync_power_ports.svh"

module fsync_power_tb;

  // Only the netlist is traced
  /* verilator tracing_off */
  logic           core_clk = 1'b0;
  logic           core_rst_n;
  logic [47:0]    ptp_seconds;
  logic [29:0]    ptp_nanoseconds;
  logic           ref_frame_pulse;
  logic           test_mode;
  logic           scan_en;
  logic [7:0]     scan_in;
  logic [7:0]     scan_out;
  logic           bist_mode;
  logic           bist_start;
  logic           bist_done;
  logic [11:0]    bist_fail;
  logic           net_clk = 1'b0;
  logic           net_rst_n;
  logic [127:0]   rx_axis_tdata;
  logic [15:0]    rx_axis_tkeep;
  logic           rx_axis_tlast;
  logic           rx_axis_tuser;
  logic           rx_axis_tvalid;
  logic           rx_axis_tready;
  logic [31:0]    cfg_axis_tdata;
  logic [3:0]     cfg_axis_tkeep;
  logic           cfg_axis_tlast;
  logic           cfg_axis_tvalid;
  logic           cfg_axis_tready;
  logic [2:0]     mem_awid;
  logic [31:0]    mem_awaddr;
  logic [7:0]     mem_awlen;
  logic [2:0]     mem_awsize;
  logic [1:0]     mem_awburst;
  logic           mem_awvalid;
  logic           mem_awready;
  logic [255:0]   mem_wdata;
  logic [31:0]    mem_wstrb;
  logic           mem_wlast;
  logic           mem_wvalid;
  logic           mem_wready;
  logic [2:0]     mem_bid;
  logic [1:0]     mem_bresp;
  logic           mem_bvalid;
  logic           mem_bready;
  logic [2:0]     mem_arid;
  logic [31:0]    mem_araddr;
  logic [7:0]     mem_arlen;
  logic [2:0]     mem_arsize;
  logic [1:0]     mem_arburst;
  logic           mem_arvalid;
  logic           mem_arready;
  logic [2:0]     mem_rid;
  logic [255:0]   mem_rdata;
  logic [1:0]     mem_rresp;
  logic           mem_rlast;
  logic           mem_rvalid;
  logic           mem_rready;
  logic           vid_clk = 1'b0;
  logic           vid_rst_n;
  logic [159:0]   vout_data;
  logic [7:0]     vout_de;
  logic [7:0]     vout_hsync;
  logic [7:0]     vout_vsync;

  logic [$bits(`POWER_CLOCKS())-1:0]  clocks;
  logic [$bits(`POWER_INPUTS())-1:0]  inputs;
  logic [$bits(`POWER_OUTPUTS())-1:0] expected;
  logic [$bits(`POWER_CLOCKS())-1:0]  step_clocks;
  logic [$bits(`POWER_INPUTS())-1:0]  step_inputs;
  logic [$bits(`POWER_OUTPUTS())-1:0] step_expected;
  longint step_time;
  bit more;
  longint when;
  longint steps = 0;
  longint mismatches = 0;
  bit reset_seen = 0;
  real now;
  integer stimulus;
  string stimulus_name;
  /* verilator tracing_on */

  fsync dut (.*);

  // Apply each time step of the record, the clocks at the step's time and the other inputs 1 ps later, after
  // the registers have taken the edge, as the bench's nonblocking assignments had it. Changing both at once
  // lets Verilator's registers see the new inputs on the edge. The first line of a step holds the outputs
  // that the bench saw at the end of the step before, and the last line the step's final inputs.
  initial begin
    if (!$value$plusargs("power_stimulus=%s", stimulus_name)) begin
      $fatal(1, "POWER no +power_stimulus file");
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $fatal(1, "POWER cannot read %s", stimulus_name);
    end
    more = $fscanf(stimulus, "%d %h %h %h", when, clocks, inputs, expected) == 4;
    while (more) begin
      step_time = when;
      step_expected = expected;
      do begin
        step_clocks = clocks;
        step_inputs = inputs;
        more = $fscanf(stimulus, "%d %h %h %h", when, clocks, inputs, expected) == 4;
      end while (more && when == step_time);

      if (step_time <= $time && steps > 0) begin
        $fatal(1, "POWER steps at %0d ps and %0d ps are too close to replay", $time - 1, step_time);
      end
      #(step_time - $time);
      check_outputs();
      `POWER_CLOCKS() = step_clocks;
      #1;
      `POWER_INPUTS() = step_inputs;
      steps++;
    end
    $fclose(stimulus);
    now = $realtime;
    $display("POWER replayed %0d steps to %0.3f ns, %0d with outputs that differ", steps, now / 1000.0, mismatches);
    $finish;
  end

  // Compare once every domain has been in reset, because registers start from arbitrary values
  function automatic void check_outputs();
    if (reset_seen && `POWER_OUTPUTS() !== step_expected) begin
      mismatches++;
      if (mismatches <= 5) begin
        now = $realtime;
        $display("POWER outputs differ from the bench's at %0.3f ns in bits %h", now / 1000.0,
                 `POWER_OUTPUTS() ^ step_expected);
      end
    end
    if (!core_rst_n && !net_rst_n && !vid_rst_n) begin
      reset_seen = 1;
    end
  endfunction

endmodule
