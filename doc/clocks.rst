Clocks and Resets
=================

The combiner has eleven clocks in five groups. Every link has its forwarded
297 MHz edge clock and the 148.5 MHz link clock divided from it. The genlock
PLL gives the output clock and the core clock at half its rate, phase aligned.
A 25 MHz local oscillator runs the control domain. At 1080p59.94 the link,
output and core clocks are 1.001 slower, so the constraints of 1080p50 cover
both formats.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - link edge clock, one per link
     - 297 MHz
     - forwarded pair on a PCLKT pin of the link's bank, ECLKSYNCB
     - IDDRX2F gearing only
   * - ``clk_link``, one per link
     - 148.5 MHz
     - CLKDIVF, divide by 2, on the link's edge clock
     - alignment, framing, line checks, FIFO write side
   * - ``clk_out``
     - 148.5 MHz
     - EHXPLLL CLKOP, input ``genlock_clk``
     - output formatter, timing generator, output I/O registers
   * - ``clk_core``
     - 74.25 MHz
     - EHXPLLL CLKOS, phase aligned with CLKOP
     - core raster, settings, interpolators, BSGs, lanes, FIFO read sides
   * - ``clk_ctrl``
     - 25 MHz
     - ``osc_25m`` on PCLKT7_1
     - host port, registers, status, link start-up sequencers

PLL
~~~

The PLL is the upper right EHXPLLL (site ``EHXPLL_UR``), whose dedicated input
is ``genlock_clk`` on URC_GPLL0T_IN (C18). Its feedback is CLKOP, so CLKOP
follows the genlock clock in frequency and phase.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Value
     - Result
   * - ``CLKI_DIV``, ``CLKFB_DIV``
     - 1, 1
     - phase detector at 148.5 MHz
   * - ``CLKOP_DIV``
     - 4
     - VCO at 594 MHz, inside the 400 to 800 MHz range
   * - ``CLKOS_DIV``
     - 8
     - 74.25 MHz
   * - ``CLKOP_CPHASE``, ``CLKOS_CPHASE``
     - 3, 7
     - zero phase on both outputs, so every rising edge of ``clk_core``
       coincides with a rising edge of ``clk_out``

Edge clocks
~~~~~~~~~~~

Each side of the device has two edge-clock indices per bank and exactly two
CLKDIVF. CLKDIV_L0 and CLKDIV_R0 take only edge clock 0 of the banks of their
side, and CLKDIV_L1 and CLKDIV_R1 only edge clock 1, so the two links of a
side must run on different indices.

.. list-table:: Edge-clock plan
   :header-rows: 1

   * - Link
     - Bank
     - Clock pin
     - Edge clock of the gearing
     - Divider
     - Divider input
   * - 0
     - 7
     - F2 (PCLKT7_0)
     - bank 7 edge clock 0 (ECLKSYNC0_BK7)
     - CLKDIV_L0
     - bank 7 edge clock 0
   * - 1
     - 6
     - H2 (PCLKT6_0)
     - bank 6 edge clock 1, through the left edge-clock bridge
     - CLKDIV_L1
     - bank 6 edge clock 1
   * - 2
     - 2
     - J20 (PCLKT2_0)
     - bank 2 edge clock 0 (ECLKSYNC0_BK2)
     - CLKDIV_R0
     - bank 2 edge clock 0
   * - 3
     - 3
     - L19 (PCLKT3_0)
     - bank 3 edge clock 0 (ECLKSYNC0_BK3)
     - CLKDIV_R1
     - bank 3 edge clock 1 (ECLKSYNC1_BK3)

nextpnr-ecp5 0.11 gives the first edge clock it meets in a bank index 0 and
ignores placement attributes on ECLKSYNCB when it chooses the index, so a
netlist in which every link drives its gearing and divider from one
synchronizer fails in packing (``failed to route bank 2 ECLK0 to
X126/Y46/CLKDIV0.CLKI``). The pre-pack script ``flow/eclk_plan.py`` therefore
applies the plan to the netlist before packing. It leaves a link alone when
its netlist already has the structure below.

