DVE Depth Combiner Specification
================================

The combiner takes four keyed layers from the transform boards over
source-synchronous LVDS links, orders the layers and their shadows by
reciprocal depth at every pixel, antialiases the lines where two layers
intersect, and composites the result front to back into a fill and key pair
for the 3G-SDI serializers. It is built for the LFE5U-85F-8 in the CABGA381
package. Every sample of 1080p50 and 1080p59.94 is processed with all layers,
borders and shadows on. Input line n leaves as output line n, at the same
sample position and at one fixed delay in every setting (section Delay).

This chapter fixes the formats, the arithmetic and the unit interfaces. The
arithmetic is bit-exact: the C++ reference model and the RTL compute the same
integers, and every rounding is given here. The clock, reset, pin and budget
plans are in their own chapters.

Raster
------

Both formats use the SMPTE ST 274 raster. Lines are numbered 1 to 1125 and
samples 0 to ``H_TOTAL - 1``, where samples 0 to 1919 are active. As in SMPTE
ST 274 and ST 292, line ``n`` begins with its EAV at samples 1920 to 1923,
followed by its line number at 1924 and 1925, the line CRC at 1926 and 1927,
blanking, and its SAV at the last four samples, and its active samples 0 to
1919 come after the SAV. The EAV and SAV of line ``n`` carry the V of line
``n``. The timing reference point 0H of line ``n`` lies 192 samples before
its first active sample, at sample ``H_TOTAL - 192``.

The design counts positions from the first active sample of a line. Raster
line ``n``, sample ``s`` is active sample ``s`` of line ``n`` for ``s`` below
1920, and sample ``s`` of the horizontal blanking of line ``n + 1`` from 1920
on, so the EAV, line number and SAV in raster line ``n`` carry ``n + 1``
and the V of line ``n + 1``. Every line number of the core, the rasters and
the link in this and the following chapters is such a raster line, unless
the text names an EAV, an SAV or a 0H.

.. list-table:: Raster parameters
   :header-rows: 1

   * - Parameter
     - 1080p50
     - 1080p59.94
     - Short frame (test)
   * - ``H_TOTAL`` (samples)
     - 2640
     - 2200
     - 2640 or 2200
   * - ``H_ACTIVE`` (samples)
     - 1920
     - 1920
     - 1920
   * - 0H (sample)
     - 2448
     - 2008
     - 2448 or 2008
   * - ``V_TOTAL`` (lines)
     - 1125
     - 1125
     - 40
   * - ``V_FIRST`` (first active line)
     - 42
     - 42
     - 16
   * - ``V_LAST`` (last active line)
     - 1121
     - 1121
     - 37
   * - ``HEADER_LINE``
     - 10
     - 10
     - 2
   * - ``SETUP_LINE``
     - 14
     - 14
     - 6
   * - Sample clock
     - 148.5 MHz
     - 148.5/1.001 MHz
     - as the format

The short frame keeps the full line, so every horizontal figure below holds
for it, and shortens only the vertical raster. It is selected by top-level
parameters for simulation and is never built into a bitstream.

The core processes one pixel pair per cycle at half the sample rate. Pair
column ``p`` holds samples ``2p`` (even) and ``2p + 1`` (odd). A line is 1320
or 1100 core cycles, of which 960 carry active pairs, and the core never
stalls.

Screen coordinates are ``x``, the sample index 0 to 1919, and ``y = LN -
V_FIRST``, 0 to 1079 on active lines.

Link
----

Word and lanes
~~~~~~~~~~~~~~

A link carries one 32-bit word per 148.5 MHz link cycle over eight data pairs
at 594 Mb/s, with a forwarded 297 MHz clock whose edges are centred in the
data eye at the transmitter. Pair ``p`` (0 to 7) carries word bits ``4p`` to
``4p + 3``, least significant bit first. One word is one sample.

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``Y``, luma code
   * - 19:10
     - ``C``, chroma code, Cb on even samples and Cr on odd samples
   * - 29:20
     - ``K``, key code, 0 transparent to 1023 opaque
   * - 30
     - ``P``, odd parity over bits 31 and 29:0
   * - 31
     - ``M``, marker, set on the eight TRS words, the line number and CRC
       words, and every word of the header packet

A word whose parity fails is a parity error. Parity is checked on every word
once the link is in lock, and a parity error makes the line bad.

Line layout
~~~~~~~~~~~

The link line has the length and sample positions of a raster line, in the
manner of SDI, but its timing words are the design's own. Link line ``n``
carries the active samples of line ``n`` and then an EAV, line number and
SAV that carry ``n`` and the V of line ``n``, where the output would carry
``n + 1``. Every field of a word carries the same TRS code.

.. list-table:: Link line
   :header-rows: 1

   * - Samples
     - Content
   * - 0 to 1919
     - active samples on lines ``V_FIRST`` to ``V_LAST``, the header packet
       and blanking on ``HEADER_LINE``, blanking elsewhere (Y 0x040, C 0x200,
       K 0x000)
   * - 1920 to 1923
     - EAV: 0x3FF, 0x000, 0x000, XYZ in every field, M set
   * - 1924, 1925
     - LN0, LN1 in every field, M set, coded as in SMPTE ST 292
       (LN0 = {~L6, L6:L0, 0, 0}, LN1 = {1, 0, 0, 0, L10:L7, 0, 0})
   * - 1926, 1927
     - CR0, CR1: the line CRC of that field, M set
   * - 1928 to 1943
     - training burst, 16 words of 0x33333333 (M clear, parity not checked)
   * - 1944 to ``H_TOTAL - 5``
     - blanking
   * - ``H_TOTAL - 4`` to ``H_TOTAL - 1``
     - SAV: 0x3FF, 0x000, 0x000, XYZ, M set

XYZ is the ST 274 word {1, F, V, H, P3, P2, P1, P0, 0, 0} with F = 0, V = 1 on
lines outside ``V_FIRST`` to ``V_LAST``, H = 1 in EAV and 0 in SAV, and the
usual protection bits.

The line CRC is the 18-bit SDI CRC (x^18 + x^5 + x^4 + 1, initial value 0)
computed separately on the Y, C and K fields over samples 0 to 1925 of the
line, fed least significant bit first. CR0 = {~C8, C8:C0} and CR1 = {~C17,
C17:C9}.

The training burst gives every pair the nibble 0011 sixteen times. Its four
rotations are distinct, so the rotation seen by a pair gives that pair's bit
slip, and its edges every two bits give the DELAYF eye scan a steady
transition density.

Header packet
~~~~~~~~~~~~~

``HEADER_LINE`` carries the frame header in samples 0 to 8. Each word holds
16 payload bits, the low byte in ``Y[7:0]`` and the high byte in ``C[7:0]``.
Bit 8 of both fields is the even parity of their bits 7:0 and bit 9 is the
inverse of bit 8, as in SMPTE ST 291, so no header word imitates a TRS. ``K``
is 0x200 and M is set.

