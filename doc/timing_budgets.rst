Interface timing budgets and clock crossings
============================================

nextpnr times the fabric inside each clock domain, but neither the paths through the
I/O cells to the pins nor the paths between domains. Each external interface
therefore has a budget below, taken from its unit document and checked, and every
crossing between domains is listed with its synchronizer and the bound that the
routed delays must meet. A figure marked assumed is a placeholder until the data
sheet of the chosen part or a board measurement replaces it.

RGMII transmit
--------------

The PHY's internal TX delay is off. TXC comes from the 90-degree PLL output, so its
edges fall 2.0 ns into each 4.0 ns data half-period.

.. list-table:: RGMII transmit, at the PHY pins
   :header-rows: 1

   * - Item
     - Figure
   * - Data half-period at 125 MHz, both edges
     - 4.0 ns
   * - TXC shift from the 90-degree clock
     - 2.0 ns
   * - Skew between the ODDRX1F outputs of one bank (assumed)
     - 0.3 ns
   * - PLL phase error of the 90-degree output (assumed)
     - 0.1 ns
   * - Board skew, length-matched (assumed)
     - 0.1 ns
   * - Setup and hold left (2.0 - 0.3 - 0.1 - 0.1)
     - 1.5 ns each
   * - Setup and hold the PHY needs (assumed, RGMII 2.0)
     - 1.0 ns each
   * - Margin
     - 0.5 ns each

RGMII receive
-------------

The PHY is assumed to add its internal RX delay and to give at least 1.2 ns of setup
and hold at its pins (assumed). RXC enters on PCLKT2_0 and clocks the IDDRX1F cells
through the primary clock network, whose insertion delay the tools do not report.
Each receive input has a DELAYG set by ``RX_DELAY_TAPS`` (about 25 ps a tap,
assumed). The budget is open until bring-up: you send test frames, sweep the taps,
find the window without errors in the FCS error counter (0x0404) and set the
parameter to its middle.

.. list-table:: RGMII receive, at the FPGA pins
   :header-rows: 1

   * - Item
     - Figure
   * - Setup and hold given by the PHY (assumed)
     - 1.2 ns each
   * - Board skew, length-matched (assumed)
     - 0.1 ns
   * - Left for the IDDRX1F window and the RXC insertion delay
     - 1.1 ns each
   * - RXC insertion delay against the data path
     - open, cancelled by the DELAYG taps

MDIO
----

MDC is the core clock divided by 24 (480 ns). The poller changes ``mdio_out`` on the
falling edge of MDC and samples ``mdio_in`` two core clocks before MDC rises.

.. list-table:: MDIO
   :header-rows: 1

   * - Item
     - Figure
   * - Output setup and hold at the PHY (240 ns against 10 ns)
     - 230 ns margin each
   * - PHY data valid after MDC rises (IEEE 802.3 Clause 22)
     - 300 ns at most
   * - Input setup (440 - 300 ns, less 20 ns of pad and board, assumed)
     - 120 ns
   * - Input hold (sample 40 ns before the next rising edge)
     - 40 ns

HyperRAM
--------

The PHY uses 4:1 gearing on a 200 MHz edge clock. CK is high in the middle two of
the four 2.5 ns slots, so its edges fall in the middle of the DQ bits. Read data is
captured by the edge clock at a phase that the start-up trains and that the
controller then tracks on every read. The device figures
are those of a typical 3.0 V, 100 MHz, 64 Mbit HyperRAM and are assumed, as are the
FPGA and board figures.

.. list-table:: HyperRAM write, command and control timing at the device
   :header-rows: 1

   * - Figure
     - Needed (assumed)
     - Design
     - Margin
   * - DQ setup and hold to CK (tIS, tIH)
     - 1.0 ns
     - 2.5 ns less 0.35 ns of pad skew, trace mismatch and slot error
     - 1.15 ns
   * - CS# setup to the first CK rise (tCSS)
     - 3 ns
     - 7.5 ns
     - 4.5 ns
   * - CS# hold after the last CK fall (tCSH)
     - 0 ns
     - 2.5 ns
     - 2.5 ns
   * - CS# high between bursts (tCSHI, tRWR)
     - 10 ns, 40 ns
     - 45 ns
     - 5 ns
   * - CS# low (tCSM)
     - 4 us at most
     - 2.71 us (128 words at doubled latency)
     - 1.29 us
   * - RWDS latency flag valid after CS# falls (tDSV)
     - 12 ns
     - sampled 15 to 20 ns after CS# falls
     - 3 ns

