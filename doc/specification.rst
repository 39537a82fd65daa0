Band merge subsystem specification
==================================

The band merge subsystem is the variable-data raster merge engine of the press
controller. It takes compressed, reusable objects from a HyperRAM cache, decodes them
into tile lines, places them under 1-bit clip masks and merges four colors into
eight-line bands of 8,192 pixels at 2 bits a pixel. It sends each band line on twelve
LVDS head links, six at each end of the print bar, one line per encoder trigger. A host
downloads objects and pages over Ethernet and controls the engine through registers on
the USB host port.

This document describes the subsystem as it is built for the prototype on one
LFE5U-85F-8BG756C. The prototype runs the core at 50 MHz, an eighth of the silicon
clock, and must sustain 7,375 lines a second with four object layers over every pixel.
Every interface runs at its real rate.

Conventions
-----------

All fields are unsigned, and bit 0 is the least significant bit. A word is 32 bits.
Memory is byte addressed and every structure in HyperRAM starts on a 4-byte boundary.
A 32-bit word in HyperRAM holds its bytes in big-endian order: byte 0 of the word at
byte address 4n is bits [31:24]. Multi-byte fields inside a byte stream are also
big-endian. A pixel is 2 bits, with level 0 for no ink and 3 for full ink. In a 32-bit
pixel word, pixel 0 is in bits [1:0] and pixel 15 in bits [31:30]. A group is 8
consecutive pixels, which is 16 bits with pixel 0 in bits [1:0].

Colors are numbered 0 to 3 and are processed the same way. CRC-32 in this document is
the IEEE 802.3 CRC (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF) taken over bytes in memory order. Its check value for the ASCII string
"123456789" is 0xCBF43926. A CRC-32 stored in a word is placed with its value as the
word, so bits [31:24] hold the CRC's most significant byte.

Data flow
---------

Objects and pages are downloaded into HyperRAM. A page is queued through the
registers. When the page and every object it places are resident, the page scheduler
admits it and pins its objects in one pass over the object directory, so a page that
has started never waits for the network.

For each band the variable-data walker keeps the list of placements that cross the
band, in paint order. The band fetcher walks that list once. For each placement it
reads the clip mask lines of the band, then for each tile row the band crosses it reads
the tile-row header and then the codes of the band's lines in all colors in one
contiguous read. It hands each line's mask and codes to the decoder lane of that band
line. There are eight lanes, one per band line.

A lane takes its placements in paint order. It expands the mask line, then decodes the
placement's tile lines color by color into a tile line buffer, checks each tile line,
and passes the checked pixels with their mask bits to the place, clip and merge unit of
the color. That unit shifts the pixels to the placement's x position and merges them
into the band line by read-modify-write. Every band line is written by one lane only,
so painter's order holds without ordering between lanes.

A placement of a knockout group also clears the colors of its group that it does not
enable. The lane sends each cleared color through its ordinary tile-line slots as
knockout tile lines of level 0, so the merge units treat a clear like any other tile
line (see Knockout groups).

The band store holds two bands. While one is merged, the line sequencer sends the other
to the head link transmitters, one line per encoder trigger. Pixels 0 to 4,095 of each
color go to the left side and pixels 4,096 to 8,191 to the right side.

Tile code
---------

An object is a raster of four color planes, W pixels wide and H lines tall. W is a
multiple of 16 from 16 to 8,192 and H is from 1 to 65,535. The object is cut into tiles
256 pixels wide and 16 lines tall. Tile column t covers pixels 256t to 256t + 255; the
last column is narrower when W is not a multiple of 256, and its width is still a
multiple of 16. The last tile row is shorter when H is not a multiple of 16.

Each tile line (one line of one tile in one color) is coded on its own, so it can be
decoded without the lines above it. Its code is a byte stream of tokens. Every token
covers a whole number of groups, so the minimum token length is one group of 8 pixels.

.. list-table:: Tile code tokens
   :header-rows: 1

   * - Token byte
     - Name
     - Following bytes
     - Meaning
   * - 00nnnnnn
     - run
     - one value byte V
     - n + 1 groups of level V[1:0]. V[7:2] must be zero.
   * - 01nnnnnn
     - literal
     - 2(n + 1) bytes
     - n + 1 groups given in full. Each group is two bytes, low byte first, so the
       first byte holds pixels 0 to 3 of the group with pixel 0 in bits [1:0].
   * - 10nnnnnn
     - copy
     - one distance byte D
     - n + 1 groups, each copied from the group D[4:0] + 1 groups earlier in the same
       tile line. D[7:5] must be zero. The copy runs group by group, so a distance
       shorter than the length repeats the pattern. In a 256-pixel tile the longest
       distance that stays inside the line is 31 groups.
   * - 0xC0
     - end
     - one CRC byte
     - end of the tile line.
   * - other 11xxxxxx
     - reserved
     -
     - corrupt.

The CRC byte is the CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0,
no reflection and no final XOR, over every byte of the tile line from its first token
byte up to and including the end token. Its check value for "123456789" is 0xF4.

A tile line must decode to exactly the width of its tile. A tile line is corrupt when
any of the following holds. The decoder reports the first condition it finds, with its
code.

.. list-table:: Corrupt-tile conditions
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 1
     - token
     - A reserved token byte, or non-zero reserved bits in a run value or copy distance.
   * - 2
     - overrun
     - A token reaches past the tile width.
   * - 3
     - distance
     - A copy reaches before the first group of the tile line.
   * - 4
     - short
     - The end token comes before the tile width is reached.
   * - 5
     - length
     - The color block ends before the tile line's end token and CRC byte, or bytes
       are left in the color block after its last tile column.
   * - 6
     - CRC
     - The CRC byte does not match.
   * - 7
     - header
     - The tile-row header fails its CRC-32, gives a line count other than the tile
       row's, or its lengths do not add up to the tile row's length.
   * - 8
     - mask
     - A mask chunk fails its CRC-32, gives a line count other than expected, has a
       run with bits [15:14] set, or a line's runs do not add up to the placement
       width.

The decoder checks each token as it reads it, in this order: a reserved token byte
(1), a token reaching past the tile width (2), token bytes past the end of the color
block (5), reserved bits in a run value or copy distance (1), and a copy reaching
before the first group (3). At the end token it checks for a short line (4), a missing
CRC byte (5) and the CRC (6). Bytes left in a color block after its last tile column are
reported as code 5 against the last column. The fetcher checks a tile-row header in
this order: CRC-32, line count, the zero bits of word 0, and the sum of the lengths. It
reports a header fault against the first line of the tile row in the band, with color
and column 0.

A corrupt tile line is never merged. Its pixels stay in the lane's tile line buffer, the
page is spoiled, and the tile is reported with the object, tile row, line in the tile
row, color, tile column and code.

Object layout
-------------

An object is stored at a 4-byte aligned base address as its tile rows in order, with no
object header. Tile row 0 starts at the base, and tile row r + 1 starts right after
tile row r. A tile row starts with its header, followed by one line block for each of
its lines in order.

.. list-table:: Tile-row header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [23:0]
     - Byte length of the tile row, header included.
   * - 0
     - [27:24]
     - Number of lines in the tile row minus one (0 to 15).
   * - 0
     - [31:28]
     - Zero.
   * - 1 + 2l
     - [31:16], [15:0]
     - Byte lengths of the color 0 and color 1 blocks of line l.
   * - 2 + 2l
     - [31:16], [15:0]
     - Byte lengths of the color 2 and color 3 blocks of line l.
   * - 2n + 1
     - [31:0]
     - CRC-32 over words 0 to 2n (n lines).

The header of a tile row of n lines is 8n + 8 bytes. The line block of line l holds the
color blocks 0 to 3 in order, byte packed, followed by zero bytes to the next 4-byte
boundary. A color block holds the codes of tile columns 0 to ncol - 1 of that line and
color, byte packed. The line blocks follow each other without gaps, so line l starts
at the header's end plus the padded lengths of lines 0 to l - 1. The tile row's length
is the header plus every padded line block.

