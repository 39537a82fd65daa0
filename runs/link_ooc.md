# Link side, out-of-context timing

Device LFE5U-85F-8, CABGA756. Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11
`--placer static`. Targets are a third above each clock: core_clk 66.7 MHz,
link_clk 133.3 MHz. The commands are the `ooc` targets of `tb/link/Makefile`, with
clock targets in `tb/link/ooc/clocks_side.py` and `clocks_phy.py`.

## Runs that decided something

The first run of `rme_link_side` missed link_clk at 115 MHz. The critical path ran
from the framer's slot counter through the compares for the payload slot range into
the FIFO read enable, then the read pointer increment and the 10-bit level
subtraction:

    Info: Max frequency for clock 'link_clk': 114.98 MHz (FAIL at 133.32 MHz)
    Source framer.sent_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_1_Z_TRELLIS_FF_CE_2.Q
    Net fifo.read_step (55,50) -> (54,49)
    Net fifo.read_bin_next[4] (55,50) -> (54,51)
    3.35 ns logic, 5.34 ns routing

The fix decides each slot one and two clocks ahead in registers. The row to read
is chosen in the first clock of a slot, and the next slot's kind (start, header,
CRC, idle) is planned in the third. The FIFO gives a registered row-available flag
in place of the level, which the framer never needed beyond non-zero.

The second run reached 128.6 MHz. The path now started at the block RAM's read data,
which has a 4.26 ns clock-to-out in the RAM's unregistered mode, and ran through the
lane word mux into the shift registers in the same clock:

    Info: Max frequency for clock 'link_clk': 128.62 MHz (FAIL at 133.32 MHz)
    clk-to-q  4.26  4.26 Source fifo.slice[1].ram.memory.0.0.DOB5

The read now happens one clock earlier and the row is captured in a register, so the
RAM output has a clock of its own. The rows are still read one slot ahead, so the
framing is unchanged and the testbench passed unchanged.

| Run | link_clk MHz | core_clk MHz | Critical path |
|---|---|---|---|
| first | 115.0 | 122.8 | slot compare, read enable, pointer, level |
| planned slots, row-available flag | 128.6 | 126.5 | RAM read data into lane word mux |
| row captured after the RAM | 147.7 | 138.5 | flush into the lane word mux, 4.93 ns of 6.77 ns routing |

## Final figures, four seeds

`side` is `rme_link_side` alone with `--out-of-context`. `phy` is
`tb/link/ooc/rme_link_ooc_top.v`: the side, `rme_link_phy` (seven ODDRX2F and OB),
ECLKSYNCB, CLKDIVF, a DCCA and a test PLL at the lower-left corner (bel
X2/Y94/EHXPLL_LL) from a 25 MHz reference constrained at 33.3 MHz. nextpnr derives
266.5 MHz for the edge clock and 133.2 MHz for link_clk through CLKDIVF.

| Run | Seed | core_clk MHz | link_clk MHz | Hold violations |
|---|---|---|---|---|
| side | 1 | 138.5 | 147.7 | 0 |
| side | 2 | 139.7 | 143.0 | 0 |
| side | 3 | 136.9 | 139.3 | 0 |
| side | 4 | 136.6 | 144.8 | 0 |
| phy | 1 | 134.6 | 137.6 | 0 |
| phy | 2 | 122.3 | 139.5 | 0 |
| phy | 3 | 140.6 | 147.1 | 0 |
| phy | 4 | 135.4 | 144.9 | 0 |

Resources of one side after synthesis: 1,373 LUT4, 45 CCU2C, 875 flip-flops and
6 DP16KD (1,501 slice LUTs after packing). Two sides use 12 of the 12 RAMs and
about 3,000 of the 4,200 LUTs planned for the head link transmitters.

Every crossing leaves a flip-flop and enters the first synchronizer stage with no
logic between. The longest routed crossing on any of the eight runs is 1.36 ns
(link to core, phy seed 1) and 1.20 ns (core to link), far below one link clock
(7.5 ns at the target). The Gray pointer bits therefore arrive within one
destination clock of each other.

The lane_bits flip-flops drive the ODDRX2F data inputs over 3.0 to 4.6 ns of
routing (phy seed 1, `--detailed-timing-report`). nextpnr times these as link_clk
paths, so they are inside the figures above.

## Link reset into the core side

Commit 57ad942 resets the core-side packer and FIFO write side from `link_rst`
through an `rme_reset_sync` in the core clock. It adds three flip-flops and an OR
gate in the core domain and nothing in the link domain. Seeds 1 to 3 of `side` and
seed 1 of `phy` were run on it with the `ooc_side_%` and `ooc_phy_%` targets; seeds 4
of `side` and 2 to 4 of `phy` were not run. Seed 1 of `side` was also run on its
parent 40a6b63 with the same tools.