For reads the round trip is 28.6 ns plus the device's CK-to-data time, assumed 1 to
7 ns. The budget script ``tb/hyperram/capture_budget.py`` runs the training rule over
that range and 1 ns beyond each end, for taps of 20, 25 and 30 ps and RWDS eyes of
4.3 and 3.4 ns. It then runs a model of the tracking loop through the drift. The DQ
margin is the worst distance from the sample to the edge of the RWDS eye, less 1.3 ns
(RWDS-to-DQ skew 0.8 ns, DQ-to-RWDS input skew 0.15 ns, half the IDDR window
0.15 ns, slot spacing error 0.2 ns, all assumed).

.. list-table:: HyperRAM read capture, worst case at the 3.4 ns eye
   :header-rows: 1

   * - Item
     - Figure
   * - Half of the RWDS eye (assumed eye 3.4 ns)
     - 1,700 ps
   * - DQ losses (assumed)
     - 1,300 ps
   * - Best DQ margin, sample in the middle of the eye
     - 400 ps
   * - Error of the start-up sweep (gap rule, script output)
     - 260 ps
   * - DQ margin after the sweep (script output)
     - 140 ps
   * - Drift after training, temperature and voltage (assumed)
     - 400 ps
   * - DQ margin with the phase left at its start-up value
     - -260 ps
   * - Error of the tracked phase through the drift, duty-cycle distortion 250 ps
       (script output)
     - 95 ps
   * - DQ margin with tracking (script output)
     - 305 ps
   * - DQ margin with tracking, duty-cycle distortion 0 to 250 ps (script output)
     - 250 ps at least

The script outputs are from commit 56661dc. The tracking is described in the HyperRAM
controller and PHY document, section Phase tracking. Its error is the distance at which the phase detector's votes balance, and
it does not grow with the drift as long as the drift is slow against the reads (the
controller moves one tap for every 64 net votes, and a read of 64 words gives up to
128). Moves are at least 4,096 clocks apart, which follows up to 560 ps of drift in a
band period at 20 ps taps. When no read is made for 262,144 clocks, the controller
reads CR0 twice to keep the votes coming, and at the tap end it hops only after 8
spaced moves past it, at the assumed drift far less than one tap later. The script
models neither the spacing nor the delay before a hop.
The budget holds for the bank 7 pads of the committed LPF, which are also those of
the PHY's timing harness. Note that it assumes the input gearing works on pins that
also carry output gearing. nextpnr packs that combination only as an unofficial mode,
so the whole read path is unchecked until it is measured on the board (see the
HyperRAM controller and PHY document, section Input and output gearing on one pin).

Head links
----------

Every lane leaves the framer on the same fabric clock edge through the same
ODDRX2F type from one edge clock, so the logic adds no lane-to-lane skew. The
quarter-bit pair-to-pair budget is spent outside the logic.

.. list-table:: LVDS outputs at 400 Mb/s
   :header-rows: 1

   * - Item
     - Figure
   * - Unit interval
     - 2,500 ps
   * - Pair-to-pair skew budget, a quarter bit
     - 625 ps
   * - Output skew between ODDRX2F pins of one bank (assumed)
     - 150 ps
   * - Package and driver mismatch (assumed)
     - 50 ps
   * - Board length match within 5 mm at 7 ps/mm (assumed)
     - 35 ps
   * - Connector and cable pair skew (assumed)
     - 200 ps
   * - Skew left for the receiving end (625 - 150 - 50 - 35 - 200)
     - 190 ps
   * - Transmit jitter, peak to peak (assumed)
     - 150 ps
   * - Window for the receiver's setup, hold and centering (2,500 - 625 - 150)
     - 1,725 ps

FT232H
------

The FT232H figures are assumed until they are checked against the data sheet of the
part used: CLKOUT period 16.67 ns, outputs valid 1 to 7.15 ns after the rising edge
of CLKOUT, and 8 ns setup and 0 ns hold for RD#, WR#, OE# and the data. CLKOUT enters
on PCLKT0_0, and the pad paths are not timed by nextpnr.

.. list-table:: FT232H synchronous FIFO
   :header-rows: 1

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
inputs need a delay cell or a capture on the falling edge. It must be checked on the
routed design before bring-up.

Encoder trigger and top-of-form
-------------------------------

Both inputs are asynchronous. Each passes a two-stage ``rme_sync_bit`` in the core
domain, and the line sequencer detects its rising edge one clock later.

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
   * - Shortest trigger spacing that never holds a line (see Sizes and margins)
     - 14.33 us
     - 14.02 us

There is no glitch filter, so a glitch longer than one core clock counts as a
trigger. The encoder interface is assumed to give clean edges.

Clock-domain crossings
----------------------

Every crossing goes through one of the library cells, and each cell's source flop
drives the first synchronizer stage with no logic between. The bounds below apply to
the routed delay from the source flop to the first stage. A Gray-coded bus must
arrive within one period of the faster of its two clocks, so that the destination
never sees two bits change apart by more than one step. A field that is static while
a qualifier crosses must settle within one destination period, before the qualifier
is seen. A single level or toggle needs no bound for correctness and is held to one
destination period so that the latencies in the budgets hold.

