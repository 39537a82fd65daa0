Whole design on commit bb7e38e
==============================

``fpga/flow/full_run.sh`` ran from a clean checkout of commit bb7e38e into an empty
build folder, with ``FLOW_JOBS=4 FLOW_TIMEOUT=16000``, on a machine that was also
running simulations (load average up to 30 on 15 cores). The commit holds the serial
band fetcher, the registered lane free space, the finish figure and its monitor, the
arbiter hold, the HyperRAM phase tracking (without the later keep-alive and hop
rules), the sequenced link reset and the link side regions, but not the region
restore after placement, which came later (commit e3a6e29). Synthesis ran from
scratch because no stamp existed. Seed 1's reports below were made by hand with the
checkout's own scripts (``route_report.py``, ``crossing_check.py``,
``placement_png.py``), as ``full_run.sh`` makes them only after every seed ends.

Result
------

Seed 1 routed in 5,682 s and met every clock with no hold violation. Both regions
loaded (link_left 2,403 cells, link_right 2,348 cells), and the crossing check passed
on 30 pairs. The new pair is the link close acknowledge from core_clk into ref_clk_ul
(0.94 ns against a 39.00 ns bound); the closing request rides on the existing
ref_clk_ul to core_clk pair (worst 3.58 ns against 19.00 ns).

.. code-block:: text

   route: seed1: core_clk                61.30 MHz against   50.00 MHz, slack   3.69 ns  met
   route: seed1: hyperram_clk           119.27 MHz against  100.00 MHz, slack   1.62 ns  met
   route: seed1: link_left_clk          100.67 MHz against  100.00 MHz, slack   0.07 ns  met
   route: seed1: link_right_clk         104.59 MHz against  100.00 MHz, slack   0.44 ns  met
   route: seed1: 0 hold violations
   route: seed1: TRELLIS_COMB    70762 of   83640 ( 84.6%)
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)
   placement_png: region link_right: outside: prototype.subsystem.link_right.closed_LUT4_C at X115/Y83/SLICED.K1
   FAIL placement_png: 1 of 2 regions of fpga/flow/regions.py are empty or not kept

.. list-table:: Seed 1 against seed 1 of 62492cc, achieved MHz
   :header-rows: 1

   * - Clock
     - Target
     - 62492cc
     - bb7e38e
   * - core_clk
     - 50
     - 58.82
     - 61.30
   * - hyperram_clk
     - 100
     - 123.43
     - 119.27
   * - eth_tx_clk
     - 125
     - 160.72
     - 172.03
   * - rgmii_rxc
     - 125
     - 162.39
     - 168.52
   * - link_left_clk
     - 100
     - 108.45
     - 100.67
   * - link_right_clk
     - 100
     - 110.20
     - 104.59
   * - usb_clkout
     - 60
     - 132.14
     - 132.87
   * - Slice logic cells
     -
     - 72,552 (87%)
     - 70,762 (84.6%)

The region check fails: the refinement placer swapped the link_right LUT
``closed_LUT4_C`` one row out of its region, the fault that the restore step of
commit e3a6e29 repairs (``runs/full_run_regions.rst``). That step is not in this
commit, so the seed counts as a miss of the flow's checks even though every clock is
met.

Seeds 2, 3 and 4 had not finished routing when this record was written, about 3
hours after the run started (seed 2 at router iteration 613,000 with 17,693 overused
wires; seed 3 at router iteration 197,000 with 170,069 overused wires; seed 4 at
router iteration 514,000 with 38,252 overused wires). Seed 3's router stayed near
170,000 overused wires for over an hour, where seed 1 came down to zero from about
18,500 in a quarter of an hour. Their timing, hold and region results are therefore
not known, and the release rule (the committed seed and at least one other) is not
shown on this commit.

A second run of the flow was started at 00:42 UTC from a clean checkout of commit
39de595, whose RTL and flow are the present ones (region restore included). At 01:58
UTC every seed was still routing (seed 1 at iteration 379,000 with 65,763 overused
wires; seed 2 at iteration 210,000 with 179,425 overused wires; seed 3 at iteration
430,000 with 45,590 overused wires; seed 4 at iteration 243,000 with 151,014
overused wires). That run was ended with the session's other work before any seed
finished, so it has no result. The next complete run is of commit bc92983
(``runs/full_run_bc92983.rst``).

Critical paths
--------------

The core clock's worst path no longer starts at a lane's free-space output. It now
runs from the fetcher's ``tag_last`` register to the write data of the download
transmitter's reply queue (16.31 ns, 3.28 ns of logic and 13.04 ns of routing, the
longest net 2.10 ns across the die from column 62 to 105). The scheduler sits in the
middle of the die and the download engine beside the MAC at its top right. The next
fix is a register stage in front of the reply queue's write port, so that the path
is cut at the download engine's edge; it is not made.

link_left's worst path runs from its FIFO's flushing state to the framer's plan start
(9.93 ns, 3.38 ns of logic), inside the region near bank 6, and met 100 MHz by only
0.07 ns. Holding the side at its bank did not by itself raise the link clock on this
seed: 62492cc's seed 1, without a region, reached 108.45 MHz. The path's logic depth
is the next thing to cut.

Not checked
-----------

The bitstream was not packed from this run. Seeds 2 to 4 have no reports yet. The
later commits (per-line MAX_LATENCY counters, the tracking keep-alive and hop rules,
the registered tracking window, the region restore) have not been placed and routed
as a whole design.
