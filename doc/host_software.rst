Host software
=============

The host software is one Python package, ``rme_host``, under ``host/``. It talks to
the prototype over the two links that a board has: the USB host port (an FT232H in
synchronous 245 FIFO mode) for registers, resets and trace capture, and Ethernet for
the download protocol. It needs the Python 3.11 standard library only, except
``pyftdi``, which only the FT232H transport imports. The command-line tool
``host/rme-host`` covers everything a job needs, and each layer below it can be used
from Python on its own.

.. list-table:: Modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Content
   * - ``transport``
     - ``ByteStream`` and ``FrameLink``, with ``Ft232hStream`` (pyftdi) and
       ``RawSocketLink`` (Linux ``AF_PACKET`` socket for EtherType 0x88B5). Every
       timer of the package reads the clock of the transport it waits on.
   * - ``sim``
     - The same two interfaces on the sockets of the top-level testbench, with
       simulated time.
   * - ``codec``
     - Commands and responses of the host port, CRC-8.
   * - ``client``
     - ``HostPort``: register and local register access by name, reset requests,
       resynchronization and trace reads.
   * - ``registers``, ``probes``
     - Register, local register, reset domain and trace probe tables, generated from
       this document set by ``host/tools/gen_tables.py``.
   * - ``download``
     - Download frames from a case or from files, and ``Sender``, the host side of
       the download protocol.
   * - ``jobs``
     - Print jobs, status and event read-out, trace capture and the VCD writer.
   * - ``cli``
     - The ``rme-host`` tool.

Installing
----------

The package runs from the repository. You do not install it, because
``host/rme-host`` puts its own folder on the Python path. You can also run it as
``python3 -m rme_host`` with ``host`` on ``PYTHONPATH``.

For a board you need, beside Python 3.11:

- ``pyftdi`` at the version pinned in ``host/requirements.txt``, for example in a
  virtual environment (``make -C host venv`` makes one in ``build/host-venv``), and
  the Debian package ``libusb-1.0-0``.
- Access to the FT232H, as root or through a udev rule for its USB vendor and product.
  The FT232H EEPROM must select 245 FIFO mode for channel A. The tool switches the
  device to synchronous FIFO mode and sets its latency timer to 1 ms.
- Root, or ``CAP_NET_RAW``, for the raw socket, and a network interface that only
  the engine is on. Pause frames from the engine must be honoured by that interface
  (``ethtool -A IFACE rx on``), because the engine's receive FIFO relies on them
  while a page prints.

Running
-------

.. code-block:: text

   host/rme-host [--usb URL | --sim DIR] [--eth IFACE] [--port-timeout S] [--finish] COMMAND ...

.. list-table:: Global options
   :header-rows: 1
   :widths: 24 76

   * - Option
     - Meaning
   * - ``--usb URL``
     - The FT232H, as a pyftdi URL. Without ``--usb`` and ``--sim`` the tool opens
       ``ftdi://ftdi:232h/1``.
   * - ``--sim DIR``
     - Both transports of a top-level testbench started with
       ``+host_sockets=DIR``.
   * - ``--eth IFACE``
     - The interface for downloads. ``download`` and ``print`` need it on a board.
   * - ``--port-timeout S``
     - Host port response time-out, 0.1 s unless given. It must stay well above the
       engine's 17.5 ms plus the 1 ms latency timer.
   * - ``--finish``
     - With ``--sim``, end the testbench run after the command and print its verdict.

Every command has its own ``--help``.

.. list-table:: Commands
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Effect
   * - ``id``
     - Reads the host port identification (0x524D4531) and the core ``ID``
       (0x524D4501).
   * - ``clocks``
     - Reads and decodes the host port status: PLL lock, RXC, CLKOUT and the
       domains held in reset.
   * - ``read REG [--local]``
     - Reads a register by name or address and decodes its fields.
   * - ``write REG VALUE [--local]``
     - Writes a register.
   * - ``reset DOMAIN...``
     - Resets the named domains (core, hyperram, eth_tx, eth_rx, link_left,
       link_right, usb). After a usb reset the tool resynchronizes.
   * - ``download CASE_DIR``
     - Downloads the objects and pages of a case's ``frames.bin`` in a new session.
       ``--object NUMBER ADDRESS FILE`` and ``--page ADDRESS FILE`` download files
       instead.
   * - ``print CASE_DIR [--timeout S]``
     - Downloads a case, queues its pages and waits until every page has ended.
   * - ``status``
     - Reads the status, queue, page, download and HyperRAM registers.
   * - ``events [--clear]``
     - Reads ``EVENTS`` and the registers of the last page, refusal and corrupt
       report.
   * - ``trace --mask M --value V --post N --vcd FILE [--force]``
     - Captures a trace and writes it as a VCD. ``--arm-only`` arms and returns, and
       ``--read-only --vcd FILE`` reads that capture later, so that a page can print
       in between.

