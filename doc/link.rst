Link Receiver
=============

Each of the four links has its own receiver, ``link_rx``, which turns the
eight data pairs and the forwarded clock into the entries that the core reads
from the link FIFO. The receiver spans three clock domains. The link clock
(148.5 MHz, divided from the forwarded 297 MHz edge clock) carries the
deskew, the framing, the checks and the write side of the FIFO. The control
clock (25 MHz) carries the start-up sequencer and the status. The core clock
carries the read side of the FIFO. The word, line and header formats are
those of the Link section of the specification chapter.

.. list-table:: Receiver blocks
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``link_gearing``
     - edge and link
     - ECLKSYNCB, CLKDIVF, and per pair a DELAYF and an IDDRX2F
   * - ``link_align``
     - link
     - capture registers, bit slip, burst search, eye measurement, sample
       position
   * - ``link_framer``
     - link
     - word lock, word and line checks, frame tag, FIFO entries
   * - ``link_fifo``
     - link and core
     - clock-crossing FIFO with its reset unit and the core-side port
   * - ``link_startup``
     - control
     - start-up sequencer, delay control, status
   * - ``link_events``
     - link to control
     - handshake of the line and header error events
   * - ``link_rx_fabric``
     - all
     - lane registers and everything else behind the I/O logic, timed out
       of context on its own

Gearing
-------

The forwarded clock drives an ECLKSYNCB, whose output is the edge clock of
the link's eight IDDRX2F and the input of a CLKDIVF with ``DIV = "2.0"``. The
divided clock is the link clock. Each data pair passes a DELAYF in
``USER_DEFINED`` mode with ``DEL_VALUE = 0`` (128 taps of about 25 ps) into an
IDDRX2F, which delivers four bits per link cycle with Q0 the earliest. The
ALIGNWD inputs of the divider and the gearboxes are tied low because the bit
slip is done in the fabric, per pair. The start-up sequencer drives STOP of
the ECLKSYNCB, RST of the divider and the gearboxes, and LOADN and MOVE of
every DELAYF. DIRECTION is tied low, so a MOVE pulse always adds one tap.

The top level instantiates the LVDS input buffers and connects their outputs
to ``pin_clk`` and ``pin_d``. The forwarded clock must use a PCLK pin of the
link's bank, and the two links on one side of the device must use different
edge clocks, because each CLKDIVF can only take one edge clock index.

Lane registers
--------------

Every data pair passes two plain registers on the link clock after its
IDDRX2F, the lane register and the capture register, before any logic of the
alignment reads it. The pairs of one link do not all lie together. Links 1
and 3 have their eighth pair in row 83, 27 rows from their other seven in
rows 47 to 56, link 2 has its eighth in row 29, and link 0 two in row 20 (pin
and bank plan). The burst majority, the all-3 test of the bit slip and the
slip engine take every pair, so with a far pair read directly their logic
lay at both ends of the span. The two registers give the far pair two plain
hops to cover that distance, and a hop of 27 rows takes about 2.1 ns at the
placement estimate's 76 ps a tile, against a link clock period of 6.73 ns.
Every pair has the same two registers, so the pairs keep equal latency.

The bit slip picks its four bits in one stage, from the pair's last two
nibbles, or from the two before them when the pair is given one more nibble
of delay. A rotation followed by a separate nibble delay would take two
stages, so the lane register costs no latency and the word leaves the
alignment in the same link cycle as the latency below gives. The search sets
the sample position from the capture register, one stage ahead of the word,
and the window in which the bit slip looks for the end of the burst in the
word is placed for that one stage.

Out of context the registers change little. ``link_rx_fabric`` was placed
and routed alone by ``flow/ooc.sh`` with every clock at 200 MHz, and its
link clock reached these figures after routing:

.. list-table:: ``link_rx_fabric`` out of context, link clock (MHz)
   :header-rows: 1

   * - Alignment
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - every pair read directly (``025f3ff``)
     - 174.86
     - 204.16
     - 197.90
     - 188.25
   * - lane and capture registers (``8d600a5``)
     - 192.46
     - 149.14
     - 160.28
     - 197.71
   * - lane and capture registers (``5ac0ece``)
     - 185.01
     - 185.32
     - 183.22
     - 188.36

The two netlists of the registers hold the same logic. The low figures of
``8d600a5`` come from routes of 2 to 3 ns between cells a few tiles apart,
so one routed figure can vary by a fifth between equal netlists.

No floorplan region holds the alignment. The static placer minimises wire
length, and a chain of plain registers has the same length wherever its
registers lie between its ends, so the registers alone draw neither a
capture register nor the logic behind it toward the other pairs. In the
placements below each pair's logic stayed near its own pins and the
sample-position logic near the FIFO, and the paths between them were the
slowest of link 1.

.. list-table:: Link 1 at the placement estimate of the whole design (MHz)
   :header-rows: 1

   * - Alignment
     - Seed 1
     - Seed 2
   * - every pair read directly
     - 146.65
     - 214.82
   * - lane and capture registers
     - 164.61
     - 150.76
   * - lane and capture registers, alignment in a region
     - 212.81
     - not placed

With the registers alone, the slowest path of seed 2 ran from ``edge_arm``
to ``window_end`` over rows 61 to 84 (6.74 ns, with nets of 1.2, 2.2 and
2.1 ns), and pair 7's capture registers lay in rows 77 to 79, next to its
lane registers rather than the other pairs. A region of columns 1 to 12 and
rows 57 to 71 for link 1 (columns 114 to 125 for link 3) held the
alignment together on seed 1, whose slowest link 1 path then lay in the
framer, but on seed 2 the static placer had spent 32 minutes in its strict
legalisation when it was stopped, 41 minutes after the start, where all of
seed 1 took 22. The region is therefore not in the floorplan table. The lane registers belong
to ``link_rx_fabric``, not to ``link_align``, so that a region can take the
alignment without them. The three rows come from netlists of the same logic
that differ in the mapping of the bit slip and in where the lane registers
sit in the hierarchy (``0f21282``, ``5cba935`` and ``8d600a5``, and
``5ac0ece`` with the region), and the placement of one netlist says little
about the next.

Start-up sequence
-----------------

The sequencer runs in the control domain and is reset only by
``rst_startup``. It reports its state on ``st_state``.

.. list-table:: Start-up states
   :header-rows: 1

   * - ``st_state``
     - State
     - Action
   * - 0
     - idle
     - link reset asserted, waiting for a present link clock and ``hold`` low
   * - 1
     - gearing
     - edge clock stopped, divider and gearboxes reset and released, edge
       clock restarted, link reset released
   * - 2
     - search
     - training burst located
   * - 3
     - eye scan
     - every DELAYF swept, passing range recorded per pair
   * - 4
     - centring
     - every DELAYF set to the middle of its range and checked
   * - 5
     - bit slip
     - bit offset and nibble delay set per pair
   * - 6
     - word lock
     - EAV, parity and line number checked on consecutive lines
   * - 7
     - locked
     - entries written to the FIFO, ``st_lock`` and ``lk_up`` high

The link clock is detected through bit 4 of a free-running counter in the
link domain, which toggles every 16 link cycles. The toggle passes a two-flop
synchronizer into the control domain. The clock counts as present when a
toggle edge has been seen within the last 16 control cycles (640 ns). The
sequence starts when the clock has been present for ``PRESENT_CYCLES``
control cycles with ``hold`` low. ``fmt`` is sampled at that moment and held
for the whole sequence and lock, so the raster of a running link follows the
format register only after the next relock.

The gearing step holds STOP high for 8 control cycles, then RST high for 8
cycles, then RST low for 8 cycles with the edge clock still stopped, and then
releases STOP. Releasing RST while the edge clock is stopped starts the
divider and all eight gearboxes from the same edge. After 32 more cycles the
clock must be present again, the link reset is released, and after another
32 cycles the delays are loaded with tap 0 and training begins.

