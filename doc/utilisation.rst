Utilisation
===========

The prototype fills 72,457 of the 83,640 slice logic cells of the LFE5U-85F (86.6%)
and 140 of its 208 block RAMs on the release commit 84d4040 (release 2.0). Release
1.1 (929aae4) filled 72,082 (86.2%) and 140. The tables below split these figures by the units of the
specification's estimate table, in the same build order, with the estimate of each
unit beside its count.

You can regenerate the table with ``make utilisation``. The target runs the flow's
own synthesis script with the hierarchy kept, sums the cells of every instance into
its unit and counts the slice logic cells of a placed netlist by instance name.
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

Seed 3 of the same run, counted the same way, gave the same figure for every unit in
both placed columns. The counts come from the packed cells and their names, which
placement does not change.

Release 2.0 beside release 1.1
------------------------------

The requirement for the spot-color change is under a tenth more logic than release
1.1, at most 7,208 slice logic cells over its 72,082, so at most 79,290 placed cells
on the release commit. The difference below includes the routing levers, which are
part of the release commit. Both columns are placed logic cells counted the same
way, on seed 1 of each release run.

.. list-table:: Placed logic cells by unit, 929aae4 and 84d4040
   :header-rows: 1

   * - Unit
     - 929aae4
     - 84d4040
     - Difference
     - Changed since 929aae4
   * - Host port, register bus, clock and SRAM wrappers
     - 2,045
     - 1,767
     - -278
     - five more copies of the core reset's last stage in the reset controller
       (93878f9, 006a6b3), the refusal reason of status event 5 in the integration
       cells (f532bed)
   * - RGMII MAC with pause-frame bridge
     - 5,011
     - 4,439
     - -572
     - none
   * - HyperRAM controller and object cache
     - 3,130
     - 5,452
     - +2,322
     - none
   * - Page scheduler and variable-data walker
     - 14,857
     - 13,467
     - -1,390
     - word 6 groups in admission, the clear set in the walker and fetcher, the cost
       term (a38456f, e0997f2, a1c1d90)
   * - Tile decoder lanes
     - 22,911
     - 23,266
     - +355
     - clear slots (a8c0fb4, acb83ca, bd9dd9c)
   * - Place, clip and merge, one per color
     - 13,498
     - 13,399
     - -99
     - none, each unit takes its own copy of the core reset (93878f9)
   * - Band store and line sequencer
     - 7,248
     - 7,250
     - +2
     - per-color address register copies (394d6c3)
   * - Head link transmitters
     - 3,128
     - 3,159
     - +31
     - none
   * - Trace capture
     - 254
     - 258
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
good only to a few hundred cells (section Utilisation by unit), so the limit is
judged on the total.

The release run measured 72,457 placed cells, 375 more than 929aae4 and 6,833 inside
the limit. The units moved by far more than the change. The HyperRAM controller,
whose RTL and hierarchical synthesis (3,008 logic cells) did not change, gained 2,322
placed cells, while the scheduler lost 1,390, the MAC 572 and the host port 278. Counted
by source file the HyperRAM controller gained 1,720 and the scheduler lost 932, so
the flat synthesis has moved logic at the boundary between the fetcher and the
HyperRAM arbiter from one name to the other. This was not traced further.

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
     - By source file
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
     - 1,767
     - 1,767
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
     - 4,439
     - 4,709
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
     - 5,452
     - 4,780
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
     - 13,467
     - 13,789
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
     - 23,266
     - 23,266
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
     - 13,399
     - 13,399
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
     - 7,250
     - 7,362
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
     - 3,159
     - 3,127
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
     - 258
     - 258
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
     - 72,457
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

Utilisation by unit
-------------------

The estimate columns are the specification's estimates of LUTs and 18-kbit RAMs.
LUT4, CCU2C, FF, DPR16X4 and DP16KD come from the synthesis with the hierarchy kept.
Logic cells gives the slice logic cells that those cells fill once packed (one per
LUT4, two per CCU2C, six per DPR16X4). Placed logic cells are the TRELLIS_COMB cells
of the placed netlist of the flat synthesis, which is the netlist that is routed,
counted by instance name. By source file counts the same cells by the RTL file that
their ``src`` attribute names first, as a cross-check.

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
     - By source file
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
     - 2,045
     - 2,003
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
     - 5,011
     - 5,137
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
     - 3,130
     - 3,060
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
     - 14,857
     - 14,721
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
     - 22,911
     - 22,911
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
     - 13,498
     - 13,498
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
     - 7,248
     - 7,392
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
     - 3,128
     - 3,106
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
     - 254
     - 254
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
     - 72,082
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
the scheduler (14,857 placed cells against 3,000 LUTs), the band store and sequencer
(7,248 against 1,800) and the merge units (13,498 against 11,200) take most of the
excess, followed by the decoder lanes (22,911 against 20,800). The MAC (5,011
against 3,000), the HyperRAM controller (3,130 against 2,400) and the host port with
the integration logic (2,045 against 2,000) are over by less. The head links and
trace capture come in below their estimates. Note that the placed figures also count
carry cells and distributed RAM, which an estimate in LUTs leaves out.

A placed figure is good to a few hundred cells, and more for the scheduler. Logic on
a unit boundary takes the name of a net on either side, and the flat synthesis shares
such logic differently from one netlist to the next. Between commits 77c7327 and
929aae4, which changed only the band store, its synthesis and the link framer, the
placed figures of units whose synthesis is unchanged moved by up to 1,274 cells (the
scheduler, 13,583 to 14,857), while the design total moved by 387. The count by
source file differs from the count by name by at most 144 cells a unit on commit
929aae4 (the band store).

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

Placed cells are counted by the instance path at the start of their names. Two
kinds of cell carry none: the carry cells that nextpnr adds where it splits or
starts a carry chain (``$nextpnr_CCU2C_...``) and cells named after a net of
``rme_top``. Each such cell goes to the unit that most of its named neighbours
belong to, counting only nets of at most 16 cells so that clocks and resets do not
decide, and this is repeated until no more cells can be decided. On commit 929aae4,
3,797 cells were placed this way and 2 cells, which had no named neighbour, were
counted in the first row. For the count by source file, a cell whose ``src`` names
only the shared libraries (``rtl/lib``, ``fpga/lib``) or no file keeps the unit of
its name.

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
13,498 placed. All four units take the same lane buses (pixels, mask, x position,
mode and band end) and differ only in their valid and ready signals. The aligner's
shifters and the x adder of each band line depend on the lane inputs alone, so the
flat synthesis builds them once for the four colors. ``make -C tb/merge colors``
synthesizes the four units on shared buses alone and gave 13,816 LUT4 and
200 CCU2C, against 17,504 LUT4 and 320 CCU2C for four units synthesized apart, on
commit f6abc42 (run record Merge unit area). The merge RTL of 929aae4 is that of
f6abc42. An out-of-context run of one unit therefore overstates the share of the
shifters.

The decoder lanes grow when placed (22,911 against 21,912), because 1,472 of their
placed cells are carry cells that the packer adds. The scheduler (14,857 against
14,364) and the HyperRAM controller (3,130 against 3,008) also grow. They gain 1,114
and 322 added carry cells and lose part of that to logic that the flat synthesis
shares or drops at their boundaries. The band store and sequencer stay level (7,248
against 7,268) although 148 carry cells are added to them.

What was not done
-----------------

Only seed 1 of each release run was counted, and seed 3 of the release 1.1 run as a
check. The carry cells
that the packer adds are not printed by ``make utilisation``. They were counted once
from the routed netlist of seed 1 with the script's neighbour rule, outside the
target.
