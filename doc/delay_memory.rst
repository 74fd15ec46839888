Delay and Memory Plan
=====================

Input line ``n`` leaves as output line ``n``, at the same sample position,
at the delay of the specification (section Delay), which this chapter
derives. Four lines of the delay let the border and the shadow filter look
four lines below the output line. The fifth line holds the alignment window of the links, the link
latency and the core pipeline between the key line ring and the pins. Each
border and shadow generator (BSG) holds a key line ring of 26 lines and a
video store of six lines, 41 block RAMs in all.

Every time below is in reference samples. With ``H`` = ``H_TOTAL``, sample
``s`` of reference line ``n`` is at ``(n - 1) * H + s``. A link line starts
``a`` samples after its reference line (``a`` is the alignment, within -512
to +512) and reaches the BSG ``L`` samples later (``L`` is the link latency,
from gearing, alignment and the FIFO). ``P_RING`` is 300 and the read lead is
68 samples, as the specification fixes them in its section Delay.

.. list-table:: Figures used below
   :header-rows: 1

   * - Figure
     - 1080p50
     - 1080p59.94
   * - ``H``
     - 2640
     - 2200
   * - horizontal blanking, ``H - 1920``
     - 720
     - 280
   * - ring read lead plus ``P_RING``, 68 + 300
     - 368
     - 368
   * - link latency ``L``, from sample 0 at the pins to the line-start
       entry (link receiver chapter, Latency)
     - 10 to 14
     - 10 to 14

Five-line delay
---------------

Output sample ``x`` of line ``k`` leaves the pins at ``(k - 1) * H + x +
D``, where ``D`` is the delay. It was read from the ring ``P_RING`` earlier
at the lead column ``c = x + 68``, so every ring line of its windows is
read at column ``c`` at

``t_read(k, c) = (k - 1) * H + c + D - 368``.

The lowest row of the windows is line ``k + 4`` (border width 4, or shadow
``dy = 0`` with softness 4). Its column ``c`` is written at

``t_write(k + 4, c) = (k + 3) * H + c + a + L``.

The read must follow the write, so ``D > 4 * H + a + L + 368`` for every
alignment in the window. With ``a = +512``:

``D > 4 * H + 880 + L``.

A delay of four lines fails for any alignment and latency. Five lines leave
``H - 880 - L`` samples, which is 1,760 - ``L`` at 1080p50 and 1,320 - ``L``
at 1080p59.94. The delay is kept a whole number of lines, so the link and
output rasters share their line numbers and the timing reference codes,
line numbers and CRCs follow the delayed raster without a second count.
Five lines is the smallest such delay, and it is within the customer's
limit of eight.

Core pipeline
~~~~~~~~~~~~~

The ring read and the pins are ``P_RING`` = 300 samples apart. The core
takes ``CORE_LATENCY`` = 120 core cycles (240 samples) of this from the
raster to the formatter, and the formatter the remaining ``FMT_LATENCY`` of
60 samples. The core cycles are spent as follows.

.. list-table:: Core latency, raster to formatter
   :header-rows: 1

   * - Stage
     - Core cycles
   * - BSG, raster to outputs (``BSG_LATENCY``)
     - 20
   * - registers between the BSGs and the lanes
     - 2
   * - item formation, sort and blend
     - 37
   * - register after the lanes
     - 1
   * - delay to the formatter (``PAD``), in block RAM
     - 59
   * - output register to the formatter
     - 1
   * - total
     - 120

The registers between units follow the ring and store reads, and ``PAD``
gives up exactly the cycles that they add. The ring and the video store are
therefore read at the same raster positions as before, ``t_read`` keeps the
368 samples of read lead and ``P_RING``, and every margin of this chapter
is derived from those two read times. ``PAD`` can give up another 51 cycles
before the delay line falls below the 8 stages that it needs to stay in
block RAM.

Read while write
~~~~~~~~~~~~~~~~

Output line ``k`` starts reading at lead column 0 at ``(k + 4) * H - 368``.
Line ``k + 4`` is written until ``(k + 3) * H + 1920 + a + L``. The two
overlap by

``2288 - H + a + L`` samples,

which is ``88 + a + L`` at 1080p59.94 and ``a + L - 352`` at 1080p50. At
1080p59.94 the incoming line is therefore still being written when the next
output line starts reading it at every alignment above ``-88 - L``, for up to
``600 + L`` samples at +512. At 1080p50 the overlap appears above ``352 -
L``. The write column leads the read column of the same line by ``H - 368 -
a - L`` samples, at least 1,320 - ``L`` at 1080p59.94, so the write port and
the read port of a ring memory never address the same column in one cycle.
The BSG's own write pipeline takes six core cycles of this lead, which
leaves the ``654 - LINK_LATENCY`` cycles given in the BSG chapter, section
Read while write.

