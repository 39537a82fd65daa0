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
decided something under `runs/` (start with `runs/README.rst`). The host software,
a Python package and the `rme-host` tool for downloads, print jobs, registers and
trace capture, is under `host/` (`doc/host_software.rst`, and `doc/bringup.rst` for
the first checks on a board).

Release 2.0 is commit 84d4040. It is release 1.1 (929aae4) with spot-color
knockout groups, two routing levers, the top-level tests that release 1.1 lacked and
the fix of status event 5, on the pins and clock constraints of release 1.1. Its
release run was made from a clean clone of that commit into an empty build folder
(`.ci/run`, `make full` with all four seeds and every full-size case, `make
coverage`, `make netlist-smoke` and `make model`, record
`runs/release_run_84d4040.rst`), and the figures below come from it unless the row
names another commit. The release notes are in `doc/release_notes.rst`, with those
of releases 1.1 and 1.0 (77c7327). Commits after 84d4040 on this line are not part of
the release; they are listed at the end of this file.

## Building and testing

You need Yosys 0.69 (with read_slang), sby with yosys-abc and yices, nextpnr-ecp5
0.11 with ecppack, Verilator 5.046, Icarus 13, g++ 12, cmake and python3, and rumur
from Debian for the protocol models. `.ci/run` installs the Debian packages it uses
and runs the test command:

    make -j4 ci

It lints every RTL and wrapper file, traces every asynchronous reset of the
prototype core to a source of the flip-flop's own clock (`make reset-domains`),
checks the pin plan against the LPF and the device database, builds the model and runs its tests (among them the check that
every release 1.1 case still expands byte for byte as in 929aae4), runs every unit
testbench (with the clear cases of the decoder lane, the spot bands of the merge
unit and the spot scenarios of the scheduler), an sby proof that no failed CRC ends a
cleared color in the token decoder, the 71 top-level short scenarios (eleven of them
on spot pages and one a smoke run of the socket mode, with `ten_reports` and
`drift_lane` as listed known misses) and a four-state run of `rme_top` in Icarus with
the HyperRAM bus released at CS# rise, synthesizes and packs the whole design, applies the table of
held band RAM locations to the packed netlist, and checks that each of the 17 planted
bugs in `tests/planted_bugs.csv` is caught. Rows 6 to 11 were drawn from the lines
that the knockout groups changed in the decoder and scheduler, row 12 from the
token decoder line changed after release 2.0, rows 13 and 14 from the lines of
the pulse synchronizer and the fetcher changed after f9b8c47, rows 15 and 16 from
the lines of the reset controller and the trace capture changed after fe57c6d, and row
17 from the lines of the directory and the HyperRAM controller changed after afac201.
Last, it runs the host package's unit
tests, the check of its register and probe tables against the documents, its import
check with the pinned pyftdi, six co-simulation runs of the host software against the
RTL and its two planted faults (`make -C host ci`, about 4 minutes on 4 cores, after
`.ci/run` has made `build/host-venv`).

To build the bitstream, run the full place and route (`fpga/flow/full_run.sh
build/flow`, part of `make full`). It synthesizes once, places and routes seeds 1 to
4 side by side and packs the committed seed 1 into `build/flow/rme_top.bit`. On a
checkout of 84d4040 with the tools named above the file must match the checksum in
the release notes. The run holds the band store's 64 block RAMs at the locations of
`fpga/flow/ram_bels.txt` on every seed (`FLOW_RAMLOCK=off` leaves them free).

| Target | What it does | Time |
|---|---|---|
| `make full` | The full-size cases (dense, paint_order, masked256, mask_edges, spot_dense, spot_edges and spot_masked256_4to1) and the object stream under the whole dense page in the top-level testbench (eight runs, five at a time on a profile-guided simulator), beside place and route on seeds 1 to 4 with timing, crossing and placement reports, outside CI | 1 h 42 min with all eight runs at once (`FULL_JOBS=8`) and 28 to 43 min a seed on a shared machine (full run of acf48ca); 1 h 25 min for the seven runs of the release 2.0 run and 29 to 35 min a seed (`FULL_JOBS=7`, 11 cores); 4-hour limit a seed |
| `make model` | Both Murphi models and their variants with rumur, outside CI | 4 min |
| `make coverage` | Every unit testbench and the short top-level scenarios with Verilator line coverage, against 90%, outside CI | 35 min on 2 cores |
| `make netlist-smoke` | The top-level `clean` scenario on the synthesized `rme_prototype`, outside CI | 19 min |
| `make utilisation` | Cells of every unit from a synthesis with the hierarchy kept, beside the estimates, from the routed netlist of a full run's seed (`PLACED=`, `doc/utilisation.rst`) | 10 min, most of it the hierarchical synthesis |
| `make congestion SEED=n` | Router2 heatmaps of one seed and the overuse by unit, outside CI | 90 min |
| `make -C tb/bandstore compare` | The band store against that of release 1.1 (929aae4, taken from git), cycle for cycle on random requests, and a Yosys equivalence proof of the line sequencer against release 1.1's, outside CI | 4 min |
| `make -C tb/top socket_check` | The top-level testbench in socket mode against a minimal host of its own: a download with a dropped frame, a usb reset mid-command, a trace read-out against the probe record, three cases printed in turn, a register time-out, a core reset mid-page, and one run that must fail (`tb/top/README.rst`, section Socket mode), outside CI | 4 min on 3 cores (ac3b06b) |
| `make -C tb/lib reset_equiv` | sby proof that every copy of the core reset's last stage asserts and releases with release 1.1's synchronizer, outside CI | 10 s |
| `make cases` | Expands the full-size test cases from their manifests | 1 min |
| `make -C host transcripts` | The host tool against the top-level testbench in socket mode: the bring-up commands and the short case printed with a trace, and `budget_over` refused page by page, each run passing only when the testbench passes (transcripts in `doc/host_software.rst` and `doc/bringup.rst`) | 4 min on 2 cores, after `make -C tb/top socket_build` |
| `make -C host rate` | The download sender's frame rate over a veth pair in a network namespace of its own, as root (`runs/host_sender_rate.rst`) | 10 s |

