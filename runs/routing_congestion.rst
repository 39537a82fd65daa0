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
     - Not kept at first: Yosys merges the four identical registers back into one,
       with or without a ``keep`` attribute on the register, so the netlist did not
       change. Kept on d3d464e with each color's band store a module of its own that
       synthesis keeps apart until it flattens the netlist (below)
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


One read select register for each color (d3d464e)
--------------------------------------------------

The band store is now four ``rme_band_store_color`` modules, each with the 16 RAMs
of one color, its merge read multiplexers, its own registered copy of the
sequencer's 16-bit read select and its own AND-OR of the sequencer's read. The
select is decoded once for all colors, as before. ``fpga/flow/synth.tcl`` marks
``rme_band_store_color`` with ``keep_hierarchy`` before ``synth_ecp5``, so that
``opt_merge`` sees the four registers in four modules, then removes the attribute and
flattens the netlist with no pass between that merges cells. ``netlist.tcl`` and the
band store's out-of-context synthesis do the same. In the netlist of d3d464e each
color's ``seq_rd_select_q`` is 16 flip-flops of its own, 64 in all, each reaching 32
LUT inputs, where the single register of bb0afde reached 128.

The ports and their timing are unchanged. ``make -C tb/bandstore compare`` drives the
band store and the band store of 8940e82 (taken from git) with the same random
requests on seeds 1 to 3 for 50,000 clocks each and compares both read ports at
every clock: no difference, with 24,960 to 25,124 sequencer reads a seed. With the
sequencer's buffer select swapped in a copy of the new module it failed at 975 of
2,000 clocks. The unit testbenches of the band store and merge unit and the
top-level scenarios of ``.ci/run`` pass on d3d464e.

.. list-table:: Line sequencer and band store out of context, 66.7 MHz, seeds 1 to 3
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Fmax (MHz)
   * - 8940e82
     - 6,208
     - 335
     - 1,969
     - 64
     - 64
     - 7,448
     - 80.50, 78.86, 81.27
   * - d3d464e
     - 6,232
     - 335
     - 2,017
     - 64
     - 64
     - 7,472
     - 78.39, 81.25, 79.92

The whole design synthesizes to 51,903 LUT4 and 36,635 flip-flops, against 51,587
and 36,587 on bb0afde: the 48 added registers, and 316 LUT4 that ABC no longer shares
across the band store's color boundary.

In the full run of d3d464e (run record Whole design on commit d3d464e) seeds 1, 2
and 3 placed at 432,967, 437,438 and 428,244 and routed in 46, 36 and 36 minutes in
all, router1 taking 1,795, 1,066 and 1,195 seconds, where the fastest seed of any
earlier commit took 40 minutes. Seed 4 placed at 481,872, the longest placement of
any seed so far, and routed much more slowly.

Block RAMs held at one placement (a7d111b)
------------------------------------------

The static placer spreads all cells, legalises the 263 cells of its RAM group
(the 140 block RAMs among them) part way through, and from then on places the logic
around them. On d3d464e that first legalisation added 116,223 to 130,064 to the
wirelength of seeds 1 to 3 and 163,176 to seed 4, whose final placement was 11%
longer than the others. Holding the block RAMs where one good placement put them
takes that step's variation out of every seed.

``scripts/ram_bels.py`` wrote ``fpga/flow/ram_bels.txt`` from seed 3 of d3d464e,
the shortest placement of that netlist (428,244), placed again alone with
``--no-route`` to the same wirelength. ``fpga/flow/ram_lock.py`` gives every block
RAM its location from the table before placement, as the LPF does for a pad, and the
full run checks each routed seed against the table (with ``--check`` on a routed seed
of d3d464e it failed, 134 of the 140 block RAMs elsewhere). ``make ramlock`` in CI
applies the table to the packed netlist and fails when a block RAM of the netlist is
not in it or the reverse (seen to fail with one name changed). The RTL is that of
d3d464e.

.. list-table:: Placed wirelength of the four seeds
   :header-rows: 1

   * - Seed
     - d3d464e, block RAMs placed by the seed
     - a7d111b, block RAMs held
   * - 1
     - 432,967
     - 420,265
   * - 2
     - 437,438
     - 419,431
   * - 3
     - 428,244
     - 421,241
   * - 4
     - 481,872
     - 421,110

All four seeds routed, in 34, 31, 30 and 38 minutes in all (router1 1,108, 970, 927
and 1,342 seconds), the first run of this design in which every seed finished. The
RGMII receive clock lost its margin, though: 126.17, 120.05, 131.27 and 120.96 MHz
against 125, where every earlier run gave 159 to 196 MHz, so seeds 2 and 4 missed
timing. nextpnr's estimate after placement already showed it (82 to 92 MHz, against
127 to 159 MHz for the seeds of d3d464e). On every seed the worst path runs from the
receiver near the bank-2 pads (column 115) to write-side registers of the receive
FIFO placed at column 64, although the FIFO's block RAMs sit at columns 105 to 111.
Seed 1 also failed the crossing check: the core reset release reached the link_right
FIFO's ``sent_release`` reset in 9.10 ns against its gray bound of 9.00 ns. With every
block RAM fixed, the static placer legalised the rest of its RAM group at the start
instead of part way through, and the refinement ended at a timing cost of 2,715 to
3,356 against 2,108 to 2,526 on d3d464e.

