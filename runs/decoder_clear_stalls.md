# Decoder lane clears behind merge backpressure and a slow fetcher

The lane cost of the specification (Lane cycle and HyperRAM figures) assumes that the
lane's input is always offered and that the merge units are always ready. These runs
measure the lane on clears when either is not so. The figures come from the decoder
lane testbench on 99298a9 (`make -C tb/decoder test`, seed 1), with seeds 2 and 3 run
by hand (`Vrme_decoder_lane +seed=n`). The testbench of e1194a9 is the same.

Every case runs the twelve bands of `clear_cost`, built from that case's seed, so all
cases see the same placements:

| Bands | Placements |
|---|---|
| 0 to 3 | one 8,192-pixel spot placement, dense code in the enabled color, flat in the three cleared colors |
| 4 to 7 | the same with real code in the cleared colors, fitted to the 1,018-word segment |
| 8 | sixty 16-pixel spot placements, every third masked |
| 9 | forty 16-pixel erasers |
| 10 | sixteen 256-pixel masked spot placements |
| 11 | twenty-four 512-pixel erasers of color 1 alone, at pixels 9 to 15 of a 16-pixel word |

Band 11 was added for these runs. Its erasers follow each other in one color across
word edges, which is where a merge pipeline holds a lane.

| Case | Input (`lane_in_valid`) | Merge side (`merge_ready`) |
|---|---|---|
| `clear_cost` | always | always |
| `clear_merge_unit` | always | as the merge pipeline gives it |
| `clear_ready_3of4` | always | low in every fourth cycle, on every color |
| `clear_ready_1of2` | always | low in every second cycle |
| `clear_input_1of2` | one word every second cycle | always |
| `clear_input_1of4` | one word every fourth cycle | always |
| `clear_input_bursts` | 16 words at one a cycle, then 48 idle cycles | always |
| `clear_input_merge` | one word every second cycle | as the merge pipeline gives it |

## What bounds the merge side

Each merge pipeline (`rtl/merge/rme_merge_pipeline.v`) serves one color of one band
line, so one lane feeds it. Its `merge_ready` is `running && !draining &&
!overflow_valid && !handed[target]`, and inside a band it is low only

- for the cycle after a group that starts a new run across a 16-pixel word edge while
  the word of another run is still pending (the overflow word). The groups of a
  tile-line slot continue one run, and an idle cycle flushes the pending word, so this
  happens at most once per slot, and only when the slot's first group follows
  another group to that pipeline in the cycle before.
- for the 3 cycles in which the band end marker drains through the pipeline, and until
  the band store half of the next band is handed back. The finish monitor starts a
  band only once that half is released, and the merge unit is ready 2 cycles later.

So the merge side can hold a lane for at most one cycle per tile-line slot and 3
cycles at the band start. A clear slot releases its 32 groups in 32 cycles against
the 38 of the cost, so the cost's 6-cycle set-up per tile column absorbs the hold, and
the finish figure needs no term for it.

The testbench's ready model (`tb/decoder/merge_model.h`) follows these rules with the
band store half always released. `make -C tb/decoder merge-ready` (in `make -C
tb/decoder test`) drives `rme_merge_pipeline` itself with random runs and band ends
and compares its ready with the model in every cycle:

```
merge_ready_check: 200000 cycles, 138990 groups, 20 band ends, merge_ready low in 1695 cycles, all as the model
```

A copy of the pipeline without the overflow hold failed it at cycle 348, and a model
with 2 drain cycles failed at cycle 9,695.

## Results

Busy cycles are `lane_busy_cycles`. Elapsed cycles run from the band start to the
last band end marker taken. The band starts when its first word arrives or the band
before has ended, whichever is later. The figure is the finish figure formed from the
arrival times in the testbench: each placement starts when the one before has
finished and its last word has arrived, and takes its cost; the band end word must
have arrived, and 64 cycles follow. It leaves out the turnarounds, set-ups and burst
overheads that the page builder's figure adds.

| Case | Busy over cost, worst band (seed 1) | Elapsed over figure, worst band (seed 1) | Seeds 2 and 3, busy / elapsed | Held to |
|---|---|---|---|---|
| `clear_cost` | -905 (band 0) | -1,023 (band 2) | -912, -909 / -1,019, -1,020 | cost and figure, pass |
| `clear_merge_unit` | -905 (band 0) | -1,023 (band 2) | the same as `clear_cost` | cost and figure, pass |
| `clear_ready_3of4` | +427 (band 0) | +337 (band 2) | +420, +423 / +341, +340 | measured only |
| `clear_ready_1of2` | +3,155 (band 0) | +3,065 (band 2) | +3,148, +3,151 / +3,069, +3,068 | measured only |
| `clear_input_1of2` | -719 (band 0) | -1,023 (band 2) | -734, -709 / -1,019, -1,020 | figure, pass |
| `clear_input_1of4` | +522 (band 0) | -244 (band 10) | +499, +535 / -467, -947 | figure, pass |
| `clear_input_bursts` | -905 (band 0) | -241 (band 10) | -912, -909 / -481, -957 | figure, pass |
| `clear_input_merge` | -719 (band 0) | -1,023 (band 2) | -734, -709 / -1,019, -1,020 | figure, pass |

