# Decoder lane out-of-context timing

One `rme_decoder_lane` is synthesized and placed on its own on the LFE5U-85F-8 in the
CABGA756 package. The lane runs in the 50 MHz core domain, so it must reach 66.7 MHz,
a third above its clock. The target is run from `tb/decoder` as `make ooc SEED=n`, which
runs these commands in `build/decoder/ooc`:

```
yosys -p "read_verilog <rtl/decoder/*.v> fpga/lib/rme_sram_1r1w.v;
          synth_ecp5 -nowidelut -top rme_decoder_lane -json lane.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json lane.json --out-of-context \
             --freq 66.7 --placer static --seed n --report report_seedn.json
```

Yosys 0.69 and nextpnr-ecp5 0.11 were used, with `TMPDIR=/tmp`.

## Result

| Seed | Fmax | Slack at 66.7 MHz | Path ends at |
|---|---|---|---|
| 1 | 73.19 MHz | 1.33 ns | tile line buffer 0 read data |
| 2 | 71.44 MHz | 0.99 ns | tile line buffer 0 read data |
| 3 | 73.85 MHz | 1.45 ns | code buffer RAM read enable |

| Resource | Used | Notes |
|---|---|---|
| TRELLIS_COMB | 2,797 | 1,785 LUT4 and 274 CCU2C carry cells from Yosys |
| TRELLIS_FF | 1,102 | |
| DP16KD | 3 | code buffer 1,024 x 34 in two, mask line buffer 512 x 32 in one |
| TRELLIS_RAMW | 49 | LUT RAM: three 32 x 16 tile line buffers (24 DPR16X4) and the output queue and slot records (25) |

The architecture allows 2,600 LUTs and four 18-kbit RAMs a lane. The lane uses three
block RAMs and about 2,800 logic cells, which is over the LUT estimate by under a tenth.
By module, Yosys counts 356 LUT4 in the byte window, 343 LUT4 and 110 carry cells in the
controller and its set-up adders, 298 LUT4 in the mask expander, 254 LUT4 in the token
decoder and 226 LUT4 with 25 DPR16X4 in the release unit.

## Critical path

On seeds 1 and 2 the path starts at the byte window's head pointer and runs through
the byte select, the token classification, the stall and step decision, the copy
address and the tile line buffer's read port. It ends at the read data register of the
LUT RAM (seed 1: 13.66 ns, 3.65 ns logic and 10.01 ns routing, ending at
`tile_buffer.buffer[0].storage.rd_data`). In the FPGA the 32 x 16 buffer becomes
asynchronous LUT RAM with a register behind it, so the RAM read sits in this cycle.
A silicon SRAM macro ends the path at its address inputs, which leaves it shorter. On
seed 3 the longest path is the segment start through the fill compare to the code
buffer's read enable (13.54 ns).

## Runs

The first run had two tile line slots and met 66.89 MHz, a margin of 0.3%. Going to
three slots, which the lane needs to meet the cost formula when a 32-group line is
followed by a short one, made it fail:

```
ERROR: Max frequency for clock 'clk': 65.89 MHz (FAIL at 66.70 MHz)
Info:   clk-to-q  4.26  4.26 Source code_buffer.storage.memory.0.1.DOB14
Info: 7.63 ns logic, 7.55 ns routing
```

The cause was a path from the code RAM's read data through the first descriptor
word's kind bits to the next segment start, the read address mux, the fill compare
and the read pointer adder. Every placement now starts with a five-word read whether
or not its first word is a band end word. A band end drops the four words read behind
it and restarts one word later. The write side keeps six words in reserve, so that
restart can never read a word that has been overwritten. The pointer increments were
also moved off the issue signal's carry-in. The path left the RAM output, and the lane
reached 74.85 MHz (seeds 2 and 3: 75.59 and 69.03 MHz).

