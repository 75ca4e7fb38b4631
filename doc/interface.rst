Interface specification
=======================

CLADDING-FSYNC takes eight SMPTE ST 2110-20 video flows from a 10GbE MAC, keeps three frames of each flow in external DRAM, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse. The internal structure behind the ports and registers below is given in the CLADDING-FSYNC specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low, asynchronous assert)
     - Ports timed on it
   * - ``core_clk``
     - 133.33 MHz
     - ``core_rst_n``
     - ``mem_*``, ``ptp_*``, ``ref_frame_pulse``, test and BIST pins
   * - ``net_clk``
     - 78.125 MHz
     - ``net_rst_n``
     - ``rx_axis_*``, ``cfg_axis_*``
   * - ``vid_clk``
     - 74.25 MHz
     - ``vid_rst_n``
     - ``vout_*``

The three clocks are asynchronous to each other. Each reset is synchronized inside the block (two flops, released on the clock's rising edge). You may assert any reset alone at any time, and the behaviour of each case is given under `Resets of one domain`_.

``vid_clk`` may stop while ``vid_rst_n`` is high, and the video outputs then hold their last values. Before you use the outputs again, assert ``vid_rst_n`` and release it with ``vid_clk`` running, because the raster and the output FIFOs would otherwise resume in the middle of the frame in which they stopped. The raster then restarts at the next reference pulse, as after any video reset.

Ports
-----

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock and reset
   * - ``ptp_seconds``
     - in
     - 48
     - Station PTP time, seconds, updated by the station on ``core_clk``
   * - ``ptp_nanoseconds``
     - in
     - 30
     - Station PTP time, nanoseconds (0 to 999,999,999)
   * - ``ref_frame_pulse``
     - in
     - 1
     - Reference frame pulse, one ``core_clk`` cycle wide, at the start of each station frame
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan test control, held low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains
   * - ``bist_mode``, ``bist_start``
     - in
     - 1
     - Memory BIST control, held low in operation
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 12
     - Memory BIST result

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``net_clk``, ``net_rst_n``
     - in
     - 1
     - MAC clock and reset
   * - ``rx_axis_tdata``
     - in
     - 128
     - Received frame bytes, byte 0 of the beat in bits [7:0]
   * - ``rx_axis_tkeep``
     - in
     - 16
     - Byte valid, contiguous from bit 0 and all ones except on the last beat
   * - ``rx_axis_tlast``
     - in
     - 1
     - Last beat of an Ethernet frame
   * - ``rx_axis_tuser``
     - in
     - 1
     - MAC error, which drops the frame if it is high on any beat
   * - ``rx_axis_tvalid``, ``rx_axis_tready``
     - in, out
     - 1
     - Handshake
   * - ``cfg_axis_tdata``
     - out
     - 32
     - Configuration answer bytes, byte 0 in bits [7:0]
   * - ``cfg_axis_tkeep``
     - out
     - 4
     - Always 4'hF
   * - ``cfg_axis_tlast``
     - out
     - 1
     - Last word of an answer
   * - ``cfg_axis_tvalid``, ``cfg_axis_tready``
     - out, in
     - 1
     - Handshake

East edge
~~~~~~~~~

The memory port is an AXI4 master with a 256-bit data bus. Every burst is eight beats of 32 bytes (``len`` 7, ``size`` 5, ``burst`` INCR), aligned to 256 bytes, and the ID is the flow number.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - Write address
     - ``mem_awid[2:0]``, ``mem_awaddr[31:0]``, ``mem_awlen[7:0]``, ``mem_awsize[2:0]``, ``mem_awburst[1:0]``, ``mem_awvalid``, ``mem_awready``
   * - Write data
     - ``mem_wdata[255:0]``, ``mem_wstrb[31:0]``, ``mem_wlast``, ``mem_wvalid``, ``mem_wready``
   * - Write response
     - ``mem_bid[2:0]``, ``mem_bresp[1:0]``, ``mem_bvalid``, ``mem_bready``
   * - Read address
     - ``mem_arid[2:0]``, ``mem_araddr[31:0]``, ``mem_arlen[7:0]``, ``mem_arsize[2:0]``, ``mem_arburst[1:0]``, ``mem_arvalid``, ``mem_arready``
   * - Read data
     - ``mem_rid[2:0]``, ``mem_rdata[255:0]``, ``mem_rresp[1:0]``, ``mem_rlast``, ``mem_rvalid``, ``mem_rready``

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``vid_clk``, ``vid_rst_n``
     - in
     - 1
     - Video clock and reset
   * - ``vout_data``
     - out
     - 160
     - Flow n in bits 20n+19 to 20n, Y (luma) in the upper ten bits, Cb or Cr in the lower ten
   * - ``vout_de``, ``vout_hsync``, ``vout_vsync``
     - out
     - 8 each
     - Data enable and syncs, active high, bit n for flow n

Ingress
-------

The block accepts Ethernet II frames with at most one 802.1Q tag, carrying IPv4 (header length 5 words, not fragmented) and UDP. The Ethernet frame check sequence is not on the stream. Any other frame is read and dropped, and counted in ``PARSE_DROPS``.

``rx_axis_tready`` is high except around a reset of either domain, as given under `Resets of one domain`_, and in the cycle after each accepted ``tlast``, in which the frame's byte length is written to the ingress FIFO ahead of its data. A frame is dropped whole, and counted in ``ERROR_DROPS``, when ``tuser`` is high on any of its beats. It is dropped whole, and counted in ``OVERFLOW_DROPS``, when one of its beats finds the 4,096-byte ingress FIFO full (each frame takes its length rounded up to 16 bytes plus one 16-byte length word). The largest frame is 1,522 bytes. A longer frame, or one of more than 96 beats, is dropped and counted in ``OVERFLOW_DROPS``. A frame that is both flagged and too large counts only in ``ERROR_DROPS``. The block never stalls the MAC to wait for space.

Video packets
~~~~~~~~~~~~~

A packet belongs to flow n when flow n is enabled and the packet's IPv4 destination address and UDP destination port equal ``DST_IP`` and ``DST_PORT`` of flow n. When several enabled flows match, the lowest flow number takes the packet. The flow's enable is sampled when the packet's UDP header has been read, and a packet that has started is delivered whole even if its flow is disabled meanwhile. The IPv4 total length, the header checksum and the UDP checksum are not checked, but the UDP datagram (by its UDP length) must lie inside the frame. The RTP header must have version 2, no padding, no extension and no CSRC. Otherwise the packet is dropped and counted in ``PARSE_DROPS``. A video frame must also hold at least 78 bytes (82 with a VLAN tag), that is at least 16 bytes after the headers with one SRD, or it is dropped and counted in ``PARSE_DROPS``.

The payload follows RFC 4175 and SMPTE ST 2110-20 for 4:2:2 10-bit pixels. It carries a 16-bit extended sequence number, then one to three sample row data (SRD) headers of six bytes (length, field bit and 15-bit row number, continuation bit and 15-bit pixel offset), then the pixel data of each SRD in order. The field bit is ignored. A row is 1,280 pixels or 3,200 bytes, and a pixel group is five bytes (Cb, Y0, Cr, Y1, ten bits each, most significant bit first). An SRD whose row is at or beyond ``FRAME_LINES``, whose offset is odd or 2,048 or more, whose length is 0 or more than 3,200, whose data would pass the end of its row, or whose data would pass the end of the UDP payload is dropped with the rest of its packet, and the packet is counted in ``PARSE_DROPS``. When SRD 1 is dropped the whole packet is. A continuation bit on the third SRD header drops the packet.

A frame ends with the packet whose RTP marker bit is set, with the first packet of a different RTP timestamp, or with the write of its last byte, whichever comes first. Each flow's frame is stored at DRAM byte address ``DRAM_BASE + n * 0x0100_0000 + b * 0x0040_0000 + row * 3200 + byte``, where b is one of the flow's three buffers. Bytes are stored in wire order, byte k of a 32-byte word in ``wdata[8k+7:8k]``.

A lost or dropped packet damages only its own part of the frame. Words that received no byte of the frame are written with their ``wstrb`` low, so DRAM keeps its earlier content there, and a 32-byte word that received only part of its bytes is not written. A burst that received no byte at all is not issued, except that a frame which ends with no data left to send issues one burst with every ``wstrb`` low, so that its write response marks the frame complete.

Frame synchronization
~~~~~~~~~~~~~~~~~~~~~

A frame is complete when the write response of its last burst has arrived and none of its write responses was an error. At every reference pulse each enabled flow takes a complete frame for output. This is normally the next one, or the same one again (a repeat) when the next frame is not available, or the one after next (a drop) when the flow has fallen behind. A frame counts as available only when it completed at least ``GUARD_NS`` before the pulse, and the decision between normal, repeat and drop uses the DPLL's filtered completion phase (until the DPLL locks, the measured age of the newest completion) with a hysteresis window of ``WINDOW_NS``, so a sender locked to station time never alternates between drops and repeats. Each drop increments ``FRAME_DROPS``, each repeat ``FRAME_REPEATS``. The complete rule, with the three-buffer ownership, is given under Frame buffer protocol in the CLADDING-FSYNC specification.

Configuration
-------------

Configuration packets are UDP datagrams to destination port 18003, to any IPv4 address, with a UDP length above 8. Their payload is a list of 32-bit words, most significant byte first on the wire. Port 18003 is always configuration, even when an enabled flow has ``DST_PORT`` 18003 and its ``DST_IP`` matches. An empty datagram to port 18003 is dropped and counted in ``PARSE_DROPS``.

.. list-table:: Request words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:16]
     - Tag, echoed in the answer
   * - 0
     - [7:0]
     - Command count N, 1 to 29
   * - command
     - [31:28]
     - Opcode (1 read, 2 write)
   * - command
     - [15:0]
     - Register address
   * - data
     -
     - Value, only after a write command

