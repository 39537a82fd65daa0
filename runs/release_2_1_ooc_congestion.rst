Release 2.1 RTL out of context and the congested nets of 4483d82
================================================================

Besides the HyperRAM sequencer's read hold (run record HyperRAM read hold), the RTL
of release 2.1 changed in three core units since 26e79f8. Admission counts the clock
budget at 26 clocks a burst (9b142e4), the token decoder's CRC cancel no longer tests
for a cleared line (84c2679), and the line sequencer drives STATUS bit 5 from the
top-of-form that starts a page to its page-done (38a0a40). Each unit's own
out-of-context target was run on seeds 1, 2 and 3, before on a worktree of 26e79f8
and after on commit 315839c, whose RTL is that of 4483d82. Yosys 0.69 and
nextpnr-ecp5 0.11.1 were used with ``--placer static`` at 66.7 MHz. Every run had a
build folder of its own, and six ran side by side:

.. code-block:: sh

   make -C tb/scheduler ooc SEED=<n> BUILD=<folder>
   make -C tb/decoder ooc SEED=<n> BUILD=<folder>
   make -C tb/bandstore ooc SEED=<n> BUILD=<folder>

A run took 231 s to 257 s for the scheduler, 48 s to 54 s for one decoder lane and
116 s to 176 s for the band store with the line sequencer, synthesis included. The
targets and the band store's wrapper are those of each commit, and the wrapper of
315839c brings the new STATUS bit out to a port, so its logic is kept.

Out-of-context timing
---------------------

.. list-table:: Maximum frequency in MHz against 66.7 MHz, seeds 1, 2, 3
   :header-rows: 1

   * - Unit
     - Before (26e79f8)
     - After (315839c)
   * - Scheduler (``rme_scheduler``)
     - 79.88, 80.63, 71.92
     - 77.14, 80.21, 79.52
   * - One decoder lane (``rme_decoder_lane``)
     - 73.52, 74.18, 71.55
     - 74.73, 73.09, 76.25
   * - Band store and line sequencer (``rme_sequencer_ooc``)
     - 76.51, 78.96, 77.33
     - 78.71, 76.69, 79.76

Every run met 66.7 MHz, the lowest at 71.55 MHz before and 73.09 MHz after. The
figures before the change repeat exactly those of a1c1d90 for the scheduler (run
record Scheduler with knockout groups, out of context) and of bd9dd9c for the decoder
lane (run record Decoder lane out-of-context timing), whose RTL 26e79f8 carries
unchanged, so the seeds can be compared one by one.

No worst path starts or ends in the changed logic. The scheduler's worst paths run
from the fetcher's row and header checks into its block store and lane output
registers, and on seed 3 after the change from the spoil unit into its report. The
decoder lane's run from the lane input into the tile line buffers' read enables and
the code buffer's read enable, and the band store's from the line sequencer into its
spoil status capture, before and after:

.. code-block:: text

   scheduler after, seed 1:  Info: Max frequency for clock 'clk': 77.14 MHz (PASS at 66.70 MHz)
                             Info: 3.56 ns logic, 9.40 ns routing
   scheduler before, seed 3: Info: Max frequency for clock 'clk': 71.92 MHz (PASS at 66.70 MHz)
                             Info: 3.90 ns logic, 10.01 ns routing
   lane after, seed 2:       Info: Max frequency for clock 'clk': 73.09 MHz (PASS at 66.70 MHz)
                             Info: 3.47 ns logic, 10.21 ns routing

.. list-table:: Cells of the Yosys synthesis and placed logic cells, before and after
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - TRELLIS_COMB
   * - Scheduler
     - 9,402 and 9,371
     - 2,191 and 2,202
     - 6,751 and 6,751
     - 15,362 and 15,357
   * - One decoder lane
     - 1,865 and 1,860
     - 309 and 309
     - 1,124 and 1,124
     - 2,967 and 2,962
   * - Band store and line sequencer
     - 6,234 and 6,232
     - 335 and 335
     - 2,071 and 2,071
     - 7,474 and 7,472

