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
testbenches and device models under `tb/`, the test cases under `tests/cases/`, the
documents under `doc/` (start with `doc/index.rst`) and the record of every run that
decided something under `runs/` (start with `runs/README.rst`).

Release 1.1 is commit d3d464e. Its release run was made from clean checkouts of
that commit into empty build folders (`.ci/run`, `make full`, `make coverage`,
`make netlist-smoke` and `make model`, record `runs/release_run_d3d464e.rst`), and
the figures below come from it unless the row names another commit. The release
notes are in `doc/release_notes.rst`, with those of release 1.0 (77c7327). Commits
after d3d464e on this line are not part of the release; they are listed at the end
of this file.

## Building and testing

You need Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11 with ecppack, Verilator
5.046, Icarus 13, g++ 12, cmake and python3, and rumur from Debian for the protocol
models. `.ci/run` installs the Debian packages it uses and runs the test command:

    make -j4 ci

It lints every RTL and wrapper file, checks the pin plan against the LPF and the
device database, builds the model and runs its tests, runs every unit testbench, the
top-level short scenarios and a four-state run of `rme_top` in Icarus, synthesizes
and packs the whole design, applies the link regions and the table of held band RAM
locations to the packed netlist, and checks that every planted bug in
`tests/planted_bugs.csv` is caught.

To build the bitstream, run the full place and route (`fpga/flow/full_run.sh
build/flow`, part of `make full`). It synthesizes once, places and routes seeds 1 to
4 side by side and packs the committed seed 1 into `build/flow/rme_top.bit`. On a
checkout of d3d464e with the tools named above the file must match the checksum in
the release notes.

| Target | What it does | Time |
|---|---|---|
| `make full` | The full-size cases and the object stream under the whole dense page in the top-level testbench (five runs at a time on a profile-guided simulator), beside place and route on seeds 1 to 4 with timing, crossing and placement reports, outside CI | 1 h 47 min for the cases; 36 to 46 min a seed that routes, up to the 4-hour limit (release run, 9 cores) |
| `make model` | Both Murphi models and their variants with rumur, outside CI | 5 min |
| `make coverage` | Every unit testbench and the short top-level scenarios with Verilator line coverage, against 90%, outside CI | 33 min on 2 cores |
| `make netlist-smoke` | The top-level `clean` scenario on the synthesized `rme_prototype`, outside CI | 19 min |
| `make utilisation` | Cells of every unit from a synthesis with the hierarchy kept, beside the estimates, from a placed netlist (`PLACED=`, `doc/utilisation.rst`) | 10 min, most of it the hierarchical synthesis |
| `make congestion SEED=n` | Router2 heatmaps of one seed and the overuse by unit, outside CI | 90 min |
| `make place` | Seed 1 placed with the link side regions, not routed; did not finish on 77c7327, not run on d3d464e | 15 min on cd359d7 |
| `make -C tb/bandstore compare` | The band store against the band store of an earlier commit taken from git, cycle for cycle on random requests, outside CI | 2 min |
| `make cases` | Expands the full-size test cases from their manifests | 1 min |

## Status

Figures are those of the release run of d3d464e unless the row names another commit.
The out-of-context figures of each unit are in the records under `runs/`.

