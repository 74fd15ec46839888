Pixel Lanes
===========

The core composites each pixel pair in two lanes. Lane 0 composites Y0, Cb
and Cr with the even pixel's keys, order and coverage, and lane 1 composites
Y1 with the odd pixel's. A lane is a chain of four units: ``item_form`` forms
the eight items of the pixel and places the shadows, ``depth_sort`` orders
them front to back,
``aa_lane`` computes the coverage shares of the seven adjacent pairs, and
``blend_lane`` composites the sorted items over the background. Every unit
runs on ``clk_core``, takes one pixel per cycle and never stalls. The
arithmetic is the specification's, bit for bit.

Pipeline
--------

Each unit has a fixed latency, given as ``LATENCY`` in its module and counted
from its inputs to its registered outputs. The latencies are also constants
of ``dve_pkg``, and elaboration stops when a unit's ``LATENCY`` differs from
its constant. ``aa_lane`` runs beside the blend:
it takes the sorted depths and item indices from ``depth_sort`` and delivers
``aa_e`` to ``blend_lane`` 5 cycles after the sorted keys and fills, which is
when the blend needs the first share. The three connections are direct, with
no delay line between the units.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Parameter
     - Latency (cycles)
     - Multipliers, lane 0
     - Multipliers, lane 1
   * - ``item_form``
     - ``LANE`` (0 or 1)
     - 5
     - 36
     - 12
   * - ``depth_sort``
     - ``NCH`` (3 or 1)
     - 7
     - 0
     - 0
   * - ``aa_lane``
     - none
     - 5
     - 7
     - 7
   * - ``blend_lane``
     - ``NCH`` (3 or 1)
     - 25
     - 40
     - 22

``core_lane`` registers the BSG and interpolator buses twice before
``item_form``, once in an intermediate stage and once in its input
register, because the BSGs lie in the four quadrants of the device and
lane 1 lies in the lower middle. A pixel at the inputs of ``core_lane``
therefore leaves ``blend_lane`` 39 cycles later (2 + 5 + 7 + 25), the lane's
``LATENCY``. Each lane also keeps its own copy of the settings that it
reads (the border and shadow enables and colours of its channels, and the
background). Only ``item_form`` and ``aa_lane`` hold state that outlives
their latency, their copies of the gradient table. Both follow the
broadcast of the frame setup and need no reset.

Item formation
--------------

``item_form`` takes the keys and video of its pixel from the four BSGs and
the layer and shadow planes from the four interpolators. A key is forced to
zero when the layer is not present on the line (``bsg_present``), and the
border and shadow keys also when their enables are clear. The layer key
``KL`` is the expanded maximum of the video and border key codes, which
equals the maximum of the expanded keys because the expansion is monotonic.

Fills are premultiplied here, before the sort, so the sort carries one
18-bit fill per channel instead of the factors. A layer fill takes two
products per channel, ``e(kg) * V'`` and ``(KL - e(kg)) * Bc'``, and a shadow
fill one, ``KS * Sc'``. The sum is rounded to ``F18`` as ``(F >>> 4) +
F[3]``, which equals ``(F + 8) >>> 4``. The depth is ``d = 0`` for a zero
key and otherwise ``W32 >>> 8`` with values below 1 raised to 1.

Shadow placement
~~~~~~~~~~~~~~~~

The placement of the specification's section Shadow placement takes the
depths of the first stage and four more stages, two more than the fills,
so ``item_form`` has a latency of 5 and its keys and fills wait two cycles
for the depths. ``core_lane`` and ``LANE_LATENCY`` take the two cycles, and
the core's delay to the formatter (``PAD``) gives them up, so the delay
from input to output is unchanged.

.. list-table:: Placement stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - item depths ``d`` and keys
   * - 2
     - six layer pair differences, their magnitudes and whether each pair
       is in reach, sixteen differences ``d_i - d_s`` of every layer with
       every shadow, the key eighths ``q`` and ``a`` and the products
       ``q_i * q_j`` and ``3 * q_i * q_j`` of the six pairs
   * - 3
     - the rearmost layer in reach and its depth ``F``, the share class
       ``E`` of all 22 lines, and for each shadow its front and rear layer,
       whether they are in reach, and the key terms of that pair
   * - 4
     - for each shadow ``E(f, r)`` and ``E(f, s)`` selected by the front
       and rear layer, the rear layer's weight ``q_r * q_f * E(f, r)`` from
       the pair's product or its triple, and ``8 * a_f + q_f * E(f, s)``
   * - 5
     - the second of these times ``q_s`` and the compare, the shadow's
       depth and ``item_placed``

