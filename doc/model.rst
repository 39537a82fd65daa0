Bit-exact model
===============

The model is a C++17 library that computes, from bytes alone, everything the band
merge subsystem is expected to produce. It encodes objects, builds pages and masks,
applies download frames to an object directory and a HyperRAM image, and renders a
page from that image into the merged band lines and the head link frames of both
sides. The top-level testbench links it into its harness and compares every link
frame with it. The case generator ``rme_casegen`` uses the same library to write
test cases to files.

The renderer never looks at the rasters an object was built from. It reads the page
header, budget table, placement records, mask chunks, tile-row headers and tile codes
from the image, as the walker, fetcher and lanes do, so a corrupted byte gives the
spoil and the report that the device must give.

Building
--------

The model builds with CMake and has no dependencies beyond the C++ standard library.
Build it in your own folder:

.. code-block:: sh

   cmake -S model -B build/model/release
   cmake --build build/model/release -j3
   ctest --test-dir build/model/release

The build uses ``-O2 -Wall -Wextra``. The library target is ``rme_model`` with the
include folder ``model/include``. Include ``rme.h`` for the whole API, and every name
is in the ``rme`` namespace. When ``model/tests`` exists, its unit tests are added to
CTest. The ``cases`` target expands the full-size test cases into
``build/model/release/cases`` (see below).

API overview
------------

.. list-table::
   :header-rows: 1

   * - Header
     - Contents
   * - ``rme/crc.h``
     - ``crc8`` of tile lines, ``crc32`` and the incremental ``Crc32`` used for link lanes.
   * - ``rme/tile_code.h``
     - ``encode_tile_line``, ``encode_color_block``, ``decode_tile_line``,
       ``decode_color_block``, ``CorruptCode``, tile geometry and ``tile_line_cycles``.
   * - ``rme/object.h``
     - ``ObjectRaster``, ``build_object`` (raster to object image and layout),
       ``parse_tile_row_header`` and ``encode_tile_row_header``.
   * - ``rme/mask.h``
     - ``MaskRaster``, ``build_mask`` (one chunk per band), ``parse_mask_chunk``,
       ``mask_line_runs`` and ``mask_line_cycles``.
   * - ``rme/page.h``
     - ``Placement``, ``build_page``, ``PlacementRecord``, ``PageHeader``,
       ``BandFigures``, ``compute_band_figures``, ``placement_line_cost``,
       ``check_band_budget`` and ``check_page_budget``, and for knockout groups
       ``GroupTable``, ``clear_colors``, ``group_table_word`` and
       ``group_table_of_word``.
   * - ``rme/memory.h``
     - ``HyperRam``, a sparse 8 MB image that reads zero where nothing was written.
   * - ``rme/directory.h``
     - ``DirectoryEntry`` with its 72-bit packing, and ``Directory`` with the core
       reset sweep.
   * - ``rme/link_frame.h``
     - ``BandLine``, ``LinkFrame``, ``make_line_frame``, ``make_abort_frame`` and
       ``side_payload``.
   * - ``rme/render.h``
     - ``admit_page``, ``render_page``, ``pin_page``, ``release_page``,
       ``CorruptReport`` and ``PageResult``.
   * - ``rme/download.h``
     - Frame encoding, the protocol ``Engine`` and the go-back-N ``Host``.
   * - ``rme/casefile.h``
     - Readers and writers of the case files.

Every builder throws ``std::invalid_argument`` on input that the formats cannot
hold, for example a width that is not a multiple of 16, a placement outside its page,
or a mask chunk longer than its 16-bit length field.

Encoding and decoding
~~~~~~~~~~~~~~~~~~~~~

The encoder is greedy. At each group it takes the longest run or copy (distances of 1
to 32 groups, overlapping copies included) when it covers at least two groups, or one
group when no literal is open, and otherwise adds the group to a literal of up to 64
groups. ``EncodeOptions`` turns runs or copies off, which is useful to make codes of a
known size.

``decode_tile_line`` checks each token in this order, and reports the first condition
it meets:

