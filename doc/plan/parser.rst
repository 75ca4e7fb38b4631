Header parser and flow match
----------------------------

``fsync_parser`` runs on ``clk_parser``, the branch of the parser gate (see Clock gating), except for each flow's sequence state, which is cleared on the ungated ``core_clk``, and the expected sequence numbers, which sit behind one bank gate per flow. It takes the ingress port's word stream one frame at a time, checks the headers, matches the flow table, and sends the payload to the aligner (``pay_*``) or, for a configuration packet, to the configuration unit (``cfgreq_*``). It never reads a frame twice and never skips a word, so a frame it drops costs one cycle per word like any other.

Datapath
~~~~~~~~

The parser holds one word of the frame in ``low`` and sees the next one at the head of the stream. The realigner (``fsync_parser_shifter``) selects 16 bytes from the 32-byte window {head, ``low``} starting at byte ``shift``, in two levels of four-input multiplexers, first by 0 to 3 bytes into 28 bytes and then by 0, 4, 8 or 12 bytes into 16. Every chunk it produces, header or payload, starts at a chosen byte of the frame, and the output register takes it in the same cycle.

Each cycle the parser either emits one chunk, pops one word into ``low``, or both. A payload chunk holds 16 bytes, or the rest of its segment when fewer are left. When the chunk uses up ``low`` the head is popped in the same cycle, so in a long segment one chunk leaves and one word enters every cycle.

The headers are read through the same realigner. With the Ethernet header length E (14, or 18 with an 802.1Q tag), header chunk j covers frame bytes E + 16j to E + 16j + 15, so every IPv4, UDP and RTP field sits at a fixed place in its chunk whether or not the tag is present.

.. list-table:: Header chunks
   :header-rows: 1

   * - Chunk
     - IPv4 offset
     - Fields taken
   * - 0
     - 0 to 15
     - Version and header length (0x45), fragment bits, protocol (17), source address
   * - 1
     - 16 to 31
     - Destination address, UDP ports and length, RTP byte 0 (0x80), marker, sequence number
   * - 2
     - 32 to 47
     - RTP timestamp, extended sequence number, SRD 1
   * - 3
     - 48 to 63
     - SRD 2 and SRD 3

Steps of a frame
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - ``LENGTH``
     - Pops the length word and keeps the byte count
   * - ``FILL``
     - Pops word 0 and reads the Ethertype from it. 0x0800 continues, 0x8100 goes to ``SKIP`` and any other value drops the frame.
   * - ``SKIP``
     - Pops word 1 of a tagged frame and checks the inner Ethertype (0x0800)
   * - ``HEADER0``, ``HEADER1``
     - Take chunks 0 and 1 and pop a word each. A tagged configuration packet is recognised from the raw head word in ``HEADER0`` and keeps its word in ``HEADER1``.
   * - ``HEADER2``
     - Drops a frame that is not IPv4 over UDP or is too short for video. Sends a configuration packet on. Otherwise takes chunk 2, pops, and registers the flow match.
   * - ``HEADER3``
     - Takes chunk 3. Pops when the payload starts in the next word (no tag and two or three SRDs).
   * - ``CHECK``
     - Decides on the video packet and loads the first segment
   * - ``CONFIG_WAIT0``, ``CONFIG_WAIT1``, ``CONFIG_CHECK``
     - Wait for the UDP length check and load the configuration payload
   * - ``PAYLOAD``
     - Emits the chunks of every accepted segment
   * - ``DISCARD``
     - Pops the rest of a dropped frame, or the bytes after the payload

A frame is dropped, and ``parse_drop_event`` pulses once, when any of these holds:

* the Ethertype is not IPv4 (after at most one tag)
* the IPv4 version and header length are not 0x45
* the MF bit or the fragment offset is set
* the protocol is not UDP
* the UDP datagram (E + 20 + UDP length) runs past the frame
* the RTP byte 0 is not 0x80
* the continuation bit of SRD 3 is set
* no enabled flow matches
* SRD 1 fails its checks

Frames shorter than E + 64 bytes can only be configuration packets. A configuration packet is any UDP datagram to port 18003 with a UDP length above 8, whatever its destination address and even if it matches an enabled flow, because ``HEADER2`` sends it on before the flow match is used.

The flow match compares the destination address and port with the eight entries in ``HEADER2`` and registers the lowest matching flow whose ``flow_accept`` is high. ``flow_accept`` is sampled there and nowhere else, so a packet that has started goes through whole even if its flow is disabled meanwhile.

SRD checks
~~~~~~~~~~

``fsync_parser_segments`` checks one SRD per cycle in two stages, starting with SRD 1 in ``HEADER3``. The first stage computes the byte offset in the row (offset / 2 x 5), the room left in the row (3,200 − length) and the running sum of the lengths. The second compares. An SRD is valid when all of these hold:

* row < ``FRAME_LINES``
* the offset is even and below 2,048
* 1 ≤ length ≤ 3,200
* byte offset ≤ 3,200 − length, so the segment stays in its row
* the lengths of this and the earlier SRDs add up to at most the UDP length − 22 − 6n, where n is the number of SRD headers, so the data lies inside the datagram

SRD 1's result is used in ``CHECK``. SRD 2 and SRD 3 are checked in the next two cycles, while the first segment is sent. The next segment's result is registered once more before the emit decision uses it. If a segment ends before that result is there, the parser waits, which happens only for segments of up to three chunks. At the end of a segment, an invalid next segment ends the packet there. The chunk gets ``pay_packet_last``, the rest of the frame is discarded and the packet is counted once in ``parse_drop_event``.

Output
~~~~~~

One output register serves both streams, with ``pay_valid`` or ``cfgreq_valid`` raised according to the packet. The flow, marker, timestamp, row and offset (or source address, port and length) are registered with every chunk, so they stay valid while the chunk waits, even when the parser has already started on the next frame's headers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Valid
     - Meaning
   * - ``pay_first``, ``pay_row``, ``pay_offset``
     - with each chunk, row and offset on ``pay_first``
     - First chunk of an SRD segment and its SRD row and pixel offset
   * - ``pay_packet_first``, ``pay_packet_last``
     - with each chunk
     - First and last chunk of the packet's accepted segments
   * - ``pay_marker``, ``pay_timestamp``, ``pay_flow``
     - with each chunk
     - RTP marker, timestamp and the matched flow
   * - ``rtp_valid``
     - one cycle
     - Pulses in the first cycle in which a packet's first chunk is on ``pay_*``. ``rtp_flow`` and ``rtp_timestamp`` are ``pay_flow`` and ``pay_timestamp``.
   * - ``cfgreq_first``, ``cfgreq_last``
     - with each chunk
     - First and last chunk of a configuration packet's UDP payload
   * - ``cfgreq_src_ip``, ``cfgreq_src_port``, ``cfgreq_length``
     - with each chunk
     - IPv4 source address, UDP source port and UDP length − 8

One cycle after ``rtp_valid``, ``packet_count_event`` pulses for the flow, and ``sequence_gap_event`` with it when the extended sequence number ({extended sequence number, RTP sequence number}) is not the previous packet's plus one. The first packet after ``flow_accept`` rises never counts as a gap. The expected number is written back over two cycles to keep the 32-bit increment short, which is safe because two packets of one flow are always more than eight cycles apart.

The emit decision fans out to about 300 flip-flops and to the ingress port's queue, so the flags it needs (whole chunk, last chunk of the segment, more segments) are registered whenever the byte count is loaded. ``pay_ready`` and ``cfgreq_ready`` enter it directly and must come from a register or a short decode on the other side.

Clock gate
~~~~~~~~~~

The parser raises ``clock_enable`` while ``fifo_valid`` is high, while its state is other than waiting for a length word, while the output register holds a word, and while a timestamp, drop, packet or sequence event is pending. The top level's parser gate registers it, so the gate stays open for one edge after the last stage empties. The parser keeps its own copy of that register and pops the ingress queue only when the copy is high, that is in a cycle whose edge reaches the parser. A frame that arrives while the gate is shut is therefore first popped in the cycle after the one in which ``fifo_valid`` rises, one cycle later than with the gate open, and only a frame that finds the parser idle pays that cycle. ``tb/unit/parser_tb.sv`` offers a frame exactly in the cycle in which the gate shuts and in the two cycles after it, counts the gated edges in 100 idle cycles (there must be none), and disables and enables a flow while the gate is shut, after which the flow's first packet must not count as a sequence gap.

Throughput
~~~~~~~~~~

A frame costs one cycle per FIFO word, including its length word, plus one or two cycles before the payload (``HEADER3`` without a pop, ``CHECK``) and about one cycle per additional SRD. Measured in the unit testbench with the stream always full and ``pay_ready`` always high:

.. list-table::
   :header-rows: 1

   * - Packet (1,200 payload bytes)
     - FIFO words
     - Cycles per packet
     - Payload rate
   * - One SRD, no tag
     - 80
     - 82.0
     - 15.6 Gb/s
   * - Two SRDs, no tag
     - 81
     - 82.9
     - 15.4 Gb/s
   * - Two SRDs, tagged
     - 81
     - 84.0
     - 15.2 Gb/s
   * - Three SRDs, tagged
     - 81
     - 84.6
     - 15.1 Gb/s
   * - Two SRDs, no tag, ``pay_ready`` high in 60% of cycles
     - 81
     - 132.9
     - 9.6 Gb/s

At full load the eight flows send 921,875 such packets per second, one every 144.6 core cycles. The parser needs at most 84.6 of them, so it keeps up as long as the aligner stalls it for no more than 41% of cycles on average, and the ingress FIFO covers shorter bursts of stalls. A configuration packet holds the parser for the time the configuration unit takes to execute it (see Configuration).