A pair is in reach when ``|d_i - d_j| < 2^n`` with ``n = Ge - 12``, or ``n
= 0`` for ``Ge`` up to 12. Each pair holds a 24-bit mask with bits ``n``
and above set. The difference is in reach when all its masked bits equal
its sign and it is not ``-2^n`` (negative with no bit below ``n``
set). The rearmost layer in reach is found from the signs of the six
differences, with the same tie rule as the sort, so exactly one layer is
selected and ``F`` is an AND-OR of the four depths. The front and rear
layer of each shadow come from the same six signs and the signs of the
shadow's four differences with the layers, as one-hot selects.

The share class takes three bits of the difference magnitude through a
16:1 multiplexer on ``Ge``, the line's mask test for ``x * 2^12 >= 2^Ge``
and a table of the three bits and ``Gm[15]``. A pair's magnitude comes
from a second subtractor of 16 bits in the opposite order, because the
low 16 bits are all that the class reads and a pair in reach never fails
the mask test. A layer's difference with a shadow is used only where the
layer is the front layer, so it is never negative there. The products of
the comparison have factors of at most four bits (0 to 8) and are written
as shifts and adds, so synthesis puts none of them in a multiplier.

The masks, the never bits, the exponents and ``Gm[15]`` come from the
gradient table broadcast (section Gradient table). ``item_form`` registers
the broadcast as ``aa_lane`` does, inverted in lane 1, forms the mask once
from the broadcast exponent, and loads the entries of its six layer pairs
and of the sixteen pairs of a layer and a shadow when the registered
address equals their table index.

.. list-table:: Gradient entries of the placement
   :header-rows: 1

   * - Entries
     - Items
     - Table index
   * - layer pairs 0, 1, 2
     - (0,1), (0,2), (0,3)
     - 0, 1, 2
   * - layer pairs 3, 4
     - (1,2), (1,3)
     - 7, 8
   * - layer pair 5
     - (2,3)
     - 13
   * - layer ``i`` and shadow ``s`` (item ``4 + s``)
     - (0, 4 to 7), (1, 4 to 7), (2, 4 to 7), (3, 4 to 7)
     - ``3 + s``, ``9 + s``, ``14 + s``, ``18 + s``

The placement takes 22 subtractors of 24 bits and six of 16 bits, 22
three-bit windows on ``Ge`` with their share-class tables, 16 mask tests,
and for each shadow two one-hot selects, three products of four-bit
factors and one compare a lane, and no multiplier (the 36 and 12
``MULT18X18D`` of the table are the premultiplication). The two cycles of
delay that it adds to the keys, fills and depths take most of its
flip-flops. The share classes and weights cost about 1,180 LUT4 a lane more
than the rule by octaves, and 77 and 73 ``CCU2C`` fewer. Each window is a
shift of 16 bits by a six-bit exponent, which the flow maps onto LUT4s
without the wide multiplexers, but the count was not broken down by part.

.. list-table:: ``item_form`` synthesized alone
   :header-rows: 1

   * - Lane
     - Placement
     - LUT4
     - ``CCU2C``
     - Flip-flops
   * - 0
     - pair in reach only, latency 3
     - 920
     - 748
     - 1,902
   * - 0
     - octaves and front key, latency 5
     - 2,133
     - 1,083
     - 4,198
   * - 1
     - pair in reach only, latency 3
     - 912
     - 516
     - 1,374
   * - 1
     - octaves and front key, latency 5
     - 2,125
     - 847
     - 3,094
   * - 0
     - share classes and weights, latency 5
     - 3,310
     - 1,006
     - 4,741
   * - 1
     - share classes and weights, latency 5
     - 3,314
     - 774
     - 3,637

