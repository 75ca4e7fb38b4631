Release run from a clean checkout
=================================

This is the whole ``make signoff FSYNC_THREADS=10 JOBS=8`` of commit f2e1e3e, run from a fresh clone in a build folder that began empty, on 22 December 2026. It built every stage from synthesis to GDS, both ECO rounds, the hand-off views, the whole ``signoff`` run with ``--record`` and the project's own checks. Release 1.0 is declared on this commit. The block is not signed off.

The flow ran from 04:31 to 06:53 without a stop. The first ``signoff`` run began at 06:53 beside the ``--release`` run and the DRC deck's extra rules, and at 07:07 the kernel killed it for lack of memory (``Out of memory: Killed process 32227 (python3) ... anon-rss:10467480kB``). The three runs together needed more than the 47 GB of the machine. The other two runs and the orphaned tools were stopped by their process ids, and ``make signoff`` was started again at 08:28 in the same clone. Its content stamps left every flow stage as built, so it ran only the ``signoff`` run, the hand-off check and the own checks, in 35 min 26 s. The ``--release`` run followed alone. The extra rules were not run on this layout.

Stage times
-----------

Each time is the stage's own ``/usr/bin/time`` at 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 118
   * - Floorplan, macros, pins, scan, power grid
     - 25
   * - Global placement
     - 545
   * - Detailed placement
     - 85
   * - Clock tree, with repair and 1,587 hold buffers
     - 2,184
   * - Global route, with repair
     - 446
   * - Detailed route, 0 violations
     - 1,688
   * - ECO round 1 (762 hold buffers, 2,005 nets routed again)
     - 1,361
   * - ECO round 2 (912 hold buffers, 2,038 nets routed again, a diode route)
     - 2,064
   * - Final database, GDS and picture
     - 45
   * - ``signoff`` run with the hand-off views and own checks beside it
     - 2,126
   * - Whole run, without the stopped first ``signoff`` run
     - 10,687 (2 h 58 min)

Sign-off
--------

The verdict of the ``signoff`` run of 08:28 is ``SIGNOFF FAIL fsync (not signed off): 24 passed; failed: slack; open: mutants, antenna, electrical``. ``slack`` failed only because the pending row for hold had nothing left under it; the row has been removed. Every own check passed (``own_checks: PASS``).

