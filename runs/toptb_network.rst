Top-level testbench, network scenarios
======================================

The network scenarios ran in the top-level testbench on ``rme_prototype`` with the
real subsystem, with the model's ``Host`` that waits for its session start and
follows the refused-count rule (commit c1878cb). The scenarios were first committed
in 1f7acd1, and reset_hyperram_download was retimed in 2dc94c3. The short ones ran
with ``make -C tb/top ci`` on seed 1 at both commits, and one at a time on seed 2.
The medium run is ``make -C tb/top medium_pause_dense`` at 1f7acd1, the dense case
cut to its first 64 lines (8 bands) at the full 8,192-pixel width.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Seeds
     - Result
   * - ``rxc_short`` (RXC stopped 30 us from line 5)
     - 1, 2
     - PASS. eth_rx held from 2.7 us after the stop and released 100.4 us after
       RXC returned, page clean, stream done with 1 replay, no core reset
   * - ``rxc_long`` (RXC stopped 2 ms from line 5)
     - 1, 2
     - PASS. Page finished from the cache while RXC was stopped, stream done by
       the host's time-out (1 resend), no core reset
   * - ``link_lost`` (link down 600 us from line 5)
     - 1, 2
     - PASS. STATUS 0x71 during the loss and 0x79 after it, page clean, stream done
       with 1 replay and 1 resend
   * - ``pause_stream``
     - 1, 2
     - PASS. 37 XOFF and 38 XON in the page, nothing dropped, no replay or resend
   * - ``reset_hyperram_download`` (reset in a write burst after object 5's end was
       sent)
     - 1, 2
     - PASS. 1 replay, array equal to the case's image, page clean
   * - ``medium_pause_dense`` (dense, 64 lines)
     - 1
     - PASS. Every line of both sides equal to the model, 161 XOFF in the page,
       nothing dropped, about 3 minutes

Every one of the 16 short scenarios passed in ``make -C tb/top ci``: 8 min 14 s at
1f7acd1 and 3 min 34 s at 2dc94c3, three at a time on a shared machine. Alone, the
longest new ones took 70 s (``rxc_long``), 56 s (``link_lost``) and 42 s
(``pause_stream``) of one core.

Downloads beside a printing page
--------------------------------

The figures are taken from top-of-form to the page's last line.

.. code-block:: text

   pause_stream, short:   job of 2.116 ms: download 74.5 MB/s of object data (wire limit 118.7 MB/s),
                          HyperRAM busy 40.4% of its clocks (reads 1.7%), reads 3.3 MB/s, pause frames 37 XOFF 38 XON
   medium_pause_dense:    job of 8.625 ms: download 64.7 MB/s of object data (wire limit 118.7 MB/s),
                          HyperRAM busy 61.3% of its clocks (reads 27.7%), reads 53.2 MB/s, pause frames 161 XOFF 162 XON
                          peak 75697 clocks (69.8% of the band period)

.. list-table::
   :header-rows: 1

   * - Figure
     - Short case
     - Dense, 64 lines
     - Specification
   * - Object data acknowledged
     - 74.5 MB/s
     - 64.7 MB/s
     - at least 46.5 MB/s, 112.6 MB/s of HyperRAM left at the dense case
   * - HyperRAM busy
     - 40.4%
     - 61.3% (peak band 69.8%)
     - 140 MB/s at 70% efficiency
   * - HyperRAM reads
     - 3.3 MB/s
     - 53.2 MB/s
     - about 60 MB/s of tile reads at the design point

The page's reads and the pause frames behave as the specification says. The download
rate does not. With HyperRAM 40% busy and an idle core the engine still takes only
74.5 MB/s, and the download unit testbench measures 547 core clocks a frame (93.5 MB/s)
with an ideal memory. The engine takes a frame only after the previous frame's writes
are confirmed, so its rate is set by that round trip. This is listed in the known
issues. Nothing requires a higher rate, since pause frames hold the host to it.

Checks shown failing
--------------------

Each new check was run once against a planted fault in a copy of the tree and
failed as expected. The copies were then deleted.

.. list-table::
   :header-rows: 1

   * - Fault
     - Scenario
     - Errors reported
   * - MAC pause request tied low
     - ``pause_stream``
     - no pause frame, 93 frames dropped by the receive FIFO, engine DROPPED 178,
       REPLAYS 19, 17 host resends
   * - Download engine ignores write errors
     - ``reset_hyperram_download``
     - HyperRAM words differ from the image, line 1.0 spoiled, an unexpected corrupt
       report
   * - RXC monitor releases after 50 us
     - ``rxc_short``
     - eth_rx not released 100 us after RXC returned
   * - MDIO link bit always set
     - ``link_lost``
     - link still up 100 us after the loss

Not run
-------

``full_pause_dense``, the stream under the whole 8,192-line dense page, has not been
run. It takes hours.
