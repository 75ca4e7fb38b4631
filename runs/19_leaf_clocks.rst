Leaf clocks and detoured clock nets
===================================

``make signoff FSYNC_THREADS=10 JOBS=8`` from a clean clone of the repository on 22 December 2026 in the evening, in a build folder of its own (``/var/cache/run/fsync``). The stages through the detailed route ran from commit 71b0721 (started 18:55). The clone was then moved to d6c7427 during the first ECO round, which was started again, and to cd04374 during the third round, which was started again as well; neither commit changes the inputs of the stages before the one that was restarted. From ``12_eco1`` on every stage therefore ran at the commit that adds it. A CI dry run ran beside the first stages (19:33 to 19:50, ``make test: all steps passed`` in 998 s), and trials of the last step at four threads ran beside the ECO rounds.

The run was meant to repeat the three-round flow of 83ae25e (run record "Three ECO rounds from a clean checkout") with a last step added. Its stages through the detailed route read close to that run's (extraction of the detailed route: setup -0.434 ns, TNS -81.48 ns, hold -0.177 ns, against -0.424 ns, -73.65 ns and -0.171 ns), but its first ECO round's route did not, as the next section shows.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 93
     - 0.3
   * - global placement
     - 360
     - 1.6
   * - detailed placement
     - 77
     - 1.2
   * - clock tree
     - 1,807
     - 1.7
   * - global route
     - 356
     - 2.9
   * - detailed route (0 violations)
     - 1,384
     - 7.4
   * - ECO round 1 (745 hold buffers, 1,972 nets routed again)
     - 1,411
     - 10.5
   * - ECO round 2 (1,558 hold buffers, 4,392 nets routed again, two diode routes)
     - 2,744
     - 10.9
   * - ECO round 3 (146 hold buffers, 943 cells resized, 2,517 nets routed again, two diode routes)
     - 2,366
     - 11.0
   * - ECO last step (8 leaf buffers, 3 SRAM pins, 27 hold buffers, 1,004 nets routed again, one diode route)
     - 1,687
     - 10.8

The machine carried less beside this run than beside the run of 83ae25e, and the clock tree and detailed route took about half as long.

A clock net detoured by the first round's route
-----------------------------------------------

