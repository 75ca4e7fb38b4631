Ingress port
------------

``fsync_ingress`` moves Ethernet frames from ``rx_axis`` into the ingress FIFO and hands whole frames to the parser. Its write side (``fsync_ingress_writer``) runs on ``net_clk`` in the west column, and its read side (``fsync_ingress_reader``) runs on ``core_clk`` beside the ingress macros. The FIFO is the four RM_IHPSG13_2P_256x32 slices, 256 words of 128 bits, written through port A and read through port B.

Frame format in the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

Every frame occupies one length word followed by one data word per accepted beat. The length word is reserved when the frame starts and written after its last beat, so the parser always knows where the next frame begins, whatever the frame contains.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - Length word
     - [10:0]
     - Frame length in bytes, the sum of the ``tkeep`` bits of all beats
   * - Length word
     - [23:16]
     - Number of data words that follow (1 to 96)
   * - Length word
     - other
     - Don't care
   * - Data word k
     - [8j+7:8j]
     - Byte 16k + j of the frame, as ``rx_axis_tdata`` carried it

A frame of 1,522 bytes takes 97 words, so the FIFO holds two such frames with room to spare.

Write side
~~~~~~~~~~

``rx_axis_tdata``, ``tkeep``, ``tlast``, ``tuser`` and the handshake are registered at the port, and ``rx_axis_tready`` comes from a flip-flop. A beat accepted on edge n is written to the FIFO in the cycle that follows, at the private write pointer. ``rx_axis_tready`` is low in the cycle after an accepted ``tlast``, so no beat arrives on the next edge and port A is free one cycle later for the length word. In that cycle the frame is either committed or dropped:

* Committed: the length word is written at the reserved address, the next word is reserved for the following frame, and the frame count advances by one.
* Dropped: the write pointer returns to the word after the reserved one, so the next frame overwrites the dropped one.

.. list-table:: Frames that are dropped whole
   :header-rows: 1

   * - Cause
     - Detected
     - Counter
   * - ``tuser`` high on any beat
     - On that beat
     - ``ERROR_DROPS``
   * - A beat finds no free word
     - On that beat, and no later beat of the frame is written
     - ``OVERFLOW_DROPS``
   * - A 97th beat
     - On that beat, which is not written
     - ``OVERFLOW_DROPS``
   * - More than 1,522 bytes
     - In the cycle after ``tlast``
     - ``OVERFLOW_DROPS``

A frame that has both an error and an overflow counts as an error. A word at write pointer p is free when p − r < 256, where r is the read pointer as last seen from the net side. The reserved length word is covered by the check of the frame's first data word. Because r lags by the crossing delay, the check sees a few words less free space than there is.

The write side never stalls the MAC for space. ``rx_axis_tready`` is low only during a reset or a flush and in the cycle after each ``tlast``, so the port accepts at most one beat per cycle except for that one cycle per frame.

Read side
~~~~~~~~~

The reader compares the frame count from the net side with the number of frames it has started. When a frame is waiting, it reads the length word and then the data words, one address per cycle. The data word count of a frame is known only when the length word returns, two cycles after its read, so the reader issues the first data word without it (every frame has at least one) and uses the count straight from the wrapper's capture register in the following cycle. Between two frames of more than one word there is no idle read cycle.

Reads are limited by three credits. The wrapper's capture register holds the newest word until the next read lands, and two skid registers, each behind a bank gate opened by the copy into it, hold older words, so a credit returns in the cycle after the parser takes a word and the reader sustains one word per cycle. In the unit testbench a backlog of 197 words was read in 198 core cycles.

The word stream to the parser uses a valid and ready handshake. The parser sees every word of every committed frame, the length word first.

.. list-table:: Stream from the ingress port to the parser
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fifo_valid``
     - 1
     - A word is offered
   * - ``fifo_ready``
     - 1
     - The parser takes the word in this cycle
   * - ``fifo_data``
     - 128
     - The length word or a data word
   * - ``fifo_last``
     - 1
     - The last data word of a frame. The next word is the next frame's length word.

Crossings
~~~~~~~~~

Every crossing goes through ``fsync_sync`` (two flip-flops). A count or pointer is converted to binary in one more register after its synchronizer, so that it is always used one stage later than the handshake flags. A reset on the far side can change several bits of a count at once, and the later stage guarantees that the flag which closes the port is seen before any such sample is used.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Code
   * - Committed frame count
     - net to core
     - 8
     - Gray, one step per committed frame
   * - Overflow and error drop counts
     - net to core
     - 3 + 3
     - Gray, one step per dropped frame
   * - Read pointer
     - core to net
     - 9
     - Gray, one step per read, since the reader never skips a word
   * - Request and acknowledge
     - both ways
     - 2 + 2
     - Levels

