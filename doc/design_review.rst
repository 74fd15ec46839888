Design Review
=============

Each row is a failing case found by working a concrete case through the
plan, with its severity, the fix or the reason for none, and the test or run
that covers it. Tests are those of the verification chapter, scene files in
``tests/cases``, and model tests run by ``make -C model/tests run``. A known
miss is a test that runs and is expected to fail because its part is not
built yet. A test marked planned does not exist yet, and the case it must
contain is named. The known issues chapter gives the present state of every
test named here.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1080p59.94, links at +512, ``dy = 0``, softness 4, border width 4:
       the lowest window line is still being written for 600 + ``L``
       samples after the output line starts reading it, and one ring memory
       would need a write and two reads in a cycle.
     - serious
     - Each ring memory is read once per cycle on port A at the lead column,
       68 samples ahead, and written on port B. Box sum, dilation maximum
       and own key come from that read, and the border is delayed to the
       output column in LUT RAM. No block RAM is added. Derived in the delay
       and memory chapter.
     - ``ring_read_shadow_5994``, ``ring_read_5994``
   * - The output raster followed H with no offset while carrying input
       line ``k - 5``: output lines 42 to 46 showed input blanking, the
       header line among them, and input lines 1117 to 1121 fell into
       vertical blanking.
     - serious
     - The output raster runs exactly five lines behind the reference, and
       input line ``n`` leaves as output line ``n`` with its own line
       number, V flag, TRS and CRCs.
     - ``line_mapping``
   * - Lane 1 keyed Cr with the odd pixel: a 75% red layer over a 75% cyan
       one, with the edge between samples ``2i`` and ``2i + 1``, gives Cb of
       red and Cr of cyan, a green in neither layer.
     - serious
     - Lane 0 composites Y0, Cb and Cr with the even pixel's keys, order and
       coverage, and lane 1 composites Y1 alone.
     - ``pair_edge``
   * - H on a sampling edge is seen at ``n`` or ``n + 1`` at random, so a
       realignment after four disagreeing lines fires about every 30 lines
       and steps the output by one sample.
     - serious
     - A line within one sample of the expected position agrees. The raster
       realigns only to a larger error on four lines, at a frame start, and
       never by one sample.
     - ``h_boundary_rise``, ``h_boundary_fall``
   * - A core reset alone held the FIFO read side while the link wrote, a
       link reset alone zeroed the write pointer against a stale read
       pointer (layer returned shifted), and a Gray pointer reset on one
       side could be captured as a value that never existed.
     - serious
     - The FIFO is reset as one unit from either side through reset
       synchronizers, the read side is released first, and the core
       discards entries up to the next line start. ``lk_up`` marks the layer
       absent.
     - ``reset_link``, ``reset_core``
   * - Reference lost with transform boards on their own genlocks: at 1 ppm
       a link moves 148.5 samples a second and leaves the ±512 window in
       3.4 s, so every layer drops while the output freewheels.
     - serious
     - The transform boards take clock and timing from this board's genlock
       synthesizer, which holds over, as an assumption of the link budget.
       A link outside its window is dropped and returns when back inside.
     - ``reference_loss``; the assumption is outside the board
       and no test covers it; ``link_window``
   * - The blend counted 40 multipliers a lane but needs more, and the
       multipliers lie in three full-width rows of 52 (tile rows 10, 34
       and 58), so a core in the centre of the device does not exist.
     - serious
     - The count is derived in the pixel lanes chapter: 83 in lane 0, 41 in
       lane 1, 140 with the BSGs. Lane 0 needs two rows (see second review
       case 5). The floorplan is not written yet.
     - ``make synth`` (140 MULT18X18D); placement not run
   * - The upgrade's per-pixel offset and softness accumulators and a
       separate shadow plane cost about 200 LUTs an interpolator, against a
       tenth of 700.
     - serious
     - The shipping interpolator already evaluates the shadow plane with its
       own accumulators. The upgrade's accumulators go in the BSG's tenth.
     - ``make units`` (``interp`` 356 LUTs); the upgrade is not built yet
   * - A zero-key item kept its plane depth, so a shadow sat between two
       intersecting layers once their depth difference exceeded its bias.
     - minor
     - An item with zero key has depth 0 and sorts behind every visible
       item.
     - model test ``sort ties by index and zero keys to the back``;
       ``intersections``
   * - With ``B`` negative and ``dy = 16`` the shadow plane moves forward by
       ``B * dy``, so a small bias puts the shadow in front of its layer.
     - minor
     - Superseded by second review case 1: only the constant depth
       difference is limited, so the shadow stays ``bias_eff`` behind its
       layer.
     - model test ``frame setup DELTA of a tilted layer``
   * - At -512 alignment an incoming line replaces the oldest ring line
       only after its last read if the ring-to-pins pipeline is long
       enough.
     - minor
     - The slot is freed at lead column 960 and the margin is ``P_RING + L
       - 164`` samples at 1080p59.94, 136 + ``L`` with ``P_RING`` = 300.
       Derived in the delay and memory chapter.
     - ``align_extremes_5994``, ``align_extremes_50``
   * - PLL loss of lock reset the output domain but not the core on the same
       PLL.
     - minor
     - The core and output are reset together, and the raster loads from
       the next reference frame start.
     - ``genlock_stop_line``, ``genlock_stop_long``
   * - A header failing its CRC left the layer on stale coefficients.
     - minor
     - The layer, its shadow and their antialiasing pairs are absent for
       that frame.
     - ``link_errors``
   * - A control reset alone restarted every link start-up sequencer and
       dropped every layer.
     - minor
     - The sequencers run on the power-up reset only, so a control reset
       leaves the links running.
     - ``reset_board``
   * - ``dx`` and ``dy`` written on either side of a frame boundary applied
       in two halves.
     - minor
     - Settings apply together at ``SETUP_LINE`` after a write of
       ``COMMIT``.
     - ``commit_one_frame``
   * - The four CLKDIVF take only edge clock 0 or only edge clock 1 of their
       side.
     - minor
     - The two links of a side use different edge-clock indices, applied by
       ``flow/eclk_plan.py`` before packing.
     - ``make pnr`` (packing of all four links), ``make pins``
   * - With two-flop synchronizers at 25 MHz, MISO launched on the falling
       edge of ``spi_sck`` changes 80 to 120 ns later, after the host's next
       rising edge at 6.25 MHz.
     - minor
     - MISO is launched when the rising edge that samples the previous bit
       is detected, and the interface chapter states the timing.
     - every test with a register read (``basic_50``), ``make tb-selftest``
       (a slave launching late is caught)
   * - In the upgrade a column took its vertical window from the pixel being
       read, up to 132 columns away, and the shadow plane is no longer
       parallel to its layer.
     - minor
     - The column takes its window from the pixel whose box it serves, and
       the intersection marks and the bias are set per frame.
     - the upgrade is not built yet

Second review
-------------

