Sizes and margins
=================

The sizes of the subsystem follow from the line rate, the formats and the per-band
budgets of the specification. This section derives each size and margin from them.
Where the bit-exact model has generated a case, its measured figures are given next
to the derivation, with the case named. Every case below uses seed 1, and you can
regenerate its ``summary.txt`` with ``rme_casegen --manifest
tests/cases/<case>/case.txt --out <folder>``.

Line and band periods
---------------------

The prototype prints 7,375 lines a second with a 50 MHz core. Silicon prints 59,000
lines a second with a 400 MHz core, so both take the same number of core cycles a
line. The HyperRAM runs at 100 MHz in both.

.. list-table:: Periods
   :header-rows: 1

   * - Figure
     - Prototype
     - Silicon
   * - Line period
     - 135.59 us
     - 16.95 us
   * - Core cycles a line
     - 6,779.66 (deadline 6,779)
     - 6,779.66 (deadline 6,779)
   * - Band period (8 lines)
     - 1,084.75 us
     - 135.59 us
   * - Core cycles a band
     - 54,237
     - 54,237
   * - HyperRAM clocks a line
     - 13,559
     - 1,695
   * - HyperRAM clocks a band
     - 108,474
     - 13,559

Note that every HyperRAM figure below holds for the prototype only. A silicon band
lasts 13,559 HyperRAM clocks at 100 MHz, which is less than either design case needs
(see HyperRAM time per band), so silicon needs an object cache with at least four
times the bandwidth.

Decoder lanes
-------------

Four layers over every pixel give 8,192 x 4 layers x 4 colors x 2 bits = 262,144
decoded bits a line. Each lane decodes one band line, so it has one band period for
them: 262,144 / 54,237 = 4.83 bits a core cycle (242 Mb/s in the prototype), and the
eight lanes together 1.93 Gb/s. A lane emits at most one group of 8 pixels (16 bits)
a cycle, so decoding alone takes 262,144 / 16 = 16,384 cycles.

The budget figure is the specification's lane cost. A full-width placement has 32
tile columns, so its cost is 16 + 4 colors x 32 x (256 / 8 + 6) = 4,880 cycles. A
256-pixel masked placement has one tile column and a mask term of runs + ceil(256 /
32) + 8. An elliptical mask line has at most three runs, padded to four (8 bytes), so
the cost is at most 16 + 20 + 4 x 38 = 188 cycles.

.. list-table:: Busiest lane a band, design cases
   :header-rows: 1

   * - Case
     - Placements a band line
     - Lane cycles
     - Share of the band
     - Measured (case)
   * - Four full-width layers
     - 4
     - 19,520
     - 36.0%
     - 19,520 in every band (dense)
   * - Four layers of 256-pixel masked objects
     - 128
     - 24,064
     - 44.4%
     - 23,910 to 24,064 (masked256)
   * - Budget
     -
     - 48,000
     - 88.5%
     -

Head links
----------

Each lane runs at 400 Mb/s, so one 16-bit slot takes 40 ns. A side carries 4,096
pixels x 4 colors x 2 bits = 32,768 bits (2,048 words) a line on six lanes.

.. list-table:: Head link frame
   :header-rows: 1

   * - Figure
     - Value
   * - Side rate (6 lanes)
     - 2.4 Gb/s, 4.8 Gb/s for both sides
   * - Silicon pixel rate (59,000 x 8,192 x 4 x 2)
     - 3.87 Gb/s, 81% of the 4.8 Gb/s
   * - Pixel time of one side (2,048 / 6 = 341.3 slots)
     - 13.65 us
   * - Payload (2,048 words and 4 zero words, 6 a slot)
     - 342 slots
   * - Framing (start, header, 2 CRC slots)
     - 4 slots
   * - Frame
     - 346 slots, 13.84 us
   * - Frame with the minimum idle (4 slots)
     - 350 slots, 14.00 us
   * - Framing overhead with the idle (350 - 341.3 slots)
     - 8.7 slots, 0.35 us, 2.5%

A side starts its frame once the header row and the first payload row are in its
FIFO, at most 0.13 us after the first row is written (measured by the link side
testbench). Silicon reads a line from the band store in 512 cycles (1.28 us), far
faster than the link drains it, so the frame ends 0.13 + 13.84 = 13.97 us after the
first row. That leaves 2.98 us of the 16.95 us silicon line period. A side that
waited for the whole line would end at 1.28 + 0.13 + 13.84 = 15.25 us and keep
1.70 us.

In the prototype the line read takes 512 cycles at 50 MHz (10.24 us), so the
sequencer writes a side at 128 bits every 40 ns (3.2 Gb/s) against the 2.4 Gb/s that
the link drains. The FIFO therefore never runs dry during a frame.

HyperRAM time per band
----------------------

A read burst costs the specification's read cost at R = 11 (20 clocks, or 26 at
doubled latency) plus one clock for every 2 bytes. A write burst costs 13 or 19 clocks
plus its data. Reads and bytes follow the specification's fetch rules. The derivation
assumes 4:1 compression, so a 256-pixel tile line of 64 bytes codes to 16 bytes, and
it uses these sizes:

- a tile-row header of 16 lines: 8 x 16 + 8 = 136 bytes, one burst,
- a line block of a full-width placement: 4 colors x 32 columns x 16 = 2,048 bytes,
  so the 8 lines of a band are 16,384 bytes in 32 bursts,
- a line block of a 256-pixel placement: 64 bytes, so 512 bytes a band in one burst,
- a mask chunk of 8 elliptical lines: 24 + 8 x 8 + 4 = 92 bytes, one burst,
- the walker's budget entry (16 bytes, one burst) in every band, and the records of
  the placements that start in the band (24 bytes each, 96 bytes or 3,072 bytes when
  all four or all 128 start).

