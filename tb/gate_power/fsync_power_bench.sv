// Power bench with stimulus recording

`timescale 1ps / 1ps

`include "fsync_power_ports.svh"

module fsync_power_bench;

  fsync_tb bench ();

  // Open the stimulus file
  integer stimulus = 0;
  string stimulus_name;

  initial begin
    if ($value$plusargs("power_stimulus=%s", stimulus_name)) begin
      stimulus = $fopen(stimulus_name, "w");
      if (stimulus == 0) begin
        $fatal(1, "POWER cannot write %s", stimulus_name);
      end
    end
  end

  // Record the block's ports whenever an input changes
  // The first record of a time step is written before the netlist's registers take the step's clock edge, so
  // its outputs are those that the previous step left. A record later in the step carries the inputs that the
  // bench's nonblocking assignments changed on that edge.
  always @(`POWER_CLOCKS(bench.dut.) or `POWER_INPUTS(bench.dut.)) begin
    if (stimulus != 0) begin
      $fdisplay(stimulus, "%0d %h %h %h", $time, `POWER_CLOCKS(bench.dut.),
                `POWER_INPUTS(bench.dut.), `POWER_OUTPUTS(bench.dut.));
    end
  end

  final begin
    if (stimulus != 0) begin
      $fclose(stimulus);
    end
  end

  // Log every reference pulse, because the workload window starts and ends on one
  int pulses = 0;
  real now;

  always @(posedge bench.core_clk) begin
    if (bench.ref_frame_pulse) begin
      now = $realtime;
      $display("POWER pulse %0d at %0.1f ns", pulses, now / 1000.0);
      pulses++;
    end
  end

endmodule
