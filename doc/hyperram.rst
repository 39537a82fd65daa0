HyperRAM controller and PHY
===========================

The HyperRAM controller gives three requesters in the core domain access to the
8 MB object cache in a 64 Mbit, 3.0 V HyperRAM. It has three parts:

- ``rme_hyperram_arbiter`` in the core domain takes requests from its three ports in
  fixed priority, keeps their order and hands back read data and write
  confirmations in that order.
- Two ``rme_async_fifo`` cells carry the requests into the hyperram domain and the
  responses back. Each holds 512 entries in one block RAM.
- ``rme_hyperram_sequencer`` in the hyperram domain runs every burst on the
  PHY-parallel interface, trains the read capture phase and configures the device.

``rme_hyperram`` holds the three parts. A request crosses as a header word
{0, epoch[1:0], write, words - 1 [6:0], address[20:0]}, marked first, followed by its
write data. A response entry is {epoch[1:0], error, data[31:0]}, one for each read
word and one for each write, the first of each request marked. The prototype's PHY,
``rme_hyperram_phy`` in ``fpga/hyperram``, turns the PHY-parallel interface into the
twelve pins of bank 7. The controller uses 2,271 LUT4, 1,175 flip-flops and two
block RAMs on the LFE5U-85F, of which the sequencer takes 1,468 LUT4 and the arbiter
445 (seed 1 on commit c8aa351, run record HyperRAM read capture with phase tracking).

Request ports
-------------

Each port has the signals below. Port 0 serves the band fetcher, port 1 the page
scheduler and walker, port 2 downloads. Ports are packed into vectors, so port p has
``req_addr[21p+20:21p]``, ``req_words[8p+7:8p]`` and ``wr_data[32p+31:32p]``.

.. list-table:: Request port signals (core domain)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``req_valid``, ``req_ready``
     - in, out
     - A request is taken on a clock where both are high.
   * - ``req_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``req_addr[20:0]``
     - in
     - 32-bit word address. The HyperRAM word address is twice this value.
   * - ``req_words[7:0]``
     - in
     - Number of 32-bit words, 1 to 128.
   * - ``wr_valid``, ``wr_ready``, ``wr_data[31:0]``
     - in, out, in
     - Exactly ``req_words`` words after a write request.
   * - ``rd_valid``, ``rd_ready``, ``rd_data[31:0]``
     - out, in, out
     - Read data. Exactly ``req_words`` words for every read.
   * - ``rd_last``, ``rd_error``
     - out
     - Last word of a read, and a word that is not valid.
   * - ``done_valid``, ``done_error``
     - out
     - One pulse for each write, after the device has taken its last word. There is
       no ready, so the requester must take it.
   * - ``other_open``
     - in
     - Ports 1 and 2 may start a burst. The scheduler raises it while the band
       fetcher and walker are in a long wait. The phase tracking's keep-alive reads
       and slot hops start only while it is high.
   * - ``port1_own``
     - in
     - Port 1's request is the walker's, which is never held back.
   * - ``other_hold``
     - in
     - Ports 1 and 2 are held to one burst on the device. The scheduler raises it
       while a page is under admission, admitted or fetched.

The arbiter takes a new request only when no write is still sending its data, so a
burst that has started is never preempted. Among the ports with ``req_valid`` high it
takes the lowest-numbered one that it may serve. Port 0 may always be served. Ports 1
and 2 are held back while ``other_open`` is low, except that port 1 is served when
``port1_own`` is high. While ``other_hold`` is high, a held-back burst is taken only
when none is in flight (from its request to its last read word or its write
confirmation), or when one is in flight and 16 core cycles (``OTHER_SETTLE``) have
passed since that one's last command word and since the last completion of ports 1
and 2. The one in flight is then on the device, so the second burst's data streams
into the command FIFO while the first runs, and the second starts as soon as its data
is in. The bursts taken while the hold was low drain to one before the next one
starts. A read of port 0 therefore waits behind at most one burst's data and one
burst (531 clocks at doubled latency), as the finish figure assumes (Specification,
Lane cycle and HyperRAM figures). The 16 cycles assume the core clock at half the
hyperram clock, as in the prototype, and must be derived again for another ratio. Every read and every write confirmation comes back in
the order the requests were taken, across all ports, and a port that holds
``rd_ready`` low holds back every response behind its own. At most 16 requests can be
in flight. Every port holds ``req_ready`` low while the core domain is in reset and
until the hyperram domain has finished its start-up.

Byte 0 of the word at byte address 4n is ``rd_data[31:24]``. The device's 16-bit word
2n is ``rd_data[31:16]`` and word 2n + 1 is ``rd_data[15:0]``. A write sends the same
layout. Bursts are linear and every byte is written.

A request with ``req_words`` of 0 or above 128 is completed without touching the
device. A read of this kind returns ``req_words`` words (one word for 0) with
``rd_error``, and a write takes its ``req_words`` data words and then confirms with
``done_error``.

Errors
~~~~~~

A reset of the hyperram domain flushes both FIFOs, whose core sides have closed at the
domain's closing request on a core edge. The arbiter then completes every
request in flight with an error, in order. A read that had already delivered some
words delivers the rest with ``rd_error`` set, so ``rd_error`` is set on the word with
``rd_last`` whenever any word of the read failed, and never clears within a read. A
write is confirmed with ``done_error``. Its data may be written in part.

A read whose RWDS strobe is wrong at any of its beats has ``rd_error`` set from that
word on. A write whose data was lost after a core reset is masked to its planned end
and confirmed with ``done_error``, although no requester is left to see it.

