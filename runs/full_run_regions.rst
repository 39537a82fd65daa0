Link side regions, trial on seeds 1 and 2
==========================================

Cause
-----

The first whole-design run (run record "First place and route of the whole
design") placed link_left's FIFO logic at columns 99 to 106, across the die from
its pads in bank 6, and link_left_clk reached 94.19 MHz against 100 MHz. The run of
commit 62492cc met 100 MHz on every seed, but it still put link_left's logic far
from its pads (column 0, rows 59 to 77). Read from the routed designs, the middle
80% of its cells sat at columns 43 to 58, rows 81 to 92 on seed 4 and at columns
24 to 61, rows 89 to 93 on seed 2. Where a side lands depended on the seed.

Fix
---

``fpga/flow/regions.py`` runs in nextpnr before placement and holds every cell of
each side (its ``rme_link_side`` instance and its PHY) to columns 0 to 21 or 105 to
126, rows 57 to 82, next to its pads (see the floorplan). ``full_run.sh`` passes it
with ``--pre-place``.

Run
---

The trial ran ``fpga/flow/full_run.sh`` of commit 5618863 from a clone of that
commit, with two seeds side by side on a machine shared with other jobs (load
average about 21 on 15 cores):

.. code-block:: sh

   FLOW_SEEDS="1 2" FLOW_JOBS=2 bash fpga/flow/full_run.sh <build>/flow

``run_info.txt`` gives commit 5618863 with no uncommitted file, Yosys 0.69 and
nextpnr-0.11.1. Synthesis was skipped, because the stamp written by ``make synth``
from a worktree with the same sources matched every input and result::

   flow_stamp: synth stamp b61098512be31bfe matches every input and result, the stage is skipped
   PASS synth: 53216 LUT4, 138 block RAMs

The netlist differs from that of 62492cc by two small RTL changes (the MDIO
interface and the scheduler's spoil logic), 53,216 LUT4 against 53,179.

Both seeds loaded the regions. nextpnr printed on seed 1, and the same on seed 2::

   regions: link_left TRELLIS_COMB   1460 of  3680 sites (39.7%)
   regions: link_left TRELLIS_FF      906 of  3680 sites (24.6%)
   regions: link_left DP16KD            6 of    16 sites (37.5%)
   regions: link_left: 2386 cells held to columns 0 to 21, rows 57 to 82
   regions: link_right TRELLIS_COMB   1428 of  3680 sites (38.8%)
   regions: link_right: 2353 cells held to columns 105 to 126, rows 57 to 82

Both seeds placed. Legalisation took about as long and moved the wirelength by
about as much as in the 62492cc run without regions (seed 1, then 62492cc seed 4)::

   Info: Strict legalising 71199 cells...
   Info: HPWL after legalise: 524150.000000 (delta: 90162.312500)

   Info: Strict legalising 71163 cells...
   Info: HPWL after legalise: 522206.000000 (delta: 87884.593750)

Placement estimates
-------------------

nextpnr's timing estimate after placement, before routing, compared with the same
seeds of the 62492cc run. The estimate of the core clock has always been below the
routed figure (45.49 against 55.83 MHz on the first run).

.. list-table:: Placement estimates (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - 62492cc seed 1
     - Regions seed 1
     - 62492cc seed 2
     - Regions seed 2
   * - link_left_clk
     - 100
     - 115.29
     - 117.81
     - 132.86
     - 117.81
   * - link_right_clk
     - 100
     - 108.32
     - 118.89
     - 106.88
     - 132.94
   * - core_clk
     - 50
     - 45.35
     - 41.39
     - 46.82
     - 46.25
   * - hyperram_clk
     - 100
     - 129.55
     - 116.00
     - 119.52
     - 117.86
   * - eth_tx_clk
     - 125
     - 125.13
     - 185.91
     - 144.13
     - 166.44
   * - rgmii_rxc
     - 125
     - 127.93
     - 141.60
     - 149.28
     - 149.01
   * - usb_clkout
     - 60
     - 132.68
     - 123.23
     - 125.45
     - 136.04

Routed seed 1
-------------

Seed 1 exited with 0 after 1 h 45 min (6,303 s, 2.2 GB peak). The report lines
were made by the scripts of commit c0e88b2 on the trial's seed folder::

   route: seed1: link_left_clk          118.53 MHz against  100.00 MHz, slack   1.56 ns  met
   route: seed1: link_right_clk         104.19 MHz against  100.00 MHz, slack   0.40 ns  met
   route: seed1: 0 hold violations
   PASS crossing_check: 29 pairs, every one within its bound (margin 1.0 ns)
   placement_png: region link_left: 2385 cells inside columns 0 to 21, rows 57 to 82, 1 outside
   placement_png: region link_left: outside: prototype.subsystem.link_left.packer.side_reset_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1 at X10/Y84/SLICED.K1
   placement_png: region link_right: 2353 cells inside columns 105 to 126, rows 57 to 82, 0 outside

It used 72,579 of 83,640 logic cells (86.8%), 37,316 flip-flops and 138 of 208
DP16KD.

.. list-table:: Seed 1, routed (MHz), before and after the regions
   :header-rows: 1

   * - Clock
     - Target
     - 62492cc seed 1
     - Regions seed 1
   * - core_clk
     - 50
     - 58.82
     - 55.01
   * - hyperram_clk
     - 100
     - 123.43
     - 124.04
   * - eth_tx_clk
     - 125
     - 160.72
     - 178.51
   * - rgmii_rxc
     - 125
     - 162.39
     - 150.20
   * - link_left_clk
     - 100
     - 108.45
     - 118.53
   * - link_right_clk
     - 100
     - 110.20
     - 104.19
   * - usb_clkout
     - 60
     - 132.14
     - 129.52
   * - ref_clk_ul
     - 25
     - none
     - 226.81

The 62492cc seed 1 figures come from the byte-identical netlist of that record.
link_right's worst path now runs inside its FIFO read logic
(``link_right.fifo.read_flushing`` to ``read_step``), with its longest net from
(117,69) to (121,73). The core clock's worst path still starts at
``lanes[4].decoder.code_buffer.write_pointer`` and ends in the fetcher.

.. image:: full_run_regions_seed1.png

Cell outside its region
-----------------------

The LUT left outside was constrained like every other cell of link_left. The region
script held 2,386 cells, and the check found 2,385 inside and this one outside. It is
a plain LUT4 (``INITVAL`` 0x0001) of the synthesized netlist and belongs to no carry
chain or wide-function group, so the packer did not create it after the script ran.
It shared its slice at X10/Y84 with LUTs and flip-flops of the line sequencer's side
port and with a LUT of a decoder lane.

The cause lies in the refinement that follows the static placer's legaliser. The
legaliser tests the region of every cell it places, also of a cell it rips up and
places again. The refinement is nextpnr's simulated annealing placer with a search
diameter of three tiles. Each move picks a bel for one cell within that cell's own
region and, if the bel is taken, swaps the two cells. The region of the cell swapped
out is never tested. A cell of another unit at row 84 could therefore take a link_left
bel on row 81 or 82 and move the LUT to row 84. Moves of carry chains and other
clusters test every cell they move, so only single cells can leave a region. This
was read from the nextpnr 0.11 placer sources and matches the run. It was not traced
inside the placer.

``fpga/flow/regions_restore.py`` now runs after placement (``--pre-route`` in
``full_run.sh``). For each side it moves every cell outside the rectangle to the
nearest free bel inside it where the slice stays legal, and it stops the run if there
is no such bel or if a cell of the side is still outside. It prints the number of cells
moved for each side, and ``full_run.sh`` fails a seed without both lines. The
rectangles, the fill limit and the check after routing are unchanged. The timing
estimate that nextpnr prints after placement is made before the restore, so a moved
cell is seen only by the router and the routed timing report.

``make place`` runs the same steps without routing, through
``fpga/flow/place_regions.py`` with ``--run``, and checks the placed design with
``scripts/placement_png.py --regions``. nextpnr skips the ``--pre-route`` hook when
``--no-route`` is given, hence the script.

Both netlists were placed on seed 1 with these steps at commit e3a6e29, one core
each. The 5618863 netlist placed as in the trial by every figure compared (the
wirelength after legalising, the refinement's cost at iteration 15 and the clock
estimates) and left the same LUT at X10/Y84. The netlist
of the current RTL no longer has that LUT, because the side reset is now the flop
``closed``, but the refinement pushed a LUT of link_right out in the same way::

   regions: link_left: moved prototype.subsystem.link_left.packer.side_reset_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1 from X10/Y84/SLICED.K1 back to X10/Y81/SLICED.K0
   regions: link_right: moved prototype.subsystem.link_right.closed_LUT4_C from X115/Y83/SLICED.K1 back to X115/Y75/SLICED.K1

.. list-table:: Seed 1 placed with the restore, not routed
   :header-rows: 1

   * - Netlist
     - Cells outside after the placer
     - Moved by
     - Region check (inside, outside)
   * - 5618863, 53,216 LUT4
     - 1 (link_left)
     - 3 rows
     - link_left 2,386, 0; link_right 2,353, 0; PASS
   * - e3a6e29, 50,795 LUT4
     - 1 (link_right)
     - 8 rows
     - link_left 2,403, 0; link_right 2,348, 0; PASS

The 5618863 run took 25 min 39 s and 2.3 GB. On the current netlist the refinement
took 811 s, and the placement estimates were link_left 123.53 MHz, link_right
129.48 MHz, core 48.51 MHz and eth_tx 119.56 MHz, both of the last two below target
as placement estimates often are. They were made before the restore.

The check still fails on a bad placement. Run on the trial's routed seed 1, it gives
the failure recorded above::

   placement_png: region link_left: 2385 cells inside columns 0 to 21, rows 57 to 82, 1 outside
   FAIL placement_png: 1 of 2 regions of fpga/flow/regions.py are empty or not kept

The restore alone, applied to that routed design and written out, brings the check
to 2,386 inside and 0 outside. With the restore's move step disabled on purpose, its
own final test stopped nextpnr (exit 125) on the same design::

   RegionError: link_left: prototype.subsystem.link_left.packer.side_reset_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1 is still at X10/Y84/SLICED.K1, outside the region

The summary test of ``full_run.sh``, run on the trial's ``nextpnr.out``, which has
no restore lines, reports the seed as failed.

What failed and what is open
----------------------------

- The region check after routing fails on seed 1 of the trial. One LUT of
  link_left's packer (its side reset logic) was swapped to row 84, two rows below the
  region, by the refinement placer (section Cell outside its region). The check stays
  as it is, so the trial counts as failed.
- The restore has been run on placed designs only. No whole-design run has been
  routed with it, so its effect on routed timing is not known. On the current
  netlist it moved a link_right LUT by 8 rows, because the nearer bels of the region
  were taken or left the slice illegal.
- A cell that the restore moves keeps the placer's position for every other cell,
  so the move is a repair, not a placement. The restore moves single cells only,
  which the refinement's swaps are. A cell of a carry chain or another cluster
  outside its region could be moved alone and break its cluster. Such a cell cannot
  leave by the mechanism described, but the restore does not test for it.
- link_right met 100 MHz with 0.40 ns of slack, less than the 1.22 ns of 62492cc
  seed 4. The core clock lost 3.8 MHz against 62492cc seed 1 and kept 1.82 ns.
- Seed 2 was still routing when this record was written (at 247,000 router
  iterations with 172,270 overused wires after 76 minutes of routing), so the
  release rule (the committed seed and one other) is not shown for this netlist.
- The picture above was drawn by the same run of ``scripts/placement_png.py``,
  which draws before it fails on the region check.