.. list-table:: Header packet
   :header-rows: 1

   * - Word
     - Payload
   * - 0
     - 0xD5E1, header identifier
   * - 1
     - bit 0: buffer bit, bits 15:1: frame count (informative)
   * - 2, 3
     - coefficient ``A`` in W32 units per sample, 24-bit two's complement,
       low 16 bits then sign-extended high byte
   * - 4, 5
     - coefficient ``B`` in W32 units per line, same format
   * - 6, 7
     - coefficient ``C`` in W32 units, 32-bit two's complement, low half first
   * - 8
     - CRC-16/CCITT (poly 0x1021, initial 0xFFFF, no reflection, no final
       XOR) over the payload of words 0 to 7, each word fed high byte first

A header is good when the identifier, the CRC, the field parity and the
high bytes of words 3 and 5 (the sign extension of bit 23) are all correct.

Reciprocal depth and coefficients
---------------------------------

The plane of a layer is ``W32(x, y) = A*x + B*y + C`` computed modulo 2^32 in
two's complement. ``A`` and ``B`` are 24-bit signed and ``C`` is 32-bit
signed. Reciprocal depth is ``w = W32 >>> 8`` (arithmetic shift, a signed
24-bit value), so ``A`` and ``B`` carry eight bits of slope below the least
significant bit of ``w``. A larger ``w`` is nearer the viewer. The
accumulation is exact, so the only error is the transform board's rounding
of its slopes to 1/256 of a ``w`` unit, which moves the plane by at most
3.75 ``w`` units at the far end of a line (1920 / 512). That is below the
antialiasing resolution for any pair whose depth difference changes by more
than 8 units per sample, and 24 bits of ``w`` give about 1 part in 8 million
over the depth range.

The interpolator accumulates ``A`` per sample and ``B`` per line and needs no
multiplier. Its sum is exact modulo 2^32, so the model uses the direct
product.

The shadow of layer ``i`` lies on a plane parallel to its layer in the
shipping image: ``W32s = W32 + DELTA_i``, with ``DELTA_i`` set once a frame
(see the frame setup).

Keys
----

A key code ``k`` (10 bits) has the expanded value ``e(k) = k + (k >> 9)``,
which runs from 0 to 1024, so 1023 is exactly opaque. A 9-bit ring key
``q`` expands to the 10-bit code ``(q << 1) | (q >> 8)``.

Key processor
~~~~~~~~~~~~~

The layer key from the link passes the key processor at the BSG input:
``kg = clamp(((k - clip) * gain + 128) >> 8, 0, 1023)``, with ``clip`` a
10-bit code, ``gain`` a 12-bit unsigned value with eight fractional bits
(256 is unity) and signed intermediate arithmetic. Borders, shadows and the
layer itself all follow the processed key ``kg``.

Key line ring
~~~~~~~~~~~~~

Each BSG holds 26 line memories of 1024 x 18 bits. Pair column ``p`` of a
line is written at address ``p`` as {q_odd, q_even}, with ``q = kg >> 1``.
Addresses 960 to 1023 are never written and read as zero. Line ``LN`` goes
into ring slot ``LN mod 26``. The two dropped key bits (one per pixel) travel
in the video store, so the layer's own 10-bit key is rebuilt exactly.

Border
~~~~~~

With the border enabled and width ``r`` (0 to 4), the border key at ``(x,
y)`` is the expanded maximum of the ring key over the square ``x - r`` to
``x + r``, ``y - r`` to ``y + r``: ``kb = (m << 1) | (m >> 8)`` with ``m`` the
9-bit maximum. Samples outside the active picture, and ring lines that are
not valid, count as zero. With the border disabled, ``kb = 0``.

The layer item's key is ``KL = max(e(kg), e(kb))``.

Shadow
~~~~~~

With the shadow enabled, softness ``s`` (0 to 4, box height and width ``h =
2s + 1``), offset ``dx`` (-64 to +64 samples, positive to the right) and
``dy`` (0 to 16 lines, down), the shadow key at ``(x, y)`` is formed from the
ring keys ``q`` of the source box centred at ``(x - dx, y - dy)``:

1. column sum ``S(u) = sum of q(u, v)`` over ``v = y - dy - s`` to
   ``y - dy + s`` (13 bits);
2. normalized column ``N(u) = S(u) * R(h)`` with ``R = 315, 105, 63, 45,
   35`` for ``h = 1, 3, 5, 7, 9`` (exact, at most 160,965, 18 bits);
3. box sum ``Bx = sum of N(u)`` over ``u = x - dx - s`` to ``x - dx + s``,
   then ``Bt = Bx >> 3`` (18 bits);
4. shadow key ``ks = min(1023, (Bt * Mi + 2^20) >> 21)``.

Samples outside the active picture and ring lines that are not valid count
as zero. ``Mi`` is the per-frame scale of layer ``i``,
``Mi = (density_i * Q(h) + 2^15) >> 16`` with the constants ``Q(h) =
6830750, 2276917, 1366150, 975821, 758972`` for ``h = 1, 3, 5, 7, 9``
(``Q(h) = round(2^40 / (160965 * h))``). A solid 9-bit key of 511 then gives
a shadow key within one code of ``density``. With the shadow disabled,
``ks = 0``.

Every column is normalized by its own height before the horizontal sum, so
the later image can vary the height per column without light or dark bands,
and both images give the same integers wherever their settings agree.

Video
-----

Video codes are taken relative to black: ``Y' = Y - 64`` and ``C' = C -
512``. Lane 0 composites Y0, Cb and Cr with the even pixel's keys, order and
coverage, because both chroma samples of a pair are co-sited with the even
pixel. Lane 1 composites Y1 with the odd pixel's.

Items
-----

Each pixel has eight items: layers 0 to 3 (items 0 to 3) and their shadows
(items 4 to 7). A layer that is absent on the line (see the line validity
rules) has ``KL = 0`` and its shadow ``KS = 0``.

.. list-table:: Item key and premultiplied fill, per channel ``ch``
   :header-rows: 1

   * - Item
     - Key ``K`` (0 to 1024)
     - Fill ``F`` (before scaling)
   * - Layer ``i``
     - ``KL = max(e(kg), e(kb))``
     - ``e(kg) * V'_ch + (KL - e(kg)) * Bc'_ch``
   * - Shadow ``i``
     - ``KS = e(ks)``
     - ``KS * Sc'_ch``

``Bc`` and ``Sc`` are the border and shadow colours of the layer. The fill
carried into the blend is ``F18 = (F + 8) >>> 4``, which lies in -32,768 to
61,376 and fits the 18-bit signed multiplier operand.

Depth of an item: ``d = 0`` if ``K = 0``, otherwise ``d = clamp(W32 >>> 8,
1, 2^23 - 1)`` with ``W32`` the layer plane for a layer and the shadow plane
for a shadow (23 bits unsigned).

Shadow placement
~~~~~~~~~~~~~~~~

A shadow lies on its own plane, at least ``bias`` behind its layer (see the
frame setup). Where two layers intersect, a shadow whose depth falls between
them would separate the pair in the sort, and their line would lose its
antialiasing. The shadow is then either placed behind the pair, which hides
it at that pixel, or kept between the layers, which gives up the pair's
line there. The rule compares the weights that the two choices drop and
keeps the shadow where they are equal. It uses the depths and keys of the
pixel and the frame's gradient table, and nothing else.

