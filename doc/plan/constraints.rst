Constraints
-----------

The timing constraints live in ``constraints/`` and are read in this order for each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
   * - ``func``
     - ``clocks.sdc``, ``mode_func.sdc``, ``interfaces.sdc``, ``crossings.sdc``
   * - ``shift``
     - ``clocks_shift.sdc``, ``mode_shift.sdc``, ``interfaces.sdc``, ``crossings.sdc``
   * - ``bist``
     - ``clocks.sdc``, ``mode_bist.sdc``, ``interfaces.sdc``, ``crossings.sdc``
   * - implementation flow
     - ``clocks.sdc``, ``interfaces.sdc``, ``crossings.sdc``

Clocks and case analysis come first, so that the mean clock arrival that the port budgets count from is measured with each mode's gates and selects in place. The implementation flow leaves ``test_mode``, ``scan_en`` and ``bist_mode`` free. Repair then sees the scan shift paths and the BIST paths as well as the functional ones, and sign-off holds each mode to its own case analysis.

Clocks
~~~~~~

Each clock is created on its own port. Setup uncertainty is 3% of the period and hold uncertainty is 50 ps (the values are listed under Clocks at the start of the specification). Every cell and net delay is derated by 5% early and late for on-chip variation. In ``shift`` all three clocks run at 40 ns.

The clocks propagate through the clock gates, so no generated clock is declared on a gate output. The enable pin of every sg13g2_slgcp_1 carries the latch's setup and hold arcs (the Liberty marks the cell as an integrated clock gate), and the timer reports each one as a clock-gating check against the gate's clock pin. These checks time a bank gate's enable, which arrives in the cycle of its write. In an OpenSTA run on the synthesized netlist of commit b30b469 (run record "Bank gates for idle power"), with ideal clocks in ``func`` at the slow corner, every one of the 168 gate enables had a checked path. The worst bank gate had 3.17 ns of setup slack (a DPLL phase write), and the worst hold slack of any gate enable was 0.25 ns (the root gates).

Case analysis
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - 0
   * - ``bist``
     - 0
     - 0
     - 1

In ``shift`` the reset synchronizers are bypassed, so the tester owns every reset, and every clock gate is open through its scan enable. The synchronizer that brings ``core_rst_n`` to the ``rx_axis_tready`` register on ``net_clk`` is not bypassed, because it reaches a data input, which a port alone would leave unconstrained.

Port budgets
~~~~~~~~~~~~

Every input is driven by sg13g2_buf_4. Every output is loaded with 10 fF, except the ``mem_`` and ``vout_`` outputs, which cross a routing channel and are loaded with 20 fF. Delays count from the mean clock arrival at the block's registers (``at_mean_arrival``), so they stay correct once the clock tree exists. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx_axis_*``, ``cfg_axis_*``
     - ``net_clk``
     - 5.1 ns
     - 5.1 ns
   * - ``mem_*``
     - ``core_clk``
     - 3.75 ns
     - 3.75 ns
   * - ``vout_*``
     - ``vid_clk``
     - none
     - 6.0 ns
   * - ``ptp_*``, ``ref_frame_pulse``
     - ``core_clk``
     - 3.0 ns
     - none
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - ``core_clk``
     - 30% of the period
     - none
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 30% of the period
     - 30% of the period
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``net_clk``
     - 30% of the period
     - 30% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``vid_clk``
     - 30% of the period
     - 30% of the period

The test and BIST pins are budgeted as follows.

* ``bist_start``, ``bist_done`` and ``bist_fail`` come from the chip's test controller across the same north channel as station time, so they get the station-time budget of 3.0 ns. Each is registered at the edge (``bist_start`` in ``start_reg``, the results in the sequencer's output registers), which leaves 4.3 ns inside at 7.5 ns.
* ``test_mode``, ``scan_en`` and ``bist_mode`` are static in every sign-off mode. The flow still times them, because ``scan_en`` drives every scan flop and clock gate. With 2.25 ns outside, the scan enable tree has 5.0 ns to reach the farthest flop at 7.5 ns.
* Each scan port is timed on the clock of its own chain. The tester and the chip's scan routing get 30% of the period, which is 12 ns at the 40 ns shift clock and leaves 26.8 ns inside for the longest route from the north edge to a chain's first or last flop.
* A reset port (``core_rst_n``, ``net_rst_n``, ``vid_rst_n``) has no input delay. It is asserted asynchronously, so it is bounded by a maximum delay of one period of its own clock from the port, with no hold check (see below).

Scan chains
~~~~~~~~~~~

The flow stitches eight chains after global placement by location, each within one clock domain, so no lockup latch is needed. The split follows the flop counts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 5
     - ``core_clk``
   * - 6
     - ``net_clk``
   * - 7
     - ``vid_clk``

Within a domain the flops are ordered in a serpentine through 40 um strips from north to south and cut into chains of equal length. A chain never ends on the first stage of a synchronizer, because that stage must feed nothing but the next stage.

Exceptions
~~~~~~~~~~

Every exception has its reason written above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` (the ``core_clk`` period) between ``net_clk`` and ``core_clk`` both ways, and between ``core_clk`` and ``vid_clk`` both ways
     - The clocks are asynchronous. Every crossing goes through ``fsync_sync`` or a Gray-coded pointer, so the data path is bounded by the faster clock's period and a pointer never skews by more than one destination cycle.
   * - ``set_false_path -hold`` for the same four clock pairs
     - A hold check has no meaning between unrelated clocks.
   * - ``set_max_delay -ignore_clock_latency`` (the own clock's period) from each reset port
     - The reset is asserted asynchronously and released through its own two-flop synchronizer.
   * - ``set_false_path -hold`` from each reset port
     - Assertion is asynchronous, so it has no hold relation to any clock.

No clock groups and no full false paths are used, so every crossing keeps a bound. ``net_clk`` and ``vid_clk`` share no signal, so that pair has no exception.
