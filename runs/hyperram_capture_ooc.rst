HyperRAM read capture with phase tracking
=========================================

Cause
-----

The capture phase was trained once, at start-up. Measured to the edge of the RWDS
eye instead of the middle of its transition, the start-up sweep leaves a DQ margin
of 140 ps at the 3.4 ns eye, and the assumed 400 ps of drift after training turns
that into -260 ps. Training again between pages does not help, because the whole
drift can build up within one page.

The second finding was that DQ and RWDS carry IDDRX2F and ODDRX2F in one I/O logic
cell, which nextpnr-ecp5 packs only with a warning, and that nothing checked the
read path.

Fix
---

The sequencer now tracks the capture phase on every read. The PHY delivers RWDS from
the slot half a beat from each captured one, and ``rme_hyperram_capture`` uses it as
a bang-bang phase detector. The sequencer moves the delay tap by one at an idle point
for every 64 net votes, and hops to the other slot at either end of the taps, followed
by 48 settling reads of CR0. The same settling reads now end the start-up.

The first place and route of the change missed 133 MHz on the sequencer (130.48 MHz,
seed 1), because the vote compare reached the burst start through the serve gate.
The tracking decisions were registered. Seed 3 of the controller then missed by a
little (132.57 MHz on ``hyperram_clk``) through the start decode, so the start-up
bursts now set their fields whether or not they start, and the settling reads start
on a registered pending flag. The figures below are from that last version.

The gearing was kept, for the reasons given in the HyperRAM controller and PHY
document, section Input and output gearing on one pin. The warning is still there.

Runs
----

``tb/hyperram/ooc.sh`` ran on seeds 1, 2 and 3 side by side, on the working tree of
commit 56661dc (after) and on an export of commit 6aa5dd5 (before), with Yosys 0.69
and nextpnr-ecp5 0.11.1, ``--placer static``. The PHY harness places the PHY and the
sequencer on the bank 7 pins of the committed LPF.

.. code-block:: sh

   sh tb/hyperram/ooc.sh /var/cache/zelkova-wt/hyperram/ooc_after_s1 1

The script's summary of seed 2 after the change:

.. code-block:: text

   sequencer    clk                                    146.22      133.0  ok
   arbiter      clk                                    132.45       66.7  ok
   controller   core_clk                               134.21       66.7  ok
   controller   hyperram_clk                           133.55      133.0  ok
   phy_100      $glbnet$clk                            145.52      100.0  ok
   phy_133      $glbnet$clk                            145.52      133.0  ok
   PASS ooc

.. list-table:: Maximum frequency in MHz, before (6aa5dd5) and after (56661dc)
   :header-rows: 1

   * - Run, clock
     - Target
     - Before, seeds 1, 2, 3
     - After, seeds 1, 2, 3
   * - sequencer ``clk``
     - 133
     - 141.48, 148.50, 145.90
     - 151.35, 146.22, 135.94
   * - arbiter ``clk``
     - 66.7
     - 135.03, 132.45, 141.66
     - 135.03, 132.45, 141.66
   * - controller ``hyperram_clk``
     - 133
     - 134.57, 135.98, 137.27
     - 134.43, 133.55, 135.43
   * - controller ``core_clk``
     - 66.7
     - 132.35, 127.24, 122.07
     - 133.16, 134.21, 121.92
   * - PHY harness ``clk``
     - 100 and 133
     - 148.61, 148.13, 145.45
     - 153.14, 145.52, 148.08

.. list-table:: Size, seed 1
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - Whole controller
     - 1,861 LUT4, 1,073 FF
     - 2,087 LUT4, 1,113 FF
   * - Sequencer alone
     - 1,085 LUT4, 566 FF
     - 1,322 LUT4, 606 FF
   * - PHY harness (PHY and sequencer)
     - 1,217 LUT4
     - 1,409 LUT4

The paths between the two domains stayed within a first synchronizer stage's reach
(1.26 ns at most, ``Max delay posedge hyperram_clk -> posedge core_clk``), and the bus
enables reach the pads in at most 2.87 ns. The controller's ``hyperram_clk`` now
clears 133 MHz by 0.4% to 1.8%, against 1.2% to 3.2% before. Its worst path on seed 1 runs through the command FIFO's read side, as before.

Every pack of the PHY harness still gives the one warning:

.. code-block:: text

   Warning: Use of IDDRXN and ODDRXN primitives on the same pin is unofficial and unsupported!

``make synth pack`` of the whole design (``nextpnr-ecp5 --85k --package CABGA756
--speed 8 --pack-only``) gives the same single warning before and after, in line 160
of the pack log, and no other warning. Synthesis took 17 min 25 s before and
16 min 55 s after.