These cases were found by reading the plan and the requirements, with
nothing run. Each was worked through the specification as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Outcome
     - Covering test or run
   * - 1. Clamping the shadow offset on a tilted layer. ``A`` = -256 W32
       per sample (-1 ``w``), ``B`` = 0, bias 8, ``dx`` = +64: the shadow
       plane at its source point is ``w + 64 - 8``, 56 in front of its
       layer, and a clamped offset would keep ``dx`` below 8.
     - serious
     - Fixed in the specification, section Frame setup. ``SH`` = -256 x 64
       = -16,384 W32 and ``DELTA = -(bias_eff << 8) - max(0, SH)`` =
       -2,048, so the shadow lies exactly 8 ``w`` behind its layer and the
       BSG applies the full offset of 64 samples.
     - model tests ``frame setup DELTA of a tilted layer`` and ``composite:
       tilted layer keeps its shadow offset``; ``border_shadow_50``
   * - 2. Own shadow between two intersecting layers. A and B opaque, their
       difference changing by 64 ``w`` a sample, shadows on with ``dx`` 0,
       ``dy`` 8, ``B`` = 0 and 8 behind: a quarter sample from the line the
       order is A, shadow A, B.
     - serious
     - Fixed in the specification, section Frame setup, steps 2 and 3.
       ``g`` = 64 x 256 = 16,384, so ``steep`` = 64 and ``bias_eff`` = 64.
       A quarter sample from the line B is 16 behind A and shadow A 64, so
       A and B stay adjacent. Within half a sample they differ by under 32.
       A third layer's shadow can still fall between them (see the known
       issues).
     - model test ``frame setup steep keeps own shadow out of the ramp``;
       ``composite: intersecting layers stay adjacent in their ramp``;
       ``intersections``; ``shadow_own_pair``
       with shadows on
   * - 3. Per-pixel softness bands. Softness stepping from 7 x 7 at pixel 99
       to 9 x 9 at pixel 100: unnormalized columns give 55/49 (112%) and
       73/81 (90%).
     - serious
     - Fixed in the specification, section Shadow, and the BSG chapter.
       Each column is scaled by ``R(h)`` = 315/``h`` (shift and add) before
       the prefix sum, so a solid key of 511 gives ``N`` = 160,965 in
       every column whatever its height. At density 512 pixel 99 gives
       ``Bx`` = 1,126,755 and ``ks`` = 512, pixel 100 ``Bx`` = 1,448,685
       and ``ks`` = 512. The per-pixel scale ``M`` of the upgrade is not
       built yet.
     - model tests ``composite: shadow softness normalizes each column``
       and ``solid key of 511 gives density``; upgrade planned
   * - 4. Delay differing by one sample after each reset: the raster loads
       from one H, and an edge between samples ``p`` and ``p + 1`` loads
       ``p`` on one start and ``p + 1`` on the next.
     - serious
     - Fixed in the output chapter, Reference Alignment. H is sampled on
       both clock edges, averaged over blocks of 32 lines with four fraction
       bits and rounded with ``REF_PHASE`` (reset 12). ``REF_STATUS`` gives
       the fraction, and the per-board setting is ``(fraction + 8) mod
       16``. ``REF_PHASE`` returns to 12 on a control reset, so the control
       processor must write it again.
     - ``h_boundary_rise``, ``h_boundary_fall``, ``delay_power_rise_1``,
       ``delay_power_fall_1``, ``delay_resets_rise``, ``delay_resets_fall``,
       ``delay_lock_rise``, ``delay_lock_fall``
   * - 5. Lane 0 needs more multipliers than its row: counted per lane
       about 67 and 27, a row holds 52, and the total approaches 152 of
       156.
     - serious
     - Still open for the floorplan. The pixel lanes chapter counts 83 for
       lane 0 (36 premultiplication, 7 antialiasing, 40 blend) and 41 for
       lane 1, so 140 of 156 with the BSGs' 16, not 152. The lanes are
       budgeted apart, and each slot's weight is formed once and shared by
       its channels. Lane 0 exceeds a row by 31 and must span two rows with
       registered crossings, which no floorplan states yet.
     - ``make synth`` (140 MULT18X18D); the hard-block floorplan places
       lane 0 on rows 10 and 34 (run records *Routing congestion and the hard-block floorplan* and *Registered core hops, raster copies and the first run that meets every clock*)

Handover model check
--------------------

The cases below are the counterexamples of the Murphi models of the frame
handover chapter. Each case file is an event sequence that the top-level
testbench replays in ``make tb-test``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The link misses frame ``f - 1``. A slot written in frame ``f - 2``
       carries the tag of frame ``f`` with alternating buffer bits and is
       shown in frame ``f``, and with a repeated bit a slot of frame ``f -
       1`` does the same.
     - serious
     - Every ring and store slot is cleared at ``ras_setup``
       (specification, Frame handover, rule 3).
     - ``make -C formal model`` (``msg_stale``, ``msg_stale_repeat``);
       ``handover_stale_two_frames_window.txt`` and
       ``handover_stale_repeat_window.txt`` pass; the clock-drop versions
       are listed misses (known issues)
   * - A link about nine lines late with a repeated buffer bit writes its
       header into the set under setup, and its frame is drawn with the
       previous frame's coefficients.
     - serious
     - The BSG's window check drops a link outside ±512, which keeps every
       header at least ``9 * H_TOTAL - 2740 - L`` samples before the setup.
     - ``msg_late_repeat``; ``handover_late_repeat.txt``
   * - Header words written into the set as they arrive: a late header with
       a corrupted buffer bit lands in the set under setup.
     - serious
     - Words are staged and written in one cycle at the line end, only when
       the header is good.
     - ``msg_direct_late``; ``handover_bad_header_late.txt``
   * - A set read over several cycles tears when a transmitter repeats its
       buffer bit.
     - serious
     - Every set is read in the ``ras_setup`` cycle.
     - ``pipe_split_repeat``; ``handover_setup_repeat.txt``
   * - Gradient table or shadow offset computed from the set rather than the
       latched copy comes from another header.
     - serious
     - Derived values come from the latched copy only.
     - ``pipe_grad_from_set``, ``pipe_delta_from_set``
   * - A header ending in the ``ras_setup`` cycle is lost when the clear of
       the pending tag wins, and the next frame loses its layer.
     - minor
     - The header's result is written over the clear and stays pending.
     - ``pipe_clear_wins``; ``handover_setup_same_cycle.txt``

Review of later changes
-----------------------

