Read-ahead and unpacker
-----------------------

The unpacker (``fsync_unpacker``) takes the R beats of the memory port at the east edge, writes them into read-ahead, and turns read-ahead words into 20-bit pixels on eight lanes, one per flow. The skid register, the read-ahead port and the read pipeline run on ``clk_shared``. Each lane runs on its flow's ``clk_flow[f]``, and its word and residue registers run on two gated branches of that clock.

Read-ahead port
~~~~~~~~~~~~~~~

Read-ahead is four 256 x 64 macros used as one 256 x 256 SRAM with address {flow, slot, beat}. Each flow owns four slots of eight words, filled in order by its read bursts and emptied in order by its lane. The SRAM has one port, so in each cycle it either serves one lane read or writes one R beat. A lane read always wins. Eight read bursts arriving back to back therefore never hold a lane off, and the beats wait at the east edge instead.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Event
   * - g
     - Round-robin grant among the lanes' registered requests
   * - g + 1
     - Address register at the SRAM pins, ``readahead_release_valid`` for a slot's eighth read
   * - g + 2
     - SRAM read
   * - g + 3
     - DOUT capture in the wrapper valid, word rotated to its phase
   * - g + 4
     - Lane's word register valid, first pixel of the word moved into the lane's output register
   * - g + 5
     - First pixel of the word offered to the output FIFO

The grant is round robin over the eight lanes, starting above the lane granted last, so a request waits for at most seven other grants. A lane asks for one word at a time and asks again only after the word has landed and eight of its pixels have left, at least 12 cycles after its grant, so no lane is granted twice while another waits.

R beats at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~

The skid register holds two beats. The input register takes ``mem_rid``, ``mem_rdata``, ``mem_rlast`` and the OR of ``mem_rresp`` in every cycle, with no logic in front, and the older beat waits in the spare register. In a cycle without a lane read the older beat is written to read-ahead. The input register must pass its beat on at the next edge, so ``mem_rready`` is registered low a cycle ahead whenever the spare could still hold a beat when the next one lands. The lane grant of a cycle already tells whether the port is busy in the next, so ready falls only when that case can really arise.

* ``mem_rready`` is low during reset and until the first ``clk_shared`` edge after it, and high from that edge, which comes when a flow is first enabled (see Reset under Burst scheduler and AXI4 master).
* A lane read costs at most one cycle of ``mem_rready``. A run of back-to-back beats with no lane reads flows at one beat per cycle.
* A beat is written at address {``rid``, slot, beat}, where each flow keeps its own slot and beat counters, because beats of different IDs may interleave. The slot advances at ``rlast``. The skid tells one cycle ahead which flow's beat will be the older one, so the write address is registered and the SRAM address pins see one multiplexer after flip-flops, as the data and enable pins do.
* ``read_burst_done_valid`` pulses in the cycle after a burst's last beat is written, with ``read_burst_error`` set if any beat of the burst had a response other than OKAY. The data of such a burst is written and shown as received.

Where the words live
~~~~~~~~~~~~~~~~~~~~

Read-ahead is the store. Each lane holds only the word it is unpacking (256 bits) and a residue of 96 bits, which is 2,816 flip-flops over the eight lanes. Both registers are loaded at a time that is known two cycles ahead, so each is clocked by its own ``fsync_clock_gate`` on ``clk_flow[f]`` and needs no hold multiplexer. That saves 2,816 multiplexers and keeps these flip-flops unclocked between loads, once per 23 cycles for the word. The word gate is enabled from the SRAM read stage of the lane's read (cycle g + 2), and the residue gate from the lane's own state.

Two smaller stores were rejected. A lane that held half a word would read every word twice, doubling the read-ahead energy and the lanes' share of the port. A lane that read one 64-bit slice at a time would need four address ports where the read-ahead has one. The residue itself pays for its flip-flops in output FIFO depth (see `Output FIFO depth floor`_).

Pixel extraction
~~~~~~~~~~~~~~~~

Seen as a stream of 4-bit nibbles, most significant first within each byte, the payload is a run of 10-bit samples Cb, Y0, Cr, Y1, and every pixel is five consecutive nibbles, a chroma sample and a luma sample. A 256-bit word holds 64 nibbles, so whole pixels start at a different nibble in each word. Word w of a frame has phase j = w mod 5, and because a line is 100 words, every frame and every line begins with phase 0.

.. list-table:: Layout of a word of phase j, in stream nibbles
   :header-rows: 1

   * - Nibbles
     - Content
   * - 0 to j - 1
     - Head: the end of the pixel that straddles the previous word
   * - j to j + 59
     - Twelve whole pixels
   * - j + 60 to 63
     - Tail: the start of the pixel that straddles the next word (none for phase 4)

The captured word is rotated left by j nibbles before it is loaded, so whole pixel s (0 to 11) always sits at nibbles 5s to 5s + 4 of the word register, the tail at nibbles 60 to 63 - j and the head at 64 - j to 63. The rotation is shared by the eight lanes and sits between the DOUT capture and the word registers. A pixel's nibbles n0 to n4 give C = {n0, n1, n2[3:2]} and Y = {n2[1:0], n3, n4}, and the lane outputs {Y, C}.

