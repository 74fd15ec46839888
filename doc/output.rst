Output Formatter and Timing
===========================

The output domain turns the composited pairs of the core into the fill and
key buses and times them from the reference. It runs on the output clock
(``clk_out``, CLKOP of the genlock PLL at 148.5 or 148.5/1.001 MHz) and holds
four parts: the reference sampler (``ref_detect``), the timing generator
with its rasters (``out_timing``), the formatter (``out_format``) and the
output registers (``out_pins``). The wrapper ``out_formatter`` contains all
four and the two handshakes to the control domain. The core raster
(``core_raster``) runs in the core domain on ``clk_core`` (CLKOS of the same
PLL at half the rate, phase aligned) and follows the master raster of the
output domain.

Rasters
-------

Three counters describe the same frame at different points of the pipeline.
The master and pin rasters run in the output domain, and both step one
sample per output clock and wrap at the same line lengths.

.. list-table:: Rasters
   :header-rows: 1

   * - Raster
     - Position
     - Use
   * - pin raster (``pin_line``, ``pin_sample``)
     - ``FMT_PIPE`` (6) samples ahead of the output registers
     - formatter, reference measurement
   * - master raster
     - ``LEAD + odd`` samples ahead of the pin raster, ``LEAD`` = 304
     - source of the core raster and of the line format
   * - core raster (``ras_*``)
     - ``P_RING + odd`` samples ahead of the output registers
     - every core unit

``odd`` is 0 or 1, and the distance between the master and the pin raster
holds except from a full load to the pin raster's step, at most one line
later (see Agreement and realignment), and at 1080p59.94 from a reset to the
first full load. The master raster must sit on an even
sample after every core clock edge, because the core raster shows pairs.
When the reference places the output so that even samples leave on core
clock edges, ``odd`` is 0 and the core raster leads the pins by exactly
``P_RING`` (300) samples. Otherwise ``odd`` is 1, the core raster leads by
301 samples, and the formatter holds every pair one sample longer. Sample ``2p`` of output line
``k`` therefore leaves ``FMT_LATENCY + odd`` samples after the core delivers
pair ``p``. Both values are fixed from one load of the raster to the next
and do not change the delay from the reference to the pins.

The rasters count raster lines, from the first active sample of a line
(specification, section Raster). The horizontal blanking at the end of pin
raster line ``n`` is that of line ``n + 1``, so the formatter takes the line
number and V of its EAV, LN and SAV words from ``code_line`` (``n + 1``, or
1 after ``V_TOTAL``) and ``code_picture``, registered beside the pin raster.

The line format (``H_TOTAL``) of each line is taken by the master raster
when it starts the line, from the format applied in the core, and the pin
raster takes the same line's format when it reaches that line.

Reference Alignment
-------------------

The output is timed from ``ref_h``, ``ref_v`` and ``ref_f`` (see the
interface chapter, Reference timing) at the delay of the specification
(section Delay). 0H of output line ``n``, sample ``H_TOTAL - 192`` of raster
line ``n - 1``, is launched by the output clock edge that delay after the
reference instant ``R`` of reference line ``n``. In the pin
raster ``R`` is expected at sample ``H_TOTAL - 192 + FMT_PIPE`` (2454 at
1080p50 and 2014 at 1080p59.94).

Sampling
~~~~~~~~

``ref_h`` is sampled on both edges of ``clk_out`` through two-stage
synchronizers, so the first sample that sees it high is known to half a
sample. ``ref_v`` and ``ref_f`` pass two-stage synchronizers and are read
eight clocks after each detected H edge, because ``ref_v`` changes together
with ``ref_h``. A rising ``ref_v`` marks 0H of reference line ``V_LAST +
1``.

Measurement and rounding
~~~~~~~~~~~~~~~~~~~~~~~~

Each detected H gives ``D``, the position of the first sample that saw it,
in half samples of the pin raster. Lines are taken in blocks of
``2^MEASURE_LOG2`` (32) lines, and the line after a complete block starts
the next one. Every ``D`` must lie within three half samples of the first
``D`` of its own block. While the raster is loaded, every line of a block
must also agree with the raster (see Agreement and realignment), unless the
block's first line did not. A line that breaks either rule restarts the
block as its first line, and the last block result is discarded. The second
rule keeps a move of up to 1.5 samples, which the first admits, from mixing
the old and the new position in one block. A load, a format change, a reset
and a loss of the reference discard the result and restart the block at the
next H, because the positions before them are not comparable with those
after. A complete block gives the mean position ``M`` in samples with
``MEASURE_LOG2 + 1`` fraction bits (1/64 sample), which is kept at that
resolution, and ``R`` is rounded from it with ``REF_PHASE`` (register
0x0005):