A line block is at most 4,032 bytes. A lane's segment of a placement, which is its 5
descriptor words, its mask line and its line block, is at most 1,018 words (4,072
bytes), the size of the lane's code buffer, so that every lane holds its whole segment
while the fetcher hands out the other lanes' segments. An object whose line blocks
would be longer (a wide object of dense content) must be cut into narrower objects
placed side by side, and a placement whose mask line would not fit beside its line
block must be cut the same way. A longer line block in a header, or a longer segment,
is corrupt with code 7.

The band fetcher checks the header's CRC-32, its line count, its length and its line
block lengths before it uses any length. A failed check reports a corrupt tile with code 7 and spoils the page.
A corrupted length therefore cannot select the wrong lines with every CRC-8 valid.

Clip mask
---------

A clip mask is a 1-bit raster the size of its placement. A set bit means that the
object pixel is painted, and a clear bit leaves the band unchanged. A placement without
a mask behaves as if every bit were set. The mask is stored with the page as one chunk
for each band the placement crosses, in band order, each chunk directly after the
previous one.

.. list-table:: Mask chunk
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [15:0]
     - Length of the chunk in words, this word and the CRC included.
   * - 0
     - [19:16]
     - Number of lines in the chunk (1 to 8).
   * - 0
     - [31:20]
     - Zero.
   * - 1
     - [15:0]
     - Length of the next chunk of the placement in words, zero after the last chunk.
   * - 1
     - [31:16]
     - Zero.
   * - 2 to 5
     - [31:16], [15:0]
     - Byte lengths of lines 0 to 7 of the chunk, two per word with the even line in
       [31:16]. Each is a multiple of 4, and lines past the count are zero.
   * - 6 onward
     -
     - The line data, line after line.
   * - last
     - [31:0]
     - CRC-32 over every earlier byte of the chunk.

The placement record gives the first chunk's length and every chunk gives the next
one's, so the fetcher knows a chunk's length before it reads it and reads each chunk in
one read.

A chunk whose own length differs from the length announced for it, whose zero fields
are not zero, or whose length is not its header, line data and CRC is corrupt with
code 8, as is every failure of the table above.

The fetcher gives its verdict on a chunk before a lane can report on it. A chunk whose
lengths fail, or whose lines would make a lane's segment too long, reaches no lane
until the fetcher has spoiled the page at the chunk's CRC-32, and a word of the chunk
read with an error spoils the page at once (reason 3). The lanes' own reports on the
void mask lines that follow therefore never replace the fetcher's reason or report.

The chunk for band b holds the placement's lines that fall in band b, first line first.
A line is a sequence of 16-bit run lengths, alternately clear and set, starting with a
clear run. Any run may be zero, so a line that starts with set bits begins with a
zero-length clear run, and a line is padded to a 4-byte boundary with a zero-length run.
The runs of a line must add up to the placement width exactly.

Page layout
-----------

A page is a whole number of bands of 8 lines. The page builder pads the last band with
blank lines, so every band of every page gets a full band period for its merge. A page
is stored at a 4-byte aligned address and holds a header, a budget table, a placement
list and the masks.

.. list-table:: Page header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - Magic number 0x52504147.
   * - 1
     - [15:0]
     - Page number, sent in every line's link header.
   * - 1
     - [31:16]
     - Number of bands (1 to 8,191).
   * - 2
     - [15:0]
     - Number of placements (0 to 65,535).
   * - 2
     - [31:16]
     - Zero.
   * - 3
     - [31:0]
     - Byte offset of the budget table from the page address.
   * - 4
     - [31:0]
     - Byte offset of the placement list from the page address.
   * - 5
     - [31:0]
     - Byte length of the page.
   * - 6
     - [7:4], [11:8], [15:12]
     - Color sets of knockout groups 1, 2 and 3. Bit c of a set stands for color c.
   * - 6
     - [3:0], [31:16]
     - Zero.
   * - 7
     - [31:0]
     - CRC-32 over words 0 to 6.

The budget table has four words for each band in band order, then a CRC-32 over the
whole table.

.. list-table:: Budget table entry
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - HyperRAM reads (bursts) of the band.
   * - 1
     - HyperRAM bytes of the band.
   * - 2
     - Cycles of the busiest lane in the band.
   * - 3
     - Number of placements that cross the band in [15:0], and the band's finish
       figure in core cycles in [31:16], 65,535 for any larger figure.

Each placement record is six words. The list is sorted by first band (y div 8) and,
within a first band, by paint order.