Busy cycles of each band behind the merge side (seed 1):

| Band | Cost | Always ready | Merge pipeline | Ready 3 of 4 | Ready 1 of 2 |
|---|---|---|---|---|---|
| 0 | 5,076 | 4,171 | 4,171 | 5,503 | 8,231 |
| 3 | 5,396 | 4,391 | 4,391 | 5,691 | 8,355 |
| 4 | 5,667 | 4,485 | 4,485 | 5,817 | 8,545 |
| 8 | 3,437 | 1,473 | 1,473 | 1,536 | 1,602 |
| 10 | 3,550 | 2,074 | 2,074 | 2,744 | 4,084 |
| 11 | 2,931 | 1,571 | 1,594 | 2,093 | 3,139 |

Behind the merge pipeline every band of 0 to 10 takes exactly the cycles of
`clear_cost`, and band 11 takes 23 more, one for each eraser after the first. That is
the bound above, and it is covered by the cost and the finish figure. The fixed ready
patterns are not covered: at 3 of 4 a cleared column takes about 43 cycles against
its 38, and the full-width bands run up to 427 cycles over their cost and 337 over
the figure. No merge pipeline holds a lane that long, so these two cases only show the
margin. A merge unit that could hold a lane for more than the 6 cycles of set-up per
tile column would need its own term in the finish figure.

Elapsed cycles against the figure behind a slow fetcher (seed 1):

| Band | Always offered | 1 of 2 | 1 of 4 | Bursts of 16 in 64 |
|---|---|---|---|---|
| 0 | 4,176 / 5,961 | 4,362 / 6,781 | 5,612 / 8,423 | 5,612 / 8,409 |
| 10 | 2,107 / 3,614 | 2,107 / 3,614 | 3,592 / 3,836 | 3,613 / 3,854 |
| 11 | 1,540 / 2,995 | 1,540 / 2,995 | 2,110 / 3,050 | 2,104 / 3,023 |

The lane's code buffer holds 1,018 words, so the lane reads ahead into later bands
while it works. At one word every second cycle only band 0 waits for its input. At
one word every fourth cycle and in bursts, bands 0, 10 and 11 wait, and each still
ends at least 241 cycles inside its figure, because the figure counts arrival times.
A lane fed slower than a word a cycle is therefore covered by the finish figure.

## Weakness of the busy counter

With one word every fourth cycle, band 0 counts 5,598 busy cycles against a cost of
5,076 and an elapsed time of 5,612, where the same band fed in bursts counts 4,171.
The counter leaves out a wait only if it begins while `lane_in_valid` is low. Single
words every fourth cycle make almost every wait begin in the cycle the next word is
offered, so the read latency of each word is counted. The same counter undercounts
band 11 (627 against 1,571), because it stops during a wait for input while the
release unit still sends the previous eraser's clears. Only testbenches read
`lane_busy_cycles`, so no device decision depends on it, but its figure is not
comparable with the cost under such a feed. The slow-fetcher cases are therefore held
to the finish figure only, which is the specification's bound for them.

## Checks and time

The seven new cases and the finish check of `clear_cost` run in `make -C tb/decoder
test` and so in CI. Their simulation takes 0.35 s (0.04 to 0.06 s a case), and
`merge-ready` adds about 5 s of Verilator build. `make -C tb/decoder test` took 25 s
from an empty build folder on e1194a9 at a machine load of about 12. The planted-bug
runs of rows 6, 7, 8 and 12 each run it once more.

`make -C tb/decoder mutants` caught all 24 planted faults on 99298a9 in 4 min 14 s.
Two of them are new. The output queue credit halved is caught by the finish check in
`clear_merge_unit` (band 0 ended after 6,192 cycles against a figure of 5,961) and in
`clear_input_bursts` (band 1, 6,464 against 5,445).

## Not covered

The merge side is the model, checked against one merge pipeline, and not the merge
units themselves, and its band store half is always released. The top-level
scenarios run the real merge units but do not vary their readiness or the fetcher's
pace on purpose. The figure here is formed in the testbench from arrival times, and
the page builder's own figures for these bands were not computed.
