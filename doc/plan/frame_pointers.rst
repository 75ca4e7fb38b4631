Frame pointer manager
---------------------

The frame pointer manager (``fsync_frame_pointers``) runs the frame buffer protocol (see Frame buffer protocol) for eight flows, and it owns the flow enable and drain sequence and the enables of the flow and shared clock gates. The flow state machine and the gate enables run on the ungated ``core_clk``. Each flow's buffer and reader state is an instance of ``fsync_frame_pointers_flow`` on ``clk_flow[f]``. The answers to the scheduler, the completion events and the decision pipeline run on ``clk_shared``.

Flow state machine
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Outputs
     - Leaves when
   * - Idle
     - any
     - ``flow_blank``, gate enable low
     - ``flow_enable_request`` is high
   * - Open
     - 3
     - ``flow_blank``, gate enable high, and the flow's pointer state cleared
     - after three cycles
   * - Active
     - any
     - ``flow_accept``, ``flow_active``
     - ``flow_enable_request`` is low
   * - Drain
     - 2 or more
     - ``flow_blank``, ``flow_draining``, ``flow_active``
     - ``aligner_flow_busy``, ``write_outstanding`` and ``read_outstanding`` low in two cycles in a row
   * - Close
     - 2
     - ``flow_blank``, gate enable high
     - after two cycles

The gate enable of a flow is high in every state but Idle. The clock gate adds a register, so the flow's first gated edge comes two cycles into Open, and Open lasts three cycles so that the clear meets at least two gated edges. Close keeps the gate open for the two edges after the drain, in which the last write response and the reader's last state change are taken. ``shared_clock_enable`` is high while any flow is out of Idle or the decision pipeline still holds a flow.

Every output of this table, the gate enables and the clear are flip-flops loaded from the next state, so they change in the same cycle as the state register and reach the other units with no logic after the flip-flop. ``shared_clock_enable`` is loaded the same way, from the next flow states and the pipeline's next occupancy. The pipeline moves only on edges of ``clk_shared``, so the manager keeps a copy of the gate's own enable register to tell whether the next edge comes. The gate therefore sees exactly the enable that a decode of the present state would give.

Flow state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Buffer state
     - 3 x 2
     - Free, Writing, Waiting or Shown
   * - Failed
     - 3
     - A write response of the buffer's frame was an error
   * - Age order
     - 3
     - Buffer 0 older than 1, 0 older than 2, 1 older than 2. A frame start makes its buffer the newest.
   * - Reader
     - 5
     - Reads in progress, ``read_frame_start``, ``read_buffer``, ``read_frame_valid``
   * - Lane restart
     - 1
     - ``lane_restart``
   * - Overwrites
     - 2
     - Waiting frames overwritten since the flow's Fetch, saturating at 3, and 3 after a clear
   * - Completion stamps
     - 3 x (30 + 1)
     - ``station_ns`` at the good completion of each buffer's frame, and a flag that the completion came after the last ``reference_pulse``
   * - Counters
     - 3 x 16 + 5
     - ``frame_drop_count``, ``frame_repeat_count``, ``frame_error_count``, wrapping. Not cleared by a disable. Each adds its step of the previous cycle, held in a register of 2, 1 and 2 bits, so no decision feeds a carry chain directly.

Three events change a flow's buffers: a frame start (``burst_valid`` with ``burst_frame_start``), a write response (registered from ``write_response_valid``) and the pulse decision. A frame start touches a Free, Shown or Waiting buffer, a write response touches only the oldest Writing buffer, and the decision touches only Waiting and Shown buffers, so a frame start and a write response of the same flow in one cycle never touch the same buffer. A frame start and a decision of the same flow in one cycle both could, so the decision waits one cycle in that case. A frame start cannot wait, because the scheduler takes its answer from ``write_buffer_index`` in the next cycle.

