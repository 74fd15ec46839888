Register Bus
============

The register bus is the control processor's view of the combiner. It runs
on the 25 MHz local oscillator (``clk_ctrl``) and holds the SPI slave
(``spi_slave``), the register file with its status counters (``reg_file``,
``sat_counter``) and the handshakes to the output domain. The wrapper
``reg_bus`` contains them. Settings reach the core through ``cfg_sync``, a
module in the core domain that loads them at ``SETUP_LINE`` and returns the
core status. The register map is in the interface chapter, which this
chapter extends with the behaviour behind it.

Host Port
---------

``spi_sck``, ``spi_mosi`` and ``spi_cs_n`` pass two-stage synchronizers
without reset, so they show the pins as soon as a reset ends. A rising edge
of ``spi_sck`` is detected when the synchronized level changes from low to
high, and ``spi_mosi`` is taken from the same synchronized sample. The
synchronizers keep the order of two pin events at least one control clock
(40 ns) apart. The port arms only on a ``spi_cs_n`` high level sampled after
the control reset ends, and because the synchronizer is a cycle longer than
the reset path, the reset is delayed by a cycle for that test. A transfer
whose ``spi_cs_n`` falls before the reset ends is therefore ignored up to
its end, and one that starts in the first cycle after the reset is accepted.

.. list-table:: Host timing at the pins
   :header-rows: 1

   * - Figure
     - Limit
   * - ``spi_sck`` high time and low time
     - at least 80 ns
   * - ``spi_cs_n`` falling to the first rising ``spi_sck``
     - at least 80 ns
   * - last rising ``spi_sck`` to ``spi_cs_n`` rising
     - at least 80 ns
   * - ``spi_cs_n`` high between transfers
     - at least 80 ns
   * - ``spi_miso`` valid after rising ``spi_sck``
     - 80 to 120 ns plus the output delay

A transfer begins when ``spi_cs_n`` falls, counts the detected rising
edges, and ends when ``spi_cs_n`` rises. A write takes effect in the control
clock after the end of a transfer with exactly 32 edges. A read takes the
register value in the clock that detects the 16th edge, which samples the
last address bit, and shifts it out from there, so the data of one read is
consistent even for a counter that changes during the transfer. Reads have
no side effects.

After a control reset, a transfer counts only if ``spi_cs_n`` was seen high
after the reset ended. A transfer that was in progress when the reset
began or ended is ignored, and a transfer that starts in the first control
clock after the reset is accepted.

Register File
-------------

Settings (``CONTROL``, ``BG_*`` and the layer registers) are written into
pending copies and read back from them. Writing 1 to ``COMMIT`` [0] copies
every pending setting into one snapshot, which the core loads at its next
``SETUP_LINE``. Values are limited when they are copied, so the core sees
at most 4 for ``BORDER_WIDTH`` and ``SHADOW_SOFT``, -64 to +64 for
``SHADOW_DX`` and at most 16 for ``SHADOW_DY``, while a read returns the
value as written.

.. list-table:: Registers added to the global map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0005
     - ``REF_PHASE``
     - RW
     - [3:0] rounding threshold of the reference position in sixteenths of a
       sample, 12 from configuration, taken at the next load of the raster
   * - 0x0006
     - ``REF_STATUS``
     - R
     - [3:0] fraction of the last measured H position, [4] measurement
       valid, [5] reference present, [6] raster aligned, [7] ``ref_f`` high,
       [15:8] loads of the raster since the output reset (wraps)
   * - 0x0007
     - ``CORE_STATUS``
     - R
     - [3:0] layers present in the current frame (enabled, with a valid
       frame tag), [4] settings loaded in the core, [5] format of the
       core's settings (after a core reset, the reset value until its first
       ``SETUP_LINE``, while the output keeps its format)
   * - 0x000B
     - ``IMAGE``
     - R
     - [7:0] image, [15:8] release, both constants of the build

``IMAGE`` tells the host which bitstream of the multi-boot flash is
running. It reads 0x1201 in release 1.2 of the shipping image
(``IMAGE_ID`` and ``IMAGE_RELEASE`` in ``dve_pkg``), and another image
built from the same tree reads its own identifier there, so a load that
fell back to the golden image can be told from the primary.

``REF_STATUS`` and ``CORE_STATUS`` are copies that the handshakes refresh
continuously. They are at most a few microseconds old, and ``CORE_STATUS``
holds its last value while the core is in reset. ``STATUS`` [4] and [6]
are ``REF_STATUS`` [5] and [6], and ``STATUS`` [5] is the PLL lock through a
synchronizer.

Commit
~~~~~~