A band lies in one tile row of an object when the object's y is a multiple of 8.
Otherwise every second band straddles two tile rows and makes two header reads and
two line-block reads for that placement. The worst band is a straddling band in
which every placement also starts.

.. list-table:: HyperRAM time per band, derived at 4:1
   :header-rows: 1

   * - Case
     - Bursts
     - Bytes
     - Clocks at 20
     - Clocks at 26
   * - Four full-width layers, y a multiple of 8
     - 134
     - 66,192
     - 35,776 (33.0%)
     - 36,580 (33.7%)
   * - Four full-width layers, straddling band
     - 138
     - 66,736
     - 36,128 (33.3%)
     - 36,956 (34.1%)
   * - 128 masked 256-pixel placements, y a multiple of 8
     - 391
     - 97,808
     - 56,724 (52.3%)
     - 59,070 (54.5%)
   * - 128 masked 256-pixel placements, straddling band
     - 647
     - 115,216
     - 70,548 (65.0%)
     - 74,430 (68.6%)
   * - Budget
     - 1,280
     - 131,072
     -
     - 81,355 (75.0%)

Every row fits the budgets. The first budgets (1,024 bursts, 98,304 bytes and 65,084
clocks) refused the masked design case with straddling bands, which is why they were
raised. The worst band of that case in theory is the one where one row of stacked
objects ends and the next starts, with 256 placements, 775 bursts, 118,800 bytes and
79,550 clocks (73.3%), which uses the whole placement budget and leaves 1,805 clocks
of the clock budget. At release 2.0's 19 clocks a burst the same band took 74,125
clocks. The model's cases compress differently from 4:1:

.. list-table:: HyperRAM time per band, measured by the model
   :header-rows: 1

   * - Case
     - Bands
     - Bursts
     - Bytes
     - Busiest band at 20
     - Busiest band at 26
   * - dense (four full-width layers)
     - 1,024
     - 157 to 161
     - 76,656 to 79,584
     - 43,012 (39.7%)
     - 43,978 (40.5%)
   * - masked256 (128 masked 256-pixel placements)
     - 256
     - 385 to 391
     - 68,924 to 76,644
     - 46,022 (42.4%)
     - 48,332 (44.6%)
   * - masked256_worst, band 1 (the masked case's worst band)
     - 2
     - 775
     - 80,212
     - 55,606 (51.3%)
     - 60,256 (55.5%)

The model's figures are from ``rme_casegen`` at commit 05a57d1 with the seed of each
manifest (the ``cases`` target of the model build for dense and masked256, the
committed summary for masked256_worst).

HyperRAM efficiency of the print reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give HyperRAM 140 MB/s at 70% efficiency, that is 70% of its
200 MB/s peak. The efficiency of the reads that printing issues is the share of their
clocks that carry data, bytes / 2 over the band's clocks at 26 clocks a burst. The
full-width layers read long line blocks in 512-byte bursts, and the masked layers
read many short headers, mask chunks and line blocks.

.. list-table:: Efficiency of the print reads at doubled latency, derived at 4:1
   :header-rows: 1

   * - Band
     - Data clocks
     - Clocks at 26
     - Efficiency
     - Rate while reading
   * - Four full-width layers, y a multiple of 8
     - 33,096
     - 36,580
     - 90.5%
     - 181 MB/s
   * - Four full-width layers, straddling band
     - 33,368
     - 36,956
     - 90.3%
     - 181 MB/s
   * - 128 masked 256-pixel placements, y a multiple of 8
     - 48,904
     - 59,070
     - 82.8%
     - 166 MB/s
   * - 128 masked 256-pixel placements, straddling band
     - 57,608
     - 74,430
     - 77.4%
     - 155 MB/s
   * - The masked case's worst band in theory
     - 59,400
     - 79,550
     - 74.7%
     - 149 MB/s

Every design band at 4:1 reads at more than 70% efficiency, so the requirements'
140 MB/s holds for the reads that printing issues, with the least margin in the
masked case's worst band. Its efficiency was 80.1% at 19 clocks a burst. Download
writes of 512 bytes at doubled latency (19 + 256 clocks) run at 93.1%.

The model's objects compress less evenly than 4:1, and its masked bands read fewer
bytes in as many bursts, so their efficiency is lower:

.. list-table:: Efficiency of the print reads at doubled latency, measured by the model
   :header-rows: 1

   * - Band
     - Data clocks
     - Clocks at 26
     - Efficiency
     - Rate while reading
   * - dense, busiest band (161 bursts, 79,584 bytes)
     - 39,792
     - 43,978
     - 90.5%
     - 181 MB/s
   * - masked256, least efficient band (385 bursts, 68,924 bytes)
     - 34,462
     - 44,472
     - 77.5%
     - 155 MB/s
   * - masked256_worst, band 1 (775 bursts, 80,212 bytes)
     - 40,106
     - 60,256
     - 66.6%
     - 133 MB/s

Band 1 of ``masked256_worst`` and of ``spot_masked256_worst`` reads at 66.6%, below
the requirements' 70%, so the 140 MB/s statement does not hold for that band's burst
mix (it held at 19 clocks a burst, 73.1%). The band still needs only 55.5% of its
period and stays within the clock budget, so nothing is refused or late because of
it, but HyperRAM delivers 133 MB/s while it reads that band.

Finish figure per band
----------------------

A band's lanes must finish within one band period of the moment they can start it,
because band b is merged while band b - 1 is sent and its first line leaves on the
trigger 8 lines after band b - 1's first line. The band period at 7,375 lines a
second is 8 x 50 MHz / 7,375 = 54,237 core cycles. The specification's finish figure
counts the reads, the fetcher's waits and the lanes' own work, so its limit keeps back
only what it leaves out:

.. list-table:: Finish limit
   :header-rows: 1

   * - Item
     - Core cycles
   * - Band period
     - 54,237
   * - A burst of another port already on the device, at the read cost (26 + 512 / 2
       = 282 clocks), counted by the figure as well and kept as margin
     - 141
   * - 100 ppm between the core clock and the encoder over a band
     - 6
   * - Spare
     - 90
   * - Limit
     - 54,000

Because the busiest lane may take 48,000 cycles, a band at the lane budget leaves 6,000
cycles, of which the phase tracking allowance takes 1,362, for the reads that come
before its first placement's lines and for waits on lane room. The budget pages at the
bursts, bytes and clock budgets come within 3,068, 6,677 and 216 cycles of the limit.
The cases below were expanded by the model at commit 05a57d1 with the seed of their
manifest, with one other-port burst of 538 clocks at each long wait (see below) and
the phase tracking allowance of 2,724 clocks (1,362 cycles) at each band start, which
the specification's finish figure derives.

.. list-table:: Finish figure, measured by the model
   :header-rows: 1

   * - Case
     - Busiest lane
     - Clocks at 26
     - Finish figure
     - Outcome
   * - dense (four full-width layers, 1,024 bands)
     - 19,520
     - at most 43,978
     - 43,756 to 44,540
     - admitted
   * - masked256 (256 bands)
     - at most 24,064
     - at most 48,332
     - 28,916 to 30,846
     - admitted
   * - budget_limit, page at the burst budget, band 2
     - 8,949
     - 67,562
     - 50,932
     - admitted
   * - budget_limit, page at the bytes budget, band 2
     - 10,681
     - 80,720
     - 47,323
     - admitted
   * - budget_limit, page at the clock budget, band 2
     - 11,005
     - 81,354
     - 53,784
     - admitted
   * - starved_lane, page 1 (a literal layer, one flat layer)
     - 9,872
     - at most 41,110
     - at most 27,758
     - admitted
   * - starved_lane, page 2 (a literal layer, eight flat layers)
     - 44,032
     - at most 57,644
     - 61,988 in band 0
     - refused, finish
   * - late_band (40 masked literal objects, eight flat layers)
     - 46,560
     - at most 74,208
     - above 65,535 in band 0
     - refused, finish

The case generator solves each budget page anew. Release 2.0's page at the burst
budget had a figure of 52,417 cycles with 1,280 bursts in band 2, all of them on the
band's path, so 3.5 more cycles for each burst put it over the limit, and no mix of
the earlier items reached the clock budget within the limit either. The generator now
builds its split items (16-pixel objects that straddle two tile rows) from objects
stored with color 0 alone, which the items only enable, so their line blocks are a
quarter of the size, and its heavy items 1,024 pixels wide, whose segments fit two
at a time in a lane's code buffer and so never wait for lane room. The page at the
clock budget has 81,354 clocks, the largest figure a band can have within the budget
(Specification, Per-band admission budgets).

The dense case waits on lane room more than on reads: a full-width segment takes
about 680 words, so the next layer's line can be held only once the lane has finished
the layer before it. In the starved pages every lane waits for its own line of each
literal object while the seven other lines are read, which is why page 1's figure is
two and a half times its busiest lane.

The late_band page is within every other budget but cannot be printed at rate. Its 40
masked objects and the walker's reads take at least 25,804 cycles at single latency,
counted without the read end hold so that the bound holds at any round trip, before
the flat layers' line blocks arrive, and the 8 flat layers then need at least 8 x
4,096 cycles of decoding on each lane, so a band with nothing fetched ahead takes at
least 58,572 cycles against the 54,237 of the band period. The case generator checks
this lower bound before it writes the case.

Other ports' bursts in the fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter lets a download write or an admission read start only while the band's
fetcher and walker are in a long wait, with one such burst on the device and at most
one behind it while a page is admitted or fetched (the specification's finish figure
gives the rule). A 128-word write at doubled latency takes 19 + 256 = 275 clocks and
also holds the arbiter for its 128 data words first, and a 128-word read takes
26 + 256 = 282 clocks, so a burst of each kind taken in one gap can delay the next read
by up to 256 + 275 + 282 = 813 clocks. The table below gives the finish figure with
each exposed read delayed by a whole burst. It was made at release 2.0's 19 clocks a
burst, when a burst of each kind took 275 clocks, with the model's ``FinishGaps``
accounting switched on in a copy of the page builder at commit 243bd1b, with each
case's manifest seed, and the case generator's own budget check. It has not been made
again at the read cost. The last column was the model's default from commit f329810
on, and it matched the figures of that time.

.. list-table:: Finish figure with other ports' bursts
   :header-rows: 1

   * - Case
     - As committed
     - Every gap, 275 clocks
     - Every gap, 806 clocks
     - Long waits only, 531 clocks
   * - dense, every band
     - 40,500 to 41,270
     - 41,737 to 42,507
     - not run
     - 41,827 to 42,597
   * - masked256, every band
     - 25,669 to 27,599
     - 61,006 to 62,936, refused
     - not run
     - 26,200 to 28,130
   * - budget_limit, lane page
     - 49,385
     - 49,905
     - 50,967
     - 49,916
   * - budget_limit, placement page
     - 28,569
     - above 65,535, refused
     - above 65,535, refused
     - 29,100
   * - budget_limit, largest of the five pages
     - 53,715
     - not reached
     - not reached
     - 52,807
   * - starved_lane, page 1
     - 25,319
     - 28,043
     - 33,353
     - 25,850

The table leaves out the phase tracking allowance, which added 1,187 cycles to every
figure from commit c0c8f0e on (1,362 at the read cost). The case generator solves each
budget page anew, so the pages behind the last column are not the same placements as
the committed ones. With every gap exposed, the generator stops at the placement page,
so the later budget pages were not built. The last column counts one burst in flight
(256 clocks of write data and one 275-clock burst) at the band start, ahead of the
first placement and at every wait for lane room, which is what the arbiter's rule lets
in. Plain fixed priority, the first two columns, would put the masked design case and
the placement budget page over the limit.

Spot layers
-----------

A spot layer is a knockout placement that enables one color and clears the other three
through its knockout group. The specification's lane cost counts a cleared color
exactly as a decoded one, 256 / 8 + 6 = 38 cycles a tile column, and still counts its
block in the disabled term, because the lane passes over it in the line block. A
full-width four-color layer costs 16 + 4 x 32 x 38 = 4,880 cycles. A full-width spot
layer of an ordinary four-color object at 4:1 does not decode three blocks of 512 bytes
on each line, so it costs

    16 + 4 x 32 x 38 + ceil(3 x 512 / 4) = 4,880 + 384 = 5,264 cycles.

A 256-pixel masked spot layer costs 188 + ceil(3 x 16 / 4) = 200 cycles, against 188
for a process layer. An object that is only ever placed as a spot can be stored with
empty blocks in its other colors, because a block that is not decoded is never
checked. Its spot layer then costs 4,880 cycles, like a process layer, and its line
blocks are a quarter of the size.

.. list-table:: Busiest lane a band, spot design cases at 4:1
   :header-rows: 1

   * - Case
     - Placements a band line
     - Lane cycles
     - Share of the band
     - Margin to 48,000
   * - Four full-width process layers
     - 4
     - 19,520
     - 36.0%
     - 28,480
   * - Four full-width spot layers
     - 4
     - 21,056
     - 38.8%
     - 26,944
   * - Four full-width spot layers, empty blocks in the cleared colors
     - 4
     - 19,520
     - 36.0%
     - 28,480
   * - Four layers of 256-pixel masked process objects
     - 128
     - 24,064
     - 44.4%
     - 23,936
   * - Four layers of 256-pixel masked spot objects
     - 128
     - 25,600
     - 47.2%
     - 22,400

Clears read nothing, and the fetcher reads every color's block of a line block, so a
spot layer of an ordinary object reads exactly what a process layer reads. The rows of
HyperRAM time per band hold unchanged for the spot versions of both design cases. Four
full-width spot layers of objects with empty blocks read 136 + 4,096 bytes a band each
in 9 bursts, which with the walker's reads makes 38 bursts, 17,040 bytes and 9,508
clocks at doubled latency (8.8% of the band).

The finish figure of four full-width layers follows from the specification's steps.
A lane's segment of 517 words does not fit beside the one before it in the 1,018-word
code buffer, so each placement waits until lane 7, whose line comes last in the
contiguous read, has finished the placement before. In a band in which all four layers
start, with y a multiple of 8, the figure counts these HyperRAM clocks:

- 4,168 clocks up to the first placement's line blocks: the phase tracking allowance
  (2,724), the other ports' burst at the band start and again ahead of the first
  placement (2 x 538), the budget entry (34), four records at 10 cycles each (80), two
  turnarounds (96), the set-up (16) and the tile-row header with its turnaround
  (94 + 48),
- 9,024 clocks of line blocks for each placement (32 bursts of 26 clocks and 16,384
  bytes at 2 a clock),
- 744 clocks from a lane 7 finish to the next placement's line blocks (turnaround 48,
  set-up 16, the other ports' burst 538 and the header 142),
- twice the lane cost of each placement on lane 7.

That is 4,168 + 3 x 744 + 4 x 9,024 + 8 x cost = 42,496 + 8 x cost clocks, so the
figure is 21,248 + 4 x cost + 64 = 21,312 + 4 x cost core cycles. It comes to 40,832
cycles for process layers and 42,368 for spot layers, 11,632 below the 54,000 limit.
A straddling band reads one more header for each placement and adds 284 cycles.

The masked design case is set by its reads. Each placement takes 512 clocks of set-up
(16), header (142), mask chunk (26 + 46) and line blocks (26 + 256), against 2 x 200
= 400 clocks of spot lane work, so every lane keeps up with the reads. A segment is 23
words, and the lane's room never runs out. After 6,490 clocks of start (the allowance,
two other ports' bursts, the budget entry, 128 records at 10 cycles each, which is
longer than their 1,692-clock read, and two turnarounds), the figure is the end of the
reads plus the last placement's work, rounded up to whole cycles, and the band end:
(6,490 + 128 x 512 + 400) / 2 + 64 = 36,277 cycles. Process layers give 36,265. A
straddling band takes 680 clocks for each placement (two headers and two line block
reads) and gives 47,029 cycles.

