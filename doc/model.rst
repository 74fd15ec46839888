Reference Model
===============

The reference model is a C++17 library (``libdvemodel.a``) that computes the
combiner's fill and key codes and the words of its link and output lines,
integer for integer as the RTL must. It has no state between calls. The
top-level testbench takes its expected output from ``composite_frame`` and
``format_line``, and each stage function can be called alone to check one
core module. The arithmetic is that of the *DVE Depth Combiner
Specification*, and the names follow it.

Structure
---------

The library is built by ``make -C model`` into ``build/model``, or into the
folder given by ``O=``, with ``g++ -std=c++17 -O2 -Wall -Wextra -Werror``. It
has one header, ``dve_model.h``, in namespace ``dve``.

.. list-table:: Sources
   :header-rows: 1

   * - Source
     - Contents
   * - ``arith.cpp``
     - key arithmetic, plane and depth, item formation, gradient entry,
       shadow placement, sort, antialiasing share and blend of one pixel
   * - ``setup.cpp``
     - applied register settings and the frame setup
   * - ``composite.cpp``
     - the frame composite
   * - ``format.cpp``
     - raster parameters, CRCs, timing reference and line number words,
       output bus lines, link words and lines
   * - ``align.cpp``
     - output timing: 0H, the wait from the reference frame start to a new
       raster, the step of a full load and the reference alignment

Settings enter through ``Config`` and ``LayerCfg`` as plain integers.
``applied_settings`` gives them the meaning of their registers: every field
is masked to its register width, and border width and softness are limited
to 4, ``dx`` to -64 to +64 and ``dy`` to 0 to 16. The frame setup and the
composite apply it themselves.

Stage functions
---------------

Each function implements one step of the specification and is named after
the RTL unit or signal that computes it.

.. list-table:: Stage functions
   :header-rows: 1

   * - Function
     - Implements
   * - ``key_gain``
     - key processor, ``kg`` from the link key, clip and gain
   * - ``key_expand``, ``ring_expand``
     - expanded key ``e(k)`` and the 10-bit code of a 9-bit ring key
   * - ``border_key``
     - ``kb`` from the 9-bit square maximum
   * - ``shadow_scale``
     - per-frame scale ``Mi`` from density and softness
   * - ``shadow_key``
     - ``ks`` from the box sum ``Bx`` (shift by 3, scale, round, limit)
   * - ``plane_w32``
     - ``W32(x, y)`` modulo 2^32, slopes taken as 24-bit signed
   * - ``item_depth``
     - item depth ``d``, zero for a zero key
   * - ``layer_item``, ``shadow_item``
     - item key, ``F18`` per channel and depth
   * - ``isqrt64``, ``grad_entry``
     - floor square root and the gradient table entry ``{never, Gm, Ge}``
   * - ``frame_setup``
     - ``SH``, ``DELTA``, ``M`` and the 8 x 8 gradient table
   * - ``in_reach``, ``share_class``, ``place_shadows``
     - whether two layers are in reach, the share class of a line, and the
       shadow placement of one pixel from its depths and keys (depths after
       placement and the placed shadows)
   * - ``depth_sort``
     - the 19-element odd-even merge network on ``{d, 7 - index}``
   * - ``aa_share``
     - ``e_j`` of one adjacent pair
   * - ``blend_pixel``
     - sort, antialiasing shares, transmittance chain, weights, sums and the
       output codes of one lane
   * - ``format_line``
     - one line of the fill or key bus
   * - ``link_line``, ``link_word``, ``header_payload``, ``header_word``
     - one link line, one link word with its parity, and the header packet
   * - ``crc18_step``, ``crc16_ccitt``
     - line CRC over one 10-bit word, and the header CRC

The sort runs the hardware's compare-exchange network rather than a library
sort. Its key is unique, so any correct sort gives the same order, and the
network keeps the model close to ``depth_sort``.

``blend_pixel`` takes the eight items in item order (layers 0 to 3, then
their shadows) with their depths after placement, the placed shadows and the
frame's gradient table, and does everything that the lane does after item
formation. The placed shadows default to none, which is the blend of items
that need no placement. Channel 0 is luma with offset 64 and
channels 1 and 2 are Cb and Cr with offset 512. Lane 1 passes ``nch`` = 1.

Frame setup
~~~~~~~~~~~

A layer is present in the frame when it is enabled and its coefficients are
valid. For a layer that is not present, ``delta`` and ``m`` are zero, and every
gradient table entry that involves it or its shadow is ``never``, because its
antialiasing pairs are absent. Diagonal entries and the entries of a layer
with its own shadow are ``never``. A shadow item uses its layer's slopes, so
the entries of (layer i, layer j), (layer i, shadow j), (shadow i, layer j)
and (shadow i, shadow j) are equal.

Frame composite
---------------

``composite_frame`` walks one frame of the active picture, line ``y = LN -
V_FIRST`` from 0 to ``V_LAST - V_FIRST`` and sample ``x`` from 0 to 1919,
which is the order in which pixels leave the output formatter.

Before the first line, every present layer's keys are passed through the key
processor and kept as two planes: ``kg`` and the 9-bit ring key ``kg >> 1``.
Both are zero on a line that is invalid (``LayerLine.valid`` false) or
missing from ``LayerFrame.lines``. Only active lines enter the planes, as
only they enter the key line ring. Lines above and below the active picture,
the header line among them, are outside both planes, so every window reads
them as zero, as it does samples left of 0 and right of 1919.

