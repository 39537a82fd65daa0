Ports, registers and ordering
=============================

The prototype's top level ``rme_top`` holds the pins, PLLs, I/O cells and PHYs and one
``rme_prototype``. That holds the reset controller, the clock-activity monitors, the
USB host port, trace capture and one ``rme_subsystem``, which is the silicon source.
This section gives every port of ``rme_top`` and of ``rme_subsystem``, every register
that you can reach over the host port, and the outcome wherever two requests can meet
on one address or resource.

Top-level ports
---------------

Sites and banks are in the pin and bank plan. Every LVCMOS input without a clock is
asynchronous and is synchronized in the domain given.

.. list-table:: Ports of rme_top
   :header-rows: 1
   :widths: 18 7 6 13 12 44

   * - Port
     - Dir
     - Width
     - Standard
     - Domain
     - Function
   * - ``ref_clk_ul``
     - in
     - 1
     - LVCMOS33
     - ref
     - 25 MHz reference to the upper-left PLL, and the ref domain clock
   * - ``ref_clk_ur``
     - in
     - 1
     - LVCMOS33
     - ref
     - 25 MHz reference to the upper-right PLL
   * - ``ref_clk_ll``
     - in
     - 1
     - LVCMOS25
     - ref
     - 25 MHz reference to the lower-left PLL
   * - ``ref_clk_lr``
     - in
     - 1
     - LVCMOS25
     - ref
     - 25 MHz reference to the lower-right PLL
   * - ``board_rst_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - ref
     - Board reset, low holds every domain but ref
   * - ``encoder_trigger``
     - in
     - 1
     - LVCMOS33, pull-down
     - core
     - Rising edge sends one line
   * - ``top_of_form``
     - in
     - 1
     - LVCMOS33, pull-down
     - core
     - Rising edge starts the next admitted page
   * - ``status_led``
     - out
     - 3
     - LVCMOS33, 4 mA
     - ref, core
     - [0] every PLL locked, [1] RXC running, [2] subsystem active
   * - ``hyperram_dq``
     - inout
     - 8
     - LVCMOS33, 8 mA
     - hyperram
     - HyperRAM data
   * - ``hyperram_rwds``
     - inout
     - 1
     - LVCMOS33, pull-down
     - hyperram
     - Read strobe, write mask, latency flag
   * - ``hyperram_cs_n``
     - out
     - 1
     - LVCMOS33, pull-up
     - hyperram
     - Chip select
   * - ``hyperram_ck``
     - out
     - 1
     - LVCMOS33, 8 mA
     - hyperram
     - 100 MHz clock, pulsed during bursts only
   * - ``hyperram_reset_n``
     - out
     - 1
     - LVCMOS33, pull-down
     - none
     - Device reset, driven low after configuration and after a loss of lock of the
       upper-left PLL
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS33
     - eth_rx
     - 125 MHz receive clock from the PHY, on PCLKT2_0
   * - ``rgmii_rxd``
     - in
     - 4
     - LVCMOS33
     - eth_rx
     - Receive data, both edges of RXC
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - LVCMOS33, pull-down
     - eth_rx
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS33, 8 mA
     - eth_tx
     - 125 MHz transmit clock, 90 degrees after the data
   * - ``rgmii_txd``
     - out
     - 4
     - LVCMOS33, 8 mA
     - eth_tx
     - Transmit data, both edges
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - LVCMOS33, 8 mA
     - eth_tx
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``mdc``
     - out
     - 1
     - LVCMOS33, 4 mA
     - core
     - Management clock, 2.08 MHz
   * - ``mdio``
     - inout
     - 1
     - LVCMOS33, pull-up
     - core
     - Management data
   * - ``usb_clkout``
     - in
     - 1
     - LVCMOS33
     - usb
     - 60 MHz clock from the FT232H, on PCLKT0_0
   * - ``usb_data``
     - inout
     - 8
     - LVCMOS33, pull-up
     - usb
     - FT232H FIFO data
   * - ``usb_rxf_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - usb
     - FT232H has a byte for the FPGA
   * - ``usb_txe_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - usb
     - FT232H can take a byte
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - LVCMOS33, 8 mA
     - usb
     - Read strobe, write strobe, data output enable of the FT232H
   * - ``link_left``
     - out
     - 7
     - LVDS (bank 6)
     - link_left
     - Left head link, [5:0] data lanes 0 to 5, [6] forwarded clock
   * - ``link_right``
     - out
     - 7
     - LVDS (bank 3)
     - link_right
     - Right head link, same order

