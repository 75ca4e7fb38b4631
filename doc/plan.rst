CLADDING-FSYNC specification
============================

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway. It receives eight 720p60 4:2:2 10-bit flows as SMPTE ST 2110-20 RTP packets from a 10GbE MAC, stores three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays each flow out as a 20-bit raster genlocked to the station's reference frame pulse. When a sender's clock drifts against station time, a whole frame is dropped or repeated. The block is one flat design in IHP SG13G2 at 133 MHz with twelve SRAM macros, planned at about 31,000 cells (see `Size as built`_ for the count as built). Its sign-off includes static IR drop under a power-virus load.

What the block shows at its ports and registers is specified in the Interface specification.

Data flow
---------

A frame travels through the block in this order:

#. The ingress port (``fsync_ingress``, ``net_clk``) registers ``rx_axis`` at the west edge and writes each Ethernet frame into the ingress FIFO behind a private write pointer, with its byte length in a reserved word ahead of it. It publishes the frame only after a clean ``tlast``.
#. The header parser (``fsync_parser``) reads committed frames, parses Ethernet, IPv4, UDP, RTP and the ST 2110-20 payload header, and matches the flow table. Video payload goes to the aligner and configuration payload to the configuration unit (``fsync_config``).
#. The byte aligner (``fsync_aligner``) packs each flow's payload into 256-bit words at the position that the SRD row and offset give, and writes them to write staging.
#. The burst scheduler (``fsync_scheduler``) grants one of sixteen requests per cycle and moves eight-beat bursts from staging to the memory port, and from the memory port into read-ahead.
#. The frame pointer manager (``fsync_frame_pointers``) owns each flow's three DRAM frame buffers. It marks a frame complete at the write response of its last burst and, at each reference pulse, hands the reader a complete frame, dropping or repeating one when the flow drifts.
#. The digital PLL (``fsync_dpll``) tracks every sender's RTP clock and frame completion phase against station PTP time in one time-shared datapath.
#. The unpacker (``fsync_unpacker``) turns read-ahead words into 20-bit pixels, and the video output unit (``fsync_video_out``) passes them through an asynchronous output FIFO per flow to a raster that is restarted by the reference pulse.

Data rates
----------

One flow carries 1280 x 720 x 60 x 20 bits = 1.106 Gb/s of pixel payload, so eight flows need 8.85 Gb/s of the 10 Gb/s ingress (128 bits at 78.125 MHz). In core cycles of 7.5 ns a flow fills one 256-bit word every 30.9 cycles and one eight-beat burst every 247 cycles. The requirements round the burst period to about 245 cycles. The payload rate gives 246.9, and the budgets here use 247. A 720p frame is 2,304,000 bytes, exactly 72,000 words or 9,000 bursts, and a row of 1,280 pixels is 3,200 bytes or 100 words, so a frame of an even number of lines always ends on a burst boundary.

During active video an output consumes one pixel per ``vid_clk`` cycle, which is 0.557 pixels per core cycle. A 256-bit word holds 12.8 pixels, so a lane empties a word every 23 core cycles and a burst every 184.

The parser reads the ingress FIFO at up to 128 bits per core cycle (17.1 Gb/s), which leaves it room to stall (see Throughput under Header parser and flow match).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Planned cells
   * - Ingress port
     - ``fsync_ingress``
     - ``net_clk``, ``core_clk``
     - 1,800
   * - Header parser and flow match
     - ``fsync_parser``
     - ``core_clk``
     - 3,200
   * - Configuration
     - ``fsync_config``
     - ``core_clk``, ``net_clk``
     - 3,500
   * - Byte aligner
     - ``fsync_aligner``
     - ``core_clk``
     - 5,000
   * - Burst scheduler and AXI4 master
     - ``fsync_scheduler``
     - ``core_clk``
     - 4,500
   * - Frame pointer manager
     - ``fsync_frame_pointers``
     - ``core_clk``
     - 1,500
   * - Digital PLL and reference timing
     - ``fsync_dpll``
     - ``core_clk``
     - 3,000
   * - Read-ahead and unpacker
     - ``fsync_unpacker``
     - ``core_clk``
     - 3,000
   * - Video output
     - ``fsync_video_out``
     - ``core_clk``, ``vid_clk``
     - 3,500
   * - Memory BIST
     - ``fsync_mbist``, ``fsync_mbist_collar``
     - ``core_clk``
     - 2,000
   * - Clocks, resets, wrappers and top
     - ``fsync`` and wrappers
     - all
     - 500

