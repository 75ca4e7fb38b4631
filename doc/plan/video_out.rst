Video output
------------

The video output unit (``fsync_video_out``) passes each flow's pixels through an asynchronous output FIFO of ``OUT_FIFO_DEPTH`` pixels into the ``vid_clk`` domain, where one raster timing, restarted by the reference pulse, reads all eight FIFOs in step. Every ``vout_`` output comes from a flip-flop in the video domain. The syncs and data enable are one flip-flop each, shared by the eight flows, and each flow has a 20-bit data register.

Output FIFO
~~~~~~~~~~~

Each FIFO holds ``OUT_FIFO_DEPTH`` entries of a pixel and its frame-start tag. The storage is written on ``clk_flow[f]``. The write pointer and the synchronized read pointer sit on the ungated ``core_clk``, so that a flush clears the write pointer even while the flow's gate is closed. The read pointer, the synchronized write pointer and the reader sit on the flow's gated video clock.

The storage and the write pointer have no reset. The write pointer moves only by a write or by the clear of a flush, and the clear comes only once the read side is closed (see `Resets of one domain`_). The reader therefore takes only words below a write pointer that it has seen through the synchronizer, also while a core reset crosses into the video domain, and the words stay as written until the read side closes. A write that the core reset cuts at a clock edge changes one bit of the Gray pointer at most, so the pointer is then either the old or the new one.

Both pointers count over twice the depth and cross in Gray code through ``fsync_sync``. A depth that is not a power of two uses the middle 2 x ``OUT_FIFO_DEPTH`` codes of the reflected Gray sequence, whose first and last codes differ in one bit. The code is XORed with a constant so that pointer 0 is code 0, the reset value of the synchronizers.

``pix_ready`` is a registered room flag, closed at once by the flush handshake. It is high when the FIFO, as the write side saw it in the previous cycle, had room after that cycle's write, ``flow_blank[f]`` was low in that cycle, and the write side is open. A pixel is written when ``pix_valid`` and ``pix_ready`` are both high. The write pointer runs on the ungated clock but the storage and the lane do not, so a write must never be counted in a cycle whose edge the flow's gate holds back. The frame pointer manager must therefore keep ``flow_blank[f]`` high in every cycle in which the enable of flow f's gate is low.

Raster
~~~~~~

The raster counts pixels (``h``) from 0 to ``H_TOTAL`` - 1 and lines (``v``) from 0 to ``V_TOTAL`` - 1, both from the start of the syncs. A flag for each signal is set and cleared where the next position meets its edge. A restart can cut a line or a frame short, and the last active line may be the last line of the raster (as in 1,474 x 7 with six active lines from line 1), so the horizontal active flag is also cleared at the start of every line and the vertical one at the start of line 0, unless active video begins there. In the cycle of a restart the flags are decided with the settings that the restart takes, so the first line after a video reset already has its syncs.

.. list-table::
   :header-rows: 1

   * - Output
     - High while
   * - ``vout_hsync``
     - h < ``H_SYNC_WIDTH``
   * - ``vout_vsync``
     - v < ``V_SYNC_WIDTH``
   * - ``vout_de``
     - ``H_ACTIVE_START`` <= h < ``H_ACTIVE_START`` + 1280 and ``V_ACTIVE_START`` <= v < ``V_ACTIVE_START`` + ``FRAME_LINES``

The core stretches ``reference_pulse`` to a level of four core cycles (30 ns, more than two video cycles), which crosses through ``fsync_sync``. A rising edge of the synchronized level restarts the raster at line 0, pixel 0. That pixel reaches the outputs on the third video edge after the first video edge that samples the level, which is the first video edge after the core edge that follows the one sampling ``ref_frame_pulse`` (``reference_pulse`` loads the level on that core edge). Counted from the core edge that samples ``ref_frame_pulse``, this is the fourth or the fifth video edge. After a video reset the raster stands still, with the syncs low, until the first pulse.

The raster settings and ``FRAME_LINES`` cross as quasi-static values. The core copies them into hold registers (``*_held``) at every reference pulse, in the cycle that raises the stretched pulse level, and the raster takes the hold registers when that level restarts it, at least two video cycles later. The hold registers have no reset and nothing else loads them, so they are stable whenever the raster takes them. A register write therefore reaches the raster at the next reference pulse. A core reset leaves the hold registers and the raster as they are, and the register reset values reach the raster at the first pulse after the reset. A pulse whose stretched level a core reset cuts short either restarts the raster with the settings loaded at that pulse or is lost, and the raster runs on. The interface specification asks for raster writes only while every flow is disabled.