Subsystem ports
---------------

``rme_subsystem`` has the ports below, as ``rme_prototype`` connects them. Every
handshake follows the project's rules: a transfer happens on a rising edge with valid
and ready high, and a port whose logic is in reset holds ready low.

.. list-table:: Ports of rme_subsystem
   :header-rows: 1
   :widths: 28 7 7 12 46

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1 each
     - core
     - 50 MHz core clock and its reset
   * - ``core_rst_merge``
     - in
     - 4
     - core
     - Copies of ``core_rst`` for the merge units, bit n for color n, asserted and
       released with it
   * - ``core_rst_sequencer``
     - in
     - 1
     - core
     - Copy of ``core_rst`` for the line sequencer, asserted and released with it
   * - ``hyperram_clk``, ``hyperram_rst``
     - in
     - 1 each
     - hyperram
     - 100 MHz HyperRAM clock and its reset
   * - ``eth_tx_clk``, ``eth_tx_rst``
     - in
     - 1 each
     - eth_tx
     - 125 MHz transmit clock and its reset
   * - ``eth_rx_clk``, ``eth_rx_rst``
     - in
     - 1 each
     - eth_rx
     - 125 MHz receive clock (RXC) and its reset
   * - ``link_left_clk``, ``link_left_rst``
     - in
     - 1 each
     - link_left
     - 100 MHz fabric clock of the left side and its reset
   * - ``link_right_clk``, ``link_right_rst``
     - in
     - 1 each
     - link_right
     - 100 MHz fabric clock of the right side and its reset
   * - ``core_closing``, ``hyperram_closing``, ``eth_tx_closing``, ``eth_rx_closing``
     - in
     - 1 each
     - ref
     - Request that rises at least 4 ref clocks (160 ns) before that domain's reset
       asserts and falls when its hold is released. The far side of every FIFO that
       crosses into the domain takes it through its own synchronizer and closes its
       port on its own clock edge.
   * - ``link_left_closing``, ``link_right_closing``
     - in
     - 1 each
     - ref
     - Request to close that side's line ports ahead of its link reset. It is
       synchronized to the core clock inside the link side.
   * - ``link_left_closed``, ``link_right_closed``
     - out
     - 1 each
     - core
     - Acknowledge: that side's ``line_ready`` and ``data_ready`` are held low
       and ``side_reset`` is high. High during a core reset.
   * - ``reg_valid``, ``reg_ready``
     - in, out
     - 1 each
     - core
     - Register access handshake
   * - ``reg_write``
     - in
     - 1
     - core
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - core
     - Byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - core
     - Write data
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - core
     - One pulse for every accepted access, in order, with read data (0 for a write)
   * - ``encoder_trigger``, ``top_of_form``
     - in
     - 1 each
     - none
     - Raw pins, synchronized inside
   * - ``hyperram_cs_n``
     - out
     - 2
     - hyperram
     - CS# in the first ([1]) and second ([0]) half of the clock
   * - ``hyperram_ck_enable``
     - out
     - 1
     - hyperram
     - One CK pulse in this clock
   * - ``hyperram_dq_out``, ``hyperram_dq_oe``
     - out
     - 16, 1
     - hyperram
     - DQ bytes of both halves ([15:8] first), and drive DQ
   * - ``hyperram_rwds_out``, ``hyperram_rwds_oe``
     - out
     - 2, 1
     - hyperram
     - RWDS of both halves, and drive RWDS
   * - ``hyperram_dq_in``, ``hyperram_rwds_in``
     - in
     - 16, 2
     - hyperram
     - Captured DQ and RWDS of two beats
   * - ``hyperram_rwds_edge_in``
     - in
     - 2
     - hyperram
     - RWDS in the slots half a beat from the captured ones, for the phase tracking
   * - ``hyperram_capture_phase``
     - out
     - 8
     - hyperram
     - [7] second capture slot, [6:0] delay tap
   * - ``hyperram_phase_ready``
     - in
     - 1
     - hyperram
     - The requested phase is in place
   * - ``hyperram_device_ready``
     - in
     - 1
     - hyperram
     - RESET# released and the device's power-up time passed
   * - ``eth_rx_data``, ``eth_rx_dv``, ``eth_rx_er``
     - in
     - 8, 1, 1
     - eth_rx
     - Receive byte (low nibble from the rising edge), valid, error
   * - ``eth_tx_data``, ``eth_tx_en``, ``eth_tx_er``
     - out
     - 8, 1, 1
     - eth_tx
     - Transmit byte, enable, error
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - out
     - 1 each
     - core
     - Management clock and MDIO pad drive
   * - ``mdio_in``
     - in
     - 1
     - none
     - MDIO pad input, synchronized inside
   * - ``link_left_lane_bits``
     - out
     - 28
     - link_left
     - Four bits a lane each clock to the serializers, lane j in [4j+3:4j], bit 3 first,
       lane 6 the clock lane
   * - ``link_right_lane_bits``
     - out
     - 28
     - link_right
     - Same for the right side
   * - ``trace_probe``
     - out
     - 36
     - core
     - Probe signals for trace capture
   * - ``active``
     - out
     - 1
     - core
     - Subsystem activity, shown on status LED 2

