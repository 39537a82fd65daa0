Utilisation
===========

The prototype fills 72,457 of the 83,640 slice logic cells of the LFE5U-85F (86.6%)
and 140 of its 208 block RAMs on the release commit 84d4040 (release 2.0). Release
1.1 (929aae4) filled 72,082 (86.2%) and 140. Commits 2232eb7, 89de0ea and acf48ca
of the main line, which are not releases, fill 73,593 (88.0%), 73,433 (87.8%) and
73,643 (88.0%), each with 140 block RAMs. The tables below split these figures
by the units of the specification's estimate table, in the same build order, with
the estimate of each unit beside its count.

You can regenerate the table with ``make utilisation``. The target runs the flow's
own synthesis script with the hierarchy kept, sums the cells of every instance into
its unit and gives every slice logic cell of a placed netlist to a unit as section
Placed cells by unit describes.
``scripts/utilisation.py`` writes the table in ``build/utilisation/table.rst``, and
each table by unit below was copied from that file.

The placed netlist is the routed netlist of a full run's seed, named with ``PLACED``.
The table of commit 84d4040 counts that of seed 1 of its release run, the committed
seed, placed with the band RAMs held (run record Release 2.0 run on commit 84d4040).
``make pack`` and ``make utilisation PLACED=build/flow/seed1/routed.json`` ran in
the release run's own checkout and build folder once its place and route had
finished. They read the netlist of that run, whose synthesis stamp matched, so
nothing was synthesized again. ``make pack`` wrote its log at 14:26:56 UTC and
``make utilisation`` its table at 14:28:49, the hierarchical synthesis taking 106 s.
The start of ``make pack`` was not recorded. The table of commit 929aae4 counts seed
1 of its release run (run record Release 1.1 run on commit 929aae4), also placed with
the band RAMs held. It was made on a clean checkout of 929aae4 into an empty build
folder, whose synthesized netlist is identical to that of the release run, with the
commands below (7 minutes 55 seconds for ``make pack`` and 3 minutes 19 seconds for
``make utilisation``):

.. code-block:: sh

   make pack
   make utilisation PLACED=<release build>/flow/seed1/routed.json \
       PLACED_LOG=<release build>/flow/seed1/nextpnr.log

The placed columns of both tables were counted again after those runs, because the
first count took every cell name as the cell's origin, and the names of most cells
are carried across unit boundaries by Yosys (section Placed cells by unit). The
recount rebuilt each commit in a checkout of its own, synthesized it with exactly the
cell counts of its release run (LUT4, CCU2C, flip-flops, and 72,082 and 72,457
TRELLIS_COMB cells once packed), routed seed 1 with the band RAMs held and ran the
corrected script of commit 69bf228 on it (run record Placed cells by unit recounted).
The other columns are those of the release runs, which the recount repeated exactly.
The counts come from the packed cells, their names, source files and nets, which
placement does not change, and the packed netlists gave the same figures.

Release 2.0 beside release 1.1
------------------------------

The requirement for the spot-color change is under a tenth more logic than release
1.1, at most 7,208 slice logic cells over its 72,082, so at most 79,290 placed cells
on the release commit. The difference below includes the routing levers, which are
part of the release commit. Both columns are the recounted placed logic cells of
seed 1 of each commit, given to units as section Placed cells by unit describes.

.. list-table:: Placed logic cells by unit, 929aae4 and 84d4040
   :header-rows: 1

   * - Unit
     - 929aae4
     - 84d4040
     - Difference
     - Changed since 929aae4
   * - Host port, register bus, clock and SRAM wrappers
     - 1,959
     - 1,967
     - +8
     - five more copies of the core reset's last stage in the reset controller
       (93878f9, 006a6b3), the refusal reason of status event 5 in the integration
       cells (f532bed)
   * - RGMII MAC with pause-frame bridge
     - 5,494
     - 5,543
     - +49
     - none
   * - HyperRAM controller and object cache
     - 2,892
     - 2,902
     - +10
     - none
   * - Page scheduler and variable-data walker
     - 14,398
     - 14,456
     - +58
     - word 6 groups in admission, the clear set in the walker and fetcher, the cost
       term (a38456f, e0997f2, a1c1d90)
   * - Tile decoder lanes
     - 23,431
     - 23,699
     - +268
     - clear slots (a8c0fb4, acb83ca, bd9dd9c)
   * - Place, clip and merge, one per color
     - 12,873
     - 12,828
     - -45
     - none, each unit takes its own copy of the core reset (93878f9)
   * - Band store and line sequencer
     - 8,035
     - 8,049
     - +14
     - per-color address register copies (394d6c3)
   * - Head link transmitters
     - 2,748
     - 2,757
     - +9
     - none
   * - Trace capture
     - 252
     - 256
     - +4
     - none
   * - Total
     - 72,082
     - 72,457
     - +375, against at most +7,208
     -

The change was sized out of context before the release run. The scheduler gained 150
logic cells and 67 flip-flops (run record Scheduler with knockout groups, out of
context), and each decoder lane 46 logic cells and 11 flip-flops, 368 and 88 for the
eight lanes (run record Decoder lane out-of-context timing, section Spot-color clear
slots). The levers alone gave 72,160 placed cells on commit 93878f9, 78 more than
929aae4 (run record Routing levers on commit 93878f9). Those runs lead you to expect
about 600 cells more in all, well inside the limit. A placed figure of one unit is
good to some tens of cells (section Utilisation by unit), and the limit is judged on
the total.

