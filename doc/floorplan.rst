Floorplan
=========

The prototype fills 88.0% of the logic cells of the LFE5U-85F on commit acf48ca
(73,643 of 83,640), against 86.6% on the release commit 84d4040 (release 2.0) and
86.2% on release 1.1 (929aae4), so the placer decides where almost every unit goes.
Commit acf48ca is not a release. The full run places the whole design with
``nextpnr-ecp5 --placer static`` and no region, each unit drawn to its pads, its
clock buffers and the units it talks to. Only the band store's 64 block RAMs are
given fixed locations (section Band RAM locations). The two head link sides
are placed by the seed like every other unit. Their link clock runs at 100 MHz from
the edge clock of their own bank, and before the link FIFO's read path was shortened
(commit bc92983) a side placed across the die from its bank missed that target. Seed
1 of commit 35f04e1, placed without a region, put most of link_left across the die
and still met 100 MHz with 2.61 ns of slack, and it routed where the same seed held
to the link regions stalled (section Link side regions, withdrawn).

The routing congestion sits where the 64 band RAMs and the four merge units are
placed, in rows 64 to 93 around the block RAM rows 70 and 82. More than 90% of the
overused wires of seed 1 of commit 6150407 belong to the merge units, the band store
and the wiring between them (Routing congestion of the whole design, in runs/). Holding
each color's merge unit and RAMs to a slab of its own stopped the static placer's
legalisation, and holding the band RAMs to rows 46 and 70 placed with 20% more wire,
so neither is used. Since commit a7d111b the band RAMs are held instead where one
short placement put them, in rows 70 and 82, so every seed places the logic around
the same RAMs.

Die grid
--------

nextpnr numbers the tiles of the LFE5U-85F in 127 columns (0 to 126) and 96 rows
(0 to 95), with row 0 at the top edge. Columns 0 and 126 and rows 0 and 95 are the
I/O ring. The table gives the rows that are not slice logic.

.. list-table:: Rows of the die grid
   :header-rows: 1

   * - Rows
     - Contents
   * - 2 to 93, columns 2 to 124
     - slice logic, 8 LUT4 and 8 flip-flops a tile
   * - 22, 46, 70, 82
     - block RAM, 52 DP16KD a row
   * - 10, 34, 58
     - DSP blocks, unused by this design

The banks lie around the edge as follows. Bank 7 is the upper part of the left edge
and bank 6 the lower part, with bank 2 and bank 3 in the same places on the right.
Banks 0 and 1 are on the top edge.

.. list-table:: Pads and clock resources
   :header-rows: 1

   * - Interface
     - Bank
     - Pad positions (column, rows)
   * - Head links, left (six lanes and the clock lane)
     - 6
     - column 0, rows 59 to 77
   * - Head links, right
     - 3
     - column 126, rows 59 to 77
   * - HyperRAM
     - 7
     - column 0, rows 20 to 32
   * - RGMII and MDIO
     - 2
     - column 126, rows 35 to 44
   * - FT232H
     - 0
     - row 0, columns 45 to 65
   * - Board controls and LEDs
     - 1
     - row 0, columns 76 to 80
   * - Link edge clocks and dividers
     - 6 and 3
     - column 0 and column 126, row 46 to 47
   * - PLLs
     - corners
     - (1, 4), (125, 4), (2, 94), (124, 94)

Band RAM locations
------------------

The full run gives each of the band store's 64 block RAMs a fixed location before
placement, as the LPF does for a pad. ``fpga/flow/ram_lock.py`` runs inside nextpnr
before placement (``--pre-place``) and sets the bel of every DP16KD whose name starts
with ``prototype.subsystem.band_store.`` to the one that ``fpga/flow/ram_bels.txt``
lists for it. The other 76 block RAMs (the link, MAC, HyperRAM, scheduler, decoder
and trace RAMs) are placed by the seed. ``FLOW_RAMLOCK=off`` leaves the band RAMs free
as well.

The table holds the name and bel of each band RAM. Its locations are those of seed 3
of commit d3d464e, the shortest placement of that netlist (wirelength 428,244),
placed again on its own without routing. The band RAMs fill 32 of the 52 sites of block RAM
row 70 and 32 of row 82, all in columns 4 to 75, which is the left and middle of the
lower die. The colors are not kept to groups of their own, as the table below shows.

