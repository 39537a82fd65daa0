Full run of commit acf48ca
==========================

Commit acf48ca is the main line after the full run of 89de0ea with the mends of the
lost-array report across a core reset (review rows RC-6, RC-7 and RC-10): the
controller's core side acknowledges the lost array only once the directory has
written the mark of its clear, and the directory reports the loss once for every
clear walk it starts, including one that a sweep resumes from the mark after a core
reset, so EVENTS bit 4 and status event 4 survive such a reset. It is not a release.
The flow, the LPF and the clock constraints are those of 89de0ea, with the band RAMs
held and both routing levers.

Two runs came before it. The full run of 4fc8321 (the acknowledge behind the mark
only) placed and routed every seed and met every clock and hold with the 30
crossings bounded (core 61.33, 60.38, 58.73 and 58.63 MHz, nextpnr 33 to 38 min). Its
full-size cases were stopped about an hour in, because a review of the mend found
that a core reset after the acknowledge still left the host without the report. The
run of 1a5eaf9 was stopped while placing, because a second review found two event 4
frames for one loss (RC-10). Neither run's cases finished, so neither decides
anything beyond the timing of 4fc8321.

The run of acf48ca was made from a clean clone into an empty build folder with
``make full FULL_JOBS=8``, started at 16:45:36 UTC on 15 cores and 48 GB. ``make
coverage``, ``make netlist-smoke`` and ``make model`` ran from 17:02 in a clean clone
of d6ba0a8, which has the same RTL and the first version of the new tests,
``.ci/run`` with an empty HOME in a clean clone of 5bc482c from 17:48, and ``make
coverage`` again in a clean clone of 5bc482c from 17:59, after the first one failed.
Other simulations shared the machine, and the load stayed between about 7 and 17.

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
     - 27 min 34 s
     - 60.17
     - 142.80
     - 147.06, 128.49
     - 168.15, 149.05
     - 128.63
   * - 2
     - 29 min 40 s
     - 57.35
     - 136.95
     - 145.48, 128.87
     - 165.10, 139.98
     - 130.51
   * - 3
     - 42 min 46 s
     - 63.05
     - 149.10
     - 138.70, 146.84
     - 179.89, 133.51
     - 141.24
   * - 4
     - 31 min 30 s
     - 60.38
     - 132.93
     - 149.37, 146.76
     - 170.94, 148.08
     - 129.33

Every seed met every clock with no hold violation (``PASS route_report: every clock
met, no hold violation, on seed1, seed2, seed3, seed4``), every seed placed the 64
band RAMs at the locations of ``fpga/flow/ram_bels.txt``, and the 30 clock crossings
were within their bounds on each (``PASS crossing_check: 30 pairs, every one within
its bound (margin 1.0 ns)``). The tightest pair is the core reset's release into the
link_right FIFO on every seed, 6.76 to 7.75 ns against its bound of 9.00 ns. The
lost-array acknowledge from core to hyperram stays a one-flop crossing of 1.1 ns.
Router1 took 15 to 18 min on seeds 1, 2 and 4 and 31 min on seed 3. The core clock
came out 0.4 to 8.1 MHz faster than on 89de0ea (56.91, 56.92, 59.11 and 55.00 MHz),
10 to 21% over 50 MHz. Its worst paths now start at the fetcher's ``tag_last`` on
seeds 1 to 3 and at the HyperRAM arbiter's ``order_head`` on seed 4, where on 89de0ea
they started at ``band_go_spoiled``. The mends add four flip-flops and no logic on
those paths, so the change is put down to placement, which this run does not prove.

Synthesis gave 52,922 LUT4, 6,547 CCU2C, 37,409 flip-flops, 628 DPR16X4 and 140
DP16KD. Seed 1 placed 73,643 slice logic cells (88.0%), 210 more than 89de0ea, and
was packed into a bitstream of 2,252,245 bytes, SHA-256
73cf225b77e8ce49148e978ce388eb698766ba2779f7c2d5bbbae5530ba642d1. Its placement is
``full_run_acf48ca_seed1.png``. The place and route part took 43 min.

.. list-table:: Full-size cases, every line compared with the model
   :header-rows: 1

   * - Case
     - Lines
     - Smallest finish margin, acf48ca
     - On 89de0ea
   * - dense
     - 8,192
     - 19,340 (band 0)
     - 19,340
   * - paint_order
     - 8,192
     - 1,712 (band 0)
     - 1,712
   * - masked256
     - 2,048
     - 5,611 (band 1)
     - 5,611
   * - mask_edges
     - 1,024
     - 3,011 (band 0)
     - 3,011
   * - spot_dense
     - 8,192
     - 23,939 (band 0)
     - 23,939
   * - spot_edges
     - 1,024
     - 3,149 (band 0)
     - 3,149
   * - spot_masked256_4to1
     - 2,048
     - 5,846 (band 0)
     - 5,846
   * - pause_dense (dense with the object stream)
     - 8,192
     - 19,148 (band 0)
     - 19,148

Every band was measured against its own finish figure with no overrun, and every
margin is the same as on 89de0ea, because the mends touch no part of the printing
path. The 85 worst bands of ``spot_masked256_4to1`` finished in 31,535 to 39,479
cycles against their figure of 51,997. Every line left within 14.19 us of its trigger
(limit 135.59 us), 14.064 us in silicon time (limit 16.95 us). Under the whole dense
page the object stream reached 72.1 MB/s against the floor of 66.5 MB/s, with
HyperRAM busy 75.7% of its clocks and 986 pause frames. ``make full`` passed in 1 h
42 min (``full: 8 runs, failed: none``), the longest case, spot_dense, taking 86 min.

.. list-table:: The other parts of the run
   :header-rows: 1

   * - Run
     - Result
   * - ``.ci/run``, empty HOME, clean clone of 5bc482c
     - PASS in 15 min 31 s: 69 of the 71 short top-level scenarios passed and
       ``ten_reports`` and ``drift_lane`` were reported as MISS, the listed known
       misses, ``lost_array_core_reset`` and ``lost_clear`` among those that passed,
       and each of the 17 planted bugs was caught
   * - ``make coverage``, clean clone of d6ba0a8
     - FAIL after 47 min 46 s: 97.8% of 6,272 RTL lines covered, but the HyperRAM
       testbench failed to build ``lost_clear``, whose directory instance did not
       connect the ``clear_started`` output that acf48ca added (Verilator's
       PINMISSING). Commit bd2d49b connects and checks it.
   * - ``make coverage``, clean clone of 5bc482c
     - PASS in 45 min 56 s, 97.8% of 6,272 RTL lines covered
   * - ``make netlist-smoke``, clean clone of d6ba0a8
     - PASS in 18 min 36 s: synthesis of ``rme_prototype`` (53,235 LUT4, 140 block
       RAMs), and the top-level ``clean`` scenario on that netlist with its 16 lines
       compared with the model
   * - ``make model``, clean clone of d6ba0a8
     - PASS in 4 min 25 s, 11 of 11 runs, the variants failing as they must

Out-of-context runs of the directory and the HyperRAM controller after the mends are
in the record Units out of context after the lost-array acknowledge.
