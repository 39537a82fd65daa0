Resets of one domain and spoiled pages
======================================

Every clock domain has its own active-high reset, asserted asynchronously and
released in its own clock, and it clears the flip-flops of that domain only. The rules
below hold for every domain. A port whose logic is in reset holds its ready low. A
domain's closing request rises 160 ns before its reset, and the far side of every FIFO
into that domain closes on its own clock edge before the reset asserts. The FIFO then
flushes both of its sides, stays closed until both sides are out of reset, and pulses
its flush output on the side that was not reset. Each reader then drops its partial
frame or line and starts again only at a word marked first. What a reset does to a
pulse that crosses between two domains is given in Clocks and resets (section Reset
of one domain alone).

You request a reset of one domain with the host port's local register 0x0004 (Clocks
and resets, Reset sources). The tables below give what that reset does at the
subsystem's ports and registers, what the logic on the other side of each crossing
sees, what the host sees and how the subsystem recovers. Statements marked (RTL)
were read from the RTL because no other document gives them.

core
----

A core reset abandons everything in flight in the core domain. The object directory
RAM keeps its contents, and the directory then sweeps every entry (2,048 cycles,
41 us): a loading entry becomes free, every pin count becomes 0 and a resident
entry stays resident. A clear of the directory that the reset cut short starts again
as a clear (RTL): the clear's first step marks entry 0, and the sweep that reads the
mark in its third clock turns into a clear, which keeps the directory busy for 2,052
clocks after the release. The subsystem then sets EVENTS bit 4 and sends status event
4 again, because the reset cleared both. A clear cut before its mark was written is
started again by the lost-array report, which the core acknowledges only after the
mark (section hyperram below). Either way EVENTS bit 4 is set within a few clocks
of the release, long before STATUS bit 2 (directory busy) falls, and one status frame
with event 4 is sent.

The mark lasts only as long as the clear (2,052 core clocks after the report). A core
reset after the clear has ended leaves EVENTS at 0x20 and sends no event 4, so you
must have taken the loss from EVENTS bit 4 or from status event 4 before then.

.. list-table:: Reset of the core domain
   :header-rows: 1
   :widths: 22 78

   * - Aspect
     - Effect
   * - Ports not ready
     - ``reg_ready`` is low during the reset and rises at the first clock edge after
       it, so an access presented in the first cycle is taken at the second edge
       (RTL). The download engine holds ``rx_ready`` low, and the scheduler stays
       idle, until the sweep ends. Each HyperRAM request port and each link side's
       ``line_ready`` stay low until their FIFOs have reopened. The host port's
       request FIFO takes no command while the core is held.
   * - At the release
     - A transfer waiting at a port, or presented in the first clock after the
       release, is taken once that port opens and completes normally. A frame
       waiting at the receive port is taken only after the sweep, 2,049 clocks
       after the release (2,053 when a clear runs after the release). A HyperRAM request does not wait for a start-up, because
       the hyperram domain stays ready.
   * - FIFOs flushed
     - The Ethernet receive and transmit FIFOs, the HyperRAM command and response
       FIFOs, both link side FIFOs and the host port's register FIFOs.
   * - State lost
     - The page queue, the admitted pages, the page being printed (it gets no
       page-done), the session and its expected sequence number, every core
       register (EVENTS reads 0x20, core reset, or 0x30 when the reset cut a clear of
       the directory) and every core-domain counter. The
       counters of the eth_rx and eth_tx domains keep counting. ``link_up`` reads 0
       until the MDIO poller's first read (46.8 us).
   * - Other side
     - eth_rx drops the frame it is storing (counted as dropped). eth_tx ends the frame
       on the wire with an error byte. The hyperram domain runs a cut write to its
       planned end with the data masked and drops the responses of the burst in
       progress. Each link side ends its frame with idle payload and an inverted CRC
       on all six lanes, sends an abort frame naming the line of the last header it
       read, and then the abort frame that the sequencer sends after every core reset
       (page 0, line 0). The frame count runs on.
   * - Host
     - A register access in flight is answered with status 1 (dropped), and one that
       arrives during the reset waits up to 1,024 usb clocks and is answered with
       status 2 (not ready). After the reset STATUS bit 1 (waiting for session start)
       is set, and the engine sends a status frame with event 1 every
       STATUS_INTERVAL cycles (10 ms) and drops every frame until a session start.
   * - Recovery
     - The host sends a session start, downloads again every object or page that was
       not acknowledged in full (starting each object with object start) and queues
       its pages again. Objects that were resident stay resident unless the array
       was lost. Read EVENTS once STATUS bit 2 (directory busy) has fallen after the
       release, or after the session start's acknowledge, which comes only after the
       sweep, and before you download or queue anything. If bit 4 is set, or status
       event 4 arrives, download every object and page again.

