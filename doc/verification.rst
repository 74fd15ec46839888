Verification
============

The top-level testbench drives the verilated ``dve_top`` at its pins from a C++
harness and compares every sample of both output buses with the C++ reference
model. The harness is a time-ordered event loop in picoseconds. Each event is
one clock edge or pin change of one source, and the model is evaluated once per
event. The sources are the genlock clock, the four link transmitters, the
25 MHz oscillator, the SPI host and the board reset, plus the delayed events of
the behavioural primitive models. Test inputs are scene files in
``tests/cases``, written by ``tools/gen_cases.py``, and the handover case
files, whose format is given in the frame handover chapter.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/bench.h``, ``bench.cpp``
     - event loop, expected frames, register and settings timeline
   * - ``tb/top/link_tx.cpp``
     - link transmitter model and error injection
   * - ``tb/top/reference.cpp``
     - reference generator
   * - ``tb/top/spi_host.cpp``
     - SPI host
   * - ``tb/top/checker.cpp``
     - output checker
   * - ``tb/top/standard.cpp``
     - check of the output lines against SMPTE ST 274 and ST 292
   * - ``tb/top/scene.cpp``
     - scene file reader and layer content
   * - ``tb/top/handover.cpp``
     - reader of the top-level handover cases
   * - ``tb/top/known_misses.txt``
     - tests that fail on the present design, with their reasons
   * - ``tb/top/dut_verilated.cpp``, ``main.cpp``
     - pins of the verilated top, DELAYF tap discovery, internal signals,
       coverage output
   * - ``tb/top/probes.vlt``
     - Verilator configuration that makes the internal signals readable
   * - ``tb/top/selftest.cpp``
     - checks of the harness against a stand-in top, run without the design
   * - ``tb/top/run_tests.py``, ``coverage.py``
     - parallel test runner and line coverage report
   * - ``tb/setup/setup_bench.sv``, ``main.cpp``
     - testbench of the header decode and the frame setup for the cycle
       handover cases
   * - ``tb/lane/main.cpp``
     - testbench of one pixel lane (``core_lane``) on random items
   * - ``tb/out/align_bench.cpp``
     - testbench of the output alignment (``out_timing``) against the
       reference model
   * - ``tb/out/step_bench.cpp``, ``step_top.sv``
     - testbench of the stepped full load (``out_fabric`` and
       ``core_raster``)
   * - ``tb/out/step_misses.txt``
     - cases of the stepped load bench that fail on the present design, with
       their reasons
   * - ``tb/top/xcheck.v``, ``xcheck.sh``
     - four-state run in Icarus
   * - ``tb/top/netlist.sh``, ``DP16KD.v``, ``MULT18X18D.v``
     - smoke run of the synthesized netlist
   * - ``tb/top/unset_params.py``
     - drops the cell parameters a primitive model does not declare, for both
       Verilog exports
   * - ``tb/tb.mk``
     - make targets, included by the top-level Makefile

Timing conventions
------------------

Genlock rising edge ``k`` samples reference sample ``k``, counted from sample 0
of line 1 of frame 0. The sample period is 1/148.5 MHz, or 1.001 times that
for 1080p59.94.

A reference pin changes a quarter sample before the rising edge that first
sees the new level, which keeps it clear of both clock edges because the
design samples ``ref_h`` on both. The bench counts raster lines, as the
design does. ``ref_h`` rises at sample ``H_TOTAL - 192`` of every raster line,
which is 0H of the next line, and is 44 samples wide unless the scene sets
another width. ``ref_v`` changes with the rising edge of ``ref_h``: it rises
at 0H of line ``V_LAST + 1`` and falls at 0H of line ``V_FIRST``, so it
carries the V flag of the EAV of that line. ``ref_f`` is low.

The output word of reference sample ``k + 5 * H_TOTAL`` is launched by genlock
edge ``k``, the edge that samples reference sample ``k``, and the checker reads
it from the pins just before edge ``k + 1``. This is the exact delay of the
specification (section Delay). A scene may allow further whole-sample offsets (``offsets``). The first
line that matches fixes the offset for the rest of the run, and a later line
that matches only at another offset is counted as a step. A scene may instead
give the offset (``delay``), and a realignment that moves it at a frame start
(``realign``).

A scene with a format change runs the first part of the run in its own format
and, from the start of the given reference frame, in the other one. Sample
indices go on counting genlock edges, so the genlock period, the reference
raster and the link rasters change together at that frame.

Models
------

Link transmitter
~~~~~~~~~~~~~~~~

Each transmitter sends the words of ``link_line()`` for every line of every
frame, active lines from the scene's layer content and the header line from
the frame's plane, with the buffer bit equal to the frame number modulo 2.
Pair ``p`` carries word bits ``4p`` to ``4p + 3``, least significant bit first,
at a quarter of the sample period per bit. The forwarded clock has an edge at
the centre of every bit at the transmitter. Its polarity against the word is
random unless the scene sets it.

Link sample ``n`` starts ``(n + align) * T + phase + drift(t)`` after time
zero, where ``align`` is the alignment of link line ``n`` against reference
line ``n`` in samples, ``phase`` is a fraction of a sample (random by default)
and ``drift`` is a slow raised-cosine wander of the whole link, clock and data
together, with the link frequency locked to the genlock clock on average. The
generator always points the drift towards the middle of the alignment window,
so a link at +512 drifts only to smaller alignments. Each pair has its own
skew, random in -300 to +300 ps by default.

Under Verilator the DELAYF model passes data with no delay and shows its tap
count as the public variable ``tap``. The harness finds the 32 DELAYF scopes by
name, takes the link index from ``g_link[i]`` and the pair from the last index
in the scope name, and fails if it does not find exactly 32. For each edge of
a forwarded clock it computes the value each pair presents at that edge from
the pad waveform at ``t - tap * 25 ps - skew``. A sample taken within half the
setup and hold window (300 ps by default) of a bit transition takes a random
value. The data pins then change between edges, at least 200 ps from either
edge, so the IDDRX2F model's own setup and hold check never fires and the
harness alone decides the sampled value.

Errors are injected into the words of a line before they are serialized.

.. list-table:: Injected errors
   :header-rows: 1

   * - Kind
     - Change
     - Expected effect
   * - ``parity``
     - bit 0 of Y inverted
     - line bad (parity and CRC)
   * - ``crc``
     - bit 0 of Y inverted, parity repaired
     - line bad (CRC)
   * - ``lineno``
     - L0 inverted in every field of LN0, parity and line CRC repaired
     - line bad (line number)
   * - ``header``
     - payload bit 0 of a header word inverted, field parity, word parity and
       line CRC repaired
     - header bad, layer absent for the frame

A clock stop holds the forwarded clock at its level for the given time and
lets it continue on the same edge grid. The data keeps running meanwhile.

A glide moves a link's alignment linearly to a new value over a number of
lines, starting at a line start of the link. Clock and data are stretched
together, so the receiver stays in lock, and a glide of a few hundred
samples over ten or more lines changes the link rate by about one percent.
It is how a link leaves its alignment window and comes back without a
relock.

Reference generator
~~~~~~~~~~~~~~~~~~~

The generator drives ``ref_h``, ``ref_v`` and ``ref_f`` before every genlock
edge with the level at that instant. The scene's ``ref_h_offset`` moves every
H and V transition. An offset of a quarter sample puts the transition on a
rising edge and minus a quarter on a falling edge, and within the setup and
hold window the level seen is random, so H is seen one sample early or late at
random. A reference loss holds all three pins low for a number of lines. A
reference move shifts every later transition by whole samples, so the line in
which it falls is longer or shorter by the move.

