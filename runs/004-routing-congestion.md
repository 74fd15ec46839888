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
| D | 1 | best 46 overused wires, then up to 7,353 at iteration 157 | | | | |
| D | 2 | routed, 134 iterations | 76.06 | 141.18 | 150.51 to 187.97 | 74.76 |
| D | 3 | routed, 103 iterations | 74.38 | 105.43 | 168.78 to 188.54 | 71.02 |
| D | 4 | best 35 overused wires, then up to 6,657 at iteration 184 | | | | |
| E | 3 | routed, 53 iterations | 74.26 | 129.20 | 172.21 to 205.97 | 81.92 |

Seeds 1, 2 and 4 of netlist E were stopped at 5, 170 and 1 overused wires
when netlist F superseded it.

The slowest paths of netlist D (seeds 2 and 3) and E (seed 3) were the
gradient broadcast, one frame setup register writing the 14 table copies
of both lanes (12.75 to 13.07 ns of routing), and the output timing
generator's master raster behind the phase signal `ph`, which also
enabled about 130 formatter registers (7.08 to 9.49 ns). Netlist F gives
each lane its own broadcast register and the formatter its own copy of the
phase.
