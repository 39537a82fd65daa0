Top-level testbench, full-size cases
====================================

The full-size cases ran in the top-level testbench (``make -C tb/top full_<case>``) on
``rme_prototype`` with the real subsystem, at the full 8,192-pixel width and at
7,375 lines a second, seed 1. Every clock drifts by its own seeded offset within
100 ppm, and the HyperRAM model collides with refresh at random. The receivers
compare every frame of both sides with the model.

Two sets of runs were made. The first used a simulator built from the working tree
at about 16:30, before the scheduler and the subsystem were committed (commit
b964bc5) and before the abort flags were settled (commit 4ba50ec). The second used a
clean checkout of commit f263297.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Build
     - Result
     - HyperRAM busy, worst band
     - Wall time
   * - masked256 (four layers of 256-pixel masked objects)
     - 2,048
     - f263297
     - PASS, every line of both sides equal to the model
     - 41.6% of the band period
     - 44.0 min
   * - mask_edges (masks crossing tile edges)
     - 1,024
     - f263297
     - PASS, every line of both sides equal to the model
     - 9.5% of the band period
     - 21.8 min
   * - dense (four full-width layers over every pixel)
     - 8,192
     - working tree, 16:30
     - every line of both sides equal to the model; 2 errors, both the power-up
       abort frames' flags (0x3 and 0xB against the model's 0x2 and 0xA)
     - 38.8% (model 38.8%)
     - about 3.5 h
   * - paint_order (panel and headline of review row AR-3)
     - 8,192
     - working tree, 16:30
     - every line equal to the model; the same 2 abort flag errors
     - 6.2%
     - about 3.5 h
   * - masked256
     - 2,048
     - working tree, 16:30
     - every line equal to the model; the same 2 abort flag errors
     - 41.5% (model about 40%)
     - 34.8 min
   * - mask_edges
     - 1,024
     - working tree, 16:30
     - FAIL: the page was spoiled from line 0 with a budget difference, because the
       case had been expanded by a model without the disabled-color cost term
       (busiest lane 6,650 in the table against 6,661 counted)
     -
     -

In every run each line's trigger-to-line time was at most 14.19 us (limit 135.59 us),
its silicon time at most 14.064 us (limit 16.95 us), and the first row reached the
link side at most 6 core cycles after the trigger.

The abort flag errors led to the rule that an abort frame always carries the spoiled
flag (commit 4ba50ec), after which the sequencer's own abort descriptors were fixed
(commit cf29a46).

HyperRAM busy time is counted from CS# low clocks between band triggers. It reads 0
for the first bands, which are fetched before line 0.

All four cases on one commit
----------------------------

The four cases were run again from a clean checkout of commit 6aa5dd5 into a build
folder of its own, side by side on one machine that was also running other work
(load average up to 30 on 15 cores), with ``make -C tb/top full_<case>``, seed 1.
Every line of both sides matched the model in every case, and both power-up abort
frames now carry the flags that the model gives.

.. list-table:: Full cases on commit 6aa5dd5
   :header-rows: 1

   * - Case
     - Lines
     - Result
     - HyperRAM busy, worst band (model at 19 clocks a burst)
     - Wall time
   * - dense
     - 8,192
     - PASS, 8,194 frames a side (2 power-up aborts), no error
     - 38.7% (41,973 clocks, model 42,054)
     - 3 h 40 min
   * - paint_order
     - 8,192
     - PASS
     - 6.1%
     - 3 h 39 min
   * - masked256
     - 2,048
     - PASS
     - 41.6%
     - 64 min
   * - mask_edges
     - 1,024
     - PASS
     - 9.5%
     - 36 min

.. code-block:: text

   full_dense: lines: 8192 measured, trigger to line at most 14.19 us (limit 135.59 us),
       silicon at most 14.064 us, mean 14.045 us (limit 16.95 us)
   full_dense: link: left 8194 frames (2 abort), right 8194 frames (2 abort), receiver locks 1 and 1
   full_dense: PASS tb_top clean