## Status

Each row names the commit and run its figures come from: the release run of 84d4040
(release 2.0), or the full run of acf48ca, the main line's RTL since the mends of
the faults found on f9b8c47, fe57c6d and afac201, which is not a release.
The out-of-context figures of each unit are in the records under `runs/`.

| Target of the requirements | Status | Figure | Commit, record |
|---|---|---|---|
| About 50,000 LUTs | not met | 73,643 slice logic cells (88.0%), 52,922 LUT4, 6,547 CCU2C, 37,409 FF, 628 DPR16X4, 140 DP16KD; placed cells by unit on seed 1: scheduler 14,997 against 3,000, band store and sequencer 8,182 against 1,800, decoder lanes 23,664 against 20,800, MAC with the download engine 5,600 against 3,000, merge units 12,820 against 11,200 (72,457 on release 2.0) | acf48ca, full run, `doc/utilisation.rst` |
| Spot-color knockout groups, line for line | met | ten spot scenarios in CI (three refusals, `spot_last`, `spot_bank_reuse`, `spot_corrupt`, `spot_masked256_worst`, `spot_mixed` and two resets) all passed; full-size `spot_dense` at 7,375 lines a second passed with every line equal to the model and a smallest finish margin of 23,939 cycles over 1,024 of 1,024 bands, `spot_edges` with 3,149 cycles over 128 of 128 bands and `spot_masked256_4to1` with 5,846 cycles over 256 of 256 bands (acf48ca; 23,577 and 2,945 on 84d4040); every release 1.1 case expands byte for byte as in 929aae4 (`release_identity`, in CI) | acf48ca, `runs/full_run_acf48ca.rst`; 84d4040, `runs/release_run_84d4040.rst` |
| Spot-color change under a tenth more logic (at most 7,208 cells over 72,082) | met | 72,457 placed logic cells, 375 more than the 72,082 of 929aae4, the routing levers included; out of context the change added 150 logic cells to the scheduler and 46 to each decoder lane, and the levers gave 72,160 cells on 93878f9 | 84d4040, `doc/utilisation.rst`; `runs/scheduler_groups_ooc.rst`, `runs/decoder_ooc.md`, `runs/routing_levers_93878f9.rst` |
| Core at 50 MHz, every interface at full rate | met on all four seeds | core 60.17, 57.35, 63.05 and 60.38 MHz (50); hyperram 132.93 to 149.10 (100); link_left 138.70 to 149.37 and link_right 128.49 to 146.84 (100); eth_tx 165.10 to 179.89 and eth_rx 133.51 to 149.05 (125); usb 128.63 to 141.24 (60); 0 hold violations; 30 crossings within bounds on each seed | acf48ca, `runs/full_run_acf48ca.rst` |
| Routing on every seed within the flow's 4-hour limit | met | seeds 1 to 4 in 28, 30, 43 and 31 min of nextpnr with the band RAMs held on a shared machine, and the committed seed 1 was packed; release 2.0 took 29 to 35 min | acf48ca, `runs/full_run_acf48ca.rst`; 84d4040 |
| 7,375 lines a second with four layers over every pixel, line for line | met | dense, paint_order, masked256 and mask_edges match every line, every band measured against its own figure and within it (smallest margins 19,340, 1,712, 5,611 and 3,011 cycles) | acf48ca, `runs/full_run_acf48ca.rst` |
| Each line within one line period | met | at most 14.19 us prototype (limit 135.59), 14.064 us silicon (limit 16.95) over every line of the eight full-size runs | acf48ca |
| Downloads at the wire rate when idle | met | 115.8 MB/s of object data, 98.5% of the wire's 117.52 MB/s for the stream (`idle_stream`, in CI) | 84d4040 |
| Downloads beside a printing page | floor met | 84.1 MB/s under dense's first 64 lines (`medium_pause_dense`, in CI) and 72.1 MB/s under the whole page (`full_pause_dense`) against the derived 66.5 MB/s floor | acf48ca; the long-wait bound in `runs/long_wait_bound.rst` (84d4040) |
| Corrupt tiles flagged, memory stalls, dropped frames, resets mid-page, dropped triggers | met except the listed misses | 69 of the 71 top-level scenarios pass in CI, with `ten_reports` and `drift_lane` the listed known misses; the faults found on f9b8c47, fe57c6d and afac201 mended, each with a test in CI that failed there (review rows TR-1 to TR-9, RC-1 to RC-7 and RC-10); a core reset after the directory's clear of a lost array has ended can still leave the host without the report (RC-11, open) | acf48ca; 5bc482c |
| Lost PHY clock or link mid-page | met | RXC lost for 30 us and 2 ms and the PHY link lost mid-page, the page finished from the cache (`rxc_short`, `rxc_long`, `link_lost`, in CI), all three passed | 84d4040 |
| HyperRAM capture over drift | met in simulation | drift_hop, drift_swing and drift_lane in CI (at most 1,362 clocks held in a band against 2,374); 400 ps across the budget pages with one slot hop each (1,246 to 1,327 clocks held) on 2ea6ae7, before the arbiter's second write | 84d4040; 2ea6ae7, `runs/toptb_drift.rst` |
| Protocol models | met | 11 of 11 runs passed, the variants without the RR-3 rule and with an object end in the window failing as they must; the models have no array loss (RC-15) | d6ba0a8, `doc/protocol_models.rst` |
| Every port with its pin and I/O standard | met | the LPF of release 1.1, unchanged (`git diff 929aae4 acf48ca -- fpga/rme_top.lpf` is empty); the pin plan generated from it and compared in `make pins`, which passes on acf48ca | acf48ca, `doc/pin_plan.rst` |
| 90% line coverage | met | 97.8% of 6,272 RTL lines over every unit testbench and the 71 short top-level scenarios | 5bc482c (the RTL of acf48ca), `runs/full_run_acf48ca.rst` |
| Smoke test on the netlist | met | `clean` on the synthesized `rme_prototype` of d6ba0a8 (the RTL of acf48ca) passed, its 16 lines compared with the model | d6ba0a8, `runs/full_run_acf48ca.rst` |
| No unknown control output after reset (Icarus) | met | power-up, nine register accesses, a 64-byte download and a link_left reset with no control pin or handshake unknown (in CI), passed; after the release the run also prints the short case's page on both link sides against the model and resets the core (7e18da3, `tb/xprop/README.rst`) | 84d4040, `runs/four_state.rst` |
| Host software against the RTL (register bus, downloads, print jobs, trace capture) | met in co-simulation | 65 unit tests; 6 of 6 co-simulation runs (`short` twice and `back_to_back`, a register time-out answered late, a core reset mid-page, a trace of 8,192 samples equal to the testbench's probe record, `budget_over` and `starved_lane` through `rme-host`) in 3 min 47 s; both planted faults caught; the FT232H and raw socket transports not run on a board | d0ecaca, `doc/host_tests.rst` |
| CI near twenty minutes | met | `.ci/run` on a clean checkout with an empty HOME passed in 15 min 31 s beside the full-size cases of `make full`, `make coverage` and other simulations, at a load of about 10 to 16, and in 13 min 48 s alone | 5bc482c; dea4f2d |

## Known issues

### Targets not met

- **Area.** The design fills 88.0% of the slice logic cells on acf48ca (86.6% on
  release 2.0) against the estimate of about 50,000 LUTs. The mends after f9b8c47
  added 1,158 cells on 2232eb7, 707 of them in the reset handshake of the clock
  crossings and the counting pulse synchronizers, the flat synthesis of 89de0ea came
  out 160 placed cells smaller again, and that of acf48ca 210 larger, with three
  flip-flops more and no more logic in the hierarchical count (Utilisation). The aim of 78%
  (about 65,200 cells) for the spot-color change stays missed. Three reductions were
  made and recorded, each worth under 500 cells: the merge pipeline's join test
  (`runs/merge_area.rst`), the finish monitor (`runs/scheduler_area.rst`) and the line
  sequencer (`runs/bandstore_area.rst`). The band store's per-color read select added
  324 cells for the routing. The largest overruns are the scheduler's fetcher and the
  band store's selection around its 64 RAMs, which is already near its floor with one
  RAM per color line. One merge pipeline per band line for all four colors would cut
  the merge units but changes their ports, so it needs an architecture review first.
- **Units out of context.** On 89de0ea the MAC alone reached 168.41, 157.65, 159.67
  and 164.72 MHz on seeds 1 to 4 against the aim of 167 MHz, a third above its
  125 MHz clock, through the receive FIFO's push into the write pointer's carry chain
  (163.77 MHz on seed 2 only, on 2232eb7). The HyperRAM controller reached 130.68 MHz
  on seed 1 against 133 through the training's `gap_sum` carry chain, and 133.12 on
  seed 2 (`runs/reset_plan_mends_ooc.rst`). On 4fc8321 it reached 131.53 MHz on seed
  1 through the command FIFO's head and 140.67 on seed 2 (`runs/lost_clear_ooc.rst`).
  None of these paths is in logic that the mends changed, and the whole design met
  125 and 100 MHz on every seed. The paths were not shortened, because that is work
  apart from the mends and needs its own full run.
- **Known misses in CI.** `ten_reports` in `make -C tb/top ci`: the top level raises
  at most eight of the spoil unit's ten sources in one clock, because a HyperRAM read
  error reaches the spoil unit only through the fetcher, which has finished the band's
  reads by then, and the array-lost spoil needs a start-up (review row IR-15).
  `drift_lane` in `make -C tb/top ci`: with the HyperRAM read hold the capture phase
  goes past the last tap and hops before the drift starts, so the scenario's hop in
  band 2 of the lane cycle budget page no longer happens at its start delay of
  32.44 ns (`tb/top/README.rst`, Known misses). The failure is the scenario's own
  check that a hop falls while page 1 prints, not a design check. `drift_lane_late`,
  the same run started 20 ps further from the tap end, hops while page 1 prints and
  passes in CI.
- **Known misses outside CI.** `make -C tb/hyperram hop_past_range`: a slot hop that
  takes the read latency past 11 beats breaks bursts at doubled latency, outside the
  assumed round trip. `make -C tb/top drift_sparse`: on a page with few reads the
  capture phase stops at the last tap until the hop, at 340 times the assumed drift
  rate (review row IR-11).

### Limits of the reset plan's mends

The faults of the reset plan (review rows RC-1 to RC-5) and of the band registers
after a walker's budget difference (TR-9) are mended, each with a test in CI that
failed on fe57c6d. What those tests leave out:

- `make -C tb/hyperram board_reset` drives the HyperRAM device model from the
  controller's side of the PHY, so the PHY's input cells are not in the read path,
  and the upper-left PLL's clocks keep running through its loss of lock. The 80 ns
  between the hyperram hold and the divider stop is checked only against the
  behavioural models of the output gearing.
- The lost-array level relies on its register's initial value in the prototype. In
  silicon it can come up set and add a second report at power-up.
- `pulse_sync_skew`, `event_counter_skew` and `trace_settings_usb_reset` model a
  synchronizer stage that resolves one edge late, bit by bit, and nothing longer or
  any routed skew between bits. The event counter run covers the receive counters
  at small counts only. The pulse check cannot tell pulses apart, so a lost pulse
  can hide behind one in flight in the same reset window.
- The pulse synchronizer's re-hold of three source clocks needs every destination
  clock to be less than four times as fast as its source clock, which holds for its
  three uses (usb to ref, usb to core, hyperram to core).
- If the array is lost in the clock in which the walker finds a budget difference,
  the fetcher's reason-4 request takes the place of its reason-3 request; the spoil
  unit's own lost-array path still spoils the page. No test has that coincidence.

### Limits of the mends of the lost-array report

The lost-array report across a core reset (review rows RC-6, RC-7 and RC-10) is
mended, with `lost_array_core_reset` and `make -C tb/hyperram lost_clear` in CI, which
failed on afac201, 4fc8321 or 1a5eaf9. What is left:

- The directory's mark lasts only as long as its clear, 2,052 core clocks after the
  report. A core reset after the clear has ended, with the status frame of event 4
  lost and EVENTS not yet read, leaves the host without any report of the loss, so
  it takes its objects for resident and its pages wait for them (RC-11, open).
  Closing it needs a record of the loss that a core reset keeps until the host
  clears EVENTS bit 4.
- The host software's print job reads EVENTS only for bit 5 and skips the event
  frames that arrive during its first download, so a loss then, or an event 4 frame
  lost to an eth_tx reset, is never acted on (RC-9, open).
- The Murphi models have no array loss, clear walk or mark (RC-15, open).
- In every round of both tests the directory takes the repeated report and the
  found mark at the same edge, so the term of `clear_started` that ignores a request
  while a clear runs is reached only by the bench's added clear request. No test
  runs the lost-array crossing with a late-resolving synchronizer stage.
- The scenario's core resets land on ref edges, so one run reaches about half of
  each core clock against the pulse's edge, and the offsets covered depend on the
  seed (CI runs seed 1, which covers every 20 ns bin from 20 ns before to 140 ns
  after it). Its three late rounds land within a ref clock of 1, 20 and 40 us, and
  none falls in the last 50 clocks of the clear.

### Outcomes not simulated or checks not run on the release

- The lane never had to skip a clear. In every run the lane sent every clear of a
  placement with a corrupt tile line, which the specification allows, because such
  clears only write a band that goes out blank. The token decoder's test that kept a
  failed CRC from cancelling a cleared color (`!line_clear`) was never reached and was
  removed after release 2.0. `make formal` proves, for the token decoder alone, that no
  failed CRC ends a cleared color (`runs/decoder_clear_guard.md`).
- `spot_masked256` runs at full size only in the model (CTest), and its worst band in
  CI. The masked spot design case at exactly 4:1, `spot_masked256_4to1`, runs at the
  top level in full (see After release 2.0).
- The model cannot know the length a page was queued with (PAGE_BYTES), so a page
  longer than that is refused by the scheduler and not by the model. The scheduler
  testbench's `page_over_size` covers it with its own expectation.
- The lane's cycles on clears behind merge backpressure and a slow fetcher are
  measured in the lane alone, against a model of the merge pipeline's ready that is
  compared with the pipeline itself (`runs/decoder_clear_stalls.md`). A merge pipeline
  holds a lane for at most one cycle per tile-line slot and 3 cycles at a band start,
  which the cost absorbs, and a slow fetcher stays within the finish figure. A merge
  side slower than that would not be covered by the finish figure (up to 341 cycles
  over it with ready in 3 of 4 cycles, seeds 1 to 3). With single words every
  fourth cycle the lane's busy counter exceeds the cost by up to 535 cycles, because
  it counts each word's read latency, so such runs are held to the finish figure
  only. The scheduler testbench's lanes are stubs, so clears in a spoiled band are
  left to the top-level scenarios.
- Neither routing lever is shown to help. With per-color copies of the sequencer's
  address registers and six copies of the core reset's last stage, every seed of
  93878f9 routed within 28 minutes of router1 and every seed of the release 84d4040
  within 35 minutes, but on 006a6b3, with the same logic, three seeds went through the
  router's slow phase again and seed 3 was still routing after 70 minutes. The spread
  between seeds is as large as the difference between variants, and router2 was not
  run after the levers, so it is not measured whether the core reset and the
  sequencer's addresses are still the most overused nets
  (`runs/routing_levers_93878f9.rst`, `runs/routing_congestion.rst`). Router2 has not
  converged on any netlist tried. A router2 run of 4483d82 after the release (seed 1,
  band RAMs free) no longer has the core reset at the top, its six copies sharing the
  overuse, while the sequencer's address bits are still 8 of the 20 most overused
  nets and the two worst nets belong to link_left
  (`runs/release_2_1_ooc_congestion.rst`).
- No region holds a head link side next to its bank. The link side regions were
  taken out of the flow after release 1.1, because they could not be combined with
  the held band RAMs and `make place` with them did not finish on the release 1.0
  netlist (`doc/floorplan.rst`, section Link side regions, withdrawn). Each seed's
  link clocks therefore depend on where it places the sides.
- The netlist smoke test runs only `clean`, without the checks that read the RTL
  hierarchy.
- The per-color band store was compared with the previous band store by random
  simulation (three seeds of 50,000 clocks, `make -C tb/bandstore compare`), not by a
  formal equivalence proof; the unit, top-level and full-size runs pass on it. The
  line sequencer and the core reset copies are proved equal to release 1.1, with
  the asynchronous resets modelled as synchronous to the clock (`async2sync`). Since
  38a0a40 the release 1.1 sequencer is given the STATUS bit 5 flag before the proof,
  and since 9bd3d62 the print enable gate on its top-of-form edge, so the proof does
  not check either (`status_printing` and `enable_form_high` do). Since 7270fc6 the
  proof holds `array_lost` and the sequencer's lost-array marks low, so the spoil of
  a merged page at a lost array is checked by `lost_array_merged` only.
- With the tracking allowance taken out of every finish figure the budget pages still
  finish 3,736 cycles inside them, so the finish check cannot confirm the allowance;
  the per-band hold check stands in (`runs/toptb_drift.rst`).
- Ten simultaneous spoil sources are raised at the spoil unit only. The HyperRAM
  model fails chosen reads, but the top level still reaches eight sources in one
  clock naturally (`ten_reports`, a known miss) and nine with the fetcher's spoil
  written into its registers (`reports_with_fetch_spoil`).
- A HyperRAM burst that the device cuts short can deliver undriven words without
  `rd_error`, each 32-bit word passing the strobe check one time in sixteen, so the
  lanes' CRC-8 and the header and mask CRC-32 are the only check on them (review row
  IR-16, `doc/hyperram.rst`).