| Target of the requirements | Status | Figure | Commit, record |
|---|---|---|---|
| About 50,000 LUTs | not met | 72,082 slice logic cells (86.2%), 51,903 LUT4, 6,338 CCU2C, 36,635 FF, 628 DPR16X4, 140 DP16KD; placed cells by unit on seed 1: scheduler 14,857 against 3,000, band store and sequencer 7,248 against 1,800, merge units 13,498 against 11,200, decoder lanes 22,911 against 20,800 | d3d464e, `doc/utilisation.rst` |
| Core at 50 MHz, every interface at full rate | met on seeds 1, 2 and 3 | core 61.72, 60.29 and 57.81 MHz (50); hyperram 128.29 to 143.78 (100); link_left 127.47 to 141.98 and link_right 131.20 to 135.91 (100); eth_tx 150.26 to 169.03 and eth_rx 162.55 to 185.70 (125); usb 129.27 to 133.49 (60); 0 hold violations; 30 crossings within bounds | d3d464e, `runs/release_run_d3d464e.rst` |
| Routing on every seed within the flow's 4-hour limit | not met | seeds 1, 2 and 3 routed in 46, 36 and 36 min (2 h 6 min to 3 h 17 min on release 1.0); seed 4, placed at 481,872 against 428,244 to 437,438, stopped at the limit with 21,403 arcs left; the committed seed 1 routed and was packed | d3d464e, `runs/release_run_d3d464e.rst`, `runs/routing_congestion.rst` |
| 7,375 lines a second with four layers over every pixel, line for line | met | dense, paint_order, masked256 and mask_edges match every line, every band measured against its own figure and within it (smallest margins 18,968, 1,530, 4,709 and 2,819 cycles) | d3d464e, `runs/release_run_d3d464e.rst` |
| Each line within one line period | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) over all 8,192 lines of dense | d3d464e |
| Downloads at the wire rate when idle | met | 115.8 MB/s of object data, 98.5% of the wire's 117.52 MB/s for the stream, no pause frame (`idle_stream`, in CI) | d3d464e |
| Downloads beside a printing page | floor met | 85.0 MB/s under dense's first 64 lines (`medium_pause_dense`, in CI) and 72.9 MB/s under the whole page (`full_pause_dense`) against the derived 66.5 MB/s floor, the bursts at a long wait's end completing within 270 of 280 cycles | d3d464e, `runs/long_wait_bound.rst` |
| Corrupt tiles flagged, memory stalls, dropped frames, resets mid-page, dropped triggers | met | 38 top-level scenarios pass in CI with no known miss | d3d464e |
| Lost PHY clock or link mid-page | met | RXC lost for 30 us and 2 ms and the PHY link lost mid-page, the page finished from the cache | d3d464e |
| HyperRAM capture over drift | met in simulation | drift_hop, drift_swing and drift_lane in CI (at most 1,362 clocks held in a band against 2,374); 400 ps across the budget pages with one slot hop each (1,246 to 1,327 clocks held) on 2ea6ae7, before the arbiter's second write | d3d464e; 2ea6ae7, `runs/toptb_drift.rst` |
| Protocol models | met | 11 runs in 4 min 48 s, the variants without the RR-3 rule and with an object end in the window failing as they must | d3d464e, `doc/protocol_models.rst` |
| Every port with its pin and I/O standard | met | the pin plan generated from the LPF and compared in `make pins` | d3d464e, `doc/pin_plan.rst` |
| 90% line coverage | met | 97.3% of 6,068 RTL lines over every unit testbench and the 38 short top-level scenarios | d3d464e |
| Smoke test on the netlist | met | `clean` on the synthesized `rme_prototype`, every line matched | d3d464e |
| No unknown control output after reset (Icarus) | met | power-up, nine register accesses, a 64-byte download and a link_left reset with no control pin or handshake unknown (in CI) | d3d464e, `runs/four_state.rst` |
| CI near twenty minutes | met | `.ci/run` passed on a clean checkout with an empty HOME in 8 min 14 s, starting at a load of 4 | d3d464e |
| Spot-color knockout groups | not built | after release 1.1 | |

## Known issues

### Targets not met

- **Area.** The design fills 86.2% of the slice logic cells against the estimate of
  about 50,000 LUTs, and the aim of 78% (about 65,200 cells) for the spot-color
  change was not reached. Three reductions were made and recorded, each worth under
  500 cells: the merge pipeline's join test (`runs/merge_area.rst`), the finish
  monitor (`runs/scheduler_area.rst`) and the line sequencer
  (`runs/bandstore_area.rst`). The band store's per-color read select added 324 cells
  for the routing. The largest overruns are the scheduler's fetcher and the band
  store's selection around its 64 RAMs, which is already near its floor with one RAM
  per color line. One merge pipeline per band line for all four colors would cut the
  merge units but changes their ports, so it needs an architecture review first.
