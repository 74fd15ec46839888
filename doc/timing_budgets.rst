Interface Timing Budgets
========================

Every external interface of the combiner is either source synchronous
(the links and the output buses) or oversampled by a much faster clock (the
host port and the reference timing). nextpnr times none of the I/O paths,
the IDDRX2F gearing or the edge-clock trees, so the budgets of this chapter
are the only timing evidence for the pins. No figure in them has been checked
by a run, because the testbench models neither the analog behaviour of the
pins nor the timing of the output buses (see the verification chapter, Not
checked).

The device figures were to be taken from the *ECP5 and ECP5-5G Family Data
Sheet*, but its tables were not available to the project. Every device
figure below is therefore a planning value marked *assumed*, and must be
replaced when the data sheet is read. Two sources were used where they
apply:

* The DELAYF range of 128 taps (0 to 127) is the 7-bit delay setting of
  the Trellis bitstream database, which the flow programs. It is a property
  of the device configuration and is not assumed.
* The *ECP5 and ECP5-5G High-Speed I/O Interface* technical note, section
  Receive Centered Interface, gives as its example for a
  GDDRX2_RX.ECLK.Centered interface at 400 MHz an input setup of 0.32 ns
  and a hold of 0.32 ns at the pins, and defers to the data sheet for
  current figures. It names no speed grade, so it serves only as a check of
  the link budget below.

The 1080p59.94 clocks are 1.001 slower than those of 1080p50, so every
budget is given at 1080p50 and also holds for 1080p59.94.

.. list-table:: Budget results
   :header-rows: 1

   * - Budget
     - Tightest margin
     - Basis
   * - Links
     - 433.5 ps, peak to peak
     - met on assumed figures
   * - Output buses
     - 1,767 ps, setup and hold
     - met on assumed figures
   * - Host port
     - 16 ns, ``spi_miso`` setup
     - met on assumed figures
   * - Status lines
     - asynchronous levels
     - no budget needed
   * - Reference timing
     - 0.7 ns, H wander with the reset value of ``REF_PHASE``
     - met on assumed figures

No budget is met on cited data sheet figures, and no figure that was found
breaks a budget.

Links
-----

Each link carries eight data pairs at 594 Mb/s with a forwarded 297 MHz
clock whose edges lie in the middle of the data eye at the transmitter.
Both clock edges sample (IDDRX2F), and the unit interval is 1,683.5 ps. The
clock reaches the edge clock of the gearing through an ECLKSYNCB (on link 1
also through the left edge-clock bridge) with no delay element. Each data
pair passes its own DELAYF, and the start-up sequencer centres every pair
in its eye at start-up, in three steps:

1. every delay is scanned from tap 0 to 124 in steps of four taps while the
   training burst of each line is checked;
2. the widest passing run of each pair is taken, and a link whose narrowest
   run is below 16 taps is refused and started again;
3. each pair is set to the middle of its run.

The eye is not tracked after start-up. Static offsets between the clock and
each pair, from the transmitter, the board and the insertion delay of the
edge-clock tree, are removed by the centring as long as the scan contains a
whole eye. With a tap of 25 ps (assumed) the scan spans 3,100 ps, about 1.8
unit intervals.

.. list-table:: Link eye budget, peak to peak
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - unit interval
     - 1,683.5
     - 594 Mb/s
   * - IDDRX2F setup plus hold window
     - 300
     - assumed, also the testbench's sampling window
   * - transmitter data jitter
     - 200
     - assumed
   * - forwarded clock jitter not common to the data
     - 100
     - assumed
   * - duty-cycle distortion of the 297 MHz clock, both edges used
     - 100
     - assumed
   * - intersymbol interference and crosstalk on the board
     - 150
     - assumed
   * - centring error, half a scan step each way
     - 100
     - four taps of 25 ps (assumed)
   * - drift of the delay and the clock insertion after centring
     - 300
     - assumed, temperature and supply over the operating range
   * - margin
     - 433.5
     -

