Burst scheduler and AXI4 master
-------------------------------

The scheduler (``fsync_scheduler``) moves every burst of the block across the memory port. It queues the aligner's write bursts per flow, keeps the read position of every flow's current output frame, grants one of sixteen requests per cycle, reads granted write bursts out of write staging into the W buffer at the east edge, and drives the AW, W and AR channels. It takes the B channel and reports each write response to the frame pointer manager. The R channel belongs to the unpacker. Everything runs on ``clk_shared``. The W buffer is the submodule ``fsync_scheduler_write_buffer`` and each of the two round-robin picks is an ``fsync_scheduler_round_robin``.

Write descriptors
~~~~~~~~~~~~~~~~~

A ``burst_valid`` pulse from the aligner is registered for one cycle in the descriptor register and queued at the next edge. The frame pointer manager answers a descriptor with ``burst_frame_start`` in the cycle in which it sits in that register, so the queued entry takes its buffer from ``write_buffer_index`` directly. Every later descriptor of the flow takes the buffer last given for that flow. An assertion checks that every frame start gets its answer in that cycle.

.. list-table:: Tables of the write side
   :header-rows: 1

   * - Table
     - Entries
     - Content
     - Written
     - Read
   * - Descriptor register
     - 1
     - flow, burst index, word mask, frame start, frame end
     - every ``burst_valid``
     - next cycle, into the queue
   * - Flow buffer
     - 8 x 2 bits
     - buffer of the flow's current write frame
     - ``write_buffer_valid``
     - queueing of a descriptor without frame start
   * - Descriptor queue
     - 8 x 4 entries
     - burst index (14 bits), word mask (8), frame end (1), buffer (2)
     - queueing
     - the grant or the discard pop takes the head
   * - Response flags
     - 8 x 8 bits
     - frame end of each granted burst without its B, in grant order
     - write grant
     - B of that ID

A queue never overflows. The aligner holds at most four staging slots per flow and reuses a slot only after the scheduler has released it, and a queued burst still owns its slot, so at most four bursts of a flow are queued. Buffer index 3 means the frame pointer manager found no buffer for the frame. Such a descriptor is queued like any other. When it reaches the head of its queue it leaves without a grant and without AXI traffic and its slot is released. One such head leaves per cycle, the lowest flow first, in any cycle in which the W sequencer releases no slot.

Requests and grant
~~~~~~~~~~~~~~~~~~

.. list-table:: Request conditions, all from registers
   :header-rows: 1

   * - Request
     - Condition
   * - Write burst of flow f
     - The queue head of f is not a discard. Fewer than eight write responses of f are outstanding. The W sequencer is idle or issues its last staging read in this cycle. ``mem_awvalid`` is low. The grant register holds no write.
   * - Read burst of flow f
     - A read frame of f is in progress with bursts left. Flow f holds fewer than four read-ahead slots. ``read_frame_valid[f]`` and not ``lane_restart[f]``. ``mem_arvalid`` is low. The grant register holds no read. ``read_frame_valid[f]`` is low whenever ``flow_accept[f]`` is, so the condition needs no accept term. This keeps the accept net, which spans the block, off the grant decision.

The eight write requests and the eight read requests each go to a round-robin pick whose pointer moves to the flow after the one granted. When both picks find a request, the kind that was not granted last wins. The decision is made in the cycle before the grant register is valid, and the queue pop, the W sequencer load, the read position update and the response flag push happen at the same edge that loads the grant register, so the same request can never be granted twice. A waiting write is passed by at most seven other writes and, while writes and reads compete, the two kinds alternate, so no request waits for more than 15 grants, as the interface specification states.

Write burst timeline
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - -1
     - Grant decision. Queue pop, W sequencer and response flag loaded at the edge.
   * - 0
     - Grant register valid. DRAM address formed. Beat 0 staging read issued when a credit is free.
   * - 1
     - ``mem_awvalid`` high. Beat 0 address at the staging SRAM pins.
   * - 2
     - SRAM read of beat 0
   * - 3
     - Beat 0 in the DOUT capture flip-flops of ``fsync_sram_1p``, pushed into the W buffer
   * - 4
     - W output register drives beat 0 on ``mem_wvalid``

There is no register between the DOUT capture and the W buffer. The W sequencer issues one staging read per cycle while it holds a credit, beat k in cycle k at the earliest. A beat whose word mask bit is 0 is not read (MEN stays low, so the aligner may write in that cycle) and goes out with ``mem_wstrb`` all low and whatever DOUT holds. The DRAM address is ``DRAM_BASE[31:24] + flow`` in bits [31:24], the buffer in [23:22], the burst index in [21:8] and zeros below. This relies on ``DRAM_BASE[23:0]`` being zero, which an assertion checks. The last staging read of a burst releases its slot. ``slot_release_valid`` is high in the cycle in which that address is at the SRAM pins, and the aligner's first write to the slot reaches the SRAM two cycles later at the earliest.

The staging port is shared by exactly one W read or one aligner write per cycle. A W read always wins, and ``stage_write_ready`` is low in every cycle in which a read address is at the pins.

W buffer and credits
~~~~~~~~~~~~~~~~~~~~

The W buffer holds four beats: the output register, which drives ``mem_wdata``, ``mem_wstrb`` and ``mem_wlast``, and three entries behind it. A beat coming out of DOUT goes straight into the output register when that register is empty or sends its beat in the same cycle, and into the entries otherwise. The scheduler holds four credits. A staging read takes one, and the W handshake returns it at the same edge, so only the W buffer's own flip-flops (output register, pointers, count and credit counter) see ``mem_wready``. ``mem_wstrb`` is one flip-flop fanned out to all 32 bits.

