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

Release 1.1 is commit 929aae4. Its release run was made from clean checkouts of
that commit into empty build folders (`.ci/run`, `make full`, `make coverage`,
`make netlist-smoke` and `make model`, record `runs/release_run_929aae4.rst`), and
the figures below come from it unless the row names another commit. The release
notes are in `doc/release_notes.rst`, with those of release 1.0 (77c7327). Commits
after 929aae4 on this line are not part of the release; they are listed at the end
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
checkout of 929aae4 with the tools named above the file must match the checksum in
the release notes. The run holds the band store's 64 block RAMs at the locations of
`fpga/flow/ram_bels.txt` on every seed (`FLOW_RAMLOCK=off` leaves them free).

| Target | What it does | Time |
|---|---|---|
| `make full` | The full-size cases and the object stream under the whole dense page in the top-level testbench (five runs at a time on a profile-guided simulator), beside place and route on seeds 1 to 4 with timing, crossing and placement reports, outside CI | 1 h 53 min for the cases; 33 min to 1 h 44 min a seed, against a 4-hour limit (release run, 9 cores) |
| `make model` | Both Murphi models and their variants with rumur, outside CI | 5 min |
| `make coverage` | Every unit testbench and the short top-level scenarios with Verilator line coverage, against 90%, outside CI | 36 min on 2 cores |
| `make netlist-smoke` | The top-level `clean` scenario on the synthesized `rme_prototype`, outside CI | 22 min |
| `make utilisation` | Cells of every unit from a synthesis with the hierarchy kept, beside the estimates, from a placed netlist (`PLACED=`, `doc/utilisation.rst`) | 10 min, most of it the hierarchical synthesis |
| `make congestion SEED=n` | Router2 heatmaps of one seed and the overuse by unit, outside CI | 90 min |
| `make place` | Seed 1 placed with the link side regions, not routed; did not finish on 77c7327, not run on 929aae4 | 15 min on cd359d7 |
| `make -C tb/bandstore compare` | The band store against the band store of an earlier commit taken from git, cycle for cycle on random requests, outside CI | 2 min |
| `make cases` | Expands the full-size test cases from their manifests | 1 min |

## Status

Figures are those of the release run of 929aae4 unless the row names another commit.
The out-of-context figures of each unit are in the records under `runs/`.

