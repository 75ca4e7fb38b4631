Reference timing and DPLL
-------------------------

``fsync_dpll`` turns the station's PTP time and reference pulse into the block's time base, and tracks every flow against it in one time-shared filter. For each flow it estimates the frequency of the sender's frames against the station's, from the RTP timestamps, and the phase of the flow's frame completions against the reference pulse, which the frame pointer manager uses to decide drops and repeats. The RTP timestamp gives a frame's sampling time, not the time its last write completes, so the phase is measured from the completions and never from the timestamps.

Reference timing
~~~~~~~~~~~~~~~~

``fsync_dpll_reference`` runs on the ungated ``core_clk``, except for the pulse time and the measured frame period, which sit behind a bank gate that the delayed reference pulse opens. ``ptp_nanoseconds``, bit 0 of ``ptp_seconds`` and ``ref_frame_pulse`` are registered at the north edge, with no logic before the flip-flops. The registered values are the outputs ``station_ns`` and ``reference_pulse``, one cycle after the pins. The other bits of ``ptp_seconds`` are not needed.

Inside the unit, station time is a 26-bit count of nanoseconds that runs on across second boundaries. A change of the seconds LSB adds 10^9 (modulo 2^26) to an offset, and station time is ``station_ns`` plus that offset, one cycle later. It wraps every 67.1 ms, so the unit only takes differences of station times that are less than that apart. At each reference pulse the unit keeps the pulse time and the frame period P, the difference from the previous pulse. P is valid from the second pulse on. It becomes invalid when a period reaches 2^25 ns (33.5 ms) or when bit 23 of station time toggles five times without a pulse (between 42 and 50 ms), and valid again at the end of the next period shorter than that. Completions are not filtered while P is invalid.

Events
~~~~~~

Two kinds of event reach the filter:

* A frame change is an ``rtp_valid`` whose low 12 timestamp bits differ from the flow's previous packet. The unit stores the low 12 bits per flow, and queues the flow, the tick difference and the station time in a two-entry queue. A frame change that finds the queue full is dropped, which costs that flow one frequency sample.
* At a frame completion, ``frame_complete_valid`` stores the station time in the flow's completion register and sets its pending flag. A later completion of the same flow before the filter takes it replaces it, so the filter always sees the newest frame.

Both are time-stamped in the cycle they arrive, so the time they wait does not change the result. The filter takes a queued frame change first, else the lowest pending flow. A frame change takes 37 cycles, a completion 23. Video packets arrive at most one per 80 core cycles, and a frame change waits at most for one completion, so the queue never fills in operation.

Frequency from the RTP timestamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each frame change of flow f, with tick difference dT (modulo 4096), station time t and the station time t_a of the flow's previous frame change:

.. code-block:: text

   dt = t - t_a                         interval in station time (ns)
   E  = dT * 100000 / 9                 interval by the sender's RTP clock (ns)
   s  = E - dt                          how much shorter the sender's frame is
   if |s| < 8192 and |dt - P| < 2^20:
       v = v + ((128 * s - v) >> kf)
   t_a = t

E is computed in 12 steps of shift and add, as dT times 177,778 in units of 1/16 ns. A sample is used only when the interval is one station frame within about 1 ms and the timestamps agree with station time within 8,192 ns over it. A timestamp jump (a new RTP offset, or 750 ticks of a changed sampling point), a lost frame or a gap in the stream therefore changes nothing but the anchor t_a. The first frame change after a flow becomes active only sets t_a and clears v. At 59.94 frames/s dT alternates between 1,501 and 1,502, so s alternates by about 5.6 us either side of its mean and both samples pass.

Completion phase
~~~~~~~~~~~~~~~~

The phase of a completion is its age at the next reference pulse, the time from the completion to the pulse, from 0 to P. A completion more than P after the last pulse (after a missing pulse) gives d below -P and a below 0, and the filter uses that a as it is. At each completion of flow f at station time t_c, with the last pulse at t_p:

.. code-block:: text

   d = t_p - t_c                        signed
   a = d + P      if d < 0              completion after the last pulse: age at the next one
   a = d          if 0 <= d < P         pulse came before the filter took the event
   (no update     if d >= P)
   if this is the flow's first completion: phase = a, stop
   p = wrap(phase + (v >> 7))           predicted age
   e = wrap(a - p + P/2) - P/2          P/2 rounded down
   phase = wrap(p + (e >> kp))
   v     = v + ((128 * clamp(e, 8191)) >> kf)

wrap(x) adds P to a negative x and subtracts P from an x of P or more, once, as one adder does, so it lands in [0, P) only for x in [-P, 2P). The phase, which ``PHASE`` shows, therefore stays within 0 to P - 1 of the period used at its last completion, unless the period at the flow's previous completion was more than about twice that one. That takes two missing pulses in a row with a station frame under 11.2 ms, because at 16.7 ms two missing pulses make P invalid. The phase changes only at completions, so after a long period (one missing pulse) ``PHASE`` can exceed P - 1 of the shorter period that follows until the flow's next completion.

