Ethernet MAC
============

The MAC (``rme_eth_mac``) connects the engine to a gigabit PHY over RGMII. Its
receive path runs on eth_rx_clk from RXC, checks each frame and stores it in a
store-and-forward FIFO that hands it to the core only after its FCS has been
checked. Its transmit path runs on eth_tx_clk and sends the acknowledge and status
frames that the core writes into a second frame FIFO. While the engine prints,
HyperRAM leaves downloads less than gigabit Ethernet can deliver (Sizes and margins,
Downloads), so the MAC holds the host back with 802.3x pause frames that it sends on
the level of its receive FIFO. An MDIO poller in the core domain reads the PHY status
and reports the link. The silicon source is in ``rtl/ethernet/``. The DDR I/O cells
of the prototype are in ``fpga/ethernet/rme_rgmii_phy.v``.

Ports
-----

Every core-side port follows the valid and ready rules of the project. A frame on
either core port is a sequence of 32-bit words, byte 0 in bits [31:24], that starts
with two zero pad bytes followed by the destination address, source address,
EtherType and payload. The FCS is never part of it.

.. list-table:: Core domain
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_valid``, ``rx_ready``, ``rx_data[31:0]``
     - out, in, out
     - Received frame words, first-word fall-through.
   * - ``rx_first``, ``rx_last``, ``rx_last_bytes[1:0]``
     - out
     - First and last word of a frame, and the valid bytes of the last word (0 means 4).
   * - ``rx_flush``
     - out
     - One-clock pulse when the receive FIFO reopens after a flush. Drop any partial
       frame. The next word has ``rx_first`` set.
   * - ``tx_valid``, ``tx_ready``, ``tx_data[31:0]``
     - in, out, in
     - Frame words to send.
   * - ``tx_first``, ``tx_last``, ``tx_last_bytes[1:0]``
     - in
     - Same layout as the receive side.
   * - ``rx_fifo_level[11:0]``
     - out
     - Words in the receive FIFO that the core can read now.
   * - ``link_up``, ``phy_status[15:0]``
     - out
     - Link status bit and the last value read from the PHY status register.
   * - ``count_*[31:0]``
     - out
     - Counters, see below.

.. list-table:: PHY side
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``phy_rx_data[7:0]``, ``phy_rx_dv``, ``phy_rx_er``
     - eth_rx
     - Receive byte, low nibble from the rising edge of RXC.
   * - ``phy_tx_data[7:0]``, ``phy_tx_en``, ``phy_tx_er``
     - eth_tx
     - Transmit byte, low nibble on the rising edge of TXC.
   * - ``mdc``, ``mdio_out``, ``mdio_oe``, ``mdio_in``
     - core
     - Management clock and the three sides of the MDIO pad.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``STATION_MAC``
     - 02:52:4D:45:00:01
     - The engine's own address (locally administered), and the source of pause frames.
   * - ``PHY_ADDRESS``
     - 1
     - MDIO address of the PHY.
   * - ``PAUSE_QUANTA``
     - 4,096
     - Pause time of an XOFF frame, in quanta of 512 bit times (2.10 ms).
   * - ``REFRESH_QUANTA``
     - 2,048
     - Time after an XOFF at which it is sent again while the FIFO stays full (1.05 ms).
   * - ``RX_HIGH_MARK``, ``RX_LOW_MARK``
     - 896, 576
     - Receive FIFO levels in words that start and end a pause.

Receive path
------------

The receiver accepts any number of 0x55 preamble bytes before the SFD. A frame is
measured from the destination address to the end of the FCS and sorted as follows,
in this order of precedence. A frame whose preamble is broken by another byte or by
``phy_rx_er`` before the SFD is ignored and not counted.

.. list-table:: Receive outcomes
   :header-rows: 1

   * - Outcome
     - Condition
     - Counter
   * - length error
     - shorter than 64 or longer than 1,518 bytes
     - ``count_rx_length_errors``
   * - FCS error
     - bad FCS, or ``phy_rx_er`` anywhere in the frame
     - ``count_rx_fcs_errors``
   * - filtered
     - destination neither ``STATION_MAC`` nor broadcast, or EtherType not 0x88B5
     - ``count_rx_filtered``
   * - dropped
     - FIFO full or flushed while the frame was stored
     - ``count_rx_dropped``
   * - delivered
     - all other frames
     - ``count_rx_frames``

