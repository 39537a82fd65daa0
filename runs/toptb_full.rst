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
(below); ``full_pause_dense`` has not been run.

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
Bands 500 to 503 are the first four empty bands after the headline's last band (499,
one placement, 2,448 lane cycles). An empty band's figure is its one 16-byte read,
1,578 cycles, and each of the four finished 508 cycles later than that. No other
measured band overran. Four bands match the depth to which a lane's colors
can run ahead of the merge, so the likely cause is that the figure of an empty band
does not count the lanes still busy with the band before it. That is read from the
case's summary and not confirmed in the RTL or the model. No line was late and no page
was spoiled, but the figure is not an upper bound here, so the case stays a failing
full run until the cause is found.