Responses carry a 2-bit epoch from their request. The arbiter moves to the next
epoch at every flush and drops any response of an earlier epoch, so no response from
before a reset can complete a later request.

Status outputs
~~~~~~~~~~~~~~

.. list-table:: Status outputs (core domain)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``status_ready``
     - The hyperram domain has finished its start-up and takes requests.
   * - ``device_reset_detected``
     - One pulse when the start-up finds that the device was reset, so its array is
       lost. It also fires at power-up and after a loss of lock of the upper-left
       PLL. A core reset can delay it or give it once more (Clocks and resets,
       section Crossings).
   * - ``device_reset_kept`` (input)
     - The core has made the report's effect outlive a core reset: in the
       subsystem, the directory has written the mark of the clear that the pulse
       started. The controller's core side acknowledges the report at the edge that
       samples this input high, so a core reset before it gives the pulse once more
       after the release.
   * - ``status_init_failed``
     - The start-up failed three times. The controller takes requests, and reads will
       report errors.
   * - ``status_capture_phase[7:0]``
     - Capture phase chosen by the start-up sweep: bit 7 selects the second slot,
       bits [6:0] the delay tap. The tracking moves the phase from there, and the
       moves are not reported.
   * - ``status_capture_latency[3:0]``
     - Read round trip in 5 ns beats, 4 to 11, measured at start-up.
   * - ``status_eye_width[7:0]``
     - Longest run of passing taps in the training sweep.
   * - ``status_double_latency``
     - One pulse for every memory burst that the device answered with doubled
       latency. The subsystem holds it in HYPERRAM_STATUS bit 2 until a core reset.
   * - ``status_response_dropped``
     - A response entry was refused by the response FIFO. Only the core's closing
       request or reset can cause it, and the bit stays set until a hyperram reset.

The multi-bit fields change only while ``status_ready`` is low, so you read them
while it is high.

Bursts
------

A request is one burst, with CS# low for at most 2.78 us (a read of 128 words at
doubled latency), which is within the device's 4 us limit. The sequencer starts a
read only when the response FIFO has room for all its words, and a write only when
all its data is in the command FIFO, so a burst never waits in the middle.

Clock n below is the nth hyperram clock from the one in which CS# falls. Each clock
carries two beats, the first on the CK rising edge and the second on the falling
edge. The command-address (CA) word is sent in clocks 1 to 3, and the device shows on
RWDS during CA whether it needs doubled latency. With the initial latency L of 6, data
starts in clock L + 3 = 9, or 2L + 3 = 15 when the latency is doubled.

.. list-table:: Clocks of a burst of W 16-bit words
   :header-rows: 1

   * - Clock
     - CS#
     - CK
     - DQ
   * - 0
     - falls in the second half
     - low
     - driven
   * - 1 to 3
     - low
     - pulse
     - CA[47:32], CA[31:16], CA[15:0]
   * - 4 to D - 1
     - low
     - pulse
     - released for a read, driven for a write
   * - D to D + W - 1
     - low
     - pulse
     - one 16-bit word a clock, RWDS low during a write
   * - D + W to D + W + H - 1
     - low
     - low
     - released (read hold)
   * - D + W + H to D + W + H + 3
     - high
     - low
     - released

D is 9, or 15 with doubled latency. H is the read hold below, and 0 for a write, so
CS# rises in the clock after a write's last data clock. During a memory write the
sequencer drives RWDS from clock D - 1, one clock of preamble ahead of the data, and
releases it one clock after CS# rises. It must not drive RWDS in CA, where the device
shows the latency flag, nor in the latency count. The flag is sampled in clock
2 + R / 2 (rounded down) for a measured read round trip of R beats, so in clock 7 for
R of 10 or 11, which is the clock where the drive starts at single latency. The start
of the drive is therefore decided from the sample taken in that clock, and a write at
doubled latency drives RWDS from clock 14 at every round trip (design review table,
IR-7).

The CA word for a memory access is {R/W#, 0, 1 (linear), 10 zero bits, word address
[21:3], 13 zero bits, word address [2:0]}, and the word address bit 0 is always 0.

Read hold
~~~~~~~~~

The device may release DQ and RWDS as soon as CS# rises, because its
CS#-high-to-high-Z time has a minimum of 0, while the last beat of a read is captured
R beats after the CK enable of its clock. The sequencer therefore keeps CS# low with
CK stopped for H = ceil(R / 2) + 1 clocks after the last data clock of every read and
raises CS# only then. Counted in the hyperram clock, the capture slot of the last
beat then ends 10 ns (R even) or 15 ns (R odd) before CS# rises, whatever the board
and device delays that make up R. At the pins the margin is larger (see Interface
timing budget).

R is the read latency in use, which is the round trip measured at start-up, moved by
one beat at each slot hop. Until R has been measured, that is in the start-up sweep,
in the read that measures it, after a failed start-up and after every hyperram-domain
reset, H is 7, the hold of R = 11. The hold applies to memory reads, the CR0 reads
and training reads of the start-up, and the settling reads of the tracking and the
keep-alive. Writes, the CA clocks, the latency flag sample and the RWDS drive do not
change. The four-state run of the whole design (``tb/xprop``) reads correctly with
the device releasing DQ and RWDS at CS# rise (``+release_ns=0``) at its round trip of
10 beats (run record HyperRAM read hold).

.. list-table:: Read hold
   :header-rows: 1

   * - Read round trip R (beats)
     - Hold H (clocks)
   * - 4
     - 3
   * - 5, 6
     - 4
   * - 7, 8
     - 5
   * - 9, 10
     - 6
   * - 11, or not yet measured
     - 7