Commands run in order, so a read after a write of the same register returns the new value. A packet runs only when its count is 1 to 29, its UDP payload is at least 4 + 4N bytes long, and the answer FIFO is open and has room for its whole answer. Otherwise it is dropped unexecuted and counted in ``CONFIG_DROPS``, and no answer is sent. The commands of a packet that runs are executed as they arrive. A command whose opcode is neither 1 nor 2, or a payload that ends before command N, stops the packet. The commands before it have taken effect, no answer is sent, and the packet is counted in ``CONFIG_DROPS``. Bytes after command N are ignored.

Configuration packets are executed in arrival order, interleaved with video packets. A packet holds the parser's output for 6 ``core_clk`` cycles plus 3 per read and 5 per write, at most 151 cycles (1.1 us) for 29 writes. At full load about 1.4 KB of video arrives in that time, which the ingress FIFO takes, so configuration does not cost a video packet.

The answer is sent on ``cfg_axis`` as N + 3 words, all with ``tkeep`` 4'hF and ``tlast`` on the last. Byte order within a word follows the wire, with the word's most significant byte in bits [7:0].

.. list-table:: Answer words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - IPv4 source address of the request
   * - 1
     - UDP source port of the request in [31:16], tag in [15:0]
   * - 2
     - Command count N in [7:0]
   * - 3 to N + 2
     - The register's value, after the write for a write command