The release run measured 72,457 placed cells, 375 more than 929aae4 and 6,833 inside
the limit. The scheduler gained 58 placed cells and the decoder lanes 268, against
150 and 368 out of context, and the merge units lost 45 with their own copies of the
core reset. No unit whose RTL is unchanged moved by more than 49 cells (the MAC).

The table first published here, from the same two netlists, had the HyperRAM
controller gain 2,322 cells while the scheduler lost 1,390, the MAC 572 and the host
port 278. Those figures counted each cell by its name alone. On 84d4040, 2,474 slice
logic cells that the corrected count gives to other units carry names that start in
the HyperRAM controller (1,077 in the MAC and download engine, 1,039 in the
scheduler), against 271 on 929aae4. Most of them take the name of the controller's
ready synchronizer (``prototype.subsystem.hyperram.ready_cross``).

.. list-table:: Utilisation by unit on commit 84d4040
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,121
     - 163
     - 1,699
     - 28
     - 0
     - 2,615
     - 1,967
     - 1,558
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,006
     - 808
     - 3,268
     - 68
     - 6
     - 5,030
     - 5,543
     - 3,366
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,326
     - 323
     - 1,601
     - 6
     - 10
     - 3,008
     - 2,902
     - 1,982
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,626
     - 2,173
     - 6,753
     - 71
     - 8
     - 14,398
     - 14,456
     - 9,563
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 15,040
     - 2,480
     - 9,016
     - 392
     - 24
     - 22,352
     - 23,699
     - 14,626
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,828
     - 7,460
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,253
     - 359
     - 2,071
     - 64
     - 64
     - 7,355
     - 8,049
     - 4,466
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,934
     - 90
     - 1,790
     - 0
     - 12
     - 3,114
     - 2,757
     - 804
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 219
     - 14
     - 372
     - 0
     - 16
     - 247
     - 256
     - 188
   * - Total
     -
     - 50,400
     - 150
     - 59,981
     - 6,730
     - 37,850
     - 629
     - 140
     - 77,215
     - 72,457
     - 44,013
   * - Flat synthesis
     -
     -
     -
     - 52,286
     - 6,336
     - 36,948
     - 628
     - 140
     - 68,726
     - 72,457
     -

The columns are those of the table of 929aae4 below, and the section Units and
instances gives the instances of each row.

Main line after release 2.0
---------------------------

Three units changed between 84d4040 and commit 14ef373. The HyperRAM sequencer keeps
CS# low after every read until its last beat is captured (b8c7b15), admission counts
the clock budget at 26 clocks a burst (9b142e4), and the token decoder's CRC cancel
no longer tests for a cleared line (84c2679). The table counts seed 1 of a full run
of 14ef373, placed with the band RAMs held, in which all four seeds met every clock
and hold (seed 1 placed and routed in 45 minutes, core clock 64.98 MHz).

``make utilisation`` ran on a clean clone of 14ef373 whose build folder held the
synthesis of that full run. Its stamp matched, so nothing was synthesized again, and
the target took 198 s with ``make pack`` included:

.. code-block:: sh

   make utilisation PLACED=<run build>/flow/seed1/routed.json \
       PLACED_LOG=<run build>/flow/seed1/nextpnr.log

Commit 14ef373 does not contain the corrected count of 69bf228, so its own script
gave each placed cell the unit at the start of its name, as the first count of
release 2.0 did. Those figures cannot be set beside the corrected table of 84d4040
(they gave the HyperRAM controller 3,840 cells and the MAC 4,333). The placed cells
below were therefore counted again by ``scripts/utilisation.py`` of commit 315839c
on the same hierarchical synthesis and routed netlist, in 8 s. The columns of the
synthesis are the same from both scripts.

.. list-table:: Placed logic cells by unit, 84d4040 and 14ef373, seed 1
   :header-rows: 1

   * - Unit
     - 84d4040
     - 14ef373
     - Difference
     - Changed since 84d4040
   * - Host port, register bus, clock and SRAM wrappers
     - 1,967
     - 1,970
     - +3
     - none
   * - RGMII MAC with pause-frame bridge
     - 5,543
     - 5,465
     - -78
     - none
   * - HyperRAM controller and object cache
     - 2,902
     - 2,927
     - +25
     - read hold after the last data clock (b8c7b15)
   * - Page scheduler and variable-data walker
     - 14,456
     - 14,465
     - +9
     - clock budget at 26 clocks a burst (9b142e4)
   * - Tile decoder lanes
     - 23,699
     - 23,690
     - -9
     - CRC cancel without the clear test (84c2679)
   * - Place, clip and merge, one per color
     - 12,828
     - 12,846
     - +18
     - none
   * - Band store and line sequencer
     - 8,049
     - 8,071
     - +22
     - none
   * - Head link transmitters
     - 2,757
     - 2,745
     - -12
     - none
   * - Trace capture
     - 256
     - 256
     - 0
     - none
   * - Total
     - 72,457
     - 72,435
     - -22
     -

The design is 22 placed cells smaller than release 2.0, and no unit moved by more
than the tens of cells that a placed figure is good to. The largest move is in the
MAC, whose RTL did not change. With the hierarchy kept, the HyperRAM controller
gained 17 LUT4 and 10 flip-flops for the hold count, the scheduler lost 40 LUT4 and
the decoder lanes gained 8 LUT4 in all.

