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
| `make model` | Runs both Murphi models with rumur (about 4 minutes), outside CI |
| `make cases` | Expands the full-size test cases from their manifests |
| `make full` | The full-size runs: full cases in the top-level testbench, and place and route of the whole design on seeds 1 to 4 with reports, outside CI |

## Status

Figures name the commit that added their run record. OOC is out-of-context place and
route on the LFE5U-85F-8 with `--placer static`, against a third above the unit's
clock.

| Unit or target | Status | Figure | Commit, run |
|---|---|---|---|
| Specification, interface, review table | written | review rows AR-1 to AR-9, PR-1 to PR-4, MR-1 to MR-6, RR-1 to RR-8 | `doc/` |
| Bit-exact model and unit tests | met | 34 ctest entries pass (the unit cases and the case checks) | 4ba50ec, CI |
| Murphi models | met | download 9.2 million states, pipeline 215,000 states, 8 runs in 3 min 38 s | 315c13b, `doc/protocol_models.rst` |
| CDC library and host port | met | FIFO 171.2 MHz OOC against 167 MHz, host port 160.5 MHz against 80 MHz | e3799d5, `runs/top_ooc.md` |
| RGMII MAC | met | eth_rx 179.7, eth_tx 173.8, core 166.9 MHz OOC against 167/167/66.7 | b952433, `runs/ethernet_ooc.md` |
| HyperRAM controller and PHY | met OOC, capture open | 134.6 MHz hyperram, 132.4 MHz core OOC against 133/66.7; 13 and 19 clocks a read | 97d0b77, `runs/hyperram_ooc.md` |
| Tile decoder lane | met | 73.19 MHz OOC against 66.7 MHz; 2,797 logic cells a lane | 97d0b77, `runs/decoder_ooc.md` |
| Place, clip and merge unit | met | 106.2 MHz OOC against 66.7 MHz | c2ee36b, `runs/merge_ooc.md` |
| Band store and line sequencer | met | 80.0 MHz OOC against 66.7 MHz | c2ee36b, `runs/merge_ooc.md` |
| Head link side | met | link 137.6 MHz, core 122.3 MHz with the serializers against 133.3/66.7 | 1528be2, `runs/link_ooc.md` |
| Download engine and directory | met | 129.1 and 149.3 MHz OOC against 66.7 MHz | 60b2e0b, `runs/download_ooc.md` |
| Scheduler, walker and fetcher | met | 70.67 MHz OOC against 66.7 MHz | b964bc5, `runs/scheduler_ooc.md` |
| Whole design, synthesis | done | 53,812 LUT4, 6,135 CCU2C, 37,310 FF, 138 DP16KD | trial at c2ee36b, `runs/full_pnr_first.rst` |
| Whole design, place and route, seed 1 | routed, one clock missed | core 55.83 MHz (target 50), hyperram 121.80 (100), eth_tx 176.52 (125), eth_rx 164.15 (125), usb 126.44 (60), link_right 102.24 (100), link_left 94.19 (100) missed; 29 crossings within bounds | trial at c2ee36b, `runs/full_pnr_first.rst` |
| Whole design on seeds 1 to 4 (`make full`) | every clock met on all four seeds of this netlist; seeds 1 and 3 from a byte-identical netlist of a working-tree copy | seed 1: core 58.82 MHz (50); seed 3: core 62.45; seed 2: core 61.05 MHz (50); seed 4: core 56.69 MHz (50), hyperram 118.01 (100), eth_tx 177.78 (125), eth_rx 171.09 (125), link_left 114.63 (100), link_right 113.96 (100), usb 141.78 (60); 29 crossings within bounds | 62492cc, `runs/full_run_62492cc.rst` |
| Link side regions | seed 1 routed, region check failed | seed 1: link_left 118.53 MHz, link_right 104.19 (100), core 55.01 (50), every clock met, 0 hold violations, 29 crossings within bounds; one link_left LUT placed two rows outside its region; seed 2 still routing | 5618863, `runs/full_run_regions.rst` |
| Hold timing | met | no hold violation on any seed (nextpnr-ecp5 checks hold within each clock) | `runs/full_run_62492cc.rst` |
| Top-level testbench, short scenarios | met | 11 scenarios pass: clean, stall, Ethernet errors, corrupt tile, a reset of each domain alone | f263297 and CI |
| Top-level testbench, full cases | partly | masked256 (HyperRAM at most 41.6% of a band) and mask_edges pass on f263297; dense and paint_order matched every line on a pre-commit build | `runs/toptb_full.rst` |
| Line latency | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) | `runs/toptb_full.rst` |
| LUT estimate of about 50,000 | not met | about 73,000 slice logic cells (87% of the device) | `runs/full_pnr_first.rst` |
| Trace capture, USB host port | built | | e3799d5 |
| 90% line coverage, netlist smoke test, four-state run of the whole design | not yet done | | |
| Spot-color knockout groups | not yet built | after release | |
| CI on a clean checkout with an empty HOME | met | `.ci/run` passes in 12 min 30 s, every planted bug caught | 53ae631 |

