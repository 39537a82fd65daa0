Head link transmitters
======================

Each end of the print bar has one link side (``rme_link_side``) with six data lanes
and a forwarded clock lane. The side takes one line descriptor and 256 data words
a line from the line sequencer in the core domain. It packs them into rows of six
16-bit words, one word per lane, in the order the frame sends them. The rows pass
through a FIFO of six 512 x 17 RAM slices, and a framer in the link domain sends
them. The slices share one write pointer and one read pointer, so the framer
reads all six words of a row together and every lane starts a frame on the same
slot. The frame format is given in the specification (Head link frame).

Ports
-----

.. list-table:: rme_link_side ports
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Domain
     - Use
   * - ``line_valid``, ``line_ready``
     - core
     - One descriptor a frame. ``line_ready`` is low while the FIFO is closed or
       full, while a line's data is being taken and during a link reset.
   * - ``line_page[15:0]``, ``line_number[15:0]``
     - core
     - Page number and line number for the header.
   * - ``line_spoiled``, ``line_abort``, ``line_last``
     - core
     - Flag bits 0, 1 and 2 of the header. An abort descriptor has no data.
   * - ``data_valid``, ``data_ready``, ``data_word[127:0]``
     - core
     - 256 transfers a line, group k in transfer k, color c in bits [32c+31:32c].
   * - ``line_sent``
     - core
     - One pulse for each frame of a descriptor, after its last CRC slot has left.
   * - ``side_reset``
     - core
     - High from a FIFO flush or a link reset until the next descriptor is taken.
   * - ``sent_window``
     - core
     - High from the close ahead of a link reset until four core clocks after the
       link reset has reached the FIFO's write side. A ``line_sent`` can still come
       while it is high.
   * - ``lane_bits[27:0]``
     - link
     - Four bits a lane each fabric clock to the serializers, lane j in
       [4j+3:4j], bit 3 first. Lane 6 is the clock lane and always sends 1010.

The parameter ``SIDE`` (0 left, 1 right) sets flag bit 3. The core-side ports use
``core_clk`` and ``core_rst``, and the framer uses ``link_clk`` and ``link_rst``.
A link reset is announced on ``link_closing`` before ``link_rst`` asserts. The side
synchronizes the request to the core clock, and on the next core edge it holds
``line_ready`` and ``data_ready`` low, raises ``side_reset``, resets the packer and
raises ``link_closed``. The reset controller asserts ``link_rst`` only after it has
seen ``link_closed``, so the ports fall on a core clock edge at least four core
clocks before the link domain enters reset. ``link_rst`` never reaches the
core-side logic directly. The FIFO write side learns of the link reset through
the flush handshake.

Packing and the FIFO
--------------------

When you give a descriptor, the side writes a header row with the page, line and
flags and marks it as the first row of a frame. The 256 data transfers follow as
342 payload rows. Three transfers of eight 16-bit words make four rows, so the
packer writes one row for each transfer and a second row after every third. The
last row holds payload words 2,046 and 2,047 and four zero words. The packer
takes a transfer on any clock in which the FIFO has room and it has no second row
waiting, which is three transfers in four clocks. The line sequencer sends one
transfer every two clocks.

The FIFO holds 512 rows, so a whole line (343 rows with its header) fits, and the
next line can be written while the current frame is sent. In the prototype the
core writes a side's line at 3.2 Gb/s and the lanes drain it at 2.4 Gb/s.

Framing
-------

A slot is one 16-bit word a lane, 40 ns at 400 Mb/s, or four clocks of the
100 MHz link fabric clock. The framer reads the header row while the lanes are
idle. It starts a frame at the next slot once it has sent at least 4 idle slots
and the first payload row is in the FIFO. An abort descriptor needs no payload
row. During the frame the framer reads one row a slot, one slot ahead of the slot
that sends it. It computes each lane's CRC-32 a nibble a clock over slots 1 to
343 and sends the CRC in slots 344 and 345. It then sends idle for at least 4
slots. The frame count in header lane 4 starts at 0 after a link reset and goes up
by one for every frame the side sends, abort frames included.

.. list-table:: Frame figures
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Pixel bits of one side a line (4,096 x 4 colors x 2 bits)
     - 32,768 bits, 2,048 words
   * - Side rate (6 lanes x 400 Mb/s)
     - 2.4 Gb/s
   * - Pixel time at that rate
     - 13.65 us (341.3 slots)
   * - Frame (START, header, 342 payload, 2 CRC)
     - 346 slots, 13.84 us
   * - Frame with the minimum idle
     - 350 slots, 14.0 us
   * - Framing overhead (350 - 341.3 slots)
     - 8.7 slots, 0.35 us, 2.5% of the link time