hyperram
--------

A hyperram reset cuts the burst in progress and re-runs the controller's start-up,
which retrains the capture phase and rewrites CR0 (about 134 us). RESET# is not
driven, so the array is kept.

The board reset and a loss of lock of the upper-left PLL also stop the hyperram
clock, but only two ref clocks (80 ns) after the hyperram reset has asserted. The
burst is cut with CS# high and CK low at the pins before the clock stops, and the
edge clock start-up (0.96 us) runs before the hyperram domain is released. After a
board reset the array is kept, because RESET# is not driven and the device refreshes
itself while CS# is high. After a loss of lock the PHY pulses RESET# again, because
the clock may have failed before CS# went high. The start-up after the release then
waits 152 us more for the device and reports the array lost as described below.

.. list-table:: Reset of the hyperram domain
   :header-rows: 1
   :widths: 22 78

   * - Aspect
     - Effect
   * - Ports not ready
     - Every HyperRAM request port holds ``req_ready`` low from before the reset
       asserts until the start-up ends, because the command FIFO's core side closes
       on a core edge at the hyperram closing request, 160 ns ahead of the reset.
   * - At the release
     - A request presented during the reset or in the first core clock after it
       waits through the start-up and then completes without an error.
   * - FIFOs flushed
     - The command and response FIFOs. Every request in flight completes with
       ``rd_error`` or ``done_error``, in request order, and a write may be written in
       part.
   * - Other side
     - The band fetcher's failed read spoils the page being merged (reason 3). The
       download engine's failed write leaves the expected number at that frame and
       sends a replay request for it. A failed read of admission gives back the pins
       taken and retries after the next object end or 1 ms, and a failed read of a
       release pass resumes at the record that failed after 1 ms (RTL).
   * - Host
     - HYPERRAM_STATUS and STATUS bit 4 show not ready until the start-up ends. The
       host sees a replay request, and a page-done with reason 3 if a page was being
       merged. The receive FIFO fills meanwhile, so the MAC sends pause frames.
   * - Recovery
     - Automatic. Downloads resume by replay, and the next page prints from the
       retained objects.

When the start-up finds the fixed-latency bit of CR0 set, the device has lost its
array (after power-up, a loss of lock of the upper-left PLL, or a device that lost its
supply). The controller keeps this as a level until the core has acknowledged it,
and ``device_reset_detected`` pulses once in the core. The core acknowledges only
after the directory has written the mark of its clear (100 ns after the pulse
rose), so a core reset cannot cut the clear short without the report being taken
again. A core reset during the handshake delays the pulse until after the core's
release, and it repeats the pulse once after the release if it asserts less than
100 ns after the pulse rose (Clocks and resets, section Crossings). A later core
reset finds the directory's mark, and the subsystem reports the loss again as its
clear resumes (section core above). The subsystem then does the following:

- the directory clears every entry to free (2,049 cycles), with every directory
  port not ready meanwhile,
- the scheduler empties its page queue, and a page that is admitted or printing is
  spoiled with reason 3 and ends with a page-done, while its pins are kept out of the
  directory (RTL),
- EVENTS bit 4 is set and a status frame with event 4 is sent.

