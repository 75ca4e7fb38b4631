Three ECO rounds from a clean checkout
======================================

``make signoff FSYNC_THREADS=10 JOBS=8`` from a clean clone of the repository on 22 December 2026, in a build folder of its own. The stages through the detailed route ran from commit 950911d (``make build/fsync/11_drt.odb``, started 11:32); the clone was then moved to commit 83ae25e, which adds the third ECO round, and ``make signoff`` went on from there at 14:14. The content stamps of synthesis to ``11_drt`` are the same at both commits, so make kept those stages, and every stage from ``12_eco1`` on ran at 83ae25e. Two CI dry runs (``.ci/run`` from clean clones, 11:34 and 16:52) ran beside the flow, and the synthesis, clock tree, detailed route and second-round times below are longer for it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 192
     - 0.3
   * - global placement
     - 853
     - 1.6
   * - detailed placement
     - 174
     - 1.2
   * - clock tree (1,587 hold buffers)
     - 3,357
     - 1.7
   * - global route
     - 718
     - 2.9
   * - detailed route (0 violations)
     - 2,977
     - 7.4
   * - ECO round 1 (773 hold buffers, 2,052 nets routed again)
     - 2,843
     - 10.5
   * - ECO round 2 (933 hold buffers, 1,987 nets routed again, two diode routes)
     - 4,582
     - 10.9
   * - ECO round 3 (73 hold buffers, 290 nets routed again, one diode route)
     - 3,669
     - 10.9
   * - final database and GDS
     - 48
     - 1.0

The flow took 5 h 47 min from 11:32 to 17:19. Each detailed route of an ECO round, including a route of a few diodes, took 1,150 to 1,380 s, since the router's first passes run over the whole block.

ECO rounds
----------

Each round's own extraction (the kit's rules, sign-off's cut resistances and capacitance scaling), slow corner for setup, worst corner for hold; lines from ``build/fsync/logs/12_eco1.log``, ``12_eco2.log`` and ``12_eco.log``.

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted at start: setup, hold
     - After its repair (its own view): setup, hold
     - Antenna nets after its route
   * - 1 (on the detailed route)
     - -0.424 ns (TNS -73.65), -0.171 ns; 3 slew, 8 capacitance misses; 182 core_clk port registers over the skew window
     - -0.103 ns (TNS -1.15), +0.050 ns
     - not checked (round 1 adds no diodes)
   * - 2 (on round 1's route)
     - -0.160 ns (TNS -5.20), -0.241 ns
     - -0.127 ns (TNS -1.43), +0.080 ns
     - 15, then 3, then 0 after two diode routes
   * - 3 (on round 2's route)
     - -0.130 ns (TNS -3.23), -0.003 ns; 0 slew, capacitance and fanout misses
     - -0.130 ns (TNS -1.64), +0.080 ns
     - 4, then 0 after one diode route
   * - final extraction of round 3's route
     - -0.167 ns (TNS -5.40), +0.073 ns; 1 slew miss; 0 port registers over
     -
     - 0

Round 1 hung four SRAM clock pins on taps (``u_ingress_ram[0]`` A_CLK, ``u_ingress_ram[1]`` B_CLK, ``u_ingress_ram[3]`` B_CLK, ``u_readahead_ram[2]`` A_CLK), so rounds 2 and 3 found no SRAM clock to move.

Worst setup path on round 2's route
-----------------------------------

Timed with OpenROAD on ``12_eco2.odb`` and its extraction (``reports/eco_12_eco2_slow.spef``), tree constraints, slow corner:

::

   Startpoint: u_video_out.u_flush.core_wait$_DFFE_PN1P_ (core_clk)
   Endpoint: u_video_out.g_flow[0].u_fifo.storage[28]$_DFFE_PN0P_ (core_clk)
      5.558   clock network delay (propagated)            launch
      8.318 v u_video_out._09041_/Y (sg13g2_nand2_1)     fanout 7, 0.661 ns edge
      9.413 ^ u_video_out._11771_/Y (sg13g2_nor2b_1)     fanout 3, 1.004 ns edge
     10.252 v u_video_out._11959_/Y (sg13g2_nand2_1)     fanout 8, 0.614 ns edge
     11.324   data arrival time
      4.262   clock network delay (propagated)            capture
     -0.130   slack (VIOLATED)

The next endpoints are further bits of the same FIFO's storage and ``u_aligner.g_partial[4]`` and ``[7]`` partial registers, -0.11 to -0.12 ns. The FIFO's storage registers are clocked 1.30 ns before the flush register that launches the path (4.262 against 5.558 ns), and the path runs through one-drive gates with edges of 0.6 to 1.0 ns. Round 3's setup repair left it at -0.130 ns; why the resizer did not size those gates up was not found in this session.

Sign-off
--------

The ``signoff run signoff/fsync.toml -j 8 --record --out build/signoff/full`` of ``make signoff`` started at 17:20, with the hand-off views and own checks beside it. Its check lines:

::

   FAIL  antenna      1 of 2 items passed, 275 s
           fail pending/nets: nothing fails under the pending row fsync:antenna:nets: remove the row
   OPEN  electrical   22 of 28 items passed, 1083 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ingress_ram[0].u_ram.u_macro/B_ADDR[7] 0.5962 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_readahead_ram[0].u_ram.u_macro/A_DOUT[1] 64.93 fF (at most 64)
   OPEN  slack        58 of 60 items passed, 1132 s
           fail setup/func/slow_1p08V_125C: -0.16725 ns (at least 0), u_aligner.state[35]$_DFFE_PN0P_/Q to
                u_aligner.g_partial[4].partial_q[31]$_DFFE_PN0P_/D; 89 of 41898 endpoints miss, by 5.397 ns in all
   PASS  lvs          11 of 11 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2279 s
   PASS  routing      6 of 6 items passed, 2418 s
   PASS  ir           2 of 2 items passed, 2456 s
   FAIL  mutants      1 of 2 items passed, 2659 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The same run passed design, size, bench, placement, structure, grid, coverage, crossings, equiv, macros, parasitics, gatesim, corners, power, exceptions, clocks, constrained and sdc. The static drop read 11.3 mV (0.94%) on VDD and 11.3 mV (0.95%) on VSS (``ir/VDD.log``, ``ir/VSS.log``). Its last line was ``SIGNOFF FAIL fsync (not signed off): 24 passed; failed: mutants, antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record`` (lock is not applicable because the clone has no locked limits beside it). The own checks scan_shift, reset_xcheck, power_ratio, w_latency, check_handoff and ir_map passed (``own_checks: PASS``); the IR map pictures of this run were not copied into ``runs/``. The DRC deck's extra rules were not run on this layout.

Conclusions
-----------

- The antenna loop works: both rounds with diodes ended at 0 nets, and sign-off found none.
- The third round met hold at every corner and cleared the release run's capacitance pin, but setup came out worse than the second round's route had read (-0.130 ns, TNS -3.23) at -0.167 ns on 89 endpoints: the 290 nets that it routed again moved wires of their neighbours, and the last route is not repaired. A fourth round would cost another hour at these route times without a fix for the paths that repair leaves (the u_video_out FIFO storage path read above, whose capture clock arrives 1.30 ns before its launch clock, and the u_aligner partial registers, whose paths were not read).
- The two new electrical pins are SRAM pins within 0.2% and 1.5% of their limits; whether the third round touched their nets was not checked.