SRAM macro ports
----------------

Every RAM of the subsystem is an SRAM macro with one write port and one read port,
``rme_sram_1r1w`` in one clock or ``rme_sram_2c`` with a write clock and a read clock.
In the prototype both are block RAM wrappers in ``fpga/lib``, and a silicon build puts
the macros of the silicon library behind the same ports.

.. list-table:: Ports of rme_sram_1r1w and rme_sram_2c
   :header-rows: 1
   :widths: 22 7 16 55

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk`` (``wr_clk``, ``rd_clk`` in ``rme_sram_2c``)
     - in
     - 1
     - Clock of both ports, or of the write and the read port
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, ``ADDR_WIDTH``, ``DATA_WIDTH``
     - Write of ``wr_data`` at ``wr_addr`` on the rising edge with ``wr_en`` high
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, ``ADDR_WIDTH``
     - Read of ``rd_addr`` on the rising edge with ``rd_en`` high
   * - ``rd_data``
     - out
     - ``DATA_WIDTH``
     - Data of the read, valid in the clock after the read only

Read data is defined in exactly one clock, the one after the rising edge that took the
read. After a clock with ``rd_en`` low it is undefined, so a user that needs the word
for longer registers it in that clock or reads it again. A read of the address that
is written on the same edge returns undefined data, and the write itself completes.
Users in the subsystem keep both rules, for example the side ports of the line
sequencer read their waiting head word again in every clock in which it waits.

The block RAM keeps its output while ``rd_en`` is low, which would hide a user that
relies on held data. The wrappers therefore take the simulation define
``RME_SRAM_SCRAMBLE_IDLE``, which replaces ``rd_data`` with a pseudo-random word after
every clock without a read. Every unit testbench with an SRAM and the top-level
testbench set it, and synthesis never does.

Register bus
------------

The register block takes an access on every clock in which ``reg_valid`` is high
after its reset, and answers it with ``reg_rvalid`` in the next clock. Reads of an
unmapped address return 0, writes to an unmapped or read-only address are ignored,
and every write is answered with ``reg_rdata`` 0. The host port issues one access at a
time. All core registers return to their reset values on a core reset.

