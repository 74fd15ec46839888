# First place and route of the whole design

The whole full-size design was placed and routed on the real device
(`--85k --package CABGA381 --speed 8`, `constraints/dve.lpf`, seed 1) with
three placer and router settings on two netlists. None of the runs finished routing, so
there is no routed timing report, no bitstream and no placement picture
yet. The runs were diagnostic and used `--timing-allow-fail` so that a
timing miss would not stop them; the sign-off targets never use it.

## Netlists

| Netlist | Commit | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| A | working tree before `4c465c7` (lanes with flip-flop delay lines) | 59,389 | 63,810 | 172 | 140 |
| B | `909747c` (`make synth`) | 50,752 | 53,226 | 172 | 140 |

nextpnr packs netlist B into 54,930 TRELLIS_COMB (65.7%), 53,226 TRELLIS_FF
(63.6%) and 677 TRELLIS_RAMW, with 172 of 208 DP16KD and 140 of 156
MULT18X18D.

## Runs

| Run | Netlist | Placer | Router | Placement | Routing |
|---|---|---|---|---|---|
| 1 | A | static, serial refinement | router1 | about 50 min | stopped after 35 min with about 68,000 overused wires |
| 2 | A | static, serial refinement | router2 | about 45 min | overuse fell to 11,857 at iteration 10, then rose to 17,293 at iteration 17; stopped |
| 3 | B | static, serial refinement | router2 | about 45 min | overuse fell to 7,437 at iteration 13, then rose to 11,907 at iteration 21; stopped |
| 4 | B | heap, `--parallel-refine --threads 8` | router2 | 825 s analytic, 500 s refinement | overuse fell to 14,355 at iteration 10, then rose to 15,871 at iteration 13; stopped |
| 5 | B | heap, `--parallel-refine --threads 8` | `--no-route` | about 20 min | not routed; placement estimates only |
| 6 | B | as run 4, placement dumped before routing | router2 | 793 s analytic, about 10 min refinement | overuse 16,587 at iteration 7; stopped |
| 7 | B | heap with the regions of `flow/floorplan.py`, packer carry cells following their drivers | router2 | failed: no legal place for the packer's chain start `$nextpnr_CCU2C_30` after 10,001 attempts | none |
| 8 | B | as run 7, packer carry cells also following their users | router2 | failed on `$nextpnr_CCU2C_534` after 10,001 attempts | none |
| 9 | B | as run 8, one region per carry chain by majority | router2 | failed on `$nextpnr_CCU2C_534` after 10,001 attempts | none |
| 10 | B | as run 9 with `--placer-heap-cell-placement-timeout 200000` | router2 | failed the same way; the log still reports 10,000 attempts per cell, so the option did not take effect | none |

Netlist A packs into 63,691 TRELLIS_COMB and 63,810 TRELLIS_FF (76% each).

Estimates after placement, before routing (MHz):

| Clock | Target | Runs 1 and 2 (A) | Run 3 (B, static) | Run 4 (B, heap) | Run 5 (B, heap) |
|---|---|---|---|---|---|
| output (`clk_out`) | 148.5 | 72.7 | 137.9 | 104.7 | 111.9 |
| core (`clk_core`) | 74.25 | 46.5 | 66.0 | 71.7 | 72.7 |
| link 0 | 148.5 | 68.2 | 241.1 | 139.6 | 139.6 |
| link 1 | 148.5 | 69.2 | 179.2 | 181.3 | 164.6 |
| link 2 | 148.5 | 92.0 | 168.2 | 221.2 | 230.7 |
| link 3 | 148.5 | 75.9 | 226.9 | 253.9 | 237.3 |
| control (`osc_25m`) | 25 | 72.5 | 72.3 | 73.0 | 72.7 |

Run 5 wrote no critical paths, because nextpnr reports them only after
routing, and its post-route hook for the placement picture never ran. Run 6
dumped the placement before routing, and its picture was drawn from it by
`tools/draw_placement.py`. Only the picture of the later routed run is
kept (run record 004). Link 0
estimated at exactly 139.61 MHz in both heap runs, which points to one path
that placement does not change, such as one between fixed I/O cells; it has
not been traced.

## Cause and what follows

The placement picture of run 6 showed the placer's own choice: each BSG sits
in the quadrant of its link, but both lanes, about 47,000 cells with 124
multipliers, share the upper half of the device, where the multiplier rows
at tile rows 10 and 34 lie. Lane 1 has no reason to use row 58, so the upper
half carries both lanes' wide item buses and sort networks.

The router's overuse stops falling at 7,000 to 15,000 wires and then grows
again, which is the pattern of a design whose routing demand exceeds the
fabric locally rather than one short of iterations. The likely hot spots
are the three multiplier rows, which hold 140 of 156 multipliers with two
18-bit operands and a product each, and the four BSGs, each of which
gathers 26 block RAM outputs of 18 bits into its reductions every cycle.
Nothing constrains where the lanes and the BSGs sit, so the placer spreads
the wide buses between them across the device. Netlist A also showed
that flip-flop delay lines cost placement quality: with the long lane delays
moved into distributed RAM (netlist B) every estimate rose.

The heap placer with parallel refinement placed netlist B in 22 minutes
against about 45 for the static placer, and gave the best core estimate,
so it is the placer of the next runs. The next step is a floorplan
that gives lane 1 row 58 and lane 0 rows 10 and 34. Runs 7 to 10 tried this
with the regions of `flow/floorplan.py` (applied with `PNR_OPTIONS="--pre-place
flow/floorplan.py"`): BSGs in their quadrants over two block RAM rows each,
lane 0 in tile rows 2 to 42, lane 1 in rows 50 to 66. Run 7 failed on a
carry chain start that the packer inserts, whose only net besides the
constant is its output, so it had taken no region; run 8 gave such cells the
region of any cell on their nets. Runs 8 and 9 then failed on an 18-cell
chain of the window check in BSG 2 (`start_line_diff`), which lies wholly in
that BSG's region, so the limit is the heap legaliser's search inside a
crowded region rather than a chain split across two regions. The lane 0
region overlaps the upper BSG regions in tile rows 12 to 42, which is the
likely crowding. Run 10 asked for a larger legaliser budget, but nextpnr
still reported 10,000 attempts per cell, so that option did not take effect
here. The next attempt is lane regions that do not overlap the BSGs, followed by a router2 congestion heat map
(`--router2-heatmap`) of the first floorplanned run that places.

Not run: `make pnr-seeds`, hold analysis, the crossing report and the
placement picture, all of which need a routed design.
