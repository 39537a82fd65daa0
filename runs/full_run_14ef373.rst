Whole design on commit 14ef373
==============================

Commit 14ef373 is the main line after release 2.0 with the HyperRAM read end
(b8c7b15), the read cost of 26 clocks a burst in admission, the page builder and every
case (54b6cfe to 8c94564), the device model that releases DQ and RWDS at CS# rise and
the token decoder's CRC cancel without its unreachable clear test (84c2679). It does
not have STATUS bit 5 (38a0a40), the model's refusal order or the host software. The
run was made to see whether the longer reads close and print at rate before the
release run, not as that run.

``make full FULL_JOBS=7`` ran from one clean clone of 14ef373 into an empty build
folder, started at 20:10:34 UTC (load 6.2) on 15 cores and 48 GB that nine other jobs
shared, so the load stayed between 9 and 19. It passed in 2 h 11 min.

.. list-table:: Place and route, seeds 1 to 4 with the band RAMs held
   :header-rows: 1

   * - Seed
     - Route wall time
     - core (50 MHz)
     - hyperram (100)
     - link_left, link_right (100)
     - eth_tx, rgmii_rxc (125)
     - usb (60)
   * - 1
     - 44 min 55 s
     - 64.98
     - 146.69
     - 142.78, 133.65
     - 167.95, 189.14
     - 131.86
   * - 2
     - 47 min
     - 60.62
     - 137.68
     - 157.51, 129.85
     - 176.68, 175.78
     - 124.32
   * - 3
     - 68 min
     - 63.96
     - 141.04
     - 129.40, 124.83
     - 161.84, 168.75
     - 131.34
   * - 4
     - 51 min
     - 63.77
     - 136.26
     - 140.57, 122.52
     - 168.29, 166.81
     - 128.98

Every seed met every clock with no hold violation, and the 30 clock crossings were
within their bounds on each (``crossing_check``, margin 1.0 ns). The route times are
longer than the release 2.0 run's 29 to 35 minutes, which had the machine to itself
for most of its run. Seed 1 placed 72,435 slice logic cells (86.6%), 36,958 flip-flops
and 140 DP16KD, against 72,457, 36,948 and 140 on 84d4040, and was packed into a
bitstream of 2,252,245 bytes. Its placement is ``full_run_14ef373_seed1.png``.

.. list-table:: Full-size cases, every line compared with the model
   :header-rows: 1

   * - Case
     - Lines
     - Smallest finish margin, 14ef373
     - On 84d4040
   * - dense
     - 8,192
     - 19,352 (band 0)
     - 18,968
   * - paint_order
     - 8,192
     - 1,712 (band 0)
     - 1,530
   * - masked256
     - 2,048
     - 5,628 (band 1)
     - 4,709
   * - mask_edges
     - 1,024
     - 3,018 (band 0)
     - 2,819
   * - spot_dense
     - 8,192
     - 23,951 (band 0)
     - 23,577
   * - spot_edges
     - 1,024
     - 3,145 (band 0)
     - 2,945
   * - pause_dense (dense with the object stream)
     - 8,192
     - 19,114 (band 0)
     - 18,757

Every band was measured against its own finish figure with no overrun. The margins
grew by 180 to 920 cycles, because each figure now counts seven clocks more for
every read while the reads of these pages take fewer than that on the model's round
trip. Every line left within 14.19 us of its trigger (limit 135.59 us), 14.064 us in
silicon time (limit 16.95 us). Under the whole dense page the object stream reached
72.1 MB/s against the floor of 66.5 MB/s (72.9 MB/s on 84d4040), with HyperRAM busy
75.7% of its clocks and 984 pause frames.

Not run here: ``spot_masked256_4to1`` (added after 14ef373, passed alone on 741f902),
``.ci/run``, ``make coverage``, ``make netlist-smoke`` and ``make model``. The
congestion run and the utilisation table by unit were made separately.