.. list-table:: Core registers
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x524D4501
     - Identification
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - [0] print enable
   * - 0x0008
     - STATUS
     - RO
     - live
     - See below
   * - 0x000C
     - EVENTS
     - RW1C
     - 0x00000020
     - See below
   * - 0x0010
     - MAC_LOW
     - RO
     - 0x4D450001
     - Engine address bytes 2 to 5, byte 2 in [31:24]
   * - 0x0014
     - MAC_HIGH
     - RO
     - 0x00000252
     - [15:0] engine address bytes 0 and 1, byte 0 in [15:8]
   * - 0x0100
     - PAGE_ADDRESS
     - RW
     - 0
     - HyperRAM byte address of the next page to queue, [22:2] used
   * - 0x0104
     - PAGE_BYTES
     - RW
     - 0
     - Byte length of that page, [23:0] used
   * - 0x0108
     - PAGE_QUEUE
     - WO
     - reads 0
     - Any write queues the page given by PAGE_ADDRESS and PAGE_BYTES
   * - 0x010C
     - QUEUE_STATUS
     - RO
     - 0
     - [1:0] pages queued for admission (0 to 2), [2] queue full
   * - 0x0110
     - LAST_PAGE
     - RO
     - 0
     - Last page done: [15:0] page number, [16] spoiled, [23:20] spoil reason
   * - 0x0114
     - SPOIL_LINE
     - RO
     - 0
     - [15:0] first spoiled line of the last spoiled page
   * - 0x0118
     - REFUSAL
     - RO
     - 0
     - Last page refused at admission: [15:0] page number, [19:16] outcome (1 bad
       page, 2 over budget)
   * - 0x0120
     - CORRUPT_CODE
     - RO
     - 0
     - Last corrupt report: [3:0] code, [26:16] object
   * - 0x0124
     - CORRUPT_WHERE
     - RO
     - 0
     - tile row << 16 | line << 8 | color << 5 | column of that report
   * - 0x0200
     - LINES_SENT
     - RO
     - 0
     - Lines that left both sides
   * - 0x0204
     - MAX_LATENCY
     - RO
     - 0
     - Largest trigger-to-line latency of any sent line, in core cycles
   * - 0x0208
     - TRIGGERS
     - RO
     - 0
     - Encoder trigger edges seen
   * - 0x020C
     - POSITION
     - RO
     - 0
     - Line being sent: [15:0] line, [31:16] page
   * - 0x0210
     - BAND_READS
     - RO
     - 0
     - HyperRAM bursts counted in the last band fetched. After a reason-4 spoil the
       four band registers hold the spoiled band's figures. When the walker finds the
       difference, in a placement record read for the band that starts in another
       band, the band is read no further and the registers hold what was counted up
       to that point. That is the bursts and bytes of the walker's reads for the band
       (its budget entry and every record read, counted as for a band read in full)
       and 0 busiest lane cycles, because none of the band's placements has been
       placed. The bands that the fetcher ends with band end words alone after a
       spoil leave the four band registers unchanged.
   * - 0x0214
     - BAND_BYTES
     - RO
     - 0
     - HyperRAM bytes of that band
   * - 0x0218
     - BAND_LANE_CYCLES
     - RO
     - 0
     - Busiest lane's cycles in that band
   * - 0x021C
     - BAND_HYPERRAM_WAIT
     - RO
     - 0
     - Core cycles in that band in which the fetcher waited for HyperRAM
   * - 0x0220
     - FINISH_OVERRUN
     - RO
     - 0
     - [31:16] bands whose lanes finished later than their finish figure
       (saturating), [15:0] largest overrun in core cycles
   * - 0x0224
     - FINISH_OVERRUN_BAND
     - RO
     - 0
     - [12:0] band of the largest overrun
   * - 0x0300
     - EXPECTED_SEQUENCE
     - RO
     - 0
     - Next expected download sequence number, the first frame whose writes are not
       all confirmed
   * - 0x0304
     - ACCEPTED
     - RO
     - 0
     - Download frames accepted, a written frame once its writes are confirmed
   * - 0x0308
     - REFUSED
     - RO
     - 0
     - Download frames refused
   * - 0x030C
     - DROPPED
     - RO
     - 0
     - Download frames dropped (other session, before a session start, out of
       order, too short, cut by a receive FIFO flush, or behind a failed write in
       the write window)
   * - 0x0310
     - REPLAYS
     - RO
     - 0
     - Replay requests sent
   * - 0x0314
     - STATUS_INTERVAL
     - RW
     - 500,000
     - Core cycles between reset status frames, [23:0] used
   * - 0x0400 to 0x0420
     - MAC counters
     - RO
     - see below
     - Ethernet MAC counters
   * - 0x0500
     - HYPERRAM_STATUS
     - RO
     - live
     - See below

.. list-table:: STATUS (0x0008)
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Session active
   * - [1]
     - Waiting for a session start (set after a core reset)
   * - [2]
     - Directory busy with a sweep or a clear
   * - [3]
     - Ethernet link up (MDIO)
   * - [4]
     - HyperRAM ready
   * - [5]
     - A page is printing: it has been started by a top-of-form and its page-done
       has not been reported
   * - [6]
     - A page is admitted and its pins have not yet been released
   * - [9:8]
     - Pages queued for admission, as QUEUE_STATUS [1:0]

Bit 5 follows the press. It rises in the clock in which a top-of-form starts an
admitted page and falls in the clock in which the page-done of the last started page
is reported (EVENTS bit 0), spoiled or not. Between admission and the top-of-form only
bit 6 is set, and a top-of-form that starts the next page while the previous page's
last line is still leaving keeps bit 5 set across both. Bit 6 rises at admission and
falls when the release pass after the page-done has given back the page's pins, a
little after bit 5. A refused page sets neither bit, and a core reset clears both.