The next burst's clock 0 follows clock D + W + H + 3, which keeps CS# high for 45 ns.
A burst of W 16-bit words therefore takes D + W + H + 4 clocks, and its overhead
beyond its data is D + H + 4 clocks. At R = 11 that is 20 clocks for a read at
single latency and 26 at doubled latency, and 13 for a write at either round trip.

.. list-table:: Clocks of each read at R = 11
   :header-rows: 1

   * - Read
     - Single latency
     - Doubled latency
   * - Memory read of W 16-bit words
     - 20 + W
     - 26 + W
   * - CR0 read of one word (start-up)
     - 21
     - 27
   * - Settling read of CR0, 8 words (tracking and keep-alive)
     - 28
     - 34
   * - Training read, 8 words (sweep and round-trip measurement)
     - none
     - 34

The sweep starts its next training read only when the capture's scan window has
closed, so the hold does not lengthen the sweep.

The testbench measures the overhead with back-to-back 8-word bursts of port 2 and
fails unless each equals D + H + 4 for the round trip in use. It holds
``other_hold`` low for this measurement, because with the hold on, the arbiter's
settle time behind a burst sets the gap between short bursts (34 clocks at single
latency). The figures below are from ``make -C tb/hyperram round_trip`` on commit
109752c, at the shortest round trip (capture delay 18.0 ns) and the longest
(52.0 ns).

.. list-table:: Burst overhead of 8-word bursts, measured in the testbench
   :header-rows: 1

   * - Burst
     - R = 4, clocks between bursts
     - R = 4, overhead
     - R = 11, clocks between bursts
     - R = 11, overhead
   * - Read, single latency
     - 32
     - 16
     - 36
     - 20
   * - Read, doubled latency
     - 38
     - 22
     - 42
     - 26
   * - Write, single latency
     - 29
     - 13
     - 29
     - 13

Start-up
~~~~~~~~

After its own reset the sequencer waits for ``phy_device_ready`` and then:

1. Sweeps all 256 capture phases. At each phase it reads CR0 for eight words at
   doubled latency and checks that RWDS shows one clean burst.
2. Moves to the chosen phase and reads once more to measure the read round trip.
3. Reads CR0. Bit 15 must be 1 and bits [11:8] must be 0xF. If bit 3 (fixed latency)
   is 1, the device has been reset since the controller last wrote it, and
   ``device_reset_detected`` pulses.
4. Writes CR0 = 0x8F17: normal operation, default drive strength, latency 6,
   variable latency, legacy wrapped bursts, which are unused.
5. Reads CR0 back and expects 0x8F17.
6. Lets the tracking settle on 48 reads of CR0, eight words each (see Read capture).

A failed step starts the sequence again, up to three times. The sweep takes about
12,800 clocks, and the whole start-up about 149 us after ``phy_device_ready``, of
which the read hold takes about 3 us at R = 11. At power-up and after a loss of lock
of the upper-left PLL the PHY adds 152 us for the RESET# pulse and the device's
power-up time.

Resets
~~~~~~

A hyperram-domain reset cuts the burst in progress at the next clock, flushes both
FIFOs and fails every request in flight. The sequencer then runs its start-up again,
and a request presented in the first core clock after the reset waits until
``status_ready`` returns. RESET# is not driven, so CR0 still reads 0x8F17 and no
device reset is reported. The same holds after a board reset, which also stops and
restarts the hyperram clock behind the hyperram reset.

A core-domain reset clears the arbiter and flushes both FIFOs, whose hyperram sides
have closed at the core's closing request on a hyperram edge. The sequencer drops
the responses of the burst in progress and lets a cut write run masked to its end.
It stays ready, so a request in the first core clock after the reset is served at
once.

PHY-parallel interface
----------------------

The PHY-parallel interface runs on the hyperram clock, one set of values a clock.
Bit 1 of a two-bit signal and bits [15:8] of a data bus belong to the first half of
the clock, bit 0 and bits [7:0] to the second half.

.. list-table:: PHY-parallel interface (hyperram domain)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``phy_cs_n[1:0]``
     - to PHY
     - CS# in each half of the clock.
   * - ``phy_ck_enable``
     - to PHY
     - One CK pulse in this clock, rising a quarter into it.
   * - ``phy_dq_out[15:0]``, ``phy_dq_oe``
     - to PHY
     - DQ bytes for the two halves, and drive DQ this clock.
   * - ``phy_rwds_out[1:0]``, ``phy_rwds_oe``
     - to PHY
     - RWDS (write mask) for the two halves, and drive RWDS this clock.
   * - ``phy_dq_in[15:0]``, ``phy_rwds_in[1:0]``
     - from PHY
     - Captured DQ and RWDS for two beats, registered.
   * - ``phy_rwds_edge_in[1:0]``
     - from PHY
     - RWDS in the slot that the capture phase does not take, half a beat from
       each captured beat, registered with it. Bit 1 is slot 1 or slot 0, bit 0
       is slot 3 or slot 2, for bit 7 of the phase low or high.
   * - ``phy_capture_phase[7:0]``
     - to PHY
     - Bit 7 takes the second capture slot of each beat, bits [6:0] set the delay tap.
   * - ``phy_phase_ready``
     - from PHY
     - The requested phase is in place. It must fall within two clocks of a change.
   * - ``phy_device_ready``
     - from PHY
     - RESET# has been released and the device's power-up time has passed.

