HyperRAM controller out of context at 133 MHz
=============================================

The HyperRAM controller must close out of context a third above its 100 MHz
``hyperram_clk``, at 133 MHz. The run record HyperRAM read capture with phase
tracking (section Keep-alive reads, hop window and tracking allowance) shows it
missing on commits 4102ea6 and c8aa351. This record gives the cause on the base of
the fix, the fix, and the runs on seeds 1 to 3 before and after.

Runs
----

``tb/hyperram/ooc.sh`` ran on seeds 1, 2 and 3 with Yosys 0.69 and nextpnr-ecp5
0.11.1 (``--placer static``). Before is commit bc92983, after is commit 044bb57,
both with no uncommitted files. Each seed took 3 min 14 s to 3 min 44 s of wall
time on the shared machine, with at most two seeds side by side.

.. code-block:: sh

   sh tb/hyperram/ooc.sh /var/cache/zelkova-wt/hrtime/after_s1 1

.. list-table:: Maximum frequency in MHz, seeds 1, 2, 3
   :header-rows: 1

   * - Run, clock
     - Target
     - Before (bc92983)
     - After (044bb57)
   * - sequencer ``clk``
     - 133
     - 145.52, 147.75, 138.66
     - 154.44, 164.58, 160.05
   * - arbiter ``clk``
     - 66.7
     - 125.55, 128.52, 125.85
     - 125.55, 128.52, 125.85
   * - controller ``hyperram_clk``
     - 133
     - **122.55, 118.04, 123.85**
     - 137.57, 139.74, 142.80
   * - controller ``core_clk``
     - 66.7
     - 110.27, 111.57, 111.97
     - 126.82, 122.22, 130.46
   * - PHY harness at 100 MHz
     - 100
     - 142.41, 142.80, 146.33
     - 164.93, 171.56, 169.38
   * - PHY harness at 133 MHz
     - 133
     - 142.41, 142.80, 145.35
     - 164.93, 171.56, 169.38

The PHY steps of the first seed 3 run before the fix may have overlapped the first RTL
edits in the worktree, so seed 3 before was run again on an export of bc92983. The
figures above are from that run. It repeated the first run's sequencer, arbiter,
controller and 133 MHz harness figures exactly, and the 100 MHz harness gave 146.33
against 145.35 MHz.

Before, the script ended with ``FAIL ooc: a clock missed its target`` on every seed.
After, it ends with ``PASS ooc`` on every seed. The controller's ``hyperram_clk``
clears 133 MHz by 3.4% to 7.4%. The paths between the two clocks stay within
1.18 ns before and 1.13 ns after (``Max delay``, both directions, every seed).

Cause
-----

All three seeds of bc92983 had the same worst path, from the transaction engine's
``cycle`` register to the write data queue of ``rme_hyperram_sequencer``. A compare
of ``cycle`` fed the data phase decision ``in_data``, which fed ``queue_pop``, and
the pop selected the 32-bit head and tail registers. Close behind lay the command
FIFO's read side, where ``queue_fill`` and ``cmd_ready`` drive the take and the
pointer carry chains.

.. list-table:: Worst ``hyperram_clk`` path, bc92983
   :header-rows: 1

   * - Seed
     - Delay
     - Levels
     - Routing
   * - 1
     - 8.16 ns
     - 1 carry slice, 10 LUT4
     - 5.32 ns (65%)
   * - 2
     - 8.47 ns
     - 1 carry slice, 10 LUT4
     - 5.63 ns (66%)
   * - 3
     - 8.07 ns
     - 1 carry slice, 10 LUT4
     - 5.23 ns (65%)

.. code-block:: text

   Info: Critical path report for clock 'hyperram_clk' (posedge -> posedge):
   Info:       type curr  total name
   Info:   clk-to-q  0.40  0.40 Source phy_rwds_oe_LUT4_A_D_LUT4_Z_1_C_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q.Q
   Info: 2.84 ns logic, 5.63 ns routing
   ERROR: Max frequency for clock 'hyperram_clk': 118.04 MHz (FAIL at 133.01 MHz)

