# zelkova-rme

zelkova-rme is the pre-silicon prototype of the band merge subsystem, the raster
merge engine of an inkjet press controller, on one LFE5U-85F-8BG756C. It decodes
compressed objects from a HyperRAM cache into tile lines, places them under 1-bit
clip masks, merges four colors into eight-line bands of 8,192 pixels and sends each
line on twelve LVDS head links. Objects and pages arrive over Ethernet, and a USB
host port carries the register bus and trace capture.

The subsystem under `rtl/` is the silicon source. Everything that exists only in the
prototype (PLLs, I/O cells, block RAM behind the SRAM macro ports, the USB host port,
trace capture) is under `fpga/`. The bit-exact C++ model is under `model/`, the
testbenches and device models under `tb/`, and the documents under `doc/`, starting
with `doc/index.rst` and `doc/specification.rst`.

## Building and testing

The tools are Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13,
g++ 12, cmake and python3, plus rumur for the protocol models.

The test command, which CI runs through `.ci/run` on a clean checkout:

    make -j4 ci

It lints every RTL and wrapper file, checks the pin plan against the device database,
builds the model and runs its unit tests and case checks, runs every unit testbench
and the top-level testbench, synthesizes the whole design for the LFE5U-85F and packs
it for the CABGA756 package, applies the placement regions of the two head link sides
to the packed netlist, and checks that each planted bug in `tests/planted_bugs.csv`
is caught. Synthesis runs again only when the content of a source, `synth.tcl`,
`synth.sh` or the Yosys version changes (see `runs/README.rst`), never because of
file dates.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Runs both Murphi models with rumur (about 5 minutes), outside CI |
| `make cases` | Expands the full-size test cases from their manifests |
| `make place` | Places seed 1 of the whole design with the link side regions, without routing, and checks the regions on the placed design (about half an hour), outside CI |
| `make full` | The full-size runs: full cases in the top-level testbench, and place and route of the whole design on seeds 1 to 4 with reports, outside CI |

## Status

Figures name the commit that added their run record. OOC is out-of-context place and
route on the LFE5U-85F-8 with `--placer static`, against a third above the unit's
clock.

