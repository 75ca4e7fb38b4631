Implementation after placement
------------------------------

The flow continues from the placed database ``8_dpl.odb`` in five OpenROAD stages and a stream step, each restarted only when the content of its inputs changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - What it does
   * - Clock tree
     - ``flow/clock_tree.tcl``
     - ``9_cts.odb``
     - root gates at the clock ports, trees, SRAM clock lead, setup and hold repair
   * - Global route
     - ``flow/global_route.tcl``
     - ``10_grt.odb``
     - diodes at the SRAMs, routing guides, antenna diodes, filler cells
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``11_drt.odb``
     - the router on Metal2 to TopMetal1, to no violations
   * - ECO
     - ``flow/eco.tcl``
     - ``12_eco.odb``
     - three rounds (``12_eco1``, ``12_eco2``, ``12_eco``), each on the extraction of the route before it: slew, load, setup and hold repaired, then only the changed nets routed again; antenna diodes from the second round on; filler cells in the last
   * - ECO, last step
     - ``flow/eco_last.tcl``
     - ``12_eco_last.odb``
     - on the extraction of the last round's route: clock nets with detoured wires routed again, leaves that capture setup misses clocked later, SRAM pins near their limits buffered, setup and hold repaired; only the changed nets routed again, antenna check and diodes, filler cells
   * - ECO, first fix step
     - ``flow/eco_fix.tcl``
     - ``12_eco_fix.odb``
     - on the extraction of the last step's route, in a session of its own: setup (margin 0.05 ns) and hold (margin 0.08 ns) repaired, the new and changed nets timed on estimated wire and the repair repeated on those estimates, then only the changed nets routed again, antenna check and diodes, filler cells
   * - ECO, second fix step
     - ``flow/eco_fix2.tcl``
     - ``12_eco_fix2.odb``
     - on the extraction of the first fix step's route: leaves that capture setup misses, and clock gates whose enable misses setup, clocked later by buffers ahead of their driver or ``CLK`` pin, within the launch and hold slack of the registers below; hold repaired (margin 0.08 ns), and cells resized where setup still misses; then only the changed nets routed again, antenna check and diodes, filler cells
   * - ECO, sizing step
     - ``flow/eco_fix3.tcl``
     - ``12_eco_fix3.odb``
     - on the extraction of the second fix step's route, read ahead of the constraints as sign-off reads it: drivers over their capacitance limit sized up to the next drive; SRAM pins within 3% of the macros' 0.5952 ns edge limit or 5% of their 64 fF load limit, diodes counted, seen to (the driver of such an input sized up to the next drive, and each diode on such an output's net that stands more than 20 um from every other load moved beside the nearest load; an SRAM output still over its limit is left for sign-off to judge); and cells resized in place for setup (margin 0.05 ns) where setup misses, no new buffers and no hold repair; then only the nets on the resized cells' pins routed again, antenna check and diodes, filler cells; each fix step and the sizing step pass their database on unchanged where its extraction already meets their targets
   * - Final
     - ``flow/final.tcl``
     - ``final.odb``
     - port net names, supplies, DEF and netlists
   * - Stream
     - ``flow/route.mk``
     - ``final.gds``
     - KLayout merges the kit's cell and SRAM layouts into the DEF

From the clock tree on, the flow reads ``build/fsync/sdc/tree.sdc``. It holds the functional clocks, the port budgets and the crossings, with ``scan_en``, ``test_mode`` and ``bist_mode`` left free so that repair sees the shift paths. ``constraints/flow_test.sdc`` bounds those three inputs by the 40 ns shift period. Every sign-off mode holds them constant, and at the functional periods their trees across the block started 4.8 ns late once the clock tree had latency.

Clock tree
~~~~~~~~~~

Each root gate (the ``fsync_clock_gate`` instances whose clock pin is on a clock port) is placed with its enable flip-flop abutting it in rows just inside the clock port: eleven beside ``core_clk`` on the north edge and eight beside ``vid_clk`` on the south edge. The gated branches then start from the same point as the ungated one. A bank gate on a root net has its enable from logic rather than from a flip-flop of its own, and is left to placement beside its bank.

The SRAM clock pins are taken off their nets before the tree is built. Once the tree exists, each pin joins the ungated tree net whose driver is nearest in time to 0.5 ns before the mean clock arrival of the registers that drive that SRAM port, among nets that have fewer than eight sinks and lie within 800 um. Finding R11 of the Design review asks for this lead because the SRAM inputs need up to 1.05 ns of hold at the slow corner. The SRAMs join existing tree nets, so no clock buffers crowd the macro clock pins. ``flow/clock_procs.tcl`` holds these procedures and the report of the lead that each port reaches.

The tree has an sg13g2_buf_16 at each root, sg13g2_buf_8 in its branches and sg13g2_buf_4 at its leaves, in clusters of at most eight sinks within 60 um (the kit's fanout limit binds clock nets too), with buffers up to 200 um apart and no dummy loads. A tree with buffers up to 800 um apart had 72.1 mW of virus power (run record "Wider grid, smaller clock tree and the routed ECO") against 154.5 mW for the first tree (sixteen-drive buffers every 200 um with dummy loads, run record "First routed block and whole sign-off run"), but it left the small trees of ``vid_clk``'s registers and the configuration registers without buffers between root and leaves (fanout 32 and 16) and drove flip-flops hundreds of microns from their branch buffers, with edges up to 530 ps at the typical corner. After the tree is built, ``buffer_clock_sinks`` in ``flow/clock_procs.tcl`` gives every clock net that still has more than eight sinks, or a sink farther than 300 um from its driver, a four-drive buffer for each group of up to eight nearby sinks and eight-drive repeaters every 250 um back to the driver. A root gate's output gets a sixteen-drive buffer beside the gate first, because the gate's own drive is weak and its tree's root buffer can stand 1 mm away. The constraints are then read again with ``::clock_tree_built`` set, so that the port budgets follow the built tree, and setup and hold are repaired at the slow and fast corners. Setup repair strings long chains of single-fanout rebuffer cells along some paths (40 in a row on the DPLL phase update, run record "First routed block and whole sign-off run"), so chained rebuffer cells are removed and setup is repaired again without new buffers before hold is repaired.

Routing
~~~~~~~

Signals and clocks route on Metal2 to TopMetal1. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of the layers above, because the cells' pin access crowds the lower layers. Diodes (sg13g2_antennanp) are inserted where global routing predicts an antenna violation, with a ratio margin of 40 (a margin of 20 left 67 nets over the ratio after detailed routing, run record "First routed block and whole sign-off run"), and the rows are then filled with sg13g2_fill_1 to _8. Decap cells are not used, because they break rule M1.b beside some cells.

The SRAMs' LEF views carry the gate area of each input but none of the macro's own wiring, which takes up to 41% of the antenna ratio, and a driver inside an SRAM can be joined to its pin only on a high layer. Global routing and check_antennas therefore cannot see every antenna of an SRAM net. After the repair below, a diode is placed beside every SRAM input, just outside the 20 um halo, and beside every gate that an SRAM output drives (4,520 diodes on the present placement), and the rows are legalized again. The last ECO step counts the diodes in the load and edge of each SRAM pin, as sign-off does, when it picks the pins to buffer, and when it buffers an SRAM output the diodes move to the buffer's net with the gates that they protect. ``scripts/antenna_strict.py`` checks the final GDS with each diode and driver counted only from the layer that joins it (Final database below).

Slew and load are repaired on the global route's parasitics, with 10% margin, and the moved and new cells' nets are routed again incrementally. Setup repair on these parasitics ran for 100 minutes at this size without finishing its first pass, so setup and hold wait for the ECO stage. Detailed routing runs to no violations, and its wires stand in the final layout except on the nets that the ECO stage changes.

Wire model
~~~~~~~~~~

Every stage estimates wires with ``flow/wire_rc.tcl``, whose per-layer, per-cut and placement values ``scripts/fit_wire_rc.py`` fitted to the extraction of a routed layout with sign-off's rules, cut resistances and capacitance scaling (run record "Wire model fitted to the routed extraction"). The platform's values read setup about 1 ns too optimistic after the clock tree and 0.32 ns at global route, mostly because they give Metal5 less than half its extracted capacitance. The fitted values read 0.13 ns optimistic after the tree and 0.15 ns pessimistic at global route on the same layout. The file is generated and must be fitted again if the routing layers or their adjustments change.

ECO on the routed block
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` extracts the detailed route with the kit's rules (``IHP_rcx_patterns.rules``) and the same resistance per cut that sign-off's extraction sets, and reads the result for each corner with sign-off's capacitance scaling: 1.12 at the slow corner and 0.88 at the fast one, the capacitance units of sign-off's own parasitics. On the routed database of the first whole sign-off run (run record "First routed block and whole sign-off run"), this view gave the same worst setup slack as sign-off (-0.899 ns, TNS -50.82 ns) and -0.286 ns of hold at the fast corner. Extraction runs in an OpenROAD session of its own (``flow/extract.tcl``), because it rewrites every wire of the database in memory and drops the router's patch wires.

The stage runs in three rounds, each a flow stage of its own that starts from the database of the round before: the first on the detailed route (``12_eco1``), the second on the first round's route (``12_eco2``) and the third on the second round's route (``12_eco``). A round's repair sees its own new nets (hold buffers, SRAM clock taps and their repeaters) only as estimates, so its route can read worse than its repair: on the release run's first-round database, the second round's repair view read setup +0.001 ns and hold +0.08 ns, and the extraction of its route -0.083 ns and -0.002 ns (run record "Routed second round with the SRAM clock taps"). The next round repairs what is left on the extracted wires.

On these parasitics each round removes the filler cells, sizes up the clock buffers whose edge is over 0.12 ns at the slow corner, clocks early capture leaves later (see "Last step"), and repairs slew and load with 10% margin (20% for load in the last round, since sign-off's extraction read 303.9 fF on a net against a limit of 300 fF where the stage's own extraction and a 10% margin found no miss), then setup with 0.05 ns of margin, then hold with 0.05 ns (0.08 ns from the second round on). Every cell that it adds or resizes answers a miss that the resizer reports. Only new and resized cells are legalized, and every other cell is locked in place.

Before the repair, each SRAM clock pin that leads its input registers by less than 0.3 ns is hung again on the ungated tree net whose driver is nearest in time to a 0.5 ns lead, among nets with fewer than eight sinks within 400 um. Where that still leaves the pin less than 0.3 ns ahead, the pin gets a tap buffer of its own, placed 22 um beyond the macro edge nearest the pin (outside the 20 um halo) and fed from an earlier net of the same ungated tree. A repeater beside that net's driver drives the feed wire, so that the net's other sinks keep their arrival. Of the five nets that a rough wire cost ranks nearest the target, the one that brings the pin nearest the 0.5 ns lead while delaying the net's other sinks least is kept, and the tap's size is then picked by its timing with its nets estimated as placed. The stage logs every pin that it moves and every tap that it adds.

A clock buffer is sized up only where the larger cell fits on its own spot, in the room that the removed filler cells leave to its right, and it stays locked during legalization. When legalization moved sized-up buffers instead, the incremental global route laid their nets anew among the round's other changed nets, and on the first round of the run of 6449169 every one of the 27 clock nets that came back detoured (up to 2,380 um of wire between pins 428 um apart) had such a driver (run record "Clock buffers sized up in place"). After the global route, the round logs every clock net whose guides span more than twice its pins' box. In ECO routes, clock nets between buffers keep to Metal4 and up.

Global routing runs in increments from before the repair, so that it follows every net that the repair changes. The wires of each net whose pins changed, or whose cells moved or were resized, then come off, and the changed nets are routed globally. From the second round on, diodes are then inserted wherever the global routes of the changed nets, or the wires of the others, break the antenna ratio with a margin of 40, so that one detailed route lays the changed nets and the diodes together while every other wire stays. Where ``check_antennas`` still finds a net over the ratio on the new wires, diodes are inserted and the router runs once more, up to three times, since a diode's route moves its neighbours' wires. This repair after the route cannot be left out, because the global routes of some long nets read a tenth of the ratio that their detailed wires reach. The last round ends with filler cells, writes the database, and then extracts the wires again and reports the slack on them. The database is written first because extraction drops the router's patch wires. When it was written after extraction, an earlier layout of this stage broke the minimum-area rule 18,904 times in sign-off's routing check (run record "Wider grid, smaller clock tree and the routed ECO").

To judge a change to the stage in minutes rather than hours, set ``FSYNC_ECO_TRIAL`` in the environment: the round then ends after its global route and diodes, and writes no database.

The router cannot read back wires that an extraction has rewritten. Extraction rewrites each net's wire in the database, and where a path turns into the truncated end (extension 0) that the router gives a wire on an off-grid SRAM or port pin, the router's reader joins the two legs into one diagonal segment, because it starts a new segment at a turn only where the next point has no extension. ``detailed_route`` then stops with DRT-1010 (non-orthogonal wire). The first ECO layout, saved after its final extraction, has 2,316 such paths on 2,282 nets, and the router's own database of the first route has none (run record "Incremental routed ECO"). The stage extracts in a session of its own, so its routing session never sees such a path. As a guard, ``scripts/def_misread.py`` lists any such nets in a DEF of the routed block, and the stage routes them again with the changed ones.

Last step
~~~~~~~~~

``flow/eco_last.tcl`` (stage ``12_eco_last``) works on the extraction of the third round's route. It hangs late port register leaves on taps, routes again detoured clock nets, clocks early capture leaves later, and buffers SRAM pins near their limits. The leaf step also runs in every round, before the repair.

Before clock buffers were sized up in place, a round let legalization move a resized clock buffer and routed its nets again among the finished wires. On the first round's route of the run of 22 December in the evening (run record "Leaf clocks and detoured clock nets"), ``clksink_net_146556636``, a 420 um net between two sink buffers that the detailed route had laid on Metal4 and Metal5 with 52 points, came back on Metal2 and Metal3 with 360 points and 0.487 pF. The buffer that it drives switched 1.0 ns after its driver, and the worst setup path of that route (-0.973 ns, TNS -1,034 ns) was launched 1.2 ns late through it. The step, and every round, takes the wires off each clock net whose wire delay to some load is over 0.1 ns plus 0.1 ns per millimetre of its pins' spread. Note that this alone does not shorten such a net: the incremental global router keeps the route of a net whose pins stay in their grid cells, and the detailed router follows it again (run record "Clock buffers sized up in place").

Most setup misses after the rounds end on registers whose leaf clock arrives early within their branch (``u_aligner.g_partial`` and ``u_video_out`` FIFO storage leaves of the flow branches at about 4.1 ns, against 5.2 to 5.8 ns at the launching registers of the shared branch). For each leaf net that clocks registers with a setup miss at D, the step puts a chain of two-drive buffers ahead of the leaf's driver (or, where the leaf net also feeds other cells, a four-drive buffer for its registers alone), one buffer at a time, until the misses meet a 0.03 ns margin, up to ten buffers. It stops earlier where the setup slack of the paths that the leaf's registers launch would fall below the margin, or the hold slack of any of their inputs below -0.2 ns; hold repair then mends those inputs, mostly scan inputs from the neighbouring register of the chain. A buffer that overshoots comes out again. A miss launched by a register that is clocked through one of the detoured clock nets is left to that net's new route, since the timer still sees the detour when the leaves are chosen. On the extraction of the detailed route of the same run, this took setup from -0.434 ns (TNS -80.17 ns) to -0.049 ns (TNS -0.11 ns) with 778 buffers on 368 leaves, in the repair's view before any route.

The rounds hang a late port register's leaf on an earlier net of its tree only where that net drives fewer than eight loads, and on the release run's third round 13 leaves of the shared branch found none (port registers up to 1.08 ns after the mean of ``core_clk``). The step feeds each such leaf buffer from an eight-drive tap beside the driver of the first upper net that has room and is early enough, with four-drive buffers after it, at most 200 um apart along the line to the leaf, until the leaf's registers arrive within 0.1 ns of the clock's mean. In the release run this brought port register skew to 0.494 ns against the limit of 0.5 ns, but the two upper nets that took 13 of the 15 taps then drove eight loads each and clocked the rest of the shared branch later (run record "Release 1.0 run from a clean checkout").

Sign-off's extraction read two SRAM pins over their limits that the third round's own extraction had read just under them (run record "Three ECO rounds from a clean checkout"). The step buffers every SRAM pin whose edge is within 3% of the macros' 0.6 ns or whose load is within 5% of their 64 fF in its own extraction, as the rounds buffer the pins over the limits.

Setup is then repaired with 0.05 ns of margin and hold with 0.08 ns, as in the rounds, and the changed nets are routed with the rounds' antenna loop.

Final database
~~~~~~~~~~~~~~

Placement repair can move a port onto a new net and leave the port's name on the register's net, which the written netlist would then join to the port (``mem_wstrb[11]``, whose 32 strobes share one register). The final stage gives every port's net its port's name before it writes the database, the DEF and the netlists. The GDS is streamed by the flow's ``def2stream.py`` with a KLayout technology file written beside the DEF, because KLayout finds the LEFs relative to the DEF's folder.

Sign-off's antenna check reads the LEF views, so it sees neither the SRAMs' own wires nor the layer on which a diode or driver joins a net, and the kit's antenna deck exempts every net that any diffusion joins. ``scripts/antenna_strict.py`` runs a copy of the kit's deck, made at run time outside the repository, in which a layer's area is left out only where a diode or driver is already joined to the gate through that layer and those below it. It judges each gate at its worst metal layer. Ratios up to 220 against the limit of 200 stand, as the sign-off tool's notes for this copy allow, and any ratio above 220, or any via marker, fails. The own checks run it on the final GDS (over half an hour), and ``make test`` runs it on three probe layouts from ``scripts/antenna_probe.py``. The probe with a bare 400 um Metal2 wire on an inverter input and the probe whose diode joins the wire only through Metal3 must fail (ratio 331), and the probe whose diode joins on Metal2 must pass. The kit's deck passes the Metal3 probe.