A page with a band still in the lanes is spoiled from the first line of the band
being merged. A page whose bands have all been merged is spoiled from its first line
not yet started, which is line 0 for a page that has not started. A page whose lines
have all started ends unspoiled (RTL).

The host must then download every object and page again.

eth_rx
------

The clock monitor also holds eth_rx in reset from 2.56 us after RXC stops until RXC
has run for 100 us, so a lost PHY clock behaves as this reset.

.. list-table:: Reset of the eth_rx domain
   :header-rows: 1
   :widths: 22 78

   * - Aspect
     - Effect
   * - Ports not ready
     - ``rx_valid`` stays low while the receive FIFO is closed.
   * - FIFOs flushed
     - The receive FIFO: the frame on the wire and every frame waiting are lost.
   * - At the release
     - A frame whose preamble is on RGMII in the first eth_rx clock after the
       release is received and delivered, because the FIFO reopens before its first
       word is written.
   * - Other side
     - The core sees ``rx_flush`` and the download engine drops its partial frame
       without an acknowledge or a replay request. The pause request ends, so eth_tx
       sends an XON.
   * - Registers
     - The receive counters (0x0400 to 0x0410) keep their values until the release
       and then restart from 0.
   * - Host
     - The lost frames draw no answer. The host resends them on its 2 ms time-out,
       or from the replay request that its next frame draws.
   * - Recovery
     - Automatic. An admitted page prints on from the cache.

eth_tx
------

.. list-table:: Reset of the eth_tx domain
   :header-rows: 1
   :widths: 22 78

   * - Aspect
     - Effect
   * - Ports not ready
     - ``tx_ready`` stays low while the transmit FIFO is closed.
   * - FIFOs flushed
     - The transmit FIFO. The frame on the wire stops without its FCS, frames waiting
       are lost, and a frame the engine is writing is dropped (``count_tx_dropped``).
   * - At the release
     - A frame offered during the reset and still offered in the first clock after
       it is taken once the FIFO has reopened and is sent whole.
   * - Other side
     - The engine's acknowledges, replay requests, refused frames and status frames
       that were waiting are lost. The engine does not send them again.
   * - Registers
     - The transmit counters (0x0414 to 0x041C) keep their values until the release
       and then restart from 0.
   * - Host
     - The host drops the cut frame for its FCS. Without acknowledges it resends
       after 2 ms, and a resent frame behind the expected number draws an
       acknowledge for it. A lost refusal shows in the refusal count of the next
       acknowledge, and a lost page-done status can be read in LAST_PAGE.
   * - Recovery
     - Automatic. After a 12-byte gap the MAC sends an XOFF if the receive FIFO still
       asks for a pause, or an XON otherwise.

link_left and link_right
------------------------

A reset of one link side resets its link-domain logic only. The edge clock, the
fabric clock and the forwarded clock lane keep running, because the edge clock
start-up runs only at power-up, after a board reset and after a loss of lock of the
side's PLL (design review table, RR-6). The other side is not affected.

A board reset holds the serializers of both sides in reset from three ref clocks
after the pin falls, so every lane and the forwarded clock lane are low until the edge
clock start-up restarts them after the pin is released. The head sees the line in
flight unfinished, with no CRC.

Every link reset is sequenced so that the line sequencer never sees a port fall
between core clock edges. The reset controller raises the side's closing request,
the side closes its core-side ports on a core edge and acknowledges, and only then
is the link hold applied. The request crosses two core stages and the
acknowledge two ref stages, so the ports are closed at least two ref clocks
(80 ns, four core clocks) before ``link_rst`` asserts. Once raised, the request
stays up until the hold has been applied, so a register reset that ends early
still resets the link domain. A new request waits until the last acknowledge has
fallen. A register reset of a link side holds its link domain for about 0.55 us,
less than the other domains, because the handshake takes part of the 16-clock
stretch.

When the core is held at the same time (power-up, the board reset, a loss of lock
of the upper-left PLL), the side's acknowledge is forced by the core reset. The
link reset then follows within a few ref clocks, and the line sequencer is in
reset too, so the order does not matter.

