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
builds the model and runs its unit tests and case checks, runs every unit testbench,
the top-level testbench and a four-state run of `rme_top` in Icarus, synthesizes the
whole design for the LFE5U-85F and packs it for the CABGA756 package, applies the
placement regions of the two head link sides to the packed netlist, and checks that
each planted bug in `tests/planted_bugs.csv` is caught. Synthesis runs again only when the content of a source, `synth.tcl`,
`synth.sh` or the Yosys version changes (see `runs/README.rst`), never because of
file dates.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Runs both Murphi models with rumur (about 5 minutes), outside CI |
| `make cases` | Expands the full-size test cases from their manifests |
| `make coverage` | Runs every unit testbench and the short top-level scenarios with Verilator line coverage and reports it per file against 90% (about 45 minutes on two cores), outside CI |
| `make place` | Places seed 1 of the whole design with the link side regions, without routing, and checks the regions on the placed design (about half an hour), outside CI |
| `make full` | The full-size runs: full cases in the top-level testbench, and place and route of the whole design on seeds 1 to 4 with reports, outside CI |
| `make netlist-smoke` | Synthesizes `rme_prototype` alone and runs the top-level `clean` scenario on its netlist (about 31 minutes), outside CI |

## Status

Each figure names the commit it was measured on and the record that holds it. OOC is
out-of-context place and route on the LFE5U-85F-8 with `--placer static`, against a
third above the unit's clock.