Size as built
~~~~~~~~~~~~~

The release 1.0 run (``make signoff`` of commit 236586e from a clean checkout on 23 December, run record "Release 1.0 run from a clean checkout") synthesizes the block to 83,688 cells without the mapper's buffers, 2.7 times the planned count. Its RTL is the bank-gate revision with the BIST operation register. The 10:14 synthesis of 21 December on commit fd2102a gave the same table, and the closure run counted the same total when it placed that revision (run record "Closure run with the fitted wire model"). The figures are taken from ``build/fsync/reports/cells_by_unit.txt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Area (um2)
     - Flip-flops
   * - ``fsync_ingress``
     - 1,800
     - 2,062
     - 44,242
     - 650
   * - ``fsync_parser``
     - 3,200
     - 7,286
     - 116,381
     - 1,195
   * - ``fsync_config``
     - 3,500
     - 7,513
     - 159,168
     - 2,207
   * - ``fsync_aligner``
     - 5,000
     - 19,895
     - 324,404
     - 3,755
   * - ``fsync_scheduler``
     - 4,500
     - 11,509
     - 197,407
     - 2,410
   * - ``fsync_frame_pointers``
     - 1,500
     - 7,724
     - 117,214
     - 1,253
   * - ``fsync_dpll``
     - 3,000
     - 5,518
     - 104,395
     - 1,361
   * - ``fsync_unpacker``
     - 3,000
     - 10,347
     - 245,499
     - 3,828
   * - ``fsync_video_out`` (``OUT_FIFO_DEPTH`` 7)
     - 3,500
     - 8,257
     - 148,668
     - 1,892
   * - ``fsync_mbist`` with the twelve collars
     - 2,000
     - 891
     - 36,230
     - 708
   * - Top, reset synchronizers, clock gates and SRAM wrappers
     - 500
     - 2,686
     - 61,583
     - 802
   * - Total
     - 31,000
     - 83,688
     - 1,555,191
     - 20,061

The synthesis keeps each unit as a module of its own (``flow/synth_units.tcl`` marks the units in ``FSYNC_UNITS`` to be kept), and ``flow/synth_flat.tcl`` writes the per-module statistics before it flattens the netlist. The floorplan stage (``flow/floorplan.tcl``) then removes the mapper's buffers, since repair after placement buffers the real wires, and counts every remaining cell by the unit prefix of its instance name. A collar's cells count with ``fsync_mbist``, and cells outside any unit count with the top. The macros are not counted.

Most of the difference is in the flip-flops. There are 20,061 of them, and at 49.0 um2 each they take 63% of the cell area. Every unit holds far more state than planned, and almost all of it is datapath. The aligner keeps a 256-bit partial word and its byte enables for each of the eight flows, and the unpacker keeps a word and a four-pixel residue for each lane. The scheduler has a four-beat W buffer of 256-bit words, the configuration unit has a 32-word answer FIFO, and the output FIFOs hold seven pixels of 20 bits per flow. The kit has no flip-flop with an enable, so every register that holds its value also costs a multiplexer. The bank gates removed the hold multiplexers of the event-written banks and took the frozen RTL's 89,615 cells to 84,071, before the BIST operation register and its 140 flip-flops were merged (run record "Bank gates for idle power"). No function was cut and no cell was added to reach a size. ``OUT_FIFO_DEPTH`` is at its floor of 7, because no allowed depth brings the total near the planned count.

Repair, the clock tree and hold cells come on top of this count. The placed bank-gate revision has 107,819 cells, 20,420 of them buffers. The routed layout of the closure run (the BIST revision, without the ECO stage) has 129,249 cells. The release 1.0 run has 107,819 cells at detailed placement and 126,246 placed cells in its final layout, at the utilizations given in the table below.

Sign-off's size check reads the specification's ceiling of 62,000 cells as 93,000 cells in the synthesized netlist, counted with buffers and ties aside. The release 1.0 run's check counted 83,680 cells and passed (2 of 2). With its buffers, the synthesized netlist has 91,933 standard cells.