.. list-table:: Exit codes
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Meaning
   * - 0
     - Done. For ``print``, every page printed. For ``download``, no frame refused.
   * - 1
     - A page spoiled, refused or still waiting, or a download frame refused.
   * - 2
     - Usage: a bad option, an unknown register or domain, a missing case file.
   * - 3
     - Transport or time-out: no FT232H or interface, no response within the host
       port time-out, a host port status other than 0, no acknowledge for 1 s, a
       trace not done in time.
   * - 4
     - Protocol: a response with a bad sync byte or CRC, a wrong identification, or a
       session start acknowledged with another number twice.

Examples
--------

The transcripts below come from the co-simulation: ``make -C host transcripts`` on
commit 0a5163a ran the commands one after another on one run of the top-level
testbench in socket mode, which compared every line of the printed page with the
model and passed. ``DIR`` stands for the socket folder. The line in brackets after
each command is not printed by ``rme-host``. The transcript tool adds it with the
exit code and the simulated time at the end of the command.

.. code-block:: text

   $ host/rme-host --sim DIR id
   host port identification 0x524D4531
   core ID 0x524D4501
   [exit 0, simulated time 2.165 ms]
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

The short case downloads 56 frames and prints one 16-line page:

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

Every page of ``budget_over`` is just over one budget in band 2, so admission
refuses each of them and the tool exits with 1. ``EVENTS`` bit 4 is set once after
power-up, because the HyperRAM start-up finds the device reset. In silicon, where
the directory RAM can power up with the mark of a clear in entry 0, event 4 can be
sent twice after power-up.

.. code-block:: text

   $ host/rme-host --sim DIR print build/toptb/cases/budget_over
   case budget_over
   233 frames, 5 pages, engine 02:52:4d:45:00:01
   session 46525 open
   download: 233 frames, 0 refused, 234 sent in all, 0 resends, 0 replay requests
   queued page 1 at 0x007000, 736 bytes, 3 bands
   queued page 2 at 0x007300, 6252 bytes, 3 bands
   queued page 3 at 0x008C00, 48212 bytes, 3 bands
   queued page 4 at 0x014900, 54384 bytes, 3 bands
   queued page 5 at 0x021E00, 83176 bytes, 3 bands
   page 1 refused: admission reason 3 (lane cycle budget), band or record 2
   page 2 refused: admission reason 4 (placement budget), band or record 2
   page 3 refused: admission reason 5 (burst budget), band or record 2
   page 4 refused: admission reason 6 (byte budget), band or record 2
   page 5 refused: admission reason 7 (clock budget), band or record 2
   0 of 5 pages printed
   [exit 1, simulated time 30.049 ms]
   $ host/rme-host --sim DIR events
   EVENTS 0x00000014
     [0]           0  A page ends (page-done)
     [1]           0  A page ends spoiled
     [2]           1  A page is refused at admission
     [3]           0  A lane or the fetcher reports a corrupt tile or mask
     [4]           1  The HyperRAM array was found lost
     [5]           0  The core domain was reset (set by the reset)
     [6]           0  PAGE_QUEUE was written while the queue was full
   HyperRAM array lost
   last refusal: page 5, outcome 2 (over budget)
   [exit 0, simulated time 33.050 ms]

Host port
---------

``HostPort`` sends one command and waits for its response, with the time-out of
the transport's clock. A status other than 0 raises ``HostPortError`` with the
status, and no response within the time-out raises ``HostPortTimeout`` after a
resynchronization. A response with a bad sync byte or CRC also resynchronizes before
it is reported.

The engine's own time-out for a register access is 2^20 usb clocks (17.5 ms), and
its status-3 response can wait another 1 ms in the FT232H for the latency timer. A
host time-out near 17.5 ms would resynchronize and then take that late response as
the answer of its next command. The default of 100 ms avoids this.

To resynchronize, the client empties its receive side, sends eight zero bytes and a
read of the local identification register, and repeats that read (up to ten times)
until 0x524D4531 comes back, discarding every byte before it. It then reads for
another 5 ms and discards what comes, because an earlier attempt's read can be
answered late. A usb reset requested through ``reset`` is followed by the same
resynchronization. A write cut by a usb reset can still have been done, so read back
any register that matters afterwards.

Downloads
---------

``frames_from_case`` reads a case's ``frames.bin`` and drops its session start.
``frames_from_files`` cuts each object into an object start, data frames of 1,024
bytes and an object end, and each page into page data frames. The sender numbers
every frame itself, so the session and sequence numbers that the case was built with
do not matter.

Each job opens a session of its own. The session number is drawn at random from 1 to
65,535 (never one that this sender has used), and the first sequence number from the
whole 32-bit range. The session start is sent alone, again every 2 ms, until an
acknowledge arrives that names the session and the start's number plus one. An
acknowledge or replay request that names the session with another number shows that
the engine already runs a session of that number, so the sender draws once more and
fails with a protocol error if that happens again. The refused count of the
session's first acknowledge is the starting count.

