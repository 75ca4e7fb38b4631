Clock branches, port registers and the SRAM BIST clocks
=======================================================

The closure run (``runs/11_closure_run.rst``) missed port register skew by 1.255 ns on ``core_clk`` (1.755 ns against 0.5 ns), reset removal by 0.492 ns, and hold by 0.624 ns at the SRAM BIST pins. This run takes the bank-gate RTL (commit fd2102a and later, RTL unchanged since) from synthesis on a new machine to the clock tree several times, each attempt judged on the clock tree stage's own report of the port registers on placement estimates at the slow corner, and then on through routing. It ran in ``build/fsync`` with 8 threads to placement and 10 from the clock tree on, on 21 December 2026.

Synthesis and placement repeated the earlier placement of this RTL exactly: 83,688 cells without buffers, 107,819 cells and 54.7% utilization after placement repair, and -0.146 ns of ``func`` setup at placement (one endpoint). Global placement took 830 s with 8 threads.

Causes
------

The SRAM BIST pins are timed against ``A_BIST_CLK`` and ``B_BIST_CLK``, not against the functional clock pins. The flow took only ``A_CLK`` and ``B_CLK`` off the tree and hung them ahead of their input registers, so the BIST clock pins stayed on the leaves of the wrapper registers that drive them, with no lead against up to 0.85 ns of hold. The BIST clock pins are now taken off and hung like the functional ones. The stage reports the lead of every SRAM clock pin:

::

   clock_tree: u_staging_ram[0].u_ram.u_macro/A_BIST_CLK at 5.059 ns, its 12 input registers at 5.560 ns on average, lead 0.501 ns
   clock_tree: u_staging_ram[3].u_ram.u_macro/A_BIST_CLK at 5.239 ns, its 12 input registers at 5.782 ns on average, lead 0.543 ns
   clock_tree: SRAM clock lead from -0.099 to 0.626 ns over 32 ports

Every ``core_clk`` register on a port path (651 of them in the ``func`` mode) is clocked from the free tree, the one not behind a root gate. The tree builder balances that tree on its own, and it reaches the DPLL reference registers, which take ``ptp_nanoseconds``, up to 1.2 ns before the mean of the port registers. The branches behind the seven flow gates beside the clock pin are built alone too, and their mean latency lay 0.8 ns below the free tree's:

::

   clock_tree: before balancing: core_clk port registers 651, mean 5.662 ns, from 4.494 to 6.234, worst 1.168 ns at u_dpll.u_reference.station_ns[12]$_DFF_PN0_, 155 over 0.5 ns
   clock_tree: core_clk round 1, 8 branches split at 2.597 ns, mean latency from 4.681 to 5.477 ns, target 5.477 ns

Attempts
--------

Each attempt below reran the clock tree stage from the placed database; two more stopped on errors in the new procedures and are left out. The port register figures are the stage's own, on placement estimates at the slow corner; the setup figure is the first line of the stage's setup repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Port registers over 0.5 ns (``core_clk``, worst)
     - Branch means (ns)
     - Setup before repair
   * - 1
     - Branches padded at their top with chains of buffers, the chain stacked at its driver
     - 155, 1.168 ns (unchanged: every port register is on the free tree)
     - 4.68 to 5.49
     - not reached
   * - 2
     - The leaf of each early port register padded as well, measured before legalization
     - 46, 0.899 ns late (the DPLL leaves overshot once legalized)
     - up to 5.97 (overshoot)
     - not reached
   * - 3
     - Each round legalized before it measured, late port registers moved to an earlier net nearby
     - 65, 0.963 ns
     - up to 6.25
     - -1.430 ns at ``u_dpll.u_reference.station_time[25]``, from the padded ``station_ns`` leaf
   * - 4
     - Early port registers padded at the highest net of the tree whose registers lie early together, no moves
     - 0, 0.492 ns
     - up to 6.73 (third round overshot)
     - -1.229 ns, 2,997 endpoints, at ``u_scheduler.read_index[51]``
   * - 5
     - Chains laid in rows beside their driver, at most 16 buffers a round, and a port register target raised to 0.4 ns below the latest
     - not reached (the region search climbed the whole tree for 20 minutes and was stopped)
     - up to 6.60 (third round overshot)
     - not reached
   * - 6
     - One branch round only, the raised target dropped
     - 155, 1.173 ns (a region climbed through the gates to the root and padded the whole tree by 0.7 ns)
     - 4.90 to 5.48
     - not reached
   * - 7 (kept)
     - One branch round at 70% of the gap and 0.09 ns a buffer, regions only below the root gates
     - 0, 0.491 ns
     - 4.90 to 5.48
     - -1.573 ns, 4,214 endpoints, at ``u_aligner.context_reg[125]``

Delay chains proved hard to predict: a chain of ``sg13g2_buf_2`` gave from 0.04 to 0.17 ns a buffer depending on how legalization spread it, so only one branch round is kept, and it leaves the flows up to 0.58 ns below the free tree. ``vid_clk`` keeps four port registers of one output FIFO 0.613 ns late (``u_video_out.g_flow[1].u_fifo.pixel_out[6]``), which padding cannot move; ``net_clk`` has none over.