* Link 1 gets an ECLKBRIDGECS between its forwarded clock and its
  synchronizer, with both bridge inputs on the forwarded clock. nextpnr then
  places the synchronizer at BRGECLKSYNC1 and promotes the clock to edge
  clock 1 of bank 6, which CLKDIV_L1 takes. The gearing and the divider share
  one edge clock, as on links 0 and 2.
* Link 3 keeps its gearing on edge clock 0 of bank 3, and its CLKDIVF is fed
  from a second ECLKSYNCB on the same pin. The script places the second
  synchronizer at ``X126/Y47/ECLKSYNC1_BK3`` and the divider at
  ``X126/Y46/CLKDIV1``, and connects the STOP input of both synchronizers to
  the link's stop signal. The right edge-clock bridge cannot be used instead,
  because nextpnr promotes a bridged clock on the right side to index 0.

The two synchronizers of link 3 add the skew of two edge-clock trees between
its gearing and its divider. nextpnr does not time the IDDRX2F gearing, so
this skew is not checked by the flow, and the link's eye scan must absorb it.
Both added cells are clock buffers, so the simulated RTL and the routed
netlist compute the same logic.

Constraints
~~~~~~~~~~~

``constraints/dve.lpf`` gives ``FREQUENCY`` on every clock input (the four
forwarded clocks at 297 MHz, ``genlock_clk`` at 148.5 MHz and ``osc_25m`` at
25 MHz) and on the PLL outputs (``clk_out`` at 148.5 MHz and ``clk_core`` at
74.25 MHz). nextpnr derives the four link clocks of 148.5 MHz from their
CLKDIVF. ``tools/report_pnr.py`` fails a run whose log shows a constraint on
a net that does not exist.

Crossings
---------

Every crossing goes through one of the schemes below, and each scheme has a
kind whose bound the routed design must meet.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Scheme
     - Kind
   * - link
     - core
     - pixel pairs, line and frame tags, header words
     - asynchronous FIFO in block RAM with Gray-coded pointers, one per link
     - gray pointer
   * - link, core
     - core, link
     - FIFO reset, reset from either side
     - asynchronous assertion, release through each side's two-stage
       synchronizer
     - reset
   * - link
     - core, control
     - link lock, clock presence toggle
     - two-flop synchronizer
     - level
   * - link
     - control
     - line and header error events
     - event bundle under a request toggle
     - link event
   * - control
     - link
     - start-up commands and their results back
     - command or result held under a request or acknowledge toggle
     - link command, link result
   * - control
     - link
     - format, request and acknowledge toggles
     - two-flop synchronizer
     - level
   * - control
     - link
     - link reset
     - asynchronous assertion, two-stage release
     - reset
   * - control
     - link gearing
     - delay taps (``LOADN``, ``MOVE``), gearbox and divider reset, edge
       clock stop
     - levels held for at least one control clock by the start-up sequencer
     - gearing control
   * - control
     - core
     - settings
     - register snapshot under a four-phase handshake, applied at
       ``SETUP_LINE``
     - settings
   * - core, output
     - control
     - frame status, reference status
     - hold register under a four-phase handshake
     - handshake data
   * - control
     - output
     - reference phase (``REF_PHASE``)
     - hold register under a four-phase handshake
     - handshake data
   * - core, output, control
     - each other
     - request and acknowledge of those handshakes
     - two-flop synchronizer
     - level
   * - output
     - core
     - raster position (``ras_hold``)
     - synchronous, same PLL, read in the core cycle after ``ras_toggle``
       changes
     - synchronous pair
   * - core
     - output
     - composited pairs, ``ras_toggle``, applied format
     - synchronous, same PLL, 2:1
     - synchronous pair
   * - control
     - core, output
     - power-up, ``RESETS`` [5:4]
     - asynchronous assertion, three-stage release
     - reset
   * - PLL lock
     - core, output
     - loss of lock
     - asynchronous assertion, three-stage release
     - reset
   * - control
     - link
     - power-up reset of the clock presence divider
     - asynchronous assertion, two-stage release
     - reset
   * - ``reset_n``
     - control
     - board reset
     - asynchronous assertion, three-stage release
     - reset
   * - ``ref_h``
     - output
     - reference timing
     - sampled on both edges, two stages each
     - reference input
   * - ``ref_v``, ``ref_f``, ``spi_sck``, ``spi_mosi``, ``spi_cs_n``, PLL lock
     - output, control
     - reference timing, host port, lock status
     - two-flop synchronizer
     - level
   * - control
     - pins
     - ``status``, ``spi_miso``
     - register to pin
     - status output, host port output

