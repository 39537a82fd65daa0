# Decoder lane cycles of cleared colors

A cleared color opens one tile line slot for each tile column and decodes nothing,
so its time in the lane is set by the release unit, which sends one group a cycle.
A 256-pixel column therefore takes 32 cycles against the cost formula's 38, and a
16-pixel placement spends 3 cycles on each cleared color against 8. The figures
below come from the `clear_smoke` case of `tb/decoder` (`make -C tb/decoder test`,
seed 1) on cc6df6f, with every color unit ready in every cycle. The cost column is
the testbench's formula, which leaves out the disabled blocks' term
ceil(disabled / 4), so it is below the specification's figure. Every spot placement
enables one color, clears the other three and has flat code in the cleared colors.

| Band | Placements | Busy cycles | Cost |
|---|---|---|---|
| 0 | 8,192 pixels, color 0 enabled, colors 1 to 3 cleared | 4,171 | 4,880 |
| 1 | 8,192 pixels with mask, color 3 enabled, colors 0 to 2 cleared | 4,381 | 5,188 |
| 3 | one 16-pixel spot placement, behind a band like band 0 | 23 | 48 |
| 4 to 11 | one 16-pixel spot placement, each color enabled in turn, with and without mask | 23 to 31 | 48 to 61 |
| 12 | sixty 16-pixel spot placements, every third with mask | 1,457 | 3,108 |
| 13 | 272-pixel spot placements with masks around one held for a corrupt mask | 438 | 622 |
| 14 | twelve placements of random width, overprint ones between erasers and partial groups | 14,134 | 16,560 |

## Band end

On a8c0fb4 the band end word was taken as soon as the last color was done. A cleared
color is done once its last slot is open, so a band that ended in clears left up to
three slots of level-0 groups to drain into the next band. The 16-pixel band behind
the full-width band failed:

```
band 2 busy 4079 cost 4880
band 3 busy 101 cost 48
FAIL rme_decoder_lane: clear_smoke: band 3 took 101 busy cycles, cost formula gives 48
```

Since acb83ca the band end word also waits until no clear slot is open, so a band's
clears are counted in that band. Band 2 then took 4,171 cycles and band 3 took 23. A
band without clears is not affected, and every other case of the testbench gives the
same busy cycles as before.

## Not covered

The figures are for the lane alone with its input always offered. A cleared color's
blocks still arrive over the lane's 32-bit port, and dense code there makes the lane
wait for input as in the `input_bound` case, which is a known issue. Corrupt tile
lines in a placement with clears and merge backpressure were not measured here.