A count of logic levels over the synthesized netlist, made with a script kept in
the build folder, found three more groups of paths within a level or two of this
one. They are the training scan of ``rme_hyperram_capture`` (11 levels to ``scan``
and ``train_pass``, the worst path of c8aa351 seed 1), the phase choice of
``rme_hyperram_training`` (10 levels to ``pick_phase``) and the pointer carry chains
behind a push or take in ``rme_async_fifo``. After the first changes the same count
put the training's longest-run compare at 14 levels.

Fix
---

Each change keeps the controller's behaviour clock for clock:

- The write queue's pop is registered one clock ahead (``pop_due``), from the high
  half of a 16-bit pair. A write always moves an even number of 16-bit words, so a
  low half always follows its high half in the next clock.
- ``fetch_open`` is kept beside ``fetch_left`` and is high exactly when the count
  is not zero, so the FIFO's read enable no longer waits for an 8-bit compare.
- The training scan decides both RWDS beats of a sample cycle side by side from the
  registered state, instead of chaining two one-beat steps with a quiet count compare
  in each.
- The training's longest run is compared before its increment
  (``run_length >= best_length`` with ``result_pass``), which is the same test
  because a run is at most 127 taps. The three candidate phases of the choice are
  registered. A choice then settles four clocks after the last capture of the
  sweep, and ``ST_PICK`` takes it after eight.
- ``rme_async_fifo`` adds one to its pointers before selecting with the push, take
  or fetch, so those signals drive multiplexers only. The host port uses the same
  FIFO.

.. list-table:: Controller ``hyperram_clk`` in MHz after each step, controller placed alone
   :header-rows: 1

   * - Commit
     - Step
     - Seeds 1, 2, 3
   * - f6464e4
     - registered pop, two-beat scan, run compare
     - 125.93, 134.84, not run
   * - ccbfcce
     - ``fetch_open``
     - 126.42, 131.41, not run
   * - 195a58f
     - FIFO pointers
     - 136.39, 134.44, 134.14
   * - 044bb57
     - registered candidate phases
     - 137.57, 139.74, 142.80

These figures come from the controller step of ``ooc.sh``, run by itself with the
same commands on each commit's tree. The worst path of ccbfcce seed 1 ran inside the response FIFO's
write side, through the full compare and the pointer carry chain (7.91 ns). On
195a58f seeds 1 and 2 it ran from the training's slot select through the join sums
to ``pick_phase`` (7.33 and 7.44 ns).

The worst ``hyperram_clk`` paths of 044bb57:

.. list-table::
   :header-rows: 1

   * - Seed
     - Delay
     - Path
   * - 1
     - 7.27 ns
     - training slot select through the gap sums to the gap registers, 4 carry
       slices and 5 LUT4, 4.61 ns routing
   * - 2
     - 7.16 ns
     - a sequencer register through the request start decode to the write data
       queue, 8 LUT4, 5.32 ns routing
   * - 3
     - 7.00 ns
     - training run registers to the gap registers, 5 carry slices and 5 LUT4,
       4.29 ns routing

.. list-table:: Size from synthesis, seed 1
   :header-rows: 1

   * - Unit
     - Before (bc92983)
     - After (044bb57)
   * - Whole controller
     - 1,693 LUT4, 273 CCU2C, 1,176 FF
     - 1,652 LUT4, 267 CCU2C, 1,206 FF
   * - Sequencer alone
     - 1,046 LUT4, 211 CCU2C, 661 FF
     - 957 LUT4, 205 CCU2C, 687 FF
   * - PHY harness (PHY and sequencer)
     - 1,034 LUT4, 210 CCU2C, 678 FF
     - 957 LUT4, 203 CCU2C, 704 FF
   * - ``rme_async_fifo`` 32 x 512 alone
     - 104 LUT4, 25 CCU2C, 213 FF
     - 127 LUT4, 25 CCU2C, 215 FF

The FIFO alone, placed out of context on seed 1 with both clocks at 167 MHz as in
the run record Out-of-context timing of the FIFO and the host port (there behind a
wrapper, here without one), went from 172.44 to 240.91 MHz on ``wr_clk`` and from
184.47 to 184.37 MHz on ``rd_clk``.

Checks
------

