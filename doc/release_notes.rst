Release notes
=============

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

Commits after 929aae4 on the main line are not part of release 1.1. They change
documents and records, and the text that ``scripts/check_pins.py`` writes into the pin
plan. Commit 0bd7dcc turned ``FLOW_RAMLOCK`` off before the release run had finished,
and c7cda41 restored the release's ``fpga/flow/full_run.sh``.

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