The sequencer drives the enables one clock wider than the data at each end, so the
PHY may take up to one clock more for its output registers than for its enables.
The read round trip from ``phy_ck_enable`` to the captured beat must be 4 to 11 beats,
also after a slot hop has changed the read latency by a beat. At 12 beats the
latency flag arrives in clock 8, too late for a write's RWDS start and in the clock
that starts the data and the read capture, so bursts at doubled latency fail.

PHY
---

Every HyperRAM pin uses 4:1 gearing on a 200 MHz edge clock, so each pin has four
2.5 ns slots in every hyperram clock. DQ and RWDS send each beat in two slots, and CK
is high in the middle two slots, so it rises 90 degrees into the clock and its edges
fall in the middle of the DQ bits. CS# changes at a half-clock boundary. The PHY
takes the 200 MHz clock from the upper-left PLL through an ECLKSYNCB and makes the
100 MHz hyperram clock with a CLKDIVF. The whole hyperram domain runs on that clock
(``hyperram_clk``), so ``hyperram_clk90`` is not needed. RESET# is low from configuration
until 200 clocks after the hyperram clock starts, and no domain reset touches it.
After a loss of lock of the upper-left PLL the PHY's ``device_restart`` input, a
ref-domain level synchronized into ``hyperram_clk``, holds the power-up count at
zero, so RESET# is low again until 200 clocks after it falls and ``device_ready``
waits another 15,200 clocks. While RESET# is low after configuration, CS# is low
until the hyperram clock starts, about 164.5 us after configuration, and high after
that (in simulation with the project's cell models).

Input gearing (IDDRX2F) routes only on the A and C pads of each pin quad in
nextpnr-ecp5 0.11, while output gearing routes on any pad. DQ0 to DQ7 and RWDS
therefore need nine A or C pads in bank 7, and CK, CS# and RESET# take B or D pads.
The harness used for timing has RWDS on K2 (the DQS pad of group LDQ29), DQ0 to DQ7
on F3, F2, F1, H2, J3, K1, L2 and J4, CK on L1, CS# on L3 and RESET# on K4.

Read capture
~~~~~~~~~~~~

Read data is captured by the edge clock, not by RWDS. Every input sees the same
DELAYF tap (128 taps of about 25 ps), and the capture phase also chooses the first
or the second 2.5 ns slot of each beat. The start-up sweep reads RWDS, which toggles
once a beat and is edge-aligned with DQ, at every phase. The sequencer then picks
the phase in one of three ways:

- If one slot's sweep shows a whole failing gap (an RWDS transition), the tap in its
  middle is taken in the other slot. The slots are exactly half a beat apart, so this
  samples the middle of the eye whatever the tap size.
- If the gap is split between the end of one slot's sweep and the start of the
  other's, the two parts are joined with the nominal 25 ps tap (100 taps to half a
  beat).
- Otherwise the middle of the longest passing run is taken.

A read is then taken at fixed beats: clock D plus the measured round trip. Each
16-bit word must show RWDS high then low, or it is marked in error.

Phase tracking
~~~~~~~~~~~~~~

The device's clock-to-data time drifts with temperature and voltage after the
start-up, by up to 400 ps over a page (assumed). The sweep leaves a DQ margin of
only 140 ps to the eye edge (see the budget below), so the capture phase is kept
centred on every read, not only at start-up. Training again between pages was the
other choice. It was not taken because the whole drift allowance can build up within
one page, and because a sweep takes 128 us of HyperRAM time, which the band budgets
do not hold.

Because the two slots of a beat are half a beat apart, the slot that the phase does
not take sits on the RWDS transition when the captured slot is in the middle of the
eye. The PHY delivers RWDS from that slot on ``phy_rwds_edge_in``, and
``rme_hyperram_capture`` uses it as a bang-bang phase detector. For every pair of
captured beats of a read whose RWDS differs, the edge sample between them votes for
one tap less if it still shows the earlier beat, and for one tap more if it already
shows the later one. Both transitions (high to low inside a word, low to high between
words) vote, so duty-cycle distortion, which moves them in opposite directions,
cancels.

The sequencer sums the votes. When the sum reaches 64 either way, it holds the next
burst, moves the tap by one at the next point where no burst or capture is running,
clears the sum and waits for ``phy_phase_ready``. A move holds the next burst for at
most 8 clocks. While requests are served, moves are at least 4,096 clocks apart
(``MOVE_SPACING``), so a band period of 108,474 clocks holds at most 28 of them, which
the finish figure counts. The votes keep adding up between moves, so the spacing
limits only the rate. At 20 ps taps it still follows 560 ps of drift in a band
period. The drift runs of the testbench moved a tap once every 4,000 to 4,900 clocks.

Reads that keep the tracking fed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The votes come from reads only, and downloads only write. When no read has been
made for 262,144 clocks (2.6 ms, ``KEEPALIVE_CLOCKS``), the sequencer makes a
keep-alive of 2 settling reads of CR0 (``KEEPALIVE_READS``, see below) and holds
requests while they run, at most 100 clocks. It starts them only while ``other_open``
is high in the core domain, which the sequencer sees through a two-stage synchronizer,
so they fall where the arbiter would let a download write start: between bands, in a
long wait of the band's fetcher and walker, or while the engine is idle. A keep-alive
that is due while ``other_open`` is low waits for it. While a page prints, the
walker reads each band's budget entry, so the interval is reached only while the
engine is idle or a page waits for its top-of-form. The interval is set so that the
assumed drift (400 ps over a page, well below 1 ps in 2.6 ms) moves the eye far less
than one tap between keep-alives. The finish figure counts one keep-alive a band.

Slot hops
^^^^^^^^^