A DP16KD has two ports and the write takes one, so the ring is read once per
cycle on the other port, at the lead column. The vertical box sum, the
vertical dilation maximum and the layer's own key all come from that read.
A second read of the same line for the border, at the output column, would
need a third port.

Overwrite of the oldest line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output line ``k`` reads lines ``k - 20`` to ``k + 4``. Line ``n`` goes into
ring slot ``n mod 26`` and replaces line ``n - 26``, whose last reader is
output line ``n - 6``. Two margins matter at the earliest alignment, ``a =
-512``.

Column ``c`` of line ``n`` is written at ``(n - 1) * H + c + a + L`` and was
last read at ``t_read(n - 6, c) = (n - 2) * H + c - 368``. The data margin
is ``H + 368 + a + L``, which is 2,496 + ``L`` at 1080p50 and 2,056 + ``L`` at
1080p59.94.

The slot table is stricter. The BSG frees slot ``n mod 26`` at lead column
960 of lead line ``n - 6`` (reference time ``(n - 2) * H + 1852 -
P_RING``), and the line start of line ``n``, at ``(n - 1) * H + a + L``,
must come after it. The margin is

``H + P_RING + a + L - 1852``,

which at ``a = -512`` is 576 + ``L`` at 1080p50 and 136 + ``L`` at
1080p59.94. The pipeline from the ring to the pins must therefore stay above
``164 - L`` samples at 1080p59.94. With ``P_RING`` at 300 the margin is the
``68 + LINK_LATENCY`` pairs of the BSG chapter.

Alignment window
----------------

A link line is accepted when its start lies within 512 samples (256 pairs)
of the expected position. The two sides of the window are bounded by
different rules, and the limits below are those of 1080p59.94, which is the
tighter format.

.. list-table:: Limits of the alignment ``a`` at 1080p59.94
   :header-rows: 1

   * - Side
     - Rule
     - Limit
     - Margin at ±512
   * - late
     - line ``k + 4`` in the ring before output line ``k`` reads it
     - ``a < 1820 - L``
     - 1,308 - ``L``
   * - late
     - header written before the frame setup reads the sets
     - ``a < 9 * H - 2228 - L``
     - 17,060 - ``L``
   * - early
     - line ``n`` starts after slot ``n mod 26`` is freed
     - ``a > -648 - L``
     - 136 + ``L``

With the link receiver's latency of 10 to 14 samples the margins are at
least 1,294 samples late and 146 early. The early side is the binding one. A wider early window needs a 27th ring
slot, and a wider late window needs a longer delay. The link latency appears
with opposite signs on the two sides, so a larger ``L`` moves margin from the
late side to the early side. The BSG centres its window on the expected
position plus ``LINK_LATENCY`` (in core cycles), which must therefore be
set to the receiver's latency, and the variation of that latency by up to
four samples blurs the edge of the window by as much. The window assumes that the links stay frequency
locked to the output clock, which holds because the transform boards take
their clock and timing from this board's genlock synthesizer.

BSG memories
------------

.. list-table:: Block RAMs of one BSG
   :header-rows: 1

   * - Memory
     - Contents
     - Organization
     - DP16KD
   * - key line ring
     - 26 lines of 960 pairs of 9-bit keys
     - one 1024 x 18 block per line, read on port A at the lead column
       every cycle and written on port B
     - 26
   * - video store
     - six lines of 960 words of 42 bits (Y0, Cb, Y1, Cr and the two key
       LSBs)
     - 6144 x 42 as 2048 x 9 blocks, five wide and three deep
     - 15
   * - total
     -
     -
     - 41

A 10-bit key line is 19,200 bits and does not fit the 18,432 bits of one
DP16KD, so the ring keeps the upper nine bits of each key and the video
store keeps the two dropped bits. The layer's own 10-bit key is rebuilt
exactly.

The ring needs 26 lines because output line ``k`` needs 25 (``k - 20`` to
``k + 4``) and line ``k + 5`` can arrive before output line ``k`` has read
its windows. Line ``k + 5`` reaches column ``c`` at ``(k + 4) * H + c + a +
L``, which is before ``t_read(k, c)`` whenever ``a + L < -368``.

The video store is read at the output column and holds output line ``k``
and every line up to ``k + 5`` that can arrive while line ``k`` is read,
which is six lines. Its slot is rewritten at least ``H_TOTAL/2 - 117 +
LINK_LATENCY`` core cycles after its last read, as the BSG chapter gives.

Resource estimates
------------------

The estimates are the customer's unit table, and they are not changed by
this plan. The plan column gives the count that the design needs, and the
measured column the unit synthesis of the present RTL. Where a plan exceeds
its estimate, the excess is listed in the known issues with the arithmetic
below.

