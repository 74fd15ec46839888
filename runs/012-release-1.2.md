# Release 1.2

`make synth`, then `make full` and `make pnr-seeds` side by side, ran from a
clean clone of `87b173f` with an empty build folder, on
`--85k --package CABGA381 --speed 8`, static placer, router1, no
`--timing-allow-fail`. Release 1.2 is the tag `v1.2` on that commit, and its
bitstream is the golden image of the multi-boot flash in place of release
1.1's.

The commit makes the output follow SMPTE ST 274 and ST 292. Release 1.1 sent
the EAV, line number and SAV after picture row ``n`` with the number and V of
line ``n``, so row 0 followed an SAV with V = 1 and a standard receiver would
drop it and show every row a line early. It also took the H at sample
``H_TOTAL - 192`` of a raster line as 0H of that line, where the standard
puts it a line later in the count. In release 1.2 the formatter takes the
number and V of its timing words from the next line (`code_line`,
`code_picture`), and the reference frame start is expected at pin raster
line ``V_LAST - 5``, which is 0H of output line ``V_LAST - 4``. The output
and the links' expected position therefore move one line later against the
reference, the delay from link to pins is unchanged, and `IMAGE` reads
0x1201. The RTL change is one 11-bit register and a constant in the output
domain.

The release tests ran from a second clean clone of `461281e`, which carries
the same RTL logic (one comment of `out_timing` changed) with the testbench
and documents of the review that followed. Clean-clone CI of that commit
failed after 532 s: the merged standard-span check adds a count to every
verdict line, and the two listed handover misses no longer matched their
listed verdicts, so the runner failed them as it must. `707acd6` brings the
two listed verdicts to the new wording, and CI was run again on it.

## Utilization

| Resource | Used | Customer's estimate | Device | Of device |
|---|---|---|---|---|
| LUT4 | 60,226 | 48,700 | 83,640 | 72.0% |
| DP16KD | 174 | 142 | 208 | 83.7% |
| MULT18X18D | 140 | 102 | 156 | 89.7% |
| flip-flops | 58,052 | | 83,640 | 69.4% |

All 1,715 kept copy bits survived synthesis. After packing the design holds
65,192 TRELLIS_COMB cells and 124,629 placed cells. Synthesis gives 45 LUT4
fewer than release 1.1 on an output change of a few cells, which is the
usual spread of ABC's mapping. `make units` gives the release 1.1 rows to
the LUT except the output formatter (1,639 against 1,640) and the register
bus (2,302 against 2,303).

## Clocks

Figures are MHz. The estimate is nextpnr's after placement.

| Seed | Estimate core / output | Estimate missed | Core (74.25) | Output (148.5) | Link 0 | Link 1 | Link 2 | Link 3 (148.5 each) | Control (25) | Router1 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 86.01 / 183.28 | link 0 (133.40) | 107.04 | 212.86 | 182.88 | 186.92 | 178.16 | 218.58 | 100.93 | 31.5 min |
| 2, committed | 82.47 / 164.61 | links 0, 1 (122.96, 126.02) | 98.17 | 187.48 | 182.88 | 163.83 | 194.06 | 188.18 | 113.68 | 29.5 min |
| 3 | 84.64 / 175.35 | link 1 (124.95) | 104.29 | 195.24 | 203.79 | 163.91 | 209.16 | 209.51 | 110.86 | 30.7 min |
| 4 | 86.94 / 183.12 | link 1 (141.60) | 107.26 | 207.25 | 203.54 | 192.72 | 200.64 | 200.36 | 104.08 | 57.3 min |

`make full` routed the committed seed in 27.7 minutes of router1 to the same
figures as seed 2 of `make pnr-seeds`, found no hold violation and every
crossing bounded, and wrote the bitstream:

```
result: every clock met, no hold violation reported, every crossing bounded
report_pnr: PASS
```

`make pnr-seeds` passed with every seed meeting every clock, no hold
violation reported and every crossing bounded:

```
runs after routing, with the placement estimate of each
  build/top/seeds/2: met
  build/top/seeds/1: met
  build/top/seeds/3: met
  build/top/seeds/4: met
report_pnr: PASS
```

`make synth` took about 8 minutes and `make pnr-seeds` about 1 h 10 min beside
`make full`, with seed 4 last after 57.3 minutes of router1.

Placement took about 12 minutes a seed with five runs side by side. Every
seed whose link estimate missed was routed and met every link clock, as in
release 1.1, because the estimate takes the far pairs' nets as straight
lines. nextpnr prints hold only on a violation and gives no hold slack.

The slowest core path of the committed seed runs from lane 1's enable copy
into its item depth, and the slowest link path is link 1's window end in
the alignment:

```
$glbnet$clk_core                  10.19 ns ( 7.47 routed)  u_core.u_lane_odd.enable_copy_TRELLIS_FF_Q_5 -> u_core.u_lane_odd.u_item.depth_1_TRELLIS_FF_Q_72
$glbnet$g_link[1].u_link.clk_link   6.10 ns ( 4.99 routed)  g_link[1].u_link.fabric.align.window_end_... -> g_link[1].u_link.fabric.align.window_end_...
$glbnet$clk_out                    5.33 ns ( 4.22 routed)  u_out.u_fabric.u_timing.lost_timer_TRELLIS_FF_Q_2 -> u_out.u_fabric.u_timing.present_TRELLIS_FF_Q
```

The new `code_line` register is on none of the worst paths.

## Crossings

Every crossing net of the routed design has a kind and a bound from the
clocks chapter, and `tools/report_pnr.py` checked all 69 pairs of clocks
and kinds against them. Committed seed, the row of each kind nearest its
bound:

| Kind | Longest (ns) | Bound (ns) |
|---|---|---|
| gray pointer | 2.30 | 6.73 |
| synchronous pair, core and output | 1.59 | 6.73 |
| reference input | 3.42 | 6.73 |
| level | 1.84 | 6.73 |
| reset | 6.26 | 13.47 |
| handshake data | 1.33 | 13.47 |
| link command | 2.54 | 13.47 |
| settings | 2.11 | 26.94 |
| host port output | 4.90 | 12.00 |
| status output | 5.36 | 40.00 |
| gearing control | 3.39 | 40.00 |
| link event | 1.97 | 80.00 |
| link result | 8.70 | 80.00 |

## Release tests

From a clean clone of `461281e`:

| Test | Result |
|---|---|
| `make tb-full-test` | both full 1080p frames match the model (1,125 of 1,125 lines each) |
| `make tb-netlist` | the netlist smoke run passes |
| `make model` | 4 models pass and 10 fail as they must |
| `make units` | table above |
| `make tb-step-full` (4 shards) | 19,548 of 19,548 load positions pass |
| `.ci/run` with an empty `HOME`, on `707acd6` | passed in 9 min 25 s with nothing beside it: 69 of 71 short-raster tests, the two listed misses failing as listed, 93 self-checks, 87 model tests, 95.2% line coverage (2,465 of 2,588 lines), the four-state run, 4 of 4 planted faults |

The placement picture of the committed seed is `012-placement.png`.

## Not run

Full-size runs of the new standard-span check: its scenes are on the short
raster only. The SMPTE documents were not available, and the rules that the
check applies are those stated in the specification's Raster and Output
sections.