#. a reserved token byte (code 1),
#. a token past the tile width (code 2),
#. token bytes past the end of the color block (code 5),
#. reserved bits in a run value or copy distance (code 1),
#. a copy before the first group (code 3).

At the end token it checks the width (code 4), then that the CRC byte lies inside the
block (code 5), then the CRC (code 6). ``decode_color_block`` decodes the tile columns
in order, stops at the first faulty one and reports code 5 against the last column
when bytes are left over.

Rendering a page
~~~~~~~~~~~~~~~~

``render_page`` first admits the page as the scheduler does, in the order of the
specification: the header (magic, CRC, zero fields, band count, and the table and list
inside the page length and the page inside the device), the budget table's CRC, every
band's budgets, and then each placement record (CRC, zero bits, geometry, mask fields
with the first mask chunk ending inside the page, list order). A failing header, table
CRC or record gives ``Admission::bad_page``, and a band over a budget gives
``over_budget`` with the first failing band and budget in table order. A page that
fails a budget and a record is therefore over budget, as it is to the scheduler. A
placement of an object that is not resident gives ``not_resident``, and one whose pin
count would reach 8,191 gives ``bad_page``. No line is produced for a page that is not
admitted. The model does not know the length the page was queued with, so a page
longer than PAGE_BYTES is refused by the scheduler and not by the model.

