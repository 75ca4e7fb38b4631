Wrappers
--------

Every SRAM, clock gate and clock-domain crossing in the block goes through one of five small wrappers. They hold the only kit cells that the RTL instantiates by name.

SRAM wrappers
~~~~~~~~~~~~~

``fsync_sram_1p`` holds one RM_IHPSG13_1P_256x64_c2_bm_bist and ``fsync_sram_2p`` one RM_IHPSG13_2P_256x32_c2_bm_bist, each as instance ``u_macro``. The macro pins are tied as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``fsync_sram_1p``
     - ``fsync_sram_2p``
   * - ``A_CLK``
     - ``clk``
     - ``a_clk`` (``net_clk``)
   * - ``A_MEN``, ``A_WEN``
     - ``men``, ``wen``
     - ``a_men``, ``a_wen``
   * - ``A_REN``
     - ``men & ~wen``
     - 0 (port A never reads)
   * - ``B_CLK``, ``B_MEN``, ``B_REN``, ``B_WEN``
     - none
     - ``b_clk`` (``core_clk``), ``b_men``, ``b_men``, 0
   * - ``A_DLY``, ``B_DLY``
     - 1
     - 1
   * - ``A_BM``, ``B_BM``, ``*_BIST_BM``
     - all ones
     - all ones
   * - ``*_BIST_EN``
     - ``bist_mode``
     - ``bist_mode`` on both ports
   * - ``*_BIST_CLK``
     - ``bist_clk``
     - ``bist_clk`` on both ports
   * - BIST enables
     - ``A_BIST_MEN`` from ``bist_access_reg`` (``bist_write | bist_read``), ``A_BIST_WEN`` from ``bist_write_reg``, ``A_BIST_REN`` from ``bist_read_reg``
     - port A ``MEN`` and ``WEN`` from ``bist_write_reg`` and ``REN = 0``, port B ``MEN`` and ``REN`` from ``bist_read_reg`` and ``WEN = 0``
   * - ``*_BIST_ADDR``, ``A_BIST_DIN``
     - ``bist_addr_reg``, every bit from ``bist_data_reg``
     - ``bist_addr_reg`` on both ports, every bit of ``A_BIST_DIN`` from ``bist_data_reg``, ``B_BIST_DIN = 0``

Drive ``men`` only for an access, because an access costs 50 to 73 pJ. The two-port macro is written through port A and read through port B in BIST mode too, because the Liberty views time DOUT only from ``A_CLK`` and ``B_CLK``. Port A's read path is therefore never used and never tested.

A read issued in cycle n (``men`` high, ``wen`` low, ``addr`` valid) is sampled by the macro at the end of cycle n. DOUT settles up to 5.45 ns later and is captured by the wrapper's flip-flop at the end of cycle n + 1, so ``dout`` is valid throughout cycle n + 2 and holds until the next read is captured. The capture is enabled only in the cycle after a read, and no logic but that enable sits between DOUT and the flip-flop. ``bist_dout`` is the raw macro output, which the BIST collar captures itself.

The BIST inputs are registered on ``bist_clk`` in the ``*_reg`` flip-flops of the table, beside the macro, because the sequencer that drives them is up to 2 mm away. ``bist_data`` is one bit, since the march writes solid backgrounds, and the wrapper copies it to every data pin. A BIST operation therefore reaches the macro one ``bist_clk`` edge after the sequencer registers it (see Memory BIST).

The wrappers have no reset port, so the capture flip-flops, their enable and the BIST registers hold an unknown value until the first edge of their clock after reset. Nothing reads ``dout`` before the first read completes, and the first march element writes every word after any stray BIST operation.

Clock gate
~~~~~~~~~~

``fsync_clock_gate`` drives the kit's sg13g2_slgcp_1, instance ``u_icg``, with ``GATE = gate_open``, ``SCE = scan_enable`` and ``CLK = clk``. The parameter ``REGISTER_ENABLE`` chooses how ``gate_open`` follows ``enable``.

.. list-table::
   :header-rows: 1

   * - ``REGISTER_ENABLE``
     - Use
     - ``gate_open``
     - Gated edge at root edge j
   * - 1 (default)
     - root gate
     - ``enable`` registered on the ungated clock (asynchronous reset to 0)
     - exactly when ``enable`` was high in the cycle before edge j - 1
   * - 0
     - bank gate
     - ``enable`` itself
     - exactly when ``enable`` was high in the cycle before edge j

Place a root gate beside the point where the gated branch leaves the root, so that the enable register sees the same early clock as the latch. Its first gated edge comes two root edges after the edge at which the caller's enable register rises, and the last one comes one root edge after the edge at which it falls. A caller that raises its enable two cycles before the first needed edge and keeps it high two cycles after the last one has a cycle to spare at each end.

A bank gate takes a write enable that is valid in the cycle of the data and clocks its bank on the edge that ends that cycle, like the enable of a flip-flop with an enable pin. The enable path is timed by the latch's setup and hold arcs against the gate's clock pin. While ``scan_enable`` is high every gate passes the clock.

Synchronizers
~~~~~~~~~~~~~

``fsync_sync`` is a chain of ``STAGES`` flip-flops per bit (two by default), reset to 0 by the receiving domain's ``rst_n``. The first stage is the register ``sync_stage1`` and the others are ``sync_later``, so that scan stitching can find the first stages and keep them off the end of a chain. Only signals that are stable for several receiving cycles, or Gray-coded, may cross through it.

``fsync_reset_sync`` asserts ``sync_rst_n`` asynchronously with ``async_rst_n`` and releases it on the second rising edge of ``clk`` after ``async_rst_n`` rises (registers ``sync_stage1`` and ``sync_stage2``). While ``test_mode`` is high, ``sync_rst_n`` follows ``async_rst_n`` directly, so scan controls every reset.

Simulation models
~~~~~~~~~~~~~~~~~

The kit's own models simulate both the macros and the clock gate. The top-level bench and sign-off replace the kit's top file of the single-port macro with ``tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv`` and ``tb/models/sram_fault_pkg.sv``, which connect the same behavioural core and add the coupling faults of the BIST test (see Verification). With the faults off, the model behaves as the kit's. The SRAM models are behavioural only with ``FUNCTIONAL`` defined, and each macro file needs its core model. The standard-cell model of sg13g2_slgcp_1 takes its delayed signals from ``$setuphold``. Verilator 5.046 and Icarus 13 both turn these into copies of the original signals, so the gate works in both. Add these files, under ``$PDK_ROOT/ihp-sg13g2/libs.ref``, to any simulation that contains a wrapper:

.. list-table::
   :header-rows: 1

   * - File
     - Needed for
   * - ``sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v``
     - ``fsync_sram_1p``
   * - ``sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v``
     - ``fsync_sram_1p``
   * - ``sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v``
     - ``fsync_sram_2p``
   * - ``sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``
     - ``fsync_sram_2p``
   * - ``sg13g2_stdcell/verilog/sg13g2_udp.v``
     - ``fsync_clock_gate``
   * - ``sg13g2_stdcell/verilog/sg13g2_stdcell.v``
     - ``fsync_clock_gate``, and every gate-level netlist

With Verilator, add ``-DFUNCTIONAL --timing --timescale 1ns/1ps -Wno-SPECIFYIGN`` and the configuration file ``tb/models/kit_models.vlt``, which waives lint inside the kit's files. With Icarus, add ``-g2012 -DFUNCTIONAL``. Icarus prints a "sorry" line for each ``ifnone`` path in the standard-cell file, which you can ignore. The macro models start with an unknown array, so a test must write a word before it reads it.
