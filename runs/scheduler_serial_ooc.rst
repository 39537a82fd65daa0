Serial band fetcher, out of context
===================================

``rme_scheduler`` (admission, walker, band fetcher, spoil unit and the port 1 share)
was synthesized alone and placed and routed out of context on the LFE5U-85F-8BG756C
at 66.7 MHz, a third above the 50 MHz core clock, before and after the band fetcher
was reworked. The commands are those of the first scheduler run, with synthesis run
once and seeds 1, 2 and 3 placed side by side from the same netlist:

.. code-block:: sh

   yosys -p "read_verilog <rtl/scheduler/*.v> fpga/lib/rme_sram_1r1w.v;
             synth_ecp5 -nowidelut -top rme_scheduler -json scheduler.json; stat"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json scheduler.json \
       --out-of-context --freq 66.7 --placer static --seed <1, 2, 3> \
       --report report_seed<n>.json

The "before" run is commit 6aa5dd5 and the "after" run is commit fdb7556. Yosys 0.69
and nextpnr-ecp5 were run with ``TMPDIR=/tmp``.

Cause
-----

The scheduler used about 17,800 logic cells against its estimate of 3,000 LUTs, and
most of them were in the band fetcher. The fetcher kept every lane's descriptor
fields, mask and block lengths, lane cost and owed words in flip-flops, and each of
the eight lane output registers had its own multiplexer of five descriptor words,
read data, band end word and padding. Costs were added in eight 24-bit accumulators
and compared in a tree, and line block and mask lengths were read through 8-to-1
multiplexers at several indices. HyperRAM returns at most one word a cycle and every
word goes to one lane, so most of that state is needed one lane at a time.

Fix
---

The fetcher now keeps that state in small distributed RAMs and visits the lanes in
turn:

- Descriptor words leave through one visitor and a shared word bus. The first two
  words, the same in every lane, go to every waiting lane at once, and the rest go
  one lane at a time from the placement's first lane. Each lane output register now
  takes either the routed word or the shared word.
- Each placement's cost terms are added to its lanes one lane a cycle from a
  distributed RAM, and the busiest lane is found in eight cycles.
- The descriptor's block lengths, tile row and line, the line block lengths, the
  mask line lengths (kept by line, even and odd lines apart) and the tag queue are in
  distributed RAM. The segment length check runs as each mask length word passes.
- The next placement's header waits until the descriptors are out and the cost walk
  has ended, because it replaces what they read.

The stores are plain arrays of at most eight entries, not ``rme_sram_*`` macros,
because each is read in the cycle its address is formed. The cost in cycles and the
measured fetch times are derived in Sizes and margins, section Band fetcher. The
burst decision still checks all eight lanes in one cycle.

In the same change the lane code buffer registers its free-space output
(``lane_in_space``), which was the core clock's worst path in the whole-design runs.
That path is outside this out-of-context run. The argument that the registered value
never over-states the space is in Sizes and margins, section Lane code buffer.

Result
------

.. code-block:: text

   before, seed 1:  Info: Max frequency for clock 'clk': 72.70 MHz (PASS at 66.70 MHz)
   after,  seed 1:  Info: Max frequency for clock 'clk': 77.39 MHz (PASS at 66.70 MHz)
   after:           Info:        TRELLIS_COMB:   14980/  83640    17%
                    Info:        TRELLIS_RAMW:      71/  10455     0%

.. list-table:: Scheduler out of context, before and after
   :header-rows: 1

   * - Figure
     - Before (6aa5dd5)
     - After (fdb7556)
   * - LUT4 (Yosys)
     - 11,627
     - 9,204
   * - CCU2C (Yosys)
     - 2,447
     - 2,121
   * - TRELLIS_DPR16X4 (Yosys)
     - 0
     - 71
   * - TRELLIS_COMB (nextpnr)
     - 17,753
     - 14,980
   * - TRELLIS_FF
     - 7,649
     - 6,274
   * - DP16KD
     - 6
     - 6
   * - Fmax, seed 1
     - 72.70 MHz
     - 77.39 MHz
   * - Fmax, seed 2
     - 68.08 MHz
     - 79.08 MHz
   * - Fmax, seed 3
     - 68.32 MHz
     - 71.79 MHz