.. list-table:: Crossings inside the subsystem
   :header-rows: 1
   :widths: 14 14 30 24 18

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound
   * - core
     - hyperram
     - HyperRAM commands, 33 bits by 512
     - ``rme_async_fifo``, 10-bit Gray pointers each way
     - 10 ns
   * - hyperram
     - core
     - HyperRAM responses, 36 bits by 512
     - ``rme_async_fifo``, 10-bit Gray pointers each way
     - 10 ns
   * - hyperram
     - core
     - controller ready
     - ``rme_sync_bit``, 1 bit
     - 20 ns
   * - hyperram
     - core
     - status fields, 22 bits, static while ready
     - ``rme_sync_bit``
     - 20 ns
   * - hyperram
     - core
     - device reset detected, doubled latency seen
     - ``rme_pulse_sync`` each
     - 20 ns
   * - eth_rx
     - core
     - receive frames, 36 bits by 2,048
     - ``rme_eth_frame_fifo``, 12-bit Gray committed and read pointers
     - 8 ns
   * - core
     - eth_tx
     - transmit frames, 36 bits by 512
     - ``rme_eth_frame_fifo``, 10-bit Gray pointers
     - 8 ns
   * - eth_rx
     - eth_tx
     - pause request
     - ``rme_sync_bit``, 1 bit
     - 8 ns
   * - eth_rx
     - core
     - five receive counters
     - ``rme_eth_event_counter``, 32-bit Gray count each
     - 8 ns
   * - eth_tx
     - core
     - three transmit counters
     - ``rme_eth_event_counter``, 32-bit Gray count each
     - 8 ns
   * - core
     - link_left, link_right
     - line rows, six 512 x 17 slices a side
     - ``rme_link_fifo``, 10-bit Gray write pointer
     - 10 ns
   * - link_left, link_right
     - core
     - rows taken
     - ``rme_link_fifo``, 10-bit Gray read pointer
     - 10 ns
   * - core, link
     - link, core
     - flush handshake (request, acknowledge, read side flushing)
     - ``rme_sync_bit``, four-phase
     - 10 ns
   * - link_left, link_right
     - core
     - frames sent
     - ``rme_sync_bit``, 2-bit Gray count, 3 stages
     - 10 ns
   * - pins
     - core
     - encoder trigger, top-of-form, MDIO input
     - ``rme_sync_bit``
     - none, asynchronous

.. list-table:: Crossings of the top-level blocks
   :header-rows: 1
   :widths: 14 14 30 24 18

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound
   * - usb
     - core
     - register requests, 53 bits by 16
     - ``rme_async_fifo``, 5-bit Gray pointers
     - 16.7 ns
   * - core
     - usb
     - register responses, 36 bits by 16
     - ``rme_async_fifo``, 5-bit Gray pointers
     - 16.7 ns
   * - usb
     - ref
     - reset requests, one a domain
     - ``rme_pulse_sync`` each
     - 40 ns
   * - usb
     - core
     - trace arm and force
     - ``rme_pulse_sync`` each
     - 20 ns
   * - usb
     - core
     - trace mask, value and post-trigger count, 85 bits, static while armed
     - ``rme_sync_bit``
     - 20 ns
   * - core
     - usb
     - trace state and addresses, 30 bits, addresses valid once done is seen
     - ``rme_sync_bit``
     - 16.7 ns
   * - core
     - usb
     - trace samples
     - ``rme_sram_2c``, read only after done
     - none beyond the RAM
   * - eth_rx, usb
     - ref
     - RXC and CLKOUT divided by 64
     - ``rme_sync_bit`` in each clock monitor
     - none
   * - PLLs, pin
     - ref
     - four PLL locks, board reset
     - ``rme_sync_bit``
     - none, asynchronous
   * - ref, PLLs
     - usb
     - status word, 15 independent flags
     - ``rme_sync_bit``
     - none
   * - ref
     - every domain
     - domain hold
     - ``rme_reset_sync`` in the domain clock
     - release timed in the domain
   * - ref
     - banks 6 and 3
     - ECLKSYNCB STOP, CLKDIVF RST, ODDRX2F RST
     - static levels, changed 4 ref cycles apart
     - 160 ns

Inside every FIFO and pulse synchronizer, each side's reset and open flag cross
through ``rme_reset_sync`` and ``rme_sync_bit`` of the cell itself, and the
dual-clock RAM is read at least two destination clocks after the pointer that makes
a word visible has crossed.

The unit runs report their worst routed crossing (1.38 ns for the MAC, 1.36 ns for a
link side), far inside every bound. No check of every crossing on the routed top
level exists yet, so that check is open.