1. Layers ``i`` and ``j`` (``i < j``) are in reach when ``d_i`` and ``d_j``
   are both nonzero, their gradient entry is not ``never``, and ``|d_i -
   d_j| * 2^12 < 2^Ge``.
2. A layer is in reach when it is in reach with at least one other layer.
   ``F`` is the smallest depth of the layers in reach.
3. The front layer ``f`` of shadow ``s`` is the layer that the sort puts
   directly in front of it among the layers, which is the one with the
   smallest sort key ``{d, 7 - index}`` of the layers with ``d >= d_s``. Its
   rear layer ``r`` is the one with the largest sort key of the layers with
   ``d < d_s``. A shadow that lacks either, or whose ``f`` and ``r`` are not
   in reach, is not placed.
4. Otherwise ``s`` is placed when ``q_r * q_f * E(f, r) > q_s * (8 * a_f +
   q_f * E(f, s))``, with the quantities below. Its depth becomes ``F`` and
   it is marked as placed. Every other item keeps its depth, and a layer is
   never moved.

All four shadows are decided on the depths before placement. Without a pair
in reach nothing changes.

The keys enter in eighths: ``q = K >> 7`` (0 to 8) for each of the three
items, and ``a_f = (1024 - K_f) >> 7``, the part of the shadow that shows
through the front layer. The share class ``E(p, q)`` of the line of two
items (0 to 4) comes from the magnitude ``x = |d_p - d_q|`` and the pair's
gradient entry:

1. ``E = 0`` if the entry is ``never`` or ``x * 2^12 >= 2^Ge``.
2. Otherwise ``w`` is the three bits of ``x`` at positions ``Ge - 13`` down to
   ``Ge - 15``, where a position below 0 or above 15 reads as zero, so ``w =
   floor(x * 2^15 / 2^Ge)`` (0 to 7) wherever ``Ge`` is at most 28.
3. ``u = w * (2 + Gm[15])``, with ``Gm[15]`` bit 15 of ``Gm``, and ``E = (16
   - min(16, u)) >> 2``.

``u`` is the antialiasing's distance ``t`` (section Intersection
antialiasing) formed from three bits of ``x`` and the top two bits of ``Gm``,
and never exceeds it, so ``E`` is at least ``e >> 2`` for the same two
items. Because ``w + 1`` and ``3 + Gm[15]`` bound the two factors from
above, a nonzero ``E`` (``u`` at most 12) needs ``t`` below 21, that is a
pixel less than 21/32 sample from the line. Where ``E(f, r) = 0`` the shadow
stays. The pair can still have a share there, because ``E`` is a lower
bound (up to ``e = 2`` at ``E = 0``). Note that ``x`` is the
difference of the truncated depths, which lies within 1 of the difference
of the planes, so these distances carry the truncation of ``t`` itself. The
frame setup gives no ``Ge`` above 28, because ``g`` is below 2^25.

The left side of the comparison is the weight of the rear layer in front of
the front layer within the pixel, which the antialiasing mixes only if the
shadow is placed. The right side is the weight of the shadow that would be
seen through the front layer and in front of it, beyond its own line with
``f``, which placement hides. A ``never`` entry on ``(f, s)`` is a shadow
parallel to the front layer, such as its own, and only its show-through
counts. A shadow with a key below 128 (``q_s = 0``) is placed wherever
``E(f, r)`` is nonzero and both layers have keys of at least 128. Between two opaque layers a full shadow is placed where
``E(f, s) < E(f, r)``, so equal classes keep it between the layers. The
comparison needs no multiplier, because every factor has at most four
bits.

Placement follows only the pair that the shadow separates directly. A pair
with another layer between its depths at the pixel is not made adjacent by
moving the shadow, so it plays no part. ``E`` depends only on the magnitude
of the difference, so the decision does not depend on how the layers are
numbered, except where layers tie in depth and the sort's tie order
chooses ``f`` or ``r``.

Every pair of layers that the antialiasing can mix is in reach, and a pair
in reach lies less than one sample from its line. A nonzero share needs ``t
< 16``, that is ``dd * Gm < 2^(Ge + 4)``, and ``Gm >= 2^16`` then gives
``dd * 2^12 < 2^Ge``. Conversely, ``dd * 2^12 < 2^Ge`` gives ``t <
Gm / 2^12``, so the reach ends between 0.5 and 1 sample from the line. A
placed shadow has the depth of the rearmost layer in reach and a higher
index than any layer, and sorts behind every layer in reach.

A placed shadow is the one departure from the order by interpolated depth.
It sorts behind every layer in reach, although it lies in front of the rear
layer that it separates from ``f``. This happens only where the pair's
``E(f, r)`` is nonzero, which is less than 21/32 sample from the pair's
line. A shadow that is kept between the layers shows through ``f`` as the
depth order gives it, and the antialiasing mixes the item directly behind
``f`` with ``f`` by their own line. Where two shadows lie between the same
two layers, only the nearer of them is mixed with ``f``, and the line of the
other with ``f`` is not mixed at that pixel.

For example, layers A (item 0) and B (item 1) with ``A`` coefficients of
+8,192 and -8,192 cross at 64 ``w`` a sample, so ``Ge = 17`` and ``Gm =
65,536``, and the pair is in reach while ``|d_A - d_B| < 32``. Layer C (item
2) is flat and has a zero key at a pixel 0.375 sample from the line of A
and B, where ``d_B = d_A - 24``, and C's shadow (item 6, key 1,024) has
``d = d_A - 20``. The entries of A and of B with the shadow have ``Ge = 16``
and ``Gm = 65,536``. The shadow's front layer is A and its rear layer is B.
For the pair, ``w = floor(24 * 2^15 / 2^17) = 6``, ``u = 12`` and ``E(A, B)
= 1``. For the shadow's line with A, ``20 * 2^12 >= 2^16``, so ``E(A, s) =
0``. With A opaque, ``q_A = q_B = q_s = 8`` and ``a_A = 0``, so the left
side is 64 against 0, the shadow takes the depth ``d_B``, and the order is
A, B, shadow C. If the shadow instead has ``d = d_A - 4``, then ``w = 2``,
``u = 4`` and ``E(A, s) = 3``, the right side is ``8 * 8 * 3 = 192``, the
shadow stays, and the order is A, shadow C, B. A key of 768 on A (``q_A =
6``, ``a_A = 2``) keeps the shadow in the first case too (48 against 128),
and a shadow key below 128 places it in the second (64 against 0).

Sort
----

The eight items are sorted by ``d``, largest (nearest) first, ties broken by
the lower item index first. Slot 0 is the front. The network is the Batcher
odd-even merge sort of 19 compare-exchange elements in six levels on the
key ``{d, 7 - index}``, which is unique, so the order is exactly defined.
The resulting permutation drives the payload crossbar. An item with ``K =
0`` has ``d = 0`` and sorts behind every visible item, so it never splits an
intersecting pair.

Intersection antialiasing
-------------------------

For adjacent slots ``j`` and ``j + 1`` (``j = 0`` to 6) holding items ``p``
and ``q``:

1. ``dd = min(d_p - d_q, 2^17 - 1)``;
2. look up the pair's entry ``{never, Gm, Ge}`` in the frame's gradient
   table;
