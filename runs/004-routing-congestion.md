# Routing congestion and the hard-block floorplan

The whole design was placed and routed again, with router2 writing its
congestion maps (`--router2-heatmap`) every iteration so that the cause of
the non-converging routes of run record 002 could be seen. Runs 11 to 23
are diagnostic, on `--85k --package CABGA381 --speed 8`, seed 1 unless
stated, with `--timing-allow-fail` so that a timing miss does not stop a
run. `tools/congestion.py` sums a map by area and shares each tile's
overuse out over the units placed around it.

## Netlists

| Netlist | Commit | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| B | `8b7dda2` | 50,799 | 53,226 | 172 | 140 |
| C | `f56f898` (gradient table broadcast) | 50,304 | 53,222 | 172 | 140 |
| D | `a5ef8ff` (host port arming), also `a2ff3db` | 50,260 | 53,223 | 172 | 140 |
| E | `7d7ecb3` (core delay in block RAM, two output stages) | 49,861 | 53,376 | 174 | 140 |
| F | `bc1b865` (lane register on the broadcast, formatter phase copy) | 49,797 | 53,435 | 174 | 140 |
| G | `02a34a7` (core delay block RAM without collision logic) | 49,779 | 53,308 | 174 | 140 |

## Runs

| Run | Netlist | Placer | Floorplan | Best overuse (iteration) | Outcome |
|---|---|---|---|---|---|
| 11 | B | heap, parallel refinement | none | 23,530 (7) | stopped |
| 12 | B | as 11 with `--placer-heap-beta 0.6` | none | | placement identical to run 11, so the option has no effect here; stopped |
| 14 | B | static | none | 8,825 (12) | rising after iteration 13; stopped |
| 15 | C | static | none | 1,188 (31) | rising again to 1,498 by iteration 41; stopped |
| 16 | C | static | register bus in the upper right corner | 5,764 (12) | worse than run 15; stopped |
| 17 | C | heap | register bus in the upper right corner | | no legal site for a link 1 cell after 10,001 attempts |
| 18 | C | static | whole units in regions (`flow/floorplan_quadrants.csv`) and the register bus | | strict legalisation unfinished after 70 minutes; stopped |
| 19 | C | static | blend multipliers of lane 0 on row 10 and of lane 1 on row 34 | 3,896 (15) | the BSGs were drawn into the lower half; stopped |
| 20 | C | static | hard blocks (`flow/floorplan.csv`) | 5 (137) | see below |
| 21 | C | heap, parallel refinement | hard blocks | 12,679 (10) | stopped |
| 23 | D | static | hard blocks, lane 0's blend on row 34 and items on row 10 | | static placement unfinished after 45 minutes; stopped |

## Cause

The maps of runs 11 and 14 put the densest overuse where the frame setup,
both antialiasing units and the register bus meet in the middle of the
device. Each lane read the whole gradient table of the frame setup, 672
bits, and chose one entry a cycle itself. The frame setup now sends one
registered entry and its address a cycle to both lanes (`f56f898`), which
takes 29 wires to each lane instead of 672. On the same placer, run 15
reached 3,550 overused wires at iteration 10 against 9,171 for run 14, and
its placement estimate of wire length fell from 634,593 to 582,075.

Run 15 then stalled at about 1,250 wires, all in the top middle of the
device:

```
unit, share of overuse, logic cells, overuse per thousand cells
u_core.u_lane_even.u_blend        58.5%   11948   122.8
u_core.u_lane_odd.u_blend         10.4%    8416    31.1
u_out                              8.3%    2333    89.1
u_core.u_pad                       7.9%     679   290.2
```

The static placer had put the multipliers of both blends, 52 of 52, on
multiplier row 10 beside the output logic at the top edge. Giving the two
blends different rows (run 19) cleared that corner, but the placer then
drew all four BSGs into the lower half, which holds two of the four block
RAM rows, and the overuse moved there. Whole units in regions cannot be
placed at all (runs 17 and 18, and runs 7 to 10 of record 002).

The floorplan chapter's floorplan places only the hard blocks: each BSG's
41 block RAMs on the two rows of its link's quadrant, lane 0's blend and
antialiasing multipliers on row 10, its item multipliers on row 34 and all
of lane 1's on row 58. With it the placer's wire length fell to 499,638
and run 20 converged to a few dozen overused wires between row 10 and the
output pins. The heap placer with the same floorplan (run 21) gave the
best core estimate (79.7 MHz) but an unroutable placement, so the flow
keeps the static placer.

