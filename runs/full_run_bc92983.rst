Whole design on commit bc92983
==============================

``fpga/flow/full_run.sh`` ran from a clean checkout of commit bc92983 into an empty
build folder with ``FLOW_JOBS=4`` and the default limit of 14,400 s a seed, started
at 02:15 UTC. The machine also ran four full-size top-level cases, other testbenches
and later a second place and route run (load average 12 to 21 on 15 cores).
Synthesis ran from scratch (no stamp) and took about 13 minutes.

The commit holds everything of the bb7e38e run (``runs/full_run_bb7e38e.rst``) and
the later RTL and flow changes: per-line MAX_LATENCY counters, the tracking
keep-alive and hop rules, the registered tracking window, the region restore after
placement, and two fixes of that run's worst paths.

- The core clock's worst path ran from the band fetcher through the HyperRAM
  arbiter's combinational accept into the download engine's write-wait state and the
  transmitter's reply queue. In that state no request is offered, so the count there
  now leaves the accept out.
- link_left's worst path (0.07 ns of slack) ran from the framer's read enable
  through the link FIFO's pointer increment and a ten-bit compare into ``rd_valid``.
  The FIFO now keeps the incremented pointer in a register and selects between two
  registered compares.

Result
------

Seeds 1, 2 and 3 met every clock with no hold violation, so the release rule (the
committed seed 1 and at least one other) is met on this commit. Seed 4 did not
finish routing: router1 stayed between 66,000 and 68,000 unrouted arcs from about
1 h 45 min into routing, at about 300 s for every 1,000 arcs, and the nextpnr process
was stopped by hand 2 h 56 min after it started, half an hour before the run's own
limit, to give its core to the other runs. Its timing is not known.

Every routed seed kept all link side cells in their regions after the restore step
(2,415 cells on the left, 2,403 on the right, 0 outside), and the crossing check
passed on 30 pairs on each. ecppack packed seed 1.

.. code-block:: text

   route: clock                     seed1      seed2      seed3      seed4
   route: core_clk                  57.18      58.76      60.54       none
   route: eth_tx_clk               172.59     172.65     185.22       none
   route: hyperram_clk             124.15     110.55     117.23       none
   route: link_left_clk            133.74     140.88     145.24       none
   route: link_right_clk           133.96     133.17     144.93       none
   route: ref_clk_ul               141.24     136.37     156.03       none
   route: rgmii_rxc                167.50     171.59     173.64       none
   route: usb_clkout               137.70     123.40     132.05       none
   route: hold violations               0          0          0       none
   route: wall time (s)             11800       5740       7128      10574
   route: verdict                     met        met        met     MISSED
   route: release rule (committed seed and at least one other): met
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)
   placement_png: region link_left: 2415 cells inside columns 0 to 21, rows 57 to 82, 0 outside
   placement_png: region link_right: 2403 cells inside columns 105 to 126, rows 57 to 82, 0 outside

Synthesis gave 51,053 LUT4, 6,279 CCU2C, 36,760 flip-flops, 638 TRELLIS_DPR16X4 and
138 DP16KD, which place as 71,166 of 83,640 slice logic cells (85.1%). Each seed used
about 2.3 GB.

.. list-table:: Seed 1 against seed 1 of 62492cc and of bb7e38e, achieved MHz
   :header-rows: 1

   * - Clock
     - Target
     - 62492cc
     - bb7e38e
     - bc92983
   * - core_clk
     - 50
     - 58.82
     - 61.30
     - 57.18
   * - hyperram_clk
     - 100
     - 123.43
     - 119.27
     - 124.15
   * - eth_tx_clk
     - 125
     - 160.72
     - 172.03
     - 172.59
   * - rgmii_rxc
     - 125
     - 162.39
     - 168.52
     - 167.50
   * - link_left_clk
     - 100
     - 108.45
     - 100.67
     - 133.74
   * - link_right_clk
     - 100
     - 110.20
     - 104.59
     - 133.96
   * - usb_clkout
     - 60
     - 132.14
     - 132.87
     - 137.70
   * - Slice logic cells
     -
     - 72,552 (87%)
     - 70,762 (84.6%)
     - 71,166 (85.1%)

The FIFO change lifted both link clocks by about a third on every seed (133.17 to
145.24 MHz against 100.67 and 104.59 on bb7e38e seed 1). Their worst paths now run
from the FIFO's write-state synchronizer or flushing state into the framer's word
select and CRC step, inside the regions, at 7.5 ns on seed 1.

Critical paths
--------------

The download engine's reply path is gone from the core clock's reports. On all three
seeds the worst core path now ends at the HyperRAM arbiter's ``other_open`` register,
the long-wait decision for ports 1 and 2. It starts at the fetcher's ``tag_last`` (seeds
1 and 3) or the scheduler's port 1 read state (seed 2) and crosses the die from the
scheduler to the arbiter: 17.49 ns on seed 1 (3.47 ns logic, 14.02 ns routing), 17.02
and 16.52 ns on seeds 2 and 3. The quiet count that feeds ``other_open`` watches the
fetcher's and walker's request and in-flight state combinationally. Registering that
state on the scheduler's side would cut the path, but it also makes ``other_open``
fall a clock later after a new fetcher request, which the interference bound of the
finish figure would have to allow for. That change is not made.

Seed 1's worst ``hyperram_clk`` path (8.06 ns, 5.68 ns of it routing) runs inside
the sequencer. Seed 2's 110.55 MHz is the run's lowest HyperRAM figure.

Routing time
------------

Routing dominates the run and varies by seed: 1 h 36 min, 1 h 59 min and 3 h 17 min
in all for seeds 2, 3 and 1, while seed 4 did not converge. The 62492cc netlist,
without regions, routed its seeds in 1 h 16 min to 2 h 44 min in all; of the bb7e38e
netlist, with regions, only seed 1 (1 h 35 min) had finished after 3 h. Seeds that finish come down from about
290,000 arcs to some 20,000 in the first hour and then converge slowly. Seed 4 and,
on bb7e38e, seed 3 stalled at a few tens of thousands of arcs with each batch of
1,000 arcs taking minutes. The cause of the stall is not known. Two attempts on the
same netlist as the run of 35f04e1 are recorded in ``runs/full_run_35f04e1.rst``.

Not checked
-----------

Seed 4 has no timing. The RTL changes after bc92983 (HyperRAM timing fixes, the spoil
unit fix, the read error after a failed start-up, the RWDS start at long round trips
and the corrupt report's where word) are not in this run.
