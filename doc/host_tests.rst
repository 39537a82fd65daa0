Host software tests
===================

The host software is tested at two levels. Unit tests run the package against small
stand-ins of the host port and the download engine, written from the USB host port
document and from the specification's download protocol, each on a clock of its own
that moves only while the host waits. The co-simulation then runs the same package
against the RTL through the top-level testbench in socket mode, where the testbench
compares every printed line with the bit-exact model. Planted faults in copies of the
package show that the unit tests catch a changed line.

.. list-table:: Targets
   :header-rows: 1
   :widths: 36 64

   * - Target
     - What it runs
   * - ``make -C host test``
     - The unit tests ``host/tests/test_*.py`` with the package's own smoke checks, in
       about a second
   * - ``make -C host cosim``
     - Six co-simulation runs, four side by side, in about 3.5 minutes once the
       top-level simulator is built
   * - ``make -C host mutants``
     - The planted faults of ``host/tests/mutants.csv``, each in a fresh copy of the
       package, in about two seconds

The ``cosim`` and ``mutants`` targets are in ``host/tests.mk``, and both are part of
the host checks of ``make ci``. The co-simulation needs the simulator and cases of
``make -C tb/top socket_build``, which ``cosim`` builds when they are out of date. The
build took 1 minute 46 seconds with four jobs on commit 2cbaa12.

Unit tests
----------

The host port stand-in parses commands as the command engine does: it looks for 0xA5,
drops an unknown opcode or a wrong CRC, answers one command at a time and holds every
response shorter than 512 bytes for the 1 ms latency timer of the FT232H. A stalled
core access answers with status 3 after 2^20 usb clocks, or after a time that you set.
The download stand-in is the engine of the specification taken one frame at a time,
which gives the same acknowledges, replay requests, refusals and counters as the
write window, only earlier. It sends an acknowledge for every frame, refuses by the
reasons of the specification's refusal table, and after a core reset drops every
frame but a session start and sends a reset status frame every 10 ms. Its link runs
at 1 Gb/s with a fault filter in each direction that can drop, copy or delay a frame.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it checks
   * - ``test_codec``
     - CRC-8 check value 0xF4 and known vectors, every command and every status
       response byte for byte, the trace sample count sent as count minus one, and a
       bad sync byte, CRC or length refused
   * - ``test_client.Access``
     - Register and local register access by name and address, reset requests in the
       bit order of the reset request register, the resynchronization after a usb
       reset (eight zero bytes, then an identification read), every non-zero status
       raised with its value, a wrapping trace read, and a response with a bad CRC
       followed by a read that returns its own value
   * - ``test_client.LateResponse``
     - A status-3 response that arrives 18.5 ms after its command is taken as the
       answer of that command, and the next read returns its own value. A host time-out
       of 17.5 ms still never pairs the late response with the next read. A lost
       response times out between 100 and 200 ms of transport time.
   * - ``test_sender.Download``
     - A clean download, a lost frame sent again on the replay request, a lost
       acknowledge (the oldest frame goes again 2 ms after the last acknowledge), a
       lost replay request, copied and reordered frames, the sequence number wrapping
       from 0xFFFFFFF0, a window of exactly 32 frames while acknowledges take 1.5 ms,
       and status events taken while idle. In each the engine must process every frame
       exactly once and in order.
   * - ``test_sender.Refusals``
     - The refused frames of a pinned object learned again after their refused frames
       were lost, the object sent exactly twice, and a page busy refusal
   * - ``test_sender.Sessions``
     - A new session after a core reset, a session start that names the engine's
       current session, ahead of and behind its expected number, and acknowledges
       beyond the frames sent, which must never be taken
   * - ``test_sender.Frames``
     - ``frames_from_case`` against ``tests/cases/short/frames.bin`` read by its file
       format, and ``frames_from_files`` cutting an object and a page into frames of
       1,024 bytes

The wrap test forces the first sequence number by replacing ``random.Random.randint``
while the sender opens its session. If the package draws the number in another way,
the test fails with a message that the wrap was not tested.

Co-simulation
-------------

Each run starts the testbench with ``+host_sockets``, the cases that it must see
printed, and ``+scenario=cosim_<run>``, then drives it through ``rme_host.sim``. A run
passes when every check of the host side holds and the testbench ends with
``PASS tb_top``. The testbench fails a run on any line that differs from the model,
a missing page and a page admitted out of order.