``PageResult::refusal`` gives the reason of status event 5 (1 to 14, numbered as in
the interface's table of refusal reasons), ``refused_record`` the list index of the
failing record for reasons 8 to 13, and ``refusal_argument()`` the event's third
argument: the band for a budget, the record for a record or pin limit, and 0 for the
header and the table CRC. ``admission_detail`` keeps the text that ``queue.txt``
prints as its one-word detail.

An admitted page is fetched band by band. For every band the model recounts the reads,
bytes, busiest lane cycles and placements from what it reads, exactly as the budget
figures are defined, and compares them with the budget entry. Every fault found in a
band is listed in ``PageResult::reports`` in fetch order (paint order, band line,
color, tile column), and the page is spoiled from the band's first line. A budget
difference without a fault spoils the page in the same way. Bands after the spoil are
not fetched. The device may report any of the listed faults first, because its eight
lanes work in parallel.

For a tile-row header fault (code 7) the report gives the tile row and the first line
of that row in the band, with color and column 0. For a mask fault (code 8) it gives
the object line of the faulty chunk line as tile row and line, with color and column 0.
Each report also names its source as the device would: the fetcher (8) for a
tile-row header fault, and for a tile line or mask fault the lane of the page line,
which is the page line modulo 8.

``RenderOptions::inject_spoil_line`` spoils the page from a given line, for the spoils
that depend on timing (missed deadline, link reset, early trigger), which the
testbench learns from the device. The frame counts of the first line frame of each
side are options too, and ``PageResult`` returns the counts for the next page.

Knockout groups
~~~~~~~~~~~~~~~

You give a page its knockout groups as the last argument of ``build_page``, a
``GroupTable`` whose entry g (1 to 3) is the color set of group g and whose entry 0
stays zero. The builder writes the table into header word 6, and each
``Placement::group`` into word 0 [23:22] of its record. With every entry and every
group zero, which is the default, the page is byte for byte the page that release 1.1
builds. The builder throws on an entry above 4 bits or in entry 0, a group above 3, an
overprint placement with a group, and a group whose entry is zero, so a refused page is
made by changing the bytes of a built one.

``clear_colors`` gives the colors that a placement knocks out to level 0: the colors
of its group that it does not enable, when it is a knockout placement with a group,
and none otherwise. ``PlacementRecord::lane_descriptor_word0`` gives word 0 of the
fetcher's lane descriptor: the object, mode, mask flag and enables where record word 0
has them, and the clear set in [25:22] in place of the group. The renderer merges a placement color by color in color order. An
enabled color is decoded and merged as before, and a cleared color is set to level 0
wherever the placement's mask bit is set (everywhere in its rectangle without a mask).
Every other color is left unchanged. Because clears take their place in paint order,
an overprint placement painted later sees level 0, and a clear never depends on
another color's pixels. A clear is held like the placement's decoded lines when its
mask chunk is corrupt, and a corrupt tile line spoils the band as before, so nothing
of the placement is printed in that band.

``placement_line_cost`` takes the clear set as its last argument. A cleared color
costs what a decoded color costs, tile width / 8 + 6 cycles for each tile column, and
its block still counts in the disabled colors' term, because the lane passes over it.
A spot layer over a whole line that enables one color and clears three therefore costs
16 + 4 x 32 x 38 = 4,880 cycles plus a quarter of its three other blocks' bytes, while
the reads and bytes stay those of the same object without groups.

Admission refuses, with ``bad_page`` and the detail ``placement record reserved bits``
(refusal reason 9), a record whose zero bits ([15:11], [31:24] of word 0 and the
fields of words 1 and 2) are not zero, an overprint record with a group, and a record
whose group has a zero entry in word 6. These checks come after the record CRC and
before the geometry, as before. A non-zero bit in word 6 [3:0] or [31:16] refuses the
page as a bad page header (``page header``, reason 1). A release 1.1 page with bit 23
of a record set names group 2 of an all-zero table, so it keeps its reason.

The callback gets one ``LineOutput`` per page line with the merged band line as sent
(blank when spoiled) and the frames of both sides. Each ``LinkFrame`` holds the
decoded header fields, the 2,052 payload words, the six lane CRCs and the complete
lane words of all 346 slots (4 slots in an abort frame).

Download engine and host
~~~~~~~~~~~~~~~~~~~~~~~~

``Engine::receive`` applies one host frame, with its session and sequence checks, to
the engine's own directory and HyperRAM image, and returns the engine frames it
causes. A refused frame is answered by a refused frame followed by the acknowledge.
``core_reset`` sweeps the directory (loading entries become free, pins are cleared,
resident entries stay), unsets the session and returns the reset status frame.
``pin`` and ``unpin`` model admission and release, and ``set_busy_pages`` gives the
byte ranges of queued or printing pages for the page busy refusal.

``Host`` cuts objects into frames of 1,024 data bytes (session start, then per object
start, data and end, then page data), keeps up to 32 frames unacknowledged and resends
from the oldest one on a replay request or 2 ms after its last acknowledge. It sends
nothing after the session start until the session start is acknowledged. A refused
frame marks its object or page for a repeat, and so does every frame that an
acknowledge newly covers when the acknowledge's refused count is above the host's own.
The host then takes that count as its own, so a lost refused frame causes one repeat
only. Marked objects and pages are sent again from their first frame, with new
sequence numbers, once every frame sent before them is acknowledged. Call ``poll``
with the current time to get the next frame to send, and ``receive`` for each engine
frame. After a core reset, ``restart`` starts a new session and resends every object
or page that was not acknowledged in full or waits for a repeat.

Status frames carry one of these event codes in their first data word.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Arguments
   * - 1
     - Core reset
     - none
   * - 2
     - Page done
     - page number, spoiled (0 or 1), spoil line
   * - 3
     - Corrupt tile
     - code, object, tile row << 16 | line << 8 | color << 5 | column
   * - 4
     - HyperRAM array lost
     - none
   * - 5
     - Page refused
     - page number, admission reason, failing band

Case generator
--------------

``rme_casegen`` writes one test case into a folder from a kind, a seed and a page
height:

.. code-block:: sh

   rme_casegen --kind dense --seed 1 --lines 8192 --out build/model/cases/dense
   rme_casegen --manifest tests/cases/dense/case.txt --out build/model/cases/dense
   rme_casegen --manifest tests/cases/dense/case.txt --lines 48 --out /tmp/dense48
   rme_casegen --list

``--lines`` overrides the manifest, so CI can run every kind on short pages. Every
page is 8,192 pixels wide. The generator downloads the case through the ``Host`` and
``Engine`` models, checks that the frames produce the expected image, renders every
page of the queue and checks each line that is not spoiled against a merge computed
straight from the rasters. It also checks the outcome the kind was built for, and it
exits non-zero with a ``FAIL`` line when any check fails.

.. list-table:: Case kinds
   :header-rows: 1

   * - Kind
     - Page lines
     - Contents
   * - ``dense``
     - 8,192
     - Four full-width layers over every pixel, alternately knockout and overprint.
   * - ``mask_edges``
     - 1,024
     - Masked objects of 272 to 1,024 pixels whose mask edges fall on, before and
       after tile edges, tile-row edges and bands, one across the side boundary.
   * - ``paint_order``
     - 8,192
     - Panel under (lines 3,000 to 3,999) and headline over (lines 2,990 to 3,099),
       both knockout. The headline comes first in the list but is painted last.
   * - ``masked256``
     - 2,048
     - Four layers of 256-pixel objects under elliptical masks, 128 placements a band.
   * - ``corrupt_<code>``
     - 64
     - One corrupt tile line, tile-row header or mask chunk in band 2, so the page is
       spoiled from line 16. See the table below.
   * - ``budget_limit``
     - 24 each
     - Five pages, each with band 2 exactly at one budget (lane cycles, placements,
       bursts, bytes, clocks) and within the others.
   * - ``budget_over``
     - 24 each
     - Five pages, each with band 2 just over one budget, refused at admission.
   * - ``late_band``
     - 24
     - Forty masked 256-pixel literal objects painted before eight full-width flat
       layers in every band. Within every other budget, refused for its finish figure.
       The generator checks that a band would take longer than the band period.
   * - ``starved_lane``
     - 24 each
     - A layer of eight 1,024-pixel literal objects, then one flat layer (admitted) or
       eight (refused for its finish figure).
   * - ``short``
     - 16
     - Two bands with overprint under a mask across the side boundary, a right-edge
       object with two colors enabled and a paint order against list order.
   * - ``random``
     - 1,024
     - A seeded mix of objects, masks, modes, enables and paint orders, trimmed to the
       budgets.
   * - ``masked256_worst``
     - 16
     - The masked design case's worst band as band 1: four masked layers of 12-line
       objects end after its fourth line and four of the next row start on its fifth,
       so 256 placements cross it and 128 start in it.
   * - ``back_to_back``
     - 17, then 16
     - Two pages of four full-width layers. The first has one line of content in its
       last band, and the second is queued behind it to be printed straight after.
   * - ``budget_all``
     - 8
     - One band at the placement and lane cycle budgets at once (256 placements of
       eight lines, 48,000 lane cycles), with the most bytes that the finish limit
       admits beside them. Full-width flat layers, noise objects and one width-tuned
       layer are spread among 16-pixel placements.
   * - ``spot_dense``
     - 8,192
     - Four full-width spot layers over every pixel in paint order 0 to 3, layer c
       enabling color c and clearing the other three (group 1 holds every color). The
       layers place the objects of ``dense`` with every color block stored, so the
       reads and bytes of every band are those of ``dense``. The generator checks that
       every band is within every budget and its finish figure.
   * - ``spot_masked256``
     - 2,048
     - The placements and masks of ``masked256``, every one a knockout spot placement
       that enables one color at random and names a group clearing the other three.
       The groups are {0, 1, 2, 3}, {0, 1, 2} and {1, 2, 3}, and the reads and bytes
       of every band are those of ``masked256``. The generator checks that every band
       is within every budget and its finish figure.
   * - ``spot_masked256_worst``
     - 16
     - The placements of ``masked256_worst`` made spot placements in the same way,
       with the ending row painted first (paint orders 0 to 3) and the starting row
       after it (4 to 7), the derived worst order of the band.
   * - ``spot_masked256_4to1``
     - 2,048
     - Rows of four masked layers of 256-pixel, 12-line spot objects, painted row by
       row, so every third band holds the last four lines of one row and the first
       four of the next. Every tile line encodes to exactly 16 bytes (seven runs) and
       every mask line has three runs, the sizes of the derivation at 4:1. Colors and
       groups are drawn as for ``spot_masked256``. The generator fails unless each
       band that holds two rows has the finish figure computed from those sizes alone.
   * - ``spot_edges``
     - 1,024
     - The mask edges of ``mask_edges`` under five placements a row: a group 1 spot
       layer, an overprint layer, a group 3 layer clearing color 3, an overprint layer
       across the side boundary and an eraser of group 2 (no color enabled). The groups
       are {0, 1, 2, 3}, {0, 1} and {2, 3}.
   * - ``last_band``
     - 24, then 16
     - A flat background over bands 0 and 1, and in band 2 a 512-pixel object whose
       eight lines are identical. On every line the CRC-8 byte that ends the color 3
       block (tile column 1, the last tile line each lane retires) is flipped. The page
       is spoiled from line 16 with eight code 6 reports, one from each lane. A clean
       16-line page follows it in the queue.
   * - ``finish_limit``
     - 16 each
     - Eight 1,024-pixel literal objects across band 1, flat layers behind them and
       one flat layer whose width, colors and mask runs are searched, so that band 1's
       finish figure is exactly 54,000 cycles (admitted), then 54,001 (refused for its
       finish figure).
   * - ``empty_blocks``
     - 16
     - A structured background with, in each band, 40 groups of hollow placements
       (every line block empty, no color enabled) over all eight lines or masked on
       lane 7, each followed by a one-line placement on another lane, and a noise
       object with no color enabled.

.. list-table:: Cases for the status register scenarios
   :header-rows: 1

   * - Kind
     - Page lines
     - Contents
   * - ``lost_array``
     - 8, then 8
     - Two pages of one band, each a 256 x 8 object at x = 100, so that both bands
       are merged while the first page waits for its top-of-form.
   * - ``budget_reads``
     - 24
     - One placement starting in each band. Band 1's budget entry claims one read more
       than the walker and fetcher count (table CRC updated), so the page is spoiled
       from line 8 for a budget difference. The generator checks that outcome and
       writes the figures counted in band 1 into ``summary.txt``
       (``counted band 1: R reads, B bytes, busiest lane L cycles``).
   * - ``budget_places_more``, ``budget_places_fewer``
     - 24
     - Seven placements of three objects (512 x 12, 96 x 5 and 1,024 x 20 pixels) at
       positions drawn from the seed, at least one continuing into band 1, one
       starting in it and one starting in band 2. Band 1's budget entry gives one
       placement more or one fewer than cross the band (table CRC updated), so the
       page is spoiled from line 8 for a budget difference. ``summary.txt`` gives
       band 0's figures (``band 0 read in full: ...``) and the figures counted in
       band 1 up to the point where the difference is found (``counted band 1:
       ...``). With one placement more, the walker reads the records that the entry
       says start in band 1, the last of which starts in band 2, and the band is
       spoiled before it is fetched, so the count is the walker's two reads (the
       budget entry and the records) and no lane cycles. With one fewer, the walker
       leaves out the band's last starting record, and the count is that of the band
       fetched without it.