.. list-table:: Whole design, synthesis and pack
   :header-rows: 1

   * - Figure
     - Before (6aa5dd5)
     - After (56661dc)
   * - LUT4, not counting carry cells
     - 53,216
     - 53,279
   * - CCU2C
     - 6,205
     - 6,227
   * - Flip-flops
     - 37,316
     - 37,358
   * - Slice logic cells after packing
     - 72,579
     - 72,714
   * - Warnings in the pack log
     - 1 (the gearing mode)
     - 1 (the gearing mode)

Simulation
----------

``make -C tb/hyperram test`` passed on commit 56661dc: the 13 controller runs, the
budget script, the drift runs and the PHY testbench. The budget script gives the DQ
margin to the eye edge:

.. code-block:: text

   two slots, gap rule        worst DQ margin   140 ps,  -260 ps after drift
   gap rule, tracking         worst DQ margin   305 ps,   305 ps after drift

The drift runs ramp the model's output delay by 400 ps over 300,000 clocks, with the
eye narrowed to a 1 ns DQ window:

.. list-table:: Drift runs, commit 56661dc
   :header-rows: 1

   * - Round trip, tap, drift
     - Tracked
     - ``TRACKING`` = 0
   * - 30.0 ns, 25 ps, +400 ps
     - PASS, 165 tap moves
     - FAIL, 6,725 words wrong
   * - 32.8 ns, 20 ps, -400 ps
     - PASS, 131 tap moves, 1 hop
     - FAIL, 8,719 words wrong
   * - 30.3 ns, 20 ps, -400 ps
     - PASS, 141 tap moves, 1 hop
     - FAIL, 12,421 words wrong
   * - 27.4 ns, 30 ps, +400 ps
     - PASS, 167 tap moves
     - FAIL, 7,081 words wrong

The worst distance of a ready capture phase from the RWDS transition was 2,445 ps with
tracking and 2,080 ps without. Two further cases (34.9 ns and 32.4 ns at 20 ps, +400 ps)
passed without tracking, because their start-up error lay against the drift, and they
are not in the Makefile's list.

What failed on purpose
~~~~~~~~~~~~~~~~~~~~~~

- The four drift runs with ``TRACKING`` = 0 lost between 6,725 and 12,421 words, and
  the Makefile checks that they do.
- With the phase detector's votes reversed in ``rme_hyperram_capture``, the tracked
  drift run at 30.0 ns failed. The change was reverted.
- With the PHY's edge slots swapped for the captured ones, the PHY testbench failed
  its edge check at taps of 100. The change was reverted.
- With the model loop in the budget script stepping the wrong way, the script failed
  with a tracked margin of -6,300 ps. The change was reverted.
- With ``DRIFT_CASES=34900:20:400``, a case whose untracked run passes, ``make -C
  tb/hyperram drift`` failed with ``FAIL drift: run without tracking did not lose
  words at 34900 ps``, so the check of the expected failure works.

Not checked
-----------

- Whether the input gearing of an I/O logic cell in ``ODDRXN`` mode captures at all
  in the device. The read path stays unchecked until it is measured on the board.
- Pad, board and device timing, which nextpnr does not model. Every figure of the
  capture budget is assumed.
- The drift runs drift about a thousand times faster than a real page, and the model
  has uniform jitter and a fixed duty-cycle distortion. A tracking loop with slower,
  noisier RWDS edges was not simulated.
- The top-level testbench's short scenarios passed on the change (11 of 11, with
  ``CI_JOBS=2 JOBS=2`` to stay within the shared cores, 7 min 47 s). No whole-design
  place and route was run.
- A hop in the middle of heavy traffic holds requests for about 48 reads. Its effect
  on a full band was not measured. It happens at most once for every 2.5 ns of drift.

Keep-alive reads, hop window and tracking allowance
---------------------------------------------------

Cause
~~~~~

The tracking learned from reads only, and downloads only write. While the engine was
idle or a page waited for its top-of-form, the assumed drift could build up unseen,
and the first reads after it had -95 ps of DQ margin with RWDS still correct. The
finish figure counted no tracking time, although a hop holds every request for 48
settling reads and each tap move holds the next burst. At 20 ps taps a hop could
repeat after a short drift back.

Fix
~~~

- After 262,144 clocks without a read, the sequencer makes a keep-alive of two
  settling reads of CR0. It starts only while ``other_open`` is high, seen through a
  two-stage synchronizer.
- Tap moves while requests are served are at least 4,096 clocks apart.
- Moves past tap 0 or 127 are counted, and the phase hops only after 8 of them and
  only while ``other_open`` is high. It lands by the half beat that the start-up sweep
  measured where both slots showed the transition, and by the nominal 100 taps
  otherwise.
- A keep-alive or hop starts only after the registered ``track_open`` has fallen, so
  no request burst starts in the same clock.
- The model's finish figure adds 2,374 clocks at every band start (one hop, one
  keep-alive, 28 tap moves), derived in the specification. The limit stays at 54,000.

