Release 2.0 run on commit 84d4040
=================================

Commit 84d4040 is release 1.1 (929aae4) with spot-color knockout groups, the two
routing levers (per-color copies of the line sequencer's band RAM address registers
and six copies of the core reset's last stage), the top-level tests that release 1.1
lacked and the fix of status event 5. Its LPF is that of 929aae4. The release run was
made from one clean clone of 84d4040 with an empty build folder on a machine with 15
cores and 48 GB, each step started with ``env -i`` and an empty HOME. ``.ci/run`` ran
first, from 13:30:53 UTC. ``make full FULL_JOBS=7`` followed at 13:43:15, and from
14:28 ``make coverage``, ``make netlist-smoke`` and ``make model`` ran one after the
other beside the full-size cases. Other work on the machine, among it a place and
route run of another commit, kept the load between 4 and 16.

``run_info.txt`` names commit 84d40400baa34de40e3c1f9aeced6134eb1d9b90 with no
uncommitted file under ``rtl``, ``fpga`` and ``scripts``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Run
     - Result
     - Wall time
     - Load (1 min) in the 5-minute samples
   * - ``.ci/run``
     - PASS: lint, pins, the model's 60 CTest tests with ``release_identity``, every
       unit testbench, 53 of the 54 short top-level scenarios with ``ten_reports``
       reported as MISS, the four-state run, synthesis, pack, the held band RAM
       table, and each of the 11 planted bugs caught
     - 12 min 22 s
     - 9.3 to 16.4
   * - ``make full``, testbench part
     - dense, paint_order, masked256, mask_edges, spot_dense, spot_edges and
       ``full_pause_dense`` PASS
     - 1 h 25 min
     - 5.7 to 16.0
   * - ``make full``, place and route
     - PASS: every seed routed and met every clock with no hold violation, 30
       crossings within their bounds on each, every band RAM at its held location.
       Seed 1 packed
     - 35 min
     - 9.7 to 16.0
   * - ``make coverage``
     - PASS, 97.5% of 6,112 RTL lines
     - 34 min 53 s
     - 7.0 to 8.1
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized ``rme_prototype`` (52,624 LUT4), every line
       matched
     - 18 min 34 s
     - 4.1 to 8.7
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must
     - 4 min 7 s
     - 4.1 before its start

``make full`` ended with status 0 after 1 h 33 min 41 s, of which the first 9 minutes
built the profile-guided simulator. It did not synthesize again, because the stamp
of the netlist that ``.ci/run`` had synthesized at 13:39 matched every input.

Full-size cases
---------------

The seven runs started together at 13:52, seven at a time (``FULL_JOBS=7``), beside
the four seeds. Every line of every case left within 14.19 us of its trigger (limit
135.59 us), and the silicon time was at most 14.064 us (limit 16.95 us). Every figure
of the five cases of release 1.1 equals that of the release run of 929aae4, and
spot_dense and spot_edges give the margins of their run on cf51b98. The wall times
are those that Verilator printed for each run.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Bands measured, smallest finish margin
     - Wall time
   * - dense
     - PASS, every line of both sides equal to the model
     - 1,024 of 1,024, 18,968 cycles (band 0)
     - 1 h 20 min
   * - paint_order
     - PASS, every line equal to the model
     - 1,024 of 1,024, 1,530 cycles (band 0)
     - 1 h 19 min
   * - masked256
     - PASS, every line equal to the model
     - 256 of 256, 4,709 cycles (band 1)
     - 22 min
   * - mask_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,819 cycles (band 0)
     - 11 min
   * - spot_dense
     - PASS, every line equal to the model, no band spoiled, HyperRAM busy at most
       39.5% of a band period
     - 1,024 of 1,024, 23,577 cycles (band 0)
     - 1 h 24 min
   * - spot_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,945 cycles (band 0)
     - 12 min
   * - dense with the object stream (``full_pause_dense``)
     - PASS, every line equal to the model, 72.9 MB/s of object data against the
       66.5 MB/s floor
     - 1,024 of 1,024, 18,757 cycles (band 0)
     - 1 h 25 min

.. code-block:: text

   full_spot_dense:     peak 42874 clocks (39.5% of the band period)
   full_spot_dense: band finish: 1024 bands measured, smallest margin 23577 cycles in band 0, overrun count 0
   full_pause_dense: job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   full_pause_dense: long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 270 cycles (limit 280), 0 lengthened by the phase tracking
   full: 7 runs, failed: none

Place and route
---------------

Synthesis gave 52,286 LUT4, 6,336 CCU2C, 36,948 flip-flops, 628 TRELLIS_DPR16X4 and
140 DP16KD, 72,457 slice logic cells after packing (86.6%), against 72,082 (86.2%)
on 929aae4. The seeds ran with the 64 band RAMs held, one core each, with the flow's
4-hour limit. Every seed printed ``ram_lock: 64 block RAMs under
prototype.subsystem.band_store. held``, and the check of each routed netlist found
every band RAM at its table location.

All four seeds routed and met every clock with no hold violation, and the 30
crossings of each were within their bounds. The tightest pair on every seed was the
core reset's release into the link_right FIFO, 7.17 to 7.68 ns against its gray
bound of 9.00 ns. The committed seed 1 met, so the release rule is met, and
``ecppack`` packed it. Its bitstream is 2,252,245 bytes with SHA-256
cd98e03da154d10eee5373dff192f7d536b971ce7085edef51b954b523a277a9. Every seed took
2.4 GB at most.

.. code-block:: text

   route: clock                     seed1      seed2      seed3      seed4
   route: core_clk                  65.11      63.33      63.80      66.48
   route: eth_tx_clk               182.48     162.05     182.42     174.43
   route: hyperram_clk             155.42     145.79     146.37     143.95
   route: link_left_clk            152.11     146.84     140.79     137.65
   route: link_right_clk           133.56     125.49     134.55     135.98
   route: ref_clk_ul               211.01     211.77     191.72     210.88
   route: rgmii_rxc                161.00     147.47     171.26     160.33
   route: usb_clkout               130.16     127.70     134.48     123.95
   route: hold violations               0          0          0          0
   route: wall time (s)              1732       1712       1834       2075
   route: verdict                     met        met        met        met
   route: release rule (committed seed1 and at least one other): met
   PASS route_report: every clock met, no hold violation, on seed1, seed2, seed3, seed4
   PASS full_run: every seed met every clock and hold, crossings bounded, 35 min

The worst core clock paths run inside a decoder lane on seeds 1 and 3, inside the
fetcher on seed 2 and from a lane's code buffer into the fetcher on seed 4, each with
more than 70% of its delay in routing.

.. code-block:: text

   route: seed1: worst core_clk path 15.36 ns (3.66 logic, 11.70 routing, posedge -> posedge)
   route: seed1:     from prototype.subsystem.lanes[5].decoder.masked_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
   route: seed1:     to   prototype.subsystem.lanes[5].decoder.code_buffer.storage.memory.0.0.CEB
   route: seed2: worst core_clk path 15.79 ns (2.91 logic, 12.88 routing, posedge -> posedge)

.. list-table:: Placed wirelength and routing
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Router1 time
     - Longest 1,000 router iterations
     - Wall time in nextpnr
   * - 1
     - 430,075
     - 970 s
     - 7.5 s
     - 28 min 52 s
   * - 2
     - 433,278
     - 949 s
     - 14.6 s
     - 28 min 32 s
   * - 3
     - 431,818
     - 1,031 s
     - 30.1 s
     - 30 min 34 s
   * - 4
     - 431,115
     - 1,314 s
     - 82.0 s
     - 34 min 35 s

No seed entered the router's slow phase, in which each 1,000 iterations of seeds 1
and 2 of 929aae4 took 100 to 200 seconds. The placements are within 1% of each other
in wirelength and about 3% longer than those of 929aae4.

.. list-table:: Before and after, seed by seed
   :header-rows: 1

   * - Seed
     - core_clk, 929aae4
     - core_clk, 84d4040
     - Wall time, 929aae4
     - Wall time, 84d4040
   * - 1
     - 60.93 MHz
     - 65.11 MHz
     - 1 h 11 min
     - 29 min
   * - 2
     - 62.63 MHz
     - 63.33 MHz
     - 1 h 44 min
     - 29 min
   * - 3
     - 62.03 MHz
     - 63.80 MHz
     - 34 min
     - 31 min
   * - 4
     - 63.47 MHz
     - 66.48 MHz
     - 33 min
     - 35 min

.. figure:: release_2_0_seed1.png

   Placement of the committed seed 1, one color per unit.

Pins
----

The LPF is that of 929aae4. The placed site and I/O settings of every port of seed 1
were compared with those of seed 1 of the release run of 929aae4, outside the flow:
the bel, pin, I/O type, drive, slew rate, pull mode and direction of each of the 64
I/O cells and the bel and every parameter of each of the 36 IOLOGIC cells of the routed
netlists, and the 1,037 PIO, IOLOGIC and bank settings of the textual
configurations. All were equal, and seeds 2, 3 and 4 gave the same result. The
comparison reported a difference when one pull mode of the configuration, or one
I/O cell's bel in the netlist, was changed by hand.

Utilisation by unit
-------------------

``make pack`` and ``make utilisation PLACED=build/flow/seed1/routed.json`` ran in
the same checkout and build folder once place and route had finished, on the
release run's own netlist (PASS, 72,457 slice logic cells placed). The table is in
the Utilisation document. The total is 375 cells above 929aae4, against the limit of
7,208 for the spot-color change.

.. list-table:: Placed logic cells, seed 1 of each release commit, corrected count
   :header-rows: 1

   * - Unit
     - 929aae4
     - 84d4040
     - Difference
     - Difference first counted
   * - Host port, register bus, clock and SRAM wrappers
     - 1,959
     - 1,967
     - +8
     - -278
   * - RGMII MAC with pause-frame bridge
     - 5,494
     - 5,543
     - +49
     - -572
   * - HyperRAM controller and object cache
     - 2,892
     - 2,902
     - +10
     - +2,322
   * - Page scheduler and variable-data walker
     - 14,398
     - 14,456
     - +58
     - -1,390
   * - Tile decoder lanes
     - 23,431
     - 23,699
     - +268
     - +355
   * - Place, clip and merge, one per color
     - 12,873
     - 12,828
     - -45
     - -99
   * - Band store and line sequencer
     - 8,035
     - 8,049
     - +14
     - +2
   * - Head link transmitters
     - 2,748
     - 2,757
     - +9
     - +31
   * - Trace capture
     - 252
     - 256
     - +4
     - +4
   * - Total
     - 72,082
     - 72,457
     - +375
     - +375

The lanes grew by 268 cells and the scheduler by 58, against 368 and 150 out of
context, and no unit whose RTL did not change moved by more than 49 cells. The count
first made in this run took every cell's name as its origin and gave the last column,
with the HyperRAM controller, whose RTL did not change, 2,322 cells up and the
scheduler 1,390 down. Yosys' autoname pass had carried names of the HyperRAM
controller into the download engine and the scheduler. The corrected count (commit
69bf228) was made on seed 1 of each commit rebuilt from its own checkout, whose cell
counts equal those of the release runs (run record Placed cells by unit recounted).
The limit is judged on the total, which both counts give alike.

What failed or was not run
--------------------------

- ``ten_reports`` failed in ``.ci/run`` as the listed known miss (``MISS tb_top
  ten_reports: known miss, ten_reports: 1 errors``).
- The bitstream was not loaded into a device, and it was not built a second time to
  confirm that the checksum repeats.
- ``spot_masked256`` has no top-level run at full size. Its worst band ran in
  ``.ci/run`` (``spot_masked256_worst``, smallest finish margin 6,153 cycles).
- Router2 and ``make congestion`` were not run on this commit.
- The start time of ``make pack`` was not recorded, so its wall time is not known.
  Only seed 1 was counted by unit.