The byte window then took an incoming word through a 4-to-1 select at every one of its
16 bytes. The word is now rotated once by the tail's byte offset, and one set of adders
gives the start of the next color block instead of four sets for every color. That took
the lane from 3,154 to 2,871 logic cells and from 1,255 to 1,102 flip-flops. The three
16-to-1 head byte selects still cost about 15 LUT4 a bit without wide LUTs, so the ring
is read as four banks of four bytes: a 4-to-1 row select per bank, then a rotation by
the head's byte offset. The window went from 457 to 356 LUT4. Fmax moved within the
spread between seeds.

| Run | Change | Fmax seed 1 | Seeds 2, 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | two tile line slots | 66.89 MHz | | | 1,220 |
| 2 | three slots | 65.89 MHz, fail | | | |
| 3 | five-word descriptor read, pointer increments | 74.85 MHz | 75.59, 69.03 MHz | 3,154 | 1,255 |
| 4 | rotated window write, one set of block adders | 76.08 MHz | 75.74, 72.89 MHz | 2,871 | 1,102 |
| 5 | banked window read | 73.19 MHz | 71.44, 73.85 MHz | 2,797 | 1,102 |

Run 1 and run 2 were not kept beyond the lines above. Hold time is not reported
out of context, and no routed-delay check was run across clock domains, because the
lane has only the core clock.

## Spot-color clear slots

The clear slots of the spot-color change were measured against the lane of release
1.1 (929aae4) with the same target and tools, seeds 1 to 3. The release lane gives
other figures than the table above, which came from an earlier lane.

| Commit | Fmax seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 929aae4, release 1.1 | 74.04 MHz | 77.18 MHz | 72.18 MHz | 1,819 | 309 | 2,921 | 1,113 |
| bd9dd9c, clear slots | 73.52 MHz | 74.18 MHz | 71.55 MHz | 1,865 | 309 | 2,967 | 1,124 |

The slack at 66.7 MHz went from 1.49, 2.04 and 1.14 ns to 1.39, 1.51 and 1.02 ns.
The block RAMs (3 DP16KD) and LUT RAM (49 TRELLIS_RAMW) did not change. The clear
slots add 46 LUT4 and 11 flip-flops a lane, 368 LUT4 and 88 flip-flops for the eight
lanes.

In 929aae4 the worst path ends at the tile line buffer's read data on seeds 1 and 3
and at the code buffer RAM's read enable on seed 2. In bd9dd9c it ends at the tile
line buffer's read enable on seeds 1 and 3 (seed 3: 13.98 ns, 3.65 ns logic and
10.32 ns routing) and again at the code buffer RAM's read enable on seed 2. No path
through the clear logic is among them.

| Commit | Change | Fmax seed 1 | Seeds 2, 3 | TRELLIS_COMB |
|---|---|---|---|---|
| a8c0fb4 | clear slots | 75.75 MHz | 73.98, 75.65 MHz | 2,938 |
| a8c0fb4, not kept | tile line buffer address picked by the output's read | 74.68 MHz | 73.75, 74.73 MHz | 2,950 |
| acb83ca | band end word waits for open clears | 70.73 MHz | 66.59 MHz fail, 69.74 MHz | 2,969 |
| bd9dd9c | tile line buffer address picked by the output's read | 73.52 MHz | 74.18, 71.55 MHz | 2,967 |

The band end wait added no logic to the failing path. Seed 2 of acb83ca failed on the
path from the byte window through the token step and the tile line buffer's address
mux to its LUT RAM read, with 11.36 ns of its 15.02 ns in routing:

```
ERROR: Max frequency for clock 'clk': 66.59 MHz (FAIL at 66.70 MHz)
Info: 3.65 ns logic, 11.36 ns routing
```

The decoder only reads the slot that it fills and the output only reads a checked
slot, so the output's read can select the address, and the decoder's read enable then
reaches only the read data register's enable. That is what bd9dd9c does. On a8c0fb4
the same change lowered seeds 1 and 3, so it was first left out. The first line of
each seed log is the placer's estimate. The figures here are the routed ones, which
are the last line.