When the tap would move past 0 or 127, the tap stays and the sequencer counts the
move as one past the end. A move the other way takes one such count back first. The
phase hops to the other slot only when the count reaches 8 (``HOP_MOVES``) and
``other_open`` is high, so a hop, like a keep-alive, falls between bands or in a long
wait, and the eye must have stayed past the end for at least 8 spaced moves (32,768
clocks). At a hop the tap is set half a beat the other way. The half beat is the
distance between the two slots' gap centres where the start-up sweep saw a whole
gap in both slots, and otherwise the nominal 100 taps (``HALF_BEAT_TAPS``). A hop can
move the sample instant by a whole beat, so the read latency is corrected by one beat
where needed (a hop from slot 1 at tap 0 adds a beat, a hop from slot 0 at tap 127
takes one off). Because the real half beat is 83 to 125 taps for taps of 30 to 20 ps
and is measured only where both slots see the gap, the sequencer then serves no
request until it has run 48 reads of CR0, on which the tap moves every 8 votes. A hop
holds requests for at most 2,400 clocks (48 reads of 50 clocks, each an 8-word CR0
read of 34 clocks at doubled latency and R = 11 and up to two tap moves), and the
finish figure counts one hop a band. The same settling reads end the start-up, which
they make about 12 us longer.

A drift in one direction causes at most one hop for about every 2.5 ns. After a hop
the phase settles where the tap range overlaps the other slot, so a drift back can
hop again. The phase detector gives only the sign of the error, so the count of
moves past the end is a delay, not a distance: the eye must stay past the end for
32,768 clocks before the phase hops back. The drift back that causes the next hop is
therefore the overlap plus the drift in those clocks, about 80 ps with 20 ps taps,
725 ps with 25 ps taps and 1.37 ns with 30 ps taps at the assumed drift rate, where
the delay adds almost nothing (design review table, RR2-4). In the drift runs, which
drift a thousand times faster, a drift back of 100 ps at 20 ps taps did not hop
again, and one of 120 ps did.

.. list-table:: Tracking parameters of ``rme_hyperram_sequencer``
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``TRACKING``
     - 1
     - 0 leaves the phase at its start-up value, as the controller did before.
   * - ``TRACK_VOTES``
     - 64
     - Votes for one tap move while requests are served.
   * - ``SETTLE_VOTES``
     - 8
     - Votes for one tap move on the settling reads.
   * - ``HALF_BEAT_TAPS``
     - 100
     - Taps added or taken at a hop.
   * - ``SETTLE_READS``
     - 48
     - Reads of CR0 after the start-up and after every hop.
   * - ``MOVE_SPACING``
     - 4096
     - Least clocks between two tap moves while requests are served.
   * - ``HOP_MOVES``
     - 8
     - Moves past the tap end before a hop.
   * - ``KEEPALIVE_CLOCKS``
     - 262144
     - Clocks without a read before a keep-alive. 0 turns the keep-alive off.
   * - ``KEEPALIVE_READS``
     - 2
     - Settling reads of CR0 in a keep-alive.

``rme_hyperram`` passes ``TRACKING``, ``MOVE_SPACING``, ``HOP_MOVES`` and
``KEEPALIVE_CLOCKS`` on to the sequencer.

Input and output gearing on one pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DQ and RWDS each have an IDDRX2F and an ODDRX2F in one I/O logic cell. nextpnr-ecp5
0.11 packs this with the warning below and sets the cell's mode to ``ODDRXN``, with
both ``IDDRXN.MODE`` and ``ODDRXN.MODE`` set to their X2 values:

.. code-block:: text

   Warning: Use of IDDRXN and ODDRXN primitives on the same pin is unofficial and unsupported!

The arrangement is kept, and the warning is expected in every pack of the PHY. The
two arrangements that pack without it were rejected:

- The DQS group cells (DQSBUFM, IDDRX2DQA, ODDRX2DQA, TSHX2DQA and a DDRDLLA), which
  the vendor supports on bidirectional pins. They pack and route on the present pins,
  because RWDS is on K2, the DQS pad of group LDQ29. They capture with the strobe
  instead of a trained slot, so neither the sweep nor the tracking applies, and the
  design would have to be done again. Their gearing delivers four beats on a 50 MHz
  clock, half the hyperram clock. The DLL must lock to a 100 MHz edge clock, which
  is not confirmed for this device. The read window is built for DDR3 preambles, and
  there are no simulation models, so the capture could not be tested here.
- Single-rate gearing (IDDRX1F, ODDRX1F) at 100 MHz. It gives one sample instant
  a beat, and the delay taps cover only 2.5 ns to 3.8 ns of the 5 ns beat, so the
  worst DQ margin is -1,060 ps to the eye edge. It also has no second slot for the
  phase detector. A capture on a selected clock fails in packing, because an I/O
  logic cell has one clock for its input and output registers.

What this leaves unchecked is listed below. It must be checked on the board before
the read path is relied on. You sweep the capture phase with training reads and
compare the passing taps with the budget, then read a known pattern at the tracked
phase while the board warms up.

- Whether the input gearing of a cell in ``ODDRXN`` mode captures at all in the
  device. Nothing in the tools or the database confirms it.
- The slot order and latency of IDDRX2F and ODDRX2F and the DELAYF tap size. The PHY
  testbench uses behavioural models written to the assumed behaviour.
- The pad, board and device timing of the budget below, which nextpnr does not
  model.

Interface timing budget
-----------------------

The device figures are those of a typical 3.0 V, 100 MHz, 64 Mbit HyperRAM and are
assumed. FPGA and board figures are assumed as well. nextpnr does not model the pads.