3. if ``never`` is set, either key is zero or either item is a placed
   shadow, ``e_j = 0``; otherwise ``t = (dd * Gm) >> Ge`` and ``e_j = 16 -
   min(16, t)``.

``t`` is the distance of the pixel from the pair's intersection line in
1/32 sample, and ``e_j`` (0 to 16) is the share of the pixel, in 1/32, that
the back item covers. The front item's coverage is ``1 - e_j/32``, from 1/2
on the line to 1 at half a sample away. A placed shadow is not at the depth
of its plane, so no intersection line passes through its pairs.

Gradient table
~~~~~~~~~~~~~~

For each unordered pair of items with plane slopes ``(Ap, Bp)`` and ``(Aq,
Bq)`` (a shadow uses its layer's slopes in the shipping image):
``g2 = (Ap - Aq)^2 + (Bp - Bq)^2`` (below 2^49), ``g = floor(sqrt(g2))``.
If ``g = 0`` the planes are parallel and ``never`` is set. Otherwise ``Ge``
is the smallest integer of 0 to 63 with ``floor(2^(13 + Ge) / g) >=
2^16``, and ``Gm = floor(2^(13 + Ge) / g)``, so ``Gm`` lies in 2^16 to
2^17 - 1. The distance in 1/32 sample is ``dd * 32 * 256 / g``, which is
``dd * Gm / 2^Ge`` to within the truncation of ``Gm``. A layer and its own
shadow are parallel in the shipping image and are always marked ``never``.

Blend
-----

The blend works on the sorted slots. ``Kj`` and ``F18j`` are the key and
fill of slot ``j``.

1. Transmittance: ``T0 = 65536`` and ``T(j+1) = (Tj * (1024 - Kj) + 512) >>
   10`` for ``j = 0`` to 7.
2. Antialiasing terms, for ``j = 0`` to 6: ``u_j = e_j * K(j+1)`` (at most
   16,384), ``v_j = (Tj * u_j + 2^14) >> 15`` and ``z_j = (e_j * (Tj -
   T(j+1)) + 16) >> 5``; ``v_7 = 0`` and ``z_-1 = 0``.
3. Weight: ``Wj = clamp(Tj - v_j + z_(j-1), 0, 65536)``.
4. Sum per channel: ``S = sum of Wj * F18j + T8 * BG18``, with ``BG18 = BG' *
   64`` for the background colour ``BG``.
5. Fill out: ``clamp(off + ((S + 2^21) >>> 22), 4, 1019)``, with ``off`` 64
   for Y and 512 for C.
6. Key out: ``KO = 65536 - T8`` and key code ``64 + ((876 * KO + 32768) >>
   16)``.

``Tj * u_j`` is the back item's cover of the front item, which in the exact
two-order mix is ``Tj * e_j * K(j+1)``, and ``z_j`` is the front item's
share given back to the back item, ``Tj * e_j * Kj``, which the chain gives
without a multiplier as ``Tj - T(j+1)``. With every ``e_j = 0`` the blend is
the plain front-to-back composite. The output key is the plain product of
all transmittances, which the two orders of a pair share.

Output
------

Fill and key leave as 20-bit parallel video at the sample rate, luma on bits
19:10 and chroma on bits 9:0, chroma alternating Cb and Cr starting with Cb
at sample 0. The key bus carries the key code as luma and 0x200 as chroma.
EAV, SAV, LN and CRC follow SMPTE ST 292 on both buses. The CRC in the EAV
of line ``n`` is computed per channel, as on the link, over samples 0 to 1925
of raster line ``n - 1``, which are the active samples of line ``n - 1``
followed by the EAV and line number of line ``n``. Blanking is 0x040 and
0x200 on both buses.

A new format takes effect on output line ``SETUP_LINE + 1`` of the frame in
which the core applies it, and every later line has the ``H_TOTAL`` of the
new format. The output raster is then unloaded, as it is after a reset of
the output domain. While the raster is unloaded, every line carries the EAV,
SAV, LN and CRC words of its format, and samples 0 to 1919 of lines
``V_FIRST`` to ``V_LAST`` carry the picture of a frame with every layer
absent, as the Output Formatter and Timing chapter gives it (Absent-layer
picture). The output is normal from the step onto the next loaded raster
(section Delay), which is line 1 or line 2 of the output frame that begins
at the load.

Frame handover
--------------

The handover follows the frame-transfer protocol of *Lightning-2: A
High-Performance Display Subsystem for PC Clusters*, section 3.3.2, with one
writer per layer (the link's header) and one reader (the core's frame
setup).

1. The link receiver tags every active line with the frame tag {valid,
   buffer bit}. The tag is cleared on every line numbered below
   ``HEADER_LINE`` and whenever the link leaves lock, and is set to {1,
   buffer bit} when the header line ends with its header good bit set (bit
   1 of the line end entry). The line good bit plays no part. A link that
   relocks after its header line therefore sends untagged lines until the
   next frame.
2. The core's header decode holds the header words in a staging register.
   In the cycle of the header line's line end entry it writes set [buffer
   bit] of its layer and records the pending tag {1, buffer bit} when the
   header good bit is set, and records {0, 0} without writing a set when it
   is clear. A header line cut off by a loss of lock has no line end entry
   and changes nothing.
3. In the ``ras_setup`` cycle of output frame ``f`` the frame setup takes
   the pending tag as the frame tag of the layer, clears the pending tag,
   so every frame needs its own header, and copies every set it needs. The
   gradient table, ``DELTA`` and ``M`` are computed from that copy alone.
   In the same cycle every BSG clears the valid bit of each of its key line
   ring and video store slots.
4. A header line end entry that falls in the ``ras_setup`` cycle is taken
   first by the setup's view of the old pending tag, and its result stays
   pending for the next frame.
5. A line of the frame is used only when it is valid and its stored tag
   equals the frame tag. A frame whose tag is not valid has the layer, its
   shadow and their antialiasing pairs absent.
6. The frame setup finishes before core line ``V_FIRST``, and nothing reads
   the frame state while it runs.

The slot clear in rule 3 is needed because the one-bit tag cannot tell
frame ``f`` from frame ``f - 2``, nor from ``f - 1`` when a transmitter
repeats its bit, so a line left in a slot with the right line number would
otherwise be shown. No line of frame ``f`` has arrived at ``ras_setup`` and
no line of frame ``f - 1`` is still needed.

Within the alignment window the header of frame ``f`` ends at least
``9 * H_TOTAL - 2740 - L`` samples before the setup reads the sets (``L`` is
the link latency), whatever the buffer bits, so the set being written is
never the set being read. The buffer bit matters only for a link outside
its window, which the BSG's window check drops. The handover chapter gives
the model check of these rules and the cases it found.

Frame setup
-----------

At ``SETUP_LINE`` of each output frame the core computes, for every layer
present in the frame:

1. ``SH_i = (A_i * dx_i + B_i * dy_i)``, exact;
2. ``DELTA_i = -(bias_i << 8) - max(0, SH_i)``, saturated to 32-bit signed;
3. ``M_i`` as in the shadow section, and the gradient table.

