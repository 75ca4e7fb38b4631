Tree stage for the RTL revision: three levels of leaf clusters and padded early leaves
=====================================================================================

The layout of the RTL revision (run record "RTL revision for frame synchronization, video outputs and reset paths") missed setup by 0.863 ns on the extraction of its detailed route, and 1,763 of its failing endpoints ran from ``u_aligner.state`` to the partial-word registers ``u_aligner.g_partial``. This record traces that miss to the tree stage, gives the change to ``flow/clock_tree.tcl`` and ``flow/clock_procs.tcl`` (commit 1e3ea95), and follows the layout of the present RTL with it.

Cause
-----

The aligner's ``state`` registers hang on the shared storage clock (``u_shared_gate``), and the partial-word registers on the per-flow gated clocks (``g_flow_gate[*]``). Tracing the clock pins of ``9_cts.odb`` of the earlier run back to ``core_clk`` (slow corner, placement parasitics) gave::

    u_aligner.state[26]                      7.147 ns   27 buffers after u_shared_gate, 14 of them clksink_buf_*
    u_aligner.g_partial[4].partial_q[141]    4.792 ns   18 buffers after g_flow_gate[4], 2 of them clksink_buf_*

The shared storage clock reaches registers across the whole die, from the frame pointer manager in the west column to the scheduler on the east edge. With one level of leaf clusters, the tree builder left leaf buffers of that tree up to 886 um from the tree's last branch points (62 of its nets had sinks over 300 um away, read on the tree before any buffer of the flow). The stage's own sink buffering (``buffer_clock_sinks``) then drove each such leaf through a chain of repeaters, up to 16 buffers deep, so the latest registers of the tree came 1.5 ns after its mean. The branch balancing of the stage compares branch means only, so it did not see this spread.

Trials
------

Each trial ran the tree stage's script on the earlier run's ``8_dpl.odb`` up to the SRAM clocks (no repair), with 3 or 4 threads, and read the clock arrival at every flip-flop at the slow corner on placement parasitics, grouped by the clock gate that the flip-flop hangs on (``/var/cache/exp/s26``, not kept). Figures in ns:

.. list-table::
   :header-rows: 1

   * - Trial
     - Shared storage tree, earliest / mean / latest
     - Flow trees, earliest
     - Clock buffers
   * - Stage as it was (reproduces the earlier run)
     - 5.021 / 5.801 / 7.298
     - 4.794
     - 10,514
   * - Leaves clustered in three levels
     - 5.073 / 5.760 / 6.595
     - 4.794
     - 10,474
   * - Two levels
     - same as three levels
     -
     -
   * - Buffers 100 um apart instead of 200
     - 5.575 / 6.079 / 7.233
     - 4.876
     - 11,423
   * - Three levels, early leaves padded to 0.3 ns under the register mean
     - 5.185 / 5.760 / 6.595
     - 5.099
     - 15,408
   * - Three levels, early leaves padded to 0.2 ns under the mean
     - not finished (3,288 buffers in its first round)
     -
     -
   * - Three levels, padded to 0.3 ns, the tree builder's 340 delay buffers removed
     - 4.721 / 5.289 / 6.127
     - 4.666
     - 19,002

``-balance_levels`` changed nothing. Removing the tree builder's delay buffers lowered every latency by about 0.5 ns but left the same spread for 3,600 more buffers, so the fourth trial went into the flow.

Change
------

- ``clock_tree_synthesis`` clusters the leaves in three levels (``-sink_clustering_levels 3``).
- ``pad_early_leaves core_clk 0.3`` runs after the port register regions are padded and before the SRAM clocks are hung. Each leaf net whose flip-flops are clocked more than 0.3 ns before the mean of every ``core_clk`` flip-flop gets a chain of delay buffers beside its driver, 80% of the gap at 0.09 ns a buffer, in two rounds.
- The global route stage takes the tree builder's non-default rules off the 649 clock nets that have one (commit 80da037). With the new tree, its incremental route after repair stopped with ``GRT-0183`` (heap underflow during 3D maze routing) on the ``vid_clk`` port net.

Run
---

``make signoff FSYNC_THREADS=10 JOBS=8`` in the clone of the earlier run (``/var/cache/clean/fsync``), moved to 1e3ea95 at 21:38 on 24 December. Synthesis to ``8_dpl`` stayed as they were, since their inputs are unchanged. The global route stage stopped with ``GRT-0183`` after 12 minutes; the clone moved to 80da037 and ``make signoff`` went on from ``10_grt`` at 22:30.

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier run (3785a94)
     - This run
   * - ``9_cts``: setup after repair
     - -1.003 ns, total -1,600.38 ns
     - -0.277 ns, total -28.03 ns
   * - ``9_cts``: hold repair
     - 6,984 buffers for 5,855 endpoints
     - 4,050 buffers for 5,499 endpoints
   * - ``9_cts``: stage time
     - 2,092 s
     - 2,353 s
   * - ``10_grt``: setup after repair, global-route parasitics
     - -1.117 ns, total -1,072 ns
     - -0.358 ns, total -5.74 ns
   * - ``10_grt``: hold
     - -0.223 ns
     - -0.166 ns
   * - ``10_grt``: overflow
     - 0
     - 0
   * - ``10_grt``: stage time
     - 919 s
     - 263 s
   * - ``11_drt``
     - 0 violations, 9,796,096 um, 1,599 s
     - 0 violations, 9,754,824 um, 1,552 s
   * - Extraction of the detailed route (``12_eco1``): setup
     - -0.863 ns, total -935.41 ns
     - -0.182 ns, total -2.04 ns
   * - Extraction of the detailed route: hold
     - -0.290 ns
     - -0.301 ns
   * - Extraction of the detailed route: ``core_clk`` port registers over 0.525 ns
     - 93
     - 149

