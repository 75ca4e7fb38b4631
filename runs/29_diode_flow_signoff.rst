First finished layout with diodes at the SRAMs, and its sign-off run
====================================================================

The run of aebc8fb (run record "Diodes at the SRAMs and the strict antenna check") stopped in the sizing step. This record gives the rerun of the stages from the last ECO step on, the two changes to the sizing step that the rerun needed, the ``signoff`` run and the own checks of the finished layout, and what is still over its limits.

Run
---

``make route FSYNC_THREADS=10`` in the clone ``/var/cache/clean/fsync``, pulled to 9981cd7 and started at 18:33 on 26 December. Its build folder held the stages of the run of aebc8fb (synthesis to ``12_eco``, whose inputs are unchanged since), so make reran only ``12_eco_last``, whose script had changed in ee35506, and every stage after it. The clone was pulled to e8f270a during the first fix step and to eb9dfa5 before the sizing step began (20:39); both commits change only ``flow/eco_fix3.tcl`` and documents, so each stage ran the script that eb9dfa5 holds. ``make signoff FSYNC_THREADS=10 JOBS=8`` followed at eb9dfa5 (from 21:35), with the hand-off views and own checks beside the ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures (slow corner, each stage's own extraction or estimate)
   * - ``12_eco_last``
     - 1,551
     - 37 SRAM pins over the macros' limits and 72 within the margins on the third round's extraction, with the diodes counted; 72 buffered; 1 leaf clocked later, 50 hold buffers; extraction: setup -0.052 ns, hold +0.079 ns, 0 SRAM pins over the limits, 1 within the margins (``u_readahead_ram[2]`` ``A_DOUT[17]``, 63.3 fF); 0 antenna nets
   * - ``12_eco_fix``
     - 2,564
     - constraints read before the extraction: setup -0.052 ns; repair to -0.011 ns on the estimates, 4 hold buffers; 11 nets over the antenna ratio after the route, 23 diodes; extraction: setup -0.156 ns, hold +0.042 ns
   * - ``12_eco_fix2``
     - 3,534
     - three clock gates clocked later, 67 hold buffers; four antenna checks (4, 1, 1, 0 nets); extraction: setup -0.146 ns, hold +0.053 ns
   * - ``12_eco_fix3``
     - 2,402
     - extraction read first: setup -0.218 ns; 66 SRAM pins within the margins; one flip-flop and 12 drivers of SRAM inputs sized up, five diodes of four SRAM outputs moved beside their loads; 40 nets routed again, one antenna round; extraction: setup -0.001 ns, hold +0.054 ns, 43 SRAM pins within the margins
   * - ``final``, ``gds``
     - 13, 20
     -

The stages from the last step to the GDS took 10,084 s (2 h 48 min). Counted with the stages of the run of aebc8fb that it reused (synthesis to ``12_eco``, 12,548 s), the layout took 22,632 s (6 h 17 min) at 10 threads, over two sessions of one day, in one build folder whose stages all match eb9dfa5's inputs.

Sizing step
-----------

The first start of the sizing step in the run of aebc8fb printed the SRAM outputs' loads from the timer's report at two digits (``70.0 fF against 60.0 fF``). The step now asks for four digits (e8f270a). On that run's ``12_eco_fix2.odb`` the same five pins then read 314.7 fF against 300 fF and 67.9, 66.9, 66.0 and 65.1 fF against the macros' 64 fF. The step stopped with an error on an SRAM, since it has no other drive; it now leaves such a pin to sign-off, with a line in its log.

On the first fix step's route of this run, 60 SRAM pins were within the last step's margins of the macros' limits (3% of 0.5952 ns, 5% of 64 fF), read with the diodes on their nets as sign-off reads them. The inputs had edges up to 0.632 ns, each from an ``sg13g2_buf_1`` that drives up to eight SRAM pins and their eight diodes. The outputs read up to 76.0 fF, and on three of them the diodes stood 120 to 215 um beyond the net's one load: a buffer that the ECO rounds put in after the global-route stage had placed the diodes beside the gates that the buffer now drives, so the SRAM's net still ran to them. The sizing step (eb9dfa5) now sizes up the driver of each such input to the next drive, and moves each diode on such an output's net that stands more than 20 um from every other load beside the nearest load. A trial of the step on that database in a scratch folder (4 threads, stopped in the route) went through the sizing without error. In the run::

    eco_fix3:   224 s  place56997 sized from sg13g2_buf_1 to sg13g2_buf_2: drives u_staging_ram\[2\].u_ram.u_macro/A_BIST_DIN[63]
    eco_fix3:   225 s  diode sram_diode_3736 of u_staging_ram\[2\].u_ram.u_macro/A_DOUT[32] moved 183.5 um to wire82183
    eco_fix3:  2344 s  12_eco_fix3 extracted: setup worst -0.001 ns, total -0.00 ns; hold worst 0.054 ns
    eco_fix3:  2392 s  result: setup -0.001 ns, hold 0.054 ns, 0 antenna nets, 40 nets routed again, 3 SRAM outputs over their load limit before it, 2392 s
    eco_fix3:  2394 s  12_eco_fix3 extracted: 43 SRAM pins over 0.577344 ns or 60.8 fF

The moved diodes took ``u_staging_ram[2]`` ``A_DOUT[32]`` from 273.2 um of wire to 93.5 um. But the step's own route came out with 43 SRAM pins within the margins and 17 over the limits, most of them on nets that the step did not touch.

Why the SRAM pins move between routes
-------------------------------------

A net's wire changes between the ECO stages even where its pins and cells stay: the wires of the nets below, read from each stage's database with ``openroad -python`` (``dbWire.getLength``), and their wire capacitance from each stage's own extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - ``12_eco_fix2``
     - ``12_eco_fix3``
   * - ``net57003`` (``u_staging_ram[1]`` ``A_BIST_DIN[28]`` to ``[34]``, from ``place57009``)
     - 261.2 um, 39.1 fF
     - 278.2 um, 53.0 fF
   * - ``net58199`` (``u_staging_ram[0]`` ``A_DIN[53]``)
     - 271.8 um, 58.4 fF
     - 278.2 um, 69.1 fF
   * - ``u_readahead_ram[0].bist_dout[40]``
     - 278.9 um, 54.4 fF
     - 285.7 um, 66.0 fF
   * - ``u_readahead_ram[1].bist_dout[28]``
     - 284.5 um, 43.9 fF
     - 291.0 um, 58.7 fF

None of these nets is on a cell that the step changed, yet each has new wires (``net57003`` 154 wire entries in the second fix step's database, 173 in the sizing step's). The ECO's detailed route lays wires again beyond the nets that the step takes off, and the wire capacitance of such a net moved by 18 to 36% for 2 to 7% of length. A margin of 3% on the edge and 5% on the load, taken once in the last step, does not hold through three more routes.

Sign-off
--------

The ``signoff`` run of that ``make signoff`` (21:35 to 22:42) read::

    FAIL  electrical   19 of 28 items passed, 812 s
            fail slew/func/slow_1p08V_125C: 15 pins over; worst u_staging_ram[1].u_ram.u_macro/A_BIST_DIN[34] 0.668 ns (at most 0.5952), ...
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_readahead_ram[0].u_ram.u_macro/A_DOUT[40] 73.56 fF (at most 64), ...
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_readahead_ram[0].u_ram.u_macro/A_DOUT[40] 66.76 fF (at most 64)
            (the same in the shift and bist modes)
    FAIL  slack        58 of 60 items passed, 829 s
            fail setup/func/slow_1p08V_125C: -0.001239 ns (at least 0), u_aligner.state[27]$_DFFE_PN0P_/Q to u_aligner.burst_index[3]$_DFFE_PN0P_/D; 1 of 43002 endpoints miss, by 0.001239 ns in all
            fail setup/bist/slow_1p08V_125C: -0.001239 ns (at least 0), the same path
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  lvs          11 of 11 items passed, 1759 s
    PASS  routing      6 of 6 items passed, 2294 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  gatesim      24 of 24 items passed, 2566 s
    OPEN  mutants      1 of 2 items passed, 2825 s
    SIGNOFF FAIL fsync (not signed off): 25 passed; failed: slack, electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The 15 slew misses at the slow corner (``timing/func/slow_1p08V_125C/max_slew.rpt`` of the run) are seven ``A_BIST_DIN`` pins of ``u_staging_ram[1]`` at 0.668 ns (one net, ``net57003`` above), ``u_staging_ram[0]`` ``A_DIN[53]`` at 0.630 ns, three ``A_BIST_DIN`` pins of ``u_ingress_ram[2]`` at 0.603 ns, ``A_BIST_ADDR[7]`` and ``B_BIST_ADDR[7]`` of ``u_ingress_ram[0]`` at 0.600 ns, all against 0.5952 ns, and ``u_unpacker._10802_/Y`` driving 2.558 ns into ``u_unpacker._10809_/B`` against 2.507 ns. The three load misses are ``u_readahead_ram[0]`` ``A_DOUT[40]`` (73.56 fF), ``u_readahead_ram[1]`` ``A_DOUT[28]`` (66.27 fF) and ``u_staging_ram[0]`` ``A_DOUT[22]`` (65.30 fF), each driving a mux, a capture flip-flop and two diodes beside them. The setup miss is the sizing step's own figure (-0.001 ns). Each miss now has a row in ``signoff/pending``; the run above read the rows of eb9dfa5, which held only the mutants row.

Other figures of the run: hold +0.137 ns slow, +0.101 ns typical, +0.054 ns fast; setup +1.411 ns typical and +2.135 ns fast; clock slew 101.7 ps at the typical corner; port register skew 0.395, 0.296 and 0.279 ns; IR drop 1.093% on VDD and 1.089% on VSS (13.1 mV); virus power 251.8 mW; 139,660 placed cells, 63.6% utilization, 9,846,928 um of wire; coverage 97.1% of lines and 95.4% of branches; mutants 25 of 30 under the ``tool:`` row.

The strict antenna check on ``final.gds``, run in a scratch folder at 4 threads beside the ``signoff`` run (22:11 to 23:00)::

    antenna_strict: deck ran in 2763 s, exit status 0
    antenna_strict: 18 markers: Ant.b_Metal3 2, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4
    antenna_strict: stands, gate at (261.82, 1957.08): ratio 200.4 on Metal4 against 200
    antenna_strict: stands, gate at (261.82, 1955.42): ratio 200.4 on Metal4 against 200
    antenna_strict: stands, gate at (1922.25, 1819.40): ratio 200.2 on Metal3 against 200
    antenna_strict: stands, gate at (1921.37, 1821.00): ratio 200.2 on Metal3 against 200
    antenna_strict: 4 gates standing up to 220, none over
    antenna_strict: PASS

The four gates are at the places of the four that stood in the third ECO round's and the last step's layouts of the run before (``u_frame_pointers._21302_`` and ``_2248_`` there); they were not located again in this layout. No gate inside an SRAM is among the markers.

The own checks beside and after it (``build/signoff/own/summary.txt`` of the run)::

    floorplan      FAIL    45 s  check_floorplan: FAIL readahead band density 65.4%, above 65%
    scan_shift     PASS   432 s  scan_shift: PASS
    reset_xcheck   PASS    34 s  reset_xcheck: PASS
    power_ratio    PASS  1751 s  power_ratio: PASS
    w_latency      PASS   147 s  W_LATENCY: PASS
    handoff        PASS    43 s  check_handoff: PASS
    antenna_strict PASS  2925 s  antenna_strict: PASS
    ir_map         PASS    10 s  IR_MAP: PASS
    tap_currents   PASS     7 s  TAP_CURRENTS: PASS
    own_checks: floorplan fails and is not listed in signoff/pending
    own_checks: FAIL

The own checks' run of the strict check read the same 18 markers and four gates as the scratch run. The floorplan check's other bands read 61.8% (aligner), 59.4% (ingress) and 61.4% (west). The power ratio read 20.91 mW idle against 207.49 mW workload, 10.1% (9.8% with clock pins counted once); the hand-off models came within 1.7 ps of the block at every corner. ``make signoff`` ended at 23:14 (1 h 39 min) with status 1. The IR maps are ``runs/ir_vdd_diode_flow.png`` and ``runs/ir_vss_diode_flow.png``.

The layout picture is ``runs/routed_diode_flow.png`` (``build/fsync/reports/routed.png`` of this run).

Not run
-------

- ``make drc-extra`` was not run on this layout.
- The misses above were not repaired: a further ECO stage and a second sign-off run did not fit in the session.