.. list-table:: Write, CA and control timing at the device
   :header-rows: 1

   * - Figure
     - Requirement (assumed)
     - Design
     - Margin
   * - DQ set-up to CK (tIS)
     - 1.0 ns
     - 2.5 ns less 0.35 ns of pad skew, trace mismatch and slot error
     - 1.15 ns
   * - DQ hold after CK (tIH)
     - 1.0 ns
     - 2.5 ns less 0.35 ns
     - 1.15 ns
   * - CS# set-up to the first CK rise (tCSS)
     - 3 ns
     - 7.5 ns
     - 4.5 ns
   * - CS# hold after the last CK fall (tCSH)
     - 0 ns
     - 2.5 ns after a write, 10H + 2.5 ns after a read
     - 2.5 ns
   * - DQ and RWDS released after CS# rises (CS#-high-to-high-Z, minimum)
     - 0 ns, so the last read beat must be sampled before CS# rises
     - CS# rises 10H + 2.5 ns after the last CK fall, and the last beat has left
       the device at most tCKD + 5 ns after it
     - 20.5 ns at H = 3
   * - CS# high between bursts (tCSHI, tRWR)
     - 10 ns, 40 ns
     - 45 ns
     - 5 ns
   * - CS# low time (tCSM)
     - 4 us
     - 2.78 us at most
     - 1.22 us
   * - RWDS latency flag valid after CS# falls (tDSV)
     - 12 ns
     - sampled in beat 4, 15 ns to 20 ns after CS# falls
     - 3 ns

The release row is taken at the device pins. CS# and CK leave through the same
gearing on matched traces, and the released bus comes back on the same traces as the
last beat, so the board delays cancel. The margin is 10H - 2.5 ns - tCKD, at least
20.5 ns at the shortest hold and 60.5 ns at R = 11 with the tCKD of 7 ns assumed
below. It does not rest on that figure, because the rule of Read hold keeps the
capture ahead of CS# in the hyperram clock, where the PHY's output register and
clock-to-pad time still lie ahead of CS# at the device and its input retiming lies
behind the sample at the pad.

For reads the round trip from the PHY's output register through CK, the device's
clock-to-data time and back to the capture register is taken as 28.6 ns plus tCKD.
tCKD is assumed to be 1 ns to 7 ns. ``tb/hyperram/capture_budget.py`` runs each
capture rule over that whole range with 1 ns more at each end, in 20 ps steps, for
tap sizes of 20, 25 and 30 ps and RWDS eyes of 4.3 ns and 3.4 ns. It measures the
worst distance from the chosen sample to the nearer edge of the RWDS eye, not to the
middle of its transition. The DQ margin is that distance less 1.3 ns: tDSS/tDSH of
0.8 ns, DQ to RWDS input skew of 0.15 ns, half the IDDR set-up and hold window of
0.15 ns and a slot spacing error of 0.2 ns.

A rule without tracking also loses the drift after training, assumed to be 400 ps.
For the tracked capture, the script trains with the gap rule and then steps a model
of the tracking loop through 400 ps of drift in each direction, in 20 ps steps. In
the model the edge sample votes against each of the two RWDS transitions, which sit
the duty-cycle distortion (250 ps, assumed) either side of their middle, and a vote
within the IDDR window counts as none. The loop comes to rest where the votes balance,
so its error is what the drift leaves, and no drift allowance is taken off.

.. list-table:: Read capture, worst DQ margin over the whole round-trip range
   :header-rows: 1

   * - Method
     - At training
     - After 400 ps of drift
   * - Delay taps only, one sample instant a beat (X1 gearing)
     - -1,060 ps
     - -1,460 ps
   * - Two slots, longest passing run
     - -440 ps
     - -840 ps
   * - Two slots, gap rule, trained at start-up only
     - 140 ps
     - -260 ps
   * - Two slots, gap rule, tracked (the design)
     - 305 ps
     - 305 ps

The figures are the script's output on commit 56661dc. All four rows are the worst
case at the 3.4 ns eye. The tracked figure is 250 ps with
no duty-cycle distortion and 350 ps with 100 ps (``--dcd-ps=0`` and ``--dcd-ps=100``),
because the IDDR window then leaves the loop more room. The script fails if the
tracked margin is not above zero.

Verification
------------

``make -C tb/hyperram`` lints the sources, runs the controller testbench, the budget
script, the round-trip runs, the drift runs and the PHY testbench. It takes about 2
minutes, the three builds included.