Reader
~~~~~~

In each video cycle the reader of a flow looks at the pixel at the head of its FIFO and its tag, and acts on the first row that applies.

.. list-table::
   :header-rows: 1

   * - Condition
     - Output
     - FIFO
   * - Flush in progress
     - black
     - read pointer cleared, not aligned
   * - Flow blanked
     - black
     - every pixel dropped, not aligned
   * - First active pixel of a frame
     - the head if it is tagged, else black
     - head taken, and aligned if it was tagged, else not aligned
   * - Other active pixel, aligned
     - the head if it is untagged, else black
     - untagged head taken (an underrun if empty), while a tagged head is held and the reader is no longer aligned
   * - Vertical blanking, or not aligned
     - black
     - untagged head dropped, tagged head held
   * - Horizontal blanking of an active line, aligned
     - black
     - nothing

Black is {10'h040, 10'h200}, during active video and blanking alike. A frame whose first pixel is not at the head of the FIFO at the first active pixel is shown black, and the reader waits for the next tagged pixel. A frame whose successor's tagged pixel reaches the head during active video is finished in black. After an underrun the frame goes on late by the missing pixels, and the pixels it has left at its end are dropped in the vertical blanking, so the next frame starts aligned.

An underrun is a pixel needed while aligned, in active video after the first pixel, with the FIFO empty. A flow without a frame, or one that is realigning, is black without an underrun. Each underrun flips a toggle flip-flop in the video domain. The toggle crosses through ``fsync_sync`` and two more stages, and a change sets ``underrun_sticky[f]`` in the core unless ``flow_blank[f]`` is high. The core's clock is faster than ``vid_clk``, so no two flips fall between two of its samples. ``underrun_clear[f]`` clears the bit, and an underrun in the same cycle wins. The two extra stages hold back the change that a video reset makes to the toggle until the flush handshake has closed the write side, which masks it.

A disabled flow sets no underrun. When the lane stops at a disable, the reader can run dry in the two or three video cycles before it sees ``flow_blank[f]``, and the change that this makes reaches the core after ``flow_blank[f]`` has risen, which masks it. A change is judged on the third core edge after the video edge that outputs the black of the missing pixel (the fourth when a synchronizer resolves late). A pixel missed in the last few core cycles before ``flow_blank[f]`` rises can thus go unreported as well.

Blanking and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

``flow_blank`` crosses into the video domain through ``fsync_sync``. Each flow's video clock passes through its own ``fsync_clock_gate`` on ``vid_clk``, enabled while the flow is not blanked, while its FIFO holds a pixel, or while a flush is in progress. A blanked flow thus drops what is left in its FIFO, and its gate closes with its data register holding black. The gate opens for a flush, so the read pointer is cleared even for a disabled flow.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

One flush handshake serves the eight FIFOs, because each reset covers all of them. Each side raises a notice in its own reset and keeps it until the other side acknowledges, and it stays closed until that acknowledge falls again. A side acknowledges only once its pointers are clear, and drops the acknowledge when the notice falls. No reset pulse is too short to be seen, because each notice is a held flag.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - Core notice
     - core reset
     - video acknowledge seen
   * - Core wait
     - core reset
     - core notice clear and video acknowledge seen low
   * - Core acknowledge
     - video notice seen, and the write pointers clear in the same cycle
     - video notice seen low
   * - Video notice
     - video reset
     - core acknowledge seen
   * - Video wait
     - video reset
     - video notice clear and core acknowledge seen low
   * - Video acknowledge
     - core notice seen for three cycles, by which time the gates are open and the read pointers clear
     - core notice seen low

The write side is open while core wait, core acknowledge and the synchronized video notice are all low, and the read side while video wait, video acknowledge and the synchronized core notice are all low. While closed, the write side keeps ``pix_ready`` low, and the read side holds its pointers at zero and outputs black.

The write side clears its pointers while it sees the video notice or the video acknowledge, because the read side is then closed. A core reset by itself leaves the write pointers and the storage as they are, and the reader goes on showing the words below the synchronized write pointer until it sees the core notice, then outputs black. The write pointers are cleared when the video acknowledge arrives, in the same cycle as the core notice falls. Both changes cross through two stages, and the read side opens one cycle after it sees the notice low, so it sees the cleared pointer by then.