Every seed meets 66.7 MHz before and after. The worst path after the change is in
the fetcher on seeds 1 and 2 (12.92 ns and 12.65 ns, about 3.9 ns of logic, two
carry chains and then the lane output control; the net names after mapping do not
name the starting register) and in the spoil unit on seed 3 (13.93 ns, from its
registered lane input to a report capture enable, 11.56 ns of it routing).

What was changed on the way
---------------------------

The fetcher alone was synthesized after each step with ``synth_ecp5 -nowidelut -top
rme_scheduler_fetcher``. Every step passed the scheduler testbench.

.. list-table:: Fetcher alone, by commit
   :header-rows: 1

   * - Commit
     - Step
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
   * - 6aa5dd5
     - before
     - 8,093
     - 1,391
     - 4,800
     - 0
   * - 5eb511f
     - descriptor visitor, tag queue and descriptor store in RAM
     - 7,388
     - 1,391
     - 3,755
     - 33
   * - 721ef0e
     - cost walk, shared lane bus, first two words to every lane
     - 6,398
     - 1,172
     - 3,601
     - 39
   * - 636c5fb
     - line block length copies in RAM
     - 6,049
     - 1,172
     - 3,601
     - 49
   * - 77a10de
     - mask line lengths by line, segment check as lengths pass
     - 5,608
     - 1,081
     - 3,425
     - 71
   * - fdb7556
     - header and mask length words taken on ``head_valid``
     - 5,564
     - 1,081
     - 3,425
     - 71

The out-of-context run of 77a10de reached 76.16, 74.05 and 73.27 MHz with 8,897 LUT4
and 14,673 logic cells. Its seed 1 path ran from a lane output's valid through the
route decision and ``head_take`` into the cost store (13.13 ns). A header or mask
length word never goes to a lane, so those words are now taken on ``head_valid``,
which removes the lane's ready from the header parse and the stores. The netlist of
fdb7556 has 307 more LUT4 than that of 77a10de although the fetcher alone has 44
fewer, so the whole-scheduler count moves by a few hundred cells with ABC's mapping.

The registered free space adds 82 logic cells and 11 flip-flops to each decoder lane
(2,921 against 2,839 cells on seed 1 of the lane's own out-of-context run, 74.04 MHz
against 73.87 MHz before), about 660 cells over the eight lanes.

Rate
----

The scheduler testbench passed every case after each step, and the fetch times of
its busiest bands are compared in Sizes and margins, section Band fetcher. The
top-level testbench passed its 11 short scenarios on commits 636c5fb, 77a10de and
fdb7556, and the full masked256 case (four layers of masked 256-pixel objects, 2,048
lines at 7,375 lines a second) on commit 5573163 in 43 min:

.. code-block:: text

   peak 45057 clocks (41.5% of the band period)
   HyperRAM model: 105017 bursts, 20985 refresh collisions, 0 errors
   PASS tb_top clean

Every line of both sides equalled the model, and the largest trigger-to-line time
printed was 14.18 us (silicon 14.062 us). The dense and paint_order full cases were
not run.

Whole design
------------

``make synth pack`` on commit 5573163 (the RTL of fdb7556) gave 50,320 LUT4, 6,137
CCU2C, 627 DPR16X4, 36,029 flip-flops and 138 DP16KD, and packed into 69,981 of
83,640 slice logic cells (83%). The full run of commit 62492cc, whose RTL differs
from the "before" commit in four files by 13 lines, had 53,179 LUT4 and 72,552 cells
(87%). The whole design was packed only, not placed and routed.

Not met or not checked
----------------------

The scheduler still needs about 15,000 logic cells against the estimate of 3,000
LUTs, and the target stays missed. What remains in the fetcher is mostly serial
logic (the read planner, the header and mask checks with their CRC, the tag and burst
queues and the band figures) and the per-lane state that changes every cycle: the
reservation and free space of each lane, the owed mask and code words and the words
each lane took from the burst in flight. A serial burst decision was not tried.

The worst paths after the change were not pipelined further. Because the whole
design was not placed and routed with this change, the effect on the core clock's
free-space path is not measured. Only setup timing is reported, and hold was not checked. A
band at every budget at once (256 placements of eight lanes) was not simulated; the
derived bound for the visitor's cost is in Sizes and margins.