Frame start and write responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame start choice given under No free buffer at a frame start (Free, finished Shown, oldest Waiting, none) is made in the cycle of ``burst_valid`` from the flow's registers, and ``write_buffer_valid``, ``write_buffer_flow`` and ``write_buffer_index`` are registered from it, one cycle after ``burst_valid``. A flow that is not Active gets index 3, which does not count as an error. Reads count as unfinished while the reader flag is set and either ``read_outstanding`` or ``read_frame_start`` is high.

Write responses are registered at the manager's input, decoded by flow, on ``clk_shared``. The flow takes a response one cycle after ``write_response_valid``, which the protocol treats like a B handshake one cycle later. The register keeps the scheduler's response queue and the flow decode out of the buffer and counter logic of the eight flows. The response still counts in ``write_outstanding`` during the cycle of ``write_response_valid``, and the drain needs two quiet cycles, so the flow always takes its last response before it leaves Drain.

A write response goes to the flow's oldest Writing buffer. An error sets that buffer's failed bit. A response with ``write_response_frame_end`` turns the buffer Waiting and stamps it with ``station_ns``, or frees it when it failed. ``frame_complete_valid`` and ``frame_complete_flow`` pulse in the same cycle, one cycle after ``write_response_valid``, so the DPLL stamps the completion at the same edge as the flow does.

Decision pipeline
~~~~~~~~~~~~~~~~~

``reference_pulse`` starts a sequence that takes one flow per cycle, flow 0 first, through five stages. At the same edge the manager records ``station_ns`` as the pulse time, and the guard start, the pulse time less G. When G reaches back past a second boundary, the guard start is taken in the second before (the pulse time plus 10^9 less G), and a flag records that it wrapped. In the next cycle the manager measures the frame period from the previous pulse in units of 1,024 ns, adding 976,562 units when a second boundary lies in between.

Ages are kept in ns because the guard is a hard bound. Stamps in units of 1,024 ns would let an age read up to one unit high, and a guard truncated to whole units would lose up to one more, so a frame up to 2 us inside G could be taken. A completion that arrives after the pulse but before its flow is fetched sets its buffer's after-pulse flag, which the pulse clears. Its stamp lies beyond the pulse time and would otherwise read as an age of almost a second, so the decision counts it as completed at the pulse instead (age 0).

Every Waiting frame has its own stamp, because a sender can complete two or three frames within G (a catch-up after a network stall, or a fast sender). A Waiting frame is available when its after-pulse flag is clear and its stamp does not lie between the guard start (exclusive) and the pulse time (inclusive), or, when the guard start wrapped, above the guard start or at or below the pulse time. Frames complete in age order, so the available frames are always the oldest Waiting frames, and their count is enough for the rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Fetch
     - Selects the newest Waiting frame's stamp and after-pulse flag, the count of Waiting frames, ``dpll_phase`` and ``dpll_locked``, and counts the available Waiting frames from the three stamps. These form one snapshot. A later completion only adds a newer Waiting frame, but a later frame start can overwrite the oldest ones.
   * - Age
     - The stamp's age a at the pulse in ns, across a second boundary when the pulse time is below the stamp. φ against G and against G + W.
   * - Distance
     - The distance a - φ in units of 1,024 ns. Whether the newest Waiting frame is younger than G, from a in ns. Before lock, a against G and G + W replaces φ and the distance is 0.
   * - Rule
     - late from a - φ against P/2 and 3P/2, the offset o, and three commands, for o and the available count m as fetched, less one, and less two. A command is either the rank of the Waiting frame to take (0 oldest, 1 the one after) or a repeat.
   * - Apply
     - The flow picks the command by its count of overwrites since the Fetch. It restarts its lane if its reads are unfinished. Otherwise it takes the Waiting frame of that rank, frees the older Waiting frames and the Shown one, and counts the drops, or it shows the Shown frame again and counts a repeat.
   
The apply of flow f falls in cycle 5 + f after the pulse, and ``read_frame_start[f]`` is high in the cycle after the apply. A stall holds every stage for one cycle.

