Clock buffers sized up in place
===============================

The run of 6449169 (run record "Leaf clocks and detoured clock nets") lost 0.7 ns of setup to clock nets that the first ECO round routed again with long detours. These trials found the cause and checked the fix on that run's detailed route, before the fix went into a whole run. Every trial ran round 1 (``flow/eco_first.tcl``) in a scratch folder at five threads on a copy of that run's ``11_drt.odb``, beside other work, on 23 December from 00:47.

Clock layers alone
------------------

The first change held clock nets between buffers to Metal4 and up in the ECO's global route (``set_routing_layers -clock Metal4-TopMetal1``) and clocked early capture leaves later inside round 1, with the round's clock buffer sizing unchanged. Round 1 took 2,144 s with 977 cells added (766 hold buffers) and 2,128 nets routed again, and its detailed route ended with 0 violations. A trial of round 2 on that route then read:

::

   eco_second:   116 s  extracted: setup worst -0.774 ns, total -794.92 ns; hold worst -0.558 ns, total -28.05 ns
   eco_second:   158 s  clock net clksink_net_146556636: 0.453 ns from its driver to a load over a 428 um spread
   eco_second:   159 s  27 clock nets with detoured wires

The layer range held, but the detours grew. ``clksink_net_146556636`` now ran 2,380 um on Metal4 and Metal5 (242 points) between pins 428 um apart, against 838 um (52 points) in the detailed route. Its global route guides spanned x 1,101.6 to 1,843.2 um and y 1,116.0 to 1,792.8 um, against x 1,800.0 to 2,052.0 um in the detailed route, so the global router, not the detailed router, laid the detour.

Cause
-----

A comparison of ``11_drt.odb`` with the round's database showed that every one of the 27 detoured nets is driven by a clock buffer that the round sized up (``upsize_slow_clock_drivers``) and that legalization then moved, since the wider cell no longer fitted among its locked neighbours. A moved pin makes the incremental global route lay the net anew among all other routes. Probes on ``11_drt.odb`` in a session of their own gave the other half of the picture:

.. list-table::
   :header-rows: 1

   * - Probe
     - Guides of ``clksink_net_146556636``
   * - Wire taken off, global route adjustments as in the flow, and with every adjustment at 0
     - unchanged (26 guides, x 1,800.0 to 2,052.0 um); the incremental router keeps the route of a net whose pins stay in their grid cells
   * - Its driver moved alone to where round 1 put it, both adjustment settings
     - 19 guides, x 1,800.0 to 1,843.2 um, no detour

A single moved buffer gets a short route; the detours come from routing the moved clock nets together with the round's 1,600 to 2,100 other changed nets. This also explains why the two versions of the last step (wires taken off, and a pin joined again) left the same detours: in both the pins stayed in their grid cells, so the router kept the detoured guides.

Fix and trial
-------------

``resize_in_place`` in ``flow/eco_procs.tcl`` now gives a cell the larger master only where it fits on its own spot, growing to the right into the room of the removed filler cells, and keeps such cells locked in legalization. ``report_clock_guide_detours`` logs each clock net whose guides span more than twice its pins' box plus 50 um after the incremental global route. On the detoured database above it lists 25 nets; on the trial below it lists none.

The trial of round 1 with the fix (``FSYNC_ECO_TRIAL``, which ends after the global route):

::

   eco_first:   198 s  pass 1: 8 clock buffers with edges over 0.120 ns sized up, 77 without room kept (worst edge 0.196 ns)
   eco_first:   691 s  round 1 repaired: setup worst 0.003 ns, total 0.00 ns; hold worst 0.050 ns, total 0.00 ns
   eco_first:   728 s  round 1: 793 cells added (633 hold buffers), 24 resized
   eco_first:   737 s  round 1: 0 clock nets whose global route reaches beyond twice their span

.. list-table::
   :header-rows: 1

   * - Round 1 on the detailed route of 6449169
     - Clock buffers sized up (moved)
     - Cells added
     - Clock nets with detoured guides
   * - Before (run of 6449169)
     - 85 (moves not logged)
     - not logged
     - not logged (22 over the wire delay limit by timing)
   * - Clock layers alone
     - 85 (27 of the detoured nets' drivers moved)
     - 977
     - 25 (27 by timing)
   * - Sizing in place
     - 8 (0 moved)
     - 793
     - 0

The 77 buffers left at their size have edges up to 0.196 ns at the slow corner in the repair's view. Sign-off limits clock edges to 150 ps at the typical corner; the whole run that follows judges it. The trial ended before the detailed route, so its routed slack was not read here.