Bounds
~~~~~~

A bound applies to the arrival time at the capture register, which counts
the launching register's clock to output, the logic and the routing, and
not the clock skew. Periods are those of 1080p50, the shorter ones: 6.73 ns
for the link and output clocks, 13.47 ns for the core and 40 ns for the
control clock.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Kind
     - Bound
     - Values (ns)
   * - gray pointer
     - the shorter of the two periods
     - 6.73
   * - synchronous pair
     - the shorter of the two periods
     - 6.73
   * - settings, handshake data, link command, link result, link event,
       reset
     - two destination periods
     - 13.47 (link, output), 26.94 (core), 80 (control)
   * - level, reference input
     - one destination period
     - 6.73 (link, output), 13.47 (core), 40 (control)
   * - gearing control, status output
     - one period of the launching clock
     - 40
   * - host port output
     - the output delay that the host port budget assumes
     - 12

A Gray pointer changes at most once per clock of its side, one bit at a
time. The value captured is one that the pointer really held when the bits
arrive in the order they changed, which needs the skew between bits below
the source period. The read pointer comes from the core at half the link
rate, and for at most one of its bits to change in one link capture window
the skew must also stay below the core period less the link period. Both
give 6.73 ns. The arrival of every bit is held to that bound, and the skew
between two bits, the difference of their arrivals, is then below it too.

The core and output clocks come from one PLL with aligned edges, so a path
between them has one period of the output clock. nextpnr reports such a
path as a cross-domain path without checking it, so the worst path of each
direction, setup included, is held to 6.73 ns as well as every capture.

A data register under a handshake (the settings snapshot, a ``hs_send``
hold register, the link event bundle, a start-up command or result) is
loaded on the same source edge that raises or toggles its request. The
request passes two destination flip-flops, and the capture register loads
the data at the earliest on the destination edge after the second stage
shows it. The data therefore has two destination periods more than the
request, and it stays stable until the acknowledge returns. With the
request's own delay taken as zero the bound is two destination periods.

A single synchronized bit has no skew to keep. Its delay adds to the two or
three destination clocks that the specification counts for a level or a
toggle to pass a synchronizer, including the settling waits of the
handshakes after a reset. Below one destination period the change is taken
by the first or second destination edge after it leaves its register, and
those counts hold.

A reset synchronizer asserts its reset as soon as any source rises and
releases it through its chain of N flip-flops, 3 for the domain resets and 2
for the link, FIFO and presence divider resets. The chain takes a release at
any time and settles it, so the route of a release from another clock or a
pin only makes the release later. Let the last source end at t0 and its
release reach the first stage a time d later. An interval shorter than two
destination periods holds at most two destination edges, so with d below
two periods the first stage takes the release at the first, second or third
destination edge after t0, and the reset falls N - 1 edges after that. The
domain is released at the Nth to (N + 2)th rising edge of its clock after
its last source ends, which is 3 to 5 clocks for the domain resets and 2 to
4 for the two-stage resets. A source on the domain's own clock is timed by
nextpnr to one period and taken at the first edge, so its release takes
exactly N clocks.

Strictly, d includes the recovery time of the first stage (0.29 ns at the -8
grade), because a release that arrives within it before an edge can be
taken at the next one. The check compares the arrival alone, as for every
kind. No logic relies on the exact cycle of a release. The FIFO write side
cannot be released before the read side, because the read-side reset is one
of its sources, the core and output are released in either order, and the
specification counts the opening of every port from the end of its own
reset. A bound of one period would narrow the range to N or N + 1 clocks,
but the route of the output reset's release from the control domain, whose
source registers are placed in the middle of the device, can exceed one
output period.