Genlock clock
~~~~~~~~~~~~~

A genlock stop skips the edges of the genlock clock for a number of lines,
with the pin held at its level, while the reference, the links and the
oscillator run on. The PLL model drops its lock at the first edge after a gap
of 50 ns or more and locks again 32 edges later, so a stop of any length is a
loss of lock, seen only when the clock returns.

SPI host
~~~~~~~~

The host runs mode 0 at 6.25 MHz (80 ns half period) with 320 ns between
transfers. Transfers are queued at reference positions and run in order, each
starting at its position or when the previous one ends. On a read the host
samples ``spi_miso`` at rising edges 17 to 32 and checks that it is low at the
other rising edges, that it held its value from 30 ns before each sampling
edge and that it did not change within 60 ns after it (the launch is 80 to
120 ns after the edge).

A transfer can instead be placed in a control cycle counted from the end of
a ``reset_n`` pulse. In simulation, which has no routing delay, the control
reset is released at the third rising edge of ``osc_25m`` after ``reset_n``
rises; the routed design releases it three to five edges later. Cycle 1 begins at that edge,
cycle 0 is the last cycle still in reset, and ``spi_cs_n`` falls in the
middle of the cycle. A transfer held up by the one before it is a scene
error.

Expected output
~~~~~~~~~~~~~~~

For every checked frame the harness builds the reference model's inputs and
calls ``composite_frame()``, then formats each line with ``format_line()``.

* Settings are the register contents at the frame's setup line. A write to
  ``COMMIT`` copies the pending registers and applies them to the first
  frame whose core setup (reference line ``SETUP_LINE + 5`` less 300
  samples) comes at least the specification's commit bound and two core
  cycles after the end of the transfer. A commit that ends between that
  point and four samples after the setup is a scene error, because its frame
  is not fixed. A commit that ends before the setup of the last copy, or
  less than 400 ns after it, waits. The registers are copied for it 400 ns
  after that setup and apply to the next frame, and later commits before the
  copy merge with it. A setting written while a commit waits and ending
  between four samples before that setup and the copy is a scene error. A
  board reset returns the registers to their reset values and drops a commit
  that waits, but the frames keep the settings last applied until the next
  commit.
* A line with an injected line error is invalid but started, so it is still
  the lowest window row of the output line four above it. The injected
  errors change only luma bit 0, the line number words or the header, so the
  key of that row is the scene's. A header error clears the frame's
  coefficients, and so does any error on the header line, which is taken as
  the header line not ending good.
* A link that is down (clock stopped or held in reset by ``RESETS``)
  invalidates the line in progress and the rest of the frame, and the lines
  after the one in progress are not started. The line in progress is not
  marked as started either, because the harness does not know how many of
  its pairs reached the BSG, so a scene whose windows reach four lines below
  (border width 4, or shadow ``dy = 0`` with softness 4) must not drop a link
  within its checked frames. A board reset
  releases the links that ``RESETS`` holds and does not take a link down. A
  drop within 100 samples of a line boundary is a scene error, because the
  line it hits is then not defined. A frame whose header line falls in a down
  time has no coefficients.
* A frame whose header comes within ``relock`` frames after a link returns
  may have the layer present or absent. The harness builds both and the frame
  must match one of them entirely. Once a frame has the layer back, every
  later frame must have it. The scenes set ``relock`` to the specification's
  relock bound.
* A link that glides has each active line placed by its alignment: a line
  that starts more than 545 samples from its reference line is invalid, one
  within 495 samples is valid, and one in between may go either way, which
  adds a variant.
* With a format change every link is down from the start of the change frame
  to the start of its line 3, and returns like a link whose clock came back.
* A link that steps is down from the step to the end of the fourth line
  after it, when it leaves lock, and returns like a link whose clock came
  back.

Output checker
~~~~~~~~~~~~~~

The checker compares all ``H_TOTAL`` samples of every line of every checked
frame on both buses, blanking, TRS, line numbers and CRCs included. A mismatch
prints the frame, line, sample, bus, expected and received word (the first 20
of a run), and a line summary follows for each failing line. The summary
notes a bus whose active samples match the expected line moved by up to four
samples, which points at a lost or repeated pair. It also checks that
``fill_clk`` and ``key_clk`` change at every genlock edge of the checked
frames, except during a genlock stop and 256 edges after it, and the status
pins at the positions the scene gives. A test passes when every line of every
checked frame was compared with no mismatch, no step, no host port error, no
status, clock, reset, picture, stream, standard or scene error.

Planned realignments. A ``realign`` window lets the offset change once, at
the start of a frame in the window. The full load steps onto the new raster
at its SAV before line 1 or line 2 (specification, section Delay), and only
the line that ends with the step changes length. A step before line 1 ends
the last line of the frame before, which is judged only when the next frame
has shown where it starts. A step before line 2 ends line 1, which is judged
together with line 2. The stepped line must carry the words of its own line
at the old offset up to its SAV, or up to the new raster's SAV where that
comes first, then blanking and the new raster's SAV, and the line after it
must be clean at the new offset. Line 1 clean at a later offset after a
whole last line fails, because samples between the two lines then belong to
no line. A frame after the window must be at the new offset.

Timing-only frames. In a frame named by ``timing`` the picture is not
specified, as during a core reset. Every word outside the active picture is
compared, the CRC words are checked against the received samples, and
picture codes must lie in 4 to 1019 with the key bus chroma at 0x200.

Stream spans. In the frames of a ``stream`` span the output raster may be
anywhere, as after a format change, so lines are found from their own EAV
and line number words and compared whole. Each line must follow the line
before it. A raster load may end a line with the step of a full load, as in
a planned realignment, and line 1 or line 2 then follows. In a
``blank`` span every active line must show the background alone, as a frame
with every layer absent. Otherwise the picture is checked as in a
timing-only frame. The span must end exactly where the frame after it starts
at the delay found before the span, and that frame is checked as usual.

Output reset spans. A span marked ``reset`` must contain an output reset. The
harness reads the output domain's reset from the model, and a model that does
not show it fails the run. Up to the reset the lines follow the running raster
and are checked as in a timing-only frame. From nine output clocks after the
reset rises until the first timing code after its release, both buses must
carry black words (0x040 and 0x200). That code must come within one line of
the release and begin raster line 1, as the SAV of line 1 at the end of raster
line ``V_TOTAL`` or as the EAV of line 2 after the blanking active samples of
raster line 1. An EAV of line 1 is not accepted, because the pin raster never
restarts ahead of it. Whole lines of the unloaded raster then follow in
order, each with the background in its active samples. The load ends the line in
progress with the step of a full load, in any row of the specification's
table, and a load that cuts the line fails. Line 1 of the loaded raster must
start exactly where a frame of the span, or the frame after it, starts at the
delay found before the span, also where the step goes on to line 2 and line 1
is not sent. That frame and every later one are checked in full, except a
line 1 that the step has taken.

Standard spans. In the frames of a ``standard`` span every line is read from
its own EAV and checked against SMPTE ST 274 and ST 292, without the reference
model's line format. A line begins at its EAV and ends where the next EAV
begins, so the 1920 samples after its SAV are its own active samples. Each
line must meet these rules:

* The EAV is 3FF 000 000 XYZ on both channels of both buses, with F = 0,
  H = 1 and the protection bits of the XYZ word, and the LN words are coded
  as in ST 292 and equal on every channel.
