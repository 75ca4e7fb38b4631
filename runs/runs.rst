Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, ideal clocks and placement parasitics, for ``core_clk`` in the ``func`` mode. From the first routed block on, timing is sign-off's, on extracted parasitics with the clocks propagated. Cells are the floorplan stage's count of the flat netlist without buffers, except in the first row, which gives the total of the per-unit synthesis report.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells (without buffers)
     - Die (um)
     - Record
   * - 06:03 first synthesis
     - 37641aa
     - synthesis
     -
     -
     -
     -
     -
     - 87,955
     -
     - first synthesis at full size
   * - 06:16 first placement
     - 37641aa
     - detailed placement, no setup repair
     - -2.065
     - -121.0
     - not run
     - not run
     - not run
     - 87,408
     - 2,874.24 x 2,052.54
     - first placement
   * - 07:03 placement
     - fd0cb85 with part of the timing fixes
     - detailed placement, no setup repair
     - -1.119
     - -15.79
     - not run
     - not run
     - not run
     - 90,572
     - 2,887.20 x 2,063.88
     - none (intermediate)
   * - 08:00 placement
     - b093276
     - detailed placement with setup repair
     - +0.075
     - 0
     - not run
     - not run
     - not run
     - 89,615
     - 2,880.96 x 2,060.10
     - placed run with the RTL fixes and setup repair
   * - 13:20 first routed block
     - b093276
     - GDS, whole sign-off run
     - -0.899 (sign-off, slow corner)
     - -50.81
     - -0.286 ns (fast corner), 758 endpoints
     - 0 (global route)
     - 0 router violations, 67 antenna nets
     - 125,919 placed cells
     - 2,880.96 x 2,060.10
     - first routed block and whole sign-off run
   * - 18:53 clean ``make signoff``
     - b093276 (flow of ab30d9b)
     - GDS, whole sign-off run, own checks
     - -0.605 (sign-off, slow corner)
     - -36.24
     - -0.231 ns (fast corner), 494 endpoints
     - 0 (global route)
     - 0 router violations, 64 antenna nets
     - 125,922 placed cells
     - 2,880.96 x 2,060.10
     - whole flow and sign-off from a clean checkout
   * - 23:47 grid, tree and ECO
     - b093276 (flow of 939189f)
     - GDS, partial sign-off run
     - -0.779 (sign-off, slow corner)
     - -9.94
     - -0.129 ns (fast corner), 147 endpoints
     - 0 (global route)
     - 0 router violations, 59 antenna nets
     - 122,426 placed cells
     - 2,880.96 x 2,060.10
     - wider grid, smaller clock tree and the routed ECO
   * - 03:00 idle bank gates
     - b30b469
     - global placement, floorplan check, scan shift
     -
     -
     -
     -
     -
     - 84,071
     - 2,880.96 x 2,060.10
     - bank gates for idle power
   * - 08:07 closure run (21 December)
     - 6d2313d (flow of f0782f8, global route as in ee55222, no ECO stage)
     - GDS, partial sign-off run
     - -0.693 (sign-off, slow corner)
     - -122.1
     - -0.440 ns (fast corner), 448 endpoints
     - 0 (global route)
     - 0 router violations, 60 antenna nets, 3 TopMetal1 spacing misses
     - 129,249 placed cells
     - 2,880.96 x 2,060.10
     - closure run with the fitted wire model
   * - 07:45 bank-gate revision placed (21 December)
     - 4102bbf
     - detailed placement with setup repair
     - -0.146
     - -0.146
     - not run
     - not run
     - not run
     - 83,688
     - 2,880.96 x 2,060.10
     - closure run with the fitted wire model
   * - 16:06 clock balance run (21 December)
     - fd2102a (flow of d0130a1, clock tree stage of 61c281b)
     - detailed route, final stage run on it by hand, partial sign-off run; ECO stage not finished
     - -0.434 (sign-off, slow corner)
     - -80.6
     - -0.177 ns (slow corner), 71 endpoints at the fast corner
     - 0 (global route)
     - 0 router violations, 66 antenna nets, routing rules clean
     - 123,539 placed cells
     - 2,880.96 x 2,060.10
     - clock branches, port registers and the SRAM BIST clocks
   * - 17:05 ECO of the clock balance run (21 December)
     - fd2102a (flow of d0130a1), ECO stage stopped before its antenna round
     - ECO route, final stage run on it by hand, sign-off of slack, electrical and antennas
     - -0.735 (sign-off, slow corner)
     - -136
     - -0.017 ns (fast corner), 8 endpoints; met at slow and typical
     - 0 (global route)
     - 0 router violations, 74 antenna nets
     - 124,239 placed cells
     - 2,880.96 x 2,060.10
     - clock branches, port registers and the SRAM BIST clocks
   * - 21:57 ECO in two rounds (21 December)
     - fd2102a (first round with the ECO stage of a2a0970, second with c33381f, by hand)
     - ECO of the clock balance run's detailed route, final stage run on it by hand, sign-off of every check but DRC, coverage and mutants
     - -0.524 (sign-off, slow corner)
     - -10.1
     - -0.0085 ns (fast corner), 2 endpoints; met at slow and typical
     - 0 (global route)
     - not run (LVS passed on the detailed route)
     - 124,723 placed cells
     - 2,880.96 x 2,060.10
     - ECO in two rounds, port register skew and the shared storage branch
   * - 03:23 ECO second round with SRAM clocks hung again (22 December)
     - fd2102a (second round of ef8c278 on the first-round database of the 21:57 row)
     - second ECO round and final stage, no GDS, no sign-off
     - -0.268 (the round's own extraction, slow corner)
     - -3.74
     - +0.014 ns (own extraction)
     - 0 (global route)
     - 0 router violations, 0 antenna nets (own check)
     - 125,470 placed cells
     - 2,880.96 x 2,060.10
     - ECO second round with SRAM clocks hung again, SRAM pin buffers and a diode round on the new wires
   * - 08:03 ECO second round with SRAM clock taps, trial (22 December)
     - 3e15797 (second round of b1e2776 on the first-round database of the release run of f2e1e3e)
     - second ECO round to its global route and diodes, no detailed route
     - +0.001 (the round's repair view, slow corner)
     - 0
     - +0.080 ns (repair view)
     - not run
     - not run
     - not run
     - 2,880.96 x 2,060.10
     - SRAM clock taps and diodes on the global routes, judged before the detailed route
   * - 08:28 release run from a clean checkout (22 December)
     - f2e1e3e (RTL of fd2102a with its comments reworded; ``make signoff`` at 10 threads; its first ``signoff`` run was killed for lack of memory and run again)
     - whole flow to GDS, hand-off views, whole sign-off and own checks
     - -0.264 (sign-off, slow corner)
     - -3.22
     - +0.003 ns (fast corner); met at every corner
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 4 antenna nets
     - 125,348 placed cells
     - 2,880.96 x 2,060.10
     - Release run from a clean checkout
   * - 10:27 ECO second round with SRAM clock taps, routed (22 December)
     - 1f6a2c7 (second round on the first-round database of the release run of f2e1e3e, 10 threads)
     - second ECO round through detailed route, diode route and extraction
     - -0.083 (the round's own extraction, slow corner)
     - -0.74
     - -0.002 ns (own extraction)
     - 0 (global route)
     - 0 router violations, 5 antenna nets (own check)
     - not read
     - 2,880.96 x 2,060.10
     - Routed second round with the SRAM clock taps
   * - 17:20 make signoff with three ECO rounds (22 December)
     - 83ae25e (stages through the detailed route from 950911d, same stage inputs; 10 threads)
     - whole flow to GDS, hand-off views, whole sign-off and own checks
     - -0.167 (sign-off, slow corner)
     - -5.40
     - met at every corner (sign-off)
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 125,533 placed cells
     - 2,880.96 x 2,060.10
     - Three ECO rounds from a clean checkout
   * - 22:53 make signoff with the last ECO step, first version (22 December)
     - 6449169 (stages through the detailed route from 71b0721, same stage inputs; 10 threads)
     - whole flow to GDS, whole sign-off; hand-off check failed, so the layout group of own checks did not run
     - -0.896 (sign-off, slow corner)
     - -636.2
     - met at every corner (sign-off)
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,241 placed cells
     - 2,880.96 x 2,060.10
     - Leaf clocks and detoured clock nets
   * - 00:47 round 1 trials on the detailed route of 6449169 (23 December)
     - c13308f and the commit before it (5 threads)
     - ECO round 1, routed once with clock layers alone, then to global route with sizing in place
     - -0.774 (round 2's extraction, clock layers alone)
     - -794.92
     - -0.558 (repair view, before round 2's repair)
     - 0 (global route)
     - 0 router violations; 27 detoured clock nets with clock layers alone, 0 with sizing in place
     - 793 cells added in round 1
     - 2,880.96 x 2,060.10
     - Clock buffers sized up in place
   * - 04:33 release 1.0 make signoff (23 December)
     - 236586e (stages through the detailed route from e1452c9, ECO rounds from 0836536, same stage inputs; 10 threads)
     - whole flow to GDS, hand-off views, whole sign-off and own checks
     - -0.136 (sign-off, slow corner)
     - -16.99
     - met at every corner (sign-off), +0.023 fast
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,246 placed cells
     - 2,880.96 x 2,060.10
     - Release 1.0 run from a clean checkout
   * - 08:15 last step on estimated wires, make signoff (23 December)
     - 1437edc in the release clone (stages before the last step from the release run, same inputs; 10 threads)
     - last ECO step with shared port taps and estimated new nets, final, hand-off views, whole sign-off and own checks
     - -0.032 (sign-off, slow corner)
     - -0.105
     - met at every corner (sign-off), +0.036 fast
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,288 placed cells
     - 2,880.96 x 2,060.10
     - Last step on estimated wires, with shared port taps
   * - 13:56 fix step 1, make signoff (23 December)
     - 1437edc with the fix step, in the release clone (stages up to the last step from the release run and 1437edc; 10 threads)
     - fix step on the last step's extraction, final, hand-off views, whole sign-off and own checks
     - -0.0016 (sign-off, slow corner)
     - -0.002
     - -0.005 at the fast corner, 1 endpoint (sign-off)
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,333 placed cells
     - 2,880.96 x 2,060.10
     - Fix steps on the routed database, and the mutant bar by chance
   * - 16:30 fix steps 1 and 2, make signoff (23 December)
     - 1437edc with both fix steps, in a second clone (10 threads)
     - fix step 1 again (same figures), fix step 2, final, whole sign-off and own checks
     - -0.045 (sign-off, slow corner)
     - -0.045
     - met at every corner (sign-off), +0.076 fast
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,365 placed cells
     - 2,880.96 x 2,060.10
     - Fix steps on the routed database, and the mutant bar by chance
   * - 17:10 sizing step, make signoff (23 December)
     - 1437edc with the fix steps and the sizing step, in a third clone (10 threads)
     - sizing step on the second fix step's extraction, final, hand-off views, whole sign-off and own checks
     - +0.0176 (sign-off, slow corner), met in every mode and at every corner
     - 0
     - met at every corner (sign-off), +0.077 fast
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,366 placed cells
     - 2,880.96 x 2,060.10
     - Fix steps on the routed database, and the mutant bar by chance
   * - 00:20 whole run from a clean checkout (24 December)
     - f9c6fe1 to 12_eco_last, f4049f6 from 12_eco_fix (fresh clone, empty build folder, 10 threads)
     - every stage, hand-off views, whole sign-off (SIGNOFF OPEN, open: mutants under a tool row) and own checks (PASS)
     - +0.0249 (sign-off, slow corner), met in every mode and at every corner
     - 0
     - met at every corner (sign-off), +0.075 fast
     - 0 (global route)
     - 0 router violations, DRC 0 without the extra rules, LVS clean, 0 antenna nets
     - 126,170 placed cells
     - 2,880.96 x 2,060.10
     - Whole run from a clean checkout with the fix steps
   * - 17:31 24 Dec, RTL revision (stopped at ``12_eco1``)
     - 3785a94
     - detailed route
     - -0.863 (extraction of the detailed route)
     - -935.41
     - -0.290
     - 0 (global route)
     - 0 router violations
     - 88,161
     - 2,880.96 x 2,060.10
     - RTL revision for frame synchronization, video outputs and reset paths
   * - 21:38 24 Dec, tree stage change (stopped in ``12_eco_fix2``)
     - 1e3ea95 from ``9_cts``, 80da037 from ``10_grt``
     - first fix step
     - -0.170 (extraction of the first fix step's route; -0.182 on the detailed route's)
     - -0.41
     - +0.033
     - 0 (global route)
     - 0 router violations
     - 88,161
     - 2,880.96 x 2,060.10
     - Tree stage for the RTL revision: three levels of leaf clusters and padded early leaves
   * - 04:42 25 Dec, second fix step delays early capture clocks; sizing step reads the extraction first
     - 3785a94 to ``8_dpl``, 1e3ea95 ``9_cts``, 80da037 to ``12_eco_fix``, 5474755 ``12_eco_fix2``, 765541f after
     - ``signoff``: ``SIGNOFF OPEN fsync (not signed off): 27 passed; open: mutants``
     - +0.0023
     - 0
     - +0.074 (fast)
     - 0 (global route)
     - 0 markers, LVS 11 of 11
     - 88,161
     - 2,880.96 x 2,060.10
     - Layout of the RTL revision closed: early capture clocks delayed in the second fix step
   * - 11:59 26 Dec, diodes at the SRAMs, clean checkout (stopped in ``12_eco_fix3``)
     - aebc8fb
     - second fix step
     - -0.203 (extraction read ahead of the constraints; -0.127 in the second fix step's order)
     - -0.20
     - +0.053
     - 0 (global route)
     - 0 router violations; strict antenna check PASS on ``12_eco`` and ``12_eco_last``
     - not read
     - 2,880.96 x 2,060.10
     - Diodes at the SRAMs and the strict antenna check
   * - 18:33 26 Dec, diode flow from the last step on, sizing step for SRAM pins
     - aebc8fb to ``12_eco``, 9981cd7 to ``12_eco_fix2``, eb9dfa5 after (stage inputs equal to eb9dfa5's)
     - ``signoff``: ``SIGNOFF FAIL fsync (not signed off): 25 passed; failed: slack, electrical; open: mutants``
     - -0.0012
     - -0.0012
     - +0.054 (fast)
     - 0 (global route)
     - 0 markers, LVS 11 of 11; strict antenna check PASS on ``final.gds``; 15 slew and 3 load misses at the slow corner
     - 88,161
     - 2,880.96 x 2,060.10
     - First finished layout with diodes at the SRAMs, and its sign-off run