The changes made after the plan's review (the handover rules, the widened
alignment window, per-column shadow normalization, the shadow depth with
``steep``, the lane multiplier counts, the averaged reference alignment
with ``REF_PHASE``, and packing with nextpnr in CI) were worked through
against the requirements alone. The cases that held were: the header
margin of ``9 * H_TOTAL - 2740 - L`` samples before the setup, frame order
across the setup, bad, lost and repeated headers, relock mid-frame, a link
one frame late, a header end in the setup cycle and a core reset between
header and setup; the window of -508 to +532 samples with the ring and
store margins at both ends and the wrap from line 1121 to 42; a solid key
giving a shadow key equal to density for every softness and density, and
every width of the shadow path; the lane multiplier counts and the weights
of the two-order mix; and the pack-only check against capacity.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - A picture-in-picture layer 2,000 ``w`` in front of a parallel
       background, shadow on with bias 256: a third layer turned by about
       50 degrees elsewhere on screen gives ``steep`` of about 3,000, so
       ``bias_eff`` puts the shadow 1,000 behind the background and it
       vanishes while the unrelated layer turns, and returns when that
       layer's link drops.
     - serious
     - Fixed at the cause: ``steep`` is gone, and a shadow is placed behind
       an intersecting pair per pixel (specification, section Shadow
       placement). The change had its own review, below.
     - ``shadow_steep_elsewhere``, ``shadow_steep_cross``
   * - After a slip of exactly one sample between the loaded raster and H
       (a change of house timing, or a reference dropout with the
       synthesizer holding over), every line measures an error of one
       sample, which counts as agreement, so the delay stays one sample off
       for good.
     - serious
     - Fixed: a block whose rounded mean lies one sample off realigns the
       raster at the next reference frame start (specification, section
       Delay). The change had its own review, below.
     - ``delay_slip``
   * - ``REF_PHASE`` returns to 12 on power-up and on a control reset, and
       the raster loads about 32 lines after the reference appears, before
       the host can write the per-board value, so the first delay after
       power-up is ``n`` or ``n + 1`` samples on a board calibrated away
       from 12.
     - minor
     - Fixed: ``REF_PHASE`` survives a control reset, and every change of
       it realigns the raster at the next reference frame start.
     - ``delay_phase_late_rise``, ``delay_phase_late_fall``,
       ``delay_power_fall_1``, ``delay_power_fall_2``
   * - The block RAM and multiplier use exceed the customer's unit table
       (172 against 142, 140 against 102).
     - minor
     - The table is an estimate. The arithmetic is in the delay and memory
       chapter and the known issues.
     - ``make synth``

Three further changes were worked through in the same way: the broadcast
of the gradient table from the frame setup, the host port arming after a
control reset, and the hard-block floorplan. The cases that held were: the
refresh address and data registered on one edge and stepping modulo 28 in
the pair index order of the lanes, a table change in use at most 29 edges
later, the last gradient store at cycle 3,363 of a 3,449-cycle setup
against 11,000 to 36,960 cycles before the first active line at both
formats and both rasters, and the table at reset; a host transfer whose
``spi_cs_n`` falls two cycles before the control reset ends, in its last
cycle, in the first cycle after and one cycle after, a transfer across the
whole reset and a ``reset_n`` pulse of 3 ns, simulated with the reset
synchronizer; and the site counts of every floorplan region with the sites
left for the cells it does not constrain.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The delayed reset of the host port was two flip-flops, of which only
       the first was read, so Verilator's lint failed on the unused bit and
       ``make ci`` stopped at its first check.
     - serious
     - Fixed: one flip-flop (``a2ff3db``).
     - ``make lint``
   * - Synthesis merges the equal ``background`` registers of the two
       lanes and names the merged cell after lane 1, so a lane 0 blend
       multiplier carried lane 1's name and the name-based floorplan put it
       on row 58, 48 rows from its loads.
     - moderate
     - Fixed: a multiplier belongs to the unit of most of its product's
       loads (``9638eb9``), 83 for lane 0 and 41 for lane 1.
     - ``tests/test_floorplan.py``
   * - A floorplan row with a trailing space in its type, a row for the BSG
       multipliers, or a multiplier region on a block RAM row was applied
       with no error.
     - moderate
     - Fixed: fields are stripped, and a region that holds no cell or more
       block RAMs or multipliers than its sites stops the run.
     - ``tests/test_floorplan.py``
   * - ``FLOORPLAN`` was not part of the place-and-route stamp, so a run
       with another table reused the result of the committed one.
     - minor
     - Fixed: the stamp hashes the table that ``FLOORPLAN`` names.
     - ``make pnr``
   * - The floorplan chapter cited a run record that was not yet committed.
     - moderate
     - Fixed: run record *Routing congestion and the hard-block floorplan* holds runs 11 to 23 and their figures.
     - run record *Routing congestion and the hard-block floorplan*
   * - One merged ring read address register drives the ring block RAMs of
       all four BSGs, which the floorplan spreads from column 4 to 120 and
       from row 22 to 82. Not shown to fail.
     - minor
     - Open. Routed timing decides whether it needs a copy per BSG. Listed
       in the known issues.
     - run record *Routing congestion and the hard-block floorplan*

The changes that followed the first routed runs were worked through next:
the core delay in block RAM, the two register stages to the output pins
with ``FMT_PIPE`` of 6, each lane's own register on the gradient broadcast
and the formatter's copy of the phase signal. The cases that held were:
the block RAM delay counted edge by edge and simulated against the shift
register and distributed RAM forms over 1,000 random words, no slot read
as it is written, and legal pointer values at power-up; ``RING_DELAY`` of
25, ``LEAD`` of 304 and the 60-sample data path recomputed, and the output
formatter before and after the change simulated side by side at both
formats with ``odd`` 0 and 1, a core clock slip and a core reset, with no
difference at the pins; the 31-cycle table figure counted, both lanes'
tables equal over 200,000 random cycles, and two registers kept in the
netlist; and the two phase signals equal in every cycle, also before the
first reset.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Synthesis did not know that the core delay's read and write
       addresses never meet, and built read-first logic behind both block
       RAMs, with one flip-flop driving 60 output multiplexers.
     - minor
     - Fixed: ``no_rw_check`` on the memory (``02a34a7``), 127 fewer
       flip-flops.
     - ``make synth``, ``make tb-test``
   * - The known issues gave 172 block RAMs while the delay and memory
       chapter gave 174.
     - minor
     - Fixed: both give 174.
     - ``make synth``
   * - The output chapter gave about 200 loads for ``ph_format``; the
       netlist has 128, and 30 on ``ph``.
     - minor
     - Fixed: the counted figures.
     - ``make synth``

