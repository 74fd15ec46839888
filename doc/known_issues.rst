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
   * - ``make synth`` on ``02a34a7``
     - 49,779 LUT4, 174 DP16KD, 140 MULT18X18D, 53,308 flip-flops
   * - ``make -C model/tests run``
     - 45 passed, 0 failed
   * - ``make -C formal model``
     - the four passing configurations pass and the ten failing ones trip
       their checks
   * - ``make tb-test`` on ``02a34a7``
     - 28 passed, 0 failed, known misses ``handover_stale_repeat`` and
       ``handover_stale_two_frames``, with
       ``tb-setup-test`` 2 passed; 4 min 25 s on 15 cores against 3 min 31 s
       for the 24 scenes before the handover and first-cycle tests
   * - ``make tb-full-test`` on ``02a34a7``
     - ``full_frame_50`` and ``full_frame_5994`` pass, 1125 lines each
   * - place and route
     - diagnostic runs and four seeds on each of the last netlists, with
       ``--timing-allow-fail`` (run records 002 and 004)

Missed targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Reason
     - Best figure
   * - every clock met, hold included, on the committed seed and one of
       three others
     - The output clock misses on every routed seed, and the core clock
       meets on some seeds with at most 2% to spare and misses on others.
       The slowest paths are single long routes across the device (run
       record 004). Router2 converges on one or two seeds of four on a
       netlist; on the others its overuse falls to a few
       dozen wires and then grows again. Four attempts at the output clock
       so far: the hard-block floorplan, two register stages to the pins,
       a separate copy of the phase signal for the formatter, and a region
       that keeps the output unit by its pins. The remaining output path is
       the output reset's fanout, and the core's are routes from a BSG to a
       lane, from the settings or inside the frame setup.
     - core 76.06 MHz of 74.25 (``a5ef8ff``, seed 2), output 146.50 of
       148.5 (``02a34a7`` with the output region, seed 3, core 71.48);
       links 148.9 to 205.97 of 148.5
   * - every clock crossing bounded in the routed delays
     - ``tools/report_pnr.py`` lists every crossing net with its routed
       delay and checks the synchronous core and output pair against one
       output period. The asynchronous crossings have no bound in the
       clocks chapter, so none is checked. The longest are 11.7 ns from a
       link to the control clock and 9.7 ns from the control clock to a
       link, where the quasi-static levels pass two-flop synchronizers on a
       6.73 ns clock.
     - run record 004
   * - a bitstream from ``make full`` on a clean checkout, for a release
     - ``make full`` runs nextpnr without ``--timing-allow-fail``, so it
       stops at the timing miss and writes no configuration. A
       configuration of a diagnostic run packs with ``ecppack`` (1.65 MB),
       and no bitstream is kept.
     - run record 004
   * - CI within about twenty minutes
     - synthesis of the whole design alone takes about eight minutes, the
       top-level tests about seven, and the planted-fault check about eight
     - see the README for the last measured CI time

Figures above the customer's estimates
--------------------------------------

The customer's unit table is an estimate, so these are not targets and the
design is neither padded nor cut to match. The arithmetic is in the delay
and memory chapter, Resource budget.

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
       estimate did not hold, and seven gradient table copies per lane. The
       BSGs take about 4,700 each against 4,500.
     - 49,779

Failing tests
-------------

The tests below run in ``make tb-test`` and are reported there as known
misses, so they do not fail the run.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - Reason
     - Case
   * - ``handover_stale_repeat``, ``handover_stale_two_frames``
     - The cases need link 0 in lock again one frame, and four lines, after
       its forwarded clock returns, as the message model relocks at the next
       line start. A relock runs the whole start-up with its eye scan and
       takes about four short frames, so the lock check through ``STATUS``
       fails and the stale-store case of rule 3 is never reached at the top
       level. The design sets no bound on relock time, so this is a limit of
       the cases at the top level rather than a known fault.
     - ``STATUS`` reads 0x007E before frame 4 line 2 (and frame 3 line 2);
       ``handover_stale_repeat`` then also shows layer 0 absent in frame 4

Parts not built
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Part
     - Reason
     - Tests that wait for it
   * - tests named as planned in the behaviour chapter and the design
       review
     - not written: link beyond its window and back, reference moved by
       more than a sample, PLL loss of lock, format change, repeated resets
       with H on a sampling edge, the second review's case 2 in a scene
     - none
   * - a link transfer and a host access in the first cycle after a core,
       output or link reset
     - Those resets are released by logic inside the design (the length of
       the ``RESETS`` [4] pulse, the link start-up sequencer), so no pin
       fixes their last cycle. Only the control reset is tested this way
       (``reset_board_first_cycle``).
     - none
   * - the stale-store handover cases at the top level
     - A top-level realization needs a link that misses a frame without
       losing lock for longer than a frame, which a clock drop cannot give
       (see Failing tests). No test makes the stores hold a line under a
       repeated tag, which is the case that the clear of rule 3 guards.
     - ``handover_stale_repeat``, ``handover_stale_two_frames``
   * - ``make pnr-seeds`` passing
     - needs every clock met on the committed seed and one other
     - ``make pnr-seeds``
   * - depth-driven shadow image
     - not started
     - none