Commit 6aa5dd5 is the design before the serial fetcher, the finish figure, the
arbiter hold, the phase tracking and the link close sequence. On the later design
the cases were run as follows:

.. list-table:: Full cases on later commits
   :header-rows: 1

   * - Commit
     - Case
     - Result
   * - 5573163 (serial fetcher, registered free space)
     - masked256
     - PASS, HyperRAM at most 41.5% of a band, 43 min
   * - bb7e38e (every change of the whole-design run below, before the line
       sequencer's per-line timers and the tracking keep-alive)
     - mask_edges
     - PASS
   * - e1ed0d9 (all RTL changes up to the registered tracking window; the same
       RTL as 39de595)
     - masked256
     - PASS, HyperRAM at most 41.6% of a band, 256 bands each within its finish
       figure (smallest margin 4,755 cycles), 62 min
   * - e1ed0d9
     - mask_edges
     - PASS, 128 bands within their finish figures (smallest margin 2,816 cycles),
       34 min
   * - e1ed0d9
     - ``medium_pause_dense`` (pause_stream under the first 64 lines of dense)
     - FAIL on its download floor only: 45.1 MB/s against 46.5 MB/s, every line
       matched, nothing dropped

Dense, paint_order and ``full_pause_dense`` (the object stream under the whole dense
page) were started on bb7e38e but stopped after 383 lines, because at the machine's
load they would have taken about ten hours. Dense and paint_order ran on bc92983
(below). ``full_pause_dense`` ran on 6c10afd in 1 h 20 min and failed on its
download floor alone, 38.5 MB/s against 46.5 MB/s with every line matched
(``runs/toptb_speed.rst``).

All four cases on commit bc92983
--------------------------------

The four cases ran again from a clean checkout of commit bc92983, the commit of the
whole-design run in ``runs/full_run_bc92983.rst``, side by side with that run and
other work on one machine (load average 12 to 21 on 15 cores), with
``make -C tb/top full_<case>``, seed 1. The commit has every RTL change up to the
registered tracking window, the per-line MAX_LATENCY counters and the two path fixes
of that run, but not the later HyperRAM, spoil unit and where word fixes. Every line of
both sides matched the model in every case, and every line left within 14.19 us of its
trigger (limit 135.59 us), 14.064 us in silicon time (limit 16.95 us).

.. list-table:: Full cases on commit bc92983
   :header-rows: 1

   * - Case
     - Result
     - HyperRAM busy, peak band
     - Bands within their finish figure
     - Wall time
   * - dense
     - PASS, 8,194 frames a side (2 power-up aborts)
     - 38.8% (42,034 clocks)
     - 1,024 of 1,024, smallest margin 18,981 cycles
     - 4 h 0 min
   * - paint_order
     - FAIL on the finish monitor only (5 errors)
     - 6.1% (6,654 clocks)
     - 137 of 141 measured; bands 500 to 503 finished in 2,086 cycles against a
       figure of 1,578
     - 4 h 0 min
   * - masked256
     - PASS
     - 41.6% (45,089 clocks)
     - 256 of 256, smallest margin 4,755 cycles
     - 68 min
   * - mask_edges
     - PASS
     - 9.5% (10,272 clocks)
     - 128 of 128, smallest margin 2,816 cycles
     - 33 min

.. code-block:: text

   band 500 finished in 2086 cycles, over its figure of 1578
   band finish: 141 bands measured, smallest margin -508 cycles in band 500, overrun count 4
     error: 4 bands finished later than their finish figure, 0 expected
   FAIL tb_top clean: 5 errors

paint_order is the first full run with the finish monitor, which came after 6aa5dd5.
Band 499 is the last band of the panel (lines 3,000 to 3,999), not of the headline,
which ends in band 387. Bands 500 to 503 are the four empty bands after it.

Cause of the four overruns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The overruns come from the finish monitor, not from the figure. The monitor keeps the
walker's band starts in an 8-entry queue, with each start's band number, time stamp
and figure, and retires the head entry each time every lane has ended a band. Three
things go wrong once the walker is more than eight bands ahead of the lanes:

- A walk start that finds the queue full is dropped. Each later entry is then
  retired by the end of an earlier band, so that band's finish is reported with the
  number and figure of a band walked later.
- The walk done of a dropped start still writes its figure into the last entry
  taken, so that entry carries the figure of a later band.
- A band that ends while the queue is empty is not measured.

In paint_order the walker runs far ahead over the 373 empty bands before the
headline, so the queue fills and drops starts. Only 141 of the 1,024 bands were
measured, where a correctly paired run measures every band. An offset of four bands
accounts for the four overruns: the finishes of bands 496 to 499 (one placement, 2,448
lane cycles, figures 5,470 and 5,454) were reported as bands 500 to 503 against the
empty band figure of 1,578 cycles, and 2,086 - 1,578 = 508. Against their own figures
those bands had 3,384 and 3,368 cycles of margin. The empty bands 500 to 503 were then
reported as 504 to 507 within 1,578. If the offset was the same at the other edge of
the busy region, the empty bands 369 to 372 were reported against the figures of
bands 373 to 376, which passes without checking anything. Nothing in this run shows
a term missing from the model's figure.

Short runs on the RTL of d50a6fa show the same pairing. Of the scheduler, decoder,
merge and band store files only the spoil unit differs from bc92983, so the finish
monitor and the walker are as in the full run. The runs print a band number for every
measured band (``+finish_log`` in the scheduler testbench, ``+finish_trace`` in the
top-level testbench):

.. list-table:: Short runs of the finish monitor
   :header-rows: 1

   * - Run
     - Bands measured
     - Pairing seen
     - Wall time
   * - Scheduler testbench, ``paint_order_paced`` (the paint_order page at 4,096
       lines, each band held to a 12,000-cycle band period as the band store holds it)
     - 137 of 512
     - bands 497, 498 and 499 reported as 500, 501 and 502 (offset 3), 129 pairing
       errors, no overrun because the testbench's lanes end a band in about 167 cycles
     - 30 s
   * - Top-level testbench, clean scenario, paint_order at 216 lines, seed 1
     - 10 of 27
     - the walker walks every band before top-of-form, so the queue keeps bands 2 to
       9 and band 9's entry carries the figure of band 26. Band 9 (two placements,
       4,288 lane cycles, own figure 7,051) finished in 3,686 cycles and was reported
       over 1,578
     - 6 min 47 s
   * - Top-level testbench, clean scenario, paint_order at 256 lines, seed 1
     - 10 of 32
     - as at 216 lines, band 9 (1,840 lane cycles, own figure 4,135) finished in
       1,558 cycles against 1,578, a margin of 20 cycles, so the run passes
     - 7 min 42 s