Silicon line period
~~~~~~~~~~~~~~~~~~~

Silicon sends a line every 16.95 us (59,000 lines a second) and reads a line from
the band store in 1.28 us (512 cycles at 400 MHz). Because the framer starts on the
first payload row, the line read overlaps the frame. The line has left about
14.0 us after its first row (at most 150 ns until the serializers take the start
word, then 13.84 us). The side testbench converts every line to silicon time and
measures at most 14.11 us, 2.84 us inside the line period (commit 26acb9c, seeds 1
to 9 of both sides). A side that waited
for the whole line would need 15.3 us and keep only 1.7 us. The link is busy
14.0 us of each 16.95 us period (83%), so one frame ends before the next line
starts and every frame starts on its own first row. In silicon the core writes a
whole line while the link sends about 32 rows, so the FIFO holds at most about 311
rows.

Underrun at prototype rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer never reads ahead of the core at the line sequencer's rate. The
sequencer sends a transfer every 40 ns, so the side writes row r at most
30r + 20 ns after row 0. The framer starts only after row 0 has crossed into the
link domain, and it reads row r in the first clock of slot r + 1, 40(r + 1) ns
after the start word. Both rows cross through the same synchronizer, whose delay
varies by at most one link clock (10 ns). The core's lead at row r is therefore at
least 10r + 10 ns and grows along the line. The side testbench measures at least
140 ns from a row's write to the start of its slot, over sixteen lines at the
sequencer rate with random start delays and clock offsets of up to 100 ppm (commit
26acb9c, seeds 1 to 9 of both sides).

Core stall mid-line
~~~~~~~~~~~~~~~~~~~

The framer must not send a corrupt frame without telling the receiving end. When
the core stalls for longer than its lead and the next row is not in the FIFO in
time (an underrun), the framer does the following:

1. It finishes the frame at its full 346 slots. The missing payload is sent as
   idle words and both CRC slots carry the inverted CRC on every lane, so the
   frame fails its CRC on all six lanes.
2. It flushes the FIFO. The core side drops the rest of the line and raises
   ``side_reset``, and no ``line_sent`` is given for the line.
3. After the minimum idle it sends an abort frame with the page and line of the
   cut frame, flags abort and spoiled.

After a flush, the side takes and discards the rest of the line's data transfers
(``data_ready`` stays high). A link reset closes both ports instead, so the
sequencer must drop the rest of the line itself when it sees ``side_reset``. A new descriptor also ends the line, so the sequencer
can stop sending data to that side as soon as it sees ``side_reset``. A stall
shorter than the lead is absorbed.

Resets and flushes
------------------

Every reset of either domain flushes the FIFO on both sides through a four-phase
handshake that the link domain leads. Both pointers are zero before either side
reopens, and ``line_ready`` is low until the handshake ends.

.. list-table:: Reset and flush behaviour
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the side does
   * - Link reset
     - Both ports close and ``side_reset`` rises on a core edge when the closing
       request arrives, before the reset itself. The frame in progress is cut
       off, and the data lanes are held high while the reset lasts. The clock
       lane keeps running. After the release the lanes send
       idle for at least 400 slots and then an abort frame with page 0, line 0 and
       frame count 0. Because the cut frame is at most 346 slots long, a receiver
       that is still counting the cut frame is back in idle before the abort
       frame starts.
   * - Core reset
     - The frame in progress is spoiled as for an underrun, with idle payload and
       inverted CRC. After the minimum idle the side sends an abort frame that
       names the line of the last header it read.
   * - Underrun
     - As in Core stall mid-line.

A flush that reaches the framer during the last CRC slot leaves that frame intact.
It still gives no ``line_sent``, because the core can no longer tell which line
the pulse would belong to. A flush during the first CRC slot lets that slot leave
with the true CRC and inverts the second slot on every lane, so the frame still
fails on all six lanes and the abort frame follows. The sequencer may also send an
abort descriptor of its own after a reset. The receiving end then sees two abort
frames.

