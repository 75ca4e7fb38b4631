Placed run with the RTL fixes and setup repair
==============================================

This run (08:00, RTL of commit b093276, ``make place``) took the whole design from synthesis to detailed placement with the RTL timing fixes of the first placement record and with ``repair_timing -setup`` added to detailed placement. Synthesis gave 89,615 cells without buffers (1,596,550 um2); scan replacement made 19,926 scan flip-flops, and the outline came out at die 2,880.96 x 2,060.10 um with 52.0% starting utilization.

After global placement and legalization, five ``core_clk`` endpoints still failed, all on the read request from the frame pointer manager into the scheduler's 16-way grant:

::

   func   core_clk       worst    -0.937 ns  tns     -1.788 ns       5 failing endpoints
   Startpoint: u_frame_pointers.g_flow[3].u_flow.read_frame_valid$_DFFE_PN0P_
   Endpoint: u_scheduler.grant_buffer[0]$_DFFE_PN0P_

The placer keeps the frame pointer manager in the west column, near the configuration unit and the DPLL to which its counter and phase buses tie it, while the scheduler sits at the east edge, so ``read_frame_valid`` and ``read_buffer`` cross about 1.9 mm. The setup repair in detailed placement buffered and resized these nets:

::

   [INFO RSZ-0094] Found 8055 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 78 instances: 78 up, 0 up match, 0 down, 0 VT

(The 8,055 endpoints count against the 0.05 ns repair margin.) Placed timing at the slow corner with 5% OCV and 3% setup uncertainty, ideal clocks and placement parasitics, from ``build/fsync/reports/timing_placed.txt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - WNS before repair (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
   * - func
     - ``core_clk``
     - -0.937
     - +0.075
     - 0
   * - func
     - ``net_clk``
     - +2.196
     - +2.248
     - 0
   * - func
     - ``vid_clk``
     - +4.726
     - +5.323
     - 0
   * - bist
     - ``core_clk``
     -
     - +0.075
     - 0
   * - bist
     - ``net_clk``
     -
     - +2.248
     - 0
   * - bist
     - ``vid_clk``
     -
     - +5.323
     - 0

The crossings' maximum delays and the reset recovery checks pass with at least 2.4 ns. Detailed placement ended at 54.9% utilization with 112,637 cells, 19,451 of them buffers, and band densities of 49.0% (west), 50.0% (aligner), 47.7% (ingress) and 51.2% (read-ahead). Global placement took 420 s and detailed placement with repair 134 s on four threads.

Not checked in this run: hold (ideal clocks give nothing to repair against until the clock tree exists), the ``shift`` mode's timing, routing congestion and IR drop. The frame pointer manager's distance from the scheduler is left to repair here. Placing it in the ingress band's east end, as the plan draws it, needs a region for its cells and is work for the clock tree and routing stage.