## Known issues

- The design needs about 73,000 slice logic cells against the requirements' estimate
  of about 50,000 LUTs. The scheduler and fetcher take about 17,800 LUT4 against
  3,000, the merge units and band store about 10,700 more than estimated, and the
  decoder lanes about 8% more. The estimates are kept as they are.
- A page within every budget can still be late (review row RR-2): reads that come
  before lane work are not bounded by any budget. The fix, a per-band finish figure,
  is not made.
- The HyperRAM read capture margin is 0.14 ns measured to the eye edge and -0.26 ns
  after the assumed 0.4 ns of drift, because training runs only at start-up (RR-4).
- DQ and RWDS use IDDRX2F and ODDRX2F on one pin, which nextpnr 0.11 packs with a
  warning that the mode is unofficial and unsupported. Nothing checks this read path
  in the device (RR-5).
- The lane cost formula does not count input starvation; a lane fed at 30% of its
  input rate exceeds the formula by up to 383 cycles in its testbench.
- A corrupt tile must be reported at least 5 cycles before its lane's last band end
  marker, or the band could be handed to the sequencer before the spoil arrives. The
  top-level corrupt scenario passes, but the margin is not asserted.
- link_left_clk reached 94.19 MHz against 100 MHz in the first whole-design run,
  with its FIFO logic placed on the far side of the die from bank 6. On commit 62492cc
  it reached 114.63 MHz on seed 4 and 109.72 MHz on seed 2, and seed 1 of a
  byte-identical netlist met every clock (link_left 108.45 MHz). `fpga/flow/regions.py`
  now holds each link side next to its bank (see `doc/floorplan.rst`). A trial on
  seeds 1 and 2 loaded both regions. Seed 1 met every clock (link_left 118.53 MHz,
  link_right 104.19 MHz with 0.40 ns of slack), but one LUT of link_left was placed
  two rows outside its region for a reason not yet known, so the region check after
  routing fails. Seed 2 had not finished routing.
- The core clock's worst path runs from each lane's free-space output into the
  fetcher. The fix (a registered free-space output) is not made yet.
- The static placer ignores regions while it spreads the cells and applies them only
  when it legalises, so a region can cost wirelength on a seed that spread a side
  elsewhere.
- Dense and paint_order have matched every line only on a build from before the
  scheduler and the abort flags were committed; each takes about 3.5 hours.
- The subsystem's integration file waives the unused-signal lint for unit status
  outputs that no register maps.
- The line sequencer's side port assumes the SRAM macro holds its read data while
  `rd_en` is low, which the FPGA library does and the macro interface does not
  promise.
- Pad timing is not checked by nextpnr; the interface budgets in doc/timing_budgets.rst
  rest on assumed figures.
- The model's `Host` repeats whole jobs after a refusal and does not follow the
  refused-count rule or wait for its session start to be acknowledged.