.. list-table:: Short spot cases for the top-level testbench
   :header-rows: 1

   * - Kind
     - Page lines
     - Contents
   * - ``spot_short``
     - 24, then 24
     - A page with groups {0, 1, 2, 3}, {1, 2} and {0, 3}: a masked group 1 layer across
       the side boundary and both band edges, a group 2 layer at the right page edge, a
       group 3 layer painted under them, a group 2 eraser and an overprint layer on
       top. The same placements follow without groups as a release 1.1 page.
   * - ``spot_mixed``
     - 16, 16, 16
     - The placements of ``spot_short`` on three pages printed back to back: a spot
       page with groups {0, 1, 2, 3}, {1, 2} and {0, 3}, the same placements without
       groups as a release 1.1 page, and a spot page with groups {0, 3}, {0, 1, 2, 3}
       and {1, 2}. Every group table differs from the one before it, so a table taken
       for the wrong page changes the clears.
   * - ``spot_last``
     - 24
     - A full-width spot layer (color 3 enabled, colors 0 to 2 cleared) that is the
       last placement of every line of band 0, and another in the last band, over a
       full-width background. Its clears must land in its own band.
   * - ``spot_bank_reuse``
     - 16
     - Three masked placements in a row on lines 0 to 15: a full-width spot layer whose
       clears of colors 1 to 3 are its last tile-line slots, a 32-pixel placement, and
       a 1,024-pixel placement that takes the first one's mask bank. Where the first
       and third overlap their masks are complements, so a clear under the wrong mask
       shows in colors 1 to 3.
   * - ``spot_corrupt``
     - 64
     - The layout of ``corrupt_6`` with the target as a spot layer (color 0 enabled,
       colors 1 to 3 cleared). The CRC-8 byte of tile row 1, line 4, color 0, column 1
       is flipped, so the page is spoiled from line 16 with one code 6 report.
   * - ``spot_refuse_overprint``
     - 16, then 16
     - A spot page whose group 2 record is made overprint (record CRC updated),
       refused as ``placement record reserved bits``, then a clean spot page.
   * - ``spot_refuse_zero_group``
     - 16, then 16
     - The same page with group 2's entry of word 6 cleared (header CRC updated),
       refused as ``placement record reserved bits``, then a clean spot page.
   * - ``spot_refuse_word6``
     - 16, then 16
     - The same page with word 6 bit 3 set (header CRC updated), refused as
       ``page header``, then a clean spot page.

