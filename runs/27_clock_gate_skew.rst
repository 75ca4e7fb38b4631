Layout of the RTL revision closed: early capture clocks delayed in the second fix step
====================================================================================

The layout of the present RTL (run record "Tree stage for the RTL revision: three levels of leaf clusters and padded early leaves") ended its first fix step at setup -0.170 ns. This record traces the last misses, gives the changes to the second fix step and the sizing step, and gives the ``signoff`` run of the finished layout.

Cause
-----

``signoff run signoff/fsync.toml --only timing -D stage=12_eco_fix`` on the first fix step's route read the same as the step's own extraction::

    FAIL  slack        58 of 60 items passed, 460 s
            fail setup/func/slow_1p08V_125C: -0.17042 ns (at least 0), u_config.u_registers.flow_select[7]$_DFF_PN0_/Q
            to u_config.answer_data[14]$_DFF_PN0_/D; 4 of 43002 endpoints miss, by 0.411 ns in all
    FAIL  electrical   25 of 28 items passed, 457 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_pointers.flow_clock_enable[7]$_DFF_PN0_/Q
            314.4 fF (at most 300)

Each of the four setup misses had a capture clock that was early against a launch with slack to spare (slow corner, the step's own extraction):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Capture side
   * - ``u_config.answer_data[14]``
     - -0.170
     - Leaf ``clknet_3_1_0_u_config.read_clk`` (four answer registers), whose registers launch with +3.59 ns and hold +0.115 ns
   * - Third clock gate of ``u_dpll`` flow 4 (``GATE``)
     - -0.138
     - Gate clocked at 4.42 ns, 1.4 ns before ``u_dpll.u_filter.control[0]`` launches; its 25 registers launch with +2.77 ns
   * - Third clock gates of flows 5 and 2
     - -0.066, -0.037
     - The same, gates clocked at 4.34 and 4.36 ns

The data paths had been repaired already: the DPLL path runs through about 40 sized cells, and a sizing trial of ``flow/eco_fix3.tcl`` on the same route only moved the misses (-0.218 ns, then -0.145 ns on the estimates). The last step's leaf delay (``delay_early_leaves``) had not touched them, since the gates' endpoints are clock gating checks and the answer leaf did not miss on the route before.

Fix
---

The second fix step (``flow/eco_fix2.tcl``, commit 5474755) no longer runs the first fix step again. It delays the register leaves that capture setup misses with ``delay_early_leaves`` and delays each clock gate whose enable misses by buffers ahead of its ``CLK`` pin, as far as the launch and hold slack of the registers below the gate, and the gate's own hold check, allow. It then repairs hold, and resizes cells only if setup still misses::

    eco_fix2:   226 s  leaf clknet_3_1_0_u_config.read_clk (4 registers): 3 buffers, clock 5.568 to 5.857 ns; capture -0.170 to 0.091 ns, ...
    eco_fix2:   ...    gate u_dpll.g_flow\[4\].u_state.g_gate\[3\].u_gate.u_icg (25 registers): 2 buffers, clock 4.423 to 4.623 ns; enable -0.138 to 0.044 ns, ...
    eco_fix2:   ...    3 clock gates clocked later with 5 buffers, of 3 gates whose enable misses setup
    eco_fix2:   351 s  repair 2 on the estimates of 204 new and changed nets: setup worst 0.054 ns, total 0.00 ns; hold worst 0.080 ns
    eco_fix2:  2142 s  result: setup 0.003 ns, hold 0.070 ns, 0 antenna nets, 204 nets routed again, 0 detoured clock nets, 2142 s

The hold repair added 93 buffers, mostly on the inputs of the delayed registers.

The sizing step's first start on that route read setup -0.209 ns (TNS -7.20 ns, 102 endpoints, nearly all from ``mem_wready`` into ``u_scheduler.u_write_buffer``). The port budgets reference the register whose clock arrival is nearest the mean when the constraints are read (``at_mean_arrival``). Every ECO stage reads the constraints before the extraction, so that register is chosen on timing without wires, and on this route the choice fell on one whose extracted clock is late. ``signoff`` reads the extraction first. Read in that order, the same route gave +0.003 ns and hold +0.074 ns, the second fix step's own figures, and ``signoff run --only timing -D stage=12_eco_fix2`` read ``PASS slack 60 of 60 items`` with the capacitance miss still there (313.8 fF). The sizing step (``flow/eco_fix3.tcl``, commit 765541f) now reads the extraction first, sizes up each driver over its capacitance limit to the next drive (``flow_clock_enable[7]`` to ``sg13g2_sdfrbpq_2``, 600 fF), and resizes for setup only where setup misses. The earlier ECO stages keep their order, which is listed in the README's open items.

Run
---

``make signoff FSYNC_THREADS=10 JOBS=8`` in the clone ``/var/cache/clean/fsync`` on 25 December. Its build folder held the stages of the earlier runs of the same RTL: synthesis to ``8_dpl`` from the clean clone of 3785a94 (24 December, 17:31), ``9_cts`` from 1e3ea95 and ``10_grt`` to ``12_eco_fix`` from 80da037. Make reran only the stages whose inputs changed: ``12_eco_fix2`` at 5474755 (04:42 to 05:18; the first start of ``12_eco_fix3`` at that commit was stopped), then ``12_eco_fix3``, the final stage, the GDS and the whole sign-off at 765541f (from 05:50).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns), slow
     - TNS (ns)
     - Hold (ns)
     - Seconds
   * - ``12_eco_fix`` (its extraction)
     - -0.170
     - -0.41
     - +0.033
     - 2,517
   * - ``12_eco_fix2``
     - +0.003
     - 0
     - +0.070
     - 2,146
   * - ``12_eco_fix3``
     - +0.002
     - 0
     - +0.074
     - 838
   * - ``final``, ``gds``
     -
     -
     -
     - 14, 15

