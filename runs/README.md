# Run records

Each record keeps the figures of one run that decided something, failed runs
included, with the cause and the fix that followed. A record names the commit
it ran on. Logs, netlists and bitstreams are not kept; every run rebuilds from
the committed files with the make target named in the record.

| Record | Run | Outcome |
|---|---|---|
| `001-units-out-of-context.md` | every unit alone, nextpnr `--out-of-context` | all units above their out-of-context targets |
| `002-first-place-and-route.md` | whole design, ten placer, router and floorplan settings | heap placer with parallel refinement chosen; nothing routed; first floorplan fails to place |
| `003-top-level-tests.md` | short-frame top-level testbench and full frames | sort, link latency, shadow scale and testbench faults fixed; 24 scenes and both full frames pass |
| `004-routing-congestion.md` | whole design with router2 congestion maps, floorplans and four seeds of each later netlist | gradient broadcast and hard-block floorplan route the design; core clock met on some seeds, output clock missed on all |
| `005-registered-core.md` | registered core hops, raster copies, blend delays in distributed RAM; seeds on three netlists, router1 on router2's failures, `make pnr-seeds` | every clock met on routed diagnostic runs (core up to 93.96 MHz with router1); `make pnr-seeds` stops at the placement estimate |
| `006-router1-and-header-regions.md` | router1 on the four placements the estimate gate stopped; estimate paths, multiplier output registers, sort, frame setup and header stages, header regions | router1 meets every clock on all four seeds of `5762ac5` (core 82.49 to 95.53 MHz) with every crossing bounded; core estimate 85.73 to 94.03 MHz with the header regions |
| `007-release-1.0.md` | `make full` and `make pnr-seeds` from a clean clone of `e0ad16b`, with the release tests | every clock met on seeds 1, 2 and 4 (core 102.74 to 108.74 MHz), seed 3 stopped at its estimate, every crossing bounded, bitstream written; release 1.0 |
| `008-format-change-fix.md` | `make full` and `make pnr-seeds` from clean clones of the format-change fix (`8e918f7`, `0f21282`) and of the seed change (`9641842`) | seed 1 misses link 1 at estimate on `0f21282`; seeds 2 and 3 meet every clock; committed seed moved to 2 |
| `009-depth-image-prototypes.md` | depth image prototypes synthesized alone, `make units` of the frame setup and register bus, `ecpmulti` flash trial | window pair 218 LUTs, planes 323, engine 228; products moved to the frame setup, BSG additions 220 against 429 |
| `010-router1-congestion.md` | router2 heat maps and a router1 debug log of the four placements of `9641842`, local drivers for the distributed RAMs' constant inputs, `make pnr-seeds` with them | router1's last phase reroutes the two constant nets into the blend delay lines; local drivers made it worse on seeds 1 to 3 and were removed |
| `011-release-1.1.md` | `make full` and `make pnr-seeds` from a clean clone of `1643112`, with the release tests | every clock met on seeds 2, 1 and 4 (core 103.65, 80.13, 88.68 MHz), seed 3 misses link 3 by 0.35 MHz, every crossing bounded, bitstream written; release 1.1 |
| `012-release-1.2.md` | `make full` and `make pnr-seeds` from a clean clone of `87b173f`, with the release tests | output lines follow SMPTE ST 274 and ST 292; every clock met on all four seeds (core 98.17 to 107.26 MHz), every crossing bounded, bitstream written; release 1.2 |
