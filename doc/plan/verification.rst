Verification
------------

The top-level testbench (``tb/fsync_tb.sv``) drives the block only at its ports and checks it against a reference model written from the interface specification. The design stands once, as ``dut``, with its default parameters, and nothing in the bench reaches inside it. The single-port SRAM model carries two coupling faults, which only the ``bist`` test arms, through a package variable (see March order). A run selects one test with ``+test=NAME``, or several with a list separated by commas (``+test=sync,guard_older,start_at_decision,completion_at_pulse``), which then run one after the other in one simulation. It prints a line as each test starts and ends and its progress once per eight reference pulses, and ends with one ``BENCH PASS`` or ``BENCH FAIL``, which names the test of the first error. Each test has its own watchdog, counted from its start, and its own error count, and the model's stop after 25 errors applies to each test.

Between two tests of a run the bench asserts every reset pin, stops the three clocks and starts them again with the phases of time zero, and counts station time from that new origin. It then returns the reference model, the senders, the MAC, memory and video models, the port monitors, the pulse generator and every variable of the test programs to their initial values, and releases the pins. A test later in a run therefore meets the same clock edges, station time and bench state as in a run of its own, and prints the same checks at the same times from its start. Its own reset of the block follows, as in every test.

Bench structure
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/fsync_tb_pkg.sv``
     - Constants, register addresses, the pixel data pattern, and the builders of Ethernet, IPv4, UDP and configuration frames
   * - ``tb/fsync_model.sv``
     - Reference model and scoreboard: frames as sent, the expected DRAM contents, frame choices at each pulse, counters, the ST 2110-20 senders and the configuration client
   * - ``tb/fsync_tb_mac.sv``
     - Drives ``rx_axis`` (configuration first, then the most overdue sender, one idle cycle between frames) and collects answers on ``cfg_axis`` with a programmable ``tready``
   * - ``tb/fsync_tb_memory.sv``
     - AXI4 memory model of the DRAM controller, reset with ``core_rst_n``, with stalls, error responses, a hold of AW alone, and a hold of the write response that completes a frame until a given time
   * - ``tb/fsync_tb_video.sv``
     - Video monitor: raster timing, black outside active video, and one captured frame per flow per pulse
   * - ``tb/fsync_tb_ports.sv``
     - Protocol and reset checks at the ports
   * - ``tb/fsync_tb_tests.svh``
     - The twelve test programs, included by the top
   * - ``tb/models/sram_fault_pkg.sv``, ``tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``
     - The single-port SRAM model (the kit's behavioural core with two coupling faults) and the package variable that arms the faults

You build and run it with ``tb/run.sh [run ...]``, which compiles the RTL, the bench, the SRAM models and the kit's model of the clock gate cell with Verilator into ``build/tb/obj``, runs each named test or list of tests with ``+period_ns=7.5`` (by default the twelve runs of ``design.json``) and reports the verdict and time of each run and, for a list, the outcome of each test. The clocks are ``core_clk`` at 7.5 ns (or ``+period_ns``), ``net_clk`` at 12.8 ns and ``vid_clk`` at 13.468 ns, started at unrelated phases. Each test first holds every reset pin high for 60 ns and then asserts them together, so that every asynchronous reset sees an edge even on a branch whose clock gate is still closed. Nothing at the ports is judged, and the MAC and memory models do not act, before that, so that a run from random or all-ones initial values passes as one from zeros does.

Short frames
~~~~~~~~~~~~

A 720p frame lasts 16.7 ms, far beyond the time a run may take, so every run writes a short frame geometry through configuration before it enables a flow. The pulse period is a few video cycles shorter than the raster, so that the pulse always restarts the raster before it wraps.

.. list-table::
   :header-rows: 1

   * - Geometry
     - ``FRAME_LINES``
     - Raster (``H_TOTAL`` x ``V_TOTAL``)
     - Active start (h, v), sync widths (h, v)
     - Pulse period
     - Used by
   * - Short
     - 2
     - 1376 x 3
     - 60, 1 and 40, 1
     - 7,395 core cycles (55.5 us)
     - every other run
   * - Short with blanking
     - 2
     - 1376 x 4
     - 60, 1 and 40, 1
     - 9,866 core cycles (74.0 us)
     - ``sync``, ``axi``
   * - Line rate
     - 4
     - 1376 x 5
     - 60, 1 and 40, 1
     - 12,337 core cycles (92.5 us)
     - ``workload``, ``virus``

The short geometry has the fewest lines that a frame can have, since ``FRAME_LINES`` must be even, and one blank line, which the ``damage`` run uses to hold the memory. The ``sync`` and ``axi`` runs keep a second blank line. With one, the reader finishes its frame only about 19 us before the next pulse. In ``sync`` the fast sender's frame was then overwritten while it was output, and in ``axi`` the lanes starved by the read stall had not finished their frame at the next pulse and took none. Neither short geometry meets the settings rule G + W + 2D + B < R under Settings in Frame buffer protocol at the reset values of ``GUARD_NS`` and ``WINDOW_NS``, and the second blank line is what these two runs need in practice.

In the line-rate geometry a frame of four rows (12,800 bytes per flow) is sent in one pulse period, which is 1.107 Gb/s per flow, the 720p60 payload rate within 0.1%. The line is shortened from 1,650 to 1,376 pixels so that four active lines and one blank line fill that period. Two active lines would need a line shorter than the 1,280 active pixels, and ``FRAME_LINES`` must be even, so four is the fewest. Senders use 1,200-byte payloads, so a packet carries one sample row data header, or two where it crosses a row end. Odd flows carry an 802.1Q tag.

Reference model
~~~~~~~~~~~~~~~

Every pixel byte is a hash of the flow, the frame number and the byte's position, so any 32-byte word names the frame it belongs to. In the virus run each frame repeats one 32-byte pattern and inverts every bit from one word to the next, which still names the frame. The model records, for every frame, how many bytes of each 32-byte word were received, from the packets that left the MAC.

Write checks
  Every W burst is attributed to a frame by its data and checked word by word. A word is either written whole, with data equal to the frame's bytes, or not written (``wstrb`` all low). A word that received all its bytes must be written exactly once, and a word that did not must not be written. A burst must stay inside its flow's three buffers and the frame, and all bursts of a frame must go to one buffer. Overflow drops, whose victims depend on internal timing, are resolved when the frame is finished. Each such packet must be written whole or not at all, and the count of missing ones must equal ``OVERFLOW_DROPS``.

Frame completion
  A frame is complete at the write response of its last burst, and bad if any of its responses was not OKAY.

Output checks
  The monitor captures the active pixels of every flow in every raster frame. The frame taken at a pulse is the buffer of the first read burst (burst 0) of that flow after the pulse. Every pixel must equal that buffer's DRAM contents, which also covers damaged areas, where a lost packet leaves the previous contents. The frame in that buffer must be complete and good, must have completed at least ``GUARD_NS`` before the pulse (with 200 ns for the pulse and response registers), must not be written while it is shown, and must not be older than the flow's last enable. A flow with no read after a pulse must be black, and an enabled flow must show a frame at the first pulse that has one available with 2 us to spare. Compared with the previous pulse, the same frame is a repeat and every complete, good frame skipped is a drop. ``FRAME_DROPS``, ``FRAME_REPEATS``, ``FRAME_ERRORS``, ``PACKETS``, ``SEQUENCE_GAPS`` and the global drop counters must equal the model's counts. Before these are read, the senders stop after the packet on the wire, and the pulses stop 5 us later, so that the block makes no decision that the model has not seen. The frame that a sender cuts is left unfinished and is excused from the word checks.

Registers
  After every core reset in a run with traffic, every listed register is read and must show its reset value, with the drop counters as the model counts them. ``PHASE`` of a locked flow must be within 4 us of the age of its newest completion at the pulse that follows it, and ``LOCKED`` must be set once the flow has completed nine frames since its enable, which is when the lock rule under Outputs in Reference timing and DPLL (eight errors below 8,192 ns after the first completion) is met.

Configuration
  The configuration client checks every answer's frame (source address, port and tag, count, N + 3 words, ``tlast`` on the last) and keeps the model's copy of the settings in step with every write that ran.

Port checks
~~~~~~~~~~~

These run in every test:

* AXI4 on the memory port. Valid is held until ready with a stable payload on AW, W and AR. Every burst has ``len`` 7, ``size`` 5, INCR and 256-byte alignment, with the ID equal to the flow of the address. ``wlast`` comes on the eighth beat and only there, and no W beat comes before its address is presented.
* At most four ``core_clk`` cycles from a new ``mem_awvalid`` to its first ``mem_wvalid`` when no earlier W beat is owed.
* AXI4-Stream on ``cfg_axis``: ``tvalid`` never falls before ``tready``, the data are stable while held, ``tvalid`` stays high from an answer's first word to its ``tlast``, and ``tkeep`` is 4'hF.
* ``rx_axis_tready``, once it has risen after a reset, is low in the cycle after each accepted ``tlast`` and high in every other cycle, so the block never stalls the MAC.
* While ``core_rst_n`` is asserted, ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid``, ``mem_bready`` and ``mem_rready`` are low, ``rx_axis_tready`` is low from the fifth ``net_clk`` cycle on, and the outputs are black. While ``net_rst_n`` is asserted, ``rx_axis_tready`` and ``cfg_axis_tvalid`` are low. While ``vid_rst_n`` is asserted, the data are black and the syncs low from the second ``vid_clk`` cycle on.
* The first ``net_clk`` edge with ``rx_axis_tready`` high after a reset, counting the first edge after the pin rises as edge 1, must be the 10th after ``net_rst_n`` alone (``reset_net``) and the 7th or 8th after ``core_rst_n`` alone (``reset_core``). The edge after both are released together is printed in every run, with a note when it is not the 11th.
* Raster: the same syncs and data enable on all eight outputs, hsync for ``H_SYNC_WIDTH`` pixels, vsync for ``V_SYNC_WIDTH`` lines, data enable exactly over the active area, black outside it, and a restart within 16 video cycles of each pulse that comes at least 200 ns after the end of a core or video reset, the first pulse after reset included. Each raster frame is checked against the settings as they stood at its restart, from the first pulse that comes at least 1 us after a geometry write.
* No unknown value on any output once its domain is out of reset. Verilator has two states, so this check only acts in a four-state simulator.

Runs
~~~~

The twelve runs of ``design.json`` are the rows below that carry no run in brackets. The ``sync`` run goes on with the three tests that follow it in the table, the ``reset_net`` run with the one that follows it, and the ``disable``, ``reset_core`` and ``reset_vid`` runs each with the two that follow them, in that order (``+test=sync,guard_older,start_at_decision,completion_at_pulse``). ``workload``, ``virus`` and ``idle`` stay alone, because their activity gives the power figures.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Line-rate geometry, eight locked senders at 1.107 Gb/s each from half a period after the first pulse, zero-wait memory returning bursts back to back, a 29-command read (32-word answer) in the middle
     - ``FIGURE payload_gbps`` over the six pulses from the third, at least 8.8. No dropped packet, no underrun, no drop or repeat, every counter. ``PHASE`` and ``LOCKED`` of all eight flows after their ninth completion.
     - R1, R2, R4, R9 and S4
   * - ``virus``
     - As ``workload`` with the inverting pixel pattern, every flow and video gate open. Then a 640-byte packet to every flow, AW held while a second one arrives, and a core reset.
     - ``FIGURE virus_start_ns`` and ``virus_end_ns`` around two pulses, from the first frames on. All model checks. After the AW hold the next 16 AW handshakes go round the flows in order twice. Every register at its reset value after the core reset.
     - Power-virus activity, R1 and the write round robin
   * - ``idle``
     - Short geometry, every flow disabled, pulses running, a configuration write and reads every 20 us. Then, with the clock gates shut by quiet times, the largest answer after 5 us without traffic, a one-command request alone, pairs of one-command requests with the second sent 0 to 15 net cycles after the first (twice), and each reset alone followed by requests, the video reset by a single pulse. Then flows 4 and 7 with two-line frames on a 1290 x 4 raster, ``GUARD_NS`` 1 us and single pulses about 55 us apart. In each trial the write response that completes a frame of flow 7 is released for the cycle after the pulse, and a packet starts a frame of flow 4 so that its burst 0 reaches AW 12, 13 or 14 cycles after the pulse.
     - ``FIGURE idle_start_ns`` and ``idle_end_ns`` two pulse periods apart. No memory traffic, black outputs, the raster restarting at every pulse. Every answer word. Reset values after the core reset and the raster restarting after the video reset. In the trials, flow 7 never takes the frame that completed after the pulse, and the counters.
     - Idle activity, V1, V2 and a frame start of one flow in the cycle of another flow's decision
   * - ``config``
     - Reads of every register after reset, writes with read-back in one request, writes to read-only and unlisted addresses, five malformed requests (count 0, count 30, opcode 3, payload four bytes too long and too short), a padded short request, a request behind an 802.1Q tag, an ARP frame, a short UDP frame and runt frames of 10, 30 and 40 bytes, a 32-word answer held in a full answer FIFO, random ``cfg_axis_tready``. Then every flow enabled, 384 short video packets whose destination differs from one flow's ``DST_IP`` and ``DST_PORT`` in one bit (every bit of every flow), and one exact packet per flow.
     - Reset values, the answer of every command, dropped requests unanswered and counted, ``PARSE_DROPS``. Every near miss counted in ``PARSE_DROPS`` and ``PACKETS`` 1 for every flow.
     - R4 (the answer FIFO rule) and S2 (padding)
   * - ``sync``
     - Short geometry with blanking. Flow 0 sends each frame 5.3 us early and flow 1 5.3 us late (inside the filter's 8,192 ns error range), each starting a few frames from the wrap of its completion age. Flows 2 and 5 are locked with completions jittering by 1.5 us across the guard boundary and across the pulse, and the write response that completes each frame of flow 5 is held to a cycle from 6 before to 5 after the pulse, a different one each frame. Flow 7 is locked with its timestamps shifted by 750 ticks at frame 7, while flow 3 stays disabled, so that a mix-up of flow numbers that differ in bit 2 shows.
     - Flow 0 only drops, flow 1 only repeats, flows 2 and 5 never alternate and change at most once, flow 7 never changes, no frame taken at a pulse that it did not precede by ``GUARD_NS``. ``PHASE`` and ``LOCKED`` for flows 2, 5 and 7. ``FREQUENCY`` positive for the fast sender and negative for the slow one.
     - R3 and S3
   * - ``guard_older`` (in the ``sync`` run)
     - Raster of 1,400 x 6 with two active lines, ``GUARD_NS`` 5 us and ``WINDOW_NS`` 10 us, and pulses placed by the bench. Flow 0 shows one frame, then two frames complete 3.2 and 2.9 us before the next pulse.
     - The shown frame repeats, ``FRAME_REPEATS`` rises by one and ``FRAME_DROPS`` by none
     - The guard for every waiting frame
   * - ``start_at_decision`` (in the ``sync`` run)
     - The same raster. In each trial flow 2 fills its three buffers, and a fourth frame starts with its AW 5 to 12 cycles after the edge that samples the pulse, which comes 8 us after the third frame completed.
     - Every trial shows the second frame and counts one drop, and all eight cycles are covered
     - A frame start between a decision's Fetch and Apply
   * - ``completion_at_pulse`` (in the ``sync`` run)
     - Short geometry at the reset values of ``GUARD_NS`` and ``WINDOW_NS``, whose G + W exceeds the period, and the next pulse placed by the bench. Flow 7 locks on nine frames that complete 10 to 18 us after a pulse, so its ``PHASE`` lies between half the period and G + W. A tenth frame starts over the oldest waiting one, and its write responses are held until the cycle after the edge that samples the next pulse, so that it completes before the block fetches flow 7. A frame of flow 4 starts with its AW 13 cycles after that edge, in the cycle in which flow 4's decision is applied, which holds the decision pipeline while it carries flow 7's snapshot.
     - ``LOCKED`` set and ``PHASE`` in that range before the pulse, the completion 1 to 6 cycles and flow 4's AW exactly 13 cycles after the sampling edge, and flow 7 takes the older of the two available frames (offset 1) with no change in ``FRAME_DROPS`` or ``FRAME_REPEATS``
     - A completion between the pulse and the decision, counted as completed at the pulse, also across a stall of the pipeline
   * - ``damage``
     - Four flows. A packet lost on the wire in mid-row (flow 0), a MAC-error packet (flow 1), a packet with an odd pixel offset (flow 2). Between video packets an ARP frame, a short padded UDP frame, a 1,578-byte frame and ten malformed frames to flow 3 (TCP, IPv4 options, a fragment, RTP version 1, padding, extension, a CSRC, an SRD row beyond ``FRAME_LINES``, an SRD past the row end, a UDP length past the frame) and a tagged ARP frame. Then the memory held for 12 us in the blank line.
     - Only the lost area damaged (``wstrb`` low there, old DRAM contents shown), whole-frame drops, ``ERROR_DROPS``, ``PARSE_DROPS``, ``OVERFLOW_DROPS``, ``SEQUENCE_GAPS``, no underrun
     - R6, S1 and S2
   * - ``disable``
     - Flows 0 and 5 with slow write responses and reads. Flow 0 disabled, then flow 5, the last one, disabled while a W burst is in flight and the first reads of a frame are outstanding, in the blank line before active video, with its sender still running, and enabled again 19 us after that pulse.
     - Drain seen in ``FLOW_STATUS``, nothing outstanding at the port once inactive, black while disabled, the packets behind the disable counted in ``PARSE_DROPS``, new frames after the re-enable
     - R5
   * - ``drain_black`` (in the ``disable`` run)
     - The same raster. Flow 0 takes a frame at a pulse, the write responses of its next frame are held, and the flow is disabled before active video, so the drain lasts past its end.
     - The flow still drains at the end of active video, and every active pixel of the flow is black during the drain
     - Blanking from the disable on
   * - ``disable_underrun`` (in the ``disable`` run)
     - The same raster. Flow 0 takes a frame and is disabled a quarter of the way into the first active line.
     - The disable runs inside the line, and ``UNDERRUN`` reads zero after the drain
     - No underrun from a disable
   * - ``axi``
     - Short geometry with blanking, four flows. Random stalls on every channel, random response latency, read data interleaved between IDs, write responses out of order across IDs, one write error (flow 1) and one read error (flow 2). The write response that completes one frame of flow 3 held until the eight response entries of flow 3 have been full for 500 ns.
     - The bad frame is never shown, the read error's data is shown, ``AXI_ERRORS`` and ``FRAME_ERRORS``, no underrun. The held frame completes once and is taken as the model decides, and the run fails if the response entries never fill.
     - R7 (ordering per ID), R9 with stalls
   * - ``reset_net``
     - Four flows, flow 3 disabled. ``net_rst_n`` for 1 us in mid-frame while an answer is on ``cfg_axis``, held by the MAC after three words. A request waiting on ``rx_axis`` as the reset ends. Flow 3 enabled again after the reset.
     - Answer abandoned, the waiting request answered, outputs and frames correct afterwards, no stale frame on flow 3
     - R8 and S6
   * - ``reset_ingress`` (in the ``reset_net`` run)
     - No flow enabled. The largest request (29 writes) with eight frames and a one-read request behind it, which wait in the ingress FIFO while the request executes. First without a reset, then with a reset once the last of them has left the wire: ``core_rst_n`` for 20 core cycles at six release phases against both clocks, for one core cycle at four phases, and for three and for five core cycles. Then flow 0 enabled, with every other queued frame a video packet to it, for ``net_rst_n`` alone (1.5 us) and both resets together (300 ns). Every pin change is placed at least 0.5 ns from the edges of both clocks. Two ARP frames and a read of the counters wait on ``rx_axis`` during each reset.
     - Without a reset, every queued frame parsed and the answer at least 300 ns after the last one left the wire. After each reset, no answer to a request from before it, and ``OVERFLOW_DROPS``, ``ERROR_DROPS``, ``PARSE_DROPS``, ``CONFIG_DROPS`` and flow 0's ``PACKETS`` counting only the frames sent during the reset. The first beat on the edge that the interface gives: 7 or 8 after 20 cycles and 8 or 9 after one cycle (both values of each seen across the phases), 7 to 9 after three and five cycles, 10 after the net reset alone and 11 after both.
     - R8, the flush handshake of the ingress FIFO, and the core and net reset rows of the interface
   * - ``reset_core``
     - Four flows, flow 2 disabled. The MAC takes four answer words of a 32-word answer and then holds ``cfg_axis_tready`` low. ``core_rst_n`` for 300 ns in mid-burst with reads outstanding. A request waiting on ``rx_axis``. The geometry written again and flow 2 enabled just after the other three.
     - Port quiet in reset, the held answer completed with its own ``tlast`` and the next answer separate, every register at its reset value, the memory model reset with the block, correct frames afterwards
     - R7, R8, S5 and S6
   * - ``reset_core_ready`` (in the ``reset_core`` run)
     - A stream of ARP frames on ``rx_axis``. ``core_rst_n`` falls 2.0 ns before the ``net_clk`` edge that accepts a ``tlast`` beat, then 6.4 ns before one that accepts a middle beat, each for 20 core cycles.
     - ``rx_axis_tready`` still high halfway to that edge, high at edges 1 and 2 after the fall of the middle-beat case and low from edge 3, changed only at ``net_clk`` edges, first high again on edge 7 or 8 after the release, and ``ID`` read afterwards
     - The core reset row of the interface
   * - ``reset_core_grant`` (in the ``reset_core`` run)
     - Eight flows. ``core_rst_n`` asserted just after ``mem_awvalid`` rises, for 2, 13 and 40 cycles, each followed by the geometry and the enable of every flow.
     - The scheduler's own assertions, the first write beat within four cycles of its address, and 16 write bursts within 50 us of each enable
     - The burst grant around a core reset
   * - ``reset_vid``
     - Four flows, flow 2 disabled. ``vid_rst_n`` from mid-line until just before a pulse, while flows 0, 1 and 3 still read their frames. Flow 2 enabled again as the reset ends.
     - Black data and low syncs in reset, the raster restarting at the pulse, refilled frames correct, no stale frame on flow 2. A frame skipped by the refill may count as a drop or not.
     - R8 and S6
   * - ``reset_core_pixels`` (in the ``reset_vid`` run)
     - Raster of 1,400 x 6 with two active lines, flows 0 to 3 showing frames. ``core_rst_n`` falls in the middle of an active line and is held for 20 core cycles.
     - For two lines every output word is its frame's pixel or black up to video cycle 8 after the fall, and black from there on
     - Outputs during a core reset
   * - ``reset_core_syncs`` (in the ``reset_vid`` run)
     - The same raster with no flow enabled. ``core_rst_n`` falls 2, 3 and 4 core edges after the edge that samples a pulse, for 20 cycles each, and the registers are written again before the next pulse.
     - The raster either goes on or restarts from that pulse within 16 video cycles, with the registers' settings or with their reset values
     - The syncs around a core reset
   * - ``bist``
     - Three core resets, each after a video reset that stops the raster and each with one reference pulse. The pulses come on ``core_clk`` edge 2 and edge 3 after the release, and on edge 1 with ``test_mode`` high. Then ``bist_mode`` high and three runs started by a one-cycle ``bist_start``, the second with the coupling faults of staging SRAM 0 and read-ahead SRAM 2 armed.
     - The pulse on edge 2 is lost, and the other two restart the raster. ``bist_done`` low after reset and after each start, high from exactly edge 2,571 after the edge that samples ``bist_start`` and held. ``bist_fail`` zero, then 12'h410, then zero.
     - R12, the reset synchronizer and its test bypass, and the march order

Run time
~~~~~~~~

``signoff`` requires the twelve runs to stay under 40 s of CPU together, since its netlist and mutant checks repeat them many times. About nine tenths of a run's instructions are the block's own evaluation, because Verilator evaluates the latch and gated clock of every clock gate and some 450 clock triggers at every edge of the three clocks, whether or not the block is busy (23,000 instructions per time step in ``reset_net``). The bench's models take the remaining tenth. ``signoff`` builds the bench itself (Verilator with ``--timing`` and ``-O1``), and the configuration sets only the bench's defines and time scale, neither of which changes the speed. A run's cost therefore follows its simulated time, weighted by the traffic it carries, and the runs are kept as short as their checks allow:

* Every run writes its geometry before the first pulse, which comes half a period and 6 us after the set-up, so that senders started half a period ahead of it begin as soon as their flows are enabled. ``workload`` and ``sync`` start the pulses with the set-up instead, because the DPLL counts a completion only once it has measured a pulse period.
* ``workload`` opens its window at the third pulse and clears ``UNDERRUN`` in the window's first blank line. Every flow completes its ninth frame 39 us after the window's last pulse, and the run stops once they have. Its frames complete about half a period before a pulse, as far as they can be from the DPLL's phase at reset. With completions 17.5 us from it across the wrap, a mutant that writes flow 2's lock and phase flags on every other flow's turn left ``PHASE`` only 2.1 us off and survived. At half a period it is 8.9 us off and fails.
* A single flow that is enabled again restarts its sender half a period before the last pulse, so that the MAC sends the packets the sender owes back to back and the first new frame is shown at the next pulse, 27 us (``disable``) or 35 us (``reset_net``, ``reset_vid``) after it completed, against a guard of 20 us. ``reset_core`` restarts its four flows half a period ahead of the next pulse, since owing 37 us on four flows left only 1.5 us over the guard.
* ``damage`` loses its packets in frames 3 and 4, the first ones written over a buffer that holds an older frame. ``axi`` stalls its reads in the frame after the held frame end. ``sync`` starts flow 5 a period earlier, so that flows 2, 5 and 7 lock by the tenth pulse. ``idle`` restarts the raster after its video reset with a single pulse.
* The senders stop 5 us before the pulses, and the last pulse is judged 5 us later, where its first read burst came at most 240 ns after it in every run. A dropped request is given 5 us after it has left the wire, where the slowest answer measured in ``config``, ``idle`` and ``workload`` was complete after 1.95 us.
* Each watchdog is about 1.4 times its test's simulated time, so that a mutant or netlist run that hangs stops early.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us)
     - Instructions (10\ :sup:`9`)
     - CPU before (s)
     - CPU after (s)
   * - ``workload``
     - 961 to 895
     - 13.65 to 12.55
     - 3.62, 3.25
     - 3.04, 2.80
   * - ``virus``
     - 427 to 373
     - 5.98 to 5.13
     - 1.93, 1.60
     - 1.13, 1.52
   * - ``idle``
     - 500 to 351
     - 5.83 to 4.04
     - 1.14, 1.13
     - 0.77, 0.74
   * - ``config``
     - 163 to 94
     - 1.94 to 1.17
     - 0.43, 0.42
     - 0.50, 0.25
   * - ``sync``
     - 846 to 758
     - 11.20 to 9.78
     - 2.94, 2.77
     - 2.65, 2.52
   * - ``damage``
     - 472 to 381
     - 6.17 to 4.84
     - 1.35, 2.06
     - 0.95, 0.97
   * - ``disable``
     - 417 to 270
     - 5.09 to 3.22
     - 1.20, 1.18
     - 0.63, 0.61
   * - ``axi``
     - 479 to 359
     - 6.19 to 4.53
     - 1.57, 1.46
     - 0.98, 0.95
   * - ``reset_net``
     - 304 to 157
     - 3.97 to 1.99
     - 0.94, 0.81
     - 0.58, 0.52
   * - ``reset_core``
     - 361 to 270
     - 4.67 to 3.37
     - 1.16, 1.02
     - 0.75, 0.67
   * - ``reset_vid``
     - 417 to 270
     - 5.40 to 3.38
     - 1.33, 1.37
     - 1.05, 0.66
   * - ``bist``
     - 65 to 65
     - 0.87 to 0.85
     - 0.20, 0.20
     - 0.18, 0.17
   * - All
     - 5,414 to 4,243
     - 70.97 to 54.83
     - 17.8, 17.3
     - 13.2, 12.4

The CPU times are ``signoff``'s own (the sum of the runs' CPU, ``rtl_simulation_s``), from ``signoff run signoff/fsync.toml -j 2 --only lock,design,bench`` on 22 December, alternating between a clean export of commit f2e1e3e (before: 06:37:00 at a load of 11.4 to 12.3, and 06:38:13 at 11.9) and commit 54a7c77 (after: 06:36:21 at 10.9 to 11.4, and 06:37:38 at 12.3 to 11.9), while another run used about ten of the fifteen cores.

An earlier pair of runs at 05:29 to 05:32, at a load of 10.6 to 13.2 and on commit c807baf, whose ``workload`` ended 23 us sooner, gave 28.3 and 33.3 s before and 17.2 and 14.6 s after. The same run varies by up to a factor of two under load (``sync`` before took 3.60 s at 05:30 and 7.24 s at 05:32), so the instruction counts are the steadier measure, and they show 23% fewer instructions. They were counted with valgrind's callgrind on each run of a Verilator build made as ``signoff`` makes it, with the project's model of the clock gate cell, on the same two commits (05:16 to 06:18). The first two runs of the before commit took 24.3 s at a load of 3.4 to 6.9 (04:32:59) and 19.1 s at 7.9 to 7.1 (04:39:55).

Line and branch coverage stay at 96.9% (2,789 of 2,878 lines) and 94.5% (1,109 of 1,173 branches), by ``signoff run --only coverage`` of 06:38:57 on 54a7c77, as before the change. The mutant check of 06:16:21 on 54a7c77 leaves the same survivors as the run of 19:42 before the runs were shortened, so it catches 25 of 30 over all modules and 19 of 20 in control.

``tb/run.sh`` builds with the kit's own model of the clock gate cell, which Verilator runs more slowly than ``signoff``'s, so its times are longer than the table's.

March order
~~~~~~~~~~~

A march that runs every element upward still passes on fault-free memories, so the ``bist`` test arms two coupling faults for its second run. They live in the project's model of RM_IHPSG13_1P_256x64_c2_bm_bist (``tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``), which connects the kit's behavioural core as the kit's functional model does and is named in the sign-off configuration, so sign-off's bench, mutant, coverage and netlist simulations all use it. A fault acts only while ``fsync_sram_fault_pkg::coupling_faults_on`` is set, and only in the macro whose hierarchical name contains its instance name, which reads the same in the RTL and in a flattened netlist. It copies one transition of an aggressor bit onto a victim bit at the same clock edge.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Fault
     - Element that finds it
     - ``bist_fail`` bit
   * - ``u_staging_ram[0]``
     - A write that raises bit 17 of word 200 sets bit 17 of word 100
     - M3, which writes ones while it descends and then reads word 100 expecting zero
     - 4
   * - ``u_readahead_ram[2]``
     - A write that lowers bit 41 of word 180 clears bit 41 of word 60
     - M4, which writes zeros while it descends and then reads word 60 expecting one
     - 10

Every other element either visits the victim before the aggressor or finds the victim already at the value that the fault gives it, so ``bist_fail`` must be exactly 12'h410. With M3 made to ascend, ``bist`` fails with ``memory BIST reports failing SRAMs 400, expected 410``, and with M4 made to ascend, it fails with ``failing SRAMs 010``. The third run, with the faults off, must pass again.

``tb/fsync_bist_fault_tb.sv`` is a second, short bench of the same block for ``signoff``'s mutant and coverage checks, which held the march order test before the main bench did. It runs the BIST once on fault-free memories and expects ``bist_fail`` zero, then arms the faults and expects 12'h410. It runs in under a second.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

``+fault=N`` injects a fault into the bench itself, to show that its main checks fail:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Fault
     - Check that fails
   * - ``+fault=1``
     - One bit of the 1,000th R beat inverted by the memory model
     - Output pixel against DRAM
   * - ``+fault=2``
     - One bit of the 200th W burst inverted before the model sees it
     - Write data against the frame's bytes
   * - ``+fault=3``
     - The 300th video packet hidden from the model
     - Word written without all its bytes

The frame choice, counter, raster and reset checks were seen failing on the block itself while it was being written. Each check below was seen failing on a copy of the RTL with one change. The four rows of ``sync``, ``workload`` and ``reset_vid`` were seen failing again after the runs were shortened (commit c807baf, see Run time). The other rows act on parts of their runs that the shortening left as they were.

.. list-table::
   :header-rows: 1

   * - Change to the RTL
     - Run
     - Check that fails
   * - Flow match: bit 2 of the packet's UDP port taken as 1 for flow 2, and for flow 7
     - ``config``
     - ``PARSE_DROPS`` 387 where the model counts 389
   * - Frame pointer manager: a completion between the pulse and the flow's decision not flagged as after the pulse
     - ``sync``
     - Flow 5 takes a frame that completed in the cycle of the pulse
   * - Frame pointer manager: that flag lost while the decision pipeline holds for a frame start
     - ``idle``
     - Flow 7 takes a frame that completed one cycle after the pulse
   * - DPLL: the phase-valid flag of flows 4 to 7 read from flows 0 to 3
     - ``sync``
     - Flow 7 never shows ``LOCKED``
   * - DPLL: the lock count of flow 6 never written
     - ``workload``
     - Flow 6 never shows ``LOCKED``
   * - DPLL: the phase of flow 6 (flow 0) without reset
     - ``virus`` (``reset_core``)
     - ``PHASE`` of that flow not zero after the core reset
   * - Core reset synchronizer: ``test_mode`` tied low
     - ``bist``
     - The pulse on edge 1 with ``test_mode`` high is lost
   * - Reset synchronizers with one stage, and with three
     - ``bist``
     - The pulse on edge 2 restarts the raster, and the one on edge 3 is lost
   * - BIST clock gate always open
     - ``bist``
     - ``bist_done`` rises on edge 2,570
   * - Write round robin: bit 6 of the pointer mask stuck at 1
     - ``virus``
     - AW order 0 1 2 3 4 5 7 0 1 2 3 4 5 7 6 6
   * - Frame pointer manager: the reader of flow 1 never marked busy
     - ``reset_vid``
     - Flow 1's pixels wrong in the two frames after the video reset
   * - Scheduler: the frame-end flag of flow 3 written into its next response entry in every cycle
     - ``axi``
     - Flow 3 loses the held frame end, and ``FRAME_DROPS`` reads 3 where the model counts 0

What the bench does not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Scan shift and the four-state check of the control outputs after reset are separate scripts, because Verilator has two states and the bench holds ``scan_en`` low. ``test_mode`` is raised only in ``bist``, for the reset bypass.
* A BIST failure cannot be provoked from the ports. The bench provokes it through the coupling faults of the single-port SRAM model only, so the two-port macros are never seen failing there. The unit testbench under Memory BIST shows the collars failing on stuck bits, one of them in a two-port macro.
* Five one-bit changes that the mutation check draws leave every port as it is, so no test can catch them, and ``signoff``'s prover leaves them undecided within its time on the whole block. The ingress SRAM wrapper may capture DOUT in every cycle, because the macro changes DOUT only on a read. A BIST read changes it too, so this change shows only if BIST runs while the ingress reader holds a word in the capture register for the parser, that is in the middle of a packet, and the interface leaves functional operation undefined while ``bist_mode`` is high. Once traffic has stopped the reader holds no word, and its first read after a BIST run loads the register again, so a BIST run between two stretches of traffic does not show the change either. The answer FIFO's committed pointer needs no reset, because the flush handshake clears it in the clock edges during and after every core reset. An inverted bit 1 of the reference pulse stretch counter makes it count 1, 2, 3, 0 instead of 3, 2, 1, 0, which is still a stretch of four cycles. A clear of a flow may keep its buffers' failed flags, since a flag is read only while its buffer is written and the allocation that starts the write clears it. With the bank gates the draw also brings the request tag of the configuration unit without its reset, which no test can catch either, because every path to the answer header passes the request header, which loads the tag, also after a core reset in the middle of a request. The last four are proved equivalent under `Equivalent mutants`_. A larger ``patience`` does not help, because the prover's limit of 42 s of CPU per mutant stays the same (``patience = 10``, run of 19:17, which left the same five survivors).
* R10, R11 and R13 are layout and timing findings, covered by the flow and sign-off runs.
* A bank gate or the parser gate that never shuts changes no port, only the power. The unit testbenches count the gated edges instead. ``config_tb`` requires one register edge per write, and ``parser_tb`` requires no parser edge in 100 idle cycles.
* Frames with more than two sample row data headers never occur with 3,200-byte rows and packets under 1,500 bytes.
* The DPLL's behaviour over a second boundary of station time and after 42 ms without a pulse would need runs far longer than the budget allows.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

``tb/formal/equivalent_mutants.py`` proves the last four of these changes with SymbiYosys (``abc pdr``). Each proof is a miter of the module as written against a copy with the change, from a start of zeros, with the resets and every input free and the RTL assertions removed. The pulse stretch count and level are read nowhere else in ``fsync_video_out``, so that proof takes their process alone, cut from the RTL by the script. The tag proof takes the request control of ``fsync_config`` alone (state machine, request header, write and read data), with the parser's outputs, the answer FIFO's room and the register read data as free inputs and every signal that the control passes on as an output. The register banks behind clock gates (the answer FIFO entries and the request control's three banks) become enabled flip-flops in these proofs, which is what a gate that takes its enable in the cycle of the data gives. Each proof is repeated with a control change that does alter the outputs (the failed flag kept through an allocation, the committed pointer kept through a clear, bit 0 of the count inverted, the first request header after a reset leaving the tag unloaded), and the script fails unless every change is proved and every control fails. It writes its files to ``build/formal`` and takes about a minute. The capture register has no proof here, because it rests on the kit's SRAM model.

These proofs do not enter ``signoff``'s score, which counts the five as survivors.