The outline has not changed since RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Die
     - 2,880.96 x 2,060.10 um (5,935,066 um2)
     - frozen at RTL freeze
   * - Core
     - 2,861.76 x 2,044.98 um (5,852,242 um2), 5,962 sites by 541 rows
     - frozen at RTL freeze
   * - Macros
     - 1,130,511 um2
     -
   * - Cell area after scan and ties, at the floorplan
     - 1,872,980 um2
     - release 1.0 run
   * - Utilization at start, macros counted
     - 51.3%
     - release 1.0 run
   * - Utilization after placement repair
     - 54.7%
     - release 1.0 run, detailed placement
   * - Utilization of the final layout, after the ECO stages
     - 60.9% (126,246 placed cells)
     - release 1.0 run, ``signoff`` run of 04:33 on 23 December

The utilization at start is below the planned 52% because the bank gates made the logic smaller after the outline was frozen.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Macro
     - Organisation
     - Ports
   * - Ingress FIFO
     - ``u_ingress_ram[0..3]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 128 bits, bit-sliced
     - Port A writes on ``net_clk``, port B reads on ``core_clk``
   * - Write staging
     - ``u_staging_ram[0..3]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 256 bits, address {flow, word[4:0]}
     - One port on ``core_clk``. A W-burst read wins over an aligner write.
   * - Read-ahead
     - ``u_readahead_ram[0..3]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 256 bits, address {flow, word[4:0]}
     - One port on ``core_clk``. An unpacker read wins over an R-beat write.

Every SRAM sits behind a wrapper (``fsync_sram_1p``, ``fsync_sram_2p``), whose pins and timing are given under Wrappers. The macro's clock-to-output is 5.15 to 5.45 ns at the slow corner and its output pins accept at most 64 fF, so the wrapper captures DOUT in a flip-flop at the macro edge with no logic in between. A read therefore returns its data two cycles after the address is driven. The byte masks are tied to ones because every write is a whole word.

Ingress FIFO size
~~~~~~~~~~~~~~~~~

A typical video packet carries 1,200 payload bytes behind 62 bytes of headers (14 Ethernet, 20 IPv4, 8 UDP, 12 RTP, 2 extended sequence number and 6 for one SRD). It takes 79 words of 16 bytes plus its length word, so the 256-word FIFO holds 3.2 such packets. At the full eight-flow load the parser drains the FIFO faster than the MAC fills it, so the FIFO stays near one packet deep unless the aligner stalls the parser for long.

Staging and read-ahead size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow owns 32 words of staging, four bursts. A burst that is ready can therefore wait three burst times (741 cycles) before the aligner needs its slot again, as long as the flow's data arrives evenly. The 16-way grant is round robin and each burst occupies the staging port for eight cycles, so the worst wait for a write grant is 15 grants, well inside that margin. Read-ahead also holds four bursts per flow, 736 cycles of a lane's active video.

Data arrives in packets, though, so the ingress FIFO sets the longest memory stall. A packet of 1,200 payload bytes is larger than a flow's 1,024 bytes of staging, so while the memory stalls the writes, the parser can stop behind the first packet of any flow, at worst in the first cycle of the stall. From then on the ingress FIFO takes the stream alone. At full load it holds about one packet (80 words) when the stall starts, once it has drained after the stall before, and back-to-back frames fill the other 176 words at one word per ``net_clk`` cycle, in 2.25 us or 300 core cycles. When the stall ends, the blocked flow's oldest burst waits for the burst in progress and for at most seven bursts of other flows, and each takes 10 cycles to read from staging (four beats in five cycles, see W buffer and credits). Its slot is therefore free within 90 cycles, and the parser's next read reaches the ingress room check about 10 cycles later. A stall of up to 200 core cycles (1.5 us) thus loses nothing at full load, provided the stalls leave the average bandwidth. A lane empties little more than one burst of read-ahead in that time.

