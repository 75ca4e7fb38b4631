First routed block and whole sign-off run
=========================================

This run (13:20, RTL of commit b093276, flow of commit 7e980a0 with the GDS file name fixed, ``make route`` then ``signoff run signoff/fsync.toml -j 10 --record``) is the first to take the full-size design through the clock tree, routing and GDS, and the first whole sign-off run in the modes ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners. Its figures are in ``runs/signoff.csv``, and its verdict is SIGNOFF FAIL: 23 checks passed, and antenna, ir, slack, clocks and electrical failed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Clock tree
     - 1,032 s
     - 5,902 clock buffers; 19 root gates beside the clock pins; SRAM clocks 0.18 to 0.54 ns ahead of their input registers; 187 chained rebuffer cells removed; 1,944 hold buffers; setup -0.026 ns and hold +0.014 ns on placement estimates
   * - Global route
     - 430 s
     - no overflow on any layer (Metal2 61.5%, Metal3 61.1%, Metal4 20.1%, Metal5 26.5%, TopMetal1 1.0% of the derated capacity); 11.92 m of wire; 339 predicted antenna violations repaired with diodes; setup -0.597 ns and hold -0.610 ns on its estimates
   * - Detailed route
     - 3,959 s
     - 0 violations after 32,659 in the first pass; 67 nets over the antenna ratio
   * - Final and stream
     - 48 s
     - 125,919 cells (fill excluded), 61.4% utilization with macros; GDS 154 MB

The flow's detailed placement already read about 0.5 ns of setup loss once the tree was built. The worst path at the clock tree stage went through 40 single-fanout ``rebuffer`` cells in a row that setup repair had strung along the DPLL phase update, and removing the chained cells took that stage from -0.535 ns to -0.026 ns. Repair on the global route's estimates did not finish a pass in ten minutes and was left out, so hold and setup after routing are as the clock tree stage left them.

Sign-off
--------

The run took 11,568 s, of which the DRC deck with the extra rules took 11,546 s and found no marker. Every other check had finished after 5,144 s. Checks that passed: lock, design, size, bench, coverage, structure, equiv, rtl, crossings, gatesim (every run on the synthesized and the final netlist, from three random starts and from all ones), placement, macros, grid, parasitics, corners, power, routing (0 router violations, no opens, shorts or pins outside the die), drc, lvs, sdc, constrained, exceptions and goals. The mutant check was open in this run (25 of 30, under a pending row that was then in place); the march order bench added afterwards brings it to 26 of 30 (15:33 run). The failing checks, each with the tool's first line:

::

   FAIL  slack        49 of 60 items passed
     setup/func/slow_1p08V_125C: -0.89851 ns, u_scheduler.read_active[3] to u_scheduler.grant_buffer[0]; 447 of 41495 endpoints miss, by 50.81 ns in all
     hold/func/slow_1p08V_125C: -0.23646 ns, u_frame_pointers.g_flow[6].u_flow.read_frame_start to u_scheduler.read_index[27]; 66 endpoints, 4.087 ns
     hold/func/typ_1p20V_25C: -0.27973 ns; 193 endpoints, 14.6 ns
     hold/func/fast_1p32V_m40C: -0.2862 ns; 758 endpoints, 49.46 ns
   FAIL  electrical   10 of 28 items passed
     slew/func/slow_1p08V_125C: 79 pins over; worst u_ingress_ram[0].u_ram.u_macro/A_BIST_ADDR[4] 1.585 ns (at most 0.5952)
     capacitance/func/slow_1p08V_125C: 45 pins over; worst place45147/X 374.7 fF (at most 300)
     capacitance/func/fast_1p32V_m40C: 11 pins over; worst u_readahead_ram[2].u_ram.u_macro/A_DOUT[43] 76.74 fF (at most 64)
   FAIL  clocks       24 of 33 items passed
     port_skew/func/slow_1p08V_125C/core_clk: 0.98067 ns (at most 0.5), u_unpacker.u_skid.input_beat[177]/CLK at 4.317, mean 3.336; 298 of 660 port registers over
     slew/func/typ_1p20V_25C: 481.81 ps (at most 150), u_aligner.g_partial[1].partial_q[115]/CLK; 59 of 19926 pins over
   FAIL  antenna      0 of 1 items passed
     nets: 67 nets break an antenna rule: g_flow_gate[1].u_gate.enable_reg on Metal4 at g_flow_gate[1].u_gate.u_icg/GATE (ratio 755.17, at most 200.00) and 66 more
   FAIL  ir           0 of 2 items passed
     drop/VSS: 2.9757 % (at most 1.6), 35.7 mV at u_config.u_read_pointer_sync.sync_stage1[3] (18.663, 1284.9)
     drop/VDD: 3.0266 % (at most 1.6), 36.3 mV at clkbuf_6_37_0_g_flow_gate[1].u_gate.gated_clk_regs (1744.56, 1221.45)

