Link reset late in a frame
==========================

``make -C tb/link seeds`` repeats the link side testbench on seeds 2 to 9. On
commit 9a284f3 it failed on seeds 5 and 9, both in the scenario "link reset late in
frame", and on commit 77c7327 it failed on seeds 2, 5, 6 and 9. Seeds 2 and 6 failed
in the scenario that commit 6544d95 added, "link reset just after a frame caught
whole by the close", and no record names a run of it on other seeds. The runs
below used Verilator 5.046 on one core each, with the jittered synchronizers and
the right side unless stated.

The rule being checked is the one of the specification (Resets of one domain and
spoiled pages, link_left or link_right, Other side): "A line whose frame leaves whole
between the closing request and the link reset is counted as sent on that side and
in LINES_SENT", while the line cut by the reset gives no ``line_sent``. A frame
leaves whole when the ODDRX2F serializers have taken its last nibble. They take the
four lane bits at each rising edge of the fabric clock, so the nibble that the
framer shows after edge n leaves only if no reset reaches the framer before edge
n + 1, because the reset forces the shift registers to all ones at once.

Timeline of the failures
------------------------

The clocks below are link fabric clocks counted from the edge at which the
serializers take the last nibble of the start word (slot 0). Slot k takes clocks
4k - 3 to 4k, so the last CRC nibble goes in clock 1,380 (slot 345). "After n"
means the reset asserted between edges n and n + 1. The figures come from a build
of 77c7327 with the framer's state printed at every link edge.

.. list-table:: Seeds 5 and 9 on 77c7327, line 68 (page 1)
   :header-rows: 1

   * - Event
     - Seed 5
     - Seed 9
   * - Closing request raised
     - after 1,358 (slot 340)
     - after 1,361 (slot 341)
   * - ``link_closed`` and ``sent_window`` high
     - 1,366
     - 1,368
   * - Serializers take the last CRC nibble
     - 1,380
     - no, the reset came first
   * - Framer's registered ``sent``
     - 1,380
     - never set
   * - Gray count of frames sent steps
     - 1,381
     - no
   * - Link reset asserts
     - after 1,381
     - after 1,379
   * - ``line_sent``
     - at 1,388, in the window
     - none, window fell at 1,392
   * - Receiver model
     - line 68 whole
     - line 68 whole
   * - Bench verdict
     - 9 errors: expected a cut frame, got line 68 and two ``line_sent``
     - 8 errors: expected a cut frame, got line 68

Seed 5 is the case the specification describes: the frame left whole before the
reset and was counted. The scenario waits 1,300 to 1,370 link clocks from the start
word, then closes and resets 80 to 160 ns after ``link_closed``, so its reset falls
anywhere from slot 328 to about 14 clocks past the frame's end. It expected a cut
frame every time.

On seed 9 the frame did not leave whole. The framer showed the last nibble after edge
1,379 and the reset came before edge 1,380, so the serializers would have sent 1111
in its place and the frame would fail its CRC. The framer was right to give no
``line_sent``. The receiver model read ``lane_bits`` after each edge, one clock
before the serializers take them, and so reported a whole frame that never left.

Seed 5 also shows a fault of the RTL. The framer registered ``sent`` at edge 1,380,
the edge at which the serializers take the last nibble, and the count took it one
clock later. A link reset between those two edges clears ``sent`` while the frame
leaves whole, so the line is cut in the count although the head has it. Seed 5
missed that clock by one edge. This was the case left open in the Design review
table (row AR-6).

On 77c7327 seed 6 failed with ``ports fell only 10.3 ns before the link reset
asserts``. The scenario raised the close 1,360 to 1,375 clocks into the frame and
reset 2 to 6 clocks after the frame, which can leave less than one core clock between
``link_closed`` and the reset, while the reset controller waits for its two ref
stages (80 to 160 ns). Seed 2 failed with ``0 line_sent pulses in the close for a
frame that left whole``. Its reset lasted 3 link clocks and the close ended with it,
so ``sent_window`` and ``link_closed`` fell in the same core clock as the
``line_sent`` arrived. A register reset holds a link domain for about 0.55 us, and
the closing request stays up until one ref clock before the hold ends.

Fix
---

The framer now counts a frame with a combinational ``sent`` in the clock whose edge
hands the last nibble to the serializers, and the Gray count steps at that same edge
(commit 32320b7). A reset after that edge leaves both the frame and its count, and a
reset before it cuts both. The count is cleared only by a core reset, as before.