.. list-table:: Utilisation by unit on commit 14ef373
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,121
     - 163
     - 1,699
     - 28
     - 0
     - 2,615
     - 1,970
     - 1,561
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,006
     - 808
     - 3,268
     - 68
     - 6
     - 5,030
     - 5,465
     - 3,288
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,343
     - 321
     - 1,611
     - 6
     - 10
     - 3,021
     - 2,927
     - 2,012
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,586
     - 2,173
     - 6,753
     - 71
     - 8
     - 14,358
     - 14,465
     - 9,596
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 15,048
     - 2,480
     - 9,016
     - 392
     - 24
     - 22,360
     - 23,690
     - 14,606
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,846
     - 7,478
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,253
     - 359
     - 2,071
     - 64
     - 64
     - 7,355
     - 8,071
     - 4,488
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,934
     - 90
     - 1,790
     - 0
     - 12
     - 3,114
     - 2,745
     - 834
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 219
     - 14
     - 372
     - 0
     - 16
     - 247
     - 256
     - 188
   * - Total
     -
     - 50,400
     - 150
     - 59,966
     - 6,728
     - 37,860
     - 629
     - 140
     - 77,196
     - 72,435
     - 44,051
   * - Flat synthesis
     -
     -
     -
     - 52,290
     - 6,325
     - 36,958
     - 628
     - 140
     - 68,708
     - 72,435
     -

The placed netlist has 44,051 cells placed by their neighbours and 2 cells with no
decided neighbour, counted in the first row as before.

Commit 2232eb7 is a main-line commit and not a release. Between 14ef373 and 2232eb7
every clock-domain crossing gained a reset handshake. Each side of an asynchronous
FIFO, of the Ethernet frame FIFO and of the pulse synchronizer is reset by its own
domain alone, and a busy flag with its echo holds the pointers of both sides at zero
until the far side has seen the reset (``rtl/lib/rme_reset_handshake.v``, 621bb38).
The pulse synchronizer carries a 2-bit Gray count with up to 15 held pulses in place
of its toggle. The reset controller raises a closing request four reference clocks
ahead of every domain reset, so that each port facing that domain closes on its own
clock edge first (c9b5c03). The same commits also contain the fetcher mends
(4b19736, f11df21, a13e318), the spoil unit's placing of a lane's report by the band
ends its decoder has passed (0db69db), the line sequencer's spoil of a merged page
when the HyperRAM array is lost (7270fc6), STATUS bit 5 set from top-of-form to
page-done (38a0a40), the top-of-form edge gated with print enable inside the
sequencer (9bd3d62) and HYPERRAM_STATUS bit 2 held until a core reset (02b8716).

The table counts seed 1 of the full run of commit 2232eb7, made from a clean clone
and placed with the band RAMs held. All four seeds of that run met every clock and
hold, and seed 1 placed and routed in 61 minutes with the core clock at 62.45 MHz.
The script of 2232eb7 is that of 315839c, so the three columns below are counted the
same way. ``make utilisation`` ran on a clean checkout of 2232eb7 with an empty
build folder. Its ``make pack`` synthesized the design again, and that netlist is
identical byte for byte to the one of the full run. The target took 9 minutes 14
seconds, 2 minutes 11 seconds of it the hierarchical synthesis and the count:

.. code-block:: sh

   make utilisation PLACED=<run build>/flow/seed1/routed.json \
       PLACED_LOG=<run build>/flow/seed1/nextpnr.log

.. list-table:: Placed logic cells by unit, 84d4040, 14ef373 and 2232eb7, seed 1
   :header-rows: 1

   * - Unit
     - 84d4040
     - 14ef373
     - 2232eb7
     - Difference from 14ef373
     - Changed since 14ef373
   * - Host port, register bus, clock and SRAM wrappers
     - 1,967
     - 1,970
     - 2,194
     - +224
     - closing requests and seven register reset requests on the counting pulse
       synchronizer in the reset controller, the handshake in the host port's two
       FIFOs (c9b5c03, 621bb38), HYPERRAM_STATUS bit 2 held in the integration
       cells (02b8716)
   * - RGMII MAC with pause-frame bridge
     - 5,543
     - 5,465
     - 5,721
     - +256
     - the handshake in the receive and transmit frame FIFOs (621bb38, c9b5c03)
   * - HyperRAM controller and object cache
     - 2,902
     - 2,927
     - 3,118
     - +191
     - the handshake in the command and response FIFOs, the device reset and doubled
       latency pulses on the counting pulse synchronizer (621bb38, c9b5c03)
   * - Page scheduler and variable-data walker
     - 14,456
     - 14,465
     - 14,968
     - +503
     - lane reports placed by the band ends passed (0db69db), the fetcher mends
       (4b19736, f11df21, a13e318), the lost-array band kept inside the page
       (7270fc6)
   * - Tile decoder lanes
     - 23,699
     - 23,690
     - 23,550
     - -140
     - the end marker's wait brought out to the spoil unit (0db69db)
   * - Place, clip and merge, one per color
     - 12,828
     - 12,846
     - 12,790
     - -56
     - none
   * - Band store and line sequencer
     - 8,049
     - 8,071
     - 8,209
     - +138
     - lost-array spoil of a merged page (7270fc6), STATUS bit 5 (38a0a40), the
       top-of-form gate (9bd3d62)
   * - Head link transmitters
     - 2,757
     - 2,745
     - 2,751
     - +6
     - none
   * - Trace capture
     - 256
     - 256
     - 292
     - +36
     - arm and force on the counting pulse synchronizer (621bb38)
   * - Total
     - 72,457
     - 72,435
     - 73,593
     - +1,158
     -