``OVERFLOW_DROPS`` and ``ERROR_DROPS`` are 16-bit counters in the core domain. Each cycle they add the difference between the present and the previous value of the synchronized 3-bit counts. While the crossing is closed the previous value follows the present one, so a reset on either side never adds a false count. Drops come at most once every two ``net_clk`` cycles, well within what a 3-bit count can carry.

Flush after a reset
~~~~~~~~~~~~~~~~~~~

Each side has a request flip-flop, set by its own reset, and an acknowledge flip-flop. A side clears its request when it sees the other side's acknowledge, raises its acknowledge while it sees the other side's request, and clears its pointers while either of its own flip-flops is set. A side is open (it starts new frames) only when its own request and acknowledge and the other side's request and acknowledge, as synchronized, are all low. A short reset therefore cannot be missed, and both sides reopen with empty pointers.

* The net side acknowledges at once. It drops the frame it is receiving and, if the MAC is inside a frame, discards the beats of that frame up to its ``tlast`` after reopening.
* The core side acknowledges only between frames. It finishes reading a frame it has started, since the frame's words are committed and the SRAM keeps them through a net reset, so the parser never receives half a frame.

``rx_axis_tready`` is also lowered by ``core_rst_n`` ahead of the flush handshake, through registers only. The core reset synchronized to ``net_clk`` (asserted at once, released on the second ``net_clk`` edge) is sampled by ``core_running`` in the writer, which gates the input of the ready flip-flop. That flip-flop is reset by ``net_rst_n`` alone, so ``rx_axis_tready`` changes only on ``net_clk`` edges, and the MAC and ``beat_valid`` always take the same handshake. Counting from the fall of the pin, ``core_running`` falls on edge 1 and ``rx_axis_tready`` on edge 2, so it is low on edge 3 and after, one edge before the core request alone would close the port. A beat accepted on edge 1 or 2 is never committed. The core request reaches the writer on edge 2 and closes it before a ``tlast`` taken on either edge can write its length word, and a frame that is still open is discarded up to its ``tlast`` after the port reopens. ``core_running`` rises on the third edge after the pin rises, well before the flush handshake reopens the port, so it never delays the first beat.

The table gives the first edge on which you can hand the block a beat after a reset pin rises, with the other domain out of reset and idle, at the nominal clock periods. Edge 1 is the first rising edge of ``net_clk`` after the pin rises, and a beat is accepted on edge n when ``rx_axis_tready`` is high at that edge, having risen after edge n - 1.

.. list-table:: First beat accepted after a reset
   :header-rows: 1

   * - Reset
     - Edge
   * - ``net_rst_n`` and ``core_rst_n`` released together
     - 11
   * - ``net_rst_n`` alone, of any length
     - 10
   * - ``core_rst_n`` alone, held four ``net_clk`` cycles or more
     - 7 or 8
   * - ``core_rst_n`` alone, a pulse of one ``core_clk`` cycle
     - 8 or 9
   * - ``core_rst_n`` alone, any pulse shorter than four ``net_clk`` cycles
     - 7, 8 or 9

After ``net_rst_n`` alone the net reset is released on edge 2, the core acknowledge is seen through its synchronizer on edge 4, and the net request clears on edge 5. The core side sees that two core edges later and drops its acknowledge on the third, 15 to 22.5 ns after edge 5, which is always between edges 6 and 7. Edges 7 and 8 carry the acknowledge back, the ready flip-flop rises on edge 9, and the beat is taken on edge 10, whatever the phase. After ``core_rst_n`` alone the core request clears on the fifth ``core_clk`` edge after the pin, 30 to 37.5 ns after it. The net side first samples that on edge 3 or 4, depending on where the release falls between the edges of both clocks, and four edges later takes the beat, on edge 7 or 8. A shorter ``core_rst_n`` pulse can end before the net side has raised its acknowledge, which costs up to one more edge.

The counts come from the unit testbench, whose pins rise between clock edges, swept over nine phases of ``net_clk`` and five release offsets. It checks every count against the table, checks that ``rx_axis_tready`` is high on edges 1 and 2 after a core reset in mid-frame and low from edge 3, and fails whenever ``rx_axis_tready`` changes between ``net_clk`` edges outside a net reset. A pin raised in the same simulation time step as a ``net_clk`` edge is taken by its synchronizer on that edge, which makes every count one edge low. A synchronizer that resolves late in silicon adds one edge for each crossing of the handshake.

After ``net_rst_n`` the core side may first have to finish the frame it was reading, which can take up to 97 parser cycles plus the parser's stalls, and the edges above move out by that time.