``R = floor(M + 1 - REF_PHASE / 16)``

``R`` steps when the fraction of ``M`` passes ``REF_PHASE / 16``. An H edge
that lies on a sampling instant is seen half a sample early or late at
random, and the mean over a block then lies between the two, so ``R`` is the
same from one load to the next as long as ``REF_PHASE`` is set well away
from the measured fraction. ``REF_STATUS`` reports that fraction in
sixteenths, and the rule for a board is ``REF_PHASE = (fraction + 8) mod
16``.

With the reset value of 12, ``R`` is the rising clock edge nearest the H
edge. The measured fraction then lies between 0 and 8 for every H edge that
is more than about a quarter sample away from a falling clock edge, which
leaves at least a quarter sample of margin. A board whose H edge sits near a
falling clock edge reads a fraction near 12 and needs ``REF_PHASE`` near 4.
Until it is set, its blocks can round to either of two samples, and the
delay after a load can be either.

Agreement and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The raster is loaded, or realigned, at a reference frame start under the
conditions that the specification gives (section Delay). The result of every
block is compared with the raster's position. A block two or more samples
away marks the raster misaligned at once. A block that rounds to the
neighbouring sample counts only when ``M + 1 - REF_PHASE / 16`` lies at
least 3/16 sample past the threshold, and a slip of exactly one sample is
corrected only when every block completed since the previous reference frame
start counts, all on the same side, with no discard of the measurement in
that frame. A board set by the rule above has half a sample of margin and
one at the reset value at least a quarter, so both see a real slip at the
first reference frame start that follows a whole frame of it.

The frame rule keeps an H edge on the threshold from stepping the raster.
Take a board at the reset value of ``REF_PHASE`` whose H edge sits on a
falling clock edge, so that each line is seen on one half sample or the next
at random, the later one with probability ``p``. A block with ``K`` lines on
the later half sample has ``M + 1 - REF_PHASE / 16 = E + 3/4 + K/64``, where
``E`` is the sample before the first ``D``, so the threshold lies at ``K`` =
16 and the margin is met for ``K >= 28`` on one side and ``K <= 4`` on the
other. At ``p`` = 0.5 a block lies past the margin on a given side with a
probability of 9.7e-6. A frame without a discard holds at least 35 blocks,
so a step has a probability below 1e-175 a frame, and a step and back
happens less than once in 1e170 hours at any ``p``, in both formats. Single
blocks of such a board cross the margin about 60 times an hour at 1080p50,
which is why one block does not decide.

``REF_PHASE`` as it reaches the output domain is
compared with the value that the raster was loaded with, so a board whose
``REF_PHASE`` is written after start-up gets the same delay as one that had
it from the start, one realignment later. The control domain sends
``REF_PHASE`` again within a few microseconds of a write or of an output
reset.

Each line's ``D`` is also rounded with ``REF_PHASE`` as a block would be,
and the line agrees when the result lies within one sample of the expected
position of ``R``. An H edge on a sampling boundary is seen a sample early
or late at random, and this window keeps it in agreement. The line rule detects a moved or lost reference within four
lines, and the block rule decides the sample.

.. list-table:: Alignment rules
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - raster misaligned
     - 4 consecutive lines that do not agree, 2 consecutive reference frame
       starts on a pin raster line other than ``V_LAST - 5``, or a block whose
       ``R`` lies two or more samples from the raster's position
     - ``REF_STATUS`` [6] low
   * - full load
     - reference frame start with a complete block, and the raster not
       loaded, ``R`` of the last block two or more samples away, every block
       of the frame one sample away on the same side past the margin
       (specification, section Delay, case 3), or ``REF_PHASE`` changed
       since the last load
     - master raster from the next output frame start, pin raster from the
       new raster's SAV before line 1 or line 2
   * - line count load
     - reference frame start with a complete block, raster misaligned, the
       frame start on a pin raster line other than ``V_LAST - 5``, ``R`` and
       ``REF_PHASE`` unchanged
     - line count set to 1 from sample ``H_TOTAL / 2`` of the next output
       frame's first line
   * - misalignment cleared
     - reference frame start with a complete block, raster misaligned, ``R``
       and the line unchanged
     - none
   * - format change
     - the pin raster starts a line in another format
     - raster unloaded, block restarted, a pending load cancelled
   * - reference lost
     - no H for 4 x 2640 clocks
     - raster freewheels, block discarded, ``REF_STATUS`` [5] low