A layer takes part in the frame when it is enabled and its frame tag is
valid. For a layer that does not, ``SH``, ``DELTA`` and ``M`` are zero and
every gradient entry of the layer or its shadow is ``never``. The shadow
plane wraps modulo 2^32 like the interpolator's accumulators, which matters
only for a plane that is already behind the viewer.

``bias`` is in ``w`` units. The screen offset is applied as set and only the
constant depth difference is limited, so a shadow on a tilted layer keeps
its full displacement. The shadow plane lies at least ``bias`` behind its
layer, both at the pixel itself and at the pixel its key is taken from.
``DELTA_i`` depends on the settings and slopes of layer ``i`` alone. Near an
intersection the shadow placement moves a shadow out of the pair where the
pair's weight exceeds the shadow's (section Shadow placement).

Settings that span registers take effect at ``SETUP_LINE`` after a commit
(see the register map), so one frame never mixes two settings.

Line validity
-------------

Only active lines enter the key line ring and the video store. The header
line's entries go to the header decode alone and never change a slot.

A line is started when its line start entry is accepted in the alignment
window with ``lk_up`` high. A started line is valid when it ends with its
line good bit set and ``lk_up`` stays high up to its end. It is not valid
when it ends with a CRC, parity or line-number error, when ``lk_up`` falls
before its end, or when it was never started. A line is used as below only
when the tag it arrived with equals the frame tag (frame handover, rule 5).

A layer is present on output line ``k`` when the layer is enabled, its frame
coefficients are valid, and line ``k`` is valid. Its shadow follows the same
rule. The layer then drops out from the first line that is bad or missing
and returns on the first valid line of a frame with a valid header.

In the border and shadow windows of output line ``k``, the rows ``k - 20`` to
``k + 3`` are valid when their line is valid. Row ``k + 4``, the lowest row
that a window reaches (border width 4, or shadow ``dy = 0`` with softness 4),
is valid when its line is started and line ``k + 3`` is valid, whatever the
end of line ``k + 4``, because that end can arrive after output line ``k``
has begun to read the row. When line ``k + 4`` is not valid, the row holds
the key of each pixel pair that was presented at ``lk_*`` with ``lk_up``
high, and key zero from the first pair column that was not.

A bad line ``n`` thus still shapes the border and shadow of output line ``n -
4``, which lies above it, at every alignment. It leaves every window from
output line ``n - 3`` on, and output line ``n - 3`` also loses row ``n + 1``
even when line ``n + 1`` is valid. In a run of bad lines from ``n`` on, every
line after the first has a bad line above it, so the run shapes output line
``n - 4`` alone.

This is the design's rule for a lost or corrupt link. The layer is dropped
from the next line by line number, so it is absent from line ``n`` on, and
output line ``n - 4`` can still show line ``n`` in its border and shadow,
although it can leave the pins after the fault is known. The known issues
list that as a weakness.

Rows that are not valid, and rows of a window that lie above or below the
active picture, read as key zero in the border and shadow windows. A window
row number is never wrapped modulo ``V_TOTAL``.

Delay
-----

The reference is the rising edge of ``ref_h`` at its pin, which marks 0H of
every reference line. It is placed on an output clock edge, the reference
instant ``R``, which is rounded with ``REF_PHASE`` from the mean H position
``M`` of a block of 32 lines (the Output Formatter and Timing chapter,
Reference Alignment). ``R`` of reference line ``n`` is its 0H, which is
sample ``H_TOTAL - 192`` of raster line ``n - 1``. Output sample ``s`` of
raster line ``n`` is launched exactly ``5 * H_TOTAL`` clocks after sample
``s`` of reference raster line ``n`` (13,200 clocks at 1080p50 and 11,000 at
1080p59.94), so every word of output line ``n``, from its EAV on, leaves that
long after the same word of reference line ``n``. This delay of five lines
and no sample holds in both formats and no setting changes it. A link line
``n`` is nominally aligned when its sample 0 arrives with the first active
sample of reference line ``n``, 192 samples after its 0H, so input line
``n`` leaves as output line ``n``. The sync separator's own delay from 0H
of the reference signal to ``ref_h`` adds to it (timing budgets chapter,
Reference timing).

Pair column ``p`` of output line ``k`` is read from the key line ring at pair
column ``p + 34`` (68 samples ahead, for the shadow offset of 64 and the box
half-width of 4) and leaves the pins exactly ``P_RING = 300`` samples later
than that read. The video store is read at the output column. These figures
are fixed parameters of the design and do not depend on any setting.

The output raster loads, or realigns, only at a reference frame start, which
is the H with which ``ref_v`` is first seen high (0H of reference line
``V_LAST + 1``). A load needs a block that has completed since the last
load, the last format change and the last move or return of the reference,
which restarts the block (Output Formatter and Timing chapter, Measurement
and rounding), and one of these conditions:

1. the raster has not loaded since the output reset or the last format
   change;
2. ``REF_PHASE`` differs from the value that the raster was last loaded
   with;
3. the last completed block gives an ``R`` two or more samples from the
   raster's own position, or every block completed since the previous
   reference frame start gives an ``R`` one sample from it on the same side
   with ``M + 1 - REF_PHASE / 16``, taken at the full resolution of ``M``
   (1/64 sample), at least 3/16 sample past the integer between the two.
   The second condition holds only at the end of a frame in which the
   measurement was not discarded (by a load, a format change, a loss, or a
   move or return of the reference), and a frame of 1125 lines contains 35
   or 36 blocks;
4. the raster has been found misaligned, by four consecutive lines whose H
   lies more than a sample from its position or by two consecutive
   reference frame starts that do not fall on 0H of output line ``V_LAST -
   4``, and the deciding reference frame start does not fall there either.
   The second of the two can be the deciding one.

``R`` of the reference frame start, 0H of reference line ``V_LAST + 1``,
falls on 0H of output line ``V_LAST - 4``, which is output sample ``H_TOTAL -
192`` of raster line ``V_LAST - 5``. In cases 1 to 3 (a full load) the new
raster starts its raster line 1 at its first output frame start after the
deciding reference frame start, ``(V_TOTAL - V_LAST + 5) * H_TOTAL + 192``
samples after ``R`` of that reference line (23,952 at 1080p50 and 19,992 at
1080p59.94). The output frame start is sample 0 of raster line 1. In case 4
alone only the line count is set, to raster line 1 from sample ``H_TOTAL /
2`` of the line with which the new frame starts, so the next EAV carries line
number 2. ``REF_STATUS`` [15:8] counts every load.

The output steps onto the new raster of a full load in horizontal blanking.
The raster line running at the step keeps its EAV, LN and CRC words, which
the old raster sent, and ends with the new raster's SAV of line 1 or line 2
in place of its own SAV, so it is the only raster line whose length changes.
The line that its EAV opens runs on into the active samples of the new line
and has the same length. That EAV carries the old raster's next line number
and V, and the SAV carries the V of the new line, which is 1. After a step
before line 1 the next EAV carries line number 2, and after a step before
line 2 it carries 3, so the frame of the step lacks line number 1, or 1 and
2. A step from an active line of the old raster gives one line with V = 0 in
its EAV and V = 1 in its SAV, which SMPTE ST 292 does not allow, since V
changes only at an EAV.

