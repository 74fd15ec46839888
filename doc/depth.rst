Reciprocal Depth and Frame Setup
================================

The reciprocal depth of every layer is an affine plane in screen position.
Its coefficients arrive in the frame header and are written by the layer's
``header_decode`` into one of two coefficient sets. Once a frame,
``frame_setup`` takes the set named by each layer's pending tag, latches it
and computes the derived values of the frame (shadow plane offset, shadow
scale and gradient table). Each layer's ``interp`` then evaluates the layer
plane and the shadow plane at both samples of every pixel pair by addition
alone. There is one ``header_decode`` and one ``interp`` per layer and one
``frame_setup`` for all four layers. All three run on ``clk_core``. The
header decode and the frame setup take the synchronous active-high reset
``rst_core``, and the interpolator has no reset.

The arithmetic is that of the *DVE Depth Combiner Specification*, sections
Reciprocal depth and coefficients, Shadow, Intersection antialiasing and
Frame setup, and the results are bit-exact with the reference model's
``frame_setup`` and ``plane_w32``.

Number formats
--------------

A W32 unit is 1/256 of a ``w`` unit.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Range
     - Unit
   * - ``A``, ``B``
     - 24-bit two's complement
     - -2^23 to 2^23 - 1
     - W32 per sample, W32 per line
   * - ``C``, ``W32``
     - 32 bits, modulo 2^32
     - any
     - W32
   * - ``w = W32 >>> 8``
     - 24-bit two's complement
     - -2^23 to 2^23 - 1
     - ``w``
   * - ``SH``
     - 32-bit two's complement
     - -671,088,640 to 671,088,624
     - W32
   * - ``DELTA``
     - 32-bit two's complement
     - -687,865,584 to 0
     - W32
   * - ``g``
     - 25-bit unsigned
     - 0 to 23,726,564
     - W32 per sample
   * - ``Gm``, ``Ge``
     - 17-bit and 6-bit unsigned
     - 65,536 to 131,071 and 3 to 28
     -
   * - ``M``
     - 17-bit unsigned
     - 0 to 106,629
     -

The extremes follow from the register ranges. ``|A - A'|`` and ``|B - B'|``
are below 2^24, so ``g2`` is below 2^49 and ``g`` is at most
``floor((2^24 - 1) * sqrt 2)``. ``SH`` is largest for ``A = -2^23`` with
``dx = -64`` and ``B = 2^23 - 1`` with ``dy = 16``. ``DELTA`` is most
negative when that ``SH`` meets the largest ``bias << 8``, and it stays
above -2^31, so the saturation to 32 bits never engages with the applied
settings.

Precision
~~~~~~~~~

The interpolator's sum is exact modulo 2^32, so the plane it draws is exactly
the plane of the header. A transform board that rounds its slopes to the
nearest W32 unit is off by at most 1/2 W32 unit per sample in ``A`` and per
line in ``B``. Along a line of 1920 samples this grows to 1919 / 2 = 959.5
W32 units (3.75 ``w`` units), and at the last active sample of the last
active line to (1919 + 1079 + 1) / 2 = 1,499.5 W32 units (5.9 ``w`` units).
This is more than the one ``w`` unit along a line given in the
specification's section Reciprocal depth and coefficients. Holding the
error along a line within one ``w`` unit would take ten fractional bits
(1919 / 2^11 < 1). The ordering and the antialiasing do not
depend on this error, because they are computed from the rounded planes of
both layers. The 24-bit ``w`` resolves one part in 2^23 of the positive
depth range.

Interpolator
------------

``interp`` keeps two accumulators per plane. The row register holds the plane
at ``x = 0`` of the current line and advances by ``B`` at the start of every
active line. The even register holds the plane at ``x = 2p``, is loaded from
the row register in the cycle after the line start and advances by ``2A`` on
every active pair. The odd sample is the even register plus ``A``. The
shadow plane has its own row and even registers, loaded with ``C + DELTA``
on the first active line, and takes the layer's slopes in the shipping
image.

