Routing levers on commits 93878f9 and 006a6b3
=============================================

Release 1.1 (929aae4) routed every seed with the 64 band RAMs held, but seeds 1 and 2
spent most of their first hour in router1's slow phase, where 1,000 iterations took
100 to 200 seconds. The router2 congestion run of seed 4 of d3d464e named the core
reset and the bits of the line sequencer's write and read addresses as the most
overused nets (run record Whole design on commit d3d464e). Each address bit fed the
address multiplexer of all 64 band RAMs, and the core reset reached every core
flip-flop from one synchronizer.

Two levers were added before the spot-color change:

- The line sequencer keeps one copy of its read and write address registers for
  every color (394d6c3). Each copy feeds the 16 band RAMs of one color. The copies
  are kept apart by a ``keep`` on their always block, which Yosys copies to the
  flip-flop cells so that ``opt_merge`` leaves them alone. In the netlist every copy
  survives as 18 flip-flops of its own, 72 in all.
- The core reset leaves its synchronizer in six copies of the last stage (93878f9,
  reworked in 006a6b3 below): ``core_rst`` for the rest of the core, one copy for
  each merge unit and one for the line sequencer. In the netlist ``core_rst`` reaches
  9,274 flip-flop resets, each merge unit's copy 101 and the sequencer's 1,149.

Both are proved equal to 929aae4. ``make -C tb/bandstore compare`` passed the
random band store comparison on seeds 1 to 3 (24,960 to 25,124 sequencer reads in
50,000 clocks each) and the Yosys proof of the line sequencer against 929aae4's with
its address registers fanned out (8,418 ``$equiv`` cells proven, 0 unproven).
``make -C tb/lib reset_equiv`` proved by k-induction that every copy asserts and
releases with 929aae4's synchronizer, and the reset controller testbench checked
every copy against ``core_rst`` at 56,385 points over 4 core resets. Both proofs
model the asynchronous resets as synchronous to the clock (``async2sync``).

Each check was seen to fail on a planted fault. With copy 2 of the sequencer's read
address given its bits in another order, the sequencer proof left 9 ``$equiv``
cells unproven. With one band store color's write address taken from the read
address, the random comparison failed. With reset copy 2 released from the first
stage of the chain, ``reset_equiv`` failed in its base case and the reset controller
testbench stopped at the first release (163.9 us). A copy with a synchronous reset
also failed the proof.

Out of context
--------------

``make -C tb/bandstore ooc`` synthesizes the line sequencer with the band store, each
color's store kept apart, and places and routes it alone at 66.7 MHz. The merge unit
was not changed, so its out-of-context run was not repeated.

.. list-table:: Line sequencer and band store out of context, 66.7 MHz
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - FF
     - Logic cells
     - Fmax, seeds 1, 2 and 3 (MHz)
   * - 929aae4
     - 6,232
     - 335
     - 2,017
     - 7,472
     - 78.39, 81.25, 79.92
   * - 93878f9
     - 6,234
     - 335
     - 2,071
     - 7,474
     - 76.51, 78.96, 77.33

Every seed meets 66.7 MHz. The critical path of every seed, before and after, runs
through the sequencer's spoil bookkeeping (``job_line`` to ``status_spoil_line`` or
``head_spoiled``) and touches no address copy, so the 2 MHz difference is placement
spread.

Whole design
------------

The four seeds of 93878f9 ran with ``fpga/flow/full_run.sh`` from a checkout of that
commit into an empty build folder at 12:13 UTC, one core each, with the 64 band RAMs
held. Other jobs shared the machine (load 7 to 19 on 15 cores). Synthesis gave
52,001 LUT4, 6,330 CCU2C, 36,747 flip-flops, 628 TRELLIS_DPR16X4 and 140 DP16KD,
72,160 slice logic cells after packing (86.3%, against 72,082 on 929aae4). The band
RAM names did not change, so ``fpga/flow/ram_bels.txt`` stays as it is, and every
seed printed ``ram_lock: 64 block RAMs under prototype.subsystem.band_store. held``.

All four seeds routed, met every clock with no hold violation and kept their 30
crossings within their bounds, and seed 1 packed. The run took 45 minutes with
synthesis, where the release run of 929aae4 took 1 h 44 min.

.. code-block:: text

   route: clock                     seed1      seed2      seed3      seed4
   route: core_clk                  56.79      61.11      57.36      60.66
   route: eth_tx_clk               158.60     169.75     176.90     163.16
   route: hyperram_clk             138.68     146.69     142.78     152.72
   route: link_left_clk            147.65     123.56     147.62     127.45
   route: link_right_clk           131.23     121.11     133.42     127.50
   route: ref_clk_ul               157.46     180.64     143.99     185.60
   route: rgmii_rxc                138.64     148.35     154.94     150.92
   route: usb_clkout               137.91     133.17     133.14     127.96
   route: hold violations               0          0          0          0
   route: verdict                     met        met        met        met
   PASS full_run: every seed met every clock and hold, crossings bounded, 45 min

The arcs left are read from router1's progress lines, whose last column is the time
since routing began.

.. list-table:: Placement and routing, 929aae4 (release run) and 93878f9
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Arcs left after 10 and 20 min in the router
     - Router1 time (s)
     - Wall time
   * - 1
     - 418,847 / 422,192
     - (78,877 after 30 min) / 37,249, then done
     - 3,326 / 948
     - 1 h 11 min / 27 min
   * - 2
     - 420,407 / 427,878
     - (54,130 after 30 min) / 93,445, 36,389
     - 5,443 / 1,596
     - 1 h 44 min / 39 min
   * - 3
     - 421,321 / 425,245
     - (done within 30 min) / 29,335, then done
     - 1,269 / 827
     - 34 min / 26 min
   * - 4
     - 422,829 / 425,440
     - (done within 30 min) / 135,234, 29,354
     - 1,049 / 1,663
     - 33 min / 40 min