.. list-table:: Achieved MHz on a7d111b, all 140 block RAMs held
   :header-rows: 1

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core_clk (50)
     - 57.85
     - 58.70
     - 59.43
     - 61.98
   * - rgmii_rxc (125)
     - 126.17
     - 120.05
     - 131.27
     - 120.96
   * - eth_tx_clk (125)
     - 158.58
     - 163.37
     - 155.11
     - 151.56
   * - hyperram_clk (100)
     - 131.93
     - 138.33
     - 134.26
     - 131.63
   * - link_left_clk, link_right_clk (100)
     - 129.07, 141.36
     - 127.06, 127.28
     - 130.38, 135.50
     - 128.37, 125.74
   * - Verdict
     - met, one crossing 0.10 ns over
     - missed
     - met
     - missed

Only the band RAMs held (929aae4)
---------------------------------

The congestion and the longest placements come from the 64 band RAMs and the logic
around them, while the receive FIFO, the link FIFOs and the other block RAMs belong
to units drawn to their pads. ``fpga/flow/ram_bels.txt`` now holds only the block RAMs
under ``prototype.subsystem.band_store.``, at the same locations as before, and the
other 76 are placed by the seed as on d3d464e.

The four seeds placed at 418,847, 420,407, 421,321 and 422,829, as short as with
every block RAM held, and nextpnr's estimate after placement gave the RGMII receive
clock 123 to 142 MHz again. Seeds 3 and 4 routed in 34 and 33 minutes in all (router1
1,269 and 1,049 seconds) and met every clock (core 62.03 and 63.47 MHz, RGMII receive
157.51 and 159.06 MHz). Seeds 1 and 2 slowed down: after 30 minutes in the router
they had 78,877 and 54,130 arcs left, and each further 1,000 router1 iterations took
100 to 145 seconds instead of 1 to 4, the pattern of every stalled seed so far. Seed 1
came out of it after about 45 minutes and routed after 3,326 seconds in the router
(1 h 11 min in all), meeting every clock (core 60.93 MHz, RGMII receive 160.57 MHz)
with its 30 crossings within their bounds. Seed 2 left it after about 80 minutes and
routed after 5,443 seconds in the router (1 h 44 min in all), meeting every clock
(core 62.63 MHz, RGMII receive 159.85 MHz). Every seed of 929aae4 therefore routed
within the 4-hour limit and met every clock with no hold violation, the first run of
this design to do so, and 929aae4 is release 1.1 (run record Release 1.1 run on
commit 929aae4). Commit 0bd7dcc, written while seed 2 was still routing, had turned
``FLOW_RAMLOCK`` off, and c7cda41 turned it on again.

.. list-table:: Full runs since the per-color read select
   :header-rows: 1

   * - Commit, block RAMs held
     - Placed wirelength, seeds 1 to 4
     - Seeds routed within 40 min
     - Seeds that met every clock
   * - d3d464e, none
     - 432,967, 437,438, 428,244, 481,872
     - 1, 2, 3
     - 1, 2, 3 (seed 4 unfinished)
   * - a7d111b, all 140
     - 420,265, 419,431, 421,241, 421,110
     - 1, 2, 3, 4
     - 3 (seeds 2 and 4 missed rgmii_rxc, seed 1 one crossing bound)
   * - 929aae4, the 64 band RAMs
     - 418,847, 420,407, 421,321, 422,829
     - 3, 4 (seeds 1 and 2 in 71 and 104 min)
     - 1, 2, 3, 4
   * - 394d6c3, the 64 band RAMs, per-color sequencer addresses
     - 430,350, 428,925, 431,686, 429,226
     - 2, 3, 4 (seed 1 stalled, stopped by hand after 31 min in the router)
     - 2, 3, 4
   * - 93878f9, the 64 band RAMs, per-color sequencer addresses, core reset copies
     - 422,192, 427,878, 425,245, 425,440
     - 1, 2, 3, 4 (27, 39, 26 and 40 min)
     - 1, 2, 3, 4
   * - 006a6b3, as 93878f9 with the reset synchronizer reworked
     - 425,653, 432,447, 432,391, 429,982
     - 2, 4 (seed 1 in 52 min, seed 3 still routing after 70 min)
     - 1, 2, 4 (seed 3 unfinished)

The placed wirelength no longer tells which seed will be slow: seeds 1 and 2 of
929aae4 placed shorter than any seed of d3d464e and still went through the slow
phase, but came out of it. What the stalled seeds share is the router's
slow mode, in which each rip-up pass reroutes large nets at length. Which nets they
are was not measured for these seeds, and router1 writes no congestion map. The
router2 congestion run of seed 4 of d3d464e, whose most overused nets are now the
core reset and the sequencer's address bits, is in the run record Whole design on
commit d3d464e.

Sequencer address and core reset copies (93878f9)
-------------------------------------------------

The line sequencer now keeps one copy of its read and write address registers for
each color, and the core reset leaves its synchronizer in six copies of the last
stage, one for each merge unit, one for the line sequencer and one for the rest.
Both are proved equal to 929aae4. Every seed of 93878f9 routed within 28 minutes of
router1 and met every clock, where seeds 1 and 2 of 929aae4 spent most of their
first hour in the slow phase. With the address copies alone (394d6c3) seed 1 still
stalled. On 006a6b3, whose logic is that of 93878f9, seeds 1, 2 and 3 went through
the slow phase again, so neither lever is shown to help; both are kept while every
routed seed meets every clock. The run record is Routing levers on commits 93878f9
and 006a6b3.