The shadow placement that replaced the per-frame ``steep`` was worked
through against the requirements and the changed specification, with every
pixel computed bit-exactly from the specification's arithmetic and compared
with a supersampled composite of the real planes. The cases that held
were: every pair that the antialiasing ramp mixes is in reach, for every
exponent and mantissa the gradient table can hold; the RTL reach test
against its rule exhaustively, and the placement logic on 300,000 random
depth sets with zeros, ties and absent layers; the specification's own
example; ties at either layer; the reach limit; a chain of pairs needing the
rearmost floor; a third layer behind the pair; the widths of the pair
differences, of the floor and of the shadow offset; the lane 1 inversion;
the broadcast timing; and the unchanged item latency.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Layer A flat at 1,000,000 ``w`` with bias 100 and zero key at the
       pixel, backdrop D flat at 999,000, white layer B at 4,000 ``w`` a
       sample crossing A: B and D are in reach, and shadow A, which splits
       them, is placed behind D. The shadow's edge on B disappears wherever
       ``d_B - d_D`` lies between 900 and 2,047 (Y 816 against 502
       unplaced and 524 in the reference), with a step at the reach limit.
     - serious
     - Fixed: a split shadow is placed only where its line with the front
       layer is, by octave, the farthest of its three lines, which never
       holds for a shadow parallel to the rear layer (specification
       ``a833bf0`` and ``577c6bb``, model ``35a6ed0``, RTL ``0ebc8a9``).
       With D grey, over ``d_B - d_D`` from 900 to 2,040, the pixel stays
       within 27.8 codes of the 16 by 16 supersampled picture, against 331
       placed behind D.
     - model test ``placement: review case of a shadow parallel to the
       rear layer``; ``make tb-lane-test``
   * - A shadow between two intersecting layers whose front layer has key
       512 is placed behind both and vanishes within the reach (Y 940
       against 488 unplaced and 590 in the reference).
     - minor
     - Fixed: a split shadow is placed only behind a front key of 768 or
       more (``a833bf0``, ``35a6ed0``, ``0ebc8a9``). With both layers white
       and a black shadow, the pixel at key 512 is Y 612 against 666
       supersampled and 940 placed behind B.
     - model test ``placement: review case of a front key below full``;
       ``make tb-lane-test``
   * - The registered buses table named only ``aa_lane`` on the gradient
       broadcast, and ``item_form`` kept the mantissa it never reads.
     - minor
     - Fixed: ``item_form`` registers only the address, the never bit and
       the exponent (``5a2f73a``), and the table names it.
     - ``make synth``
   * - The specification did not say that a placed shadow departs from the
       order by interpolated depth within 0.5 to 1 sample of a line.
     - minor
     - Fixed: the section Shadow placement says it (``a833bf0``).
     - specification, section Shadow placement

The change of ``a833bf0``, which replaced "any split places" by the front
key and the octaves of the three lines, was worked through against the
requirements and the change alone, with the same bit-exact arithmetic and a
256 by 256 supersampled reference. The cases that held were: the first
review's case (612 against 611.5 in the reference, 885 before) and the
specification's example; a front key of 512 with the pair's line 0.3 sample
away (-92 against +277); the front layer's own shadow, which is placed
(-10.5 against +263 kept); the rear layer's own shadow, which never
separates its pair; a shadow parallel to the rear layer, kept with its edge
nearer (-7 against +185); both entries ``never``, which cannot occur in
reach; a rear key below full (256 and 1,023); ties at either layer and
``d_f = d_r``; the switch at the reach limit; ``Ge`` from 3 to 28; lane 1;
a placed shadow never in front of its own layer in 8,000 random scenes; the
lines of every mixed pair; and the departure bound, with a largest ratio of
0.9996 to ``Gm / 2^17``. Over those 8,000 scenes the change was better than
the old rule by more than 200 codes in 201 and worse in 25. The second rule,
which weighs the rear layer against the shadow, follows the rows below. On
the same scenes (seeds 11 and 12 of the review's generator) its mean error is
42.8 codes against 44.9 for the change and 55.0 for the old rule, and it is
worse than the better of placing and keeping every shadow by more than 50,
100 and 200 codes in 187, 61 and 12 scenes, against 301, 117 and 31 for the
change and 580, 388 and 197 for the old rule. Eight of the twelve left end
as under the change. The two looked at in detail are near ties in distance
(lines 0.007 and 0.019 sample away, and 0.154 and 0.133 sample, each pair in
one class) that only the colours decide, and the rule reads no colour.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - White front layer, black rear layer 0.05 sample from their line,
       black shadow of key 8 (a penumbra) with its edge on the front layer
       0.02 sample away (case 3a): the shadow is kept between the layers
       for no gain, Y 937 against 543 in the reference (+394, the old rule
       +14), and +295 through the key branch at front key 767 (case 3b). Of
       8,000 random scenes, 25 were worse than the old rule by more than 200
       codes, the worst with shadow keys of 4 to 35.
     - serious
     - Fixed: the shadow's key weighs its side of the comparison, so a
       shadow below key 128 is placed wherever the pair has a share
       (specification ``652711a``, model ``df03217``, RTL ``0ff9e34``). Y 557
       (+14) and 433 (+10).
     - model test ``placement: review case 3a, a faint shadow is placed``;
       ``make tb-lane-test`` (placed below key 128 counted)
   * - Equal octaves differ up to fourfold in distance because ``Gm`` is
       left out, ties place, ``L(0) = L(1)``, and ``L(-2^k) = k - 1`` makes
       the choice depend on the link numbering. Case 4 (pair line 0.484
       sample, edge 0.125) is placed, Y 913 against 598 (+315); case 4b
       (edge through the pixel) +404 against +185 kept; cases 11c and 11d
       (one picture, front layer as layer 0 or 1) give 612 and 913. The
       first review's fault returned at 300 to 400 codes in 1 to 3% of
       random one-pair scenes.
     - serious
     - Fixed: the octaves are replaced by a share class of the magnitude of
       each difference, from three of its bits and ``Gm[15]``, ties keep the
       shadow, and the rear line is dropped (``652711a``, ``df03217``,
       ``0ff9e34``). Case 4 is kept (612, +14), 4b is kept (694, the pair's own
       line, which neither choice mixes), and 11c and 11d both give 612.
     - model tests ``placement: review case 4, equal octaves keep the
       nearer edge``, ``... case 4b, an edge through the pixel stays`` and
       ``... cases 11c and 11d, input order``; ``make tb-lane-test``
   * - The fixed front key threshold of 768 is wrong at some distances and
       keys, and a shadow is placed between 0.5 and 1 sample from the pair's
       line, where the pair has no share. Black front layer at key 768,
       white rear layer 0.75 sample away (case 5): placed, Y 283 against 64
       (+219). At ``Ge = 17`` the error steps by 192 codes from ``dd`` 31
       to 32 at the end of the reach (case 14).
     - serious
     - Fixed: the front key enters as the shadow's show-through ``a_f``
       against the pair's class, and a pair class of 0 (beyond 21/32
       sample) keeps the shadow (``652711a``, ``df03217``, ``0ff9e34``). Case 5
       is exact at 0.75 and 0.95 sample, and case 14 gives 105 and 98
       against 112 and 98 in the reference.
     - model tests ``placement: review case 5, no share beyond half a
       sample`` and ``... case 14, no step at the reach limit``; ``make
       tb-lane-test`` (kept without a share counted)
   * - A shadow that separates A and C is placed by its split of A and B,
       a pair that it does not make adjacent (case 6: +598 against +366
       kept), and case 6b places a shadow parallel to C against the text.
     - minor
     - Fixed: only the layers sorted directly in front of and behind the
       shadow decide (``652711a``, ``df03217``, ``0ff9e34``). Both cases keep
       the shadow, Y 694.
     - model test ``placement: review cases 6 and 6b, a separated pair
       decides nothing``; ``make tb-lane-test`` (kept apart counted)
   * - Two shadows between one pair (case 7b): the rear shadow's edge is
       mixed only with the front shadow, +432 against +349 with the front
       shadow placed, against the text that said the shadow is mixed with
       ``f``.
     - minor
     - The text is corrected to say that only the nearer shadow is mixed
       with ``f`` (``652711a``). The picture is unchanged and stays a known
       issue.
     - specification, section Shadow placement
   * - The distance bound of an octave held for the truncated difference,
       not for the planes (``dd = 2`` at 0.0157 sample against the stated
       0.031 to 0.125).
     - minor
     - The octave is gone. The text bounds the class's distance by ``t``
       and says that the difference is of the truncated depths
       (``652711a``).
     - specification, section Shadow placement

