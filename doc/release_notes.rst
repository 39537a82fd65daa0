Release notes
=============

Release 2.0
-----------

Release 2.0 of the band merge subsystem and its prototype on the LFE5U-85F-8BG756C is
commit 84d4040. It adds spot-color knockout groups to release 1.1 (929aae4), so that
a spot ink printed on one of the four color channels clears the process inks beneath
it. It also holds two routing levers, the top-level tests that release 1.1 lacked and
the fix of status event 5. The pins, I/O standards and clock constraints are those of
release 1.1, because ``fpga/rme_top.lpf`` has not changed. Every result below comes
from the release run, made from a clean clone of that commit into an empty build
folder (run record Release 2.0 run on commit 84d4040).

.. list-table:: Release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - 84d40400baa34de40e3c1f9aeced6134eb1d9b90
   * - Device
     - LFE5U-85F-8BG756C (nextpnr ``--85k --package CABGA756 --speed 8``)
   * - Committed seed
     - 1 (``--placer static --seed 1 --threads 1 --pre-place fpga/flow/ram_lock.py``)
   * - Bitstream
     - ``build/flow/rme_top.bit`` of seed 1, 2,252,245 bytes, SHA-256
       cd98e03da154d10eee5373dff192f7d536b971ce7085edef51b954b523a277a9
   * - Tools
     - Yosys 0.69 with read_slang, nextpnr-0.11.1, Project Trellis ecppack 1.4-12-ge821bcb,
       Verilator 5.046, Icarus Verilog 13.0, rumur v2025.02.02
   * - Slice logic cells
     - 72,457 of 83,640 (86.6%), 140 of 208 block RAMs

You rebuild the bitstream with ``bash fpga/flow/full_run.sh build/flow`` (or ``make
full``) on a checkout of the release commit, and check it with ``sha256sum
build/flow/rme_top.bit``. With the same tools and seed the placer and router give the
same result, so the file must match the checksum above.

What the release adds
~~~~~~~~~~~~~~~~~~~~~

Page header word 6 carries the color sets of up to three knockout groups, and a
placement names one of them in word 0 [23:22]. A knockout placement with a group
paints its enabled colors as before and sets every other color of its group to level
0 under its rectangle and mask, at its own place in paint order. A placement with no
color enabled can therefore act as an eraser. Admission refuses an overprint
placement with a group, or a group whose color set is zero, with outcome 1 and reason
9, and a non-zero bit in word 6 [3:0] or [31:16] with reason 1. A page whose word 6
and group fields are zero prints exactly as in release 1.1, line for line and with
the same budget table. The specification gives the rules (Knockout groups) and the
lane cost's new term (Lane cycle and HyperRAM figures). Sizes and margins derives
both spot design cases (Spot layers).

Inside the subsystem, the fetcher sends each placement's clear set to its lane in
descriptor word 0 [25:22]. The lane clears a color through ordinary tile-line slots
flagged as clears, one for each tile column, so the mask bank hold, the retire order,
the band end marker and the finish monitor cover every clear. The merge units are
unchanged. The fetcher and the page builder count a cleared color in the busiest-lane
figure exactly as a decoded one, 256 / 8 + 6 cycles a tile column. HyperRAM reads do
not change.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: RTL
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change
   * - a8c0fb4, acb83ca, bd9dd9c
     - The decoder lane takes the clear set from descriptor word 0 and clears each
       cleared color through tile-line slots flagged as clears. Its band end word waits
       until no clear slot is open, so a band's clears are counted in that band. The
       output's read picks the tile line buffer address, which restores the lane's
       timing margin. Out of context the lane gained 46 LUT4 and 11 flip-flops and met
       66.7 MHz on three seeds (run record Decoder lane out-of-context timing).
   * - a38456f
     - Admission keeps the group table of word 6 with the admitted page and refuses
       the new faults with reasons 9 and 1, keeping the order of the record checks.
   * - e0997f2, a1c1d90
     - The walker works out each placement's clear set once and keeps it in active-list
       bits [187:184] (list RAM 512 x 188 bits, still six DP16KD). The fetcher sends it
       in descriptor word 0 and counts the colors of enables | clear in the lane cost.
       Out of context the scheduler gained 150 logic cells and 67 flip-flops (run
       record Scheduler with knockout groups, out of context).
   * - f532bed
     - Status event 5 carries the admission refusal reason (1 to 14), as the
       interface gives it, instead of the outcome (review row IR-13).
   * - 394d6c3
     - Each color's 16 band RAMs take their read and write addresses from a copy of
       the line sequencer's address registers of their own, 72 flip-flops in all.
   * - 93878f9, 006a6b3
     - The core reset leaves its synchronizer in six copies of the last stage: one for
       each merge unit, one for the line sequencer and ``core_rst`` for the rest.

