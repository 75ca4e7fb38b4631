Integration notes
=================

CLADDING-FSYNC is delivered as one flat hard block with its twelve SRAM macros inside. The die is 2,880.96 x 2,060.10 um and the core is inset by 9.60 um on the east and west sides and 7.56 um on the north and south sides. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid, which feeds it through six taps per rail. Its edges follow the data flow: the 10GbE MAC is on the west, the DRAM controller's AXI4 port on the east beyond a routing channel, the SDI serializers on the south, and station time and the reference pulse on the north. You place it in orientation R0, because the port budgets below assume those neighbours on those edges.

What the ports and registers do is given in the Interface specification, and the structure behind them in the CLADDING-FSYNC specification.

Unless a figure names another run, it comes from the closure run (run record "Closure run with the fitted wire model"), the latest layout that went through sign-off's checks. That layout is not signed off. It was routed without the ECO stage, and its RTL is the BIST revision, without the bank gates. The figures of the final run will replace these. Figures marked as coming from the 10:15 placement are from the flow of commit fd2102a (RTL of the bank-gate revision) run through global placement on 21 December with two threads, for these notes.

Pins
----

``flow/pins.tcl`` places each group of signal pins within a range of its edge, next to the logic that it serves, and the 10:15 placement put them as shown. West and east places are measured from the south edge of the die, north and south places from its west edge. The script allows Metal3 and Metal5 on the east and west edges and Metal2 and Metal4 on the north and south edges, keeps pins at least 0.96 um apart and 20 um from the corners, and counted 1,151 signal pins in the 10:15 placement. The abstract of the final run gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Range allowed (um)
     - Placed, 10:15 placement (um)
     - Layers, 10:15 placement
   * - West
     - ``rx_axis_*``, ``cfg_axis_*``, ``net_clk``, ``net_rst_n``
     - 189
     - 592.36 to 1,404.37, beside the ingress macros
     - 592.62 to 1,152.06
     - Metal3
   * - East
     - ``mem_w*``
     - 291
     - 1,563.84 to 1,892.68, beside the aligner band
     - 1,564.08 to 1,814.82
     - Metal3, Metal5
   * - East
     - ``mem_aw*``, ``mem_ar*``, ``mem_b*``
     - 107
     - 592.36 to 1,404.37, beside the scheduler
     - 592.62 to 1,070.16
     - Metal3
   * - East
     - ``mem_r*``
     - 264
     - 169.02 to 429.82, beside the read-ahead band
     - 169.26 to 428.82
     - Metal3, Metal5
   * - South
     - ``vout_*``, ``vid_clk``, ``vid_rst_n``
     - 186
     - 9.60 to 1,222.66, under the west column
     - 1,095.84 to 1,222.56
     - Metal2, Metal4
   * - North
     - ``core_clk``, ``core_rst_n``, ``ptp_*``, ``ref_frame_pulse``
     - 81
     - 9.60 to 1,222.66, over the west column
     - 1,129.44 to 1,220.64
     - Metal2
   * - North
     - ``bist_start``, ``bist_done``, ``bist_fail[11:0]``
     - 14
     - as above
     - 1,184.16 to 1,222.56
     - Metal2
   * - North
     - ``test_mode``, ``scan_en``, ``bist_mode``
     - 3
     - as above
     - 1,174.56 to 1,205.28
     - Metal2
   * - North
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - as above
     - ``scan_in`` 1,121.76 to 1,128.48, ``scan_out`` 20.64 to 27.36
     - Metal2