With the technical note's window of 0.32 ns setup and 0.32 ns hold in place
of the 300 ps term, the terms sum to 1,590 ps and the margin falls to
93.5 ps, so the budget is still met. That window is specified at the pins
for an interface without training and is taken to contain the spread of the
clock insertion delay over process, which the centring removes, so 300 ps
is kept as the planning value.

The tap value enters the budget in three places, and each must be checked
when the data sheet gives the DELAYF step:

* The scan contains a whole eye when 124 taps cover one unit interval plus
  the eye seen during the scan. That eye is the unit interval less the
  window, jitter, duty-cycle and board terms, 833.5 ps, so the tap must be
  at least 20.3 ps ((1,683.5 + 833.5) / 124).
* The centring error is four taps peak to peak. The margin is used up by a
  tap of 133 ps.
* The narrowest run that start-up accepts, 16 taps, keeps 6 taps on each
  side after centring (half the run less half a scan step), which is
  150 ps with the assumed tap and exactly covers half the drift term. A
  smaller tap accepts links that the drift can close, so the acceptance
  threshold must then rise to at least ``2 * (150 ps / tap + 2)`` taps.

A link that drifts out of its eye shows line errors and, after four lines
without a good EAV and line number, leaves lock and starts again (see the
behaviour chapter).

Link 3 runs its gearing and its divider from two edge-clock synchronizers
of one pin (see the clock and reset chapter, Edge clocks). The skew between
the two trees enters the transfer from the edge clock to the divided clock
inside the IDDRX2F, which the flow does not time. It is assumed to lie
within the gearing's own tolerance and is not part of this budget.

The IDDRX2F at 594 Mb/s in speed grade 8 is assumed. The technical note
runs the same interface type at a 400 MHz edge clock, above the 297 MHz
used here, but without a speed grade. The LVDS input levels are not part
of a timing budget. Both ends of every link belong to the product, and the
transmitter's swing is assumed to meet the receiver's input threshold.

Output buses
------------

The fill and key buses each carry 20 bits at 148.5 MHz (period 6,734 ps)
with their own forwarded clock. Every data bit leaves from an ODDRX1F with
both inputs equal, launched by the rising edge of ``clk_out``. The forwarded
clock leaves from an ODDRX1F with ``D0 = 0`` and ``D1 = 1``, so it rises at
the falling edge of ``clk_out``, half a period after the data changes. The
serializer samples on the rising edge of the forwarded clock. The two buses
are independent, so only the skew within a bus matters.

.. list-table:: Output bus budget, at the serializer pins
   :header-rows: 1

   * - Term
     - Setup (ps)
     - Hold (ps)
     - Source
   * - half period
     - 3,367
     - 3,367
     - 148.5 MHz
   * - duty cycle of ``clk_out`` (50 ± 3%)
     - 200
     - 200
     - assumed
   * - skew between the data pins and the clock pin of one bank,
       ODDRX1F clock to out, LVCMOS33, 8 mA, fast slew, into 10 pF
     - 250
     - 250
     - assumed
   * - trace mismatch between data and clock on the board
     - 100
     - 100
     - assumed
   * - jitter of ``clk_out`` over half a period
     - 50
     - 50
     - assumed
   * - serializer input setup, hold
     - 1,000
     - 1,000
     - assumed
   * - margin
     - 1,767
     - 1,767
     -

Only the difference between the clock-to-out times of the data and clock
pins enters, because both leave the same kind of cell on the same clock.
The absolute ODDRX1F and LVCMOS33 clock-to-out times therefore do not
appear.

The serializers are assumed to take the forwarded clock as the reference
of their serial clock. Its jitter, after the genlock PLL and an LVCMOS33
output, is assumed to be within their reference input tolerance, and is not
budgeted here.

Host port
---------

``spi_sck``, ``spi_mosi`` and ``spi_cs_n`` are sampled by the 25 MHz control
clock (period 40 ns) through two-stage synchronizers. The figures are for
the fastest ``spi_sck`` of 6.25 MHz, a period of 160 ns with high and low
times of at least 80 ns. The pin-level limits are those of the register bus
chapter, Host Port.