When a flush that a video reset started ends, ``lane_restart[f]`` (``video_restart`` at the frame pointer manager) pulses for one cycle on every flow. The frame pointer manager then restarts each lane and refills it from the frame it takes at the next reference pulse. A core reset needs no such pulse, because it disables every flow. In the unit testbench the write side opens 11 core cycles after a core reset ends, and the read side 7 video cycles after a video reset ends.

Output FIFO depth floor
~~~~~~~~~~~~~~~~~~~~~~~

The floor comes from the lane that waits longest for its next word while the raster reads a pixel in every video cycle. All eight lanes follow one raster, so in the worst case they write pixel 7 of their words in the same cycle and ask together. The last lane writes the first pixel P of its next word at most 12 core cycles after the edge E that wrote pixel 7 into the FIFO (see `Worst wait for a word`_), and until then it can write only its four residue pixels.

Let T = 13.468 / 7.5 = 1.796 core cycles be the video period, and let the raster take pixels at the video edges E + d + mT, for integer m and 0 < d <= T. When the lane wrote pixel 7 it saw the FIFO full, but the read pointer it saw was sampled three core cycles before E (two synchronizer stages and the ready register). The FIFO really held D - u pixels, where u = floor((d + 3) / T) is the number of pixels taken in those three cycles. P stands behind them and the four residue pixels, so the raster needs it at edge m = D - u + 4. P is written at E + 12. The first video edge after that, m1 = floor((12 - d) / T) + 1, samples it into the first synchronizer stage, the second stage follows on the next edge, and the edge after that can take it. The FIFO never runs dry if D - u + 4 >= m1 + 2, that is if

   D >= floor((12 - d) / T) + floor((d + 3) / T) - 1.

.. list-table::
   :header-rows: 1

   * - d (core cycles)
     - floor((12 - d) / T)
     - u
     - D at least
   * - 0 to 0.59
     - 6
     - 1
     - 6
   * - 0.59 to 1.23
     - 6
     - 2
     - 7
   * - 1.23 to 1.80
     - 5
     - 2
     - 6

A synchronizer stage that samples a Gray bit while it changes may resolve to the old value. That can only happen at the boundaries of these ranges, where it moves the case into the neighbouring range, so the largest value stays 7. The floor is ``OUT_FIFO_DEPTH`` = 7. The same count without a residue gives 11. Per lane the residue costs 96 flip-flops for its pixels, three for its state and one clock gate with its enable flip-flop, 800 flip-flops and eight gates in all. It saves four entries of 21 bits in each of the eight FIFOs, 672 flip-flops together with their write and read multiplexers, which cost more than the residue's own. The count is tighter than the estimate of the Design review (13 without the residue, 9 with it), which took the worst of every term at once, although the wait, the lag of the write side and the lag of the read side all depend on the same video edges.

A FIFO must also cover the pointer round trip at one pixel per video cycle. A pixel taken by the raster raises the write side's ready flag within three core edges, the refilling write lands on the fourth, and the raster can take the new pixel three video edges after that. That is four core cycles and three video cycles, 5.2 video cycles in all. Fewer than 6 entries cannot keep up with the raster, which the floor of 7 already covers.

Lead to the first active pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame taken at a pulse starts from an empty output FIFO, so its first pixel must be written before the raster needs it. Counted in core edges from the one that samples ``ref_frame_pulse``, the first pixel of flow 7, the last flow served, is written by these edges:

.. list-table::
   :header-rows: 1

   * - Step
     - Core edge
   * - ``read_frame_start[f]`` high (see Decision pipeline), one edge later after a stall
     - 7 + f
   * - AR handshake of the first read burst. The eight first bursts are granted in flow order, one AR every three cycles (see Read side under Burst scheduler and AXI4 master), and a write grant between two of them costs one cycle, at most three times in that span.
     - 10 + 3f, at most 35 for flow 7
   * - Last R beat of that burst, after the memory's read latency L
     - 35 + L
   * - Beat written to read-ahead, slot counted full, lane request, read pipeline (see Read-ahead port), first pixel written into the output FIFO
     - 44 + L
   * - Waits for the grants and reads of the other seven lanes, at most
     - 51 + L

