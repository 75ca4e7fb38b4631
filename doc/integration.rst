Integration notes
=================

CLADDING-FSYNC is delivered as one flat hard block with its twelve SRAM macros inside. The die is 2,880.96 x 2,060.10 um and the core is inset by 9.60 um on the east and west sides and 7.56 um on the north and south sides. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid, which feeds it through six taps per rail. Its edges follow the data flow, with the 10GbE MAC on the west, the DRAM controller's AXI4 port on the east beyond a routing channel, the SDI serializers on the south, and station time and the reference pulse on the north. You place it in orientation R0, because the port budgets below assume those neighbours on those edges.

What the ports and registers do is given in the Interface specification, and the structure behind them in the CLADDING-FSYNC specification.

Unless a figure names another run, it comes from the release 1.0 run of run record "Release 1.0 run from a clean checkout", which is ``make signoff`` of commit 236586e from a clean checkout on 23 December 2026, judged by the ``signoff`` run started at 04:33. Its stages up to the detailed route ran at commit e1452c9, whose inputs to those stages are the same. That layout has 126,246 placed cells at 60.9% utilization including the macros. It is not signed off, because setup still misses at the slow corner (see `Timing models`_) and the testbench catches 25 of 30 mutants against a target of 85%. One figure was not measured again in the release 1.0 run, the closest setup slack of the paths from the inputs. It still names the ECO result of run record "ECO in two rounds, port register skew and the shared storage branch", the layout of commit c33381f judged by the ``signoff`` run started at 21:57 on 21 December.

Pins
----

``flow/pins.tcl`` places each group of signal pins within a range of its edge, next to the logic that it serves. The table gives each group's range and the pin centres in the release 1.0 run's abstract. West and east places are measured from the south edge of the die, north and south places from its west edge. The script allows Metal3 and Metal5 on the east and west edges and Metal2 and Metal4 on the north and south edges, and it keeps pins at least 0.96 um apart and 20 um from the corners. The release 1.0 run has 1,151 signal pins (west 189, east 662, south 186, north 114), and ``scripts/check_floorplan.sh`` found every one of them on its edge and layers. The abstract gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Range allowed (um)
     - Placed (um)
     - Layers (pins)
   * - West
     - ``rx_axis_*``, ``cfg_axis_*``, ``net_clk``, ``net_rst_n``
     - 189
     - 592.36 to 1,404.37, beside the ingress macros
     - 592.62 to 1,152.06
     - Metal3 (189)
   * - East
     - ``mem_w*``
     - 291
     - 1,563.84 to 1,892.68, beside the aligner band
     - 1,564.08 to 1,814.82
     - Metal3 (200), Metal5 (91)
   * - East
     - ``mem_aw*``, ``mem_ar*``, ``mem_b*``
     - 107
     - 592.36 to 1,404.37, beside the scheduler
     - 592.62 to 1,070.16
     - Metal3 (107)
   * - East
     - ``mem_r*``
     - 264
     - 169.02 to 429.82, beside the read-ahead band
     - 169.26 to 428.82
     - Metal3 (207), Metal5 (57)
   * - South
     - ``vout_*``, ``vid_clk``, ``vid_rst_n``
     - 186
     - 9.60 to 1,222.66, under the west column
     - 1,095.84 to 1,222.56
     - Metal2 (133), Metal4 (53)
   * - North
     - ``core_clk``, ``core_rst_n``, ``ptp_*``, ``ref_frame_pulse``
     - 81
     - 9.60 to 1,222.66, over the west column
     - 1,129.44 to 1,220.64
     - Metal2 (81)
   * - North
     - ``bist_start``, ``bist_done``, ``bist_fail[11:0]``
     - 14
     - as above
     - 1,184.16 to 1,222.56
     - Metal2 (14)
   * - North
     - ``test_mode``, ``scan_en``, ``bist_mode``
     - 3
     - as above
     - 1,174.56 to 1,205.28
     - Metal2 (3)
   * - North
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - as above
     - ``scan_in`` 1,121.76 to 1,128.48, ``scan_out`` 20.64 to 27.36
     - Metal2 (16)