The worst band of the masked case is the one where one row of stacked 12-line objects
ends after the band's fourth line and the next row starts on its fifth, so that 128
placements feed lanes 0 to 3 and 128 feed lanes 4 to 7, each with a 104-byte header,
a 60-byte mask chunk and four 64-byte lines. The chunk holds only the four lines of
the placement that fall in the band (24 + 4 x 8 + 4 bytes). When the ending row comes
first in paint order, lanes 4 to 7 receive their first line only after the ending
row's reads, and their 128 placements of lane work then take longer than the reads
that are left. The spot layers' 12 extra cycles a placement therefore show in full,
1,536 cycles, and this band leaves the smallest margin of the spot design cases. The
figures of this band are computed with the model's finish figure (``finish_cycles``
in the page builder) on the band given directly as these placements, and the case
generator does the same for ``spot_masked256_4to1`` (below), whose objects encode to
exactly 4:1. The same function gives every other figure in the table below from the
same placement sizes, and it matches the sums above. As in HyperRAM time per band,
every placement starts in the band, except in the worst band, where the 128
placements of the next row start.

Note that the worst band was first derived with the 92-byte chunk of an eight-line
band, which gave 51,493 and 53,029 cycles and a margin of 971 with the ending row
first, and 50,985 and 50,997 with the rows alternating (49,953, 51,489 and 2,511 at
release 2.0's 19 clocks a burst). Those figures count 32 bytes a placement that the
band does not read.

.. list-table:: Finish figure, spot design cases at 4:1
   :header-rows: 1

   * - Case
     - Process layers
     - Spot layers
     - Spot margin to 54,000
   * - Four full-width layers, y a multiple of 8
     - 40,832
     - 42,368
     - 11,632
   * - Four full-width layers, straddling band
     - 41,116
     - 42,652
     - 11,348
   * - Four full-width spot layers, empty blocks in the cleared colors
     -
     - 22,796
     - 31,204
   * - 128 masked 256-pixel placements, y a multiple of 8
     - 36,265
     - 36,277
     - 17,723
   * - 128 masked 256-pixel placements, straddling band
     - 47,017
     - 47,029
     - 6,971
   * - Worst band, the ending row first in paint order
     - 50,461
     - 51,997
     - 2,003
   * - Worst band, the two rows alternating in paint order
     - 48,937
     - 48,949
     - 5,051

Both spot design cases fit the lane budget with more than 22,000 cycles to spare and
the finish limit with at least 2,003 cycles. At release 2.0's 19 clocks a burst the
worst band kept 3,543 cycles, and the longer reads take 1,540 of them. The derivation
assumes 4:1 compression, and the model's spot cases are sized from their real bytes.
The table below gives them as generated by ``rme_casegen`` at commit 05a57d1 with the
seed of their manifest (the ``cases`` target of the model build for ``spot_dense``
and ``spot_edges``, the committed summaries for the two masked cases), and
``spot_masked256_4to1`` at commit cbc23f8.

.. list-table:: Spot cases, measured by the model
   :header-rows: 1

   * - Case
     - Bands
     - Busiest lane
     - Bursts
     - Bytes
     - Busiest band at 26
     - Finish figure
     - Outcome
   * - spot_dense (four full-width spot layers over every pixel)
     - 1,024
     - 21,387 to 21,492
     - 157 to 161
     - 76,656 to 79,584
     - 43,978 (40.5%)
     - 45,470 to 46,315
     - admitted
   * - spot_edges (groups across tile edges under masks, overprint between)
     - 128
     - 4,880 to 8,028
     - 10 to 55
     - 4,248 to 19,216
     - 11,038 (10.2%)
     - 8,119 to 11,299
     - admitted
   * - spot_masked256 (the masked design case as spot layers)
     - 256
     - 25,059 to 25,526
     - 385 to 391
     - 68,924 to 76,644
     - 48,332 (44.6%)
     - 28,939 to 30,865
     - admitted
   * - spot_masked256_worst, band 1 (the worst band, the ending row first)
     - 2
     - 25,405
     - 775
     - 80,212
     - 60,256 (55.5%)
     - 48,938
     - admitted
   * - spot_masked256_4to1 (the masked design case at exactly 4:1, every third band
       the worst band)
     - 256
     - 25,600
     - 385 to 775
     - 89,616 to 110,608
     - 75,454 (69.6%)
     - 34,229 to 51,997
     - admitted

The spot_dense layers place the objects of dense with every color block stored, so
its bursts and bytes are those of dense in every band. Its busiest lane is 1,972
cycles above dense's 19,520, which is the lanes passing over the three cleared colors'
blocks, and its largest finish figure is 1,775 cycles above dense's 44,540. It leaves
26,508 cycles of the lane budget and 7,685 cycles of the finish limit.

The masked cases place the objects and masks of ``masked256`` and ``masked256_worst``
with every placement a knockout spot placement. Each placement enables one color
chosen at random and names a group that clears the other three, so every placement
has three clears. The table of word 6 is {0, 1, 2, 3} for group 1, {0, 1, 2} for group
2 and {1, 2, 3} for group 3, and colors 1 and 2 can only use group 1. The reads and
bytes of every band are those of the process case. The busiest lane of
``spot_masked256`` is 1,462 cycles above the 24,064 of ``masked256`` and leaves
22,474 cycles of the lane budget. Its largest finish figure is only 19 cycles above
the 30,846 of ``masked256``, because the case is set by its reads, as derived, and it
leaves 23,135 cycles of the finish limit.

``spot_masked256_worst`` differs from ``masked256_worst`` in its paint order as well.
The ending row takes paint orders 0 to 3 and the starting row 4 to 7, which is the
derived worst order, while ``masked256_worst`` paints the two rows layer by layer
(42,913 cycles in band 1). Its band 1 figure of 48,938 cycles leaves 5,062 cycles of
the finish limit. That is 3,059 cycles less than the derived 51,997, because the
model's objects compress to 80,212 bytes in the band against 110,608 bytes at 4:1
and the lane work is 25,405 cycles against 25,600. Band 0, in which all 128
placements of the ending row start, has the busiest lane of the case, 25,550 cycles,
with a finish figure of 29,277.

``spot_masked256_4to1`` is built to the derivation's sizes instead. Every tile line
of its 256-pixel objects is seven flat runs that encode to exactly 16 bytes a color,
every mask line has three runs in 8 bytes, and its objects are 12 lines high, so the
tile-row header has 104 bytes. The rows of four layers are painted row by row, and
every third band holds the ending row's last four lines and the next row's first
four, the ending row first. Each of these 85 bands has the derived figures exactly:
775 bursts, 110,608 bytes, 25,600 lane cycles on every lane and a finish figure of
51,997 cycles, 2,003 under the limit. The generator computes the figure from the
design sizes alone and refuses the case unless every such band matches it.

CTest expands ``spot_masked256`` and ``spot_masked256_worst`` at full size and
compares them with their committed summaries (``case_spot_masked256`` and
``case_spot_masked256_worst`` in ``make model-test``). It expands
``spot_masked256_4to1`` at 24 lines (``case_spot_masked256_4to1_worst``, compared)
and at 48 lines. The generator refuses to write any of them when a band is over a
budget or its finish figure, and it checks every line against the merge computed from
the rasters. The top-level testbench prints ``spot_masked256_worst`` and
``spot_masked256_4to1_worst`` in ``make -C tb/top ci`` and ``spot_masked256_4to1``
in ``make full`` (``full_spot_masked256_4to1``), each with every band against its
finish figure. It has no run of ``spot_masked256``.

.. list-table:: Worst band of the masked spot design case, derived and generated
   :header-rows: 1

   * - Case
     - Bytes in the band
     - Busiest lane
     - Finish figure
     - Finished at the top level
   * - Derived at 4:1 (this section)
     - 110,608
     - 25,600
     - 51,997
     -
   * - ``spot_masked256_4to1_worst``, band 1
     - 110,608
     - 25,600
     - 51,997
     - 39,475 cycles
   * - ``spot_masked256_worst``, band 1
     - 80,212
     - 25,405
     - 48,938
     - at least 5,913 cycles inside the figure

The top-level figures come from ``make -C tb/top spot_masked256_4to1_worst`` and
``make -C tb/top spot_masked256_worst`` on commit acf48ca (seed 1).
The RTL finishes band 1 of ``spot_masked256_4to1_worst`` 12,522 cycles inside its
figure. The figure bounds the band from the specification's lane cost, read cost and
allowances, each taken in full, and is not a prediction of the RTL's time.

The whole case ran in the full run of commit acf48ca with the plusargs of ``make
full`` (314.9 ms simulated). It passed with every one of its 2,048 lines equal to the
model and 256 of 256 bands measured. The 85 worst bands finished in 31,535 to 39,479
cycles against their figure of 51,997, and the smallest margin of the page was 5,846
cycles (band 0).

Downloads
---------

Downloads get the HyperRAM time that printing leaves. A 1,024-byte object data frame
is written in two 512-byte bursts, 2 x 19 + 512 = 550 clocks at doubled latency, so
HyperRAM writes 1.86 bytes a clock (186 MB/s) when it does nothing else. Ethernet
delivers at most 1,024 data bytes in 1,078 byte times (preamble, headers, FCS and
gap included), which is 118.7 MB/s.

.. list-table:: HyperRAM left for downloads, doubled latency
   :header-rows: 1

   * - Printing
     - Clocks left a band
     - Download rate
   * - At the clock budget (81,355)
     - 27,119 (25.0%)
     - 46.5 MB/s
   * - Four full-width layers at 4:1, worst band
     - 71,518 (65.9%)
     - 122.7 MB/s, so the wire limits
   * - 128 masked placements at 4:1, y a multiple of 8
     - 49,404 (45.5%)
     - 84.8 MB/s
   * - 128 masked placements at 4:1, straddling band
     - 34,044 (31.4%)
     - 58.4 MB/s
   * - The masked case's worst band in theory
     - 28,924 (26.7%)
     - 49.6 MB/s
   * - dense, busiest band
     - 64,496 (59.5%)
     - 110.7 MB/s
   * - masked256, busiest band
     - 60,142 (55.4%)
     - 103.2 MB/s
   * - masked256_worst, band 1
     - 48,218 (44.5%)
     - 82.8 MB/s

Note that a page at the clock budget leaves 46.5 MB/s, well below the 80 MB/s that
the Ethernet document assumes for the design point. The clock budget is unchanged, so
this floor is the same as in release 2.0. The design cases at 4:1 leave between
49.6 MB/s in the masked case's worst band and 122.7 MB/s, each above the 46.5 MB/s of
the clock budget. Bands that straddle two tile rows and the worst band were not listed
before, and at 19 clocks a burst they left 66.2 and 59.0 MB/s. The FIFO sizing below
still holds, because a slower core needs a lower low mark, and pause frames hold the
host to whatever rate is left.

Ethernet receive FIFO and pause
-------------------------------

The receive FIFO must hold every byte that the host can still send after the MAC
decides to pause. The MAC's figures (Ethernet MAC, Receive FIFO depth) were
rechecked, and each sum below matches. PHY and cable latencies are assumed.

.. list-table:: Pause budget
   :header-rows: 1

   * - Figure
     - Value
   * - Byte times from the pause decision to the last byte in (decision 8, our frame
       in progress 1,538, XOFF 72, out through both PHYs and the cable 172, partner
       reaction 128, a maximum frame started by the partner 1,526, back 172)
     - 3,616 (28.9 us)
   * - Words in flight (3,616 / 4)
     - 904
   * - Room above the high mark (2,048 - 3 kept free - 896)
     - 1,149, 27% above 904
   * - Smallest depth for these marks (896 + 904 + 3)
     - 1,803, so 2,048 with Gray pointers
   * - Restart time after the level falls below the low mark (8 + 1,538 + 72 + 172 +
       172 + 1,066)
     - 3,028 byte times (24.2 us)
   * - Low mark needed at 80 MB/s, at 46.5 MB/s
     - 485 words, 282 words, against 576
   * - Fastest core that the low mark keeps busy (576 x 4 bytes in 24.2 us)
     - 95 MB/s
   * - XOFF pause time (4,096 quanta), refresh (2,048 quanta)
     - 2.10 ms, 1.05 ms
   * - Latest arrival of a refresh at the host (1,790 byte times)
     - 14.3 us after it falls due

A core that reads faster than 95 MB/s can run dry for a few microseconds after an
XON, which costs throughput but drops nothing. A core that fast fills the FIFO only
slowly, because the host delivers at most 118.7 MB/s.

Band store
----------

The band store holds 2 bands x 4 colors x 8 lines x 8,192 pixels x 2 bits =
1,048,576 bits. One RAM holds one color line of one band, 512 words of 32 bits
(16,384 bits), so the store takes exactly 64 RAMs, each 89% of an 18-kbit block RAM
in 512 x 36 mode. A merge pipeline reads and writes one word (16 pixels) a cycle.
The sequencer reads one word of each of the four colors of a line a cycle, so a line
takes 512 cycles, and it alternates the halves so that each side gets one 128-bit
transfer every two cycles.

Lane code buffer
----------------

Each lane's code buffer holds 1,024 words of 32 bits and a 2-bit kind. Writes stop 6
words short of full, so 1,018 words (4,072 bytes) can wait in it. A placement's
segment for one lane is its 5 descriptor words, its mask line and its line block.

.. list-table:: Largest line block against the code buffer
   :header-rows: 1

   * - Line block
     - Bytes
     - Words with the descriptor
     - Share of 1,018 words
   * - Full-width placement at 4:1
     - 2,048
     - 517
     - 51%
   * - 256-pixel masked placement at 4:1 (mask line included)
     - 72
     - 23
     - 2%
   * - Largest in dense (object 402, tile row 1)
     - 2,696
     - 679
     - 67%
   * - Largest in random
     - 1,748
     - 442
     - 43%
   * - Largest in masked256 (mask line not included)
     - 112
     - 33
     - 3%
   * - Largest line block the specification allows
     - 4,032
     - 1,013
     - 99.5%

The design cases fit with room to spare. The specification limits a line block to
4,032 bytes and a lane's whole segment (descriptor, mask line and line block) to the
buffer's 1,018 words, and the fetcher reports a longer one as corrupt, so a segment
always waits whole in its lane and no lane holds up the others in one read.

The free space that a lane reports to the fetcher (``lane_in_space``) is registered in
the code buffer, so the fetcher's burst decisions start from a flip-flop. The
registered value is formed from the write pointer after the cycle's write and from
the read position before the cycle's read (the segment start on a rewind). A write
therefore shows at once, and a read shows one cycle late, which can only under-state
the space. A rewind to a new segment moves the read position back by up to 5 words
and is seen at once. The fetcher subtracts its reservations from this value as
before, and a word that a lane takes is still counted once, in the reservation until
the write pointer shows it. The decoder testbench compares the registered value with
the space formed from the buffer's pointers after every clock. It never exceeded it,
and the largest lag was 1 word in every case.

Band fetcher
------------

HyperRAM returns at most one word a core cycle, and the fetcher routes each word to
one lane, so most of its per-lane state is needed one lane at a time. The fetcher
keeps that state in distributed RAM, read at one lane index, and visits the lanes in
turn where several lanes need the same step:

- Descriptors. The first two descriptor words are the same in every lane and go to
  every waiting lane at once. The other three words go one lane at a time from the
  placement's first lane on, so a placement of n lanes takes 2 + 3n cycles of the
  shared word bus. The visitor spends one more cycle on each lane whose last word
  waits for the mask lengths, so a placement takes at most 34 cycles for 8 lanes,
  against 5 when every lane had its own.
- Lane cost. Each placement's own terms are added to its covered lanes one lane a
  cycle, 8 cycles a placement, and the busiest lane of the band is found in 8 cycles.
- Line block and mask line lengths are read one lane or line at a time from small
  RAM copies written with the header and the mask chunk.

These stores are plain arrays of at most eight entries rather than ``rme_sram_*``
macros, because each is read in the same cycle as its address is formed and a
macro returns its data a cycle later. The prototype maps them to distributed RAM.

The next placement's header waits until the previous descriptors are out and its
cost walk has ended, because it replaces what they read. That is at most 34 + 8 = 42
cycles a placement, or 10,752 cycles for a band of 256 placements (20% of the band),
if none of it overlapped other work. It normally does overlap, because the planner
keeps up to four bursts in flight and the response FIFO holds the next header's
words meanwhile. The scheduler testbench (commit 77a10de against 6aa5dd5) measured
the changes below. The longest hold of read data in any case rose from 6 to 13
cycles, against the testbench's limit of 64.

.. list-table:: Fetch time of the busiest band of a case, scheduler testbench
   :header-rows: 1

   * - Case
     - Cycles before
     - Cycles after
   * - masked256 (128 masked 256-pixel placements)
     - 27,978
     - 28,091
   * - dense (four full-width layers)
     - 25,113
     - 25,177
   * - random_11
     - 38,562
     - 38,546
   * - slow_lanes
     - 33,818
     - 34,315
   * - Any of the other 22 cases
     - 930 to 24,301
     - -3.4% to +2.8% of its own figure

The design case at full rate passed in the top-level testbench on commit 5573163
(``make -C tb/top full_masked256``: 2,048 lines at 7,375 lines a second, every line
of both sides equal to the model, HyperRAM busy at most 41.5% of a band period against
41.6% on commit f263297).

A lane's line block words can only follow its own descriptor (read from the RTL), so
with line blocks of nonzero length every descriptor is out before the placement's last
tag ends, and the next header finds them out. The wait for descriptors therefore
matters only after a placement with an empty line block, which an object can hold only
in colors that the placement does not enable, because nothing checks a color block
that is not decoded. The wait for the cost walk matters after a masked placement whose
last covered lane is walked late, when its last words and the next header's tag follow
within the eight cycles of the walk. The scheduler testbench scenarios ``header_wait``
and ``header_wait_held`` (lanes ready in 40% of cycles) use hollow placements (empty
line blocks, no color enabled) for both: eight-lane ones before a one-line header, and
one-line masked ones on lane 7 before a header on another lane, with lane 7 the
busiest lane of each band. ``make -C tb/scheduler mutants`` removes each half of the
wait in turn, and both scenarios fail on each mutant. Without the descriptor half a
lane receives a wrong descriptor word, and without the cost-walk half lane 7's cost is
read with the next placement's first lane, so the band is spoiled for a budget
difference.

Since the finish figure counts the phase tracking's holds (1,362 cycles at the band
start), the generator builds this band with 597 bursts and 97,132 bytes. Its finish
figure is 53,780 cycles at the read cost (53,563 at 19 clocks a burst), because its
lanes rather than its reads set it. The fetch times below are from the earlier band.