Clock tree and global route
---------------------------

The kept clock tree stage took 3,689 s with 10 threads, most of it in its first setup repair pass (about 50 minutes, from -1.573 ns over 4,214 endpoints to -0.551 ns). Its last lines:

::

   clock_tree: 227 chained rebuffer cells removed
   clock_tree: setup worst slack -0.437 ns
   clock_tree: hold worst slack 0.027 ns
   [INFO RSZ-0032] Inserted 1587 hold buffers.

The closure run's tree needed 4,455 hold buffers; the lead of the BIST clock pins accounts for most of the difference. The SRAM clock lead runs from -0.343 to 0.626 ns over the 32 SRAM clock pins. Global route (930 s, 10 threads) ended with no overflow on any layer (Metal2 and Metal3 at 60% of their capacity) and 0 antenna violations after its diodes, and read:

::

   global_route: repaired setup worst slack -0.645 ns, total -157.83 ns
   global_route: repaired hold worst slack -0.068 ns
   global_route: core_clk port registers 651, mean 5.881 ns, from 5.525 to 6.296, worst 0.415 ns at u_scheduler.u_write_buffer.mem_wdata[200]$_DFFE_PN0P_, 0 over 0.5 ns
   global_route: vid_clk port registers 165, mean 1.738 ns, from 1.667 to 2.346, worst 0.608 ns at u_video_out.g_flow[1].u_fifo.pixel_out[6]$_DFF_PN0_, 4 over 0.5 ns
   gate enables: core_clk worst -0.269 ns at u_dpll.g_flow[3].u_state.g_gate[3].u_gate.u_icg
   gate enables: vid_clk worst 9.754 ns at u_video_out.g_flow[4].u_fifo.u_vid_gate.u_icg

The enable of a DPLL bank gate now misses by 0.269 ns at global route (the worst enable of the closure run had 1.327 ns to spare). The DPLL reference registers were padded later, and a late enable register would shorten the gate's cycle in that way, but the path was not traced.

Detailed route and partial sign-off
-----------------------------------

Detailed routing (4,388 s, 10 threads) ended with 0 violations; its first pass left 35,695 and its second 6,106. The ECO stage then started on it. Because the session's time would not cover the ECO's route and a sign-off run after it, the final stage's script was run on the detailed route by hand (``final_drt.odb``, 123,539 cells, 60.2% utilization with the macros), streamed to ``final_drt.gds`` with the flow's rule, and ``signoff`` judged it with ``-D stage=final_drt`` and ``--only`` every layout and timing check but ``drc``, ``lvs`` and ``rtl`` (``build/signoff/drt``, 5 jobs, started 16:06). That layout has no ECO: its setup, hold, antennas and the electrical misses are those of the bare detailed route.

The ECO stage (``flow/eco.tcl``, 10 threads) ran on this detailed route at full size for the first time. Its lines:

::

   eco:   105 s  detailed route extracted
   eco:   308 s  extracted: setup worst -0.434 ns, total -81.48 ns; hold worst -0.177 ns, total -1.52 ns
   eco:   308 s  extracted: 3 slew, 9 capacitance and 16 fanout misses
   eco:   338 s  0 nets turn into an extended point
   eco:   808 s  repaired: setup worst -0.397 ns, total -36.10 ns; hold worst 0.050 ns, total 0.00 ns
   eco:   808 s  repaired: 3 slew, 6 capacitance and 0 fanout misses
   eco:   812 s  700 cells added (641 hold buffers), 109 resized
   eco:   827 s  1822 nets to route again, 1122 wires taken off
   eco:  3491 s  routed: detailed route with 0 violations
   eco:  3510 s  74 nets over the antenna ratio

Its extraction matched sign-off's worst setup slack on the same layout to the picosecond (-0.434 ns) and its worst hold slack (-0.177 ns at the slow corner). No wire was read back wrong, since nothing extracted in the routing session. The route of the 1,822 changed nets took 12 minutes of pin access and seven passes (5,742 violations after the first, then 3,312, 3,227, 11, 4, 4 and 0), 44 minutes in all. The stage was stopped in its antenna round, since a second pin access and route would not have finished in the session; the database it saved before that round (``12_eco_routed.odb``) was filled and written by the final stage's script by hand (``final_eco.odb``, 124,239 cells, 60.4% utilization) and streamed to GDS.

Sign-off figures
----------------

``signoff`` on the detailed route (``-D stage=final_drt``, 16:06) ended ``SIGNOFF FAIL fsync (not signed off): 15 passed; failed: crossings, routing, slack, goals; open: antenna, clocks, electrical``. Routing failed only because the routing-rule row in ``signoff/pending`` had nothing left under it, slack also because the reset removal row had nothing left, goals because the payload figure needs the bench, which the run left out (the die area goal was met), and crossings because the answer FIFO's entry in ``signoff/fsync.toml`` still named the register array of the BIST revision. With the entry renamed to ``u_config.u_answer_write.g_entry[*].entry_data``, a run of ``crossings`` alone on the same layout passed 9 of 9 items. The rows have been removed or updated.