Lines of the tree stage's log (``build/fsync/logs/9_cts.log``)::

    clock_tree: core_clk round 1, register mean 5.416 ns, 1289 of 4367 leaves under 5.116 ns padded with 1755 buffers
    clock_tree: core_clk round 2, register mean 5.444 ns, 706 of 4367 leaves under 5.144 ns padded with 706 buffers
    clock_tree: early core_clk leaves padded with 2461 delay buffers
    clock_tree: setup worst slack -0.277 ns
    clock_tree: hold worst slack 0.024 ns

Clock arrivals at the flip-flops of ``9_cts.odb``, slow corner, placement parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - Flip-flops
     - Earlier run: earliest / mean / latest
     - This run: earliest / mean / latest
   * - ``u_shared_gate``
     - 5,258
     - 4.988 / 5.765 / 7.269
     - 5.153 / 5.724 / 6.565
   * - ``g_flow_gate[4]``
     - 697
     - 4.792 / 5.153 / 6.049
     - 5.071 / 5.291 / 6.045
   * - ``core_clk`` without a gate
     - 905
     - 5.304 / 5.727 / 6.383
     - 5.300 / 5.733 / 6.379
   * - ``u_bist_gate``
     - 827
     - 5.291 / 5.952 / 6.485
     - 5.293 / 5.952 / 6.482

Global route lines::

    global_route: repaired setup worst slack -0.358 ns, total -5.74 ns
    global_route: repaired hold worst slack -0.166 ns
    global_route: core_clk port registers 651, mean 5.980 ns, from 5.600 to 6.406, worst 0.426 ns at u_scheduler.u_write_buffer.mem_wdata[15]$_DFFE_PN0P_, 0 over 0.5 ns

ECO stages
----------

Each ECO stage extracts the route of the stage before, repairs on that extraction, and routes again only the nets that it changed. Figures are the stages' own readings (slow corner, the stage's extraction, sign-off's margins):

.. list-table::
   :header-rows: 1

   * - Stage
     - Extraction of the route before: setup, total, hold (ns)
     - After its repair, before its route (ns)
     - Seconds
   * - ``12_eco1``
     - -0.182, -2.04, -0.301
     - +0.036, 0, +0.050
     - 1,169
   * - ``12_eco2``
     - -0.106, -0.51, +0.003
     - +0.003, 0, +0.080
     - 2,575 (two antenna rounds, each a new detailed route)
   * - ``12_eco``
     - -0.134, -0.24, +0.039
     - +0.022, 0, +0.080
     - 2,555 (two antenna rounds)
   * - ``12_eco_last``
     - -0.091, -0.12, +0.075
     - -0.161, -0.33, +0.080 (on estimated wires of the nets it changed)
     - 2,625
   * - ``12_eco_fix``
     - -0.105, -0.16, +0.051
     - -0.118, -0.20, +0.080 (on estimates)
     - 2,517 (one antenna round)

The first fix step's own route read setup -0.170 ns (total -0.41 ns) and hold +0.033 ns. Each of the three ECO rounds closed setup on its repair's figures and lost 0.11 to 0.14 ns again in its route. From the last step on, the repairs did not reach positive slack: the last step read -0.161 ns on its estimates and -0.105 ns on its route, and the first fix step -0.118 ns and -0.170 ns. The failing paths of these stages were not read. A separate timing session on ``12_eco_last.odb`` with its slow extraction and the tree SDC read -0.336 ns, mostly on ``mem_wready`` into ``u_scheduler.u_write_buffer`` (132 endpoints). That differs from the stage's -0.105 ns and was not traced, so it is not used here.

Picture
-------

``runs/routed_leaf_padding.png`` is the first fix step's routed database (``12_eco_fix.odb``) of this run, drawn by ``flow/picture.tcl``.

Status
------

``12_eco_fix2`` was running at 02:13 on 25 December, when this record was last written. The remaining stages (``12_eco_fix2``, ``12_eco_fix3``, ``final``, the GDS) and the ``signoff`` run would have ended after the session's time, so the run was stopped. No ``signoff`` check has run on this layout. The present RTL is therefore **not signed off**, and the detailed route of this run stands at setup -0.170 ns on the first fix step's own extraction.