.. list-table:: Interpolator registers
   :header-rows: 1

   * - Register
     - Updated
     - Value
   * - ``row_layer``
     - line start of an active line
     - ``C`` on line ``V_FIRST``, otherwise ``row_layer + B``
   * - ``row_shadow``
     - line start of an active line
     - ``C + DELTA`` on line ``V_FIRST``, otherwise ``row_shadow + B``
   * - ``even_layer``, ``even_shadow``
     - active pairs
     - the row register on pair 0, otherwise ``+ 2A``
   * - ``w_layer``, ``w_shadow``
     - every cycle
     - {even + ``A``, even}

The interpolator first registers its own copies of the raster and of
``coef_a``, ``coef_b``, ``coef_c`` and ``delta``, because its inputs come
from the raster delay line and from the frame setup, and the four
interpolators would otherwise share one set of raster registers. The value
for raster position (``k``, ``p``) appears on ``w_layer`` and ``w_shadow``
exactly four cycles after the raster shows it (``LATENCY`` = 4). Outside
active pairs the even registers hold, and the outputs are not used. No
register has a reset, because the row registers are loaded on line
``V_FIRST`` before any active pair of a frame. The coefficients must not
change from the start of line ``V_FIRST`` to the end of line ``V_LAST``,
which the frame setup guarantees.

.. list-table:: ``interp`` parameters and ports
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``V_FIRST``
     - parameter
     -
     - first active line, ``V_FIRST_FULL`` (42) by default
   * - ``ras_line``
     - in
     - 11
     - core raster line ``k``
   * - ``ras_active``, ``ras_line_start``
     - in
     - 1 each
     - core raster flags
   * - ``coef_a``, ``coef_b``
     - in
     - 24 each
     - frame slopes, signed
   * - ``coef_c``, ``delta``
     - in
     - 32 each
     - frame constant and shadow offset
   * - ``w_layer``
     - out
     - 2 x 32
     - ``W32`` of the layer, [0] even sample, [1] odd sample
   * - ``w_shadow``
     - out
     - 2 x 32
     - ``W32`` of the shadow plane, [0] even sample, [1] odd sample

Frame setup
-----------

``frame_setup`` starts on ``ras_setup``, which comes in the cycle after the
settings are applied at ``SETUP_LINE``. In that cycle it latches, for every
layer, the pending tag as the frame tag, ``present`` (the frame tag is valid
and the layer is enabled) and ``A``, ``B`` and ``C`` from the set named by
the pending tag. It asserts ``pend_take`` in the same cycle, so every
``header_decode`` clears its pending tag at that edge. A sequential engine
then computes the gradient table and, for each layer, ``SH``, ``DELTA`` and
``M``.

The engine has no multiplier. It holds a 50-bit accumulator, a multiplicand
that shifts left and a multiplier that shifts right, and adds the
multiplicand on every set multiplier bit. The same accumulator holds the
radicand of the square root, which is taken two bits per step by restoring
subtraction. The division normalizes ``g`` to a divisor ``gn`` with bit 24
set (``gn = g << s``) and divides 2^41 by it, one quotient bit per step, so
the quotient ``q`` lies in 2^16 to 2^17. Then

* ``Gm = q`` and ``Ge = 28 - s`` when ``q < 2^17``;
* ``Gm = q / 2 = 2^16`` and ``Ge = 27 - s`` when ``q = 2^17``, which happens
  only for ``g`` a power of two.

Both give the smallest ``Ge`` with ``floor(2^(13 + Ge) / g) >= 2^16``, since
``2^(13 + Ge) / g = 2^41 / gn`` for ``Ge = 28 - s``.

``SH`` is formed in the low 32 bits of the accumulator, which is exact
because ``|SH|`` is below 2^30. ``dx`` is applied as its magnitude with
``A`` negated for a negative offset.

.. list-table:: Setup sequence
   :header-rows: 1

   * - Step
     - Repeats
     - Cycles each
     - Work
   * - Take
     - 1
     - 1
     - frame tags, ``present``, coefficients, pending tags cleared
   * - Gradient pair
     - 28
     - 119
     - read the slopes (3), square ``dA`` (24) and ``dB`` (24), root (25),
       normalize (24), divide (18), store (1)
   * - Layer
     - 4
     - 25
     - read ``A`` (2), ``A * dx`` (7), ``B * dy`` (5), ``DELTA`` (1), ``M``
       (10)