Out of context at 100 MHz, lane 0 with the share classes and weights
routes at 104.9, 98.6 and 105.1 MHz on seeds 1 to 3, against 114.7, 113.6
and 115.3 MHz with the rule by octaves and 105.6, 109.9 and 101.9 MHz with
the pair in reach only. Its slowest paths are the weight compare of stage 5
on seeds 1 and 3 and the reach test of stage 2 on seed 2, where 7.4 of the
10.1 ns are routing. The core clock is 74.25 MHz. For the rule by octaves,
the slowest paths were the compares of stage 4 and the reach test of stage
2, and shorter pipelines missed 100 MHz. At a latency of 3 the whole decision in the last
stage reached 76.8 MHz (seed 1). At a latency of 4 the encoders behind the
subtractors of stage 2 reached 91.2 to 96.4 MHz, and the compares, the
selection of the front layer and the depth multiplexer in one stage 91.1
to 99.3 MHz (seeds 1 to 3).

Depth sort
----------

The network is Batcher's odd-even merge sort for eight inputs. Each
compare-exchange element places the larger key ``{d, 7 - index}`` on the
lower slot, so slot 0 holds the nearest item and ties go to the lower item
index.

.. list-table:: Compare-exchange elements
   :header-rows: 1

   * - Level
     - Slot pairs
   * - 1
     - (0,1) (2,3) (4,5) (6,7)
   * - 2
     - (0,2) (1,3) (4,6) (5,7)
   * - 3
     - (1,2) (5,6)
   * - 4
     - (0,4) (1,5) (2,6) (3,7)
   * - 5
     - (2,4) (3,5)
   * - 6
     - (1,2) (3,4) (5,6)

The payload of an item (``K``, ``F18`` and the placed flag, 66 bits in lane
0 and 30 in lane 1) travels through the network with its key instead of
through a crossbar after it. Each element then costs one 2:1 multiplexer per payload bit on
each output, which comes to 4.75 multiplexers per slot bit over the network,
against an 8:1 multiplexer per slot bit for the crossbar. Synthesis maps the
8:1 multiplexer onto LUT4s without the slice multiplexers, and a crossbar
version of lane 0 came to 4,615 LUTs against 4,059 for the carried payload.
Every path also stays inside one compare-exchange element of one level, and
no select net fans out to a 520-input crossbar. Each level is registered.

The payloads run one cycle behind the keys. Each element registers its
exchange decision beside the level's keys, and the payload multiplexers of
the next cycle take their select from that register, so a comparison drives
only the 26 key multiplexers of its slot and every payload path starts at a
register. The sorted keys wait one cycle at the output to meet their
payloads, and the sort takes 7 cycles.

The network depends on the flow's ``-nowidelut``. With wide LUTs enabled,
synthesis folds part of every comparison into each payload multiplexer, and
lane 0 grows to about 9,900 LUTs.

Intersection antialiasing
-------------------------

``aa_lane`` works on the seven adjacent slot pairs. The depth difference is
saturated to 17 bits. The test for a zero key looks at the back slot's
depth alone, because ``d = 0`` exactly when ``K = 0`` and the back slot of a
pair is zero whenever the front slot is. A pair with a placed shadow in
either slot gets no share, by the same gate. The gradient table entry is read by the unordered
pair of item indices and multiplied on one MULT18X18D (``dd * Gm``, 17 by
17 bits unsigned). The right shift by ``Ge`` is split over two registers. The
first keeps a 16-bit window of the product at ``8 * Ge[5:3]`` and whether
any bit above the window is set, and the second takes ``t`` and the
saturation from the window by ``Ge[2:0]``. The share ``e_j`` is exact for
every value of ``grad_t``, including ``Ge`` up to 63.

Gradient table
~~~~~~~~~~~~~~

The gradient table ``grad`` of the frame setup holds the 28 unordered item
pairs in this order, and the broadcast address ``grad_addr`` counts in it.

.. list-table:: Gradient table index
   :header-rows: 1

   * - First item ``p``
     - Index of pair ``(p, q)``, ``q > p``
   * - 0
     - ``q - 1`` (0 to 6)
   * - 1
     - ``q + 5`` (7 to 12)
   * - 2
     - ``q + 10`` (13 to 17)
   * - 3
     - ``q + 14`` (18 to 21)
   * - 4
     - ``q + 17`` (22 to 24)
   * - 5
     - ``q + 19`` (25, 26)
   * - 6
     - ``q + 20`` (27)

In general the index is ``p * (15 - p) / 2 + q - p - 1``, so (0,1) is 0, (0,7)
is 6, (1,2) is 7 and (6,7) is 27.