.. list-table:: Refusal order case
   :header-rows: 1

   * - Kind
     - Page lines
     - Contents
   * - ``refuse_order``
     - 16, 16, 16
     - Page 1 places 257 one-color 16-pixel placements across band 1, one over the
       placement budget, and list entry 5 has word 0 bit 24 set (record CRC updated).
       It must be refused for the placement budget of band 1 (reason 4), which the
       specification checks before the records. Page 2 has 256 of them within every
       budget, entry 40 with x changed and its CRC left, and entry 90 with bit 24 set.
       It must be refused for the record CRC of entry 40 (reason 8). Page 3, a clean
       page, prints.

The generator checks that a refused page gives ``bad_page`` with the detail its note
names, that the pages of ``refuse_order`` get the reason and band or record above, that ``spot_corrupt`` is spoiled from line 16 with code 6, and that every other
spot page prints clean and matches the merge computed from the rasters, clears
included.

.. list-table:: Spoil cases for the top-level testbench
   :header-rows: 1

   * - Kind
     - Page lines
     - Contents
   * - ``mask_band_ahead``
     - 24
     - A 256-pixel object at x = 10 in band 0, three knockout layers of one smooth
       full-width object in band 1, and in band 2 a 512-pixel placement at x = 3,000
       whose mask line 0 starts with a run that has bit 14 set (chunk CRC-32 updated).
       The lanes reach band 2 while the merge units still merge band 1, and lane 0
       reports code 8, so the page is spoiled from line 16 with band 1 printed.
   * - ``segment_band_1``
     - 24
     - The noise object of ``corrupt_7_segment`` alone on the page at line 8, each
       mask line filling its lane's segment to exactly 1,018 words. Every line's color 3
       block is then made 4 bytes longer (row length and CRC-32 updated), so every
       segment is one word over beside a valid mask line. The fetcher reports code 7
       for tile row 0, line 0 and the page is spoiled from line 8.

