Design review
=============

The specification was reviewed before any design work by readers who had no part in it and received only the requirements and the specification. They worked concrete cases through it and reported only faults that they could show with a failing case. A second reading of the specification and the requirements, again without running anything, gave six more cases. The tables keep each finding, the fix that went into the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The eight genlocked lanes free read-ahead slots together every 184 core cycles. Eight read bursts then return 64 beats back to back, and with R-beat writes first the unpacker cannot read for about 66 cycles while each output drains about 37 pixels.
     - high
     - Unpacker reads win the read-ahead port. R beats wait in a two-beat skid register at the east edge that drives ``mem_rready``.
     - ``workload`` and ``virus`` with a zero-wait memory returning bursts back to back, failing on any underrun
   * - R2
     - The output FIFO's pointer round trip is 4 to 6 ``vid_clk`` cycles, so a depth chosen by cell count alone (6) is below the need.
     - medium
     - The specification derives a floor from the worst read wait and the round trip, and the floor binds before the cell count. A depth that is not a power of two uses a Gray sequence over twice the depth.
     - Derivation under Output FIFO depth floor in the CLADDING-FSYNC specification, and ``workload`` at the chosen depth
   * - R3
     - A locked sender whose frames complete within the write-response spread of the pulse shows N, N, N+2, N+3, N+3.
     - high
     - A frame is available only when its measured completion age at the pulse is at least the guard time. Drops and repeats use the DPLL's filtered completion phase, or the measured age before the DPLL locks, with a hysteresis window.
     - Frame buffer model (``make model``) and ``sync``
   * - R4
     - A 1.1 KB read-back takes 3.5 us on the 32-bit answer stream. Stalling the parser that long overflows the ingress FIFO at full load.
     - medium
     - A configuration packet runs only when its whole answer fits in the answer FIFO, otherwise it is dropped and counted. The largest answer is 32 words.
     - ``workload`` (the largest answer during the full load) and ``config`` (a request dropped because its answer does not fit)
   * - R5
     - Clearing the last flow's enable in mid-burst closes its gates with W beats and responses outstanding, so the outstanding count never returns to zero.
     - high
     - A disable drains first, with the gates open until W beats have left and the B and R counts are zero. A re-enable waits for the drain.
     - Frame buffer model and ``disable``
   * - R6
     - A MAC-error frame flagged on its last beat is already parsed if the pointer moves per beat, and a pointer that jumps a whole frame changes several Gray bits at once.
     - medium
     - A private write pointer is rewound on ``tuser`` or overflow. A Gray-coded count of whole frames crosses to the core.
     - ``damage`` (MAC error and overload)
   * - R7
     - A core reset between beats 3 and 4 of a write burst leaves the controller owed five beats, which the next burst's beats fill.
     - high
     - ``core_rst_n`` also resets the controller's AXI4 port, as the Integration notes state under Resets. The bench's memory model resets with it, and every valid and ready output is low in reset.
     - ``reset_core``
   * - R8
     - A one-sided reset of an asynchronous FIFO shows the other side a pointer jump of several Gray bits, or drops ``tvalid`` before ``tready``.
     - medium
     - Every asynchronous FIFO has a flush handshake with reset-status crossings both ways, and answers are committed whole.
     - ``reset_net``, ``reset_ingress`` (frames in the ingress FIFO at each reset), ``reset_core``, ``reset_vid``
   * - R9
     - Counting one register per cycle, grant, address, read, capture, transport and output put the first W beat exactly on the five-cycle limit, and a FIFO in series moves it to cycle 6.
     - medium
     - No transport register, and the W output register is the head of the W buffer, loaded directly when empty. The first beat leaves in cycle 4.
     - Port assertion in every bench run (at most four cycles from ``mem_awvalid`` to the first ``mem_wvalid``) and placed timing of the capture-to-output path
   * - R10
     - Bands of equal height put the aligner band at 74 to 86% and the scheduler column at 110% while other regions sit near 35%.
     - medium
     - Band heights follow their content, and the floorplan script reports each band's density.
     - Floorplan check in CI (no band above 65% at the start)
   * - R11
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner, so a flip-flop beside the pin fails hold by about 0.6 ns on about 1,800 inputs.
     - medium
     - SRAM clocks run about 0.5 ns ahead of the registers that feed them, and hold cells are budgeted for the rest.
     - Hold at the slow and fast corners after the clock tree
   * - R12
     - DOUT is timed only from ``A_CLK`` and ``B_CLK``, so a BIST read through port A would be timed against ``net_clk``.
     - medium
     - BIST writes the ingress macros through port A and reads them through port B. Both ports take the operation from the wrapper's own BIST registers on ``clk_bist``, which keep this split. Port A's read path is stated as untested.
     - ``bist`` on RTL and on the final netlist, and ``bist`` mode timing
   * - R13
     - The macro supply pins were described as one stripe per macro, but they repeat every 11 um (17.7 um on the two-port macros).
     - low
     - Corrected under Power grid in the CLADDING-FSYNC specification.
     - Grid check (every supply pin reaches the grid)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lost packet in mid-row leaves bursts without data. Sending them writes stale staging words to DRAM, and waiting for full bursts means the frame never completes.
     - high
     - A valid bit per staging word. A position jump discards the partial word, and touched bursts go out with ``wstrb`` low on words without data. Frames end at the marker, a timestamp change or the last word, and a frame end with nothing to send issues one burst with every ``wstrb`` low.
     - ``damage`` (lost packet in mid-row)
   * - S2
     - Only a count of whole frames crosses to the core, so a padded short UDP frame or an ARP frame misaligns every later frame.
     - high
     - The ingress writes each frame's byte length into a reserved word ahead of its data, and the parser always advances by that length.
     - ``damage`` (padded frame and non-IP frame between video packets)
   * - S3
     - The RTP timestamp gives sampling time, not completion time, so two senders with equal timestamps can complete 8 ms apart, and a timestamp shift of 750 ticks moves the phase half a frame.
     - medium
     - The DPLL records station time at each frame's last write response and filters that completion phase against the reference pulse, using its frequency estimate between completions.
     - ``sync`` (timestamps shifted by 750 ticks)
   * - S4
     - The last of eight lanes waits 12 core cycles for its word, in which its output consumes 6.7 pixels, so with the round trip the floor is 13 entries, above the permitted 12.
     - high
     - Each lane holds a residue of pixels and requests its next word early. The floor is derived again under Output FIFO depth floor in the CLADDING-FSYNC specification.
     - ``workload`` and ``virus`` (no underrun)
   * - S5
     - A core reset alone in mid-answer drops ``cfg_axis_tvalid`` before ``tready`` and sends no ``tlast``, so the next answer joins the cut one.
     - medium
     - The answer storage is not reset by the core. The net side finishes a started answer through ``tlast`` and then acknowledges, and the core side stays closed until then.
     - ``reset_core`` (MAC holding ``cfg_axis_tready`` low in mid-answer)
   * - S6
     - A video reset while a flow is disabled clears the read pointer, but the write pointer sits on a closed gate, so the flow shows stale pixels after a re-enable.
     - medium
     - The output FIFO pointers and their flush run on the ungated clock.
     - ``reset_vid`` (reset with a flow disabled)