The second rule (``652711a``) was worked through in the same way against the
requirements and its change alone, with a model of the specification's text
and a supersampled reference, in one and two dimensions. The cases that
held were: the worked example (714 and 502 against 714.0 and 501.5); the
bounds ``u <= t`` and ``E >= e >> 2`` for ``Ge`` from 3 to 28, and that a
nonzero class needs ``t`` below 21; the reach limit at ``x`` 31 and 32;
faint shadows of keys 4 to 64, decided best or within 10 codes; a shadow
edge nearer or farther than the pair's line with classes in order (0 to
0.5 codes); front keys 256 and 512, always decided best; shadows parallel
to either layer; one shadow between two pairs; pairs at ``Ge = 13``; and
three layers within 1/16 sample, where both choices give the same picture.
Over 20,000 random scenes in one dimension and 8,000 in two, the rule's
mean error is 16.30 and 13.67 codes against 13.55 and 11.25 for the better
of placing and keeping at every pixel, and it is worse than that by more
than 200 codes in 9 and 1 scenes (worst 267 and 238). None of the rows
below is fixed in the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The rule leaves out the shadow's line with the rear layer, so near
       the point where the three lines meet it keeps a shadow that the rear
       layer hides. Front layer at +8,192 and rear at -8,192 ``w`` a sample,
       ``d_r = d_f - 3``, shadow at ``d_f - 2`` with slope -4: kept
       (classes 4 and 4), Y 529 against 741.5 (212 codes, 411 with a white
       rear layer), where placing gives 735. With opaque keys, 86 of 20,000
       one-dimensional scenes are worse than the better choice by more than
       200 codes.
     - serious
     - Not fixed. Proposed: take ``E(s, r)`` into both sides where the
       pair's gradient is the largest of the three; measured, it cuts the
       86 to 14 but is slightly worse with mixed keys.
     - none
   * - The classes are coarse: ``u`` takes a factor of 2 for every ``Gm``
       up to 98,303 and floors the three bits, so two lines can swap
       classes. Pair at slopes of 5,479 (``x`` 11) and shadow at -2,713
       (``x`` 6): the antialiasing gives the shadow's line the larger share
       (10 against 8) but the classes give the pair's (3 against 2), so it
       is placed, Y 831 against 682.5 (148 codes, 241 with a white rear
       layer). A class of 0 can still hide a share of up to 2 (18 to 27
       codes).
     - serious
     - Not fixed. Proposed: ``u`` from four bits of ``x`` and
       ``Gm[16:14]``, not measured.
     - none
   * - Keys in eighths drop the show-through of a nearly opaque front
       layer: ``a_f`` is 0 from ``K_f`` 897 to 1023, which passes up to
       12.4%. At ``K_f`` 897 the shadow is placed, Y 435 against 345.6 (89
       codes), where 896 keeps it (347). A shadow of key 127 counts as none
       (51 codes, against 33 kept).
     - serious
     - Not fixed. Proposed: ``q = (K + 64) >> 7`` and ``a_f = 8 - q_f``,
       measured at 165 to 150 scenes worse by more than 50 codes.
     - none
   * - Two shadows between one pair are decided each alone. A flat black
       shadow and a steep one of colour 600 between opaque layers, the
       steep one covering the flat one in front of ``f``: both kept, and
       ``f`` is mixed with the flat one, Y 612 against 819.2 (207 codes),
       where placing the flat one gives 811.
     - serious
     - Not fixed. Proposed: with ``a_f = 0`` keep only the kept shadow of
       the largest weight for each pair (8 and 14 codes in the two cases).
     - none
   * - At a depth tie of two front layers ``f`` is the one of the higher
       index, so renumbering the links flips keep and place: 796 against
       675 (reference 674.8). Over 80,000 renumbered random scenes, 337
       change the picture (at most 345 codes), all at depth ties, part of
       it from the sort's own tie order.
     - minor
     - The text now says that the numbering holds except at depth ties
       (``f988393``). The rule is not changed.
     - none
   * - Three sentences were stale or wrong: the frame setup still gave the
       first rule, "no share to lose" is false for a class of 0, and a
       shadow below key 128 is placed only where both layers have keys of
       at least 128.
     - minor
     - Fixed in the specification (``f988393``).
     - specification, sections Shadow placement and Frame setup

