# Unit tests of the knockout groups

The decoder, merge and scheduler testbenches check the knockout groups against the
specification's rules (Knockout groups, Admission, Lane cycle and HyperRAM figures)
rather than against the code. The expected descriptor word 0, the clear groups and the
lane cost are worked out in each testbench from the format. The merge testbench takes
its expected lines from the bit-exact model. The figures below are from commit aaa2bb6
on top of the lane's clear slots (f7dca5c) and the scheduler's groups (a1c1d90), each
testbench run once with its default seed.

## Decoder lane

`make -C tb/decoder test` runs nine cases on clears besides the lane's own
`clear_smoke`. Every group the lane sends is also checked to come in retire order
(placement, color, tile column, group), which the per-color streams alone do not show.

| Case | What it checks | Result |
|---|---|---|
| `clear_order` | every pattern of enables and clears, widths across tile columns, masks near column edges | 11,128 clear groups, pass |
| `clear_band_last` | a spot placement last in its band, then a band that must hold none of its clears, with the cost | pass, least slack 14 cycles |
| `clear_band_last_stalled` | the same with color units ready 35% of cycles, so clear slots are open at the band end | pass |
| `clear_bank_reuse` | a third masked placement takes the first one's mask bank while the first has clears open | 2,064 cycles of bank wait, pass |
| `clear_corrupt` | corrupt tile lines in spot placements, a failed CRC in the last column before a cleared color, garbage in cleared blocks | 26 reports, pass |
| `clear_held` | placements held for a corrupt mask, erasers among them | 25 reports, nothing sent, pass |
| `clear_cost` | busy cycles against the cost with ceil(disabled / 4) | pass, least slack 905 cycles |
| `empty_block` | line blocks with four empty color blocks, an eraser over one, an enabled empty block (code 5) | pass |

`clear_cost` gave these busy cycles against the specification's cost:

| Bands | Placements | Busy cycles | Cost |
|---|---|---|---|
| 0 to 3 | one 8,192-pixel spot placement, dense code in the enabled color, flat in the cleared ones | 4,109 to 4,419 | 5,069 to 5,396 |
| 4 to 7 | the same with real code in the cleared colors, fitted to the 1,018-word segment | 4,077 to 4,485 | 5,324 to 5,667 |
| 8 | sixty 16-pixel spot placements, every third masked | 1,473 | 3,437 |
| 9 | forty 16-pixel erasers | 885 | 2,368 |
| 10 | sixteen 256-pixel masked spot placements | 2,074 | 3,550 |

`make -C tb/decoder mutants` planted 22 faults in copies of the lane, 13 of them in
the clear slots, and each was caught by the case named with it. Among them are the
band end word taken with clear slots open (caught by the cost in `clear_band_last`),
the band end marker let ahead of open clear slots (a clear of color 3 after the
marker in `clear_band_last_stalled`), the mask bank hold without clear slots (a clear
with the third placement's mask in `clear_bank_reuse`) and colors taken from 3 down to
0 (only the retire-order check fails).

## Merge unit

`make -C tb/merge test` adds eight spot bands after its other bands. The model builds
a page of 80 placements with group table 0x96F0: a process layer, then spot,
overprint and eraser placements at x offsets off the 8-pixel grid, under masks that
change at and next to 32-bit word edges. Each band sends one color's groups as a lane
does, 11,210 clear groups in all, and every word read back must equal the model's
merged line. It passes on seeds 1, 2 and 3. `make -C tb/merge mutants` caught all 11
planted faults. The new one drops a group whose pixels are all level 0: the other 68
bands pass with it, and the first spot band fails.

## Scheduler

`make -C tb/scheduler test` compares descriptor word 0 in every lane segment with
the word worked out from the record and header word 6. It runs three new scenarios:

- `spot_descriptor` covers a clear set (two placements continuing over bands), an
  overprint placement and a group inside its enables, beside the same page without
  groups.
- `spot_budget` prints the spot page clean, with the fetcher's busiest lane equal to
  the cost worked out from the format (748, 1,424 and 1,286 cycles in bands 0 to 2).
  A copy whose table holds the release 1.1 figures (352, 1,028 and 586) is spoiled
  from band 0 for a budget difference (reason 4).
- `spot_refusals` gives the reason and record of ten refused pages: overprint with a
  group (9), a zero color set (9), word 6 bits 0, 3, 16 and 31 (1), record bit 24
  (9), a group fault with a geometry fault in one record (9), a group fault with a bad
  record CRC (8), and a geometry fault ahead of a later record's group fault (10).

All 51 scenarios passed in 41 seconds. `make -C tb/scheduler mutants` caught nine
planted faults in the walker, fetcher and admission, each by the scenario named with
it.

## Planted bugs

Rows 6 to 11 of `tests/planted_bugs.csv` were drawn by `scripts/plant_bugs.py draw
--since 929aae4` from the lines that the knockout groups changed in rtl/decoder and
rtl/scheduler, and committed before they were run. `plant_bugs.py check --only 6 7 8
9 10 11` caught all six. Row 9 (group 1 taken as any other group at admission) is
caught only by `spot_refusals`.

## Not covered

- The lane sent every clear of a placement with a corrupt tile line, so the testbench
  never had to skip an optional clear slot. Its guard that keeps a failed CRC from
  cancelling a cleared color (`!line_clear` in the token decoder) is never reached:
  removing it changed no cycle of `clear_corrupt`, because the next color starts
  after the CRC result.
- The scheduler testbench's lanes are stubs, so clears in a spoiled band and the
  finish figure of a spot band under real lanes are left to the top-level scenarios.
- `clear_cost` runs the lane alone with its input always offered. A lane fed slower
  than a word a cycle is the known `input_bound` case.