The answer FIFO holds 32 words behind the ``cfg_axis`` output register, and a word stops taking room once it has moved into that register. The largest answer (29 commands, 32 words) always fits when the FIFO is empty. An answer is placed in the FIFO whole, and ``cfg_axis_tvalid`` stays high from an answer's first word to its ``tlast`` whatever ``cfg_axis_tready`` does.

Registers
~~~~~~~~~

Addresses are register numbers. Reading an address that is not listed returns zero. A write to a read-only register or to an unlisted address is ignored, and its answer word shows the unchanged value. The answer to a write of ``UNDERRUN`` shows the flags after the clear. Counters are 16 bits wide and wrap.

The Bits column gives the bits that each register holds. The other bits read as zero, and a write to them is ignored.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x46535943
     - Block identifier
   * - 0x001
     - ``VERSION``
     - [31:0]
     - RO
     - 0x00010000
     - Register map version
   * - 0x002
     - ``FLOW_ENABLE``
     - [7:0]
     - RW
     - 0
     - Bit n enables flow n
   * - 0x003
     - ``FLOW_STATUS``
     - [15:0]
     - RO
     - 0
     - Bit n is set while flow n is active and stays set during its drain, in which bit 8 + n is set as well
   * - 0x004
     - ``DRAM_BASE``
     - [31:24]
     - RW
     - 0
     - Base of the frame buffers
   * - 0x005
     - ``FRAME_LINES``
     - [10:0]
     - RW
     - 720
     - Active lines per frame, even, 2 to 720
   * - 0x006
     - ``H_TOTAL``
     - [11:0]
     - RW
     - 1650
     - Pixels per line, 1,290 to 4,095
   * - 0x007
     - ``H_ACTIVE_START``
     - [11:0]
     - RW
     - 260
     - First active pixel of a line, counted from the start of hsync
   * - 0x008
     - ``H_SYNC_WIDTH``
     - [11:0]
     - RW
     - 40
     - Pixels of hsync
   * - 0x009
     - ``V_TOTAL``
     - [10:0]
     - RW
     - 750
     - Lines per frame
   * - 0x00A
     - ``V_ACTIVE_START``
     - [10:0]
     - RW
     - 25
     - First active line, counted from the start of vsync
   * - 0x00B
     - ``V_SYNC_WIDTH``
     - [10:0]
     - RW
     - 5
     - Lines of vsync
   * - 0x00C
     - ``GUARD_NS``
     - [24:0]
     - RW
     - 20000
     - Guard time G of the frame availability rule, in ns
   * - 0x00D
     - ``WINDOW_NS``
     - [24:0]
     - RW
     - 40000
     - Hysteresis window W of the drop and repeat rule, in ns
   * - 0x00E
     - ``DPLL_CONTROL``
     - [11:8], [3:0]
     - RW
     - 0x0603
     - Phase gain shift in [3:0], frequency gain shift in [11:8]
   * - 0x010
     - ``OVERFLOW_DROPS``
     - [15:0]
     - RO
     - 0
     - Frames dropped for lack of ingress FIFO space or for length
   * - 0x011
     - ``ERROR_DROPS``
     - [15:0]
     - RO
     - 0
     - Frames dropped for a MAC error
   * - 0x012
     - ``PARSE_DROPS``
     - [15:0]
     - RO
     - 0
     - Frames dropped by the parser (unsupported, unmatched or malformed), and video packets cut short at an invalid SRD
   * - 0x013
     - ``CONFIG_DROPS``
     - [15:0]
     - RO
     - 0
     - Configuration packets dropped unexecuted or stopped at a bad command, none of which is answered
   * - 0x014
     - ``AXI_ERRORS``
     - [15:0]
     - RO
     - 0
     - Write responses other than OKAY, and read bursts with at least one beat other than OKAY, each such burst counted once
   * - 0x015
     - ``UNDERRUN``
     - [7:0]
     - RW1C
     - 0
     - Bit n is set when flow n's output needed a pixel that was not there. Write 1 to clear it.

