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
package database and its tests, the tests of the flow tools, the unit tests
of the C++ reference model, the top-level testbench on short frames (64
scenes and handover cases against the model, with line coverage) with the
frame setup, pixel lane, output alignment, stepped load and multiplier
benches and the harness self-checks, the four-state Icarus run, and the planted-fault check
(`tests/cases/mutants.csv`). Beside them it synthesizes the whole design,
checks that every kept register copy survived, and packs the design onto
the device with nextpnr (`--pack-only`: I/O placement, clocking and resource
fit, checked by `tools/check_pack.py`).

CI does not place and route. On this design a seed takes 50 to 70 minutes,
so place and route is the `make full` and `make pnr-seeds` targets, run
outside CI.

A clean-clone run of `.ci/run` with an empty `HOME` passed in 20 min 43 s
on commit `1223a28`, while place-and-route runs shared the machine: lint,
the pin check and its 5 tests, 58 flow-tool tests, 67 model tests, 85
harness self-checks, the five unit benches with 326 stepped load cases, 61
of 64 short-raster tests passed with the three listed misses, 95.0% line
coverage of the RTL, the four-state run and 4 of 4 planted faults caught,
with synthesis and the pack check beside them.

## Other targets

| Target | Action |
|---|---|
| `make full` | full-size synthesis, place and route on the committed seed, bitstream, report extraction and placement picture |
| `make pnr-seeds` | the committed seed and three others side by side, with one summary |
| `make ooc UNIT=name` | one unit out of context |
| `make units` | every unit synthesized alone beside the customer's unit estimates |
| `make model` | the Murphi models of the coefficient handover (needs rumur) |
| `make tb-full-test` | one full 1080p frame of each format in Verilator |
| `make tb-step-full` | the stepped load bench at every load position of both formats |
| `make tb-netlist` | smoke run of the synthesized netlist |

## Status

Release 1.0 is the tag `v1.0` on commit `e0ad16b`, with its figures in run
record *Release 1.0*. The commits after it fix three faults of the output
raster's full load that meets a format change, one of which stops the
output timing codes until an output reset, with a correction that the
review of the fix found, and add the stepped load bench. The figures below
are those of the present RTL, `0f21282`, and of the committed seed change
`9641842`, from run record *Format-change fix*, unless a line names
release 1.0. Later commits change documents and run records only.

Met:

- Every unit of the main path is built at full size and runs in the
  top-level testbench against the reference model: four link receivers
  with DELAYF eye centring, four interpolators with the frame setup and
  header decode, four border and shadow generators, two lanes of sort,
  shadow placement, antialiasing and blend, the output formatter with
  genlocked timing, and the register bus.
- `make full` from a clean clone of `9641842` writes the bitstream. Every
  clock meets its target after routing on the committed seed 2 and on
  seed 3: core 107.10 and 102.86 MHz against 74.25, output 205.55 and
  212.04 against 148.5, the four links 178.03 to 226.35 against 148.5 and
  control 113.06 and 108.26 against 25, with no hold violation reported
  (nextpnr gives no hold slack).
- Every clock crossing of the routed design is classified and within the
  bound that the clocks chapter derives for its kind, checked by
  `tools/report_pnr.py` on the routed delays.
- The top-level tests pass (61 of 64 with three listed misses), the
  stepped load bench passes all 326 cases of CI and all 19,548 of its full
  sweep, line coverage is 95.0%, both full 1080p frames match the model,
  the netlist smoke run and the four-state run pass, and the planted-fault
  check catches all four rows.
- Release 1.0: `make full` wrote the bitstream and `make pnr-seeds` passed
  from a clean clone of `e0ad16b`, with every clock met on seeds 1, 2 and 4
  (core 102.74 to 108.74 MHz) and every crossing bounded.
- The coefficient handover is model-checked with two Murphi models
  (`make model`, run on `e0ad16b`), and every counterexample file is
  replayed as a test.
- All 127 pins are placed and checked against the package database, and
  every external interface has a timing budget.

Open (reasons in the Known Issues chapter):

- `make pnr-seeds` has not passed on `9641842`: seed 1's placement misses
  link 1 at estimate (146.65 MHz), because link 1's alignment logic spans
  the 27 rows between its lanes, and seed 4 had not finished router1 when
  the run had to be recorded (after 79 minutes on `0f21282`, whose
  placement is the same). Release 1.0.1 is therefore not tagged.
- Release 1.0 carries the three format-change faults of the full load,
  which later commits fix (design review, Review of the stepped raster
  load).
- Resource use is above the customer's estimates: 60,328 LUT4, 174 block
  RAMs and 140 multipliers against 48,700, 142 and 102. The arithmetic is
  in the delay and memory chapter.
- The device figures of the interface budgets are assumed, because the
  *ECP5 and ECP5-5G Family Data Sheet* was not found.
- The second shadow placement rule, which settles the faults of both
  reviews of the placement, is built, but the design with it has not been
  placed and routed.
- The depth-driven shadow upgrade is not started.
