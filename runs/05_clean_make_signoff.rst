Whole flow and sign-off from a clean checkout
==============================================

This run is ``make signoff FSYNC_THREADS=8 JOBS=10`` on a fresh clone of commit ab30d9b, with ``build/`` a link to an empty folder: synthesis, the flow to GDS, the hand-off views, the whole ``signoff run signoff/fsync.toml -j 10 --record`` and the project's own checks (``scripts/own_checks.sh``), in one command. It is the flow of the first whole sign-off run (``runs/04_first_signoff.rst``), before the power grid, clock tree and routed ECO were changed.

The command started at 18:53. At 20:03, in its detailed routing stage, its router was stopped by mistake (a command meant to stop another run's router matched it too). The same command was started again at once in the same checkout. Its stamps found every earlier stage's result, built in this run from the empty folder, unchanged, so it went on from detailed routing. Nothing else was reused.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis
     - 227 s
     -
   * - Global placement
     - 684 s
     -
   * - Detailed placement
     - 188 s
     -
   * - Clock tree
     - 986 s
     - setup -0.026 ns, hold +0.014 ns on placement estimates (the same as the 13:20 run)
   * - Global route
     - 401 s
     - setup -0.598 ns, hold -0.511 ns on its estimates
   * - Detailed route
     - 4,320 s (second start, on a loaded machine)
     - 0 violations; 64 nets over the antenna ratio
   * - Final
     -
     - 125,922 cells, 61.4% utilization with macros; die 2,880.96 x 2,060.10 um, core 2,861.76 x 2,044.98 um

The layout is not the 13:20 one, although the clock tree stage gave the same slack: global routing's hold estimate (-0.511 against -0.610 ns) and the antenna count (64 against 67) differ, and so does sign-off's timing below. The 13:20 layout was built stage by stage in a working tree, and which thread count each of its stages used is not on record.

Sign-off
--------

The ``signoff`` run took 11,912 s, most of it the DRC deck with the extra rules, which found no marker. Its verdict is ``SIGNOFF OPEN fsync (not signed off): 24 passed; open: antenna, ir, slack, clocks, electrical``: every failing check stood in ``signoff/pending`` as it was at commit ab30d9b. Its figures replace the 13:20 run's in ``runs/signoff.csv`` (written by ``--record``). The mutant check passed in this run: 26 of 30 (86.7%), of which 25 (83.3%) by the main bench alone, and 16 of 20 (80%) in control. The lines below are the tool's own, shortened where they repeat for each mode.

::

   PASS  lock, design, size, bench, placement, structure, coverage, equiv, crossings, grid, parasitics,
         gatesim (24 of 24), corners, macros, power, lvs, routing, exceptions, constrained, sdc, mutants, rtl,
         drc (no marker; density was not checked), goals
   OPEN  antenna      64 nets break an antenna rule: g_flow_gate[6].u_gate.enable_reg on Metal4 at
                      g_flow_gate[6].u_gate.u_icg/GATE (ratio 748.99, at most 200.00), ...
   OPEN  electrical   slew/func/slow_1p08V_125C: 67 pins over; worst u_readahead_ram[0].u_ram.u_macro/A_BIST_ADDR[7]
                      1.403 ns (at most 0.5952); capacitance/func/slow_1p08V_125C: 52 pins over; worst place45147/X
                      360.3 fF (at most 300); capacitance/func/typ_1p20V_25C: u_readahead_ram[2].u_ram.u_macro/A_DOUT[2]
                      89.1 fF (at most 64)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.60465 ns, u_aligner.stream_offset[1] to
                      u_aligner.p_byte_enable[18]; 299 of 41495 endpoints miss, by 36.24 ns in all
                      hold/func/slow_1p08V_125C: -0.22444 ns; 28 endpoints, 1.74 ns
                      hold/func/typ_1p20V_25C: -0.2187 ns; 113 endpoints, 6.455 ns
                      hold/func/fast_1p32V_m40C: -0.23102 ns, mem_rdata[45] to u_unpacker.u_skid.input_beat[45];
                      494 endpoints, 20.89 ns (the same in shift and bist; setup in shift is met)
   OPEN  ir           drop/VDD: 3.0299 % (at most 1.6), 36.4 mV at clkbuf_6_37_0_g_flow_gate[1].u_gate.gated_clk_regs
                      (1744.56, 1221.45); drop/VSS: 2.9758 %, 35.7 mV at
                      u_config.u_read_pointer_sync.sync_stage1[3] (18.663, 1284.9)
   OPEN  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.93101 ns (at most 0.5), 298 of 660 port registers
                      over; slew/func/typ_1p20V_25C: 392.06 ps (at most 150), 61 of 19926 pins over

Own checks
----------

``scripts/own_checks.sh`` ran after the sign-off run, as ``make signoff`` does, and ended ``own_checks: PASS``, since its one failure stood in ``signoff/pending``:

::

   floorplan      PASS    56 s
   scan_shift     PASS   376 s  scan_shift: PASS
   reset_xcheck   PASS    42 s  reset_xcheck: PASS
   power_ratio    FAIL  2085 s  power_ratio: FAIL openroad stopped with status 1: Error: power.tcl, 110 invalid
                                command name "highest_power_instances", see build/power/power.log
   w_latency      PASS   123 s  W_LATENCY: PASS
   ir_map         PASS    10 s  IR_MAP: PASS
   handoff        PASS    25 s  check_handoff: PASS

The idle and workload check failed on its own script, not on the ratio: ``scripts/power/power.tcl`` at commit ab30d9b asks ``report_power`` for an option that this OpenROAD rejects. The line has since been removed, and the check then measured 24.3% on the next layout (``runs/06_grid_tree_eco.rst``). The pending row at ab30d9b named the check for its 23.4% ratio, so this run's failure stood under a row written for another cause.

``make signoff`` exited with status 0: the first start ran 69 min 44 s up to the stop in detailed routing, the second 332 min 57 s.
