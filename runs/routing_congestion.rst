Routing congestion of the whole design
======================================

Seeds of the whole design have stalled in routing (seed 4 of bc92983, seeds 1 and 4
of 35f04e1 with the link regions), while others of the same netlist routed in 1.5 to
3.3 hours. To find where the overuse sits, the netlist of commit 6150407 (71,081
slice logic cells, 85.0%) was placed with seed 1 and routed with router2, which writes
a heatmap of overused wires by tile and by net after every iteration. The placement
was written before routing by ``fpga/flow/dump_placement.py``, and
``scripts/congestion_report.py`` shares the overuse out over the units by their
hierarchical names. ``make congestion SEED=1`` repeats the run
(``fpga/flow/congestion_run.sh``, 90 minutes by default).

Where the overuse is
--------------------

Router2 did not converge with or without the link regions. Its overuse fell to about
13,000 wires by iteration 8 and then rose again, in both runs, which were stopped after
16 and 15 iterations (about 80 minutes of routing). The shares below are from the
last iteration written.

.. list-table:: Overused wire uses by unit, seed 1 of 6150407, router2
   :header-rows: 1

   * - Unit
     - Regions on (iteration 16)
     - Regions off (iteration 15)
   * - Merge units
     - 13,184 (39.0%)
     - 16,620 (40.0%)
   * - Band store
     - 12,956 (38.3%)
     - 15,396 (37.1%)
   * - Nets between the merge units and the band store
     - 4,405 (13.0%)
     - 6,344 (15.3%)
   * - Line sequencer
     - 1,655 (4.9%)
     - 1,561 (3.8%)
   * - Decoder lanes
     - 986 (2.9%)
     - 723 (1.7%)
   * - Every other unit
     - under 0.5% each
     - under 0.5% each

More than 90% of the overuse belongs to the merge units, the band store and the
wiring between them. The most overused nets are the sixteen bits of the band store's
registered sequencer read select (``seq_rd_select_q``, 90 to 143 overused wires each),
each of which reaches 128 AND terms next to RAMs of all four colors, followed by the
2,048 RAM read data bits (``ram_data``, 1,929 overused nets in all), which feed both
their merge unit's read mux and the sequencer's 16-way OR of every color, and the
merge pipelines' ``merged`` and ``s0_value`` nets.

The overuse sits in the bottom third of the die, rows 64 to 93, around the block RAM
rows 70 and 82 that hold the 64 band RAMs. Every color's 16 RAMs are spread along
those two rows over 50 to 100 columns, and each merge unit's 3,100 to 4,300 LUT4 are
spread with them. With the regions on, the two link regions in the lower corners
(rows 57 to 82) push the same cells into columns 48 to 87 and the hot spot moves
with them.

.. figure:: routing_congestion_6150407.png

   Overused wires by tile, seed 1 of 6150407 without the link regions, router2
   iteration 15. Darker is more overused; row 0 is the top edge.

.. code-block:: text

   congestion: tiles X32-39 Y80-87  2373 ( 6.0%): merge units 513, band store 245, line sequencer 1
   congestion: tiles X24-31 Y80-87  2204 ( 5.6%): merge units 513, band store 141
   congestion: tiles X40-47 Y80-87  2120 ( 5.3%): merge units 489, band store 152, line sequencer 1
   congestion: tiles X48-55 Y80-87  1897 ( 4.8%): merge units 443, band store 237, line sequencer 2

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Result
   * - Link regions off on all four seeds (``FLOW_REGIONS=off``, now the flow's default)
     - The regions crowd the merge units and band store into the middle of the lower
       die, where the heatmap puts the overuse, and seed 1 of 35f04e1 routed without
       them
     - See the full run of 6150407 (``runs/full_run_6150407.rst``)
   * - Each color's merge unit and 16 band RAMs held to a slab of 25 columns in rows
       40 to 93
     - Keeps every color's RAM nets short and spreads the four colors over three RAM
       rows
     - Not usable: the static placer's strict legalisation had not finished after
       52 minutes (it takes seconds without the slabs), and the run was stopped
   * - The sequencer read select registered once for every color
     - Cuts the fanout of the most overused nets from 128 to 32 terms next to one
       color's RAMs
     - Not kept: Yosys merges the four identical registers back into one, with or
       without a ``keep`` attribute on the register, so the netlist did not change
   * - The 64 band RAMs held to the block RAM rows 46 and 70 (rows 40 to 75), the
       logic left free
     - Moves the merge units and band store off the bottom edge, where the routing
       around them is cut by half
     - Worse: placed wirelength 619,230 against 501,052 to 526,035 for the four seeds
       without it, and after 158,000 router1 iterations 208,397 arcs left with 42,052
       rip-ups, against 168,059 and 23,656 for seed 1 without it. Stopped there
   * - ``--placer heap --placer-heap-beta 0.7`` in place of the static placer
     - The heap placer's density limit spreads crowded bins
     - Worse: after 249,000 router1 iterations 195,562 arcs left, against 99,985 to
       118,691 for the four static seeds at the same point. Stopped there


Release 1.0
-----------

Seeds 2 and 4 of the release commit 77c7327, routed with router2 for 90 minutes each,
give the same shares: merge units 43 to 45%, band store 32 to 33% and the wiring
between them 15%, with ``seq_rd_select_q`` again the most overused nets (run record
Release 1.0 run on commit 77c7327).