The next stall must find the FIFO drained again, and it drains only at the parser's surplus over the line rate. The parser takes a packet of 81 words in at most 84.6 cycles (see Throughput under Header parser and flow match), which is 0.957 words per cycle, while the line brings 7.5 / 12.8 = 0.586 words per cycle. That leaves 0.371 words per cycle. The 200 cycles of a stall and the 90 cycles before the parser reads again add 290 x 0.586 = 170 words, and the parser needs 170 / 0.371 = 458 cycles to remove them. The FIFO is therefore back to one packet 548 cycles after a stall ends, and at least 550 core cycles (4.1 us) must pass between the end of one stall of 200 cycles and the start of the next. The 10 cycles of the room check's crossing are already in the 300-cycle budget above and are not counted again.

Grant to first write beat
~~~~~~~~~~~~~~~~~~~~~~~~~

The first write beat must leave the east edge within five core cycles of the grant. The write path has no transport register, and the first beat moves as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Grant register valid
   * - 1
     - Staging address at the SRAM pins
   * - 2
     - SRAM read
   * - 3
     - DOUT capture flip-flops at the macro edge valid
   * - 4
     - W output register at the east edge drives the first beat

The longest route from a capture flip-flop to the east edge is about 1.7 mm, which fits one cycle with repeaters. The W output register is the head of a four-beat W buffer at the east edge. It is loaded directly when the buffer is empty, and the buffer returns credits to the scheduler, so only flip-flops at the edge see ``mem_wready``. The first beat leaves in cycle 4 whenever a credit is free, one cycle inside the limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 7.5 ns
     - 0.225 ns
     - 0.05 ns
   * - ``net_clk``
     - 12.8 ns
     - 0.384 ns
     - 0.05 ns
   * - ``vid_clk``
     - 13.468 ns
     - 0.404 ns
     - 0.05 ns
   * - every clock in ``shift``
     - 40 ns
     - 1.2 ns
     - 0.05 ns

The three clocks are asynchronous to each other. Every crossing goes through the synchronizer wrapper ``fsync_sync``. The crossings are:

* the ingress FIFO (a Gray-coded count of whole frames from net to core, and the Gray read pointer back)
* the configuration answer FIFO (core to net, whole answers only)
* the eight output FIFOs (core to vid)
* the reference pulse (core to vid, stretched to a level of four core cycles)
* the raster settings (core to vid, loaded at the pulse that the raster takes two video cycles later) and per-flow blanking (core to vid, synchronized)
* the reset-status signals between the domains that share a FIFO
* the reset synchronizers, one for each reset port in its own domain and one that brings the core reset to ``net_clk`` for ``rx_axis_tready``

Clock gating
~~~~~~~~~~~~

Flop clocking dominates a media datapath's power (Usami et al., Automated Low-power Technique Exploiting Multiple Supply Voltages Applied to a Media Processor, section 5, where flip-flops take the largest share of a module's power), so ``core_clk`` is gated near its root. The root splits into eight per-flow gates (aligner context, DPLL state, pointer state, unpacker lane and output FIFO write side), one shared-datapath gate that is open while any flow is active or draining, one BIST gate, one parser gate, and an ungated branch. The ungated branch carries the configuration control, the ingress read side, the reference timing counters, the DPLL sequencer and flags, the flow state machine, the output FIFO write pointers and raster settings, the BIST control and the gate enables. ``vid_clk`` has eight per-flow gates.

Below the root, every register bank that is written only on an event has a bank gate of its own. It is clocked only in the cycle of its write and needs no hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Opened by
   * - Configuration answer FIFO entries (33 bits each)
     - 32
     - an answer word written to that entry
   * - Request header fields, write data, read data
     - 3
     - the header, data and read steps of the request
   * - Register selects
     - 1
     - a command being taken
   * - Writable global registers, flow table addresses and ports
     - 12, 8 and 8
     - a write to that register
   * - ``PACKETS``, ``SEQUENCE_GAPS``, ``PARSE_DROPS``, ``CONFIG_DROPS``
     - 18
     - the counter's own event
   * - Expected sequence number of each flow
     - 8
     - the flow's packet writing it back
   * - Ingress skid entries
     - 2
     - a word copied into that entry
   * - Reference pulse time and frame period
     - 1
     - a reference pulse
   * - Per-flow DPLL registers (timestamp, completion, arrival, phase, frequency)
     - 40
     - the write of that register, below the flow's gate

