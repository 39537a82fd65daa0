Interface timing budgets and clock crossings
============================================

nextpnr times the fabric inside each clock domain, but neither the paths through the
I/O cells to the pins nor the paths between domains. Each external interface
therefore has a budget below, and every crossing between domains is listed with the
bound that its routed delay must meet.

Most budgets rest on figures that have not been measured. Each such figure is marked
assumed and its source is named. Where the source is a data sheet or a standard, the
figure is the one that document gives for the case named. Where the source says
estimate, no document of the chosen parts was at hand, and the figure is an
engineering estimate until the named document or a board measurement replaces it.
Check every data sheet figure against the edition for the part you buy. Each budget
ends with what you measure on the first board to check it.

RGMII transmit
--------------

The PHY's internal TX delay is off. TXC comes from the 90-degree PLL output
(``eth_tx_clk90``), so its edges fall 2.0 ns into each 4.0 ns data half-period.

.. list-table:: RGMII transmit, at the PHY pins
   :header-rows: 1
   :widths: 52 14 34

   * - Item
     - Figure
     - Source
   * - Data half-period at 125 MHz, both edges
     - 4.0 ns
     - clock
   * - TXC shift from the 90-degree clock
     - 2.0 ns
     - PLL setting
   * - Skew between the ODDRX1F outputs of one bank
     - 0.3 ns
     - assumed, estimate (ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics)
   * - Phase error of the 90-degree PLL output
     - 0.1 ns
     - assumed, estimate (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing)
   * - Board skew, length-matched
     - 0.1 ns
     - assumed, board layout rule
   * - Setup and hold left (2.0 - 0.3 - 0.1 - 0.1)
     - 1.5 ns each
     - derived
   * - Setup and hold the PHY needs (TsetupR, TholdR)
     - 1.0 ns each
     - assumed, RGMII version 2.0, Timing Specifics
   * - Margin
     - 0.5 ns each
     - derived

On the board you measure TXC against TXD and TX_CTL at the PHY pins with a scope and
check the setup and hold against the PHY's data sheet.

RGMII receive
-------------

The PHY adds its internal RX delay, and RGMII version 2.0 (Timing Specifics) then
gives at least 1.2 ns of setup and hold at its pins (TsetupT, TholdT, assumed until
the PHY is chosen). RXC enters on PCLKT2_0 and clocks the IDDRX1F cells through the
primary clock network, whose insertion delay the tools do not report. Each receive
input therefore has a DELAYG set by ``RX_DELAY_TAPS``.

.. list-table:: RGMII receive, at the FPGA pins
   :header-rows: 1
   :widths: 52 14 34

   * - Item
     - Figure
     - Source
   * - Setup and hold given by the PHY
     - 1.2 ns each
     - assumed, RGMII version 2.0, Timing Specifics
   * - Board skew, length-matched
     - 0.1 ns
     - assumed, board layout rule
   * - Left for the IDDRX1F window and the RXC insertion delay
     - 1.1 ns each
     - derived
   * - RXC insertion delay against the data path
     - open
     - cancelled by the DELAYG taps
   * - DELAYG tap
     - about 25 ps
     - assumed, estimate (ECP5 and ECP5-5G High-Speed I/O Interface, input and
       output delay)

The budget stays open until bring-up. You send test frames, sweep the taps, find the
window without errors in the FCS error counter (``count_rx_fcs_errors``) and set the
parameter to the middle of the window. The width of the window is the measured
margin.

MDIO
----

MDC is the core clock divided by 24 (480 ns). The poller changes ``mdio_out`` on the
falling edge of MDC and samples ``mdio_in`` two core clocks before MDC rises. The PHY
figures are those of IEEE 802.3, clause 22.3.4 (MDIO timing relationship to MDC).

.. list-table:: MDIO
   :header-rows: 1
   :widths: 66 34

   * - Item
     - Figure
   * - Output setup and hold at the PHY (240 ns against 10 ns)
     - 230 ns margin each
   * - PHY data valid after MDC rises
     - 300 ns at most
   * - Input setup (440 - 300 ns, less 20 ns of pad and board, an assumed estimate)
     - 120 ns
   * - Input hold (sample 40 ns before the next rising edge)
     - 40 ns

The margins are wide, and a correct PHY status read at bring-up (``link_up``
following the link) checks them.

HyperRAM
--------