| Unit or target | Status | Figure | Commit, record |
|---|---|---|---|
| Specification, interface, review table | written | review rows AR-1 to AR-9, PR-1 to PR-4, MR-1 to MR-6, RR-1 to RR-8, IR-1 to IR-9 and RR2-1 to RR2-6, each naming the test that covers it or saying that none does | `doc/design_review.rst` |
| Bit-exact model and unit tests | met | 43 ctest entries pass (unit cases, Host protocol tests, case checks) | 0c94152, `ctest` of the model build |
| Murphi models | met | download 9.2 million states, pipeline 215,000 states, 9 runs in 4 min 38 s, the variant without the RR-3 rule failing as it must | 440075e, `doc/protocol_models.rst` |
| CDC library and host port | met | FIFO 171.2 MHz OOC against 167 MHz, host port 160.5 MHz against 80 MHz | e3799d5, `runs/top_ooc.md` |
| RGMII MAC | met | eth_rx 179.7, eth_tx 173.8, core 166.9 MHz OOC against 167/167/66.7 | b952433, `runs/ethernet_ooc.md` |
| HyperRAM controller | met on seeds 1 to 3 | hyperram_clk 148.28, 148.94 and 142.45 MHz against 133 (146.93, 143.76 and 141.34 on b48c5b6), core 123.56, 123.46 and 117.91 against 66.7; sequencer 164.34, 166.09 and 154.25; PHY harness 148.50 to 158.03 | b4e4782, `runs/hyperram_ooc_133.rst` |
| HyperRAM read capture (RR-4) | tracked in simulation | continuous phase tracking with a keep-alive read after 2.6 ms without reads; DQ margin 305 ps to the eye edge through 400 ps of drift (assumed figures); the drift runs read every word and fail without tracking, the writes-only run fails without the keep-alive | 58b0d0b, `runs/hyperram_capture_ooc.rst` |
| HyperRAM gearing (RR-5) | kept, unchecked in the device | IDDRX2F and ODDRX2F on one pin, packed with nextpnr's unofficial-mode warning | 56661dc, `doc/hyperram.rst` |
| Tile decoder lane | met | 74.04 MHz OOC against 66.7 MHz with the registered free space, 2,921 logic cells a lane | fdb7556, `runs/scheduler_serial_ooc.rst` |
| Place, clip and merge unit | met | 106.2 MHz OOC against 66.7 MHz | c2ee36b, `runs/merge_ooc.md` |
| Band store and line sequencer | met | 78.05 MHz OOC against 66.7 MHz on seed 1 with a counter for every held line | f897bbf, `runs/merge_ooc.md` |
| Head link side | met on the seeds run | side alone link 144.1 and 148.8 MHz, core 131.2 and 141.0 MHz against 133.3/66.7 (seeds 1 and 2) | 66cab93, `runs/link_ooc.md` |
| Download engine and directory | met | 129.1 and 149.3 MHz OOC against 66.7 MHz | 60b2e0b, `runs/download_ooc.md` |
| Spoil path (IR-2, IR-5) | met at the spoil unit, last band met at the top level | ten reports in one clock reach the sequencer's input 12 clocks after they are raised, against a bound of 22, also on a page's last band; all 111 bands of the 28 top-level scenarios handed over exactly 22 clocks after their last end marker (e7b37ae); in `last_band` eight lane reports in one clock on a page's last band, the nearest 3 clocks before its lane's end marker, reach the sequencer 11 clocks later, and the scenario fails on the spoil unit before 35f04e1 | 35f04e1, `make -C tb/spoil test` (16 scenarios pass) and `make -C tb/top ci`; 3899a1d, `make -C tb/top last_band` |
| Scheduler with the serial fetcher | met | 77.39, 79.08 and 71.79 MHz OOC on seeds 1 to 3 against 66.7 MHz; 14,980 logic cells (17,753 before) | fdb7556, `runs/scheduler_serial_ooc.rst` |
| Whole design, synthesis and pack | done | 51,053 LUT4, 6,279 CCU2C, 36,760 FF, 638 DPR16X4, 138 DP16KD; 71,166 slice logic cells (85.1%) | bc92983, `runs/full_run_bc92983.rst` |
| Whole design on seeds 1 to 4 (`make full` flow) | met on seeds 1 to 3, seed 4 did not finish routing | core 57.18, 58.76 and 60.54 MHz (50); hyperram 124.15, 110.55 and 117.23 (100); link_left 133.74, 140.88 and 145.24 and link_right 133.96, 133.17 and 144.93 (100); eth_tx 172.59 to 185.22 and eth_rx 167.50 to 173.64 (125); usb 123.40 to 137.70 (60); 0 hold violations; 30 crossings within bounds; every link cell in its region; 71,166 slice logic cells (85.1%); seed 1 packed | bc92983, `runs/full_run_bc92983.rst` |
| Whole design before the serial fetcher | every clock met on seeds 1 to 4 | core 58.82, 61.05, 62.45 and 56.69 MHz; 29 crossings within bounds | 62492cc, `runs/full_run_62492cc.rst` |
| Whole design after the HyperRAM and spoil fixes | seeds 2 and 3 met, seeds 1 and 4 still routing at the time of writing | core 63.28 and 59.94 MHz, hyperram 144.61 and 147.36, link_left 140.47 and 128.68, link_right 143.16 and 145.69, eth_tx 152.53 and 171.29, eth_rx 161.58 and 149.50, usb 138.64 and 135.91; 0 hold violations; 30 crossings within bounds; router2 did not converge on seeds 1 and 4; without the link regions seed 1 routed in 1 h 46 min and met every clock (link_left 135.34 MHz with its cells across the die) | 35f04e1, `runs/full_run_35f04e1.rst` |
| Link side regions with the restore after placement | placed, not routed | seed 1 placed keeps every link cell in its region on the current netlist | e3a6e29, `runs/full_run_regions.rst` |
| Top-level testbench, short scenarios | met | 28 scenarios pass: clean, stall, Ethernet errors, corrupt tile, a reset of each domain alone, RXC lost for 30 us and 2 ms, PHY link lost, an object stream with pause frames, a hyperram reset during an object download, trace capture and read-out, a late line, back-to-back pages (AR-4), the masked worst band (RR-7), the every-budget band, the top-of-form and trigger rules, an early trigger, a trigger burst and a dropped trigger; every band within its finish figure but the late line's. `last_band` puts a corrupt tile in every lane of a page's last band and checks every line, the spoil registers and the where word | 99ae092, `make -C tb/top ci` through `.ci/run` |
| Top-level testbench, full cases | three of four met on bc92983 | dense, masked256 and mask_edges match every line with every band within its finish figure (HyperRAM peak 38.8%, 41.6% and 9.5%); paint_order matches every line but fails the finish monitor, which reports the finishes of bands 496 to 499 (2,086 cycles) against the empty figure of bands 500 to 503 (1,578) because its walk queue overflowed | bc92983, `runs/toptb_full.rst` |
| Line latency | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) in dense | 6aa5dd5, `runs/toptb_full.rst` |
| Downloads beside a printing page | not met under dense | 62.4 MB/s in the short case, 45.1 MB/s under the first 64 lines of dense against the 46.5 MB/s floor (`medium_pause_dense` fails); the whole dense page not run | 1ffbd64 and e1ed0d9, `runs/toptb_full.rst`, Specification, Download rate |
| Idle download rate | below the wire rate | 75.1 MB/s of object data against 118.7 MB/s at 1 Gb/s; the HyperRAM side alone takes 180.2 MB/s | 1ffbd64, Specification, Download rate |
| LUT estimate of about 50,000 | not met | 71,166 slice logic cells (85.1% of the device) | bc92983, `runs/full_run_bc92983.rst` |
| RTL line coverage (`make coverage`) | met | 97.1% of 5,923 counted lines over every unit testbench and the 27 short top-level scenarios, against 90%; 97.2% with the HyperRAM closed-eye run; four PHY and top files with device primitives excluded | 5a18058 and 2e33d9e, `runs/coverage.rst` |
| Netlist smoke test (`make netlist-smoke`) | met, outside CI | `clean` on `short` passes on the synthesized `rme_prototype`, every line matched, without the checks that read the RTL hierarchy; a planted LUT fault fails it; 31 min in all, 12 min of it synthesis | 20745f3, `runs/netlist_smoke.rst` |
| Four-state run of the whole design (`make xprop`, in CI) | met after power-up with quiet inputs | no control pin or unit handshake unknown from each domain's release to 20 us after the HyperRAM start-up (491.24 us simulated, 2 min 27 s); the run fails with the reset of `print_enable` taken out | 9d3666c, `runs/four_state.rst` |
| Spot-color knockout groups | not yet built | after release | |
| CI on a clean checkout with an empty HOME | met | `.ci/run` passes in 13 min 4 s (20 min 47 s on 483ce2b beside four place-and-route seeds and two full cases), every planted bug caught | 636a381 |