.. code-block:: text

   finish trace 522533: start band 9
   finish trace 526220: band 9 finished in 3686 cycles, figure 1578

A busy band finishes in about 0.85 of its lane cycles in these runs: band 9 took
1,558 cycles for 1,840 lane cycles at 256 lines and 3,686 for 4,288 at 216 lines. The
full run's 2,086 cycles for 2,448 lane cycles is the same ratio, which fits the finish
of a busy band and not that of an empty one.

Still unconfirmed: the offset of four in the full run is inferred from the four
overruns and their 2,086 cycles, because the full run logs only the overruns and was
not run again. Which of paint_order's bands meet their own figure is not known, since
about 880 of them were not measured and the rest were paired with other bands'
figures. dense, masked256 and mask_edges measured every band, which is only possible
when no start was dropped, so their pairing and margins stand.

The figure near the 54,000-cycle limit is not put in doubt by this run, but the
monitor cannot confirm it on a page where the walker gets more than eight bands
ahead. There a heavy band's finish is compared with another band's figure, so it can
be reported over a smaller figure (as here), pass against a larger one or against
65,535 (the value an entry holds until its walk is done), or not be measured at all,
and a true overrun can go unseen. No RTL was changed. The monitor has to pair each
finish with the band that ended and with that band's own figure, which an 8-entry
queue of walk starts cannot do while the walker can be a whole page ahead. Until
then paint_order stays a failing full run, and ``paint_order_paced`` and
``paint_order_216`` are listed known misses.

