# Merge unit and band store, out-of-context timing

Two blocks were placed and routed out of context on the LFE5U-85F-8 (CABGA756) at a
66.7 MHz constraint, which is the 50 MHz core clock plus a third. The first is one
place, clip and merge unit with the 16 band RAMs of its color (`rme_merge_ooc`: one
`rme_merge_unit` and a one-color `rme_band_store`). The second is the line sequencer
with the whole band store of 64 RAMs and both side ports (`rme_sequencer_ooc`). Every
port of the wrapper is a top-level port, so nothing is trimmed.

You can repeat each run with `make -C tb/merge ooc` and `make -C tb/bandstore ooc`
(`SEED=n` for another seed). They run these commands in `build/merge/ooc` and
`build/merge/bandstore/ooc`:

    yosys -p "read_verilog <rtl> fpga/lib/rme_sram_1r1w.v <wrapper>; synth_ecp5 -nowidelut -top <wrapper> -json <name>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <name>.json --out-of-context \
        --freq 66.7 --placer static --seed <n> --report report_seed<n>.json

## Results

| Block | Seed | Fmax (MHz) | LUT4 | CCU2C | Slice comb. | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| Merge unit and 16 RAMs | 1 | 106.15 | 5,173 | 120 | 5,511 | 2,941 | 16 | 0 |
| Merge unit and 16 RAMs | 2 | 107.27 | | | | | | |
| Merge unit and 16 RAMs | 3 | 108.84 | | | | | | |
| Sequencer and band store | 1 | 79.99 | 6,193 | 313 | 7,377 | 1,926 | 64 | 64 |
| Sequencer and band store | 2 | 79.27 | | | | | | |

LUT4, CCU2C, FF and RAM counts come from the Yosys `stat`, and slice combinational
cells (LUT4 plus the halves of carry cells) from the nextpnr utilisation report. Every
run closes timing. The seeds differ by less than 3%.

Synthesized alone, the parts split as follows:

| Part | LUT4 | CCU2C | FF |
|---|---|---|---|
| One merge pipeline (one band line) | 559 | 15 | 361 |
| Band store, 64 RAMs | 3,754 | 0 | 176 |
| Line sequencer with two side ports | 2,465 | 313 | 1,750 |
| One side port | 66 | 11 | 202 |

## Critical paths

The merge unit's worst path runs from a band RAM's read data through the
forwarding select and the knockout/overprint logic into the write-stage register.
The block RAM's clock-to-output is nearly half of it:

    Info:   clk-to-q  4.26  4.26 Source store.color_line[4].buffer[1].ram.memory.0.0.DOB6
    Info:      setup  0.00  9.42 Source unit.band_line[4].pipeline.s2_data_TRELLIS_FF_Q_25.M

That is 9.42 ns, with 0.90 ns of logic and 4.26 ns of routing.

In the sequencer the worst path starts at the head line's cycle counter. It passes
the deadline compare (`expired0`) and the spoil event select, then ends in the
page-done and status registers. It is 12.50 ns over 18 logic levels, with 2.96 ns of
logic and 9.15 ns of routing.

## Sequencer closure

The first sequencer run failed at 46.29 MHz. Its worst path, 22.44 ns, began at the
page queue's head and count. From there it ran through the search for the oldest page
still merging and two chained band-number steps, each an add and a compare against the
page's band count. The band compare against `spoil_band` and the compare that keeps
the earliest spoiled line came last, ending in `queue_spoil_line`. Routing was
15.57 ns of it.

The fix took two steps. First, the spoil input and the window of three bands were
registered, so they are compared as they stood one cycle earlier, and the two
earliest-line compares were made parallel. That reached 65.24 MHz, but the window
computation still chained its two band steps behind the search. Second, each page
entry now keeps a count of bands still to merge, and only the merging page's fields
are registered (its next band, its band count, and flags for one or two bands left).
A hit is then found from the offset of `spoil_band` from that page's next band, with
no adder chain. The run also showed that the loop variables were shared between
`always` blocks, which gave Yosys registers with conflicting drivers. Each block now
has its own.

| Run | Change | Fmax (MHz) | Worst path (ns) |
|---|---|---|---|
| 1 | first version | 46.29 | 22.44 |
| 2 | spoil input and window registered | 65.24 | 15.33 |
| 3 | band count kept per page, no chained steps | 79.99 | 12.50 |