The band at the placement and lane budgets together (case ``budget_all``: 256
eight-line placements, 48,000 lane cycles, 617 bursts and 107,756 bytes, finish figure
53,302 cycles, as generated on commit c5f84a6) takes 37,115 cycles to fetch in the scheduler testbench's timed
scenario and 43,511 cycles with its random memory and lanes (``make -C tb/scheduler
test`` on commit c5f84a6, where the random state depends on the cases run before).
Its finish is within the figure by 16,154 cycles, but the testbench's lanes
take a word a cycle without doing the lane work, so this does not measure the lane
side. The top-level scenario ``budget_all`` prints the band with every line equal to
the model.

When a page is stopped during a band, the router throws away the reads in flight (at
most four bursts of 128 words), lets the descriptors still due go out, and pads every
lane's owed mask and code words, one a cycle in each lane. Padding waits in every
cycle that carries a descriptor word, which lengthens a stop by at most the 34 cycles
of one placement's descriptors, because the header wait keeps a single placement's
descriptors in flight. Counted from the RTL, a stop with ready lanes takes at most
about 552 cycles of drain, 34 of descriptors, 1,013 of padding and a few cycles for
the band end, about 1,610 cycles. The specification sets no bound for a stop itself,
and it does not measure the finish of a stopped band. The scheduler testbench holds a
stopped band to the 54,000-cycle finish limit that every band has for its lines'
deadlines, counted from the cycle the fetcher moved to the band, which is no later
than the band start of the finish figure. In the scenario ``abort_pending`` (timed
``dense``, a read error on a line block burst of band 1 with ten descriptor words
still due), the last lane took band 1's end 1,243 cycles after the failed word and
1,349 cycles after the fetcher moved to band 1 (same run).