## Known issues

- The design needs 71,166 slice logic cells (85.1% of the device, commit bc92983)
  against the requirements' estimate of about 50,000 LUTs. The scheduler takes 14,980
  logic cells against 3,000 even with the serial fetcher (17,753 before), because the
  burst decision still compares all eight lanes' reservations, free space and owed
  words in one cycle; the merge units and band store take about 10,700 more than
  estimated, and the decoder lanes about 12% more. The estimates are kept as they are.
- On commit bc92983, seeds 1, 2 and 3 met every clock with no hold violation, every
  link cell in its region and 30 crossings within bounds, but seed 4 did not finish
  routing: router1 stalled near 67,000 unrouted arcs for over an hour and the seed
  was stopped after 2 h 56 min (`runs/full_run_bc92983.rst`). Routing takes 1.5 to
  3.3 hours a seed at 85% of the slice logic, and the cause of a stalled seed is not
  known. On 35f04e1, router2 did not converge either, and seed 1 without the link
  regions routed in 1 h 46 min and met every clock, where with them it stalled;
  dropping the regions on all four seeds is the next attempt
  (`runs/full_run_35f04e1.rst`).
- The core clock's worst path on bc92983 runs from the scheduler (the fetcher's
  `tag_last` or port 1's read state) across the die to the HyperRAM arbiter's
  `other_open` long-wait register (16.52 to 17.49 ns on seeds 1 to 3, about 80% of it
  routing), 14% to 21% inside the 20 ns period. Registering the quiet count's inputs
  would cut it, but `other_open` would then fall a clock later after a new fetcher
  request, which the finish figure's interference bound does not allow for, so it is
  not done.