``Sender.send`` then keeps up to 32 frames unacknowledged. It goes back to the
oldest unacknowledged frame 2 ms after the last acknowledge, or at once on a replay
request. An acknowledge is taken only when it names a number above the last one and
no further than the frames sent. A refused frame is recorded with its reason, and
``send`` returns the refused frames with their reasons. When an acknowledge counts
more refused frames than the sender has seen, a refused frame was lost, so every
object and page that the acknowledge newly covers is sent again from its first frame
once the window is empty, and the sender takes the acknowledge's count as its own.
With no acknowledge for 1 s the sender gives up with a time-out.

A status frame with the core reset event raises ``CoreResetSeen``, with the frames of
every object and page not acknowledged in full. A reset status that arrives before the
session start is acknowledged is not counted, because the engine sends its last
reset status ahead of that acknowledge.

Print jobs
----------

``print`` reads the engine's MAC address from ``MAC_HIGH`` and ``MAC_LOW``, clears
``EVENTS`` bit 5, downloads the case and finds the pages in its page data by their
headers. An object refused as pinned, or a page refused as page busy, still belongs to
a page that prints or has just ended, so the job sends that object or page again
every 10 ms until it is taken or the job's time-out has passed. It then queues the
pages in order while ``QUEUE_STATUS`` shows room, writing ``PAGE_ADDRESS``,
``PAGE_BYTES`` and ``PAGE_QUEUE``, and reports each page as it ends:

.. list-table:: Page outcomes
   :header-rows: 1
   :widths: 14 86

   * - Outcome
     - Seen as
   * - printed
     - Status event 2 without the spoiled flag.
   * - spoiled
     - Status event 2 with the spoiled flag, reported with the first spoiled line,
       its band and the spoil reason.
   * - refused
     - Status event 5, reported with the admission reason and the failing band or
       record, or a page data frame refused by the download.
   * - waiting
     - No end within the time-out (10 s unless given) after the last page ended.
       The tool then reads ``STATUS`` and says whether the page was printing,
       admitted and waiting for top-of-form, or still waiting for its objects.

Status events are matched to queued pages by page number, in queue order. After a
core reset (its status event, or ``EVENTS`` bit 5, which the job reads every 50 ms
in case the status frame was lost) the job opens a new session and queues every page
without its end again, in order. A download that the reset cut goes on with every
object and page not acknowledged in full. Objects acknowledged in full stay resident,
because the directory sweep of a core reset keeps resident entries, unless the array
was lost. After status event 4 (HyperRAM array lost) the job downloads the whole case
again before it queues the pages. A core reset that cuts the directory's clear of a
lost array sends event 4 again after the reset's event (Resets of one domain and
spoiled pages, section core).

Note that the page printing when the core was reset is printed again from its first
line, and that a job only waits for the press, so top-of-form and the encoder
triggers must come from the press or the testbench.

Trace capture
-------------

``trace`` writes the trigger mask and value and the number of samples after the
trigger, arms the capture (and forces the trigger with ``--force``), and reads the
trace control register until done is set. With ``--arm-only`` it stops after arming,
and ``--read-only`` starts at the wait for done. With wrapped set it reads all 8,192
samples from the address after the last sample, and otherwise the samples from
address 0 to the end, in chunks of 2,048. The VCD has one variable for each probe of
the trace probe table (Ports, registers and ordering, section Trace probes), under its
RTL name and width, and a ``trigger`` variable that is 1 for the trigger sample. One
sample is 20 ns, so sample n is at n x 20 ns.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make -C host test``
     - The unit tests (``host/tests/test_*.py``) and the smoke checks
       (``host/tests/smoke_*.py``, against a small engine stand-in written in
       Python). It fails when no test ran.
   * - ``make -C host tables-check``
     - Generates the tables into the build folder and compares them with
       ``rme_host/registers.py`` and ``rme_host/probes.py``. It also fails when a
       table is missing, a row cannot be parsed, the probes do not cover bits 0 to 35
       once each, or the probe table differs from the ``trace_probe`` assignment of
       ``rme_subsystem``. ``make -C host tables`` regenerates them.
   * - ``make -C host import-check``
     - Imports every module in the virtual environment, checks that pyftdi has every
       name the FT232H transport uses, opens ``Ft232hStream`` until pyftdi reports
       that no device matches, and opens a raw socket on ``lo``.
   * - ``make -C host transcripts``
     - The co-simulation runs shown in this guide and the bring-up guide, outside CI,
       about 4 minutes after ``make -C tb/top socket_build``. ``host/tools/cosim_transcript.py``
       starts the testbench, runs each command line on the one connection, checks its
       exit code and fails unless the testbench passes.
   * - ``make -C host rate``
     - The sender's frame rate over a veth pair, as root, outside CI (run record Host
       sender frame rate over a raw socket).

The first three run in ``make ci`` through the ``host`` target, in a few seconds
after ``.ci/run`` has made the virtual environment.

What was not run
----------------

The FT232H and raw socket transports have not run against a board. A first board run
must show that pyftdi opens the FT232H in synchronous FIFO mode with the EEPROM as
programmed, that short responses arrive after the 1 ms latency timer, that the
interface passes the engine's pause frames to the host's MAC, and that the sender
keeps up with the wire. The bring-up guide gives the order of those first checks.