Training commands are sent from the control domain to the link domain by a
request toggle with a two-bit command code, and each is answered by an
acknowledge toggle with its result. A command that gets no answer within
2^15 control cycles (1.31 ms) restarts the sequence, so every command must
complete within that time.

Any failed step returns the sequencer to idle with the link reset asserted,
and the sequence starts again once the clock has been present for
``PRESENT_CYCLES``. The sequence also restarts from any state when ``hold``
is set, when the link clock is lost, or, in the locked state, when the link
domain drops lock.

Training and bit slip
---------------------

The training burst (samples 1928 to 1943) gives every pair the nibble 0011
sixteen times. Before the bit slip the received nibble of a pair is one of
its rotations (0x3, 0x6, 0xC or 0x9), and a pair is called steady in a link
cycle when its nibble is a rotation of 0011 and equals the previous nibble.

The search looks for a run of 10 to 20 link cycles in which at least five of
the eight pairs are steady. The end of such a run is taken as sample 1944
and sets the sample position. The burst is found when the run ends within
one sample of the same position on three consecutive lines. A search lasts
at most ``SEARCH_LINES`` lines. After a failed search every delay is moved
up by 32 taps and the search repeats, up to four times (taps 0, 32, 64 and
96), before the sequence restarts. A single word of odd parity can never put
all eight pairs on a rotation of 0011, because those nibbles hold 16 ones. If
active video with alternating Cb and Cr ever imitated the burst at a bit
offset, word lock would fail and the sequence would restart.

The eye scan measures every pair at taps 0, ``TAP_STEP``, 2 x ``TAP_STEP``
and so on up to 128 - ``TAP_STEP``, with all pairs moved together. Each
measurement waits for the next burst and then looks at its middle eight
words on ``STEP_LINES`` consecutive lines. A pair passes when it is steady on all
of them. For each pair the longest run of passing taps is kept, with its
width counted as ``TAP_STEP`` taps per passing step. The tap set for the pair
is the first passing tap of that run plus half of (width - ``TAP_STEP``),
which is the midpoint of the run. The scan fails when any pair's width is
below ``EYE_MIN``. ``st_eye`` then holds the smallest width over the eight
pairs until the next scan.

Centring loads tap 0 into every DELAYF and moves each pair to its tap, one
pair after the other. One more measurement must then pass on all eight pairs.

The bit slip takes the steady nibble of each pair from the last measurement.
Its rotation gives the bit offset (0 for 0x3, 1 for 0x6, 2 for 0xC, 3 for
0x9), which selects four bits from the pair's last two nibbles. On the next
burst the receiver notes the link cycle in which each pair's slipped nibble
stops being 0x3. Pairs that stop one cycle before the last group are given
one more nibble of delay. The bit slip fails if any pair ends earlier than
that, so the pairs must arrive within one word of each other after their
delays. On the following line every pair must show 0x3 for at least 12
words and all must end together. That end fixes the sample position for
good.

Word lock and loss of lock
--------------------------

Word lock needs ``LOCK_LINES`` consecutive lines in which the EAV words are
exactly 0xBFFFFFFF, 0x80000000 and 0x80000000, the XYZ word has M set, equal
fields, H set and correct protection bits, the words at samples 1920 to 1925
have good parity, and both line number words are valid. From the second of
these lines on, each line number must follow the previous one (line
``V_TOTAL`` is followed by line 1). The link is then locked, and the line
counter continues from the last line number received.

While locked, a line is misaligned when its EAV fails the check above or its
line number is not the expected one. ``LOSS_LINES`` consecutive misaligned
lines drop lock, and the sequencer then restarts the sequence.

Checks
------

While the link is locked every line is judged at sample 1928. The span of a
line runs from sample 1928 of the previous line to sample 1927, so the
horizontal blanking and SAV before a line belong to it.