.. list-table:: Placement record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [10:0]
     - Object number (0 to 2,047).
   * - 0
     - [16]
     - Merge mode: 0 knockout, 1 overprint.
   * - 0
     - [17]
     - Mask present.
   * - 0
     - [21:18]
     - Color enables, bit 18 + c for color c.
   * - 0
     - [23:22]
     - Knockout group: 0 for none, 1 to 3 for that group of page header word 6.
   * - 0
     - [15:11], [31:24]
     - Zero.
   * - 1
     - [12:0], [31:16]
     - x (pixel of the object's left edge) and y (page line of its top line).
   * - 2
     - [13:0], [31:16]
     - Width W and height H of the object.
   * - 3
     - [15:0]
     - Paint order. A placement with a higher value is painted over one with a lower
       value. Equal values paint in list order.
   * - 3
     - [31:16]
     - Length of the first mask chunk in words, zero without a mask.
   * - 4
     - [31:0]
     - Byte offset of the first mask chunk from the page address, zero without a mask.
   * - 5
     - [31:0]
     - CRC-32 over words 0 to 4.

Every other bit is zero. A placement must lie inside the page: x + W is at most 8,192
and y + H at most 8 times the number of bands.

Admission
---------

The scheduler admits the page at the head of its queue after these checks, in order:
the header's magic number, CRC-32 and fields, the budget table's CRC-32, every band's
figures against the budgets below, and every placement record's CRC-32, zero bits,
ranges and sort order. Then it pins the objects as described under Object directory.

A non-zero bit in word 6 [3:0] or [31:16] fails the header's field check. Two uses of
a knockout group fail the record's zero-bit check, with the same reason as a non-zero
reserved bit (the interface's Admission refusals):

- an overprint placement with a non-zero group,
- a placement whose group has a zero color set in word 6.

A page that was refused before knockout groups were added is therefore refused for the
same reason, and the record checks keep their order.

.. list-table:: Admission outcomes
   :header-rows: 1

   * - Code
     - Outcome
     - Effect
   * - 0
     - admitted
     - The page's objects are pinned and its first band is fetched.
   * - 1
     - bad page
     - The header, the budget table or a placement record fails its check. The page
       is refused and removed from the queue.
   * - 2
     - over budget
     - A band exceeds a budget, the finish figure included. The page is refused and
       removed from the queue, and the refusal names the band.
   * - 3
     - not resident
     - An object is not resident. The pins taken are released and the page is tried
       again.

Merge rules
-----------

A placement paints the pixels where its mask bit is set, for each color it enables.
With knockout the band pixel becomes the object pixel, level 0 included. With
overprint the band pixel becomes the larger of the two levels. A color the placement
neither enables nor clears (see Knockout groups) is left unchanged, and its codes are
not decoded. Placements merge in paint order (paint order, then list position), so the
last one painted wins under knockout. The band starts every band period at level 0 in
every pixel.

Knockout groups
---------------

A spot ink printed on one of the four color channels must not land on the process
inks beneath it. To print one, you place it as a knockout placement whose group holds
the spot's color and the colors it must clear. Page header word 6 gives the color sets
of up to three groups, and a placement names one of them in word 0 [23:22]. With
table[g] the color set of group g and enables the placement's color enables, the
placement clears the colors

    clear(p) = table[group] & ~enables   for a knockout placement with a group (1 to 3)

    clear(p) = 0                         for any other placement

The placement paints its enabled colors as the merge rules above say. Under
its shape it sets every color of clear(p) to level 0 and leaves every other color
unchanged. The shape is the rectangle of pixels x to x + W - 1 on lines y to y + H - 1
and, with a mask, only the pixels whose mask bit is set. A clear is a knockout of
level 0 at the placement's own place in paint order, so a placement painted later
paints over it, and a clear covers what was painted before it. A placement that
continues from the band above clears in every band it crosses, with the same clear set.

A placement with no color enabled and a non-empty clear set is allowed and only
erases. A placement whose group lies inside its enables has an empty clear set and
merges as if it had no group. A page whose word 6 and group fields are all zero has no
clears. It gives exactly the same lines and the same budget table, byte for byte, as it
did before knockout groups were added (release 1.1).

The walker and fetcher work out clear(p) once for each placement from its record and
the page's word 6, and the walker keeps it in the entry of each placement that
continues into the next band. The fetcher passes it to the lanes in bits [25:22] of word 0 of the lane descriptor,
beside the object, mode, mask and enable bits copied from word 0 of the record. The
other bits of that word are zero.

A lane takes the placement's colors in order 0 to 3. It decodes an enabled color as
before, clears a color of clear(p), and passes over the block of any other color. To
clear a color, the lane opens an ordinary tile-line slot of its output unit for each
tile column from 0 to the last, flagged as a clear. Such a slot is complete at once,
with no fault. When it retires it sends the column's groups to that color's merge unit
as a knockout tile line of level 0 pixels at the column's position (x + 256t for
column t), with the placement's mask bits (all set without a mask). The merge units
are unchanged.

Because a clear is an ordinary slot, every rule of the lane's slots covers it: slots
retire in order, a mask bank is not reused while a slot that holds it is open, the
band end marker follows the band's last slot, and the finish monitor measures the band
up to that marker. A clear therefore never runs under a later placement's mask and
never lands in the next band.

Faults and spoils treat clears as follows:

- A corrupt tile line of a placement with clears is never merged and is reported as
  before. The page is spoiled from that band, so the band goes out blank with the
  spoiled flag and no part of the placement is printed. The placement's clears may
  still run, but they only write a band that goes out blank.
- A placement held for a corrupt mask (code 8) holds its clears as it holds its tile
  lines.
- A clear reads no tile code and is never reported as corrupt.

Clears add no HyperRAM read. The fetcher reads every tile row's line blocks whole, all
four colors' blocks included, so a spot layer that places an ordinary four-color object
reads as much as a process layer, and its lanes pass over the blocks of the cleared
colors. The lane cost below counts both.

Lane cycle and HyperRAM figures
-------------------------------

The page builder computes the budget figures below for every band, and the walker and
fetcher count the same figures while they work. A lane must never take more cycles than
these figures give, and a band whose count differs from its budget entry spoils the
page.

For a placement p that crosses band line l, the lane cost is

    cost(p, l) = 16 + mask(p, l) + sum over the colors of enables | clear(p) and
                 tile columns t of (width(t) / 8 + 6) + ceil(disabled(p, l) / 4)

where mask(p, l) is zero without a mask, and otherwise the number of runs in the mask
line (its byte length divided by 2, padding included) plus ceil(W / 32) plus 8, and
width(t) is the width of tile column t. disabled(p, l) is the sum of the byte lengths
of the line's color blocks whose colors the placement does not enable, cleared colors
included. The lane receives its line block at one word a cycle and must pass over the
blocks of every color it does not decode, a cleared color's block too, which is what
the last term counts. A cleared color costs exactly what a decoded color costs for each
tile column: the set-up of a clear slot is fixed at 6 cycles, the same as a tile
line's. The busiest lane figure of a band is the largest sum of cost over the
placements of one band line.

For every placement that crosses band b, the fetcher makes these reads, in order:

1. with a mask, one read of the band's mask chunk,
2. for each tile row that the band's lines of the placement fall in, one read of the
   tile-row header and one contiguous read of the line blocks of those lines.

The walker also makes one read of the band's budget entry (16 bytes) and, where
placements start in the band, one read of their records (24 bytes each). A read of B
bytes is split into ceil(B / 512) bursts, each of 512 bytes except the last, and the
reads figure counts bursts. The bytes figure is the sum of every read's bytes.

HyperRAM read cost
~~~~~~~~~~~~~~~~~~

Every figure of this specification that counts HyperRAM time takes the cost of a
burst from the table below. A burst of W words occupies D + W + 4 clocks, D for the
command and latency count and 4 from the last data clock to the next burst's command.
After the last data clock of a read, CS# stays low with CK held low for a read end
hold of ceil(R / 2) + 1 more clocks, so that the last beat is captured before the
device may release DQ. R is the read round trip in beats (4 to 11) that start-up
measures. A read therefore occupies D + W + 4 + ceil(R / 2) + 1 clocks. A write has no
hold.

.. list-table:: HyperRAM burst cost at R = 11
   :header-rows: 1

   * - Burst
     - D
     - Clocks for W words
     - Overhead
   * - Read, single latency
     - 9
     - W + 20
     - 20
   * - Read, doubled latency
     - 15
     - W + 26
     - 26
   * - Write, single latency
     - 9
     - W + 13
     - 13
   * - Write, doubled latency
     - 15
     - W + 19
     - 19

The figures are taken at R = 11, the longest round trip that start-up accepts, whose
hold of 7 clocks the sequencer also uses until R has been measured. A shorter round
trip only shortens the reads, so the figures then overstate them. The device can
double the latency of any burst, so admission, the finish figure and its allowances
count every read at doubled latency: 26 clocks a burst plus one clock for every 2
bytes. This is the read cost wherever it is used below.

Finish figure
~~~~~~~~~~~~~

The busiest lane figure assumes that a lane always has its input. It does not count
the reads that come before a placement's line blocks, nor a lane that waits for its
own line while the other lanes' lines are read. The finish figure bounds the time
from the start of a band to the end of its last lane's work, and it counts both. The
band starts when every lane has finished the band before and the band store half is
free. The fetcher has then already started the band, so every read is at least as
far along as the figure assumes.

The figure is worked out in HyperRAM clocks (two to a core cycle) over the band's
placements in fetch order, which is paint order with list order on ties:

1. The walker reads the budget entry and, after a turnaround T, the records of the
   placements that start in the band. The records take the longer of their read and
   10 cycles each, every continuing placement adds 3 cycles, and another T follows.
2. A placement waits until every lane it feeds can hold its whole segment. A lane's
   segment counts as held until the lane finishes that placement, and the lane holds
   at most 1,018 words. When the placement had to wait, T is added to the time the
   room appears. Then 8 cycles of set-up follow.
3. The placement's tile-row headers are read, each followed by T, then its mask
   chunk, then the line blocks of each tile row. A read of B bytes in n bursts takes
   26n + B / 2 clocks (the read cost), and the line of a lane has arrived when the
   burst that holds its last byte ends.
4. A lane starts the placement when it has finished the one before and its line has
   arrived, and it finishes cost(p, l) core cycles later, the disabled colors'
   blocks and the clears included.

The figure is the latest lane finish (or the end of the last read, if later), rounded
up to whole core cycles, plus 64 cycles for the last token to reach the band end. T
is 24 core cycles. Ahead of step 1 the figure adds 2,724 clocks (1,362 core cycles)
for the HyperRAM controller's phase tracking, which holds the band's reads while it
runs (see the HyperRAM controller and PHY document, section Phase tracking):

.. list-table:: Phase tracking allowance of a band
   :header-rows: 1

   * - Hold
     - Clocks
   * - One slot hop, 48 settling reads of 50 clocks (an 8-word CR0 read at the read
       cost, 15 + 8 + 4 + 7 clocks, and up to two tap moves of 8 clocks)
     - 2,400
   * - One keep-alive, 2 settling reads of 50 clocks
     - 100
   * - Tap moves, one for every 4,096 clocks of the 108,474-clock band period and one
       more, 28 moves of 8 clocks
     - 224
   * - Allowance
     - 2,724

A hold delays every later read and lane by at most its own length, so counting all
of them at the band start bounds them wherever they fall. One hop is counted because
a hop can start in a long wait for lane room inside a band. A second hop in the same
band needs the eye to drift across the other slot's overlap with the first (at least
40 ps at 20 ps taps) and to stay past the tap end for 8 spaced moves (32,768 clocks),
At the assumed drift (400 ps over a page, about 0.15 ps in a band period) that does
not happen, and even the drift runs of the controller testbench, which drift about a
thousand times faster, move the eye only 145 ps in a band period. A lane that is fed slowly is therefore counted by its arrival
times, and a page whose reads come before heavy lane work is counted by the sum.

