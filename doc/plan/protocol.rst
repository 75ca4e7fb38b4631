Frame buffer protocol
---------------------

Each flow owns three frame buffers in DRAM. The writer (aligner and scheduler) fills one buffer with the frame that is arriving, the reader (the scheduler's read side and the flow's unpacker lane) shows another, and the third holds the newest complete frame that is waiting to be shown. The frame pointer manager decides at every frame start which buffer the new frame goes to, and at every reference pulse which frame the reader takes. The two protocol models check these rules, and the RTL implements them. The manager itself is described under Frame pointer manager.

Buffer states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Owner
     - Entered
     - Left
   * - Free
     - nobody
     - reset, enable, an errored frame's last write response, a frame passed by the reader
     - a frame start
   * - Writing
     - writer
     - a frame start
     - the write response of the frame's last burst
   * - Waiting
     - nobody (the frame is complete)
     - a frame's last write response, with no error in any of its responses
     - the reader takes it, passes it (drop) or a frame start overwrites it
   * - Shown
     - reader
     - the reader takes it at a pulse
     - the reader takes another frame, or a frame start takes it after its reads are finished

At most one buffer of a flow is Shown. Write responses of one ID come back in request order (AXI4), so the frames of a flow complete in the order in which they started, every Waiting frame is older than every Writing frame, and a write response always belongs to the oldest Writing frame. The manager keeps the age order of the three buffers as three bits and needs no frame numbers.

A frame ends at the packet with the RTP marker bit, at the first packet with a different RTP timestamp, or at the arrival of its last byte, whether or not that byte's word is written. A frame end with no data left still goes out as a burst with every ``wstrb`` low, so that its write response marks the end. The frame is complete at the write response of that burst, provided none of its responses was an error. An errored frame is freed at that response, never shown, and counted in ``FRAME_ERRORS``. Every frame end response, good or bad, pulses ``frame_complete_valid``, and the DPLL stamps it with station time.

A frame is available at a pulse when it is complete and completed at least ``GUARD_NS`` (G) before the pulse. The manager stamps every good completion in its buffer with station time in ns and compares the exact age of every Waiting frame with G. Frames complete in age order, so the available frames are the oldest Waiting frames. A sender that completes two or three frames within G (a catch-up after a network stall, or a fast sender) leaves each of them unavailable until it is G old.

Ownership
~~~~~~~~~

* The writer writes only a Writing buffer.
* The reader reads only the Shown buffer, from ``read_frame_start`` until its reads are finished. The reads are finished when ``read_outstanding`` is low in a cycle after the one in which ``read_frame_start`` is high.
* The reader takes only a Waiting frame that is available.
* No buffer changes state while the reader may still read it or while a write of it is in flight.

Decision at the reference pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision places the frames a flow shows at a steady distance from the pulse. These are the quantities at a pulse, for one flow:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
   * - P
     - Frame period, the time between the last two reference pulses
   * - φ
     - ``dpll_phase[f]``, the filtered age of the flow's newest completion at the pulse, 0 to P - 1, with the exceptions given under Completion phase in Reference timing and DPLL
   * - N
     - The next frame, which is the oldest Waiting frame
   * - k
     - The number of Waiting frames
   * - m
     - The number of available Waiting frames, counted from the oldest
   * - a
     - The age at the pulse of the newest Waiting frame, from its completion stamp
   * - late
     - a - φ rounded to whole frame periods (thresholds P/2 and 3P/2) and limited to -1 to 2. It counts the completions that the DPLL predicts and that have not arrived yet or, when negative, one that arrived early.
   * - o
     - k - 1 + late, the number of predicted completions newer than N
   * - λ
     - φ + o · P: the predicted age of N at the pulse

The rule keeps λ between G and P + G + W, where W is ``WINDOW_NS``. A repeat adds P to λ and a drop takes P away, so the decision is:

.. list-table::
   :header-rows: 1

   * - o
     - Condition
     - Decision
   * - -1 or less
     -
     - Repeat
   * - 0
     - φ < G
     - Repeat
   * - 0
     - φ ≥ G
     - Next frame
   * - 1
     - φ ≤ G + W
     - Next frame
   * - 1
     - φ > G + W
     - Drop (the frame after next)
   * - 2 or more
     -
     - Drop (the frame after next)

When the chosen frame is not available (rank 1 with m below 2, or rank 0 with m = 0), a drop falls back to the next frame and the next frame falls back to a repeat. A repeat shows the Shown frame again, or nothing if the flow has none. Every frame that the reader passes counts in ``FRAME_DROPS``, and every pulse that shows the same frame again counts in ``FRAME_REPEATS``.