The ranges follow from the outline and the macro rows. The floorplan spaces the rows by the synthesized area of each band's units, so the ranges and the places within them can move a little in the final run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (maximum; the minimum is 0)
     - Output load
   * - ``rx_axis_*``, ``cfg_axis_*``
     - ``net_clk``
     - 5.1 ns in and out
     - 10 fF
   * - ``mem_*``
     - ``core_clk``
     - 3.75 ns in and out
     - 20 fF
   * - ``vout_*``
     - ``vid_clk``
     - 6.0 ns out
     - 20 fF
   * - ``ptp_*``, ``ref_frame_pulse``
     - ``core_clk``
     - 3.0 ns in
     -
   * - ``bist_start``, ``bist_done``, ``bist_fail[11:0]``
     - ``core_clk``
     - 3.0 ns in and out
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - ``core_clk``
     - 30% of the period in
     -
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k (see `Scan`_)
     - 30% of the period in and out
     - 10 fF

In the block's sign-off every input is driven by an sg13g2_buf_4. The budgets count from the mean clock arrival at the block's registers, not from the clock port. Your clock tree must therefore be balanced to the block's insertion delay, so that the registers on your side of each port are clocked when the block's registers are. The closure run's tree has a mean register clock arrival of about 5 ns on ``core_clk`` at the slow corner. The insertion delays of ``net_clk`` and ``vid_clk`` were not recorded. The timing models carry the routed insertion delay of each clock (see `Timing models`_).

Each reset port is asserted asynchronously and released through a two-flop synchronizer of its own domain, so it has no hold requirement, and its release must reach the block within one period of its own clock. ``test_mode``, ``scan_en`` and ``bist_mode`` must change only between test patterns and while the block is idle, because every mode holds them constant.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - north
     - 133.33 MHz (7.5 ns)
     - 0.225 ns
     - 0.05 ns
   * - ``net_clk``
     - west
     - 78.125 MHz (12.8 ns)
     - 0.384 ns
     - 0.05 ns
   * - ``vid_clk``
     - south
     - 74.25 MHz (13.468 ns)
     - 0.404 ns
     - 0.05 ns

The three clocks are asynchronous to each other, and the block needs no phase or frequency relation between them. Every crossing is synchronized inside the block, and the constraints bound each crossing's data path by one ``core_clk`` period and drop its hold check. In scan shift every clock runs at 25 MHz. The root clock gates stand just inside the clock ports (31 beside ``core_clk`` and 8 beside ``vid_clk`` in the clock balance run), so bring each clock to its own edge.

Resets
~~~~~~

Each domain has its own reset, active low, and you may assert any one of them alone at any time. The outcome of each case, and the first cycle in which each port accepts a transfer after its reset ends, are given in the interface specification (section "Resets of one domain").

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - While it is asserted
     - What you must provide
   * - ``core_rst_n``
     - ``core_clk``
     - No port accepts a transfer, every register returns to its reset value and every flow is disabled
     - The DRAM controller's AXI4 port must be reset with ``core_rst_n``, because AXI4 resets both ends of an interface together. A burst cut by a reset of one end would shift every later W beat.
   * - ``net_rst_n``
     - ``net_clk``
     - ``rx_axis_tready`` and ``cfg_axis_tvalid`` are low, and the ingress and answer FIFOs are flushed
     - Nothing beyond the MAC's own reset
   * - ``vid_rst_n``
     - ``vid_clk``
     - The outputs are black with the syncs low, and each output FIFO is flushed
     - Nothing. The raster restarts at the next reference pulse

Each asynchronous FIFO reopens only after a flush handshake that is synchronized into both of its domains. After a reset of one domain, the ports of that crossing therefore reopen only while both of its clocks run. While ``test_mode`` is high, each reset pin bypasses its synchronizer and clears or releases its domain directly.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. The SRAM array supply (``VDDARRAY!``) is joined to VDD inside the block. Each rail has six taps, and these are the block's VDD and VSS pins. They are TopMetal1 landings of 20 x 20 um on the north and south edges, at the ends of the TopMetal1 straps that run north to south over the whole block. The north landings span y = 2,040.10 to 2,060.10 um and the south ones y = 0 to 20.00 um. The coordinates below are the centres printed by ``flow/pdn.tcl``. They follow from the frozen outline and the grid script alone, which have not changed since the closure run, and the 10:15 placement printed the same values.

