Board bring-up
==============

This guide gives the first checks on a new board, in the order in which each one
depends on the one before. Every check is one or two ``rme-host`` commands (Host
software). The output shown is that of the same commands against the top-level
testbench in socket mode, so it is what a healthy board must give, except where a
figure depends on the board. Each check then lists what a different output points to.

The transcripts come from one testbench run of ``make -C host transcripts`` on commit
0a5163a, which passed with every line of the page compared with the model. There the
tool runs with ``--sim DIR``. On a board you leave that out, because the FT232H is the
default, and add ``--eth IFACE`` (the host interface that the engine is on) to
``download`` and ``print``. The line in brackets is added by the transcript tool, with
the exit code and the simulated time at the end of the command.

Load the bitstream, connect the FT232H and the engine's Ethernet port to the host,
and keep the press (encoder trigger and top-of-form) disconnected until the first
page.

Identification and the USB link
-------------------------------

.. code-block:: text

   $ host/rme-host --sim DIR id
   host port identification 0x524D4531
   core ID 0x524D4501
   [exit 0, simulated time 2.165 ms]

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - ``No USB device matches URL``
     - The FT232H is not enumerated, or another URL is needed (``--usb``). Check the
       cable and ``lsusb``.
   * - Time-out, no response
     - The FT232H EEPROM does not select 245 FIFO mode, CLKOUT does not reach the
       FPGA (the usb domain stays in reset without it), or the bitstream is not
       loaded.
   * - Bad CRC or a wrong identification
     - Bit errors on the FIFO bus. The input hold of the FT232H data is open in the
       interface budget (Interface timing budgets and clock crossings, section
       FT232H), so measure CLKOUT against the data at the FPGA pins.
   * - Host port identification right, core ``ID`` with status 2
     - The core domain is held in reset, usually because the upper-left PLL has not
       locked. Go on with the next check.

Repeat ``id`` a few thousand times in a loop, with ``write`` and ``read`` of
``PAGE_ADDRESS`` between, to look for occasional errors on the bus before you go on.

PLL lock and clock status
-------------------------

.. code-block:: text

   $ host/rme-host --sim DIR clocks
   PORT_STATUS 0x000000FF
     PLL upper-left   locked
     PLL upper-right  locked
     PLL lower-left   locked
     PLL lower-right  locked
     RXC              present, running for 100 us
     CLKOUT           present, running
     held in reset    none
   [exit 0, simulated time 3.165 ms]

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - A PLL not locked
     - The 25 MHz oscillator copy of that corner is missing or out of range. Every
       domain of that PLL stays in reset (Clocks and resets, section Reset sources).
   * - RXC absent or not running
     - The PHY is unpowered, held in reset or strapped for another interface mode.
       The eth_rx domain stays in reset until RXC has run for 100 us.
   * - CLKOUT not running
     - Cannot be read over the host port, because the usb domain needs CLKOUT.
   * - A domain held in reset with its clock present
     - The board reset pin is low, or a reset request is still pending.

PHY link and RXC
----------------

.. code-block:: text

   $ host/rme-host --sim DIR read STATUS
   STATUS 0x0000001A
     [0]           0  Session active
     [1]           1  Waiting for a session start (set after a core reset)
     [2]           0  Directory busy with a sweep or a clear
     [3]           1  Ethernet link up (MDIO)
     [4]           1  HyperRAM ready
     [5]           0  A page is printing
     [6]           0  A page is admitted
     [9:8]         0  Pages queued for admission, as QUEUE_STATUS [1:0]
   [exit 0, simulated time 4.166 ms]
   $ host/rme-host --sim DIR read MAC_RX_FRAMES
   MAC_RX_FRAMES 0x00000000
   [exit 0, simulated time 5.166 ms]

``STATUS`` bit 3 is the link bit that the MDIO poller reads from the PHY, and bit 1
shows that the engine waits for its first session start. Send a few frames from the
host (the first download below does so) and read the MAC counters again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - Link down with RXC running
     - No cable or link partner, or a wrong PHY address in the MDIO poller, which
       then reads 0xFFFF.
   * - ``MAC_FCS_ERRORS`` rising with the frames
     - The RGMII receive sampling point. Sweep ``RX_DELAY_TAPS`` as the interface
       budget describes and set the middle of the window without errors.
   * - ``MAC_FILTERED`` rising
     - Frames reach the MAC with another destination or EtherType. Downloads go to
       the engine's address from ``MAC_HIGH`` and ``MAC_LOW`` or to broadcast.

HyperRAM start-up
-----------------

.. code-block:: text

   $ host/rme-host --sim DIR read HYPERRAM_STATUS
   HYPERRAM_STATUS 0x72640701
     [0]           1  Ready
     [1]           0  Start-up failed three times (reads then report errors)
     [2]           0  A burst with doubled latency was seen since the last core reset
     [3]           0  A response entry was dropped (only a core reset can cause it)
     [11:8]        7  Read round trip in 5 ns beats
     [23:16]     100  Capture phase chosen at start-up: [23] second slot, [22:16] delay tap
     [31:24]     114  Eye width in taps
   [exit 0, simulated time 6.167 ms]

The PHY reports the device ready 152 us after its first clock, and the start-up
takes about 146 us more (HyperRAM controller and PHY, section Start-up). The round
trip, capture phase and eye width depend on the board and the device, so the figures
in simulation are only an example. Read them a few times, and again after ``reset hyperram``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - Bit 0 (ready) low
     - The start-up is still running, or the hyperram domain is held in reset (see
       ``clocks``).
   * - Bit 1 (start-up failed three times)
     - No clean RWDS burst at any capture phase, or CR0 read back wrong: the
       HyperRAM clock or data path, or a device that is not a HyperRAM.
   * - A narrow eye, or a capture phase that moves between resets
     - Little read timing margin. Compare with the HyperRAM timing budget.