A frame start and the decision of the same flow take effect as if one came wholly before the other. The decision reads the buffers a few cycles before it changes them. A frame start in between that overwrites the oldest Waiting frames is ordered first, and the decision is then the rule's decision with k and m reduced by the frames overwritten, and with a, φ and late unchanged. A frame start after the decision is ordered after it.

After a drop λ is above G + W, and after a repeat it is near P + G, so the next decision of the other kind needs the filtered phase to move by more than W. A sender locked to station time whose frames complete near the pulse therefore never alternates between drops and repeats (design review, R3). A fast sender's phase grows until it passes G + W at an offset of 1, where the flow drops one frame. A slow sender's phase falls below G at an offset of 0, where the flow repeats one frame.

Because o is counted from the buffers at every pulse, a frame lost to an error, an overwrite or a discard leaves no lasting offset. The real age a decides on which side of the pulse the newest completion fell, and φ, filtered, decides the distance. Counting the Waiting frames alone judders exactly as R3 describes, because the count changes with every completion that lands just before or just after the pulse.

Until ``dpll_locked[f]`` is high and two reference pulses have given a period, the measured age a stands in for φ, so late is 0 and o is k - 1. The table and its hysteresis are otherwise unchanged, so a sender whose completions jitter across G or G + W changes offset once at most before lock as well. Taking the newest available frame instead alternates in that case, because a newest frame just inside G costs a repeat and one just outside it drops the frame before it. Before the flow's first good completion k is 0, and the flow shows nothing until a frame is available.

Settings
~~~~~~~~

With the completion jitter J (how far a completion can land from the filtered phase), the filtered phase's wander V over a few frames, the drift D per frame, the write response latency B, and the read lead R, the time by which the reader finishes a frame before the next pulse, the settings must satisfy:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - W > V + J
     - A frame whose phase lies within J above G may be unavailable and repeated, which narrows the hysteresis by J.
   * - G + W + 2D + B < R
     - Up to four frames meet around the pulse at the largest λ. The writer then needs the reader's buffer, which is free only after the reader has finished it.
   * - G + W < P/2
     - The rounding of a - φ must not confuse one frame with the next.

At 720p the front porch gives R of at least 111 us. The reset values G = 20 us and W = 40 us leave 51 us for 2D + B, where D is under 2 us for a sender within 100 ppm and B is a few microseconds.

No free buffer at a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame start takes, in this order:

#. A Free buffer.
#. The Shown buffer, if its reads are finished. ``read_frame_valid`` falls and the flow has no frame until the next pulse, which takes a newer frame, because the two other buffers hold newer frames.
#. The oldest Waiting frame, which is overwritten and counted as a drop.
#. No buffer. The answer is index 3, and the frame is discarded without AXI traffic and counted in ``FRAME_ERRORS``.

The reader's buffer is never written while its reads are unfinished. Step 2 is what lets three buffers carry the hysteresis. With the largest λ a flow holds the Shown frame, the next frame, the frame after it, and the arriving frame at the same time, shortly before the pulse. The reader has finished the Shown frame by then, so its buffer can take the arriving frame.

Reader and lane restart
~~~~~~~~~~~~~~~~~~~~~~~

``read_frame_start[f]`` pulses with ``read_buffer[f]`` a few cycles after the pulse, and ``read_frame_valid[f]`` rises one cycle later, so that the scheduler has already replaced its previous read frame when the new one becomes readable. A repeat sends the Shown buffer again.

When the reads of the last frame are unfinished at a pulse, the flow takes no frame in that period. ``lane_restart[f]`` rises, ``read_frame_valid[f]`` falls, and the restart holds until the reads are finished. A ``video_restart[f]`` pulse from the video output unit (after a video reset flushed the output FIFO) does the same when reads are unfinished. Either way the flow shows black until the next pulse, which takes a frame by the rule.

A video restart is acted on while the flow is enabled or draining. The output FIFO's write pointers and flush logic run on the ungated clock in the video output unit, so a flush never waits for a flow gate, and a flow that is disabled starts with a clean lane when it is enabled again.

Disable and drain
~~~~~~~~~~~~~~~~~

When ``flow_enable_request[f]`` falls, ``flow_accept[f]`` falls in the next cycle, ``flow_blank[f]`` rises with it, and the flow drains. Its frame starts get no buffer, it takes no frame at a pulse, ``read_frame_valid`` is low, and ``lane_restart`` holds while reads are unfinished. The output FIFO stops taking pixels one cycle after ``flow_blank`` rises, and the video side outputs black and drops what the FIFO holds once ``flow_blank`` has crossed into its domain, so no pixel written before the disable is shown after it. The drain ends after two cycles in a row in which ``aligner_flow_busy``, ``write_outstanding`` and ``read_outstanding`` of the flow are all low. ``flow_active`` then falls, and the flow's gate closes two cycles later. ``flow_blank`` stays high until ``flow_accept`` rises again after the next enable. An enable request during the drain waits for it to end. Enabling a flow clears its buffers and reader state, and the drop, repeat and error counters keep counting across a disable (design review, R5).