.. list-table:: EVENTS (0x000C), write 1 to clear
   :header-rows: 1

   * - Bit
     - Set when
   * - [0]
     - A page ends (page-done)
   * - [1]
     - A page ends spoiled
   * - [2]
     - A page is refused at admission
   * - [3]
     - A lane or the fetcher reports a corrupt tile or mask
   * - [4]
     - The HyperRAM array was found lost, or the directory's clear of a lost array
       runs again after a core reset cut it
   * - [5]
     - The core domain was reset (set by the reset)
   * - [6]
     - PAGE_QUEUE was written while the queue was full

An event in the same clock as a write that clears its bit stays set.

.. list-table:: MAC counters
   :header-rows: 1

   * - Address
     - Name
     - Counter
     - Cleared by
   * - 0x0400
     - MAC_RX_FRAMES
     - Frames delivered to the core
     - eth_rx reset
   * - 0x0404
     - MAC_FCS_ERRORS
     - FCS errors
     - eth_rx reset
   * - 0x0408
     - MAC_LENGTH_ERRORS
     - Length errors
     - eth_rx reset
   * - 0x040C
     - MAC_FILTERED
     - Frames filtered
     - eth_rx reset
   * - 0x0410
     - MAC_RX_FIFO_DROPS
     - Frames dropped by the receive FIFO
     - eth_rx reset
   * - 0x0414
     - MAC_TX_FRAMES
     - Frames sent from the core, pause frames excluded
     - eth_tx reset
   * - 0x0418
     - MAC_PAUSE_FRAMES
     - Pause frames sent
     - eth_tx reset
   * - 0x041C
     - MAC_TX_UNDERRUNS
     - Transmit underruns
     - eth_tx reset
   * - 0x0420
     - MAC_TX_DROPPED
     - Transmit frames dropped
     - core reset

A counter of eth_rx or eth_tx keeps its value from its domain's closing request until
that domain's reset is released, and then counts from 0.

.. list-table:: HYPERRAM_STATUS (0x0500)
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Ready
   * - [1]
     - Start-up failed three times (reads then report errors)
   * - [2]
     - A burst with doubled latency was seen since the last core reset
   * - [3]
     - A response entry was dropped (only a core reset can cause it)
   * - [11:8]
     - Read round trip in 5 ns beats
   * - [23:16]
     - Capture phase chosen at start-up: [23] second slot, [22:16] delay tap
   * - [31:24]
     - Eye width in taps

Fields [11:8] to [31:24] are valid while bit 0 is set.

Admission refusals
~~~~~~~~~~~~~~~~~~

The scheduler gives a finer reason than the outcome in REFUSAL. Status event 5
carries it as its second argument, and its third argument names the first failing
band for reasons 3 to 7 and 14, and the list index of the first failing record
(counted from 0) for reasons 8 to 13. It is 0 for reasons 1 and 2. The checks run in
the order of the specification (Admission): the header, the table CRC, the budgets
band by band (reasons 3 to 7 and then 14 within a band), every record in list order
(reasons 8 to 12 within a record), and last the pins (13), which are taken record by
record but refuse the page only when every record has passed. A page that fails a
budget and a record check is therefore refused for the budget.

.. list-table:: Refusal reasons of status event 5
   :header-rows: 1

   * - Reason
     - Check that failed
     - Outcome
   * - 1
     - Page header: magic, CRC, zero fields (word 6 [3:0] and [31:16] included), band
       count, budget table and placement list wholly inside the page after the
       header and starting on 4-byte boundaries, page inside the device and within
       PAGE_BYTES
     - 1
   * - 2
     - Budget table CRC
     - 1
   * - 3, 4, 5, 6, 7
     - Budget of a band: lane cycles, placements, bursts, bytes, clocks (first failing
       band, first failing budget in this order)
     - 2
   * - 8, 9, 10, 11, 12
     - Placement record: CRC, zero bits, geometry, mask fields (the first mask chunk
       must also end inside the page), sort order (first failing record). The zero-bit check (9) also fails an overprint placement with
       a knockout group and a group whose color set in header word 6 is zero.
     - 1
   * - 13
     - An object would pass its pin limit (failing record)
     - 1
   * - 14
     - Finish figure of a band above 54,000 cycles (first failing band), checked after
       the five budgets above
     - 2

