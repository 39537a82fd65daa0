Release 1.0 run on commit 77c7327
=================================

The release run was made from three clean checkouts of commit 77c7327, each with an
empty build folder, started together at 20:29:56 UTC on an idle machine (15 cores,
48 GB). ``.ci/run`` ran in the first with an empty HOME. ``make full`` ran in the
second. ``make coverage``, ``make netlist-smoke`` and ``make model`` ran one after the
other in the third once ``.ci/run`` had passed. The load stayed between 9 and 14 from
20:45 to 22:30 and fell to 2 to 5 once the full cases and two seeds had finished.
From 22:58 a full run of the later commit bb0afde and two router2 congestion runs of
this commit's seeds 2 and 4 kept it at 10 to 13 again.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Run
     - Result
     - Wall time
     - Load (1 min) at start and end
   * - ``.ci/run``
     - PASS, every unit testbench and the 38 short top-level scenarios
     - 6 min 30 s
     - 0.0, 10.2
   * - ``make coverage``
     - PASS, 97.3% of 6,072 RTL lines
     - 32 min 17 s
     - 10.2, 13.7
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized ``rme_prototype`` (51,582 LUT4), every line
       matched
     - 23 min 34 s
     - 13.7, 12.8
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must
     - 5 min 3 s
     - 12.8, 12.0
   * - ``make full``, testbench part
     - dense, paint_order, masked256 and mask_edges PASS; ``full_pause_dense`` FAIL
       with 10 errors (IR-12)
     - 1 h 49 min
     - 10 to 14
   * - ``make full``, place and route
     - FAIL: seeds 1, 2 and 3 routed and met every clock with no hold violation and
       30 crossings within their bounds; seed 4 stopped at the 4-hour limit with
       32,949 arcs left. Seed 1 packed
     - 4 h 6 min, with synthesis
     - 9 to 14

Full-size cases
---------------

The five cases ran side by side on the profile-guided simulator, beside the four
seeds. Every line of every case left within 14.19 us of its trigger (limit
135.59 us), and the silicon time was at most 14.064 us (limit 16.95 us). Every figure
equals that of commit eb30576, whose RTL lacks only the link side close and reset of
commit 6544d95.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Bands measured, smallest finish margin
     - Wall time
   * - dense
     - PASS, every line of both sides equal to the model
     - 1,024 of 1,024, 18,968 cycles (band 0)
     - 1 h 42 min
   * - paint_order
     - PASS, every line equal to the model
     - 1,024 of 1,024, 1,530 cycles (band 0)
     - 1 h 40 min
   * - masked256
     - PASS, every line equal to the model
     - 256 of 256, 4,709 cycles (band 1)
     - 27 min
   * - mask_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,819 cycles (band 0)
     - 12 min
   * - dense with the object stream (``full_pause_dense``)
     - FAIL, 10 errors from the check of bursts in flight at a long wait's end;
       every line equal to the model
     - 1,024 of 1,024, 18,757 cycles (band 0)
     - 1 h 42 min

.. code-block:: text

   full_pause_dense: job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   full_pause_dense: long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 281 cycles (limit 280), 3 lengthened by the phase tracking
   full_pause_dense: FAIL tb_top pause_stream: 10 errors

Place and route
---------------

Synthesis gave 51,536 LUT4, 6,330 CCU2C, 36,589 flip-flops, 628 TRELLIS_DPR16X4 and
140 DP16KD, 71,695 slice logic cells after packing (85.7%). The seeds ran without the
link regions, one core each, with the flow's 4-hour limit.

Seeds 1, 2 and 3 routed in 2 h 6 min, 3 h 17 min and 2 h 12 min and met every clock
with no hold violation. The committed seed 1 met, so the release rule is met, and
``ecppack`` packed it. Its bitstream is 2,252,245 bytes with SHA-256
88da4b1c5616853f8128ac944c5b2c88095027fd2470e26504af7a20d1204d46. Seed 4 was
stopped at the 4-hour limit with 32,949 arcs unrouted, so ``make full`` fails and
seed 4 is reported as a miss. Every seed took 2.2 to 2.3 GB at most.