.. list-table::
   :header-rows: 1

   * - Position
     - VDD centre x (um)
     - VSS centre x (um)
     - Edges
   * - One sixth of the width
     - 465.16
     - 495.16
     - north and south
   * - One half
     - 1,425.48
     - 1,455.48
     - north and south
   * - Five sixths
     - 2,385.80
     - 2,415.80
     - north and south

Current and static drop
~~~~~~~~~~~~~~~~~~~~~~~

The closure run measured a virus power of 239.6 mW (clock tree buffers and gates 87.6 mW, flip-flops 90.0 mW, SRAMs 39.9 mW, other cells 22.1 mW). At 1.2 V each rail carries 199.7 mA through its six taps, and at 1.25 times the virus power 249.6 mA.

The current through each tap has not been measured. Sign-off's IR check reports the drop of each rail, not the current of each source. An even share would be 33.3 mA per tap at the virus power and 41.6 mA at 1.25 times, but that is only the mean. The virus load's peak lies in the aligner band and the write staging macros against the north edge, so the taps are not expected to share the current evenly. You can compute the split from a routed run's files. Read the run's ``final.odb`` and parasitics into OpenROAD with the typical Liberty and the activity that sign-off's power check read from the virus run, then run ``analyze_power_grid -net VDD -enable_em -em_outfile FILE`` and the same for VSS. The file lists every grid segment with its two nodes (layer, x and y) and its current, and the currents of the segments that meet a landing add up to that tap's current. The six sums of a rail must come to the rail's total, which checks the set-up.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Static drop inside the block at the virus power, closure run
     - 12.0 mV (1.00%)
     - 12.6 mV (1.05%)
   * - Static drop inside the block at 1.25 times the virus power, scaled linearly
     - 15.0 mV
     - 15.8 mV
   * - Left of the 24 mV for the chip grid at 1.25 times the virus power
     - 9.0 mV
     - 8.2 mV

The block's drop is measured with every tap of the rail held at the supply, so your grid's drop from the supply to each tap adds to it. At 1.25 times the virus power your grid must stay within the last row, from each tap to the supply. The block's own limit (19.2 mV at the virus power) is the whole 24 mV at 1.25 times, so the share left to your grid is set by the measured drop, not by a limit, and it changes with each layout. The final run's figures will replace these, and they will include the clock pins behind the bank gates, which the virus power counts as toggling every cycle, and which the closure run's RTL did not have.

TopMetal2
~~~~~~~~~

The block puts no shape on TopMetal2, and ``scripts/check_floorplan.sh`` fails on any. The abstract leaves TopMetal2 open over the whole block, so your grid can run anywhere over it. The block expects the following of it:

* Every one of the twelve landings is joined to the chip grid, north and south alike. A missing tap raises the block's drop above the figures above, which assume all six taps of each rail.
* Each landing carries as large a TopVia2 array as it takes. A 20 x 20 um landing takes 10 x 10 cuts under the kit's via rules (0.9 um cuts, 1.06 um apart, 0.5 um enclosure).
* The grid's drop stays within the share given in the table above.
* TopMetal2 over the block reaches the layer's minimum density (25% in every 200 x 200 um window, in the kit's technology LEF) from your grid and fill, because the block has none. Density was not checked in the block's DRC (run record "Whole flow and sign-off from a clean checkout").

The block's parasitics were extracted with nothing above TopMetal1, where signal and clock wires run. A TopMetal2 strap over them adds coupling that the hand-off SPEF and timing models do not contain.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, and every clock gate passes the clock while ``scan_en`` is high. The chains are stitched after global placement by location (``flow/scan_chains.tcl``), in a serpentine through 40 um strips from north to south, with each clock domain's flip-flops cut evenly into its own chains. No chain crosses a domain, so there are no lockup latches, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Flip-flops (10:15 placement)
   * - 0 to 5
     - ``scan_in[0..5]``, ``scan_out[0..5]``
     - ``core_clk``
     - 3,213 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``net_clk``
     - 323
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``vid_clk``
     - 460