A loss of lock of the side's own PLL stops the link clock before the reset
controller has reacted. The core clock still runs, so the ports close on a core
edge as above and the link reset is applied afterwards. The line in flight stops
on the lanes where the clock stopped, with the clock lane stopped too, and the
rest of it stays in the FIFO until the reset flushes it. The head sees an
unfinished frame and no CRC. The line sequencer drops the rest of the line as
for any link reset, the page is spoiled with reason 7 from the next line that
starts, and after the lock returns the side sends idle and its abort frame.

.. list-table:: Reset of one link domain
   :header-rows: 1
   :widths: 22 78

   * - Aspect
     - Effect
   * - Ports not ready
     - The reset controller first raises ``link_left_closing`` or
       ``link_right_closing``. On a core clock edge the side holds
       ``line_ready`` and ``data_ready`` low, raises ``side_reset`` and
       acknowledges, and the link domain is reset only after the acknowledge
       has reached the controller. Both ports stay low until the closing
       request has ended, the link side is out of reset and the FIFO flush
       handshake has ended. The line sequencer drops the rest of the cut line
       itself when it sees ``side_reset``. ``side_reset`` is high until the
       side takes its next descriptor.
   * - At the release
     - A descriptor offered during the reset or in the first core clock after the
       release waits for the flush handshake and is sent whole after the abort
       frame.
   * - FIFOs flushed
     - That side's line FIFO.
   * - Link pins
     - The frame in progress is cut and the data lanes are held high. After the
       release the lanes send idle for at least 400 slots (16 us) and then an abort
       frame with page 0, line 0 and frame count 0.
   * - Other side
     - The line sequencer drops the rest of that side's current line and no
       ``line_sent`` comes for it. The other side sends the line whole. The page is
       spoiled with reason 7 from the next line that starts. A line whose frame
       leaves whole between the closing request and the link reset is counted as
       sent on that side and in LINES_SENT.
   * - Host
     - A page-done with the spoiled flag, reason 7 and the first spoiled line, in a
       status frame and in LAST_PAGE and SPOIL_LINE.
   * - Recovery
     - The next page prints normally. A reset between pages spoils nothing.

usb
---

The subsystem has no usb-domain logic. The host port's bridge, command engine and
local registers are reset, and its FIFOs to the core domain flush. The FT232H is not
read or written while the domain is held. An access that has already reached the
register bus is finished there, and its response is dropped. The trace capture
keeps its settings until the hold falls and then takes the cleared settings, so an
armed capture triggers on the next sample and stops. Bytes that wait in
the FT232H at the release are read within a few clocks and form a command as usual.
You resynchronize the host port by sending eight zero bytes. The clock monitor also
holds usb in reset while CLKOUT is absent and for 100 us after it returns.

ref
---

The ref domain is reset only by the power-on count at configuration, which holds
every other domain for 163.8 us. At power-up the HyperRAM PHY pulses RESET#, so the
first start-up reports a device reset and the directory is cleared. No register bit
resets the ref domain, and a board reset holds every other domain but not ref. Note
that the clock monitors and the lock filters run on the reference clock, so a stopped
oscillator is not detected.

Tests of the resets
-------------------

Each reset is tested alone in mid-traffic, with a transfer presented while the
domain is held, and with a transfer presented in exactly the first clock after the
release. Where the presenting logic is itself in the reset (a HyperRAM request or a
line descriptor during a core reset), only the closed port is checked. The
``ethernet``, ``hyperram`` and ``host`` testbenches check the port rules between the
clock edges, so a ready that rises during a reset fails wherever it happens. The
``registers`` and ``link`` testbenches and the FIFO testbench in ``lib`` check them
at every edge of the port's clock, and the ``download`` testbench, which is cycle
based, once in every clock, so a ready that rises and falls again between two edges
is not seen there. The reset controller testbench in ``lib`` checks the closing
handshake at every change of its signals. The top-level testbench cannot time an
access to one clock, so the first-cycle transfers are made in the unit testbenches.
Every one of them runs in CI with ``make -C tb/<unit> test``. The table gives each
testbench (``tb/<unit>``) with its scenario or phase and, in quotes, the message or
the part of it that fails the check. The ``ethernet``, ``hyperram`` and ``host``
testbenches raise a domain's closing request 170 ns before every reset of it and drop
it with the release, as the reset controller does, so a reset without the request is
not tested there. The FIFO testbenches in ``lib`` also reset a side without the
request, as described below.

