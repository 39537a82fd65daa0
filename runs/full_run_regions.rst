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

What is open
------------

Routing had not finished when this record was written, 85 minutes into the run.
Seed 1 was at 486,000 router iterations with 28,941 overused wires, and seed 2 at
214,000 iterations with 185,387, about half the rate of the 62492cc run on a less
loaded machine. So the routed frequencies, the hold result, the crossing check,
the region check on the routed design and the placement picture are not yet
known, and it is not yet shown that link_left and link_right meet 100 MHz after
routing. The core clock's placement estimate on seed 1 is 4 MHz below that of
62492cc seed 1, which may cost core margin.