The line validity rule for a bad line and the output alignment rules for
``REF_PHASE``, a one-sample slip and a format change were worked through in
the same way. The cases that held were: a bad first, last or blanking line;
a bad header line; the zero fill after a link drop at both ends of the
window; a shadow 16 lines down after a drop; power-up, every reset, a
``REF_PHASE`` write, moves of a fraction, a sample and a line, a reference
lost and back, the format change with legal timing codes throughout, the
absent-layer picture, and the SAV decode and wait counts of both formats.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - Four consecutive bad lines with keys of 1023 at 1080p59.94,
       alignment 0, border width 4: each of output lines 496 to 499 took
       one of them as its lowest window row, so the corrupt keys showed on
       four lines.
     - minor
     - Fixed: row ``k + 4`` counts only below a valid line ``k + 3``, so a
       run of bad lines shapes output line ``n - 4`` alone (``c76fe38``).
     - ``bad_lines_border_5994``, ``bad_lines_shadow_5994``
   * - A single bad line at 1080p50, alignment 0, still shapes output line
       ``n - 4``, which leaves the pins ``351 - LINK_LATENCY`` cycles after
       the bad end reaches the BSG.
     - minor
     - None within five lines of delay. The design drops the layer by line
       number (specification, Line validity). Keeping the bad line out of
       output line ``n - 4`` needs a sixth line and 198 of 208 block RAMs.
       Listed as a weakness in the known issues.
     - ``line_validity_5994``
   * - An H edge on the rounding threshold at ``REF_PHASE`` 12 stepped the
       output by a sample and back 3 to 25 times an hour, and the mean was
       compared at 1/16 sample.
     - minor
     - Fixed: a one-sample block realigns only when every block of an
       undisturbed frame lies past the 3/16 margin on the same side, with
       the mean kept at 1/64 sample (``864a7f9``).
     - ``tb-align-test``, ``delay_slip``
   * - A full load of the raster cut the running line, which then lost its
       EAV, line number, CRC or SAV.
     - minor
     - Fixed: the pin raster steps onto the new raster at its SAV before
       line 1, or at the next SAV a line later, with its own SAV held off
       meanwhile, so every line keeps its timing words and only the
       stepped line changes length (``7d590c8``). The output reset span
       and the realignment windows now accept the step alone
       (``c9eac48``, ``e7a325e``).
     - ``reset_output_alone``, ``reset_output_alone_5994``,
       ``delay_resets_fall``, ``delay_resets_rise``, the format change
       scenes, ``tb-align-test``
   * - With H marking 0H, the output trailed the reference by five lines
       and 88 samples at 1080p59.94 and by five lines and 528 samples at
       1080p50.
     - serious
     - Fixed: H marks 0H, ``H_TOTAL - 192``, and the raster is placed from
       it, so the delay is five lines to the sample in both formats
       (``9b214d5``). The separator's own delay is an assumed figure of the
       timing budgets chapter.
     - ``tb-align-test``, every ``delay_*`` scene
   * - The RTL kept a block running across a move of the reference and
       took the first H of a block differently from the text, which gave
       two realignments for one move.
     - minor
     - Fixed: each block takes its own first H and restarts at its first
       line that disagrees with a loaded raster (``30dee21``).
     - ``tb-align-test``
   * - The output chapter's figures came from a netlist that merged the
       output unit's reset copies.
     - minor
     - Fixed: the chapter gives ``out_fabric`` with its reset copies kept,
       208.4, 193.4, 215.8 and 191.2 MHz on seeds 1 to 4 (``15eb1ab``),
       and 225.48, 201.86, 228.99 and 216.12 MHz with the stepped load
       (``462cefd``).
     - ``make ooc UNIT=out_fabric``
   * - After an output reset alone at 1080p59.94 the pin raster restarted
       at sample 1896 of the last line, so the release sent the EAV, line
       number and CRC of a line whose start was never sent.
     - minor
     - Fixed: the pin raster restarts at sample 1928 of line ``V_TOTAL``,
       so the first word after the release is the SAV before line 1
       (``2a44a68``). Found while the stepped load was merged.
     - ``reset_output_alone_5994``

Review of the multiplier registers and the pipeline stages
----------------------------------------------------------

The products moved into the multipliers' output registers (``dsp_mult``),
the sort's payloads a cycle behind its keys, the gradient entry registered
before its table write, the second link word stage before each header
decode, and the flow that routes with router1 first were worked through
against the requirements and the change alone. The cases that held were:
every product width and signedness against the expression it replaced, on
300,000 vectors of a scratch bench (the same comparison is now
``tb-dsp-test``); the multiplier's configuration in the netlist (140 cells,
output register on ``CLK0``, GSR off, no input register) and its timing in
nextpnr (2.63 ns from A to ``CLK0``); the sort's outputs against the old
sort a cycle later on 200,000 vectors for each lane, ties, zero depths and
placed flags included, with ``AA_LAG`` still equal to ``AA_LATENCY``; the
gradient table against the old frame setup over 260 setups with
``ras_setup`` and ``rst_core`` in and around the store, the last write
3,333 cycles after the take and the lane copies settled at 3,365 of 3,433;
the header stage against the handover rules and the link window; ``PAD`` of
61 with 53 cycles above the block RAM minimum; and a placement that times
out or an estimate that misses failing its seed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The four-state run did not build: ``read_slang`` defines
       ``SYNTHESIS``, so every ``dsp_mult`` became a MULT18X18D, and
       ``xcheck.sh`` had no model of it (140 missing modules), so
       continuous integration failed.
     - serious
     - Fixed: ``xcheck.sh`` reads ``tb/top/MULT18X18D.v`` (``fc70b47``).
     - ``tb-xcheck``
   * - No test compared the values of the synthesized multipliers. The
       Verilator tests use the behavioural branch, the netlist run checks
       timing codes and the four-state run unknown bits.
     - moderate
     - Fixed: ``tb-dsp-test`` runs both branches against the replaced
       expressions, and failed on a missing output register and a wrong
       sign extension (``fc70b47``).
     - ``tb-dsp-test``
   * - When ``pnr.sh`` could not set router1 in the placed design, it
       routed with router2, whose setting the placement already carried,
       and passed.
     - minor
     - Fixed: the run fails when router1 did not run (``fc70b47``). A
       stand-in nextpnr writing the settings on one line now ends the
       script with exit 1 and no configuration.
     - stand-in run of ``flow/pnr.sh``
   * - The router order rested on figures that no run record held, and
       the script cited run records by number.
     - minor
     - Fixed: run record *Router1, multiplier registers and the header
       regions* holds the router1 runs, and the flow chapter and script
       give its figures and cite the records by title (``6de8bac``,
       ``fc70b47``). The message of ``cd8d99f`` states the router1 result
       before its record was written.
     - none
   * - The flow chapter did not name the placement limit, the router2
       stall limit or the estimate paths, the frame setup chapter placed
       the table write at the store, the specification did not list the
       header stage, and the layer step was given as 29 cycles of 25.
     - minor
     - Fixed in the flow chapter, Reciprocal Depth and Frame Setup and the
       specification's registered buses (``fc70b47``).
     - none

Review of the stepped raster load
---------------------------------