A first download
----------------

.. code-block:: text

   $ host/rme-host --sim DIR download tests/cases/short
   session 50090 open from sequence 0x1953CFDA
   download done: 56 frames, 57 sent, 0 resends, 0 replay requests, 0 refused
   [exit 0, simulated time 6.586 ms]
   $ host/rme-host --sim DIR read ACCEPTED
   ACCEPTED 0x00000039
   [exit 0, simulated time 7.586 ms]
   $ host/rme-host --sim DIR read MAC_RX_FRAMES
   MAC_RX_FRAMES 0x00000039
   [exit 0, simulated time 8.587 ms]

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - Time-out on the session start
     - Frames do not reach the engine (see the PHY checks above), the engine's
       answers do not reach the host, or the core waits in reset.
   * - Many resends or replay requests
     - Frames are lost on the way. Compare ``MAC_FCS_ERRORS``, ``MAC_RX_FIFO_DROPS``
       and ``DROPPED``. Drops in the receive FIFO with pause frames sent point to a
       host interface that ignores pause frames.
   * - Refused frames
     - The reason names the cause (Specification, Download protocol, Refusals). A
       range refusal points to an object or page outside the 8 MB device.

A first page on one head link
-----------------------------

Connect one drive board, or a link receiver, to the left side and connect the press
signals. Then print the short case, whose two bands make one 16-line page:

.. code-block:: text

   $ host/rme-host --sim DIR print tests/cases/short
   case short
   56 frames, 1 pages, engine 02:52:4d:45:00:01
   session 9086 open
   download: 56 frames, 0 refused, 57 sent in all, 0 resends, 0 replay requests
   queued page 1 at 0x00C000, 700 bytes, 2 bands
   page 1 printed
   1 of 1 pages printed
   [exit 0, simulated time 27.012 ms]
   $ host/rme-host --sim DIR read LINES_SENT
   LINES_SENT 0x00000010
   [exit 0, simulated time 28.013 ms]
   $ host/rme-host --sim DIR read MAX_LATENCY
   MAX_LATENCY 0x000002CB
   [exit 0, simulated time 29.013 ms]

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - Page still waiting, admitted, waiting for top-of-form
     - No top-of-form reaches the engine, or ``CONTROL`` print enable is 0.
   * - Page still waiting, not admitted
     - An object of the page is not resident. Read ``EXPECTED_SEQUENCE`` and the
       refusals of the download.
   * - Page spoiled with reason 6 or 8
     - Triggers come before the first band is merged (8) or faster than lines leave
       both sides (6). Check the encoder rate against 7,375 lines a second.
   * - Page spoiled with reason 7
     - A link reset during the page.
   * - Printed, but the drive board shows errors
     - The link lanes. Measure the skew of every pair against the clock pair at the
       drive board's connector (Interface timing budgets and clock crossings).

Compare ``LINES_SENT`` with the page's 16 lines and ``MAX_LATENCY`` with the
6,779-cycle deadline (``status``).

A first trace
-------------

.. code-block:: text

   $ host/rme-host --sim DIR trace --mask 0x80000 --value 0x80000 --post 4096 --arm-only
   trace armed: mask 0x000080000, value 0x000080000, 4096 samples after the trigger
   [exit 0, simulated time 14.589 ms]
   $ host/rme-host --sim DIR trace --read-only --vcd build/page.vcd
   trace: 8192 samples, trigger at sample 4095, wrapped
   trace: build/page.vcd written
   [exit 0, simulated time 37.478 ms]

The mask and value trigger on ``page_valid`` (bit 19), which rises when an admitted
page is offered to the line sequencer, at admission and before the page's
top-of-form. The first command only arms the capture, the page is then printed as in
the check above, and the second command waits for done and reads the 8,192 samples,
4,095 before the trigger and 4,096 from it on. Open the VCD in a waveform viewer and
check that the HyperRAM requests and the lane handshakes of the first band follow the
admission as in simulation. The page's first line starts at the first trigger after
its top-of-form, which in simulation comes more than 1 ms after admission, outside
the 82 us that follow the trigger. To capture the line handshakes of both sides
instead, trigger on ``left_line_valid`` (bit 16) with ``--mask 0x10000 --value
0x10000``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Points to
   * - Time-out, not done
     - No trigger within the time-out. Give a longer ``--timeout``, a trigger that
       happens, or ``--force``.
   * - Done at once with the trigger at sample 0
     - The mask was zero or the settings were lost to a usb reset, so the first
       sample triggered.
   * - Not wrapped, with fewer samples
     - The trigger came before the ring was full once, which is normal for a trigger
       soon after arming.

What only a board can show
--------------------------

The simulation runs the RTL with device models, so these remain for the board:

- the FT232H input hold and the 1 ms latency timer of the real device,
- the RGMII receive sampling window and the transmit clock delay of the PHY,
- the HyperRAM eye, round trip and their drift with temperature,
- the head link pair skew at the drive board's connector,
- the PLL lock on the board's oscillator, and the start-up times of the PHY and the
  HyperRAM,
- pause frames honoured by the host's own interface, and the sender's rate on a real
  wire (the veth figure is in the run record Host sender frame rate over a raw
  socket),
- the press's encoder and top-of-form signals at the pins.
