Whole design on commit bb0afde, after release 1.0
=================================================

Commit bb0afde adds two changes to release 1.0 (77c7327): the link framer counts a
frame at the edge at which the serializers take its last nibble (run record Link
reset late in a frame), and the top-level check of bursts in flight at a long wait's
end counts them as they stand after its starting clock (run record Long-wait bound
of ports 1 and 2). ``make full`` ran from a clean checkout of bb0afde into an empty
build folder, started at 22:58 UTC beside the last two seeds of the release run and
two router2 congestion runs (load 10 to 13 on 15 cores). ``.ci/run`` (with an empty
HOME), ``make coverage``, ``make netlist-smoke`` and ``make model`` ran from two more
clean checkouts of the same commit.

Results at the time of writing
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - Result
     - Wall time
   * - ``.ci/run``
     - PASS
     - 8 min 16 s
   * - ``make coverage``
     - PASS, 97.3% of 6,069 RTL lines
     - 32 min 24 s
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized prototype core
     - 25 min 11 s
   * - ``make model``
     - PASS, 11 of 11
     - 4 min 53 s
   * - ``make full``, full-size cases
     - dense, paint_order, masked256, mask_edges and ``full_pause_dense`` PASS, every
       line equal to the model and every band measured within its figure; the bursts
       at a long wait's end completed within 270 of 280 cycles
     - 1 h 29 min
   * - ``make full``, place and route
     - seeds 1 and 2 routed and met every clock with no hold violation and 30
       crossings within their bounds; seeds 3 and 4 still routing
     - see below

Synthesis gave 51,587 LUT4 and 71,758 slice logic cells after packing (85.8%), 63
more than 77c7327 for the framer's count at the serializer edge. The full cases' finish
margins are those of the release (18,968, 1,530, 4,709, 2,819 and 18,757 cycles).

.. code-block:: text

   route: clock                     seed1      seed2
   route: core_clk                  63.82      61.25
   route: eth_tx_clk               177.34     177.87
   route: hyperram_clk             142.57     159.21
   route: link_left_clk            134.90     126.97
   route: link_right_clk           133.14     133.08
   route: ref_clk_ul               203.42     195.96
   route: rgmii_rxc                164.69     175.10
   route: usb_clkout               132.07     128.73
   route: hold violations               0          0
   route: wall time (s)              2413       5329
   route: verdict                     met        met
   PASS crossing_check: 30 pairs, every one within its bound (margin 1.0 ns)

Seed 1 routed in 40 minutes, the fastest of any seed so far, and seed 2 in 1 h 29 min.
Seeds 3 and 4 had 35,630 and 35,658 arcs left after 92 minutes in the router and
16,868 and 26,676 after 153 minutes, at 01:52 UTC, when that run was stopped with the
session, and count as unfinished, not as met or missed. Both seeds were placed and
routed again from 02:30 UTC in the same build folder, beside the release run of
d3d464e (load 10 to 16), and were stopped at 03:40 to free their cores, with 46,188
and 44,313 arcs left after 58 minutes in the router. Neither run settles whether
these two seeds would finish within the 4-hour limit. The figures
above were read from the seeds' logs with ``scripts/route_report.py`` and
``scripts/crossing_check.py``, because the flow's own report comes only when every
seed has finished.

Placed wirelength and routing time
----------------------------------

Over the eight seeds of 77c7327 and bb0afde the routing time roughly follows the
placed wirelength: the two shortest placements routed fastest and the longest did not
finish. The netlists differ by 63 cells, which is enough to give every seed a new
placement.

.. list-table::
   :header-rows: 1

   * - Commit, seed
     - Placed wirelength
     - Routing
   * - bb0afde, 1
     - 434,451
     - 40 min in all
   * - bb0afde, 2
     - 438,580
     - 1 h 29 min
   * - 77c7327, 1
     - 445,510
     - 2 h 6 min
   * - bb0afde, 3
     - 446,739
     - unfinished, 16,868 arcs after 153 min
   * - bb0afde, 4
     - 447,133
     - unfinished, 26,676 arcs after 153 min
   * - 77c7327, 2
     - 451,674
     - 3 h 17 min
   * - 77c7327, 3
     - 452,510
     - 2 h 12 min
   * - 77c7327, 4
     - 468,368
     - stopped at the 4-hour limit, 32,949 arcs left

The order is not strict (seed 3 of 77c7327 beat seed 2), but it agrees
with the congestion runs: a placement that crowds the merge units and band store a
little more leaves router1 an hour or more of rip-up in the lower third of the die.