The design is 1,158 placed cells larger than 14ef373 and 1,136 larger than release
2.0, which leaves 10,047 slice logic cells of the device free. The four units that
hold the crossings (the first row, the MAC, the HyperRAM controller and trace
capture) gained 707 of them. The merge units and the head links, whose RTL did not
change, moved by 56 and 6 placed cells.

The module counts that follow set the hierarchical synthesis of 2232eb7 beside one
of 14ef373 made for this comparison. A pulse synchronizer grows from 6 LUT4 and 11
flip-flops to 25 LUT4, 3 CCU2C and 38 flip-flops, and the design has eleven (seven in
the reset controller, two in the HyperRAM controller and two in trace capture). Each
asynchronous FIFO gains 29 to 63 LUT4 and 6 flip-flops, and each Ethernet frame FIFO
62 or 77 LUT4 and 11 flip-flops. In the scheduler the spoil unit gains 205 CCU2C
(410 slice logic cells) for the band position of every lane counted from the band
ends that its decoder has passed, and the fetcher loses 114 LUT4. The line sequencer gains 133 LUT4 and 7 flip-flops for the lost-array spoil
and STATUS bit 5.

The decoder lanes lose 21 LUT4 each, although their only change brings out a signal
that was already there. The link framers and the register block did not change, yet
they lose 18 LUT4 each and 8 LUT4. Differences of this size in the hierarchical
synthesis are therefore not traced to the RTL.

The flat synthesis gained 564 LUT4, 227 CCU2C and 363 flip-flops over 14ef373, and
packing added 3,867 cells to its 69,726 logic cells, 140 more than on 14ef373.

.. list-table:: Utilisation by unit on commit 2232eb7
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,314
     - 184
     - 1,921
     - 28
     - 0
     - 2,850
     - 2,194
     - 1,832
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,145
     - 808
     - 3,290
     - 68
     - 6
     - 5,169
     - 5,721
     - 3,541
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,499
     - 327
     - 1,677
     - 6
     - 10
     - 3,189
     - 3,118
     - 2,268
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,443
     - 2,378
     - 6,754
     - 71
     - 8
     - 14,625
     - 14,968
     - 9,672
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 14,880
     - 2,480
     - 9,016
     - 392
     - 24
     - 22,192
     - 23,550
     - 14,477
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,790
     - 7,422
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,386
     - 359
     - 2,078
     - 64
     - 64
     - 7,488
     - 8,209
     - 4,672
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,898
     - 90
     - 1,790
     - 0
     - 12
     - 3,078
     - 2,751
     - 968
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 257
     - 20
     - 426
     - 0
     - 16
     - 297
     - 292
     - 224
   * - Total
     -
     - 50,400
     - 150
     - 60,278
     - 6,966
     - 38,232
     - 629
     - 140
     - 77,984
     - 73,593
     - 45,076
   * - Flat synthesis
     -
     -
     -
     - 52,854
     - 6,552
     - 37,321
     - 628
     - 140
     - 69,726
     - 73,593
     -

The placed netlist has 45,076 cells placed by their neighbours and 2 cells with no
decided neighbour, counted in the first row as before.

Commit 89de0ea is also a main-line commit and not a release. Between 2232eb7 and
89de0ea the HyperRAM controller hands a lost array to the core as a level with an
acknowledge in place of a pulse synchronizer, the reset controller stops the
HyperRAM divider behind the hyperram hold, and the PHY pulses RESET# again after a
device restart from the reset controller (77d7abe). Each pulse synchronizer holds
again the pulses of three source clocks and takes its echo through four stages, and
each Ethernet event counter keeps its count while its source domain closes
(d4fea21). Trace capture keeps a force for four core clocks and holds its settings
while the usb domain closes (c7af513), and the fetcher reports the band status of a
band spoiled by a budget difference (eb79c63).

The table counts seed 1 of the full run of commit 89de0ea, made from a clean clone
and placed with the band RAMs held, which met every clock and hold with the core
clock at 56.91 MHz and placed and routed in 32 minutes (run record Full run of
commit 89de0ea). The scripts and RTL of the checkout that counted it are those of
89de0ea. Its ``make pack`` synthesized the design again, and that netlist is
identical byte for byte to the one of the full run. The target took 9 minutes 49
seconds, 2 minutes 8 seconds of it the hierarchical synthesis and the count.

.. list-table:: Placed logic cells by unit, 84d4040, 2232eb7 and 89de0ea, seed 1
   :header-rows: 1

   * - Unit
     - 84d4040
     - 2232eb7
     - 89de0ea
     - Difference from 2232eb7
     - Changed since 2232eb7
   * - Host port, register bus, clock and SRAM wrappers
     - 1,967
     - 2,194
     - 2,260
     - +66
     - the seven register reset requests on the changed pulse synchronizer, the
       HyperRAM divider stop and the device restart in the reset controller
       (d4fea21, 77d7abe)
   * - RGMII MAC with pause-frame bridge
     - 5,543
     - 5,721
     - 5,641
     - -80
     - eight event counters kept while their source domain closes (d4fea21)
   * - HyperRAM controller and object cache
     - 2,902
     - 3,118
     - 3,048
     - -70
     - the lost-array level and acknowledge in place of a pulse synchronizer
       (77d7abe)
   * - Page scheduler and variable-data walker
     - 14,456
     - 14,968
     - 15,062
     - +94
     - the fetcher's band status on a budget difference (eb79c63)
   * - Tile decoder lanes
     - 23,699
     - 23,550
     - 23,429
     - -121
     - none
   * - Place, clip and merge, one per color
     - 12,828
     - 12,790
     - 12,846
     - +56
     - none
   * - Band store and line sequencer
     - 8,049
     - 8,209
     - 8,152
     - -57
     - none
   * - Head link transmitters
     - 2,757
     - 2,751
     - 2,703
     - -48
     - none
   * - Trace capture
     - 256
     - 292
     - 292
     - 0
     - the force kept four core clocks and the settings held while usb closes, arm and
       force on the changed pulse synchronizer (c7af513, d4fea21)
   * - Total
     - 72,457
     - 73,593
     - 73,433
     - -160
     -

