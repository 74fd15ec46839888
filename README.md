# teasel-dve: four-layer DVE depth combiner

The combiner receives four keyed 1080p layers from the transform boards over
source-synchronous LVDS links, orders the layers and their shadows by
reciprocal depth at every pixel, antialiases the lines where layers
intersect, and composites them front to back into a fill and key pair for
the 3G-SDI serializers. It is written in SystemVerilog for the LFE5U-85F-8
in the CABGA381 package and built with the open flow (Yosys with
`read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus).

The reference manual is in `doc/` (start at `doc/index.rst`). The
specification chapter fixes every format and the bit-exact arithmetic, the
interface chapter gives the ports and registers, and the known-issues
chapter lists every miss, failing test and part not yet built.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it uses, checks that the open flow is
on the path, and runs `make ci`. It lints the RTL with Verilator and Yosys,
checks the pin plan against the Trellis package database, runs the unit
tests of the flow tools and of the C++ reference model, runs the
self-checking top-level testbench on short frames with line coverage, runs
the four-state Icarus check, synthesizes the whole design, places and routes
it and packs the bitstream, and runs the planted-fault check.

Place and route in `make ci` uses `--timing-allow-fail`, because its purpose
there is to show that the design packs for the device. Timing sign-off is
the `make full` and `make pnr-seeds` targets, which never use that option.

## Other targets

| Target | Action |
|---|---|
| `make full` | full-size synthesis, place and route on the committed seed, bitstream, report extraction and placement picture |
| `make pnr-seeds` | the committed seed and three others side by side, with one summary |
| `make ooc UNIT=name` | one unit out of context |
| `make units` | every unit synthesized alone against the resource budget |
| `make model` | the Murphi models of the coefficient handover (needs rumur) |
| `make tb-full-test` | one full 1080p frame of each format in Verilator |

## Status

Figures are from commit named in each run record under `runs/`.

Met:

- Every unit of the main path is built at full size: four link receivers,
  four interpolators with the frame setup and header decode, four border
  and shadow generators, two lanes of sort, antialiasing and blend, the
  output formatter with genlocked timing, and the register bus.
- The handover rules are model-checked (two Murphi models, `make model`).
- The reference model passes its 45 unit tests.
- All 127 pins are placed and checked against the package database.

Open (details and reasons in `doc/known_issues.rst`):

- Timing is not met on any clock. See `runs/` for the figures of the first
  full place and route.
- The resource use is above the customer's estimates (about 50,750 LUTs,
  172 block RAMs and 140 multipliers against 48,700, 142 and 102). The
  arithmetic is in the delay and memory chapter.
- No floorplan yet. Lane 0 needs 83 multipliers, more than one row of 52.
- The depth-driven shadow upgrade is not started.