| Run | Seed | Commit | core_clk MHz | link_clk MHz | Hold violations |
|---|---|---|---|---|---|
| side | 1 | 40a6b63 | 138.5 | 147.7 | 0 |
| side | 1 | 57ad942 | 144.7 | 126.3, misses 133.3 | 0 |
| side | 2 | 57ad942 | 137.3 | 136.5 | 0 |
| side | 3 | 57ad942 | 140.8 | 140.8 | 0 |
| phy | 1 | 57ad942 | 128.4 | 134.5 | 0 |

The failing path of side seed 1 is the FIFO flush into a lane word, unchanged
logic that the placer spread further than before:

    Source fifo.read_flushing_TRELLIS_FF_Q.Q
    Net fetch_flush (67,45) -> (67,49)
    Sink lane_bits_TRELLIS_FF_Q_19.DI
    2.02 ns logic, 5.90 ns routing

The longest link to core crossing on these runs is 1.13 ns (phy seed 1). The new
path from `link_rst` into the clear of the core-side synchronizer is an input port
out of context, so it is checked only in the whole-design run, which was not made
on this commit.

## Closing handshake in place of the link reset into the core side

Commit 66cab93 removes the `rme_reset_sync` of `link_rst` in the core clock. The
packer is reset instead by a core flip-flop that follows a two-stage synchronizer
of `link_closing`, the same flip-flop gates `line_ready`, `data_ready`,
`side_reset` and `line_sent`, and the FIFO write side is reset by `core_rst`
only. Seeds 1 and 2 of `side` were run on it with `make -C tb/link ooc_side_1
ooc_side_2` and `tb/link/ooc/summary.py`. Seeds 3 and 4 of `side` and every `phy`
seed were not run.

| Run | Seed | Commit | core_clk MHz | link_clk MHz | Hold violations |
|---|---|---|---|---|---|
| side | 1 | 57ad942 | 144.7 | 126.3, misses 133.3 | 0 |
| side | 2 | 57ad942 | 137.3 | 136.5 | 0 |
| side | 1 | 66cab93 | 131.2 | 144.1 | 0 |
| side | 2 | 66cab93 | 141.0 | 148.8 | 0 |

Both seeds now meet link_clk. The link-domain logic is unchanged, so the seed 1
miss on 57ad942 is taken as a placement effect and not as a fix. After synthesis
one side has 1,363 LUT4, 45 CCU2C, 878 flip-flops and 6 DP16KD.

The new crossings (`link_closing` from ref into the core clock, `link_closed`
from the core clock into ref) are input and output ports out of context. They are
listed in `fpga/flow/crossings.txt`, but the whole-design run that checks them was
not made on this commit.

## The serializers out of context

nextpnr 0.11 cannot place the ODDRX2F structure truly out of context. These runs
failed:

| Run | Result |
|---|---|
| `--out-of-context`, pads not pinned | `ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO` |
| pads pinned (`tb/link/ooc/phy_pins.lpf`), edge clock from a port | `ERROR: Unable to route edge clock source 'edge_clk' to pin 'edge_sync.ECLKI' using dedicated routing.` |
| pads pinned, PLL, no DCCA (an earlier version of the timing top, PLL placed by nextpnr at the upper-left corner) | routes, link_clk 141.3 MHz, but link_clk stays on fabric routing (1.0 ns clock skew) and 2 hold violations (-0.15 ns, -0.03 ns) |
| pads pinned, PLL and DCCA | router1 aborts: `Assertion failure: it->second.pip != PipId() (router1.cc:445)`; router2: `Failed to route arc 1.0 of net 'link_clk' ... to X0/Y53/JCLKA_IOLOGIC` |

The `phy` rows above are therefore run in context: the seven pads are pinned to
A pins of bank 6 and set to LVDS, and the other 174 ports are placed freely with
`--lpf-allow-unconstrained`. Global promotion then puts link_clk on a global
clock. `make -C tb/link ooc_phy_context` repeats the out-of-context failure.

## Not checked

- The timing of the 200 MHz edge clock inside the I/O cells, and the output skew
  between pins, are not in nextpnr's model. The LVDS budget in
  doc/head_links.rst uses assumed figures for them.
- The in-context `phy` run uses `--lpf-allow-unconstrained` for the core-side ports,
  so their pins and I/O timing mean nothing. The pads in `phy_pins.lpf` are for this
  run only, not the board's pin plan.
- The PLL in the timing top is a test instance, not the top level's.