| Unit or target | Status | Figure | Commit, run |
|---|---|---|---|
| Specification, interface, review table | written | review rows AR-1 to AR-9, PR-1 to PR-4, MR-1 to MR-6, RR-1 to RR-8, IR-1 to IR-4 | `doc/` |
| Bit-exact model and unit tests | met | 40 ctest entries pass (the unit cases, the Host tests and the case checks) | 440075e, `ctest` |
| Murphi models | met | download 9.2 million states, pipeline 215,000 states, 9 runs in 4 min 38 s, the RR-3 variant failing as expected | 440075e, `doc/protocol_models.rst` |
| CDC library and host port | met | FIFO 171.2 MHz OOC against 167 MHz, host port 160.5 MHz against 80 MHz | e3799d5, `runs/top_ooc.md` |
| RGMII MAC | met | eth_rx 179.7, eth_tx 173.8, core 166.9 MHz OOC against 167/167/66.7 | b952433, `runs/ethernet_ooc.md` |
| HyperRAM controller and PHY | missed OOC | controller hyperram_clk 123.55 and 128.82 MHz against 133 (seeds 1 and 2; the base 4102ea6 gives 124.47 and 123.49), core 119.42 and 115.23 MHz against 66.7; sequencer alone 145.52 and 147.75 MHz; 13 and 19 clocks a read | c8aa351, `runs/hyperram_capture_ooc.rst` |
| HyperRAM read capture | tracked in simulation, read path unchecked in the device | DQ margin 305 ps to the eye edge through 400 ps of drift (assumed figures); drift runs read every word, and fail without tracking; a writes-only drift run reads every word with the keep-alive and fails without it | 56661dc and c8aa351, `runs/hyperram_capture_ooc.rst` |
| Tile decoder lane | met | 73.19 MHz OOC against 66.7 MHz; 2,797 logic cells a lane | 97d0b77, `runs/decoder_ooc.md` |
| Place, clip and merge unit | met | 106.2 MHz OOC against 66.7 MHz | c2ee36b, `runs/merge_ooc.md` |
| Band store and line sequencer | met | 78.05 MHz OOC against 66.7 MHz on seed 1 with a timer for every waiting line (79.4 on 99ee4e2, seed 2 there 77.8, not rerun) | f897bbf, `runs/merge_ooc.md` |
| Head link side | met on the seeds run | side alone link 144.1 and 148.8 MHz, core 131.2 and 141.0 MHz against 133.3/66.7 (seeds 1 and 2, 66cab93); with the serializers link 134.5 MHz, core 128.4 MHz (seed 1, 57ad942, not rerun) | 66cab93, `runs/link_ooc.md` |
| Download engine and directory | met | 129.1 and 149.3 MHz OOC against 66.7 MHz | 60b2e0b, `runs/download_ooc.md` |
| Scheduler, walker and fetcher | met | 77.39, 79.08 and 71.79 MHz OOC on seeds 1 to 3 against 66.7 MHz; 14,980 logic cells (17,753 before the serial fetcher) | fdb7556, `runs/scheduler_serial_ooc.rst` |
| Fetcher header wait, stop and every-budget band | met in the scheduler testbench | each half of the header wait removed is caught by header_wait and header_wait_held (`make -C tb/scheduler mutants`); a stop with descriptor words due ends its band 1,349 cycles after the band's fetch began (finish limit 54,000); 256 placements at 48,000 lane cycles fetched in 37,115 cycles at the figure's burst timing | c5f84a6, `make -C tb/scheduler test`, Sizes and margins, section Band fetcher |
| Whole design, synthesis | done | 53,812 LUT4, 6,135 CCU2C, 37,310 FF, 138 DP16KD | trial at c2ee36b, `runs/full_pnr_first.rst` |
| Whole design, place and route, seed 1 | routed, one clock missed | core 55.83 MHz (target 50), hyperram 121.80 (100), eth_tx 176.52 (125), eth_rx 164.15 (125), usb 126.44 (60), link_right 102.24 (100), link_left 94.19 (100) missed; 29 crossings within bounds | trial at c2ee36b, `runs/full_pnr_first.rst` |
| Whole design on seeds 1 to 4 (`make full`) | every clock met on all four seeds of this netlist; seeds 1 and 3 from a byte-identical netlist of a working-tree copy | seed 1: core 58.82 MHz (50); seed 3: core 62.45; seed 2: core 61.05 MHz (50); seed 4: core 56.69 MHz (50), hyperram 118.01 (100), eth_tx 177.78 (125), eth_rx 171.09 (125), link_left 114.63 (100), link_right 113.96 (100), usb 141.78 (60); 29 crossings within bounds | 62492cc, `runs/full_run_62492cc.rst` |
| Link side regions | seed 1 routed, region check failed | seed 1: link_left 118.53 MHz, link_right 104.19 (100), core 55.01 (50), every clock met, 0 hold violations, 29 crossings within bounds; one link_left LUT placed two rows outside its region; seed 2 still routing. After the fix (cells swapped out by the refinement are moved back), seed 1 placed without routing keeps every cell in its region on the 5618863 netlist and the current one | 5618863 and e3a6e29, `runs/full_run_regions.rst` |
| Hold timing | met | no hold violation on any seed (nextpnr-ecp5 checks hold within each clock) | `runs/full_run_62492cc.rst` |
| Top-level testbench, short scenarios | met | 16 scenarios pass: clean, stall, Ethernet errors, corrupt tile, a reset of each domain alone, RXC lost for 30 us and for 2 ms, PHY link lost, pause frames under an object stream, a hyperram reset during an object download | 2dc94c3, seeds 1 and 2, `runs/toptb_network.rst` |
| Top-level testbench, page-side scenarios | met | all 11 pass: trace capture and read-out with a usb reset, late line, back-to-back pages (AR-4), masked256 worst band (RR-7), top-of-form rules, an early trigger, a top-of-form in a trigger's clock and a sub-clock trigger pulse (trigger_rules), a dropped fifth trigger (trigger_drop), the budget_all band (256 placements at 48,000 lane cycles, on c5f84a6), and trigger_burst with MAX_LATENCY 36.40 us against 36.28 us at the receivers | 5d112cc, `make -C tb/top ci` |
| Downloads beside a printing page (`pause_stream`, short case) | measured, dense run below its floor | 62.4 MB/s of object data with HyperRAM 32.4% busy in the short case, 45.1 MB/s with 50.6% busy under the first 64 lines of dense (floor 46.5 MB/s), no band over its finish figure, pause frames on the wire, nothing dropped; the whole dense page not run | 1ffbd64, Specification, Download rate |
| Top-level testbench with idle SRAM read data scrambled | met | all 24 short and page-side scenarios pass; every corrupt report before its band end marker (least margin 2 clocks), no spoil after its band was taken | 5d112cc, `make -C tb/top ci` |
| Top-level testbench, full cases | partly | masked256 (HyperRAM at most 41.6% of a band) and mask_edges pass on f263297, masked256 (41.5%) again on 5573163 with the serial fetcher; dense and paint_order matched every line on a pre-commit build | `runs/toptb_full.rst`, `runs/scheduler_serial_ooc.rst` |
| Line latency | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) | `runs/toptb_full.rst` |
| LUT estimate of about 50,000 | not met | about 73,000 slice logic cells (87% of the device) | `runs/full_pnr_first.rst` |
| Trace capture, USB host port | met at the top level | 8,192 samples equal to the testbench's own record of the 36 probes, trigger at the first, last and a split position, read again after a usb reset | trace_capture and trace_edges |
| 90% line coverage, netlist smoke test, four-state run of the whole design | not yet done | | |
| Spot-color knockout groups | not yet built | after release | |
| CI on a clean checkout with an empty HOME | met | `.ci/run` passes in 12 min 30 s, every planted bug caught | 53ae631 |

