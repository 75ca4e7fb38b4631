Configuration
-------------

``fsync_config`` executes the requests that the parser passes on as ``cfgreq_*`` chunks, keeps every register of the interface specification, and returns the answers on ``cfg_axis``. Its control runs on the ungated ``core_clk``. The request fields, the settings, the event counters and every answer FIFO entry sit behind bank gates on ``core_clk``, each clocked only when it is written, and the answer FIFO crosses to ``net_clk``.

Request execution
~~~~~~~~~~~~~~~~~

The unit takes the request one 32-bit word at a time from the parser's output register, most significant byte first, and releases a chunk after its last whole word. The parser waits meanwhile, so a request holds the parser for the cycles below.

.. list-table::
   :header-rows: 1

   * - Step
     - States
     - Cycles
   * - Word 0: tag and count
     - ``IDLE``, ``CHECK``
     - 2
   * - Answer words 0 to 2
     - ``ANSWER_SOURCE``, ``ANSWER_PORT``, ``ANSWER_COUNT``
     - 3
   * - Read command
     - ``COMMAND``, ``READ``, ``ANSWER``
     - 3
   * - Write command
     - ``COMMAND``, ``DATA``, ``WRITE``, ``READ``, ``ANSWER``
     - 5
   * - Publish the answer
     - ``COMMIT``
     - 1

The largest request, 29 writes, takes 151 cycles (1.1 us), and 29 reads take 93. ``CHECK`` runs the request only when its count is 1 to 29, its UDP payload is at least 4 + 4N bytes long, and the answer FIFO is open with room for N + 3 words. Otherwise the request is dropped unexecuted. A command whose opcode is neither 1 nor 2, or a payload that ends before command N, stops the request. The commands before it have run, the answer written so far is withdrawn, and the rest of the payload is skipped. Bytes after command N are skipped as well. Every dropped or stopped request pulses the configuration drop counter once.

The whole request cannot be checked before its first command runs, because that would need a 236-byte buffer, so a malformed request can change registers without being answered. A client that gets no answer should read the registers back.

Registers and the register clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COMMAND`` decodes the register address into registered one-hot selects (22 global registers, eight flows, ten flow offsets). The read-back is then an AND-OR tree over those selects, and writes use them as enables.

The write data is taken in ``DATA``, and the write strobe, data and selects are registered at the end of ``DATA``. Each writable register (``FLOW_ENABLE``, ``DRAM_BASE``, ``FRAME_LINES``, the raster, guard, window and DPLL settings, and each flow's ``DST_IP`` and ``DST_PORT``) has its own bank gate, opened by the write strobe and that register's select in ``WRITE``, so the register has exactly one edge, at the end of ``WRITE``. ``READ`` then reads the new value for the answer. A write to a read-only or unlisted address opens no gate and changes nothing. The registers keep the reset values of the interface specification. Writing ``UNDERRUN`` pulses ``underrun_clear`` for the bits written as one during ``WRITE``, so the read in ``READ`` already shows the cleared flags. ``PACKETS``, ``SEQUENCE_GAPS``, ``PARSE_DROPS`` and ``CONFIG_DROPS`` are 16-bit counters, each behind a bank gate that its own event opens (a parser event pulse, or the unit's own drop pulse one cycle after the drop is decided). The other read-only registers are the status inputs as they are.

Answer FIFO
~~~~~~~~~~~

The answer FIFO holds 32 words of 33 bits, each an answer word in wire byte order (the word's most significant byte in bits [7:0]) with its ``tlast``. Each entry has a bank gate, opened by an answer write whose pointer selects the entry, so consecutive answer words (the three header words are written on consecutive cycles) each load on the edge that ends their own cycle. The core side writes behind a private write pointer and publishes a whole answer by advancing a 4-bit Gray count of answers, which crosses to ``net_clk`` through ``fsync_sync``. A stopped request moves the write pointer back to the last published answer. The net side's 6-bit read pointer crosses back in Gray code for the room check, used one register after its synchronizer as in the ingress port.

The net side starts an answer when the count shows one it has not taken, and loads a word into the ``cfg_axis`` output register whenever the register is empty or its word is being taken. Every word of a started answer is already in the FIFO, so ``cfg_axis_tvalid`` stays high from the first word to ``tlast``. ``cfg_axis_tdata``, ``tlast`` and ``tvalid`` come from ``net_clk`` flip-flops at the west edge, and ``tkeep`` is constant.

The storage is written on ``core_clk`` and read through a 32-to-1 multiplexer into the ``net_clk`` output register. A word is read only after the answer count that covers it has passed the synchronizer, so that path needs only a bound on its delay.

Resets
~~~~~~

The answer FIFO uses the same request and acknowledge handshake as the ingress FIFO, with one difference on each side:

* The net side acknowledges a core reset only when no answer is in progress, that is after the ``tlast`` of a started answer has been taken. The storage has no reset, so the answer is read out intact while the core side is in reset and afterwards. The core side stays closed until it sees the acknowledge, and requests that arrive in that time are dropped and counted.
* The core side acknowledges a net reset only between requests. A request being executed completes, but its answer is cleared with the FIFO. While the FIFO is closed, requests are dropped and counted.

With the other domain out of reset and no answer in progress, the answer FIFO reopens as given below, in rising edges of ``net_clk`` counted from the rise of the reset pin. The FIFO is empty when it reopens, so the first ``cfg_axis_tvalid`` belongs to a request that reaches the unit after that.

.. list-table::
   :header-rows: 1

   * - Reset
     - First edge on which an answer word can be taken
   * - ``net_rst_n`` alone
     - 9
   * - ``core_rst_n`` alone
     - 7, or about 6 edges after the ``tlast`` of an answer that was in progress
