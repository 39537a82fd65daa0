Placed cells by unit recounted
==============================

The utilisation table of release 2.0 had the HyperRAM controller gain 2,322 placed
logic cells over 929aae4 and the scheduler lose 1,390, with the controller's RTL
unchanged. The cause is the naming of the flat netlist. ABC9 returns its LUTs with
private names, and the autoname pass at the end of ``synth_ecp5`` names each of them
after a neighbouring wire or an already named cell, step after step, so a name can
lie many cells away from the instance it starts in. ``scripts/utilisation.py`` took
the instance path at the start of every name as the cell's unit.

The routed netlists of the release runs are not kept, so both commits were rebuilt,
each in a checkout of its own, with the flow of that commit:

.. code-block:: sh

   FLOW_SEEDS=1 FLOW_JOBS=1 bash fpga/flow/full_run.sh <build>/flow
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <build>/flow/rme_top.json \
       --lpf fpga/rme_top.lpf --pack-only --write <build>/packed.json
   FLOW_BUILD=<build>/utilisation yosys -q -c fpga/flow/synth_hierarchy.tcl

The flat synthesis gave the cell counts of each release run (929aae4: 51,903 LUT4,
6,338 CCU2C, 36,635 flip-flops; 84d4040: 52,286, 6,336 and 36,948), and packing gave
72,082 and 72,457 TRELLIS_COMB cells. The script of the release, run on these packed
netlists, gave every placed figure and every count by source file of the published
tables, so the rebuilt netlists carry the same names. Seed 1 of 84d4040 routed in 43
minutes and met every clock (core 65.11 MHz), seed 1 of 929aae4 in 76 minutes (core
60.93 MHz). Both counted the same on their routed and packed netlists.

On the netlist of 84d4040 the names of 1,339 slice logic cells start with the
HyperRAM controller's ready synchronizer, against 6 on 929aae4, for example:

.. code-block:: text

   prototype.subsystem.hyperram.ready_cross.stage[0]_TRELLIS_FF_DI_Q_LUT4_A_1_B_CCU2C_B0_S1_CCU2C_S1_1_B0_LUT4_B_D

Of the 72,457 cells, 50,364 carry a name of two or more autoname steps, and only
these moved between the commits: 2,351 to 4,548 of them named in the HyperRAM
controller, 12,260 to 10,957 in the scheduler. The names of one step from a driven
wire moved by at most 18 cells a unit.

Fix
---

Commit 69bf228 takes a cell's name only when it is an RTL name or one step from a
wire that the cell drives, then the first project source file of its ``src``
attribute (carry cells and flip-flops have one), and otherwise gives it the unit of
most of its decided neighbours, first on nets of at most 16 cells and then of at most
256. Where a trusted name and a source file both exist they agree on 25,310 of
25,316 cells of 84d4040. ``scripts/test_utilisation.py`` (``make utilisation-test``,
in CI, under a second) checks the rule on small netlists. With the rule of the
release in its place (every name trusted) two of its three tests fail, one of them
with the HyperRAM controller taking two cells of a scheduler chain. On the rebuilt
seed 1 of 84d4040 the corrected script reports:

.. code-block:: text

   utilisation: placed: 72457 slice logic cells, 44013 of them placed by their neighbours, 2 with no decided neighbour counted as integration
   PASS utilisation: 9 units, 72457 slice logic cells placed (86.6% of 83,640), commit 84d4040

.. list-table:: Placed logic cells by unit, seed 1, first count and corrected count
   :header-rows: 1

   * - Unit
     - 929aae4 first
     - 929aae4 corrected
     - 84d4040 first
     - 84d4040 corrected
     - Difference corrected
   * - Host port, register bus, clock and SRAM wrappers
     - 2,045
     - 1,959
     - 1,767
     - 1,967
     - +8
   * - RGMII MAC with pause-frame bridge
     - 5,011
     - 5,494
     - 4,439
     - 5,543
     - +49
   * - HyperRAM controller and object cache
     - 3,130
     - 2,892
     - 5,452
     - 2,902
     - +10
   * - Page scheduler and variable-data walker
     - 14,857
     - 14,398
     - 13,467
     - 14,456
     - +58
   * - Tile decoder lanes
     - 22,911
     - 23,431
     - 23,266
     - 23,699
     - +268
   * - Place, clip and merge, one per color
     - 13,498
     - 12,873
     - 13,399
     - 12,828
     - -45
   * - Band store and line sequencer
     - 7,248
     - 8,035
     - 7,250
     - 8,049
     - +14
   * - Head link transmitters
     - 3,128
     - 2,748
     - 3,159
     - 2,757
     - +9
   * - Trace capture
     - 254
     - 252
     - 258
     - 256
     - +4
   * - Total
     - 72,082
     - 72,082
     - 72,457
     - 72,457
     - +375

The corrected differences follow the change: 268 cells for the lanes' clear slots and
58 for the scheduler, against 368 and 150 out of context. The packed netlist of
77c7327 (71,695 cells, the figure of its release run) was counted the same way, and
between it and 929aae4 the units whose RTL did not change moved by at most 145 cells
(the lanes), where the first count had moved the scheduler by 1,274.

Unchecked
---------

A unit figure has no reference to be checked against in a flat netlist. Limiting the
first neighbour pass to nets of 8 or 32 cells moves no unit figure by more than 64
cells, and 64 moves the lanes by up to 338. Only seed 1 of each commit was counted,
on the rebuilt runs rather than the release runs' own netlists. The floorplan's unit
placement (``scripts/placement_png.py``) still takes each cell's unit from its name
and was not recounted.