.. list-table:: Flow, model and tests
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change
   * - efcb4be, ed8b9c6
     - The link side regions are taken out of the flow and CI (``FLOW_REGIONS``,
       ``make regions``, ``make place``), and ``make utilisation`` takes the routed
       netlist of a full run's seed and checks it before it synthesizes.
   * - ef82d3e
     - ``make -C tb/bandstore compare`` compares the band store with that of 929aae4
       and proves the line sequencer equal to 929aae4's with Yosys. ``make -C tb/lib
       reset_equiv`` proves every reset copy equal to 929aae4's synchronizer with sby.
   * - 1577769, c4f2d7e, 8422fc2, bc17004
     - The bit-exact model and page builder take the groups, the clears and the new
       cost term, with their unit tests.
   * - bc3f5bf
     - CTest ``release_identity`` expands every release 1.1 case with the generators
       of 929aae4 and of the change and compares every file byte for byte.
   * - 45bbe30, 85ed63c, aabb131
     - Case kinds ``spot_dense``, ``spot_edges``, ``spot_short``, ``spot_last``,
       ``spot_bank_reuse``, ``spot_corrupt``, the three refused spot pages,
       ``spot_masked256``, ``spot_masked256_worst`` and ``spot_mixed``.
   * - a32ba89, aaa2bb6, a483ba5, a941f46
     - Unit tests written from the format: the decoder's clear cases, eight spot bands
       in the merge testbench, and the scheduler's ``spot_descriptor``, ``spot_budget``
       and ``spot_refusals`` (run record Unit tests of the knockout groups).
   * - 5cdee73, 727b0e0, 633cd3f, ac8a54a
     - The top-level testbench checks the reason of every refusal frame. Ten spot
       scenarios join ``make -C tb/top ci``, and ``spot_dense`` and ``spot_edges`` join
       the full-size runs of ``make full``.
   * - e2e07ab, c2d60f9
     - Planted bugs 6 to 11, drawn only from the lines that the knockout groups
       changed in the decoder and scheduler RTL.
   * - 7291df5, 28b4602, c79d232, 2d90212, 67d3e15
     - The HyperRAM model fails chosen reads. Top-level scenarios
       ``hyperram_read_error``, ``budget_limit``, ``budget_over``, ``finish_limit``,
       ``empty_blocks`` and ``ten_reports`` (a listed known miss, review row IR-15).

Faults fixed since release 1.1: status event 5 carried the outcome where the
interface gives the refusal reason, so every over-budget refusal read reason 2 and
every bad page reason 1 (f532bed, review row IR-13). The top-level check of a spoil
against the sequencer's page compared a spoil of the next page with the page still
printing (67d3e15, testbench only, review row IR-14).

Results of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``.ci/run`` with an empty HOME
     - PASS in 12 min 22 s: lint, pins, the model's 60 tests with ``release_identity``,
       every unit testbench, 53 of the 54 short top-level scenarios with
       ``ten_reports`` reported as MISS (the listed known miss), the four-state run,
       synthesis, pack, the held band RAM table, and each of the 11 planted bugs caught
   * - ``make full``, full-size cases
     - PASS: dense, paint_order, masked256, mask_edges, spot_dense, spot_edges and
       full_pause_dense each sent every line equal to the model, and every band was
       measured against its finish figure and met it (smallest margins 18,968, 1,530,
       4,709, 2,819, 23,577, 2,945 and 18,757 cycles). full_pause_dense downloaded
       72.9 MB/s of object data against the 66.5 MB/s floor
   * - ``make full``, place and route
     - PASS: seeds 1 to 4 routed in 29, 29, 31 and 35 min and met every clock, the core
       clock at 63.33 to 66.48 MHz against 50 MHz, with no hold violation and the 30
       crossings within their bounds on every seed
   * - ``make coverage``
     - PASS, 97.5% of 6,112 RTL lines covered
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized ``rme_prototype`` (52,624 LUT4), every line
       matched
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must

Known issues
~~~~~~~~~~~~

The README lists the known issues in three groups: targets not met, outcomes not
simulated, and what stays unchecked until a board is at hand. The ones that matter
most for this release are the following.

