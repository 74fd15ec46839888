# Depth image prototypes

The count of the depth image's BSG additions rested on estimates for its
largest items, so three prototypes in `tools/proto` were written and each was
synthesized alone on `4054b43` with the project's script, the way `make
units` synthesizes a unit:

```
TOP=shadow_window_pair OUTPUT=build/proto/synth_new RTL_FILES=tools/proto/shadow_window_pair.sv \
  SLANG_OPTIONS= ECP5_CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v yosys -c flow/synth.tcl
```

The shipping window and rotator were synthesized the same way, with separate
inputs for the two columns of a pair, as the like-for-like reference. Each
prototype has a Verilator bench (`verilator --binary --timing -Wno-WIDTH`), and each
bench was seen to fail on a planted fault: the window modulus 25 in place of
26, the odd sample stepped by `b` in place of `a`, and the rounding step of
the engine moved from 18 to 17.

| Module | LUT4 | CCU2C | LUTs | Flip-flops | Bench |
|---|---|---|---|---|---|
| `shadow_window_pair` | 182 | 18 | 218 | 106 | 206,627 columns equal to the shipping window and rotator |
| `shadow_window_pair_shipping` | 319 | 294 | 907 | 158 | reference |
| `shadow_planes_pair` | 159 | 82 | 323 | 445 | 93,600 samples equal to the direct form |
| `shadow_products` | 204 | 12 | 228 | 82 | 9,000 planes equal to the coefficient formulas |

The first version of the planes shifted every line register for 30 cycles and
failed its bench on `PY` and `PS`, which are 27 and 25 bits wide; each plane
now shifts for its own width. Written with comparison operators, the clamps
took 39 more CCU2C (400 LUTs in all); tests on the high bits bring the planes
to 323.

With the products in the BSG, as the architecture places them, the BSG
additions come to 448 LUTs against an allowance of 429. The products were
moved to the frame setup, and the count of the chosen mix is 220, 157 to 283
with the measured additions taken to a tenth and the estimates to a quarter.
The depth image chapter, section Resources, has the line items.

| BSG additions | LUTs | Against 429 |
|---|---|---|
| products in the BSG, engine prototype | 448 | 19 over |
| products in the frame setup (chosen) | 220 | 209 under |

`make units` of `frame_setup` and `reg_bus` on the same RTL gave the base
of the rows outside the allowance: 2,219 LUT4 and 125 CCU2C (2,469) for the
frame setup, 1,053 LUT4 and 101 CCU2C (1,255) for the register bus.

The flash assembly was tried with the installed `ecpmulti` (Project Trellis
1.4-12) on two small bitstreams of the device, built for the trial and not
kept. Given one input and a golden image it aborts (`std::out_of_range`),
and with the depth image given twice it writes the images at 0x100,
0x800100 and 0xC00100 and the jump to 0x800000 at 0xFFFF00. `ecpunpack` of
each image differs from its input only in the `BOOTADDR` word, and control
register 0 only in the multi-boot bit.

Not run: place and route or timing of any prototype, the prototypes inside
the BSG netlist, the frame setup and register bus additions (estimates), and
the flash assembly on the release and depth bitstreams, which do not exist
together yet.
