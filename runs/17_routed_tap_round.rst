Routed second round with the SRAM clock taps
============================================

This run repeated the ECO's second round of commit 1f6a2c7, whose flow and scripts are the same at 950911d (the SRAM clock taps with their repeaters, and the diodes on the global routes of runs/15), on the first-round database of the release run (``make signoff FSYNC_THREADS=10`` of commit f2e1e3e, ``12_eco1.odb``), copied into a build folder of its own, at 10 threads and without ``FSYNC_ECO_TRIAL``, so it routed and extracted. It ran on 22 December, ending at about 10:27 after 1,971 s, with a peak of 11.1 GB. The figures below are those that the stage printed in its log, which was read at the time. The build folder and its log were lost when the machine was replaced before the run could be recorded, so this record holds no excerpt. A ``signoff --only slack,electrical,antenna,clocks,routing`` run on the result was started and its result was not read.

Results
-------

Timing is the round's own extraction of its finished route (the kit's rules, sign-off's cut resistances and capacitance scaling), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run's second round (f2e1e3e, sign-off)
     - Second round with taps (1f6a2c7, own extraction)
   * - Setup at the slow corner (ns, TNS)
     - -0.264, -3.22
     - -0.083, -0.74
   * - Hold, worst corner
     - +0.003 ns
     - -0.002 ns
   * - SRAM clock pins on taps
     - none
     - 4: ``u_ingress_ram[0]`` A_CLK, ``u_ingress_ram[1]`` B_CLK (fed from ``delaynet_234_core_clk``, 2,155 um away), ``u_ingress_ram[3]`` B_CLK, ``u_readahead_ram[2]`` A_CLK
   * - Hold buffers added in the round
     - 912
     - 916
   * - Nets routed again
     - not compared
     - 1,991
   * - Detailed route violations
     - 0
     - 0
   * - Antenna nets after the route (own check)
     - 17, then 4 after one diode route
     - 14, then 5 after one diode route
   * - Slew, capacitance and fanout misses (own extraction)
     - 0 in the round's own view; sign-off found 1 capacitance pin
     - 0
   * - Port registers over the skew window
     - 0
     - 0

Conclusions
-----------

- The taps took the read capture of ``u_ingress_ram[1]`` out of the worst paths: setup moved from -0.264 to -0.083 ns on the round's own extraction.
- The round's repair view read setup +0.001 ns and hold +0.080 ns (runs/15), and its route read -0.083 and -0.002 ns, because the round's own new nets (taps, repeaters, hold buffers) have no extracted wires in that view. A third round on the extraction of the second round's route was added for this (commit 83ae25e).
- One diode route left 5 of 14 nets over the ratio. The check and the diode route now repeat up to three times after each route.