The running line of the old raster and line 1 of the new
raster have the same length ``H_TOTAL``, because a full load is cancelled
when a format change is under way at its step decision (below), and the
master raster takes a new format only at its own line start. Let ``s`` be
the sample that the old raster would send when the new raster sends the
first word of its SAV before line 1:

.. list-table:: Step of a full load
   :header-rows: 1

   * - ``s``
     - Step at the new raster's SAV
     - Length of the raster line that ends with it
   * - 1928 to ``H_TOTAL - 4``
     - before line 1
     - ``s + 4``
   * - 0 to 1927
     - before line 2
     - ``s + H_TOTAL + 4``
   * - ``H_TOTAL - 3`` to ``H_TOTAL - 1``
     - before line 2
     - ``s + 4`` (the line that follows)

Until the step, a line does not begin its own SAV after the first word of
the new raster's SAV before line 1, and it sends blanking instead. In the
second and third rows the samples of the running line that are still to be
sent after the new raster's line 1 has begun carry the absent-layer picture
on an active line. A load that finds the output already on the new raster
changes nothing on the buses.

A format change that reaches the output cancels a load that is waiting for
its output frame start. A format change is under way from the output clock
that captures it from the core until the output begins its first line in
the new format, and a full load is also cancelled when one is under way at
the step decision, two samples before the new raster would send the first
word of its SAV before line 1. A cancelled load moves neither
raster and is not counted. The raster is then loaded under case 1, at a
reference frame start after the new format has reached the output. A format
change that is captured after the step decision lets the load complete, and
unloads the raster when it reaches the output.

Resets
------

Every clock domain can be reset while the others run. The sources and the
release of each reset are in the clock and reset chapter, section Resets,
and what each reset shows at the pins and in the registers is in the
interface chapter, section Resets. A reset of the core and output pair
(power-up, PLL loss of lock, or ``RESETS`` written with bits 4 and 5 set)
has the effects of both resets below.

Link reset
~~~~~~~~~~

A link reset clears the link's alignment, framer, events and FIFO, and the
FIFO is reset as one unit from the link side. ``lk_up`` falls, the BSG
clears the line in progress, and the layer, its shadow and its antialiasing
pairs are absent from that output line on. The other links, the core and
the output are not reset, and the other layers and the output timing
continue without a change. After the release the start-up sequencer trains
the link again, and the layer returns with the first frame whose good
header arrives after the link is in lock.

Core reset
~~~~~~~~~~

A core reset clears the control state of the core (``core_raster``,
``cfg_sync``, the header decodes, the frame setup, the BSGs and the
interpolators) and resets each link FIFO as one unit from the read side.
The lanes and the other datapath registers carry no reset. The links stay
in lock, and their sequencers and line checks run on. The
core raster shows line 0 while the reset is asserted, so no line start,
active pair or ``SETUP_LINE`` reaches the core units, and ``ras_toggle``
stops.

The output domain is not reset and keeps its timing to the sample.

* ``ph`` keeps running from its last alignment while ``ras_toggle`` stops,
  and it agrees with ``ras_toggle`` again after the release, because both
  clocks come from the PLL. The master raster neither slips nor realigns.
* The output keeps the format in force. The top level holds the format that
  it passes to the output (``fmt_applied``) from the first core clock of the
  reset until ``cfg_sync`` has loaded the settings again.
* The formatter keeps taking a pair from the core on every ``ph``. The
  pairs that the core delivers in the ``CORE_LATENCY`` (120) core clocks
  from the first core clock of the reset were in the core's pipeline when
  the reset arrived and are not defined, but their codes are legal (fill 4
  to 1019, key 64 to 940). Every later pair is computed normally from the
  settings in force and the layers present, which follow below.

The settings in force are the register reset values from the first core
clock of the reset until the first ``SETUP_LINE`` after the release, where
``cfg_sync`` loads the last committed snapshot. Each layer returns with the
first frame whose header line the core receives whole after the release,
because the reset clears the pending tags and the coefficient sets.

Output reset
~~~~~~~~~~~~

An output reset clears the output formatter, its timing generator and its
reference detection, and the output ends of the ``REF_STATUS`` and
``REF_PHASE`` handshakes. The output registers carry black words with no
timing reference codes while the reset is asserted, and the forwarded
clocks keep running.

The core is not reset. ``ras_hold`` carries line 0 while the output domain
is in reset, so the core raster shows line 0 and the core units see no line
start, active pair or ``SETUP_LINE``. The core keeps its settings,
coefficient sets and frame tags and keeps reading the link FIFOs, and
``ras_toggle`` keeps toggling. The formatter's pair ring ignores the core
while the output domain is in reset.

After the release ``ph`` aligns with ``ras_toggle`` within two output
clocks, and the master and pin rasters restart at line 1 from an arbitrary
position. From then on ``ras_hold`` carries the master raster and the ring
takes a pair on every ``ph``. The rasters load from the reference as after
power-up (Output Formatter and Timing chapter, section Agreement and
realignment), and ``ras_hold`` steps to line 1 with them. The control
domain sends ``REF_PHASE`` again within a few microseconds of the release,
which is well before the first load. The output is exact from the step onto
the loaded raster (section Delay), which is line 1 or line 2 of the output
frame that begins at the load.

Control reset
~~~~~~~~~~~~~

A control reset clears the SPI slave, the register file and its counters,
and the control ends of the settings, status and ``REF_PHASE`` handshakes.
``REF_PHASE`` has no reset and keeps its value. It takes 12 from
configuration only. The pending settings, ``RESETS`` and the counters
return to their reset values, so held links are released and a core or
output reset request in progress ends. The snapshot is held while the core
may be loading it, but it is no longer committed, so a later core reset
loads the reset values. The core keeps the settings in force. After the
release the ``REF_PHASE`` handshake sends the unchanged value again, so the
output raster does not realign.

The links and their start-up sequencers run on ``rst_power``, not on the
control reset, and the core and output domains are not reset.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The table
gives, for each port, the resets that close it and the first cycle in which
it accepts a transfer again.