- The design fills 86.6% of the slice logic cells, above the estimate of about
  50,000 LUTs and above the 78% aimed at for the spot-color change, which stays
  missed. The change and the levers added 375 cells against the limit of 7,208
  (Utilisation).
- ``ten_reports`` stays a known miss of ``make ci``. The top level raises at most
  eight of the spoil unit's ten sources in one clock (review row IR-15).
- No run made the lane skip a clear after a corrupt tile line, and the guard that
  keeps a failed CRC from cancelling a cleared color is never reached (run record
  Unit tests of the knockout groups). The specification allows such clears to run,
  because they only write a band that goes out blank.
- The masked spot design case's worst band is derived with 2,511 cycles of finish
  margin at 4:1, but the generated case leaves 6,602, because the model compresses
  its objects further (Sizes and margins, Spot layers). ``spot_masked256`` runs at
  full size in the model only.
- The pad timing of RGMII, the FT232H port and the LVDS pairs, and the HyperRAM
  capture margin, rest on assumed figures until a board is at hand (Interface timing
  budgets).

Changes after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

Commits after 84d4040 on the main line are not part of release 2.0. They hold the
work planned for release 2.1 (the HyperRAM read end, the read cost at R = 11, the
model's refusal order, STATUS bit 5, the token decoder's CRC cancel and the host
software), the mends of eight faults that top-level simulations at the pins found
on commit f9b8c47, the mends of five faults that a review of the changed reset
plan found and of one more that top-level simulations found on commit fe57c6d, and
the mend of the lost-array report across a core reset that top-level simulations
found on commit afac201. The README lists every commit. Release 2.1 has not been
made.