``COMMIT`` [0] reads 1 from the write of 1 until the core has loaded the
snapshot, and also while the core holds no settings after a core reset.
The snapshot is copied only when the previous transfer to the core has
finished, so every ``COMMIT`` applies whole and in order, one
``SETUP_LINE`` each. A ``COMMIT`` written while an earlier one is on its way
to the core waits and is copied after the core has taken the earlier one,
with the pending writes made before that copy, and a further ``COMMIT``
written meanwhile merges with the waiting one. The interface chapter,
section Requests that meet, gives the outcome to the nanosecond.

.. list-table:: Settings handshake
   :header-rows: 1

   * - Step
     - Control domain
     - Core domain
   * - 1
     - copy pending settings to the snapshot, raise ``cfg_req``
     -
   * - 2
     -
     - on ``ras_apply`` with ``cfg_req`` seen, load the snapshot, raise
       ``cfg_ack`` and ``cfg_loaded``
   * - 3
     - on ``cfg_ack``, lower ``cfg_req``, ``COMMIT`` [0] reads 0
     -
   * - 4
     -
     - on ``cfg_req`` low, lower ``cfg_ack``
   * - 5
     - next copy allowed once ``cfg_ack`` is low
     -

The snapshot is stable from step 1 to step 3, so the core loads it as a
whole. ``cfg_sync`` changes its outputs only on the edge that ends a
``ras_apply`` cycle (new in the cycle before ``ras_setup``) and on a core
reset.

A core reset returns ``cfg_sync`` to the reset values of the registers and
clears ``cfg_loaded``. The control domain then sends the last committed
snapshot again, and the core loads it at its first ``SETUP_LINE``, ahead of
the first active line. After a control reset there is no committed snapshot
in the control domain, and a later core reset loads the reset values. After
power-up the control domain sends the reset values, which the core loads at
its first ``SETUP_LINE``. A ``COMMIT`` written before then applies at the
``SETUP_LINE`` after the first.

Status counters
~~~~~~~~~~~~~~~

Each link has three 16-bit counters fed by one-clock event pulses that the
link receivers deliver in the control domain: ``lk_line_error``,
``lk_header_error`` and ``lk_lock_loss``. ``LINK_STATE`` reads the link's
12-bit ``lk_state`` as delivered. A counter saturates at 0xFFFF and clears
on a write of any value. An event in the clock of the clearing write is
counted after the clear, so the counter then reads 1.

Resets and status lines
~~~~~~~~~~~~~~~~~~~~~~~

``RESETS`` [3:0] drive ``link_hold`` directly. Writing 1 to ``RESETS`` [4]
raises ``core_reset_req`` for 8 control clocks (320 ns), and writing 1 to
``RESETS`` [5] raises ``out_reset_req`` for as long. Each request rises in
the control clock after the write takes effect. The top level resets the
core domain from the first and the output domain from the second, so a
write with both bits set resets the pair. Each bit reads 1 while its request
is raised. The requests come from flip-flops, because they set the reset
synchronizers of the two domains asynchronously.

``REF_PHASE`` has no reset. Its flip-flops take 12 from configuration and
keep their value through a control reset, so the phase that the output
raster was loaded with does not change when the control processor restarts
the register bus. Whether a write that ends near a control reset is kept is
given in the interface chapter, section Requests that meet.

.. list-table:: Status lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``status`` [0], running
     - PLL locked and settings loaded in the core
   * - ``status`` [1], reference present
     - ``REF_STATUS`` [5]
   * - ``status`` [2], link alarm
     - a layer enabled in ``LAYER_CTRL`` as written, before ``COMMIT``,
       whose link is not in lock

Format
------

``CONTROL`` [0] follows the commit path. Its way into the core, the output
rasters and the links, and what is seen while it changes, are given in the
Output Formatter and Timing chapter, Format Change.

Ports
-----

.. list-table:: ``reg_bus`` ports, control domain unless noted
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - control clock and reset
   * - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - in
     - 1 each
     - host port, from the pins
   * - ``spi_miso``
     - out
     - 1
     - host port, registered
   * - ``status``
     - out
     - 3
     - status lines, registered
   * - ``lk_line_error``, ``lk_header_error``, ``lk_lock_loss``
     - in
     - 4 each
     - event pulses of links 0 to 3
   * - ``lk_state``
     - in
     - 4 x 12
     - ``LINK_STATE`` of each link, [3] in lock
   * - ``link_hold``
     - out
     - 4
     - ``RESETS`` [3:0]
   * - ``core_reset_req``, ``out_reset_req``
     - out
     - 1, 1
     - ``RESETS`` [4] and [5] requests, registered
   * - ``pll_locked``
     - in
     - 1
     - PLL lock, asynchronous
   * - ``cfg_layer``, ``cfg_global``
     - out
     - ``layer_cfg_t`` [4], ``global_cfg_t``
     - snapshot, to ``cfg_sync``
   * - ``cfg_req``
     - out
     - 1
     - settings handshake
   * - ``cfg_ack``, ``cfg_loaded``
     - in
     - 1, 1
     - core domain, synchronized here
   * - ``core_status_hold``, ``core_status_req``, ``core_status_ack``
     - in, in, out
     - 16, 1, 1
     - ``CORE_STATUS`` handshake from ``cfg_sync``
   * - ``ref_status_hold``, ``ref_status_req``, ``ref_status_ack``
     - in, in, out
     - 16, 1, 1
     - ``REF_STATUS`` handshake from ``out_formatter``
   * - ``ref_phase_hold``, ``ref_phase_req``, ``ref_phase_ack``
     - out, out, in
     - 4, 1, 1
     - ``REF_PHASE`` handshake to ``out_formatter``