At the reference frame start that triggers a load, the position that the
new raster has at ``R`` is pin raster line ``V_LAST - 5``, sample ``H_TOTAL -
192 + FMT_PIPE``, which is 0H of output line ``V_LAST - 4``. The counters do
not jump there. They keep running, and the master raster loads when the new
raster reaches sample 0 of raster line 1.
The pin raster steps onto the new raster at an SAV of the new raster, as the
specification gives it (section Delay, Step of a full load), so the step
falls in horizontal blanking within the vertical blanking of the new raster, and
only the raster line that ends with it changes length. The step is taken at the
SAV before line 1 when the pin raster is then between sample 1928 and its
own SAV, and otherwise at the SAV before line 2, one line later. From the
first of the two until the step, the pin raster does not begin its own SAV.
A line that reaches sample ``H_TOTAL - 5`` goes back to sample 1928 and
sends blanking from there, so its timing words are sent once. Between the master's load and a late step
the two rasters are not ``LEAD`` apart, so the rest of the running line
carries the absent-layer picture, and the measurement restarts at the step.
A load that finds the rasters already in place changes nothing on the buses.
A full load whose step decision finds a format change under way is
cancelled whole (see Format Change). After a reset the rasters start at line 1 of an arbitrary position
and load at the first output frame start that follows a reference frame
start with a complete block, which is within two reference frames.

Freewheeling
~~~~~~~~~~~~

Without a reference the rasters keep counting at the applied format. When H
returns at the same position it agrees and nothing changes. When it returns
elsewhere the raster is misaligned after four lines and realigns as above.

Core Raster
-----------

``core_raster`` takes the master position across the synchronous 2:1
crossing and shows it as pairs. The output domain derives a phase signal
(``ph``, high in the output clock before each core clock edge) from
``ras_toggle``, a core-domain flip-flop that toggles every core clock. While
the core is held in reset the phase signal keeps running from its last
alignment. The formatter derives three copies of its own from
``ras_toggle`` (``ph_capture_copy``, ``ph_ring_copy`` and ``ph_read_copy``),
one for each group of about 60 enables, so that ``ph`` stays beside the
rasters. Each copy has its own feedback. The master raster has one more
(``ph_master_copy``), so that its step does not wait for the 24 enables of
``ras_hold``.

.. list-table:: ``core_raster`` outputs, all registered
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ras_line``
     - 11
     - output line ``k`` of the pair being started, 0 in reset
   * - ``ras_pair``
     - 11
     - pair column, 0 to ``H_TOTAL/2 - 1``
   * - ``ras_active``
     - 1
     - ``ras_pair < 960`` and ``k`` in ``V_FIRST`` to ``V_LAST``
   * - ``ras_line_start``
     - 1
     - ``ras_pair = 0``
   * - ``ras_setup``
     - 1
     - ``ras_pair = 0`` on ``SETUP_LINE``
   * - ``ras_fmt``
     - 1
     - format of the line
   * - ``ras_apply``
     - 1
     - two cycles before ``ras_setup``, drives ``cfg_sync``
   * - ``ras_toggle``
     - 1
     - to the output domain, phase signal

Settings loaded on the edge that ends the ``ras_apply`` cycle are in place
in the cycle before ``ras_setup`` and in ``ras_setup`` itself.

Formatter
---------

Pairs from the core are captured on the output clock edges that coincide
with core clock edges and written into a ring of 32 pairs (60 bits, LUT
RAM), which is built as three slices of 20 bits with pointers of their own.
Each pair is read 25 pair periods later, held for two samples, and delayed
one more sample when ``odd`` is 1. Three pipeline stages then form the
words, and two plain register stages carry them to the output registers. The
buses span the top edge from column 11 to column 107, so a word crosses up
to 60 columns on its way, and the two stages let the placer put the last one
next to its pin.

.. list-table:: Formatter stages
   :header-rows: 1

   * - Stage
     - Work
   * - pin raster
     - line, sample and format
   * - 1
     - decode of the position, TRS or line number word, half of the pair
       from the ring
   * - 2
     - word of each channel: picture, blanking or the code word
   * - 3
     - line CRC of each channel, CRC words inserted
   * - 4, 5
     - plain registers towards the pins
   * - output register
     - ODDRX1F in the I/O cell

The words of pin raster line ``n`` are as follows, where the next line is
line ``n + 1``.

