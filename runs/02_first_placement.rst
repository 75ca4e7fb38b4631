First placement: long paths in the frame pointer manager
========================================================

The first placed run (06:16, RTL of commit 37641aa, ``make place`` without timing repair) put the whole design on its floorplan: die 2,874.24 x 2,052.54 um, 52.0% starting utilization with the macros, every band under 65%. Placed timing was read with ``flow/report_timing.tcl`` (slow corner, 5% OCV, 3% setup uncertainty, ideal clocks, placement parasitics):

::

   func   core_clk     worst -2.06541 ns  tns   -121.037 ns     439 failing endpoints
   func   net_clk      worst   2.1643 ns  tns      0.000 ns       0 failing endpoints
   func   vid_clk      worst 5.284047 ns  tns      0.000 ns       0 failing endpoints
   func   asynchronous worst  1.89574 ns  tns      0.000 ns       0 failing endpoints

Grouping the failing ``core_clk`` endpoints by the units at each end gave 218 inside the aligner, 103 from the scheduler into the frame pointer manager, 55 inside the DPLL, 46 from the frame pointer manager into the aligner and the scheduler, 7 from the configuration unit into the parser and 3 from ``mem_wready``. The worst path ran from ``u_scheduler.write_response_flow[0]`` through the scheduler's per-flow frame-end lookup into the frame pointer manager's per-flow decode and then a 16-bit ripple increment of ``error_count``, 41 cells in one cycle:

::

   u_scheduler.write_response_flow[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)       0.52
   u_scheduler._11648_/Y (sg13g2_nor2_2)                                   2.61
   u_frame_pointers._07110_/Y (sg13g2_nor3_1)                              4.13
   u_frame_pointers._08867_/Y (sg13g2_nor2b_1)                             8.98
   data required time                                                      6.91
   slack (VIOLATED)                                                       -2.07

The other groups were the flow-state decode feeding ``flow_accept`` across the block into the 16-way grant (-1.2 ns), the DPLL filter's state decode ahead of its adder (-0.7 ns), and the aligner's position compare ahead of the partial-word merge (-0.3 ns).

Fix
---

The write responses are now registered at the frame pointer manager's input and decoded by flow there, and each counter adds a registered step, so no lookup feeds an increment in the same cycle. Every flow control output and gate enable comes from a flip-flop. The DPLL filter reads per-flow state through a registered select and registers the upper operand halves, and the aligner splits its 22-bit position compare into a word compare and a five-bit offset compare with the byte masks decoded a stage earlier. The protocol model of the pointer pipeline was updated for the added response register and still finds no error. Every bench run and unit bench passed after the change. The next placed run is in the record of the placed run after these fixes.
