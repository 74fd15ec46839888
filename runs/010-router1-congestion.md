# Router1 congestion on the constant nets

Router1 did not finish seed 4 of `0f21282`: after 79 minutes it still had
296 arcs in its queue, with batches of up to 727 s per thousand arcs. The
netlist of `9641842` is byte-identical and gives the same placement, and its
router1 run followed the same trajectory row for row until it was stopped at
31 minutes with 594 arcs left. The figures that run record *Format-change
fix* gives as "wires overused" for router1 are these queue counts, because
router1 prints no overuse. These runs looked for the cause on the kept
placements of `9641842` (`--85k --package CABGA381 --speed 8`, static
placer), and tried one fix, which did not work and was taken out again.

## Where seed 4 is congested

Seed 4 is not the most congested placement. Routed with router2 and
`--router2-heatmap` for 40 iterations, it converged fastest of the four, and a
wire-demand estimate from the placement (each net's bounding box, spread
over its tiles) gives it the lowest total.

| Seed | Router2 overused wires, iteration 15 | Iteration 40 | Time to iteration 40 | Demand estimate |
|---|---|---|---|---|
| 1 | 976 | stopped at 16 | | |
| 2 | 1,699 | 408 | 41 min | 758,591 |
| 3 | 1,648 | 215 | 31 min | 777,796 |
| 4 | 560 | 21 | 8.5 min | 748,443 |

The overuse left on seed 4 at iteration 40 was scattered, with the largest
group (16 of the map's 40 counts) at columns 26 to 30, rows 21 to 27, in
the header 0 region by block RAM row 22.

Router1 with `--debug-router` on the same placement logs every arc it routes
and every wire it rips up. This run took another trajectory from its first
batches (the options differ from the flow's, which has `--report`, the pre-
and post-route scripts and no `--timing-allow-fail`), and it finished in
27.9 minutes with every clock met (core 105.74 MHz). Its last phase still
shows the stall: from 2,400 arcs left, the time per thousand arcs rose from
2 to 5 s to 193 s. Router1 queues the two constant nets last, because their
priority is the arc's criticality, which is zero, and in the last batches
nearly all of its search went into rerouting them:

| Arcs routed from | Constant-net arcs | Of them already routed before | Nodes searched for constant arcs | For the others | Arcs left | Batch |
|---|---|---|---|---|---|---|
| 380,000 | 208 | 39 | 228,536 | 371,623 | 7,401 | 4.0 s |
| 385,000 | 291 | 140 | 1,112,523 | 200,708 | 3,694 | 11.0 s |
| 390,000 | 454 | 334 | 7,251,020 | 144,645 | 512 | 57.8 s |
| 391,000 | 505 | 476 | 13,292,675 | 547,903 | 381 | 111.9 s |
| 392,000 | 562 | 494 | 20,853,406 | 217,939 | 30 | 193.3 s |

Each of the two nets has one driving LUT, which the placer put at the
bottom edge on every seed ((88,86) for VCC on seed 4), 75 to 80 tiles on
average from its loads. 1,720 of the VCC net's 2,601 loads are the write
enables of distributed RAM, mostly the blend delay lines. The wires ripped
up most often in the last phase were the LSR1 inputs and the vertical wires
into the write enables of lane 0's blend delay lines at columns 100 to 104,
rows 2 to 18, inside the output region and above multiplier row 10, and the
most rerouted signal nets were the read addresses of the same RAMs
(`u_lane_even.u_blend.g_weight_fill[6].u_delay.g_ram.read_address[3]`, 33
times in the last 2,190 arcs, of which 1,190 were on the constant nets). A rip-up of one wire of a constant net's
tree puts every arc through that wire back in the queue, and each of those
arcs searched about 37,000 wires in the last batch.

The same stall appears in the router1 runs of earlier records, and decides
whether a run finishes:

| Commit | Seed | Router1 | Last phase (under 3,000 arcs left) | Longest batch |
|---|---|---|---|---|
| `e0ad16b` (release 1.0) | 1, 2, 4 | finished in 28.3, 32.9 and 44.7 min | 4.3, 9.1 and 6.0 min | 77, 155 and 224 s |
| `8e918f7` | 1, 4 | finished in 22.1 and 18.6 min | 2.3 and 1.0 min | 99 and 19 s |
| `8e918f7` | 2, 3 | stopped at 75.6 and 70.5 min, 199 and 472 arcs left | 59.7 and 48.2 min | 782 and 883 s |
| `0f21282`, `9641842` | 2, 3 | finished in 24.2 to 26.6 min | 1.5 to 1.8 min | 31 to 39 s |
| `0f21282` | 4 | stopped at 79.0 min, 296 arcs left | 61.6 min | 727 s |

## The fix that was tried

`flow/constants.py` (`67037a0`, removed in `1abd100`) gave the constant
inputs of every eight distributed RAMs with a common name prefix a driving
LUT of their own before packing: 502 inputs, 1,864 routed pins after
packing, on 105 drivers, which the placer put 2 to 4 tiles on average from
their loads. The VCC net kept 881 of its 2,601 loads. A first version also
gave each multiplier its own drivers, and the static placer's legalisation
of the hard blocks then ran for over ten minutes on every seed without
finishing, because nextpnr allows at most four distinct clock, enable and
reset nets each in a block of two DSP slices.

`make pnr-seeds` with the RAM drivers, from an archive of `67037a0` on the
netlist of `9641842`, was worse:

| Seed | Without (flow of `9641842`) | With local RAM drivers |
|---|---|---|
| 1 | not routed, estimate gate | 214 arcs left at 42.8 min, batches up to 336 s |
| 2 | finished in 24.2 min, batches up to 39 s | 58 arcs left at 39.6 min, batches up to 547 s |
| 3 | finished in 25.9 min, batches up to 36 s | 307 arcs left at 36.9 min, batches up to 177 s |
| 4 | 296 arcs left at 79 min (`0f21282`) | first 6,000 arcs took 15 min, 2,074 left at 43.9 min |

Shortening the constant nets did not remove the stall. The placements
changed with the new cells, so one run per seed does not separate the fix
from the placement, but three of three seeds entered the same kind of last
phase, and two of them had finished in 24 to 26 minutes without the
change. The last arcs seem to be held up where they end, at the write
enables and read addresses of the RAM delay lines in the densest rows,
rather than by the length of the constant nets.

## What the flow does now

No fix of the cause is in the flow. Every seed is now routed and reported
with its reason when router1 does not finish, router1 is stopped after 90
minutes and router2 after 60 (Build Flow, Place and route), so a stalled
seed fails in bounded time instead of holding `make pnr-seeds`.

## Not run or unchecked

- The tail of the flow's own router1 trajectory on seed 4, which did not
  finish, was not logged with `--debug-router`. The table above comes from a
  run with other options that finished, and why the options changed the
  trajectory was not found.
- The stall of the first 6,000 arcs on seed 4 with the RAM drivers was not
  looked into.
- Not tried: routing the constant nets, or the RAM write enables, before
  router1 starts; a region that keeps lane 0's blend delay lines out of the
  output region; router2 to convergence on seed 4, which reached 21 overused
  wires at iteration 40.
- The carry-chain start cells (538 VCC and 586 GND loads) and the
  multipliers' constant pins were left on the shared nets in every run.
- The `make pnr-seeds` run with the RAM drivers was stopped by hand after
  40 to 45 minutes of router1, when the table above was taken, so whether
  its seeds would have finished within router1's limit is not known, and
  its summary was not written.