.. list-table:: Registers of flow n, at 0x100 + 16n
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0
     - ``DST_IP``
     - [31:0]
     - RW
     - 0
     - IPv4 destination address matched by the flow
   * - 0x1
     - ``DST_PORT``
     - [15:0]
     - RW
     - 0
     - UDP destination port matched by the flow
   * - 0x2
     - ``PACKETS``
     - [15:0]
     - RO
     - 0
     - Video packets accepted, that is whose first SRD was delivered
   * - 0x3
     - ``SEQUENCE_GAPS``
     - [15:0]
     - RO
     - 0
     - Packets whose extended RTP sequence number ({extended sequence number, sequence number}) was not the previous accepted one's plus one. The first packet after the flow is enabled never counts.
   * - 0x4
     - ``FRAME_DROPS``
     - [15:0]
     - RO
     - 0
     - Frames dropped by the frame synchronization
   * - 0x5
     - ``FRAME_REPEATS``
     - [15:0]
     - RO
     - 0
     - Frames repeated by the frame synchronization
   * - 0x6
     - ``FRAME_ERRORS``
     - [15:0]
     - RO
     - 0
     - Frames discarded for a write error or for lack of a free buffer
   * - 0x7
     - ``PHASE``
     - [24:0]
     - RO
     - 0
     - Filtered completion phase of the flow's frames against the reference pulse, in ns
   * - 0x8
     - ``FREQUENCY``
     - [31:0]
     - RO
     - 0
     - Filtered frequency offset of the sender's RTP clock against station time
   * - 0x9
     - ``LOCKED``
     - [0]
     - RO
     - 0
     - Bit 0 is set once the phase estimate has settled