The design is 160 placed cells smaller than 2232eb7 and 976 larger than release 2.0,
which leaves 10,207 slice logic cells of the device free. The hierarchical synthesis
gained 111 logic cells (117 LUT4 and 101 flip-flops, 3 CCU2C fewer), but the flat
synthesis lost 144 LUT4 and 6 CCU2C and gained 85 flip-flops, 156 logic cells fewer
in all, and packing added 3,863 cells, 4 fewer than on 2232eb7. The placed count
follows the flat synthesis, so the placed difference of a unit is not that of its
RTL. The decoder lanes, the merge units, the band store and the head links did not
change and moved by -121 to +56 placed cells.

The module counts of the hierarchical synthesis, against that of 2232eb7, give the
logic that each change added:

- A pulse synchronizer gains two flip-flops, one for the third held clock and one
  for the fourth echo stage. The design has ten of them, because the HyperRAM
  controller's device reset no longer crosses through one.
- Each of the eight event counters gains 5 LUT4 and the two flip-flops of its
  closing synchronizer (40 LUT4 and 16 flip-flops in the MAC).
- The HyperRAM controller's lost-array level and acknowledge take 2 LUT4 and 7
  flip-flops in place of a pulse synchronizer, so the unit loses 22 LUT4, 3 CCU2C
  and 28 flip-flops. The PHY's restart takes 1 LUT4 and two flip-flops.
- The reset controller gains 2 LUT4 and 4 flip-flops for the HyperRAM divider stop
  and the device restart.
- Trace capture gains 11 LUT4 and 89 flip-flops for the held settings and the kept
  force.
- The fetcher gains 86 LUT4 for the band status.

.. list-table:: Utilisation by unit on commit 89de0ea
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,316
     - 184
     - 1,939
     - 28
     - 0
     - 2,852
     - 2,260
     - 1,898
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,185
     - 808
     - 3,306
     - 68
     - 6
     - 5,209
     - 5,641
     - 3,459
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,477
     - 324
     - 1,649
     - 6
     - 10
     - 3,161
     - 3,048
     - 2,202
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,529
     - 2,378
     - 6,754
     - 71
     - 8
     - 14,711
     - 15,062
     - 9,774
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 14,880
     - 2,480
     - 9,016
     - 392
     - 24
     - 22,192
     - 23,429
     - 14,348
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,846
     - 7,478
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,386
     - 359
     - 2,078
     - 64
     - 64
     - 7,488
     - 8,152
     - 4,615
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,898
     - 90
     - 1,790
     - 0
     - 12
     - 3,078
     - 2,703
     - 792
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 268
     - 20
     - 521
     - 0
     - 16
     - 308
     - 292
     - 224
   * - Total
     -
     - 50,400
     - 150
     - 60,395
     - 6,963
     - 38,333
     - 629
     - 140
     - 78,095
     - 73,433
     - 44,790
   * - Flat synthesis
     -
     -
     -
     - 52,710
     - 6,546
     - 37,406
     - 628
     - 140
     - 69,570
     - 73,433
     -

The placed netlist has 44,790 cells placed by their neighbours and 2 cells with no
decided neighbour, counted in the first row as before.

Commit acf48ca is also a main-line commit and not a release. Between 89de0ea and
acf48ca the HyperRAM controller's core side acknowledges a lost array only once the
directory has written the mark of its clear walk (``device_reset_kept``, 4fc8321).
The directory pulses when it has written the mark and when a clear walk starts where
none was running, and EVENTS bit 4 and status event 4 now follow the start of the
clear in place of the controller's report (1a5eaf9, acf48ca).

The table counts seed 1 of the full run of commit acf48ca, made from a clean clone
into an empty build folder and placed with the band RAMs held. Every seed met every
clock and hold, and seed 1 placed and routed in 28 minutes with the core clock at
60.17 MHz (run record Full run of commit acf48ca). ``make utilisation`` ran in that
clone and build folder after the place and route, so its scripts and RTL are those
of acf48ca. The synthesis stamp matched, so nothing was synthesized again and the
count reads the run's own netlists. The target took 2 minutes 13 seconds, about
1 minute 50 seconds of it the hierarchical synthesis.

