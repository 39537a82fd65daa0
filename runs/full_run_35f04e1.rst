Whole design on commit 35f04e1, and two routing attempts
========================================================

``fpga/flow/full_run.sh`` ran from a clean checkout of commit 35f04e1 with
``FLOW_JOBS=4``, started at 03:46 UTC beside the run of bc92983 and other work. The
commit adds the HyperRAM controller's timing fixes (``runs/hyperram_ooc_133.rst``) and
the spoil unit fix of review row IR-5 to bc92983. Synthesis gave 51,031 LUT4, 6,277
CCU2C, 36,794 flip-flops, 638 TRELLIS_DPR16X4 and 138 DP16KD.

Result at the time of writing
-----------------------------

Seeds 2 and 3 finished in 1 h 50 min and 2 h 42 min and met every clock with no hold
violation, every link cell in its region (none had to be moved back) and 30 crossings
within their bounds on each. Seeds 1 and 4 were still routing about 3 h 10 min into
the run (seed 1 near 124,000 unrouted arcs, seed 4 near 30,000). The committed seed 1
has not routed, so the release rule is not shown on this commit. The report script
prints the rule as met below only because it takes the first seed given to it as the
committed one.

.. code-block:: text

   route: clock                     seed2      seed3
   route: core_clk                  63.28      59.94
   route: eth_tx_clk               152.53     171.29
   route: hyperram_clk             144.61     147.36
   route: link_left_clk            140.47     128.68
   route: link_right_clk           143.16     145.69
   route: ref_clk_ul               171.09     157.75
   route: rgmii_rxc                161.58     149.50
   route: usb_clkout               138.64     135.91
   route: hold violations               0          0
   route: wall time (s)              6571       9735
   route: verdict                     met        met
   route: release rule (committed seed and at least one other): met
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)

The HyperRAM fixes show in the device: hyperram_clk reached 144.61 and 147.36 MHz
against 110.55 to 124.15 MHz on the seeds of bc92983. The core clock's worst path on seed 2 (15.80 ns,
12.15 ns of routing) again runs from the fetcher's ``tag_last`` across the die into the HyperRAM
arbiter, now ending at its ``head_last`` register.

Routing attempts
----------------

The runs of bb7e38e, bc92983 and this commit route some seeds in 1.5 to 2 hours and
stall on others, with router1 spending minutes on each batch of 1,000 arcs while tens
of thousands remain. Two changes were tried on this commit's netlist, each on seeds 1
and 4 beside the main run, with everything else as in ``full_run.sh``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - Result
   * - ``--router router2``
     - router2 negotiates congestion across all nets at once and is the newer router
     - Same placement as the main run (the same pre-route estimates). Overused wires
       fell from about 88,000 to 16,031 (seed 4) and 24,866 (seed 1) in 7 to 8
       iterations and then rose again on both for several iterations. Stopped after
       about 25 minutes of routing with no sign of converging.
   * - No link side regions (no ``--pre-place`` or ``--pre-route`` script)
     - The regions crowd each link side into a 22-column corner of the die, and of the
       netlists placed with regions only some seeds converge, while all four seeds of
       62492cc, without regions, routed
     - Seed 1 routed and met every clock with no hold violation in 1 h 46 min in
       all (core 61.56 MHz, hyperram 123.76, link_left 135.34, link_right 129.50,
       eth_tx 161.86, eth_rx 178.25, usb 136.07; 30 crossings within bounds), where
       the main run's seed 1 with regions was still near 120,000 unrouted arcs after
       almost 3 hours. Seed 4 was still routing near 64,000 arcs at the time of
       writing.

router2 is no cure. The placement is the same for router1 and router2, so the stall
on seed 1 is in the placement, not the router. Without regions the placements differ
from those with them, so the two cannot be compared seed for seed, and one routed seed
does not show that the regions cause the stalls. It does show that the link clocks no
longer need them: without regions the placer put most of link_left's 2,412 cells at
the right of the die (2,398 outside the region), far from its bank 6 pads, and
link_left still met 100 MHz with 2.61 ns of slack, because the FIFO fix of bc92983
removed the deep path that had missed 100 MHz in the first run. Dropping the regions
is the next change to try on all four seeds; the flow keeps them for now.

.. code-block:: text

   route: seed1: core_clk                61.56 MHz against   50.00 MHz, slack   3.76 ns  met
   route: seed1: link_left_clk          135.34 MHz against  100.00 MHz, slack   2.61 ns  met
   route: seed1: link_right_clk         129.50 MHz against  100.00 MHz, slack   2.28 ns  met
   route: seed1: 0 hold violations
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)
   placement_png: region link_left: 14 cells inside columns 0 to 21, rows 57 to 82, 2398 outside

Not checked
-----------

Seeds 1 and 4 of the main run and seed 4 without regions had not finished when this
was written. The seed without regions was run by hand with the flow's nextpnr command
less the two region scripts, so the flow's own checks (exit status file, region
summary) do not apply to it. The report script's release rule line takes the first folder given
as the committed seed, which misleads when seed 1 is missing; it is not changed. The later RTL commits (the read error after a failed start-up,
the RWDS start at long round trips and the corrupt report's where word) are not in
this run.