A credit comes back five cycles after its read at the earliest, so with ``mem_wready`` always high the sequencer reads four beats in every five cycles and the W channel carries at most 80% of its capacity. At full load W needs 26%.

First W beat at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The first beat leaves in cycle 4 after the grant whenever a credit is free and the memory takes the beats ahead of it. Two assertions in the RTL check this. Beat 0 is issued in the grant cycle whenever a credit is free, and in that case ``mem_wvalid`` is high four cycles later unless ``mem_wready`` held a beat back in between. The second check reads the four ``clk_shared`` edges before the beat, and this clock stops in and after a reset, so it is evaluated only from the fifth edge after a reset, when all four came after it. A simulation-only count of edges since reset, cleared by ``core_rst_n`` and left out of synthesis, enables it. At the ports you check it with this rule. Let A be the first cycle in which ``mem_awvalid`` is high for a burst.

* The burst's first beat is never valid before cycle A + 3, and every write burst's AW is presented before or with its first W beat.
* If at most three W beats of earlier bursts are still unaccepted at the end of cycle A - 2, and ``mem_wvalid`` is not held back by a low ``mem_wready`` in cycles A - 1 to A + 2, the first beat is on ``mem_wvalid`` in cycle A + 3.
* With a memory that never lowers ``mem_wready``, the first beat is on ``mem_wvalid`` no later than cycle A + 4.

The W data of a burst always follows the bursts granted before it, and ``mem_wvalid`` never depends on ``mem_awready``.

Read side
~~~~~~~~~

.. list-table:: Read state per flow
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Active
     - 1
     - A read frame is in progress with bursts left
   * - Buffer
     - 2
     - ``read_buffer[f]`` taken at ``read_frame_start[f]``
   * - Next burst
     - 14
     - Burst index of the next AR
   * - Credits
     - 3
     - Free read-ahead slots, 0 to 4

``read_frame_start[f]`` makes the frame active from burst 0 of ``read_buffer[f]``. Each read grant takes a credit and advances the burst, and the grant of burst ``FRAME_LINES`` x 25 / 2 - 1 ends the frame. ``readahead_release_valid`` returns a credit. A frame start overrides a frame still in progress. ``lane_restart[f]`` and a low ``read_frame_valid[f]`` only hold the flow's reads back, so a frame start given during a lane restart is read once the restart ends. A low ``flow_accept[f]`` ends the frame. An AR waits in the AR register until ``mem_arready``, and no other read is granted meanwhile, so the scheduler issues at most one AR every three cycles, about ten times the full-load need.

Write responses
~~~~~~~~~~~~~~~

``mem_bready`` is a flip-flop that is low in reset and high from the first ``clk_shared`` edge after it (see Reset). The B channel is registered at the edge, and in the next cycle ``write_response_valid`` pulses with the flow, ``write_response_error`` (BRESP other than OKAY) and ``write_response_frame_end``, the oldest response flag of that flow. The memory must return the responses of one ID in request order. ``write_burst_issued`` pulses in the cycle after the AW handshake.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - High when
   * - ``write_outstanding[f]``
     - A descriptor of f is in the descriptor register or its queue, or a granted write burst of f has no B yet (this covers every unsent W beat)
   * - ``read_outstanding[f]``
     - f holds a read-ahead credit, from its AR grant to the slot's ``readahead_release_valid``
   * - ``axi_error_count``
     - Counts every B with BRESP other than OKAY and every ``read_burst_done_valid`` with ``read_burst_error``, 16 bits, wrapping

Reset
~~~~~

All registers reset with ``core_rst_n``. While it is low, ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid`` and ``mem_bready`` are low. After a reset ``clk_shared`` first runs when a flow is first enabled. Its first edge is the third ``core_clk`` edge after the edge that writes ``FLOW_ENABLE``, because the flow leaves Idle on the first and the shared gate registers its enable on the second (see Clock gating). Counting the cycle that follows that ``clk_shared`` edge as cycle 1, ``mem_bready`` is high from cycle 1, and a burst pushed by the aligner in cycle c raises ``mem_awvalid`` in cycle c + 4 at the earliest (c + 3 for ``mem_arvalid`` after a ``read_frame_start`` in cycle c).

Model of the pipeline
~~~~~~~~~~~~~~~~~~~~~

The pointer pipeline model needs these rules and no others. A descriptor is queued one cycle after ``burst_valid`` with the buffer given in that cycle. There is no bypass from the descriptor register to the grant, so a burst pushed in cycle c is decided in cycle c + 2 at the earliest and its grant register is valid in cycle c + 3. Write grants wait for a free W sequencer, an empty AW register and fewer than eight outstanding responses of the flow. The response flag is pushed at the grant and popped by the B of that flow, in order. The B of a burst cannot arrive before its last W beat, which leaves no earlier than cycle 11 after the grant. Discard descriptors leave their queue in order with the rest of the flow's bursts and never reach the memory.

Size and timing
~~~~~~~~~~~~~~~

A quick synthesis (Yosys, generic ABC mapping to the slow library) gives 8,400 cells and 194,000 um2, with 2,410 flip-flops. The W buffer takes 3,450 cells and the descriptor queues about 1,800. As an estimate from a unit-level placement at 50% density with buffering and gate sizing (not the block flow), it met a 6.9 ns clock. The longest internal path is the grant decision into the grant register and queue counters. The longest port path is ``mem_wready`` through the output register's load enable, 3.35 ns of the 3.5 ns left inside after the port's input delay and uncertainty, so that enable should be buffered from beside the port.
