Interface
=========

This chapter gives what is seen at the combiner's ports and registers. The
formats of the link and the output buses are in the specification chapter.

Ports
-----

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Function
   * - ``link0_d`` to ``link3_d``
     - in
     - 8 pairs each
     - LVDS
     - link data, 594 Mb/s per pair
   * - ``link0_clk`` to ``link3_clk``
     - in
     - 1 pair each
     - LVDS
     - forwarded 297 MHz link clock
   * - ``genlock_clk``
     - in
     - 1
     - LVCMOS25
     - 148.5 or 148.5/1.001 MHz from the genlock synthesizer
   * - ``ref_h``, ``ref_v``, ``ref_f``
     - in
     - 1 each
     - LVCMOS25
     - reference timing from the sync separator
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS25
     - 25 MHz local oscillator
   * - ``reset_n``
     - in
     - 1
     - LVCMOS25
     - board reset, active low
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - 1 each
     - LVCMOS25
     - host port
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - host port read data
   * - ``status``
     - out
     - 3
     - LVCMOS33
     - [0] running, [1] reference present, [2] link alarm
   * - ``fill_d``, ``fill_clk``
     - out
     - 20, 1
     - LVCMOS33
     - fill bus and its forwarded clock
   * - ``key_d``, ``key_clk``
     - out
     - 20, 1
     - LVCMOS33
     - key bus and its forwarded clock

An LVDS port is one top-level port placed on the true pin of its pair.

Reference timing
~~~~~~~~~~~~~~~~

``ref_h`` rises at 0H of every reference line, 192 samples before the
line's first active sample (sample ``H_TOTAL - 192``, 2448 at 1080p50 and
2008 at 1080p59.94), as a sync separator gives it, and stays high for at
least 16 samples. ``ref_v`` is high on lines ``V_LAST + 1`` to ``V_FIRST -
1`` and changes with ``ref_h``, so it rises at 0H of line ``V_LAST + 1`` and
falls at 0H of line ``V_FIRST``, as the V flag changes at the EAV of those
lines. ``ref_f`` is low for the progressive formats and is monitored only.
Reference line ``V_LAST + 1`` is identified by the rising edge of
``ref_v``.

Host port
---------

The host port is an SPI slave in mode 0 (``spi_sck`` idle low, data sampled
on the rising edge) with ``spi_sck`` at most 6.25 MHz. A transfer is 32 bits
with ``spi_cs_n`` low: a read bit (1 reads), a 15-bit register address, and
16 data bits, most significant bit first. On a write the data bits are
written at the end of the transfer. On a read, ``spi_miso`` carries the
register's value in the data phase. A transfer that does not have exactly
32 rising edges of ``spi_sck`` is discarded.

``spi_miso`` is driven from the control clock. Each bit is launched when the
rising edge of ``spi_sck`` that samples the previous bit is detected, which
is 80 to 120 ns after that edge, so it is stable for the host's next rising
edge at 6.25 MHz. The first data bit is launched at the rising edge that
samples the last address bit. ``spi_miso`` is low outside the data phase of
a read.

Registers
---------

Registers are 16 bits. Settings are written into a pending copy and take
effect together when ``COMMIT`` is written; status registers are read
directly. Unused bits read as zero and addresses not listed read as zero and
ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0xD7E1
   * - 0x0001
     - ``CONTROL``
     - RW, pending
     - [0] format (0 1080p50, 1 1080p59.94)
   * - 0x0002
     - ``COMMIT``
     - RW
     - write 1 to [0] applies all pending settings at the next
       ``SETUP_LINE``, or at the one after while an earlier snapshot is on
       its way to the core; [0] reads 1 until they are applied
   * - 0x0003
     - ``RESETS``
     - RW
     - [3:0] hold link 0 to 3 in reset, [4] pulse a core reset, [5] pulse
       an output reset. [5:4] clear themselves and read 1 while the request
       is raised.
   * - 0x0004
     - ``STATUS``
     - R
     - [3:0] link in lock, [4] reference present, [5] PLL lock, [6] output
       raster aligned
   * - 0x0005
     - ``REF_PHASE``
     - RW
     - [3:0] rounding threshold of the reference position in sixteenths of
       a sample, used at the next load of the output raster. 12 from
       configuration, kept through a control reset.
   * - 0x0006
     - ``REF_STATUS``
     - R
     - [3:0] fraction of the measured H position, [4] measurement valid,
       [5] reference present, [6] raster aligned, [7] ``ref_f`` high,
       [15:8] raster loads since the output reset
   * - 0x0007
     - ``CORE_STATUS``
     - R
     - [3:0] layers present in the current frame (enabled, with a valid
       frame tag), [4] settings loaded in the core, [5] format of the
       core's settings (after a core reset, the reset value until its first
       ``SETUP_LINE``, while the output keeps its format)
   * - 0x0008 to 0x000A
     - ``BG_Y``, ``BG_CB``, ``BG_CR``
     - RW, pending
     - [9:0] background colour, reset 0x040, 0x200, 0x200
   * - 0x000B
     - ``IMAGE``
     - R
     - [7:0] image, 0x01 for the shipping image, [15:8] release in binary
       coded decimal, major digit above minor (0x12 for release 1.2)

