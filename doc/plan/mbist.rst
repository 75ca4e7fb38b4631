Memory BIST
-----------

The memory BIST runs a March C- test on all twelve SRAMs in parallel through their BIST ports. One sequencer (``fsync_mbist``) generates the operations, and one collar per SRAM (``fsync_mbist_collar``) checks that SRAM's read data. You run it with ``bist_mode`` high and ``core_clk`` at its functional period. Functional operation is undefined while ``bist_mode`` is high.

Algorithm
~~~~~~~~~

The test uses solid backgrounds (every bit 0 or every bit 1) and six march elements over the 256 words:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations per word
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

That is 10 operations per word, 2,560 in all, issued one per cycle with no idle cycle between elements. It detects stuck-at, transition and address decoder faults, and coupling faults between cells of different words.

Sequencing
~~~~~~~~~~

The control part of ``fsync_mbist`` runs on the ungated ``core_clk``. It registers ``bist_start`` at the pin and acts on it only while ``bist_mode`` is high. It then raises ``bist_clock_enable``, which opens the BIST clock gate two edges later, and ``bist_run``, which the march part follows. The march part runs on ``clk_bist``, clears the collars, issues the operations and waits until the last compare has been made. The control part then drops ``bist_run``, keeps the gate open two more cycles so that the march part sees it, closes the gate, raises ``bist_done`` and registers the collar results into ``bist_fail``. ``bist_done`` stays high and ``bist_fail`` stays valid until the next start. If ``bist_mode`` falls during a run, the run is abandoned, the gate closes and ``bist_done`` stays low.

Counted from the ``core_clk`` edge that samples ``bist_start`` high (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - ``bist_clock_enable`` and ``bist_run`` rise, ``bist_done`` falls, ``bist_fail`` clears
   * - 3
     - First ``clk_bist`` edge, ``bist_clear`` rises
   * - 4
     - Collars cleared, first operation (write 0 to word 0) registered
   * - 2,563
     - Last operation (read 0 from word 255) registered
   * - 2,566
     - Last compare reaches the sticky fail bits
   * - 2,570
     - ``bist_clock_enable`` falls, ``bist_done`` rises, ``bist_fail`` valid

A run therefore takes 2,570 core cycles, 19.3 us at 133 MHz.

Read timing and the shared data line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer broadcasts ``bist_write``, ``bist_read``, ``bist_addr``, ``bist_data_invert``, ``bist_compare`` and ``bist_clear`` from registers on ``clk_bist``. ``bist_data_invert`` is both the write data of every bit and the expected read value, so the sequencer drives it with the write value in a write cycle and with the expected value in a compare cycle.

An operation registered at edge t is performed by the macros at edge t + 1. For a read, the collar captures the raw DOUT at edge t + 2 and compares it during the following cycle, so ``bist_compare`` and the expected value are registered at edge t + 2 and the sticky fail bit is set at edge t + 3. Every compare cycle is also a read cycle, because reads in M1 to M4 fall on every other cycle and M5 reads on every cycle. A read ignores its data input, so the expected value never meets a write that needs the opposite value. Each collar captures DOUT on ``clk_bist`` with no logic in between, compares the whole word against all zeros or all ones, and keeps a sticky fail bit that only ``bist_clear`` and reset clear.

Results
~~~~~~~

Bit k of ``bist_fail`` reports SRAM k:

.. list-table::
   :header-rows: 1

   * - Bits
     - SRAMs
   * - 0 to 3
     - ``u_ingress_ram[0..3]``
   * - 4 to 7
     - ``u_staging_ram[0..3]``
   * - 8 to 11
     - ``u_readahead_ram[0..3]``

What is not tested
~~~~~~~~~~~~~~~~~~

The test does not cover:

* Port A's read path of the ingress macros, which the design never uses. The Liberty views time DOUT only from ``A_CLK`` and ``B_CLK``, so BIST reads the ingress macros through port B.
* The bit masks, which are tied to all ones in both modes.
* Coupling between bits of one word, because every word is written with a solid background.
* Data retention, since the test has no pause.
* The functional side of each macro's BIST multiplexers and the wrappers' functional capture flip-flops, which scan covers.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/mbist_tb.sv`` instantiates the twelve wrappers, the collars and the sequencer as the top level does, with the kit's SRAM and clock-gate models. It prints each check as it runs and ends with a count of passes and failures.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected result
   * - Functional write and read through both wrappers
     - ``dout`` valid two cycles after the read cycle and held across a later write
   * - ``bist_start`` with ``bist_mode`` low
     - no ``clk_bist`` edge, ``bist_done`` stays low
   * - Good memories
     - ``bist_fail`` = 0 after exactly 2,570 cycles, BIST gate closed afterwards
   * - Staging slice 2, DOUT bit 17 stuck at 1
     - ``bist_fail`` = 0x040
   * - Ingress slice 1, write data bit 9 stuck at 0
     - ``bist_fail`` = 0x002
   * - Read-ahead slice 3, address bit 4 stuck at 0
     - ``bist_fail`` = 0x800
   * - Good memories again
     - ``bist_fail`` = 0, so every sticky bit was cleared by the new run
   * - ``bist_mode`` falls during a run
     - gate closes, ``bist_done`` stays low

The faults are forced on nets inside the kit's behavioural models. A sequencer whose compare comes one cycle early fails the good-memory case, which shows that the bench checks the read latency.