.. list-table:: Output words, per channel
   :header-rows: 1

   * - Samples
     - Fill luma and chroma
     - Key luma and chroma
   * - 0 to 1919, ``V_FIRST`` to ``V_LAST``
     - Y0/Y1 and Cb/Cr of the pair
     - key0/key1 and 0x200
   * - 0 to 1919, other lines
     - 0x040 and 0x200
     - 0x040 and 0x200
   * - 1920 to 1923
     - EAV (0x3FF, 0x000, 0x000, XYZ with H = 1 and the V of the next line)
     - EAV
   * - 1924, 1925
     - LN0, LN1 of the next line
     - LN0, LN1
   * - 1926, 1927
     - CR0, CR1 of the channel
     - CR0, CR1 of the channel
   * - ``H_TOTAL - 4`` to ``H_TOTAL - 1``
     - SAV (XYZ with H = 0 and the V of the next line)
     - SAV
   * - other samples
     - 0x040 and 0x200
     - 0x040 and 0x200

The four channels keep separate CRCs, cleared at sample 0 and fed with
samples 0 to 1925 as the specification gives them. The formatter does not
limit the picture codes, and the core must deliver codes in 4 to 1019.

Absent-layer picture
~~~~~~~~~~~~~~~~~~~~

While the raster is not loaded, after an output reset and from the first
line of a new format, and from a full load to a pin raster step one line
later, the formatter puts the picture of a frame with every layer absent on
samples 0 to 1919 of lines ``V_FIRST`` to ``V_LAST``, in place of the core's
pairs. It is what the blend of the specification gives
when every item key is zero (``T8`` = 65536, ``KO`` = 0).

.. list-table:: Absent-layer picture
   :header-rows: 1

   * - Bus
     - Luma
     - Chroma
   * - fill
     - ``clamp(BG_Y, 4, 1019)``
     - ``clamp(BG_CB, 4, 1019)`` on even samples, ``clamp(BG_CR, 4, 1019)``
       on odd samples
   * - key
     - 0x040
     - 0x200

``BG`` is the background colour in force in the core (``global_cfg``),
which the formatter takes on core clock edges through ``core_bg``. Timing
reference codes, line numbers and blanking are formed as usual, and the
line CRCs cover the words that are sent.

Output Pins
-----------

``out_pins`` drives each of the 40 data bits from an ODDRX1F with both data
inputs tied together, so every output register sits in its I/O cell. Each
bus has its forwarded clock from an ODDRX1F with ``D0 = 0`` and ``D1 = 1``,
so the clock rises in the middle of each word. The top level connects the
outputs of ``out_pins`` straight to the ports ``fill_d``, ``fill_clk``,
``key_d`` and ``key_clk``.

Format Change
-------------

``CONTROL`` [0] is a pending setting and reaches the core with the other
settings at ``SETUP_LINE`` after a commit (see the Register Bus chapter).
From there it goes three ways.

.. list-table:: Path of a format change
   :header-rows: 1

   * - Destination
     - Method
     - First affected
   * - core units
     - ``global_cfg.fmt`` from ``cfg_sync``
     - the cycle before ``ras_setup`` of the frame
   * - output rasters
     - synchronous capture on core clock edges
     - line ``SETUP_LINE + 1`` of the same frame, ``ras_fmt`` with it
   * - link receivers
     - ``global_cfg.fmt``, quasi-static, two-stage synchronizer in each
       link domain
     - the link's next line start after the synchronizer

During a change the output keeps a valid raster. Lines 1 to ``SETUP_LINE``
of the changing frame have the old length and the rest the new one. The
first line of the new format at the pin raster unloads the raster and
restarts the measurement. From that line until the raster has loaded again,
every line carries the timing reference codes, line number and CRCs of the
new format, and its active samples carry the absent-layer picture. A
reference in the other format never completes a measurement block, so the
raster freewheels in the new format until the reference matches. With a
matching reference, the first block is complete at the 32nd H after the
change and the raster loads at the first output frame start after the next
reference frame start, at most one reference frame and 42 lines after the
change. The frame that begins at the load is normal from the pin raster's
step on, which is its line 1 or line 2. The links see line
errors while the transform boards and the link format differ, and each layer
returns on the first good frame after both agree. The genlock clock changes
frequency with the reference, and a loss of PLL lock resets the core and
output domains.