The page builder writes the figure into the budget table and the scheduler checks it
at admission. While the page prints, the scheduler measures each band from its start
to the moment the last lane's band end marker is taken by the merge units. The start
is the latest of three events: the walker starts the band, every lane has ended the
band before, and the band store half that the band is merged into has been released.
A band that takes longer than its figure is counted in FINISH_OVERRUN, with the
largest overrun and its band (see the interface's register table).

Every band that the fetcher fetches is measured against its own figure, however far
the walker runs ahead of the lanes. The scheduler keeps the figure of each band that
the fetcher has started and the lanes have not yet ended, in the order in which the
fetcher pushes bands to the lanes. The lanes end bands in the same order. Every band
puts one band end word into a lane's code buffer, which holds at most 1,018 words, so
the fetcher can be little more than 1,018 bands ahead of the slowest lane, and the
store has 2,048 entries (one SRAM macro of 2,048 x 18 bits). After the fetcher has
stopped a page, the bands that it ends with band end words alone are not measured.

Per-band admission budgets
--------------------------

The band period is 8 lines at 7,375 lines a second, 1,084.7 us, which is 54,237 core
cycles at 50 MHz and 108,474 HyperRAM clocks at 100 MHz. The scheduler refuses at
admission a page in which any band exceeds one of these budgets.

.. list-table:: Per-band budgets
   :header-rows: 1

   * - Figure
     - Budget
   * - Busiest lane cycles
     - 48,000
   * - Placements crossing the band
     - 256
   * - HyperRAM bursts
     - 1,280
   * - HyperRAM bytes
     - 131,072
   * - HyperRAM clocks, the read cost of every burst plus one per 2 bytes
     - 81,355 (75% of the band period)
   * - Finish figure
     - 54,000 core cycles

The budgets cannot all be reached in one band: 1,280 bursts and 131,072 bytes would
take 26 x 1,280 + 131,072 / 2 = 98,816 clocks, above the clock budget. The burst budget
itself can be reached: a band has at most 256 placements of at most 5 reads each and
2 reads of the walker, and every burst after a read's first carries 512 bytes, so
1,280 bursts fit within the byte and clock budgets. A page at one
limit therefore stays below the others.

Every read is a whole number of words and the read cost is even, so the clock figure
of a band is always even. A band can therefore reach 81,354 clocks but never the
budget of 81,355 itself, and 81,356 is the least figure over it.

The clock budget leaves a quarter of the band for the gaps between the fetcher's
dependent reads (a tile-row header before its line blocks) and for downloads. It is
set by the masked design case below: four layers of 256-pixel objects under masks,
placed at a y that is not a multiple of 8, cross two tile rows in many bands, and
the worst band of the case at 4:1 then needs 647 bursts, 115,216 bytes and 74,430
clocks (68.6% of the band). At the first budgets of 1,024 bursts, 98,304 bytes and
65,084 clocks that page was refused, so the budgets were raised to admit the design
case. Its worst band in theory is the one where one row of stacked objects ends and
the next starts, with 256 placements, 775 bursts, 118,800 bytes and 79,550 clocks
(73.3%). It fits with 1,805 clocks to spare, and it uses the whole placement budget.

The fetcher's reads follow each other with short gaps: a turnaround after a tile-row
header or the walker's entry, and a placement's set-up. Download writes (port 2) and
admission reads (port 1) are kept out of these gaps. The HyperRAM arbiter lets either
of them start a burst only while the band's own requesters are in a long wait, and,
while the hold described below is on, only when no other such burst is in flight or
the one in flight is already on the device.
The scheduler's port 1 share declares the
long wait once the fetcher has had no read requested or in flight, and the walker no
read requested or in flight, for 64 consecutive core cycles. That is longer than any
turnaround or set-up, so the wait is one for lane room, the walker's merge ahead of
the first placement, the time between bands, or an idle fetcher. The walker's own
reads share port 1 with admission, and they are never held back.

A burst let in this way can delay the next read by at most its write data (128 cycles,
256 HyperRAM clocks, during which the arbiter takes no request) and the burst itself.
The bound counts the burst at the read cost, 26 + 256 clocks at doubled latency, which
covers a write (19 + 256) as well, so it is 256 + 26 + 256 = 538 clocks in all. A
second burst is let in behind one in flight only 16 cycles after that one's last
command word and after the last completion of ports 1 and 2. The one in flight starts
within 6 clocks of either (the command FIFO's crossing and the sequencer's decode), or
later by a hold of the phase tracking, which the figure counts on its own. It has then
run for at least 26 clocks and ends at most 256 clocks later (a read of 282 clocks),
no later than the second burst's 256 clocks of data are in. A read therefore still
waits for at most one burst's data and one burst, and the bound stays at 538 clocks.
The finish figure adds 538 clocks at the band start, ahead of the first placement and
ahead of every placement that waits for lane room. A wait for lane room can also fall
between two bursts of one placement's line blocks. The burst taken there ends no later
than the figure allows, because each of those waits ends no later than the room for
the placement's whole segment, which the figure waits for.

The band-start allowance counts one burst. The scheduler therefore holds ports 1 and
2 to one burst on the device (``other_hold``) whenever a band can be fetched, and lets
them queue up only while the engine is idle. The hold is on while admission
reads or checks a page, while a page is admitted (from admission to its release after
printing) and while the fetcher is not idle. It is off only while no page is admitted
and admission is idle or waiting for a missing object. With the hold off the arbiter
takes bursts of ports 1 and 2 up to its 16 requests in flight. With the hold on it
takes a new one only when none is in flight, or when one is in flight and 16 cycles
have passed since its last command word and since the last completion of ports 1 and
2, counting each burst from its request to its last read word or its write
confirmation.

The allowance holds at every band start for these reasons:

1. A band's fetch starts only for an admitted page and with the fetcher out of its
   idle state, so the hold is on.
2. Admission requests the page header in the cycle it leaves its idle state, and it
   reaches the admitted state from there without passing through the idle or
   waiting states. The hold is therefore on from the header request until the page
   is released and the fetcher is idle again.
3. The header read is a port 1 burst of admission. Under the hold the arbiter takes
   it only when at most one burst of ports 1 and 2 is in flight and that one is on
   the device, so every burst taken while the hold was off but the last has completed
   before it. From then on at most one such burst is on the device and at most one
   waits behind it.

At every band start the bursts of ports 1 and 2 in flight therefore end within the
one burst and its data that the figure counts. The drain delays only the page's
admission, by the bursts in flight. The download engine keeps up to four frames of two
writes in flight (Download protocol, Write window), but under the hold the arbiter
takes at most two of them, the second only behind the first on the device. The
arbiter testbench checks the drain, and fails on an arbiter that clears its hold
after the first completion and on one that takes the second burst without the 16
cycles. The controller testbench measures the wait of a port 0 read at every point of
a stream of 128-word writes under the hold. Its stream holds writes only, whose own
bound is 256 + 19 + 256 = 531 clocks, so it fails a read that waits more than
531 + 8 clocks beyond its own path, which it does without the 16 cycles (545
clocks). The scheduler testbench checks that every read of ports 0 and 1 starts with
the hold on, and the top-level testbench checks at every band start that the hold is
on. At every band start, and wherever the fetcher or walker ends a long wait under
the hold, it checks that at most two bursts of ports 1 and 2 are in flight and that
they complete within 283 core cycles (the 538 clocks, 269 cycles, and 14 cycles of
FIFO crossings both ways).

Two bursts of ports 1 and 2 (an admission read and a download write, or two writes)
can still be in flight at the band start, but only with the first on the device, so
together they take no longer than the burst and data that the figure counts. The
finish limit of 54,000 cycles is the 54,237-cycle band period less a burst of another
port on the device at the band start (26 + 256 = 282 clocks at the read cost, 141
cycles), which the figure now counts as well and which is kept as margin, less 100 ppm
between the core clock and the encoder (6 cycles), and less 90 cycles spare. A lane
finish within the limit therefore meets the band's deadline with downloads and
admission running.

When idle, the engine keeps up with the wire. A 1,024-byte data frame takes 1,078
byte times at 8 ns (preamble and SFD 8, MAC header 14, download header 16, data
1,024, FCS 4, gap 12), so object data arrive at most at 125 x 1,024 / 1,078 =
118.74 MB/s, one frame every 431.2 core cycles. A frame shorter than the Ethernet
minimum takes 84 byte times. The engine receives the next frame while it writes the
previous one and keeps up to four frames' writes in flight (Download protocol, Write
window), and it needs about 280 core cycles a frame, so the confirmations never hold
it up. The idle rate must be at least 95% of the wire's object data rate for the
frames sent, which is 112.80 MB/s for a stream of full data frames.

