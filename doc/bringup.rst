Board bring-up
==============

This guide gives the first checks on a new board, in the order in which each one
depends on the one before. Every check is one ``rme-host`` command (Host software).
The output shown is that of the same command against the top-level testbench in
socket mode, so it is what a healthy board must give, except where a figure depends
on the board. Each check then lists what a different output points to.

Load the bitstream, connect the FT232H and the engine's Ethernet port to the host,
and keep the press (encoder trigger and top-of-form) disconnected until the first
page. In the commands below ``eth1`` stands for the host interface that the engine is
on.

Identification and the USB link
-------------------------------

.. code-block:: text

   $ host/rme-host id
   [co-simulation transcript pending]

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

   $ host/rme-host clocks
   [co-simulation transcript pending]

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

   $ host/rme-host read STATUS
   $ host/rme-host read MAC_RX_FRAMES
   [co-simulation transcript pending]

``STATUS`` bit 3 is the link bit that the MDIO poller reads from the PHY. Send a few
frames from the host (the first download below does so) and read the MAC counters.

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

   $ host/rme-host read HYPERRAM_STATUS
   [co-simulation transcript pending]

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

   $ host/rme-host --eth eth1 download tests/cases/short
   $ host/rme-host read ACCEPTED
   [co-simulation transcript pending]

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

   $ host/rme-host --eth eth1 print tests/cases/short
   [co-simulation transcript pending]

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

   $ host/rme-host trace --mask 0x80000 --value 0x80000 --post 4096 --vcd page.vcd
   [co-simulation transcript pending]

The mask and value above trigger on ``page_valid`` (bit 19), so arm the trace and then
print a page. Open the VCD in a waveform viewer and check that the lane handshakes,
the HyperRAM requests and the line handshakes of both sides follow each other as in
simulation.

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