* The line number is one more than that of the EAV before it, with line
  ``V_TOTAL`` followed by line 1, and the EAV lies ``H_TOTAL`` samples after
  the one before it.
* V is 1 in the EAV and the SAV of lines 1 to ``V_FIRST - 1`` and
  ``V_LAST + 1`` to ``V_TOTAL``, and 0 in those of the other lines.
* The two CRC words of each channel hold the CRC of the 1920 samples before
  the EAV, the EAV and the LN words (specification, Output).
* Horizontal blanking is 0x040 and 0x200 on both buses.
* The 1920 samples after the SAV are blanking where V is 1. Where V is 0
  they are not all blanking, their codes lie in 4 to 1019 with the key bus
  chroma at 0x200, and they equal row ``LN - V_FIRST`` of the expected
  frame whenever the output checker holds that frame with a single variant.

The frame of a line is the reference frame whose line of the same number,
delayed by the specification's delay, lies nearest to it. A span of ``N`` frames must hold exactly
``N * V_TOTAL`` EAVs, each judged before the run ends, and a span in which no
line was checked fails. A blanking row and a picture row that equals
blanking look the same, so a scene that uses the check must make every
picture row differ from blanking, for example with a background other than
0x040, 0x200 and 0x200. The distance from the reference's 0H of a line to
the output's 0H of the line with that number (192 samples before its first
active sample) is printed and must equal the specification's delay (section
Delay) on every line of the span. The output
checker compares the same frames with the model's line format as usual.

Picture properties. ``shadow_visible`` and ``shadow_hidden`` compare the
expected frame with the same frame computed with the layer's shadow off, and
``border_visible`` and ``border_hidden`` with its border off, at the given
samples of one active line. They check the model itself, so that a model
that loses a shadow, lets one split an intersecting pair or lets a bad line
into the wrong window fails even where the design agrees with it. The
chroma word of an odd sample is the Cr of the pair's even pixel, so a check
of one pixel names an even sample. ``shadow_mixed`` asks for the
antialiasing of a shadow's edge. An opaque shadow in front shows its own
colour, and a shadow sorted behind an opaque layer shows nothing, so a luma
strictly between the two is a share of the pixel.

Resets and first cycles. The verilated top makes each domain's reset and
clock readable (``probes.vlt``), and the harness reads them after every
evaluation. A release counts from the start of the first checked frame, and
``resets`` gives how many releases each domain may have. The first cycle out
of reset begins at the clock edge that releases the reset and ends at the
next rising edge, and ``first_cycle`` checks the value that a signal holds
just before that edge at every counted release. The signals are the
settings request into the core (``cfg_req``), the ``REF_PHASE`` request into
the output domain (``phase_req``), and for a link ``word``, which the
harness answers itself: the link clock ran through that cycle, so the pins
carried a link word.

Scene files
-----------

A scene file is a list of keywords, one a line, with ``#`` comments. Frames and
lines are reference frames and lines.

.. list-table:: Scene keywords
   :header-rows: 1

   * - Keyword
     - Arguments
   * - ``name``, ``seed``
     - test name, random seed
   * - ``expect``
     - ``pass``
   * - ``format``, ``raster``
     - ``50`` or ``5994``; ``short`` or ``full``
   * - ``frames``, ``check``
     - frames simulated; first and last checked output frame
   * - ``link``
     - link index, then ``align N``, ``phase PS``, ``drift PS PERIOD_US``,
       ``polarity 0|1``, ``skew`` and eight values in ps
   * - ``layer L video``
     - ``flat Y CB CR``, ``ramp SEED`` or ``noise SEED``
   * - ``layer L key``
     - ``fill K``, ``rect X0 Y0 X1 Y1 K SOFT [VX VY]``, ``ellipse CX CY RX RY
       K SOFT [VX VY]`` or ``noise SEED LOW HIGH``; the key is the largest of
       the shapes, and VX, VY move a shape per frame
   * - ``layer L plane``
     - ``A B C`` in W32 units, optionally followed by increments per frame
   * - ``layer L plane_at``
     - ``FRAME A B C`` for one frame
   * - ``write``, ``read``, ``peek``
     - ``FRAME LINE SAMPLE ADDRESS`` and the data, or the expected value and
       mask, or nothing (the value is printed)
   * - ``write_after_reset``, ``read_after_reset``
     - ``CYCLE ADDRESS`` and the data, or the expected value and mask, for a
       transfer in control cycle ``CYCLE`` after the ``reset`` line above
   * - ``error``
     - ``LINK FRAME LINE SAMPLE KIND`` in link coordinates
   * - ``clockstop``
     - ``LINK FRAME LINE SAMPLE MICROSECONDS`` in link coordinates
   * - ``refloss``, ``reset``
     - ``FRAME LINE LINES``; ``FRAME LINE SAMPLE MICROSECONDS`` of ``reset_n``
       low
   * - ``status``
     - ``FRAME LINE BIT VALUE [SAMPLE]`` of the status pins
   * - ``glide``
     - ``LINK FRAME LINE ALIGN LINES``, the link's alignment moving to
       ``ALIGN`` over ``LINES`` lines from that line of the link
   * - ``step``
     - ``LINK FRAME LINE ALIGN``, an alignment step of the link at that line,
       which the link repeats or skips samples for
   * - ``ref_move``, ``genlock_stop``
     - ``FRAME LINE SAMPLES`` the reference moves by; ``FRAME LINE LINES``
       without genlock edges
   * - ``format_change``
     - ``FRAME`` from which the reference, the genlock clock and the links
       run in the other format
   * - ``nocheck``, ``relock``, ``offsets``
     - frames left unchecked; frames a returning link may take; allowed
       output offsets
   * - ``delay``, ``realign``
     - the output offset; ``FIRST OFFSET [LAST]``, the offset from a frame
       start in ``FIRST`` to ``LAST``
   * - ``timing``, ``stream``
     - ``FIRST LAST`` checked without their picture; ``FIRST LAST`` found
       from their own codes, with ``blank``, ``loose`` or ``reset``
   * - ``standard``
     - ``FIRST LAST`` checked against SMPTE ST 274 and ST 292 from their own
       EAVs
   * - ``resets``, ``first_cycle``
     - ``DOMAIN LOW [HIGH]`` releases of the domain's reset; ``DOMAIN SIGNAL
       VALUE`` in the first cycle after each release
   * - ``shadow_visible``, ``shadow_hidden``, ``border_visible``,
       ``border_hidden``
     - ``FRAME LAYER X0 X1 Y``: the layer's shadow or border changes one of
       those samples of active line ``Y``, or none of them
   * - ``shadow_mixed``
     - ``FRAME LAYER X0 X1 Y``: every luma of those samples lies strictly
       between the layer's shadow colour and the luma without the shadow
   * - ``ref_h_offset``, ``ref_h_width``, ``window``, ``osc_ppm``
     - reference transition offset in ps; H width in samples; setup and hold
       window in ps; oscillator offset in ppm

Key coordinates are the sample ``x`` and the active line ``y``. Keys of a
layer are rendered as the largest of its shapes, soft edges fall linearly to
zero over ``SOFT`` samples, and video codes stay within 4 to 1019.

Tests
-----

The short raster keeps the full line and has 40 lines, so one frame is 105,600
samples. The links finish their eye scan during frame 4, so checks start at
frame 5. Every test checks every sample of its checked frames, apart from the
frames it names as timing-only or as a stream span. The table gives what each
adds.

