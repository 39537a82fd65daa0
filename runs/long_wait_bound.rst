Long-wait bound of ports 1 and 2
================================

Under the hold, the HyperRAM arbiter lets a port 1 or port 2 burst start only in a
long wait of the band's fetcher and walker, and a second one only behind the first on
the device. The top-level testbench checks at every walk start and at every end of a
long wait (``other_open`` falls under the hold) that the bursts of ports 1 and 2 in
flight complete within 280 core cycles. On commit eb30576, ``full_pause_dense`` (the
object stream under the whole dense page) failed that check at 10 of its 1,974 wait
ends, and every one of the ten was reported at exactly 281 cycles (review row IR-12,
``runs/toptb_full.rst``).

Cause
-----

The extra cycle came from the check, not from the design. The check took the number
of bursts in flight from the arbiter's ``other_count`` register in the clock in which
the wait ended. When a burst of port 1 or 2 completed in exactly that clock, the
register still counted it, because it drops only at the next clock. The check then
waited for one completion more than there were bursts. The completion it waited for
belonged to a burst of a later long wait, so the check gave up at its limit plus one
and reported 281, whatever the bursts really took. The same error could hit a walk
start, and a burst taken in the clock of a walk start was left out of the count.

The first of the ten ends (core cycle 1,073,089) also falls on commit 77c7327, about
21.5 ms into the run. You can reproduce it in about 3.5 minutes with the plain
simulator of ``make -C tb/top build`` and the arguments of ``full_pause_dense``,
stopped once the run passes 22 ms. A trace of the arbiter and sequencer, added to a
copy of the testbench for this run only, shows the two port 2 writes of 128 words
around it (core cycles, HyperRAM clocks of 10 ns from the sequencer's start):

.. list-table:: Bursts in flight at the wait end of core cycle 1,073,089
   :header-rows: 1

   * - Event
     - First write (A)
     - Second write (B)
   * - Taken by the arbiter
     - 1,072,819, as the long wait opens
     - 1,072,964, 17 cycles after A's last data word (settle time 16)
   * - Last data word into the command FIFO
     - 1,072,947
     - 1,073,092
   * - Burst start after the last word
     - 5.3 clocks
     - 5.3 clocks
   * - Start to end of burst, single latency
     - 265 clocks
     - 265 clocks
   * - Completion taken by the arbiter
     - 1,073,089, the clock of the wait end
     - 1,073,234, 145 cycles after the wait end

``other_count`` read 2 at the wait end, so the check waited for two completions after
it. Only B was left, and it completed 145 cycles later.

Fix
---

Commit 82899dd counts the bursts as they stand after the clock of the walk start or
wait end: ``other_count``, plus one if the arbiter takes a port 1 or 2 burst in that
clock, less one if one completes in it. The limit stays at 280 cycles, and the run
summary now also gives the number of starts at which a burst was taken or completed
in the starting clock. No RTL changed.

Worst case read from the RTL
----------------------------

The longest case is a second write of 128 words taken in the last clock before the
wait ends, at a refresh collision, with the first burst already ended. Counted from
the clock E of the wait end, with the core clock at 20 ns and the HyperRAM clock at
10 ns (drift of 100 ppm moves this by less than 0.03 cycles):

.. list-table:: Second write taken at E - 1
   :header-rows: 1

   * - Step
     - Bound
     - Running total
   * - 128 data words into the command FIFO, one a cycle from E
     - 127 cycles after E
     - E + 127
   * - Command crossing (the two synchronizer stages from the first HyperRAM edge
       after the write pointer moves, read pointer, level, start decode and start)
     - 6 clocks
     - E + 130
   * - Burst to its end (3 CA clocks, 2 x 6 latency clocks and 256 data clocks)
     - 271 clocks
     - E + 265.5
   * - Confirmation registered and pushed into the response FIFO
     - 2 clocks
     - E + 266.5
   * - Response crossing (the two synchronizer stages from the next core edge, read
       side write pointer, RAM read, output register and the arbiter's pop)
     - 0.5 + 5 cycles
     - E + 272

The first burst ends before B's data are in, because it was on the device at least
16 cycles before B was taken (Specification, Per-band admission budgets), so it never
delays B in this case. The check therefore has 8 cycles of margin over the design.

Results
-------

.. list-table:: ``full_pause_dense`` before and after
   :header-rows: 1

   * - Figure
     - eb30576, old count
     - 82899dd, new count
   * - Result
     - FAIL, 10 errors, every line matched
     - PASS, every line matched
   * - Wait ends under the hold, with bursts in flight
     - 1,974, 1,860
     - 1,974, 1,860
   * - Longest completion after a wait end or walk start
     - 281 cycles (limit 280)
     - 270 cycles (limit 280)
   * - Wait ends counted apart for a hold of the phase tracking
     - 3
     - 0
   * - Starts with a burst taken or completed in the starting clock
     - not counted
     - 13
   * - Download rate, pause frames
     - 72.9 MB/s, 957
     - 72.9 MB/s, 957
   * - Smallest finish margin
     - 18,757 cycles (band 0)
     - 18,757 cycles (band 0)
   * - Wall time
     - 1 h 20 min
     - 1 h 35 min, beside ``make -C tb/top ci``

.. code-block:: text

   job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 270 cycles (limit 280), 0 lengthened by the phase tracking
     ports 1 and 2 at those starts: 13 with a burst taken or completed in the starting clock
   PASS tb_top pause_stream

The longest completion, 270 cycles, is within the 272 derived above. The 13 starts
with a burst taken or completed in the starting clock equal the 10 failures and the
3 waits counted apart before. Those 3 most likely were waits of the same kind whose
count ran on until a hold of the phase tracking, which ended them without an error,
but they were not traced.

With the old count, the run on 77c7327 reported the same error at the first of the ten
ends as eb30576 did. With the new count, the same run passed that end and went on
to 24 ms, where it was stopped.

Under the first 64 lines of dense (``medium_pause_dense``, 82899dd), 11 of the 13 wait
ends had bursts in flight, none had one taken or completed in its starting clock, and
the longest took 237 cycles. The same run with ``+other_limit_cycles=200`` fails the
new check four times, so the check still catches a completion past its limit:

.. code-block:: text

   error: bursts of ports 1 and 2 in flight as a long wait ends at core cycle 394329 not done within 200 cycles
   long waits: 13 ended under the hold, 11 with bursts of ports 1 and 2 in flight, done within 201 cycles (limit 200), 0 lengthened by the phase tracking
   FAIL tb_top pause_stream: 4 errors

Not run
-------

``make -C tb/top ci`` passed all 38 scenarios and the edge clock check on 82899dd, one
at a time beside the full run (33 min). ``make lint`` passed. The other full-size
cases were not run again, because only the testbench changed. No fault was planted in
the arbiter to push a completion past 280 cycles at the top level, and the case of a
port 1 read in place of the second write is not derived.
