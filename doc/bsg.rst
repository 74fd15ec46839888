Border and Shadow Generator
===========================

Each layer has its own border and shadow generator (``bsg``). It takes the
layer's link FIFO stream, processes the key, stores the key in the key line
ring and the video in the video store, and delivers for every pair of the
core raster the layer's video, its key ``kg``, the border key ``kb`` and the
shadow key ``ks``. It runs on ``clk_core``, takes one pair per cycle and never
stalls. The arithmetic is that of the specification, sections Keys, Border
and Shadow, bit for bit.

The write side follows the link. The read side follows the core raster and
reads every ring line once per cycle at the lead column, 34 pairs ahead of
the output column. The vertical sums, the dilation maximum and the layer's
own key all come from that one read. The video store is read at the output
column.

Write side
----------

Entries are taken from ``lk_*`` in the cycle they are presented and pass a
register, the key processor and a further register before they are written.
Header words and the entries of the header line are ignored, so the header
line never changes a slot. A pixel pair is written only while ``lk_up`` is
high.

The key processor computes ``kg`` for both pixels of a pair with one
MULT18X18D each, in signed mode with the difference ``k - clip`` and the gain
as 18-bit operands. Pair column ``p`` of line ``n`` is written into ring slot
``n mod 26`` at address ``p`` as {``kg_odd >> 1``, ``kg_even >> 1``} and into
video store slot ``n mod 6`` as {Cr, Y1, Cb, Y0, ``kg_odd[0]``,
``kg_even[0]``}. Pairs beyond the 960th of a line are not written.

When ``lk_up`` falls before the line end, the rest of the ring line is
written with zeros, one pair a cycle from the first pair that was not
received, because the lowest row of a window reads a started line whatever
its end (see Validity of the lowest row). The video store line is left as it
is, since a line that is not valid is never shown.

Alignment window
~~~~~~~~~~~~~~~~

A line start of line ``n`` is expected when the core raster shows line ``n -
5`` at pair ``150 + LINK_LATENCY``. Pair 150 is the raster position of sample
0 of reference line ``n``, its first active sample 192 samples after its 0H,
because the core raster runs ``5 * H_TOTAL - 300`` samples behind the
reference. ``LINK_LATENCY`` is the link receiver's fixed
delay in core cycles from sample 0 of a nominally aligned link line to its
line-start entry at ``lk_*``. The arrival is compared with the raster in the
cycle the entry is presented, and a line whose start lies more than 256 pairs
(512 samples) from the expected position is outside the window.

A line outside the window, a line numbered outside ``V_FIRST`` to ``V_LAST``
and the header line are ignored entirely. Their pixels are not written and
their slots keep the previous line, so line ``n`` reads as not valid.

Slot table
~~~~~~~~~~

Each of the 26 ring slots has a valid bit, a start bit and the frame tag of
its line. The video store has no table of its own, because every line goes
to both memories on the same decision and the ring slot of output line ``k``
still holds line ``k`` while the store is read.