An invalid line that was started (``LayerLine.started`` true) keeps its ring
key in the first ``LayerLine.pairs`` pair columns, and zero after them. It
counts only as row ``y + 4`` of output line ``y``, the lowest row of a
border of width 4 or of a shadow with ``dy = 0`` and softness 4, and reads
as zero in every other row. Row ``y + 4`` counts only when line ``y + 3`` is
valid, whether line ``y + 4`` is valid or only started. ``started`` is false
and ``pairs`` is 960 by default, so a line marked only as invalid reads as
zero in every window. The testbench marks a line with an injected error as
started, and the lines after a link drop as not started.

For each output line and each layer present on that line, two key lines are
formed:

1. Border. The maximum over rows ``y - r`` to ``y + r`` is taken per column,
   then over columns ``x - r`` to ``x + r``, and expanded to ``kb``. The
   square maximum is separable, so this equals the specification's square.
2. Shadow. The column sums ``S(u)`` over rows ``y - dy - s`` to ``y - dy +
   s`` are scaled by ``R(h)`` and accumulated into a prefix sum along the
   line. ``Bx`` at ``x`` is the difference of the prefix sum across columns
   ``x - dx - s`` to ``x - dx + s``, clipped to the picture. Every term is a
   non-negative integer, so the prefix difference is exact.

Each pair column ``p`` then gives two lane calls. Lane 0 forms its items at
``x = 2p`` with luma ``Y[2p]``, ``Cb = C[2p]`` and ``Cr = C[2p + 1]``, and
lane 1 at ``x = 2p + 1`` with luma ``Y[2p + 1]``. The layer depth is
``W32(x, y)`` and the shadow depth is ``W32(x, y) + DELTA_i``, both modulo
2^32. A layer that is not present on the line gives zero items for itself and
its shadow. ``place_shadows`` moves the shadows that split a pair of layers
in reach, where the specification's rule keeps the pair together, before
the lane's blend. The output line receives ``Y``, ``C`` (Cb at even samples, Cr at
odd) and the key code at each sample.

A present layer's own key is ``kg`` at full precision, which is what the
hardware rebuilds from the ring key and the two key LSBs in the video store.

A full 1080p frame with four layers, border width 4 and softness 4 takes
about one to one and a half seconds on one core.

Line formats
------------

``format_line`` gives the 20-bit words ``{luma, chroma}`` of one output raster
line of ``h_total`` samples. Active samples come from the composited line on
lines ``V_FIRST`` to ``V_LAST``, and blanking (0x040, 0x200) fills every other
sample. EAV, line number, CRC and SAV words of the next line are placed at
1920 to 1927 and at the last four samples, and the CRC of each channel covers
samples 0 to 1925 after they are placed. ``link_line`` keeps the link's own
layout, whose timing words carry the line's own number and V.

``link_line`` gives the 32-bit link words of one line in the same way. On
``HEADER_LINE`` the nine header words occupy samples 0 to 8 when a header is
given, and the training burst is written at 1928 to 1943 after the parity of
the other words is set. The line CRC of each field covers the header words
on that line. A line with no data (a null pointer) is sent as blanking.

The line CRC register shifts right, with the incoming bit XORed into bit 0
and the feedback mask 0x23000, so bit ``n`` of the register is ``C(n)`` of
the CRC words.

Reference alignment
-------------------

``RefAlign`` follows the output timing's measurement and decisions one
detected H at a time, as the specification (section Delay) and the output
chapter (Reference Alignment) give them. Each call of ``h`` takes ``D`` in
half samples of the pin raster, the pin line of the H, whether it is the
reference frame start, and ``REF_PHASE``. It updates the block, rounds the
last block result (``last``), updates the misalignment and returns the
decision of a frame start: a full load, a line count load, a cleared
misalignment or none. The caller reports the load itself with ``load``, and
a format change and a lost reference with ``format_change`` and ``lost``,
because their timing belongs to the rasters, and ``pin_step`` when the pin
raster steps onto the new raster a line after the load. The state that the
RTL holds
(the block, its result, ``misaligned``, ``loaded`` and the pending load) can
be read back, and the alignment bench compares it with ``out_timing`` after
every H.

``full_load_step`` gives the step of a full load from the sample that the
old raster would send when the new raster begins its SAV before line 1: the
SAV that the step lands on and the length of the line that ends with it, as
the specification's table Step of a full load gives them.

Precision notes
---------------

The scaled box sum ``Bt * M`` reaches 2,145,495,080, just below 2^31, and
the channel sum of the blend needs 36 bits with its sign, so both are held
in 64 bits, as are ``g2`` (at most 49 bits) and ``dd * Gm`` (34 bits). Right
shifts of signed values are arithmetic, as the specification's ``>>>``.

The plane and the shadow plane wrap modulo 2^32, as the interpolator's
32-bit accumulators do. A layer whose ``W32`` is already below ``-2^31 +
|DELTA_i|`` would therefore place its shadow near the front. This cannot
happen for a non-negative ``W32``, because ``|DELTA_i|`` stays below 2^30.

The shadow scale uses the constants ``Q(h) = round(2^40 / (160965 * h))``
(6830750, 2276917, 1366150, 975821, 758972).

``DELTA_i`` is saturated to 32-bit signed as the specification asks,
although the largest bias and offset give only about 2^29.4.

A border enabled with width 0 is not an identity. For an even ``kg`` of 512
or more, ``ring_expand(kg >> 1)`` is ``kg + 1``, so ``KL`` exceeds ``e(kg)``
by one and the border colour contributes 1/1024 of the pixel. The model
follows the specification here.