LUTs are counted as LUT4 equivalents: a LUT4 counts one, a CCU2C carry cell
two and a TRELLIS_DPR16X4 distributed RAM six, as ``tools/report_synth.py``
counts them. Unit figures come from ``make units``, each unit synthesized
alone by Yosys with ``synth_ecp5``.

.. list-table:: LUTs, all instances of a unit
   :header-rows: 1

   * - Unit
     - Count
     - Estimate
     - Unit synthesis
   * - link receiver
     - 4
     - 5,600
     - 5,740
   * - interpolator
     - 4
     - 2,800
     - 1,428
   * - BSG
     - 4
     - 18,000
     - 16,936
   * - depth sort
     - 2
     - 7,000
     - 6,745
   * - intersection antialiasing, with the frame setup
     - 2
     - 3,000
     - 5,409
   * - blend, with item formation
     - 2
     - 7,600
     - 9,562
   * - output formatter, with the core raster
     - 1
     - 2,200
     - 1,410
   * - register bus, with ``cfg_sync`` and the header decoders
     - 1
     - 2,500
     - 2,289
   * - total
     -
     - 48,700
     - 49,519

.. list-table:: Block RAMs
   :header-rows: 1

   * - Unit
     - Count
     - Estimate each
     - Plan each
     - Estimate total
     - Plan total
   * - link receiver
     - 4
     - 2
     - 2
     - 8
     - 8
   * - BSG
     - 4
     - 32
     - 41
     - 128
     - 164
   * - output formatter
     - 1
     - 4
     - 0
     - 4
     - 0
   * - register bus
     - 1
     - 2
     - 0
     - 2
     - 0
   * - total
     -
     -
     -
     - 142
     - 172

.. list-table:: Multipliers
   :header-rows: 1

   * - Unit
     - Count
     - Estimate each
     - Plan each
     - Estimate total
     - Plan total
   * - BSG
     - 4
     - 2
     - 4
     - 8
     - 16
   * - intersection antialiasing
     - 2
     - 7
     - 7
     - 14
     - 14
   * - blend, lane 0
     - 1
     - 40
     - 76
     - 40
     - 76
   * - blend, lane 1
     - 1
     - 40
     - 34
     - 40
     - 34
   * - total
     -
     -
     -
     - 102
     - 140

Arithmetic
~~~~~~~~~~

The customer's totals agree with its unit table: 48,700 LUTs is 58% of
83,640, 142 block RAMs is 68% of 208 and 102 multipliers is 65% of 156.

Block RAMs, 174 against 142 (83.7% of 208):

* BSG, 41 against 32 each: the ring takes 26 and the video store 15, so
  four BSGs take 164, 36 over the estimate.
* Output formatter, 0 against 4: the composited pairs wait 25 pair periods
  in a ring of 32 pairs held in 30 TRELLIS_DPR16X4.
* Core delay to the formatter, 2 outside the unit table: the 60-bit pairs
  wait 59 core cycles, in two DP16KD as 512 x 36. In distributed RAM this
  delay carried the slowest core path of the first routed design, through
  the write enables of 60 RAM cells spread over the top of the device
  (run record *Routing congestion and the hard-block floorplan*).
* Register bus, 0 against 2: the pending copies and the snapshot are
  flip-flops, because a commit copies every setting in one clock.
* Link receiver, 2 each as estimated: the FIFO is 512 entries of 66 bits, two
  DP16KD as 512 x 36.

Multipliers, 140 against 102 (89.7% of 156), counted in the pixel lanes
chapter, section Multipliers:

* BSG, 4 against 2 each: two for the key processor (one per pixel of a
  pair) and two for the shadow scale.
* Blend lane 0, 76 against 40: premultiplication of 3 channels times (4
  layers x 2 + 4 shadows) is 36, then 7 transmittance products, 6 attenuated
  overlaps, 3 x 8 weighted fills and 3 background products.
* Blend lane 1, 34 against 40: 12 + 7 + 6 + 8 + 1.
* Antialiasing, 7 per lane as estimated.

The customer's 40 per blend assumed the two lanes alike. Lane 0 carries
three channels and lane 1 one, so the lanes are counted apart, and lane 0
with its antialiasing (83) does not fit one multiplier row of 52.

The whole design, synthesized by ``make synth``,
comes to 49,132 LUTs (58.7% of 83,640), 174 DP16KD and 140 MULT18X18D, with
56,805 flip-flops, of which 1,470 are register copies for distant sinks.

LUTs: the unit syntheses come to 49,519 against 48,700. The largest
overruns are the antialiasing row (5,409 against 3,000), which carries the
frame setup engine (1,885) and, in each lane, seven copies of the gradient
table in distributed RAM, and the blend row (9,562 against 7,600), which
carries the item formation of both lanes. The link receivers are 140 over.
The BSGs (4,234 against 4,500 each), the interpolators (357 against 700
each) and the output and register units are below their estimates.