- A trigger in the very clock that an owed last line is queued, and a first trigger
  in the clock the sequencer takes the first band, are not run.
- The case `budget_all` reaches the placement and lane budgets but not the byte and
  clock budgets in one band. Each budget is met exactly in a band of its own that
  prints (`budget_limit`, `finish_limit`), and the byte budget can only be passed by
  4 bytes, so `budget_over` refuses 131,076 (`tests/cases/README.rst`). Empty line
  blocks run at the top level (`empty_blocks`) and in the scheduler testbench, not
  in the decoder lane testbench. `empty_blocks` catches a fetcher without the
  cost-walk half of its wait before a header but not one without the descriptor
  half, which only the scheduler testbench's slow lanes reach.
- The download model's checked run allows one core reset before the host finishes;
  the one-frame run keeps any number (`doc/protocol_models.rst`).
- The four-state run covers power-up, register accesses, the download of the short
  case, its page printed to the last line on both link sides and compared with the
  model's lines, and resets of link_left and of the core, but no other case, fault,
  domain reset or the real line rate (`tb/xprop/README.rst`).
- Every HyperRAM read now holds CS# low for ceil(R / 2) + 1 clocks after its last data
  clock, one clock more than the controller's own clock needs. The four-state run
  (R = 10, no board delay) also passed with a hold of one clock, so the pins need
  less, but that rests on one round trip and on behavioural PHY models, and the hold
  was not shortened (`runs/hyperram_read_hold.rst`). After a slot hop the hold follows
  the round trip in use, not the one measured at start-up.
