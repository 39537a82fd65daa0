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