.. list-table:: Test list
   :header-rows: 1

   * - Test
     - Checks
   * - ``basic_50``, ``basic_5994``
     - four layers with soft keys, a moving ellipse and rectangle, intersecting
       tilted planes with coefficients that change every frame, links at -200,
       0, +150 and +300 with drift; ``ID`` read
   * - ``three_layers_50``, ``three_layers_5994``
     - the same scene with layer 3 disabled by the host port, links at -350,
       +60, +250 and 0 with drift
   * - ``line_mapping``
     - noise video and keys on every line, links at -512, -100, +37 and +512,
       ``ref_h`` 16 samples wide: input line ``n`` leaves as output line ``n``
       with the exact delay
   * - ``pair_edge``
     - key edges and a layer intersection between the two samples of a pair,
       so lane 0 and lane 1 differ
   * - ``h_boundary_rise``
     - H on the rising sampling edge: delay of 0 or +1 sample, fixed by the
       first line, and no step
   * - ``h_boundary_fall``
     - H on the falling sampling edge: delay of 0 or -1 sample, and no step
   * - ``align_extremes_50``, ``align_extremes_5994``
     - two links at -512 and two at +512, each drifting 2.5 ns into the window
   * - ``commit_one_frame``
     - settings for all layers written across a setup line without a commit
       (no change), a commit that changes exactly the next frame, ``COMMIT``
       reading 1 until applied, a layer disabled for exactly one frame
   * - ``ring_read_shadow_5994``
     - 1080p59.94 with links at +512, dy = 0, a 9 x 9 shadow box and offsets of
       0, +64 and -64, so the incoming ring line is read while it is written
   * - ``ring_read_5994``
     - as above with 4-wide borders
   * - ``border_shadow_50``, ``border_shadow_5994``
     - borders of every width and shadows of every softness, offsets to both
       limits, densities and biases
   * - ``intersections``
     - a layer whose plane changes for one frame to cut the others at an angle
   * - ``link_errors``
     - parity, CRC and line number errors drop one line of their layer, a
       header error drops a layer for one frame, the others stay
   * - ``status_counters``
     - the same errors in ``LINE_ERRORS`` and ``HEADER_ERRORS``, no lock loss,
       ``STATUS`` and the status pins
   * - ``link_clock_stop``
     - link 1 stops for 25 us mid-line: its layer drops from that line, the
       link alarm rises within the loss bound, the link is in lock within the
       relock bound and the layer returns with the next header, the other
       layers never change
   * - ``all_links_stop``
     - all four links stop for 10 to 25 us
   * - ``reference_loss``
     - no reference for 60 lines: the output freewheels with no change,
       reference present falls and rises again within its bounds, and the
       reference returns with no step
   * - ``reset_link``
     - link 2 held in reset through ``RESETS`` mid-line and released
   * - ``reset_core``
     - a core and output reset through ``RESETS``, a host access right after,
       and the output back two frames later
   * - ``reset_board``
     - ``reset_n`` for 2 us mid-frame, the registers back to their reset
       values and a host access right after, while every frame keeps the
       layers and the settings last committed
   * - ``reset_board_first_cycle``
     - a write, a read and an ``ID`` read whose ``spi_cs_n`` falls in the
       first control cycle after ``reset_n`` is released are all accepted,
       and a write cut off by ``reset_n`` is lost
   * - ``reset_board_last_cycle``
     - writes that start in the last two control cycles still in reset are
       lost
   * - ``image_register``
     - ``IMAGE`` reads 0x1201 in traffic, after a write of 0xEDFE, in the
       first control cycle after ``reset_n`` is released, in a transfer that
       starts while a core reset alone through ``RESETS`` [4] is asserted,
       and two lines later
   * - ``reset_links``
     - links 0, 1 and 3 held in reset in turn through ``RESETS``, each reset
       released before the next: only that link's domain resets, a link word
       in its first cycle, each layer back within the relock bound
   * - ``reset_core_alone``
     - a core reset alone through ``RESETS`` [4] while a commit waits: the
       settings request in the first core cycle is taken at the next setup
       line, the output timing goes on sample for sample
   * - ``reset_output_alone`` and ``_5994``
     - an output reset alone through ``RESETS`` [5] at 1080p50 and at
       1080p59.94: the ``REF_PHASE`` request in the first output cycle, black
       words in reset, line 1 first after the release and the background
       until the raster loads again at the same delay, the line in progress
       ending with the step of the load, the frame that begins at the load
       exact from the step on, the core and the links untouched
   * - ``standard_no_links_50`` and ``_5994``
     - no link clock, ``BG_Y`` 0x300 and ``BG_CB`` 0x100 written and
       committed: every line of output frames 5 and 6 read from its own EAV
       and checked against SMPTE ST 274 and ST 292 (Standard spans), with
       the absent-layer picture in the active rows
   * - ``standard_layers_50`` and ``_5994``
     - the same check with four layers on the links
   * - ``delay_power_rise_1`` and ``_2``, ``delay_power_fall_1`` and ``_2``
     - H on a rising or a falling sampling edge with the ``REF_PHASE`` of the
       output chapter's rule written before the first load: the delay is
       exact after power-up, for two oscillator and reset phases each
   * - ``delay_resets_rise``, ``delay_resets_fall``
     - the same with a control reset, after which ``REF_PHASE`` reads as
       written, an output reset and a core reset, each alone, with the exact
       delay after each
   * - ``delay_lock_rise``, ``delay_lock_fall``
     - the same with PLL loss of lock for one line and a reference loss of 60
       lines
   * - ``delay_phase_late_rise``, ``delay_phase_late_fall``
     - ``REF_PHASE`` written after the first load: the raster realigns at a
       frame start to the delay of a board written before
   * - ``delay_slip``
     - the reference slips by exactly one sample: the raster realigns at a
       frame start within three frames
   * - ``reference_move``
     - the reference moves by five samples: realignment at a frame start,
       with the step in the last line of the frame before
   * - ``reference_return_moved``
     - the reference is lost for 60 lines and returns seven samples early
   * - ``genlock_stop_line``, ``genlock_stop_long``
     - the genlock clock stops for a line and for 60 lines: core and output
       reset, ``COMMIT`` and ``status`` [0] show the settings reloading, and
       the output is back at the same delay with the last settings
   * - ``format_change_50_5994``, ``format_change_5994_50``
     - the format committed two frames before the house changes: every line
       from the first of the new format until the realignment is a legal line
       of the new format showing the background, then normal frames in the new
       format with each layer back when its link relocks
   * - ``link_window``
     - link 1 glides in lock from +300 to +700 within a frame and back in the
       next: its layer drops on the lines outside the window and returns on
       the first line inside, with no lock loss
   * - ``link_step``
     - link 1 steps by 200 samples with its clock running: its layer drops
       from that line, the link leaves lock four lines later, is searching
       for the burst 20 us after that and is in lock within the relock bound
   * - ``commit_bound``
     - a ``COMMIT`` that ends just inside the commit bound applies at that
       setup line, and one that ends just after a setup line at the next
   * - ``commit_twice``
     - three ``COMMIT`` writes before one setup line: the first applies
       there and the second at the next one, with the third merged into it
       and a setting written before its copy, while a setting written after
       the copy waits
   * - ``shadow_steep_cross``, ``shadow_steep_elsewhere``
     - a layer crossing A at 4,000 ``w`` a sample, or turned elsewhere on
       screen: the shadow of A must still show on a backdrop behind A
   * - ``shadow_split_pair``, ``shadow_own_pair``
     - A and B crossing at 64 ``w`` a sample: the shadow of a third layer 20
       behind A and 5.6 in front of B, whose line with A is the farthest, or
       their own shadows 8 lines down, must not come between them
   * - ``shadow_edge_near_line``
     - white B at 4,000 ``w`` a sample crossing a flat backdrop D at 999,000,
       and the flat shadow of A (1,000,000 with bias 100, clear there)
       crossing B 900 in front of D, with the lines moving 0.13 sample a
       line: where B lies 900 to 2,047 in front of D, in reach of D, the
       shadow stays between them because its own line with B is nearer
       than the pair's (``E(B, s)`` of 2 to 4 against ``E(B, D)`` of 0 to 2
       at the checked samples), and it must mix into B by the antialiasing
       of its own edge (``shadow_mixed`` at even samples of five lines)
   * - ``shadow_through_half_key``
     - A flat with key 512 in front of B, which crosses it at 48 ``w`` a
       sample and moves 10 ``w`` a line, and the flat shadow of a third layer
       10 behind A: where B lies 11 to 31 behind A, in reach, the shadow
       stays between them, because its show-through of 8 * 8 * 3 = 192
       outweighs the pair's 8 * 4 * ``E(A, B)`` of at most 96, and must show
       through A (``shadow_visible`` at even samples of five lines)
   * - ``line_validity_5994``
     - a CRC error on line 25 at 1080p59.94, alignment 0, border width 4, on
       the first line of a key: the line shapes the border of line 21 as its
       lowest row and leaves the windows of the lines after it
   * - ``bad_lines_border_5994``, ``bad_lines_shadow_5994``
     - CRC errors on lines 25 to 28 at 1080p59.94, alignment 0, whose keys
       alone are opaque across the whole width, with a border of width 4 or
       a shadow of softness 4 and ``dy = 0`` on layer 0: the border or shadow
       shows on line 21 alone, and no other line shows the corrupt keys
   * - ``handover_stale_repeat_window``, ``handover_stale_two_frames_window``
     - the two stale-store cases with link 0 in lock throughout, leaving its
       window instead of dropping its clock
   * - ``handover_late_repeat``, ``handover_bad_header_late``
     - link 0 nine lines late from frame 1, with a repeated buffer bit or a
       bad header: layer 0 absent in frames 1 to 3
   * - ``handover_stale_repeat``, ``handover_stale_two_frames``
     - link 0 misses a frame and returns under a repeated tag: layer 0
       absent until a new header, then present, with the clock dropped
   * - ``handover_setup_repeat``, ``handover_setup_same_cycle``
     - in ``tb-setup-test``: a repeated buffer bit during the setup and a
       header line end in the ``ras_setup`` cycle
   * - ``full_frame_50``, ``full_frame_5994``
     - one full 1080-line frame with shadows on every layer, links from -300 to
       +512 with drift (outside continuous integration). The output raster
       loads at the start of frame 1 and steps onto the loaded raster in its
       line 1, and at 1080p59.94 it loads again at the start of frame 2
       after the format change, so frame 2 of 1080p50 and frame 3 of
       1080p59.94, the first whole frames after the load, are checked
   * - ``tb-lane-test``
     - each lane alone, 100 frames of random planes, settings and gradient
       tables with 3,000 pixels each, keys and video at random and the eight
       depths within 60 ``w`` of one another, so that one shadow is placed
       for about every four pixels (one below key 128 for about every 22),
       and one is kept between a pair without a share for about every 33,
       by weight for about every 8, on a tie for about every 55 and apart
       from the pair it separates for about every 16; fill and key codes
       equal to ``blend_pixel`` after ``place_shadows``, and the run fails
       unless every kind occurs
   * - ``tb-align-test``
     - ``out_timing`` alone on the short raster, with blocks of 8 and of 32
       lines, 400 frames of each format with random H jitter, moves of up to
       two samples and of up to half a line, lost and skipped lines and
       ``REF_PHASE`` writes: after every H the block, its rounded result, the
       misalignment and the pending load equal ``RefAlign`` of the model,
       every full load
       starts the new raster ``load_wait`` samples after ``R``, and the pin
       raster only counts up, wraps, goes back to sample 1928 while a step
       is pending or steps from blanking to an SAV of the new raster, with
       the step and the stepped line's length that ``full_load_step`` gives
   * - ``tb-step-test``
     - ``out_fabric`` and ``core_raster`` at their ports through every row of
       the step table and the format change around the step decision, every
       bus word against the specification (see Stepped load bench)
   * - ``placement rule: share class of a line``
     - model test: ``share_class`` on both sides of every step of ``E`` at
       ``Ge`` 16 with ``Gm[15]`` 0 and 1 (``Gm`` 65,536, 98,303, 98,304 and
       131,071), at ``Ge`` 20, where the bits below the three play no part,
       at ``Ge`` 0 and 12 to 14, where positions below 0 read as zero, at
       ``Ge`` 28, and at ``Ge`` 29, where bit 16 reads as zero. Every
       magnitude with ``x * 2^12 >= 2^Ge`` gives 0, also where its three
       bits read 0, and so does a ``never`` entry
   * - ``placement rule: pairs in reach``
     - model test: ``in_reach`` 31 and 32 apart at ``Ge`` 17 in either
       order and at the largest depth, level and 1 apart at ``Ge`` 12,
       level at ``Ge`` 0, 65,535 and 65,536 apart at ``Ge`` 28, and never
       with a zero depth or a ``never`` entry
   * - ``placement rule: worked example of the specification``
     - model test: the example of section Shadow placement, with the entries
       that ``grad_entry`` forms, the shadow 20 behind A (placed at ``d_B``,
       order A, B, shadow) and 4 behind A (kept, order A, shadow, B, share 12
       on its line with A), a key of 768 on A (kept, 48 against 128), a
       shadow key of 127 (placed, 64 against 0) and the pair 32 apart
   * - ``placement rule: weight comparison at a tie and one step either side``
     - model test: the tie of 105 against 105 (``K_f`` 896, ``K_r`` 640,
       ``K_s`` 900, ``E(f, r)`` 3, ``E(f, s)`` 1) kept, and each factor one
       step up and down, placed or kept as the comparison gives; opaque
       layers and shadow with ``E(f, s)`` below and equal to ``E(f, r)``;
       a clear shadow with ``E(f, r)`` 1 and 0 and the pair 32 apart
   * - ``placement rule: key eighths at their edges``
     - model test: ``K_s``, ``K_r`` and ``K_f`` at 127 and 128, ``K_s`` and
       ``K_r`` at 1,023 and 1,024, ``K_f`` at 895 and 896 (``q_f`` alone
       changes), 896 and 897 and 768 and 769 (``a_f`` alone changes), and
       ``K_f`` of 897, 1,023 and 1,024 deciding alike, each pair of keys on
       either side of the comparison
   * - ``placement rule: front key 767 and 768``
     - model test: ``q_f`` 5 and 6 at ``a_f`` 2, placed at 768 (48 against
       44) and kept at 767 (40 against 42)
   * - ``placement rule: distance class in the comparison``
     - model test: ``Gm[15]`` of the pair's entry and of the shadow's line
       deciding the comparison, and the shadow's line at ``Ge`` 16 with
       ``x`` 13 (kept), 14 and 15 (``w`` 7) and 16 and 17 (out of reach),
       all placed but the first
   * - ``placement rule: never entries on (f, s) and (r, s)``
     - model test: the own shadow of the front layer placed at keys of 1,024
       and 897 and kept at 896, where the show-through alone counts; an
       entry on ``(f, s)`` that keeps it on a tie; ``(r, s)`` never or not
       with no effect; ``(f, r)`` never; the split shadow of the
       steep-crossing fault, with B 900, 1,400 and 2,047 in front of D,
       kept because its own line with B outweighs the pair's, B 2,048 in
       front out of reach, and a clear shadow at 1,400 placed
   * - ``placement rule: front and rear layer by the sort key``
     - model test: two layers level in front of the shadow or behind it,
       where the one of higher or lower index is the front or rear layer;
       a shadow level with a layer, which is its front layer; a shadow level
       with the rear layer of a lone pair; layers level with each other; and
       four layers with shadows in front of all, behind all and between two
   * - ``placement rule: a pair that the sort does not make adjacent``
     - model test: A and C in reach with B between them, a shadow between B
       and C or between A and B kept, placed once B is clear, judged on B
       and C once they are in reach (112 against 120 and 56), and the same
       scene with the layers and shadows numbered otherwise
   * - ``placement rule: depth of a placed shadow``
     - model test: two pairs in reach and not with each other, where the
       shadows placed in either pair take the depth of the rearmost layer in
       reach, one between the pairs and one in front of every layer are
       kept, and the order after placement; two shadows between one pair
       decided alone

