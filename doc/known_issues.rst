Known Issues
============

Every missed target, failing test, part not yet built and known weakness of
the design stands here with its reason. A row leaves the list when the test
or run named in it shows the issue gone. New rows go in the table of their
kind, and a row names the test, run or case that shows the issue.

The state below is that of the following runs, made on the present working
tree with Yosys 0.69, Verilator 5.046 and rumur:

.. list-table:: Runs behind this list
   :header-rows: 1

   * - Run
     - Result
   * - ``make synth``
     - 50,923 LUTs, 172 DP16KD, 140 MULT18X18D, 59,991 flip-flops
   * - ``make units``
     - every unit of the budget synthesized alone, figures in the delay and
       memory chapter
   * - ``make -C model/tests run``
     - 44 passed, 1 failed
   * - ``make -C formal model``
     - the four passing configurations pass and the ten failing ones trip
       their checks, ``pipe`` in 113 s
   * - ``make tb-test``
     - 0 passed, 11 failed, 11 known misses

Place and route, ``pnr-seeds``, ``pack``, ``tb-xcheck``, ``tb-netlist``,
``tb-coverage`` and the full-raster tests were not run for this list.

Missed targets
--------------

The targets are the customer's figures and are kept as given. The
arithmetic is in the delay and memory chapter, Resource budget.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Reason
     - Figure
   * - 142 block RAMs
     - The five-line delay with a 16-line shadow reach and a four-line
       filter reach needs a 26-line key ring and a six-line video store, 41
       DP16KD a BSG against 32.
     - 172 (82.7% of 208)
   * - 102 multipliers
     - Lane 0 composites three channels and lane 1 one, so the blend needs
       76 and 34 with item formation against 40 each, and each BSG needs two
       more for the key processor.
     - 140 (89.7% of 156)
   * - 48,700 LUTs
     - The antialiasing row carries the frame setup engine, which the
       estimate did not hold, and seven gradient table copies per lane. The
       BSGs take 5,002 each against 4,500.
     - 50,923 whole design, 51,478 as the sum of the units
   * - every clock met, hold included, on the committed seed and one of
       three others
     - Not run. No routed result of the whole design exists yet.
     - none

Failing tests
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Test
     - Reason
     - Result
   * - ``basic_50``, ``basic_5994``, ``line_mapping``, ``pair_edge``,
       ``h_boundary_rise``, ``h_boundary_fall``, ``align_extremes_50``,
       ``align_extremes_5994``, ``commit_one_frame``, ``link_errors``,
       ``ring_read_shadow_5994``
     - The output timing is right (delay exactly five lines, no step,
       blanking and timing reference codes in place), but almost every
       active sample of the picture differs from the model. The cause has
       not been investigated.
     - 84,516 mismatching samples in ``basic_50``, 12,684 in
       ``pair_edge``
   * - model test ``applied settings keep the register bits``
     - The model limits border width, softness, ``dx`` and ``dy`` without
       first keeping only their register bits, so ``BORDER_WIDTH`` written
       as 9 acts as 4 in the model and as 1 in the register. The model
       chapter says the field is masked first.
     - 4 checks fail

Parts not built
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Part
     - Reason
     - Tests that wait for it
   * - border dilation in the top-level picture
     - marked as not built in the scene files
     - ``border_shadow_50``, ``border_shadow_5994``, ``ring_read_5994``,
       ``full_frame_50``, ``full_frame_5994``
   * - antialiasing in the top-level picture
     - marked as not built in the scene file
     - ``intersections``
   * - link loss and relock
     - marked as not built in the scene files
     - ``link_clock_stop``, ``all_links_stop``
   * - reference loss
     - marked as not built in the scene file
     - ``reference_loss``
   * - reset cases
     - marked as not built in the scene files
     - ``reset_link``, ``reset_core``, ``reset_board``
   * - status counters
     - marked as not built in the scene file
     - ``status_counters``
   * - testbench reading of the handover case files
     - the harness reads scene files only
     - the six ``handover_*.txt`` cases
   * - tests named as planned in the behaviour chapter and the design
       review
     - not written: link beyond its window and back, reference moved by
       more than a sample, PLL loss of lock, format change, an access in
       the first cycle after each reset, repeated resets with H on a
       sampling edge, the second review's case 2 in a scene
     - none
   * - floorplan
     - not written, and lane 0 (83 multipliers) must span two multiplier
       rows of 52
     - placement run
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
   * - ``LINK_LATENCY`` of the BSGs is left at 0.
     - The link receiver chapter measures 10 to 14 samples (5 to 7 pairs)
       from the pins to the line-start entry, and the BSG centres its
       window on the expected position plus ``LINK_LATENCY``. A link at
       +512 then arrives 5 to 7 pairs beyond the window and is dropped,
       while one at -512 has that much to spare.
     - ``align_extremes_50``, ``align_extremes_5994``, ``line_mapping``
       (links at +512)
   * - The link receiver needs the line good bit as well as the header good
       bit to set the frame tag.
     - The specification, section Frame handover, rule 1, says the line
       good bit plays no part, and the link receiver chapter says that the
       header line must end good on both. The header decode writes the set
       on the header good bit alone, so the layer's lines arrive untagged
       and the layer is absent for a frame whose header was good.
     - a parity error in the blanking of ``HEADER_LINE`` with a good header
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