::

   FAIL  slack        58 of 61 items passed, 453 s
           fail pending/hold/*: nothing fails under the pending row fsync:slack:hold/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.26422 ns (at least 0), u_ingress_ram[1].u_ram.u_macro/B_DOUT[29] to u_ingress_ram[1].u_collar.captured[29]$_DFF_PN0_/D; 37 of 41898 endpoints miss, by 3.217 ns in all
   OPEN  electrical   25 of 28 items passed, 433 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_parser.u_sequence.seen[1]$_DFFE_PN0P_/Q 303.9 fF (at most 300)
   OPEN  antenna      0 of 1 items passed, 120 s
           fail nets: 4 nets break an antenna rule: ... net52122 on Metal3 at u_staging_ram[0].u_ram.bist_read_reg$_DFF_P_/D (ratio 353.47, at most 200.00) ...
   OPEN  mutants      1 of 2 items passed, 1424 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  design, size, structure, bench, placement, equiv, grid, coverage, parasitics, corners, crossings, power,
         macros, constrained, exceptions, clocks, sdc, lvs, gatesim, ir, routing, drc, rtl, goals

.. list-table:: Worst slack (ns) by mode and corner
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``, ``bist``
     - -0.264 (TNS -3.22, 37 endpoints)
     - +1.389
     - +2.125
     - +0.066
     - +0.035
     - +0.003
   * - ``shift``
     - +23.899
     - +25.099
     - +25.747
     - +0.066
     - +0.035
     - +0.003

The ECO's own extraction of round 2 read the same figures (``result: setup -0.264 ns (total -3.22), hold 0.003 ns``). The setup miss comes from the read clock of ``u_ingress_ram[1]``: after round 2 its ``B_CLK`` still lags its input registers by 0.072 ns, where the other SRAM clock pins lead theirs by 0.09 to 0.62 ns. The clock tree stage hung that pin on a net whose driver is 777 um away (``driver at 5.369 ns, 777 um away), target 5.118 ns``), and no net within the ECO's reach of 400 um arrives early enough. The SRAM clock tap of the run record "SRAM clock taps and diodes on the global routes, judged before the detailed route" answers this case and has been merged after this run; it has been judged only in the repair view.

.. list-table:: Other results
   :header-rows: 1

   * - Quantity
     - Result
   * - Clock slew, typical corner
     - 93.9 ps worst, 0 of 20,061 pins over 150 ps
   * - Port register skew, slow corner
     - ``core_clk`` 0.441 ns, ``net_clk`` 0.311 ns, ``vid_clk`` 0.378 ns, none over 0.5 ns
   * - SRAM clock lead (ECO's extraction)
     - -0.072 to 0.616 ns over 32 clock pins
   * - Slew, capacitance, fanout
     - 1 pin over capacitance at the slow corner (303.9 fF against 300); slew and fanout met
   * - Antennas
     - 4 nets over the ratio (17 after round 2's route, before its diode route)
   * - Router, routing rules, DRC, LVS
     - 0 router violations, routing 6 of 6, DRC 0 markers from 590 rules (extra rules not run), LVS 11 of 11
   * - Static IR drop at the virus power
     - VDD 0.941% (11.3 mV), VSS 0.944% (11.3 mV), both at the core clock's delay buffers near (830, 958) um
   * - Virus power (SRAM figure an estimate, typical-only model)
     - 219.4 mW: clock 85.4, sequential 74.5, SRAMs 40.0, combinational 19.5
   * - Idle against workload standard-cell power (``scripts/power_ratio.sh``)
     - 19.26 against 175.27 mW, 11.0% (10.7% with clock pins counted once)
   * - Supply taps (``scripts/tap_currents.py``)
     - VDD 27.2 to 37.3 mA per tap, VSS 26.6 to 37.6 mA, each rail's six taps 182.8 mA against 182.5 mA from the power
   * - Hand-off views (``scripts/check_handoff.sh``)
     - 92 checks passed; models within 2.3 ps of the block at every corner (tolerance 10 ps)
   * - Cells and utilization
     - 83,680 logic cells, 125,348 placed cells, 60.8% with the macros
   * - Bench, coverage, mutants
     - 17 of 17 bench items, 8.854 Gb/s; lines 96.9%, branches 94.5%; mutants 25 of 30 and 19 of 20 in control by the main bench

The IR maps of this run are ``runs/ir_vdd_release.png`` and ``runs/ir_vss_release.png``, and the layout is ``runs/routed_release.png``.

What changed against the ECO result of 21 December
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - ECO result, sign-off of 21:57 on 21 December
     - This run
   * - Setup, slow corner
     - -0.524 ns, 54 endpoints, TNS -10.13 ns
     - -0.264 ns, 37 endpoints, TNS -3.22 ns
   * - Hold, fast corner
     - -0.0085 ns, 2 endpoints
     - +0.003 ns
   * - Electrical misses
     - 1 slew, 5 capacitance
     - 1 capacitance
   * - Antenna nets
     - 15
     - 4
   * - Placed cells
     - 124,723
     - 125,348

Not run
-------

The DRC deck's extra rules were started beside the first ``signoff`` run and stopped with it, and they were not run again in this session. ``--release`` ran after the ``signoff`` run, on the same build.

Release bars
------------

``signoff run signoff/fsync.toml --release -j 8 --out build/signoff/release`` ran alone on the same build from 09:19 to 09:56. Its verdict is ``SIGNOFF FAIL fsync (not signed off): 25 passed; failed: mutants, antenna, slack, electrical``, with nothing allowed to stay open. Setup, capacitance and antenna read as in the ``signoff`` run. The mutant check differed:

::

   release run:  all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
                 pending/*: nothing fails under the pending row fsync:mutants: remove the row
   signoff run:  all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The prover stops each survivor after about a minute, and on the more loaded machine of the ``signoff`` run it settled one fewer. The pending row stays, since the ``signoff`` run of ``make signoff`` failed the bar.

The CI run of 10:09 on commit 92b4ea8 proved the same three survivors equivalent and counted 26 of 30, and it failed on the stale row. The row was removed after the release. The survivor that flips is mutant 0, a flow 4 clear that keeps the failed flags (``rtl/fsync_frame_pointers_flow.sv:300``).