A test expected to fail on the present design is listed in
``tb/top/known_misses.txt`` with its reason, followed by the lines that its
failing run prints, indented. One of them is the verdict line without its
run time. A listed test still runs, and it is a known miss, which does not
fail the run, only when it exits with code 1, its verdict equals the listed
one and every other listed line is in its output. The verdict carries the
number of lines checked and the count of every kind of error, so a failure
of any other check fails the run, as do a crash, a time-out and a listed
test that passes. A listed test that is not among the run's tests fails
the run before it starts. A scene file that carries ``expect fail`` fails
without being run, because it names no failure. A case of the stepped load bench is
listed in ``tb/out/step_misses.txt``.

The harness checks itself with ``make tb-selftest``, which needs no design. A
stand-in top receives the links with a plain receiver and composites with the
model. The checks are: every received link word equals ``link_line()`` with
lanes centred, with per-lane skew and taps, and one bit late; taps that put
the sample on a bit edge give random data and a failing run; injected errors
arrive as their kind; one corrupted output sample gives exactly one mismatch;
an output one sample late fails unless the scene allows it; a full load one
sample later at a frame start passes only inside a ``realign`` window, and
fails there when it leaves a word between the last line and line 1 instead
of stepping at the SAV before line 2; a stream
span passes a clean output and the background in a ``blank`` span and fails
a bad TRS word or layers in a ``blank`` span; a full load that steps onto a
raster one sample earlier, one sample later or eight samples later passes in
its ``realign`` window, and a wrong line number in the stepped line or a
wrong word where it holds off its SAV fails; an output reset passes with line
1 entered at its SAV or its EAV and with a load that steps in each of the
three rows of the step table, and fails a load that cuts the line, a word in
reset that is not black, line 2 first after the release, layers or a bad TRS
word before the load, a load one sample late, one bad sample in the frame
that begins at the load, and a reset span without a reset; a timing-only frame takes another picture but
not a bad TRS word; a shadow or border property that does not hold and a
reset check that the stand-in cannot answer fail; an SPI slave that
launches ``spi_miso`` after 40 ns is caught; the reference edges are in place
and H on a boundary is seen at both positions; every scene file and
handover case plans without a timing conflict; a standard span passes a
stream laid out here by SMPTE ST 274 and ST 292 with the model's TRS, LN and
CRC coding, and fails it with every row one line early, one CRC word wrong,
F set in one EAV, one line number skipped, one picture sample wrong, one word
in a blanking row or the stream cut short; and a handover case with a
line the reader does not know is refused.

