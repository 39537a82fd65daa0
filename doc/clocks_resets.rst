Clocks and resets
=================

The prototype takes every clock from one 25 MHz oscillator or from an external
device. A four-output buffer carries the oscillator to the dedicated input pin of
the PLL in each corner of the die, and the upper-left copy also clocks the ref
domain. The Ethernet PHY supplies RXC and the FT232H supplies CLKOUT, each on a
primary clock pin. Every domain has its own active-high reset, asserted
asynchronously and released in its own clock by ``rme_reset_sync``. A domain's reset
clears the flip-flops of that domain only, so no flip-flop is ever cleared between its
own clock edges by another domain's reset.

Clock domains
-------------

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Clock net
     - MHz
     - Source
     - Logic
   * - core
     - ``core_clk``
     - 50
     - upper-left PLL, CLKOS
     - subsystem core, host port bus master, trace capture
   * - hyperram
     - ``hyperram_clk``
     - 100
     - bank 7 CLKDIVF of the edge clock below
     - HyperRAM PHY and burst sequencer
   * - (hyperram edge)
     - ``hyperram_clk2x``
     - 200
     - upper-left PLL, CLKOP, through the bank 7 ECLKSYNCB
     - the 4:1 I/O gearing of the HyperRAM pins only
   * - eth_tx
     - ``eth_tx_clk``
     - 125
     - upper-right PLL, CLKOP
     - MAC transmit, RGMII output cells
   * - (eth_tx TXC)
     - ``eth_tx_clk90``
     - 125, 90 degrees
     - upper-right PLL, CLKOS
     - TXC output cell in the RGMII PHY only
   * - eth_rx
     - ``rgmii_rxc``
     - 125
     - PHY RXC on PCLKT2_0
     - MAC receive, RGMII input cells
   * - link_left
     - ``link_left_clk``
     - 100
     - lower-left PLL, bank 6 ECLKSYNCB and CLKDIVF
     - left transmitters, serializer fabric side
   * - (link_left edge)
     - ``link_left_eclk``
     - 200
     - lower-left PLL through bank 6 ECLKSYNCB
     - ODDRX2F serializers of bank 6 only
   * - link_right
     - ``link_right_clk``
     - 100
     - lower-right PLL, bank 3 ECLKSYNCB and CLKDIVF
     - right transmitters, serializer fabric side
   * - (link_right edge)
     - ``link_right_eclk``
     - 200
     - lower-right PLL through bank 3 ECLKSYNCB
     - ODDRX2F serializers of bank 3 only
   * - usb
     - ``usb_clkout``
     - 60
     - FT232H CLKOUT on PCLKT0_0
     - host port bridge and command engine, trace read-out
   * - ref
     - ``ref_clk_ul``
     - 25
     - oscillator, upper-left copy
     - reset controller, clock-activity monitors

Each of these nets carries a FREQUENCY constraint in ``fpga/rme_top.lpf``. The
90 degree and edge clocks belong to the domain above them and have no reset of
their own.

Every clock met its constraint with no hold violation on all four seeds of the
release commit 84d4040 (release 2.0, run record Release 2.0 run on commit 84d4040)
and of commit acf48ca, which is not a release (run record Full run of commit
acf48ca). The table gives the frequency that nextpnr reported for each clock on
seeds 1 to 4. nextpnr reports that ``eth_tx_clk90`` has no interior paths, and it
gives no frequency for the 200 MHz edge clocks, which clock only the I/O gearing
and the dividers.

.. list-table:: Achieved MHz on seeds 1 to 4, band RAMs held
   :header-rows: 1

   * - Clock net
     - Target
     - 84d4040 (release 2.0)
     - acf48ca
   * - ``core_clk``
     - 50
     - 65.11, 63.33, 63.80, 66.48
     - 60.17, 57.35, 63.05, 60.38
   * - ``hyperram_clk``
     - 100
     - 155.42, 145.79, 146.37, 143.95
     - 142.80, 136.95, 149.10, 132.93
   * - ``eth_tx_clk``
     - 125
     - 182.48, 162.05, 182.42, 174.43
     - 168.15, 165.10, 179.89, 170.94
   * - ``rgmii_rxc``
     - 125
     - 161.00, 147.47, 171.26, 160.33
     - 149.05, 139.98, 133.51, 148.08
   * - ``link_left_clk``
     - 100
     - 152.11, 146.84, 140.79, 137.65
     - 147.06, 145.48, 138.70, 149.37
   * - ``link_right_clk``
     - 100
     - 133.56, 125.49, 134.55, 135.98
     - 128.49, 128.87, 146.84, 146.76
   * - ``usb_clkout``
     - 60
     - 130.16, 127.70, 134.48, 123.95
     - 128.63, 130.51, 141.24, 129.33
   * - ``ref_clk_ul``
     - 25
     - 211.01, 211.77, 191.72, 210.88
     - 265.82, 216.40, 219.73, 208.68