Each pair reads its own copy of the table in distributed RAM, seven copies
of 32 words of 24 bits. The frame setup broadcasts the table to both lanes
one entry a cycle: a free-running counter in the frame setup selects entry
``grad_addr`` of ``grad`` and registers it as ``grad_data``, the core top
level registers the pair once for each lane (``grad_even_copy`` and
``grad_odd_copy``), each lane registers it once more, and every copy of the
lane writes it at that address. ``item_form`` loads its 22 entries from
the same lane register at the same edge. A change of ``grad`` is
therefore in use for every pair 32 cycles later. The broadcast takes 29
wires to each lane in place of the 672 of the whole table. Lane 1 also
keeps its register inverted and inverts it back at the table, and its
placement masks are decoded from the inverted register. With a kept copy
for each lane this is no longer needed to keep the two lanes' registers
apart. The table must not change within 32 cycles of an active pixel,
which the frame setup meets because it rewrites the table only between
``SETUP_LINE`` and the first active line. The frame setup leaves reset one
cycle after ``rst_core``, and the copies follow ``grad`` 33 cycles after
``rst_core`` is released.

Blend
-----

``blend_lane`` takes the sorted keys and fills and the seven shares. The
transmittance chain runs two cycles a step, a multiplier and a rounding
register, and ``T(j)`` is ready at cycle ``2j - 1``. ``T1 = 64 * (1024 -
K0)`` needs no multiplier because ``T0 = 65536``, and for the same reason
``v_0 = 2 * u_0``. The products of the 5-bit share in ``u_j`` and ``z_j``
are formed with shifts and adds.

The fills of slot ``j`` wait beside the chain for ``7 + 2j`` cycles, until
the weight of the slot is ready, and its weighted fills are then added to a
running sum that moves down the chain with them. The fill delays are
circular buffers of 16 words in distributed RAM, with registers in front for
delays beyond 16, because as registers they would take about 6,000
flip-flops in lane 0. The output offset and the rounding constant enter with
the first product, so the last stage only shifts and clamps.

.. list-table:: Blend schedule, in cycles after ``slot_k`` and ``slot_f``
   :header-rows: 1

   * - Quantity
     - Ready at
   * - ``T(j)``, ``j`` = 1 to 8
     - ``2j - 1``
   * - ``aa_e``
     - 5
   * - ``u_j``
     - 6
   * - ``z_j``
     - ``2j + 7``
   * - ``v_j``, ``j`` = 1 to 6
     - ``2j + 6``
   * - ``W(j)``
     - ``2j + 7``
   * - running sum after slot ``j``
     - ``2j + 9``
   * - sum with background
     - 24
   * - ``fill``, ``key``
     - 25

With ``e_j`` of at most 16, ``v_j`` is at most half of ``T(j)`` and ``z(j-1)``
at most half of ``T(j-1) - T(j)`` (rounded up), so ``T(j) - v_j + z(j-1)``
lies in 0 to 65,536 and the clamp of the weight never acts. A testbench
cannot reach it and coverage of its two branches is not expected.

Multipliers
-----------

Every multiplier is one MULT18X18D with registered operands and a registered
product, and no operand exceeds 18 bits.

.. list-table:: Multipliers per lane
   :header-rows: 1

   * - Product
     - Operands
     - Count, lane 0
     - Count, lane 1
   * - ``e(kg) * V'``
     - 11 bits unsigned, 11 bits signed
     - 12
     - 4
   * - ``(KL - e(kg)) * Bc'``
     - 11 bits unsigned, 11 bits signed
     - 12
     - 4
   * - ``KS * Sc'``
     - 11 bits unsigned, 11 bits signed
     - 12
     - 4
   * - ``dd * Gm``
     - 17 bits unsigned, 17 bits unsigned
     - 7
     - 7
   * - ``T(j) * (1024 - Kj)``, ``j`` = 1 to 7
     - 17 bits unsigned, 11 bits unsigned
     - 7
     - 7
   * - ``T(j) * u_j``, ``j`` = 1 to 6
     - 17 bits unsigned, 15 bits unsigned
     - 6
     - 6
   * - ``W(j) * F18j``
     - 17 bits unsigned, 18 bits signed
     - 24
     - 8
   * - ``T8 * BG'``
     - 17 bits unsigned, 11 bits signed
     - 3
     - 1
   * - Total
     -
     - 83
     - 41