.. list-table::
   :header-rows: 1

   * - Check
     - This layout (detailed route, no ECO)
     - Closure run (08:07, BIST revision, no ECO)
   * - Setup, slow corner
     - -0.434 ns, 730 endpoints, TNS -80.6 ns, worst ``u_aligner.p_start[1]`` to ``u_aligner.g_partial[0].partial_q[10]``
     - -0.693 ns, 714 endpoints, TNS -122.1 ns
   * - Hold, slow, typical, fast
     - -0.177, -0.129, -0.090 ns (12, 24, 71 endpoints), worst on the scan path ``u_aligner.context_reg[615]`` to ``context_reg[201]/SCD``
     - -0.624, -0.529, -0.440 ns (183, 261, 448), worst at the SRAM BIST pins
   * - Reset removal
     - met
     - -0.492 ns, 16 endpoints
   * - Port register skew, slow
     - ``core_clk`` 0.778 ns (183 of 660 over), ``vid_clk`` 0.607 ns (5 of 164)
     - ``core_clk`` 1.755 ns (396 of 660), ``vid_clk`` 0.648 ns
   * - Clock slew, typical
     - met
     - met
   * - Slew and capacitance, slow
     - 3 slew pins (2.704 ns against 2.507), 9 capacitance pins (325.7 fF against 300; SRAM ``A_DOUT`` up to 75.17 fF against 64)
     - 7 and 7
   * - Routing rules
     - clean
     - 3 TopMetal1 spacing misses
   * - Antennas
     - 66 nets
     - 60 nets
   * - Static IR drop, VDD and VSS
     - 0.96% (11.5 mV) and 0.95% (11.3 mV)
     - 1.00% and 1.05%
   * - Virus power
     - 218.9 mW (clock gates and tree buffers 85.2, flip-flops 74.5, SRAMs 40.0, other 19.2)
     - 239.6 mW
   * - design, size, placement, structure, equiv, grid, gatesim (24 of 24), macros, parasitics, corners, power, ir, exceptions, constrained, sdc
     - pass
     - pass

The routed clock disagrees with the tree stage's estimate: sign-off reads a mean ``core_clk`` port register arrival of 5.126 ns at the slow corner where the stage read 5.74 ns on placement estimates (5.88 ns at global route), and the W buffer's registers end 0.78 ns late. The virus power groups were summed from ``signoff``'s ``power/instances.tsv``: cells named by the tree stage (``clkbuf_``, ``clksink_buf_``, ``clkdelay_buf_``, ``delaybuf_``) and clock gates, then flip-flops and latches by cell, then the SRAMs; the SRAM figure rests on their typical-only model and is an estimate. DRC, LVS, the RTL proof, the bench, mutant and coverage checks and the power ratio were not run on this layout.

The ECO's routed database, filled and written by hand (``final_eco``), was judged by ``signoff --only slack,electrical,antenna,clocks,routing`` from 17:05 (6 jobs); slack, electrical, antenna and routing (6 of 6 items, rules clean) finished before the session's end, clocks did not:

::

   fail setup/func/slow_1p08V_125C: -0.73515 ns (at least 0), u_unpacker.capture_phase[0]$_DFF_PN0_/Q to u_unpacker.g_lane[3].u_lane.word_nibbles[218]$_DFF_PN0_/D; 837 of 41898 endpoints miss, by 136 ns in all
   fail hold/func/fast_1p32V_m40C: -0.016666 ns (at least 0), ptp_nanoseconds[1] to u_dpll.u_reference.station_ns[1]$_DFF_PN0_/D; 8 of 41769 endpoints miss, by 0.04615 ns in all
   fail slew/func/slow_1p08V_125C: 9 pins over; worst fanout65682/A 4.316 ns (at most 2.507), fanout65681/A 4.285 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout65683/X 677.7 fF (at most 300), fanout65671/X 333.9 fF (at most 300)
   fail nets: 74 nets break an antenna rule

Hold is met at the slow and typical corners and misses by 17 ps at the fast one, on an input port path. Setup, though, went from -0.434 to -0.735 ns, and the new slew and capacitance misses sit on the buffers that the ECO's load repair added for the fanout limit (``fanout65681`` to ``fanout65683``): the routed wires of those nets are far longer than the ECO's own view, before its route, expected, and the worst setup path now runs through that buffering of ``u_unpacker.capture_phase``. The stage legalizes only new and resized cells with every other cell locked, and a buffer that finds no free site near its net is moved away from it; that the buffers moved is the likely cause but was not measured. The ECO therefore closes hold but costs setup as it stands, and its fanout buffering must be placed beside its loads, or left to the global route stage, before it can serve as the closing step.