``line_sent`` crosses from the link domain as a two-bit Gray count of frames sent.
Only a core reset clears the count, on both sides at once (in the link domain
through its own release synchronizer), so every change that reaches the core side
is a frame sent. A link reset leaves the count, and a frame that ended before the
link reset gives its ``line_sent`` even when the closing request came while the
frame was still in the FIFO or on the wire. The count goes up at the fabric clock
edge at which the serializers take the frame's last nibble. A link reset after that
edge leaves the frame whole on the pins and counted. A link reset before it holds
the lanes high in place of the last nibble. The frame then fails its CRC, unless
that nibble was 1111 on all six lanes, and it is not counted. The count crosses
through three synchronizer stages against two for the flush request, which is why
``sent_window`` stays high for four core clocks after the flush has reached the
write side. The line sequencer holds a line whose 256 transfers were all taken when
the close came until ``line_sent`` comes (the line counts as sent, and the page is
spoiled from the next line) or ``sent_window`` falls (the line is cut).

LVDS output timing
------------------

The PHY wrapper (``fpga/link/rme_link_phy.v``) serializes each lane with an
ODDRX2F from the 200 MHz edge clock and the 100 MHz fabric clock, both from the
side's bank ECLKSYNCB and CLKDIVF, which the top level provides. The clock lane
uses the same serializer with the fixed pattern 1010, so it is edge aligned with
the data, and the receiving end must center its sampling clock. The outputs are
true LVDS on the A pins of bank 6 (left) and bank 3 (right) at 2.5 V. Connect the
ODDRX2F reset to the start-up sequence of the edge clock, not to ``link_rst``, so a
link reset does not stop the clock lane.

All seven lanes leave the framer on the same fabric clock edge and share one edge
clock, so the logic adds no lane-to-lane skew. The quarter-bit pair-to-pair skew
budget is spent in the I/O cells, the package, the board and the cable. The budget,
its assumed figures and their sources, and what you measure on the board to check it
are in Interface timing budgets and clock crossings (section Head links).

Verification
------------

``make -C tb/link test`` lints the RTL and runs the testbenches below. The side
testbench runs in well under a second, and the target repeats it on seeds 2 to 9 of
both sides (``make -C tb/link seeds``, about 3 s), failing if any run fails.

.. list-table:: Link testbenches
   :header-rows: 1
   :widths: 25 75

   * - Testbench
     - What it checks
   * - ``tb_link_side``
     - One side in Verilator against the receiver model in
       ``tb/link/link_receiver.cpp``. The model finds each lane's word boundary
       from idle, requires all six lanes on one boundary and the start word on
       all six in the same slot, and checks the header, each lane's CRC-32 and
       the pixels of every line. It takes the lane bits that the serializers
       capture at each fabric clock edge, which are those from before the edge.
       The testbench covers random lines with data
       stalls, the sequencer rate, back-to-back lines (exactly 4 idle slots),
       core stalls longer than the lead, link resets mid-frame, near the end of a
       frame, at its start and between frames, core resets mid-frame, after the
       last payload row and before the frame starts, and ports used in the first
       clock after a reset. A link reset near the end of a frame can land after
       the last nibble, and the frame must then arrive whole with its
       ``line_sent``, or else be cut without one. Six more link resets come 0 to 5
       link clocks after the last nibble of a frame that the close caught, with
       ``link_closed`` 80 to 160 ns before the reset and the reset held 0.52 to
       0.9 us as the reset controller does, and each needs the frame's
       ``line_sent`` during the close. Each bit of every synchronizer resolves a random
       clock late (``tb/link/jitter``), and the link clock runs up to 100 ppm off
       with a random phase. ``make sim_lib`` runs the same test with the library
       synchronizer.
   * - ``tb_link_side_x``
     - One side in Icarus with four-state values and the library synchronizer.
       After reset no output is unknown while the side sends its abort frame, one
       line and one abort descriptor.
   * - ``tb_link_phy``
     - The PHY wrapper in Icarus with behavioural models of ODDRX2F, ECLKSYNCB,
       CLKDIVF and OB. It checks the lane order, bit 3 first and the clock lane
       pattern. It checks wiring only, as far as the models follow the device.
   * - ``tb_link_clock_lane``
     - Both sides with the reset controller and the PHY wrappers in Icarus. It
       times every edge of each clock lane pad and checks that a register reset of
       a link side, or of any other domain, never stops either clock lane, and that
       only a loss of PLL lock runs the edge clock start-up again.

Outside CI, ``make -C tb/link mutants`` checks that the side testbench fails on
each of twelve planted faults, and ``make -C tb/link ooc`` runs synthesis and place
and route on four seeds.

On commit 7184c40 ``make -C tb/link test`` passed with every seed, ``make -C
tb/link mutants`` caught all twelve faults, and the side alone met both clocks out
of context on seeds 1 to 4. The failures of seeds 5 and 9 that earlier commits
showed, and their cause, are in the run record Link reset late in a frame. The
out-of-context runs with the PHY were not repeated after the framer change of
32320b7.