Write ``FRAME_LINES`` and the raster registers only while every flow is disabled. The raster takes such a write at the next reference pulse and keeps its settings until then. ``DST_IP`` and ``DST_PORT`` of a flow may be written while that flow is disabled.

Enabling and disabling a flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting bit n of ``FLOW_ENABLE`` makes flow n active once any earlier drain has finished. An active flow takes matching packets, writes frames to DRAM and, from the first reference pulse at which one of its frames is available, outputs them. Clearing the bit starts a drain, in which the flow takes no new packet and issues no new burst except the one that closes its open frame as a frame end does (with every ``mem_wstrb`` low when it holds no whole word), its W beats and outstanding responses complete, and its output is blanked. The flow then shows as inactive. A flow that is enabled again waits for that drain to end.

Memory port
-----------

Write and read bursts of one flow use that flow's ID, so the memory returns their responses in order. Responses of different flows may come in any order, and read data of different IDs may be interleaved beat by beat. Write data of a burst follows its write address, starting in the same cycle or later. The first write beat of a granted burst leaves the block within five ``core_clk`` cycles of the grant whenever the write buffer has room, which shows at the port as at most four cycles from ``mem_awvalid`` rising for that burst to its first ``mem_wvalid``.

A write response other than OKAY marks its frame bad, so that frame is never output, and counts in ``AXI_ERRORS`` and the flow's ``FRAME_ERRORS``. Read data with a response other than OKAY is still output, and its burst counts once in ``AXI_ERRORS`` however many of its beats carry such a response.

At full load each flow needs one write and one read burst every 247 ``core_clk`` cycles, about half of the port's capacity. The memory may stall any channel at any time. At full load the block loses nothing as long as no stall lasts more than 200 ``core_clk`` cycles, at least 550 cycles pass from the end of one stall to the start of the next, and the stalls leave this bandwidth on average. A longer stall, or one that comes sooner, can fill the ingress FIFO, and the frames that then find it full are dropped and counted in ``OVERFLOW_DROPS``.

Video outputs
-------------

All eight outputs share one raster timing, counted in ``vid_clk`` cycles from the reference pulse. The pulse, synchronized into the video domain, restarts the raster at the first pixel of the first line, where vsync and hsync begin. That pixel leaves the block on the fourth ``vid_clk`` edge after the ``core_clk`` edge that samples ``ref_frame_pulse`` when the first of those ``vid_clk`` edges comes more than one ``core_clk`` period after it, and on the fifth otherwise. A synchronizer that resolves late adds one edge. Active video covers pixels ``H_ACTIVE_START`` to ``H_ACTIVE_START`` + 1279 of lines ``V_ACTIVE_START`` to ``V_ACTIVE_START`` + ``FRAME_LINES`` - 1. The default registers give SMPTE 296M 720p timing. The frame taken at a pulse must reach the output FIFOs before its first active pixel, so ``V_ACTIVE_START`` x ``H_TOTAL`` + ``H_ACTIVE_START`` must be at least 0.557 x (L + 50) ``vid_clk`` cycles, where L is the memory's read latency in ``core_clk`` cycles from the AR handshake of a flow's first read burst after the pulse to the last R beat of that burst.

