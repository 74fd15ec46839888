# Top-level testbench on the whole design

The verilated `dve_top` was driven at its pins by the testbench of the
verification chapter and compared sample by sample with the reference
model, on short frames (full line width, 40 lines) and on one full 1080p
frame of each format.

## First runs

The first run of the integrated design failed every scene. The output
timing was right (exactly five lines of delay, timing reference codes in
place) and every odd luma sample (lane 1) matched, but lane 0 (Y0, Cb, Cr)
was wrong nearly everywhere:

```
mismatch: frame 5 line 16 sample 2 fill bus expected 0x800eb got 0x4f0c5
basic_50: FAIL, 80 of 80 lines checked, 84581 mismatching samples
```

Printing the lane inputs and the sort outputs showed that lane 0's items
were formed exactly as the model forms them, but left the depth sort with
their keys and fills in a different order from their depths. The lane
units alone matched the model over 958,935 random pixels, and failed the
same way once built with `--coverage-line`, as the testbench is: Verilator's
line coverage miscompiled the looped compare-exchange network when the
payload is wider than 64 bits (lane 0 carries 65 bits, lane 1 carries 29).
The network is now generated one element per slot (`909747c`), and the
lanes alone and the top level match with coverage on.

The second run passed 12 scenes. The scenes with links at +512 samples
failed, because the BSGs checked line arrival against a link latency of
zero while the link receiver takes 10 to 14 samples to its line-start
entry. The core now passes six pairs of link latency and the window allows
four pairs for its spread (`ab33ef6`).

`link_errors` and `status_counters` then failed on their line-number error.
The transmitter model flipped a bit of the active sample the scene named
(sample 1000) and repaired the line CRC, which no receiver can detect, while
the model expected the line to be dropped. The error now corrupts the line
number word itself (`1521e04`), and both scenes pass.

| Stage | Passed | Failed | Known misses |
|---|---|---|---|
| first integrated run | 0 | 11 | 11 |
| sort generated per slot | 12 | 5 | 5 |
| link latency in the window check | 19 | 0 | 5 |
| line-number error on the line number word | 21 | 0 | 3 |

## Full frames

`make tb-full-test` ran `full_frame_50` and `full_frame_5994` on the
full-size build (working tree of `015909b`, testbench as committed in
`1521e04`): 1125 lines each, every sample of both buses compared, 0
mismatches, in 534 s and 553 s. The output delay was exactly
`5 * H_TOTAL` samples in both.

## Other checks

| Check | Result |
|---|---|
| line coverage of `rtl/` over the short scenes | 93.6% |
| four-state run in Icarus (19 lines) | no unknown control output or bus value after reset |
| smoke run of the synthesized netlist | EAV and SAV on both buses a line apart; two-state Verilator, because Icarus was still compiling the 72 MB netlist after 20 minutes |

## Shadow scale and board reset

`border_shadow_50`, `border_shadow_5994` and `reset_board` then failed with
a few samples a line one luma code off the model (71 samples over 80 lines
in `border_shadow_50`). Printing the shadow path of one such pixel from the
RTL and the model showed everything equal except the per-frame shadow
scale `M` (72962 against 72960 for layer 0), and through it a shadow key of
257 against 256. The frame setup still held the first draft's `Q(h)`
constants, which the specification had corrected to
`round(2^40 / (160965 h))`. With the corrected constants both border and
shadow scenes pass.

`reset_board` still failed from frame 15 on, with about 1,400 samples a line
wrong, because the testbench expected a board reset to return the core's
applied settings to their reset values. A board reset resets the control
domain alone and the core keeps the settings last applied until the next
commit, as the clock and reset chapter states, so the testbench was
changed, and the scene passes.

| Stage | Passed | Failed | Known misses |
|---|---|---|---|
| shadow scale constants and board reset | 24 | 0 | 0 |

## Open

The handover case files are not yet replayed by the testbench.