The ``signoff`` run of that ``make signoff`` (06:04 to 07:00, with the hand-off views and own checks beside it) read::

    PASS  electrical   28 of 28 items passed, 754 s
    PASS  slack        60 of 60 items passed, 758 s
    PASS  lvs          11 of 11 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  ir           2 of 2 items passed, 2031 s
    PASS  gatesim      24 of 24 items passed, 2053 s
    OPEN  mutants      1 of 2 items passed, 2276 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN fsync (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``own_checks: PASS`` (floorplan, scan shift, reset X-check, power ratio, W latency, hand-off views, IR map, tap currents). ``lock`` reads N/A in the clone, which has no locked limits beside it; ``signoff lock`` passes in the repository. The only open item is the mutant bar under its ``tool:`` row.

``make drc-extra JOBS=8`` on the same layout (07:16 to 08:33) read ``PASS  drc  3 of 3 items passed, 4295 s``: 862 KLayout rules, 0 markers, and each of the six extra decks ``Number of DRC errors for maximum rule set: 0``. The SRAM macros are black boxes and density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Clean run of the revision before (``runs/24_clean_run.rst``)
   * - Setup, ``func`` and ``bist``: slow, typical, fast (ns)
     - +0.0023, +1.396, +2.144
     - +0.0249, +1.528, +2.205
   * - Setup, ``shift``, slow (ns)
     - +23.799
     - +24.097
   * - Hold: slow, typical, fast (ns)
     - +0.092, +0.102, +0.074
     - +0.130, +0.098, +0.075
   * - Worst setup path (slow)
     - ``u_frame_pointers.flow_accept[7]`` to ``u_aligner.state[55]``
     -
   * - Clock slew, typical
     - 97.3 ps
     - 110.1 ps
   * - Port register skew, slow: ``core_clk``, ``net_clk``, ``vid_clk`` (ns)
     - 0.384, 0.311, 0.380
     - 0.484, 0.305, 0.372
   * - Static IR drop at the virus power, VDD and VSS
     - 1.091% (13.1 mV), 1.087% (13.0 mV)
     - 0.959%, 0.948%
   * - Virus power
     - 251.1 mW (clock 114.2, sequential 77.7, SRAMs 40.0, combinational 19.2)
     - 220.0 mW
   * - Idle standard-cell power against the workload's
     - 10.0% (9.7% with clock pins counted once)
     - 11.0%
   * - Cells: logic at synthesis, placed on the final layout
     - 88,152, 134,711
     - 83,680, 126,170
   * - Utilization, wire length
     - 63.1%, 9,792,605 um
     - 60.9%
   * - Line and branch coverage, main bench
     - 97.1%, 95.2%
     - 96.9%, 94.5% (release run, ``runs/21_release_run.rst``)

The stages from the tree to the GDS took 18,621 s (5 h 10 min) at 10 threads over three sessions, and synthesis to detailed placement 953 s in the run of 3785a94. The run is assembled from stages of four commits with the same stage inputs at each point; it is not one run of one commit from a clean checkout. The layout picture is ``runs/routed_present_rtl.png`` (``build/fsync/reports/routed.png`` of this run).

Not done
--------

- The setup margin at the slow corner is 2 ps, so a new sample of the flow (a run from a clean checkout, or any change to a stage input) can miss again.
- The ECO rounds, the last step and the first two fix steps read the constraints before the extraction, so their port budgets can differ from sign-off's as shown above. Changing them reruns every ECO stage, which was not done in this session.
- No whole run of one commit from a clean checkout has been made of the present RTL; it would take more than a session (``runs/24_clean_run.rst``: 6 h 3 min on the revision before).