A written pixel can be taken by the reader on the third video edge after its write. The reader takes raster position n on the (n + 3)th video edge after the one that samples the stretched level, which comes after core edge 1. The reader therefore has the first active pixel in time when (51 + L - 1) x 7.5 ns <= n x 13.468 ns for the first active position n = ``V_ACTIVE_START`` x ``H_TOTAL`` + ``H_ACTIVE_START``, that is n >= 0.557 x (L + 50). The next word follows within the worst wait for a word, so the frame runs on from there. In the top-level testbench (sync test, five flows) the AR handshakes came on edges 10, 13, 16, 19 and 22 and every first pixel was written 9 edges after the last beat of its burst, as the table gives without contention. The boundary itself is not simulated. The default 720p settings give n = 41,510.

Unit testbenches
~~~~~~~~~~~~~~~~

``tb/unit/video_out_tb.sv`` runs the unit with free-running clocks at a video phase set by ``+phase`` (in ps), real flow gates, and one pixel writer per flow that starts a frame at each reference pulse, like a lane. The raster is 1,300 x 8 with 4 active lines. The bench checks every active pixel of the frames marked strict against what was written, and it checks the syncs, the data enable and black outside active video throughout. While the raster runs it also requires an hsync at least every two line times, and while the read side is open it requires each write pointer to change in at most one Gray bit per core cycle. Compile it with ``-DDEPTH`` set to the depth, with the kit's clock gate model, and run it with a phase::

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DDEPTH=8 \
     --top-module video_out_tb tb/models/kit_models.vlt \
     rtl/fsync_pkg.sv rtl/fsync_sync.sv rtl/fsync_clock_gate.sv rtl/fsync_video_out_*.sv rtl/fsync_video_out.sv \
     tb/unit/video_out_tb.sv $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_{udp,stdcell}.v
   obj_dir/Vvideo_out_tb +phase=5100

The bench prints each case as it starts and ends with ``PASS video_out_tb`` or the number of errors.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected result
   * - Normal frames on eight flows
     - every active pixel as written, no underrun
   * - A writer pauses for 400 core cycles in mid-frame (flow 1, frame 3)
     - ``underrun_sticky[1]`` set, no other flow's bit, cleared by ``underrun_clear[1]``, and frame 4 correct
   * - Video reset alone in mid-line (frame 5), 25 video cycles
     - data black and syncs low during the reset, one refill pulse on every flow, frame 6 correct on every flow
   * - Core reset alone in mid-line (frame 7), with a pixel offered from the first cycle after it
     - the frame's next pixels leaving on the first two video edges after the reset asserts and black leaving from the third, ``pix_ready`` low until the write side opens, frame 8 correct
   * - Flow 6 disabled in mid-frame
     - black within four video cycles, its video gate closed
   * - Video reset while flow 6 is disabled and its core gate closed
     - flow 6's write pointer cleared by the flush, and flow 6 correct again from the frame after it is enabled
   * - Core reset of 20 cycles, asserted one, two and three cycles after the cycle in which the unit takes a pulse (frames 13 to 15)
     - the raster restarts at that pulse with the settings of the pulse, or runs on, and its syncs never stop. Frame 16 correct
   * - Flow 2 disabled two pixels before its FIFO runs dry behind a stalled writer (frame 16)
     - no underrun, and flow 2 correct again from frame 18

The bench passes at depths 8 and 12. Its writers offer a pixel in only 90% of cycles (``+valid`` sets the share), so at depth 7 and below some runs underrun, which shows the underrun check failing. A copy of the FIFO whose write pointer ignores the flush fails the disabled-flow case. Each of the following copies fails the case named: storage cleared by the core reset (frame 7, pixels 00000), write pointer cleared by the core reset (the Gray check), hold registers cleared by the core reset (frames 13 to 15, no hsync and data enable out of place), and underrun changes passed while the flow is blanked (frame 16).

``tb/unit/readout_tb.sv`` joins the unpacker, the read-ahead wrappers and this unit, gives every flow the same frames so that all lanes run in step, and answers every read burst at once with beats back to back. The raster is 1,650 x 10 with 6 active lines, and ``+phase`` and ``+period`` (in ps) set the video clock. The bench measures each lane's wait from the edge that raises its request to the edge that can move the new word's first pixel into the output register, and fails above 12 cycles. At depth 7 it passes at 27 phases of the nominal period and at 8 phases each of eight periods from 13.475 to 13.560 ns, always with a longest wait of 12 cycles. At depth 5 it underruns. Depth 6 also passes, because when the lanes are held back by full FIFOs, each write of pixel 7 follows a read pointer update by a fixed number of core edges, which keeps d out of the range that needs 7 entries. The floor does not rely on that.
