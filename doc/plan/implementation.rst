Implementation after placement
------------------------------

The flow continues from the placed database ``8_dpl.odb`` in four OpenROAD stages and a stream step, each restarted only when the content of its inputs changes:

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
     - routing guides, antenna diodes, filler cells
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``11_drt.odb``
     - wires and vias on Metal2 to TopMetal1, antenna check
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

Each root gate (the ``fsync_clock_gate`` instances whose clock pin is on a clock port) is placed with its enable flip-flop abutting it in rows just inside the clock port: eleven beside ``core_clk`` on the north edge and eight beside ``vid_clk`` on the south edge. The gated branches then start from the same point as the ungated one.

The SRAM clock pins are taken off their nets before the tree is built. Once the tree exists, each pin joins the ungated tree net whose driver is nearest in time to 0.5 ns before the mean clock arrival of the registers that drive that SRAM port, among nets that have fewer than eight sinks and lie within 800 um. Review finding R11 asks for this lead because the SRAM inputs need up to 1.05 ns of hold at the slow corner. The SRAMs join existing tree nets, so no clock buffers crowd the macro clock pins. ``flow/clock_procs.tcl`` holds these procedures and the report of the lead that each port reaches.

The tree is built with sg13g2_buf_4, _8 and _16, leaf clusters of at most eight sinks (the kit's fanout limit binds clock nets too) and a buffer every 200 um on long branches. The constraints are then read again with ``::clock_tree_built`` set, so that the port budgets follow the built tree, and setup and hold are repaired at the slow and fast corners. Setup repair strings long chains of single-fanout rebuffer cells along some paths (40 in a row on the DPLL phase update), so chained rebuffer cells are removed and setup is repaired again without new buffers before hold is repaired.

Routing
~~~~~~~

Signals and clocks route on Metal2 to TopMetal1. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of the layers above, because the cells' pin access crowds the lower layers. Diodes (sg13g2_antennanp) are inserted where global routing predicts an antenna violation, and the rows are then filled with sg13g2_fill_1 to _8. Decap cells are not used, because they break rule M1.b beside some cells.

Repair on the global route's estimates did not finish a first pass in ten minutes at this size, so global routing repairs nothing. Timing that the routed database misses is repaired by an ECO on extracted parasitics.

Final database
~~~~~~~~~~~~~~

Placement repair can move a port onto a new net and leave the port's name on the register's net, which the written netlist would then join to the port (``mem_wstrb[11]``, whose 32 strobes share one register). The final stage gives every port's net its port's name before it writes the database, the DEF and the netlists. The GDS is streamed by the flow's ``def2stream.py`` with a KLayout technology file written beside the DEF, because KLayout finds the LEFs relative to the DEF's folder.