Review of the idle gating revision
----------------------------------

The revision that gates the event-written register banks was reviewed in the same way, with the requirements and the revised specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A bank gate that registers its write enable passes its edge one cycle after the write. With the hold multiplexer gone, the bank then loads whatever the next cycle holds, so two answer words written in consecutive cycles each take the word after them.
     - high
     - Bank gates take the write enable of the data's own cycle without a register, and the timer checks that enable against the gate's clock pin. Only the root gates keep the registered enable.
     - ``idle`` compares word by word the largest answer after a quiet time, whose three header words are written on consecutive cycles and whose 29 values all differ from their neighbours. ``config_tb`` checks one register edge per write, and the sign-off timing run gives the gating slack.
   * - V2
     - A parser gate that shuts as soon as no frame waits can shut while the last word of a short configuration packet is still in the parser, so no ``tlast`` reaches the configuration unit and the request is never answered.
     - high
     - The parser gate opens one cycle before a waiting frame is first read and stays open while any stage holds a word or an event. The parser reads only in cycles whose edge the gate passes.
     - ``idle`` sends a short request alone after a quiet time, then a second request 0 to 15 net cycles after the first in a sweep that runs twice, so that it reaches the parser before, in and after the cycle in which the gate shuts. ``parser_tb`` offers a frame exactly in that cycle and the two after it, checks for no parser edge while idle, and enables a flow again while the gate is shut.
   * - V4
     - The corrected size in the specification leaves out clock tree, hold and repeater cells, and the bank gates change the count again.
     - medium
     - The count is made again from the revised synthesis, and the tree, hold and repeater cells are listed apart once the revised netlist is placed and routed. The outline stays frozen, so utilization at the start falls below 52%.
     - Synthesis before and after in the run record "Bank gates for idle power". The placed bank-gate revision has 107,819 cells, 20,420 of them buffers (run record "Closure run with the fitted wire model"). The final layout of the release run has 83,680 logic cells and 125,348 placed cells, 60.8% with the macros, after 1,587 hold buffers in the clock tree and 762 and 912 in the two ECO rounds (run record "Release run from a clean checkout"). The clock tree cells of the revised netlist are not yet counted apart.
   * - V5
     - The virus run opens every gate, but a bank gate opens only when its bank is written. Left shut, about 4,000 flip-flops drop out of the virus power (about 14 mW), and the bank gates also lower the workload's power, so the idle limit of 15% falls with it.
     - medium
     - The virus power counts the clock pins behind bank gates as toggling in every cycle, and the IR drop is judged with that current. The idle saving is sized against the lowered workload power.
     - ``scripts/power_ratio.sh`` on the synthesized netlists before and after the bank gates (42.3% and 16.9%, without clock tree or wires, in the run record "Bank gates for idle power"). On the final netlist of the release run it gave 19.26 against 175.27 mW, 11.0% (10.7% with clock pins counted once), and the virus power was 219.4 mW (run record "Release run from a clean checkout"). The virus power with the bank-gated clock pins counted as toggling is not yet measured.