Runs
~~~~

``make -C tb/hyperram test`` passed on commit 58b0d0b, which closes the window in the
writes-only run as well and checks every keep-alive against it (19
``PASS tb_hyperram``, and ``PASS drift``). The new drift runs:

.. code-block:: text

   drift: writes only, capture delay 30000 ps, tap 25 ps, drift 400 ps, keep-alive on
   drift: longest hold 8 clocks for a tap move, 59 for 16 keep-alives, 0 for a hop
   drift: 0 words wrong and 0 with an error, 28 tap moves, 0 slot hops
   no keep-alive: drift: 815 words wrong and 0 with an error, 14 tap moves, 0 slot hops
   drift: two ways, capture delay 32800 ps, tap 20 ps, drift -400 ps, +drift_back_ps=100 +one_hop +window_period=5000
   drift: longest hold 8 clocks for a tap move, 0 for 0 keep-alives, 1272 for a hop
   drift: 0 words wrong and 0 with an error, 137 tap moves, 1 slot hops

``make -C tb/scheduler test`` passed (``PASS tb_rme_scheduler``), and the top-level
testbench's CI set (``make -C tb/top ci`` with ``JOBS=3 CI_JOBS=3``) passed 23
scenarios with ``trigger_burst`` as its listed known miss, on commit c8aa351.

The committed cases whose tables changed were regenerated with ``rme_casegen``. The
full dense and masked256 cases, expanded into a build folder, stay admitted with
finish figures of 43,014 to 43,784 and 27,387 to 29,317 cycles. The budget pages at
the bytes and clock budgets reach 53,994 and 53,966 cycles and stay admitted.

``tb/hyperram/ooc.sh`` ran on seeds 1 and 2 side by side on commit c8aa351. The
controller-only step was also run on an export of commit 4102ea6, the branch's base.

.. list-table:: Maximum frequency in MHz, seeds 1 and 2
   :header-rows: 1

   * - Run, clock
     - Target
     - Base 4102ea6
     - c8aa351
   * - sequencer ``clk``
     - 133
     - not run
     - 145.52, 147.75
   * - arbiter ``clk``
     - 66.7
     - not run
     - 125.55, 128.52
   * - controller ``hyperram_clk``
     - 133
     - 124.47, 123.49
     - 123.55, 128.82
   * - controller ``core_clk``
     - 66.7
     - 109.97, 112.64
     - 119.42, 115.23
   * - PHY harness at 100 MHz
     - 100
     - not run
     - 142.41, 142.80
   * - PHY harness at 133 MHz
     - 133
     - not run
     - 142.41, 142.80

The controller misses 133 MHz on ``hyperram_clk`` on both seeds, and so does the
base, so the miss was there before this change. The worst path of seed 1 runs
inside ``rme_hyperram_capture`` from its training compare to the training result
through 12 LUT levels. The script ends with ``FAIL ooc: a clock missed its target``.
An intermediate version that registered the keep-alive timer's restart placed the
sequencer at 132.70 MHz on seed 1 and was taken back.

What failed on purpose
~~~~~~~~~~~~~~~~~~~~~~

- The writes-only run with ``KEEPALIVE_CLOCKS`` = 0 lost 815 words, and the Makefile
  checks that it does.
- With the window term taken out of the keep-alive decision, the writes-only run
  failed 29 checks, the first ``keep-alive at clock 23814, 13813 clocks after
  other_open fell``. The change was reverted.
- With the window term taken out of the hop decision, the two-way run failed with
  ``hop at clock 305088, 15003 clocks after other_open fell``. The change was
  reverted.
- With a drift back of 120 ps, the two-way run hopped twice and failed
  ``drift: 2 slot hops, at most one allowed``. A build with the former hop rule (no
  window, no spacing, a hop at the first move past the end) failed the same way at
  120 ps and the window check as well, but hopped only once at 80 and 100 ps.

Not checked
~~~~~~~~~~~

- The hysteresis before a hop is a delay of 8 spaced moves, not a distance, because
  the phase detector gives only the sign of the error. At the assumed drift a slow
  swing of about 80 ps across the slot overlap at 20 ps taps can still hop once each
  way. The two-way run at 100 ps does not separate the new rule from the former one.
- The keep-alive interval and the allowance rest on the assumed drift of 400 ps over
  a page. A faster drift was not simulated at the real interval, only at the
  testbench's scaled one (8,192 clocks).
- No scheduler or top-level scenario drifts the capture phase, so the allowance was
  not measured on a band. The allowance counts the hold lengths from the burst
  timing (43 clocks a settling read). The drift runs measured at most 1,357 clocks
  for a hop, 59 for a keep-alive and 8 for a tap move.
- The budget script models neither the move spacing nor the delay before a hop.
