Depth-Driven Shadow Image
=========================

The depth-driven shadow image is a second bitstream of the combiner, built
from the same tree with the image option. In it the offset and the softness
of every shadow follow the reciprocal depth of its layer at each pixel, under
one light that the control processor places. Everything else is the shipping
image's: the raster, the five-line delay, the register map and its commit,
the key processor, the border, the lanes and the unit latencies (``bsg`` 20,
``interp`` 4). The image adds no pin, clock, block RAM or multiplier, and it
is closed on the shipping pin constraints.

The depth terms are added to the shipping arithmetic and vanish with their
gains. With the mode bit clear, or with every gain zero, every output sample
equals the shipping image's, as section Reduction to the shipping image
shows formula by formula.

The flash holds the depth image as the primary image at address 0, which the
device loads at power-up, and the shipping release bitstream as the golden
image at a higher address, with the jump command at the end of the flash. A
failed load of the primary falls back to the golden image, and ``IMAGE``
tells the host which of the two runs. The flash size and the golden address
are board assumptions.

Light registers
---------------

The light registers are global settings in the block at 0x0050, which the
shipping map leaves free. They are written into pending copies like every
other setting and read back as written.

.. list-table:: Light registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits and reset value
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
   * - 0x000B
     - ``IMAGE``
     - R
     - [7:0] image, 0x02 for the depth image, [15:8] release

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
reads 0x02 in [7:0] and in [15:8] the release of the tree it was built
from, in the shipping coding (binary coded decimal, major digit above
minor), so a depth image built from release 1.1 reads 0x1102 where the
shipping image of that release reads 0x1101. In the shipping image the
addresses 0x0050 to 0x0055 are unlisted, so they read as zero and ignore
writes.