- The RTL commits after bc92983 (the HyperRAM controller's timing fixes, the spoil
  unit fix, the read error after a failed start-up, the RWDS start at long round
  trips and the corrupt report's where word) have not been placed and routed with
  all four seeds finished. Seeds 2 and 3 of 35f04e1 met every clock (hyperram_clk
  144.61 and 147.36 MHz); seeds 1 and 4 were still routing when this was written
  (`runs/full_run_35f04e1.rst`).
- DQ and RWDS use IDDRX2F and ODDRX2F on one pin, which nextpnr 0.11 packs with a
  warning that the mode is unofficial and with the I/O logic in its output mode. The
  arrangement is kept because the DQS group cells and single-rate gearing both lose
  the tracked capture, and the read path stays unchecked until it is measured on the
  board (RR-5).
- The capture tracking's 305 ps of DQ margin rests on assumed device, board and FPGA
  figures. The HyperRAM controller meets its 133 MHz OOC target on hyperram_clk by
  7.1% at worst (142.45 to 148.94 MHz on seeds 1 to 3, b4e4782), against 100 MHz in
  the device. The fix, which also changes the CDC FIFO, has not been placed and routed
  in the whole design. The host port, which uses the same FIFO, was not timed again
  out of context.
- At a measured read round trip of 10 or 11 beats a write at doubled latency drove
  RWDS from clock 8, six clocks before its preamble clock, because the latency flag is
  sampled in clock 7, where the drive starts at single latency (IR-7). The sequencer
  now decides the start from that same sample. The round-trip runs at 47.0 and
  52.0 ns (`make -C tb/hyperram round_trip`, in `test`) failed on every write at
  doubled latency before the fix and pass after it. Runs at 4 and 9 beats were added
  beside them and pass.
- A slot hop can still take the read latency past the 11 beats that the start-up
  accepts. At 12 beats the flag is sampled in clock 8, after a single-latency write
  starts RWDS and in the clock that starts the data and the read capture, so bursts
  at doubled latency fail. `make -C tb/hyperram hop_past_range` (outside `test`)
  starts at 54.5 ns (11 beats, slot 1, tap 20) and drifts 800 ps, twice the assumed
  drift. It hops once and fails with 294 words wrong and 2,074 with an error, on the
  fixed RTL as before it, and is kept as a known miss. With 600 ps from the same
  start, or 400 ps from 54.6 and 54.65 ns, the tracking did not hop. The assumed round trip (28.6 ns plus 1 to 7 ns of
  clock-to-data time) is 6 to 8 beats, so both cases lie outside the budget.
- At 20 ps taps a slow swing of about 80 ps can still cause one slot hop each way,
  because the phase detector gives only the sign of the error (RR2-4, mitigated by the
  hop delay, not removed). The tracking allowance of the finish figure (1,187 cycles)
  is derived from burst timing; no scheduler or top-level scenario drifts the
  capture phase, and the budget pages at the byte and clock budgets are 6 and 34
  cycles under the 54,000-cycle limit.
- Downloads while a page prints run one write at a time, because the arbiter's hold
  is not lifted between bands. Under the first 64 lines of dense the object stream
  reaches 45.1 MB/s, so `make -C tb/top medium_pause_dense` fails its 46.5 MB/s floor
  (RR2-3, e1ed0d9). With the engine idle, downloads reach 75.1 MB/s against the
  118.7 MB/s wire rate, because the engine takes a frame only after the previous
  frame's writes are confirmed (PR-2); the HyperRAM side alone takes 180.2 MB/s.
- The arbiter's quiet spell of 64 cycles is observed at the fetcher's port rather than
  taken from its state. The former page at the clock budget (219 placements) would
  now be refused for its finish figure; the case generator builds a 195-placement
  page at the same budget instead.
- The scheduler testbench checks the finish figure only in its timed scenarios, whose
  memory follows the figure's burst timing and whose lanes take a word every cycle.
  Its other scenarios use a slower random memory and print their margins without a
  check, and several overrun (by up to 7,578 cycles). The one-page timed scenarios,
  aborted fetches aside, also check that every band is measured and that each finish
  is reported for the band that every lane has just ended.
- The fetcher's wait for the previous placement's descriptors matters only after a
  placement with an empty line block, so the scheduler testbench reaches it with
  hollow placements. No decoder lane or top-level scenario has run an empty line block.
- The case `budget_all` reaches the placement and lane cycle budgets in one band but
  not the byte or clock budgets (97,132 bytes and 59,909 clocks), because the finish
  figure passes 54,000 cycles first in every mix its generator tries. The
  specification gives no bound for a fetch stop; the stop's length of about 1,610
  cycles with ready lanes is counted from the RTL.
- The line sequencer waits 16 clocks after a band's hand-over so that a late corrupt
  report still spoils it (IR-2). The spoil unit testbench measures ten reports in one
  clock at the sequencer's input 12 clocks after they are raised, 10 clocks inside the
  bound of 22. At the top level, `last_band` raises eight lane reports in one clock
  on a page's last band, the nearest 3 clocks before its lane's end marker, and the
  spoil reaches the sequencer 11 clocks after them (3899a1d). Ten reports in one clock, with the fetcher's spoil and
  a HyperRAM error, are raised at the spoil unit only. A spoil that was still queued
  when a page's last band left the lanes used to be dropped, and one of two status
  reports leaving in one clock was lost (IR-5). Both are fixed. `last_band` fails on
  the spoil unit as it was before 35f04e1 (lines 16 to 23 unflagged, 43 errors), so
  the first part is checked at the top level too; the second part, a lane's first
  report in the clock of the fetcher's report of the other page, is checked at the
  spoil unit only. The top-level check that no spoil reaches the sequencer after its
  band was taken accepts a spoil in the hand-over clock, one clock later than the
  bound (read from the RTL).
- A link reset is announced to the link side, which closes its ports on a core edge
  and acknowledges before the link reset asserts. Between the close and the reset the
  framer can still finish a frame whose rows are already in its FIFO; that line is then
  treated as cut. This is read from the RTL, not simulated. The link side alone has
  been timed out of context on seeds 1 and 2 only, and `tb/link` builds only the right
  side.
- A trigger dropped with four lines held loses its line. When that line is a page's
  last, the page ends without a last-line frame; this is read from the RTL and not
  simulated.
- The late_line scenario makes a line late by holding the HyperRAM clock for 1.25 ms,
  which stands in for a slow band fetch and is not a device behaviour.
- In paint_order on bc92983 the finish monitor reported bands 500 to 503, the first
  four empty bands after the panel, at 2,086 cycles against their figure of 1,578, so
  the full case fails although every line matched and none was late. The monitor
  keeps walk starts in an 8-entry queue and drops a start when it is full, so once the
  walker is more than eight bands ahead, a band's finish is reported with the number
  and figure of a later band, and some bands are not measured (141 of 1,024 in
  paint_order). The four overruns are the finishes of the busy bands 496 to 499,
  within their own figures of 5,454 and 5,470. That offset of four is inferred, not
  traced, in the full run. The same pairing is traced in the scheduler testbench
  (`paint_order_paced`) and in the top-level run `paint_order_216` (band 9, 3,686
  cycles against the last band's 1,578), both listed known misses. On such pages the
  monitor can neither confirm nor refute a band's figure, near the 54,000-cycle limit
  included. The RTL is not yet changed. The object stream under the whole dense page
  (`full_pause_dense`) has not been run, and the full cases have not been run on the
  RTL after bc92983.
- The subsystem's integration file waives the unused-signal lint for unit status
  outputs that no register maps.
- The SRAM wrappers scramble idle read data in simulation only
  (`RME_SRAM_SCRAMBLE_IDLE`), so nothing checks the silicon macros' own behaviour after
  a clock without a read.
- Pad timing is not checked by nextpnr; the interface budgets in
  doc/timing_budgets.rst rest on assumed figures.
- Line coverage is 97.1% (5a18058, `runs/coverage.rst`) and 97.2% with the
  closed-eye run (2e33d9e), counted by Verilator's line points, which leave
  continuous assignments unmeasured. `fpga/rme_top.v` and the three PHY wrappers are
  excluded because they instantiate device primitives, and the Icarus runs add no
  data. The four-state run of the whole design covers the power-up reset with quiet
  inputs only, with no download, page, register access or reset of one domain. Icarus
  turns an unknown `if` or `case` condition into a known branch, so the run shows
  that the checked pins and handshakes stay known, not that every register does.
- The netlist smoke test runs only `clean` on `short`, without the silicon time, the
  band finish, walk start and corrupt margin checks, which read the RTL hierarchy,
  and with LUT4 and DP16KD models of the testbench's own (`runs/netlist_smoke.rst`).
  It takes about 31 minutes, so it is not part of `make ci`.