.. list-table:: Line checks
   :header-rows: 1

   * - Check
     - Rule
   * - Parity
     - every word of the span except samples 1928 to 1943 has odd parity
       over bits 31 to 0
   * - CRC
     - CR0 and CR1 carry M and match the CRC of each field over samples 0
       to 1925
   * - Line number
     - the line number words are valid and equal the expected line

A line is good when all three checks pass. The CRC register shifts right,
taking the next data bit into bit 0 of the feedback, and is XORed with
0x23000 when the feedback bit is set, so CR0 carries bits 8 to 0 and CR1
bits 17 to 9.

The header packet is checked on ``HEADER_LINE``. The header is good when
word 0 carries 0xD5E1, every one of words 0 to 8 has M set, K equal to
0x200 and bits 9 and 8 of Y and C correct, the high bytes of words 3 and 5
repeat bit 7 of their low bytes, and word 8 equals the CRC-16/CCITT of the
payloads of words 0 to 7. The header good bit of the line end entry depends
on these checks alone, not on the line checks.

Frame tag
---------

The receiver keeps the frame tag {valid, buffer bit} of the Frame handover
section of the specification chapter. The tag is cleared at the start of
line 1 and whenever the link reset is asserted or lock is lost. It is set to
{1, buffer bit} at the end of the header line when the header is good,
whatever the line checks give, with the buffer bit taken from bit 0 of
word 1. Because only the end of the header line sets it, clearing it at line
1 is the same as clearing it on every line below ``HEADER_LINE``. Every
line-start entry carries the tag as it stands when the line starts.

FIFO
----

The FIFO holds 512 entries of 66 bits ({kind, payload}) in two DP16KD
configured as 512 x 36. Entries are written in this order:

.. list-table:: Entries of one line
   :header-rows: 1

   * - Kind
     - Written at sample
     - Lines
   * - line start
     - ``H_TOTAL - 1`` of the previous line
     - active lines and ``HEADER_LINE``
   * - pixel pair
     - 2p + 1, for p from 0 to 959
     - active lines
   * - header word
     - 0 to 7
     - ``HEADER_LINE``
   * - line end
     - 1928
     - active lines and ``HEADER_LINE``

Unused payload bits are zero. Line starts, line ends and header words are
written only when the line start was written in lock, so a line that begins
before lock has no entries.

The pointers cross the clock domains in Gray code through two-flop
synchronizers. The write side treats the FIFO as full one entry early
because its full flag is registered. It is never full in operation, since a
line writes 962 entries over at least 2,200 link cycles and the core pops
one entry per core cycle.

The read side pops whenever the FIFO is not empty. The entry leaves the
block RAM register and then the output register, and appears on ``lk_valid``,
``lk_kind`` and ``lk_data`` for one core cycle. ``lk_up`` is the link domain's
lock flag through a two-flop synchronizer.

Resets
------

The FIFO is reset as one unit. Its read side is reset by ``rst_core`` or the
link reset, both asserted asynchronously and released after two core clock
edges. Its write side is reset by the link reset or by the read-side reset,
asserted asynchronously and released after two link clock edges. The read
side is therefore always released first, and both pointers are zero before
either side is released. After the read side leaves reset it drops every
entry up to the next line start, so a layer never resumes in the middle of a
line.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_startup``
     - power-up of the sequencer. The link reset is asserted, the status is
       cleared and the sequence starts from idle.
   * - control reset of the register bus
     - not an input of the receiver. The sequencer, the link and its status
       keep running. ``fmt`` is sampled only at the start of a sequence, so
       a control reset does not disturb a locked link as long as the
       register bus resets ``hold`` to zero.
   * - link reset (``hold``, loss of clock, loss of lock, failed training)
     - link domain and FIFO reset at once. ``lk_up`` and ``lk_valid`` fall
       within two core cycles, ``st_lock`` falls and ``ev_lock_loss`` pulses
       if the link was locked, and the sequence restarts.
   * - ``rst_core``
     - FIFO reset. The link stays locked. ``lk_up`` returns two core cycles
       after the read side is released, and entries resume at the next line
       start.