.. list-table:: Layer registers, base 0x0010 + 0x0010 * layer
   :header-rows: 1

   * - Offset
     - Name
     - Bits and reset value
   * - 0x0
     - ``LAYER_CTRL``
     - [0] layer enable (1), [1] border enable (0), [2] shadow enable (0)
   * - 0x1
     - ``KEY_CLIP``
     - [9:0] clip (0)
   * - 0x2
     - ``KEY_GAIN``
     - [11:0] gain, 256 is unity (256)
   * - 0x3
     - ``BORDER_WIDTH``
     - [2:0] width ``r``, 0 to 4 (larger values act as 4) (0)
   * - 0x4 to 0x6
     - ``BORDER_Y``, ``BORDER_CB``, ``BORDER_CR``
     - [9:0] border colour (0x3AC, 0x200, 0x200)
   * - 0x7
     - ``SHADOW_SOFT``
     - [2:0] softness ``s``, 0 to 4 (larger values act as 4) (0)
   * - 0x8
     - ``SHADOW_DX``
     - [7:0] two's complement offset, clamped to -64 to +64 (0)
   * - 0x9
     - ``SHADOW_DY``
     - [4:0] offset down, clamped to 0 to 16 (0)
   * - 0xA
     - ``SHADOW_DENSITY``
     - [9:0] density (512)
   * - 0xB to 0xD
     - ``SHADOW_Y``, ``SHADOW_CB``, ``SHADOW_CR``
     - [9:0] shadow colour (0x040, 0x200, 0x200)
   * - 0xE
     - ``SHADOW_BIAS``
     - [15:0] depth bias in ``w`` units (256)

.. list-table:: Status counters, base 0x0100 + 0x0010 * link
   :header-rows: 1

   * - Offset
     - Name
     - Meaning
   * - 0x0
     - ``LINE_ERRORS``
     - lines ended bad (CRC, parity or line number)
   * - 0x1
     - ``HEADER_ERRORS``
     - headers that were not good
   * - 0x2
     - ``LOCK_LOSSES``
     - transitions out of lock
   * - 0x3
     - ``LINK_STATE``
     - [2:0] start-up state, [3] in lock, [11:4] training eye width in taps

Counters are 16 bits, saturate at 0xFFFF, and clear when written with any
value.

Requests that meet
------------------

Where two requests can meet on one register, resource or frame, the outcome
is fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a setting written after ``COMMIT``, before the core loads the snapshot
     - The snapshot is copied when ``COMMIT`` is written, so the setting
       waits in the pending copy for the next ``COMMIT``. A ``COMMIT`` that
       waits for an earlier snapshot is copied later, as in the next row,
       and a setting written before its copy goes with it.
   * - two writes of ``COMMIT`` before one ``SETUP_LINE``
     - Every ``COMMIT`` applies whole, in the order written, one
       ``SETUP_LINE`` each. The first snapshot is copied at once and
       applies at that ``SETUP_LINE``. The second waits while the first is
       on its way to the core, because the snapshot must not change while
       the core may load it. It is copied within 400 ns after the core has
       taken the first at its ``SETUP_LINE`` and applies at the next one. A
       setting written before that ``SETUP_LINE`` goes with the second, and
       one written 400 ns or more after it waits for the next ``COMMIT``.
       Between the two the order is free. A further ``COMMIT`` written
       while the second waits merges with it. ``COMMIT`` [0] reads 1 until
       the last snapshot has applied.
   * - ``COMMIT`` written within one line of ``SETUP_LINE``
     - The order is free: the snapshot applies at this frame's
       ``SETUP_LINE`` or the next one's, whole in either case. ``COMMIT``
       [0] reads 1 until it has applied. A ``COMMIT`` written more than one
       line before ``SETUP_LINE`` applies at that ``SETUP_LINE``.
   * - a header line end in the ``ras_setup`` cycle
     - The frame setup takes the old pending tag, and the header's result
       stays pending for the next frame.
   * - a counter clear and a counter event in the same control clock
     - The clear happens first and the event is counted, so the counter
       reads 1.
   * - a register read and a counter event
     - The order is free: the read returns the count before or after the
       event.
   * - a control reset and an SPI transfer in progress
     - The transfer is lost. The first transfer that starts after the
       reset ends is accepted. A pending ``COMMIT`` is lost, and the core
       keeps the settings last applied.
   * - ``RESETS`` written with bits 4 and 5 set
     - Both requests rise in the same control clock and the core and output
       are reset as a pair. Each domain is released on its own clock after
       the requests end, so the order of the two releases is free.
   * - ``RESETS`` [4] or [5] written while its request is raised
     - The request starts again and lasts 8 control clocks from the new
       write. The domain stays in reset throughout.
   * - a control reset and a ``RESETS`` [5:4] request
     - The request ends with the control reset, and the domain is released
       as at the normal end of a request.
   * - a control reset and a ``REF_PHASE`` write
     - A write whose ``spi_cs_n`` rises less than 200 ns before
       ``reset_n`` falls may be lost or kept. One that rises earlier is
       kept.
   * - an output reset and ``REF_PHASE``
     - The output domain uses 12 until the control domain has sent
       ``REF_PHASE`` again, within a few microseconds of the release and
       before the first load of the raster.
   * - a link reset, or a core reset, and entries in the link FIFO
     - The FIFO is reset as one unit. The core discards entries up to the
       next line start, so no line returns shifted, and the layer is absent
       while ``lk_up`` is low.
   * - a core reset and a committed snapshot
     - The core loads the last committed snapshot again at its first
       ``SETUP_LINE``, ahead of the first active line.