The lock output of the PLL has no clock, and nextpnr does not time it. It
reaches the register file as a level through a two-flop synchronizer, held
to one control period like every level, so ``STATUS`` [5] follows the lock
within the counts of a level. It also reaches the core and output reset
synchronizers. Its rise after a loss of lock is a release like any other and
is held to two destination periods, 26.94 ns for the core and 13.47 ns for
the output, which gives the release counts of section Resets from the time
lock returns. Its fall asserts both resets asynchronously, so its route
delays the assertion by no more than the same bound.

The start-up sequencer holds every gearing control for at least one control
clock (a delay tap moves once in two clocks, ``LOADN`` stays low for four,
each gearing step lasts eight) and acts on its effect no earlier than one
control clock later. A status pin is a level that the board reads at any
time, and one control period keeps it at most one update behind its
register. ``spi_miso`` is held to the 12 ns output delay that the host port
budget of the timing budgets chapter assumes.

Check of the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/report_pnr.py`` lists every crossing of a routed run in
``crossings.csv`` with its kind, bound and result, and fails the run on a
crossing that exceeds its bound, matches no kind or has no routed delay. It
takes the launching and capturing clock of every register input from
nextpnr's detailed timing report and from the placed design
(``placed.json``). nextpnr files all endpoints of a net under one launching
clock, so the launching registers are traced through the combinational
cells of the placed design, and an endpoint that several clocks reach is
given the longest of its arrival times for each. Every input of a fabric
register is also traced in the placed design, so a crossing that nextpnr
leaves out of its report is still listed. Inputs of block RAMs, multipliers
and I/O registers are listed from nextpnr's report alone.

nextpnr leaves out of its timing every output that no clock launches, such
as the lock output of the PLL. For these crossings the arrival time is taken
from ``route_delays.csv``, which the routing run writes (Build Flow,
section Place and route). It is the sum of the routed delays along the path
and 0.5 ns for every logic cell on it, the slowest input to output delay of
a slice at the -8 grade. A crossing with a delay neither from nextpnr nor
from that file fails the run.

The kind comes from ``flow/crossings.csv``, whose first matching row wins.
A row gives the kind, its bound, the clock groups at both ends (``link``,
``core``, ``out``, ``ctrl``, and ``pin`` for the pins) and a pattern for
each end. A pattern is matched against ``module:register``, where the module
is that of the register's source line in the placed design and the register
is the cell name with the suffixes of Yosys and nextpnr cut off. A trailing
``_copy`` is removed, so a deliberate copy of a register is judged as the
register itself. The module names that play a role in the patterns, the
synchronizers and the reset synchronizers, are listed once in
``flow/crossing_roles.csv``, so a synchronizer module that is renamed or
merged with another changes one line there.

The patterns assume the following:

* Each RTL file holds one module with the name of the file.
* A synchronizer's first stage is a register of a module listed as a
  synchronizer, and a reset synchronizer's stages are registers of a module
  listed as a reset synchronizer. Whatever reaches such a register from
  another clock is taken as a level or a reset, from any source.
* A register of ``cfg_sync``, ``hs_recv`` (``data``), ``link_events``,
  ``link_rx_fabric`` or ``link_startup`` that takes another domain's data
  directly is the capture register of that module's handshake. The check
  bounds its delay but does not show that the handshake qualifies it, which
  the RTL and its tests do. A ``link_rx_fabric`` register that takes the
  power-up reset directly has no kind, so a release without a synchronizer
  fails.
* A control-domain register in a link's receiver hierarchy whose source line
  synthesis lost is a start-up register capturing a link result.
* The FIFO block RAM is written in the link domain and read in the core
  domain. Its read data is launched by the read clock, and an entry is read
  only after its Gray pointer has passed, so the RAM itself is not a
  crossing of the report.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer of a level or a reset is one of two modules, and their
