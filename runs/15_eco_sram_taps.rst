SRAM clock taps and diodes on the global routes, judged before the detailed route
================================================================================

These trials repeat the ECO's second round on the first-round database of the release run (``make signoff FSYNC_THREADS=10`` of commit f2e1e3e, ``12_eco1.odb`` written at 06:18 on 22 December), copied into a build folder of their own. Each ran with 4 threads and ``FSYNC_ECO_TRIAL`` set, so it ended after the global route and the diodes, before the detailed route. The release run's own second round (old stage, same input, 10 threads, 06:19 to 06:53) is the reference. No detailed route, extraction of a new route or ``signoff`` check was run on the trials.

Causes
------

In the reference round, three SRAM clock pins kept a short lead after the route, because no net of their trees within 400 um arrives early enough (the nets that do lie 0.4 to 2.2 mm away, many of them on the ``core_clk`` delay chains):

::

   clock_tree: u_ingress_ram[1].u_ram.u_macro/B_CLK at 5.708 ns, its 51 input registers at 5.636 ns on average, lead -0.072 ns
   clock_tree: u_ingress_ram[3].u_ram.u_macro/B_CLK at 5.540 ns, its 51 input registers at 5.636 ns on average, lead 0.096 ns
   clock_tree: u_readahead_ram[2].u_ram.u_macro/A_CLK at 5.309 ns, its 147 input registers at 5.474 ns on average, lead 0.164 ns

Its diodes, chosen on the wires from before the round (64 nets over the ratio), left 17 nets over on the new wires, so a second detailed route of 594 s followed, and 4 nets were still over at the end.

Fixes
-----

A pin that the round cannot hang within reach with a lead of 0.3 ns gets a tap buffer 22 um beyond the macro edge nearest it, fed from an earlier net of its ungated tree. The first trial (commit a8b9fb8) hung the feed wire on the feed net itself. Every feed then delayed that net's other loads by 0.05 to 0.23 ns, and one tap (``u_readahead_ram[2]``, feed of 931 um) pulled ``u_readahead_ram[0]`` A_CLK from a lead of 0.396 to 0.259 ns. A sixteen-drive repeater beside the feed net's driver now drives the feed wire (commits 86b7c3b and b1e2776), which cut that delay to 0.002 to 0.024 ns. Five feeds are timed for each pin, with the tap's nets estimated as placed, and each is logged:

::

   eco_second:   337 s  SRAM clock u_ingress_ram[1].u_ram.u_macro/B_CLK through delaynet_234_core_clk (driver at 4.242 ns, 2155 um away): pin at 5.173 ns, other loads 0.003 ns later
   eco_second:   377 s  SRAM clock u_ingress_ram[1].u_ram.u_macro/B_CLK on tap clktap_buf_366446 (sg13g2_buf_8) at (2322.6, 1225.4), fed by clkfeed_buf_366447 from delaynet_234_core_clk (driver at 4.242 ns, 2155 um away): pin at 5.173 ns, target 5.136 ns
   eco_second:   500 s  4 SRAM clock pins hung again, 4 of them on taps

The round's diodes are now chosen after ``global_route -end_incremental``, on wires made from the global routes of the changed nets and on the detailed wires of the rest, with the ratio margin of 40 (commit ee3e915). The repair leaves the wires that it makes in the database, so the stage takes them off again.

Results
-------

Repair figures are the round's own view: the first round's extraction, with the tap nets estimated as placed and other new nets without wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference round (f2e1e3e)
     - Taps on the feed nets (4574332, 06:39)
     - Taps with repeaters (b1e2776, 08:03)
   * - Setup after repair (ns, TNS)
     - -0.236, -2.05
     - -0.013, -0.01
     - +0.001, 0
   * - Hold after repair
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
   * - Cells added (hold buffers)
     - 914 (912)
     - 1,029 (1,023)
     - 926 (916)
   * - Diodes before the detailed route
     - on 64 nets, on the old wires
     - 114 on 74 nets
     - 118 on 76 nets
   * - Nets to route again
     - 2,038
     - 2,193
     - 1,991

SRAM clock lead of the pins that moved. The other 27 pins moved by no more than 0.04 ns, and the lead over all 32 ran from -0.059 to 0.620 ns on the first round's extraction and from 0.314 to 0.620 ns after repair in the last trial.

.. list-table::
   :header-rows: 1

   * - Pin
     - First round, extracted
     - Last trial, after repair
     - Reference round, after its route
   * - ``u_ingress_ram[0]`` A_CLK
     - 0.284 ns
     - 0.528 ns
     - 0.292 ns
   * - ``u_ingress_ram[1]`` B_CLK
     - -0.059 ns
     - 0.472 ns
     - -0.072 ns
   * - ``u_ingress_ram[3]`` B_CLK
     - 0.104 ns
     - 0.429 ns
     - 0.096 ns
   * - ``u_readahead_ram[2]`` A_CLK
     - 0.214 ns
     - 0.460 ns
     - 0.164 ns

The four taps are legalized outside the 20 um halo (21.8 to 43.8 um from their macros), the placement check passed with them and their repeaters, and the SRAM clock pins' edges are 0.049 to 0.087 ns at the slow corner. The long feeds arrive slowly at their taps: 0.819 ns at ``u_ingress_ram[1]`` (2,155 um) and 0.597 ns at ``u_ingress_ram[3]`` (1,809 um).

Diodes on the global routes
---------------------------

Of the 17 nets that the reference round left over the ratio after its route, 11 got diodes from the repair on the global routes (trial of 4574332, 06:54). The other six read 12 to 70% of the limit on their global routes and 108 to 199% of it on the reference route's wires (``u_scheduler.mem_wdata[91]`` 23 against 344), so no ratio margin finds them before the route. The check and diode route after the route therefore stay, and whether this input still needs that second route was not measured.

What is left
------------

The detailed route of the changed round, its extraction and ``signoff`` have not been run, so the setup gain rests on the repair's view, whose new nets have no wires. The feed wires of the two ``core_clk`` taps are 1.8 and 2.2 mm long, with slow edges at their taps. The tree stage leaves the same pins late (``u_ingress_ram[1]`` B_CLK lagged by 0.343 ns on the release run's ``9_cts.odb``), so taps there would save the ECO this work.