Host port registers
~~~~~~~~~~~~~~~~~~~

The host port's own registers are in the usb domain, so you can read them while the
core domain is held in reset. You reach them with the local register commands.

.. list-table:: Host port local registers
   :header-rows: 1
   :widths: 12 12 76

   * - Address
     - Access
     - Content
   * - 0x0000
     - RO
     - Identification 0x524D4531
   * - 0x0004
     - WO
     - Reset request, one bit a domain: 0 core, 1 hyperram, 2 eth_tx, 3 eth_rx,
       4 link_left, 5 link_right, 6 usb. Reads 0. Takes effect after the write's
       response has left.
   * - 0x0008
     - RO
     - [3:0] PLL locked (upper-left, upper-right, lower-left, lower-right), [4] RXC
       present, [5] RXC running for 100 us, [6] CLKOUT present, [7] CLKOUT running,
       [14:8] domain held in reset (same order as the reset request)
   * - 0x0010
     - RW
     - Trace control. Write [0] to arm, [1] to force the trigger. Read [0] armed,
       [1] triggered, [2] done, [3] wrapped.
   * - 0x0014
     - RW
     - [12:0] samples kept after the trigger sample
   * - 0x0018, 0x001C
     - RW
     - Trigger mask [31:0] and [35:32]
   * - 0x0020, 0x0024
     - RW
     - Trigger value [31:0] and [35:32]
   * - 0x0028
     - RO
     - [12:0] trigger sample address, [28:16] address after the last sample, valid
       once done is set

Other local addresses read 0 and ignore writes.

Trace probes
~~~~~~~~~~~~

Trace capture samples the 36 bits of ``trace_probe`` every core clock. Each probe is a
handshake or state signal of ``rme_subsystem`` under its RTL name. The trigger mask and
value registers use the same bit numbers.

.. list-table:: Trace probes
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - [35:28]
     - ``lane_in_valid``
     - The band fetcher offers an input word to decoder lane j (bit 28 + j)
   * - [27:20]
     - ``lane_in_ready``
     - Decoder lane j takes an input word (bit 20 + j)
   * - [19]
     - ``page_valid``
     - An admitted page is offered to the line sequencer and waits for top-of-form
   * - [18]
     - ``spoil_valid``
     - A spoil request reaches the line sequencer
   * - [17]
     - ``page_done_valid``
     - The line sequencer reports a page done
   * - [16]
     - ``left_line_valid``
     - The line sequencer offers a line to the left link side
   * - [15]
     - ``right_line_valid``
     - The line sequencer offers a line to the right link side
   * - [14]
     - ``left_line_sent``
     - The left link side has sent a line
   * - [13]
     - ``right_line_sent``
     - The right link side has sent a line
   * - [12]
     - ``rx_valid``
     - The receive FIFO offers a word of a received frame to the download engine
   * - [11]
     - ``tx_valid``
     - The download engine offers a word of an engine frame to the MAC
   * - [10:8]
     - ``hr_req_valid``
     - HyperRAM request on port 0 (band fetcher), 1 (scheduler and walker) or 2 (downloads), port p in bit 8 + p
   * - [7:5]
     - ``hr_rd_valid``
     - HyperRAM read data on port p in bit 5 + p. Bit 7 stays low, because the download port never reads.
   * - [4]
     - ``dir_busy``
     - The directory is busy with a sweep or a clear
   * - [3]
     - ``session_active``
     - A download session is active
   * - [2]
     - ``report_valid``
     - A corrupt tile or mask report leaves the spoil unit
   * - [1]
     - ``refuse_valid``
     - Admission refuses a page
   * - [0]
     - ``band_status_valid``
     - The band fetcher reports the figures of a fetched band

Where requests meet
-------------------

The tables below give the outcome wherever two requests can reach one address or
resource, or state that the order is free. Outcomes marked (RTL) were read from the
RTL.

Directory entries
~~~~~~~~~~~~~~~~~

Every directory access goes through one read-modify-write pipeline, so two accesses
to one entry always act in grant order, and each sees every change granted before it.

