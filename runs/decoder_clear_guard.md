# Token decoder CRC cancel without a clear test

The token decoder ends the rest of a color when a tile line fails its CRC-8, because
the next line of that color has already started and is dropped without a report. Up
to 26e79f8 the cancel also required `!line_clear`, so that a failed CRC could not end
a cleared color. No run ever reached that term: removing it changed no cycle of the
decoder case `clear_corrupt` (`runs/spot_unit_tests.md`).

## Why the term is never needed

The CRC result of a tile line arrives two cycles after the step that closes the line.
When a color's last line closes in cycle t, the token decoder raises `color_done` at
t + 1, the lane starts the next color in that same cycle, and the new color is busy
from t + 2 with `line_column` at 0. The result arrives in exactly that cycle, and the
cancel's column test, which is there to drop the result of the color before, keeps it
from ending the new color too. A cleared color leaves column 0 at t + 4 at the
earliest, because each clear slot opens in one cycle and the column moves on in the
next. A cleared color decodes nothing, so no later CRC result can arrive in it.

Commit 84c2679 removes the term, and the comment above the cancel now gives this
reason. With and without it, `make -C tb/decoder test` (seed 1) printed the same
line for every case.

## Proof

`make formal` (in `make ci`, 14 to 24 s on one core) runs `make -C tb/decoder formal`,
which runs sby on `tb/decoder/formal/token_clear.sby`. The wrapper
`tb_token_clear.sv` instantiates `rme_decoder_token` with its CRC-8 unit and leaves
every input free after a reset in the first cycle. A color can start in any cycle,
even one in which the color before still steps, resets can come at any time, and the
slot, byte and tile buffer inputs take any value. Only the last column is held while
a color runs, as the lane holds it through a placement. The wrapper asserts that

- a CRC result never meets a cleared color past its first column, and
- a cleared color opens exactly one slot for each tile column before `color_done`.

The prove task uses `abc pdr`, which needs no induction depth. Plain k-induction with
smtbmc cannot close these properties from the ports alone, because a state that is
never reached (a line being decoded inside a cleared color) can repeat for any number
of cycles. The cover task shows that a failed CRC result does arrive in the first cycle
of a cleared color (step 5) and that a cleared color of three columns finishes
(step 8), so the assertions do not pass vacuously.

The runs below were made on e1194a9 with `make -C tb/decoder formal TOKEN=<file>`,
where each planted fault is a changed copy of the token decoder of 84c2679.

| Token decoder | Result |
|---|---|
| 26e79f8, with the clear test | pass, 14 s |
| 84c2679, without it | pass, 16 to 24 s depending on load |
| `line_column` kept at a color start | fail: a cleared color finished after a number of slots other than its columns |
| column test against 0 reversed (`==`) | fail: the same |
| CRC result one stage later | fail: a CRC result in a cleared color's second column |
| CRC result two stages later | fail: the same |

```
formal: [token_clear_prove] engine_0: ##   0:00:00  Assert failed in tb_token_clear: tb_token_clear.sv:126.17-126.58
formal: [token_clear_prove] summary: engine_0 (abc pdr) returned FAIL
FAIL formal: a cleared color can be cut short, or the proof did not finish, see .../build/decoder/formal/sby.out
```

One more CRC stage already fails the proof because the proof may start a color one
cycle earlier than the lane can. In the lane it would take two more stages for a
failed CRC to end a cleared color.

Planted bug 12 of `tests/planted_bugs.csv` was drawn from the changed line (the column
test taken against column 1). `plant_bugs.py check --only 12` caught it through
`make -C tb/decoder test`, whose cases `corrupt` and `clear_corrupt` fail on it, and
the proof fails on it as well.

## Not covered

The proof covers the token decoder alone, with its asynchronous reset taken as
synchronous (sby's `async2sync`) and a slot select out of range (slot 3, never used)
read as a free value. The lane around it is covered by the decoder testbench. The
lane still never skips the clear slots of a placement with a corrupt tile line in any
run, which the specification allows.