Each round's own extraction, slow corner for setup, worst corner for hold (``build/fsync/logs/12_eco1.log``, ``12_eco2.log``, ``12_eco.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted at start: setup, hold
     - After its repair (its own view): setup, hold
   * - 1 (on the detailed route)
     - -0.434 ns (TNS -81.48), -0.177 ns
     - -0.064 ns (TNS -0.32), +0.050 ns
   * - 2 (on round 1's route)
     - -0.973 ns (TNS -1,033.97), -0.606 ns
     - -0.809 ns (TNS -581.68), +0.080 ns
   * - 3 (on round 2's route)
     - -0.977 ns (TNS -854.45), -0.244 ns
     - -0.716 ns (TNS -332.49), +0.080 ns
   * - last step (on round 3's route)
     - -0.879 ns (TNS -611.88), +0.023 ns
     - -0.759 ns (TNS -375.86), +0.080 ns
   * - extraction of the last step's route
     - -0.888 ns (TNS -618.51), +0.071 ns
     -

The worst path on round 1's route, timed with OpenROAD on ``12_eco1.odb`` and its extraction, runs from ``u_aligner.state[35]`` to ``u_aligner.g_partial[4].partial_q[31]``. Its launch clock arrives at 6.992 ns, 1.2 ns after the shared branch's other registers, and 0.999 ns of that is one stage::

      5.524 ^ clksink_buf_146557226/X (sg13g2_buf_16)   fanout 2, 0.487 pF
      6.523 ^ clksink_buf_146457225/X (sg13g2_buf_4)    delay 0.999 ns
      6.992 ^ u_aligner.state[35]$_DFFE_PN0P_/CLK

``clksink_net_146556636`` joins two sink buffers of the tree 420 um apart. In ``11_drt.odb`` its driver was a ``sg13g2_buf_8`` and its wire ran on Metal4 and Metal5 (52 points). Round 1 sized the driver up to ``sg13g2_buf_16`` (one of 85 clock buffers whose edge was over 0.12 ns), legalization moved it from (1808, 1567) to (1842, 1608), and the net was routed again among the finished wires: 139 Metal2 and 78 Metal3 segments, 360 points, 0.487 pF. The round's repair saw the new wire only as an estimate, and the later rounds do not route clock nets that they do not change, so the detour stayed. On round 1's route, 22 clock nets have a wire delay over 0.1 ns plus 0.1 ns per millimetre of their pins' spread, up to 0.544 ns over 428 um.

Early capture leaves
--------------------

On the detailed route's extraction the worst paths ran from registers of the shared branch, clocked at about 5.76 ns, into leaves of the flow branches clocked at about 4.1 ns: ``u_aligner.p_start[1]`` to ``u_aligner.g_partial[0].partial_q[10]`` missed by 0.434 ns with its capture leaf at 4.139 ns, where the mean of that flow branch's registers is 5.157 ns, and ``u_video_out.u_flush.core_wait`` to ``u_video_out.g_flow[0].u_fifo.storage[28]`` had its capture clock 1.27 ns before its launch clock. The setup repair of the rounds sizes and buffers data paths and left such misses in every run.

``flow/eco_last.tcl`` clocks such leaves later by buffers ahead of the leaf driver, as far as the paths that the leaf's registers launch and the hold of their inputs allow (Implementation, "Last step"). Trials with ``FSYNC_ECO_TRIAL`` set, four threads, which end before the detailed route and write no database (their logs stayed in the trial folder and are not committed):

.. list-table::
   :header-rows: 1

   * - Input
     - Extracted
     - After the leaf buffers
     - After setup and hold repair
   * - ``11_drt.odb`` (the detailed route), leaf step with at most 6 buffers a leaf
     - -0.434 ns (TNS -80.17), hold -0.174 ns
     - -0.049 ns (TNS -0.11), 778 buffers on 368 of 369 leaves
     - -0.049 ns (TNS -0.10), hold +0.080 ns with 1,920 hold buffers (hold repair only)
   * - ``12_eco1.odb`` (round 1's route), at most 10 buffers a leaf
     - -0.968 ns (TNS -1,023.76), hold -0.606 ns
     - worst -6.140 ns (TNS -160.35), 4,725 buffers on 844 of 845 leaves
     - -0.447 ns (TNS -60.31), hold -0.024 ns with 1,501 hold buffers

A third trial on ``12_eco2.odb`` (round 2's route) with the commit that leaves detour-launched misses to the new route (6449169): 17 clock nets detoured, 237 registers clocked through them, and 1,874 of the setup misses launched by those registers, so only 61 leaves took buffers (325). In both trials on routed ECO databases, ``sta::worst_slack`` read about -6 ns right after the leaf buffers (-6.140 and -6.045 ns), while ``report_checks -slack_max -5.0`` found no path in the second case; the figure is taken as a stale value of the incremental timer and was not traced further.

The trial on the detailed route's extraction shows what the step can do before any detour: nearly every miss met in the repair's view. On round 1's route the detoured clock nets launch late, the leaf buffers meet most capture misses, and the repair then reads -0.447 ns. At the point of the -6.140 ns reading, the core_clk group's worst path read -0.600 ns.

Last step on the third round's route
------------------------------------

The last step (commit 6449169) found the same 17 detoured clock nets on round 3's route, and 237 registers clocked through them. 1,990 of the setup misses were launched by those registers and were left to the nets' new route, so the leaf step clocked only 7 leaves later (8 buffers). It buffered 3 SRAM outputs within 5% of their load limit (``u_readahead_ram[0]`` A_DOUT[1] at 64.9 fF, ``u_readahead_ram[2]`` A_DOUT[3] at 64.4 fF, ``u_readahead_ram[0]`` A_DOUT[9] at 62.5 fF), repaired setup and hold, and routed 1,004 nets again with one diode route (0 antenna nets after it).

The new route left the detours as they were: the extraction of ``12_eco_last.odb`` found 18 clock nets over the limit, ``clksink_net_146556636`` now at 0.563 ns, and setup read -0.888 ns (TNS -618.51 ns) with hold at +0.071 ns. Taking the wires off a net leaves its global route in place, so the detailed router laid the same detour along the same guides. A second version of the step (below) joined one pin of each such net again, to mark the net as changed for the incremental global route.

Sign-off of the first version
-----------------------------

``make signoff`` went on from ``12_eco_last.odb`` of commit 6449169 to the final database and GDS, and its ``signoff run signoff/fsync.toml -j 8 --record --out build/signoff/full`` ran from 22:53 to 23:35 on 22 December, with a trial of the next version beside it at 22:57 (stopped by a script error after 133 s) and a second flow from 23:15. Its check lines:

::

   FAIL  electrical   28 of 29 items passed, 382 s
           fail pending/*: nothing fails under the pending row fsync:electrical:*: remove the row
   OPEN  slack        58 of 60 items passed, 388 s
           fail setup/func/slow_1p08V_125C: -0.89646 ns (at least 0), u_aligner.state[35]$_DFFE_PN0P_/Q to
                u_aligner.g_partial[4].partial_q[31]$_DFFE_PN0P_/D; 2055 of 41898 endpoints miss, by 636.2 ns in all
           fail setup/bist/slow_1p08V_125C: -0.89646 ns (the same path), 2055 of 41899 endpoints miss, by 636.2 ns in all
   PASS  lvs          11 of 11 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  routing      6 of 6 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1405 s
   OPEN  mutants      1 of 2 items passed, 1571 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL fsync (not signed off): 25 passed; failed: electrical; open: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``electrical`` found no pin over a limit, so it failed only on its pending row, which has been removed: the SRAM pins that sign-off read over their limits after the run of 83ae25e are within them now. Hold met at every corner (+0.071 ns fast, +0.105 ns typical, +0.126 ns slow). The same run passed design, size, bench, structure, placement, antenna (0 nets), equiv, crossings, coverage, grid, parasitics, corners, gatesim, power, macros, constrained, exceptions, clocks and sdc. The figures of the run: 126,241 placed cells, virus power 220.6 mW (clock 86.4, sequential 74.4, SRAM 40.0 as an estimate from the typical-only SRAM model, combinational 19.7), static drop 11.36 mV (0.95%) on VSS and 11.32 mV (0.94%) on VDD (own ``ir_map``), tap currents 183.8 mA per rail at the virus power (own ``tap_currents``). The DRC deck's extra rules were not run. The routed layout of this run is ``runs/routed_last_step.png`` (written by the flow's ``reports/routed.png`` step), and its IR maps from the own ``ir_map`` check are ``runs/ir_vdd_last_step.png`` and ``runs/ir_vss_last_step.png``.

``make handoff`` beside it failed in ``scripts/check_handoff.sh``: the slow hold model differs from its setup model beyond shorter clock-to-output delays at 1 line, and the typical one at 7 lines. The cause was not traced. Because the hand-off step failed, ``own_checks.sh`` never ran its layout group, so floorplan, scan_shift, reset_xcheck, power_ratio, w_latency and handoff have no result for this run, and ``own_checks: FAIL``; ir_map and tap_currents passed.

The setup result is far worse than the run of 83ae25e (-0.167 ns on 89 endpoints), and the cause is the detoured clock nets of round 1's route read above, which no later round or the first version of the last step removed.

Second version: rejoined pins
-----------------------------

Commit 02757ec joined one load pin of each detoured clock net again before the step's global route, which marks the net as changed for the incremental global route. ``make signoff FSYNC_THREADS=10 JOBS=8`` ran it in a second clone (``/var/cache/run/fsync2``), with the build of the first clone copied up to ``12_eco.odb``, so only ``12_eco_last`` and the stages after it ran (from 23:15). The step found the same 17 nets and left 1,993 misses to their new route, clocked 4 leaves later (5 buffers), buffered the same 3 SRAM outputs and routed 1,121 nets again with one diode route. Rejoining the pins also dropped the nets' extracted wires from the timer, so its hold repair ran on a view without the detours.

Its extraction: 18 clock nets still detoured (``clksink_net_146556636`` at 0.564 ns), setup -0.864 ns (TNS -589.20 ns), hold -0.048 ns. Its ``signoff run`` (started 23:49 on 22 December) read setup -0.87308 ns at the slow corner in func and bist, 1,998 endpoints, TNS -606.3 ns, on the same ``u_aligner.state[35]`` path, and hold -0.048 ns at the fast corner on one endpoint (``u_aligner.p_segment_word[10]`` to ``u_aligner.context_reg[205]``) in every mode. Its other checks, read at 00:26 before the run printed its verdict line: ``electrical`` failed only on the pending row that that commit still had (no pin over a limit), ``mutants`` open at 25 of 30, and design, size, bench, structure, placement, antenna, crossings, equiv, coverage, grid, parasitics, corners, gatesim, macros, power, exceptions, constrained, clocks, sdc, ir, drc, routing and lvs passed. Marking the nets for the global router did not give them a short route either, and the hold repair on the wrong view left a hold miss, so commit c87c616 took the rejoin out again and the step on main is that of 6449169.