.. list-table:: Placed logic cells by unit, 84d4040, 89de0ea and acf48ca, seed 1
   :header-rows: 1

   * - Unit
     - 84d4040
     - 89de0ea
     - acf48ca
     - Difference from 89de0ea
     - Changed since 89de0ea
   * - Host port, register bus, clock and SRAM wrappers
     - 1,967
     - 2,260
     - 2,278
     - +18
     - EVENTS bit 4 and status event 4 taken from the directory's clear start in
       the integration cells (acf48ca)
   * - RGMII MAC with pause-frame bridge
     - 5,543
     - 5,641
     - 5,600
     - -41
     - none
   * - HyperRAM controller and object cache
     - 2,902
     - 3,048
     - 3,076
     - +28
     - the acknowledge held until the directory's mark, the mark and clear-start
       pulses of the directory (4fc8321, 1a5eaf9, acf48ca)
   * - Page scheduler and variable-data walker
     - 14,456
     - 15,062
     - 14,997
     - -65
     - none
   * - Tile decoder lanes
     - 23,699
     - 23,429
     - 23,664
     - +235
     - none
   * - Place, clip and merge, one per color
     - 12,828
     - 12,846
     - 12,820
     - -26
     - none
   * - Band store and line sequencer
     - 8,049
     - 8,152
     - 8,182
     - +30
     - none
   * - Head link transmitters
     - 2,757
     - 2,703
     - 2,732
     - +29
     - none
   * - Trace capture
     - 256
     - 292
     - 294
     - +2
     - none
   * - Total
     - 72,457
     - 73,433
     - 73,643
     - +210
     -

The design is 210 placed cells larger than 89de0ea and 1,186 larger than release
2.0, which leaves 9,997 slice logic cells of the device free. The hierarchical
synthesis lost 6 LUT4 and gained 3 flip-flops, 3 logic cells fewer. The module
counts below set it beside a hierarchical synthesis of the sources of 89de0ea made
for this comparison, which gives the table of 89de0ea above exactly:

- The directory loses 7 LUT4 and gains the two flip-flops of its mark and
  clear-start pulses.
- The HyperRAM controller gains 1 LUT4 and the flip-flop that notes the lost-array
  level before the acknowledge may rise.
- The integration cells are unchanged, because the status event takes another
  pulse in the place of the controller's.

The flat synthesis gained 212 LUT4, 1 CCU2C and 3 flip-flops, 214 logic cells more,
and packing added 3,859 cells, 4 fewer than on 89de0ea. The placed count follows the
flat synthesis, so the placed difference of a unit is not that of its RTL. The
decoder lanes, whose RTL did not change, gained 235 placed cells, well beyond the
tens of cells that a placed figure is good to (section Utilisation by unit). This
was not traced further. The other units whose RTL did not change moved by -65 to
+30 placed cells.

.. list-table:: Utilisation by unit on commit acf48ca
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,316
     - 184
     - 1,939
     - 28
     - 0
     - 2,852
     - 2,278
     - 1,916
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,185
     - 808
     - 3,306
     - 68
     - 6
     - 5,209
     - 5,600
     - 3,423
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,471
     - 324
     - 1,652
     - 6
     - 10
     - 3,155
     - 3,076
     - 2,226
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,529
     - 2,378
     - 6,754
     - 71
     - 8
     - 14,711
     - 14,997
     - 9,701
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 14,880
     - 2,480
     - 9,016
     - 392
     - 24
     - 22,192
     - 23,664
     - 14,604
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,820
     - 7,452
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,386
     - 359
     - 2,078
     - 64
     - 64
     - 7,488
     - 8,182
     - 4,645
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,898
     - 90
     - 1,790
     - 0
     - 12
     - 3,078
     - 2,732
     - 789
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 268
     - 20
     - 521
     - 0
     - 16
     - 308
     - 294
     - 226
   * - Total
     -
     - 50,400
     - 150
     - 60,389
     - 6,963
     - 38,336
     - 629
     - 140
     - 78,089
     - 73,643
     - 44,982
   * - Flat synthesis
     -
     -
     -
     - 52,922
     - 6,547
     - 37,409
     - 628
     - 140
     - 69,784
     - 73,643
     -

The placed netlist has 44,982 cells placed by their neighbours and 2 cells with no
decided neighbour, counted in the first row as before.

Utilisation by unit
-------------------

The estimate columns are the specification's estimates of LUTs and 18-kbit RAMs.
LUT4, CCU2C, FF, DPR16X4 and DP16KD come from the synthesis with the hierarchy kept.
Logic cells gives the slice logic cells that those cells fill once packed (one per
LUT4, two per CCU2C, six per DPR16X4). Placed logic cells are the TRELLIS_COMB cells
of the routed netlist of the flat synthesis, each given to a unit as section Placed
cells by unit describes. Placed by neighbours gives how many of them took the unit of
their neighbours, because neither their name nor their source file names it.

