Known Issues
============

Every missed target, failing test, part not yet built and known weakness of
the design stands here with its reason. A row leaves the list when the test
or run named in it shows the issue gone. New rows go in the table of their
kind, and a row names the test, run or case that shows the issue.

The state below is that of these runs, each on the commit named, and of
their successors up to the commit that carries this chapter:

.. list-table:: Runs behind this list
   :header-rows: 1

   * - Run
     - Result
   * - ``make synth`` on ``0ff9e34``, with the second placement rule
     - 60,328 LUT4, 174 DP16KD, 140 MULT18X18D, 58,041 flip-flops, 1,715
       kept copy bits
   * - ``make model-test``, ``make lint`` and ``make TB_JOBS=5 tb-test`` on
       ``0ff9e34``
     - 76 model tests pass; lint clean; 63 of 65 short-raster tests pass,
       with the two handover cases as the listed misses, and both lanes
       pass the lane bench
   * - ``make UNIT=item_form@LANE.0 ooc`` on ``0ff9e34``, seeds 1 to 3
     - 104.9, 98.6 and 105.1 MHz against a target of 100 MHz
   * - ``make synth`` on ``0ebc8a9``, with the first placement fixes
     - 58,115 LUT4, 174 DP16KD, 140 MULT18X18D, 56,957 flip-flops, 1,715
       kept copy bits
   * - ``make synth`` on ``0f21282``
     - 54,295 LUT4, 174 DP16KD, 140 MULT18X18D, 52,941 flip-flops, 1,715
       kept copy bits
   * - ``make full`` and ``make pnr-seeds`` from clean clones of
       ``0f21282`` and ``9641842``
     - every clock met on seeds 2 (committed from ``9641842``) and 3, with
       every crossing bounded, and the bitstream written; seed 1 stopped at
       the placement estimate on link 1; seed 4 not finished in router1;
       run record *Format-change fix*
   * - clean-clone ``.ci/run`` on ``9641842``
     - passed in 19 min 34 s: 61 of 64 short-raster tests with the three
       listed misses, the stepped load bench, 95.0% line coverage, the
       four-state run, and 4 of 4 planted faults caught
   * - ``make tb-step-full`` with ``58c0925``
     - 19,548 of 19,548 cases pass
   * - ``make tb-full-test`` and ``make tb-netlist`` on ``0f21282``
     - ``full_frame_50`` and ``full_frame_5994`` pass, 1125 lines each; the
       netlist smoke run passes
   * - ``make model`` and ``make units`` on ``e0ad16b``
     - four configurations pass and ten fail with the check each must
       trip; unit figures in run record *Release 1.0*
   * - release 1.0, ``e0ad16b``
     - every clock met on seeds 1, 2 and 4 and ``make pnr-seeds`` passed;
       run record *Release 1.0*

Release 1.0 (``e0ad16b``) also carries three faults of the full load of the
output raster that meets a format change, one of which stops the output
timing codes until an output reset. Later commits fix them (design review,
Review of the stepped raster load), so they have no row here.

Missed targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Reason
     - Best figure
   * - ``make pnr-seeds`` passes on the present netlist
     - On ``9641842`` the committed seed 2 and seed 3 meet every clock, but
       seed 1's placement misses link 1 at estimate (146.65 MHz), and seed 4
       had not finished router1 when the run had to be recorded. On
       ``0f21282``, with the same placement, router1 still had 300 to 600
       arcs to route from its 33rd minute to its 79th, rerouting the two
       constant nets into the blend delay lines again and again (run record
       *Router1 congestion on the constant nets*). Local drivers for the
       RAMs' constant inputs made that worse and were removed. The
       target did not finish. Release 1.0 met it on ``e0ad16b``.
     - seeds 2 and 3 met; run record *Format-change fix*
   * - every seed of ``make pnr-seeds`` routed
     - Not a target of its own: the targets ask for the committed seed and
       one of three others. In release 1.0 seed 3's placement missed the
       core clock at estimate (69.66 MHz), so the flow did not route it,
       although routed for diagnosis it met every clock (core 89.66 MHz).
       On ``9641842`` seed 1 misses link 1 at estimate (see the row above).
       The flow now routes every placement and only flags a missed
       estimate (Build Flow, Place and route), and its stand-in test in
       ``make tools-test`` routes such a placement, but no ``make
       pnr-seeds`` has run with it.
     - seed 3 of release 1.0, estimate 69.66 MHz; run record *Release 1.0*