Stepped load bench
------------------

``tb/out/step_bench.cpp`` checks the step of a full load (specification,
section Delay, Step of a full load) and a format change that meets it, on
``out_fabric`` and ``core_raster`` joined by ``tb/out/step_top.sv``. It runs
the short raster with blocks of 8 lines (``MEASURE_LOG2`` = 3), which changes
only how soon a load is decided, and builds a new model for every case. Every
position is reached through the ports of the two units: the output reset
release, the reference pins, ``core_fmt`` and the ``REF_PHASE`` handshake. No
internal signal is read or forced. The bench reads ``fill_word``,
``key_word``, ``ras_hold``, the core raster and the ``REF_STATUS`` handshake,
which it acknowledges two clocks after each change of the request.

A reference pin changes between a falling and the next rising clock edge, so
H is seen on whole samples and ``R`` is that rising edge at ``REF_PHASE`` 12.
The word of output line ``n``, sample ``s`` must be on the word outputs before
the edge that launches it, ``5 * H_TOTAL`` clocks after the edge that samples
reference line ``n``, sample ``s``, as in the top-level testbench. The bench's
core codes each pair from its line and pair column, with codes 256 to 511,
and delivers it ``CORE_LATENCY`` + 1 core cycles after ``core_raster`` shows
it, the extra cycle being each core unit's copy of the raster. The background
colour lies outside those codes, so every picture word is either the
absent-layer picture or the pair of one position.

.. list-table:: Stepped load cases
   :header-rows: 1

   * - Case
     - Setup
     - ``tb-step-test``
     - ``tb-step-full``
   * - ``load_F_lL_sS``
     - first load after an output reset, with the reference placed so that
       the unloaded raster sends sample ``S`` of line ``L`` when the new
       raster sends the first word of its SAV before line 1; ``L`` is 20 (a
       picture line) or 40 (the frame end)
     - the boundaries and every 89th sample (line 20) or 331st (line 40)
     - every sample
   * - ``realign_F_lL_sS``
     - a first load in blanking, then a move of the reference by whole lines
       and samples 18 lines before a reference frame start, so that the
       second full load finds the loaded raster at sample ``S`` of line
       ``L``, 30 or 40. A move of less than two samples loads through a
       ``REF_PHASE`` write of 8, which keeps ``R``.
     - the boundaries and every 331st sample (line 30) or 523rd (line 40)
     - every sample
   * - ``format_A_B_dD``
     - a pending first load, with the other format applied in the core two
       core cycles after ``ras_apply``, so that the first line of that format
       begins at the bus ``D`` clocks after the first word of the load's SAV
       before line 1. The reference changes format two frames later.
     - ``D`` from -4 to 12, 100, 300 and 400
     - also 260 to 330, ``-H_TOTAL / 2``, -100, 1000 and ``H_TOTAL / 2 + 7``

``F`` is 50 or 5994, and ``A_B`` is the change in either direction. The
boundaries are samples 0 to 3, 1919, 1920, 1923 to 1929, 1931, 1932 and
``H_TOTAL - 9`` to ``H_TOTAL - 1`` in every family. ``out_timing`` decides the
step three clocks before the first word of the SAV (``D`` = -3), so ``D`` from
-3 to 7 covers the decision and the ten clocks after it. The master raster
changes format ``LEAD`` samples ahead of the pins, which the offsets from 260
to 330 cover.

In the load and realign cases every word of both buses, on all four channels,
from 16 clocks after power-up to the end of line 17 of the last loaded raster,
must equal the word that the specification gives: black words until the first
SAV, the lines of the raster in force with the absent-layer picture or the
core's pairs, the stepped line of the step table, and the loaded raster's
lines with the core's pairs. The stepped line keeps its own words up to its
CRC, sends blanking after them, and ends with the new raster's SAV before line
1 or line 2. Its picture samples after the new raster's line 1 has begun carry
the absent-layer picture. Line 17 brings two picture lines of the loaded
raster into every case.

Every case also checks these rules, which need no plan of the words:

* Each line, from one SAV to the next, has its EAV, line number and SAV the
  same on all four channels, V from its line number (the SAV may carry the V
  of the new raster), the CRC of each channel, blanking from sample 1928 to
  the SAV, and picture words that are blanking on vertical blanking lines and
  otherwise the absent-layer picture or the core's pair of that very position.
* A line of another length, or one that the next line does not follow in
  order, ends at an SAV before line 1 or line 2 of a planned load.
* ``ras_hold`` leads the pins by ``LEAD - 1 + odd`` (303 or 304, because it
  holds the even sample below the master), with ``odd`` constant between two
  steps, or by 271 or 272 at 1080p59.94 from a reset to the first full load.
  Stepped lines are left out.
* ``REF_STATUS`` [15:8] counts each load within 16 clocks of the new raster's
  line 1, and [6] is 0 before the first load and 1 from 16 clocks after each
  load, except from a move of the reference to the load that follows. The
  specification does not tie [6] to the step, so it may read 1 between a load
  and a late step. The picture words show whether the pins take the core's
  pairs.

In the format cases, from 32 clocks after the first line of the new format at
the bus until 16 clocks before the load in the new format, ``REF_STATUS`` [6]
must be 0 and [15:8] must not change, and no line may carry the core's pairs.
A pending load that stepped the pins before the change must be counted, with
its raster exact up to the change, and one that did not step them must not be
counted. Its line 1 may have the length of the new format, because the
master takes that format at its own line start and keeps it through a load
that follows (1080p59.94 to 1080p50 at ``D`` from 273 to 275). The load in
the new format must be exact from line 1 or line 2 to line 17.

Results
~~~~~~~

.. list-table:: Stepped load bench
   :header-rows: 1

   * - Commit
     - Target
     - Cases
     - Passed
     - Known misses
     - Failed
     - Time
   * - ``e0ad16b``
     - ``tb-step-test``
     - 326
     - 299
     - 27
     - 0
     - about 70 s on one core, and 15 s to build with 6 jobs
   * - ``e0ad16b``
     - ``tb-step-full``
     - 19,548
     - 19,466
     - 82
     - 0
     - 12.5 minutes on 6 processes, 68 minutes of CPU time
   * - with ``58c0925``
     - ``tb-step-test``
     - 326
     - 326
     - 0
     - 0
     - about 65 s
   * - with ``58c0925``
     - ``tb-step-full``
     - 19,548
     - 19,548
     - 0
     - 0
     - 11.4 minutes on 5 processes, 55 minutes of CPU time

A case listed in ``tb/out/step_misses.txt`` that fails is reported by name
as a known miss. An unlisted failure, a listed case that passes and a row
that names no case fail the target, so a fix has to remove its rows. Every
load and realign case passes at every position of both formats on both
commits. On ``e0ad16b`` the bench failed format changes near the step
decision, in four groups. The fix of ``58c0925``, which drops a full load
whole when it meets a format change, makes every one of them pass. The full
sweep on the merge of the bench (``0856074``) reported all 82 listed misses
as passing, so their rows were removed, and the short list then passed with
an empty list.

.. list-table:: Failures of the stepped load bench on ``e0ad16b``
   :header-rows: 1

   * - Cases
     - Cause
   * - ``format_50_5994_dm3``, ``format_5994_50_dm3``
     - The new format reaches the pins in the clock of the step decision.
       The format change clears the pending load, but the step that the
       decision sets stays pending with no load to take it, so the pins hold
       off their SAV for good. From line 7 the buses carry blanking words
       without any timing reference code until an output reset.
   * - ``format_50_5994_d2``, ``format_5994_50_d2``
     - Five clocks after the decision the format change clears the step, but
       the master loads and ``loaded`` reads 1, so picture lines carry pairs
       of another position and ``REF_STATUS`` [6] reads 1 until the alignment
       sees it.
   * - ``format_50_5994_d3``, ``format_5994_50_d3``
     - Six clocks after the decision the format change clears the step and
       ``loaded``, but the master loads and the load is counted, so the
       master is off the pins' raster until the load in the new format.
   * - ``format_A_B_d4`` to ``d12`` and ``d100`` both ways,
       ``format_50_5994_d260`` to ``d303``, ``format_5994_50_d260`` to
       ``d271``
     - The step is decided while the master raster is in the other format.
       The pins step onto the new raster in that format, the load does not
       follow and is not counted, and the master is off the pins' raster
       until the load in the new format.

On ``e0ad16b`` the pins carry legal lines in the last three groups, and the
other offsets pass.
At -4 and from -2 to 1 the format change cancels the load before its step,
and from 304 at 1080p50 and 272 at 1080p59.94 on the load is done before the
change, which then unloads the raster. Offsets 13 to 99 and 101 to 259 are
not run.

Each of two faults planted in a scratch copy of ``out_timing`` outside the
repository made ``tb-step-test`` fail.

.. list-table:: Planted faults, ``tb-step-test``
   :header-rows: 1

   * - Fault
     - Passed, known misses, failed, listed misses passed
     - Cases that failed
   * - step region four samples early, set at sample 1921 and cleared at
       ``H_TOTAL - 10``
     - 239, 21, 60, 6
     - samples 1924 to 1927, where the step before line 1 cuts the line's
       EAV, line number or CRC, and ``H_TOTAL - 7`` to ``H_TOTAL - 4``, where
       the step waits a line, in every family at both formats, except
       ``H_TOTAL - 4`` at the frame end, where the load finds the raster in
       place. The listed misses ``format_A_B_d5`` to ``d7`` passed, because
       their step now waits a line and the format change cancels it.
   * - ``pin_loaded`` following ``loaded`` directly
     - 213, 27, 86, 0
     - every late step on a picture line with picture samples after the new
       raster's line 1 has begun: line 20 of the load family (29 cases each
       format) and line 30 of the realign family (13 each) at samples 0 to
       1913 and ``H_TOTAL - 3`` to ``H_TOTAL - 1``, and
       ``format_5994_50_d300`` and ``d400``, whose load in the new format
       steps late on line 35

Not checked by the stepped load bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Blocks of 32 lines, the full raster and the top level. The step does not
  depend on the block length or the number of lines.
* H on a half sample, jitter, a reference lost or found during a pending
  load, and ``REF_PHASE`` values other than 12 and 8. The alignment bench
  covers the measurement.
* A second load while a step is pending, a line count load (case 4) that
  meets a full load, an output or core reset during a pending load, and one
  phase of the core clock against the output clock (both values of ``odd``
  occur).
* In the format cases, the words of the stepped line and of the raster
  between the change and the load in the new format, which are checked only
  by the rules above, and the line at which the new format reaches the pins.
* ``REF_STATUS`` is read through its handshake, about every eight clocks, so
  its timing is checked to within 16 clocks of each load.

Running
-------

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Runs
   * - ``tb-selftest``
     - harness checks, no design needed
   * - ``tb-setup-test``
     - the cycle handover cases in the testbench of the header decode and
       the frame setup
   * - ``tb-lane-test``
     - each pixel lane on 300,000 random pixels against the reference model
   * - ``tb-align-test``
     - the output alignment alone against the reference model
   * - ``tb-step-test``, ``tb-step-full``
     - the stepped load bench, its short list and every position
       (``TB_STEP_SHARDS`` processes, 6 by default)
   * - ``tb-dsp-test``
     - ``dsp_mult`` in Icarus at every product width of the design against
       the expression it replaced, once as simulated and once with
       ``SYNTHESIS`` and the multiplier model
   * - ``tb-test``
     - ``tb-setup-test``, ``tb-lane-test``, ``tb-align-test``,
       ``tb-step-test`` and ``tb-dsp-test``, then every
       short-raster scene and handover case in parallel (``TB_JOBS``, 15 by
       default), with line coverage
   * - ``tb-coverage``, ``tb-coverage-release``
     - RTL line coverage of the last ``tb-test``; the release target fails
       below 90%
   * - ``tb-xcheck``
     - four-state run in Icarus
   * - ``tb-netlist``
     - smoke run of the synthesized netlist in Verilator
   * - ``tb-full-test``
     - the full-raster scenes (one frame of each format)
   * - ``tb-ci``
     - ``tb-selftest``, ``tb-test``, ``tb-coverage`` and ``tb-xcheck``

