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

Release 1.0 is commit 77c7327. Its release run was made from clean checkouts of
that commit into empty build folders (`.ci/run`, `make full`, `make coverage`,
`make netlist-smoke` and `make model`, record `runs/release_run_77c7327.rst`), and
the figures below come from it unless the row names another commit. The release
notes are in `doc/release_notes.rst`. Commits after 77c7327 on this line are not
part of the release; they are listed at the end of this file.

## Building and testing

You need Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11 with ecppack, Verilator
5.046, Icarus 13, g++ 12, cmake and python3, and rumur from Debian for the protocol
models. `.ci/run` installs the Debian packages it uses and runs the test command:

    make -j4 ci

It lints every RTL and wrapper file, checks the pin plan against the LPF and the
device database, builds the model and runs its tests, runs every unit testbench, the
top-level short scenarios and a four-state run of `rme_top` in Icarus, synthesizes
and packs the whole design, and checks that every planted bug in
`tests/planted_bugs.csv` is caught.

To build the bitstream, run the full place and route (`fpga/flow/full_run.sh
build/flow`, part of `make full`). It synthesizes once, places and routes seeds 1 to
4 side by side and packs the committed seed 1 into `build/flow/rme_top.bit`. On a
checkout of 77c7327 with the tools named above the file must match the checksum in
the release notes.

| Target | What it does | Time |
|---|---|---|
| `make full` | The full-size cases and the object stream under the whole dense page in the top-level testbench (five runs at a time on a profile-guided simulator), beside place and route on seeds 1 to 4 with timing, crossing and placement reports, outside CI | 1 h 49 min for the cases; 2 h 5 min to the 4-hour limit a seed (release run, 9 cores) |
| `make model` | Both Murphi models and their variants with rumur, outside CI | 5 min |
| `make coverage` | Every unit testbench and the short top-level scenarios with Verilator line coverage, against 90%, outside CI | 32 min on 2 cores |
| `make netlist-smoke` | The top-level `clean` scenario on the synthesized `rme_prototype`, outside CI | 24 min |
| `make utilisation` | Cells of every unit from a synthesis with the hierarchy kept, beside the estimates, from a placed netlist (`PLACED=`, `doc/utilisation.rst`) | 2 min |
| `make congestion SEED=n` | Router2 heatmaps of one seed and the overuse by unit, outside CI | 90 min |
| `make place` | Seed 1 placed with the link side regions, not routed; did not finish on 77c7327 | 15 min on cd359d7 |
| `make cases` | Expands the full-size test cases from their manifests | 1 min |

## Status

Figures are those of the release run of 77c7327 unless the row names another commit.
The out-of-context figures of each unit are in the records under `runs/`.

| Target of the requirements | Status | Figure | Commit, record |
|---|---|---|---|
| About 50,000 LUTs | not met | 71,695 slice logic cells (85.7%), 51,536 LUT4, 6,330 CCU2C, 36,589 FF, 628 DPR16X4, 140 DP16KD; placed cells by unit: scheduler 13,583 against 3,000, band store and sequencer 7,703 against 1,800, merge units 13,899 against 11,200, decoder lanes 23,392 against 20,800 | 77c7327, `doc/utilisation.rst` |
| Core at 50 MHz, every interface at full rate | met on seeds 1, 2 and 3 | core 61.34, 61.20 and 61.85 MHz (50); hyperram 145.82 to 149.10 (100); link_left 128.44 to 138.89 and link_right 126.41 to 137.61 (100); eth_tx 159.97 to 180.96 and eth_rx 163.88 to 195.81 (125); usb 129.63 to 131.65 (60); 0 hold violations; 30 crossings within bounds | 77c7327, `runs/release_run_77c7327.rst` |
| Routing on every seed within the flow's 4-hour limit | not met | seeds 1, 2 and 3 routed in 2 h 6 min, 3 h 17 min and 2 h 12 min; seed 4 stopped at the limit with 32,949 arcs left; the committed seed 1 routed and was packed | 77c7327, `runs/release_run_77c7327.rst`, `runs/routing_congestion.rst` |
| 7,375 lines a second with four layers over every pixel, line for line | met | dense, paint_order, masked256 and mask_edges match every line, every band measured against its own figure and within it (smallest margins 18,968, 1,530, 4,709 and 2,819 cycles) | 77c7327, `runs/release_run_77c7327.rst` |
| Each line within one line period | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) over all 8,192 lines of dense | 77c7327 |
| Downloads at the wire rate when idle | met | 115.8 MB/s of object data, 98.5% of the wire's 117.52 MB/s for the stream, no pause frame (`idle_stream`, in CI) | 77c7327 |
| Downloads beside a printing page | floor met | 85.0 MB/s under dense's first 64 lines (`medium_pause_dense`, in CI) and 72.9 MB/s under the whole page (`full_pause_dense`) against the derived 66.5 MB/s floor. In the release run the whole-page run failed ten times by one cycle on the long-wait check, a miscount of the check (IR-12); with the count corrected and the RTL unchanged it passes, the bursts completing within 270 of 280 cycles | 77c7327; 82899dd, `runs/long_wait_bound.rst` |
| Corrupt tiles flagged, memory stalls, dropped frames, resets mid-page, dropped triggers | met | 38 top-level scenarios pass in CI with no known miss | 77c7327 |
| Lost PHY clock or link mid-page | met | RXC lost for 30 us and 2 ms and the PHY link lost mid-page, the page finished from the cache | 77c7327 |
| HyperRAM capture over drift | met in simulation | drift_hop, drift_swing and drift_lane in CI (at most 1,362 clocks held in a band against 2,374); 400 ps across the budget pages with one slot hop each (1,246 to 1,327 clocks held) on 2ea6ae7, before the arbiter's second write | 77c7327; 2ea6ae7, `runs/toptb_drift.rst` |
| Protocol models | met | 11 runs in 5 min 3 s, the variants without the RR-3 rule and with an object end in the window failing as they must | 77c7327, `doc/protocol_models.rst` |
| Every port with its pin and I/O standard | met | the pin plan generated from the LPF and compared in `make pins` | 77c7327, `doc/pin_plan.rst` |
| 90% line coverage | met | 97.3% of 6,072 RTL lines over every unit testbench and the 38 short top-level scenarios | 77c7327 |
| Smoke test on the netlist | met | `clean` on the synthesized `rme_prototype`, every line matched | 77c7327 |
| No unknown control output after reset (Icarus) | met | power-up, nine register accesses, a 64-byte download and a link_left reset with no control pin or handshake unknown (in CI) | 77c7327, `runs/four_state.rst` |
| CI near twenty minutes | met | `.ci/run` passed on a clean checkout with an empty HOME in 6 min 30 s, starting on an idle machine | 77c7327 |
| Spot-color knockout groups | not built | after release 1.0 | |