The clock constraints are those of release 1.1, because the LPF has not changed. On
release 1.1 (929aae4) all four seeds met every clock with no hold violation (run
record Release 1.1 run on commit 929aae4), and so did all four seeds of the routing
levers on 93878f9 (run record Routing levers on commit 93878f9). On release 1.0
(77c7327) seeds 1, 2 and 3 did (run record Release 1.0 run on commit 77c7327).
Before that commit, every clock met its constraint with no hold violation on the
seeds below.

.. list-table:: Earlier seeds that met every clock
   :header-rows: 1

   * - Commit
     - Seeds
     - Run record
   * - bc92983
     - 1, 2 and 3, with the link regions
     - Whole design on commit bc92983
   * - 35f04e1
     - 2 and 3 with the link regions, 1 without
     - Whole design on commit 35f04e1, and two routing attempts
   * - 6150407
     - 1, 2 and 4, without the link regions
     - Whole design on commit 6150407, without the link regions
   * - 038033c
     - 4, without the link regions
     - Whole design on commit 038033c

PLL settings
------------

The settings were computed with ``ecppll`` (Project Trellis) and copied into
``fpga/rme_top.v`` unchanged, together with the loop filter attributes it emits.
The commands were:

.. code-block:: sh

   ecppll -i 25 -o 200 --clkout1 50
   ecppll -i 25 -o 125 --clkout1 125 --phase1 90
   ecppll -i 25 -o 200

.. list-table:: EHXPLLL settings (feedback from CLKOP, CLKI_DIV 1)
   :header-rows: 1

   * - PLL
     - CLKFB_DIV
     - VCO MHz
     - CLKOP
     - CLKOS
     - CLKOS2
   * - upper-left
     - 8
     - 600
     - DIV 3, CPHASE 1: 200 MHz
     - DIV 12, CPHASE 1: 50 MHz
     -
   * - upper-right
     - 5
     - 625
     - DIV 5, CPHASE 2: 125 MHz
     - DIV 5, CPHASE 3, FPHASE 2: 125 MHz
     -
   * - lower-left, lower-right
     - 8
     - 600
     - DIV 3, CPHASE 1: 200 MHz
     -
     -

The output frequency is 25 MHz x CLKFB_DIV x CLKOP_DIV / DIV. The phase of CLKOS
against CLKOP is (CPHASE difference + FPHASE / 8) VCO periods out of DIV, which
is 1.25 of 5 on the upper-right PLL, so 90 degrees for TXC. The HyperRAM CK needs
no 90 degree clock, because the PHY makes it from the slot pattern 0110 of its 4:1
output gearing, which puts its edges in the middle of the data beats. The PLLs are
placed by nextpnr from their input pins (EHXPLL_UL, UR, LL and LR).

The 200 MHz output of each lower PLL goes through the ECLKSYNCB of its bank to the
bank's edge clock, and a CLKDIVF with DIV "2.0" on that edge clock gives the 100 MHz
fabric clock. The left side enters its ECLKSYNCB through an ECLKBRIDGECS, because
bank 7 takes the left ECLK0 and CLKDIV0 for the HyperRAM PHY and a CLKDIVF must sit
at the index of its edge clock. In the whole design nextpnr then places bank 7 on
ECLK0, bank 6 on ECLK1 and bank 3 on ECLK0, as its packer reported for release 1.1
(929aae4), for release 2.0 (84d4040, ``make pack``) and on every seed of the full
runs of commits 2232eb7, 89de0ea and acf48ca with ``Promoted 'link_left_eclk' to
bank 6 ECLK1``, and as the first whole-design run showed (run record First place
and route of the whole design).
Because the divider and the serializers must start in phase with the edge clock,
``rme_ddr_clock_sync`` restarts them at power-up, after every board reset and after a
loss of lock: it holds CLKDIVF RST and the ODDRX2F resets, stops the edge clock with
STOP, releases the resets, restarts the edge clock and only then releases the
domain. A register
reset of a link domain resets its logic only, so the forwarded clock keeps running.