.. list-table:: Held band RAMs of each color
   :header-rows: 1

   * - Color
     - Row 70
     - Row 82
   * - 0
     - 12, columns 10 to 75
     - 4, columns 58 to 73
   * - 1
     - 8, columns 8 to 73
     - 8, columns 13 to 53
   * - 2
     - none
     - 16, columns 4 to 71
   * - 3
     - 12, columns 4 to 55
     - 4, columns 55 to 75

``make ramlock`` in CI applies the table to the packed netlist without placing
(``fpga/flow/ram_lock_check.py``). It fails when a band RAM of the netlist is missing
from the table, when the table names a RAM that the netlist lacks and when two RAMs
are given one bel. The full run applies the table with the same script and stops on
the same errors. After each seed it compares the routed netlist with the table and
fails if any band RAM sits elsewhere:

.. code-block:: sh

   python3 scripts/ram_bels.py build/flow/seed1/routed.json fpga/flow/ram_bels.txt \
       --check

A change that renames the band RAMs makes ``make ramlock`` fail. You then write the
table again from a placed or routed netlist of the new design, naming in ``--source``
the run that it comes from, and commit it:

.. code-block:: sh

   python3 scripts/ram_bels.py build/flow/seed3/routed.json fpga/flow/ram_bels.txt \
       --source "seed 3 of commit <commit> placed by fpga/flow/full_run.sh"

Only the band RAMs are held, because they are where the congestion and the spread
between seeds come from (Routing congestion of the whole design, sections Block RAMs
held at one placement and Only the band RAMs held). The static placer legalises its
block RAMs part way through and then places the logic around them. On commit d3d464e
that step added 116,223 to 130,064 to the wirelength of seeds 1 to 3 and 163,176 to
seed 4, whose final placement was 11% longer and routed much more slowly. With all
140 block RAMs held at the locations of seed 3 (commit a7d111b), every seed routed in
30 to 38 minutes, but the RGMII receive clock fell to 120.05 to 131.27 MHz against
its 125 MHz target and seeds 2 and 4 missed it. The worst path ran from the receiver
by the bank 2 pads (column 115) to write-side registers of the receive FIFO at
column 64. The RAMs of the link FIFOs, the MAC and the HyperRAM controller belong to
units that the placer draws to their pads, so commit 929aae4 leaves them to the seed.
In the release run of 929aae4 every seed started with the 64 band RAMs held, the
routed netlist of every seed has each of them at its table location, and all four
seeds routed within 1 h 44 min and met every clock, where seed 4 of d3d464e, placed
without them, had not routed after 4 hours (run record Release 1.1 run on commit
929aae4).

The routing levers after release 1.1 gave the line sequencer one copy of its band RAM
address registers for each color, but they renamed no band RAM, so the table of
d3d464e still applies. Every seed of the levers' run on commit 93878f9 held the 64
band RAMs and routed within 40 minutes (run record Routing levers on commit 93878f9).
In the release run of 84d4040, every seed printed ``ram_lock: 64 block RAMs under
prototype.subsystem.band_store. held``, the check of every routed netlist found each
band RAM at its table location, and seeds 1 to 4 took 28 min 52 s, 28 min 32 s,
30 min 34 s and 34 min 35 s in nextpnr (run record Release 2.0 run on commit
84d4040). In the full runs of commits 2232eb7, 89de0ea and acf48ca every seed printed
the two lines below (run records Full run of commit 2232eb7, Full run of commit
89de0ea and Full run of commit acf48ca). Seeds 1 to 4 of acf48ca took 27 min 34 s,
29 min 40 s, 42 min 46 s and 31 min 30 s in nextpnr, four at a time beside the
full-size testbench runs.

.. code-block:: text

   ram_lock: 64 block RAMs under prototype.subsystem.band_store. held at the locations of fpga/flow/ram_bels.txt
   ram_bels: all 64 block RAMs under prototype.subsystem.band_store. at the locations of fpga/flow/ram_bels.txt

Link side regions, withdrawn
----------------------------