| Target of the requirements | Status | Figure | Commit, record |
|---|---|---|---|
| About 50,000 LUTs | not met | 72,082 slice logic cells (86.2%), 51,903 LUT4, 6,338 CCU2C, 36,635 FF, 628 DPR16X4, 140 DP16KD; placed cells by unit on seed 1: scheduler 14,857 against 3,000, band store and sequencer 7,248 against 1,800, merge units 13,498 against 11,200, decoder lanes 22,911 against 20,800 | 929aae4, `doc/utilisation.rst` |
| Core at 50 MHz, every interface at full rate | met on all four seeds | core 60.93, 62.63, 62.03 and 63.47 MHz (50); hyperram 138.77 to 148.02 (100); link_left 133.76 to 142.86 and link_right 133.17 to 143.72 (100); eth_tx 156.35 to 168.35 and eth_rx 157.51 to 160.57 (125); usb 128.93 to 138.01 (60); 0 hold violations; 30 crossings within bounds on each seed | 929aae4, `runs/release_run_929aae4.rst` |
| Routing on every seed within the flow's 4-hour limit | met | seeds 1 to 4 routed in 1 h 11 min, 1 h 44 min, 34 min and 33 min with the band RAMs held (on d3d464e, without them, seed 4 stopped at the limit with 21,403 arcs left); the committed seed 1 was packed | 929aae4, `runs/release_run_929aae4.rst`, `runs/routing_congestion.rst` |
| 7,375 lines a second with four layers over every pixel, line for line | met | dense, paint_order, masked256 and mask_edges match every line, every band measured against its own figure and within it (smallest margins 18,968, 1,530, 4,709 and 2,819 cycles) | 929aae4, `runs/release_run_929aae4.rst` |
| Each line within one line period | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) over all 8,192 lines of dense | 929aae4 |
| Downloads at the wire rate when idle | met | 115.8 MB/s of object data, 98.5% of the wire's 117.52 MB/s for the stream, no pause frame (`idle_stream`, in CI) | 929aae4 |
| Downloads beside a printing page | floor met | 85.0 MB/s under dense's first 64 lines (`medium_pause_dense`, in CI) and 72.9 MB/s under the whole page (`full_pause_dense`) against the derived 66.5 MB/s floor, the bursts at a long wait's end completing within 270 of 280 cycles | 929aae4, `runs/long_wait_bound.rst` |
| Corrupt tiles flagged, memory stalls, dropped frames, resets mid-page, dropped triggers | met | 38 top-level scenarios pass in CI with no known miss | 929aae4 |
| Lost PHY clock or link mid-page | met | RXC lost for 30 us and 2 ms and the PHY link lost mid-page, the page finished from the cache | 929aae4 |
| HyperRAM capture over drift | met in simulation | drift_hop, drift_swing and drift_lane in CI (at most 1,362 clocks held in a band against 2,374); 400 ps across the budget pages with one slot hop each (1,246 to 1,327 clocks held) on 2ea6ae7, before the arbiter's second write | 929aae4; 2ea6ae7, `runs/toptb_drift.rst` |
| Protocol models | met | 11 runs in 5 min 0 s, the variants without the RR-3 rule and with an object end in the window failing as they must | 929aae4, `doc/protocol_models.rst` |
| Every port with its pin and I/O standard | met | the pin plan generated from the LPF and compared in `make pins` | 929aae4, `doc/pin_plan.rst` |
| 90% line coverage | met | 97.3% of 6,068 RTL lines over every unit testbench and the 38 short top-level scenarios | 929aae4 |
| Smoke test on the netlist | met | `clean` on the synthesized `rme_prototype`, every line matched | 929aae4 |
| No unknown control output after reset (Icarus) | met | power-up, nine register accesses, a 64-byte download and a link_left reset with no control pin or handshake unknown (in CI) | 929aae4, `runs/four_state.rst` |
| CI near twenty minutes | met | `.ci/run` passed on a clean checkout with an empty HOME in 9 min 21 s, starting at a load of 6.5 | 929aae4 |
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
- **Known misses outside CI.** `make -C tb/hyperram hop_past_range`: a slot hop that
  takes the read latency past 11 beats breaks bursts at doubled latency, outside the
  assumed round trip. `make -C tb/top drift_sparse`: on a page with few reads the
  capture phase stops at the last tap until the hop, at 340 times the assumed drift
  rate (review row IR-11).

### Outcomes not simulated or checks not run on the release

- Routing converged on every seed of the release, but seeds 1 and 2 spent most of
  their first hour in the router's slow phase, where 1,000 router1 iterations take
  100 to 200 seconds. Without the held band RAMs (d3d464e) seed 4 did not route in 4
  hours; holding all 140 block RAMs routed every seed but cost the RGMII receive clock
  its margin. The overuse sits in the merge units, the band store and the wiring
  between them. On seed 4 of d3d464e the most overused nets are the core reset and the
  sequencer's write and read addresses, which feed all 64 band RAMs, so per-color
  copies of those registers are the next lever (`runs/routing_congestion.rst`,
  `runs/full_run_d3d464e.rst`). Router2 has not converged on any netlist tried.
- `make place`, which places seed 1 with the link side regions, did not finish on
  77c7327 (73 minutes in strict legalisation, where it took 15 minutes on cd359d7)
  and was not run on 929aae4. The regions are off in the full run and cannot be
  combined with the held band RAMs; `make regions` passes in CI, but placement with
  the regions is not checked on the release netlist.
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
- The four-state run covers power-up, register accesses, the download of the short
  case, its page printed to the last line on both link sides and compared with the
  model's lines, and resets of link_left and of the core, but no other case, fault,
  domain reset or the real line rate (`tb/xprop/README.rst`).
- The four-state run captures the last beat of a HyperRAM read only if the device
  holds DQ at least 6 ns after CS# rises, which the interface budget does not cover.
  With a 5 ns hold it reads the CR0 latency bit from the released bus
  (`make -C tb/xprop early_release`, a known miss).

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

These commits on the main line are not part of release 1.1. The RTL and the flow are
those of the release; only documents, records and the pin plan's generated text
changed.

| Commit | Change | Checked by |
|---|---|---|
| 0bd7dcc, c7cda41 | `FLOW_RAMLOCK` turned off while seed 2 of the release run was still routing, then on again, restoring the release's `fpga/flow/full_run.sh` | `git diff 929aae4 -- fpga/flow/full_run.sh` is empty |
| later commits | Utilisation, floorplan, pin plan, clock plan, timing budgets, release notes and run records brought to the release | `.ci/run` (`make pins` compares the pin plan) |
