Depth-Driven Shadow Image
=========================

The depth-driven shadow image is a second bitstream of the combiner, built
from the same tree with the image option. In it the offset and the softness
of every shadow follow the reciprocal depth of its layer at each pixel, under
one light that the control processor places. Everything else is the shipping
image's: the raster, the delay, the register map and its commit
(to which the light registers are added), the key processor, the border,
the lanes and the unit latencies (``bsg`` 20, ``interp`` 4). The image adds
no pin, clock, block RAM or multiplier, and it is closed on the shipping pin
constraints.

The depth terms are added to the shipping arithmetic and vanish with their
gains. With the mode bit clear, or with every gain zero, every output sample
equals the shipping image's, as section Reduction to the shipping image
shows formula by formula.

The flash holds the depth image as the primary image at address 0, which the
device loads at power-up, and the shipping release bitstream as the golden
image at a higher address, with the jump command at the end of the flash. A
failed load of the primary falls back to the golden image, and ``IMAGE``
tells the host which of the two runs. Section Flash gives the assembly and
its check, and the flash size and the addresses are board assumptions.

Light registers
---------------

The light registers are global settings in the block at 0x0050, which the
shipping map leaves free. They are written into pending copies like every
other setting and read back as written.

.. list-table:: Registers of the depth image
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits and reset value
   * - 0x000B
     - ``IMAGE``
     - R
     - [7:0] image, 0x02 for the depth image, [15:8] release
   * - 0x0050
     - ``LIGHT_CTRL``
     - RW, pending
     - [0] mode, 1 for depth-driven offsets and softness (0)
   * - 0x0051
     - ``LIGHT_GAIN_DX``
     - RW, pending
     - [15:0] horizontal gain ``Gx`` (0)
   * - 0x0052
     - ``LIGHT_GAIN_DY``
     - RW, pending
     - [12:0] vertical gain ``Gy`` (0)
   * - 0x0053
     - ``LIGHT_GAIN_SOFT``
     - RW, pending
     - [10:0] softness gain ``Gs`` (0)
   * - 0x0054
     - ``LIGHT_WREF_LO``
     - RW, pending
     - [15:0] ``w_ref`` [15:0] (0)
   * - 0x0055
     - ``LIGHT_WREF_HI``
     - RW, pending
     - [7:0] ``w_ref`` [23:16] (0)

.. list-table:: Light formats
   :header-rows: 1

   * - Quantity
     - Format
     - Range
     - Unit
   * - ``Gx``
     - 16-bit two's complement
     - -32,768 to 32,767
     - 2^-24 sample per ``w`` unit
   * - ``Gy``
     - 13-bit two's complement
     - -4,096 to 4,095
     - 2^-24 line per ``w`` unit
   * - ``Gs``
     - 11-bit two's complement
     - -1,024 to 1,023
     - 2^-24 softness step per ``w`` unit
   * - ``w_ref``
     - 24-bit two's complement
     - -2^23 to 2^23 - 1
     - ``w`` unit

``w_ref`` is the reciprocal depth at which a layer casts its shipping shadow.
A positive gain moves the shadow to the right, down or softer as the layer
comes nearer than ``w_ref``. At its largest magnitude each gain sweeps its
quantity across the whole shipping range (128 samples, 16 lines, 4 steps)
for a depth change of 2^16 ``w`` units, and its smallest nonzero value moves
it by one unit over 2^24, the whole depth range.

With the mode bit clear the frame setup and the BSGs take every gain as
zero, while the gain registers keep their values.

``COMMIT`` copies the pending light with every other pending setting into
the snapshot, and the core loads it at ``SETUP_LINE``. The frame setup and
the four BSGs read the light only from the applied settings, which do not
change while a frame is shown. A move of the light written over several
registers and committed once therefore takes effect on exactly one frame,
the one whose ``SETUP_LINE`` loads the snapshot, and the interface chapter's
rules for requests that meet hold unchanged. A control reset returns the
pending light to its reset values and the core keeps the light last applied.
A core reset loads the last committed snapshot, light included.

``IMAGE`` is the shipping register at the same address. The depth image
reads 0x02 in [7:0] and its own release in [15:8], in the shipping coding
(binary coded decimal, major digit above minor), so release 2.0 of the depth
image reads 0x2002 where the golden image, release 1.2 of the shipping
image, reads 0x1201. In the shipping image the
addresses 0x0050 to 0x0055 are unlisted, so they read as zero and ignore
writes.

Offset and softness planes
--------------------------

For each layer the light defines three planes in screen position, one for
the horizontal offset, one for the vertical offset and one for the softness.
Each is the layer's shipping setting plus its gain times the layer's depth
relative to the light, ``h = w(x, y) - w_ref``. Here ``w = (A*x + B*y +
C) / 256`` is the layer's exact plane in ``w`` units, with ``C`` taken as
32-bit signed, so ``h = (A*x + B*y + H) / 256`` with

``H = C - (w_ref << 8)``, a 33-bit signed integer.

The planes follow this exact plane rather than the 24-bit ``w = W32 >>> 8``
of the sort. The two differ by the truncation below one ``w`` unit, and
where the layer's own plane wraps modulo 2^32 inside the picture.

Coefficients
~~~~~~~~~~~~