The 20,061 flip-flops of the bank-gate revision are all on the chains, and a full load takes 3,213 shifts. The closure run, on the BIST revision, had 20,069 scan flip-flops on its chains, and its lengths by chain were not recorded. The chains are rebuilt from the placement of every run, so take the lengths of the final run, which ``scripts/check_floorplan.sh`` prints for each chain.

To shift, hold these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Value in shift
     - Reason
   * - ``test_mode``
     - 1
     - Hands each reset pin to its domain's flip-flops, past the synchronizers
   * - ``scan_en``
     - 1
     - Selects every flip-flop's scan input and opens every clock gate
   * - ``bist_mode``, ``bist_start``
     - 0
     - Keeps the SRAMs on their functional ports and the BIST idle
   * - ``core_rst_n``, ``net_rst_n``, ``vid_rst_n``
     - 1
     - With ``test_mode`` high a low reset pin clears its domain at once
   * - ``core_clk``, ``net_clk``, ``vid_clk``
     - 25 MHz each
     - The shift mode is timed at 40 ns on every clock

Each chain's scan ports are timed on its own domain's clock with 30% of the period outside the block, 12 ns in shift. The three clocks need no phase relation, since no chain crosses a domain. Only shift is timed as a mode. A capture cycle with ``scan_en`` low and ``test_mode`` high runs the functional logic with the reset synchronizers bypassed, and has no timing mode of its own. ``scripts/scan_shift.sh`` shifted a pattern through all eight chains of the closure run's final netlist in Icarus, and every chain returned it.

Memory BIST
-----------

The memory BIST runs a March C- test of all twelve SRAMs in parallel through their BIST ports, ten operations on each of the 256 words. It runs on ``core_clk`` at its functional period, and the ``bist`` mode is timed that way. To run it:

#. Hold ``test_mode`` and ``scan_en`` low, release the resets and keep ``core_clk`` running.
#. Raise ``bist_mode`` and let a few ``core_clk`` cycles pass before the start, because the ``bist`` mode is timed with ``bist_mode`` constant (the testbench waits 20).
#. Hold ``bist_start`` high for one ``core_clk`` cycle.
#. Wait for ``bist_done``. Counted from the ``core_clk`` edge that samples ``bist_start`` high, it rises on edge 2,571, 19.3 us at 133 MHz, and ``bist_fail`` is valid from then on.
#. Read ``bist_fail``. Bit k is set when SRAM k failed.
#. Lower ``bist_mode`` and reset the block before functional use, because functional operation is undefined while ``bist_mode`` is high and the test overwrites every SRAM.

``bist_done`` and ``bist_fail`` hold until the next start. If ``bist_mode`` falls during a run, the run is abandoned and ``bist_done`` stays low.

.. list-table::
   :header-rows: 1

   * - ``bist_fail`` bits
     - SRAMs
   * - 0 to 3
     - ingress FIFO slices ``u_ingress_ram[0..3]``
   * - 4 to 7
     - write staging ``u_staging_ram[0..3]``
   * - 8 to 11
     - read-ahead ``u_readahead_ram[0..3]``

The testbench's ``bist`` run checks this procedure. It runs the test three times: on good memories, with a coupling fault armed in the models of ``u_staging_ram[0]`` and ``u_readahead_ram[2]`` (``bist_fail`` must read 0x410, and only a descending march element finds either fault), and on good memories again. Each run must end on exactly edge 2,571. Sign-off's gate-level simulation of the closure run's final netlist passed it, faults included. The test does not cover port A's read path of the ingress macros, which the design never uses, the byte masks, coupling between bits of one word, or retention. The specification (section "Memory BIST") gives the sequencing edge by edge.

Timing models
-------------

The hand-off has one Liberty file per corner, each modelling the block as one cell named ``fsync``:

.. list-table::
   :header-rows: 1

   * - File
     - Standard cells
     - SRAMs
   * - ``fsync_slow.lib``
     - slow, 1.08 V, 125 C
     - slow_1p08V_125C
   * - ``fsync_typ.lib``
     - typical, 1.20 V, 25 C
     - typ_1p20V_25C
   * - ``fsync_fast.lib``
     - fast, 1.32 V, -40 C
     - fast_1p32V_m55C

Each file is written by OpenSTA's ``write_timing_model`` in a session of its own with only its corner loaded, because with a second corner in the session the model took the slow corner's clock-to-output at the fast corner too. The session reads the routed database, that corner's parasitics and the ``func`` constraints with propagated clocks. The ``set_driving_cell`` line is taken out of those constraints first, because the model would otherwise fold the sg13g2_buf_4 of the block's sign-off into every input arc, and your chip has its own drivers.

Read the models this way:

* Each data input has a setup and a hold constraint against its clock pin, each a single value for a rising and a falling input.
* Each output has a clock-to-output arc from its clock pin, with its delay and transition as tables over the load on the output net, from 1 to 300 fF.
* Each clock pin carries the block's insertion delay as ``max_clock_tree_path`` and ``min_clock_tree_path``. The arcs above start at the clock pin, so they already contain that delay, and you must not add a latency for the block. Because the insertion delay is several nanoseconds (about 5 ns on ``core_clk`` at the slow corner in the closure run), the inputs show large hold requirements and the outputs long clock-to-output delays unless your clock tree is balanced to the block, as described under `Pins`_.
* The reset ports have setup constraints only, from the bound of one period on their release, and no hold constraint.
* ``test_mode``, ``scan_en`` and ``bist_mode`` have a capacitance and no arc, because ``func`` holds them at 0.
* ``VDD`` and ``VSS`` are supply pins (``pg_pin``) with a voltage map at the corner's voltage.

The models leave out:

* the ``shift`` and ``bist`` modes, since they are written from the ``func`` constraints (use ``fsync_shift.sdc`` and ``fsync_bist.sdc`` with the netlist and parasitics to time those modes at the chip);
* every path inside the block, including the clock-domain crossings, which are signed off at the block level;
* the 5% derates and the clock uncertainty of the block's constraints, so your own apply (a model written from the 10:15 placement came out the same with and without them);
* any dependence of the input constraints on your driver's transition;
* the coupling from anything that you route above the block;
* power and leakage.

Hand-off files
--------------

``make handoff`` builds the files in ``build/fsync/handoff/`` from the final database and checks them against each other (``scripts/check_handoff.sh``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fsync.gds``
     - The layout, with the kit's cell and SRAM layouts merged in
   * - ``fsync.lef``
     - The abstract: outline, signal pins, the twelve supply landings as the VDD and VSS pins, and an obstruction on every layer that carries a wire (Metal1 to TopMetal1) over the whole block, opened around each pin by the layer's spacing
   * - ``fsync.v``
     - The netlist without supply pins, for timing and simulation
   * - ``fsync_pg.v``
     - The netlist with the VDD and VSS ports, for chip LVS
   * - ``fsync_slow.spef``, ``fsync_typ.spef``, ``fsync_fast.spef``
     - The routed parasitics at each corner
   * - ``fsync_slow.lib``, ``fsync_typ.lib``, ``fsync_fast.lib``
     - The timing models (see `Timing models`_)
   * - ``fsync_func.sdc``, ``fsync_shift.sdc``, ``fsync_bist.sdc``
     - The constraints of each mode, with the port budgets resolved against the routed clock tree and written out as values, so that they need none of the project's scripts

No release run has been made yet, and its run record and commit will be named here when it is. The hand-off files were last built from copies of the ECO result of 21 December (run record "ECO in two rounds, port register skew and the shared storage branch", flow of commit c33381f), which is not signed off. ``scripts/check_handoff.sh`` passed all 92 of its checks on them, and the timing models lay within 2.2 ps of the block's own timing at every corner. Before that, the whole run from a clean checkout of commit ab30d9b (run record "Whole flow and sign-off from a clean checkout") built them with ``make signoff``.