.. list-table:: Co-simulation runs
   :header-rows: 1
   :widths: 16 20 64

   * - Run
     - Cases
     - What it checks
   * - ``print_twice``
     - ``short``, ``short``, ``back_to_back``
     - Three print jobs in one testbench run without a core reset, each with a new
       ``Sender`` as a new process has (review row HR-2). Every page printed.
   * - ``stall``
     - none
     - ``stall_register``, then a register read answered with status 3 no earlier than
       2^20 usb clocks, and a read of ``ID`` that returns 0x524D4501 (HR-1). This run
       keeps the 1 ms latency timer.
   * - ``trace``
     - ``short``
     - A capture that triggers on the first line sent on the left side with 2,000
       samples after it, taken while the page prints. The VCD written by
       ``write_vcd`` is read back with the probe names and bits of the trace probe
       table and compared sample by sample with the testbench's probe record. Its
       trigger must be the first recorded sample that meets the trigger. A read-out of
       the same samples is then cut by a usb reset, and after the resynchronization the
       first 2,048 samples read again equal the capture.
   * - ``core_reset``
     - ``short``
     - A register write cut after four bytes by a usb reset, the resynchronization,
       and a read showing that the write was not done. Then frame 6 of the download
       dropped on the wire and sent again, and a core reset through
       ``RESET_REQUEST`` once four lines of the page have been sent. The job must open
       a second session and print the page (HR-3).
   * - ``budget_over``
     - ``budget_over``
     - ``rme-host --sim DIR --finish print``, exit code 1, and each page reported as
       refused with the reason and band that ``queue.txt`` and ``summary.txt`` give
       (HR-3)
   * - ``starved_lane``
     - ``starved_lane``
     - The same, with page 1 printed and page 2 refused for its finish figure in band 0

A print job makes a few dozen register accesses, and each waits for the latency
timer, so every run except ``stall`` sets the FT232H model's timer to 50 us
(``+usb_latency_us=50``) to stay within the CI time. A print of ``budget_over`` by
hand with the 1 ms timer (commit 2cbaa12) took 30.0 ms of simulated time and 249 s,
against 8.2 ms and 69 s in the ``budget_over`` run below.

.. list-table:: Results of make -C host cosim on commit a263353 (four runs side by side)
   :header-rows: 1

   * - Run
     - Simulated
     - Wall
     - Result
   * - ``print_twice``
     - 24.6 ms
     - 200 s
     - pass, 3 pages printed
   * - ``stall``
     - 22.6 ms
     - 199 s
     - pass, status 3 after 18.477 ms
   * - ``core_reset``
     - 19.1 ms
     - 156 s
     - pass, reset after 4 lines at 8.829 ms, 32 frames sent again, 2 sessions
   * - ``trace``
     - 17.1 ms
     - 138 s
     - pass, 8,192 samples, 0 differ, trigger at sample 6,191
   * - ``budget_over``
     - 8.2 ms
     - 71 s
     - pass, 5 pages refused with reasons 3 to 7 in band 2
   * - ``starved_lane``
     - 6.1 ms
     - 51 s
     - pass

The target took 3 minutes 29 seconds of wall time with the simulator already built.
The testbench simulates about 120 us a second. One dropped frame costs 32 frames sent
again, because the sender had already sent a full window beyond it when the replay
request came.

Planted faults
--------------

``host/tests/mutants.py draw`` picks a line of a module (or of one class in it) with a
fixed seed and changes it by the first operator of its fixed list that applies, and
``check`` plants each active row of ``host/tests/mutants.csv`` in a copy of the
package and runs the unit tests on it. The check fails when the unchanged copy does
not pass, a row cannot be planted, the tests pass on a planted copy or a run times
out. Rows are only added, and a row shown to be equivalent stays listed.

.. list-table:: Planted faults, make -C host mutants on commit a263353
   :header-rows: 1
   :widths: 6 16 46 32

   * - Row
     - File
     - Change
     - Outcome
   * - 1
     - ``codec.py``
     - ``REGISTER_RESPONSE_BYTES`` 7 becomes 8
     - caught, 37 tests fail
   * - 2
     - ``download.py``
     - ``self.repeats = 0`` becomes 1 in ``Sender``
     - equivalent, the counter is never read
   * - 3
     - ``download.py``
     - ``reply.type == ACKNOWLEDGE`` becomes ``!=`` in the session start check
     - caught, 12 tests fail

What is not covered
-------------------

- The download stand-in never merges acknowledges and has no write window, so the
  sender meets those only in co-simulation.
- Every co-simulation run uses seed 1. The core reset is made by the host and comes
  after the fourth line, and a core reset during a download is covered by the unit
  tests only.
- The host port stand-in of the unit tests has no usb reset that cuts a command, so
  a cut command is covered in co-simulation only.
- The probe record is the testbench's record of what the capture wrote, each value
  checked by the testbench against the probes two core clocks earlier, so the VCD is
  compared with the probes through that check.
- The FT232H and raw socket transports are not run by these tests.