.. list-table:: Ports in reset
   :header-rows: 1

   * - Port
     - Logic behind it
     - Closed by
     - Open again
   * - framer word input (``word``, ``pos``)
     - ``link_framer``
     - link reset
     - first link clock after the link reset ends
   * - link FIFO write side (``wr_valid``, ``wr_entry``)
     - FIFO write side
     - link reset, FIFO read-side reset
     - first link clock after the write-side reset ends, two to four link
       clocks after both sources have ended. Entries offered before are
       dropped.
   * - link FIFO read side (``lk_valid``, ``lk_kind``, ``lk_data``,
       ``lk_up``)
     - core, FIFO read side
     - core reset, link reset
     - first core clock after the read-side reset ends, two to four core
       clocks after both sources have ended (two when ``rst_core`` ends
       last). Entries up to the next line start are dropped, and ``lk_up``
       rises two core clocks later.
   * - host port (``spi_sck``, ``spi_mosi``, ``spi_cs_n``)
     - control domain
     - control reset
     - a transfer whose ``spi_cs_n`` falls in the first control clock after
       the reset or later, with ``spi_cs_n`` seen high after the reset
   * - settings handshake, core side (``cfg_req`` to ``cfg_sync``)
     - ``cfg_sync``
     - core reset
     - first ``ras_apply`` after the reset
   * - settings handshake, control side (``cfg_ack``, ``cfg_loaded``)
     - ``reg_file``
     - control reset
     - first control clock after the reset. A new snapshot is sent 7
       control clocks after the reset at the earliest.
   * - ``CORE_STATUS`` and ``REF_STATUS`` handshakes
     - sending and receiving side
     - reset of either side
     - the receiving side from the first clock after its reset, the sending
       side 32 of its clocks after its reset
   * - ``REF_PHASE`` handshake
     - sending and receiving side
     - control reset, output reset
     - the output side from the first output clock after its reset, the
       control side 4 control clocks after its reset
   * - core to formatter (``pix_fill``, ``pix_key``)
     - formatter pair ring
     - output reset
     - first ``ph`` after the release, within two output clocks
   * - output to core raster (``ras_hold``)
     - ``core_raster``
     - core reset
     - first core clock after the reset. The core raster shows the position
       three core clocks later.
   * - core to output phase (``ras_toggle``)
     - output timing generator
     - output reset
     - first output clock after the reset

Assertions check the rows while the top-level testbench runs. Those of the
links, the handshakes and the core and output boundary are in ``dve_top``
and reach into the units by hierarchical names, and those of the host port
are in ``spi_slave``. They are compiled for Verilator only, because Yosys
and Icarus do not read them.

Response times
--------------

The design answers the events below within the bounds given, in both
formats. A control clock is a period of ``osc_25m`` (40 ns), and a line
period is that of the format in which the link runs.

.. list-table:: Response times
   :header-rows: 1

   * - Event
     - Response
     - Bound
   * - forwarded clock of a link stops
     - link out of lock in ``STATUS`` [3:0], ``LOCK_LOSSES`` counted,
       ``status`` [2] high if the layer is enabled in ``LAYER_CTRL`` as
       written
     - 21 control clocks (840 ns) after the clock stops
   * - forwarded clock returns, ``RESETS`` releases the link, or the link
       leaves lock with its clock running
     - link in lock
     - 209 line periods and 7,200 control clocks (4.01 ms at 1080p50,
       3.39 ms at 1080p59.94)
   * - link in lock again
     - layer present on the output
     - from the first frame whose header line starts after the link is in
       lock
   * - ``spi_cs_n`` rises at the end of a ``COMMIT`` write
     - settings applied
     - at the first ``ras_setup`` at least 280 ns later, so within one
       frame and 280 ns, or at the one after while an earlier snapshot is
       on its way to the core
   * - H not seen since a first sample that saw it
     - ``REF_STATUS`` [5] and ``status`` [1] low
     - after 10,564 output clocks, then within 1 µs
   * - H seen again after a loss
     - ``REF_STATUS`` [5] and ``status`` [1] high
     - 4 output clocks after the first sample that sees it, then within
       1 µs

A link clock is watched through a toggle that changes every 16 link
cycles and passes a two-flop synchronizer into the control domain. The
start-up sequencer takes the clock as lost after 16 control clocks without
a change and leaves lock in the next clock, so the lock bit falls at most
2 + 1 + 16 + 1 control clocks after the last change, which comes no later
than the stop. The status line adds one register.

After the clock returns, or the hold is released, the sequencer waits for
4,096 control clocks of presence and then runs the start-up sequence of the
link chapter. Its longest run that ends in lock takes four burst searches
of at most ``SEARCH_LINES`` + 1 lines, 32 eye-scan measurements and one
centring measurement of at most ``STEP_LINES`` + 1 lines each, three lines
of bit slip and ``LOCK_LINES`` + 1 lines of word lock, which is 209 line
periods with the defaults. Presence, the gearing step, the handshakes and
the tap moves of the search, the scan and the centring take at most 7,200
control clocks. A link that leaves lock with its clock running starts the
sequence at once, because its clock has been present throughout.

A ``COMMIT`` write is decoded three control clocks after ``spi_cs_n``
rises, and the request to ``cfg_sync`` rises two clocks later. It reaches
the core through a two-flop synchronizer and is taken on ``ras_apply``, two
core cycles ahead of ``ras_setup``. This is at most 241 ns, so a write that
ends 280 ns before ``ras_setup`` applies there.

A ``COMMIT`` written while an earlier snapshot is on its way to the core
waits until the handshake is idle again. ``cfg_ack`` rises on ``ras_apply``,
and its rise, the fall of ``cfg_req`` and the fall of ``cfg_ack`` each pass
a two-flop synchronizer (2 + 1 clocks) and one register. The waiting
snapshot is therefore copied at most 4 + 4 control clocks and 4 core clocks
(374 ns) after ``ras_apply``, and applies at the next ``SETUP_LINE``. The
interface chapter gives the outcome for settings and commits written
meanwhile (section Requests that meet).

``out_timing`` declares the reference lost when 10,560 output clocks pass
after its last H edge, which it registers three clocks after the first
sample that saw H. ``REF_STATUS`` reaches the control domain through a
handshake that repeats every transfer, and a change that misses one
transfer is carried by the next, within 1 µs with the status register.

Unit interfaces
---------------

All core units run on ``clk_core`` with the synchronous active-high reset
``rst_core``. Pixel buses carry pair column ``p`` of line ``k`` in one
cycle. The core raster (``ras_*``) is generated once in the core and
distributed. Each unit has a fixed latency, given as a localparam ``LATENCY``
in its module, and the core top level aligns the units with delay lines. The
top level takes the latencies from constants of ``dve_pkg``, and
``rtl/top/latency_check.sv`` binds a check into every unit that stops
elaboration in Verilator and in synthesis when the two differ. The signal
names below are those of the RTL.

.. list-table:: Unit latencies
   :header-rows: 1

   * - Unit
     - Constant
     - Cycles
   * - ``bsg``
     - ``BSG_LATENCY``
     - 20
   * - ``interp``
     - ``INTERP_LATENCY``
     - 4
   * - ``core_lane``
     - ``LANE_LATENCY``
     - 39
   * - ``item_form``, ``depth_sort``, ``blend_lane``
     - ``ITEM_LATENCY``, ``SORT_LATENCY``, ``BLEND_LATENCY``
     - 5, 7, 25
   * - ``aa_lane``
     - ``AA_LATENCY``
     - 5

Registers between units
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan spreads the core over the whole device, so a bus between two
units is registered where it leaves its source and where it enters its
sink, and a copy is made for each distant sink. A register that is copied on
purpose for a sink has a name that ends in ``_copy``. Synthesis keeps every
such flip-flop apart, and the flow fails when any of them is merged.