Pause frames from the host fall under filtered. The MAC never stops its own
transmitter on them, so the PHY should advertise asymmetric pause with the pause bit
clear, which lets the host honour the MAC's pause frames without expecting its own to
be honoured. The MAC does not write the PHY's advertisement register, so the PHY's
strap or default must set it.

The last four bytes of a frame are held back in a delay line, so the FCS is never
stored. Words enter the FIFO as they fill, and the frame's write pointer is committed
one clock after its end when every check has passed. Otherwise the pointer is rewound
to the last commit, and the core never sees any word of the frame. A delivered frame is
at most 379 words.

The FIFO is 2,048 words of 36 bits (word, first and last bits, byte count) in four
block RAMs. The committed pointer crosses into the core domain as a Gray code. It is
stepped by one word a clock toward the commit point, so a committed frame becomes
visible word by word and ``rx_valid`` can fall for a few clocks inside a frame.

Transmit path
-------------

The core writes a frame through ``tx_valid`` and ``tx_ready``. The MAC ignores the two
pad bytes, pads the frame with zeros to 60 bytes, appends the FCS and sends it after
seven preamble bytes and the SFD, with a gap of at least 12 bytes after every frame. It
starts a frame only after the core has written its last word. Because the committed
pointer reaches eth_tx one word a core clock and the transmitter reads one word every
four eth_tx clocks, the core clock must stay above 31.25 MHz.

.. list-table:: Transmit rules
   :header-rows: 1

   * - Case
     - Behaviour
   * - frame of up to 379 words (1,514 bytes without pad bytes and FCS)
     - sent, counted in ``count_tx_frames``
   * - longer frame
     - dropped, the words up to ``tx_last`` are taken and discarded, counted in
       ``count_tx_dropped``
   * - ``tx_first`` before the previous frame's ``tx_last``
     - the unfinished frame is dropped and counted in ``count_tx_dropped``
   * - word without ``tx_first`` outside a frame
     - taken and discarded
   * - transmit FIFO flushed while a frame is sent
     - the frame ends with one ``phy_tx_er`` byte, counted in ``count_tx_underruns``

The transmit FIFO is 512 words in one block RAM, so it holds a maximum frame while the
previous one is sent.

Pause frames
------------

A pause frame goes to 01-80-C2-00-00-01 from ``STATION_MAC`` with EtherType 0x8808,
opcode 0x0001 and the pause time, padded to the minimum size. It is sent at the next
frame boundary ahead of any waiting frame, and every pause frame is counted in
``count_tx_pause``.

The receiver compares the FIFO level with the marks on every clock. The level counts
every word written, committed or not, against the read pointer as last seen from
eth_rx, so it can only be too high. When the level reaches ``RX_HIGH_MARK`` the MAC
sends an XOFF with ``PAUSE_QUANTA``. While the level stays at or above
``RX_LOW_MARK`` it sends the XOFF again ``REFRESH_QUANTA`` after the previous one
started. When the level falls below ``RX_LOW_MARK`` it sends an XON (pause time 0).

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

After the MAC decides to pause, the host can still deliver every byte that it puts on
the wire until it has seen the XOFF and reacted. The table counts that time in byte
times (8 ns) and takes every byte time as one stored byte, with a core that reads
nothing. The partner's reaction is the IEEE 802.3 limit for 1000 Mb/s (Annex 31B,
Timing considerations for PAUSE operation, two pause quanta). The cable delay is the
largest that IEEE 802.3 allows for a 1000BASE-T link segment (clause 40.7.4.1,
Propagation delay). The PHY latencies are assumed estimates, because the board's PHY
is not chosen, and must be replaced from its data sheet (transmit and receive
latency).