- The long-wait bound of 538 clocks (a 128-word read let in behind a burst in flight)
  is never reached in a run: the controller testbench's probe stream is writes only,
  whose bound stays 531 + 8 clocks, and that is what it checks.
- The requirements' 140 MB/s at 70% efficiency does not hold for every burst mix that
  printing issues at the read cost of 26 clocks: band 1 of `masked256_worst` and
  `spot_masked256_worst` (775 bursts of 80,212 bytes, at the model's compression)
  reads at 66.6% (73.1% at 19 clocks). That band uses 55.5% of its period and stays
  within the clock budget, so nothing is refused or late, and every design band at
  4:1 stays above 70% (`doc/sizes_and_margins.rst`).
- The clock budget of 81,355 is odd and every band's clock figure is now even, so no
  real band can sit exactly at it: `budget_limit` page 5 is at 81,354 and `budget_over`
  page 5 at 81,356. The boundary itself is reached only by rewritten table entries
  (model unit test and scheduler testbench).
- The host software's FT232H and raw socket transports have not run against a board
  or a PHY; CI only imports them. The co-simulation runs use a 50 us FT232H latency
  timer except `stall`, which uses the device's 1 ms, and the testbench takes one
  connection per run, so only `budget_over` and `starved_lane` go through the
  `rme-host` tool (`doc/host_tests.rst`). The sender's rate was measured over a veth
  pair only, where it is bound by its own 8 to 9 us of cpu a frame
  (`runs/host_sender_rate.rst`).
- The floorplan picture (`scripts/placement_png.py`) and the congestion report by unit
  (`scripts/congestion_report.py`) still give a cell the unit of its name, which
  Yosys' autoname can carry from a neighbour, so their counts by unit were not
  recounted with the rule of `make utilisation`.

- The fetcher's deadlock (review row TR-1) is tested in the scheduler testbench, with
  stub lanes, by spoils swept across a band end, not by a top-level scenario.
- A mask chunk fault that the fetcher finds (a non-zero bit in word 0 [31:20]) is
  reported with source 8 by the device and with the lane of the page line by the
  model, so the top-level checks would fail such a report. No scenario has one;
  `mask_band_ahead` uses a run fault that a lane finds.
- The spoil unit takes the band of a lost array from a register of the slowest band,
  which lags the lanes by a cycle or two, so a loss in the clock that the lanes end a
  band is charged to the band just merged (2 of 3,400 offsets in a scratch run of the
  scheduler testbench, before and after the mends). The line sequencer records the
  spoil of a merged page at least two clocks after the loss, so a line can start in
  between, and a loss one clock after a page's first trigger spoils from line 1.
- `lost_array_merged` loses the array behind pages waiting for top-of-form. A page
  printing when the array is lost was run only in a scratch line sequencer testbench.
  `doubled_latency_status` doubles every burst from power-up, so it does not check
  that HYPERRAM_STATUS bit 2 is clear before the first doubled burst.
- The pulse synchronizer testbench follows the source's held count inside the
  design, so it is tied to that implementation. No testbench resets both sides of the
  Ethernet frame FIFO together; `tb/lib` does it for `rme_async_fifo`, which uses the
  same handshake.

### Unchecked until a board is at hand

- DQ and RWDS use IDDRX2F and ODDRX2F on one pin, which nextpnr packs with an
  unofficial-mode warning (RR-5). The capture tracking's 305 ps of DQ margin rests on
  assumed device, board and FPGA figures (`doc/hyperram.rst`).
- nextpnr does not time the pads. The budgets of the RGMII receive window, the FT232H
  input hold and the LVDS pair skew rest on assumed figures, each with its source and
  the board measurement that checks it (`doc/timing_budgets.rst`).
- The SRAM wrappers scramble idle read data in simulation only, so nothing checks
  the silicon macros' own behaviour after a clock without a read.

## Main line after release 2.0

These commits on the main line are not part of release 2.0. They carry the work
planned for release 2.1: the HyperRAM read end, the read cost at R = 11 through the
specification, the model and admission, the model's refusal order, STATUS bit 5, the
token decoder's CRC cancel and the host software. They also mend eight faults that
top-level simulations driven at the pins found on f9b8c47 (review rows TR-1 to TR-8):
the fetcher's deadlock when a spoil from outside lands as a band ends, the band a lane
report is charged to, the fetcher's verdict on a voided mask chunk, the spoil of merged
pages when the array is lost, the band registers after a reason-4 spoil,
HYPERRAM_STATUS bit 2, the top-of-form gate, and the reset crossing, where a domain's
reset cleared another domain's registers between their clock edges. They mend the five
faults that a review of the changed reset plan found (RC-1 to RC-5: the HyperRAM
divider stopping with CS# low at a board reset or a loss of lock, a pulse lost at a
late-resolving destination reset, the lost-array report dropped by a core reset,
counts and trace settings changing in one step at a foreign reset, and a trace arm
and force arriving together) and the band registers after a budget difference that
the walker finds (TR-9), which top-level simulations found on fe57c6d with RC-1 and
RC-5 again. Last, they mend the lost-array report across a core reset, which
top-level simulations found on afac201 (RC-6) and two reviews of its mend found
incomplete (RC-7, RC-10): the directory's clear lost when the core reset came just
after the report, and the host left without EVENTS bit 4 or event 4 when it came
later. The RTL changed in the HyperRAM sequencer (b8c7b15), the admission clock
budget (9b142e4), the token decoder's CRC cancel (84c2679), STATUS bit 5 (38a0a40)
and the mends (4b19736 to 621bb38, 77d7abe to eb79c63 and 4fc8321 to acf48ca,
listed below). The flow, the
LPF and the clock constraints are those of release 2.0 (`git diff 929aae4 --
fpga/rme_top.lpf` is empty), with the band RAMs held and both routing levers, so no
earlier layout fix was dropped. Release 2.1 has not been made.

A full run of commit acf48ca, which has every RTL change above, was made from a clean
clone on a machine shared with other work (load 7 to 17): `make full FULL_JOBS=8`,
with `.ci/run` (empty HOME, on 5bc482c, the RTL of acf48ca with the new tests),
`make coverage`, `make netlist-smoke` and `make model` in clean clones beside it.
Every part passed:

| Figure | acf48ca | 89de0ea | Release 2.0 (84d4040) |
|---|---|---|---|
| Seeds 1 to 4, core MHz (50) | 60.17, 57.35, 63.05, 60.38 | 56.91, 56.92, 59.11, 55.00 | 65.11, 63.33, 63.80, 66.48 |
| Every clock and hold met, 30 crossings bounded | yes, on all four seeds | yes, on all four seeds | yes |
| nextpnr wall time per seed | 28, 30, 43 and 31 min | 32, 72, 29 and 31 min | 29, 29, 31 and 35 min |
| Smallest finish margin: dense, paint_order, masked256, mask_edges, spot_dense, spot_edges, spot_masked256_4to1, pause_dense | 19,340, 1,712, 5,611, 3,011, 23,939, 3,149, 5,846, 19,148 (every line equal to the model) | the same | 18,968, 1,530, 4,709, 2,819, 23,577, 2,945, not run, 18,757 |
| Downloads under the whole dense page | 72.1 MB/s (floor 66.5) | 72.1 MB/s | 72.9 MB/s |
| Each line within one line period | at most 14.19 us (limit 135.59), 14.064 us silicon (limit 16.95) | the same | the same |
| Slice logic cells placed, seed 1 | 73,643 (88.0%) | 73,433 (87.8%) | 72,457 (86.6%) |
| Bitstream | 2,252,245 bytes, packed | 2,252,245 bytes | 2,252,245 bytes |
| `.ci/run`, empty HOME | passed in 15 min 31 s beside `make full` (71 top-level scenarios, `ten_reports` and `drift_lane` the listed misses, 17 planted bugs caught) | passed in 20 min 11 s | 12 min 22 s |
| `make coverage` | 97.8% of 6,272 lines, in 45 min 56 s (on 5bc482c) | 97.7% of 6,264 lines | 97.5% of 6,112 lines |
| `make netlist-smoke`, `make model` | `clean` passed on the netlist of d6ba0a8 (the RTL of acf48ca); model 11 of 11 passed | `clean` passed; model 11 of 11 | passed, 11 of 11 |

`make full` passed in 1 h 42 min (record `runs/full_run_acf48ca.rst`, placement
`runs/full_run_acf48ca_seed1.png`). The hand-off documents (clock and reset plan,
timing budgets, pin plan, floorplan, utilisation, sizes and margins) give this run's
figures beside those of earlier runs. The core clock met 50 MHz with 14 to 26% to
spare (10 to 18% on 89de0ea), its worst paths now starting at the fetcher's
`tag_last` and the arbiter's `order_head`. The mends add no logic there, so the gain
is put down to placement. A full run of 4fc8321 met every clock on every seed too
(core 58.63 to 61.33 MHz); its cases were stopped when a review found the host still
left without the report, and a run of 1a5eaf9 was stopped while placing. Out of
context the HyperRAM controller's clock fell short of a third above its clock on one
seed (`runs/lost_clear_ooc.rst`), as on 89de0ea.

| Commit | Change | Checked by |
|---|---|---|
| 1ce8e55, c8de078, 02ef896, dbc1226 | Hand-off documents, the release run record and the routing levers' record brought to the release; the pin plan's text in `scripts/check_pins.py` | `.ci/run` (`make pins` compares the pin plan) |
| 09a4b2b | The top-level stand-in takes the merge units' and line sequencer's reset copies, so `make -C tb/top DUT=stub` builds again | `make -C tb/top DUT=stub clean` passed |
| 7e18da3 | The four-state run prints the short case's page on both link sides, compares its frames with the model's lines and resets the core; `make -C tb/xprop early_release` was a listed known miss until the read end | `make xprop` in `.ci/run` |
| 84c2679, 93d184c, e1194a9 | The token decoder's CRC cancel without its clear test, with the sby proof `make formal` in CI; planted bug 12 drawn from the changed line | `make formal` passed and failed on four planted faults; `plant_bugs.py check --only 6 7 8 12` passed (`runs/decoder_clear_guard.md`); `.ci/run` on e1194a9 passed in 22 min 8 s at a machine load of 13 to 16, with `ten_reports` the listed miss |
| 99298a9 | Decoder lane cases on clears behind merge backpressure and a slow fetcher, and the merge ready model checked against the merge pipeline (`make -C tb/decoder merge-ready`) | `make -C tb/decoder test` and `mutants` (24 of 24) passed (`runs/decoder_clear_stalls.md`) |
| f99dd92, d2fc191 | The model admits in the specification's order (budgets before records) and gives every refusal its reason and band or record, which `queue.txt` carries on a line under each refused page and `release_identity` takes out by name; the top-level and scheduler testbenches check both event 5 arguments against the model's, and the case `refuse_order` has a page that fails a budget and a record (`runs/admission_refusal_order.rst`) | `make model-test`, `make -C tb/scheduler test` and `make -C tb/top ci` passed, `ten_reports` the listed miss |
| 38a0a40 | STATUS bit 5 is set from a page's top-of-form until its page-done, where it rose at admission; scenario `status_printing` | `status_printing` in `make -C tb/top ci`, `make -C tb/bandstore compare`, `make xprop` and `make synth` passed |
| 69bf228, 6770404 | `make utilisation` gives a cell the unit of its name only where Yosys' autoname did not carry the name from a neighbour, else of its source file, else of its neighbours; the placed cells by unit of 929aae4 and 84d4040 recounted (HyperRAM controller +10 and scheduler +58 between them, where the first count gave +2,322 and -1,390) | `make utilisation-test` in CI; the script on seed 1 of both commits rebuilt (`runs/utilisation_recount.rst`) |
| a95b73a, cbc23f8, 741f902 | `spot_masked256_4to1`, the masked spot design case with its objects at exactly 4:1, whose 85 worst bands have the derived finish figure of 51,997 cycles at the read cost (2,003 under the limit); the derivation of that band corrected to its 60-byte mask chunks (51,489 at 19 clocks a burst counted 92); `+admit_ms` for its 21,888-placement page | `case_spot_masked256_4to1_worst` in `make model-test`; `spot_masked256_4to1_worst` in `make -C tb/top ci` (41 s, band 1 in 38,184 cycles); the whole case passed at the top level on 741f902 (34 min) |
| b8c7b15, 109752c, e1d2868, f2d7747 | The HyperRAM read end: CS# held low with CK stopped for ceil(R / 2) + 1 clocks after every read's last data clock, 7 until R is measured, and the burst table and CS#-high-to-high-Z budget row (minimum 0) in `doc/hyperram.rst` | `make -C tb/hyperram test` (overhead 20 and 26 clocks at R = 11, 16 and 22 at R = 4); the controller's timing out of context on three seeds met 133 MHz (`runs/hyperram_read_hold.rst`) |
| 4bfcb5b, bfbec4e, 6d55739, 816e913 | The HyperRAM model releases DQ and RWDS at CS# rise in every run; the controller testbench fails any read word or training read that takes a beat after CS# rose and checks every hold (`bus_release`: R = 4 and 11, single and doubled latency, a hyperram reset in a read's hold); the four-state run releases the bus at CS# rise, so `early_release` is no longer a miss | the same checks fail on 26e79f8 (2,458 late beats at R = 4, start-up failure at R = 11, CR0 read unknown in the four-state run) and pass with the read end |
| 54b6cfe to 8c94564 | The read cost stated once in the specification at R = 11 (26 clocks a burst at doubled latency) and taken from there by the admission clock sum, the finish figure, the tracking allowance (2,724 clocks) and the long-wait bound (538); Sizes and margins re-derived; every case regenerated, `release_identity` naming the changed finish fields; `budget_limit`, `budget_over` and `finish_limit` rebuilt | `make model-test`, `make -C tb/scheduler test`; every committed case's changed words named by `release_identity` |
| 0646140, 7199641 | `drift_lane_late` (the lane budget drift run 20 ps further from the tap end) and `budget_limit_r11`, `finish_limit_r11` (the limit pages at an 11-beat round trip, checked at start-up) in CI | all three passed; `+expect_latency` fails on a wrong expectation |
| 1429ecd, 3668d26, ac3b06b | The top-level testbench's socket mode (the FT232H model and the PHY model's host side on two Unix sockets in lock step with a host program), the FT232H latency timer, `rme_host.sim`, `socket_smoke` in CI | `make -C tb/top socket_check` (five runs, one that must fail) passed on ac3b06b |
| 2094430 to db892d4 | The host software under `host/`: transports, host port client, generated register and probe tables, download sender, print jobs, trace capture, `rme-host`, the host software and bring-up guides | `make -C host test tables-check import-check` in CI; `tables-check` fails on an edited table |
| 9ba01c7 to 301053b | Host unit tests and six co-simulation runs against the RTL, written from the documents (`doc/host_tests.rst`), with planted faults in the sender and codec | `make -C host cosim mutants` in CI: 6 of 6 runs in 3 min 34 s on 4 cores, both planted faults caught |
| 4555049 to f6b17cb | Eleven statements of the documents corrected or completed (MAC_TX_FRAMES, DROPPED, engine frame destination, RESET# and CS# from configuration, `page_valid`, the reason 6 trigger row, the clear wait after a spoil from band b + 1, pins of two admitted pages, the walker's 256 placements, admission reason 1 offsets, a flush in the first CRC slot) | `make -C host tables-check` passed after the host tables were generated again |
| 4b19736 | The fetcher ends a band waiting in the router, spoiled, when a spoil from outside lands before its `band_go` (TR-1) | `make -C tb/scheduler test`: `late_report_*` and `late_lost_*` (8d7a854), 19 time-outs on f9b8c47, none now |
| 0db69db | A lane's report is charged to the band its decoder was working on (TR-2) | `mask_band_ahead` (0a080a7) in `make -C tb/top ci` |
| a13e318 | A voided mask chunk keeps the lanes' last descriptor word until the fetcher's verdict, and a failed mask word ends the chunk as a memory fault (TR-3) | `segment_band_1` and `mask_read_error` (0a080a7) |
| 7270fc6 | The line sequencer spoils a merged page with reason 3 from its first line not started when the array is lost (TR-4) | `lost_array_merged` (b119cfe); `make -C tb/bandstore compare` with `array_lost` held low (ea4a92a) |
| f11df21 | No band status for bands ended with band end words alone, so BAND_READS, BAND_BYTES and BAND_LANE_CYCLES keep the spoiled band's figures (TR-5) | `budget_spoil_registers` (b119cfe) |
| 02b8716 | HYPERRAM_STATUS bit 2 held until a core reset (TR-6) | `doubled_latency_status` (b119cfe) |
| 9bd3d62 | Print enable gates the synchronized top-of-form edge, not the pin (TR-7) | `enable_form_high` (b119cfe); `make -C tb/bandstore compare` with the gate given to the reference (2ee7155) |
| c9b5c03, 7520b9e, 621bb38, cb797f6 | Every register reset from its own domain only: closing requests 160 ns ahead of each domain reset, a busy flag and echo handshake in every async FIFO and the Ethernet frame FIFO, a pulse synchronizer with a Gray count and up to 15 held pulses, and `make reset-domains` in CI (TR-8) | `make reset-domains` (27 offenders on f9b8c47, none now); `make -C tb/lib test` (`fifo_reset_edges`, `pulse_sync`, `fifo_small`, `fifo_large`) and the edge checks of the hyperram, Ethernet and host testbenches (5e7f64e to 6b72932), each failing on f9b8c47 |
| 04d6980 | Planted bugs 13 and 14 from the changed lines of the pulse synchronizer and the fetcher | `plant_bugs.py check --only 13 14`: both caught |
| 0857651 to 6a642ad | The hand-off documents, the masked spot figures and the utilisation brought to the full run of 2232eb7; review rows TR-1 to TR-8 and RC-1 to RC-5 | documents only |
| 611323b | A testbench stand-in for `rme_sync_bit` whose first stage resolves a changed bit one edge late at random, bit by bit, so that two-state simulation shows a word taken as a value it never held | used by `pulse_sync_skew`, `event_counter_skew` and `trace_settings_usb_reset`, each failing on fe57c6d |
| 77d7abe | The HyperRAM divider stops only once the hyperram hold has been high for two ref clocks, so CS# goes high and CK low at the pins first; a loss of lock of the upper-left PLL pulses RESET# again and the start-up reports the array lost; the lost array crosses to the core as a level with a four-phase handshake (RC-1, RC-3) | `make -C tb/hyperram board_reset` (CS# low up to 101.3 us on fe57c6d) and `lost_report` (no report after a core reset 10 to 80 ns after the find on fe57c6d), both from 4cdfe8b, in CI |
| d4fea21 | The pulse synchronizer holds again the pulses of three source clocks and takes its echo through four stages; each Ethernet event counter keeps its count while its source domain closes (RC-2, RC-4) | `make -C tb/lib pulse_sync_skew` (20 of 24 runs failed on fe57c6d) and `make -C tb/ethernet event_counter_skew` (every seed read values never held on fe57c6d), from b21640a, in CI |
| c7af513 | Trace capture keeps a force four core clocks for an arm that follows, and holds its settings while the usb domain closes (RC-5, RC-4) | `make -C tb/host trace_arm_force`, `trace_settings_usb_reset` and the top-level `trace_arm_force` (b162bce), each failing on fe57c6d, in CI |
| eb79c63 | The fetcher gives a band status for a band that the walker finds over or under its budget, so the band registers hold that band's figures up to the find (TR-9) | `budget_places_registers` in `make -C tb/top ci` and the scheduler testbench's `budget_places_more` (aef53b5): band 0's 22, 6,768 and 2,584 on fe57c6d, 2, 64 and 0 now |
| 4b11445 | `link_reset_rows` turns the FT232H transmit stalls off too while it requests the link reset, because they moved its aim by up to 140 ns between printings | seeds 1 to 4 pass, the two printings within 22 ns |
| 3d8e3b6 | Planted bugs 15 and 16 from the changed lines of the reset controller and the trace capture | `plant_bugs.py check --only 15 16`: both caught |
| 9c22bdf | `plant_bugs.py check` runs the control runs and the planted copies three at a time (`--jobs`), each in its own tree | all 16 caught in 8 min 10 s; a row whose check cannot fail is reported as not caught; `.ci/run` passed in 16 min 27 s |
| 2fe9639 to d766d0a | The hand-off documents, the masked spot figures, the utilisation and review row SR brought to the full run of 89de0ea; the units out of context after the mends (`runs/reset_plan_mends_ooc.rst`) | documents only |
| 4fc8321 | The controller's core side acknowledges the lost array only after the directory has written the mark of its clear (`clear_marked`, `device_reset_kept`), 100 ns after the pulse rose, so a core reset before that gives the pulse and the clear again (RC-6) | `lost_array_core_reset` in `make -C tb/top ci` (3be99bb; 10 of 16 rounds left both objects resident on afac201 at seed 1) and `make -C tb/hyperram lost_clear` (1f4eed7; fails with the acknowledge ignoring the mark), in CI |
| 1a5eaf9, acf48ca | The directory reports the loss once for each clear walk it starts (`clear_started`), including one that a sweep resumes from the mark after a core reset, and EVENTS bit 4 and status event 4 follow that report alone (RC-7, RC-10); 1a5eaf9 first re-reported on the found mark beside the controller's report, which sent two event 4 frames | `lost_array_core_reset` (d8925a3: EVENTS 0x20 and no frame in 6 rounds on 4fc8321, two frames in one round on 1a5eaf9) and `lost_clear` (bd2d49b), in CI |
| 2738723, c296ee8 | Crossings counts the second-pulse window from the edge that raises the pulse; Resets of one domain tells the host when to read EVENTS bit 4 after a release and to download every object and page again after a loss, and gives the window after the clear in which a core reset loses the report; host register table regenerated; review rows RC-6 to RC-16 | `make -C host tables-check` |
| 83e97d5 | The directory and the HyperRAM controller out of context after the mends (`runs/lost_clear_ooc.rst`) | 145.41 and 142.63 MHz for the directory; the controller's hyperram clock 131.53 MHz on seed 1, a listed miss |
| 5bc482c | Planted bug 17 from the changed lines of the directory | `plant_bugs.py check --only 17`: caught |
| 03f62ed to fc8ed73 | The hand-off documents (timing budgets, clocks, pin plan with `scripts/check_pins.py`, floorplan, utilisation, sizes and margins) brought to the full run of acf48ca | `make pins` and `make -C host tables-check` |

The spot_dense and spot_edges full-size cases also passed alone on cf51b98, the spot
RTL before the routing levers (spot_dense in 1 h 36 min).