The stepped full load of the output raster and the new reset start point
were worked through against the requirements and the change alone, with a
scratch bench that forces a full load into ``out_fabric`` at every sample of
a line at both formats and parses all four channels at the bus. The cases
that held were: a load at each of the 2,640 positions at 1080p50 and 2,200
at 1080p59.94, on picture lines and near the frame end, each with exactly
one line of another length (1,932 to 4,571 samples at 1080p50, 1,932 to
4,131 at 1080p59.94), the new raster exact from line 1 or line 2, the
master 305 samples ahead of the pins afterwards and both buses in step; no
second load while a step is pending; the output reset at 1080p59.94 with
the first code the SAV before line 1; reset entry within nine clocks; and
the stepped-line check against cut lines, short lines and wrong words.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - A format change exactly five clocks after the step decision clears
       the pending step, but the master still loads and ``loaded`` reads
       1, so picture lines carry pairs from the wrong position with the
       raster reported aligned until the alignment sees it.
     - minor
     - Not fixed in release 1.0, which was closed on this netlist. Fixed
       after it (``58c0925``): a full load whose step decision finds a
       format change under way takes neither the step nor the master load.
       Holding ``load_now`` and ``load_master`` off in the change cycle
       alone would have left the change one clock later with the master
       loaded and the pins not stepped.
     - ``format_A_B_d2`` of ``tb-step-test``
   * - A step taken while the master raster is in the other format is not
       followed by the load, so ``loaded`` stays 0 and the load is not
       counted, and the step table's rows for two line lengths describe a
       case that the RTL does not finish.
     - minor
     - Not fixed in release 1.0. Fixed after it with the row above
       (``58c0925``), and the step table has one line length.
     - ``format_A_B_d4`` to ``d12``, ``d100`` and ``d260`` to ``d303`` of
       ``tb-step-test`` and ``tb-step-full``
   * - A format change that reaches the pins in the clock of the step
       decision clears the wait for the load, but the decision still sets
       the pending step, which no load then ends. The pin raster goes back
       to sample 1928 at every line end, the buses carry blanking without
       any timing reference code, and the alignment never completes a
       block, until an output reset. Found while the two rows above were
       worked through, and by the stepped load bench.
     - major
     - Not fixed in release 1.0. Fixed after it (``58c0925``):
       ``step_first`` is held off in a format change clock.
     - ``format_A_B_dm3`` of ``tb-step-test``
   * - A format change one clock after the case of the first row clears
       the step and ``loaded``, but the master loads and the load is
       counted, so the master is off the pins' raster until the load in the
       new format.
     - minor
     - Not fixed in release 1.0. Fixed after it with the first row
       (``58c0925``).
     - ``format_A_B_d3`` of ``tb-step-test``
   * - No test reaches the step boundaries at samples 1927 and 1928 or a
       late step on a picture line: a step region moved four samples
       early and a ``pin_loaded`` that follows ``loaded`` both passed the
       alignment benches and the twelve scenes that step the raster.
     - moderate
     - The stepped load bench, built after release 1.0, loads at every
       position of both formats and fails both planted faults (verification
       chapter, Stepped load bench). Realignment scenes at 1080p59.94 and
       for large moves are not built. Listed in the known issues.
     - ``tb-step-test``, ``tb-step-full``
   * - The realignment check refuses legal steps of large moves, later by
       1,932 samples or more or earlier by ``H_TOTAL - 1931`` or more.
     - minor
     - Not fixed; no scene moves the reference that far. Listed in the
       known issues.
     - none
   * - The alignment bench accepts a back or step jump of the pin raster
       at any time, and only a line count with a slack of 14 to 20 would
       notice a stray one.
     - minor
     - Not fixed. Listed in the known issues.
     - ``tb-align-test``
   * - The output chapter's ``out_fabric`` figures and the behaviour
       chapter's realignment text predated the stepped load.
     - minor
     - Fixed in both chapters.
     - ``make ooc UNIT=out_fabric``

Review of the full-load format-change fix
-----------------------------------------

The fix of ``58c0925`` was worked through against the requirements and the
change alone, with a scratch bench of ``out_timing`` joined to the core
raster and the settings path from the core (``cfg_sync``, the format copy
and ``fmt_applied``) on the short raster with blocks of 8 lines. The bench
checked every clock for legal pin raster moves, no step pending for more
than three lines, the master on the pins' line at sample 304 to 306 while
loaded, stepped lines of the table's length and a raster loaded in the new
format at the end. It reproduced the three faults on the parent commit. The
cases that held on the fix were: a format change at every clock from 40
before it is captured to 60 after it reaches the pins, in both directions
(6,080 runs); the pins at both edges of the step region; a late step that
meets a format change, which completes and is then unloaded; an output
reset at every clock around the decision and through the late step (727
runs); a load that finds the rasters in place; a line-count load next to a
format change (224 runs); and the first load after an output reset at
1080p59.94 (2,520 runs). Both facts that the fix rests on hold in the RTL:
the master leads the pins by at least 272 samples at a decision, and the
captured format changes 14 core clocks after the master begins line
``SETUP_LINE``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1080p59.94, a core reset alone that ends as a full load reaches its
       step decision: ``fmt_applied`` takes the format copy in the first
       core clock of the settings load, while the copy still holds the
       reset format, so the output sees 1080p50 for one clock, and the fix
       cancels the load as if the format were changing. The realignment
       comes a frame late and is not counted.
     - minor
     - ``fmt_applied`` takes the format from the second clock of a
       settings load (``0f21282``). Comparing the captured format only at
       the master's line start was tried first and failed the scratch
       bench: a master that takes the new format two to five clocks after
       the decision then let the load go ahead, and the late step gave a
       line of another length than the table's.
     - scratch bench: 201 core reset positions at each format, no cancel
       and no error; the format sweeps again without an error
   * - The documents gave the cancel as covering every load that meets a
       format change, gave the single line length the wrong reason, said
       that a change cancels a decided load during a late step, and did not
       say where the 272 samples come from or why the captured format
       cannot change just before a master line start.
     - minor
     - Fixed in the specification (Delay, Step of a full load) and the
       output chapter (Format Change).
     - none

Review of the depth-driven shadow image
---------------------------------------