Resets
------

Each clock domain can be reset alone, with the effects below at the pins
and in the registers. The sources and release times are in the clock and
reset chapter, and the behaviour of the units and their internal ports in
the specification, section Resets.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Fill and key buses
     - Status lines and registers
   * - link n (``RESETS`` [n] held at 1, loss of its forwarded clock,
       persistent alignment loss)
     - Timing and the other layers continue to the sample. The layer, its
       shadow and its antialiasing pairs are absent from the output line in
       progress at the core on, and return with the first frame whose good
       header arrives after the link is in lock again.
     - ``STATUS`` [n] low, ``LOCK_LOSSES`` + 1 if the link was in lock,
       ``status`` [2] high if the layer is enabled in ``LAYER_CTRL`` as
       written, ``LINK_STATE`` shows the start-up.
   * - core (``RESETS`` [4])
     - Timing reference codes, line numbers, line CRCs, forwarded clocks and
       the alignment to the reference continue to the sample. The 240
       samples that begin ``FMT_LATENCY`` (60) samples after the first core
       clock of the reset carry legal codes that are not defined. After
       them, every active sample is black with key zero up to the first
       ``SETUP_LINE`` after the release. From there the committed settings
       apply, and each layer returns with the first frame whose header line
       the core receives whole after the release.
     - ``COMMIT`` [0] reads 1 and ``status`` [0] is low from the reset until
       the core has loaded the settings. ``CORE_STATUS`` keeps its last
       value until the core sends it again, 32 core clocks after the
       release, and then shows the core's state. The links stay in lock.
   * - output (``RESETS`` [5])
     - Black words (Y 0x040, C 0x200) without timing reference codes while
       the reset is asserted, forwarded clocks running. From the release,
       the SAV before line 1 and then whole lines from line 1, with legal
       timing reference codes, line numbers and line CRCs and the picture
       of a frame with every layer absent, until the raster loads from the
       reference as after power-up, within two reference frames. The line
       in progress at the load keeps its EAV, LN and CRC words and ends with
       the SAV of the loaded raster (the specification's step of a full
       load). Exact from the line after that SAV, line 1 or line 2 of the
       frame that begins at the load.
     - ``REF_STATUS`` keeps its last value until the output domain sends it
       again, 32 output clocks after the release, and then shows no valid
       measurement, the raster not aligned and no loads until the reference
       is measured and loaded. ``COMMIT``, ``CORE_STATUS`` and ``status``
       [0] are not affected.
   * - control (``reset_n``)
     - Not affected.
     - ``spi_miso`` and ``status`` go low at the first or second control
       clock edge after ``reset_n`` falls and stay low until the release.
       Every register returns to its reset value except ``REF_PHASE``,
       which keeps its value.
       ``REF_STATUS`` and ``CORE_STATUS`` read 0 until their
       handshakes deliver a copy, within a few microseconds. Events during
       the reset are not counted. Held links are released, a core or output
       reset request ends, and a pending ``COMMIT`` is lost while the core
       keeps the settings last applied. The host port accepts the first
       transfer that starts in the first control clock after the reset.

Power-up and PLL loss of lock reset the core and output together, with the
effects of both rows. A host access in the first control clock after a
reset of any domain is accepted, because only the control reset acts on the
host port.