## Known issues

- The design needs about 73,000 slice logic cells against the requirements' estimate
  of about 50,000 LUTs. The scheduler and fetcher take about 15,000 logic cells
  against 3,000 (17,800 before the fetcher kept its per-lane state in distributed RAM),
  the merge units and band store about 10,700 more than estimated, and the decoder
  lanes about 12% more (2,921 cells on seed 1 with the registered free space). The
  estimates are kept as they are. With the serial fetcher the whole design packs
  into 69,981 slice logic cells (83%, commit 5573163), but it has not been placed and
  routed since.
- The HyperRAM arbiter holds download writes and admission reads back until the
  fetcher and walker have been quiet for 64 cycles, and while a page is under
  admission, admitted or fetched it takes one such burst at a time. The finish figure
  counts one burst at the band start, ahead of the first placement and at every wait
  for lane room (review row RR-2). The quiet spell is observed at the fetcher's port
  rather than taken from its state. The former page at the clock budget (219
  placements) would now be refused for its finish figure, at least 54,246 cycles; the
  case generator builds a 195-placement page at the same budget instead.
- Downloads while a page prints run one write at a time, because the hold is not
  lifted between bands. Under the first 64 lines of dense the object stream reaches
  45.1 MB/s with HyperRAM 50.6% busy, so `make -C tb/top medium_pause_dense` fails its
  46.5 MB/s floor (it did so before the idle hold was lifted as well, and reached
  64.7 MB/s before the hold existed). The short case reaches 62.4 MB/s against 74.5
  MB/s before the hold. Lifting the hold between bands needs a proven bound on when
  the fetcher's next walk can start, which is not made.
- The fetcher's wait for the previous placement's descriptors can only matter after a
  placement with an empty line block (read from the RTL), so the scheduler testbench
  reaches it with hollow placements: objects whose line blocks are empty, under
  placements that enable no color. No decoder lane or top-level scenario has been run
  with an empty line block.