The ranges follow from the outline and the macro rows. The floorplan spaces the rows by the synthesized area of each band's units, so the ranges and the places within them can move a little from one layout to the next. Take the exact places from the abstract of the release 1.0 run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, maximum (the minimum is 0)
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

In the block's sign-off every input is driven by an sg13g2_buf_4. The budgets count from the mean clock arrival at the block's registers, not from the clock port. Your clock tree must therefore be balanced to the block's insertion delay, so that the registers on your side of each port are clocked when the block's registers are. The release 1.0 run's sign-off measured the mean arrivals below, and every port register of each clock lay within 0.5 ns of its clock's mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register clock arrival, slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Port registers
     - Port register skew, slow (ns)
   * - ``core_clk``
     - 5.08
     - 3.18
     - 2.14
     - 660
     - 0.494
   * - ``net_clk``
     - 2.48
     - 1.54
     - 1.03
     - 200
     - 0.304
   * - ``vid_clk``
     - 1.59
     - 1.00
     - 0.68
     - 164
     - 0.374

The timing models carry the spread of each clock's insertion delay at their corner (see `Timing models`_).

Each reset port is asserted asynchronously and released through a two-flop synchronizer of its own domain, so it has no hold requirement, and its release must reach the block within one period of its own clock. ``test_mode``, ``scan_en`` and ``bist_mode`` must change only between test patterns and while the block is idle, because every mode holds them constant.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Pin place (um, as under `Pins`_)
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - north
     - 1,208.16
     - 133.33 MHz (7.5 ns)
     - 0.225 ns
     - 0.05 ns
   * - ``net_clk``
     - west
     - 1,152.06
     - 78.125 MHz (12.8 ns)
     - 0.384 ns
     - 0.05 ns
   * - ``vid_clk``
     - south
     - 1,097.76
     - 74.25 MHz (13.468 ns)
     - 0.404 ns
     - 0.05 ns

The three clocks are asynchronous to each other, and the block needs no phase or frequency relation between them. Every crossing is synchronized inside the block, and the constraints bound each crossing's data path by one ``core_clk`` period and drop its hold check. In scan shift every clock runs at 25 MHz. Each clock's tree starts at its own pin, so bring each clock to its own edge.

Resets
~~~~~~

Each domain has its own reset, active low, and you may assert any one of them alone at any time. The outcome of each case, and the first cycle in which each port accepts a transfer after its reset ends, are given in the Interface specification (section "Resets of one domain").

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - While it is asserted
     - What you must provide
   * - ``core_rst_n``
     - ``core_clk``
     - From the third ``net_clk`` edge after the pin falls no port accepts a transfer, every register returns to its reset value and every flow is disabled
     - The DRAM controller's AXI4 port must be reset with ``core_rst_n``, because AXI4 resets both ends of an interface together. A burst cut by a reset of one end would shift every later W beat.
   * - ``net_rst_n``
     - ``net_clk``
     - ``rx_axis_tready`` and ``cfg_axis_tvalid`` are low, and the ingress and answer FIFOs are flushed
     - Nothing beyond the MAC's own reset
   * - ``vid_rst_n``
     - ``vid_clk``
     - The outputs are black with the syncs low, and each output FIFO is flushed
     - Nothing. The raster restarts at the next reference pulse

Each asynchronous FIFO reopens only after a flush handshake that is synchronized into both of its domains. After a reset of one domain, the ports of that crossing therefore reopen only while both of its clocks run. While ``test_mode`` is high, each reset pin bypasses its synchronizer and clears or releases its domain directly. The copy of ``core_rst_n`` that lowers ``rx_axis_tready`` keeps its synchronizer, because it reaches only a data input.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. The SRAM array supply (``VDDARRAY!``) is joined to VDD inside the block. Each rail has six taps, and these are the block's VDD and VSS pins. They are TopMetal1 landings of 20 x 20 um on the north and south edges, at the ends of the TopMetal1 straps that run north to south over the whole block. The north landings span y = 2,040.10 to 2,060.10 um and the south ones y = 0 to 20.00 um. The x centres lie at one sixth, one half and five sixths of the width, with each VDD landing 30 um west of its VSS landing, and they follow from the frozen outline and ``flow/pdn.tcl`` alone.