## First routed design

Run 20 routed after 292 router iterations, about 50 minutes, with no
overused wire. It missed both video clocks:

```
Warning: Max frequency for clock '$glbnet$clk_out': 130.62 MHz (FAIL at 148.50 MHz)
Warning: Max frequency for clock '$glbnet$clk_core': 59.19 MHz (FAIL at 74.25 MHz)
  $glbnet$clk_core  16.90 ns (16.05 routed)  u_core.u_pad.g_ram.pointer_TRELLIS_FF_Q_4 -> u_core.u_pad.g_ram.slots.0.55$DPRAM_COMB3
  $glbnet$clk_out    7.66 ns ( 7.16 routed)  u_out.u_fabric.u_format.out_word[3]_TRELLIS_FF_Q_2 -> key_d[2]$tr_io$IOL
```

The links (170 to 192 MHz) and the control clock (83 MHz) met their
targets, and nextpnr reported no hold violation. The floorplan went into
the flow (`42303bb`), and a review of it found that the name-based script
had put one of lane 0's blend multipliers on lane 1's row, because
synthesis had merged the two lanes' equal background registers under lane
1's name (fixed in `9638eb9`).

## Seeds

Each netlist was run on seeds 1 to 4 with `make`'s flow script
(`flow/pnr.sh`, static placer, router2, `flow/floorplan.csv`) and
`PNR_OPTIONS=--timing-allow-fail`. Placement took 9 to 12 minutes and routing 20 to
50 minutes when it converged. Figures are MHz after routing; "no route"
means router2 stopped converging and was stopped with the overuse given.

| Netlist | Seed | Router result | core (74.25) | output (148.5) | links (148.5) | control (25) |
|---|---|---|---|---|---|---|
| D | 1 | best 46 overused wires, 14,745 at iteration 169 when stopped | | | | |
| D | 2 | routed, 134 iterations | 76.06 | 141.18 | 150.51 to 187.97 | 74.76 |
| D | 3 | routed, 103 iterations | 74.38 | 105.43 | 168.78 to 188.54 | 71.02 |
| D | 4 | best 35 overused wires, 15,849 at iteration 199 when stopped | | | | |
| E | 3 | routed, 53 iterations | 74.26 | 129.20 | 172.21 to 205.97 | 81.92 |
| F | 1 | best 15 overused wires, 13,112 at iteration 195 when stopped | | | | |
| F | 2 | best 432, 12,567 at iteration 76 when stopped | | | | |
| F | 3 | routed, 164 iterations | 75.15 | 118.85 | 163.96 to 203.25 | 82.41 |
| F | 4 | best 517, 14,065 at iteration 68 when stopped | | | | |
| G | 1 | routed, 150 iterations | 72.86 | 123.69 | 173.82 to 189.00 | 69.05 |
| G | 2 | best 6 overused wires, 5,044 at iteration 286 when stopped | | | | |
| G | 3 | best 45 overused wires, 4,450 at iteration 182 when stopped | | | | |
| G | 4 | routed, 231 iterations | 64.57 | 114.25 | 175.56 to 184.71 | 77.54 |
| G, output region | 1 | best 291, 6,679 at iteration 70 when stopped | | | | |
| G, output region | 2 | best 894, 2,052 at iteration 44 when stopped | | | | |
| G, output region | 3 | routed, 69 iterations | 71.48 | 146.50 | 148.88 to 192.38 | 82.61 |
| G, output region | 4 | best 562, 636 at iteration 44 when stopped | | | | |

Seeds 1, 2 and 4 of netlist E were stopped at 5, 170 and 1 overused wires
when netlist F superseded it.

The slowest paths of netlist D (seeds 2 and 3) and E (seed 3) were the
gradient broadcast, one frame setup register writing the 14 table copies
of both lanes (12.75 to 13.07 ns of routing), and the output timing
generator's master raster behind the phase signal `ph`, which also
enabled about 130 formatter registers (7.08 to 9.49 ns). Netlist F gives
each lane its own broadcast register and the formatter its own copy of the
phase.

The slowest output path of netlists F and G, without the output region,
was still the master raster of the output timing generator, which the
placer stretched from the reference pins at the top of the right edge to
the core raster at the bottom of the device:

```
  $glbnet$clk_out  8.41 ns (7.37 routed)  u_out.u_fabric.u_timing.load_now_TRELLIS_FF_Q -> u_out.u_fabric.u_timing.mst_line_TRELLIS_FF_Q_7
    routing  3.36  Net u_out.u_fabric.u_timing.load_now (115,19) -> (85,52)
    routing  3.37  Net u_out.u_fabric.u_timing.mst_fmt_LUT4_B_Z[0] (85,52) -> (69,83)
```

The floorplan now holds the output formatter and the core raster in
columns 44 to 122, rows 1 to 22 (`73dfeae`). On the same netlist (G, run
"G, output region", seeds 1 to 4 with the table of that commit) the output clock rose to
146.50 MHz on the first seed to route, 1.4% short, and its slowest path is
now the output reset's fanout to the CRC registers:

```
clock                                     fmax MHz   target  setup   hold
$glbnet$clk_core                             71.48    74.25   FAIL    met
$glbnet$clk_out                             146.50   148.50   FAIL    met
$glbnet$g_link[0].u_link.clk_link           148.88   148.50   PASS    met
$glbnet$g_link[1].u_link.clk_link           185.05   148.50   PASS    met
$glbnet$g_link[2].u_link.clk_link           192.38   148.50   PASS    met
$glbnet$g_link[3].u_link.clk_link           180.31   148.50   PASS    met
$glbnet$osc_25m$TRELLIS_IO_IN                82.61    25.00   PASS    met

$glbnet$clk_core   13.99 ns (11.32 routed)  u_core.g_bsg[2].u_bsg.present_TRELLIS_FF_Q -> u_core.u_lane_odd.u_item.g_layer[2].layer_depth_TRELLIS_FF_Q_19
$glbnet$clk_out     6.83 ns ( 5.89 routed)  rst_out_TRELLIS_FF_Q -> u_out.u_fabric.u_format.crc[0]_TRELLIS_FF_Q_24
```

Utilization of that run, against the customer's unit table (LUT4 is the
count of TRELLIS_COMB cells after packing):

```
resource        used  device  budget
LUT4           53957   83640   48700
FF             53308   83640
DP16KD           174     208     142
MULT18X18D       140     156     102
```

Clock crossings of that run, every net with its routed delay
(`tools/report_pnr.py` writes them all to `crossings.csv`):

```
clk_core -> clk_out: 62 nets, longest 1.88 ns (bound 6.73 ns, met)
clk_out -> clk_core: 23 nets, longest 1.58 ns (bound 6.73 ns, met)
clk_core -> link 0 to 3: 10 nets each, longest 1.13 to 1.62 ns
link 0 to 3 -> clk_core: 15 nets each, longest 5.37 to 7.01 ns
link 0 to 3 -> osc_25m: 18 to 26 nets, longest 6.09 to 10.01 ns
osc_25m -> clk_core: 556 nets, longest 6.83 ns
osc_25m -> clk_out: 9 nets, longest 7.23 ns
osc_25m -> link 0 to 3: 42 nets each, longest 2.72 to 9.59 ns
clk_core, clk_out -> osc_25m: 9 and 18 nets, longest 1.12 and 1.60 ns
pins -> clk_out, osc_25m: 4 and 9 nets; osc_25m -> pins: 13 nets
```

nextpnr wrote no hold violation for any routed run; it writes a line only
for a violation. `runs/004-placement.png` is drawn from this run by
`tools/draw_placement.py` (lane 0 magenta along the top, lane 1 pink in the
middle band, BSGs green, blue, cyan and purple in their quadrants, the
output unit brown at the top right, the register bus dark red in the
centre). The configuration of routed runs packs with `ecppack --compress`
into a 1.65 MB bitstream; none is kept.

## What is left

Both video clocks still miss on every routed seed. The output clock's
remaining path is the output reset's fanout, and the core clock's slowest
paths are single long routes from a BSG to a lane, from the register bus's
settings, or inside the frame setup, which move from seed to seed. Local
reset copies in the formatter and a register stage on the BSG outputs of
each lane are the next changes; both need copies that synthesis does not
merge, as the gradient broadcast did. Router2 converges on one or two seeds
of four; on the others its overuse falls to a few dozen wires and grows
again.

Not run: `make pnr-seeds` and `make full` without `--timing-allow-fail`,
which stop at the timing miss.