The testbench changed in commit 91a5470:

- The receiver model and the six-lane start check take the lane bits present just
  before each rising edge, which are those the serializers capture.
- "Link reset late in frame" keeps its timing and now requires the outcome the rule
  gives: a whole frame with its header, pixels and exactly one ``line_sent``, or a
  cut frame (or none) and no ``line_sent``. It prints the timeline above.
- "Link reset just after a frame caught whole by the close" runs six rounds instead
  of four. Rounds 0 and 1 reset in the first and second link clock after the
  serializers take the last nibble, and rounds 2 to 5 after 1 to 5 clocks. The close
  is raised 1,362 clocks into the frame plus that delay, so ``link_closed`` comes 80
  to 160 ns before the reset, the testbench fails a round outside that range, and the
  reset is held 0.52 to 0.9 us.

Round 0 fails on the RTL of 77c7327 on every seed and side (16 of 16 runs of
``make -C tb/link seeds``) with ``0 line_sent pulses in the close for a frame that
left whole, expected 1``, and the planted fault ``sent_pulse_registered`` in
``make -C tb/link mutants`` puts the registered pulse back and is caught the same
way. The ``seeds`` target now runs both sides, fails when any run fails or times out,
and is part of ``make -C tb/link test``.

Before and after
----------------

.. list-table:: Side testbench, seeds 2 to 9
   :header-rows: 1

   * - Commit
     - Right side
     - Left side
   * - 77c7327
     - seeds 2, 5, 6 and 9 fail (1, 9, 1 and 8 errors)
     - not run by the target
   * - 91a5470 bench, 77c7327 RTL
     - every seed fails round 0 (2 errors)
     - every seed fails round 0 (2 errors)
   * - 26acb9c
     - all pass
     - all pass

On 26acb9c the late reset landed in slot 330 to 345 on seeds 1 to 8, which cut the
frame, and after the last CRC nibble on seed 9, where line 68 arrived whole with its
``line_sent`` at clock 1,389. Seed 5 now resets after clock 1,379, the same clock as
seed 9 did on 77c7327, and the receiver sees a CRC error. Over seeds 10 to 109 of
both sides on 32320b7 all 200 runs passed, 24 of them with the frame left whole.
Reading the lanes at the serializer edge moves every frame one link clock later, so
the testbench's largest time from the first row to the start word rose from 135 ns
(9a284f3, seeds 1 to 9) to 150 ns (limit 160 ns) over all 218 runs, and the largest
silicon line time from 14.09 to 14.11 us (limit 15.67 us).

.. list-table:: Other runs on the RTL of 32320b7
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tb/link test`` (commit 7184c40, empty build folder)
     - passed, 1 min 13 s, of which the seeds take 3 s
   * - ``make -C tb/link mutants`` (7184c40)
     - 12 of 12 faults caught
   * - ``make -C tb/top ci CI_JOBS=2`` (32320b7 RTL)
     - 38 of 38 scenarios passed, 20 min with the build on a loaded machine.
       ``link_reset_rows``: LINES_SENT rose by 15 with the frame cut and by 16
       with the frame whole, as before
   * - ``make lint``
     - passed
   * - Synthesis of one side (``synth_ecp5 -nowidelut``)
     - 1,405 LUT4 and 895 flip-flops, against 1,400 and 896 with the framer of
       77c7327
   * - ``make -C tb/link ooc_side_1`` to ``ooc_side_4``
     - link_clk 135.98, 137.70, 147.21 and 145.12 MHz (target 133.3), core_clk
       129.74, 134.88, 127.65 and 131.42 MHz (target 66.7). The framer of 77c7327
       gave 134.48 to 146.46 MHz for link_clk. The critical path is the flush into
       the CRC words, as before.

Not checked
-----------

- ``sent_window`` falls when the closing request ends, even if the flush has not yet
  crossed. The side relies on the reset controller holding the request for at least
  about 0.5 us. The other link reset scenarios still hold the reset 30 to 400 ns,
  shorter than the controller does, and check no ``line_sent`` in the close.
- A reset that arrives just before the last nibble's edge cuts the frame unless that
  nibble is 1111 on all six lanes, in which case the frame leaves whole without a
  count. The reset also reaches ``sent`` asynchronously, so within the flops'
  recovery window the count and the serializers can disagree by one edge.
- The out-of-context runs with the PHY (``ooc_phy_1`` to ``ooc_phy_4``), the
  synthesis of the whole design and the full-size runs were not repeated after
  32320b7.