.. list-table:: Directory requests
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two requests in one clock
     - Granted in fixed priority: reset sweep or clear, download, admission and
       release, fetcher lookup. The others keep their request. A lookup waits at most
       3 clocks.
   * - Two requests to one entry in consecutive clocks, or two clocks apart
     - The second acts on the entry as the first left it (bypass from the write stage
       and from the previous clock's write). Nothing is lost.
   * - Any request during a sweep (2,048 clocks) or a clear (2,049 clocks)
     - Not ready until the clock after the walk's last step (RTL).
   * - A lookup
     - Returns the entry before any change and writes nothing. Every other operation
       writes its entry back, changed only when its check passes.

Downloads against admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission checks and pins each object of a page in one directory operation, so a
download frame and an admission meet only in the order of their directory grants.

.. list-table:: Download frame and admission on one object
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Object start or object free granted before the pin
     - The entry becomes loading or free. The pin fails, admission gives back the pins
       it took for the page and tries again after the next object end or 1 ms.
   * - Pin granted before object start or object free
     - The frame is refused as pinned (reason 1) and the object stays resident with
       its old data. Its data and end frames are refused as not loading (reason 2).
       The page prints the old version.
   * - Object data while the page is admitted or printing
     - Can reach only a loading object, which no page has pinned, so it never meets a
       pin.
   * - Object end granted before the pin
     - The object is resident when pinned, and the page prints the new version.
   * - Pin granted before object end
     - The pin fails (loading), and admission tries again after that object end.
   * - Both in one clock
     - The download's request is granted first.

Page data and the page queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Page data and queued pages
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Page data overlapping a page that is queued, admitted or printing, or whose
       release pass has not ended
     - Refused as page busy (reason 4). Nothing is written, and the frame's number is
       consumed. Page data of zero length is never busy (RTL).
   * - Page data outside every busy page
     - Written. The engine does not check it against objects, so the host must keep
       it off every object in use.
   * - PAGE_QUEUE written while the queue holds 2 pages
     - The page is not queued, EVENTS bit 6 is set and QUEUE_STATUS is unchanged.
   * - PAGE_QUEUE written in the clock right after another PAGE_QUEUE write, with one
       page already queued
     - The register block sees the full flag one clock late, so the queue drops the
       second page without setting EVENTS bit 6 (RTL). The host port cannot issue
       accesses that close together.
   * - PAGE_ADDRESS or PAGE_BYTES written after PAGE_QUEUE
     - The queued page keeps the values it was queued with.
   * - Two queued pages whose ranges overlap
     - Both are queued. Each is admitted on its own contents when it reaches the head.

HyperRAM requesters
~~~~~~~~~~~~~~~~~~~

.. list-table:: HyperRAM request ports
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two or three ports request in one clock
     - The lowest-numbered port that may be served is taken: 0 band fetcher,
       1 scheduler and walker, 2 downloads.
   * - Ports 1 and 2 while a band is fetched or a page is admitted
     - Held back until the fetcher and walker are in a long wait, except the
       walker's own reads. While the scheduler holds them (``other_hold``), a second
       burst of theirs is taken behind one in flight only 16 core cycles after that
       one's last command word and the last completion of ports 1 and 2 (HyperRAM
       controller and PHY document, Request ports).
   * - A request while a write is sending its data
     - Not taken until the write's last data word has been sent, so a started burst
       is never preempted.
   * - Requests already taken
     - Served on the device in the order taken, at most 16 in flight. A request can
       wait behind 15 bursts already taken.
   * - Read data and write confirmations
     - Returned in the order taken, across every port. A port that holds ``rd_ready``
       low holds back every response behind its own.
   * - Walker and admission on port 1
     - One burst at a time, the walker first (RTL).
   * - A download write to an address that a fetch read uses
     - Cannot happen for objects in use, because writes reach only loading objects
       and pages that are not busy. The host must not place a new object over one in
       use, and if it does the order is free.
   * - A request of 0 or more than 128 words
     - Completed with an error without a burst.

Register writes while a page prints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Writable registers
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Effect of a write mid-page
   * - CONTROL
     - Print enable 0 lets no further page start at a top-of-form. The page that is
       printing finishes, and admission goes on. Print enable 1 lets the next
       admitted page start at the next rising edge of ``top_of_form``. A
       top-of-form already high when print enable is written 1 starts no page.
   * - EVENTS
     - Clears the bits written as 1. An event in the same clock stays set.
   * - PAGE_ADDRESS, PAGE_BYTES
     - Used only by the next PAGE_QUEUE write.
   * - PAGE_QUEUE
     - Queues a page, as in the table above. A page that prints is not affected.
   * - STATUS_INTERVAL
     - Used at once by the reset status timer, which runs only while the engine waits
       for a session start (RTL).
   * - Host port reset request
     - As in the section on resets of one domain.

