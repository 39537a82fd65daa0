Full run of commit 89de0ea
==========================

Commit 89de0ea is the main line after the full run of 2232eb7 with the mends of the
faults found on fe57c6d (review rows RC-1 to RC-5 and TR-9): the HyperRAM divider
stopped only behind the hyperram hold and RESET# pulsed again after a loss of lock,
the lost array crossed as a level with a four-phase handshake, the pulse
synchronizer's re-hold of three source clocks, the event counters and trace settings
held while their source domain closes, a force kept four core clocks for an arm that
follows, and a band status for a band that the walker finds over or under its
budget. It is not a release. The flow, the LPF and the clock constraints are those of
2232eb7, with the band RAMs held and both routing levers.

The run was made from clean clones of 89de0ea into empty build folders, started at
09:40:36 UTC on 15 cores and 48 GB: ``.ci/run`` with an empty HOME in one clone and
``make full`` in the other, side by side, then ``make coverage``, ``make
netlist-smoke`` and ``make model`` in the second clone from 10:30:36. Out-of-context
runs of the changed units shared the machine during the first hour, and the load
stayed between about 5 and 16.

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
     - 32 min 29 s
     - 56.91
     - 148.96
     - 137.32, 133.94
     - 159.97, 136.31
     - 129.25
   * - 2
     - 72 min 22 s
     - 56.92
     - 136.91
     - 140.88, 135.72
     - 159.67, 155.01
     - 131.63
   * - 3
     - 29 min 0 s
     - 59.11
     - 132.19
     - 140.83, 132.75
     - 165.86, 136.89
     - 117.43
   * - 4
     - 31 min 20 s
     - 55.00
     - 133.53
     - 135.85, 134.01
     - 163.37, 145.20
     - 130.12

Every seed met every clock with no hold violation (``PASS route_report: every clock
met, no hold violation, on seed1, seed2, seed3, seed4``), every seed placed the 64
band RAMs at the locations of ``fpga/flow/ram_bels.txt``, and the 30 clock crossings
were within their bounds on each (``PASS crossing_check: 30 pairs, every one within
its bound (margin 1.0 ns)``). The tightest pair is the core reset's release into the
link_right FIFO, 6.97 to 8.13 ns against its bound of 9.00 ns (Interface timing
budgets and clock crossings). Router1 took 58 min on seed 2 against 15 to 17 min on the
others: 30,370 arcs were still overused after 450,000 iterations (49 min), and the
last of them cleared in the next 90,000. The core clock came
out 0.7 to 7.4 MHz slower than on 2232eb7 (62.45, 64.28, 59.80 and 61.46 MHz). Its worst
paths on seeds 1, 2 and 4 still start at the fetcher's ``band_go_spoiled`` and run
through admission into the HyperRAM arbiter, and on seed 3 from a decoder lane's
clear register. The fetcher's new band status adds a multiplexer in front of the
band registers, not on those paths, so the loss is put down to placement, which
this run does not prove.

Synthesis gave 52,710 LUT4, 6,546 CCU2C, 37,406 flip-flops, 628 DPR16X4 and 140
DP16KD. Seed 1 placed 73,433 slice logic cells (87.8%), 160 fewer than 2232eb7
(Utilisation), and was packed into a bitstream of 2,252,245 bytes, SHA-256
838d2e4c3aa0c28e5d09cc248ea1fbc2c4638a37064b7fff668d5e73c9d9d9c6. Its placement is
``full_run_89de0ea_seed1.png``. The place and route part took 73 min.

.. list-table:: Full-size cases, every line compared with the model
   :header-rows: 1

   * - Case
     - Lines
     - Smallest finish margin, 89de0ea
     - On 2232eb7
   * - dense
     - 8,192
     - 19,340 (band 0)
     - 19,341
   * - paint_order
     - 8,192
     - 1,712 (band 0)
     - 1,712
   * - masked256
     - 2,048
     - 5,611 (band 1)
     - 5,590
   * - mask_edges
     - 1,024
     - 3,011 (band 0)
     - 3,008
   * - spot_dense
     - 8,192
     - 23,939 (band 0)
     - 23,937
   * - spot_edges
     - 1,024
     - 3,149 (band 0)
     - 3,146
   * - spot_masked256_4to1
     - 2,048
     - 5,846 (band 0)
     - 5,846
   * - pause_dense (dense with the object stream)
     - 8,192
     - 19,148 (band 0)
     - 19,096

Every band was measured against its own finish figure with no overrun. The margins
moved by 52 cycles at most from 2232eb7's. The 85 worst bands of
``spot_masked256_4to1`` finished in 31,535 to 39,479 cycles against their figure of
51,997. Every line left within 14.19 us of its trigger (limit 135.59 us), 14.064 us in
silicon time (limit 16.95 us). Under the whole dense page the object stream reached
72.1 MB/s against the floor of 66.5 MB/s, with HyperRAM busy 75.7% of its clocks and
986 pause frames. ``make full`` passed in 2 h 2 min (``full: 8 runs, failed: none``).

.. list-table:: The other parts of the run
   :header-rows: 1

   * - Run
     - Result
   * - ``.ci/run``, empty HOME
     - PASS in 20 min 11 s beside ``make full``. 68 of the 70 short top-level
       scenarios passed and ``ten_reports`` and ``drift_lane`` were reported as MISS,
       the listed known misses. ``make reset-domains`` passed with its 2 allowed
       crossings, and each of the 14 planted bugs of that commit was caught. The new
       tests of the mends (``board_reset``, ``lost_report``, ``pulse_sync_skew``,
       ``event_counter_skew``, ``trace_arm_force``, ``trace_settings_usb_reset``,
       ``budget_places_registers`` and the scheduler's ``budget_places_more``) ran in
       it and passed.
   * - ``make coverage``
     - PASS in 55 min 10 s, 97.7% of 6,264 RTL lines covered
   * - ``make netlist-smoke``
     - PASS in 24 min 18 s: synthesis of ``rme_prototype`` (53,038 LUT4, 140 block RAMs),
       and the top-level ``clean`` scenario on that netlist with its 16 lines compared
       with the model
   * - ``make model``
     - PASS in 5 min 4 s, 11 of 11 runs, the variants failing as they must

Planted bugs 15 and 16, drawn after this run from the changed lines of the reset
controller and the trace capture, were caught by ``plant_bugs.py check --only 15 16``
on the same RTL. Out-of-context runs of the changed units are in the record Units
out of context after the reset plan mends.

