Diodes at the SRAMs and the strict antenna check
================================================

The GDS of 765541f breaks the antenna rule on one net once the metal and gates inside the SRAM macros are counted: ``u_staging_ram[3].u_ram.u_macro/A_ADDR[6]`` (net ``net55035``) at a ratio of 240 against 200 on Metal5. ``signoff``'s antenna check and the flow's ``check_antennas`` read the SRAMs' LEF views, which give each input's gate area but none of the macro's own wiring, and that wiring takes up to 41% of the limit. The kit's antenna deck passes the net too, because it exempts any net that a diffusion joins on any layer, even one that only a higher metal joins to the gate.

Fix
---

Global routing (``flow/global_route.tcl``, commit aebc8fb) now places an sg13g2_antennanp beside every SRAM input, just outside the 20 um halo, and beside every gate that an SRAM output drives, after the slew and load repair and before ``repair_antennas``. It legalizes the rows and routes the new pins incrementally. In the run below it placed 4,508 diodes::

    global_route: 4508 diodes beside SRAM inputs and the gates that SRAM outputs drive

When the last ECO step buffers an SRAM output, it now moves the diodes with the loads to the buffer's net (``flow/eco_last.tcl``), so that each diode stays on the net of the gate beside it. Before, the diodes stayed on the SRAM's net, which would then keep its wires to the far gates. On a placed trial the diodes added 2% to the legalized wire length and moved other cells by 0.2 um on average.

The strict check
----------------

``scripts/antenna_strict.py`` makes a copy of the kit's deck at run time, outside the repository, in which a layer's area is left out only where a diode or driver is already joined to the gate through that layer and those below it. It judges each gate at its worst metal layer. A ratio up to 220 stands, as the notes of ``signoff help closing`` allow for this copy, and anything above it fails. The own checks run it on the final GDS. ``make test`` runs it on three probe layouts from ``scripts/antenna_probe.py``, each a 400 um Metal2 wire on an inverter input:

.. list-table::
   :header-rows: 1

   * - Probe
     - Strict check
     - Kit's deck
   * - No diode
     - FAIL, ratio 331.3 on Metal2
     - 12 markers
   * - Diode joined only through Metal3
     - FAIL, ratio 331.3 on Metal2
     - 0 markers
   * - Diode joined on Metal2
     - PASS
     - not run

Run
---