The placements are 0.8% to 1.8% longer than those of 929aae4. Router1 finished
every seed within 28 minutes, and no seed stayed in the slow phase for long. The
longest batch of 1,000 iterations took 16 s on seeds 1 and 3 and 69 s and 65 s on
seeds 2 and 4, which spent 548 s and 571 s in batches of 10 s or more, against
100 to 200 s a batch for most of an hour on seeds 1 and 2 of 929aae4. The core clock
came out 2 to 5 MHz lower than on 929aae4 (56.79 to 61.11 MHz against 60.93 to
63.47), on a critical path from the fetcher through the HyperRAM arbiter that
neither lever touches.

.. figure:: routing_levers_93878f9_seed1.png

   Placement of seed 1 of 93878f9, one color per unit.

The address copies alone (394d6c3)
----------------------------------

To tell the two levers apart, the four seeds of 394d6c3, which has the address
copies and the single core reset, ran the same way from 12:58 UTC. Synthesis gave
51,909 LUT4 and 36,689 flip-flops, 72,068 slice logic cells. Seeds 2, 3 and 4
routed and met every clock with no hold violation (core 62.25, 63.01 and 63.13 MHz)
with their crossings within bounds, in 31, 35 and 37 minutes. Seed 1 went into the
slow phase about 8 minutes into the router and stayed there, with 86,784 arcs left
after 10 minutes, 86,898 after 20 and 86,885 after 31 minutes, each 1,000 iterations
taking 46 to 146 s from then on. It was stopped by hand at that point to free its core, so the
run fails on seed 1.

.. list-table:: Placement and routing, 394d6c3 (address copies only)
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Arcs left after 10 and 20 min in the router
     - Router1 time (s)
     - Wall time
   * - 1
     - 430,350
     - 86,784, 86,898 (stopped after 31 min, 86,885 left)
     - stopped
     - stopped at 44 min
   * - 2
     - 428,925
     - 43,422, then done
     - 1,142
     - 31 min
   * - 3
     - 431,686
     - 64,249, 21,314
     - 1,385
     - 35 min
   * - 4
     - 429,226
     - 112,138, 29,267
     - 1,572
     - 37 min

With the address copies alone one seed in four stalled, as one or two in four did on
929aae4, while with the reset copies added every seed of 93878f9 routed in under 28
minutes of router1. The run of 006a6b3 below tempers this.

Commit 006a6b3
--------------

The four seeds of 006a6b3, the levers with the reworked reset synchronizer and the
flow without the link regions, ran the same way from 13:42 UTC. Synthesis gave
52,012 LUT4, 6,320 CCU2C and 36,791 flip-flops, 72,143 slice logic cells, with the
same six reset copies and loads as 93878f9. Seeds 1, 2 and 4 routed and met every clock
with no hold violation (core 59.96, 64.88 and 64.35 MHz, RGMII receive 163.72,
171.26 and 163.16 MHz) in 52, 40 and 26 minutes. Seeds 1, 2 and 3 went through the
slow phase (1,164 s, 739 s and more than 1,303 s in batches of 10 s or more):

.. list-table:: Placement and routing, 006a6b3
   :header-rows: 1

   * - Seed
     - Placed wirelength
     - Arcs left after 10, 20 and 30 min in the router
     - Router1 time (s)
     - Wall time
   * - 1
     - 425,653
     - 93,142, 50,162, 34,878
     - 2,408
     - 52 min
   * - 2
     - 432,447
     - 62,967, 41,692, then done
     - 1,627
     - 40 min
   * - 3
     - 432,391
     - 280,032, 105,778, 66,863 (67,151 after 40 min)
     - still routing
     - more than 70 min
   * - 4
     - 429,982
     - 33,309, then done
     - 886
     - 26 min

When this record was written (14:53 UTC) seed 3 had been in the router for 54 minutes
with 52,900 arcs left and was still running under the flow's 4-hour limit, so the
run's verdict, its crossing checks and the packing of seed 1 are not yet known. Its
logs are in the build folder of that run.

The levers have therefore not removed the slow phase. On 006a6b3 three of four
seeds went through it for 12 minutes or more, against two of four for about 9
minutes on 93878f9, whose logic is the same and whose netlist differs by synthesis
noise (11 LUT4 and 44 flip-flops). The spread between seeds and netlists is as large
as the differences between the variants, so neither lever is shown to help or to
hurt. Both are kept for now, because every routed seed of every variant met every
clock and the worst router1 time so far (2,408 s, seed 1 of 006a6b3) is below the
3,326 s and 5,443 s of seeds 1 and 2 of 929aae4. That stands only if seed 3 of
006a6b3 finishes, and more seeds a variant would be needed to say what each lever
gains.

What failed or went unchecked
-----------------------------

On 93878f9 every top-level scenario failed. The last stage of the reset synchronizer
had moved into a generate block, and Verilator then gave the released reset no
rising edge at time 0, so the host port's FT232H outputs stayed unreset until
CLKOUT started and the FT232H model reported bus errors at 8 us. The hardware holds
those flip-flops through their level reset, so the routed netlist is unaffected.
Commit 006a6b3 keeps the three-stage chain of release 1.1 as copy 0 and adds the
other copies beside it, and the scenarios pass again. Its synthesized netlist has
the same six reset copies with the same loads, but it is not the netlist above
(52,012 LUT4 and 36,791 flip-flops), so its seeds were run again (section Commit 006a6b3).

Router2 was not run, so it is not measured whether the reset and address nets are
still the most overused. No run had the reset copies without the address copies.
The bitstream was not loaded into a device.