The premultiplication takes four layers times two products plus four
shadows times one, 12 per channel. The blend proper takes 7 chain products,
6 attenuated overlaps and, per channel, 8 weighted fills and one background
product, which is 40 in lane 0 and 22 in lane 1. A count of 77 and 35 for
premultiplication and blend arises when ``v_0`` is given a multiplier, which
the constant ``T0`` makes unnecessary. The key code ``876 * KO`` is formed as
``896 * KO - 20 * KO`` in LUTs. The two lanes take 124 multipliers. Note
that lane 0 alone needs 83, more than the 52 of one multiplier row.

Ports
-----

All lane units are clocked by ``clk_core``. Every input is sampled and every
output changes on its rising edge. Per-item and per-slot arrays are indexed
by item or slot, and per-channel arrays by channel (0 luma, 1 Cb, 2 Cr).

.. list-table:: ``item_form`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``grad_addr``, ``grad_data``
     - in
     - 5, ``grad_t``
     - gradient table broadcast, for the six layer pairs
   * - ``bsg_kv``
     - in
     - [4][2][10]
     - processed layer key ``kg`` per layer, even and odd pixel
   * - ``bsg_kb``
     - in
     - [4][2][10]
     - border key ``kb``
   * - ``bsg_ks``
     - in
     - [4][2][10]
     - shadow key ``ks``
   * - ``bsg_video``
     - in
     - [4][40]
     - {Cr, Y1, Cb, Y0} per layer
   * - ``bsg_present``
     - in
     - [4]
     - layer present on the line
   * - ``w_layer``
     - in
     - [4][2][32]
     - layer plane ``W32``, even and odd pixel
   * - ``w_shadow``
     - in
     - [4][2][32]
     - shadow plane ``W32``, even and odd pixel
   * - ``cfg_layer``
     - in
     - ``layer_cfg_t`` [4]
     - border and shadow enables and colours
   * - ``item_k``
     - out
     - [8][11]
     - item key ``K``, 0 to 1024
   * - ``item_d``
     - out
     - [8][23]
     - item depth ``d`` after shadow placement
   * - ``item_placed``
     - out
     - [8]
     - placed shadow, always clear for items 0 to 3
   * - ``item_f``
     - out
     - [8][NCH][18]
     - item fill ``F18``, signed

.. list-table:: ``depth_sort`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``item_k``, ``item_d``, ``item_placed``, ``item_f``
     - in
     - as ``item_form``
     - items in item order
   * - ``slot_k``
     - out
     - [8][11]
     - key of slot ``j``, slot 0 the front
   * - ``slot_d``
     - out
     - [8][23]
     - depth of slot ``j``
   * - ``slot_item``
     - out
     - [8][3]
     - item index of slot ``j``
   * - ``slot_placed``
     - out
     - [8]
     - slot ``j`` holds a placed shadow
   * - ``slot_f``
     - out
     - [8][NCH][18]
     - fill of slot ``j``, signed

.. list-table:: ``aa_lane`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``grad_addr``
     - in
     - 5
     - pair index of the broadcast entry, 0 to 27
   * - ``grad_data``
     - in
     - ``grad_t``
     - broadcast entry of the gradient table
   * - ``slot_d``, ``slot_item``, ``slot_placed``
     - in
     - as ``depth_sort``
     - sorted depths, item indices and placed shadows
   * - ``aa_e``
     - out
     - [7][5]
     - share ``e_j`` of pair ``j``, ``j + 1``, 0 to 16

.. list-table:: ``blend_lane`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cfg_global``
     - in
     - ``global_cfg_t``
     - background colour
   * - ``slot_k``, ``slot_f``
     - in
     - as ``depth_sort``
     - sorted keys and fills
   * - ``aa_e``
     - in
     - [7][5]
     - shares, 5 cycles after ``slot_k``
   * - ``fill``
     - out
     - [NCH][10]
     - fill codes
   * - ``key``
     - out
     - 10
     - key code

The settings inputs (``cfg_layer``, ``cfg_global``) and ``grad`` must be
steady while active pixels are in the lane, which holds because they change
only at ``SETUP_LINE``. ``core_lane`` passes its own copies of the settings
to ``item_form`` and ``blend_lane``, with the fields that the lane does not
read set to zero.