Defects of frame synchronization, video outputs and reset paths
---------------------------------------------------------------

These faults were found in the laid-out revision by working cases through the RTL against the interface specification. They were mended together in one RTL revision, and each has a bench test that fails on the revision before it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A sender completes two frames within one frame period. Only the newest Waiting frame was held to the guard time, so the older one was taken 3.3 us after its completion with ``GUARD_NS`` at 5 us.
     - high
     - Every buffer keeps its own completion stamp, and the decision counts as available only the Waiting frames that completed at least ``GUARD_NS`` before the pulse.
     - ``guard_older`` in the run ``+test=sync,guard_older,start_at_decision,completion_at_pulse``, and the guard cases of ``frame_pointers_tb``
   * - D2
     - A frame start lands between a pulse decision's Fetch and its Apply and overwrites the oldest Waiting frame. The decision then took the frame of its rank from the shortened list, a mix of both orders, and counted two drops for one.
     - high
     - Each flow counts the Waiting frames overwritten since its Fetch, and Apply uses the command that the rule gives for that many fewer frames, which is the start-first outcome.
     - ``start_at_decision`` (frame starts swept over the decision window), the overwrite cases of ``frame_pointers_tb``, and the pipeline model (``make model``)
   * - D3
     - A flow disabled while its drain waits for write responses showed the pixels already in its output FIFO.
     - medium
     - The flow is blanked from the disable on, through the drain.
     - ``drain_black`` in the run ``+test=disable,drain_black,disable_underrun``
   * - D4
     - A flow disabled in active video set its ``UNDERRUN`` bit.
     - low
     - The blank from the disable stops the reader, and an underrun change that reaches the core while the flow is blanked is dropped.
     - ``disable_underrun``, and the blanked-flow case of ``video_out_tb``. Once D3 is mended the top-level test no longer tells the second part of the fix apart.
   * - D5
     - A core reset cleared the output FIFO's words and write pointer while the video side still read them, and ``{0x000, 0x000}`` reached the outputs.
     - high
     - The words and the write pointer have no reset. The flush handshake clears the pointer only once the read side has closed.
     - ``reset_core_pixels`` in the run ``+test=reset_vid,reset_core_pixels,reset_core_syncs``, and the core reset case of ``video_out_tb``
   * - D6
     - A core reset just after a reference pulse cleared the raster settings that the raster took at its restart, so no output had syncs until the next pulse.
     - high
     - The raster settings have no reset and load only with the pulse level that the raster samples at least two video cycles later.
     - ``reset_core_syncs``, and the pulse cases of ``video_out_tb``
   * - D7
     - A core reset lowered ``rx_axis_tready`` between ``net_clk`` edges, so the MAC and the block could disagree on the beat at that edge.
     - high
     - The core reset reaches the ready flip-flop as registered data on ``net_clk``, so ``tready`` falls on the third edge after the reset pin.
     - ``reset_core_ready`` in the run ``+test=reset_core,reset_core_ready,reset_core_grant``, the port monitor in every run, and ``ingress_tb``
   * - D8
     - The first-beat assertion of the scheduler read ``$past`` across the reset on a gated clock and fired at the first enable after a core reset.
     - medium
     - The assertion counts its clock's edges since the reset and checks only once its whole history lies after it.
     - ``reset_core_grant``, and the gated-clock case of ``scheduler_tb``