The ``link`` testbench builds and runs both sides (``sim`` and ``sim_lib`` for the
right side, ``sim_left`` and ``sim_lib_left`` for the left), and checks the side bit
of every frame's flags.

.. list-table:: Where each reset is tested
   :header-rows: 1
   :widths: 10 14 24 26 26

   * - Domain
     - Port
     - Mid-traffic reset
     - Transfer during the reset
     - Transfer in the first cycle after
   * - core
     - Register requests from the host port
     - ``top`` reset_core, ``host`` core reset mid-access
     - ``host``: "request FIFO ready while a side is in reset"
     - ``host`` access in the first cycle after core reset: "no register request
       standing at the first usb clock after the core release"
   * - core
     - Register bus (``reg_valid``)
     - ``registers`` core reset in mid-traffic: "the reset did not cut exactly
       one answer in flight"
     - ``registers`` write held through the reset: "reg_ready high at an edge
       during the core reset", "the write held in the reset was taken"
     - ``registers`` power-up, mid-traffic and first-cycle phases: "access
       presented in the first cycle after the release not taken at edge 2", and
       the answer check "answered ..., expected"
   * - core
     - Frames into the download engine
     - ``download`` core_reset
     - ``download`` core_reset, session start offered in the reset: "a port is
       ready during the core reset"
     - ``download`` core_reset: "receive port ready before the sweep ended"
   * - core
     - Ethernet transmit
     - ``ethernet`` core reset alone, mid-traffic
     - ``ethernet``: "tx_ready high while its logic is in reset"
     - ``ethernet`` core reset phase, frame standing at the release, transmit
       scoreboard
   * - core
     - HyperRAM requests
     - ``hyperram`` core reset
     - ``hyperram``: "req_ready ... while in reset"
     - ``hyperram``: "core reset: first-cycle access did not complete"
   * - core
     - Line descriptors
     - ``link`` core reset mid-frame, after the last payload row, before the frame
       starts
     - ``link``: "core port ready during core reset"
     - ``link`` core reset scenarios: "line offered at core edge"
   * - hyperram
     - HyperRAM requests
     - ``top`` reset_hyperram (during a page's fetch) and reset_hyperram_download
       (during a write burst), ``hyperram`` hyperram reset
     - ``hyperram``: "req_ready ... while in reset", "request held across the reset
       taken before the release"
     - ``hyperram``: "hyperram reset: first-cycle access did not complete"
   * - eth_rx
     - RGMII receive
     - ``top`` reset_eth_rx, rxc_short and rxc_long (RXC stopped, so the clock
       monitor holds eth_rx), ``ethernet`` eth_rx reset alone and RXC stop
     - ``ethernet``: "rx_valid high while its logic is in reset", and the receive
       counters after the frame cut by the reset
     - ``ethernet`` power-up and RXC stop: "no frame on the wire in the first
       eth_rx clock after the release", and the receive scoreboard for that frame
   * - eth_tx
     - Ethernet transmit
     - ``top`` reset_eth_tx, ``ethernet`` eth_tx reset alone
     - ``ethernet``: "tx_ready high while its logic is in reset", "frame not
       offered during the eth_tx reset"
     - ``ethernet`` eth_tx reset with the frame standing at the release:
       ``count_tx_frames``
   * - link_left, link_right
     - Line descriptors
     - ``top`` reset_link_left and reset_link_right, ``link`` link reset mid-frame,
       late in the frame, at its start and between frames
     - ``link``: "line_ready high at core edge", "data_ready high at core
       edge", "side_reset low during link reset", "line taken while the link
       domain was in reset", and for the closing sequence "high as the link
       reset asserts", "ports fell between core edges", "ports fell only",
       "high at a core edge with link_closed high". ``lib`` reset controller:
       "link side ... reset without its closing handshake", "link side ... closing
       raised while its last acknowledge is high"
     - ``link`` link reset, line offered in the first cycle after: "line offered at
       core edge", then "line taken while the link domain was in reset"
   * - link_left, link_right
     - Forwarded clock lane
     - ``link`` clock_lane (register resets of every domain), ``top`` link clock
       meters in every scenario
     - ``link`` clock_lane: "forwarded clock lane stopped"; ``top``: "link edge
       clock start-up ran after power-up"
     - as for the transfer during the reset
   * - usb
     - FT232H and register responses
     - ``top`` reset_usb, ``host`` usb reset mid-access
     - ``host``: "FT232H strobed during the usb reset", "response FIFO ready while
       a side is in reset"
     - ``host`` access in the first cycle after usb reset: "no command byte waiting
       at the first usb clock after the usb release"

The register bus is tested to the clock only in ``tb/registers``, because the host
port's bus master issues a waiting access only after its request FIFO has reopened.
The top-level read queued across the core reset checks only that it is answered.

``tb/link`` drives the closing request as the reset controller does and asserts
``link_rst`` 80 to 160 ns after the acknowledge, at a random point between edges.
It checks that both ports fell on a core edge at least one core clock earlier. The
reset controller testbench in ``tb/lib`` models the core side of both link sides,
with the acknowledge delayed by up to 40 core clocks, and checks the order for
register resets, two requests in a row, a lock loss with the link clock stopped,
a lock loss together with the core PLL, and the board reset.

A reset of one domain must never change a register of another domain between that
domain's own clock edges. The ``ethernet``, ``hyperram`` and ``host`` testbenches
watch every FIFO side that lies outside the domain being reset, and the core-side
ports of the MAC and the HyperRAM controller. A change that falls neither on a clock
edge of that side's domain nor on a change of the inputs that drive it through logic,
while that domain's own reset is low, fails with "changed between ... clock edges".

In ``lib``, ``fifo_reset_edges`` (``tb_rme_async_fifo_reset``) resets one side of
``rme_async_fifo`` with words in flight, first the read side at 16 points spread over
one write clock period and then the write side at 16 points of a read clock period.
Each sweep runs twice. In the first, the closing request rises at that point and the
reset follows exactly three clocks of the other side later, the most that side may
take to close (Clocks and resets, section Reset sources). In the second, the reset
comes at that point without the request. Every fourth reset lasts one clock. For each
reset it checks that:

- no output of the other side changes between that side's clock edges,
- with the request, the other side is closed (``wr_ready`` or ``rd_valid`` low) as
  the reset asserts and from its third clock edge after the request until the
  release,
- the other side is closed from its flush pulse until the release,
- the other side gives exactly one flush pulse,
- every word written after the writer's last flush is read exactly once and in
  order, starting at a word marked first, and no word written before it is read.

Without the request the documents give no bound for the close, so the other side may
stay open until its flush pulse. The random FIFO testbench (``fifo_small`` and
``fifo_large``) checks the ports at every edge and makes one reset in four without
the request. A ready or valid at an edge while either side is in reset fails with
"high while a side is in reset", except that after a reset without the request the
other side may stay open until its flush pulse. Every flush pulse must follow a reset
of the other side within 8 clocks ("without a reset of the ... side").

``pulse_sync`` in ``lib`` sends pulses at least four destination clocks after the
last pulse that the source sent or released, during destination resets too, and one
in the first clock after each source reset, whose release falls just after a source
clock edge. It holds the synchronizer to the rules of Clocks and resets (section
Reset of one domain alone) and follows every pulse that the source sends or holds. A
pulse in flight must arrive within 7 destination clocks and 2 source clocks of
leaving the source ("not delivered"), and a held pulse must leave once the source is
open, within 8 destination clocks and 4 source clocks ("held pulse not sent"). A
destination reset drops the pulses in flight. The source must hold again exactly the
pulses of its last three clocks before it saw the destination closed ("held again").
Those that left after the destination reset had asserted must be among them, a pulse
of the third clock that was dropped at the reset is taken back, and every pulse held
again must then arrive once. A run in which no pulse that left after a destination
reset is held again fails. A source reset leaves the pulses in flight free to arrive
or not, and any other pulse fails with "pulse with none in flight". The testbench
also resets the source nine times while the destination shows a pulse, at points
between destination edges. The pulse must stay until the next destination edge and
counts as delivered.

Spoiled pages
-------------

A spoiled page is never printed in part without its flag. Every line from the first
spoiled line to the page's last line is sent blank (level 0) with flag bit 0 set on
both sides, the page's pins are released at its end as for any page, and the page
ends with a page-done. The first spoiled line depends on where the condition is
found. A line whose trigger was dropped because four lines were held is the one
exception. It is not sent, unless it is the page's last line, which is still sent
blank with the spoiled and last-line flags (specification, Line timing and spoiled
pages).

.. list-table:: Spoil conditions
   :header-rows: 1
   :widths: 8 34 30 28

   * - Reason
     - Condition
     - First spoiled line
     - Also reported
   * - 1
     - A corrupt tile line or tile-row header (codes 1 to 7)
     - First line of the band whose data holds the fault
     - CORRUPT_CODE, CORRUPT_WHERE, EVENTS bit 3, status event 3
   * - 2
     - A corrupt mask chunk (code 8)
     - As for reason 1
     - As for reason 1
   * - 3
     - A fetch read completed with an error
     - As for reason 1
     -
   * - 4
     - A band's counted reads, bytes, lane cycles or placements differ from its
       budget entry
     - As for reason 1
     - BAND_READS, BAND_BYTES and BAND_LANE_CYCLES with the spoiled band's figures,
       which are those of the walker's reads alone when the walker finds the
       difference (Ports, registers and ordering, section Register bus)
   * - 5
     - The band's budget entry gives more placements than the walker can hold
       (256). A band with more placements than its entry gives gets reason 4.
     - As for reason 1
     -
   * - 6
     - A line has not left both sides 6,779 cycles after its trigger, a trigger
       arrives while two lines are held, or a trigger is
       dropped because four lines are held
     - The late line if it has not started, else the next line. For a dropped trigger,
       the dropped line
     - MAX_LATENCY
   * - 7
     - A link side is reset
     - The next line that starts
     - On the reset side the cut line ends with an abort frame
   * - 8
     - The page's first trigger arrives before its first band is merged (taken by the
       line sequencer, 16 core clocks after its hand-over)
     - Line 0, so the whole page is blank
     -

For reasons 1 to 5 the band before the spoiled band, which is being sent, is sent as
merged.

When several conditions meet one page, the earliest first spoiled line wins.
Conditions that name the same first spoiled line keep the reason of the condition
applied first, because a later condition replaces the line and reason only with an
earlier line. The scheduler's spoil unit applies one condition a clock in this
order:

1. A waiting spoil from the band fetcher (reason 1 or 2 for a tile-row header fault,
   3 for a failed read, 4 or 5 for the walker's budget faults).
2. A spoil for a lost HyperRAM array (reason 3).
3. Waiting lane reports (reason 1 or 2), lowest lane first.

A failed read goes first because a corrupt report can follow from it, since the
lanes then merge the padding of the failed block. Eight lane reports and the
fetcher's spoil of the same band in one clock therefore leave reason 3. The line
sequencer applies its own conditions (reasons 6, 7 and 8) one a clock, and when one
of them names the same line in the same clock as a spoil from the scheduler, the
scheduler's reason is kept.

The page-done reports the page in a status frame with event 2 (page number, spoiled
flag in bit 0 and reason in bits [7:4], first spoiled line), sets EVENTS bits 0 and 1,
and loads LAST_PAGE and SPOIL_LINE. A page that is not spoiled reports reason 0.