The generator checks that ``mask_band_ahead`` gives code 8 from line 16 and
``segment_band_1`` code 7 from line 8.

.. list-table:: Corrupt cases (object line 20, tile row 1 line 4, color 0, column 1)
   :header-rows: 1

   * - Kind
     - Change
     - Code
   * - ``corrupt_1``
     - Reserved token byte 0xC7
     - 1
   * - ``corrupt_1_value``
     - Run value with bit 2 set
     - 1
   * - ``corrupt_2``
     - First run of 64 groups
     - 2
   * - ``corrupt_3``
     - First run replaced by a copy of distance 1
     - 3
   * - ``corrupt_4``
     - First run one group shorter
     - 4
   * - ``corrupt_5``
     - Color 0 block 2 bytes longer and color 1 block 2 bytes shorter, header CRC
       updated
     - 5
   * - ``corrupt_5_end``
     - Color 0 block 2 bytes shorter and color 1 block 2 bytes longer, header CRC
       updated
     - 5
   * - ``corrupt_6``
     - CRC-8 byte flipped
     - 6
   * - ``corrupt_7``
     - Tile row 1 header with line 4's lengths zeroed and the row length reduced to
       match, so line 5 would be read from line 4's valid codes; CRC-32 not updated
     - 7
   * - ``corrupt_7_count``
     - Tile row 1 header line count 15, CRC-32 updated
     - 7
   * - ``corrupt_7_length``
     - Tile row 1 row length 4 bytes longer, CRC-32 updated
     - 7
   * - ``corrupt_7_segment``
     - A noise object one tile row tall, placed at page line 16, whose line 4 lane
       segment (descriptor, mask line and line block) is exactly 1,018 words. Its
       color 3 block is then made 4 bytes longer, with the row length and the CRC-32
       updated, so the report names tile row 0, line 4.
     - 7
   * - ``corrupt_8``
     - Band 2 mask chunk with a run one pixel longer, CRC-32 updated
     - 8
   * - ``corrupt_8_crc``
     - Band 2 mask chunk with a run changed, CRC-32 not updated
     - 8
   * - ``corrupt_8_bits``
     - Band 2 mask chunk with bit 14 set in a run, CRC-32 updated
     - 8
   * - ``corrupt_8_count``
     - Band 2 mask chunk line count 7, CRC-32 updated
     - 8