The monitor was changed in commit c4ae7da to keep every band's figure in push order
(review row IR-9, ``runs/finish_monitor.rst``). ``paint_order_paced`` and
``paint_order_216`` pass on it with every band measured. The full paint_order case
has not been run on it.

Full cases on commit eb30576
----------------------------

All five full-size runs ran side by side from a clean checkout of commit eb30576 on
the profile-guided simulator (``make -C tb/top full_build``, ``runs/toptb_speed.rst``),
started at 17:02 UTC beside four place-and-route seeds and the short scenarios (load
10 to 20 on 15 cores). The commit holds the finish monitor of IR-9, the download write
window, the arbiter's second write, the dropped trigger's owed last line and the
line sequencer's area cuts. Its RTL is that of commit 038033c, which was placed and
routed. The link side change of commit 6544d95 came later and was not run here.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Bands measured, smallest finish margin
     - HyperRAM busy, peak band
     - Wall time
   * - dense
     - PASS, every line of both sides equal to the model
     - 1,024 of 1,024, 18,968 cycles (band 0)
     - 38.8%
     - 1 h 19 min
   * - paint_order
     - PASS, every line equal to the model
     - 1,024 of 1,024, 1,530 cycles (band 0); the fetcher ran up to 528 bands ahead
       of the lanes
     - 6.2%
     - 1 h 19 min
   * - masked256
     - PASS, every line equal to the model
     - 256 of 256, 4,709 cycles (band 1)
     - 41.6%
     - 26 min
   * - mask_edges
     - PASS, every line equal to the model
     - 128 of 128, 2,819 cycles (band 0)
     - 9.4%
     - 13 min
   * - dense with the object stream (``full_pause_dense``)
     - FAIL, 10 errors, all from the check of bursts in flight at the end of a long
       wait; every line equal to the model
     - 1,024 of 1,024, 18,757 cycles (band 0)
     - 75.4% (reads 37.5%)
     - 1 h 20 min

Every line of every case left within 14.19 us of its trigger (limit 135.59 us), and
the silicon time was at most 14.064 us (limit 16.95 us). paint_order, which failed on
bc92983 only because the finish monitor paired bands with other bands' figures, now
measures every band against its own figure.

Under the whole dense page the object stream reached 72.9 MB/s against the
specification's 66.5 MB/s floor (Download rate), with 957 pause frames, no frame
dropped and no replay. The run fails because at 10 of the 1,974 ends of a long wait
under the hold the two bursts of ports 1 and 2 in flight took 281 core cycles to
complete, one more than the 280 that the check allows (the 531 HyperRAM clocks of one
burst and its data that the finish figure counts, and 14 cycles of FIFO crossings).
The cause was traced later to the check itself, which counted a burst that completed
in the very clock of the wait end (record Long-wait bound of ports 1 and 2). With the
count corrected in commit 82899dd and the RTL unchanged, the run passes with the
longest completion at 270 of 280 cycles.

.. code-block:: text

   job of 1110.726 ms: download 72.9 MB/s of object data (wire limit 118.7 MB/s), HyperRAM busy 75.4% of its clocks (reads 37.5%), reads 72.0 MB/s, pause frames 957 XOFF 957 XON
   long waits: 1974 ended under the hold, 1860 with bursts of ports 1 and 2 in flight, done within 281 cycles (limit 280), 3 lengthened by the phase tracking
   band finish: 1024 bands measured, smallest margin 18757 cycles in band 0, overrun count 0
   FAIL tb_top pause_stream: 10 errors
