Utilisation
===========

The prototype fills 71,695 of the 83,640 slice logic cells of the LFE5U-85F (85.7%)
and 140 of its 208 block RAMs on the release commit 77c7327. The table below splits
these figures by the units of the specification's estimate table, in the same build
order, with the estimate of each unit beside its count.

You can regenerate the table with ``make utilisation``. The target runs the flow's
own synthesis script with the hierarchy kept, sums the cells of every instance into
its unit and counts the slice logic cells of a placed netlist by instance name.
``scripts/utilisation.py`` writes the table in ``build/utilisation/table.rst``, and
the table below was copied from that file.

By default the placed netlist is the one of ``make place``, which places seed 1 with
the link side regions. On commit cd359d7 that placement took 15 minutes on one core.
On commit 77c7327 it did not finish. nextpnr reached "Strict legalising 68962 cells"
7 minutes after it started and wrote no further line in the next 73 minutes, when it
was stopped. The table of commit 77c7327 therefore counts the placement of seed 1
without the regions, which is the placement that the full run routes. It was made on
a clean checkout of 77c7327 into an empty build folder with the commands below (18 minutes for the placement and
2 minutes 7 seconds for ``make utilisation``):

.. code-block:: sh

   make pack
   mkdir -p build/placed1
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/flow/rme_top.json \
       --lpf fpga/rme_top.lpf --placer static --seed 1 --threads 1 --no-route \
       --write build/placed1/placed.json --log build/placed1/nextpnr.log
   make utilisation PLACED=build/placed1/placed.json

Its log gives the same 606 wirelength lines as seed 1 of the full run of the release
(run record Release 1.0 run on commit 77c7327), from the first spreading iteration
to the last refinement iteration (445,510), so it is that seed's placement.

Utilisation by unit
-------------------

The estimate columns are the specification's estimates of LUTs and 18-kbit RAMs.
LUT4, CCU2C, FF, DPR16X4 and DP16KD come from the synthesis with the hierarchy kept.
Logic cells gives the slice logic cells that those cells fill once packed (one per
LUT4, two per CCU2C, six per DPR16X4). Placed logic cells are the TRELLIS_COMB cells
of the placed netlist of the flat synthesis, which is the netlist that is routed,
counted by instance name. By source file counts the same cells by the RTL file that
their ``src`` attribute names first, as a cross-check.

.. list-table:: Utilisation by unit on commit 77c7327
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
     - 1,702
     - 1,702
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
     - 4,512
     - 4,734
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
     - 3,615
     - 3,391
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
     - 13,583
     - 13,809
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
     - 23,392
     - 23,360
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
     - 13,899
     - 13,899
   * - Band store and line sequencer
     - 1
     - 1,800
     - 64
     - 6,219
     - 335
     - 1,969
     - 64
     - 64
     - 7,273
     - 7,703
     - 7,517
   * - Head link transmitters
     - 12
     - 4,200
     - 12
     - 2,958
     - 90
     - 1,792
     - 0
     - 12
     - 3,138
     - 3,035
     - 3,029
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
     - 59,492
     - 6,706
     - 37,588
     - 629
     - 140
     - 76,678
     - 71,695
     - 71,695
   * - Flat synthesis
     -
     -
     -
     - 51,536
     - 6,330
     - 36,589
     - 628
     - 140
     - 67,964
     - 71,695
     -

The placed figures are the ones to compare with the device. Against the estimates,
the scheduler (13,583 placed cells against 3,000 LUTs), the band store and sequencer
(7,703 against 1,800) and the merge units (13,899 against 11,200) take most of the
excess, followed by the decoder lanes (23,392 against 20,800). The MAC (4,512
against 3,000) and the HyperRAM controller (3,615 against 2,400) are over by less.
The head links and trace capture come in below their estimates. Note that the placed
figures also count carry cells and distributed RAM, which an estimate in LUTs leaves
out.

A placed figure is good to a few hundred cells. Logic on a unit boundary takes the
name of a net on either side, and the flat synthesis shares and places such logic
differently from one netlist to the next. Between commits 6150407 and cd359d7, which
changed only the merge pipeline, the placed figures of unchanged units moved by up
to 618 cells (the HyperRAM controller, 3,147 to 3,765), while the design total moved
by 135. Between commits cd359d7 and 77c7327, whose placements also differ in the
link side regions, the units whose synthesis is unchanged moved by up to 388 cells
(the decoder lanes, 23,004 to 23,392). The count by source file differs from the
count by name by at most 226 cells a unit on commit 77c7327 (the scheduler).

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
     - ``prototype.subsystem.band_store``, ``prototype.subsystem.sequencer``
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
decide, and this is repeated until no more cells can be decided. On commit 77c7327,
3,786 cells were placed this way and 2 cells, which had no named neighbour, were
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

.. list-table:: Hierarchical against flat synthesis on commit 77c7327
   :header-rows: 1

   * - Cell
     - Hierarchy kept
     - Flat
     - Difference
     - Limit in the script
   * - LUT4
     - 59,492
     - 51,536
     - +7,956 (+15.4%)
     - 20%
   * - CCU2C
     - 6,706
     - 6,330
     - +376 (+5.9%)
     - 15%
   * - TRELLIS_FF
     - 37,588
     - 36,589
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

The flat synthesis has 67,964 logic cells before packing (the Logic cells column
of the flat row), and the packer adds 3,731 to reach the 71,695 placed cells.
Of these, 3,720 are carry cells at the ends of split chains (``$nextpnr_CCU2C``).

The largest difference is in the merge units, 19,096 logic cells kept apart against
13,899 placed. All four units take the same lane buses (pixels, mask, x position,
mode and band end) and differ only in their valid and ready signals. The aligner's
shifters and the x adder of each band line depend on the lane inputs alone, so the
flat synthesis builds them once for the four colors. ``make -C tb/merge colors``
synthesizes the four units on shared buses alone and gave 13,816 LUT4 and
200 CCU2C, against 17,504 LUT4 and 320 CCU2C for four units synthesized apart, on
commit f6abc42 (run record Merge unit area). The merge RTL of 77c7327 is that of
f6abc42. An out-of-context run of one unit therefore overstates the share of the
shifters.

The decoder lanes grow when placed (23,392 against 21,912), because 1,480 of their
placed cells are carry cells that the packer adds. The band store and sequencer
(7,703 against 7,273) and the HyperRAM controller (3,615 against 3,008) also grow,
partly by added carry cells (208 and 352) and partly by logic on their boundaries
that takes their names.

What was not done
-----------------

The placed figures of commit 77c7327 come from the placement of seed 1 without the
link side regions, placed and not routed by the command above. The routed netlist of
that seed was not counted. On commit 6150407, before the merge unit change (run
record Merge unit area), the placed netlist of ``make place`` gave 71,081 placed
logic cells with the merge units at 14,031, and the routed netlist of seed 2 of the
full run of that commit (without the link side regions) gave the same figure for
every unit in both columns.

``make place`` with the regions did not finish on commit 77c7327, as described
above, so placement with the regions was not checked on the release netlist. The
count of each link side against its region, which ``make regions`` gives from the
packed netlist, passed in the CI run of the release commit. The carry cells that the
packer adds are not printed by ``make utilisation``. They were counted once from the
same placed netlist with the script's neighbour rule, outside the target.