## Known issues

### Targets not met

- **Area.** The design fills 85.7% of the slice logic cells against the estimate of
  about 50,000 LUTs, and the aim of 78% (about 65,200 cells) for the spot-color
  change was not reached. Three reductions were made and recorded, each worth under
  500 cells: the merge pipeline's join test (`runs/merge_area.rst`), the finish
  monitor (`runs/scheduler_area.rst`) and the line sequencer
  (`runs/bandstore_area.rst`). The largest overruns are the scheduler's fetcher and
  the band store's selection around its 64 RAMs, which is already near its floor with
  one RAM per color line. One merge pipeline per band line for all four colors would
  cut the merge units but changes their ports, so it needs an architecture review
  first.
- **Routing.** On the release the seeds took 2 to 3.3 hours and seed 4 stopped at
  the 4-hour limit with 32,949 arcs left. Seed 3 of 6150407 stopped there too, and
  seeds 1 to 3 of 038033c were unfinished after 3 h 20 min. More than 90% of the
  overused wires belong to the merge units, the band store and the wiring between
  them in the lower third of the die, on the release's seeds 2 and 4 as before.
  Dropping the link regions let more seeds route; holding the band RAMs or each color
  to a region and the heap placer made it worse (`runs/routing_congestion.rst`). The
  routing time roughly follows the placed wirelength (`runs/full_run_bb0afde.rst`).
- **Known misses outside CI.** `make -C tb/hyperram hop_past_range`: a slot hop that
  takes the read latency past 11 beats breaks bursts at doubled latency, outside the
  assumed round trip. `make -C tb/top drift_sparse`: on a page with few reads the
  capture phase stops at the last tap until the hop, at 340 times the assumed drift
  rate (review row IR-11).

### Outcomes not simulated or checks not run on the release

- `make place`, which places seed 1 with the link side regions, did not finish on
  77c7327: it stayed in strict legalisation for 73 minutes and was stopped, where it
  took 15 minutes on cd359d7. The regions are off in the full run and `make regions`
  passes in CI, but placement with the regions is not checked on the release netlist.
- In release 1.0 a link reset in the one link clock after the serializers take a
  frame's last nibble drops that frame's count although the frame left whole, and
  the link bench failed seeds 2, 5, 6 and 9 (`make -C tb/link seeds`, outside CI then).
  Fixed after the release (see below).
- The netlist smoke test runs only `clean`, without the checks that read the RTL
  hierarchy.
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

## After release 1.0

These commits on the main line are not part of release 1.0.

| Commit | Change | Checked by |
|---|---|---|
| 32320b7 (merged in 3d7af56) | A head link side counts a frame at the fabric clock edge at which the serializers take its last nibble, so a reset after that edge keeps the count of a frame that left whole; the link bench reads the lanes at the serializer edge and runs seeds 2 to 9 of both sides in `make test` | `make -C tb/link test` and `make -C tb/top ci` (38 of 38), link side out of context at 135.98 to 147.21 MHz against 133.3; `runs/link_reset_seeds.rst`. On bb0afde the full cases, `.ci/run`, coverage, netlist smoke and models pass and seeds 1 and 2 routed and met every clock; seeds 3 and 4 were unfinished when recorded (`runs/full_run_bb0afde.rst`) |
| 82899dd (merged in 455f89b) | The top-level check of bursts in flight at a long wait's end counts them as they stand after the starting clock (IR-12); RTL unchanged | `full_pause_dense` PASS on 82899dd and on bb0afde, 270 of 280 cycles; `runs/long_wait_bound.rst` |