No port accepts a transfer while the logic behind it is in reset.
``lk_valid`` is low while the read side is in reset, the write side drops
entries while it is in reset, commands and events are not exchanged while
the link domain is in reset, and a link clock that stops with the link
locked is caught by the loss-of-clock detection, whose link reset clears
``lk_up`` asynchronously.

Ports
-----

.. list-table:: ``link_rx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``pin_clk``
     - in
     - 1
     - 
     - forwarded clock after the LVDS input buffer
   * - ``pin_d``
     - in
     - 8
     - 
     - data pair ``p`` on bit ``p``, after the LVDS input buffers
   * - ``clk_ctrl``
     - in
     - 1
     - 
     - control clock, 25 MHz
   * - ``rst_startup``
     - in
     - 1
     - control
     - power-up reset of the sequencer, active high, released synchronously
   * - ``fmt``
     - in
     - 1
     - control
     - format, 0 for 1080p50 and 1 for 1080p59.94, quasi-static
   * - ``hold``
     - in
     - 1
     - control
     - holds the link in reset (``RESETS`` register)
   * - ``st_state``
     - out
     - 3
     - control
     - start-up state (``LINK_STATE[2:0]``)
   * - ``st_lock``
     - out
     - 1
     - control
     - locked (``STATUS`` and ``LINK_STATE[3]``)
   * - ``st_eye``
     - out
     - 8
     - control
     - smallest eye width of the last scan in taps (``LINK_STATE[11:4]``)
   * - ``ev_line_error``
     - out
     - 1
     - control
     - one-cycle pulse per line that ended bad (``LINE_ERRORS``)
   * - ``ev_header_error``
     - out
     - 1
     - control
     - one-cycle pulse per header line whose header is not good
       (``HEADER_ERRORS``)
   * - ``ev_lock_loss``
     - out
     - 1
     - control
     - one-cycle pulse per exit from the locked state (``LOCK_LOSSES``)
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock
   * - ``rst_core``
     - in
     - 1
     - core
     - core reset, active high
   * - ``lk_valid``, ``lk_kind``, ``lk_data``, ``lk_up``
     - out
     - 1, 2, 64, 1
     - core
     - the Link FIFO read side of the specification chapter

Line errors are reported for every line judged in lock, not only for active
lines. The line whose misalignment drops lock may or may not be counted. An
event that occurs while the previous one is still being acknowledged is sent
with the next handshake, and a handshake takes under 200 ns, far less than a
line.

