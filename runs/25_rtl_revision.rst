RTL revision for frame synchronization, video outputs and reset paths
=====================================================================

Eight defects of frame synchronization, the video outputs and the reset paths were mended in one RTL revision. The design review lists each defect with its fix and its test (section "Defects of frame synchronization, video outputs and reset paths"). Two changes followed from the first placement of the revision: the drop counter of each flow adds the frames passed at a decision and the frame overwritten by a start from two registers (commit 3785a94), and the copy of the core reset that lowers ``rx_axis_tready`` keeps its synchronizer in test mode, because without it the ``rx_axis_tready`` register's data input was an unconstrained endpoint in ``shift`` (``ci-flow: shift: FAIL``, one unconstrained endpoint ``u_ingress.u_writer.core_running/D``).

Bench, mutants and coverage
---------------------------

The CI test (``.ci/run``, that is ``make test JOBS=8``) ran on a clean clone of 3f468fd with an empty HOME on 24 December, beside a 10-thread flow, and ended ``make test: all steps passed`` after 26 min 27 s::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 86 s
    OPEN  mutants      1 of 2 items passed, 596 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The survivors are those of the revision before (0, 22, 23, 24 and 26 over all modules, 106 in control). An earlier mutants run of the revision, before the test ``completion_at_pulse``, read 24 of 30: it had a new survivor, the after-pulse flag of the newest completion held through a pipeline stall (``u_frame_pointers.age_after_pulse``). That test now catches it. It needs ``GUARD_NS`` + ``WINDOW_NS`` above half the frame period, which the interface allows and the specification's settings rule for normal use does not.

The bench keeps the twelve runs that ``signoff`` allows: a run may carry a list of tests, and the bench restarts between them. Each new test failed on the RTL before its mend, as the design review table gives.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision before (clean run of f4049f6)
     - This revision (3785a94)
   * - Logic cells without buffers at the floorplan
     - 83,680
     - 88,161 (1,615,603 um2)
   * - Frame pointer manager
     -
     - 12,208 cells, 178,201 um2
   * - Starting utilization with macros
     - 52%
     - 52.7%
   * - Scan flip-flops
     -
     - 20,613 on eight chains (3,304 or 3,305 on each core chain)

Layout run, not finished
------------------------

Run: ``make signoff FSYNC_THREADS=10 JOBS=8`` in a fresh clone of 3785a94 with an empty build folder (``/var/cache/clean/fsync``), started at 17:31 on 24 December. Two earlier starts of the same run on a trial merge were stopped at placement and at the tree stage when the RTL changed. The run had reached ``12_eco1`` when this record was written, and was stopped with the session. Its stages through the detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - ``1_synth`` to ``6_pdn``
     - 161
     - 88,161 cells, die 2,880.96 x 2,060.10 um
   * - ``7_gpl``, ``8_dpl``
     - 586, 339
     - 56.1% utilization with macros
   * - ``9_cts``
     - 2,092
     - hold repair added 6,984 buffers (+3.3% area) for 5,855 endpoints from -1.898 ns, worst at ``u_aligner.state[79]`` SCD; setup repair ended at -1.030 ns, 3,163 endpoints
   * - ``10_grt``
     - 919
     - setup -1.117 ns (total -1,072 ns), hold -0.223 ns, on global-route parasitics
   * - ``11_drt``
     - 1,599
     - 0 violations, 9,796,096 um of wire
   * - ``12_eco1``, extraction of the detailed route
     -
     - setup -0.863 ns (total -935.41 ns), hold -0.290 ns; 93 ``core_clk`` port registers over 0.525 ns of skew

The revision before read setup -0.434 ns (total -81.48 ns) and hold -0.177 ns on the same extraction (run record "Leaf clocks and detoured clock nets", RTL, constraints and stages through the detailed route as at f4049f6, commit 71b0721), so this run starts its ECO rounds from a much worse point, and the ECO rounds, which closed 0.43 ns before, are not expected to close it.

Cause found, not yet mended
---------------------------

Timing the detailed route with its slow extraction (``read_spef`` of ``eco_11_drt_slow.spef`` on ``11_drt.odb``, the tree SDC and propagated clocks) gives the same -0.863 ns. Of the failing endpoints, 1,763 lie on ``u_aligner.state`` to ``u_aligner.g_partial`` and 253 on ``u_aligner.state`` to ``u_aligner.context_reg``, logic that this revision did not change. The worst of them is a clock skew, not a long path::

    Startpoint: u_aligner.state[26]             clock network delay 7.20 ns
    Endpoint:   u_aligner.g_partial[4].partial_q[141]   clock network delay 4.28 ns
    data path 4.95 ns, slack -0.82 ns

The partial-word registers are clocked 2.9 ns ahead of the state register that feeds them. Mean clock arrivals in the aligner at the slow corner on the same extraction are 5.28 ns for the 1,984 partial-word registers (``g_partial``), 5.64 ns for ``context_reg`` and 6.46 ns for the 82 ``state`` registers, whose latest reach 7.2 ns, as do ``write_pointer``, ``buffer_count`` and ``p_timestamp_equal`` (about 7.1 ns). The tree builder balanced ``core_clk`` with 336 delay buffers (CTS-0036), and one traced clock path, that of ``u_core_reset_sync``, runs through a chain of 25 ``delaybuf_*_core_clk`` buffers (about 2.5 ns) ahead of the register tree's root. Which branches the late aligner registers hang on was not traced. The same spread, in the other direction, explains the hold misses on the scan inputs (SCD) of the aligner that took 6,984 hold buffers. The next step is to trace the late registers' clock paths and balance them against the partial-word banks at the tree stage, judged on the tree stage's skew report and at global route before a detailed route is spent.
The earlier runs' logs were on a machine that has since been replaced, so the same stage of the revision before could not be compared line by line.

Picture
-------

``runs/routed_rtl_revision.png`` is the detailed route (``11_drt.odb``) of this run, drawn by ``flow/picture.tcl``.

Not run
-------

The ECO rounds, the final stage, the hand-off views, the ``signoff`` run on the layout and the project's own layout checks were not run on this revision. ``scripts/reset_xcheck.sh`` passed on the synthesized netlist of an intermediate state (the ingress and video output mends merged, 18 s), not on the final revision's netlist.