- **Routing.** On the release seeds 1 to 3 routed in 36 to 46 minutes, where release
  1.0 took 2 to 3.3 hours, after each color of the band store got its own read select
  register. Seed 4 placed 11% longer than the others and stopped at the 4-hour limit
  with 21,403 arcs left. Holding the block RAMs at one placement on every seed
  (`FLOW_RAMLOCK`, off) routed all four seeds with all 140 held but cost the RGMII
  receive clock its margin, and with the 64 band RAMs held one seed of four still
  stalled. Dropping the link regions let more seeds route; holding the band RAMs or
  each color to a region and the heap placer made it worse, and router2 has not
  converged on any netlist tried. The overuse sits in the merge units, the band store and the wiring
  between them in the lower third of the die. The most overused nets are now the
  core reset and the sequencer's write and read addresses, which feed all 64 band
  RAMs, so a per-color copy of those registers is the next step
  (`runs/routing_congestion.rst`, `runs/release_run_d3d464e.rst`).
- **Known misses outside CI.** `make -C tb/hyperram hop_past_range`: a slot hop that
  takes the read latency past 11 beats breaks bursts at doubled latency, outside the
  assumed round trip. `make -C tb/top drift_sparse`: on a page with few reads the
  capture phase stops at the last tap until the hop, at 340 times the assumed drift
  rate (review row IR-11).

### Outcomes not simulated or checks not run on the release

- `make place`, which places seed 1 with the link side regions, did not finish on
  77c7327 (73 minutes in strict legalisation, where it took 15 minutes on cd359d7)
  and was not run on d3d464e. The regions are off in the full run and `make regions`
  passes in CI, but placement with the regions is not checked on the release netlist.
- The netlist smoke test runs only `clean`, without the checks that read the RTL
  hierarchy.
- The per-color band store was compared with the previous band store by random
  simulation (three seeds of 50,000 clocks, `make -C tb/bandstore compare`), not by a
  formal equivalence proof; the unit, top-level and full-size runs pass on it.
- With the tracking allowance taken out of every finish figure the budget pages still
  finish 3,736 cycles inside them, so the finish check cannot confirm the allowance;
  the per-band hold check stands in (`runs/toptb_drift.rst`).
- Ten simultaneous corrupt reports with a HyperRAM read error are raised at the spoil
  unit only; the top level reaches eight lane reports and the fetcher's spoil,
  because the HyperRAM model has no error injection.
- A trigger in the very clock that an owed last line is queued, and a first trigger
  in the clock the sequencer takes the first band, are not run.
- The case `budget_all` reaches the placement and lane budgets but not the byte and
  clock budgets in one band, and no decoder lane or top-level scenario runs an empty
  line block.
- The download model's checked run allows one core reset before the host finishes;
  the one-frame run keeps any number (`doc/protocol_models.rst`).
- The four-state run covers power-up, register accesses, a download and a link_left
  reset, but no page, trigger or other domain's reset.

### Unchecked until a board is at hand

- DQ and RWDS use IDDRX2F and ODDRX2F on one pin, which nextpnr packs with an
  unofficial-mode warning (RR-5). The capture tracking's 305 ps of DQ margin rests on
  assumed device, board and FPGA figures (`doc/hyperram.rst`).
- nextpnr does not time the pads. The budgets of the RGMII receive window, the FT232H
  input hold and the LVDS pair skew rest on assumed figures, each with its source and
  the board measurement that checks it (`doc/timing_budgets.rst`).
- The SRAM wrappers scramble idle read data in simulation only, so nothing checks
  the silicon macros' own behaviour after a clock without a read.

## After release 1.1

These commits on the main line are not part of release 1.1. The RTL is that of the
release; only the flow gained an option that is off unless set.

| Commit | Change | Checked by |
|---|---|---|
| a7d111b | `FLOW_RAMLOCK=on` holds all 140 block RAMs at the locations of a table generated from seed 3 of d3d464e (`fpga/flow/ram_bels.txt`, `scripts/ram_bels.py`), checked against the netlist by `make ramlock` in CI and against each routed seed | Every seed routed in 30 to 38 minutes, but rgmii_rxc fell to 120.05 and 120.96 MHz on seeds 2 and 4 and one crossing of seed 1 was 0.10 ns over its bound; `runs/routing_congestion.rst` |
| 929aae4 | The table holds only the band store's 64 block RAMs | Seeds 3 and 4 routed in 34 and 33 minutes and seed 1 in 1 h 11 min, each meeting every clock; seed 2 was still routing when recorded; `runs/routing_congestion.rst` |
| 0bd7dcc | `FLOW_RAMLOCK` off unless set, so the full run is that of the release | `.ci/run` |
