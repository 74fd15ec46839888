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
chapter lists every miss, failing test and part not yet built. Run records
are in `runs/`.

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it uses, checks that the open flow is
on the path, and runs `make ci`. That target runs, one after another, the
Verilator and Yosys lint of all RTL, the pin check against the Trellis
package database and its tests, the tests of the flow tools, the 45 unit
tests of the C++ reference model, the top-level testbench on short frames
with line coverage and its harness self-checks, the four-state Icarus run,
and the planted-fault check (`tests/cases/mutants.csv`). Beside them it
synthesizes the whole design and packs it onto the device with nextpnr
(`--pack-only`: I/O placement, clocking and resource fit, checked by
`tools/check_pack.py`).

CI does not place and route. On this design place and route takes 30 to 70
minutes a seed, so it is the `make full` target, run outside CI.

A clean-clone run of `.ci/run` with an empty `HOME` passed in 21 min 47 s
on commit `5aad313`, with the synthesis beside the checks, while
place-and-route runs shared the machine. The last run on an idle machine
took 13 min 58 s on commit `3c9fc70`. The run on `5aad313` reached 94.0%
line coverage of the RTL in its top-level tests, and its planted-fault
check caught 4 of 4.

## Other targets

| Target | Action |
|---|---|
| `make full` | full-size synthesis, place and route on the committed seed, bitstream, report extraction and placement picture |
| `make pnr-seeds` | the committed seed and three others side by side, with one summary |
| `make ooc UNIT=name` | one unit out of context |
| `make units` | every unit synthesized alone against the resource budget |
| `make model` | the Murphi models of the coefficient handover (needs rumur) |
| `make tb-full-test` | one full 1080p frame of each format in Verilator |
| `make tb-netlist` | smoke run of the synthesized netlist |

## Status

Figures below come from the commits and runs named with them.

Met:

- Every unit of the main path is built at full size and runs in the
  top-level testbench against the reference model: four link receivers
  with DELAYF eye centring, four interpolators with the frame setup and
  header decode, four border and shadow generators, two lanes of sort,
  antialiasing and blend, the output formatter with genlocked timing, and
  the register bus.
- Top-level tests on commit `02a34a7`: 28 passed, 0 failed, with the two
  stale-store handover cases as listed known misses, and the unit test of
  the cycle-level handover cases (`make tb-test`); 94.0% line coverage in
  the CI run of `5aad313`.
- One full 1080p frame of each format matches the model sample for sample
  on commit `02a34a7`, with the output exactly five lines behind the
  reference (`make tb-full-test`, 521 s and 663 s).
- The coefficient handover is model-checked with two Murphi models
  (`make model`); their counterexamples changed the handover rules, and
  every counterexample file is replayed as a test.
- All 127 pins are placed and checked against the package database.
- Every unit meets its out-of-context target, about a third above its clock
  (run record 001).
- The whole design places and routes on the device with the hard-block
  floorplan of the floorplan chapter (run record 004).
  The four link clocks (148.9 to 205.97 MHz against 148.5) and the control
  clock (69 to 82 MHz against 25) meet on every routed run, nextpnr reports
  no hold violation on any, and a configuration packs into a bitstream with
  `ecppack`.

Open (reasons in `doc/known_issues.rst`):

- The two video clocks are not met. The best routed figures are 76.06 MHz
  for the core (74.25 needed) on netlist `a5ef8ff`, seed 2, and 146.50 MHz
  for the output (148.5) on netlist `02a34a7` with the floorplan of
  `73dfeae`, seed 3, where the core reached 71.48 MHz (run record 004). The
  slowest paths are single long routes (the output reset's fanout, a BSG's
  outputs to a lane) that move from seed to seed. Four changes have been
  made for the output clock so far (the hard-block floorplan, two register
  stages to the pins, a phase copy for the formatter, the output unit
  region). `make full` and `make pnr-seeds` stop at the timing miss, since
  they run without `--timing-allow-fail`.
- Router2 converges on about half of the seeds; on the others its overuse
  falls to a few dozen wires and then grows again.
- The asynchronous clock crossings are listed with their routed delays but
  have no stated bound to check them against.
- Resource use is above the customer's estimates: 49,779 LUTs, 174 block
  RAMs and 140 multipliers against 48,700, 142 and 102 (`make synth` on
  commit `02a34a7`). The arithmetic is in the delay and memory chapter.
- The depth-driven shadow upgrade is not started.