Lane sequence
~~~~~~~~~~~~~

A lane steps through thirteen pixel positions for each word.

.. list-table::
   :header-rows: 1

   * - Position
     - Pixel
     - Source
   * - 0
     - Pixel that straddles the previous word, skipped for a word of phase 0
     - Tail of the previous word from the residue, head of this word from the word register
   * - 1 to 8
     - Whole pixels 0 to 7
     - Word register
   * - 9 to 12
     - Whole pixels 8 to 11
     - Residue

Once position 0 is done, the residue gate copies nibbles 40 to 63 of the word register (pixels 8 to 11 and the tail), two edges later and always before position 9. Each pixel then moves from its position into the lane's output register, which drives ``pix_valid``, ``pix_data`` and ``pix_frame_start`` to the output FIFO, because that FIFO's storage may sit far across the floorplan. A pixel moves when the register is empty or the FIFO takes the pixel in it, so a lane delivers up to one pixel per core cycle. On the edge that moves pixel 7 into the register, the lane raises its request for the next word, provided a full slot is waiting and no read of its own is in the pipeline. The word register is then free, and the lane delivers the four residue pixels while it waits.

Worst wait for a word
^^^^^^^^^^^^^^^^^^^^^

The eight rasters share one timing, so all lanes can move pixel 7 in the same cycle and ask together. The last lane is granted seven cycles after the first (eight reads), its address, SRAM read and capture take three more cycles, and the cycle after that moves the new word's first pixel into the output register, 12 cycles after the edge that moved pixel 7. The FIFO takes pixel 7 one edge after it moved at the earliest and the new pixel one edge after it moved, so at most 12 core cycles (90 ns) pass from the edge that writes pixel 7 into the output FIFO to the edge that writes the next word's first pixel. The output FIFO depth is derived from this figure.

Frame start and restart
~~~~~~~~~~~~~~~~~~~~~~~

``read_frame_start[f]`` drops the lane's pixels in hand and marks the next word read as the first of a frame. That word is read with phase 0, and its pixel 0 carries ``pix_frame_start``. The lane keeps no word count, because the scheduler reads exactly the frame's bursts after a frame start, and a lane that has not finished its frame at a pulse gets ``lane_restart`` with it.

While ``lane_restart[f]`` is high the lane offers no pixel, from the first cycle, and asks for no read. Instead it asks for a discard of each slot that is full, which takes a grant but no SRAM cycle and returns the slot with ``readahead_release_valid``. Its pixels in hand are dropped, and a read granted before the restart lands without effect. Discards do not count as reads of a frame, so a frame start given together with a restart still tags the first word read after the restart ends. Pixels of words that arrive after a restart without a new frame start are untagged, and the output side drops them between frames.

Lane state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Flip-flops per lane
     - Clock
   * - Word register, rotated
     - 256
     - Word gate on ``clk_flow[f]``
   * - Residue (pixels 8 to 11 and tail)
     - 96
     - Residue gate on ``clk_flow[f]``
   * - Pixel position, word ready, word phase, first-word marks, landing mark, residue status
     - 15
     - ``clk_flow[f]``
   * - Request, discard, slot and beat of the next read, full slots
     - 10
     - ``clk_flow[f]``
   * - Enables of the two gates
     - 2
     - ``clk_flow[f]``
   * - Output register (pixel, tag, valid)
     - 22
     - ``clk_flow[f]``

The shared part holds the two-beat skid (522 flip-flops), each flow's write slot, beat and error (48), the registered write address, the round-robin mask and the three pipeline stages.

Unit testbenches
~~~~~~~~~~~~~~~~

``tb/unit/unpacker_tb.sv`` runs the unpacker with the four read-ahead wrappers, eight flow gates and the kit's models (see Simulation models under Wrappers for the files). A memory model issues read bursts as the slot credits allow, returns their beats interleaved between flows with random gaps, holds every beat until it is taken, and marks one beat in ten bursts as an error. Plusargs set the seed, the lanes' pixel acceptance (``+ready``) and the beat rate (``+rvalid``). Every pixel is compared with a reference unpacker written from the pixel-group definition.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected result
   * - Reset
     - ``mem_rready`` low
   * - One frame on every lane in the same cycle, every pixel accepted at once
     - every pixel equals the reference, only pixel 0 tagged
   * - Six frames per lane with random stalls on both sides
     - as above, every burst reported once with its error flag, every credit returned
   * - Restart alone in mid-frame (flow 3)
     - no pixel during or after the restart until the next frame start, which is correct from pixel 0
   * - Frame start with a restart in mid-frame (flow 5)
     - the new frame is correct from pixel 0
   * - Reads stopped in mid-frame, lane drained, flow clock stopped for 200 cycles (flow 6)
     - pixels of the cut frame correct up to the cut, the next frame correct from pixel 0
   * - One R data bit flipped (``+corrupt=0``)
     - the bench fails on that pixel

``tb/unit/readout_tb.sv`` joins the unpacker, the read-ahead and the video output with every lane in step and a memory that answers without wait, and is described under Unit testbenches in Video output.