``make route FSYNC_THREADS=10`` in a fresh clone of aebc8fb (``/var/cache/clean/fsync``, empty build folder), started at 11:59 on 26 December. The later commits of the day change only the bench, the documents and the own checks, none of them a stage input. Stage by stage (setup and hold at the slow corner on each stage's own extraction or estimate, as its log gives them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - ``1_synth`` to ``6_pdn``
     - 184
     -
   * - ``7_gpl``, ``8_dpl``
     - 594, 343
     -
   * - ``9_cts``
     - 3,117
     -
   * - ``10_grt``
     - 317
     - 4,508 SRAM diodes, then 268 diodes from ``repair_antennas``; 0 overflow
   * - ``11_drt``
     - 1,583
     - 0 violations, 9,792,040 um of wire
   * - ``12_eco1``
     - 1,384
     - extraction: setup -0.216 ns, hold -0.264 ns; 681 hold buffers
   * - ``12_eco2``
     - 2,118
     - extraction: setup -0.457 ns; 2,112 hold buffers; 0 antenna nets after two checks
   * - ``12_eco``
     - 2,908
     - extraction: setup -0.052 ns, hold +0.034 ns; 0 antenna nets after three checks
   * - ``12_eco_last``
     - 2,062
     - 7 SRAM pins buffered (five outputs); extraction: setup -0.049 ns, hold +0.079 ns; 0 antenna nets

Strict check on the stages
--------------------------

Each stage's database was written to DEF and streamed with the kit's cell and SRAM layouts as the final stage does, in a scratch folder, and checked with ``scripts/antenna_strict.py``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Deck time
   * - ``11_drt``
     - FAIL: 111 gates over 200, 81 of them over 220 (worst 608.8 on Metal5), on ordinary nets only
     - 2,232 s at 4 threads
   * - ``12_eco``
     - PASS: 4 gates over 200 and none over 220 (200.4 on Metal4 and 200.2 on Metal3, two nets)
     - 2,488 s at 6 threads
   * - ``12_eco_last``
     - PASS: the same 4 gates over 200, none over 220
     - 2,564 s at 4 threads

No gate inside an SRAM is among the markers of these layouts. In ``11_drt`` three of the flagged flip-flops have an input on a net that also drives an SRAM pin, and the markers do not tell which input is over. The four gates that stand in ``12_eco`` and ``12_eco_last`` belong to ``u_frame_pointers._21302_`` and ``_2248_`` (located in ``12_eco_last.odb``), whose input nets reach no SRAM pin. The last ECO step's buffers at seven SRAM pins left the result unchanged. The misses of ``11_drt`` lie on nets that the ECO rounds' antenna loops have not yet reached: ``check_antennas`` on the same database read 46 nets over the ratio, among them ``_0734_`` at 237.68 on Metal4 for ``place56798/A``, which the strict check puts at 238.4. The three ECO rounds repair them.

Where the run stopped
---------------------

The fix steps read, on their own extractions:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - ``12_eco_fix``
     - 2,167
     - extraction of the last step's route: setup -0.026 ns; result setup -0.120 ns, hold +0.019 ns, 0 antenna nets
   * - ``12_eco_fix2``
     - 2,096
     - one leaf and three clock gates clocked later; miss at ``u_scheduler.u_write_buffer.mem_wdata[146]`` not repaired on the estimates (-0.120 ns); result setup -0.127 ns, hold +0.053 ns, 0 antenna nets
   * - ``12_eco_fix3``
     - stopped after 184 s
     - extraction read ahead of the constraints: setup -0.203 ns, hold +0.053 ns; five drivers over their capacitance limit

The sizing step stopped with an error::

    eco_fix3:   157 s  u_frame_pointers.flow_clock_enable[7]$_DFF_PN0_/Q drives 310.0 fF against 300.0 fF
    eco_fix3:   157 s  u_staging_ram[2].u_ram.u_macro/A_DOUT[32] drives 70.0 fF against 60.0 fF
    eco_fix3:   157 s  u_readahead_ram[1].u_ram.u_macro/A_DOUT[38] drives 70.0 fF against 60.0 fF
    eco_fix3:   157 s  u_readahead_ram[2].u_ram.u_macro/A_DOUT[16] drives 70.0 fF against 60.0 fF
    eco_fix3:   157 s  u_staging_ram[2].u_ram.u_macro/A_DOUT[18] drives 70.0 fF against 60.0 fF
    Error: eco_fix3.tcl, 120 eco_fix3: no drive strength in RM_IHPSG13_1P_256x64_c2_bm_bist

Those loads and limits are the timer's report at two digits. The step now asks for four (``flow/eco_fix3.tcl``, ``overloaded_pins``), and a rerun of it in a scratch folder on this run's ``12_eco_fix2.odb`` (4 threads, stopped after the sizing) read the same five pins at 314.7 fF against 300 fF and 67.9, 66.9, 66.0 and 65.1 fF against the macros' 64 fF. An SRAM output over its limit now stays as it is, with a line in the log, and the step goes on, so that sign-off judges it.

The sizing step counts the diodes in each pin's load, as sign-off does, but the last step set them aside when it picked the SRAM pins to buffer, so the diode beside each gate that an SRAM output drives went unseen. The last step now keeps them on their nets for that report (``flow/eco_last.tcl``, ``pins_report``). A trial of the changed step in a scratch folder on this run's ``12_eco.odb`` read::

    eco_last:   176 s  12_eco extracted, the macros' limits: ... 37 SRAM pins over 0.600 ns or 64.0 fF
    eco_last:   178 s  12_eco extracted, with the margins: ... 72 SRAM pins over 0.582 ns or 60.8 fF

against 4 and 7 pins with the diodes set aside. The 37 are 33 ``A_BIST_DIN`` inputs with edges up to 0.620 ns and four ``A_DOUT`` outputs. The trial was stopped at the end of the session, before it buffered them, and no later stage has run with the change.

``runs/routed_sram_diodes.png`` is the second fix step's database (``12_eco_fix2.odb``) drawn by ``flow/picture.tcl``.

Not run
-------

- This run made no ``final.gds``, so neither ``signoff`` nor the own checks judged a layout of it. The run record "First finished layout with diodes at the SRAMs, and its sign-off run" gives the stages from the last step on, rerun in the same build folder.
- The setup miss of the fix steps (-0.127 ns on their extraction, -0.203 ns with the extraction read first) was not traced further. The earlier layout of 765541f met setup by 2 ps on the same RTL, so this run is a new sample of the same flow (run record "Whole run from a clean checkout with the fix steps").
- The run took 5 h 22 min from an empty build folder to the stop in the sizing step at 10 threads, so a whole run of the present flow with ``signoff`` after it does not fit in one session.