``spi_mosi`` is taken in the control clock edge that first sees
``spi_sck`` high. That edge lies between the rising edge of ``spi_sck`` and
40 ns after it, plus the aperture of the first synchronizer stage.
``spi_miso`` is launched when the rising edge that samples the previous bit
is detected, 80 to 120 ns after that edge, and the host samples it at the
next rising edge.

.. list-table:: Host port budget at 6.25 MHz
   :header-rows: 1

   * - Path
     - Available (ns)
     - Required (ns)
     - Margin (ns)
     - Source of the requirement
   * - ``spi_mosi`` setup to rising ``spi_sck``
     - 80 less the host's output delay, 20 (assumed): 60
     - 5
     - 55
     - skew between the two input paths and flip-flop setup, assumed
   * - ``spi_mosi`` hold after rising ``spi_sck``
     - 80, the host changes it on the falling edge
     - 40 plus 5
     - 35
     - latest capture edge, and the same skew, assumed
   * - ``spi_miso`` setup to the host's rising edge
     - 160 less 120, less an LVCMOS33 output delay of 12 at 4 mA and slow
       slew (assumed) and 2 on the board (assumed): 26
     - 10
     - 16
     - host input setup, assumed
   * - ``spi_miso`` hold after the host's rising edge
     - 80 plus the least output delay, 3 (assumed): 83
     - 5
     - 78
     - host input hold, assumed

The MISO setup is the tightest path of the host port. A slower ``spi_sck``
adds its extra period to that margin in full, because the launch is timed
from the previous rising edge. The testbench's SPI host checks that
``spi_miso`` is stable from 30 ns before each sampling edge to 60 ns after it.

Status lines
------------

The three ``status`` lines are levels registered on ``osc_25m`` and leave
through LVCMOS33 outputs at 4 mA and slow slew, like ``spi_miso``. They have
no timing relation to any other pin and change at most once per control
clock, so the board must treat them as asynchronous and synchronize them
where they are read. They need no budget beyond this.

Reference timing
----------------

``ref_h`` is sampled on both edges of ``clk_out``, so each line's H position
is known to half a sample (3.37 ns). The output timing averages it over
blocks of 32 lines and rounds the mean with ``REF_PHASE`` (see the output
chapter, Reference Alignment). The sync separator's H is in a fixed but
unknown phase to the genlock clock, and moves against it only by jitter and
slow wander.

.. list-table:: Reference budget
   :header-rows: 1

   * - Term
     - Limit (ns)
     - Assumed (ns)
     - Margin (ns)
   * - H jitter against ``clk_out``, peak to peak, for a block to complete
       (every H of a block within three half samples of its first H, less
       one half sample of quantization)
     - 6.7
     - 4
     - 2.7
   * - wander of the mean H position between two loads, with ``REF_PHASE``
       at its per-board value, which places the threshold half a sample
       from the mean
     - ±3.4
     - ±1
     - 2.4
   * - the same with the reset value of ``REF_PHASE`` (12), for an H edge
       more than a quarter sample from a falling clock edge
     - ±1.7
     - ±1
     - 0.7
   * - ``ref_v`` change after the rising edge of ``ref_h``, read 8 clocks
       after H is detected, less the synchronizer and detection (3 clocks)
     - 33.7
     - 10
     - 23.7

The sync separator and the board delay the rising edge of ``ref_h`` from
0H of the reference signal by a fixed time, 200 ns (assumed, about 30
samples), which is the same in both formats. It adds to the specification's
delay, so the production switcher's constant must include
it. The design neither measures nor corrects it.

Within these limits the raster loads at the same sample from one load to
the next, and each line agrees with the raster. A per-line error of up to
one sample is taken as agreement. ``ref_v`` may change at any time within
the line before its H and is read once a line. ``ref_h`` must stay high for
at least 16 samples. ``ref_f`` is monitored only and has no timing
requirement. No device figure enters these limits except the aperture of
the synchronizer flip-flops, which is assumed small against half a sample.

The genlock clock enters the PLL's dedicated input. Its jitter passes to
``clk_out`` and is covered by the jitter terms of the output bus budget.
The PLL's input range and jitter tolerance are data sheet figures and are
assumed to admit 148.5 MHz and 148.5/1.001 MHz.