.. list-table:: Bytes in flight after the pause decision
   :header-rows: 1

   * - Item
     - Byte times
   * - level compare, crossing into eth_tx, pause decision
     - 8
   * - frame in progress on the transmit side (8 + 1,518 + 12 gap)
     - 1,538
   * - XOFF frame (8 + 64)
     - 72
   * - our PHY transmit latency, 0.4 us (assumed)
     - 50
   * - cable, 100 m, 0.57 us (IEEE 802.3 limit)
     - 72
   * - partner PHY receive latency, 0.4 us (assumed)
     - 50
   * - partner reaction, 1,024 bit times
     - 128
   * - maximum frame started by the partner (8 + 1,518)
     - 1,526
   * - return through partner PHY, cable and our PHY (assumed, as above)
     - 172
   * - total
     - 3,616

A stored frame is rounded up to whole words but never takes more than its bytes on
the wire, so at most 3,616 / 4 = 904 words arrive after the decision. The writer also
keeps 3 words free, because it judges space from a level that is two clocks old.

The low mark must keep the core busy while the host restarts. After the level falls
below it, the XON waits behind a maximum frame (1,538), takes 72 byte times itself and
172 to reach the host, and the first new frame takes 172 to come back and must arrive
whole (1,066) before the core can read it. With the 8 of the decision that is 3,028
byte times, 24.2 us, in which a core reading at 80 MB/s takes 1,938 bytes (485 words).

.. list-table:: FIFO sizing
   :header-rows: 1

   * - Figure
     - Words
     - Note
   * - low mark
     - 576
     - 485 needed, 19% margin
   * - high mark
     - 896
     - 320 words (1,280 bytes) of hysteresis
   * - room above the high mark
     - 1,149
     - 2,048 - 3 - 896, against 904 in flight, 27% margin
   * - smallest depth for these marks
     - 1,803
     - 896 + 904 + 3

A 1,024-word FIFO cannot work, since the low mark and the words in flight alone need
485 + 904 + 3 = 1,392 words. The Gray pointers need a power of two, so the FIFO has
2,048 words. On the first board you check the depth with the assumed PHY
latencies by streaming from the host while the core is held from reading, and
``count_rx_dropped`` must stay at zero.

An XOFF refresh falls due 1.05 ms after the previous XOFF and reaches the host at most
1,790 byte times (14.3 us) later, behind a maximum frame, so the host's 2.10 ms pause
never runs out while the FIFO stays above the low mark.

Resets
------

Each FIFO side is reset by its own domain only. The side facing a domain that is about
to be reset closes on that domain's closing request, on its own clock edge, and both
sides flush through a handshake once the reset has asserted. The write side reopens
about 4 of its clocks after the read side has seen the flush and is out of reset, and
the read side when the handshake has ended. While a FIFO is closed, ``tx_ready`` or
``rx_valid`` is low. The counters of each domain are cleared by that domain's reset
only. Each counter crosses into the core as a Gray count, and its core side keeps the
last count from the closing request of its domain until that request falls with the
hold, so you never read a value that the counter did not hold. The counter then
reads from 0.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Effect
   * - eth_rx
     - The frame being received and every frame waiting in the receive FIFO are lost.
       The core sees ``rx_flush``. The pause request ends, so the MAC sends an XON. The
       host resends the lost frames on replay.
   * - eth_tx
     - The frame on the wire stops at once, without its FCS. Frames waiting in the
       transmit FIFO are lost, and a frame the core is writing is dropped and counted
       in ``count_tx_dropped``. After the reset the MAC keeps a 12-byte gap and then
       sends an XOFF if the receiver still asks for pause, or an XON otherwise, so a
       host paused before the reset is never left waiting for its pause to run out.
   * - core
     - Both FIFOs flush, so every waiting frame is lost, and a frame on the wire ends
       with an error byte. The MDIO poller restarts, so ``link_up`` is low until its
       first read ends, 2,340 core clocks (46.8 us) after the release.
       ``count_tx_dropped`` is cleared, and the counters of eth_rx and eth_tx keep
       counting.

RXC that stops makes the clock monitor hold eth_rx in reset, which has the effect in
the table. A frame cut off on the wire ends with a bad FCS and is dropped.