- The case `budget_all` reaches the placement and lane cycle budgets in one band but
  not the byte or clock budgets (97,132 bytes and 59,909 clocks since the finish figure counts the phase tracking's holds), because in every
  mix its generator tries the finish figure passes 54,000 cycles first. That is a
  result of the search, not a proof that no band reaches three budgets.
- The specification gives no bound for a fetch stop. The scheduler testbench holds a
  stopped band to the finish limit, and the stop's own length of about 1,610 cycles
  with ready lanes is counted from the RTL, not proven.
- The scheduler testbench checks the finish figure only in its eight timed scenarios,
  whose memory follows the figure's burst timing and whose lanes take a word every
  cycle. Its other scenarios use a slower random memory and print their margins
  without a check, and several of them overrun (by up to 7,578 cycles).
- DQ and RWDS use IDDRX2F and ODDRX2F on one pin, which nextpnr 0.11 packs with a
  warning that the mode is unofficial and unsupported, and with the I/O logic set to
  its output mode. The arrangement is kept because the alternatives lose the tracked
  capture, and the read path stays unchecked until it is measured on the board (RR-5).
- The HyperRAM capture tracking holds 305 ps of DQ margin only on assumed device,
  board and FPGA figures. The controller's `hyperram_clk` misses its 133 MHz OOC
  target on seeds 1 and 2 (123.55 and 128.82 MHz), as it already did on 4102ea6.
- The delay before a capture phase hop is counted in spaced tap moves, not in drift,
  so at 20 ps taps a slow swing of about 80 ps across the slot overlap can still hop
  once each way (RR2-4). Each hop falls in a long wait and the finish figure counts
  one hop a band.
- The lane cost formula does not count input starvation; a lane fed at 30% of its
  input rate exceeds the formula by up to 383 cycles in its testbench.
- The line sequencer waits 16 clocks after a band's hand-over so that a late corrupt
  report still spoils it (review row IR-2). The testbenches check the order of every
  report and spoil they see, but no scenario has ten reports waiting in one clock, the
  case that the 16 clocks are sized for.
- link_left_clk reached 94.19 MHz against 100 MHz in the first whole-design run,
  with its FIFO logic placed on the far side of the die from bank 6. On commit 62492cc
  it reached 114.63 MHz on seed 4 and 109.72 MHz on seed 2, and seed 1 of a
  byte-identical netlist met every clock (link_left 108.45 MHz). `fpga/flow/regions.py`
  now holds each link side next to its bank (see `doc/floorplan.rst`). A trial on
  seeds 1 and 2 loaded both regions. Seed 1 met every clock (link_left 118.53 MHz,
  link_right 104.19 MHz with 0.40 ns of slack), but one LUT of link_left was placed
  two rows outside its region, so the region check after routing failed. Seed 2 had
  not finished routing. The refinement placer had swapped the LUT out, because it
  tests the region of the cell it moves but not of the cell it displaces.
  `fpga/flow/regions_restore.py` now moves such cells back after placement
  (`runs/full_run_regions.rst`, section Cell outside its region). It is checked on
  placed designs only, and no whole-design run has been routed with it.
- The core clock's worst path ran from each lane's free-space output into the
  fetcher. The free-space output is now registered in the code buffer (Sizes and
  margins, section Lane code buffer), but no whole-design run has measured it yet.
- The static placer ignores regions while it spreads the cells and applies them only
  when it legalises, so a region can cost wirelength on a seed that spread a side
  elsewhere.
- Dense and paint_order have matched every line only on a build from before the
  scheduler and the abort flags were committed; each takes about 3.5 hours.
- A link reset is now announced to the link side, which closes `line_ready` and
  `data_ready` on a core edge and acknowledges before the reset controller asserts
  the link reset (`tb/link` and the reset controller testbench check the order).
  The whole-design crossing check has not been run on the two new crossings
  (closing request into the core, acknowledge into ref), and the side alone out of
  context is recorded in `runs/link_ooc.md` for seeds 1 and 2 only.
- A trigger dropped with four lines held loses its line, as the specification now
  states. When that line is a page's last, the page ends without a last-line frame;
  this is read from the RTL and not simulated.
- The subsystem's integration file waives the unused-signal lint for unit status
  outputs that no register maps.
- The SRAM wrappers scramble idle read data in simulation only (`RME_SRAM_SCRAMBLE_IDLE`),
  so nothing checks the silicon macros' own behaviour after a clock without a read.
- Pad timing is not checked by nextpnr; the interface budgets in doc/timing_budgets.rst
  rest on assumed figures.
- With the engine idle, downloads reach 75.1 MB/s of object data in the top-level
  testbench (the short case's 47,920 frame bytes in 638.3 us) against the 118.7 MB/s
  wire rate, while the HyperRAM side alone takes port 2 writes at 180.2 MB/s (`tb_hyperram`). The engine
  takes a frame only after the previous frame's writes are confirmed (review row
  PR-2), so a 1,024-byte frame costs its read from the receive FIFO, two write bursts
  and the confirmation in turn (about 13.6 us at 75.1 MB/s). This is an estimate from
  the figures, and the engine's time per frame has not been traced at the top level.
  Pause frames hold the host to the rate reached.