The flow of release 1.1 (commit 929aae4) could still hold each head link side to a
rectangle next to its bank (``FLOW_REGIONS=on``), with ``make regions`` in CI and
``make place`` to place seed 1 with them. The regions were taken out of the flow and
CI after release 1.1 (commit efcb4be), because they could not be combined with the
held band RAMs (both need nextpnr's single ``--pre-place`` script) and placement with
them did not finish on the release 1.0 netlist. Seeds 1 and 4 of commit 35f04e1
stalled in routing with the regions (run record Whole design on commit 35f04e1, and
two routing attempts), and ``make place`` on the release 1.0 commit 77c7327 was
stopped after 73 minutes in the static placer's strict legalisation (run record
Release 1.0 run on commit 77c7327). The release 1.1
run of 929aae4 held the band RAMs and did not run them (run record Release 1.1 run on
commit 929aae4). The trial of the regions is kept in the run record Link side
regions, trial on seeds 1 and 2.

Placement of the units
----------------------

The architecture puts the link transmitters and their FIFO RAMs at the left and
right edges, each color's band RAMs beside its merge unit and two lanes, the
HyperRAM controller by bank 7 and the MAC by bank 2. Without regions the placer
keeps the HyperRAM controller, the MAC and the host port in the upper part of the
die near their banks, with the download engine beside the MAC, but it mixes the core
units, and on seed 1 of 929aae4 it puts link_left in the middle of the die and
link_right in the lower right corner. The boxes below hold the middle 80% of each
unit's cells in seed 1, the committed seed, of the release commits 929aae4 (release
1.1) and 84d4040 (release 2.0) and of commit acf48ca. They are read by
``scripts/placement_png.py`` from that seed's routed netlist, for the release commits
the one that the Utilisation document counts (section Utilisation by unit), with the
command of the full run, and the two link sides are
split outside the script by their instance names (``prototype.subsystem.link_left``
and ``link_left_phy``, and the same for the right side). The full run draws the
picture of the placement beside the routed netlist (``placement.png``). The scheduler
row holds the modules of the scheduler, walker and fetcher, and the band store row
includes the four color stores. Cells of no listed unit, among them the top-level
glue, the reset controller and the clock-activity monitors, are counted as other.

.. list-table:: Unit placement, seed 1 of 929aae4, 84d4040 and acf48ca
   :header-rows: 1

   * - Unit
     - Cells, 929aae4
     - Columns
     - Rows
     - Cells, 84d4040
     - Columns
     - Rows
     - Cells, acf48ca
     - Columns
     - Rows
   * - Decoder lanes
     - 30,797
     - 7 to 115
     - 19 to 81
     - 31,300
     - 7 to 114
     - 20 to 85
     - 31,076
     - 9 to 115
     - 25 to 81
   * - Merge units
     - 24,734
     - 8 to 76
     - 63 to 91
     - 24,606
     - 8 to 75
     - 63 to 91
     - 24,757
     - 7 to 75
     - 64 to 91
   * - Scheduler, walker and fetcher
     - 21,092
     - 43 to 103
     - 12 to 43
     - 19,461
     - 46 to 109
     - 15 to 47
     - 19,461
     - 50 to 101
     - 16 to 47
   * - Band store and line sequencer
     - 9,159
     - 21 to 119
     - 32 to 83
     - 9,099
     - 21 to 110
     - 37 to 83
     - 9,760
     - 23 to 118
     - 30 to 83
   * - HyperRAM controller and directory
     - 4,712
     - 23 to 87
     - 4 to 21
     - 7,859
     - 20 to 102
     - 3 to 20
     - 6,880
     - 6 to 85
     - 4 to 19
   * - Both link sides
     - 5,011
     - 49 to 112
     - 54 to 91
     - 5,053
     - 45 to 122
     - 50 to 89
     - 4,939
     - 40 to 120
     - 51 to 91
   * - link_left alone
     - 2,456
     - 46 to 61
     - 52 to 74
     - 2,501
     - 43 to 55
     - 47 to 63
     - 2,476
     - 37 to 56
     - 48 to 61
   * - link_right alone
     - 2,509
     - 102 to 114
     - 78 to 92
     - 2,506
     - 109 to 123
     - 78 to 91
     - 2,463
     - 101 to 122
     - 80 to 92
   * - Download engine
     - 4,413
     - 82 to 118
     - 4 to 18
     - 3,702
     - 75 to 120
     - 4 to 16
     - 4,119
     - 69 to 121
     - 3 to 14
   * - MAC
     - 3,530
     - 103 to 123
     - 6 to 29
     - 3,330
     - 104 to 123
     - 5 to 27
     - 3,976
     - 102 to 123
     - 4 to 26
   * - Host port
     - 2,239
     - 66 to 97
     - 3 to 16
     - 2,176
     - 63 to 92
     - 3 to 12
     - 2,234
     - 36 to 82
     - 2 to 9
   * - Trace capture
     - 601
     - 60 to 79
     - 2 to 21
     - 612
     - 53 to 73
     - 3 to 21
     - 832
     - 28 to 45
     - 3 to 21
   * - Other
     - 3,320
     - 26 to 122
     - 2 to 60
     - 3,098
     - 24 to 116
     - 2 to 61
     - 3,909
     - 18 to 109
     - 3 to 59