A link that goes down while RXC keeps running resets nothing. The PHY puts nothing on
the receive pins, a frame cut off by the loss ends with a bad FCS and is dropped, and
``link_up`` falls at the next MDIO read, so STATUS bit 3 reads 0 within 100 us. No
other logic acts on ``link_up``. An admitted page therefore prints on from the cache,
and once the link is back the host resends the lost frames on a replay request or on
its time-out. The bit-exact model has no link state, so nothing in it changes.

MDIO poller
-----------

The poller reads register 1 (basic status) of ``PHY_ADDRESS`` without pause. MDC is
the core clock divided by 24 (2.08 MHz), and each read takes 98 MDC periods, of which
the last 34 leave the bus released. A reset starts with those 34. A PHY cut off
mid-header by a reset can take released bits as the rest of a read and drive up to 32
bits, so it finishes before the next preamble. The top-level testbench found the
contention when the release was 18 periods. ``link_up`` is bit 2 of the last value
read, and it is low when the PHY did not drive the turnaround bit low or the value is
0xFFFF. The PHY latches a lost link until it is read, so a short loss shows in one
read only.

Interface timing
----------------

nextpnr does not time the DDR I/O cells. The RGMII transmit and receive budgets, the
MDIO budget, their assumed figures and sources, and the bring-up sweep of
``RX_DELAY_TAPS`` against ``count_rx_fcs_errors`` are in Interface timing budgets and
clock crossings.

Verification
------------

The testbench ``tb/ethernet/rme_eth_mac_tb.sv`` runs the MAC in Verilator against a
PHY and host model at the PHY-parallel level (``rme_eth_phy_model.sv``). The host
obeys pause frames at the worst moment it is allowed, after 1,370 ns each way and
the 1,024 bit-time reaction of the table, and counts every pause that ran out
instead of ending with an XON. The model can send bad FCS, runts, long frames,
``phy_rx_er`` in a frame or its preamble, truncated and dropped frames, stop RXC in a
frame and drift RXC by up to 100 ppm. It checks every transmitted frame's preamble,
FCS, minimum size, gap and pause fields, and answers MDIO reads.

You run it with ``make -C tb/ethernet test``, which builds into
``build/ethernet/tb`` and runs two seeds (``SEEDS="1 2 3"`` for more). Each run ends
with ``PASS rme_eth_mac_tb`` or ``FAIL rme_eth_mac_tb``. ``make -C tb/ethernet
mutants`` plants six bugs in copies of the RTL and fails unless the testbench catches
every one except the one listed as equivalent. ``make -C tb/ethernet xcheck`` runs
the MAC in Icarus from reset through one transmitted frame and fails on any unknown
control output. ``make -C tb/ethernet lint`` runs Verilator and Icarus on the RTL and
the I/O wrapper, and ``make -C tb/ethernet ooc`` places and routes the MAC out of
context on four seeds.

.. list-table:: Test phases, seed 1 on commit 9a284f3
   :header-rows: 1

   * - Phase
     - Result
   * - power-up, a frame in the first clock after each release
     - delivered and sent
   * - MDIO
     - ``link_up`` follows the status bit, and is low with no PHY
   * - back-to-back frames with every error kind, +100 ppm
     - every counter exact, gap 12 bytes
   * - core reading at 40% (80 MB/s) against a streaming host
     - 5 XOFF, 5 XON, peak level 1,135 words, nothing dropped
   * - core stalled for 2.6 ms
     - 3 XOFF, refresh every 1,048.6 us, no pause ran out
   * - stalled core, maximum frame on the transmit side swept around the crossing
     - at most 685 words above the high mark (bound 904)
   * - eth_rx reset mid-frame with a backlog and a partial read
     - flush seen, partial frame dropped, later frames intact, XON sent
   * - RXC stopped mid-frame with a backlog
     - same, and the frame in the first clock after release delivered
   * - eth_tx reset during a frame and a partial write, and while paused
     - one cut frame, XON after release, XOFF again when paused
   * - core reset mid-traffic
     - both FIFOs flushed, first-clock accesses served, eth counters kept
   * - -100 ppm with back-pressure
     - 3 XOFF, peak level 1,070 words, nothing dropped

The testbench also checks on every clock that no port takes a transfer while its
logic is in reset and that the receive FIFO never exceeds its depth.