The shifts are arithmetic. kp is ``dpll_phase_shift`` and kf is ``dpll_frequency_shift`` (``DPLL_CONTROL`` fields, defaults 3 and 6). Both measurements feed the same frequency v, which predicts the phase from one completion to the next. With the defaults and completions alone, the loop's poles lie at radius 0.935 (a time constant of about 15 frames) with a damping of about 0.5. The RTP samples alone settle v with a time constant of 2^kf frames. The frequency v saturates at its 21-bit range, and the error that feeds it is clamped to 8,191 ns, so one late frame cannot throw it off.

A flow that completes one frame per station frame keeps its phase. A fast sender's completions come earlier each frame, so its age grows by v/128 ns per frame until it wraps from P to 0, where the frame pointer manager drops a frame. A slow sender's age falls and wraps from 0 to P, where it repeats one.

Outputs
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Unit and meaning
   * - ``dpll_phase[f]``
     - 25
     - ns, from 0 to P - 1 of the period at the last completion, with the exceptions given under Completion phase. Filtered age of the flow's newest completion at the reference pulse that follows it.
   * - ``dpll_frequency[f]``
     - 32
     - Signed, in 1/128 ns of phase drift per frame. It gives how much shorter the sender's frame is than the station's. At 60 frames/s, 1 ppm is 16.7 ns per frame or 2,133 LSB, and a sender 100 ppm fast reads about +213,000.
   * - ``dpll_locked[f]``
     - 1
     - phase estimate settled
   * - ``station_ns``
     - 30
     - ``ptp_nanoseconds`` registered once
   * - ``reference_pulse``
     - 1
     - ``ref_frame_pulse`` registered once, one cycle wide

``dpll_locked`` rises at the eighth consecutive completion whose error magnitude is below 8,192 ns, counted after the first completion. One error of 8,192 ns or more clears it and restarts the count. ``dpll_phase`` is valid from the first completion after the flow becomes active. While ``flow_active[f]`` is low, the flow's lock, pending completion and anchors are cleared, and the next activation starts afresh.

Clocks and state
~~~~~~~~~~~~~~~~

The per-flow registers (last timestamp bits, frame change time, completion time, phase and frequency, 110 bits) are in ``fsync_dpll_flow``, each behind a bank gate below ``clk_flow[f]`` that its write opens. The frame change queue and the filter's working registers are on ``clk_shared``. The filter's sequencer and the per-flow flags (pending completion, anchors, lock count and lock) are on the ungated ``core_clk``. This keeps the sequencer stepping if the shared gate closes while an event of the last draining flow is still in the filter, so that it is idle when a flow starts again. Writes for a flow that is not active are dropped.

The filter has one 27-bit adder, one adder that compares against P, and one arithmetic shifter, used in turn by a sequencer of 19 states. Every state but the idle one takes two cycles. The lower 13 bits of the sum, their carry and the upper 14 bits of both operands are registered in the first, and the upper 14 bits are added in the second. So the flow read multiplexers and the operand selection (decoded from the next state and registered) share a cycle with half an adder only, and the second cycle holds the upper adder ahead of the result's destination. The flow registers are read and written only outside the idle state, through the flow selection register, so no state decode sits on the wide read multiplexers. In the idle state the filter reads only the completion time, of the lowest pending flow. A new frequency waits one step in a register before it is saturated and written to the flow. The station time is one 26-bit addition per cycle, with the offset one second ahead kept ready.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/dpll_tb.sv`` advances station time by 1 us per core cycle, so that 220 frames of 60 Hz run in about two seconds, and starts 1 ms before a second boundary. It drives five senders with 1,500 ticks per frame, four packets per frame and completions 12 ms after each frame's first packet. Completions and first packets carry uniform jitter of up to 2 us (1 us for the fast sender). At each pulse after frame 80 the bench compares ``dpll_phase`` with the true age of the flow's newest completion (plus the two cycles by which the unit stamps a completion before the pulse) and requires ``dpll_locked``.

.. list-table::
   :header-rows: 1

   * - Sender
     - Case
     - Result required
   * - 0
     - locked, completions 5 ms before the pulse, disabled for one frame near the end
     - phase within 4 us of the true age, phase near 5 ms, frequency within 200 ns per frame of 0, lock lost on disable and regained
   * - 1
     - 100 ppm fast
     - phase within 4 us of the true age, drift over 50 frames 1,600 to 1,730 ns per frame, frequency 1,600 to 1,730 ns per frame, locked
   * - 2
     - locked, timestamps jump by 750 ticks at frame 150, completions unchanged
     - phase within 4 us of the true age, phase at frame 170 within 3 us of frame 148, frequency change under 200 ns per frame, locked
   * - 3
     - locked, completions at the pulse
     - phase within 4 us of the true age across the wrap from P to 0, locked
   * - 4
     - 100 ppm slow, RTP packets but no completions
     - frequency within 10% of -1,667 ns per frame at frame 210, never locked

Senders 0 to 3 show ``dpll_locked`` at the twelfth pulse, about ten frames after their first completion. A filter that accepts any RTP sample fails the timestamp jump case, and one without the frequency prediction fails the fast sender.
