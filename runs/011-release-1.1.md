# Release 1.1

`make synth`, then `make full` and `make pnr-seeds` side by side, ran from a
clean clone of `1643112` with an empty build folder, on
`--85k --package CABGA381 --speed 8`, static placer, router1, no
`--timing-allow-fail`. The flow routes every placement and only flags an
estimate that misses. Release 1.1 is the tag `v1.1` on that commit, and its
bitstream is the golden image of the multi-boot flash.

The commit carries the second shadow placement rule, the lane and capture
registers of the link receivers, the `IMAGE` register and the flow that
routes every seed. Clean-clone CI ran beside the place and route, and the
release tests ran from a second clean clone of the same commit.

Routed figures are those of this run. Routing is not repeatable to the last
digit across machines of the same kind: a clean `make full` of `025f3ff`
elsewhere gave seed 2 the same placement estimate as run record
*Format-change fix* but routed figures up to 7% apart (link 3 165.65
against 178.03 MHz). Router1 also took different courses on one placement
within this machine (run record *Router1 congestion on the constant
nets*).

## Utilization

Synthesis (`make synth`) against the customer's table:

| Resource | Used | Customer's estimate | Device | Of device |
|---|---|---|---|---|
| LUT4 | 60,271 | 48,700 | 83,640 | 72.1% |
| DP16KD | 174 | 142 | 208 | 83.7% |
| MULT18X18D | 140 | 102 | 156 | 89.7% |
| flip-flops | 58,041 | | 83,640 | 69.4% |

All 1,715 kept copy bits survived synthesis. After packing the design holds
65,241 TRELLIS_COMB cells (LUT4 and distributed RAM) and 124,667 placed
cells.

Each unit synthesized alone (`make units` from the second clone), used
against the customer's estimate for all instances of the row. These figures
are the base of the depth image's growth allowance.

| Row | LUT4 | DP16KD | MULT18X18D | Release 1.0 LUT4 |
|---|---|---|---|---|
| link receiver (4) | 5,872/5,600 | 8/8 | 0/0 | 5,728 |
| interpolator (4) | 1,428/2,800 | 0/0 | 0/0 | 1,428 |
| border and shadow generator (4) | 17,168/18,000 | 164/128 | 16/8 | 17,168 |
| depth sort (2) | 6,844/7,000 | 0/0 | 0/0 | 6,844 |
| intersection antialiasing (2, with the frame setup) | 6,009/3,000 | 0/0 | 14/14 | 6,009 |
| blend (2, with item forming) | 19,842/7,600 | 0/0 | 110/80 | 14,018 |
| output formatter | 1,640/2,200 | 0/4 | 0/0 | 1,630 |
| register bus (with the header decodes) | 2,303/2,500 | 0/2 | 0/0 | 2,304 |

The blend row grows by 5,824 LUT4 with the shadow placement rule in item
forming (3,310 and 3,314 LUT4 for the two lanes against 920 and 912 in
release 1.0), and the link receivers by 144 with the lane registers.

## Clocks

Figures are MHz. The estimate is nextpnr's after placement.

| Seed | Estimate core / output | Estimate missed | Core (74.25) | Output (148.5) | Link 0 | Link 1 | Link 2 | Link 3 (148.5 each) | Control (25) | Hold |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 65.53 / 187.58 | core | 80.13 | 203.09 | 206.65 | 196.12 | 188.50 | 188.96 | 109.64 | no violation |
| 2, committed | 83.82 / 194.55 | link 0 (146.65) | 103.65 | 208.94 | 183.15 | 189.93 | 206.83 | 208.68 | 101.71 | no violation |
| 3 | 87.87 / 192.23 | link 3 (111.17) | 103.79 | 199.00 | 200.24 | 185.22 | 192.34 | **148.15** | 105.76 | no violation |
| 4 | 75.89 / 166.14 | links 0, 1, 3 (143.91, 129.79, 131.13) | 88.68 | 198.61 | 179.34 | 173.13 | 189.47 | 186.92 | 112.36 | no violation |

