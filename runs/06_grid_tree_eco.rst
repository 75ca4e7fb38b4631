Wider grid, smaller clock tree and the routed ECO
=================================================

This run is ``make route FSYNC_THREADS=6`` with the flow of commit 939189f (the power grid, clock tree and ECO stage of ``doc/plan/implementation.rst``), from the power grid on, on the machine's build of the earlier stages (the same synthesis and floorplan as the clean run in ``runs/05_clean_make_signoff.rst``). The layout was finished at 23:47. Sign-off was then run on it in part, ``signoff run signoff/fsync.toml -j 8 --only placement,structure,equiv,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,gatesim --out build/signoff/eco``, from 23:48. DRC, LVS, the bench, coverage, mutants, rtl, crossings and the constraint checks were not run on this layout, and no figure of this run is in ``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads, loaded machine)
     - Result
   * - Power grid
     - 17 s
     - Metal4 joins every 60 um, TopMetal1 straps 20 um wide
   * - Global placement
     - 1,023 s
     - band densities 49.7% aligner, 47.4% ingress, 50.5% read-ahead; scan chain 6 now ends on a flop that is no synchronizer stage
   * - Detailed placement
     - 169 s
     -
   * - Clock tree
     - 612 s
     - 290 hold buffers; setup +0.044 ns and hold +0.025 ns on placement estimates; SRAM clocks 0.05 to 0.72 ns ahead of their input registers
   * - Global route
     - 616 s
     - no overflow (Metal2 63.0%, Metal3 61.7%); setup -0.628 ns and hold -1.439 ns on its estimates
   * - First detailed route
     - 3,895 s
     - two passes, 6,000 violations left
   * - ECO
     - 7,063 s
     - on the first route's extraction: setup -0.989 ns (TNS -173.03 ns) and hold -0.531 ns before repair; 73 drivers given the strongest drive; 1,129 hold buffers; -0.103 ns and +0.050 ns after repair. Routed again: global route 351 s, 60 diodes, detailed route 0 violations. On its own final extraction: setup -0.779 ns, hold -0.129 ns, 60 nets over the antenna ratio
   * - Final and stream
     - 49 s
     - 122,426 cells, 58.1% utilization with macros (61.4% in the earlier flow); die and core unchanged

Sign-off, in part
-----------------

::

   PASS  placement, structure, equiv, grid, gatesim (24 of 24), parasitics, corners, power, ir
   OPEN  antenna      59 nets break an antenna rule
   OPEN  electrical   slew/func/slow_1p08V_125C: 55 pins over; worst u_ingress_ram[0].u_ram.u_macro/A_BIST_ADDR[4]
                      3.557 ns (at most 0.5952); capacitance/func/slow_1p08V_125C: 17 pins over; worst wire57849/X
                      414.8 fF (at most 300); fanout/func/slow_1p08V_125C: 13 pins over; worst
                      clkbuf_0_vid_clk_regs/X 32 (at most 8), clkbuf_0_clk_config/X 16 (at most 8)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.77892 ns, u_frame_pointers.g_flow[6].u_flow.lane_restart to
                      u_scheduler.grant_buffer[0]; 74 of 41495 endpoints miss, by 9.94 ns in all
                      hold/func/slow_1p08V_125C: -0.085389 ns; 8 endpoints, 0.3513 ns
                      hold/func/typ_1p20V_25C: -0.077062 ns; 52 endpoints, 1.371 ns
                      hold/func/fast_1p32V_m40C: -0.12934 ns, u_aligner.context_reg[93] to
                      u_aligner.context_reg[259]/SCD; 147 endpoints, 5.933 ns (the same in bist and shift)
   OPEN  clocks       slew/func/typ_1p20V_25C: 530.14 ps (at most 150), u_aligner.state[78]/CLK; 50 of 19926 pins
                      over. Port register skew passes on every clock and corner.
   FAIL  routing      5 of 9 items passed: rules/Min_Area/Metal2: 15362, rules/Min_Area/Metal3: 2655,
                      rules/Min_Area/Metal4: 887, rules/Metal_Spacing/Metal2: 18
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF
                      before it
   SIGNOFF FAIL fsync (not signed off): 8 passed; failed: routing, ir; open: antenna, slack, clocks, electrical

The ir check's drop items passed: VDD 0.95% (11.4 mV), VSS 0.99% (11.9 mV), against 1.6%, where the clean whole run of the earlier flow had 3.03% and 2.98%. It failed only because ``signoff/pending`` still held the IR row, which has since been removed.

``scripts/ir_map.py`` on this run's voltage files drew ``runs/ir_vdd_eco.png``: the worst VDD drop, 11.42 mV, is in the middle of the west column, and the drop is now spread evenly from the taps.

Virus power, summed from ``signoff``'s ``power/instances.tsv`` by cell kind: 220.0 mW, of which clock tree buffers 72.1 mW (154.5 mW in the clean run), flip-flops 90.0, SRAMs 39.9 and other cells 18.0.

Own checks on this layout
-------------------------

Run one at a time after the flow, not through ``scripts/own_checks.sh``: ``check_floorplan.sh`` PASS (72 s), ``scan_shift.sh`` PASS on all eight chains (371 s), ``reset_xcheck.sh`` PASS (53 s), ``ir_map.py`` PASS (13 s). ``power_ratio.sh`` first stopped on ``report_power -highest_power_instances``, which this OpenROAD rejects (2,074 s); with that line removed it measured idle 34.888 mW against workload 143.682 mW, 24.3%, and failed on the 15% limit (1,265 s, 01:00). ``w_latency.sh`` (RTL only) and ``check_handoff.sh`` (the hand-off views were not built for this layout) were not run.

What the run shows
------------------

- The ECO stage wrote its database after its final extraction, which drops the router's patch wires: sign-off's routing check found 18,904 minimum-area misses. ``flow/eco.tcl`` now writes the database first; the stage has not run again since, so this layout keeps the misses, and DRC was not run on it.
- The grid and the smaller tree met the IR drop target with margin, and the tree cut the virus power by 27% and the clock tree's share by half. Port register skew is now met.
- The ECO's repair did not survive routing the whole block again. Setup TNS fell from -36.24 ns (clean run of the earlier flow) to -9.94 ns and the hold misses from 494 to 147 endpoints at the fast corner, but the worst setup path is 0.17 ns worse. A second repair round on the final route's extraction, with detailed routing of the touched nets only, needs the router to read back its own wires, which it does not do here (DRT-1010, see ``doc/plan/implementation.rst``).
- The SRAM BIST slews got worse (3.56 ns against 1.40). Hold repair ran after the strongest-drive pass and put delay cells on nets that detour around the SRAM rows; the next round must buffer each BIST pin beside the SRAM and repair hold before the drive pass.
- The clock tree's 800 um between buffers leaves small trees (vid_clk's registers, the configuration registers) without buffers between root and leaves, so their roots drive 16 to 32 sinks against the fanout limit of 8. The tree builder's branching point buffers (``-branching_point_buffers_distance``) are the next thing to try.
