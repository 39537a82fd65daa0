Units out of context after the reset plan mends
===============================================

The mends of review rows RC-1 to RC-5 and TR-9 changed the scheduler's fetcher (a
band status for a walker's budget difference), the HyperRAM controller (the lost
array as a level with a four-phase handshake), the pulse synchronizer (three source
clocks held again, one more echo stage) and the Ethernet MAC's event counters (held
while the source domain closes). Each changed unit was placed and routed alone with
``--out-of-context`` against a clock a third faster than its own, on commit 89de0ea
(the RTL of the full run of that commit). The reset controller and the trace capture
sit only in the prototype wrapper and have no run of their own.

.. list-table:: Maximum frequency after routing, MHz
   :header-rows: 1

   * - Unit, clock
     - Target
     - Before (record Units out of context after the mends of f9b8c47)
     - 89de0ea
   * - Scheduler ``core_clk`` (``make -C tb/scheduler ooc SEED=n``), seeds 1 and 3
     - 66.7
     - 79.77, 80.37 (fetcher mends)
     - 76.32, 76.23
   * - HyperRAM controller ``hyperram_clk`` (``tb/hyperram/ooc.sh``), seeds 1 and 2
     - 133
     - 139.92 (seed 1)
     - **130.68**, 133.12
   * - HyperRAM controller ``core_clk``, seeds 1 and 2
     - 66.7
     - 111.10 (seed 1)
     - 112.91, 110.85
   * - Ethernet MAC ``eth_rx_clk`` (``make -k -C tb/ethernet ooc``), seeds 1 to 4
     - 167
     - 177.59, 163.77, 180.96, 175.16
     - 168.41, **157.65**, **159.67**, **164.72**
   * - Ethernet MAC ``eth_tx_clk``, seeds 1 to 4
     - 167
     - 178.32, 167.93, 173.55, 180.73
     - 181.59, 175.53, 179.21, 176.87
   * - Ethernet MAC ``core_clk``, seeds 1 to 4
     - 66.7
     - 159.29, 158.30, 160.33, 164.69
     - 165.40, 160.08, 155.93, 164.34

The scheduler's placement estimate on seed 1 was 64.23 MHz, and routing reached
76.32 MHz. Its worst path is the router's check of a tile-row header (the header
length against the line count and sum), which the mend did not touch.

The HyperRAM controller missed its aim on seed 1 at 130.68 MHz, 31% above its
100 MHz clock. The path runs from the training's select register through the carry
chain of ``gap_sum`` into ``join_low``, logic that the mends did not change. Seed 2
met 133.12 MHz, and the lost-array handshake adds two registers and two
synchronizers on the core side and one register and a synchronizer on the hyperram
side.

The MAC's ``eth_rx_clk`` missed on three of four seeds, where 2232eb7 missed on one.
The worst path is the one already recorded: the receiver's state through the receive
FIFO's push into the carry chain of the write pointer.

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source receiver.first_word_..._TRELLIS_FF_CE.Q
   Info:      logic  0.18  3.05 Source rx_fifo.wr_push_LUT4_Z.F
   Info:    routing  1.31  4.36 Net rx_fifo.wr_push (67,43) -> (63,48)
   Info:      logic  0.35  4.71 Source rx_fifo.wr_base_..._CCU2_COMB0.FCO

The event counter mend adds one synchronizer per direction in the core domain and no
eth_rx logic, so the drop is the placement moving around the added cells. In the
whole design of 89de0ea ``rgmii_rxc`` met 125 MHz on every seed (record Full run of
commit 89de0ea). Neither path was shortened, because that is work outside the mends
and would need its own full run.

Not run: the decoder lanes, band store, merge units, link sides and host port, whose
RTL did not change.