Every gate is an sg13g2_slgcp_1 behind the wrapper ``fsync_clock_gate``, with its scan enable on ``scan_en``, so every gate passes the clock in ``shift``. A root gate registers its enable in a flip-flop on the ungated branch, placed beside the gate, because the gate sees the clock much earlier than the leaves do and a distant enable register would lose that difference. A gated edge therefore appears two root edges after the enable is first high. A bank gate takes its write enable in the same cycle as the data, without a register, because a registered enable would pass the edge one cycle late and load the next cycle's data. The enable is timed by the gate's setup and hold arcs (``clock_gating_integrated_cell`` in the Liberty, see Clocks under Constraints).

The parser gate opens one cycle before the first read of a waiting frame and stays open while any parser stage holds a word or an event (the enable is listed under Clock gate in Header parser and flow match). The parser reads the ingress FIFO only in a cycle whose edge the gate passes, so a frame that arrives in the cycle in which the gate shuts is read from the second edge after it. Each flow's sequence state is cleared on the ungated branch, because a flow can be disabled and enabled again while the parser gate is shut.

In idle every flow is disabled while reference timing runs and configuration packets are exchanged. The flow, shared and parser gates are then shut except while a configuration packet passes, and the bank gates open only for the writes that the packet causes. Only the ungated branch is clocked throughout.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - All three at their functional periods
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``bist_mode`` 0
     - All three at 40 ns, with every flip-flop on a chain
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - ``core_clk`` drives every SRAM through its BIST clock pin. ``net_clk`` and ``vid_clk`` run as in ``func``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay
     - Left inside after uncertainty
   * - West
     - ``rx_axis_*``, ``cfg_axis_*``
     - 5.1 ns in and out on ``net_clk``
     - 7.3 ns
   * - East
     - ``mem_*``
     - 3.75 ns in and out on ``core_clk``
     - 3.5 ns
   * - South
     - ``vout_*``
     - 6.0 ns out on ``vid_clk``
     - 7.1 ns
   * - North
     - ``ptp_*``, ``ref_frame_pulse``
     - 3.0 ns in on ``core_clk``
     - 4.3 ns

Budgets count from the mean clock arrival at the block's registers. Every input and output of the east and north edges goes to or comes from a flip-flop at the port with at most one gate between. The driving cell and loads are given under Port budgets in Constraints.

Power targets
-------------

The static drop on each rail must stay at or below 2% of the 1.2 V supply (24 mV) at 1.25 times the power-virus power. Drop scales linearly with current, so sign-off holds the drop at the virus power to 1.6% (19.2 mV). Idle standard-cell power must stay at or below 15% of the sustained workload's standard-cell power.

RTL freeze
----------

The RTL is frozen at commit b093276, the last commit that changed ``rtl/`` or ``design.json``, with the outline of the first routed run (die and core as in the outline table under `Size as built`_). The clock tree, the first routed run and its whole sign-off run gave no report line that needs an RTL change. The load on the SRAM ``DOUT`` pins, which also drive the BIST comparison, may still need one. A later RTL change needs a reason from a report, a review finding or a failing test, and the commit that makes it names that reason. The bank gates and the parser gate (commits 8ef7ea2 and b30b469) are such a change, made because the power check of the routed block measured idle at 24.3% of the workload's standard-cell power against 15% (run record "Wider grid, smaller clock tree and the routed ECO"). The BIST operation register in each SRAM wrapper (commit 09c43bd) is another. It was made because sign-off's electrical check of the routed block found the SRAM BIST pins, driven by one sequencer over up to 2 mm, over the slew limit (same run record, figures under Memory BIST). The floorplan script holds the frozen outline whatever the cell area.

.. include:: plan/wrappers.rst
.. include:: plan/ingress.rst
.. include:: plan/parser.rst
.. include:: plan/config.rst
.. include:: plan/aligner.rst
.. include:: plan/scheduler.rst
.. include:: plan/protocol.rst
.. include:: plan/frame_pointers.rst
.. include:: plan/dpll.rst
.. include:: plan/unpacker.rst
.. include:: plan/video_out.rst
.. include:: plan/mbist.rst
.. include:: plan/constraints.rst
.. include:: plan/floorplan.rst
.. include:: plan/implementation.rst
.. include:: plan/verification.rst