Triggers and pages
~~~~~~~~~~~~~~~~~~

.. list-table:: Encoder trigger and top-of-form
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A trigger while the previous line is still being read or sent
     - Held with its own deadline timer, and its line starts when the line in flight
       has left both sides.
   * - A trigger while two lines are held
     - The page is spoiled with reason 6 from the first line not started (RTL). The
       line still waits with its own timer, and its latency counts in MAX_LATENCY
       like any other.
   * - A trigger while four lines are held, for a line before the page's last
     - Counted in TRIGGERS and dropped. Its line is never sent, and the page is spoiled
       with reason 6 from that line unless an earlier line is already spoiled. The next
       trigger takes the line after it.
   * - A trigger while four lines are held, for the page's last line
     - Counted in TRIGGERS, and the page is spoiled as above. The last line is owed. It
       takes the first line position that frees, ahead of later triggers, and is sent
       blank on both sides with the spoiled and last-line flags. The next top-of-form
       starts the next page, and the page-done comes after the owed line has left.
   * - A trigger with no page started, or after a page's last line
     - Counted in TRIGGERS and otherwise ignored.
   * - The first trigger of a page before its first band is merged, which is 16 core
       clocks after the last merge unit hands the band over
     - The whole page is spoiled with reason 8.
   * - A top-of-form before the printing page's last trigger
     - Ignored (RTL).
   * - A top-of-form after the printing page's last trigger, while its last line is
       still read or sent
     - Starts the next admitted page. If its first trigger comes before that last
       line has left both sides, its first line is held like any other.
   * - A top-of-form with no admitted page
     - Ignored. A page admitted later starts at the next top-of-form.
   * - A trigger and a top-of-form in one clock
     - With no page active the top-of-form starts the page and the trigger is ignored,
       and with a page active the trigger is used and the top-of-form is ignored (RTL).

Sessions and engine frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Download sessions
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A session start with a new number while a page prints
     - Starts a new session with the next expected number one higher and the refusal
       count at 0. The directory, the pins and the page are not touched, so the page
       prints on and its objects stay protected.
   * - A session start with the current number
     - Handled as a frame of the session in sequence order. In order it consumes its
       number and changes nothing else.
   * - Frames after a core reset before a session start
     - Dropped. Any session start then begins a session.
   * - A frame that changes the directory, is refused, is empty or is out of order,
       with writes in flight
     - It waits until every write in flight is confirmed and acknowledged, and is
       then handled against the next expected number.
   * - A write error with later frames' writes in flight
     - Nothing after the failed frame is acknowledged. Once every write in flight has
       completed, one replay request names the failed frame, the frames behind it
       count as dropped, and the host's resends write them again.
   * - Replies and status frames waiting together
     - Acknowledges, replay requests and refused frames go first, then the reset
       status, then status events (RTL). A refused frame goes before the acknowledge
       that covers it, and waiting acknowledges are merged.

Other meeting points
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Other cases
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Corrupt tiles in several lanes of one band
     - The page is spoiled once from the band's first line. Which fault CORRUPT_CODE
       and CORRUPT_WHERE show first is free, because the lanes run in parallel.
   * - Two spoil conditions on one page
     - The earliest first spoiled line and its reason are kept.
   * - A clear and a tile line of another placement on one pixel of one color
     - Applied in paint order (paint order, then list position), because the lane
       retires its clear slots and tile-line slots in order.
   * - A placement's clears and the end of its band
     - Every clear lands in the placement's own band, ahead of the band end marker,
       even when the placement is the last of its band line.
   * - A release pass and an admission both waiting
     - The release pass runs first, and admission after it (RTL).
   * - One link side slower than the other
     - The next line starts only when both sides are free, and the deadline counts
       until both have sent.
   * - A link reset of one side while that side's frame is whole in its FIFO
     - A frame that leaves whole between the closing request and the link reset
       counts as sent on that side and in LINES_SENT. Otherwise the line is cut. The
       page is spoiled with reason 7 from the next line in both cases (Resets of
       one domain and spoiled pages, section link_left and link_right).
   * - A register read of a counter in another domain while that domain is in reset
     - The counter reads the value that it had when the domain's closing request
       rose, until the reset is released.