The scheduler's sum of three shifts for 26 clocks a burst takes 11 carry cells more
and 31 LUT4 fewer than that for 19. The other two units are smaller by a few LUT4,
within what ABC moves from one run to the next.

Router2 congestion of 4483d82
-----------------------------

``make congestion SEED=1`` ran on a checkout of 4483d82 from 21:27 UTC. It
synthesized the design (52,291 LUT4, 36,958 flip-flops), placed seed 1 without the
held band RAMs, as ``fpga/flow/congestion_run.sh`` always does, and routed with
router2 until its 5,400 s limit stopped nextpnr (exit 124) at 23:05. The overuse fell
to 20,916 wires at iteration 8 and then rose at every iteration to 29,210 at
iteration 19, the last one written, the same course as on every earlier netlist.

.. code-block:: text

   congestion: 63544 overused wire uses on 16313 nets
   congestion: net    73 prototype.subsystem.link_left.fifo.wr_data_LUT4_Z_10_C[1]
   congestion: net    70 prototype.subsystem.link_left.row_first
   congestion: net    62 prototype.subsystem.colors[2].merge.band_line[2].pipeline.merged_LUT4_Z_10_D[1]
   congestion: net    59 prototype.subsystem.seq_wr_addr[17]
   congestion: net    56 prototype.subsystem.seq_rd_addr[9]

The core reset no longer leads. The busiest net of the reset is one of the copies
of the synchronizer's last stage, 21st with 49 overused wires, and ``core_rst``
itself is 107th with 36. The six copies together have 221 overused wire uses, against
127 on the single net of d3d464e, so the reset's overuse is spread rather than
removed. The line sequencer's address bits are still among the most overused nets,
but not at the top: 8 of the 20 most overused nets and 19 of the first 50 are
address bits, at 53 to 59 overused wires, about half of the 108 to 120 of d3d464e.
The 72 address nets (four copies of the read and write addresses) carry 2,583
overused wire uses in all, against 1,947 on the 36 nets of d3d464e. The two nets
at the top now belong to link_left, which also takes 3.0% of the overuse. The
hottest tiles are still rows 64 to 87 around the band RAMs, led by columns 56 to 63
of rows 80 to 87 (3,114 overused wires, band store 397 cells, merge units 254, line
sequencer 97).

.. list-table:: Overused wire uses by unit and the most overused nets, router2
   :header-rows: 1

   * - Unit or net
     - d3d464e, seed 4, iteration 29
     - 4483d82, seed 1, iteration 19
   * - Merge units
     - 26,912 (36.7%)
     - 23,220 (36.5%)
   * - Band store
     - 19,868 (27.1%)
     - 20,137 (31.7%)
   * - Nets between the merge units and the band store
     - 12,708 (17.3%)
     - 10,705 (16.8%)
   * - Line sequencer
     - 1,520 (2.1%)
     - 1,915 (3.0%)
   * - The sequencer's write and read address nets
     - 1,947 (2.7%)
     - 2,583 (4.1%)
   * - link_left
     - 4,047 (5.5%)
     - 1,927 (3.0%)
   * - Decoder lanes
     - 3,857 (5.3%)
     - 1,426 (2.2%)
   * - Most overused reset net
     - 127, the first net
     - 49, the 21st net
   * - Most overused address bit
     - 120, the second net
     - 59, the fourth net

The two runs differ in seed, netlist and the number of iterations, and the overuse
of router2 grows with every iteration after the eighth, so only the ranks and the
shares compare well. Seed 1 of the full run of 14ef373 with the held band RAMs, which
has the same core except the STATUS bit, routed under router1 in 45 minutes, so this
run says where the router has to work hardest, not that the design fails to route.

Not run or not checked
----------------------

Only setup timing is reported out of context, and no hold was checked. The HyperRAM
sequencer was not run again here. The scheduler, decoder lane and band store were
not placed with the rest of the design for this record, and no full run of 4483d82
or later was made, so its whole-design timing is not known from this record. The
congestion run places without the held band RAMs of the full run, and only seed 1
was run. Why the address nets carry more overuse in all while each bit carries
about half, and why two link_left nets now lead, was not traced further.