On 84d4040 the HyperRAM row grows from 4,712 to 7,859 cells and the scheduler row
shrinks from 21,092 to 19,461. This is the shift of boundary cells from one name to
the other that the Utilisation document shows (section Release 2.0 beside release
1.1), and the HyperRAM controller's box stays by bank 7 (rows 3 to 20). On acf48ca
the HyperRAM row holds 6,880 cells and the scheduler row 19,461, and the HyperRAM
box is again by bank 7 (rows 4 to 19). The Utilisation document counts 3,076 and
14,997 placed cells for these two units. The picture gives each cell to the unit
whose name it carries, and on acf48ca 1,578 cells carry names of the HyperRAM
arbiter and 916 names of the directory's entries. Such names move with every
synthesis, so a row of this table can change by a few thousand cells between runs
whose unit barely changed. The band store row
holds 9,760 cells in rows 30 to 83, with 1,099 of the line sequencer's cells above
row 32.

On seed 1 of 929aae4 the middle 80% of link_left's cells sit at columns 46 to 61,
more than 45 columns from its pads in bank 6. On that seed link_left_clk reached
133.76 MHz and link_right_clk 133.17 MHz against 100 MHz (run record Release 1.1 run
on commit 929aae4). On seed 1 of 84d4040 link_left sits at columns 43 to 55, again
more than 40 columns from its pads, and link_right in the lower right corner next to
bank 3. There link_left_clk reached 152.11 MHz and link_right_clk 133.56 MHz (run
record Release 2.0 run on commit 84d4040). On seed 1 of acf48ca link_left sits at
columns 37 to 56 and link_right again in the lower right corner, and link_left_clk
reached 147.06 MHz and link_right_clk 128.49 MHz (run record Full run of commit
acf48ca). Without the regions, both sides met 100 MHz on every routed seed of
commits 35f04e1, 6150407, 038033c, 929aae4, 93878f9, 84d4040, 2232eb7, 89de0ea and
acf48ca, for example both at the lower right on seed 1 of commit 6150407 with 1.90
to 4.20 ns of slack (run record Whole design on commit 6150407, without the link
regions). The lowest link clock of the levers' run on 93878f9 was 121.11 MHz
(link_right, seed 2, run record Routing levers on commit 93878f9), and that of the
full run of acf48ca was 128.49 MHz (link_right, seed 1). The first whole-design run (run record First place and route of the whole design) put
link_left at columns 99 to 106 and missed, before the read path of the link FIFO
was shortened. Every seed therefore still has to be checked for both link clocks,
which the full run's timing report does.

Open points
-----------

- The merge units spread over the lower half around the held band RAMs, and the band
  store's logic spreads further (rows 32 to 83 on seed 1 of 929aae4, rows 37 to 83
  on seed 1 of 84d4040, rows 30 to 83 on seed 1 of acf48ca). The band RAMs are
  held, but not in the groups of one color each that the architecture gives
  (section Band RAM locations). No region is set for the logic, because the slabs
  tried for it stopped the static placer's legalisation.
- The HyperRAM controller and the MAC stay near banks 7 and 2 without a region.
- No region keeps a link side next to its bank, so the link clocks depend on where
  each seed puts the sides (section Placement of the units).