What the scheduler must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Write responses of one flow in request order, each with the frame end flag of its burst.
* The buffer answer for a frame start used in the cycle in which the descriptor sits in the descriptor register.
* ``read_outstanding[f]`` high from the cycle after ``read_frame_start[f]`` until the frame's reads are finished, that is while the scheduler may still issue a read burst of that frame (bursts left, ``read_frame_valid[f]`` and not ``lane_restart[f]``), or holds a read-ahead slot of the flow. The manager lowers ``read_frame_valid[f]`` in the cycle in which ``flow_accept[f]`` falls, so a drained flow issues no read.

Without the first term of the last item, ``read_outstanding`` can be low in the cycles between a frame start and its first read grant, and while a starved lane waits for its next grant, and step 2 above could then hand the writer a buffer that the reader has not finished.

Protocol models
~~~~~~~~~~~~~~~

The protocol was model-checked before the RTL was written. ``make model`` generates both models with rumur, compiles them with ``cc -O2 -mcx16``, runs them and fails if either finds an error. ``make model-mutants`` runs weakened copies, each of which must fail with a property that ``models/mutants.sh`` names for it.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Checks
     - Size and run time
   * - ``models/frame_buffers.m``
     - One flow, three buffers, a frame period of 8 ticks, G = 2, W = 2, R = 7, write responses within one tick, each frame a start burst and an end burst. Senders steady within a wander of 2 ticks, fast, slow (one tick per frame at most), or with faults: write errors, late reads, video restarts, disable and enable, loss of lock.
     - Ownership (no write to the buffer being read, no frame taken with writes in flight), data (the frame taken is complete and newer than or equal to the last one), order (at most one frame passed per pulse), decisions from the first frame shown, before and after lock (a steady sender changes offset once at most, a slow one never drops, a fast one never repeats after a drop, the kinds alternate only after the phase moved by more than W - J), no overwrite or discard without faults, a new frame at least every second pulse, every drain finishes and a new frame is always reachable (liveness)
     - 3.5 million states, about 30 s
   * - ``models/pointer_pipeline.m``
     - One flow, cycle by cycle: descriptor register, a descriptor queue of 2, response flags of 2, the flow buffer, the manager's allocation in the descriptor cycle, the registered B channel and the manager's write response register behind it, the flow sequencer with its five stages and its stall, the flow's count of overwrites since Fetch with the three commands, the read start and ``read_outstanding`` as required above, disable and enable.
     - A write response always finds the frame it belongs to, no burst is written to a buffer that is not Writing or that is being read, the reader never takes an incomplete frame, every frame start gets its buffer answer in time, the queue never overflows, the sequencer stalls at most one cycle, nothing is left outstanding when a flow is enabled again, the decision always finds the frame of its rank, and the frame that it takes is the one of the frame starts first or of the decision first, judged from the Waiting frames of the snapshot that no frame start has taken
     - 42.4 million states, about 240 s

What each model leaves out:

* ``frame_buffers.m`` takes the DPLL phase as the exact nominal completion age. Its senders complete frames at least six ticks apart, more than G, so the guard of each Waiting frame, which the model keeps, only ever holds back the newest one. Two or three frames within G are covered by the unit testbench. The filter's residual error is folded into the sender's wander, and its lock is an event of the model. Before lock it decides on the ticks since the newest completion, which lag the nominal age by up to the write response latency (the settings rule's B). With that lag a read lead of 6 ticks lets a fast sender overwrite a waiting frame before lock, so the model's read lead is 7. Time is in coarse ticks, so the ratio of the read lead to the period is far larger than at 720p. Middle bursts of a frame are left out, because only the first and the last response of a frame change its state. In the fault mode the sender keeps a steady period, because drift with faults exceeds five minutes and adds no new ownership case.
* ``pointer_pipeline.m`` has one flow, because the manager keeps each flow's state apart and flows meet only at the one-per-cycle descriptor and response ports, which the model has. The queues are two deep instead of four and eight. The inputs of the decision rule (late, φ against G and G + W, and the available count up to k) are a free choice at Fetch, since ``frame_buffers.m`` checks the rule, so the model shows that any decision is applied safely and in one order. Age, Distance and Rule only carry the three commands, which the model forms at Fetch from those inputs, so Apply comes four cycles after Fetch as in the RTL. The model's aligner starts frames of the flow no closer than every second cycle. Up to three frame starts therefore fall in the cycles from Fetch to Apply, the third in a stalled Apply cycle, and each of them can overwrite a Waiting frame. After three overwrites the count stands at 3 and Apply repeats. Lane restarts and ``read_frame_valid`` are left to the first model. A write error comes only with a frame's last response, which frees the buffer at once. An error in an earlier response only sets the failed bit, which the first model covers, and allowing it in every response takes this model to 52 million states and well past five minutes.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Decision
   * - With the rule "overwrite the oldest waiting frame" alone, a flow whose frames complete shortly before the pulse loses the frame it is about to show every period, because the arriving frame starts before the pulse while three buffers are taken.
     - A frame start may take the Shown buffer once its reads are finished (step 2). The interface specification's row for this meeting names that step.
   * - Counting waiting frames without the completion stamp lets the offset jump by one frame whenever a completion lands on the other side of the pulse.
     - The offset counts the completions that the DPLL predicts and that have not arrived, from the newest completion's real age.
   * - With a read lead R equal to G + W, and with the model's drift of a tick per frame, the arriving frame can start before the reader finishes.
     - The settings rule G + W + 2D + B < R.
   * - The literal guard on the real completion age can turn a frame within J above G into a repeat, which narrows the hysteresis.
     - The guard stays literal, as the interface specification states, and W must exceed V + J.
   * - Before lock, taking the newest available frame makes a slow sender drop, and a sender whose completions jitter across G alternates repeats and drops.
     - Before lock the measured age stands in for φ in the same rule, and the model checks decisions from the first frame shown.
   * - In the cycle of ``read_frame_start``, ``read_outstanding`` is still low, so a frame start in that cycle could take the buffer just given to the reader.
     - Reads count as unfinished in the cycle of ``read_frame_start``, and the scheduler raises ``read_outstanding`` in the next cycle.
   * - A frame start and the pulse decision of the same flow in one cycle both change the Shown and Waiting buffers.
     - The decision waits one cycle. The frame start cannot wait, because the scheduler needs its answer.
   * - A drain that ends in the cycle in which the aligner pushes a descriptor leaves a registered descriptor behind for the next enable.
     - The aligner's ``flow_busy`` covers a push, and the drain needs two quiet cycles in a row.

Bench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample the models produced is a case for the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - Drive
     - Check
   * - Frames completing just before the pulse
     - A locked sender whose frames complete 2 to 30 us before the pulse, so that the next frame starts before the pulse
     - No drop or repeat once locked. Every frame shown once. The reader's buffer is reused only after its last read.
   * - Boundary phase with wander
     - A locked sender whose completions wander by ±15 us around G, then around G + W, then around the pulse
     - At most one drop or repeat per sender over 40 frames, never both
   * - Boundary phase before lock
     - A sender whose completions jitter by ±1.5 us across G from its first frame, so that its first decisions fall before ``dpll_locked``
     - At most one repeat and no drop. Every frame taken at least G after its completion.
   * - Fast and slow senders
     - Senders 100 ppm fast and slow for enough frames to cross the window
     - Only drops for the fast one, only repeats for the slow one. Each taken frame completed at least G before its pulse.
   * - Reader not finished at the pulse
     - A memory that stalls read data of one flow past the next pulse
     - ``lane_restart`` until the reads drain, black for that period, no ``read_frame_start`` in it, and a frame at the next pulse
   * - Reader stuck for several frames
     - Read data of one flow withheld for six periods
     - Waiting frames overwritten and counted as drops, the Shown buffer never written, recovery after the stall
   * - Frame start at the pulse decision
     - A sender whose frame starts fall 3 to 8 cycles after the reference pulse at the ports, with the reader finished, one frame waiting and one being written
     - No frame written into the buffer being read or shown, counters equal to the model's
   * - Write error in the last response
     - BRESP SLVERR on the frame end burst of one frame
     - That frame never shown, ``FRAME_ERRORS`` + 1, the next pulse repeats or takes the next good frame
   * - Disable while a descriptor is pushed
     - Clear the flow's enable in the cycle its aligner pushes a burst, and in the middle of a burst with reads outstanding. Enable again a frame later.
     - Nothing outstanding at the port once the flow is inactive, no write response for a disabled flow, new frames after the enable
   * - Video reset during reads
     - ``vid_rst_n`` pulsed while a flow's reads are in flight
     - Lane restarted, black until the next pulse, then a frame from the rule
