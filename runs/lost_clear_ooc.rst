Units out of context after the lost-array acknowledge
=====================================================

The mends of review rows RC-6 and RC-7 add two flip-flops to the directory
(``clear_marked`` and ``clear_resumed``) and one to the HyperRAM controller's core
side (``array_lost_seen``), and hold the core's acknowledge of the lost array until
the directory's mark. Both units were placed and routed alone with
``--out-of-context`` against a clock a third faster than their own, the controller on
commit 4fc8321 and the directory on commit 1a5eaf9, which changed only the directory
and the subsystem after 4fc8321. Full runs shared the machine.

.. list-table:: Maximum frequency after routing, MHz
   :header-rows: 1

   * - Unit, clock
     - Target
     - Before
     - Seeds 1 and 2
   * - Directory ``clk`` (``make -C tb/directory ooc SEED=n``)
     - 66.7
     - 149.3, 146.4 (record Download engine and object directory, out-of-context
       timing)
     - 145.41, 142.63 (1a5eaf9); 161.19, 152.02 with ``clear_marked`` only (4fc8321)
   * - HyperRAM controller ``core_clk`` (``tb/hyperram/ooc.sh``)
     - 66.7
     - 112.91, 110.85 (89de0ea, record Units out of context after the reset plan
       mends)
     - 120.06, 120.12 (4fc8321)
   * - HyperRAM controller ``hyperram_clk``
     - 133
     - **130.68**, 133.12 (89de0ea)
     - **131.53**, 140.67 (4fc8321)

The directory has 290 flip-flops and 668 LUT cells on 1a5eaf9, two flip-flops more
than in the earlier record. The controller has 1,280 flip-flops and 2,681 LUT cells.

The controller's ``hyperram_clk`` missed its aim on seed 1 again, at 131.53 MHz. The
worst path runs from the response FIFO's read closing synchronizer through the
command read logic (``cmd_rd_first``) into the command FIFO's head register, 7.60 ns,
in hyperram logic that the mend did not change (89de0ea missed on the training's
``gap_sum`` chain instead). Seed 2 met it at 140.67 MHz. The path was not shortened,
because the mend's scope is the acknowledge, and the whole design meets 100 MHz on
the hyperram clock (record Full run of commit 1a5eaf9).