Weaknesses and open points
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Point
     - Reason
     - Case
   * - A bad line can still shape the border and shadow of one output line.
     - A line's validity is known at its end. At 1080p59.94 above ``-102 - 2
       * LINK_LATENCY`` samples of alignment, and at 1080p50 above ``338 - 2
       * LINK_LATENCY``, the end arrives after lead line ``n - 4`` has
       sampled its slots, so line ``n`` stays in the lowest row of output
       line ``n - 4``. The specification, section Line validity, says
       invalid lines read as zero in every window, and the model follows
       it, so a scene with this case will mismatch.
     - a CRC error on line ``n`` at 1080p59.94, alignment 0, border width 4
   * - A third layer's shadow can split an intersecting pair.
     - ``steep`` keeps only a layer's own shadow out of its intersections.
       Shadow C lies ``bias_eff`` of C behind layer C, which can fall
       between A and B where layer C itself has zero key.
     - A and B crossing at 64 ``w`` a sample, C halfway in slope (``steep``
       32) and 20 in front of A at 0.4 sample from the line: shadow C at A
       - 12, B at A - 25.6
   * - ``steep`` can hide a shadow behind a nearby layer.
     - ``bias_eff`` is at least the depth change per sample of the layer's
       steepest intersection anywhere in the picture, so its shadow is
       pushed back by that much everywhere.
     - A crossing B at 4,000 ``w`` a sample, backdrop D 1,000 behind A:
       A's shadow lies 4,000 behind A and never shows on D
   * - The core and output domains cannot be reset alone.
     - They share every reset source (power-up, PLL loss of lock,
       ``RESETS`` [4]). Each is defined alone, but only the pair can be
       applied at the pins, so neither alone is tested.
     - ``reset_core`` resets both
   * - ``REF_PHASE`` is lost on a control reset.
     - The per-board value returns to 12 and the control processor must
       write it again, or the next raster load may land one sample off on a
       board whose H lies near a falling clock edge.
     - ``reset_board`` followed by a core and output reset
   * - The upgrade's growth allowance has no stated base.
     - A tenth of the customer's 4,500 LUTs gives a BSG ceiling of 4,950,
       which the shipping BSG (5,002) already exceeds. A tenth of the
       shipping BSG gives 5,502.
     - ``make units``
   * - Every interface timing budget rests on assumed figures.
     - No device or board figure has been read from a data sheet, and
       nextpnr times no I/O path, the IDDRX2F gearing, or the two
       edge-clock trees of link 3.
     - timing budgets chapter
   * - The early side of the alignment window has the smallest margin of
       the delay plan.
     - At 1080p59.94 a line at -512 starts 136 + ``L`` samples after its
       ring slot is freed.
     - ``align_extremes_5994``
   * - The V flag of the SAV before the first active line is 1.
     - The link and output lines put the active samples before the EAV and
       line number of the same line, as the specification's line layout
       gives. Whether SMPTE ST 292 expects the SAV that precedes line
       ``V_FIRST`` to carry V = 0 has not been checked against the standard,
       which is not available here.
     - ``format_line`` in the model, ``out_format`` in the RTL
   * - Several limits are not bounded in the specification.
     - Relock time after a link returns (the testbench allows six frames),
       lost-clock detection time, the time from a ``COMMIT`` write to the
       setup line and reference-loss detection time have no stated bound,
       so tests cannot hold the design to one. The host port is ready three
       ``osc_25m`` cycles after ``reset_n`` rises
       (``reset_board_first_cycle``).
     - verification chapter
   * - No pin or register causes a control reset alone.
     - ``reset_n`` resets the control domain only, so a control reset alone
       is applied at the pins, but the core and output domains share every
       reset source.
     - ``reset_board``
   * - The output of the frame after a format change is undefined.
     - The format is a pending setting, and the output between its commit
       and the realignment of the raster is not specified.
     - full 1080p59.94 wrong in frame 1 and right in frame 2
   * - The unit latencies are localparams inside the units.
     - The core top level repeats them and checks them only in simulation,
       so a change in a unit reaches synthesis unchecked.
     - ``dve_core`` latency checks
   * - A steep layer elsewhere on screen hides another layer's shadow.
     - ``steep`` is taken over every present layer for the whole frame, so a
       layer turned far from an intersection pushes the shadow of an
       unrelated layer behind the background. The fix (``steep`` per pixel,
       only near an intersection) is not built.
     - design review, later changes, first case
   * - A slip of exactly one sample between the raster and H is never
       corrected.
     - Every line then measures one sample of error, which counts as
       agreement. The fix (realign on the rounded 32-line average) is not
       built.
     - design review, later changes, second case
   * - The delay after power-up can differ by one sample on a board
       calibrated away from the reset value of ``REF_PHASE``.
     - The raster loads before the host can write ``REF_PHASE``.
     - design review, later changes, third case
   * - One merged ring read address register drives the ring block RAMs of
       all four BSGs.
     - Synthesis merges the four BSGs' equal read address registers, and
       the floorplan spreads their block RAMs from column 4 to 120 and from
       row 22 to 82. It has not shown as a slowest path.
     - design review, later changes, second table
   * - Hold is judged by the absence of a violation.
     - nextpnr writes a line only for a hold violation, so
       ``tools/report_pnr.py`` reports hold as met when there is none.
     - run record 004