.. list-table:: Registered buses
   :header-rows: 1

   * - Bus
     - Source register
     - Sink registers
     - Cycles added
   * - BSG video, keys and present flag to the lanes
     - ``bsg`` outputs, with one present flag per lane
     - intermediate stage and input register in ``core_lane``
     - 2
   * - interpolator planes to the lanes
     - ``interp`` outputs, the even sample for lane 0 and the odd one for
       lane 1
     - intermediate stage and input register in ``core_lane``
     - 2
   * - composited pair to the delay before the formatter
     - ``blend_lane`` outputs of both lanes
     - a register in the core top level, then the delay line's input
       register
     - 1
   * - core raster to the interpolators
     - raster delay line
     - raster copy in each ``interp``
     - 1, taken from the delay line
   * - frame coefficients and ``delta`` to the interpolators
     - ``frame_setup``
     - coefficient copies in each ``interp``
     - none, the values change only between frames
   * - ``shadow_scale`` and ``frame_tag`` to the BSGs
     - ``frame_setup``
     - copies in each ``bsg``
     - none
   * - gradient broadcast to the lanes
     - ``frame_setup``
     - one copy per lane in the core top level, then the lane register in
       ``aa_lane``
     - 1 on the broadcast
   * - ``present`` to the status handshake
     - ``frame_setup``
     - register in ``cfg_sync``
     - none
   * - coefficient sets to the frame setup
     - ``set_a``, ``set_b``, ``set_c`` in each ``header_decode``
     - ``coef_a``, ``coef_b``, ``coef_c`` in ``frame_setup``
     - none
   * - link words to the header decodes
     - link FIFO read side
     - ``valid_copy``, ``kind_copy``, ``data_copy``, then ``valid_near``,
       ``kind_near``, ``data_near`` in the core top level
     - 2, against a header window of thousands of cycles
   * - settings to every unit
     - ``cfg_sync``
     - a copy in each BSG, in the frame setup, in each lane and for the
       output formatter's format bit
     - 1, within the cycle between ``ras_apply`` and ``ras_setup``

A copy holds only the fields that its unit reads. The three cycles on the
pixel buses come out of the delay to the formatter, so ``CORE_LATENCY`` and
the position of the ring read are unchanged. The settings reach the frame
setup one cycle after ``cfg_sync`` loads them, which is the cycle of
``ras_setup``, so a setting applied at ``ras_apply`` is used by the frame it
was applied for.

The core raster enters the BSGs without a register of their own. A register
there would move the ring read one cycle after the raster position and
take two samples from ``P_RING``, which section Delay fixes. The raster
logic of the four BSGs is therefore equal and merged by synthesis, and each
BSG keeps its own copies of the ring and video store read addresses.

``rst_core`` reaches each unit through a register of the unit's own
(``rst_copy`` in each BSG and header decode, ``rst_raster_copy``,
``rst_cfg_copy`` and ``rst_setup_copy``), so every unit leaves reset one
cycle after ``rst_core`` is released. Pipeline stages, delay lines and the
video and plane paths carry no reset, because every value they hold is
replaced before it is used. The interpolators and lanes have no reset.

Link FIFO read side
~~~~~~~~~~~~~~~~~~~

.. list-table:: ``link_rx`` core-side port
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lk_valid``
     - 1
     - entry present, consumed in the same cycle (the core always pops)
   * - ``lk_kind``
     - 2
     - 0 pixel pair, 1 line start, 2 header word, 3 line end
   * - ``lk_data``
     - 64
     - entry payload
   * - ``lk_up``
     - 1
     - link in lock and not in reset, synchronized to the core

.. list-table:: FIFO entry payloads
   :header-rows: 1

   * - Kind
     - Payload
   * - pixel pair
     - [9:0] Y0, [19:10] Cb, [29:20] K0, [39:30] Y1, [49:40] Cr,
       [59:50] K1
   * - line start
     - [10:0] line number, [11] tag valid, [12] tag buffer bit,
       [13] header line
   * - header word
     - [3:0] word index 0 to 7, [19:4] payload
   * - line end
     - [0] line good (CRC, parity and line number), [1] header good,
       [2] header line

Line starts are sent for active lines and the header line only. Pixel pairs
are sent for active lines only, 960 per line, and header words for the
header line only.

Core raster
~~~~~~~~~~~

.. list-table:: ``core_raster`` outputs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ras_line``
     - 11
     - output line number ``k`` of the pair being started
   * - ``ras_pair``
     - 11
     - pair column, 0 to ``H_TOTAL/2 - 1``
   * - ``ras_active``
     - 1
     - ``ras_pair < 960`` and ``k`` in ``V_FIRST`` to ``V_LAST``
   * - ``ras_line_start``
     - 1
     - first cycle of a line (``ras_pair = 0``)
   * - ``ras_setup``
     - 1
     - one cycle at the start of ``SETUP_LINE``
   * - ``ras_fmt``
     - 1
     - format, 0 for 1080p50 and 1 for 1080p59.94

The raster counts the position at which the BSG reads the key line ring for
pair column ``ras_pair`` (its read address is ``ras_pair + 34``). It runs
``P_RING`` (300) samples ahead of the output raster at the pins. The core
delivers the composited pair for raster position (``k``, ``p``) to the output
formatter exactly ``CORE_LATENCY`` (120) core cycles after the raster shows
it, and the formatter puts sample ``2p`` on the pins ``FMT_LATENCY`` (60)
samples after that, so the sum is exactly ``P_RING``.

The core raster follows the output domain's master raster five core cycles
late. While the output domain is in reset it shows line 0, pair 0 and
format 0, with ``ras_active``, ``ras_line_start`` and ``ras_setup`` low, so
no frame setup starts. When the reset ends, and at every load of the output
raster, it continues from the master raster's new position, so its line and
pair jump and the next ``ras_setup`` comes at ``SETUP_LINE`` of the new
raster. An output reset leaves the core otherwise untouched.

.. list-table:: Core to output formatter, per pair
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pix_fill``
     - 40
     - {Cr, Y1, Cb, Y0} fill codes
   * - ``pix_key``
     - 20
     - {key1, key0} key codes

BSG outputs
~~~~~~~~~~~

.. list-table:: ``bsg`` output, per pair
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bsg_video``
     - 40
     - {Cr, Y1, Cb, Y0}
   * - ``bsg_kv``
     - 2 x 10
     - processed layer key ``kg``, even and odd
   * - ``bsg_kb``
     - 2 x 10
     - border key ``kb``
   * - ``bsg_ks``
     - 2 x 10
     - shadow key ``ks``
   * - ``bsg_present``
     - 2
     - layer present on this line, [0] for lane 0 and [1] for lane 1
   * - ``bsg_tag``
     - 2
     - frame tag of the line being output {valid, buffer bit}

Interpolator outputs
~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``interp`` output, per pair
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``w_layer``
     - 2 x 32
     - W32 of the layer at the even and odd sample
   * - ``w_shadow``
     - 2 x 32
     - W32 of the shadow plane at the even and odd sample

Lane interfaces
~~~~~~~~~~~~~~~

Each lane (``lane`` parameter 0 or 1, ``NCH`` = 3 or 1 channels) takes the
eight items of its pixel: ``item_k`` (8 x 11), ``item_d`` (8 x 23, after
shadow placement), ``item_placed`` (8 x 1, set for a placed shadow) and
``item_f`` (8 x NCH x 18 signed), and produces ``fill`` (NCH x 10 codes) and
``key`` (10-bit code). The sort, antialiasing and blend are separate
modules, ``depth_sort``, ``aa_lane`` and ``blend_lane``, and ``item_form``
computes the items from the BSG, interpolator, settings and gradient table.
