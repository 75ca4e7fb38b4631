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

