ECO in two rounds, port register skew and the shared storage branch
===================================================================

This run takes the detailed route of the clock balance run (``runs/12_clock_balance.rst``, ``11_drt.odb``, RTL of fd2102a) through the ECO stage of commit a2a0970 and the final stage, and judges the result with ``signoff``. It ran in ``build/fsync`` with 10 threads on 21 December 2026. The earlier stages were not run again: their content stamps were unchanged.

Causes
------

The port register skew of the clock balance run (0.778 ns on ``core_clk``, 183 of 660 port registers over 0.5 ns) came from a wrong target. Sign-off measures every port register against the mean clock arrival over all of the clock's sinks, the same mean that the ``-reference_pin`` of the port budgets stands for. The clock tree stage measured and padded against the mean of the port registers alone. On sign-off's extraction of the detailed route the two differ by 0.33 ns:

::

   sign-off sinks:            core_clk 19,278 sinks, mean 5.126 ns (the reference pin's arrival)
   port registers, sign-off:  651 registers, mean 5.457 ns
   port registers, own view:  651 registers, mean 5.730 ns (the same registers with the 5% late derate)

The stage therefore read no port register over the limit while every register of the W buffer and the unpacker's skid buffer was late. All 182 late registers sit on the shared storage branch, behind ``u_shared_gate``. The tree builder put four of its delay buffers ahead of that gate, and the branch ends 0.39 ns after the mean (5.772 against 5.382 ns in the derated view). The same lateness set the worst setup path: ``u_aligner.p_start[1]``, on the shared branch at 5.76 ns, launches into ``u_aligner.g_partial[0].partial_q[10]``, clocked at 4.14 ns, so the path lost 1.6 ns to skew.

The ECO of the clock balance run buffered three nets for the fanout limit, and the new buffers broke the slew and load limits (up to 4.316 ns and 677.7 fF). Those nets were over the limit only by their antenna diodes, which sign-off sets aside when it counts fanout (the stage's own view counted 16 fanout misses where sign-off counted none). Their new nets also had no extracted wires in the repair's view, so the repair could not see the loads that it created.

Fixes
-----

The ECO stage now measures port register skew as sign-off does, and before its repairs it does two things on the extracted wires.

- Each clock gate whose registers lie later than the mean takes its clock from one delay buffer higher at a time, and the step with the least total negative setup slack stands, as long as the worst setup slack does not fall and the worst hold slack stays above -0.25 ns. Only ``u_shared_gate`` moved (two of its four delay buffers out). The BIST gate and a DPLL bank gate were tried and left as they were.
- The leaf buffer of each port register that is still more than 0.4 ns late takes its clock from the nearest net above it whose arrival fits the window. Where every such net already drives eight loads, the leaf hangs on a new tap buffer fed from higher up. Buffers left without load are removed.

The repair sees no antenna diodes, and a second round repairs on the first round's extraction and adds diodes.

Measured in a timing session on the detailed route's extraction, before any repair (the nets whose pins changed carry no wires in that view):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns, TNS)
     - Hold (ns)
     - Port registers over, ``core_clk`` / ``vid_clk``
   * - Detailed route as extracted
     - -0.434, -81.5
     - -0.177
     - 182 / 7
   * - One delay buffer out ahead of ``u_shared_gate``
     - -0.403, -28.3
     - -0.177
     - 107 / 7
   * - Two out (kept)
     - -0.409, -24.4
     - -0.215
     - 118 / 7
   * - Three out
     - -0.502, -33.1
     - -0.307
     - not measured
   * - Two out and 48 leaves hung higher, one on a tap
     - -0.409, -13.2
     - -0.476
     - 0 / 0

Two ECO attempts stopped in the leaf step (``invalid command name "NULL"``), since ``insert_buffer`` appends a number to the buffer name that it is given. The stage now finds the new buffers through the nets that they drive.

First round
-----------

The first round ran from the detailed route with the stage of commit a2a0970 (10 threads, started 19:24, log kept as ``12_eco_a2a0970.log``). Its lines:

::

   eco:   229 s  extracted: setup worst -0.434 ns, total -81.48 ns; hold worst -0.177 ns, total -1.52 ns
   eco:   229 s  extracted: 3 slew, 9 capacitance and 0 fanout misses
   eco:   496 s  48 leaves clock late port registers: 48 hung higher, 0 left ()
   eco:   748 s  round 1 repaired: setup worst -0.400 ns, total -6.44 ns; hold worst 0.050 ns, total 0.00 ns
   eco:   748 s  round 1 repaired: 3 slew, 6 capacitance and 0 fanout misses
   eco:   805 s  round 1: 686 cells added (657 hold buffers), 45 resized
   eco:   822 s  round 1: 1546 nets to route again, 860 wires taken off
   eco:  3313 s  round 1: detailed route with 0 violations

With the diodes set aside, the stage's fanout count agreed with sign-off's (none over), and the repair added no fanout buffers. The route of 1,546 nets took 41 minutes to 0 violations. Extracted, the first round's route read worse than the repair's view had promised:

::

   eco:  3528 s  first round extracted: setup worst -0.429 ns, total -18.21 ns; hold worst -0.555 ns, total -42.12 ns
   eco:  3573 s  first round extracted: core_clk mean 5.338 ns over 19294 sinks, port registers 651, worst +1.106 ns at u_scheduler.u_write_buffer.mem_wdata[128]$_DFFE_PN0P_, 81 over 0.525 ns

The leaves that moved up had been timed without the wires to their new nets. On the route, most of them hung on the second buffer of the tree's buffer pairs, a four-drive buffer that had driven one load and now drove eight, over long wires. The clock path to ``mem_wdata[128]`` shows it:

::

     8    0.213    0.351    0.393   12.188 ^ clksink_buf_62156325/X (sg13g2_buf_4)
     8    0.163    0.158    0.287   12.475 ^ clkbuf_3_3_1_clk_shared/X (sg13g2_buf_8)
     8    0.139    0.131    0.226   12.701 ^ clksink_buf_67456378/X (sg13g2_buf_8)
     8    0.145    0.243    0.339   13.040 ^ clksink_buf_67356377/X (sg13g2_buf_4)

The same lateness moved hold: the leaves of the W buffer now launched into their neighbours 0.4 ns apart, and hold fell to -0.555 ns.

The second round of that run stopped in ``repair_antennas`` with ``[ERROR DRT-0073] No access point for hold66356/A``: it ran the diode repair before the round's new hold buffers were legalized. Its first round's database, written before the stop, is the input of the second round below.

Second round
------------

The second round is the stage of commit c33381f, run by hand on the first round's database (``12_eco1.odb``, a copy of the a2a0970 run's ``12_eco_routed.odb``) with 11 threads from 21:05. Before its repairs it sized up the clock buffers whose edges at the slow corner were over 0.12 ns (93 in the first pass, 2 in the second), took one more delay buffer out ahead of ``u_shared_gate`` (three of its four) and hung 16 more leaves, one on a tap. Its lines:

::

   eco_second:   235 s  extracted: core_clk mean 5.338 ns over 19294 sinks, port registers 651, worst +1.106 ns at u_scheduler.u_write_buffer.mem_wdata[128]$_DFFE_PN0P_, 81 over 0.525 ns
   eco_second:   272 s  pass 1: 93 clock buffers with edges over 0.120 ns sized up
   eco_second:   319 s  gate u_shared_gate.u_icg: 1 of 1 delay buffers taken out
   eco_second:   359 s  16 leaves clock late port registers: 16 hung higher, 0 left ()
   eco_second:   529 s  round 2 repaired: setup worst -0.507 ns, total -9.05 ns; hold worst 0.050 ns, total 0.00 ns
   eco_second:   576 s  round 2 repaired: core_clk mean 5.243 ns over 19294 sinks, port registers 651, worst +0.374 ns at u_dpll.u_reference.reference_pulse$_DFF_PN0_, 0 over 0.525 ns
   eco_second:   577 s  round 2: 376 cells added (374 hold buffers), 125 resized
   eco_second:   602 s  round 2: 99 nets over the antenna ratio on the wires before this round
   eco_second:   646 s  round 2: 1107 nets to route again, 0 wires taken off

Sizing up the clock buffers brought hold on the first round's wires from -0.555 ns to about 0, but setup from -0.429 to -0.537 ns, and the repair left -0.507 ns. The diode repair inserted 153 diodes. The global router had already removed the wires of the nets that it marked as changed, so the stage found none left to take off.

Clock tree with the sign-off mean, judged at global route
---------------------------------------------------------

In a separate build, the clock tree stage was run from the placed database of the clock balance run with its port register target and report changed to the mean over all sinks (4 threads, then global route). It padded 11 delay buffers where the kept stage padded 21, and changed little:

.. list-table::
   :header-rows: 1

   * - Global route
     - Kept stage (clock balance run)
     - Mean over all sinks
   * - Setup after repair
     - -0.645 ns, TNS -157.8 ns
     - -0.664 ns, TNS -130.8 ns
   * - Hold after repair
     - -0.068 ns
     - -0.123 ns
   * - ``core_clk`` port registers over, against the mean over all sinks
     - 182 (sign-off's extraction of the detailed route)
     - 217

The late registers sit on the shared storage branch, which padding cannot make earlier, so the change was not kept. A tree stage that builds the port registers of that branch a subtree of their own, padded to the mean, is the next step. Moving leaves after routing, as the ECO does, costs long clock wires (see the first round).

The route of the 1,107 changed nets took pin access and seven passes (8,314 violations after the first, then 2,164, 1,980, 27, 2, 2 and 0), 33 minutes. The stage's own extraction of its result, with sign-off's cut resistance and corner capacitance:

::

   eco_second:  2626 s  round 2: detailed route with 0 violations
   eco_second:  2640 s  15 nets over the antenna ratio after the second round
   eco_second:  2831 s  final: setup worst -0.524 ns, total -10.13 ns; hold worst -0.008 ns, total -0.01 ns
   eco_second:  2831 s  final: 1 slew, 5 capacitance and 0 fanout misses
   eco_second:  2875 s  final: core_clk mean 5.247 ns over 19294 sinks, port registers 651, worst +0.386 ns at u_unpacker.u_skid.input_beat[132]$_DFF_PN0_, 0 over 0.525 ns
   eco_second:  2875 s  final: vid_clk mean 1.672 ns over 460 sinks, port registers 165, worst +0.392 ns at u_video_out.g_flow[5].u_fifo.pixel_out[11]$_DFF_PN0_, 0 over 0.525 ns

The stage took 2,885 s and 10.9 GB. The final stage's script, the GDS stream and the picture then ran by hand on its database (``final.odb``, 124,723 cells, 60.6% utilization with the macros), because ``make`` would have run the first round again for want of its stamp.

.. image:: routed_eco_rounds.png

Sign-off
--------

``signoff`` judged the result (``build/signoff/final``, 10 jobs, started 21:57, 3,292 s to its last check) with ``--only`` every check but ``drc``, ``coverage``, ``mutants`` and the project checks. It ended ``SIGNOFF FAIL fsync (not signed off): 21 passed; failed: clocks; open: antenna, slack, electrical``; ``rtl`` (6 of 6), ``goals``, ``exceptions``, ``equiv`` and ``gatesim`` passed. Its figures match the ECO stage's own extraction to the picosecond (setup -0.524 ns, TNS -10.13 ns, hold -0.008 ns). The ``clocks`` check failed only on the pending row that it no longer needed, and the row was removed.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO result
     - Detailed route without ECO (16:06)
   * - Setup, slow corner
     - -0.524 ns, 54 of 41,898 endpoints, TNS -10.13 ns (41 ingress SRAM capture registers, 13 aligner partial-word registers)
     - -0.434 ns, 730 endpoints, TNS -80.6 ns
   * - Hold
     - met at slow and typical; -0.0085 ns at fast, 2 endpoints
     - -0.177, -0.129, -0.090 ns
   * - Port register skew and clock slew
     - met in every mode at every corner; at the slow corner 0.461 ns on ``core_clk`` (mean 4.998 ns, 0 of 660 over), 0.319 ns on ``net_clk``, 0.373 ns on ``vid_clk``
     - 0.778 ns on ``core_clk`` (183 over), 0.607 ns on ``vid_clk``
   * - Slew, capacitance
     - 1 slew pin (SRAM ``A_DIN[16]``, 0.648 against 0.595 ns), 5 capacitance pins (SRAM ``A_DOUT`` up to 75.2 fF against 64)
     - 3 slew, 9 capacitance
   * - Antennas
     - 15 nets
     - 66 nets
   * - Routing rules, LVS
     - clean (6 of 6), LVS 11 of 11
     - clean, LVS 11 of 11 (run of 18:50)
   * - Static IR drop, VDD and VSS
     - 0.94% (11.31 mV), 0.95% (11.34 mV)
     - 0.96%, 0.95%
   * - Virus power
     - 219.6 mW: clock gates and tree 85.8, flip-flops 74.5, SRAMs 40.0 (estimate), other 19.4 (sign-off's own groups; an earlier sum over ``power/instances.tsv`` put the 1.8 mW of the hold delay cells with the flip-flops)
     - 218.9 mW
   * - Gate-level bench, equivalence, crossings, structure, power, ir, sdc, constrained
     - pass (gatesim 24 of 24)
     - pass

Hold buffers added per stage: 1,587 in the clock tree stage (clock balance run), 657 in the ECO's first round and 374 in its second.

The virus power groups were summed from ``signoff``'s ``power/instances.tsv`` as in the clock balance run, with the ECO's ``clkstay_buf_`` and ``clktap_buf_`` cells counted as clock cells. The IR maps from this run's voltage files (``scripts/ir_map.py``) put both peaks in the west logic, at the core clock's delay chains (``delaybuf_244_core_clk`` and ``delaybuf_247_core_clk``), not at the aligner's or staging banks:

.. image:: ir_vdd_eco_rounds.png

.. image:: ir_vss_eco_rounds.png

``scripts/power_ratio.sh`` on this result's ``final.v`` and ``final.odb``, with the ECO's own typical extraction (``eco_eco.spef``), ran 1,843 s and passed:

::

   power_ratio: idle standard cells internal 14.685 mW, switching 4.620 mW, leakage 0.0346 mW, total 19.340 mW
   power_ratio: workload standard cells internal 122.967 mW, switching 52.563 mW, leakage 0.0350 mW, total 175.565 mW
   power_ratio: idle is 11.0% of the workload, limit 15%
   power_ratio: Counted once: idle 15.936, workload 148.429, idle 10.7% of the workload
   power_ratio: PASS

The same script on the bare detailed route's netlist with sign-off's typical SPEF gave 11.1% (19.377 against 174.906 mW, run started 18:50). The bank gates thus meet the idle target on a routed netlist; the ungated ``core_clk`` tree (9.7 mW) and its 905 ungated flip-flops (5.2 mW) are most of what is left in idle.

DRC was run only on the bare detailed route (``signoff --only drc,lvs``, 18:50, 2 jobs): the GDS matched the database, but the deck's extra rules had not finished after the 180-minute time-out. ``patience = 4`` in ``signoff/fsync.toml`` now allows 240 minutes.

Hand-off views
--------------

``make handoff -j 3`` built every view from copies of this result's ``final.odb`` and ``final.gds`` (``FSYNC_FINAL`` pointed at the copies, so that ``make`` did not rebuild the flow; 475 s of tool time at 3 threads, 23:00), and ``scripts/check_handoff.sh`` passed all 92 of its checks. The timing models against the block's own timing on its extracted parasitics, tolerance 10 ps:

::

   check_handoff: ok    slow model against the block on 2124 arcs, worst model minus block slack: input hold +0.0 ps (mem_rdata[135]), input setup -0.0 ps (mem_rdata[101]), output hold -1.7 ps (vout_data[10]), output setup +1.9 ps (vout_data[10]); tolerance 10 ps
   check_handoff: ok    typ model against the block on 2124 arcs, worst model minus block slack: input hold -0.0 ps (mem_rdata[110]), input setup -0.0 ps (mem_rdata[45]), output hold -1.7 ps (vout_data[12]), output setup +1.9 ps (vout_data[104]); tolerance 10 ps
   check_handoff: ok    fast model against the block on 2124 arcs, worst model minus block slack: input hold -0.0 ps (mem_rdata[100]), input setup -0.0 ps (mem_rdata[249]), output hold -1.9 ps (vout_data[62]), output setup +2.2 ps (vout_data[62]); tolerance 10 ps
   check_handoff: PASS

SRAM clocks and gate enables
----------------------------

A timing session on ``final.odb`` with the ECO's own extraction at the slow and fast corners (``report_sram_clock_lead``, ``report_gate_enables`` and the worst hold slack over each SRAM's input pins, 23:15) gave:

::

   clock_tree: u_ingress_ram[1].u_ram.u_macro/B_CLK at 5.984 ns, its 51 input registers at 5.624 ns on average, lead -0.359 ns
   clock_tree: u_ingress_ram[2].u_ram.u_macro/B_CLK at 5.067 ns, its 51 input registers at 5.624 ns on average, lead 0.558 ns
   clock_tree: SRAM clock lead from -0.359 to 0.624 ns over 32 ports
   gate enables: core_clk worst 0.198 ns at u_dpll.g_flow[7].u_state.g_gate[3].u_gate.u_icg
   gate enables: vid_clk worst 9.764 ns at u_video_out.g_flow[4].u_fifo.u_vid_gate.u_icg

Every SRAM meets input hold, with 0.027 ns (``u_readahead_ram[1]``) to 0.071 ns (``u_staging_ram[2]``) of slack at its worst pin. The read port clock of ``u_ingress_ram[1]`` lags its input registers by 0.359 ns where its neighbours lead by up to 0.558 ns, and that is the worst setup path of the result. Hanging that pin about 0.9 ns earlier, as the tree stage does for the others, is the first fix to try. The DPLL bank-gate enable that missed by 0.269 ns at the clock balance run's global route now has 0.198 ns to spare.
