Full run of commit 2232eb7
==========================

Commit 2232eb7 is the main line after release 2.0 with the mends of the eight faults
that top-level simulations at the pins found on f9b8c47 (review rows TR-1 to TR-8):
the fetcher's deadlock and its verdict on a voided mask chunk, the band registers
after a reason-4 spoil, the spoil unit's band of a lane report, the lost-array spoil
of merged pages in the line sequencer, HYPERRAM_STATUS bit 2, the top-of-form gate,
and the reset crossing (every register reset from its own domain, closing requests
ahead of each domain reset, the busy flag and echo handshake of every FIFO and the
counting pulse synchronizer). It also has everything of 14ef373 and STATUS bit 5. It
is not a release.

The run was made from clean clones of 2232eb7 into empty build folders, started at
02:29:46 UTC on 15 cores and 48 GB: ``.ci/run`` with an empty HOME in one clone and
``make full FULL_JOBS=8`` in the other, side by side, then ``make coverage``,
``make netlist-smoke`` and ``make model`` in the second clone from 03:29:46. Other
work on the machine kept the load between about 6 and 17.

.. list-table:: Place and route, seeds 1 to 4 with the band RAMs held, MHz
   :header-rows: 1

   * - Seed
     - nextpnr wall time
     - core (50)
     - hyperram (100)
     - link_left, link_right (100)
     - eth_tx, rgmii_rxc (125)
     - usb (60)
   * - 1
     - 60 min 47 s
     - 62.45
     - 133.90
     - 143.82, 131.80
     - 170.47, 152.56
     - 134.26
   * - 2
     - 33 min 4 s
     - 64.28
     - 140.67
     - 141.86, 143.74
     - 164.42, 161.34
     - 141.42
   * - 3
     - 40 min 24 s
     - 59.80
     - 138.60
     - 140.41, 125.61
     - 148.06, 160.23
     - 131.15
   * - 4
     - 42 min 13 s
     - 61.46
     - 139.68
     - 138.29, 135.98
     - 172.00, 148.32
     - 129.45

Every seed met every clock with no hold violation (``PASS route_report: every clock
met, no hold violation, on seed1, seed2, seed3, seed4``), every seed placed the 64
band RAMs at the locations of ``fpga/flow/ram_bels.txt``, and the 30 clock crossings
were within their bounds on each (``PASS crossing_check: 30 pairs, every one within
its bound (margin 1.0 ns)``). The core clock's worst paths on seeds 1, 2 and 4 start
at the fetcher's ``band_go_spoiled``, which the deadlock mend now drives from
``band_ready``. Synthesis gave 52,854 LUT4, 6,552 CCU2C, 37,321 flip-flops, 628
DPR16X4 and 140 DP16KD. Seed 1 placed 73,593 slice logic cells (88.0%), 1,158 more
than 14ef373, most of them in the reset handshake of the clock crossings and the
spoil unit (Utilisation), and was packed into a bitstream of 2,252,245 bytes, SHA-256
c60015d357c1b33d3ac5e05e078db72d4222b4bb30f6ece23db85b3d9a40ce87. Its placement is
``full_run_2232eb7_seed1.png``. The place and route part took 61 min.

.. list-table:: Full-size cases, every line compared with the model
   :header-rows: 1

   * - Case
     - Lines
     - Smallest finish margin, 2232eb7
     - On 14ef373
   * - dense
     - 8,192
     - 19,341 (band 0)
     - 19,352
   * - paint_order
     - 8,192
     - 1,712 (band 0)
     - 1,712
   * - masked256
     - 2,048
     - 5,590 (band 1)
     - 5,628
   * - mask_edges
     - 1,024
     - 3,008 (band 0)
     - 3,018
   * - spot_dense
     - 8,192
     - 23,937 (band 0)
     - 23,951
   * - spot_edges
     - 1,024
     - 3,146 (band 0)
     - 3,145
   * - spot_masked256_4to1
     - 2,048
     - 5,846 (band 0)
     - not run
   * - pause_dense (dense with the object stream)
     - 8,192
     - 19,096 (band 0)
     - 19,114

Every band was measured against its own finish figure with no overrun. The margins
moved by 38 cycles at most from 14ef373's. The 85 worst bands of
``spot_masked256_4to1`` finished in 31,558 to 39,479 cycles against their figure of
51,997. Every line left within 14.19 us of its trigger (limit 135.59 us), 14.064 us in
silicon time (limit 16.95 us). Under the whole dense page the object stream reached
72.1 MB/s against the floor of 66.5 MB/s, with HyperRAM busy 75.7% of its clocks and
984 pause frames, as on 14ef373. ``make full`` passed in 2 h 0 min (``full: 8 runs,
failed: none``).

.. list-table:: The other parts of the run
   :header-rows: 1

   * - Run
     - Result
   * - ``.ci/run``, empty HOME
     - PASS in 15 min 36 s beside ``make full``. 66 of the 68 short top-level
       scenarios passed and ``ten_reports`` and ``drift_lane`` were reported as MISS,
       the listed known misses. ``make reset-domains`` passed with its 2 allowed
       crossings, and each of the 12 planted bugs of that commit was caught.
   * - ``make coverage``
     - PASS in 51 min 54 s, 97.7% of 6,215 RTL lines covered
   * - ``make model``
     - PASS in 4 min 18 s, 11 of 11 runs, the variants failing as they must
   * - ``make netlist-smoke``
     - FAIL on 2232eb7: the testbench did not build on the netlist, because
       synthesis keeps no net named ``eth_rx_rst``, ``eth_tx_rst`` or ``usb_rst``
       since the reset crossing mend, and ``expect_latency`` has been declared only
       with the RTL hierarchy since 7199641. With the testbench mended (b8b777c, the
       holds taken in place of those resets), ``clean`` passed on the netlist of
       2232eb7 that this run synthesized, 16 of 16 lines equal to the model
