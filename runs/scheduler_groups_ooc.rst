Scheduler with knockout groups, out of context
==============================================

``rme_scheduler`` was synthesized alone and placed and routed out of context on the
LFE5U-85F-8BG756C at 66.7 MHz, before and after the knockout groups were added to
admission, walker and band fetcher. The "before" run is release 1.1 (929aae4) and the
"after" run is a1c1d90. Both were taken from the commit with ``git archive``, so no
file was uncommitted. Synthesis ran once for each, and seeds 1, 2 and 3 were placed
side by side from the same netlist, one thread each, with Yosys 0.69 and nextpnr-ecp5
0.11.1 and ``TMPDIR=/tmp``:

.. code-block:: sh

   yosys -p "read_verilog <rtl/scheduler/*.v> fpga/lib/rme_sram_1r1w.v;
             synth_ecp5 -nowidelut -top rme_scheduler -json scheduler.json; stat"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json scheduler.json \
       --out-of-context --freq 66.7 --placer static --seed <1, 2, 3> --threads 1 \
       --report report_seed<n>.json

Synthesis took about 40 s and the three seeds about 2 minutes. The 929aae4 figures
are those of 3f5dc7c in Scheduler area, whose scheduler RTL is the same.

What changed
------------

Admission keeps the group table of header word 6 with the admitted page, and its
zero-bit test of a record now includes the two group refusals. The walker works out
each placement's clear set and keeps it in four more bits of the active-list entry,
so the list RAM is 512 x 188 bits instead of 512 x 184. It still maps to six DP16KD in
36-bit-wide blocks. The fetcher sends the clear set in descriptor word 0 and counts
the colors of enables | clear in the per-column term of the lane cost.

Result
------

.. list-table:: Scheduler out of context, before and after
   :header-rows: 1

   * - Figure
     - 929aae4 (release 1.1)
     - a1c1d90 (knockout groups)
     - Change
   * - LUT4
     - 9,232
     - 9,402
     - +170
   * - CCU2C
     - 2,199
     - 2,191
     - -8
   * - TRELLIS_DPR16X4
     - 71
     - 71
     - 0
   * - DP16KD
     - 8
     - 8
     - 0
   * - TRELLIS_COMB
     - 15,212
     - 15,362
     - +150
   * - TRELLIS_FF
     - 6,684
     - 6,751
     - +67
   * - Fmax, seed 1
     - 76.76 MHz
     - 79.88 MHz
     -
   * - Fmax, seed 2
     - 78.36 MHz
     - 80.63 MHz
     -
   * - Fmax, seed 3
     - 77.68 MHz
     - 71.92 MHz
     -

.. code-block:: text

   a1c1d90, seed 3:  Info: Max frequency for clock 'clk': 71.92 MHz (PASS at 66.70 MHz)
                     Info: 3.90 ns logic, 10.01 ns routing
   a1c1d90:          Info:         TRELLIS_COMB:   15362/  83640    18%
                     Info:           TRELLIS_FF:    6751/  83640     8%

Every seed meets 66.7 MHz. On every seed of both commits the worst path is the same
one, from the tile-row header check (the sum of the line block lengths compared with
the row length in word 0) through the header fault to a lane output register. It
carries no group or clear logic. Its logic delay stayed between 3.85 and 3.96 ns, and
seed 3 of a1c1d90 lost 5.8 MHz to 1.1 ns more routing on that path, so the drop is
placement, not the change. Of the 67 added flip-flops, 64 are the new registers: the
group table of each admitted page and of the page under admission (36), the walker's
copy of it (12), and the clear set in the two entry copies of the walker and the two
of the fetcher (16).

Not checked
-----------

Only setup timing is reported, and hold is not checked out of context. The scheduler
was not placed with the rest of the design here, so the change's share of the whole
design's logic cells is not measured by this run.