Crossings
---------

Clocks from one PLL are treated as unrelated, because nextpnr does not time
paths between domains. Every crossing of the top-level blocks and of the subsystem
is listed by clock pair, with its synchronizer and the bound of its routed delay,
in Interface timing budgets and clock crossings (section Clock-domain crossings).

Inside ``rme_async_fifo`` and ``rme_eth_frame_fifo`` the Gray-coded pointers cross
through ``rme_sync_bit`` and are converted to binary after the synchronizer. Each
side is reset by its own domain only. The two sides run the handshake of
``rme_reset_handshake``. A side's busy flag is set by its own reset and cleared when
the other side echoes it, and a side holds its pointers at zero and its port closed
while either busy flag is set. The other side echoes a busy flag in the clock that
starts its hold and gives its flush pulse in the same clock, once for each reset.
The handshake synchronizers and the echo have no reset, so a side that is still in
reset answers the other, and a side whose reset has been answered opens at its second
clock edge after the release. The closing request of each domain crosses into the
far side of the FIFO, which stops its port on its own edge before that domain's
reset asserts and keeps its pointers until the busy flag clears them.

A busy flag is cleared by the first echo it meets, so a reset that asserts again
before the echo of the previous one has fallen is answered at once. The far side is
then still closed by the domain's closing request, which the reset controller raises
160 ns before every reset, and it takes no word until it has seen the new reset.

``rme_pulse_sync`` runs the same handshake and carries the pulses as a 2-bit Gray
count, at most two ahead of the count that the destination has taken back. The
destination delivers one pulse a clock while its count differs from the source's,
and takes the source's count as found while either busy flag is set. The source
sends only while the destination reports itself open, and holds every other pulse
in a count of up to 15, which it sends once the destination is open again. A
destination reset is seen by the source two of its clocks late, or three when the
first synchronizer stage resolves late, so the source holds again the pulses that it
sent in the last three clocks before it saw the destination closed. The third clock
can add a pulse that left less than one source clock before the reset. The
destination needs four of its own clocks to show a pulse, so that pulse has not been
shown, provided that the destination clock is less than four times as fast as the
source clock. Every user meets this with a slower destination clock (usb to ref,
usb to core and hyperram to core). The count crosses in one stage more than the busy
flag, so that the count cleared by a source reset never reads as pulses. The
source's echo crosses in one stage more than the count, so that a count that
resolves a clock late still reaches the destination before it leaves its hold.

The lost array crosses from hyperram to core as a level with a four-phase handshake
instead. The hyperram side sets the level at the start-up that finds the device
reset and clears it when the core's acknowledge arrives. The level has no reset and
starts from its configuration value, so a hyperram reset during the handshake
neither drops a report nor makes one. The core side synchronizes the level in two
stages and raises ``device_reset_detected`` for one clock at the core edge at which
it first sees the level high. The directory takes the pulse at the next edge and
starts its clear walk, whose first step writes a mark into entry 0 at the fourth
core edge after the pulse rose (80 ns). A core reset after that write cannot cut the
clear short, because the sweep after the release reads the mark and turns into a
clear (Resets of one domain and spoiled pages, section core). The directory says so
in the next clock (``clear_marked``), and the core side raises its acknowledge at the
fifth edge (100 ns). It lowers the acknowledge when it sees the level low. A core
reset clears the core side only. Counted from the core edge that raises the pulse:

- A core reset that asserts before that edge delays the pulse until two core clocks
  after the release, and it is given once.
- A core reset that asserts less than 100 ns after it leaves the level high, so the
  pulse is given a second time two core clocks after the release and the
  directory's clear starts again from its first entry.
- A core reset that asserts 100 to 120 ns after it may give the second pulse or not,
  because the hyperram side's first stage can take the acknowledge up to two
  hyperram clocks late. Either way the mark is written.
- A core reset that asserts later gives no second pulse. Until the clear ends
  (2,052 core clocks after the pulse), the sweep after the release reads the mark,
  runs the clear to the end and reports the lost array again in EVENTS bit 4 and
  status event 4, which the reset cleared. A core reset after the clear has ended
  reports nothing (Resets of one domain and spoiled pages, section core).

