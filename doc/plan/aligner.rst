Byte aligner
------------

The aligner (``fsync_aligner``) places each flow's payload bytes into 256-bit words at their frame position and writes every complete word to write staging through the scheduler's staging port. It tells the scheduler which staging bursts are ready with a burst descriptor. The pipeline runs on ``clk_shared``. Each flow's context, its partial word and its table of staging slots in use run on ``clk_flow[f]``.

Frame layout
~~~~~~~~~~~~

An SRD segment starts at frame byte ``row * 3200 + offset * 5 / 2`` and its bytes follow in stream order. Because a row is exactly 100 words, the byte within a word depends only on the pixel offset. Word w of the frame belongs to burst w / 8, and the burst's staging slot is its index modulo 4, so word w of flow f is staged at address {f, (w / 8) mod 4, w mod 8}. The frame's last word is ``FRAME_LINES`` x 100 - 1. The aligner relies on the parser for segments inside the frame, and assertions check each of these conditions at the ``pay`` port:

* a row below ``FRAME_LINES``
* an even offset
* data inside the row
* a first chunk of each packet that starts a segment
* 1 to 16 bytes per chunk

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Input buffer
     - 2 beats
     - Takes a ``pay`` beat whenever it is not full, so ``pay_ready`` is a register decode. Converts the row to words (row x 100) and the pixel offset to bytes on the way in, so the ``pay`` signals must come straight from the parser's flip-flops.
   * - P
     - beat, flow state, byte masks, partial word select
     - Loads the flow's context (or the state just written by the previous beat of the same flow), decides frame, segment and burst events, rotates the beat into a 48-byte window folded onto the word, and merges it with the flow's partial word. The byte masks (bytes kept from the partial word, bytes written) and a one-hot select of the flow's partial word are decoded from the head beat on its way in, so P reads them from flip-flops.
   * - O
     - word, address, descriptor
     - Offers the finished word on ``stage_write_*`` and the descriptor on ``burst_*``. The descriptor leaves with or after the last write it depends on, so the scheduler never reads a word before it is written.

A beat taken at the edge that ends cycle n is in P during cycle n + 2 at the earliest and its word is written to staging at the edge that ends cycle n + 3. P normally takes one beat per cycle. It keeps a beat for one more cycle to close a frame, before the beat when its new timestamp closes the open frame, and after it when it ends the frame. It keeps a beat while the staging slot that the beat enters is still in use, and for one cycle to push the old burst first when a jump lands in a burst that uses the same slot. O holds its word while ``stage_write_ready`` is low, and that holds P.

Flow context
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Frame open
     - 1
     - A frame has started and not ended
   * - Timestamp, valid
     - 32 + 1
     - RTP timestamp of the open or last closed frame
   * - Start pending
     - 1
     - No descriptor of the open frame has been pushed yet
   * - In packet, segment drop
     - 1 + 1
     - The current packet is taken. The current segment is ignored.
   * - Position
     - 17 + 5
     - Word and byte where the next contiguous byte goes
   * - Clean
     - 1
     - Every byte of the partial word from its start came contiguously
   * - Open burst, mask
     - 1 + 14 + 8
     - Burst being filled and which of its words are written
   * - Partial word
     - 256
     - Bytes received for the word at the position
   * - Slots in use
     - 4
     - Staging slots pushed and not yet released by the scheduler

Frames
~~~~~~

The first packet with a timestamp other than the flow's last one opens a frame. A frame ends with the last chunk of its marker packet, before the first chunk of a packet with another timestamp, or with the arrival of its last byte, whether or not that byte's word is written, whichever comes first. A packet that carries the timestamp of a frame that has already ended is dropped whole. After the flow is enabled its first packet opens a frame wherever it lies, and DRAM keeps the earlier content above it.

Position and damage
~~~~~~~~~~~~~~~~~~~

Packets may start anywhere, and a lost or dropped packet makes the next one start later. At the first chunk of each segment the aligner compares the segment's position with the flow's position:

.. list-table::
   :header-rows: 1

   * - Segment start
     - Action
   * - Equal
     - Continue. The partial word keeps its bytes.
   * - Later (a jump)
     - Discard the partial word. The word at the new position counts as clean only if the segment starts on a word boundary.
   * - Earlier
     - Ignore the segment (a duplicate or reordered packet).

A word is written only when its 32nd byte arrives and it is clean, so a word is never written with bytes that did not arrive. Each written word sets its bit in the open burst's mask. One lost packet therefore damages only the words it covered, plus the word on each side that it shares with a received packet.

Bursts
~~~~~~

The open burst is pushed when the first byte of a later burst arrives, which covers both the writer moving past a burst and a jump, and at the end of the frame. A burst with an empty mask is not pushed, except at the end of a frame. If an earlier burst of the frame has been pushed, the open burst is pushed with ``burst_frame_end`` even when its mask is empty, and the scheduler sends it with every ``mem_wstrb`` low, so that its write response completes the frame. A frame that never got a whole word pushes nothing and the frame pointer manager never hears of it. The first pushed burst of a frame carries ``burst_frame_start``. P pushes at most one burst per cycle.

A burst's slot must be free before the burst takes its first byte, and it stays in use from the push until ``slot_release_valid``. With the open burst that gives at most four slots per flow, which is what the scheduler's queue of four relies on.

Disabling a flow
~~~~~~~~~~~~~~~~

While ``flow_accept[f]`` is low every beat of f is dropped. If the flow still has an open frame or a timestamp, an abort token enters P in place of the next beat. It closes the frame like a frame end, pushing the open burst with ``burst_frame_end``, and forgets the timestamp, so the next packet after a re-enable opens a new frame. ``flow_busy[f]`` is high while f has an open frame, a slot in use, or a pending abort, and falls once the scheduler has released the last slot.

Parser stall
~~~~~~~~~~~~

``pay_ready`` is low while the input buffer holds two beats. The buffer fills only while P is held, and at full load that is mostly O waiting for the staging port. Each write burst reads eight words from staging in 10 cycles at the earliest, and at full load there are eight write bursts every 247 cycles, so W reads occupy 26% of the port's cycles. The aligner stalls at most for those cycles plus one cycle per frame end and per frame start, which stays under the 41% that the parser can afford (see Throughput under Header parser and flow match). Eight write bursts back to back hold the aligner for about 80 cycles, which the ingress FIFO covers with 750 bytes. A P stage waiting for a slot is limited by the memory, not by the aligner. In the unit testbench, with the parser offering a beat in every cycle (16 bytes per cycle, twice the full-load rate) and a memory that never stalls, ``pay_ready`` was low in 28% of the offered cycles.

Size and timing
~~~~~~~~~~~~~~~

A quick synthesis (Yosys, generic ABC mapping to the slow library) gives about 16,500 cells and 311,000 um2, with 3,760 flip-flops. The eight partial words with their byte enables and read multiplexer are about half of it (8,000 cells), the flow contexts about 1,700 cells and the input buffer about 800. As an estimate from a unit-level placement at 50% density with buffering and gate sizing (not the block flow), it met a 6.9 ns clock. The longest path is the P stage's loop through the flow state, which passes the segment position compare, the burst and slot checks and the state multiplexer. The position compare splits into a word compare and a 5-bit byte offset compare, so the start offset, which also drives the rotation, meets only the short one. The head's timestamp compare follows the head beat's own flow, never the abort selection, so ``flow_accept`` reaches only the P decision and the abort choice.