.. list-table:: Utilisation by unit on commit 929aae4
   :header-rows: 1

   * - Unit
     - Count
     - Estimate LUTs
     - Estimate RAMs
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Logic cells
     - Placed logic cells
     - Placed by neighbours
   * - Host port, register bus, clock and SRAM wrappers
     - 1
     - 2,000
     - 2
     - 2,116
     - 163
     - 1,692
     - 28
     - 0
     - 2,610
     - 1,959
     - 1,556
   * - RGMII MAC with pause-frame bridge
     - 1
     - 3,000
     - 4
     - 3,006
     - 808
     - 3,268
     - 68
     - 6
     - 5,030
     - 5,494
     - 3,298
   * - HyperRAM controller and object cache
     - 1
     - 2,400
     - 4
     - 2,326
     - 323
     - 1,601
     - 6
     - 10
     - 3,008
     - 2,892
     - 1,974
   * - Page scheduler and variable-data walker
     - 1
     - 3,000
     - 8
     - 9,592
     - 2,173
     - 6,686
     - 71
     - 8
     - 14,364
     - 14,398
     - 9,541
   * - Tile decoder lanes
     - 8
     - 20,800
     - 32
     - 14,600
     - 2,480
     - 8,928
     - 392
     - 24
     - 21,912
     - 23,431
     - 14,376
   * - Place, clip and merge, one per color
     - 4
     - 11,200
     - 8
     - 18,456
     - 320
     - 11,280
     - 0
     - 0
     - 19,096
     - 12,873
     - 7,505
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,214
     - 335
     - 2,017
     - 64
     - 64
     - 7,268
     - 8,035
     - 4,452
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,934
     - 90
     - 1,790
     - 0
     - 12
     - 3,114
     - 2,748
     - 797
   * - Trace capture
     - 1
     - 2,000
     - 16
     - 219
     - 14
     - 372
     - 0
     - 16
     - 247
     - 252
     - 185
   * - Total
     -
     - 50,400
     - 150
     - 59,463
     - 6,706
     - 37,634
     - 629
     - 140
     - 76,649
     - 72,082
     - 43,684
   * - Flat synthesis
     -
     -
     -
     - 51,903
     - 6,338
     - 36,635
     - 628
     - 140
     - 68,347
     - 72,082
     -

The placed figures are the ones to compare with the device. Against the estimates,
the scheduler (14,398 placed cells against 3,000 LUTs), the band store and sequencer
(8,035 against 1,800) and the decoder lanes (23,431 against 20,800) take most of the
excess, followed by the MAC with the download engine (5,494 against 3,000) and the
merge units (12,873 against 11,200). The HyperRAM controller (2,892 against 2,400) is
over by less. The host port with the integration logic (1,959 against 2,000), the
head links and trace capture come in below their estimates. Note that the placed
figures also count carry cells and distributed RAM, which an estimate in LUTs leaves
out.

A placed figure is good to some tens of cells. About three fifths of the cells of
each netlist are given to a unit by their neighbours, and a cell on a unit boundary
can go to either side. With the neighbour rule limited to nets of 8 or 32 cells in
place of 16, no unit figure of either release commit moves by more than 64 cells. With
64, the decoder lanes lose up to 338 cells to the band store and merge units, because
nets of that size, among them the lane buses that feed all four merge units, then
vote as well.

Between commits 77c7327 and 929aae4, which changed the band store, its synthesis and
the link framer, the decoder lanes moved by 145 cells and no other unit whose RTL
did not change by more than 70 (the MAC), counted the same way on the packed netlist
of 77c7327 (71,695 cells, the figure of its release run). The first count by name
had moved the scheduler by 1,274 cells between these commits. The merge units, whose
outputs feed the four color stores that are mapped apart since 929aae4, gained 581
cells against a design total that rose by 387. This was not traced further.

Units and instances
-------------------

Each row of the table is the sum of the instances below. An instance belongs to the
row of its longest listed prefix. The cells of ``rme_top``, ``rme_prototype`` and
``rme_subsystem`` themselves (the PLL and clock-divider glue, the status and event
registers of the integration) are listed under no prefix and go to the first row.
Every SRAM wrapper counts with the unit that instantiates it.

.. list-table:: Instances of each unit
   :header-rows: 1

   * - Unit
     - Instances
   * - Host port, register bus, clock and SRAM wrappers
     - ``prototype.host_port``, ``prototype.reset_controller``,
       ``prototype.rxc_monitor``, ``prototype.usb_clk_monitor``,
       ``prototype.status_cross``, ``prototype.subsystem.registers`` and the
       integration cells
   * - RGMII MAC with pause-frame bridge
     - ``rgmii_phy``, ``prototype.subsystem.mac``, ``prototype.subsystem.download``
   * - HyperRAM controller and object cache
     - ``hyperram_phy``, ``prototype.subsystem.hyperram``,
       ``prototype.subsystem.directory``
   * - Page scheduler and variable-data walker
     - ``prototype.subsystem.scheduler``
   * - Tile decoder lanes
     - ``prototype.subsystem.lanes[0].decoder`` to ``lanes[7].decoder``
   * - Place, clip and merge, one per color
     - ``prototype.subsystem.colors[0].merge`` to ``colors[3].merge``
   * - Band store and line sequencer
     - ``prototype.subsystem.band_store`` with its four color stores
       (``band_store.color[0].store`` to ``color[3].store``),
       ``prototype.subsystem.sequencer``
   * - Head link transmitters
     - ``link_left_phy``, ``link_right_phy``, ``prototype.subsystem.link_left``,
       ``prototype.subsystem.link_right``
   * - Trace capture
     - ``prototype.trace_capture``

The download engine is counted with the MAC, because it terminates the download
frames and sends the acknowledge, status and pause frames. The object directory is
counted with the HyperRAM controller, as in the architecture's unit list.

The synthesis with the hierarchy kept is ``fpga/flow/synth_hierarchy.tcl``. It adds
``-noflatten`` to the ``synth_ecp5`` call of ``fpga/flow/synth.tcl`` and then runs
that script unchanged, so both read the same sources with the same options. The
script takes the local cell counts of every module from the ``stat`` report and
walks the instance tree of the netlist. The walk must give the totals of the
report's design hierarchy section exactly, or the script fails.

Placed cells by unit
--------------------

