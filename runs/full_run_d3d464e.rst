Whole design on commit d3d464e
==============================

Commit d3d464e is release 1.0 (77c7327) with the link framer's count at the
serializer edge (3d7af56), the corrected long-wait check (82899dd) and one registered
read select for each color of the band store (run record Routing congestion of the
whole design, section One read select register for each color). It was run as the
release run of release 1.1, and release 1.1 became 929aae4 when that commit's run,
started later, routed every seed (run record Release 1.1 run on commit 929aae4). The
run was made from three clean checkouts of d3d464e, each with an empty build folder, started
together at 02:44:36 UTC (15 cores, 48 GB). ``.ci/run`` ran in the first with an empty
HOME, ``make full`` in the second, and ``make coverage``, ``make netlist-smoke`` and
``make model`` one after the other in the third once ``.ci/run`` had passed. From
02:50 the tail of a full run of bb0afde (two seeds) shared the machine, from 03:41 the
full run of a7d111b and from 04:33 that of 929aae4, so the load stayed between 8 and
17 until 06:15 and fell to 2 to 6 for seed 4's last 40 minutes.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Run
     - Result
     - Wall time
     - Load (1 min) at start and end
   * - ``.ci/run``
     - PASS, every unit testbench, the 38 short top-level scenarios, the four-state
       run, synthesis, pack, regions and planted bugs
     - 8 min 14 s
     - 4.2, 14.5
   * - ``make coverage``
     - PASS, 97.3% of 6,068 RTL lines
     - 33 min 10 s
     - 14.5, 12.2
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized ``rme_prototype`` (51,890 LUT4), every line
       matched
     - 18 min 46 s
     - 12.2, 14.3
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must
     - 4 min 48 s
     - 14.3, 16.9
   * - ``make full``, testbench part
     - dense, paint_order, masked256, mask_edges and ``full_pause_dense`` PASS
     - 1 h 47 min
     - 8 to 17
   * - ``make full``, place and route
     - seeds 1, 2 and 3 routed and met every clock with no hold violation and 30
       crossings within their bounds; seed 4 stopped at the 4-hour limit with 21,403 arcs
       left, so ``make full`` fails. Seed 1 packed
     - 4 h 7 min, with synthesis
     - 2 to 17

Full-size cases
---------------

The five cases ran side by side on the profile-guided simulator from 03:00, beside
the four seeds. Every line of every case left within 14.19 us of its trigger (limit
135.59 us), and the silicon time was at most 14.064 us (limit 16.95 us). Every figure
equals that of the bb0afde run (run record Whole design on commit bb0afde, after
release 1.0), whose RTL differs only in the band store.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Bands measured, smallest finish margin
     - Wall time
   * - dense
     - PASS, every line of both sides equal to the model
     - 1,024 of 1,024, 18,968 cycles (band 0)
     - 1 h 36 min
   * - paint_order
     - PASS, every line equal to the model
     - 1,024 of 1,024, 1,530 cycles (band 0)
     - 1 h 37 min
   * - masked256
     - PASS, every line equal to the model
     - 256 of 256, 4,709 cycles (band 1)
     - 26 min
   * - mask_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,819 cycles (band 0)
     - 13 min
   * - dense with the object stream (``full_pause_dense``)
     - PASS, every line equal to the model, 72.9 MB/s of object data against the
       66.5 MB/s floor
     - 1,024 of 1,024, 18,757 cycles (band 0)
     - 1 h 37 min

.. code-block:: text

   full_pause_dense: job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   full_pause_dense: long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 270 cycles (limit 280), 0 lengthened by the phase tracking
   full: 5 runs, failed: none

Place and route
---------------

Synthesis gave 51,903 LUT4, 6,338 CCU2C, 36,635 flip-flops, 628 TRELLIS_DPR16X4 and
140 DP16KD, 72,082 slice logic cells after packing (86.2%). The seeds ran without the
link regions, one core each, with the flow's 4-hour limit.