A frame start of flow f between its Fetch and its Apply that overwrites a Waiting frame removes the oldest frame of the snapshot. Each flow counts these overwrites in a 2-bit register, which its Fetch loads with the overwrite of that cycle (a stalled Fetch does not count), and which saturates at 3. The rule, applied again to the Waiting frames that remain, gives the offset and the available count less the overwrites, while a, φ and the flags stay as they are, because the newest frame remains unless every frame of the snapshot was overwritten. The command for that count is therefore the decision that the rule gives when the frame starts come first, and Apply takes it. With 3 overwrites, and after the clear of an enable, which sets the count to 3, the command is a repeat, so a decision fetched before the flow was cleared takes nothing. A frame start that takes the Shown buffer leaves the Waiting frames alone, so the fetched command is again the outcome of the start first. The overwritten frames count as drops at their frame starts, and Apply counts only the frames that it passes itself. An assertion checks that the frame of the chosen rank is always found at Apply. Pulses come about every 16.7 ms, and an assertion checks that no pulse arrives while the pipeline is busy.

Each cycle holds at most one adder or comparator of 22 bits behind a register, except Fetch, which holds two 30-bit comparators per buffer in parallel behind the stamp multiplexer, Age, which holds two 30-bit subtractors in parallel and a multiplexer, Distance, which holds a 22-bit subtractor beside two 30-bit comparators and the selection by lock, and Rule, which holds three comparators in parallel ahead of a 4-bit sum and the three command decodes side by side. Apply adds a 4-to-1 selection of the 2-bit command ahead of the flow's rank match.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Timing
   * - ``write_buffer_valid``, ``_flow``, ``_index``
     - Registered, one cycle after ``burst_valid`` with ``burst_frame_start``
   * - ``read_frame_start[f]``, ``read_buffer[f]``
     - Registered pulse, six to thirteen cycles after ``reference_pulse`` (one more when stalled)
   * - ``read_frame_valid[f]``
     - Registered. Rises one cycle after ``read_frame_start[f]``, falls at a lane restart, at a repeat with nothing to show, when the Shown buffer goes to the writer, and in the cycle in which ``flow_accept[f]`` falls, so it is never high while ``flow_accept[f]`` is low.
   * - ``lane_restart[f]``
     - Registered. Rises at a pulse or a ``video_restart[f]`` with reads unfinished, and while draining with reads unfinished. Falls when the reads are finished.
   * - ``frame_complete_valid``, ``_flow``
     - Registered, one cycle after a write response with frame end
   * - ``frame_drop_count[f]``, ``frame_repeat_count[f]``, ``frame_error_count[f]``
     - Registered. Change two cycles after the decision or frame start that counts, and three cycles after ``write_response_valid`` of an errored frame end.
   * - ``flow_*``, gate enables
     - Flip-flops loaded from the next flow state, in the same cycle as the state

Checks in the RTL
~~~~~~~~~~~~~~~~~

Assertions check that a write response finds a Writing buffer, that at most one buffer is Shown and the reader reads it, that Waiting frames are older than Writing ones, that no pulse comes while the pipeline is busy, that ``read_frame_valid`` is never high without ``flow_accept``, that no AW or write response belongs to an Idle flow, and that a decision always finds the Waiting frame of the rank it applies.

Size
~~~~

A quick synthesis (Yosys with the slang frontend, ABC mapping to the slow library, no sizing) gives 10,485 cells and 175,200 um2, with 1,796 flip-flops. Of these, 1,328 are in the flow states (384 of them counters, 40 counter steps, 744 completion stamps and 16 overwrite counts), 90 in the flow state machines with their output and gate enable flip-flops, 10 in the write response register and about 370 in the pulse timing and decision pipeline. Stamps and ages in ns cost about 560 cells and 126 flip-flops over stamps in units of 1,024 ns. A stamp per buffer, with the comparisons at Fetch and the three commands, costs about 4,000 cells, 61,000 um2 and 543 flip-flops over one stamp per flow. The counters' incrementers take about 950 cells and the eight copies of the buffer choice logic most of the rest. This is well above the 1,500 cells planned. Sharing one copy of the choice logic for frame starts, one for write responses and one for decisions, with the flow's state multiplexed in, would save an estimated 1,000 cells, since each event comes at most once per cycle.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/frame_pointers_tb.sv`` drives the manager with the clock gates modelled as the wrapper builds them, station time that advances 1,024 ns per cycle across a second boundary, a reference pulse every 200 cycles, G 300 ns short of 20 cycles and W 300 ns over 40 cycles. G is off the cycle grid so that a guard rounded to whole units of 1,024 ns shows, and G + W stays at 60 cycles. Its senders start each frame two cycles before the previous one's nominal completion and answer each frame with a write response four cycles after its start and one at its completion, in order, with optional jitter. Its reader holds ``read_outstanding`` from the cycle after ``read_frame_start`` for 120 cycles, shortened by a lane restart. Its DPLL stand-in gives the nominal completion phase with optional wander. You run it with ``tb/unit/run_frame_pointers.sh``.