flip-flops carry the ``async_reg`` attribute. ``ref_h`` is the exception,
because ``ref_detect`` samples it on both clock edges with its own pairs of
flip-flops.

.. list-table:: Synchronizer modules
   :header-rows: 1

   * - Module
     - Function
     - Parameter
     - Used for
   * - ``sync_level``
     - two flip-flops per bit, cleared asynchronously by ``rst``
     - ``WIDTH``
     - link commands, events, lock and format, FIFO Gray pointers, handshake
       requests and acknowledges, host pins, PLL lock, ``ref_v`` and
       ``ref_f``
   * - ``sync_reset``
     - asserted asynchronously by ``arst``, released through a chain of
       flip-flops
     - ``STAGES``, 2 by default
     - domain resets (3 stages), link, FIFO and presence divider resets
       (2 stages)

Where the output must show the far side's level as soon as the local reset
ends, as at the host pins and on the handshakes, ``rst`` of ``sync_level``
is tied low and the flip-flops carry no reset.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and
released synchronously by a chain of flip-flops on the domain's clock. A
power-up counter in the control domain holds every reset for 1024 cycles
of ``osc_25m`` (41 µs) after configuration. Its two registers take their
values from configuration and no reset acts on them. ``REF_PHASE`` is
likewise set by configuration alone.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Clock
     - Sources
     - Released after
     - Where
   * - ``rst_power``
     - ``clk_ctrl``
     - power-up
     - the power-up count
     - link start-up sequencers
   * - ``rst_ctrl``
     - ``clk_ctrl``
     - power-up, ``reset_n``
     - 3 control clocks after power-up, 3 to 5 after ``reset_n``
     - host port, register file, status counters
   * - ``rst_core``
     - ``clk_core``
     - power-up, PLL loss of lock, ``RESETS`` [4]
     - 3 to 5 core clocks
     - core units, FIFO read sides
   * - ``rst_out``
     - ``clk_out``
     - power-up, PLL loss of lock, ``RESETS`` [5]
     - 3 to 5 output clocks
     - output formatter
   * - link reset, one per link
     - ``clk_link``
     - power-up, ``RESETS`` [3:0], loss of the forwarded clock, persistent
       alignment loss
     - 2 to 4 link clocks
     - link receiver, generated by its start-up sequencer
   * - FIFO read-side reset, one per link
     - ``clk_core``
     - ``rst_core``, link reset
     - 2 core clocks after ``rst_core``, 2 to 4 after the link reset
     - FIFO read side
   * - FIFO write-side reset, one per link
     - ``clk_link``
     - link reset, FIFO read-side reset
     - 2 to 4 link clocks
     - FIFO write side
   * - presence divider reset, one per link
     - ``clk_link``
     - power-up
     - 2 to 4 link clocks
     - clock presence divider

The release counts rising edges of the domain's clock from the end of the
last source. A source on another clock, a pin or the PLL lock gives a range,
because the edge that takes its release depends on the phase of the two
clocks and on the route (section Bounds). ``RESETS`` [4] and [5] each raise
their request for 8 control clocks (320 ns), and the domain is released on
its own clock after that. Writing both bits resets the pair.

``reset_n`` is the board reset and resets the control domain only. The link
start-up sequencers run in the control domain on ``rst_power``, so a control
reset leaves the links, the core and the output running with the settings
last applied, while the register file returns to its reset values.

The core and output domains share the PLL and are reset as a pair by
power-up and by PLL loss of lock, but each can also be reset alone. Their
boundary carries ``ras_hold``, ``ras_toggle``, the composited pairs and the
applied format, and the specification, section Resets, gives what each side
sees while the other is in reset. A link FIFO is reset as one unit from
either side, and its read side is always released first.

A reset asserted while its clock is stopped, as with PLL loss of lock, is
raised at once. The core and output units take it through registered
copies, so their logic is reset at the first edges of the returning clock,
before the release. Configuration sets every flip-flop at power-up.