Worst slack by mode and corner, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func
     - -0.899
     - +1.442
     - +2.265
     - -0.236
     - -0.280
     - -0.286
   * - shift
     - +24.450
     - +25.390
     - +25.871
     - -0.236
     - -0.280
     - -0.286
   * - bist
     - -0.899
     - +1.442
     - +2.265
     - -0.236
     - -0.280
     - -0.286

Setup TNS at the slow corner is -50.81 ns in ``func`` and ``bist``. Mean ``core_clk`` latency is 3.34 ns, and the power run gives 154.8 mW of clock power out of 302.9 mW.

Causes
------

Setup. The worst path ends in an sg13g2_a22oi_1 that drives 184 fF with a 2.36 ns slew. Placement estimates put far less wire on that net, and no repair ran on the routed wires. The launch clock also arrives 0.78 ns after the capture clock, because the path starts on the shared-datapath branch and ends on another leaf of the same branch at the other end of the block.

Hold. The clock tree stage repaired hold to +0.014 ns on placement estimates. Routing moved the clock arrivals of the gated branches against each other, and the misses sit on paths between per-flow branches and the shared branch (frame pointer manager to scheduler) and on the SRAM inputs.

Electrical. The BIST address and data nets run from the BIST controller in the west column to every macro, and the SRAM ``DOUT`` pins drive the capture flip-flop and the BIST comparison, so their routed load exceeds the macro's 64 fF. ``repair_design`` ran only on placement estimates.

Clocks. The port registers of ``core_clk`` (660 of them, on the AXI4, station-time and BIST ports) sit on different gated branches whose arrivals spread by about 1 ns, against 0.5 ns allowed beside macros. The tree builder balances gated and free branches only coarsely. Fifty-nine clock pins see more than 150 ps of slew at the typical corner.

Antennas. Detailed routing left 67 nets over the ratio, mostly long Metal3 and Metal4 runs to gate enables and DPLL inputs. A routed antenna repair was tried in a separate folder and was stopped: with the fillers removed and diodes inserted, the router's pin access alone took over 20 minutes of a round.

Power. The virus run's power is 302.9 mW, summed from ``power/instances.tsv``: 154.5 mW in the clock tree's buffers, 90.6 mW in flip-flops, 40.0 mW in the SRAMs and 17.8 mW in other cells. The tree's sg13g2_buf_16 cells take half of it.

IR drop. The six taps per rail feed only the north and south edges, and the TopMetal1 straps carry the current about 1 mm to the middle of the block. The drop is about 30 mV across the whole middle band (``runs/ir_vdd.png``), so it comes from the straps' resistance, not from a local peak. Wider or more TopMetal1 straps are needed, which reruns the flow from the power grid.

An ECO on extracted parasitics was tried on a copy of the routed database (repair_design, repair_timing for setup without new buffers and for hold, then incremental global routing of the 17,939 touched nets). It reached -0.377 ns setup and -0.320 ns hold on its own extraction before repair, inserted 3,753 hold buffers, and then spent 35 minutes in incremental global routing without finishing, so it was stopped and is not part of the flow.

Not run or not judged here: the flow's own hand-off views and the project's own checks are run by ``make signoff`` after this run and recorded in the README.