Faults of release 2.0 mended on the main line
""""""""""""""""""""""""""""""""""""""""""""""

Each of these is present in release 2.0. The first eight are mended in commit
2232eb7 (design review rows TR-1 to TR-8) and the last four in commit 89de0ea (rows
RC-1, RC-3, RC-4 and RC-5), the lost-array report in full only in commit acf48ca
(rows RC-6 and RC-7).

- A spoil from outside the fetcher (a lane's corrupt report or a lost array) that
  lands just as the router ends a band hangs the engine: the page never ends and the
  next page prints blank. Only a core reset recovers.
- A lane's corrupt report made while a merge unit still holds the previous band's end
  marker spoils the page from that earlier band, whose good lines go out blank.
- A failed read of a mask chunk gives reason 2 with a corrupt report instead of reason
  3 without one, and a segment longer than 1,018 words beside its mask gives code 8
  and reason 2 instead of code 7 and reason 1.
- A page whose bands have all been merged (admitted and waiting, or printing) is not
  spoiled when the start-up finds the HyperRAM array lost, and prints from the lost
  array.
- BAND_READS, BAND_BYTES and BAND_LANE_CYCLES read 0 after a reason-4 spoil of a band
  that has bands after it.
- HYPERRAM_STATUS bit 2 (doubled latency seen) is never read as set.
- Print enable written while the press holds top-of-form high starts the page on the
  next trigger without a rising edge, out of register and without a flag.
- A reset of one domain (hyperram, eth_rx, eth_tx, usb or core) clears registers of
  the FIFOs and pulse synchronizers on the other side between that side's clock
  edges. Depending on the routed delays, downloads or all HyperRAM traffic can stop
  until a core reset. Since 2232eb7 each domain reset is preceded by a closing request
  160 ns ahead, and every register is reset from its own domain only (Clocks and
  resets, Reset domain check).
- A board reset pressed during a HyperRAM burst, or a loss of lock of the upper-left
  PLL, stops the HyperRAM divider before the output gearing has taken CS# high, so
  CS# stays low for the whole reset and the device cannot refresh. No device reset
  is reported afterwards. Since 89de0ea the divider stops only once the hyperram
  reset has taken CS# high and CK low at the pins, and a loss of lock pulses RESET#
  again, so the start-up reports the array lost.
- A register reset of the core asserted just after the start-up finds a device reset
  drops the report, so the directory is never cleared and later pages read the lost
  array. Since 89de0ea the report crosses as a level that the core takes again after
  its reset. On 89de0ea a reset one core clock after the report still cut the
  directory's clear, and a later reset cleared EVENTS bit 4 and the status event 4
  before the host saw them. Since acf48ca the core acknowledges the report only once
  the directory has marked its clear, and a sweep that finds the mark after a reset
  runs the clear again and reports the loss once more. A core reset after the clear
  has ended can still leave the host without the report (row RC-11).
- An eth_rx or eth_tx reset clears the event counters' Gray counts in one step, so a
  counter can read, for one core clock, a value it never held. A usb reset does the
  same to the trace settings under an armed capture. Since 89de0ea the core side
  keeps both while the domain's closing request is up.
- One write of TRACE_CONTROL = 0x3 arms the capture and loses the force, and so do an
  arm and a force written while the core is in reset. Since 89de0ea a force is kept
  four core clocks for an arm that follows.

Faults of the main line mended since
""""""""""""""""""""""""""""""""""""

These came with changes after release 2.0 and are mended in commit 89de0ea.

- A pulse synchronizer can lose a pulse sent just after its destination reset
  asserts, when the source sees that reset a clock late (review row RC-2).
- A band spoiled by a budget difference that the walker finds before the band is
  read leaves BAND_READS, BAND_BYTES and BAND_LANE_CYCLES at the band before (row
  TR-9). The registers now hold the figures counted for the spoiled band up to the
  find.

Full run of commit acf48ca
""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - acf48caf2f4569628427eb75cccaf90e47531d8f (not a release)
   * - Committed seed
     - 1, as for release 2.0
   * - Bitstream
     - ``build/flow/rme_top.bit`` of seed 1, 2,252,245 bytes, SHA-256
       73cf225b77e8ce49148e978ce388eb698766ba2779f7c2d5bbbae5530ba642d1
   * - ``.ci/run`` with an empty HOME
     - PASS in 15 min 31 s on a clean clone of 5bc482c, which has the RTL of acf48ca
       and the new tests: 69 of the 71 short top-level scenarios pass, with
       ``ten_reports`` and ``drift_lane`` reported as MISS (the listed known misses),
       and each of the 17 planted bugs caught
   * - ``make full``, place and route
     - PASS: seeds 1 to 4 met every clock with no hold violation and the 30 crossings
       within their bounds, the core clock at 57.35 to 63.05 MHz against 50 MHz,
       nextpnr in 28 to 43 min a seed; 73,643 slice logic cells placed (88.0%)
   * - ``make full``, full-size cases
     - PASS: dense, paint_order, masked256, mask_edges, spot_dense, spot_edges,
       spot_masked256_4to1 and full_pause_dense each sent every line equal to the
       model, and every band met its finish figure (smallest margins 19,340, 1,712,
       5,611, 3,011, 23,939, 3,149, 5,846 and 19,148 cycles). full_pause_dense
       downloaded 72.1 MB/s of object data against the 66.5 MB/s floor
   * - ``make coverage``
     - PASS on a clean clone of 5bc482c, 97.8% of 6,272 RTL lines covered
   * - ``make netlist-smoke``
     - PASS: ``clean`` on the synthesized ``rme_prototype`` of d6ba0a8 (the RTL of
       acf48ca) with its 16 lines compared with the model
   * - ``make model``
     - PASS, 11 of 11 runs, the variants failing as they must

The run record is Full run of commit acf48ca. The pins, I/O standards and clock
constraints are still those of release 1.1. The full run of commit 89de0ea, before
the mends of the lost-array report, met every clock on all four seeds too, with the
core clock at 55.00 to 59.11 MHz (run record Full run of commit 89de0ea).

Release 1.1
-----------

Release 1.1 of the band merge subsystem and its prototype on the LFE5U-85F-8BG756C is
commit 929aae4. It holds the fixes that followed release 1.0, a band store whose
colors each register their own read select, and a flow that holds the band store's
64 block RAMs at fixed locations on every seed. Together they make every seed route
within 1 h 44 min, where release 1.0 took two to more than four hours a seed. Every
result below comes from the release run, made from clean checkouts of that commit
into empty build folders (run record Release 1.1 run on commit 929aae4).

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - 929aae49d9cf4ec72a6b01a803ed89431a571e72
   * - Device
     - LFE5U-85F-8BG756C (nextpnr ``--85k --package CABGA756 --speed 8``)
   * - Committed seed
     - 1 (``--placer static --seed 1 --threads 1 --pre-place fpga/flow/ram_lock.py``)
   * - Bitstream
     - ``build/flow/rme_top.bit`` of seed 1, 2,252,245 bytes, SHA-256
       6a9ff249ae53e009196ffb9f82321f77a10ac16aebfca70298c1ab8a429261b6
   * - Tools
     - Yosys 0.69 with read_slang, nextpnr-0.11.1, Project Trellis ecppack 1.4-12-ge821bcb,
       Verilator 5.046, Icarus Verilog 13.0, rumur v2025.02.02
   * - Slice logic cells
     - 72,082 of 83,640 (86.2%), 140 of 208 block RAMs

You rebuild the bitstream with ``bash fpga/flow/full_run.sh build/flow`` (or ``make
full``) on a checkout of the release commit, and check it with ``sha256sum
build/flow/rme_top.bit``. With the same tools and seed the placer and router give the
same result, so the file must match the checksum above.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change
   * - 82899dd
     - The top-level check of bursts in flight at a long wait's end counts them as
       they stand after the starting clock, with the RTL unchanged, so
       ``full_pause_dense`` passes with the longest completion at 270 of 280 cycles
       (run record Long-wait bound of ports 1 and 2).
   * - 3d7af56
     - A head link side counts a frame at the fabric clock edge at which the
       serializers take its last nibble, so a link reset in the clock after that edge
       no longer drops the count of a frame that left whole, and LINES_SENT stays
       exact (run record Link reset late in a frame).
   * - d3d464e
     - Each color's band store registers the sequencer's read select for itself, so
       each select bit reaches 32 terms beside one color's RAMs instead of 128 across
       all 64. Ports and timing are unchanged, as a cycle-for-cycle comparison with
       the previous band store on random requests showed (``make -C tb/bandstore
       compare``). It costs 48 flip-flops and 324 slice logic cells against bb0afde.
   * - a7d111b, 929aae4
     - The full run holds the band store's 64 block RAMs at the locations of
       ``fpga/flow/ram_bels.txt`` (``FLOW_RAMLOCK``, on unless set), a table generated
       from a short placement of d3d464e. ``make ramlock`` in CI and the full run check
       it against the netlist and every routed seed (Floorplan, section Band RAM
       locations, and run record Routing congestion of the whole design).

Results of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``.ci/run`` with an empty HOME
     - PASS in 9 min 21 s
   * - ``make full``, full-size cases
     - dense, paint_order, masked256, mask_edges and ``full_pause_dense`` PASS, every
       line equal to the model and every band within its finish figure;
       ``full_pause_dense`` at 72.9 MB/s against the 66.5 MB/s floor
   * - ``make full``, place and route
     - PASS. Seeds 1 to 4 routed in 1 h 11 min, 1 h 44 min, 34 min and 33 min and met
       every clock with no hold violation (core 60.93 to 63.47 MHz against 50) and 30
       crossings within their bounds
   * - ``make coverage``
     - PASS, 97.3% of 6,068 RTL lines
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized prototype core
   * - ``make model``
     - PASS, 11 of 11 runs

Known issues
~~~~~~~~~~~~

The README lists the known issues in three groups: targets not met, outcomes not
simulated, and what stays unchecked until a board is at hand. The ones that matter
most for this release are the following.

- The design fills 86.2% of the slice logic cells, above the estimate of about
  50,000 LUTs and above the 78% aimed at for the spot-color change (Utilisation).
- Two of the four seeds spend most of their first hour in the router's slow phase
  before they finish. The overuse still sits in the merge units, the band store and
  the wiring between them (Routing congestion of the whole design).
- The held band RAM table must be written again whenever the band RAMs are renamed,
  and ``make ramlock`` fails until it is. The link regions cannot be combined with it.
- The pad timing of RGMII, the FT232H port and the LVDS pairs, and the HyperRAM
  capture margin, rest on assumed figures until a board is at hand (Interface timing
  budgets).

Changes after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

Commits after 929aae4 on the main line are not part of release 1.1. Up to 8acb932
they changed only documents, records and the text that ``scripts/check_pins.py``
writes into the pin plan. Commit 0bd7dcc turned ``FLOW_RAMLOCK`` off before the
release run had finished, and c7cda41 restored the release's
``fpga/flow/full_run.sh``. The changes after them are part of release 2.0.

Release 1.0
-----------

Release 1.0 of the band merge subsystem and its prototype on the LFE5U-85F-8BG756C is
commit 77c7327. It holds the subsystem RTL under ``rtl/``, the prototype wrappers,
constraints and flow under ``fpga/``, the bit-exact model, the testbenches and the
documents of this guide. Every result below comes from the release run, which was
made from clean checkouts of that commit into empty build folders (run record
Release 1.0 run on commit 77c7327).

.. list-table:: Release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Release commit
     - 77c7327527cebe191568dfc563e1f49e205c0b12
   * - Device
     - LFE5U-85F-8BG756C (nextpnr ``--85k --package CABGA756 --speed 8``)
   * - Committed seed
     - 1 (``--placer static --seed 1 --threads 1``)
   * - Bitstream
     - ``build/flow/rme_top.bit`` of seed 1, 2,252,245 bytes, SHA-256
       88da4b1c5616853f8128ac944c5b2c88095027fd2470e26504af7a20d1204d46
   * - Tools
     - Yosys 0.69 with read_slang, nextpnr-0.11.1, Project Trellis ecppack 1.4-12-ge821bcb,
       Verilator 5.046, Icarus Verilog 13.0, rumur v2025.02.02
   * - Slice logic cells
     - 71,695 of 83,640 (85.7%), 140 of 208 block RAMs

You rebuild the bitstream with ``bash fpga/flow/full_run.sh build/flow`` (or ``make
full``) on a checkout of the release commit. With the same tools and seed the placer
and router give the same result, so the file must match the checksum above. Check
it with ``sha256sum build/flow/rme_top.bit``.

What the release does
~~~~~~~~~~~~~~~~~~~~~

The prototype decodes compressed objects from the HyperRAM cache into tile lines,
places them under 1-bit clip masks, merges four colors into eight-line bands of 8,192
pixels and sends each line on twelve LVDS head links at 7,375 lines a second. Objects
and pages arrive over Ethernet with pause frames toward the host, and the USB host
port carries the register bus and trace capture. Every full-size case matched the
model line for line in the release run. The specification, the interface and the
clock and reset plan describe how you drive it.

Results of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``.ci/run`` with an empty HOME
     - PASS in 6 min 30 s: lint, pins, model tests, every unit testbench, the 38 short
       top-level scenarios, the four-state run, synthesis, pack, regions and planted bugs
   * - ``make full``, full-size cases
     - dense, paint_order, masked256 and mask_edges PASS, every line equal to the model
       and every band within its finish figure. ``full_pause_dense`` reached 72.9 MB/s
       against the 66.5 MB/s floor with every line matched, but failed ten times by one
       cycle on the long-wait check (see Known issues)
   * - ``make full``, place and route
     - Seeds 1, 2 and 3 routed in 2 h 6 min, 3 h 17 min and 2 h 12 min and met every
       clock with no hold violation (core 61.20 to 61.85 MHz against 50) and 30
       crossings within their bounds. Seed 4 was stopped at the 4-hour limit with
       32,949 arcs left, so ``make full`` fails
   * - ``make coverage``
     - PASS, 97.3% of 6,072 RTL lines
   * - ``make netlist-smoke``
     - PASS, ``clean`` on the synthesized prototype core
   * - ``make model``
     - PASS, 11 of 11 runs

Known issues
~~~~~~~~~~~~

The README lists the known issues in three groups: targets not met, outcomes not
simulated, and what stays unchecked until a board is at hand. The ones that matter
most for this release are the following.

- The design fills 85.7% of the slice logic cells, above the estimate of about
  50,000 LUTs and above the 78% aimed at for the spot-color change (Utilisation).
- Routing does not converge on every seed within the flow's 4-hour limit (seed 4
  of the release run). The overuse sits in the merge units, the band store and the
  wiring between them in the lower third of the die (Routing congestion of the whole
  design).
- ``full_pause_dense`` fails in this release on its check of the bursts in flight at
  a long wait's end, which counted a burst that completed in the wait's last clock.
  The design is not at fault, and the check is corrected after the release (review
  row IR-12).
- A link reset in the one link clock after the serializers take a frame's last
  nibble drops the count of that frame although it left whole, so LINES_SENT can be
  one low after such a reset. Fixed after the release.
- The pad timing of RGMII, the FT232H port and the LVDS pairs, and the HyperRAM
  capture margin, rest on assumed figures until a board is at hand (Interface timing
  budgets).

Changes after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

Commits after 77c7327 on the main line are not part of release 1.0. Both changes
below were run on commit bb0afde, where every full-size case passes (run record
Whole design on commit bb0afde, after release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change
   * - 82899dd
     - The top-level check of bursts in flight at a long wait's end counts them as
       they stand after the starting clock, with the RTL unchanged, so
       ``full_pause_dense`` passes with the longest completion at 270 of 280 cycles
       (run record Long-wait bound of ports 1 and 2).
   * - 3d7af56
     - A head link side counts a frame at the fabric clock edge at which the
       serializers take its last nibble, so a link reset in the clock after that edge
       no longer drops the count of a frame that left whole. ``make -C tb/link test``
       runs seeds 1 to 9 of both sides (run record Link reset late in a frame). This
       change is not placed and routed and the full cases were not run on it.
