Release 1.1 run on commit 929aae4
=================================

Commit 929aae4 is release 1.0 (77c7327) with the link framer's count at the
serializer edge (3d7af56), the corrected long-wait check (82899dd), one registered
read select for each color of the band store (d3d464e) and the band store's 64
block RAMs held at the locations of ``fpga/flow/ram_bels.txt`` on every seed (run
record Routing congestion of the whole design). Its RTL is that of d3d464e. The
release run was made from three clean checkouts of 929aae4, each with an empty build
folder, started together at 04:33:20 UTC (15 cores, 48 GB). ``.ci/run`` ran in the
first with an empty HOME, ``make full`` in the second, and ``make coverage``,
``make netlist-smoke`` and ``make model`` one after the other in the third once
``.ci/run`` had passed. The last seed and full cases of the d3d464e run, a router2
congestion run from 05:27 and the checks for the documents shared the machine, so
the load stayed between 5 and 14.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Run
     - Result
     - Wall time
     - Load (1 min) at start and end
   * - ``.ci/run``
     - PASS, every unit testbench, the 38 short top-level scenarios, the four-state
       run, synthesis, pack, regions, the held band RAM table and planted bugs
     - 9 min 21 s
     - 6.5, 13.7
   * - ``make coverage``
     - PASS, 97.3% of 6,068 RTL lines
     - 36 min 26 s
     - 13.7, 8.5
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized ``rme_prototype`` (51,890 LUT4), every line
       matched
     - 22 min 14 s
     - 8.5, 8.3
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must
     - 5 min 0 s
     - 8.3, 8.3
   * - ``make full``, testbench part
     - dense, paint_order, masked256, mask_edges and ``full_pause_dense`` PASS
     - 1 h 53 min
     - 5 to 14
   * - ``make full``, place and route
     - PASS: every seed routed and met every clock with no hold violation, 30
       crossings within their bounds on each, every band RAM at its held location.
       Seed 1 packed
     - 1 h 44 min, with synthesis
     - 5 to 14

``make full`` ended with status 0 after 2 h 10 min.

Full-size cases
---------------

The five cases ran side by side on the profile-guided simulator from 04:50, beside
the four seeds. Every line of every case left within 14.19 us of its trigger (limit
135.59 us), and the silicon time was at most 14.064 us (limit 16.95 us). Every figure
equals that of the d3d464e run (run record Whole design on commit d3d464e), whose RTL
is the same.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Bands measured, smallest finish margin
     - Wall time
   * - dense
     - PASS, every line of both sides equal to the model
     - 1,024 of 1,024, 18,968 cycles (band 0)
     - 1 h 53 min
   * - paint_order
     - PASS, every line equal to the model
     - 1,024 of 1,024, 1,530 cycles (band 0)
     - 1 h 50 min
   * - masked256
     - PASS, every line equal to the model
     - 256 of 256, 4,709 cycles (band 1)
     - 31 min
   * - mask_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,819 cycles (band 0)
     - 15 min
   * - dense with the object stream (``full_pause_dense``)
     - PASS, every line equal to the model, 72.9 MB/s of object data against the
       66.5 MB/s floor
     - 1,024 of 1,024, 18,757 cycles (band 0)
     - 1 h 52 min

.. code-block:: text

   full_pause_dense: job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   full_pause_dense: long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 270 cycles (limit 280), 0 lengthened by the phase tracking
   full: 5 runs, failed: none

Place and route
---------------

Synthesis gave 51,903 LUT4, 6,338 CCU2C, 36,635 flip-flops, 628 TRELLIS_DPR16X4 and
140 DP16KD, 72,082 slice logic cells after packing (86.2%). The seeds ran without the
link regions and with the 64 band RAMs held, one core each, with the flow's 4-hour
limit. Every seed printed ``ram_lock: 64 block RAMs under
prototype.subsystem.band_store. held``, and the check of each routed netlist found
every band RAM at its table location.

All four seeds routed and met every clock with no hold violation, and the 30
crossings of each were within their bounds. The committed seed 1 met, so the release
rule is met, and ``ecppack`` packed it. Its bitstream is 2,252,245 bytes with SHA-256
6a9ff249ae53e009196ffb9f82321f77a10ac16aebfca70298c1ab8a429261b6. Every seed took
2.4 GB at most.

.. code-block:: text

   route: clock                     seed1      seed2      seed3      seed4
   route: core_clk                  60.93      62.63      62.03      63.47
   route: eth_tx_clk               164.85     156.35     165.65     168.35
   route: hyperram_clk             142.09     145.54     138.77     148.02
   route: link_left_clk            133.76     142.86     141.76     137.57
   route: link_right_clk           133.17     143.72     143.60     135.43
   route: ref_clk_ul               183.42     210.48     192.46     195.81
   route: rgmii_rxc                160.57     159.85     157.51     159.06
   route: usb_clkout               128.93     129.82     138.01     133.42
   route: hold violations               0          0          0          0
   route: wall time (s)              4231       6217       2068       1960
   route: verdict                     met        met        met        met
   route: release rule (committed seed1 and at least one other): met
   PASS route_report: every clock met, no hold violation, on seed1, seed2, seed3, seed4
   PASS full_run: every seed met every clock and hold, crossings bounded, 104 min

.. list-table:: Placed wirelength and routing
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Arcs left after 30, 60 and 90 min in the router
     - Router1 time
     - Wall time in all
   * - 1
     - 418,847
     - 78,877, then done
     - 3,326 s
     - 1 h 11 min
   * - 2
     - 420,407
     - 54,130, 56,062, 7,243
     - 5,443 s
     - 1 h 44 min
   * - 3
     - 421,321
     - done
     - 1,269 s
     - 34 min
   * - 4
     - 422,829
     - done
     - 1,049 s
     - 33 min

Seeds 1 and 2 went through the router's slow phase, in which each 1,000 iterations
took 100 to 200 seconds, for most of their first hour in the router, and both left
it and finished well inside the limit. The four placements are within 1% of each other in
wirelength, where the seeds of d3d464e spread over 11%.

.. figure:: release_1_1_seed1.png

   Placement of the committed seed 1, one color per unit.

Utilisation by unit
-------------------

``make pack`` and ``make utilisation``, with ``PLACED`` set to the routed netlist of
seed 1 and ``PLACED_LOG`` to its log, ran on a fourth clean checkout of 929aae4 whose
synthesized netlist has the same SHA-256 as the release run's. The table is in the
Utilisation document.

What was not run
----------------

The bitstream was not loaded into a device. ``make place`` with the link regions was
not run on this commit, and the regions cannot be combined with the held band RAMs.