The burst decision is not serial. Each lane's reservation and free space change in
every cycle with that lane's own writes, so they stay in registers and a burst is
checked against all eight lanes in one cycle, as before.

Trigger to line
---------------

The line sequencer counts each line's latency from the cycle in which it sees the
trigger edge to the cycle in which both sides report the frame sent. Each of the four
lines it can hold has its own counter. The core part below was counted in the RTL, not
measured.

.. list-table:: Trigger-to-line latency
   :header-rows: 1

   * - Step
     - Prototype
     - Silicon
   * - Trigger synchronizer and edge (2 cycles)
     - 0.04 us
     - 0.005 us
   * - Commit, band store read and register stages to the side (10 cycles)
     - 0.20 us
     - 0.025 us
   * - First row to the start word (link side testbench)
     - 0.13 us
     - 0.13 us
   * - Frame (346 slots)
     - 13.84 us
     - 13.84 us
   * - ``line_sent`` back into the core and retire (6 cycles)
     - 0.12 us
     - 0.015 us
   * - Total
     - 14.33 us (717 cycles)
     - 14.02 us
   * - Deadline
     - 135.59 us (6,779 cycles)
     - 16.95 us
   * - Margin
     - 121.3 us
     - 2.93 us

One wait is not in the table. When the page is spoiled from band b + 1 while that
band is merged (by a corrupt tile, for example), the line sequencer clears the buffer
of band b + 1 once it is handed over, and no line is read from the band store during
the 512 cycles of the clear. A line of band b whose trigger falls in the clear
therefore waits up to 512 cycles more, which makes at most 1,229 cycles (24.6 us) in
the prototype and 15.30 us in silicon, a silicon margin of 1.65 us.

You can read the largest latency seen in ``MAX_LATENCY`` (core cycles). In the
prototype the frame takes 10.6% of the line period, so a trigger that arrives while
the previous line is still being sent is rare. In silicon the frame takes 83% of the
period, and a trigger more than 2.93 us early waits behind the line in flight.