Continuous integration runs ``tb-ci``, with the four-state run beside the
test list. With ``TB_JOBS=6`` on the 15-core machine, shared with other work
at a load average of about 23, ``make tb-test`` took 22 minutes for the 63
short-raster tests, the two cycle cases and the two lane runs, with the
short-raster model already built, and its tests ran for 120 minutes in all.
The verilated build adds two to four minutes, and ``tb-step-test`` about a
minute and a half before the scenes start. A short-raster test takes one
to five minutes of one core, most of it in the five frames of link start-up. A full-raster scene
takes about ten minutes and the netlist run about twelve, most of it
compiling. The runner ends with the line ``N
passed, N failed`` and exits non-zero on any failure, on a run that cannot
start and when nothing passed. The testbench builds in ``tb`` under the
build folder (``BUILD``, ``build/top`` by default), or in ``TB_BUILD`` when it
is set. A single scene is run as
``build/top/tb/short/Vdve_top tests/cases/NAME.scene``, and its log is in
``build/top/tb/runs``.

Coverage
--------

The short-raster model is built with ``--coverage-line``. Each test writes its
own coverage file, ``verilator_coverage`` merges them into an lcov file, and
``coverage.py`` counts the lines under ``rtl/`` that ran at least once. The
testbench models under ``tb/`` are not counted. ``coverage.py --uncovered``
lists the lines never run.

Four-state and netlist runs
---------------------------

Icarus cannot read the RTL's SystemVerilog, so ``xcheck.sh`` has Yosys
elaborate it with ``read_slang`` and ``proc`` and write plain Verilog, with no
further optimization, and simulates that with the primitive models of
``tb/ecp5``, the multiplier model and Yosys's ``simlib.v``. ``read_slang``
defines ``SYNTHESIS``, so each ``dsp_mult`` is a MULT18X18D with its output
register there. Registers start unknown. The reference
runs from 34 lines before ``V_LAST`` and the link clocks run with idle data
for the first 80 us, long enough for every domain to leave reset, and then
stop to keep the run short. From 60 us after reset ``spi_miso``, ``status``,
``fill_clk`` and ``key_clk`` must never be unknown. From the first timing
reference code on both buses, which the output raster sends as soon as it
leaves reset, both buses must carry no unknown bit for ``V_FIRST + 3`` lines,
so the first three active lines are included, with EAV and SAV codes a line
apart. One register read checks ``spi_miso`` during a data phase.

``netlist.sh`` converts the synthesized JSON netlist to Verilog and runs the
same testbench on the full raster for three lines, with the cell models that
Yosys installs (``common_sim.vh``, ``ccu2c_sim.vh``) read in place. Yosys
ships the block RAM and the multiplier only as black boxes, so the testbench
has its own models of both, limited to the configurations the design uses
(the multiplier with no register or with its output register on ``CLK0``)
and failing on any other.

``tb-dsp-test`` sends 50,000 cycles of random operands, a quarter of them
zero, all ones or the ends of the signed range, through the eight
``dsp_mult`` widths of the design, and compares each product with the
expression its unit held before (for example ``22'($signed({1'b0, key}) *
$signed(code))``) registered in the same cycle. The operands change 2 ns
after each edge and are compared at 3 ns, so a product that skips its
register shows the next operands. It failed on a copy of ``dsp_mult`` with
the output register set to ``NONE`` (376,777 errors) and on one that
zero-extends ``b`` (43,623 errors), and a zero extension of ``a`` goes
unseen because every signed use puts a zero above ``a`` or fills 18 bits. Icarus takes hours over a netlist of this
size, so Verilator runs it, two-state, and the run checks the timing reference
codes, not unknown values or bus contents.

Flow checks
-----------

The planted-fault check (``make mutants``, part of continuous integration)
applies each row of ``tests/cases/mutants.csv`` to its own copy of the tree
and runs the lint and the top-level tests on it, or the pin check for a row
in the constraints. It fails unless every row is caught and at least three
are. A row names its file, the line's text as it was drawn, the operator and
the faulty text. The line is found by its text, so edits above it do not
move the fault, and the line number of the draw is kept only to name it in
messages. A row whose text is gone from its file, or appears in it more than
once, stops the check with that message before any copy is built. The table
is committed before any run. ``tools/mutate.py draw`` adds rows and never
changes the others, and it draws only lines whose text is unique in their
file. A row leaves the table only when it does not build or its line is
gone, and a fault shown to be equivalent stays listed while another is
drawn. ``tools/mutate.py check`` finds every row's line without running
anything, and ``make tools-test`` runs it on the committed table.

The route report (``make report``, ``make pnr-seeds``) fails a run on a
missed clock, a hold violation, a missing post-route timing section and a
clock crossing over its bound or of no kind, as the Build Flow chapter and
Clocks and Resets, section Crossings, give in full. Its unit tests
(``make tools-test``) show each of these failing once: a log without the
post-route section, a Gray pointer over its bound, a planted crossing table
with a bound too tight for a net that meets the flow's own, a crossing of no
kind, a crossing from a second clock of one net, a reset release over two
destination periods, a power-up release into a link receiver register
without a synchronizer, a crossing that nextpnr does not time and that
``route_delays.csv`` does not hold, and a line of that file that cannot be
read. The post-route script is run on a small routed design with the PLL
(``tests/cases/lock_crossing.sv``). The report takes its lock crossings from
the delays that the script writes, and fails without them.

Not checked
-----------

* Analog behaviour of the pins: the LVDS receivers, real setup and hold of the
  IDDRX2F, jitter beyond the drift, and the output timing of the buses against
  their forwarded clocks (only the toggling of ``fill_clk`` and ``key_clk``).
* The PLL's frequency synthesis and lock time. The model follows its input
  clock edge for edge.
* Tap changes from the control domain (``LOADN``) take effect at the next data
  computation, which may be one bit later than in the device.
* The core, output and link resets are released by logic inside the design
  (the ``RESETS`` pulse, the link start-up sequencer), so no transfer is timed
  to their first cycle. The checks find that cycle from the model's own reset
  and clock signals and read what the domain's ports see in it. Only the
  control reset is released at a time that the pins fix.
* ``ref_f`` is held low.
* The PLL model drops its lock only when the genlock clock returns, and for 32
  edges, so ``STATUS`` [5] is not read low during a genlock stop.
* A glide changes a link's rate by up to about one percent, far more than a
  transform board on the genlock synthesizer would, and is only a way to take
  a link out of its window within a short run.
* Settings that are not applied to a frame because no commit follows them are
  checked only through the output.
* Full-size runs are not part of continuous integration.
* Hold outside nextpnr's analysis: between clocks, at other corners and at
  the pins (Build Flow, section Hold).
* That a handshake's data is captured only after its request, which the
  crossing check assumes of the capture registers it names and does not
  show.