.. list-table:: ``cfg_sync`` ports, core domain unless noted
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core clock and reset
   * - ``hold_layer``, ``hold_global``
     - in
     - ``layer_cfg_t`` [4], ``global_cfg_t``
     - snapshot, control domain
   * - ``req``
     - in
     - 1
     - control domain, synchronized here
   * - ``ack``, ``loaded``
     - out
     - 1, 1
     - to the control domain
   * - ``ras_apply``
     - in
     - 1
     - from ``core_raster``
   * - ``layer_cfg``, ``global_cfg``
     - out
     - ``layer_cfg_t`` [4], ``global_cfg_t``
     - settings in force, registered
   * - ``frame_valid``
     - in
     - 4
     - layers present in the current frame, from the frame setup
   * - ``status_hold``, ``status_req``, ``status_ack``
     - out, out, in
     - 16, 1, 1
     - ``CORE_STATUS`` handshake

``global_cfg.fmt`` also goes to the link receivers, and to ``core_fmt`` of
``out_formatter`` through ``fmt_applied`` in the top level, which holds the
format in force while the core is reset and until ``loaded`` is high again.

Crossings
---------

.. list-table:: Crossings of the register bus
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - pins
     - control
     - ``spi_sck``, ``spi_mosi``, ``spi_cs_n``
     - two-stage synchronizers, oversampled
   * - control
     - core
     - snapshot, ``cfg_req``
     - four-phase handshake, snapshot held from request to acknowledge
   * - core
     - control
     - ``cfg_ack``, ``cfg_loaded``
     - two-stage synchronizers
   * - core
     - control
     - ``CORE_STATUS``
     - four-phase handshake
   * - output
     - control
     - ``REF_STATUS``
     - four-phase handshake
   * - control
     - output
     - ``REF_PHASE``
     - four-phase handshake
   * - PLL
     - control
     - ``pll_locked``
     - two-stage synchronizer
   * - control
     - link, top level
     - ``link_hold``, ``core_reset_req``, ``out_reset_req``
     - levels, synchronized at the destination

The data of every handshake is held without reset in the sending domain
and is loaded only while no request is outstanding. Its routed delay to the
receiving registers must stay below two periods of the receiving clock, and
the snapshot's path from ``reg_bus`` to ``cfg_sync`` below 26 ns.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect on the register bus and ``cfg_sync``
   * - control
     - The pending settings, ``RESETS`` and the counters return to their
       reset values, the transfer in progress is lost, and ``link_hold``,
       ``core_reset_req`` and ``out_reset_req`` go low. ``REF_PHASE`` and
       the core settings in force are kept, and the snapshot is held but no
       longer committed. ``REF_STATUS`` and ``CORE_STATUS`` read 0 until
       their handshakes deliver a copy.
   * - core
     - ``cfg_sync`` outputs the reset values and clears ``cfg_loaded``, then
       loads the last committed snapshot at the first ``SETUP_LINE`` after
       the release. ``COMMIT`` [0] reads 1 meanwhile, and ``CORE_STATUS``
       keeps its last value until ``cfg_sync`` sends it again. Register
       contents are kept.
   * - output
     - ``REF_STATUS`` keeps its last value until the output domain sends it
       again, and then shows no measurement and no alignment until the
       raster loads. ``REF_PHASE`` is sent to the output domain again within
       a few microseconds.

The specification, section Resets, gives the effect of each reset on the
other domains and the cycle in which each port opens again.

Implementation
--------------

The figures below come from the project's synthesis script and its
out-of-context run of nextpnr-ecp5, with the settings of the Output
Formatter and Timing chapter. The control logic was timed at 50 MHz, twice
its clock.

.. list-table:: Register bus and core-side modules
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - Logic cells after placement
     - Flip-flops
     - Block RAM
     - Fmax, seeds 1 to 4
   * - ``reg_bus``
     - 1051
     - 101
     - 1311
     - 1434
     - none
     - 139.4, 138.3, 146.6, 135.5 MHz
   * - ``cfg_sync``
     - 10
     - 3
     - 22
     - 570
     - none
     - 313.6 MHz, seed 1

The register file keeps its pending copies and the snapshot in flip-flops,
because a commit copies every setting in one clock, and needs no block RAM.
