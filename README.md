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
of the C++ reference model, the top-level testbench on short frames (71
scenes and handover cases against the model, with line coverage) with the
frame setup, pixel lane, output alignment, stepped load and multiplier
benches and the harness self-checks, the four-state Icarus run, and the planted-fault check
(`tests/cases/mutants.csv`). Beside them it synthesizes the whole design,
checks that every kept register copy survived, and packs the design onto
the device with nextpnr (`--pack-only`: I/O placement, clocking and resource
fit, checked by `tools/check_pack.py`).

CI does not place and route. On this design a seed takes about an hour,
and up to three and a half in the flow's limits, so place and route is the
`make full` and `make pnr-seeds` targets, run outside CI.

A clean-clone run of `.ci/run` with an empty `HOME` passed in 9 min 40 s
on commit `d48ad58`, with nothing else running on the machine. Release
1.1's run on `1643112` took 33 min 36 s while five place-and-route runs
shared the machine, which is above the twenty minutes that CI aims at. The
checks of the `d48ad58` run: lint, the pin check and its 5 tests, 63
flow-tool tests, 87 model tests, 93 harness self-checks, the five unit
benches with 326 stepped load cases, 69 of 71 short-raster tests passed
with the two listed misses failing as listed, 95.2% line coverage of the
RTL, the four-state run and 4 of 4 planted faults caught, with synthesis
and the pack check beside them.

## Status

Release 1.2 is the tag `v1.2` on commit `87b173f`, with its figures in run
record *Release 1.2*. Its bitstream is the golden image of the multi-boot
flash, and `constraints/dve.lpf` is unchanged from release 1.1, from which
it is frozen. Release 1.2 makes the output lines follow SMPTE ST 274 and ST
292. It places the output, and expects each link line, one line later
against the reference than release 1.1 did, so transform boards timed for
release 1.1 are a line outside the alignment window of release 1.2 (the
specification, section Delay, gives the position). Release 1.1 is the tag
`v1.1` on `1643112` and release 1.0 the tag `v1.0` on `e0ad16b`. The figures
below are those of release 1.2 unless a line names another commit. Commits
after `87b173f` change no RTL logic, constraint or flow file (one comment of
`out_timing` changed). Routed figures are those of the named run; they vary
between runs and machines by up to several percent, so each clock is kept
well above its target on the committed seed. No ECO was used, and the tree
holds no ECO script or patch.

Met:

- Every unit of the main path is built at full size and runs in the
  top-level testbench against the reference model: four link receivers
  with DELAYF eye centring and lane registers, four interpolators with the
  frame setup and header decode, four border and shadow generators, two
  lanes of shadow placement, sort, antialiasing and blend, the output
  formatter with genlocked timing, and the register bus with the `IMAGE`
  register.
- The output buses follow SMPTE ST 274 and ST 292: every line starts at its
  EAV, and the EAV, line number and SAV in front of a row carry that row's
  line and V. Four scenes check every output line against the standard
  apart from the reference model's line format (verification chapter,
  Standard spans), and the delay from the reference is exactly five lines.
- `make full` from a clean clone of `87b173f` writes the bitstream, with
  every clock met on the committed seed 2: core 98.17 MHz against 74.25,
  output 187.48 against 148.5, links 163.83 to 194.06 against 148.5 and
  control 113.68 against 25, no hold violation reported (nextpnr gives no
  hold slack), and every crossing within its bound.
- `make pnr-seeds` from the same clone places, routes and reports every
  seed and passes, with every clock met on all four seeds (core 107.04,
  98.17, 104.29 and 107.26 MHz on seeds 1 to 4).
- The shadow placement fixes of its first review are built, with a second
  rule that settles the faults of the review of the first fix, and each
  review case is a model test or scene named in the design review.
- The top-level tests pass (69 of 71 with the two listed handover misses),
  the stepped load bench passes all 326 cases of CI and all 19,548 of
  `make tb-step-full`, line coverage is 95.2%, both full 1080p frames
  match the model, the netlist smoke run and the four-state run pass, and
  the planted-fault check catches all four rows.
- The coefficient handover is model-checked with two Murphi models
  (`make model`), and every counterexample file is replayed as a test. The
  two that drop link 0's clock fail at the relock, which they expect sooner
  than the specification allows. They are listed misses, and CI accepts
  them only while they fail exactly as listed.
- All 127 pins are placed and checked against the package database, and
  every external interface has a timing budget.
- The depth-driven shadow image is specified before its RTL (chapter
  Depth-Driven Shadow Image), with its design review, three synthesized
  prototypes and a line-item count of about 220 LUTs a BSG against an
  allowance of 429.

Open (reasons in the Known Issues chapter):

- The link clocks keep the least margin (163.83 MHz on link 1 of the
  committed seed), over bit slip and window logic that still travels from
  a link's shared alignment logic to its far pair. Seed 3 of release 1.1
  missed link 3 by 0.35 MHz over such a path.
- A realignment's step sends one line with V = 0 in its EAV and V = 1 in
  its SAV when it starts from an active line, which SMPTE ST 292 does not
  allow, and the sync separator's V is an assumption of the interface
  chapter.
- Router1's last phase, where it reroutes the constant nets into the blend
  delay lines, decides whether a seed finishes; the cause is read (run
  record *Router1 congestion on the constant nets*) but not fixed.
- The second placement rule keeps four faults that its review found (up to
  212 codes at single pixels), with fixes proposed and not built.
- Resource use is above the customer's estimates: 60,226 LUT4, 174 block
  RAMs and 140 multipliers against 48,700, 142 and 102. The arithmetic is
  in the delay and memory chapter.
- The device figures of the interface budgets are assumed, because the
  *ECP5 and ECP5-5G Family Data Sheet* was not found.
- The depth-driven shadow image has no model, RTL, image option or
  `make flash` yet.
