# Units out of context

Each unit was synthesized alone with the project's script and placed and
routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8
--placer static`, with the clock constrained about a third faster than in
the design (100 MHz for core units, 198 to 200 MHz for link and output
logic). The lanes were also run with their multipliers held to one
full-width multiplier row and the logic to a band around it, to see the
row-length distances of the floorplan. Each unit ran on its own source as
committed in `28bd133` (interp, frame_setup, header_decode), `a9544b6`
(output and register bus), `949e1bc` (bsg), `2dd37f6` (link receiver) and
`4c465c7` (lanes), with `make ooc UNIT=name` or the equivalent commands.

| Unit | Target (MHz) | Fmax (MHz), seeds 1/2/3/4 | Logic cells |
|---|---|---|---|
| link receiver, link clock | 198 | 236.4 / 199.4 / 214.0 / 212.0 | 1,606 (whole receiver) |
| link receiver, core side | 99 | 133.7 / 143.4 / 140.7 / 152.2 | |
| link receiver, control side | 33.3 | 113.0 / 119.1 / 114.2 / 114.7 | |
| interp | 100 | 266 / 268 / 278 | 386 |
| frame_setup | 100 | 151 / 161 / 155 | 1,519 |
| header_decode | 100 | 459 / 488 / 522 | 120 |
| bsg | 100 | 135.1 (seed 1 only) | 5,159 |
| item_form lane 0 / lane 1 | 100 | 175 / 184 (seed 1) | 1,583 / 1,000 |
| depth_sort NCH 3 / NCH 1 | 100 | 149 / 156 (seed 1) | 4,137 / 2,772 |
| aa_lane | 100 | 167 (seed 1) | 2,322 |
| blend_lane NCH 3 / NCH 1 | 100 | 158 / 165 (seed 1) | 4,742 / 3,515 |
| whole lane 0 in rows 34 and 58 | 100 | 112 (seed 1) | 12,685 |
| whole lane 1 in row 58 | 100 | 129 (seed 1) | 9,497 |
| out_fabric | 200 | 217.6 / 225.4 / 233.4 / 212.8 | 1,529 |
| reg_bus | 50 | 139.4 / 138.3 / 146.6 / 135.5 | 1,311 |
| core_raster | 100 | 305 | 53 |
| cfg_sync | 100 | 314 | 22 |

Every unit met its out-of-context target on every seed run. The seed-2 link
clock (199.4 MHz) has the least margin. Hold was not examined in these runs.

The first out-of-context run of the link receiver reached 121.6 MHz. Its
alignment logic was pipelined and its size cut from 1,911 to 1,606 logic
cells before the figures above.

`out_formatter` itself cannot be run out of context, because an
out-of-context placement cannot take its ODDRX1F output cells, so the
output logic without its pins (`out_fabric`) is the timed unit.