A load that is waiting for its output frame start when the new format
reaches the pin raster is cancelled. A full load is also cancelled at its
step decision, in the clock of ``step_first`` (two clocks before the new
raster's SAV before line 1 and five before the master loads), when a format
change is under way (``fmt_moving``), that is, when the format captured
from the core or that of the master raster's line differs from that of the
pin raster's line. The master can take a new format in the clock of the
decision, which is why the captured format is compared as well. A cancelled
load moves neither raster and is not counted in ``REF_STATUS`` [15:8], and
the format change unloads the raster when it reaches the pin raster, at
most two lines later. The master leads the pin raster by at least 272
samples at a decision (``LEAD`` after a load, and ``LEAD - 32`` at
1080p59.94 from an output reset to the first full load), and the captured
format changes about 14 core clocks after the master begins line
``SETUP_LINE``, never in the clocks just before a master line start. A
format change that reaches the pin raster within six clocks of the
decision was therefore already under way at it, so a load that goes ahead
steps and loads both rasters in one format. A format change captured after
the decision lets the load complete, and the raster is unloaded when the
change reaches the pin raster.

Ports
-----

.. list-table:: ``out_formatter`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``V_TOTAL``, ``V_FIRST``, ``V_LAST``
     - full frame
     - vertical raster, short frame values for simulation
   * - ``MEASURE_LOG2``
     - 5
     - log2 of the lines in a measurement block, at least 3

.. list-table:: ``out_formatter`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - output
     - output clock and reset
   * - ``ref_h``, ``ref_v``, ``ref_f``
     - in
     - 1 each
     - pins
     - reference timing
   * - ``ras_toggle``
     - in
     - 1
     - core
     - phase signal from ``core_raster``
   * - ``ras_hold``
     - out
     - 23
     - output
     - master position {line, pair, format} for ``core_raster``
   * - ``core_fmt``
     - in
     - 1
     - core
     - ``global_cfg.fmt``
   * - ``core_bg``
     - in
     - 30
     - core
     - background colour {``bg_y``, ``bg_cb``, ``bg_cr``} of ``global_cfg``
   * - ``pix_fill``, ``pix_key``
     - in
     - 40, 20
     - core
     - composited pair
   * - ``status_hold``, ``status_req``, ``status_ack``
     - out, out, in
     - 16, 1, 1
     - handshake
     - ``REF_STATUS`` to ``reg_bus``
   * - ``phase_hold``, ``phase_req``, ``phase_ack``
     - in, in, out
     - 4, 1, 1
     - handshake
     - ``REF_PHASE`` from ``reg_bus``
   * - ``fill_d``, ``fill_clk``, ``key_d``, ``key_clk``
     - out
     - 20, 1, 20, 1
     - pins
     - output buses

``out_fabric`` has the same parameters and ports except that
``fill_word`` and ``key_word`` (20 bits each, output domain, registered)
replace the bus outputs. ``out_pins`` takes ``clk``, ``fill_word`` and
``key_word`` and drives the four bus outputs. ``core_raster`` has the ports
``clk``, ``rst`` (core domain), ``ras_hold`` in and the outputs listed
above, with the parameters ``V_FIRST``, ``V_LAST`` and ``SETUP_LINE``.

Crossings
---------

.. list-table:: Crossings of the output domain
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - core
     - output
     - ``pix_fill``, ``pix_key``, ``core_fmt``, ``core_bg``
     - captured on output edges that are core edges, in one core period.
       During an output reset ``core_fmt`` is captured on every output edge,
       in one output period.
   * - core
     - output
     - ``ras_toggle``
     - sampled every output clock, one output period
   * - output
     - core
     - ``ras_hold``
     - updated on core edges only, captured one core period later
   * - pins
     - output
     - ``ref_h``
     - two-stage synchronizers on both edges, the falling-edge result
       moved to the rising edge over half a period
   * - pins
     - output
     - ``ref_v``, ``ref_f``
     - two-stage synchronizers
   * - output
     - control
     - ``REF_STATUS``
     - four-phase handshake, data held while requested
   * - control
     - output
     - ``REF_PHASE``
     - four-phase handshake, data held while requested

The core and output paths are synchronous and are timed as such, with
``clk_out`` and ``clk_core`` from one PLL. The handshakes send their words
again as soon as each transfer ends, so the receiving side holds a value at
most a few microseconds old.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect on the output units
   * - output (``rst`` of ``out_formatter``)
     - While reset, the buses carry blanking words with the forwarded
       clocks running, ``ras_hold`` is zero, the pair ring ignores the core
       and ``REF_PHASE`` is 12 until the control domain sends it again.
       After it, the rasters restart at line 1 in the format applied in the
       core, with legal timing reference codes, the active lines carry the
       absent-layer picture until the raster has loaded, and the frame that
       begins at the load is normal. ``REF_STATUS`` [15:8] restarts from 0.
   * - core
     - ``core_raster`` shows line 0 and takes the master position again after
       the reset, the output domain keeps its phase signal and rasters
       (``ph`` runs on from its last alignment)
   * - control
     - no effect on the output domain. ``REF_PHASE`` keeps its value
       through a control reset, and both handshakes resume within a few
       microseconds

``rst`` of ``out_formatter`` drives only five registers
(``rst_detect_copy``, ``rst_timing_copy``, ``rst_counters_copy``,
``rst_format_copy`` and ``rst_status_copy``), one for each part, and each
part takes its reset from its own copy, so the whole unit enters and leaves
reset one output clock after ``rst``. The master and pin rasters and the
phase signal are the part of ``out_timing`` that ``rst_counters_copy``
resets. The pair ring, the formatter's words and CRCs, the two stages
to the pins and the measurement registers have no reset. While reset, the
master raster rests at line 1, sample 0, and the pin raster at line
``V_TOTAL``, sample 2336 (``H_TOTAL - LEAD``) at 1080p50 and sample 1928 at
1080p59.94. Both pin positions lie in horizontal blanking after the CRC
words, so the buses carry blanking words at most nine output clocks after
``rst`` rises, and the first timing code after the release is the SAV before
line 1. At 1080p59.94 ``H_TOTAL - LEAD`` would be sample 1896, and the
release would send the EAV of line 1 with a CRC over active samples that were
never sent. The pin raster is then 32 samples closer to the master than ``LEAD``
until the first full load, which steps it onto the loaded raster. The
picture is the absent-layer picture until then, so the distance is not seen
at the pins. Only the phase copies, the ring pointers, the decode of
the reference and the timing state are reset.

Power-up and a loss of PLL lock reset the core and output domains
together. ``RESETS`` [4] resets the core alone, ``RESETS`` [5] the output
alone, and writing both resets the pair.

In an output reset alone the core keeps running on the core raster, which
shows line 0 while ``ras_hold`` is zero (see the specification, section Core
raster). A frame setup that falls in the reset does not run, and the core
composites the frames of the restarted raster from its next
``SETUP_LINE``. Those frames are replaced by the absent-layer picture until
the raster loads, and the load moves the core raster as any realignment
does, so the core needs no reset of its own. Neither handshake accepts a
transfer while its own side is in reset. A sending side that leaves reset
waits 32 of its clocks (4 in the control domain) before it raises a
request, so the far side can no longer be capturing an earlier one.

Implementation
--------------

``out_fabric`` is ``out_formatter`` without ``out_pins``. Out-of-context
placement cannot take I/O cells, so it is the unit that is timed alone, with
``make ooc UNIT=out_fabric``. The figures below come from the project's
synthesis script (``synth_ecp5 -nowidelut``) and its out-of-context run of
nextpnr-ecp5 (``--85k --package CABGA381 --speed 8 --placer static``) at 200
MHz. A separate placement of the
whole ``out_formatter`` with its bus pins on banks 0 and 1 put all 42 ODDRX1F
in I/O cells.

.. list-table:: Output domain, out of context
   :header-rows: 1

   * - Item
     - ``out_fabric``
     - ``core_raster``
   * - LUT4 and carry cells (synthesis)
     - 871 LUT4, 272 CCU2C
     - 15 LUT4, 12 CCU2C
   * - Logic cells after placement
     - 1805, with 30 DPR16X4 of LUT RAM
     - 53
   * - Flip-flops
     - 1255
     - 102
   * - Block RAM
     - none
     - none
   * - Fmax, seed 1
     - 225.48 MHz at 200 MHz target
     - 305.4 MHz at 100 MHz target
   * - Fmax, seeds 2 to 4
     - 201.86, 228.99, 216.12 MHz
     - not run

The synthesis keeps every flip-flop that drives a ``_copy`` name, and the
netlist of ``out_fabric`` holds all nine (the five reset copies and the four
phase copies). The figures are those of ``462cefd``. Seed 2 has the least
margin, 1%, on ``pin_sample`` to ``pin_end`` (4.95 ns). The master raster's
load, the step and the formatter's EAV and line number decode are taken
from registers a clock ahead, the block update waits a clock for its
restart decision, and the rasters have a reset copy of their own, because
each of these paths missed 200 MHz on some seed without it.

No block RAM is needed, because the pairs wait only 25 pair periods.