The controller testbench ``tb_hyperram`` runs the controller through a model of the
PHY and device at the parallel interface (``hyperram_model.sv``). The model decodes
CA, applies the latency from CR0, doubles it at random for refresh collisions, keeps
CR0, and can be reset so that its array and CR0 are lost. It samples each capture
beat, and the RWDS edge slot half a beat later, at the instant set by the capture
phase, and returns random bits near a transition and on undriven beats. It flags any
breach of the CS# rules, CA not driven, both sides driving DQ or RWDS, and a host
drive of RWDS in CA, in a register write or before the clock ahead of a write's data
at the latency the device asked for. The testbench drives random reads and writes of
1 to 128 words on all three ports with stalls, and checks every word against a copy
of the memory. It checks global order and port priority, resets the hyperram domain
alone in the middle of a burst, resets the core domain alone in the middle of a
burst, presents a request in the first cycle after each reset, and resets the
device. It is run at 13 round-trip delays from 21 ns to 39 ns with taps of 20, 25
and 30 ps, which measure round trips of 5 to 8 beats. Four more runs
(``make -C tb/hyperram round_trip``) take the rest of the range that the start-up
accepts: 18.0 ns for 4 beats, 42.0 ns for 9 beats, 47.0 ns for 10 beats, all at
25 ps taps, and 52.0 ns at 20 ps taps for 11 beats. They run with refresh
collisions on half the bursts of the random traffic (``+collision_percent=50``), and
each fails unless the start-up measures its round trip (``+expect_latency``) and
some write meets doubled latency. Every run trains to within 260 ps of the middle of
the eye. The testbench holds ``other_open`` and ``port1_own`` high, and
``other_hold`` high except in the burst overhead measurement (see Read hold) and its
last measurement. The 13 runs and the four round-trip runs check the overhead of
8-word bursts against D + H + 4 for their round trip. The last measurements write
128-word bursts on port 2 back to back at doubled latency, first with ``other_hold``
high and then with it low, and the run fails below 140 MB/s in either. Between the
two, with the hold on, it measures how long a port 0 read of 8 words waits for its
burst to start: 180 reads at every point from 0 to 149 cycles after a write is taken
in a steady stream, and 60 right after the second write of a stream started from idle,
which is taken while the first has just begun. It fails if a read waits more than
531 + 8 clocks beyond the same read's wait alone, leaving out a read that a tracking
move, keep-alive or hop lengthened.

Read errors
~~~~~~~~~~~

The controller judges a read only by its RWDS strobe, so the model can spoil the
strobe of one chosen read. You arm it with ``arm_error(kind, address, skip, word,
clocks)``. The read that starts at the device word ``address`` for the
(``skip`` + 1)th time carries the fault, and the model then disarms. It counts
memory reads only, so the start-up's and the tracking's register reads never take
the fault. The controller testbench writes 64 words, reads them back with one fault
of each kind and reads them again with nothing armed, at every round trip of
``make -C tb/hyperram sim`` and ``round_trip``.

.. list-table:: Injected read errors
   :header-rows: 1

   * - Kind
     - What the device does
     - What the testbench requires
   * - missing RWDS
     - Drives the data but holds RWDS low
     - ``rd_error`` from word 0
   * - late RWDS
     - Starts the data and the strobe ``clocks`` clocks late (1 in the run)
     - ``rd_error`` from word 0
   * - RWDS glitch
     - Inverts RWDS on both beats of 16-bit word ``word`` (21 in the run)
     - Words 0 to 9 right and clean, ``rd_error`` from word 10
   * - short burst
     - Stops driving DQ and RWDS at 16-bit word ``word`` (40 in the run)
     - Words 0 to 19 right and clean, ``rd_error`` from word 20 to 23

Every kind must also leave ``rd_error`` on the word with ``rd_last``, deliver all 64
words, keep the controller ready, and be followed by a clean read of the same words.
A late start by one beat or more is caught, but a device that starts early by a whole
clock is not, because its strobe still alternates at the fixed beats.

The short burst shows a weakness of the strobe check. An undriven beat reads random
bits, and a random 16-bit word passes the high-then-low check one time in four, a
32-bit word one time in sixteen. The words after the cut can therefore arrive wrong
without ``rd_error`` until the first one fails, and a burst cut in its last word is
missed one time in sixteen. Of the 17 runs of ``make -C tb/hyperram test`` on commit
7291df5, 16 flagged the first word after the cut, and the run at 30.0 ns delivered
one wrong word without an error before the flag. The lane's CRC-8 of each tile line
and the CRC-32 of a header or mask chunk are then the only check on those words. The
testbench counts them and requires the error within four words of the cut.

With the capture's word check removed (``word_error`` held at 0, in a copy outside
the repository) the missing-RWDS read fails with ``no rd_error on the read's last
word`` and ``rd_error from word -1, expected from word 0``, and the late read with
wrong data words.

The model's settings below are plusargs. The drift runs narrow the eye to the budget
and drift the output delay by 400 ps over 300,000 clocks, about a thousand times
faster than over a page, after the start-up.

.. list-table:: Device model settings
   :header-rows: 1

   * - Plusarg
     - Default
     - Drift runs
     - Meaning
   * - ``+delay_ps``
     - 30000
     - per run
     - Round trip at start-up
   * - ``+tap_ps``
     - 25
     - per run
     - Delay tap size
   * - ``+aperture_ps``
     - 500
     - 300
     - Window around an RWDS transition that returns random bits
   * - ``+dq_aperture_ps``
     - 500
     - 4000
     - The same for DQ, which leaves a DQ window of 1 ns
   * - ``+dcd_ps``
     - 0
     - 100
     - Duty-cycle distortion, each beat boundary moved this far
   * - ``+jitter_ps``
     - 100
     - 100
     - Uniform jitter of every sample instant
   * - ``+drift_ps``, ``+drift_cycles``
     - 0, 100000
     - plus or minus 400, 300000
     - Total drift of the output delay and the clocks it ramps over
   * - ``+collision_percent``
     - 20
     - 20
     - Share of bursts in percent that meet doubled latency

Each drift run (``+drift``) runs random traffic until 20,000 clocks after the drift
has ended and fails if any word is wrong or has an error. The same run is repeated
with a second build at ``TRACKING`` = 0 (``-GTRACKING=0``), which must fail with lost
words. ``make`` fails if the tracked run fails or the untracked one passes, crashes or
times out. The testbench sets ``KEEPALIVE_CLOCKS`` to 8,192, scaled to the faster
drift (11 ps between keep-alives), and leaves ``MOVE_SPACING`` and ``HOP_MOVES`` at
their defaults.