.. code-block:: text

   route: clock                     seed1      seed2      seed3      seed4
   route: core_clk                  61.34      61.20      61.85       none
   route: eth_tx_clk               159.97     180.96     164.12       none
   route: hyperram_clk             145.82     149.10     145.94       none
   route: link_left_clk            133.30     128.44     138.89       none
   route: link_right_clk           132.29     126.41     137.61       none
   route: ref_clk_ul               167.87     159.69     187.09       none
   route: rgmii_rxc                163.88     166.36     195.81       none
   route: usb_clkout               129.63     131.65     129.80       none
   route: hold violations               0          0          0       none
   route: wall time (s)              7535      11791       7942      14400
   route: verdict                     met        met        met     MISSED
   route: release rule (committed seed1 and at least one other): met
   FAIL route_report: seed4 missed timing or could not be checked
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)
   full_run: bitstream build/flow/rme_top.bit, 2252245 bytes

The core clock's worst path on seeds 1 and 3 (16.30 and 16.17 ns, over 13.2 ns of it
routing) runs from the fetcher's ``tag_last`` across the die to the HyperRAM
arbiter's ``pick_words`` on seed 1 and to the fetcher's own ``burst_push`` on seed 3.

.. list-table:: Arcs left to route by time in the router (router1)
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - 30 min
     - 60 min
     - 90 min
     - 120 min
     - 150 min
     - 180 min
     - Routed after
   * - 1
     - 445,510
     - 43,850
     - 29,607
     - 21,132
     - done
     -
     -
     - 1 h 52 min
   * - 2
     - 451,674
     - 66,481
     - 49,101
     - 37,094
     - 29,261
     - 17,950
     - 16,109
     - 3 h 4 min
   * - 3
     - 452,510
     - 44,833
     - 29,696
     - 21,439
     - 6,452
     - done
     -
     - 2 h 1 min
   * - 4
     - 468,368
     - 99,880
     - 69,697
     - 60,021
     - 52,615
     - 43,382
     - 35,553
     - not routed, 32,949 at 3 h 46 min

Seed 4's placement has the longest wire of the four (468,368 against 445,510 to
452,510), and its arcs left fell only from 35,553 to 32,949 in its last 46 minutes. To see where its
overuse sits, seeds 2 and 4 of this netlist were placed again and routed with router2
for 90 minutes each, placement included, by ``fpga/flow/congestion_run.sh`` (the script of ``make congestion``), as was done for seed 1 of 6150407 (Routing
congestion of the whole design). Neither converged, and the overuse is shared out as
before.

.. list-table:: Overused wire uses by unit, router2, last iteration written
   :header-rows: 1

   * - Unit
     - Seed 2 (iteration 31)
     - Seed 4 (iteration 27)
   * - Merge units
     - 26,655 (44.9%)
     - 28,729 (43.3%)
   * - Band store
     - 19,627 (33.0%)
     - 21,288 (32.1%)
   * - Nets between the merge units and the band store
     - 8,618 (14.5%)
     - 10,041 (15.1%)
   * - Line sequencer
     - 2,195 (3.7%)
     - 2,480 (3.7%)
   * - Decoder lanes
     - 1,299 (2.2%)
     - 1,885 (2.8%)

On seed 4 the most overused tiles are again rows 64 to 87, columns 24 to 79, around
the band RAM rows, and the most overused nets are again the 16 bits of the band
store's ``seq_rd_select_q`` (165 to 192 overused wires each). The cause is the one
recorded for 6150407: the merge units and the band store crowd the lower third, and
no placer setting tried so far has spread them without making the routing worse.

.. figure:: release_1_0_seed1.png

   Placement of the committed seed 1, one color per unit.

Utilisation by unit
-------------------

``make utilisation`` ran on a fourth clean checkout with ``PLACED`` set to seed 1
placed without routing (18 min, the same wirelength at every placer iteration as
seed 1 of the full run). The table is in the Utilisation document. ``make place``,
which holds the link regions, was stopped after 73 minutes in strict legalisation,
where it took 15 minutes on commit cd359d7, so placement with the regions is not
checked on this commit.

What was not run
----------------

The bitstream was not loaded into a device. The link framer change that followed
the release (3d7af56) is not part of this run.