The setup takes 1 + 28 x 119 + 4 x 25 = 3,433 cycles (``LATENCY``), after
which ``setup_busy`` is low and every output holds until the next
``ras_setup``. The outputs change only while ``setup_busy`` is high: the
coefficients, tags and ``present`` at the take, each gradient entry in the
cycle after its store and ``DELTA`` and ``M`` in the layer steps. The entry
is registered before its table write because the table's registers spread
over the device, and the last write, 3,333 cycles after the take, still
falls inside the setup. The table below gives the
cycles from ``ras_setup`` to the first cycle of line ``V_FIRST``, which is
``(V_FIRST - SETUP_LINE) x H_TOTAL / 2``.

.. list-table:: Setup time against the raster
   :header-rows: 1

   * - Raster
     - Lines
     - Cycles available
     - Margin
   * - 1080p50
     - 42 - 14 = 28
     - 36,960
     - 33,527
   * - 1080p59.94
     - 28
     - 30,800
     - 27,367
   * - Short frame, 1080p50
     - 16 - 6 = 10
     - 13,200
     - 9,767
   * - Short frame, 1080p59.94
     - 10
     - 11,000
     - 7,567

Gradient table
~~~~~~~~~~~~~~

Entry ``k`` of ``grad`` belongs to the item pair (``p``, ``q``), ``p < q``,
in the order (0,1), (0,2) ... (0,7), (1,2) ... (6,7), so (0,7) is entry 6,
(1,2) is entry 7 and (6,7) is entry 27. Items 0 to 3 are the layers and 4 to
7 their shadows, and a shadow takes its layer's slopes. An entry is
``never`` with ``Gm`` and ``Ge`` zero when

* the pair is a layer and its own shadow,
* either layer is not present, or
* ``g`` is zero.

The entries of the six layer pairs also give the reach of the shadow
placement, and those of the sixteen pairs of a layer and a shadow the
share classes of its lines. The lanes take them from the same broadcast (Lanes,
section Shadow placement).

Absent layers
~~~~~~~~~~~~~

A layer whose frame tag is not valid, or which is disabled, has ``present``
low, ``DELTA`` and ``M`` zero and every gradient pair that includes it
``never``. Its ``coef_a``, ``coef_b`` and ``coef_c`` are still latched from
the set named by its frame tag (set 0 for a tag of {0, 0}) and its
interpolator runs on them. The depth of an absent item is zero because its
key is zero, so these values never reach the picture.

Settings
~~~~~~~~

The setup reads ``enable``, ``dx``, ``dy``, ``softness``, ``density`` and
``bias`` of each layer from the applied settings, which do not change while
it runs. It limits ``dx`` to -64 to +64, ``dy`` to 0 to 16 and ``softness``
to 4, as the register map gives, so a value written outside the range acts
as the nearest limit.