The PHY uses 4:1 gearing on a 200 MHz edge clock. CK is high in the middle two of the
four 2.5 ns slots, so its edges fall in the middle of the DQ bits. Read data is
captured at a phase that the start-up trains and that the controller then tracks on
every read. The derivation, every assumed device, FPGA and board figure and its
margin are in the HyperRAM controller and PHY document (Interface timing budget). The
device figures are assumed, typical of the AC characteristics section of a 3.0 V,
100 MHz, 64 Mbit HyperRAM data sheet, because the part is not chosen. The results are:

.. list-table:: HyperRAM margins, worst case
   :header-rows: 1
   :widths: 56 16 28

   * - Figure
     - Margin
     - Source
   * - DQ setup and hold to CK (tIS, tIH)
     - 1.15 ns
     - derived from assumed figures
   * - RWDS latency flag valid after CS# falls (tDSV), the smallest margin of the
       write, command and control timing
     - 3 ns
     - derived from assumed figures
   * - Last read beat sampled before the device releases DQ and RWDS at CS# rise
       (CS#-high-to-high-Z of 0), at the shortest read hold
     - 20.5 ns
     - derived from assumed figures
   * - Read DQ margin at start-up, trained only, after 400 ps of drift
     - -260 ps
     - ``capture_budget.py``
   * - Read DQ margin with tracking, 3.4 ns RWDS eye
     - 305 ps
     - ``capture_budget.py``

The script figures are from commit 56661dc (run record HyperRAM read capture with
phase tracking). ``tb/hyperram/capture_budget.py`` gives the same figures on the
release commits 929aae4 and 84d4040 and on commits 2232eb7, 89de0ea and acf48ca.
The script has not changed since commit 9a284f3, and the PHY's read path has not
changed either, because commit 77d7abe added only the RESET# pulse after a device
restart. The budget holds for the bank 7 pads of the committed LPF. It assumes that
the input gearing works on pins that also carry output gearing, which nextpnr packs
only as an unofficial mode, so the whole read path is unchecked until it is
measured on the board (HyperRAM controller and PHY document, Input and output gearing
on one pin). On the board you read the PHY's trained phase and eye width from the
status register, run a long read and write test over temperature, and compare the eye
width with the 3.4 ns assumed here.

Head links
----------

Every lane leaves the framer on the same fabric clock edge through the same ODDRX2F
type from one edge clock, so the logic adds no lane-to-lane skew. The quarter-bit
pair-to-pair budget of the requirements is spent outside the logic. None of the
figures below comes from a document of the chosen parts, because the drive board's
interface figures are not available.

.. list-table:: LVDS outputs at 400 Mb/s
   :header-rows: 1
   :widths: 52 14 34

   * - Item
     - Figure
     - Source
   * - Unit interval
     - 2,500 ps
     - 400 Mb/s
   * - Pair-to-pair skew budget, a quarter bit
     - 625 ps
     - requirement
   * - Output skew between ODDRX2F pins of one bank
     - 150 ps
     - assumed, estimate (ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics)
   * - Package and driver mismatch
     - 50 ps
     - assumed, estimate
   * - Board length match within 5 mm at 7 ps/mm
     - 35 ps
     - assumed, board layout rule
   * - Connector and cable pair skew
     - 200 ps
     - assumed, estimate (drive board interface)
   * - Skew left for the receiving end (625 - 150 - 50 - 35 - 200)
     - 190 ps
     - derived
   * - Transmit jitter, peak to peak
     - 150 ps
     - assumed, estimate (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing)
   * - Window for the receiver's setup, hold and centering (2,500 - 625 - 150)
     - 1,725 ps
     - derived

On the board you send the idle pattern and measure, with a differential probe at the
drive board's connector, the skew of every data pair against the clock pair and the
jitter of the clock pair. The skew must stay within 625 ps less what the receiving end
needs.

FT232H
------

The FT232H figures are those of the FT232H data sheet, section FT245 Synchronous FIFO
Interface Mode (signal timing table), and are assumed until they are checked against
the edition for the part used: CLKOUT period 16.67 ns, outputs valid 1 to 7.15 ns
after the rising edge of CLKOUT, and 8 ns setup and 0 ns hold for RD#, WR#, OE# and
the data. CLKOUT enters on PCLKT0_0, and the pad paths are not timed by nextpnr.

.. list-table:: FT232H synchronous FIFO
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Figure
   * - Input setup: from FT232H data valid to the next CLKOUT edge (16.67 - 7.15),
       for board, pad-to-flop delay less the CLKOUT insertion delay, and flop setup
     - 9.5 ns
   * - Output: from a CLKOUT edge at the FT232H to data at its pins (16.67 - 8),
       for CLKOUT insertion, clock-to-out, pad and board
     - 8.6 ns
   * - Input hold: the FT232H holds its outputs 1 ns after CLKOUT, against the
       CLKOUT insertion delay less the data pad-to-flop delay
     - open
   * - Output hold at the FT232H (0 ns needed)
     - met, because every output changes after CLKOUT reaches the FPGA

Note that the input hold can fail. The CLKOUT insertion delay through the primary
clock network is likely to exceed 1 ns plus the data pad delay, and then the data
inputs need a delay cell or a capture on the falling edge. On the board you measure
CLKOUT against the data at the FPGA pins and run a host loopback of random register
writes and reads for errors.

Encoder trigger and top-of-form
-------------------------------

Both inputs are asynchronous. Each passes a two-stage ``rme_sync_bit`` in the core
domain, and the line sequencer detects its rising edge one clock later. Each pin
drives its first flip-flop with no logic between. Print enable (CONTROL bit 0) gates
the detected top-of-form edge, not the pin, so writing print enable while the pin is
high makes no edge. The shortest trigger spacing that never holds a line is derived
in Sizes and margins.

.. list-table:: Encoder inputs
   :header-rows: 1

   * - Item
     - Prototype
     - Silicon
   * - Shortest high and low time that is always seen (two core clocks)
     - 40 ns
     - 5 ns
   * - Latency from the pin to the edge (two or three clocks)
     - 40 to 60 ns
     - 5 to 7.5 ns
   * - Timing uncertainty of a trigger (one clock)
     - 20 ns
     - 2.5 ns

There is no glitch filter, so a glitch longer than one core clock counts as a
trigger. The encoder interface is assumed to give clean edges, because the encoder's
figures are not available. On the board you check the trigger edges at the pin with a
scope and compare the trigger count with the encoder's count over a long run.

Clock-domain crossings
----------------------

Every crossing goes through one of the library cells, and each cell's source flop
drives the first synchronizer stage with no logic between. Inside every FIFO and
pulse synchronizer each side is reset by its own domain only. The busy flags and
echoes of the reset handshake, the domain closing requests and the pulse
synchronizer's counts cross through ``rme_sync_bit`` of the cell itself, and the dual-clock RAM is read at least
two destination clocks after the pointer that makes a word visible has crossed. One
exception is the frames-sent count of ``rme_link_fifo``. Only the core reset clears
it, so that a frame sent just before a link reset is still counted. The core reset
is asserted asynchronously on three flops of the link clock and released through
them, as ``rme_reset_sync`` would do, but without that cell.

``scripts/crossing_check.py`` reads the worst routed path of every pair of clocks
from the nextpnr log and holds it to a bound. The rule of each pair is listed in
``fpga/flow/crossings.txt``, and a pair that is not listed fails. A pair marked
gray carries Gray-coded pointers or counts and is held to the shorter of the two
periods less 1.0 ns, so that the destination never sees two bits change apart by more
than one step. A pair marked sync carries levels, pulses and resets and is held to
the capture period less 1.0 ns. The 1.0 ns allows for the difference in insertion
delay between two unrelated global clock trees. Because nextpnr reports only the worst
path of each pair, the bound holds for every path in it, including the static fields
of a gray pair. The rules are described with the checks of a run in the run records
folder.

.. list-table:: Crossings by clock pair
   :header-rows: 1
   :widths: 13 13 50 10 14

   * - Launch
     - Capture
     - Signals and synchronizer
     - Rule
     - Bound (ns)
   * - usb
     - core
     - register requests (``rme_async_fifo``, 53 data bits by 16, 5-bit Gray write
       pointer), register responses read pointer, busy flag and echo of the usb
       side of both FIFOs, trace arm and force (``rme_pulse_sync`` each, 2-bit Gray
       count, busy flag and echo), trace mask, value and post-trigger count
       (``rme_sync_bit``, 85 bits, static while armed and held in the core while the
       usb closing request is up)
     - gray
     - 15.67
   * - core
     - usb
     - register responses (``rme_async_fifo``, 36 data bits by 16, 5-bit Gray write
       pointer), register requests read pointer, busy flag and echo of the core side
       of both FIFOs, count taken back for trace arm and force (``rme_pulse_sync``,
       2-bit Gray count and open flag, busy flag and echo), trace state and
       addresses (``rme_sync_bit``, 30 bits, addresses valid once done is seen),
       trace samples in ``rme_sram_2c``, read only after done
     - gray
     - 15.67
   * - usb
     - ref
     - register reset requests (``rme_pulse_sync``, one a domain, 2-bit Gray count,
       busy flag and echo), CLKOUT divided by 64 (``rme_sync_bit`` in the clock
       monitor)
     - gray
     - 15.67
   * - eth_rx
     - ref
     - RXC divided by 64 (``rme_sync_bit`` in the clock monitor)
     - sync
     - 39.00
   * - ref
     - usb
     - status word (``rme_sync_bit``, 15 independent flags), usb hold, core closing
       request, count taken back for each register reset request (``rme_pulse_sync``,
       2-bit Gray count and open flag, busy flag and echo)
     - gray
     - 15.67
   * - ref
     - core
     - core hold, link closing request of each side (``rme_sync_bit``, two stages
       without a reset), closing requests of hyperram, eth_tx, eth_rx and usb into
       the core sides of their FIFOs, closing requests of eth_tx and eth_rx into the
       core side of each event counter, usb closing request into the trace capture
       (``rme_sync_bit``)
     - sync
     - 19.00
   * - core
     - ref
     - link closed acknowledge of each side (``rme_sync_bit``)
     - sync
     - 39.00
   * - ref
     - hyperram
     - hyperram hold (``rme_reset_sync``), core closing request (``rme_sync_bit``),
       device restart of the PHY (``rme_sync_bit``, two stages without a reset)
     - sync
     - 9.00
   * - ref
     - eth_tx, eth_rx
     - domain hold (``rme_reset_sync``), core closing request (``rme_sync_bit``)
     - sync
     - 7.00
   * - ref
     - link_left, link_right
     - domain hold (``rme_reset_sync``), serializer reset of the side's ODDRX2F
       cells (start-up sequence)
     - sync
     - 9.00
   * - eth_rx
     - core
     - receive frames (``rme_eth_frame_fifo``, 36 bits by 2,048, 12-bit Gray committed
       pointer), busy flag and echo of its write side, five receive counters
       (``rme_eth_event_counter``, 32-bit Gray count each, kept in the core while
       eth_rx closes)
     - gray
     - 7.00
   * - core
     - eth_rx
     - receive FIFO read pointer, busy flag and echo of its read side
     - gray
     - 7.00
   * - core
     - eth_tx
     - transmit frames (``rme_eth_frame_fifo``, 36 bits by 512, 10-bit Gray committed
       pointer), busy flag and echo of its write side
     - gray
     - 7.00
   * - eth_tx
     - core
     - transmit FIFO read pointer, busy flag and echo of its read side, three
       transmit counters (``rme_eth_event_counter``, kept in the core while eth_tx
       closes)
     - gray
     - 7.00
   * - eth_rx
     - eth_tx
     - pause request (``rme_sync_bit``, 1 bit)
     - sync
     - 7.00
   * - core
     - hyperram
     - commands and write data (``rme_async_fifo``, 32 data bits by 512, 10-bit Gray
       write pointer), responses read pointer, busy flag and echo of the core side
       of both FIFOs, count taken back for doubled latency seen (``rme_pulse_sync``,
       2-bit Gray count and open flag, busy flag and echo), lost array acknowledge
       (``rme_sync_bit``, four-phase), tracking window (registered, then
       ``rme_sync_bit``)
     - gray
     - 9.00
   * - hyperram
     - core
     - responses (``rme_async_fifo``, 35 data bits by 512, 10-bit Gray write
       pointer), commands read pointer, busy flag and echo of the hyperram side of
       both FIFOs, controller ready and status fields (``rme_sync_bit``, 1 and 22
       bits, the fields static while ready), lost array (``rme_sync_bit``,
       four-phase, held until acknowledged), doubled latency seen
       (``rme_pulse_sync``, 2-bit Gray count, busy flag and echo)
     - gray
     - 9.00
   * - core
     - link_left, link_right
     - line rows (``rme_link_fifo``, six 512 x 17 slices a side, 10-bit Gray write
       pointer), flush request and acknowledge (``rme_sync_bit``, four-phase), core
       reset of the frames-sent count (released by three link flops)
     - gray
     - 9.00
   * - link_left, link_right
     - core
     - rows taken (10-bit Gray read pointer), read side flushing, frames sent
       (``rme_sync_bit``, 2-bit Gray count, three stages)
     - gray
     - 9.00

The paths between a pin and a flop are held to the period of their clocked end less
1.0 ns as a sanity check. They are the encoder trigger, top-of-form and MDIO inputs
into core, the board reset into ref and the FT232H and HyperRAM pads. The ECLKSYNCB
STOP and CLKDIVF RST levels from ref to banks 6, 3 and 7 are checked the same way
(39 ns), and the start-up sequence changes them four ref cycles (160 ns) apart. The
reset of the ODDRX2F serializers of banks 6 and 3 comes from the same sequence, but
nextpnr times it against the link clock of its side, so it is held in the ref to
link pairs (9.00 ns), where it is the worst path on every seed of the full runs of
commits 2232eb7, 89de0ea and acf48ca. The PLL lock outputs are not clocked and cross
through ``rme_sync_bit`` into ref without a bound.

.. list-table:: Results of the crossing check on the whole design
   :header-rows: 1
   :widths: 16 26 24 34

   * - Commit
     - Seeds
     - Result
     - Run record
   * - bc92983
     - 1, 2 and 3 (seed 4 did not route)
     - 30 pairs within their bounds on each
     - Whole design on commit bc92983
   * - 35f04e1
     - 2 and 3, and seed 1 without the link regions (seeds 1 and 4 with regions did
       not finish)
     - 30 pairs within their bounds on each
     - Whole design on commit 35f04e1, and two routing attempts
   * - 6150407
     - 1, 2 and 4 without the link regions (seed 3 did not finish)
     - 30 pairs within their bounds on each
     - Whole design on commit 6150407, without the link regions
   * - 038033c
     - 4 without the link regions (seeds 1 to 3 did not finish)
     - 30 pairs within their bounds
     - Whole design on commit 038033c
   * - 77c7327 (release 1.0)
     - 1, 2 and 3 without the link regions (seed 4 did not route)
     - 30 pairs within their bounds on each
     - Release 1.0 run on commit 77c7327
   * - d3d464e
     - 1, 2 and 3 without the link regions (seed 4 did not route)
     - 30 pairs within their bounds on each
     - Whole design on commit d3d464e
   * - a7d111b
     - 1 to 4 with every block RAM held
     - 30 pairs within their bounds on seeds 2, 3 and 4; on seed 1 the core reset
       release to the link_right FIFO took 9.10 ns against its gray bound of 9.00 ns
     - Routing congestion of the whole design
   * - 929aae4 (release 1.1)
     - 1 to 4 without the link regions, the band RAMs held
     - 30 pairs within their bounds on each
     - Release 1.1 run on commit 929aae4
   * - 93878f9
     - 1 to 4, the band RAMs held
     - 30 pairs within their bounds on each
     - Routing levers on commit 93878f9
   * - 84d4040 (release 2.0)
     - 1 to 4, the band RAMs held
     - 30 pairs within their bounds on each, none over
     - Release 2.0 run on commit 84d4040
   * - 2232eb7
     - 1 to 4, the band RAMs held
     - 30 pairs within their bounds on each
     - Full run of commit 2232eb7
   * - 89de0ea
     - 1 to 4, the band RAMs held
     - 30 pairs within their bounds on each
     - Full run of commit 89de0ea
   * - acf48ca
     - 1 to 4, the band RAMs held
     - 30 pairs within their bounds on each
     - Full run of commit acf48ca

Commit acf48ca is not a release. Over 89de0ea the controller's core side holds its
acknowledge of the lost-array level until the directory has marked its clear, and
the directory pulses the mark and the start of each clear walk (commits 4fc8321,
1a5eaf9 and acf48ca). These signals stay in core, and the acknowledge still crosses
into hyperram through the synchronizer listed above, so no pair was added. The table
below gives the worst routed delay of every pair on each seed of the full run of
acf48ca, the paths from and to pins included (run record Full run of commit acf48ca).
The earlier run records keep the result of each check and at most its tightest pair.
On acf48ca the tightest pair is the core reset's release into the link_right FIFO on
every seed (6.76 to 7.75 ns against 9.00 ns, 7.75 ns on seed 1). It was the same
release on every seed of 89de0ea (6.97 to 8.13 ns) and of release 2.0 (84d4040,
7.17 to 7.68 ns).

.. list-table:: Worst routed delay of each crossing pair, full run of commit acf48ca
   :header-rows: 1

   * - Launch
     - Capture
     - Rule
     - Bound (ns)
     - Seed 1 (ns)
     - Seed 2 (ns)
     - Seed 3 (ns)
     - Seed 4 (ns)
   * - usb
     - core
     - gray
     - 15.67
     - 1.40
     - 1.49
     - 1.18
     - 1.33
   * - usb
     - ref
     - gray
     - 15.67
     - 1.42
     - 1.43
     - 1.36
     - 1.40
   * - core
     - usb
     - gray
     - 15.67
     - 2.08
     - 1.65
     - 1.79
     - 1.62
   * - core
     - ref
     - sync
     - 39.00
     - 3.00
     - 1.30
     - 1.92
     - 0.77
   * - core
     - eth_rx
     - gray
     - 7.00
     - 0.96
     - 1.12
     - 1.12
     - 0.94
   * - core
     - eth_tx
     - gray
     - 7.00
     - 1.13
     - 1.38
     - 1.19
     - 1.40
   * - core
     - hyperram
     - gray
     - 9.00
     - 1.11
     - 1.16
     - 1.32
     - 1.02
   * - core
     - link_left
     - gray
     - 9.00
     - 5.78
     - 4.26
     - 4.47
     - 4.62
   * - core
     - link_right
     - gray
     - 9.00
     - 7.75
     - 6.76
     - 7.03
     - 7.03
   * - ref
     - usb
     - gray
     - 15.67
     - 2.33
     - 2.51
     - 2.03
     - 2.65
   * - ref
     - core
     - sync
     - 19.00
     - 2.57
     - 2.39
     - 2.42
     - 2.63
   * - ref
     - eth_rx
     - sync
     - 7.00
     - 2.05
     - 2.00
     - 1.62
     - 1.76
   * - ref
     - eth_tx
     - sync
     - 7.00
     - 2.29
     - 2.44
     - 2.07
     - 2.00
   * - ref
     - hyperram
     - sync
     - 9.00
     - 2.44
     - 2.45
     - 2.23
     - 2.21
   * - ref
     - link_left
     - sync
     - 9.00
     - 5.20
     - 5.99
     - 5.86
     - 6.20
   * - ref
     - link_right
     - sync
     - 9.00
     - 6.27
     - 5.49
     - 5.37
     - 5.39
   * - eth_rx
     - core
     - gray
     - 7.00
     - 1.33
     - 1.43
     - 1.38
     - 1.26
   * - eth_rx
     - ref
     - sync
     - 39.00
     - 0.92
     - 0.92
     - 0.92
     - 0.91
   * - eth_rx
     - eth_tx
     - sync
     - 7.00
     - 0.92
     - 0.94
     - 0.97
     - 0.92
   * - eth_tx
     - core
     - gray
     - 7.00
     - 1.36
     - 1.39
     - 1.20
     - 1.40
   * - hyperram
     - core
     - gray
     - 9.00
     - 1.32
     - 1.20
     - 0.97
     - 1.23
   * - link_left
     - core
     - gray
     - 9.00
     - 1.61
     - 1.14
     - 1.12
     - 1.12
   * - link_right
     - core
     - gray
     - 9.00
     - 1.27
     - 0.96
     - 1.38
     - 1.20
   * - usb
     - pins
     - port
     - 15.67
     - 2.90
     - 3.21
     - 3.07
     - 2.63
   * - core
     - pins
     - port
     - 19.00
     - 5.57
     - 4.99
     - 4.87
     - 4.42
   * - ref
     - pins
     - port
     - 39.00
     - 5.14
     - 5.36
     - 5.06
     - 5.40
   * - hyperram
     - pins
     - port
     - 9.00
     - 3.43
     - 3.85
     - 3.94
     - 3.72
   * - pins
     - usb
     - port
     - 15.67
     - 1.69
     - 1.55
     - 1.71
     - 1.15
   * - pins
     - core
     - port
     - 19.00
     - 1.40
     - 1.63
     - 1.24
     - 2.11
   * - pins
     - ref
     - port
     - 39.00
     - 1.40
     - 1.46
     - 1.24
     - 0.89

The crossing list has kept its pairs since commit bc92983. The reset handshake
(commit cb797f6) made the usb to ref and ref to usb pairs gray, which tightened the
usb to ref bound from 39.00 to 15.67 ns, so the runs before 2232eb7 held that pair
to 39.00 ns. The reset of the frames-sent count came with commit
bb8856b, after the run of 038033c, so no earlier run covers it. It falls in the core
to link pairs of the release runs. The six copies of the core reset (commit 93878f9)
add no pair, because each is another load of the core hold in the ref to core pair.