A cell of the flat netlist does not keep the name of the instance it came from. ABC9
returns its LUTs with private names, and the autoname pass at the end of
``synth_ecp5`` then names every such cell after a neighbouring wire or an already
named cell, with the cell type and port appended (``x_LUT4_Z``, or
``x_TRELLIS_FF_DI_Q_LUT4_A`` two steps on). It repeats this until every cell has a
name, preferring wires of small fanout and short names, so a name can travel far: on
84d4040 the names of 1,339 slice logic cells start with the HyperRAM controller's
ready synchronizer, up to 31 steps from it, and 908 of them lie in the download
engine and the MAC. On 929aae4 that synchronizer named 6. A small change anywhere can
let another neighbour win, which is how the HyperRAM controller's name count rose by
2,322 between 929aae4 and 84d4040 with its RTL unchanged.

The script therefore gives a slice logic cell its unit from the first of these that
applies:

- its name, when the name is an RTL name or one autoname step from a wire that the
  cell drives (``x_LUT4_Z``, ``x_TRELLIS_FF_Q``, ``x_CCU2C_S0``), with the instance
  path at its start,
- its source file, the first project file in its ``src`` attribute (carry cells and
  flip-flops have one, LUTs only name the Yosys cell library), unless that file is in
  the shared libraries (``rtl/lib``, ``fpga/lib``),
- its neighbours: the unit that most of its decided neighbours belong to, counting
  only nets of at most 16 cells so that clocks and resets do not decide, repeated
  until no more cells can be decided, then the same on nets of at most 256 cells.

Flip-flops, RAM cells and I/O cells are decided the same way and vote as neighbours,
but only slice logic cells are counted. Where a cell has both a trusted name and a
project source file, the two agree on 25,310 of the 25,316 cells of 84d4040. On commit 929aae4, 43,684 of the 72,082 cells were placed by their
neighbours, among them the 3,724 carry cells that nextpnr adds where it splits a
carry chain (``$nextpnr_CCU2C_...``), and 2 cells (``$PACKER_GND`` and
``$PACKER_VCC``), which have no decided neighbour, were counted in the first row. The
script fails when no cell name carries an autoname step, because its rule would
then read names of another form as trusted, and ``make utilisation-test`` (in CI)
checks the rule on small netlists.

The script fails on a missing or unreadable report section or netlist, on a line of
the ``stat`` report that it does not understand, when an instance listed for a unit
is not in the hierarchy, when the placed netlist's
flip-flops differ from the flat synthesis or its logic cells from the nextpnr
utilisation report, and when a total of the hierarchical synthesis differs from the
flat one by more than the limits below.

Hierarchical and flat synthesis
-------------------------------

Without flattening, ABC cannot merge logic across a module boundary or drop logic
whose outputs the parent leaves unused, so the hierarchical synthesis is larger
than the flat one. Its per-unit LUT4 counts are therefore an upper bound, and the
placed column is the figure for the design as built.

.. list-table:: Hierarchical against flat synthesis on commit 929aae4
   :header-rows: 1

   * - Cell
     - Hierarchy kept
     - Flat
     - Difference
     - Limit in the script
   * - LUT4
     - 59,463
     - 51,903
     - +7,560 (+14.6%)
     - 20%
   * - CCU2C
     - 6,706
     - 6,338
     - +368 (+5.8%)
     - 15%
   * - TRELLIS_FF
     - 37,634
     - 36,635
     - +999 (+2.7%)
     - 5%
   * - TRELLIS_DPR16X4
     - 629
     - 628
     - +1 (+0.2%)
     - 1%
   * - DP16KD
     - 140
     - 140
     - 0
     - 0

The flat synthesis has 68,347 logic cells before packing (the Logic cells column
of the flat row), and the packer adds 3,735 to reach the 72,082 placed cells.
Of these, 3,724 are carry cells at the ends of split chains (``$nextpnr_CCU2C``).

The largest difference is in the merge units, 19,096 logic cells kept apart against
12,873 placed. All four units take the same lane buses (pixels, mask, x position,
mode and band end) and differ only in their valid and ready signals. The aligner's
shifters and the x adder of each band line depend on the lane inputs alone, so the
flat synthesis builds them once for the four colors. ``make -C tb/merge colors``
synthesizes the four units on shared buses alone and gave 13,816 LUT4 and
200 CCU2C, against 17,504 LUT4 and 320 CCU2C for four units synthesized apart, on
commit f6abc42 (run record Merge unit area). The merge RTL of 929aae4 is that of
f6abc42. An out-of-context run of one unit therefore overstates the share of the
shifters.

The decoder lanes grow when placed (23,431 against 21,912), and 1,472 of their
placed cells are carry cells that the packer adds. The band store and sequencer also
grow (8,035 against 7,268), with 192 added carry cells. The scheduler stays level
(14,398 against 14,364), because its 1,102 added carry cells are offset by logic that
the flat synthesis shares or drops at its boundaries, and the HyperRAM controller
shrinks (2,892 against 3,008) although 298 carry cells are added to it.

What was not done
-----------------

Only seed 1 of each release commit was counted by the corrected script, on a run
rebuilt from the commit, not the release run's own netlist. Of 14ef373, 2232eb7,
89de0ea and acf48ca, too, only seed 1 of each full run was counted. The carry cells that the
packer adds and the agreement of names and source files are not printed by ``make
utilisation``. They were counted once from the packed netlists of both commits,
outside the target. No count of a unit is checked against a reference, because the
flat netlist has none, so the rule is judged by the stability of unchanged units
between the two commits and by its test on small netlists.