While a page prints, downloads run in the long waits only. Under the hold the next
write's data streams into the controller while the previous write runs on the device,
so the two writes of a frame follow each other on the device with no gap for data.
The hold is not lifted between the bands of a page. Within a long wait the download
engine's window gives the arbiter a second write to take behind the first, so lifting
the hold would gain little while it would need a bounded start of the fetcher's next
walk in the finish figure.

The least download rate beside a page follows from the requirements' HyperRAM figure
of 140 MB/s at 70% efficiency, less the page's own tile reads and less the HyperRAM
time in which the arbiter holds downloads back although the device is free. Those
holds are the fetcher's and walker's gaps between dependent reads and the 64-cycle
quiet spell before each long wait. A long wait opens at most once for each placement
(a wait for lane room) and once between bands. For the dense page's first 64 lines,
which ``medium_pause_dense`` prints, the figures of its budget table give:

.. list-table:: Download floor beside the dense page
   :header-rows: 1

   * - Figure
     - Value
   * - HyperRAM at 70% efficiency
     - 140 MB/s
   * - Tile reads, 626,320 bytes in 8 bands (78,290 a band) at 921.875 bands a second
     - 72.2 MB/s
   * - Gaps in a band: 4 placements of 8 set-up and 24 turnaround cycles, the
       walker's two turnarounds of 24 and 3 cycles for each of 4 continuing
       placements
     - 188 cycles
   * - Quiet spells in a band: 5 long waits of 64 cycles
     - 320 cycles
   * - Holds, 508 of the band's 54,237 cycles (0.94%) at 140 MB/s
     - 1.3 MB/s
   * - Floor, 140 - 72.2 - 1.3
     - 66.5 MB/s

The dense page compresses to 78,290 bytes a band, not the 65,536 of the design point
at 4:1, so its tile reads exceed the requirements' 60 MB/s. Sizes and margins
(Downloads) counts the busiest band of dense at the read cost of 26 clocks a burst and
writes at 1.86 bytes a clock, and leaves 110.7 MB/s. The two figures contradict each
other, and the floor keeps the requirements' efficiency. The 46.5 MB/s of a page at
the clock budget stays the floor of the short case. Its own derivation (23,524 bytes a
band, 21.7 MB/s of tile reads) would give about 117 MB/s of HyperRAM time, which is as
much as the wire delivers, so the short case is bounded by the wire and the download
engine, not by HyperRAM.