.. list-table:: ``frame_setup`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ras_setup``
     - in
     - 1
     - start, one cycle at the start of ``SETUP_LINE``
   * - ``cfg``
     - in
     - 4 x ``layer_cfg_t``
     - applied layer settings
   * - ``pend_tag``
     - in
     - 4 x 2
     - pending tag {valid, buffer bit} of each layer
   * - ``set_a``, ``set_b``, ``set_c``
     - in
     - 4 x 24, 4 x 24, 4 x 32
     - coefficients of the set named by each pending tag
   * - ``pend_take``
     - out
     - 1
     - clears the pending tags, equal to ``ras_setup``
   * - ``setup_busy``
     - out
     - 1
     - setup running
   * - ``present``
     - out
     - 4
     - layer present in the frame
   * - ``frame_tag``
     - out
     - 4 x 2
     - frame tag {valid, buffer bit}
   * - ``coef_a``, ``coef_b``, ``coef_c``
     - out
     - 4 x 24, 4 x 24, 4 x 32
     - frame coefficients
   * - ``delta``
     - out
     - 4 x 32
     - ``DELTA``, the shadow plane offset in W32 units
   * - ``shadow_scale``
     - out
     - 4 x 17
     - ``M``
   * - ``grad_addr``, ``grad_data``
     - out
     - 5, ``grad_t``
     - broadcast of the gradient table {never, Gm, Ge}, one entry a cycle
       in pair index order (Lanes, section Gradient table)

Header decode
-------------

``header_decode`` watches the link FIFO read side of its layer, which the
core pops in every cycle. It takes the header words and the header line's
line end and ignores every other entry. The words are collected into a
staging set as they arrive.

.. list-table:: Header words as decoded
   :header-rows: 1

   * - Word
     - Field
   * - 1
     - buffer bit, payload bit 0
   * - 2, 3
     - ``A[15:0]``, then ``A[23:16]`` from the low byte
   * - 4, 5
     - ``B[15:0]``, then ``B[23:16]`` from the low byte
   * - 6, 7
     - ``C[15:0]``, then ``C[31:16]``

Words 0 and 8 and the high bytes of words 3 and 5 are checked by the link
receiver and not kept. The header good bit of the header line's line end
entry alone decides, and the line good bit plays no part. With the bit set,
the staging set is written into set [buffer bit] and the pending tag
becomes {1, buffer bit}, both in the cycle of the line end entry. With the
bit clear, the pending tag becomes {0, 0} and both sets keep their
contents. A header line cut off by a loss of lock sends no line end entry
and changes nothing.

``pend_take`` clears the pending tag. When the header line ends in the same
cycle as the take, the frame setup takes the old pending tag and the old
contents of the named set, and the new header is recorded as pending for
the next frame.

These are the rules of the *Frame Handover* chapter, whose model check
changed the first text of the specification in three points that concern
these units. The header good bit is the only condition of a good header,
the words are staged and written in one cycle so that a late header with a
corrupted buffer bit cannot reach the set under setup, and a header that
ends in the take cycle wins over the clear. The same chapter requires every
set to be read in the ``ras_setup`` cycle, because a read spread over
several cycles tears when a transmitter repeats its buffer bit, and the
derived values to come from the latched copy, as they do here. The outputs ``set_a``, ``set_b`` and ``set_c`` always show
the set named by the current pending tag. They are registers loaded from
the next state of the sets and the tag, so they change in the same cycle as
the tag and the route to the frame setup starts at a flip-flop. The
pending tag is zero after reset, so a frame set up before any header has
every layer absent. The staging registers and the sets have no reset,
because a set is used only under a valid tag, which is recorded only
together with the set. ``LATENCY`` is 1, from the line end to the pending
tag.

.. list-table:: ``header_decode`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lk_valid``, ``lk_kind``, ``lk_data``
     - in
     - 1, 2, 64
     - link FIFO read side of the layer
   * - ``pend_take``
     - in
     - 1
     - clear the pending tag
   * - ``pend_tag``
     - out
     - 2
     - pending tag {valid, buffer bit}
   * - ``set_a``, ``set_b``, ``set_c``
     - out
     - 24, 24, 32
     - coefficients of set [``pend_tag[0]``]

Resources and timing
--------------------

Each unit was synthesized alone with Yosys 0.69 (``read_slang``,
``synth_ecp5``) and placed and routed out of context with nextpnr-ecp5 0.11
(``--out-of-context --85k --package CABGA381 --speed 8 --placer static``)
at a 100 MHz target, about a third above the core clock, on seeds 1, 2
and 3. Logic cells are nextpnr's ``TRELLIS_COMB`` count, which includes
two cells for every carry slice.

.. list-table:: Out-of-context results
   :header-rows: 1

   * - Unit
     - Logic cells (in carry)
     - Flip-flops
     - Fmax, seeds 1 to 3 (MHz)
   * - ``interp``
     - 386 (224)
     - 258
     - 266, 268, 278
   * - ``frame_setup``
     - 1,830 (250)
     - 1,596
     - 121, 122, 125
   * - ``header_decode``
     - 120 (0)
     - 243
     - 459, 488, 522

The four interpolators take 1,544 cells against the estimate of 700 each,
and the four header decoders take 480. The ``frame_setup`` row was run again
once the per-frame ``steep`` was removed. The other rows are from earlier
runs. The frame setup is not a unit of the resource estimate. Its largest parts are the 50-bit accumulator with
its shift registers and the coefficient read multiplexer, and its
flip-flops are mostly the latched frame values and the gradient table. None
of the three units uses a multiplier, a block RAM or distributed RAM.