During active video an enabled flow outputs the pixels of its current frame in raster order, pixel 2k as {Y0, Cb} and pixel 2k+1 as {Y1, Cr} of pixel group k. Outside active video, and for a flow that is disabled, has no frame yet, or runs short of pixels, ``vout_data`` is black ({10'h040, 10'h200}). A pixel that is missing in active video sets the flow's ``UNDERRUN`` bit. A disabled flow does not set it, and a pixel missed in the last 30 ns before the flow's ``FLOW_ENABLE`` bit clears may not set it either.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is asserted
     - After it ends
   * - ``net_rst_n``
     - ``rx_axis_tready`` and ``cfg_axis_tvalid`` are low. The core side finishes the frame it has started to parse, then empties the ingress FIFO. An answer being sent is abandoned, and a configuration packet being executed completes without an answer.
     - Both FIFOs reopen after the flush handshake. The first beat can be accepted on edge 10 (edge 11 when ``core_rst_n`` is released with it), and the first frame accepted is the one whose first beat arrives when ``rx_axis_tready`` first rises. Configuration packets that reach the block after that are answered. When the reset meets a configuration packet being executed, the answer FIFO reopens only within 10 ``core_clk`` cycles after that packet has executed (up to 151 cycles), which can be after ``rx_axis_tready`` rises, and a configuration packet that reaches the block before then is dropped and counted in ``CONFIG_DROPS``.
   * - ``core_rst_n``
     - ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid``, ``mem_bready`` and ``mem_rready`` are low. ``rx_axis_tready`` changes only on ``net_clk`` edges. It can still accept beats on edges 1 and 2 after the pin falls and is low from edge 3. A frame with a beat accepted on edge 1 or 2 is discarded, even one that starts there. Every register returns to its reset value, so all flows are disabled. The value that leaves each output on ``vid_clk`` edge 3 after ``core_rst_n`` falls is black, and the values that leave on edges 1 and 2 are at most the next pixels of its frame. Black is therefore first sampled on edge 4. The syncs and data enable run on with the settings that the raster took at the last reference pulse. An answer already started on ``cfg_axis`` is completed through its ``tlast``, and until it has been, the answer FIFO stays closed and configuration packets are dropped and counted. The rest of a frame that the reset cut on ``rx_axis`` is discarded up to its ``tlast``.
     - The memory controller's AXI4 port must have been reset with ``core_rst_n``, because AXI4 resets both ends of an interface together. The memory port may issue its first transfer in the first cycle after the synchronized reset ends. On ``rx_axis`` the first beat can be accepted again on edge 7 or 8 after the pin rises when the reset was held for four ``net_clk`` cycles or more, and on edge 8 or 9 after a pulse of one ``core_clk`` cycle. The first ``ref_frame_pulse`` that the block takes is one sampled on ``core_clk`` edge 3, so a pulse on edge 1 or 2 is lost. That pulse gives the raster the reset values of the raster registers. A pulse taken in the last four ``core_clk`` cycles before ``core_rst_n`` falls either restarts the raster with the settings of that pulse or is lost, and the raster runs on.
   * - ``vid_rst_n``
     - The outputs are black and the syncs are low. Each output FIFO is flushed.
     - The raster restarts at the next reference pulse. Each enabled flow is refilled from the frame it takes at the next reference pulse.