Output files
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.txt``
     - The manifest: ``kind``, ``seed`` and ``lines``, one ``key = value`` a line.
   * - ``hyperram.bin``
     - The HyperRAM image after the download.
   * - ``frames.bin``
     - The download frames that produce the image, in send order.
   * - ``queue.txt``
     - One line per queued page: address, page number, bands, admission and detail,
       spoil line (-1 for none) and cause. A refused page is followed by one indented
       line with its refusal reason and, for a budget, ``band`` and the band or, for a
       record or pin limit, ``record`` and the list index (``refusal reason 4 band 1``,
       ``refusal reason 8 record 40``, ``refusal reason 1``). Every corrupt report
       follows as an indented line, ending with its band and source. The detail is
       one word, with underscores for the spaces of the model's text
       (``placement_record_reserved_bits``), so the fields after it stay in place.
   * - ``directory.txt``
     - Object number, base address, size in bytes and state after the download.
   * - ``lines.bin``
     - The expected link frames of both sides.
   * - ``summary.txt``
     - Per page and band the reads (bursts), bytes, busiest lane cycles, placements,
       and HyperRAM busy clocks at the read cost, 20 clocks a burst at single latency
       (``clocks@20``) and 26 at doubled latency (``clocks@26``), each plus one clock
       per 2 bytes, and the finish figure. For the ``spot_`` kinds each page
       also gives word 6, the band with the busiest lane with its figures, and the band
       with the largest finish figure.

Every integer in the binary files is big-endian.

``hyperram.bin`` starts with the ASCII bytes ``RMEH`` and a 32-bit segment count. Each
segment is a 32-bit byte address, a 32-bit length and that many bytes. Bytes outside
every segment are zero.

``frames.bin`` holds, for each frame, a 32-bit length and the frame's payload: the
16-byte download header and its data. The Ethernet header (destination, source,
EtherType 0x88B5), the padding to the minimum size and the FCS are added by the
testbench. The session number is 1 + seed mod 65,535, and the first sequence number
is 0xFFFFFF00 + seed mod 256, so every download wraps the sequence number.