Figures above the customer's estimates
--------------------------------------

The customer's unit table is an estimate, so these are not targets and the
design is neither padded nor cut to match. The arithmetic is in the delay
and memory chapter, Resource estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Estimate
     - Reason
     - Figure
   * - 142 block RAMs
     - The five-line delay with a 16-line shadow reach and a four-line
       filter reach needs a 26-line key ring and a six-line video store, 41
       DP16KD a BSG against 32. The core delay to the formatter takes two
       more.
     - 174 (83.7% of 208)
   * - 102 multipliers
     - Lane 0 composites three channels and lane 1 one, so the lanes need
       83 and 41 against 47 each, and each BSG needs two more for the key
       processor.
     - 140 (89.7% of 156)
   * - 48,700 LUTs
     - The antialiasing row carries the frame setup engine, which the
       estimate did not hold, and seven gradient table copies per lane.
       The shadow placement adds about 4,100 LUTs a lane, with its share
       classes and weights, the blend's delay lines in distributed RAM
       about 1,200, and the BSGs take about 4,770 each against 4,500. The
       multipliers' output registers take no LUT and save about 3,400
       flip-flops.
     - 60,328 (58,115 with the first placement fixes, 54,295 before them,
       54,221 in release 1.0)

Failing tests
-------------

The tests below run in ``make tb-test`` and are reported there as known
misses (``tb/top/known_misses.txt``), so they do not fail the run.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - Reason
     - Case
   * - ``handover_stale_repeat``, ``handover_stale_two_frames``
     - The cases drop link 0's clock and need the link in lock again one
       frame, or four lines, after it returns. The specification's
       response times allow 209 lines and 7,200 control clocks (5.6 short
       frames) for a relock, so the stale-store case of rule 3 is not
       reached this way. The ``_window`` versions reach it without a
       relock and pass.
     - ``STATUS`` reads 0x007E before frame 4 line 2

Parts not built
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Part
     - Reason
     - Tests that wait for it
   * - depth-driven shadow image
     - Specified (chapter Depth-Driven Shadow Image) and reviewed, with
       three synthesized prototypes (run record *Depth image prototypes*),
       but no model, RTL, image option or ``make flash``. The count gives
       about 220 LUTs a BSG against an allowance of 429, with the
       per-frame products moved into the frame setup against the plan,
       which adds about 1,436 LUTs there.
     - none