Two more runs check the tracking's own reads and hops:

- The writes-only run (``+quiet_drift``) makes only writes while the delay drifts
  and then 600 requests of reads, with ``other_open`` low for 15,000 of every
  20,000 core cycles (``+window_period=5000``). It must read every word right, and
  with a third build at ``KEEPALIVE_CLOCKS`` = 0 it must lose words.
- The two-way run at 20 ps taps drifts -400 ps and then 100 ps back
  (``+drift_back_ps=100``), with ``other_open`` low for 15,000 of every 20,000 core
  cycles (``+window_period=5000``). It must read every word right and hop at most
  once (``+one_hop``).

A further drift run is kept outside ``make test`` as a known miss.
``make -C tb/hyperram hop_past_range`` starts at 54.5 ns, which measures 11 beats in
slot 1 at tap 20, and drifts 800 ps with the model's default eye. The tracking hops
once, the read latency becomes 12 beats, and the run fails with 294 words wrong and
2,074 with an error on the RTL and testbench of commit b4e4782. The RTL before the
IR-7 fix fails the same way.

In every drift run the testbench checks that each hop and each keep-alive starts at
most 4 clocks after ``other_open`` was last high, which allows for the synchronizer,
and it prints the longest hold of a tap move, a keep-alive and a hop.

.. list-table:: Drift runs of ``make -C tb/hyperram drift``
   :header-rows: 1

   * - Round trip, tap, drift
     - Tracked
     - Check build
   * - 30.0 ns, 25 ps, +400 ps
     - every word right, 71 tap moves
     - ``TRACKING`` = 0, 8,363 words wrong
   * - 32.8 ns, 20 ps, -400 ps
     - every word right, 77 tap moves, 1 hop
     - ``TRACKING`` = 0, 10,369 words wrong
   * - 30.3 ns, 20 ps, -400 ps
     - every word right, 85 tap moves, 1 hop
     - ``TRACKING`` = 0, 10,137 words wrong
   * - 27.4 ns, 30 ps, +400 ps
     - every word right, 73 tap moves
     - ``TRACKING`` = 0, 5,270 words wrong
   * - 30.0 ns, 25 ps, +400 ps, writes only, window closed 3/4 of the time
     - every word right, 28 tap moves, 16 keep-alives of at most 59 clocks
     - ``KEEPALIVE_CLOCKS`` = 0, 815 words wrong
   * - 32.8 ns, 20 ps, -400 ps and 100 ps back, window closed 3/4 of the time
     - every word right, 137 tap moves, 1 hop of 1,272 clocks
     - none

The figures are from commit 58b0d0b, recorded in the run record HyperRAM read
capture with phase tracking. The worst distance of a ready capture phase from the
RWDS transition was 2,348 ps tracked and 2,080 ps untracked. Tap moves held the next burst
for at most 8 clocks, and hops held requests for at most 1,357 clocks. Note that an untracked run whose training error lies
against the drift can pass (34.9 ns and 32.4 ns at 20 ps, +400 ps), so the runs were
chosen where the drift closes the eye.

The arbiter testbench ``tb_arbiter`` drives the arbiter alone with a simple device.
With ``other_open`` low it checks that no request of port 1 or 2 is taken, while port
0 and then the walker's port 1 requests are. With ``other_open`` high it checks that
exactly one port 2 write starts, that ports 1 and 2 never have more than two bursts
in flight together, that a second one is taken only 16 cycles after the first's last
command word and the last completion, and that some are taken that way. The
arbiter's former fixed priority fails the first of these checks. With
``other_hold`` low it checks that port 2 writes queue up (at least four in flight),
and then, with the hold raised and ports 1 and 2 requesting, that nothing of ports 1
and 2 starts until one is left and settled, that port 1 goes first, and that at most
two bursts are in flight afterwards. An arbiter that clears its hold at the first
completion fails these checks.

``make -C tb/hyperram settle`` (in ``test``) builds both testbenches with
``OTHER_SETTLE`` = 0 and requires each to fail: the arbiter testbench on a second
burst taken too early, and the controller testbench on a read that waited 545 clocks
beyond its own path, 6 above the limit. The arbiter as it was before the settle rule
(one burst in flight) fails the arbiter testbench on no burst taken behind the one
in flight, and the controller testbench on its hold-on rate (104.8 MB/s at the mean gap)
and on no write taken behind the one in flight.

The closed-eye run (``make -C tb/hyperram closed_eye``) widens the model's sampling
aperture past a whole beat (``+aperture_ps=6000 +dq_aperture_ps=6000``), so that
every sample is random and no sweep can pass. It checks that the controller becomes
ready with ``status_init_failed`` set after three sweeps of 256 training reads, and
that every read after that completes with ``rd_error``. After a failed start-up the
sequencer marks every read word with an error, because a random RWDS strobe passes the
high-then-low check of a word one time in four and cannot be trusted. Without that
rule the run fails on seed 1, with 2 of 91 reads complete without an error.

The PHY testbench ``tb_hyperram_phy`` uses behavioural models of the ECP5 I/O cells,
written to the behaviour assumed above, because Yosys ships only black boxes. It
checks the RESET# pulse, that DQ is stable for 2 ns on each side of every CK edge, the
CS# set-up, the bus release, and that both slots and several taps capture
consecutive beats. At a tap of 100, which puts the bytes' change between the two
slots of a beat, it checks that each RWDS edge slot shows the later beat.

``make -C tb/hyperram ooc`` runs place and route, which takes about three and a half
minutes on a loaded machine. The results are kept in the run record.