``make -C tb/hyperram test`` passed on 044bb57 (19 ``PASS tb_hyperram``, ``PASS
tb_arbiter``, ``PASS capture_budget``, ``PASS drift``, ``PASS tb_hyperram_phy``), and
so did ``make -C tb/hyperram drift`` on its own. Every line that the testbenches
print, apart from the build commands, is the same as on bc92983: the ready times,
phases, latencies, eye widths, burst overheads, drift tap moves, slot hops and hold
lengths. ``make -C tb/scheduler test``, ``make -C tb/lib test``, ``make -C
tb/host test`` and ``make lint`` passed on the same tree.

The two-beat scan was proved equivalent to the former chained steps with Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
-assert``, 150 cells proven), and the FIFO change the same way at 32 x 512, 35 x 512,
53 x 16 and 36 x 16. The registered pop and ``fetch_open`` were checked by
temporary assertions in the sequencer against the former expressions, every clock
of ``make -C tb/hyperram sim drift``, with no difference. The assertions were then
taken out.

What failed on purpose
~~~~~~~~~~~~~~~~~~~~~~

- With the second beat's found test moved from a quiet count of nine to ten, the
  scan's equivalence check failed with 9 unproven cells.
- With the FIFO's held Gray pointer taken from the binary one, its equivalence check
  failed with 18 unproven cells.
- With ``pop_due`` set on both halves of a pair, the temporary assertion stopped the
  21,000 ps case (``ASSERT queue_pop differs at 156685000``). With ``fetch_open``
  cleared one word early it stopped the same case (``ASSERT fetch_open differs at
  157015000``).

Not checked
-----------

- The training's run compare and the registered candidate phases have no
  equivalence proof. The compare rests on the run length bound, and the candidates
  on the eight clocks that ``ST_PICK`` waits. The sweeps of every testbench case
  pick the same phases as before.
- No whole-design place and route was run, and the top-level testbench was not run.
- The FIFO change also reaches the host port. Its testbench and the FIFO testbench
  passed, but the host port was not placed again.
- The margins on ``hyperram_clk`` rest on three seeds. The leading paths after the
  fix are the training sweep's gap logic, which is used only at start-up, and the
  request start decode.

RWDS start at long round trips
------------------------------

Design review row IR-7 adds the latency flag sampled in the current clock to the
decision that starts a write's RWDS drive in ``rme_hyperram_sequencer``. The change
sits on the path to ``phy_rwds_oe``, so the controller was placed again.
``tb/hyperram/ooc.sh`` ran on seeds 1, 2 and 3 on exports of commit b48c5b6 (before)
and b4e4782 (after), at most two seeds side by side. Each seed took 3 min 31 s to
3 min 55 s of wall time.

.. code-block:: sh

   sh tb/hyperram/ooc.sh /var/cache/zelkova-wt/rwdslate/ooc_b4e4782/s3 3

.. list-table:: Maximum frequency in MHz, seeds 1, 2, 3
   :header-rows: 1

   * - Run, clock
     - Target
     - Before (b48c5b6)
     - After (b4e4782)
   * - sequencer ``clk``
     - 133
     - 166.22, 155.30, 162.55
     - 164.34, 166.09, 154.25
   * - arbiter ``clk``
     - 66.7
     - 125.55, 128.52, 125.85
     - 125.55, 128.52, 125.85
   * - controller ``hyperram_clk``
     - 133
     - 146.93, 143.76, 141.34
     - 148.28, 148.94, 142.45
   * - controller ``core_clk``
     - 66.7
     - 125.06, 125.57, 129.25
     - 123.56, 123.46, 117.91
   * - PHY harness at 100 and 133 MHz
     - 100, 133
     - 163.00, 165.15, 160.08
     - 158.03, 148.50, 157.23

.. code-block:: text

   Info: Max frequency for clock 'hyperram_clk': 142.45 MHz (PASS at 133.01 MHz)
   PASS ooc

Every seed ends with ``PASS ooc`` before and after. The controller's
``hyperram_clk`` clears 133 MHz by 7.1% at worst after the change (seed 3), against
6.3% before on the same base. The paths between the two clocks stay within 1.20 ns.
Synthesis gives the controller 1,651 LUT4 against 1,644, the sequencer alone 998
against 957 and the PHY harness 957 against 963, with the same flip-flop counts.

The spread between seeds (141.34 to 148.94 MHz on ``hyperram_clk``) is larger than
the difference between the two commits. The whole design was not placed again, and
the figures rest on three seeds.