.. list-table:: Bits of a ring slot
   :header-rows: 1

   * - Event
     - Valid bit
     - Start bit
   * - line start in the window, ``lk_up`` high
     - set, tag taken from the entry
     - set
   * - line start in the window, ``lk_up`` low
     - cleared, tag taken from the entry
     - cleared
   * - line end with bit 0 clear
     - cleared
     - kept
   * - ``lk_up`` low before the line end
     - cleared, rest of the line discarded
     - kept, rest of the ring line written with zeros
   * - line start before the line end
     - previous line cleared
     - kept
   * - lead column 960 of lead line ``L``
     - slot ``(L' + 5) mod 26`` cleared, where ``L'`` is the next lead line
       (``L + 1``, or 1 after ``V_TOTAL``)
     - the same slot cleared
   * - start of core line ``V_LAST + 1``
     - all cleared
     - all cleared
   * - ``rst_core``
     - all cleared
     - all cleared

The start bit differs from the valid bit only on a line that was accepted and
then ended bad, lost the link or was followed by a line start without its
end. The link receiver always sends the line end or lowers ``lk_up`` first,
so the last case does not occur, and the BSG does not fill such a line.

The clear at lead column 960 frees the slot that the next line to arrive will
use, after the last lead line that needs its old contents has read its last
active column. Every line in the window arrives after that clear, so within a
frame a set valid bit belongs to the line that the slot index and the lead
line imply, and the line number need not be stored. The clear at ``V_LAST +
1`` removes the frame's lines once they are no longer needed. Without it, the
first output lines of the next frame, whose windows reach above ``V_FIRST``,
would find lines of the previous frame in slots that are freed only later in
the frame. The short raster, whose vertical blanking is shorter than the ring,
shows this on every frame.

For lead line ``L``, the slot of line ``L + 4`` takes part in a window when
its start bit is set and the slot of line ``L + 3`` has its valid bit set,
and every other slot when its valid bit is set. In every case the tag of
each slot tested must be valid and equal to ``frame_tag``. The slot vector
is sampled once for each lead line, at its first column, and held for the
whole line.

Memories
--------

Output line ``k`` reads lines ``k - 20`` (shadow offset 16 and half box 4
above) to ``k + 4`` (half box below), which is 25 lines. Line ``k + 5`` can
arrive before output line ``k`` ends, so the ring has 26 slots. A ring line of
960 pairs of two 9-bit keys is 17,280 bits and takes one DP16KD as 1024 x 18.

The video store holds output line ``k`` and the lines up to ``k + 5`` that
can arrive while it is read, so it has six slots of 960 words of 42 bits.
As 2048 x 9 blocks the 42 bits take five blocks side by side, and the six
slots of 1024 words take three banks of 2048 words, two slots to a bank.

.. list-table:: Memories of one BSG
   :header-rows: 1

   * - Memory
     - Organization
     - Primitives
   * - key line ring
     - 26 x 1024 x 18, one read and one write port each
     - 26 DP16KD
   * - video store
     - 6144 x 42 (slot in address bits 12:10)
     - 15 DP16KD (3 deep, 5 wide, 2048 x 9)
   * - shadow key window
     - 64 x 20, two read ports
     - 40 TRELLIS_DPR16X4
   * - border delay
     - 32 x 36
     - 18 TRELLIS_DPR16X4

A BSG uses 41 DP16KD and four MULT18X18D, two for the key processor and two
for the shadow scale. The unit estimate of 32 block RAMs and two multipliers a
generator holds neither the four-line video delay with a 16-line shadow reach
(26 + 15 = 41) nor the key gain (2 + 2 = 4).

Read side
---------

Lead column
~~~~~~~~~~~

The lead column is ``ras_pair + 34``. From pair ``H_TOTAL/2 - 34`` on it
wraps to column 0 of the next line, so columns 0 to 33 of line ``k`` are read
at the end of core line ``k - 1``. Every ring memory is read at the lead
column in every cycle. Columns 960 and above read as zero because their masks
are cleared, so no address beyond 959 needs to hold zero.

Windows
~~~~~~~

For lead line ``L`` the ring phase is ``(L + 5) mod 26``, and slot ``j`` holds
line ``L + 5 - a`` where ``a = (phase - j) mod 26`` is its age. Windows are
written by age and rotated into slot order with the phase:

.. list-table:: Windows by age
   :header-rows: 1

   * - Window
     - Ages
   * - shadow column
     - ``5 + dy - s`` to ``5 + dy + s``
   * - border
     - ``5 - r`` to ``5 + r``
   * - own key
     - 5

A window is never wider than nine ages, so slots ``j`` and ``j + 13`` are
never both selected. Each such pair is merged with an OR after masking, and
the sum and the maximum are taken over 13 values.

The shadow window is formed for every column from the vertical offset and
softness of that column, so the column can take them from the pixel whose
box it serves. It is rotated in two cycles per column. The border window
changes once a line and is rotated one slot a cycle in the line before it is
used. The vertical sum is a registered adder tree of four levels. The
dilation maximum keeps, from the top bit down, the candidates that have the
bit whenever one of them has it, two bits a cycle. The own key is the OR of
the masked slots.

Shadow
~~~~~~

The column sum ``S`` is normalized as ``N = S * R(h)`` with ``R(h) =
315 / h`` built from the factors 9 or 3, 5 and 7, three adders and no
multiplier. A running prefix sum of ``N`` modulo 2^21 over the sample stream
gives the box sum of the box centred on column ``v`` as ``P(v + s) - P(v - s -
1)``, taken from the last six prefix pairs. ``Bt = Bx >> 3`` is scaled by
``m_scale`` with one MULT18X18D per sample and rounded to the source key
``ks(v)``. The source keys of 65 pairs around the output column are held in a
LUT RAM window, and output pixel ``x`` reads the source key of column ``x -
dx``. The prefix sum runs through the blanking, where ``N`` is zero, so
columns outside the active picture add nothing.

The box is formed at its centre, with the softness of the centre column,
rather than at the output pixel. Wherever the column and the pixel that reads
it have the same softness, which the shipping image guarantees, the result is
the specification's box sum. The window needs two 20-bit reads a cycle, where
the four prefix reads at the box edges of the two output pixels would need
four 42-bit reads.

Border
~~~~~~

The dilation maximum and the own key of the lead column are delayed by 33
cycles in LUT RAM, which brings column ``p + 2`` to the stage where output
pair ``p`` forms its border. Five pairs, ten samples, feed a maximum over
samples ``x - r`` to ``x + r`` for each pixel. ``kb`` is the expanded
maximum when the border is enabled and zero otherwise.

Outputs
~~~~~~~

``bsg_video`` and ``bsg_kv`` are zero outside the active pairs and on lines
where the layer is not present. ``kv`` is the ring key with the low bit from
the video store. ``bsg_present`` and ``bsg_tag`` change with pair 0 of the
line and hold through the line. ``bsg_tag`` is the stored tag of the output
line when its slot is valid and {0, 0} otherwise.

The output registers are the source registers of the long routes to the
lanes. Lane 0 loads Y0, Cb, Cr and the even keys and lane 1 loads Y1 and
the odd keys, so these registers already belong to one lane each. The
present flag goes to both lanes and is held twice, as
``present_even_copy`` and ``present_odd_copy`` (``bsg_present`` [0] and
[1]).

The settings, ``m_scale`` and ``frame_tag`` are registered on entry into
``cfg_copy``, ``scale_copy`` and ``tag_copy``, and the generator works from
these copies. ``cfg_copy`` holds only the fields that the generator reads.
The copies add no latency to the pixel path, because the values change only
between frames.

The raster inputs are the same in all four generators, so synthesis merges
the logic that depends on them alone (the lead column, the line phases and
the store line) into one instance. The two read addresses are therefore
registered in each generator as kept copies: ``read_addr_copy`` in
``bsg_ring`` drives the 26 ring memories and ``store_raddr_copy`` the video
store.

Timing
------

Outputs for the raster position shown at the inputs in cycle ``t`` appear
in cycle ``t + LATENCY``, with ``LATENCY`` = 20.

.. list-table:: Read pipeline, cycles after the raster
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - lead column, shadow window rotation starts, line sample
   * - 2
     - ring address
   * - 3
     - ring data, masks
   * - 4
     - masked slot pairs
   * - 8
     - column sums
   * - 9
     - dilation maximum and own key
   * - 10
     - border window of the output pair (33-cycle delay)
   * - 11
     - normalized columns
   * - 13
     - prefix pair of the lead column
   * - 14
     - box sums of the pair two columns back
   * - 15
     - border maximum
   * - 16
     - source shadow keys
   * - 17
     - video store address, shadow window address
   * - 19
     - shadow key, video
   * - 20
     - outputs

Read while write
~~~~~~~~~~~~~~~~

The link line ``k + 4`` is the lowest line of output line ``k``'s windows,
and at late alignment it is still arriving when lead line ``k`` starts. The
latest line start in the window is at lead column ``440 + LINK_LATENCY`` of
lead line ``k - 1``. Pair ``c`` of the line is in the ring about 446 +
``LINK_LATENCY`` + ``c`` cycles into that lead line if the FIFO presents the
pairs without gaps, and lead line ``k`` reads it at cycle ``H_TOTAL/2 + c``.
A ring memory is therefore written on one port and read on the other in the
same cycle, always at different columns, and the FIFO may fall behind by up
to ``H_TOTAL/2 - 446 - LINK_LATENCY`` cycles (654 less the latency at
1080p59.94). The line start precedes the first lead line that samples its
slot by a similar margin.

At early alignment the earliest line start of line ``n`` is at lead column
``H_TOTAL/2 - 72 + LINK_LATENCY`` of lead line ``n - 6``, after that line's
last active column (959) and after the clear of slot ``n mod 26`` at column
960. The video store slot of line ``n`` last held line ``n - 6``, which is read
at core line ``n - 6`` up to pair 959 + 17. Its columns are rewritten at
least ``H_TOTAL/2 - 117 + LINK_LATENCY`` cycles after they were read.

Validity of the lowest row
~~~~~~~~~~~~~~~~~~~~~~~~~~

Line ``n`` is the lowest row of the windows of output line ``n - 4`` (border
width 4, or shadow ``dy = 0`` with softness 4). Its validity is known at its
line end entry. The link receiver writes the line end 1,929 samples after
the line start (link receiver chapter, FIFO), and the write pipeline adds
five cycles, so the end reaches the slot table about 969 cycles after the
line start entry was presented. For an alignment of ``a`` pairs the events
fall at these raster pairs, counted from the start of core line ``n - 5``:

.. list-table:: Events around line n
   :header-rows: 1

   * - Event
     - 1080p59.94
     - 1080p50
   * - line start entry of line ``n`` presented
     - ``150 + LINK_LATENCY + a``
     - ``150 + LINK_LATENCY + a``
   * - line end of line ``n`` in the slot table
     - ``1119 + LINK_LATENCY + a``
     - ``1119 + LINK_LATENCY + a``
   * - lead line ``n - 4`` samples the slots
     - 1066
     - 1286
   * - output line ``n - 4`` starts at the pins
     - 1250
     - 1470
   * - lead line ``n - 3`` samples the slots
     - 2166
     - 2606

The end comes after the sample of lead line ``n - 4`` for every alignment
above ``-53 - LINK_LATENCY`` pairs at 1080p59.94 and above ``167 -
LINK_LATENCY`` pairs at 1080p50. The nominal alignment at 1080p59.94 is among
them. Leaving the row out whenever its end is not yet known would drop line
``k + 4`` from output line ``k`` at those alignments for good lines too, so
the border and shadow would no longer be the specification's at the nominal
alignment.

The BSG therefore takes line ``k + 4`` into the windows of output line ``k``
when its start was accepted with ``lk_up`` high and line ``k + 3`` is valid,
whatever the end of line ``k + 4`` and at every alignment. The
specification (section Line validity) and the model state the same rule.
The end of line ``k + 3`` reaches the slot table at least ``H_TOTAL - 1413 -
LINK_LATENCY`` cycles before lead line ``k`` samples the slots (787 less the
latency at 1080p59.94 and 1227 less the latency at 1080p50, at the latest
alignment of +260 pairs), so its valid bit is final by then. The picture
depends neither on the alignment nor on the link latency.

A bad end or a loss of lock removes line ``n`` from output line ``n - 3`` on,
whose lead line samples the slots at least the same ``H_TOTAL - 1413 -
LINK_LATENCY`` cycles after the latest end. Output line ``n - 3`` also drops
line ``n + 1``, even when that line is good, because the line above it is
not valid. In a run of bad lines from ``n`` on, every line after the first
lies below a bad line, so only output line ``n - 4`` takes a bad line into
its windows. At 1080p59.94 with lines 500 to 503 failing their CRC, a border
of width 4 and corrupt keys of 1023, the full-width border stripe appears on
output line 496 alone. With the start bit alone it would also appear on
output lines 497 to 499, the last of which leaves the pins about three lines
after the bad end of line 500 reached the BSG.

The start bits, the zero fill and the test of the line above cost about 110
LUTs and 38 flip-flops a BSG in unit synthesis, of which the test of the line
above takes 34 LUTs. The latency and the block RAMs are unchanged.

A line cut off by a loss of lock keeps the pairs that were received, and its
other columns read as zero once the fill has written them. The fill starts
when ``lk_up`` falls, which the link receiver's loss-of-clock detection
brings within about 1 µs (74 core cycles) of the clock stopping, and it
writes one pair a cycle. It therefore stays ahead of the lead line, which reads the
line at least ``654 - LINK_LATENCY`` cycles behind its write (section Read
while write), and no column of the line that last used the slot is read.

Layer drop after a bad line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lost or corrupt link drops its layer from the next line by line number.
After a bad line ``n`` the layer and its shadow are absent from output line
``n`` on, and no window of output line ``n - 3`` or below reads line ``n``.
Output line ``n - 4`` lies above line ``n`` in the picture and still takes
line ``n`` as its lowest row.

Output line ``n - 4`` can therefore leave the pins after the bad end has
reached the BSG. It starts at the pins ``351 - LINK_LATENCY
- a`` cycles after the end at 1080p50 and ``131 - LINK_LATENCY - a`` cycles
after it at 1080p59.94. At 1080p50 this is positive at every alignment in
the window (``91 - LINK_LATENCY`` at +260 pairs), and at 1080p59.94 at every
alignment below ``131 - LINK_LATENCY`` pairs, the nominal alignment among
them. In those cases output line ``n - 4`` leaves the pins after the fault
is known and still shows line ``n`` in its border or shadow.

For no output line to leave the pins with a bad line in its windows, lead
line ``k`` would have to sample the slots after the
end of line ``k + 4`` at every alignment, which is after pair ``1379 +
LINK_LATENCY`` of core line ``k - 1``. The sample would move ``313 +
LINK_LATENCY`` pairs later at 1080p59.94 and ``93 + LINK_LATENCY`` pairs at
1080p50, and the pins follow the sample at the fixed distance of the read
lead and ``P_RING`` (184 pairs). Either move takes the output off the
five-line delay, and the delay is kept a whole number of lines, so a sixth
line is needed. It changes the delay of every output from five lines to six,
which is within the eight allowed. The ring and the video
store each need one more line (27 ring blocks and 20 store blocks, 47 DP16KD
a BSG), which takes the design from 174 to 198 of the 208 block RAMs. With
the 27th slot the early side of the alignment window keeps its margin of 136
samples plus the link latency, so the longer delay gains nothing there. The
sixth line is not built, and the known issues list the weakness.

Ports
-----

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``V_TOTAL``
     - 1125
     - lines per frame
   * - ``V_FIRST``
     - 42
     - first active line
   * - ``V_LAST``
     - 1121
     - last active line
   * - ``LINK_LATENCY``
     - 0
     - link receiver delay in core cycles, see the alignment window
   * - ``LATENCY`` (localparam)
     - 20
     - raster to outputs

.. list-table:: Inputs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - core clock and synchronous reset
   * - ``lk_valid``, ``lk_kind``, ``lk_data``, ``lk_up``
     - 1, 2, 64, 1
     - link FIFO read side, as in the specification
   * - ``ras_line``, ``ras_pair``, ``ras_active``, ``ras_line_start``,
       ``ras_fmt``
     - 11, 11, 1, 1, 1
     - core raster
   * - ``cfg``
     - ``layer_cfg_t``
     - layer settings, changed only between frames
   * - ``m_scale``
     - 17
     - shadow scale ``Mi`` of the frame
   * - ``frame_tag``
     - 2
     - {valid, buffer bit} of the frame

.. list-table:: Outputs, per pair
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bsg_video``
     - 40
     - {Cr, Y1, Cb, Y0}
   * - ``bsg_kv``
     - 2 x 10
     - ``kg``, [0] even and [1] odd
   * - ``bsg_kb``
     - 2 x 10
     - ``kb``
   * - ``bsg_ks``
     - 2 x 10
     - ``ks``
   * - ``bsg_present``
     - 2
     - layer enabled, frame tag valid and the output line valid with that
       tag, [0] for lane 0 and [1] for lane 1
   * - ``bsg_tag``
     - 2
     - stored frame tag of the output line

Settings are clamped as the register map states: ``r`` and ``s`` to 4,
``dx`` to -64 to +64 and ``dy`` to 16.