Weaknesses and open points
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Point
     - Reason
     - Case
   * - A bad line ``n`` still shapes the border and shadow of output line
       ``n - 4``, which can leave the pins after the fault is known.
     - A line's validity is known at its end, after lead line ``n - 4`` has
       sampled its slots at most alignments. The design drops the layer by
       line number, from line ``n`` on (specification, Line validity).
       Keeping the bad line out of every output line that leaves the pins
       later would need a sixth line of delay, 198 of the 208 block RAMs
       and a delay of six lines, and is not built (BSG chapter, Layer drop
       after a bad line).
     - a CRC error on line ``n`` at 1080p50, alignment 0, border width 4:
       output line ``n - 4`` starts at the pins ``351 - LINK_LATENCY``
       cycles after the bad end reaches the BSG
   * - After a single bad line ``n``, output line ``n - 3`` drops its good
       lowest row ``n + 1``.
     - Row ``k + 4`` is taken only below a valid line ``k + 3``, so that a
       run of bad lines shapes one output line alone.
     - 1080p59.94, CRC error on line ``n``, border width 4, key only on
       line ``n + 1``
   * - The testbench cannot check a link drop where the windows reach four
       lines down.
     - It does not know how many pairs of the cut line reached the BSG,
       and marks that line as not started.
     - ``clockstop 0 6 26 1500 25`` at +512, 1080p59.94, border 4, key x
       200 to 1500: 124 mismatching samples on frame 6 line 22
   * - The zero fill after a link drop stays ahead of the reader by timing
       alone.
     - Loss of the clock is detected in about 1 µs against a margin of
       about ``654 - LINK_LATENCY`` cycles, and no assertion checks it.
     - BSG chapter, Validity of the lowest row
   * - A placed shadow can split a layer and shadow pair.
     - A placed shadow sits behind the rearmost layer in reach, so a shadow
       of another layer crossing that layer at the same pixel loses its
       antialiasing there. Worked by hand from the placement rule; no test
       shows it.
     - A and B in reach, shadow C placed at ``d_B``, shadow D 2 ``w``
       behind B on its own line with B
   * - Two intersections at one pixel share one floor.
     - A shadow inside the front pair goes behind the rear pair too.
     - model test ``placement: two pairs in reach share one floor``
   * - A shadow kept between two layers in reach leaves their line
       unmixed at that pixel, and a placed shadow is hidden there.
     - The placement weighs the rear layer's share against the shadow's
       show-through and edge with keys in eighths and distances in five
       classes, and reads no colour, so near ties in distance are decided
       without the contrast that matters. Over the review's 8,000 random
       scenes 12 stay worse than the better of placing and keeping by more
       than 200 codes (31 with the rule by octaves). A front key of 897 or
       more counts as opaque, so up to an eighth of the shadow's
       show-through is dropped where it is placed, and a class of 1 can
       place it up to 21/32 sample from the pair's line, where the pair
       has no share beyond half a sample.
     - pair line 0.007 and shadow edge 0.019 sample away, one class: kept,
       327 codes below the reference where placing gives +4 (design review,
       shadow placement)
   * - The second placement rule keeps four serious faults that its review
       found.
     - It leaves out the shadow's line with the rear layer (212 codes at a
       point where the three lines meet), its share classes can swap two
       lines (148 codes), keys in eighths drop the show-through of front
       keys 897 to 1023 (89 codes), and two shadows between one pair are
       decided each alone (207 codes). Over 20,000 random scenes the rule is
       worse than the better of placing and keeping by more than 200 codes
       in 9. The proposed fixes are in the design review and are not built.
     - design review, the second rule's table
   * - Two shadows between one pair of layers mix only the nearer with the
       front layer.
     - Each shadow is decided alone, and the antialiasing mixes adjacent
       items only, so the edge of the rear shadow on the front layer is
       not mixed at that pixel.
     - review case 7b: +432 codes, against +349 with the front shadow
       placed
   * - The placement fixes have not been placed and routed with the whole
       design.
     - ``item_form`` grew by about 2,400 LUT4 and 2,300 to 2,800
       flip-flops a lane over both fixes and takes five cycles. Alone lane
       0 routes at 98.6 to 105.1 MHz against a 74.25 MHz core clock, but
       the core clock of the whole design has not been timed since.
     - ``make synth`` on ``0ff9e34``; no ``make pnr`` run
   * - The core and output reset alone blank their parts of the picture
       for a while.
     - A core reset alone returns the settings to their reset values until
       the next ``SETUP_LINE`` and drops every layer until its next header
       (240 samples are not defined); an output reset restarts the rasters
       and the output is exact from the step onto the loaded raster, at
       line 1 or line 2 of the frame that begins at the load.
     - ``reset_core_alone``, ``reset_output_alone``
   * - The port-in-reset assertions run only in Verilator.
     - They use hierarchical names into the units, and Yosys and Icarus do
       not read them.
     - ``make tb-test``
   * - Every interface timing budget rests on assumed device figures.
     - The documentation search did not find the *ECP5 and ECP5-5G Family
       Data Sheet*, so the DELAYF step, the IDDRX2F window and its 594
       Mb/s rate at -8, the output skew and delay and the PLL input figures
       stay assumed. The *ECP5 and ECP5-5G High-Speed I/O Interface* note's
       0.32 ns and 0.32 ns window leaves 93.5 ps on the links. nextpnr
       times no I/O path, IDDRX2F gearing or edge-clock tree.
     - timing budgets chapter
   * - The eye acceptance threshold assumes a DELAYF tap of at least 25 ps.
     - ``EYE_MIN`` of 16 taps covers the 300 ps drift allowance only then.
     - timing budgets chapter, Links
   * - The pin check accepts the host, reference and reset inputs in any
       2.5 V bank, and the planted pin faults reach only some of its rules.
     - The check holds those inputs to LVCMOS25, not to bank 2, and
       ``tests/cases/bad_pins.lpf`` plants no fault for six of its rules.
     - ``make pins-test``
   * - The floorplan's site check does not add up regions that share a row.
     - ``blend0`` and ``aa0`` share row 10 with 47 multipliers on 52 sites,
       and an overflow of their sum would only show in the placer.
     - ``flow/floorplan.py``
   * - Hold is known only as the absence of a violation.
     - nextpnr prints hold only on a violation and gives no hold slack, so
       the hold margin, hold between clocks, other corners and the pins are
       not known. A run without the post-route timing section fails.
     - Build Flow, section Hold
   * - The crossing check bounds the arrival alone.
     - It takes no clock skew, gives each clock reaching one endpoint the
       longest arrival, traces fabric registers only, and does not prove
       that a handshake qualifies its data. Its pattern table accepts any
       driver into a reset synchronizer, a synchronizer's first stage or
       ``link_rx_fabric``.
     - clocks chapter, Crossings
   * - The V flag of the SAV before the first active line is 1.
     - The link and output lines put the active samples before the EAV and
       line number of the same line. Whether SMPTE ST 292 expects that SAV
       to carry V = 0 has not been checked against the standard, which is
       not available here.
     - ``format_line`` in the model, ``out_format`` in the RTL
   * - The early side of the alignment window has the smallest margin of
       the delay plan.
     - At 1080p59.94 a line at -512 starts 136 + ``L`` samples after its
       ring slot is freed.
     - ``align_extremes_5994``
   * - The depth image's count was made before its base was measured.
     - The allowance is a tenth of each row's own ``make units`` figure on
       the shipping release. The count in the depth image chapter used the
       release 1.0 figures, and ``make units`` on ``1643112`` gives the
       same rows (17,168 LUT4 for the four BSGs, 1,428 for the four
       interpolators), so the allowance of 429 and 35 LUTs a unit stands.
     - ``make units``, run record *Release 1.1*
   * - The format-change tests see little of the unaligned output in the
       short raster.
     - The links are down for most of the time the raster is out of
       alignment, so the check rests on about two frames of new-format
       output.
     - ``format_change_50_5994``, ``format_change_5994_50``
   * - The PLL model drops lock only when the genlock clock returns.
     - ``STATUS`` [5] is never read low in a test.
     - ``genlock_stop_line``, ``genlock_stop_long``
   * - Which reference line a 0H belongs to is not checked against SMPTE
       ST 274 and the separator's V.
     - The design takes the H at ``H_TOTAL - 192`` of line ``n`` as line
       ``n``'s, with ``ref_v`` rising on line ``V_LAST + 1``. If the
       standard's digital line boundary or the separator differ, the line
       count is off by one. The standard is not available here.
     - interface chapter, Reference timing
   * - The separator's delay from 0H to ``ref_h`` adds to the five-line
       delay.
     - It is an assumed 200 ns in the timing budgets chapter, and the design
       neither measures nor corrects it.
     - timing budgets chapter, Reference timing
   * - A one-sample slip is corrected at the first frame start after a
       whole undisturbed frame, which can be one frame later than the next
       frame start.
     - Every block of an undisturbed frame must lie past the margin on the
       same side, so that an H edge on the rounding threshold does not step
       the output.
     - ``tb-align-test``, ``delay_slip``
   * - A line-count load shows the old line's picture in the first half of
       line 1.
     - The line count is renamed from sample ``H_TOTAL / 2``.
     - a reference moved by whole lines
   * - A line-count load that lands in the same clock as a master slip is
       skipped.
     - The two updates share the raster registers.
     - output chapter
   * - ``REF_PHASE`` reads 12 in the output domain for a few microseconds
       after an output reset, and ``REF_STATUS`` [4] reads 0 for 32 lines
       after every load.
     - The output side of the handshake resets to 12 until the control
       domain sends the value again, long before the first load; the block
       restarts at each load.
     - output chapter
   * - A setting written after a waiting ``COMMIT`` but before its copy
       goes with it.
     - The snapshot of the waiting ``COMMIT`` is copied only when the core
       has taken the one before.
     - ``commit_twice``
   * - Some testbench spans check less than the specification gives.
     - Lines of a reset span before the reset are checked for legal codes
       only, and a format-change span allows any legal picture up to its
       end, although the frame that begins at the load is normal.
     - ``reset_output_alone``, ``format_change_50_5994``
   * - The reset release range holds only with the first stage's recovery
       time inside the bound.
     - The crossing check leaves the 0.29 ns recovery time out, as for every
       kind, and charges 0.5 ns for each logic cell on an untimed path.
     - clocks chapter, Crossings
   * - The top-level stepped-line check compares the stepped line with the
       expected picture in a realignment window.
     - The scenes move the reference by 1 to 7 samples, so a step that ends
       an active line is not checked there against the absent-layer
       picture that the RTL sends. The stepped load bench checks it.
     - ``tb/top/checker.cpp``, the realignment scenes
   * - The second link word stage of each header decode is not a stage of
       its own for the kind and data bits.
     - Synthesis merges those bits with the BSG's register of the same
       link word, and keeps only the valid bit apart. The header regions,
       not this stage, keep the decode's path short.
     - ``u_core.g_header[2].kind_near`` driven by
       ``u_core.g_bsg[2].u_bsg.u_write.pipe_kind`` in the synthesized
       netlist
   * - The static placer's global stage does not converge on some seeds.
     - It ran on for over 45 minutes with a rising penalty on three
       placements of run record *Router1, multiplier registers and the header regions*, where others end it in 10 to 25
       minutes. The flow stops a placement after 60 minutes and fails that
       seed.
     - run records *Registered core hops, raster copies and the first run that meets every clock* and *Router1, multiplier registers and the header regions*
   * - The alignment logic of links 1 and 3 spans about 36 rows, and the
       change for it waits for a full run.
     - Each of the two links places its last data pair in row 83, 27 rows
       from its other lanes in rows 47 to 56 (pin and bank plan). On
       ``0f21282`` the word alignment read every lane directly, and the
       placement estimate of seed 1 gave link 1 146.65 MHz against 148.5
       (``window_end`` to ``edge_end``, 6.92 ns with nets of 2.5 and 2.2
       ns), so the flow did not route it. Routed, links 1 and 3 reached 173
       to 220 MHz on the other placements of that netlist. Every pair now
       passes a lane register and a capture register with no logic between
       them, and the bit slip takes one stage less, so the link latency is
       unchanged. The placer still left each pair's logic by its own pins
       and the sample-position logic by the FIFO. Link 1 reached 164.61 MHz
       at estimate on seed 1 but fell to 150.76 on seed 2, over a path
       across rows 61 to 84. A region for the alignment gave 212.81 on seed
       1, but seed 2 was stopped after 32 minutes in strict legalisation,
       so no region holds it. The present netlist has not been placed, and no
       full run has routed the change.
     - seed 2 estimate 150.76 MHz on ``8d600a5``; link receiver chapter,
       Lane registers; run record *Format-change fix*
   * - The estimate paths are approximate.
     - ``flow/estimate_paths.py`` takes nextpnr's net estimates but cell
       delays read from routed reports, with one figure a cell kind.
     - seed 4 of ``5762ac5``: 73.19 MHz against nextpnr's 73.75
   * - The stepped load bench leaves some cases of the full load out.
     - It runs blocks of 8 lines on the short raster, H on whole samples,
       ``REF_PHASE`` 12 and 8, and format changes at 13 to 99 and 101 to 259
       clocks after the new raster's SAV are not run. It has no second load
       while a step is pending, no line-count load, no reset during a
       pending load and no reference loss, and it does not check the words
       of the stepped line in the format cases. No top-level realignment
       scene runs at 1080p59.94.
     - verification chapter, Stepped load bench
   * - The realignment check refuses legal steps of large moves, and the
       alignment bench does not tie a pin raster jump to a pending step.
     - A new raster later by 1,932 samples or more, or earlier by
       ``H_TOTAL - 1931`` or more, is reported as a step error. No scene
       moves the reference that far.
     - ``tb/top/checker.cpp``, ``tb/out/align_bench.cpp``