``lines.bin`` starts with ``RMEL`` and a 32-bit frame count. Each frame is a 16-bit
side (0 left, 1 right), a 16-bit slot count (346, or 4 for an abort frame) and then
the slot count times six 16-bit words, slot by slot with lanes 0 to 5 in each slot.
The stream starts with the abort frame of each side after reset (page 0, line 0, frame
count 0), followed by the left and then the right frame of every line of every
admitted page in queue order. Frame counts run on from 1 across pages. A refused page
has no frames.

Test cases in the repository
----------------------------

``tests/cases`` holds one folder per case, each with its ``case.txt``. Cases whose
files are under 2 MB are committed with every file, and CTest regenerates them and
compares each file (``case_<name>``). The larger cases are committed as the manifest
only. CTest expands each of them at 48 lines (``case_<name>_ci``), and the ``cases``
target expands them at full size into the build folder.

Release 1.1 identity
~~~~~~~~~~~~~~~~~~~~

The CTest ``release_identity`` (``model/tools/release_identity.sh``) checks that the
model still gives release 1.1's output for every release 1.1 case, apart from the
figures that the specification's read cost changes. It builds ``rme_casegen`` of
commit 929aae4 from ``git archive`` into ``build/model/release_identity``, takes the
case list and manifests from that commit's ``tests/cases``, expands each case at its
manifest size with both generators, three at a time, and compares the file lists and
every file with ``model/tools/identity_compare.py``.

The finish figure counts every read at 26 clocks a burst, against 19 in release 1.1,
so a band's figure can rise. The comparison lets exactly these words differ and names
each one:

.. list-table:: Words allowed to differ from release 1.1
   :header-rows: 1

   * - File
     - Words
     - Condition
   * - ``hyperram.bin``
     - Word 3 [31:16] (the finish figure) of every band entry of every queued page's
       budget table
     - Not lower than before
   * - ``hyperram.bin``
     - The CRC word after a budget table
     - Only where a finish figure of that table changed, and equal to the CRC-32 of
       the new entries
   * - ``frames.bin``
     - The same bytes in page data frames
     - Equal to the new ``hyperram.bin`` at the frame's address
   * - ``summary.txt``
     - The clock column titles, the two clock columns and the finish column of every
       band row
     - Clocks equal to 20 and 26 clocks a burst (13 and 19 before) plus bytes / 2 from
       the row's own reads and bytes, and the finish equal to the table's field

Every other byte must be equal, ``lines.bin``, ``queue.txt`` and ``directory.txt``
included. The page sizes, addresses, placements and lines of every release 1.1 case
are therefore unchanged. ``budget_limit`` and ``budget_over`` are rebuilt at their
budgets for the read cost and listed as not compared, and the check fails if either
still matches. It also plants three changes in a copy of the first case (a byte of
``lines.bin``, a bit of a placement count next to a finish field, and a bit of a
finish field without its CRC) and requires the comparison to see each. The check
fails when the commit is missing, as in a shallow or exported checkout, or when
either generator fails. Cases added after the release are listed as not compared.

The spot additions to ``summary.txt`` are written only for the ``spot_`` kinds, and
the one-word detail of ``queue.txt`` changes only the line of a page refused as a bad
page, which no release 1.1 case has, so those additions change no release 1.1 file.
On commit 45bbe30, before the read cost, the check compared 31 cases, 217 files and
202,737,290 bytes in about 20 s on three cores, and it failed as it should on a line
added to every summary and on a non-zero word 6 written into every page. On commit
05a57d1 it compared 29 cases, 203 files and 200,862,093 bytes in 33 s on three cores,
with every finish figure changed except the three saturated bands of ``late_band``,
and saw each of its three planted changes.

The refusal line that ``queue.txt`` gives under every refused page is also allowed.
Before comparing a ``queue.txt`` the check takes out exactly one line matching
``refusal reason R``, optionally followed by ``band B`` or ``record N``, directly
after each ``bad_page`` or ``over_budget`` page line. It fails when a refused page has
no such line or when a line of that form stands anywhere else, and it must see one
planted after an admitted page.