``DX``, ``DY`` and ``S`` stand for the layer's ``SHADOW_DX``,
``SHADOW_DY`` and ``SHADOW_SOFT`` as applied, clamped as the register map
gives. Once a frame, in its layer steps (section Frame setup sequence), the
frame setup forms the three coefficients of each plane by shift and add and
sends them to the layer's BSG. With ``G`` the plane's
gain and ``T`` its setting, in units of 2^-13 of the plane's quantity:

* ``a = (G*A + 2^18) >>> 19``, per sample;
* ``b = (G*B + 2^18) >>> 19``, per line;
* ``c = (T << 13) + 2^12 + ((G*H + 2^18) >>> 19)``.

The products are exact (``G*A`` and ``G*B`` below 2^39 in magnitude, ``G*H``
below 2^48), and ``>>>`` is the arithmetic shift, so each coefficient is the
exact one rounded to the nearest unit of 2^-13, halves upward. The term
2^12 of ``c`` turns the truncation below into rounding to the nearest
integer. ``T`` enters ``c`` sign-extended, so ``DX`` takes 8 bits, because
+64 does not fit 7.

Each coefficient goes to its BSG lowest bit first, one bit a cycle, on a bit
line that the four BSGs share, with a strobe for each coefficient and layer
(36 strobes). The BSG holds the coefficients in shift registers that the
strobes advance, so they need no load multiplexer.

.. list-table:: Planes of a layer
   :header-rows: 1

   * - Plane
     - Gain ``G``
     - Setting ``T``
     - Width ``N``
     - Largest ``|P|``
     - Value
     - Clamp
   * - ``PX``
     - ``Gx``
     - ``DX``, -64 to 64
     - 30
     - below 2^28 + 2^19 + 2^12 + 1,500
     - ``dx``
     - -64 to 64
   * - ``PY``
     - ``Gy``
     - ``DY``, 0 to 16
     - 27
     - below 2^25 + 2^17 + 2^12 + 1,500
     - ``dy``
     - 0 to 16
   * - ``PS``
     - ``Gs``
     - ``S``, 0 to 4
     - 25
     - below 2^23 + 2^15 + 2^12 + 1,500
     - ``s``
     - 0 to 4

A plane at screen position (``x``, ``y``) is

``P(x, y) = a*x + b*y + c``, modulo 2^N as an N-bit two's complement value,

and its value is ``clamp(P >>> 13, lo, hi)`` with the limits of the table.

The largest ``|P|`` holds whenever the layer's own plane stays within -2^31
to 2^31 - 1 over the active picture, because ``|h|`` is then below 2^24 and
``|G*(A*x + B*y + H)| >>> 19`` below ``|G| * 2^13``. The setting adds at
most 64, 16 or 4 times 2^13, the rounding term 2^12, and the rounded
coefficients at most 1,500 units over the picture. Each width holds its
plane without wrapping, so the clamp sees the exact plane. A layer whose
own plane wraps inside the picture is already out of order in the sort, and
its offsets then wrap too.

Each coefficient lies within half a unit of 2^-13 of the exact product, so
before rounding a plane is within (1 + 1919 + 1079) / 2 = 1,499.5 units,
0.183 of a sample, line or step, of the exact depth-driven value. In the
short raster, whose last active line has ``y`` = 21, the figure is 0.118.

Accumulators
~~~~~~~~~~~~

The BSG evaluates each plane with one accumulator per line and one per
pair, all modulo 2^N:

* the line register holds ``P(0, y)``, loaded with ``c`` for the first
  active line and advanced by ``b`` for every later one;
* the pair register holds ``P(2p, y)``, loaded from the line register for
  pair 0 and advanced by ``2a`` for every later pair;
* the odd sample is the pair register plus ``a``.

The line register and ``b`` are shift registers. The line register takes
``c``, or its sum with ``b``, one bit a cycle through a one-bit adder, for
``N`` cycles (at most 30), so ``b`` returns to its place after every update.
It takes ``c`` in the first cycles of core line ``V_FIRST - 1``, after the
frame setup has finished, and ``b`` right after each load of its pair
register, which leaves the line register free for the rest of the line
(1,100 cycles at 1080p59.94, 1,320 at 1080p50). The update does not need the
horizontal blanking of the lead line, which is 76 cycles at 1080p59.94 and
296 at 1080p50 outside lead pairs -32 to 991.

These give the direct form exactly, so the model may compute ``P(x, y)``
directly. ``x`` is the sample 0 to 1919 and ``y = k - V_FIRST`` for output
line ``k``.

Positions
~~~~~~~~~

Every plane is evaluated on the output line ``k``, never on the source line
of the shadow.

.. list-table:: Where each value is taken
   :header-rows: 1

   * - Value
     - Position
     - Used for
   * - ``dx``
     - output pixel (``x``, ``y``), ``x = 2p + e`` for output pair ``p``
     - the source column ``v = x - dx`` of the pixel's shadow key
   * - ``dy``, ``s``
     - column (``u``, ``y``), ``u`` = 0 to 1919, which the ring reads at
       lead pair ``floor(u / 2)``
     - the vertical window of column ``u`` and its height ``h = 2s + 1``
   * - ``s``
     - column (``v*``, ``y``) of the box centre ``v``
     - the width of the box centred on column ``v`` and its scale ``M``

Box centres run from -64 to 1983. For a centre outside the picture the width
is taken from the nearest pair of the picture, with the centre's own sample
within the pair:

``v* = 2 * clamp(floor(v / 2), 0, 959) + (v mod 2)``, with ``v mod 2`` 0 or
1 for negative ``v`` too.

The ``dx`` plane follows the output pairs. The ``dy`` and ``s`` planes
follow the lead column, and the ``s`` plane holds its pair 0 value for the
32 lead pairs before column 0 and its pair 959 value for the 32 lead pairs
after column 1919, which gives ``v*``. The planes run ahead of the stages
that use them, so the BSG keeps its latency and the delay is unchanged.

Shadow key
~~~~~~~~~~

The shadow key of the depth image is the shipping one (specification,
section Shadow) with every setting replaced by its plane value at the
position above. For output pixel (``x``, ``y``) on output line ``k``:

1. column sum ``S(u)`` of the ring keys ``q`` of column ``u`` over lines
   ``k - dy(u) - s(u)`` to ``k - dy(u) + s(u)``;
2. normalized column ``N(u) = S(u) * R(h_u)``, ``h_u = 2 s(u) + 1``;
3. box sum ``Bx(v) = sum of N(u)`` over ``u = v - s_v`` to ``v + s_v``,
   with ``s_v = s(v*)``, and ``Bt = Bx >> 3``;
4. source key ``K(v) = min(1023, (Bt * M_i(h_v) + 2^20) >> 21)``, ``h_v =
   2 s_v + 1``;
5. shadow key ``ks(x, y) = K(x - dx(x, y))``, and 0 with the shadow
   disabled.

``dy(u)`` and ``s(u)`` stand for the plane values at (``u``, ``y``).
Columns outside 0 to 1919, rows that are not valid and rows outside the
active picture count as zero, by the rules of the specification, sections
Shadow and Line validity. ``S(u)`` is at most 511 x 9, every ``N(u)`` at
most 160,965 and ``Bx`` at most 1,448,685, as in the shipping image, so the
21-bit prefix and the 18-bit ``Bt`` hold every box. A column whose window
changes keeps the normalization of its own height, so a flat key gives the
same ``N`` in every column and a box whose windows differ shows no band.

Bounds of the approximations
----------------------------

The slopes below are those of the planes as computed, ``a / 2^13`` per
sample and ``b / 2^13`` per line: ``sx`` and ``tx`` for ``dx``, ``sy`` and
``ty`` for ``dy``, and ``ss`` for ``s``. Each plane is exactly affine, and
clamping and rounding never enlarge a difference beyond its ceiling, so the
bounds hold for the integer values.

Offset at the shadow pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The point that casts pixel ``p`` is the point ``p'`` whose offset brings it
to ``p``, ``p' + d(p') = p``. The image takes the offset at ``p`` instead,
which keeps every quantity affine and needs no inversion per frame. The two
offsets differ by the planes' gradient applied to ``d(p')``, with
``|dx(p')|`` at most 64 and ``dy(p')`` at most 16:

* ``|dx(p) - dx(p')| <= ceil(64 |sx| + 16 |tx|)`` samples;
* ``|dy(p) - dy(p')| <= ceil(64 |sy| + 16 |ty|)`` lines.

.. list-table:: Offset difference for some layers
   :header-rows: 1

   * - Layer
     - Slope
     - Bound
   * - ``dx`` from -64 to 64 across the picture width
     - ``sx`` = 128 / 1919 = 0.067
     - 4.27, so 5 samples
   * - ``dx`` changing by 128 over 960 samples
     - ``sx`` = 0.133
     - 8.5, so 9 samples
   * - ``dx`` changing by 128 over 256 samples
     - ``sx`` = 0.5
     - 32 samples
   * - ``dy`` from 0 to 16 down the picture height
     - ``ty`` = 16 / 1079 = 0.015
     - 0.24, so 1 line

Where ``|sx|`` or ``|ty|`` reaches 1 the offset can fold the picture onto
itself and a pixel has no single casting point.

Column windows and box width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A box centred at the pixel's own offset would take its vertical offset, its
height and its width from (``x``, ``y``). The image takes a column's window
from (``u``, ``y``) and a box's width from (``v*``, ``y``). Every column of
the box of pixel ``x`` lies within ``|dx| + s``, at most 68 samples, of
``x``, and ``v*`` within ``|dx|``, at most 64, so on the same line:

* vertical offset of a column, ``|dy(u) - dy(x)| <= ceil(68 |sy|)`` lines;
* height of a column, ``|s(u) - s(x)| <= ceil(68 |ss|)`` steps;
* width of the box, ``|s(v*) - s(x)| <= ceil(64 |ss|)`` steps.

With ``dy`` running from 0 to 16 across the picture width, 68 ``|sy|`` is
0.57, and with ``s`` running from 0 to 4, 68 ``|ss|`` is 0.14, so each
differs by at most one. The difference is zero where no rounding step of the
plane lies between the two positions, and where the plane is clamped at
both. A column one line off displaces a horizontal edge of the source key
by one line in that column, and a flat key is not changed at all, because
each column is normalized by its own height.

Shadow plane
------------

The shadow item lies on one of two planes, which the frame setup chooses
for each layer and frame. Both keep the shadow at least ``bias`` behind its
layer at the pixel itself and at the centre of the box its key is taken
from, (``v``, ``y - dy(v, y)``) with ``v = x - dx(x, y)``, wherever ``v``
lies in the picture. That is the shipping guarantee, and it holds with the
offsets clamped and rounded as the BSG takes them. The tilted plane follows
the casting points of the unclamped offsets. The parallel plane keeps the
layer's slopes and is pushed back by the largest depth step of the clamped
offsets.

Corner offsets
~~~~~~~~~~~~~~

The frame setup evaluates ``PX`` and ``PY`` exactly at the four corners of
the active picture, ``x`` 0 or 1919 and ``y`` 0 or ``Y_LAST = V_LAST -
V_FIRST`` (1079, or 21 in the short raster), as ``P_k = c + x_k a + y_k b``.
The corner offsets are ``dx_k = clamp(PX_k >>> 13, -64, 64)`` and ``dy_k =
clamp(PY_k >>> 13, 0, 16)``. Each offset is a clamped floor of an affine
plane, so its extremes over the picture, and over every column of a line,
lie among the corners.

Parallel plane
~~~~~~~~~~~~~~

* ``dxe`` is the largest ``dx_k`` when ``A`` is at least zero and the
  smallest otherwise, and ``dxo`` the other extreme, and ``dye`` and
  ``dyo`` are taken the same way with ``B``;
* ``Mc = A*dxe + B*dye`` and ``V = A*dxo + B*dyo``, exact;
* ``As = A``, ``Bs = B`` and ``DELTA = -(bias << 8) - max(0, Mc)``.

``Mc`` is the largest depth step ``A*dx + B*dy`` from a pixel to any box
centre in the picture, so the shadow lies at least ``bias`` behind both. It
is the shipping rule with the offsets of the worst corner, so ``DELTA`` lies
in ``-(bias << 8) - 64|A| - 16|B|`` to ``-(bias << 8)``, above -2^31 for
every format, and the plane is always in range.

Tilted plane
~~~~~~~~~~~~

With ``ax``, ``bx``, ``cx`` the coefficients of ``PX`` and ``ay``, ``by``,
``cy`` those of ``PY``, the depth step to the casting point of the unclamped
offsets is the affine plane ``U(x, y) = Ua*x + Ub*y + Uc`` in W32 units:

* ``Ua = (A*ax + B*ay + 2^12) >>> 13``;
* ``Ub = (A*bx + B*by + 2^12) >>> 13``;
* ``Uc = (A*(cx - 2^12) + B*(cy - 2^12) + 2^12) >>> 13``.

``Umin`` and ``Umax`` are its smallest and largest values at the corners.
The bound ``X`` on how far the clamped integer offsets bring a box centre
above the plane is, in units of 2^-13 W32,

``X13 = max_k A*(clamp(zx_k, -2^19, 2^19) - zx_k) + max_k
B*(clamp(zy_k, 0, 2^17) - zy_k) + Rx + Ry + Ru``

with ``zx_k = PX_k - 2^12`` and ``zy_k = PY_k - 2^12``, and ``X = (X13 +
2^13 - 1) >> 13``. The first two terms are the clamped parts of the
offsets, largest at a corner because ``clamp(z) - z`` is monotone. The
others cover the rounding and are zero with their gains:

* ``Rx = |A| << 12`` when ``Gx`` is nonzero, for ``dx`` rounded to a whole
  sample;
* ``Ry = (|B| << 12) + 64*|B*ay|`` when ``Gy`` is nonzero, for ``dy``
  rounded to a whole line and taken at the box centre's column, at most 64
  samples from the pixel;
* ``Ru = 1,500 << 13`` when either gain is nonzero, for the rounding of
  ``U``, at most (1 + 1919 + 1079) / 2 units.

Then

* ``K = -(bias << 8) + min(Umin, -X)``;
* ``As = A - Ua``, ``Bs = B - Ub`` and ``DELTA = -Uc + K``, 24-bit and
  32-bit signed;
* ``Dmin = -Umax + K``.

``W32s - W32`` is ``-U(x, y) + K``, which is at most ``-(bias << 8)`` at
every pixel because ``U`` is at least ``Umin``. At the box centre the layer
lies ``A*dx + B*dy`` below the pixel, and ``A*dx + B*dy - U`` is at most
``X``, so the shadow lies at least ``bias`` behind it too. The tilted plane
is in range when ``As`` and ``Bs`` lie in -2^23 to 2^23 - 1 and ``Dmin`` is
at least -2^31, and a layer whose plane lies in 0 to 2^31 - 1 then has a
shadow plane that does not wrap.

Choice
~~~~~~

Where no offset clamps, the tilted plane lies up to ``Et = max(-Umin, X)``
behind the deepest position the guarantee allows, the box centre less
``bias``. The parallel plane lies up to ``Ep = max(0, Mc) - max(0, V)``
behind it. The frame setup takes the tilted plane when it is in range and
``Et`` is below ``Ep``, and the parallel plane otherwise, ties included. A
layer that does not take part in the frame has ``As = A``, ``Bs = B``,
``DELTA`` zero and every ``M`` zero, as in the shipping image. ``interp``
evaluates the shadow plane with its own accumulators as before, stepping
them by ``As`` per sample and ``Bs`` per line instead of ``A`` and ``B``.

.. list-table:: Shadows near their casting point (bias 256)
   :header-rows: 1

   * - Layer and light
     - Plane
     - Result
   * - Card falling 32 ``w`` a sample to the right, 1,608 ``w`` or more in
       front of a flat background, ``Gx`` 32,767, ``Gy`` 4,095
     - parallel
     - 14,888 of 14,888 shadow pixels shown, where the tilted plane alone
       shows 13,023
   * - Card rising 32 ``w`` a sample to the right, ``DX`` 5, ``Gx``
       -16,384, background 1,000 ``w`` behind its near edge
     - tilted
     - 1,803 of 3,005 shown, where the parallel plane alone shows none
   * - Card of 256 samples falling 256 ``w`` a sample, offset 0 to 64
       across it, far end 300 ``w`` above the background
     - parallel, 16,640 ``w`` back
     - 749 of 829 shown
   * - Floor layer (``A`` 8,192, ``B`` 16,384), ``DX`` 40, ``Gy`` 4,095,
       ``dy`` clamped to 0 at the top
     - parallel
     - at least 256 ``w`` behind every box centre
   * - Edge-on layer, ``A`` 2^21, ``Gx`` 32,767, tilted plane out of range
     - parallel
     - at least 256 ``w`` behind every box centre

``tools/proto/shadow_rule.py`` works these cases in this chapter's integer
arithmetic, with the reduction over 200,000 random register sets and the
guarantee over a grid of 600 random layers and lights. It fails when ``X``,
or its rounding terms, are left out.

A shadow is still hidden by a surface that lies closer behind its layer
than the push-back of the chosen plane. For the parallel plane that is at
most ``64|A| + 16|B|`` beyond ``bias``, as in the shipping image with the
same offsets, and the steep card above loses 80 pixels to it. The tilted
plane is bounded at the corners of the picture, not at the layer's key, so
its push-back grows with the gain even where the layer lies far from every
corner. With ``Gx`` -32,768 the rising card's tilted plane lies 1,478 ``w``
deeper than the guarantee needs, and the background 1,000 ``w`` behind the
card's edge hides the whole shadow.

Gradient table
~~~~~~~~~~~~~~

The table has the shipping form and order (Reciprocal Depth and Frame
Setup, section Gradient table). Items 0 to 3 take the slopes ``(A, B)`` of
their layers and items 4 to 7 the slopes ``(As, Bs)`` of the chosen shadow
plane. Every slope
fits 24 bits, so ``g2`` stays below 2^49. An entry is ``never`` when

* the pair is a layer and its own shadow, in both images,
* either layer is not present, or
* ``g`` is zero.

A layer and its own shadow never cross inside the active picture, because
the shadow lies at least ``bias`` behind everywhere, and their line can lie
just outside it. An antialiasing ramp there would darken the layer's edge,
so the pair stays ``never``. The shadow placement reads the six layer pairs
alone and is unchanged.

Scale
~~~~~

The frame setup forms five scales for each present layer, one for each box
width, with the shipping formula and constants:

``M_i(h) = (density_i * Q(h) + 2^15) >> 16`` for ``h`` = 1, 3, 5, 7 and 9.

The box centred on column ``v`` takes ``M_i(h_v)``, so the scale follows the
box width pixel by pixel. The shipping ``M_i`` is ``M_i(2S + 1)`` for the
layer's softness ``S``. An absent layer has every scale zero.

Frame setup sequence
~~~~~~~~~~~~~~~~~~~~

The frame setup takes the light, the layer settings and the coefficients of
the frame at the take, as in the shipping image. Its layer steps now come
before the gradient pairs, because items 4 to 7 of the table need the
shadow slopes. The engine multiplies one multiplier bit a cycle as before,
with a 54-bit accumulator and a 30-bit multiplier.

.. list-table:: Setup sequence of the depth image
   :header-rows: 1

   * - Step
     - Repeats
     - Cycles each
     - Work
   * - Take
     - 1
     - 1
     - frame tags, ``present``, coefficients, pending tags cleared
   * - Layer
     - 4
     - 631
     - read ``A`` and ``B`` (2), ``H`` (1), nine plane coefficients, each for
       as many cycles as its plane has bits while it is sent (3 x 30 + 3 x
       27 + 3 x 25 = 246), corner products ``1919*a`` and ``Y_LAST*b`` of
       ``PX`` and ``PY`` (4 x 12) and corner offsets (8), ``Mc`` and ``V``
       (2 x 12) and the parallel ``DELTA`` (1), ``Ua`` (41), ``Ub`` (41) and
       ``Uc`` (59), corners of ``U`` (2 x 12 + 4), ``X`` (31 + 28 + 19 + 2),
       choice with ``K``, ``As``, ``Bs`` and ``DELTA`` (2), five scales (5 x
       10)
   * - Gradient pair
     - 28
     - 119
     - as in the shipping image, items 4 to 7 reading ``(As, Bs)``

The setup takes 1 + 4 x 631 + 28 x 119 = 5,857 cycles (``LATENCY``). The
coefficients reach the BSGs during the layer steps, ``As``, ``Bs``,
``DELTA`` and the scales of a layer at the end of its step, and each
gradient entry in the cycle after its store. Every per-frame value is
complete before core line ``V_FIRST - 1``, where the BSGs take ``c`` and the
lead line of line ``V_FIRST`` starts. Nothing per frame changes from the
start of that line to the end of line ``V_LAST``.

.. list-table:: Setup time of the depth image against the raster
   :header-rows: 1

   * - Raster
     - Cycles to core line ``V_FIRST - 1``
     - Margin
   * - 1080p50
     - 35,640
     - 29,783
   * - 1080p59.94
     - 29,700
     - 23,843
   * - Short frame, 1080p50
     - 11,880
     - 6,023
   * - Short frame, 1080p59.94
     - 9,900
     - 4,043

Reduction to the shipping image
-------------------------------

With the mode bit clear the gains are taken as zero, so both cases reduce
the same way. The right-hand column is in every row the shipping rule of
the specification, sections Shadow and Frame setup, and of the Reciprocal
Depth and Frame Setup chapter.

.. list-table:: Each rule with every gain zero
   :header-rows: 1

   * - Step
     - Depth image
     - Every gain zero
   * - plane slopes
     - ``a = (G*A + 2^18) >>> 19``, ``b = (G*B + 2^18) >>> 19``
     - ``2^18 >>> 19`` = 0, so ``a = b = 0``
   * - plane constant
     - ``c = (T << 13) + 2^12 + ((G*H + 2^18) >>> 19)``
     - ``(T << 13) + 2^12``
   * - plane value
     - ``P = a*x + b*y + c`` modulo 2^N
     - ``(T << 13) + 2^12`` at every pixel, well inside N bits
   * - rounding
     - ``P >>> 13``
     - ``T``, because 2^12 is below 2^13
   * - clamp
     - to -64 to 64, 0 to 16 and 0 to 4
     - ``T``, which the applied settings already hold in those ranges, so
       ``dx``, ``dy`` and ``s`` are ``DX``, ``DY`` and ``S`` at every
       position
   * - column window
     - lines ``k - dy(u) - s(u)`` to ``k - dy(u) + s(u)``
     - lines ``k - DY - S`` to ``k - DY + S`` in every column
   * - normalization
     - ``R(h_u)``, ``h_u = 2 s(u) + 1``
     - ``R(2S + 1)`` in every column
   * - box width
     - ``s(v*)``
     - ``S`` for every centre
   * - scale
     - ``M_i(h_v)``
     - ``M_i(2S + 1)``, the shipping ``M_i``
   * - shadow key
     - ``K(x - dx(x, y))``
     - the box centred at ``x - DX``
   * - corner offsets
     - ``dx_k``, ``dy_k``
     - ``DX`` and ``DY`` at every corner, so ``dxe = dxo = DX``, ``dye =
       dyo = DY`` and ``Mc = V = SH = A*DX + B*DY``
   * - parallel plane
     - ``DELTA = -(bias << 8) - max(0, Mc)``
     - ``-(bias << 8) - max(0, SH)``, the shipping ``DELTA``, whose
       saturation never engages
   * - depth step
     - ``Ua``, ``Ub``, ``Uc``
     - ``2^12 >>> 13`` = 0, so ``Ua = Ub = 0``, and ``Uc = ((SH << 13) +
       2^12) >>> 13 = SH``, so ``Umin = Umax = SH``
   * - bound
     - ``X``
     - 0, because no setting lies outside its clamp and ``Rx``, ``Ry`` and
       ``Ru`` vanish with the gains
   * - choice
     - tilted when ``Et < Ep``
     - ``Et = max(-SH, 0)`` is not below ``Ep = 0``, so the parallel plane
       is taken. The tilted plane would give the same ``As``, ``Bs`` and
       ``DELTA = -SH + min(SH, 0) - (bias << 8)``.
   * - shadow slopes
     - ``As``, ``Bs`` of the chosen plane
     - ``A`` and ``B``, so ``interp`` steps the shadow plane as before and
       ``W32s = W32 + DELTA``
   * - gradient table
     - items 4 to 7 take ``(As, Bs)``
     - every entry as before, the own pairs ``never`` as before

Every input of the shadow placement, the sort, the antialiasing and the
blend is then the shipping image's, and so is every output sample. The
latencies of the video path, and with them the delay, are the
same in both images. Only the frame setup takes longer, inside vertical
blanking.

Flash
-----

The flash holds three images and the jump command. The flash size (128
Mbit) and the addresses are board assumptions.

.. list-table:: Flash layout
   :header-rows: 1

   * - Address
     - Contents
     - Boot address written into it
   * - 0x000000
     - depth image, primary, loaded at power-up
     - 0x800000
   * - 0x800000
     - shipping release bitstream, golden image
     - 0xC00000
   * - 0xC00000
     - depth image, spare copy
     - 0x000000
   * - 0xFFFF00
     - jump command to 0x800000, taken when the primary fails to load
     -

The file is assembled by ecpmulti (Project Trellis 1.4-12) with the depth
image given twice:

``ecpmulti --flashsize 128 --input depth.bit --input depth.bit --address
0xC00000 --golden shipping.bit --goldenaddr 0x800000 --output flash.bin``

The spare copy is there because this ecpmulti aborts when it is given the
two images and a golden address alone, and it accepts a golden image only
beside a second input. ecpmulti writes each image 256 bytes after its
address and rewrites it on the way. It sets the multi-boot bit in control
register 0 and the boot address (``BOOTADDR``) of the EFB tile, and the CRCs
change with them. The boot address matters only on a reboot through
PROGRAMN, which therefore runs the golden image after the primary and the
spare copy after the golden image.

The check of the assembled file compares the images in function, because
their bytes differ from the input bitstreams.

.. list-table:: Check of the flash file
   :header-rows: 1

   * - Item
     - Passes when
   * - positions
     - each image starts 256 bytes after its address with the header and
       preamble of its bitstream, and every other byte up to the jump
       command is 0xFF
   * - ID codes
     - ``ecpunpack`` reports device ID 0x41113043 (LFE5U-85F) for every
       image, as for the input bitstreams
   * - jump
     - the last 256 bytes hold the preamble and a jump whose SPI read
       (0x03) addresses 0x800000
   * - golden image
     - ``ecpunpack`` of the image equals that of the shipping release
       bitstream except the ``BOOTADDR`` word, and control register 0
       differs from the release bitstream's in the multi-boot bit
       (0x00100000) alone
   * - primary and spare
     - the same against the depth image's bitstream

Resources
---------

The image may grow the BSGs and the interpolators by a tenth of each row's
own shipping figure from ``make units``. The base is the shipping release,
1.2 (run record *Release 1.2*), whose BSG and interpolator rows equal those
of releases 1.1 and 1.0, with which the count below was first made.

.. list-table:: Growth allowance, LUT4 equivalents
   :header-rows: 1

   * - Row
     - Release 1.0, four units
     - Each
     - Allowance, four units
     - Each
   * - border and shadow generator
     - 17,168
     - 4,292
     - 1,716
     - 429
   * - interpolator
     - 1,428
     - 357
     - 142
     - 35

LUTs are counted as ``make units`` counts them, with these costs for the
flow's ``synth_ecp5 -nowidelut``:

* an adder or subtractor, one LUT a bit (a CCU2C holds two bits and counts
  two);
* a two-way multiplexer, one LUT4 a bit, a three-way choice two, and a
  ``k``-way choice by a counter ``k - 1``;
* a 16 x 4 distributed RAM (TRELLIS_DPR16X4), six;
* flip-flops and their enables, none.

The release 1.0 interpolator bears them out: its 357 LUTs are seven 32-bit
adders (224), four 32-bit load multiplexers (128) and five LUT4 of control.
In the BSG unit netlist of release 1.0, the combinational fan-in of the 26
shadow window registers holds 32 LUT4 and 122 CCU2C (276), that of the
rotator's registers 133 LUT4, and the logic that the two pixels of a pair
share in the normalization, the box selection and the key window read holds
15. The netlist has one window and one rotator, because both pixels' inputs
are the same setting.

Prototypes
~~~~~~~~~~

The largest items of the count are measured on prototypes in
``tools/proto``, which are not part of the design's file list. Each was
synthesized alone with ``flow/synth.tcl``, as ``make units`` synthesizes a
unit, and each has a Verilator bench that compares it with the shipping
logic or with this chapter's formulas and fails on a planted fault.

.. list-table:: Prototypes synthesized alone
   :header-rows: 1

   * - Module
     - Contents
     - LUT4
     - CCU2C
     - LUTs
     - Flip-flops
     - Bench
   * - ``shadow_window_pair``
     - column windows of a pair, each one rotation of a box pattern of ``h``
       slots by ``(phase - top) mod 26``, three cycles as today
     - 182
     - 18
     - 218
     - 106
     - 206,627 columns against the shipping window and rotator, all equal
   * - ``shadow_window_pair_shipping``
     - the shipping window and rotator, given separate inputs per column
     - 319
     - 294
     - 907
     - 158
     - reference of the bench above
   * - ``shadow_planes_pair``
     - ``PX``, ``PY`` and ``PS`` for both samples of a pair, serial line
       registers, pair registers, odd samples and clamps
     - 159
     - 82
     - 323
     - 445
     - 93,600 samples against the direct form, all equal
   * - ``shadow_products``
     - the nine products of a layer in the BSG, coefficient bits against a
       parallel gain, results written serially into the planes
     - 204
     - 12
     - 228
     - 82
     - 9,000 planes against the coefficient formulas, all equal

The shipping window measures 453 LUTs a column alone against 409 in the
release netlist, so the standalone figures are taken as good to a tenth.

BSG additions
~~~~~~~~~~~~~

The BSG forms each column's window as one rotation of a box pattern,
updates its line registers one bit a cycle, and receives the plane
coefficients from the frame setup. The normalization, the box selection,
the key window read and the shadow multipliers already work per pixel and
keep their logic, so only the decodes that the two pixels share today are
counted for them.

.. list-table:: Line items of one BSG
   :header-rows: 1

   * - Item
     - Basis
     - LUTs
   * - ``PX``, ``PY`` and ``PS`` for both samples, with clamps
     - prototype
     - 323
   * - plane control (serial update count, loads, steps, holds)
     - estimate
     - 10
   * - column windows of a pair
     - prototype
     - 218
   * - shipping window and rotator, replaced
     - release netlist
     - -409
   * - decodes the two pixels share today
     - release netlist
     - 15
   * - scale selection, two copies of a 16 x 17 distributed RAM
     - ten TRELLIS_DPR16X4
     - 60
   * - scale write
     - estimate
     - 3
   * - plane coefficients, written serially
     - flip-flops with enables
     - 0
   * - total
     -
     - 220

The additions come to 220 LUTs a BSG against an allowance of 429, a margin
of 209. Taking the measured additions (601) to a tenth and the estimates
(13) to a quarter gives 157 to 283, so the margin is at least 146. The BSG
also gains about 470 flip-flops, 445 of them in the planes, which the
allowance does not count.

The architecture places the nine products of a layer in the BSG. With the
engine of the prototype, the leanest found, the count is 448, 19 over the
allowance, and no change inside the BSG closes that gap without a cost
elsewhere. Streaming the operand bits from the frame setup would save about
100 a BSG but puts the same bit selection into the frame setup once per
layer. Taking ``dy`` and ``s`` once a pair would save about 190, but the
vertical offset and the softness would no longer vary sample by sample, as
the requirement asks. Narrowing a gain halves its range. The products are
therefore formed in the frame setup, which forms those of ``PX`` and ``PY``
anyway for the shadow plane, and the BSG receives them serially. That
departs from the architecture's placement, and this count is the reason.
``make units`` of the RTL decides the final figure.

Interpolator
~~~~~~~~~~~~

``interp`` steps its shadow accumulators by ``As`` and ``Bs`` in place of
``A`` and ``B``. The adders are the same seven, and the two new 24-bit
inputs are registered into copies like the others, so it grows by 48
flip-flops and no LUT against an allowance of 35.

Outside the two rows
~~~~~~~~~~~~~~~~~~~~

The requirement limits the growth of the BSG and interpolator rows to a
tenth and gives no figure for the other rows. The upgrade must change two of
them: the frame setup, whose gradient table takes the shadow's own slopes,
and the register bus, which holds the light. Their additions are counted
below and reported beside the allowance, and ``make units`` of the depth
image lists these rows beside the shipping image's. They are not limited by
the allowance. The only BSG logic moved out of the BSG is the product
engine, for the reason above, and its work is counted here. The figures are
estimates by the costs above, good to about a quarter.

.. list-table:: Additions to the frame setup (counted in the antialiasing row)
   :header-rows: 1

   * - Item
     - Arithmetic
     - LUTs
   * - gain choice with the mode
     - ``Gx``, ``Gy``, ``Gs`` or zero, 3 x 16
     - 48
   * - stored plane coefficient choice
     - six registers of up to 30 bits, 5 x 30
     - 150
   * - multiplier register
     - widened from 24 to 30 bits, four more inputs (gain, coefficient,
       corner constant, excess), 4 x 30 + 6 x 4
     - 144
   * - multiplicand
     - three more inputs over 34 bits (``H``, coefficient, slope of ``U``)
     - 102
   * - ``H``
     - ``C - (w_ref << 8)``, 25-bit subtractor
     - 25
   * - accumulator
     - widened from 50 to 54 bits, adder and load
     - 16
   * - preloads
     - rounding terms, ``Ru``, and the setting term ``(T << 32) + 2^31 +
       2^18`` of ``c`` with ``T`` from ``DX`` (8 bits), ``DY`` or ``S``
     - 40
   * - corner offsets
     - clamp of the integer part
     - 20
   * - corner extremes
     - largest and smallest ``dx`` and ``dy``, 2 x (8 + 8) + 2 x (5 + 5)
     - 52
   * - offsets of ``Mc`` and ``V``
     - ``DX``, ``dxe`` or ``dxo`` and ``DY``, ``dye`` or ``dyo`` into the
       shipping ``SH`` step, 2 x 8 + 2 x 5
     - 26
   * - extremes of ``U``
     - two 42-bit comparisons
     - 84
   * - excess of the extreme corner
     - corner choice 3 x 30, limit subtraction 30
     - 120
   * - ``Et`` against ``Ep``
     - 42-bit comparison
     - 42
   * - ``K``
     - ``min(Umin, -X)``, comparison and choice, 2 x 42
     - 84
   * - range tests
     - ``As`` and ``Bs`` in 24 bits, ``Dmin`` at least -2^31
     - 16
   * - shadow slopes and offset
     - ``A - Ua`` and ``B - Ub`` (2 x 24), choice of the plane (2 x 24 +
       32)
     - 128
   * - coefficient serializer
     - 30-bit shift register loaded from the accumulator (30), 36 strobes
     - 66
   * - scales
     - ``Q`` chosen by step, write strobes of the BSG RAMs
     - 10
   * - gradient table
     - slope read from 16 registers instead of 8, 8 x 25, and the item bit
     - 203
   * - sequencer
     - 17 more phases, their counts and transitions
     - 60
   * - total
     -
     - 1,436

``make units`` gives the frame setup alone 2,469 LUTs on the release 1.0
RTL, so it grows by about 58% (1,080 to 1,800 within the quarter), and the
antialiasing row from 6,009 to about 7,450. The gradient read alone could
be cut to about 50 by keeping the 16 slopes in distributed RAM.

.. list-table:: Additions to the register bus
   :header-rows: 1

   * - Item
     - Arithmetic
     - LUTs
   * - write decode
     - six addresses in the block at 0x0050
     - 8
   * - read of the light block
     - six registers of 1 to 16 bits
     - 49
   * - block in the read choice
     - one more block of 16 bits
     - 16
   * - pending, snapshot and applied copies
     - 65 bits each, flip-flops
     - 0
   * - ``IMAGE``
     - constant
     - 0
   * - total
     -
     - 73

The register bus unit (``reg_bus``) takes 1,255 LUTs alone on the present
RTL, and the 65 snapshot bits add 65 nets to the settings crossing (551 in
release 1.0). With four BSGs at 220, the interpolators at none, the frame
setup at about 1,436 and the register bus at about 73, the depth image adds
about 2,390 LUTs to the shipping image, 4.4% of release 1.0's 54,221.
