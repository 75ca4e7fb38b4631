ECO second round with SRAM clocks hung again, SRAM pin buffers and a diode round on the new wires
================================================================================================

This run repeats the ECO's second round of the run record "ECO in two rounds, port register skew and the shared storage branch" on the same input, a copy of that run's first-round database (``12_eco1.odb``), with the stage's new steps of commit ef8c278. It ran in a build folder of its own with 4 threads from 00:22 to 03:23 on 22 December 2026, beside the release run. The commands were those of ef8c278; the run started from the working tree just before that commit, which only moved two comment lines. ``signoff`` has not judged this layout, so its figures are the stage's own extraction with sign-off's rules, which matched sign-off to the picosecond on the earlier second round.

Causes
------

Sign-off of the earlier second round (21:57 on 21 December) left four kinds of miss, each traced to the ECO:

- Setup, -0.524 ns on 54 endpoints. The read clock pin of ``u_ingress_ram[1]`` arrived at 5.98 ns, 0.36 ns after its input registers. The tree stage hangs each SRAM clock pin about 0.5 ns ahead of its input registers, but the ECO moved the shared storage branch and re-hung leaves, and nothing moved the SRAM clock pins with them. Eleven of the 32 SRAM clock pins led their input registers by less than 0.3 ns after the first round.
- Four ``A_DOUT`` pins over the macro's 64 fF and one ``A_DIN`` pin over its 0.595 ns edge. Repair buffered 20 of the 24 capacitance misses that it found and left these.
- 15 antenna nets. The round chose its diodes on the wires before its route, and the 1,107 nets that it routed again were only checked afterwards.
- Hold, -0.008 ns at the fast corner, after a repair to +0.050 ns in the round's own view.

Fixes
-----

The round now hangs every SRAM clock pin that leads its input registers by less than 0.3 ns again, on the net of its ungated tree nearest in time to a 0.5 ns lead within 400 um, with the chosen net's driver sized up to at least ``sg13g2_buf_8``. It then buffers each SRAM pin over its slew or load limit with an ``sg13g2_buf_4`` placed 22 um outside the macro (an output pin's buffer drives every load, an input pin's buffer drives the pin alone). After its route it checks the antenna ratio on the new wires, repairs with diodes and routes the diode nets. Its hold margin is 0.08 ns instead of 0.05 ns.

The stage's own lines:

::

   eco_second:   505 s  SRAM clock u_ingress_ram\[1\].u_ram.u_macro/B_CLK at 5.979 ns, input registers at 5.624 ns, lead -0.355 ns: hung again from core_clk
   clock_tree: u_ingress_ram\[1\].u_ram.u_macro/B_CLK on clksink_net_114156255 (driver at 5.692 ns, 315 um away), target 5.124 ns
   eco_second:   510 s  11 SRAM clock pins hung again
   eco_second:   568 s  5 SRAM pins over their slew or load limit buffered
   eco_second:   749 s  round 2 repaired: setup worst -0.191 ns, total -1.27 ns; hold worst 0.080 ns, total 0.00 ns
   eco_second:   799 s  round 2: 1113 cells added (1106 hold buffers), 130 resized
   eco_second:  7034 s  round 2: detailed route with 0 violations
   eco_second:  7076 s  round 2: 20 nets over the antenna ratio on the new wires
   eco_second: 10578 s  round 2 diodes: detailed route with 0 violations
   eco_second: 10616 s  0 nets over the antenna ratio after the second round
   eco_second: 10865 s  result: setup -0.268 ns (total -3.74), hold 0.014 ns (total 0.00), 1106 hold buffers, 0 slew, 0 capacitance and 0 fanout misses, 0 port registers over, 0 antenna nets, 2592 nets routed again, 10865 s

Results
-------

Both columns are the second round's own extraction of its finished route, on the same first-round database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round of commit c33381f (21:05 on 21 December, 11 threads)
     - This run (commit ef8c278, 4 threads)
   * - Setup, slow corner
     - -0.524 ns, TNS -10.13 ns
     - -0.268 ns, TNS -3.74 ns
   * - Hold, worst corner
     - -0.008 ns
     - +0.014 ns
   * - Slew, capacitance and fanout misses
     - 1, 5 and 0
     - 0, 0 and 0
   * - Antenna nets
     - 15
     - 0
   * - Port registers over 0.525 ns (derated view of the 0.5 ns limit)
     - 0
     - 0
   * - SRAM clock lead over the 32 SRAM clock pins
     - -0.359 to 0.624 ns
     - -0.080 to 0.617 ns
   * - Hold buffers added in the round
     - 374
     - 1,106
   * - Nets routed again
     - 1,107
     - 2,592, then the diode nets
   * - Time and peak memory
     - 2,885 s, 10.9 GB
     - 10,873 s, 10.4 GB (of which 3,502 s for the diode route)

The final database has 125,470 cells at 60.8% utilization with the macros (final stage run by hand on this round's database, 03:30).

.. image:: routed_eco_sram_clocks.png

What is left
------------

``u_ingress_ram[1]`` ``B_CLK`` still lags its input registers by 0.08 ns. No net of its tree within 400 um arrives early enough: the best one arrives at 5.692 ns against a target of 5.124 ns. The remaining setup miss is most likely that macro's read path, but the run did not print its worst path, and sign-off has not timed this layout. The next step is a tap buffer beside the pin, fed from a net higher up the tree, as the stage already does for late port registers. Hold repair with the wider margin added three times as many buffers, and with them 1.5 times as many nets to route again.

Not run: GDS, DRC, LVS and every ``signoff`` check of this layout. These steps are not yet in the release run (commit bd6ba80), whose ECO is that of the earlier record.