The directory reports the loss once for each clear walk that it starts where none
was running, so the repeated pulse and the mark found after a reset between 80 and
120 ns give one EVENTS bit 4 and one status frame with event 4.

Reset sources
-------------

The reset controller (``fpga/reset/rme_reset_controller.v``) runs in the ref
domain. It combines the sources below into one hold level per domain, each a
ref-domain flop, and releases each domain through ``rme_reset_sync`` in its own
clock.

.. list-table:: Reset sources
   :header-rows: 1

   * - Source
     - Domains held
     - Timing
   * - power-on count
     - all
     - 4,096 ref cycles (163.8 us) from configuration
   * - board reset pin
     - all
     - while the pin is low, plus release
   * - PLL lock
     - that PLL's domains
     - until lock has been steady for 256 ref cycles (10.2 us)
   * - RXC monitor
     - eth_rx
     - from 64 ref cycles (2.56 us) without RXC until RXC has run for 2,500 ref
       cycles (100 us)
   * - CLKOUT monitor
     - usb
     - as for RXC, on CLKOUT
   * - register bit
     - one domain
     - 16 ref cycles (640 ns), plus the closing lead and the release
   * - edge clock start-up
     - hyperram, link_left, link_right
     - 24 ref cycles (0.96 us) after power-up, the board reset or the PLL's lock,
       never after a register bit

For core, hyperram, eth_tx, eth_rx and usb the controller raises the domain's closing
request at once and applies the hold 4 ref cycles (160 ns) later. Closing stays high
until the hold has fallen. Every FIFO side that faces the domain synchronizes the
request in two stages and closes its port on its own clock, at most three of its
clocks (60 ns in core) after the request rises, so the port is closed before the
reset asserts. The core side of each event counter of the Ethernet MAC takes the
eth_rx or eth_tx request in the same way and keeps its count while the request is
high. The link domains use the handshake described below instead.

The edge clock start-up of the HyperRAM PHY runs at power-up, after every board
reset and after a loss of lock of the upper-left PLL, like that of the link sides,
and the hyperram domain stays in reset until it has ended. CS# and CK leave through
ODDRX2F cells that load only on ``hyperram_clk``, so the controller stops the
divider only when the hyperram hold has been high for two ref clocks (80 ns, eight
hyperram clocks) and stays high. By then the hyperram reset has taken CS# high, CK
low and both buses released at the pins. The request to stop is kept until the stop
has been applied, so a board reset too short to hold the hyperram domain for two ref
clocks still runs the start-up.

HyperRAM RESET# is driven by the HyperRAM PHY. It is low from configuration until 200
hyperram clocks (2 us) after the hyperram clock starts at the end of the power-on
reset, about 166.5 us in all, and the PHY reports the device ready 15,200 hyperram
clocks (152 us) after its first clock. A loss of lock of the upper-left PLL that had
been steady pulses RESET# again, because the edge clock can stop or glitch before the
hyperram reset has taken CS# high. The controller raises
``hyperram_device_restart`` in the ref clock after the lock filter falls and lowers it
in the ref clock in which the hyperram hold falls. The PHY synchronizes it and holds
its power-up count at zero while it is high, so RESET# stays low until 200 hyperram
clocks after the release and the device is ready again 152 us after the release.
The start-up that follows finds CR0 at its reset value and reports the array lost.
The board reset and the register bits never drive RESET#.

Each release takes three clocks of the domain. A domain whose clock has stopped
stays in reset, because the assertion is asynchronous and the release needs the
clock.

The core reset leaves the synchronizer in six copies of its last flip-flop, so that
no single net reaches every core flip-flop. ``core_rst`` resets the rest of the core,
``core_rst_merge`` (one bit per color) resets each merge unit and
``core_rst_sequencer`` the line sequencer. Every copy is asserted with the core hold
and released on the same core edge as ``core_rst``, so the core domain still has one
reset. ``make -C tb/lib reset_equiv`` proves that the copies equal the single
synchronizer of release 1.1, with the asynchronous assertion modelled as synchronous
to the clock, and the reset controller testbench checks every copy against
``core_rst`` throughout its run. Each copy is one more asynchronous load of the core
hold, so the copies fall in the ref to core pair of the crossing list, which has not
changed.