It checks at every answer and frame start that no frame goes into the buffer being read or into one still being written, that every frame taken is complete, good, no older than the last one and completed at least G before its pulse, and at the end of each case that the counters equal its own counts of drops, repeats and errors. It also requires that the stall, the hand-over of a finished Shown buffer and the overwrite of a Waiting frame each happen at least once.

.. list-table::
   :header-rows: 1

   * - Case
     - Required
   * - Enable and drain
     - Accept at least three cycles after the gate opens, a drain held by an outstanding write, an enable during the drain that waits, the gate closed two cycles after the drain, and the shared gate closed with every flow idle
   * - Disable of a steady sender with a write response held for 12 cycles
     - ``flow_blank`` high in every cycle in which ``flow_accept`` is low, through the drain and after it
   * - Steady senders mid frame, at the pulse, at G and at G + W, with completion jitter of ±6 and phase wander of ±15 cycles
     - No decision mid frame, at most one drop or repeat at the edges, and no pulse without a frame
   * - Fast and slow senders (3 cycles per frame)
     - Only drops, or only repeats, at most two in 80 frames
   * - Steady sender whose completions are 19 cycles old at the pulse, 724 ns inside G, with φ at 20 cycles
     - No frame taken inside G, and one repeat at most
   * - Steady sender on flow 7 whose completions come four cycles after the pulse, before the flow is fetched
     - No frame taken that completed after its pulse, and no decision
   * - Two frames completing 12 and 8 cycles before a pulse behind a Shown frame whose reads are finished, then, after an enable, three frames completing 150, 12 and 8 cycles before a pulse
     - A repeat at the first pulse, and the oldest frame alone taken at the second. Then the same with frames completing 150, 21 and 8 cycles before the pulse and G 205 ns inside the middle one's age, where the oldest frame alone is taken again.
   * - Sender at G with jitter of ±6 cycles that never locks
     - At most one drop or repeat, never both
   * - Two flows at once
     - No decision on either
   * - Write error on a frame end
     - Frame never shown, counted as an error
   * - Reader longer than a period, and reader stuck for six periods
     - Lane restart, no frame offered during it, Waiting frames overwritten and counted, recovery
   * - Video restart during reads
     - Lane restart, frame offered again after the next pulse
   * - Frame start 3 to 8 cycles after the pulse with every buffer taken
     - No ownership error, and counters that match
   * - After an enable, three frames Waiting with the newest between G and G + W old, and a frame start in each cycle from Fetch to Apply of flow 0. Then two Waiting and one Writing with the newest beyond G + W, and three Waiting with two frame starts two cycles apart.
     - The frame after the overwritten one shown, with one drop (two after two overwrites)
   * - Disable in mid frame and enable again
     - Drain, no frame offered while draining, frames after the enable

All 29 cases pass. Each of these changes to the RTL makes the bench fail: no stall, no guard in the cycle of ``read_frame_start``, no hand-over of the Shown buffer, a command that ignores the overwrites since Fetch, no hysteresis at an offset of 1, no rounding of a - φ to a late frame, no guard on the newest frame's real age, the guard applied to the newest Waiting frame alone, a guard compared in units of 1,024 ns, no after-pulse flag, and the newest available frame taken before lock.
