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
   * - release 1.2, ``make synth``, ``make full`` and ``make pnr-seeds``
       from a clean clone of ``87b173f``
     - 60,226 LUT4, 174 DP16KD, 140 MULT18X18D, 58,052 flip-flops; every
       clock met on all four seeds (core 98.17 MHz on the committed seed
       2), with every crossing bounded and the bitstream written; router1
       took 29.5 to 57.3 minutes; run record *Release 1.2*
   * - clean-clone ``.ci/run`` on ``d48ad58``
     - passed in 9 min 40 s on a quiet machine: 69 of 71 short-raster
       tests with the two listed misses failing as listed, the stepped load
       bench, 95.2% line coverage, the four-state run, and 4 of 4 planted
       faults caught
   * - ``make tb-full-test``, ``make tb-netlist``, ``make model``,
       ``make units`` and ``make tb-step-full`` from a clean clone of
       ``461281e``
     - both full frames pass, 1,125 lines each; the netlist smoke run
       passes; four configurations pass and ten fail with the check each
       must trip; unit figures in run record *Release 1.2*; 19,548 of
       19,548 stepped load positions pass
   * - release 1.1, ``1643112``
     - every clock met on seeds 2, 1 and 4, seed 3 misses link 3 by 0.35
       MHz; run record *Release 1.1*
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
   * - every clock on every seed of ``make pnr-seeds``
     - Not a target of its own: the targets ask for the committed seed and
       one of three others. Release 1.2 meets every clock on all four
       seeds, but the link clocks keep the least margin, over the bit slip
       select and window logic that travel from the alignment's shared
       logic to a far pair. Seed 3 of release 1.1 missed link 3 by 0.35 MHz
       over that path (4.74 ns net). A version that registers every pair's
       own alignment state at the pair passed ``make tb-test`` but routed
       link receivers alone at 146 to 183 MHz out of context, and was not
       taken.
     - 163.83 MHz on link 1 of the committed seed of release 1.2; run
       record *Release 1.2*
   * - router1 finishes every placement
     - Router1 routes the two constant nets last and, in its last phase,
       keeps rerouting them into the write enables and read addresses of
       lane 0's blend delay lines inside the output region; one placement
       of ``0f21282`` stalled there for 61 minutes (run record *Router1
       congestion on the constant nets*). Local drivers for the RAMs'
       constant inputs were tried and did not help, and were removed. The
       flow bounds router1 at 90 minutes and router2 at 60 and reports a
       seed that does not finish. Not tried: routing the constant nets
       first, or a region that keeps the delay lines out of the output
       region.
     - every seed of release 1.2 finished router1 within 57.3 minutes;
       seed 4 of release 1.1 took 84.8, 5 within the limit; run records
       *Release 1.2* and *Release 1.1*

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
     - The specification's delay with a 16-line shadow reach and a four-line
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
     - 60,226 in release 1.2 (60,271 in release 1.1, 54,221 in release
       1.0)

Failing tests
-------------

The tests below run in ``make tb-test`` and are listed in
``tb/top/known_misses.txt``, so they do not fail the run while they fail
exactly as listed (chapter Verification, section Output checker).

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
     - ``STATUS`` reads 0x007E at the lock check before frame 4 line 2 of
       ``handover_stale_repeat`` and frame 3 line 2 of
       ``handover_stale_two_frames``. ``handover_stale_repeat`` also shows
       layer 0 absent in frame 4, where it expects it present (21,164
       mismatching samples).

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
   * - A realignment sends one line that breaks SMPTE ST 292.
     - The step of a full load keeps the old raster's EAV and line number
       and ends the line with the new raster's SAV (specification, section
       Delay). From an active line of the old raster that line has V = 0 in
       its EAV and V = 1 in its SAV, and the line numbers jump to 2 or 3, so
       a receiver may count an error there. The step was laid out before
       the output followed the standard, and no other step has been built.
     - a reference moved by 20 lines and 1,000 samples on the short raster
       at 1080p50: EAV of line 22 with V = 0, the new raster's SAV with V =
       1, then the EAV of line 3
   * - The sync separator's V is assumed to rise at 0H of line ``V_LAST +
       1`` and fall at 0H of line ``V_FIRST``.
     - The interface chapter (Reference timing) states it, and the
       testbench drives it, but no separator's data was read. A separator
       whose V changes a line earlier or later makes the output realign one
       line off against the reference, and every link then arrives a line
       outside its window.
     - none; an assumption of the interface budgets
   * - A control reset that falls on a ``REF_PHASE`` write can leave a
       phase that neither value gives.
     - ``rst_ctrl`` is raised asynchronously, and the four flip-flops of
       the phase setting take the write gated by it on ``osc_25m``. When
       it rises at that edge, each bit can take the old or the new value,
       and a changed phase realigns the output. The interface chapter says
       only that such a write may be lost or kept.
     - ``reset_n`` falling within a control clock of the write edge, about
       120 to 160 ns after ``spi_cs_n`` rises; read from ``reg_file``, not
       simulated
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
   * - The separator's delay from 0H to ``ref_h`` adds to the
       specification's delay.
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
   * - Link-clock paths with logic still span the rows between the far
       pair of links 1 and 3 and their other pairs.
     - Each of the two links places its last data pair in row 83, 27 rows
       from its other lanes in rows 47 to 56 (pin and bank plan). Every
       pair now passes a lane register and a capture register with no logic
       between them, and the bit slip takes one stage less, so the link
       latency is unchanged. The placer still leaves each pair's own
       alignment logic by its pins and the shared logic by the FIFO, and
       the slip selects and the shared flags reach the far pair through
       logic. In release 1.1 links 1 and 3 route at 148.15 to 208.68 MHz,
       and seed 3 misses link 3 over such a path. In release 1.2 they route
       at 163.83 to 218.58 MHz on four seeds. A region for the
       alignment stalled the placer's legalisation on one seed, and the
       version with every pair's state registered at the pair was slower
       out of context, so neither is built.
     - seed 3 of release 1.1, link 3 148.15 MHz (6.75 ns, 4.74 ns net);
       link receiver chapter, Lane registers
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