The link domains are not held directly. For each link side the controller first
raises ``link_left_closing`` or ``link_right_closing``, waits for the side's
acknowledge (``link_left_closed``, ``link_right_closed``) through two ref stages,
and only then applies the link hold. The side closes its core-side ports on a core
edge before it acknowledges, so a link reset never closes them between core
edges. The request ends one ref clock before the hold is released, and the side's
ports then wait for the FIFO flush handshake. The sequence is described with the link resets in the
resets chapter.

The register bits are in the local register space of the host port (register
``0x0004``, see the host port description). Writing a 1 to bit n resets domain n
alone: 0 core, 1 hyperram, 2 eth_tx, 3 eth_rx, 4 link_left, 5 link_right, 6 usb.
The host port sends the write's response before it issues the request, so a usb
reset never cuts its own response.

Reset of one domain alone
-------------------------

The table gives what a reset of each domain does in the top-level blocks. What
it does inside the subsystem is given in the specification.

.. list-table:: Effect of a reset of one domain
   :header-rows: 1

   * - Domain
     - Effect in the top-level blocks
   * - core
     - The bus master of the host port is reset and both host FIFOs are flushed.
       A register access in flight is answered to the host with status 1
       (dropped), and the host cannot tell whether a dropped write was done. A
       command that arrives while the core is in reset waits up to 1,024 usb
       clocks for the request FIFO to open, then is answered with status 2 (not
       ready). Trace capture returns to idle, and the samples already in its RAM
       stay readable.
   * - usb
     - The FT232H bridge, the command engine and the local registers are reset.
       Bytes inside the FPGA and the command being parsed are lost, and no
       response is sent for it. An access already handed to the core domain is
       finished on the register bus, and its response is dropped. The trace
       capture keeps its settings until the hold falls, then takes the cleared
       settings, so an armed capture triggers on the next sample and stops.
       The host resynchronizes with eight zero bytes.
   * - hyperram, eth_tx
     - Release only. The PLL and the edge clocks keep running.
   * - eth_rx
     - Release only. The domain is also held while RXC is absent, and released
       100 us after RXC returns.
   * - link_left, link_right
     - Release only. The edge clock, the fabric clock and the forwarded clock lane
       keep running. The other side is not affected.
   * - ref
     - None after configuration. The ref domain is reset only by the power-on
       count.

Note that a reset of one domain never resets another. A FIFO between two domains
flushes both of its sides through its handshake, on each side's own clock. A pulse
sent during a destination reset, or while the source waits for either side's
handshake, is held and delivered once, and so is a pulse sent in the first clock
after a source reset. A pulse in flight when a destination reset asserts is dropped
or delivered once, never twice, and a pulse in flight at a source reset is delivered
or dropped. The source holds up to 15 pulses, and a pulse sent while 15 are held is
lost. No user of ``rme_pulse_sync`` depends on a sixteenth held pulse:

- The register reset requests cross into the ref domain, which is reset only with
  every other domain at power-up, so they are held only until its handshake ends.
- Trace arm and trace force each come from a local register write of the host, a
  command of nine bytes, so they are at least nine usb clocks apart. A register
  reset of the core holds it for less than 1 us, which is at most seven writes, and
  a further held arm or force repeats one that is already held.
- The doubled latency pulse only sets HYPERRAM_STATUS bit 2.

Reset domain check
------------------

``make reset-domains`` (in CI) reads the prototype core, flattens it after ``proc``
with Yosys and traces the asynchronous reset of every flip-flop back through logic to
the flip-flops or pins that drive it. Each source must be clocked by the flip-flop's
own clock. The one general exception is a release stage of a reset synchronizer (a
flip-flop that loads a constant one or the stage before it), which may be asserted from
the ref domain, where the reset controller keeps every domain's hold. Any other source
fails the check with the flip-flop, its clock and the source, unless the table below
allows it. An entry that matches nothing also fails.

.. list-table:: Allowed reset crossings
   :header-rows: 1
   :widths: 30 16 14 40

   * - Flip-flops
     - Clock
     - Reset from
     - Reason
   * - ``subsystem.link_*.fifo.sent_release``
     - ``link_left_clk``, ``link_right_clk``
     - ``core_clk``
     - The frames-sent count of ``rme_link_fifo`` is cleared by the core reset only,
       so that a frame that leaves just before a link reset is still counted. Its
       three release flops and the 2-bit count they reset have no reader in the link
       domain except the count itself, and the core side that reads it is in the
       same reset.