The merge unit closed on its first run (103.87 MHz with 5,782 LUT4). The aligner's
word selection was then rewritten as AND-OR gating of the pending, low and spill-over
parts, and the final run gave 106.15 MHz with 5,173 LUT4.

## Side port re-read and spoil wait

Commit 99ee4e2 changed the sequencer in two ways. Each side port now reads its
waiting head word again in every clock, because the SRAM macro holds its read data for
one clock only, which puts a select on the 4-bit read address of its word FIFO. The
sequencer also takes a band 16 clocks after its hand-over, which adds a 16-stage,
2-bit delay line. Both sequencer seeds were run again with the same commands:

| Block | Seed | Fmax (MHz) | LUT4 | CCU2C | Slice comb. | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| Sequencer and band store | 1 | 79.43 | 6,189 | 313 | 7,373 | 1,966 | 64 | 64 |
| Sequencer and band store | 2 | 77.75 | | | | | | |

Both close at 66.7 MHz. Seed 1 is 0.56 MHz and seed 2 1.52 MHz below the earlier
runs. The worst paths are still in the status and spoil logic, ending in
`status_spoil_reason` (seed 1, 12.59 ns) and `status_spoil_line` (seed 2, 12.86 ns),
and neither passes through the side ports. The 40 added flip-flops are the delay line
and the two head pointers.

## A timer for every waiting line

Commit f897bbf gives each of the four lines the sequencer can hold its own 16-bit
saturating counter from its trigger. Before it, only the line in flight and one held
line were timed, so MAX_LATENCY missed the lines of a third and fourth waiting trigger.
The counters move down with their lines when the head line retires. The sequencer was
run again on seed 1 with the same commands (`make -C tb/bandstore ooc`):

| Block | Commit | Seed | Fmax (MHz) | LUT4 | CCU2C | Slice comb. | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| Sequencer and band store | 99ee4e2 | 1 | 79.43 | 6,189 | 313 | 7,373 | 1,966 | 64 | 64 |
| Sequencer and band store | f897bbf | 1 | 78.05 | 6,286 | 329 | 7,510 | 1,996 | 64 | 64 |

It closes at 66.7 MHz, 1.38 MHz below the earlier seed 1 run. The report's last lines:

    Info: Max frequency for clock 'clk': 78.05 MHz (PASS at 66.70 MHz)

The worst path is 12.81 ns over 28 cells, with 3.08 ns of logic and 9.35 ns of
routing. It starts at a job register, passes the spoiled-line compare of the head line
(`head_spoiled`, a carry chain) and the spoil logic, and ends in a register fed by
`page_done_now`, so it does not pass through the new counters. The 30 added
flip-flops are the two new counters less the two flags that marked a timed line.
Seed 2 was not run again for this change.

## Area against the architecture's estimate

The architecture estimates 2,800 LUTs for each merge unit and 1,800 for the band store
and sequencer together. One merge unit without its RAMs comes to about 4,250 LUT4
(eight pipelines of 559 less sharing, and the one-color slice of the band store is
about 940). The band store and sequencer come to 6,193 LUT4 and 313 carry cells.

Most of the band store's LUTs are the port multiplexers that the architecture implies.
Every one of the 64 RAMs has two owners, so each needs a read address and a write
address multiplexer (18 LUTs). Each pipeline selects between its two buffers on the
read data (32 LUTs). The sequencer selects one line of 16 on 128 data bits (about 11
LUTs a bit). The write data needs no gate, because each pipeline drives zero on the
data bus of the buffer it is not writing, from registers with a synchronous clear. The
sequencer's clear writes take that zero.

For the whole design the excess is about 10,700 LUTs: roughly 16,900 for the four
merge units against 11,200, and 6,800 for the band store and sequencer (counting a carry
cell as two LUTs) against 1,800. That would take the subsystem from 50,400 to about
61,000 LUTs, or 73% of the device, so it belongs on the known-issues list.

## Not checked

These are out-of-context runs with a compact placement. In the full design each
color's RAMs sit beside its merge unit and the two link sides sit at opposite edges.
The path from the band store to each side port is therefore longer than here. It has
two register stages each way (plus the band store's output register), but its routed
delay across the die has not been measured. No hold analysis beyond nextpnr's own
was made, and only seeds 1 to 3 (merge) and 1 to 2 (sequencer) were run, the sequencer
seeds twice and seed 1 a third time after commit f897bbf.