The HyperRAM-side figures below are from the controller testbench (``tb_hyperram``,
run at 30 ns and 25 ps taps). The host figures are from the top-level testbench, the
idle rate from the ``clean`` scenario's download before the page and from
``idle_stream``, which streams two rounds of eight 16-KB objects with no page queued,
and the rates while printing from ``pause_stream`` and ``medium_pause_dense``
(top-of-form to the page's last line).

.. list-table:: Download rate
   :header-rows: 1

   * - Condition
     - Figure
     - One frame at a time, one burst in flight (commit 6150407)
     - Write window, second write behind the one on the device
   * - Hold on, HyperRAM side, 128-word writes on port 2 at doubled latency
     - 140 MB/s (HyperRAM at 70% efficiency)
     - 104.8 MB/s (mean gap 488.5 clocks, longest 550)
     - 187.8 MB/s (mean gap 272.7 clocks, longest 305, commit 381a2e1)
   * - Hold off (idle), HyperRAM side, the same writes
     - 140 MB/s
     - 191.0 MB/s (mean gap 268.1 clocks)
     - 185.5 MB/s (mean gap 276.0 clocks, commit 381a2e1)
   * - Idle, host over Ethernet, the short case's 47,920 frame bytes
     - wire rate
     - 75.1 MB/s (638.3 us), limited by the download engine
     - 114.5 MB/s (418.4 us)
   * - Idle, ``idle_stream``, 262,144 bytes of object data
     - at least 111.65 MB/s, 95% of the wire's 117.52 MB/s for these frames
     - 74.8 MB/s, 90 XOFF frames
     - 115.8 MB/s (98.5% of the wire), no pause frame
   * - While the short case prints, ``pause_stream``
     - 46.5 MB/s (a page at the clock budget)
     - 62.4 MB/s, HyperRAM 32.4% busy (commit 1ffbd64)
     - 116.6 MB/s, HyperRAM 60.4% busy, no pause frame, with none of the page's reads in the job
   * - While the first 64 lines of dense print, ``medium_pause_dense``
     - 66.5 MB/s (derived above)
     - 45.1 MB/s, HyperRAM 50.6% busy
     - 85.0 MB/s, HyperRAM 71.4% busy (reads 27.2%), ports 1 and 2 open 71.6% of the job in 12 long waits, 6 XOFF

The stream of ``idle_stream`` has a session start in each round and a start and an end
frame of 84 byte times around the 16 data frames of each object, so its wire rate is
131,072 bytes in 139,412 byte times, 117.52 MB/s. Taking one frame at a time, the
engine spent its read from the receive FIFO, two write bursts and the confirmation on
each frame in turn (547 core cycles with an ideal memory), so it reached 63.6% of the
wire and the MAC sent pause frames. While a page prints, downloads run only in the
long waits. With the write window the next frame is checked and its data wait at the
arbiter while the previous write runs, and under the hold the arbiter takes that
second write behind the one on the device. Under the first 64 lines of dense the stream now meets the 66.5 MB/s floor, and in the
short case, whose job holds none of the page's reads, it runs near the wire rate with
no pause frame, so ``pause_stream`` requires a pause frame only from a job below 95%
of the wire. The host figures of the last column are from the merge of both changes.
Before the hold (commit
1f7acd1) the same runs gave 74.5 MB/s in the short case and 64.7 MB/s under dense.

The HyperRAM time left for downloads (Sizes and margins, Downloads) holds for pages
within these budgets, with objects at least 256 pixels wide, but while a page prints
the engine reaches only the rates in the table above. The design case is four layers
over every pixel, either four full-width objects or four layers of 256-pixel objects
under masks at any position.

Pages built with release 2.0's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 counted a read at 19 clocks a burst, and a page carries no mark of the
figures it was built with. Admission computes the clock figure of every band itself
from the entry's reads and bytes at the read cost, so a release 2.0 page meets the
clock budget exactly as a page built now does. A band that release 2.0 admitted, with
19 x reads + bytes / 2 within 81,355 but 26 x reads + bytes / 2 above it, is refused
with the clock reason (7).

The finish figure is not recomputed. Admission checks the figure written in the budget
entry against the 54,000-cycle limit, and the finish monitor measures the band against
that same figure. A release 2.0 figure leaves out 7 clocks of every read burst on the
band's path, 350 clocks of the phase tracking allowance and 7 clocks of every other
port's burst that it counts, so it can be lower than the band's true figure by
thousands of cycles. Such a page is admitted even when a page built now would be
refused with the finish reason. A band that then takes longer than its written figure
is counted in FINISH_OVERRUN, with the largest overrun in FINISH_OVERRUN_BAND, and
nothing else happens. The walker's recount compares the reads, bytes, lane cycles and
placements but not the finish figure, so the page is not spoiled for a budget
difference. It is spoiled only if a line then leaves later than one line period after
its trigger. You must therefore build every page again with the current page builder.

Download protocol
-----------------

The host downloads objects and pages on raw Ethernet frames with EtherType 0x88B5,
addressed to the engine's MAC address or to broadcast. The MAC drops frames with a bad
FCS and every other EtherType. Every frame's payload starts with a 16-byte header.

.. list-table:: Download frame header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Type.
   * - 1
     - Zero.
   * - 2 to 3
     - Data length in bytes, a multiple of 4 from 0 to 1,024.
   * - 4 to 7
     - Sequence number.
   * - 8 to 9
     - Session number.
   * - 10 to 11
     - Object number, or zero.
   * - 12 to 15
     - Address, offset or reason (by type).

The data follows the header. A frame shorter than the Ethernet minimum is padded by
its sender, and the engine reads only the data length.

.. list-table:: Host frames
   :header-rows: 1

   * - Type
     - Name
     - Effect
   * - 0x01
     - session start
     - Starts a session with the frame's session number. The frame consumes its own
       sequence number, so the next expected number is one more. The engine takes the
       source MAC address as the host's address.
   * - 0x02
     - object start
     - Bytes 12 to 15 give the object's HyperRAM base address and the 4-byte data its
       byte size. The entry becomes loading with that address and size.
   * - 0x03
     - object data
     - Bytes 12 to 15 give the byte offset in the object. The data is written there.
   * - 0x04
     - object end
     - Once every earlier write is confirmed by HyperRAM, the object becomes resident.
   * - 0x05
     - object free
     - The entry becomes free.
   * - 0x06
     - page data
     - Bytes 12 to 15 give a HyperRAM byte address. The data is written there.

.. list-table:: Engine frames
   :header-rows: 1

   * - Type
     - Name
     - Content
   * - 0x81
     - acknowledge
     - Sequence number is the next expected number. Every earlier frame has been
       processed and its writes confirmed. Bytes 12 to 15 count the frames refused in
       the session.
   * - 0x82
     - replay
     - Sequence number is the first missing frame. The host resends from there.
   * - 0x83
     - refused
     - Sequence number and object number of the refused frame, reason in bytes 12 to
       15.
   * - 0x84
     - status
     - Bytes 4 to 7 count status frames. The data is four words: event code and
       three arguments.

The engine sends its frames to the source address of the last session start. Status
frames sent while no session is active (before the first session start and after a
core reset) go to broadcast.

Status frames carry one of these events in their first data word. The same events are
recorded in the event registers.

.. list-table:: Status events
   :header-rows: 1

   * - Code
     - Event
     - Arguments
   * - 1
     - Core reset, the engine waits for a session start.
     - none
   * - 2
     - Page done.
     - page number, spoiled (0 or 1) in bit 0 and spoil reason in bits [7:4], first
       spoiled line
   * - 3
     - Corrupt tile or mask.
     - code, object, tile row << 16 | line << 8 | color << 5 | column
   * - 4
     - HyperRAM array lost, every entry and queued page freed.
     - none
   * - 5
     - Page refused at admission.
     - page number, refusal reason, failing band or record (0 for a header or table
       CRC refusal)

Session and sequence
~~~~~~~~~~~~~~~~~~~~

The engine accepts frames of the current session in sequence order. A frame whose
session number differs from the current session is dropped, except a session start.
A session start with a new session number begins a new session. One with the current
session number is handled like any other frame of that session, so a late duplicate
never rewinds the sequence.

For a frame of the current session with sequence number s, and e the number of the
next frame that the engine processes:

- s = e: the frame is processed. Processing either accepts or refuses it, and both
  consume the sequence number.
- s ahead of e (s - e modulo 2^32 from 1 to 2^31 - 1): the frame is dropped, and the
  engine sends a replay request for e if it has not sent one since e last changed.
- s behind e: the frame is dropped and the engine sends an acknowledge for e.

Because a frame ahead of or behind e waits until the write window is empty (below),
e is then the first unconfirmed frame, so a replay request or acknowledge always
names a number below which every write is confirmed.

Write window
~~~~~~~~~~~~

The engine takes each frame whole into one of two frame buffers and receives the next
frame while it checks and writes the previous one. An object data or page data frame
that is in order and passes its checks is written at once, without waiting for the
writes of the frames before it. Up to four frames can have writes in flight, and their
writes complete in order. This is the write window. Its numbers are:

- e, the number of the next frame to process, as above,
- c, the first frame whose writes are not all confirmed, with c <= e <= c + 4.

Acknowledges name c, and EXPECTED_SEQUENCE shows it. A frame in the window is
acknowledged, and counted as accepted, when its last write is confirmed and every
frame before it is confirmed.

Every other frame waits, taken but not processed, until the window is empty and its
last acknowledge is queued: a session start, object start, object end and object free,
a frame that is refused, a data frame with no data, and a frame ahead of or behind e.
A frame of another session and a frame too short for the header are dropped at once.
An object therefore becomes resident only when every write before its object end is
confirmed, the directory never changes while a write is in flight, and a refused
frame and its acknowledge follow every confirmation before them.

When a write completes with an error, the engine confirms nothing more and takes no
new frame. Once every write in flight has completed, it sets e back to c, the failed
frame, and sends one replay request for it. The frames behind the failed one in the window count as dropped, and
their writes, which may have landed, are written again when the host resends them. A
frame that was waiting is checked again against the rewound e, so it is dropped as
ahead unless it is the failed frame itself. Every acknowledge, replay request, refusal
and counter is therefore the one that an engine taking one frame at a time would give
for the same frames. Only their timing differs.

The window covers a confirmation delay of up to four frame times, 1,725 core cycles
at the wire rate, against about 300 cycles for a frame's two bursts on an idle
HyperRAM. The receive FIFO absorbs the wait of an object end for the last writes of
its object, since the engine then takes the waiting frames faster than the wire brings
them.

The engine sends an acknowledge whenever c advances, merging acknowledges that wait in
its transmit queue. A refused frame is sent before the acknowledge that covers it. The
host keeps up to 32 frames unacknowledged and resends from the oldest one 2 ms after
its last acknowledge, or when it receives a replay request.

Because a refused frame can be lost, the acknowledge carries the session's count of
refused frames. A host that has seen fewer refused frames than that count repeats
every object and page frame that the acknowledge newly covers, and so learns the
refusals again. When it schedules the repeat it takes the acknowledge's count as its
own, so each gap is repeated once and the repeats themselves are not repeated.

The host sends no other frame of a session until its session start is acknowledged.
A session start resent after a core reset would otherwise begin the session again, and
frames that the engine had already processed would be processed twice. A new session
start is acknowledged with its number plus one, and a session start of the current
session with the expected number consumes its number and changes nothing else.

A replay request sent after a failed write counts as the replay request for that
number. A frame cut off by an eth_rx reset gets neither an acknowledge nor a replay
request, and the host resends it on its time-out.

After a core reset the engine sends a status frame with the reset event every 10 ms
and drops every frame until a session start arrives. The session number is then
unset, so any session start begins a session.

Refusals
~~~~~~~~

A refused frame consumes its sequence number, is acknowledged like an accepted one, and
is answered by a refused frame naming the object and the reason. Nothing in HyperRAM
or the directory changes.

.. list-table:: Refusal reasons
   :header-rows: 1

   * - Code
     - Reason
     - Refused frames
   * - 1
     - pinned
     - Object start or object free for an object with a non-zero pin count.
   * - 2
     - not loading
     - Object data or object end for an object that is not loading.
   * - 3
     - range
     - An address, offset or size outside the 8 MB device or the object's size, or an
       object number above 2,047.
   * - 4
     - page busy
     - Page data overlapping a page from the moment it is queued until the release of
       its pins has ended.
   * - 5
     - format
     - An unknown type or a data length that is not a multiple of 4, above 1,024 or
       longer than the frame.

The host owns the allocation of HyperRAM. The engine does not check that an object
start or page data overlaps another object, a pinned object or a page, except for the
page busy refusal above.

A refused object start leaves the object as it was, so a resident object stays whole,
and its following data and end frames are refused as not loading. The host starts the
object again once the pages that pin it have printed. A write to a pinned object is
therefore never accepted, and refusals never block the sequence behind them.

Object directory
----------------

The object directory has 2,048 entries, one per object number. Each entry holds the
object's base word address, its byte size in words, its state and its pin count.

.. list-table:: Directory entry (72 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [20:0]
     - Base address in 32-bit words.
   * - [22:21]
     - State: 0 free, 1 loading, 2 resident.
   * - [35:23]
     - Pin count (0 to 8,191).
   * - [56:36]
     - Size in 32-bit words, so an object is at most 8,388,604 bytes.
   * - [71:57]
     - Zero.

Admission reads each placement record in list order and, in one read-modify-write of
the object's entry, checks that the object is resident and the pin count is below
8,191 and adds one to the pin count. If an object fails, the scheduler releases the
pins it took for the page, one read-modify-write each, and tries the page again after
the next object end or after 1 ms. Pins are released when the page ends, spoiled or
not, by a second pass over its placement list.

A page places one object at most 4,095 times. At most two pages hold pins at a time
(two admitted pages, printing or not), so a valid page never meets the pin limit. A page
that meets it all the same is refused as a bad page.

Every access to the directory goes through one read-modify-write pipeline with three
stages: select and read, read data, modify and write. A request for the entry that the
stage ahead is writing takes the written value from a bypass. A second bypass holds the
write of the previous cycle, because a RAM read of an entry in the cycle in which it is
written returns undefined data. Updates of one entry in consecutive cycles therefore
never lose a change, and the pipeline never stalls. Requests are served in fixed priority: reset sweep,
download, admission and release, band fetcher lookup. The download engine issues at
most one request every 3 clocks, and admission and release at most one every 2 clocks,
so a fetcher lookup waits at most 3 clocks. The sweep lets the other requesters in at
its last grant. A lookup is read-only, and every other operation writes its entry back,
changed or not.

Head link frame
---------------

A head link frame carries one line of one side. The side's six lanes run in lockstep,
and each sends 16-bit words, most significant bit first, at 400 Mb/s.

.. list-table:: Frame slots
   :header-rows: 1

   * - Slot
     - Content
   * - 0
     - Start word 0x5AC3 on every lane.
   * - 1
     - Header, one word per lane: lane 0 page number, lane 1 line number in the page,
       lane 2 flags, lane 3 payload slots per lane (342, or 0 in an abort frame), lane
       4 frame count of the side, lane 5 format 0x0001.
   * - 2 to 343
     - Payload.
   * - 344, 345
     - Each lane's CRC-32 over its own words of slots 1 to 343, each word high byte
       first. Slot 344 carries the upper half.

The flags word has bit 0 spoiled, bit 1 abort, bit 2 last line of the page and bit 3
side (0 left, 1 right). The frame count goes up by one for every frame of the side and
wraps. An abort frame has no payload and carries its CRC in slots 2 and 3. It always
has the spoiled flag with the abort flag, because the line it names, if any, is lost.
After a reset of its link domain a side names page 0, line 0 in its abort frame, and
its frame count starts again at 0.

Payload word i, from 0 to 2,051, is sent on lane i mod 6 in slot 2 + i div 6. Words
2,048 to 2,051 are zero. For i = 8k + 2c + h, word i carries half h of the 32-bit band
word k of color c of the side: bits [15:0] for h = 0 and [31:16] for h = 1. The left
side holds pixels 0 to 4,095, and the right side pixels 4,096 to 8,191.

Between frames every lane sends the idle word 0xFC00 for at least 4 slots. The idle
word differs from each of its rotations, so the receiver finds the word boundary of
each lane from it. The clock lane sends a 200 MHz clock, edge aligned with the data.
After a reset of its link domain a side sends idle for at least 400 slots and then an
abort frame, so a receiver that lost count in a cut frame is back in idle before the
next start word.

A frame is 346 slots, 13.84 us at 400 Mb/s, or 14.0 us with the minimum idle.

Line timing and spoiled pages
-----------------------------

A page starts at the first top-of-form after it is admitted, and line n of the page
is sent on the (n + 1)th encoder trigger after that top-of-form. A line must leave
both sides within one line period of its trigger. The line period at 7,375 lines a
second is 135.59 us, so the deadline is 6,779 core cycles.

A top-of-form is ignored until the printing page has had its last trigger. The next
one starts the next admitted page, even while the last line is still being sent,
because the top-of-form marks the paper and the next page's first line can wait
behind the last line like any other line. Up to four lines can wait for the sides,
each timed from its own trigger.

A page is spoiled by a corrupt tile or mask, a HyperRAM error, a budget figure that
differs from its entry, a line that misses its deadline, a link reset, or a trigger
that arrives before the page's first band is merged. A spoiled page is never partly
printed without the flag.

- A corrupt tile or mask, a HyperRAM error or a budget difference found while band b
  is fetched or merged spoils from the first line of band b. Band b - 1, which is
  being sent, is sent as merged.
- A missed deadline, a link reset or an early trigger spoils from the next line that
  starts. A line cut off by a link reset ends on that side with an abort frame.

When two conditions name the same first spoiled line, the page keeps the reason of
the condition applied first. The order in which they are applied is given in Resets
of one domain and spoiled pages (Spoiled pages, the paragraph after the Spoil
conditions table).

A lane reports a corrupt tile before it passes on the end marker of the band, but
the report can come as little as one clock earlier. With several reports waiting, the
spoil can then take longer through the scheduler than the end marker takes through the
merge units, because the scheduler applies one report a clock and up to ten (eight
lanes, the fetcher and a HyperRAM error) can wait at once. To avoid a band being taken
for sending before its spoil arrives, the line sequencer takes a band only 16 core
clocks after the last merge unit has handed it over. A band counts as merged only
when the sequencer takes it, so a page's first trigger within those 16 clocks of the
first band's hand-over also spoils the whole page with reason 8.

A band is handed over at the earliest 22 clocks after its last end marker is taken,
6 clocks through the merge units and the sequencer's input stage and 16 clocks of the
wait. A line of the band can start in the clock after the hand-over, so the spoil must
be at the sequencer's input no later than 21 clocks after the end marker, which is 22
clocks after a report raised one clock ahead of it. A single report reaches the
sequencer's input register 4 clocks after the lane raises it. The scheduler applies
one report a clock and holds the spoil until it has applied every report waiting for
the page being merged, so n reports raised in one clock reach that register n + 3
clocks later. Ten reports therefore take 13 clocks and the spoil arrives 10 clocks
ahead of the bound. The spoil unit testbench (``make -C tb/spoil test``) measures the
spoil figures for one to ten reports, and the top-level testbench measures every
band's hand-over and fails one that comes less than 22 clocks after the band's last end
marker. Every one of the 111 bands in the 28 scenarios of ``make -C tb/top ci`` was
handed over exactly 22 clocks after its last end marker (commit e7b37ae), and the
spoil unit testbench was run on commit 42276c8.

A page's last band needs one more rule, because the scheduler sends a spoil only for
the page it is merging. The page stays the merging page until every lane has passed
its last band and no spoil of it is waiting: no lane report, fetcher spoil or
HyperRAM error for it is queued, and a spoil already applied has been sent. Reports
raised just before the last end marker are therefore applied and sent within the same
n + 3 clocks. A lane's first report of a page is held for a clock when the fetcher's
report of the other page leaves in the same clock, so that neither status report is
lost. The spoil unit testbench checks both with two and ten reports on a last band,
with the fetcher's spoil of the next page behind them, and with reports on two pages.
The top-level scenario ``last_band`` checks the first rule on the whole design: all
eight lanes report in one clock on a page's last band, the nearest 3 clocks before its
lane's end marker, and the spoil reaches the sequencer 11 clocks after the reports
(commit 3899a1d). With the spoil unit as it was before that rule, the same scenario sends
the band without the spoiled flag.

The wait adds 16 clocks (0.32 us in the prototype) to the time from a band's last
merge to its first line, which no band on time comes near. The decoder and top-level
testbenches check that every report comes before its band end marker, and the
top-level testbench checks that no spoil reaches the sequencer after its band was
taken. That check accepts a spoil in the hand-over clock itself, one clock later than
the bound above (RTL). No top-level scenario raises more than the eight lane reports
of ``last_band`` in one clock. A HyperRAM read error reaches the spoil unit only
through the fetcher, which has finished a band's reads before the lanes report on it,
and the array-lost spoil comes only from a start-up, during which no read is served,
so ``ten_reports`` cannot raise all ten at the top level and is a listed known miss.

Every line from the spoiled line to the page's last line is sent blank (level 0) with
the spoiled flag. The page's pins are released at its end, and the host is told by a
status frame and a register.

The line sequencer holds four lines at most, the line being sent and three waiting.
A trigger that comes while four lines are held is counted in TRIGGERS and dropped, and
its page is spoiled with reason 6 from the dropped line. A spoil of an earlier line is
kept with its reason, and usually there is one, because the second waiting trigger
has already spoiled the first line not started. That line can belong to the page
before, so the dropped line's own spoil is still needed. A first trigger that is both
early and dropped spoils its page once, with reason 8 from line 0. A line dropped in
the middle of a page is never sent on either side. The next trigger takes the line
after it, so every later line stays on its own trigger, and the receivers see a gap in
the line numbers of a page whose frames from the first spoiled line on carry the
spoiled flag.

A page never ends without a frame for its last line, except on a side where a link
reset cuts that line and an abort frame ends it. If the dropped trigger is the page's
last, the line is owed instead of lost. Its frame is sent on both sides, blank, with
the spoiled and last-line flags and without the abort flag. Because it has no trigger
of its own, it takes the first of the four line positions that frees, ahead of any
trigger that comes later, and its deadline is counted from the clock in which it
takes that position. A line is owed only while all four positions are held, so a
trigger in the clock in which the owed line takes the freed position is dropped (and
spoils its own page as above). The dropped trigger still counts as the page's last
trigger. The next top-of-form therefore starts the next admitted page, whose lines
wait behind the owed frame. Each page owes at most one such frame, and owed frames go
out in page order.

A page with a dropped trigger reports like any spoiled page. Its page-done (status
event 2 with the spoiled flag, the reason and the first spoiled line, LAST_PAGE and
SPOIL_LINE) comes after its last-line frame has left both sides. LINES_SENT counts
every frame that left both sides, the owed frame included, and the dropped lines not.
The sequencer also counts every dropped trigger, the last one included, but that count
has no register.

A trigger pulse that no core clock edge samples high is missed, which can happen to a
pulse shorter than one core clock. A missed trigger is not counted in TRIGGERS, sends
no line and spoils nothing, and the page's next line goes on the next trigger that is
seen (RTL). An encoder pulse that never comes looks the same to the device.

Derived sizes and resets
------------------------

Two documents belong to this specification. Sizes and margins derives the line and
band periods, the lane rate, the link lane rate and framing, the HyperRAM time per
band at single and doubled latency, the lane cycles and finish figures of spot layers,
the download and pause budget with the receive FIFO depth, the band store, the lane
code buffer and the trigger-to-line latency in the prototype and in silicon. Resets of one domain and spoiled pages states what a
reset of each clock domain alone does and what each spoil condition does.

The power-up reset of the whole design is also run in Icarus with four-state values
(``make xprop``), which fails if a control pin or a handshake between units is
unknown after its domain's release. The run goes on through the download of a short
case, its page and a core reset, and compares the page's link frames with the
model's.

Every domain's reset is tested alone in mid-traffic, and a transfer is presented in
exactly the first clock after its release. The table below names the testbench
(``tb/<unit>``) and scenario of each. Resets of one domain and spoiled pages (Tests
of the resets) gives every port and the message of each check.

.. list-table:: Reset tests by clock domain
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Mid-traffic reset
     - Transfer in the first cycle after the release
   * - core
     - ``top`` reset_core, ``host``, ``registers``, ``download`` core_reset,
       ``ethernet``, ``hyperram`` and ``link`` core reset phases
     - ``registers`` and ``host`` register accesses, ``download`` session start,
       ``ethernet`` transmit frame, ``hyperram`` request, ``link`` line descriptor
   * - hyperram
     - ``top`` reset_hyperram and reset_hyperram_download, ``hyperram`` hyperram
       reset
     - ``hyperram`` request after the hyperram reset
   * - eth_rx
     - ``top`` reset_eth_rx, rxc_short and rxc_long, ``ethernet`` eth_rx reset and
       RXC stop
     - ``ethernet`` frame on RGMII after power-up and after the RXC stop
   * - eth_tx
     - ``top`` reset_eth_tx, ``ethernet`` eth_tx reset
     - ``ethernet`` frame offered through the eth_tx reset
   * - link_left
     - ``top`` reset_link_left, ``link`` link reset phases (both sides),
       ``link`` clock_lane
     - ``link`` line descriptor after the link reset (both sides)
   * - link_right
     - ``top`` reset_link_right, ``link`` link reset phases, ``link`` clock_lane
     - ``link`` line descriptor after the link reset
   * - usb
     - ``top`` reset_usb, ``host`` usb reset mid-access
     - ``host`` command byte waiting at the usb release

Figures from the requirements
-----------------------------

Where two figures of the requirements and the architecture disagree, the external one
is kept.

- The line rate of 7,375 lines a second gives 50 MHz / 7,375 = 6,779.66 core cycles a
  line and 54,237.3 cycles a band. The architecture's 6,780 cycles a line would give a
  54,240-cycle band, so the line deadline is taken as the 6,779 whole cycles that fit
  in the 135.59 us line period.
- The architecture's 57,344 lane cycles for fourteen full-width flat layers count
  decoding only (14 x 8,192 x 4 / 8). The cost formula above adds the per-placement and
  per-tile-line terms and gives 14 x 4,880 = 68,320 cycles. Both exceed the band
  period, so the case is refused either way.
- Silicon's pixel rate is 59,000 x 8,192 x 4 x 2 = 3.87 Gb/s against 4.8 Gb/s on the
  twelve links, and a frame of 346 slots leaves 0.19 us of framing on the 13.65 us of
  payload.