Current and static drop
~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 run's sign-off measured a virus power of 221.3 mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Cells
     - Virus power (mW)
   * - Clock gates and clock tree buffers
     - 87.2
   * - Flip-flops
     - 74.4
   * - SRAMs (an estimate, because their model is typical only)
     - 40.0
   * - Other cells, the hold delay cells included
     - 19.7
   * - Total
     - 221.3

At 1.2 V each rail carries 184.4 mA through its six taps at the virus power, and 230.5 mA at 1.25 times the virus power. The table gives the current through each tap in the release 1.0 run. ``scripts/tap_currents.py`` adds up, for each landing, the currents of the grid segments that leave it in sign-off's static IR solution of the rail, and scales the sum by 1.25 for the last column, since the solution is linear in the load. It fails unless the six taps of a rail add up to the rail's current within 2%, and in the release 1.0 run each rail's taps added up to 184.4 mA, against the 184.2 mA that the script takes from the power report.

.. list-table::
   :header-rows: 1

   * - Tap
     - Centre x, y (um)
     - At the virus power (mA)
     - At 1.25 times (mA)
   * - VDD, north, one sixth
     - 465.16, 2,050.10
     - 29.35
     - 36.69
   * - VDD, south, one sixth
     - 465.16, 10.00
     - 28.32
     - 35.41
   * - VDD, north, one half
     - 1,425.48, 2,050.10
     - 37.76
     - 47.20
   * - VDD, south, one half
     - 1,425.48, 10.00
     - 30.73
     - 38.41
   * - VDD, north, five sixths
     - 2,385.80, 2,050.10
     - 30.96
     - 38.70
   * - VDD, south, five sixths
     - 2,385.80, 10.00
     - 27.32
     - 34.16
   * - VSS, north, one sixth
     - 495.16, 2,050.10
     - 30.50
     - 38.13
   * - VSS, south, one sixth
     - 495.16, 10.00
     - 28.62
     - 35.77
   * - VSS, north, one half
     - 1,455.48, 2,050.10
     - 38.03
     - 47.54
   * - VSS, south, one half
     - 1,455.48, 10.00
     - 30.76
     - 38.45
   * - VSS, north, five sixths
     - 2,415.80, 2,050.10
     - 29.81
     - 37.26
   * - VSS, south, five sixths
     - 2,415.80, 10.00
     - 26.70
     - 33.38

The two taps at the middle of the north edge carry the most, about 1.2 times the mean of 30.7 mA.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Static drop inside the block at the virus power
     - 11.57 mV (0.96%)
     - 11.41 mV (0.95%)
   * - Static drop inside the block at 1.25 times the virus power, scaled linearly
     - 14.5 mV
     - 14.3 mV
   * - Left of the 24 mV for the chip grid at 1.25 times the virus power
     - 9.5 mV
     - 9.7 mV

The block's drop is measured with every tap of the rail held at the supply, so your grid's drop from the supply to each tap adds to it. At 1.25 times the virus power your grid must stay within the last row, from each tap to the supply. The block's own limit (19.2 mV at the virus power) is the whole 24 mV at 1.25 times, so the share left to your grid is set by the measured drop, not by a limit, and it changes with each layout. The worst VDD drop lies in the ingress band, at a clock sink buffer just south of the northern ingress macros (``clksink_buf_95056654``, near x = 1,705 um, y = 1,220 um). The worst VSS drop lies in the west column, at a delay buffer of the ``core_clk`` tree (``delaybuf_247_core_clk``, near x = 820 um, y = 960 um).

TopMetal2
~~~~~~~~~

The block puts no shape on TopMetal2, and ``scripts/check_floorplan.sh`` fails on any (it found none in the release 1.0 run). The abstract leaves TopMetal2 open over the whole block, so your grid can run anywhere over it. The block expects the following of it:

* Every one of the twelve landings is joined to the chip grid, north and south alike. A missing tap raises the block's drop above the figures above, which assume all six taps of each rail.
* Each landing carries as large a TopVia2 array as it takes, for up to 47.5 mA at 1.25 times the virus power. A 20 x 20 um landing takes 10 x 10 cuts under the kit's via rules (0.9 um cuts, 1.06 um apart, 0.5 um enclosure).
* The grid's drop stays within the share given in the table above.
* TopMetal2 over the block reaches the layer's minimum density (25% in every 200 x 200 um window, in the kit's technology LEF) from your grid and fill, because the block has none. Density was not checked in the block's DRC (run record "Whole flow and sign-off from a clean checkout"). The release 1.0 run's DRC found 0 markers from the deck's 590 rules, but the deck's extra rules were not run on its layout.

The block's parasitics were extracted with nothing above TopMetal1, where signal and clock wires run. A TopMetal2 strap over them adds coupling that the hand-off SPEF and timing models do not contain.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, and every clock gate passes the clock while ``scan_en`` is high. The chains are stitched after global placement by location (``flow/scan_chains.tcl``), in a serpentine through 40 um strips from north to south, with each clock domain's flip-flops cut evenly into its own chains. No chain crosses a domain, so there are no lockup latches, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Flip-flops in the release 1.0 run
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

All 20,061 flip-flops of the release 1.0 run are on the chains, and a full load takes 3,213 shifts. The lengths are those of the release 1.0 run's global placement, which ``scripts/check_floorplan.sh`` confirmed for each chain on its final database. The chains are rebuilt from the placement of every run, so the lengths hold for the release 1.0 layout.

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

Each chain's scan ports are timed on its own domain's clock with 30% of the period outside the block, 12 ns in shift. The three clocks need no phase relation, since no chain crosses a domain. Only shift is timed as a mode. A capture cycle with ``scan_en`` low and ``test_mode`` high runs the functional logic with the reset synchronizers bypassed, and has no timing mode of its own. ``scripts/scan_shift.sh`` shifted a pattern through all eight chains of the release 1.0 run's netlist in Icarus, as one of the project's own checks beside its ``signoff`` run, and every chain returned it.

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

The testbench's ``bist`` run checks this procedure. It runs the test three times, on good memories, with a coupling fault armed in the models of ``u_staging_ram[0]`` and ``u_readahead_ram[2]``, and on good memories again. Each test must end on exactly edge 2,571 with ``bist_fail`` reading 0, 0x410 and 0 in turn, and only a descending march element finds either fault. The release 1.0 run's sign-off ran the bench on the synthesized and on the final netlist, each from three random starts and from all ones, and every run on the final netlist met both conditions. The test does not cover port A's read path of the ingress macros, which the design never uses, the byte masks, coupling between bits of one word, or retention. The specification (section "Memory BIST") gives the sequencing edge by edge.

Timing models
-------------

The hand-off has two Liberty files per corner, each modelling the block as one cell named ``fsync``. The setup model takes each clock-to-output arc from the longest path and the hold model from the shortest. Your timer keeps one arc between two pins, so read the setup model with ``read_liberty -max`` and the hold model of the same corner with ``read_liberty -min``.

.. list-table::
   :header-rows: 1

   * - Setup model
     - Hold model
     - Standard cells
     - SRAMs
   * - ``fsync_slow.lib``
     - ``fsync_slow_min.lib``
     - slow, 1.08 V, 125 C
     - slow_1p08V_125C
   * - ``fsync_typ.lib``
     - ``fsync_typ_min.lib``
     - typical, 1.20 V, 25 C
     - typ_1p20V_25C
   * - ``fsync_fast.lib``
     - ``fsync_fast_min.lib``
     - fast, 1.32 V, -40 C
     - fast_1p32V_m55C

Each corner is written by OpenSTA's ``write_timing_model`` in a run of its own with only that corner loaded, because with a second corner loaded the model took the slow corner's clock-to-output at the fast corner too. That run reads the routed database and that corner's parasitics, and it keeps only the clocks and the case analysis of the ``func`` constraints, with propagated clocks. The port budgets, driving cells, loads, derates, clock uncertainty and exceptions are left out, because your chip brings its own.

Read the models this way:

* Each data input has a setup and a hold constraint against its clock pin, each a single value for a rising and a falling input.
* Each output has a clock-to-output arc from its clock pin, with its delay and transition as tables over the load on the output net, from 1 to 300 fF.
* Each clock pin carries the block's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The arcs above start at the clock pin, so they already contain that delay, and you must not add a latency for the block. Because the insertion delay is several nanoseconds, the inputs show large hold requirements and the outputs long clock-to-output delays unless your clock tree is balanced to the block, as described under `Pins`_.
* The reset ports carry a setup and a hold constraint like the data inputs, because the model holds none of the block's exceptions. Apply the block's own from ``fsync_func.sdc``, which drops their hold check and bounds their release by one period.
* ``test_mode``, ``scan_en`` and ``bist_mode`` have a capacitance and no arc, because ``func`` holds them at 0.
* ``VDD`` and ``VSS`` are supply pins (``pg_pin``) with a voltage map at the corner's voltage.

The release 1.0 run's models give each clock pin these insertion delays, from the shortest clock path to the longest, over rising and falling clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 4.15 to 6.25
     - 2.62 to 3.97
     - 1.76 to 2.66
   * - ``net_clk``
     - 1.88 to 2.72
     - 1.17 to 1.72
     - 0.78 to 1.14
   * - ``vid_clk``
     - 1.46 to 2.12
     - 0.93 to 1.34
     - 0.63 to 0.90

The models leave out the following:

* The ``shift`` and ``bist`` modes, since they are written from the ``func`` constraints. Use ``fsync_shift.sdc`` and ``fsync_bist.sdc`` with the netlist and parasitics to time those modes at the chip.
* Every path inside the block, including the clock-domain crossings, which are signed off at the block level.
* The 5% derates and the clock uncertainty of the block's constraints. Your own apply instead.
* Any dependence of the input constraints on your driver's transition.
* The coupling from anything that you route above the block.
* Power and leakage.

The miss that the release 1.0 run's sign-off still reports lies inside the block, so it does not show in the models. Setup misses by 0.136 ns at the slow corner in the ``func`` and ``bist`` modes, on 417 of 41,898 endpoints (TNS -16.99 ns), and is met by 1.491 ns at the typical corner and 2.202 ns at the fast corner. The worst path runs from ``u_aligner.p_start[0]`` to ``u_aligner.g_partial[4].partial_q[204]``. Its launching register is clocked 1.24 ns after the capturing one, because it hangs below two upper nets of the shared ``core_clk`` branch that drive eight loads each since the last ECO step hung the leaves of late port registers on them. Hold is met at every corner, by 0.023 ns at the fast corner. In the release 1.0 run every path to an output meets setup and hold at every corner, the closest being 1.486 ns of setup to ``mem_wdata[52]`` at the slow corner and 0.095 ns of hold to ``cfg_axis_tdata[27]`` at the fast corner. Paths from the inputs were not listed apart in the release 1.0 run. In the ECO result they all met setup and hold, the closest being 0.051 ns of setup from ``mem_wready`` at the slow corner.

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
     - The setup timing models (see `Timing models`_)
   * - ``fsync_slow_min.lib``, ``fsync_typ_min.lib``, ``fsync_fast_min.lib``
     - The hold timing models
   * - ``fsync_func.sdc``, ``fsync_shift.sdc``, ``fsync_bist.sdc``
     - The constraints of each mode, with the port budgets written as values against the clock ports, so that they need none of the project's scripts. Leave out the ``current_design`` line when you read one for the block as an instance.
   * - ``reference/``
     - The layout record, the block's own port timing at each corner, and the clocks and loads that the check times the models with

The hand-off files of release 1.0 were built by the ``make signoff`` of the release 1.0 run between 04:33 and 04:39 on 23 December, from that run's own database and GDS, beside its ``signoff`` run. ``scripts/check_handoff.sh`` passed all 92 of its checks on them, both in its own step and among the project's own checks. The timing models lay within 2.1 ps of the block's own timing at every corner (worst model minus block slack -1.8 to +1.9 ps slow, -1.8 to +2.0 ps typical, -1.8 to +2.1 ps fast, on 2,124 arcs each, tolerance 10 ps).