Edges on ``rx_axis`` are the rising edges of ``net_clk`` counted from the rise of the reset pin, or from its fall where the table says so, so edge 1 is the first rising edge after the pin changes. Edges of ``core_clk`` are counted in the same way, and edges of ``vid_clk`` after ``core_rst_n`` falls are counted from the fall. A beat is accepted on edge n when ``rx_axis_tvalid`` and ``rx_axis_tready`` are both high at that edge, so on the first edge that can accept a beat, ``rx_axis_tready`` has risen after edge n - 1. The counts hold at the nominal clock periods (7.5 ns and 12.8 ns) with the other domain out of reset and idle. They assume that the pin changes outside the recovery window of edge 1 and that every synchronizer takes its input on the first edge that samples it. A synchronizer that resolves late adds one edge.

The counts after ``net_rst_n`` are exact at every phase of the clocks, and so are the counts to edge 3 on ``rx_axis`` and on the video outputs after ``core_rst_n`` falls. After ``core_rst_n`` alone the count to the first beat depends on where the release falls between the edges of the two clocks, and both values of each range occur. A ``core_rst_n`` pulse shorter than four ``net_clk`` cycles gives edge 7, 8 or 9. If it is shorter than two ``net_clk`` cycles, edges 1 and 2 after its fall can come after its rise, and frames with beats accepted on them are still discarded.

The exact cycle counts of the other ports, from the end of each reset to the first accepted transfer, are given in the CLADDING-FSYNC specification, under Resets in Configuration, Reset in Burst scheduler and AXI4 master, and Resets of one domain in Video output.

Test and memory BIST
--------------------

In scan shift (``test_mode`` and ``scan_en`` high) every flip-flop is on one of eight chains, ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain. The resets bypass their synchronizers while ``test_mode`` is high, so the logic of each domain leaves reset as its pin rises (``rx_axis_tready`` still follows ``core_rst_n`` through its synchronizer), and a reference pulse sampled on ``core_clk`` edge 1 after ``core_rst_n`` rises is taken.

Memory BIST runs with ``bist_mode`` high and the core clock running. A one-cycle ``bist_start`` starts a march test of all twelve SRAMs in parallel. ``bist_done`` rises when it ends and stays high until the next start, and bit k of ``bist_fail`` reports SRAM k (ingress slices 0 to 3, write staging 4 to 7, read-ahead 8 to 11). Functional operation is undefined while ``bist_mode`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Write staging SRAM port
     - W-burst read and aligner write in one cycle
     - The read wins, and the aligner waits and stalls the parser
   * - Read-ahead SRAM port
     - Unpacker read and R-beat write in one cycle
     - The read wins, and the beat waits in the two-beat skid register, which lowers ``mem_rready`` when full
   * - 16-way burst grant
     - Write and read bursts of several flows ready together
     - One grant per cycle, round robin over the 16 requests, so no request waits more than 15 grants
   * - Memory responses
     - Responses of one ID
     - In request order, as AXI4 requires and the block relies on
   * - Memory responses
     - Responses of different IDs
     - Order is free
   * - Frame buffers
     - Writer starting a frame while the reader holds a buffer and another frame waits
     - The writer takes the shown buffer if every read of it has finished. Otherwise the oldest waiting frame is overwritten and counted as a drop. With neither, the new frame is discarded and counted in ``FRAME_ERRORS``. A buffer with reads still to come is never written.
   * - Frame buffers
     - Frame start of a flow around the decision of that flow at a reference pulse
     - Order is free for a frame start within a few ``core_clk`` cycles of the pulse, and the outcome is that of one order or the other, never a mix. When the start counts as first, the decision is the rule's decision for the frames that remain after the start.
   * - Registers
     - Configuration write and a counter increment of one register in one cycle
     - Counters are read-only, so no write meets an increment. A read in the cycle of an increment returns the value before it.
   * - ``UNDERRUN``
     - Clear by a write and a new underrun in one cycle
     - The new underrun wins and the bit stays set
   * - Answer FIFO
     - New configuration packet while an answer is queued
     - The packet runs only if its whole answer fits, and is dropped otherwise
   * - Ingress FIFO
     - Frame arriving with too little free space
     - The frame is dropped whole