Seeds 1, 2 and 3 routed in 46, 36 and 36 minutes in all, router1 taking 1,795, 1,066
and 1,195 seconds, and met every clock with no hold violation. On release 1.0 the
same seeds took 2 h 6 min to 3 h 17 min. The committed seed 1 met, so the release
rule is met. Its bitstream is 2,252,245 bytes with SHA-256
e3ed1a345809d188cfd0370e4ea54ac6b2ef8003e7d0c1413fdeaf82f7477b53. Seed 4, placed at 481,872, the longest placement of any seed so far, was
stopped at the 4-hour limit after 3 h 41 min in the router with 21,403 arcs left, so
``make full`` fails and seed 4 is reported as a miss. Every seed took 2.4 GB at most.

.. code-block:: text

   route: clock                     seed1      seed2      seed3
   route: core_clk                  61.72      60.29      57.81
   route: eth_tx_clk               150.26     165.43     169.03
   route: hyperram_clk             143.78     128.29     139.33
   route: link_left_clk            141.98     127.47     133.99
   route: link_right_clk           131.20     134.66     135.91
   route: rgmii_rxc                172.71     162.55     185.70
   route: usb_clkout               129.87     133.49     129.27
   route: hold violations               0          0          0
   route: wall time (s)              2772       2165       2178
   route: verdict                     met        met        met
   route: release rule (committed seed1 and at least one other): met
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)

.. list-table:: Placed wirelength and routing
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Added by the first strict legalisation
     - Arcs left after 30, 60, 90 and 120 min in the router
     - Routed after (router1)
   * - 1
     - 432,967
     - 121,836
     - done
     - 30 min
   * - 2
     - 437,438
     - 116,223
     - done
     - 18 min
   * - 3
     - 428,244
     - 130,064
     - done
     - 20 min
   * - 4
     - 481,872
     - 163,177
     - 128,377, 72,632, 56,408, 48,787
     - not routed, 21,403 arcs left at 3 h 41 min

Seed 4 was placed again and routed with router2 for 90 minutes, placement included,
by ``fpga/flow/congestion_run.sh`` from 05:27. Router2 did not converge: its overuse
fell to 19,244 wires by iteration 9 and then rose to 34,180 by iteration 29, when the
run was stopped, as on every earlier netlist. The shares below are from that last
iteration.

.. list-table:: Overused wire uses by unit, seed 4 of d3d464e, router2 iteration 29
   :header-rows: 1

   * - Unit
     - Uses
   * - Merge units
     - 26,912 (36.7%)
   * - Band store
     - 19,868 (27.1%)
   * - Nets between the merge units and the band store
     - 12,708 (17.3%)
   * - link_left
     - 4,047 (5.5%)
   * - Decoder lanes
     - 3,857 (5.3%)
   * - Line sequencer
     - 1,520 (2.1%)
   * - The sequencer's write and read address nets
     - 1,947 (2.7%)

The read select no longer leads the overused nets. The most overused are now the
core reset (127 overused wires) and the bits of the sequencer's write and read
addresses, ``seq_wr_addr`` and ``seq_rd_addr`` (108 to 120 each), each of which feeds
the address multiplexer of all 64 band RAMs. The hottest tiles are rows 64 to 87,
columns 16 to 87, where the link_left cells placed on this seed sit beside the merge
units and the band store.

.. code-block:: text

   congestion: net   127 prototype.core_rst
   congestion: net   120 prototype.subsystem.seq_wr_addr[7]
   congestion: net   118 prototype.subsystem.seq_rd_addr[4]
   congestion: tiles X56-63 Y80-87  2383 ( 3.4%): merge units 360, band store 284, line sequencer 30, link_left 6
   congestion: tiles X48-55 Y80-87  2281 ( 3.3%): merge units 340, band store 322, line sequencer 8, link_left 1

.. figure:: full_run_d3d464e_seed1.png

   Placement of the committed seed 1, one color per unit.

Utilisation by unit
-------------------

``make utilisation`` ran in the second checkout with ``PLACED`` set to the routed
netlist of seed 1 and ``PLACED_LOG`` to its log, and gave for every unit the figures
that the Utilisation document gives for 929aae4, whose netlist is the same.

What was not run
----------------

The bitstream was not loaded into a device. ``make place`` with the link regions was
not run on this commit.