.. list-table:: ``link_rx`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``V_TOTAL``, ``V_FIRST``, ``V_LAST``, ``HEADER_LINE``
     - 1125, 42, 1121, 10
     - vertical raster, from ``dve_pkg``
   * - ``SEARCH_LINES``
     - 8
     - lines per burst search
   * - ``STEP_LINES``
     - 4
     - bursts measured per eye scan step
   * - ``LOCK_LINES``
     - 4
     - good lines for word lock, 1 to 15
   * - ``LOSS_LINES``
     - 4
     - misaligned lines that drop lock, 1 to 15
   * - ``TAP_STEP``
     - 4
     - eye scan step in taps, a power of two from 1 to 32
   * - ``EYE_MIN``
     - 16
     - smallest accepted eye width in taps, at least ``TAP_STEP``
   * - ``PRESENT_CYCLES``
     - 4096
     - control cycles of present clock before a sequence, below 65,536

With the defaults a link locks about 3 ms after its clock becomes stable.
Presence takes 164 us, the search about 3 lines, the scan 32 steps of 4 to 5
lines, centring and bit slip about 7 lines and word lock 4 to 5 lines, at
17.8 us per line at 1080p50. ``SEARCH_LINES + 1``, ``STEP_LINES + 1`` and
``LOCK_LINES + 1`` lines must each take less than the 1.31 ms command limit,
which allows up to 72 lines.

Latency
-------

The line-start entry of line n appears on ``lk_data`` between 10 and 14 link
cycles after the first bit of sample 0 of line n reaches the pins. The
variation comes from the bit offset and nibble delay chosen in training (up
to 1.75 link cycles) and from the pointer synchronizer (up to one core
cycle). The simulation of the receiver measured 10.4 to 12.1 link cycles
with lane delays of 0 to 3 ns, in both formats and across relocks.

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - control
     - link
     - link reset
     - asserted asynchronously, released two to four link clock edges
       after the source ends
   * - control
     - link
     - format
     - two-flop synchronizer, changes only while the link is in reset
   * - control
     - link
     - command toggle and code
     - two-flop synchronizer on the toggle, code stable until acknowledged
   * - link
     - control
     - acknowledge toggle and result
     - two-flop synchronizer on the toggle, result stable until the next
       command
   * - link
     - control
     - clock presence toggle, lock
     - two-flop synchronizers
   * - link
     - control
     - line and header error events
     - request and acknowledge toggles through two-flop synchronizers,
       events held stable during the handshake
   * - control
     - I/O logic
     - STOP, RST, LOADN, MOVE
     - asynchronous inputs of the primitives, changed only while the
       received data is not used
   * - link
     - core
     - FIFO write pointer, lock
     - Gray code, two-flop synchronizers
   * - core
     - link
     - FIFO read pointer
     - Gray code, two-flop synchronizer
   * - link and core
     - core and link
     - FIFO resets
     - asserted asynchronously, released two to four destination clock
       edges after the source ends

The routed delay of each Gray pointer bit, and the skew between the bits of
one pointer, must stay below one link clock period (6.7 ns), so a pointer is
never seen more than one step old. Command codes, results and event bundles
must arrive within two periods of the destination clock, the bound that the
clock and reset chapter derives for data under a handshake. The
synchronizer flops carry the ``async_reg`` attribute.

Simulation models
-----------------

The testbench models of ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F in
``tb/ecp5`` have the port names and parameters of the Yosys ECP5 cell
library and follow the documented behaviour.

.. list-table:: Primitive models
   :header-rows: 1

   * - Model
     - Behaviour
   * - ECLKSYNCB
     - STOP passes two falling edges of ECLKI, and ECLKO stops and restarts
       only while the clock is low
   * - CLKDIVF
     - ``DIV = "2.0"`` only. CDIVX toggles on every rising edge of CLKI and
       is held low by RST. A rising edge of ALIGNWD holds CDIVX for one
       CLKI cycle.
   * - DELAYF
     - ``USER_DEFINED`` only, delay ``tap`` x 25 ps. LOADN low loads
       ``DEL_VALUE``, a falling edge of MOVE steps one tap (up with DIRECTION
       low), saturating at 0 and 127. CFLAG flags the end in the current
       direction.
   * - IDDRX2F
     - samples D on both edges of ECLK and presents four bits per SCLK cycle
       on Q0 (earliest) to Q3. RST clears the outputs. A rising edge of
       ALIGNWD delays the word boundary by one bit.

Under Verilator the DELAYF model passes A to Z with no delay, and the
testbench applies ``tap`` x 25 ps where it drives the pad. The tap is
readable as ``tap`` in each DELAYF instance, for example
``gearing.pair[3].delay.tap`` below ``link_rx``. The delay must be applied as
a transport delay, because the total delay of a pair can exceed a bit
period. Under Icarus the model applies the delay itself.

The IDDRX2F model gives a random value to a sample taken less than the setup
time after D changed, or followed by a change of D within the hold time, so
the eye scan sees a failing region at each bit edge. Both times are 150 ps
unless ``IDDRX2F_SETUP_PS`` or ``IDDRX2F_HOLD_PS`` is defined.