The chapter Depth-Driven Shadow Image was worked through against the
requirements and the shipping specification before any model or RTL, with
a script that follows the chapter's integer arithmetic exactly. The reduction
check was seen to fail on a planted fault (``SH`` left out of ``K``). The
cases that held were: the widths of the three planes, of ``L``, ``T`` and the
corner constant; a tilted layer under the light at each end of every gain,
with the offsets and softness clamped in the directions a viewer expects
and the shadow at least ``bias`` behind its layer at the pixel; 200,000
random register sets with every gain zero or the mode clear, which give the
shipping offsets, slopes, ``DELTA``, scales and normalization exactly; a
layer and its own shadow never crossing, in the fallback too; the offset
and column window bounds against a brute-force search; ``dy`` and softness
changing inside one box with no band; an edge-on layer and the fallback at
24 bits; the per-frame deadline of both rasters; a light moved by
``COMMIT``, a layer drop and return, a format change and each reset alone;
and the dual-boot layout itself.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The line-item count gives 1,207 LUTs a BSG against an allowance of
       429 (R22). The mix of savings offered as fitting (window as one
       rotation, serial line registers, operand bits from the frame setup,
       349 LUTs) reaches 535 at the top of the count's own uncertainty.
     - serious
     - Fixed in the chapter (section Resources, BSG additions). The window
       is one rotation of a box pattern, the line registers are updated
       serially, and the per-frame products move to the frame setup,
       because with the leanest engine measured (228 LUTs) the BSG comes to
       448. Prototypes synthesized alone give 218 for the window pair (907
       for two shipping windows), 323 for the planes with clamps, and the
       mix comes to 220 against 429, at most 283 within its uncertainty.
     - prototype syntheses with ``flow/synth.tcl`` and their benches
       (``tools/proto``), no RTL
   * - A card at 32 ``w`` a sample 1,608 ``w`` or more in front of a flat
       background, ``Gx`` 32,767: the corner constant follows the unclamped
       depth term at the picture corner, where the offset would be 122
       samples, and pushes the whole shadow 4,156 ``w`` back, so 1,865 of its
       14,888 pixels fall behind the background.
     - serious
     - Fixed in the chapter (section Shadow plane). The parallel plane,
       pushed back by the depth step of the worst corner offsets, is taken
       when it lies less far behind the casting points than the tilted
       plane. The card keeps all 14,888 pixels. The limit that remains, a
       push-back of up to ``64|A| + 16|B|`` as in the shipping image, is
       stated.
     - ``tools/proto/shadow_rule.py``, the chapter's arithmetic, no model
   * - Growth outside the BSG and interpolator rows (frame setup: eight
       slope pairs, products of up to 57 bits, five scales a layer; register
       bus: six registers) is neither counted nor bounded, and one saving
       moves about 120 LUTs into the frame setup.
     - serious
     - Fixed in the chapter (section Outside the two rows). The
       requirement caps the BSG and interpolator rows only, which is stated
       as the reading taken. The frame setup additions (about 1,436 LUTs on
       2,469) and the register bus additions (about 73) are counted line by
       line and reported beside the allowance, not capped by it.
     - none, the additions are estimates
   * - Where an offset clamps (``dy`` of -16.9 clamped to 0), or in the
       fallback, the shadow lies up to 802 ``w`` (524,032 in the fallback)
       in front of the layer at its real casting point, which the shipping
       image never allows.
     - minor
     - Fixed in the chapter (section Shadow plane). The tilted plane is
       pushed back by a bound on the clamped and rounded offsets, the
       fallback takes the parallel plane, and the shipping guarantee (at
       least ``bias`` behind at the pixel and at the box centre) is stated
       again. The floor layer and the fallback now lie at least 256 ``w``
       behind every box centre.
     - ``tools/proto/shadow_rule.py``, 600 random layers and lights, no
       model
   * - ``ecpmulti`` of this machine aborts on the two images with a golden
       address and no third input, and it rewrites the multi-boot bit and
       boot address of both images, so the golden image in the flash is
       not the release bitstream byte for byte.
     - minor
     - Fixed in the chapter (section Flash). ``ecpmulti`` takes the depth
       image twice, a spare copy after the golden image, and the check
       compares positions, ID codes, the jump target and each image through
       ``ecpunpack``, ignoring ``BOOTADDR`` and the multi-boot bit. Flash
       size and addresses are board assumptions.
     - ``ecpmulti`` and ``ecpunpack`` run by hand on two small bitstreams
       of the device, ``make flash`` not built
   * - The setup sequence and ``LATENCY`` of the depth image are not given
       (about 4,069 cycles), the horizontal blanking window of the line
       registers is 76 cycles at 1080p59.94 where the chapter gives 140, and
       ``DX`` = +64 needs 8 bits where 7 are counted.
     - minor
     - Fixed in the chapter (sections Frame setup sequence, Accumulators
       and Coefficients). The sequence gives ``LATENCY`` 5,857, 4,043 under
       the short 1080p59.94 raster. The serial update needs 30 cycles after
       each pair load, and the 76 cycles are stated as the lead line's
       blanking. ``DX`` takes 8 bits in the setting term of ``c``.
     - none

The four findings of the plan's review of the depth image stand as follows.
R19 (primary at address 0, golden image at its own address, jump command
at the end of the flash) is in the chapter, and ``make flash`` with its check
is not built. R20 (depth terms added to the shipping arithmetic) and R21 (a
layer and its own shadow marked ``never``) hold in the chapter's arithmetic
as worked above, with no test until the model is written. R22 (the count)
is the first row above.

Review of the output line convention
------------------------------------

The change that makes the output follow SMPTE ST 274 and ST 292 (the
formatter's ``code_line`` and ``code_picture``, the frame start expected at
pin raster line ``V_LAST - 5``, the model's line format and the testbench
reference) was worked through against the requirements and the change
alone. A separate decoder drove ``step_top`` with its own reference and
checked the V of every EAV and SAV, the line number sequence, V against the
line number, each line CRC, the active samples against the core raster and
0H of output line ``n`` against ``ref_h`` of reference line ``n``. It was
seen to fail on the parent commit (94 active lines wrong, 0H offset ``6 *
H_TOTAL - 1`` in its index). The cases that held were: the words around
lines 41 to 43, 1120 to 1122 and 1125 to 2 at both full formats, and 15 to
17, 36 to 38 and 40 to 2 on the short raster, with every CRC good and the
four channels equal; 0H exactly ``5 * H_TOTAL`` after the reference; the core
raster at line ``n - 5``, pair 150 at the first active sample of reference
line ``n``; the load waits of ``out_timing`` (23,914 and 19,954 clocks at
full size, which give the specification's 23,952 and 19,992 samples); a
line-count load; two frames of freewheel and a return 777 samples away; an
output reset and release; and format changes both ways. ``make
tb-step-full`` passed all 19,548 positions on the change.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - The release 1.1 RTL under a reference that follows the corrected
       interface chapter shows every layer absent (``basic_50``, 84,568
       mismatching samples a frame), and the changed RTL under the old
       testbench reference likewise, because each expects the links a line
       apart. A fallback between an image built from this tree and the
       release 1.1 golden image would drop every layer, and the documents
       called the golden image release 1.2 before it existed.
     - serious
     - Release 1.2 of the shipping image is built from this tree and closed
       as release 1.1 was, and becomes the golden image. The specification
       (section Delay) states where a link line is expected against the
       reference, and the README states that release 1.2 places the output
       and expects the links one line later against the reference than
       release 1.1.
     - run record *Release 1.2*
   * - A full load's step from an active line of the old raster sends one
       line with V = 0 in its EAV and V = 1 in its SAV, and the frame of a
       step lacks line number 1, or 1 and 2.
     - minor
     - Stated in the specification (section Delay) and listed in the known
       issues. The step keeps its layout.
     - ``tb-step-test``; reference moved by 20 lines and 1,000 samples in
       the decoder bench
   * - The checker accepts the EAV of line 2 as the first code after an
       output release and rejects an EAV of line 1, while its text still
       named the EAV of line 1.
     - minor
     - The verification chapter and the self-check's name now say what is
       accepted. The pin raster never restarts ahead of the EAV of line 1.
     - ``checker_reset_stream`` in ``tb-selftest``
   * - The delay figure was given in the output chapter, the delay and
       memory plan and the verification chapter as well as the
       specification.
     - minor
     - The output chapter and the delay and memory plan refer to the
       specification's section Delay. The verification chapter gives the
       bench's launch rule, which is how the checker applies it.
     - none
   * - The known issue on the line of a 0H also held the assumption about
       the separator's V, which no test settles.
     - minor
     - The assumption is listed as a known issue of its own.
     - none
   * - The ``image_register`` row gave the old written value (0xEEFE for
       0xEDFE), the reset comment of ``out_timing`` and the output chapter
       gave the old reason for the 1080p59.94 restart point, and the
       behaviour chapter said every line keeps its timing words at a step.
     - minor
     - Fixed in the verification, output and behaviour chapters and in the
       comment.
     - none
