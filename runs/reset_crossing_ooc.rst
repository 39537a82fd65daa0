Units out of context after the mends of f9b8c47
===============================================

The mends after f9b8c47 added logic to the core in the scheduler's fetcher and spoil
unit, the line sequencer and every FIFO side that faces another clock (the reset
handshake, review row TR-8). Each changed unit was placed and routed alone with
``--out-of-context`` against a clock a third faster than its own, to see whether it
keeps that margin before the whole design takes some of it back.

.. list-table:: Maximum frequency in MHz
   :header-rows: 1

   * - Unit, clock
     - Target
     - Before
     - After
     - Commit of the after run
   * - Scheduler ``core_clk`` (``make -C tb/scheduler ooc``), seeds 1 and 3
     - 66.7
     - 77.14, 79.52
     - 79.77, 80.37
     - 4b19736 to a13e318 (fetcher mends)
   * - Scheduler, seeds 1 and 2
     - 66.7
     - 77.14, 80.21
     - 77.23, 76.88
     - 0db69db, 7270fc6 (spoil unit)
   * - Band store and line sequencer (``make -C tb/bandstore ooc``), seeds 1 and 2
     - 66.7
     - 78.71, 76.69
     - 77.39, 75.76
     - 7270fc6 (lost-array spoil)
   * - Band store and line sequencer, seeds 1 and 2
     - 66.7
     - 78.71, 76.69
     - 79.47, 81.54
     - 9bd3d62 (top-of-form gate)
   * - HyperRAM controller ``hyperram_clk`` (``make -C tb/hyperram ooc``), seed 1
     - 133
     - 136.02
     - 139.92
     - 2232eb7
   * - HyperRAM controller ``core_clk``, seed 1
     - 66.7
     - 118.61
     - 111.10
     - 2232eb7
   * - Ethernet MAC ``eth_rx_clk`` (``make -C tb/ethernet ooc``), seeds 1 to 4
     - 167
     - 179.66, 183.35, 203.21, 189.72
     - 177.59, **163.77**, 180.96, 175.16
     - 2232eb7
   * - Ethernet MAC ``eth_tx_clk``, seeds 1 to 4
     - 167
     - 173.82, 181.00, 186.60, 183.35
     - 178.32, 167.93, 173.55, 180.73
     - 2232eb7
   * - Ethernet MAC ``core_clk``, seeds 1 to 4
     - 66.7
     - 166.94, 167.70, 165.70, 169.55
     - 159.29, 158.30, 160.33, 164.69
     - 2232eb7

The before figures are those of the records for the same units (scheduler and band
store at 315839c, the HyperRAM controller at b8c7b15, the MAC's final RTL). The
scheduler and band store runs were made on the branch of each mend, so none of them
has all the mends together. The HyperRAM and MAC runs were made on 2232eb7, which has
them all.

Every run passed except the MAC's seed 2, where ``eth_rx_clk`` reached 163.77 MHz
against 167, 31% above its 125 MHz clock rather than a third. Its worst path runs from
the receiver's address match through the receive FIFO's push into the write pointer's
carry chain, through the new term that stops pushes while the read side's closing
request is up:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receiver.addressed_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
   Info:      logic  0.18  1.42 Source rx_fifo.wr_push_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
   Info:      logic  0.18  2.46 Source rx_fifo.read_closing_cross.stage[1]_LUT4_C_Z_..._LUT4_Z.F
   Info:      logic  0.18  3.23 Source rx_fifo.wr_base_LUT4_Z_5.F
   Info:      logic  0.35  4.44 Source rx_fifo.wr_base_LUT4_Z_1_C_CCU2C_A1_S0_..._CCU2_COMB1.FCO

In the whole design on the same commit ``rgmii_rxc`` met 125 MHz on all four seeds at
148.32 to 161.34 MHz (record Full run of commit 2232eb7). The path was not
shortened. Registering the closing term ahead of the push would take it off the
carry chain, and that change would need its own full run.

Not run: the decoder lane (the spoil mend gives it one output from registers it
already had), the host port, the merge units and the link sides, whose RTL did not
change apart from the source lists.