`make full` placed and routed the committed seed to the same figures as
seed 2 of `make pnr-seeds` and wrote the bitstream, and `make pnr-seeds`
passed with seeds 2, 1 and 4 meeting every clock:

```
run build/top/seeds/3
result: FAIL: g_link[3].u_link.clk_link 148.15 MHz against 148.50
run build/top/seeds/4
result: every clock met, no hold violation reported, every crossing bounded
report_pnr: PASS
```

Every placement whose estimate missed was routed, and seeds 1 and 4 met
every clock from estimates that missed the core clock and three links.
Router1 took 49.9, 61.0, 60.4 and 84.8 minutes on seeds 1 to 4, so seed 4
finished 5 minutes inside the flow's 90-minute limit. `make synth` took
about 10 minutes, and `make pnr-seeds` 2 h 6 min beside `make full`. nextpnr prints hold
only on a violation and gives no hold slack, so "no violation" is all that
is known of hold.

Seed 3 misses link 3 by 0.35 MHz. Its path runs from a bit slip select of
the alignment, placed by the shared logic, over a 4.74 ns net to the
slip multiplexer of link 3's far pair at (123,87), three LUTs and 5.82 ns of
routing in all:

```
$glbnet$g_link[3].u_link.clk_link   6.75 ns ( 5.81 routed)  g_link[3].u_link.fabric.align.word_..._TRELLIS_FF_CE -> g_link[3].u_link.fabric.align.word_TRELLIS_FF_Q_9
```

The lane registers keep the far pair's data path to register hops, but the
slip select still travels from the shared logic to the pair. The slowest
core path of seed 1 is lane 1's input stage to its item depth, which the
larger item forming spreads:

```
$glbnet$clk_core   12.48 ns ( 9.77 routed)  u_core.u_lane_odd.pixel_stage[0]_TRELLIS_FF_Q_52 -> u_core.u_lane_odd.u_item.depth_1_TRELLIS_FF_Q_171
```

The core clock of the committed seed keeps 40% over its target, and seed 1
8%.

## Crossings

Every crossing net of the routed design has a kind and a bound from the
clocks chapter, and `tools/report_pnr.py` checks each against it. Committed
seed, longest arrival of each kind:

| Kind | Longest (ns) | Bound (ns) |
|---|---|---|
| Gray pointer | 2.31 | 6.73 |
| synchronous pair, core and output | 1.48 | 6.73 |
| settings | 2.84 | 26.94 |
| handshake data | 1.60 | 13.47 |
| level | 4.14 | 40.00 |
| link command, event, result | 2.80, 1.99, 9.20 | 13.47, 80.00, 80.00 |
| gearing control | 3.32 | 40.00 |
| reset release | 8.29 | 80.00 |
| reference input | 3.21 | 6.73 |
| host port and status outputs | 5.07, 5.58 | 12.00, 40.00 |

```
result: every clock met, no hold violation reported, every crossing bounded
report_pnr: PASS
```

## Placement

`runs/011-placement.png` is drawn from the committed seed by `make full`.

## Tests on the release commit

| Check | Result |
|---|---|
| clean-clone `.ci/run`, empty `HOME` | passed in 33 min 36 s beside the five place-and-route runs |
| lint, pin check and its 5 tests, 63 flow-tool tests | pass |
| model unit tests | 87 passed |
| harness self-checks | 88 passed |
| frame setup cases, lane benches, alignment benches, multiplier bench, stepped load bench | pass, 326 of 326 stepped load cases |
| short-raster top-level tests | 65 of 67 passed, the two listed handover misses |
| line coverage | 95.2% (2,463 of 2,587 lines) |
| four-state run (Icarus) | pass |
| planted faults | 4 of 4 caught |
| `make tb-full-test` | `full_frame_50` and `full_frame_5994` pass, 1,125 lines each, no mismatching sample |
| `make tb-netlist` | pass |
| `make model` | 4 configurations pass, and 10 fail with the check each must trip |
| `make units` | table above |

## Not run or unchecked

`make tb-step-full` was not run on this commit. No hold slack is known.
The interface timing budgets still rest on assumed device figures.
