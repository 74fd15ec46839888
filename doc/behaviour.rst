Behaviour at Faults and Changes
===============================

The output is timed from the reference alone and the core never stalls, so
no event on a link changes the output timing. Each layer has its own link,
FIFO, BSG and interpolator, and a layer that is lost leaves the composite as
a layer with zero key, its shadow and its antialiasing pairs with it. The
other layers are composited exactly as before. This chapter gives what is
seen at the pins and in the registers for each event. The rules behind it
are those of the specification, sections Frame handover and Line validity,
and of the clock and reset chapter.

Normal operation
----------------

With the PLL locked, the reference present and every enabled link in lock,
``status`` [0] (running) and [1] (reference present) are high and [2] (link
alarm) is low. ``STATUS`` [3:0] show the links in lock, and the counters
``LINE_ERRORS``, ``HEADER_ERRORS`` and ``LOCK_LOSSES`` hold their values.
Every output line carries the input lines of the same number, at the delay
of the specification (section Delay).

Summary
-------

.. list-table:: Events and what is seen
   :header-rows: 1

   * - Event
     - Output picture
     - Output timing
     - Registers and status
     - Return
   * - bad line (parity, CRC, line number)
     - layer and its shadow absent on that output line; the line is the
       lowest window row of output line ``n - 4`` alone and reads as zero
       in every other border and shadow window
     - unchanged
     - ``LINE_ERRORS`` + 1
     - next good line
   * - header error
     - layer, its shadow and their antialiasing pairs absent for the frame
     - unchanged
     - ``HEADER_ERRORS`` + 1, ``CORE_STATUS`` bit of the layer low
     - next frame with a good header
   * - lost link (forwarded clock stops)
     - layer absent from the line in progress
     - unchanged
     - ``LOCK_LOSSES`` + 1, ``STATUS`` lock bit low, ``status`` [2] high if
       the layer is enabled in ``LAYER_CTRL`` as written
     - first frame with a good header after the link is in lock again
   * - link in lock but outside its window
     - layer absent on every line outside the window
     - unchanged
     - none
     - first line back inside the window
   * - reference lost
     - unchanged
     - freewheels
     - ``REF_STATUS`` [5] and ``status`` [1] low
     - no step if H returns in place, otherwise one realignment in vertical
       blanking
   * - PLL loss of lock
     - blanking while the core and output are in reset, then every layer
       absent until its first good header
     - raster restarts and loads from the reference
     - ``STATUS`` [5] and ``status`` [0] low
     - within about two reference frames of lock
   * - format change
     - layers absent while the links and the transform boards differ
     - one frame of mixed line lengths, then a realignment
     - ``CORE_STATUS`` [5] follows the committed format
     - first good frame after the links and boards agree

Corrupt link
------------

The link receiver checks the parity of every word, the three line CRCs and
the line number. A line that fails any check ends with its line good bit
clear, and the BSG clears the valid bit of the line's ring slot, which
also governs its video store slot. The
layer and its shadow are then absent on that output line, and every border
and shadow window from output line ``n - 3`` on that includes the bad line
``n`` reads it as key zero. A shadow
thus shows a lighter row where its box covers the bad line. The link stays
in lock, because lock is judged on the EAV and the line number alone.

The validity of a line is known only at its end, which at late alignment
arrives after output line ``n - 4`` has begun to read line ``n`` as the
lowest row of its windows. The BSG therefore reads a bad line ``n`` in the
border and shadow windows of output line ``n - 4`` at every alignment, and
in no window after it, as the specification's line validity rules state.
Output line ``n - 3`` also leaves out line ``n + 1``, its lowest row,
because the line above that row is bad, so a run of bad lines reaches output
line ``n - 4`` alone. This affects only a border of width 4 and a shadow
with ``dy = 0`` and softness 4. The BSG chapter, section Validity of the
lowest row, gives the timing.

Header error
~~~~~~~~~~~~

A header is good when its identifier, CRC, field parity and sign extension
are correct. A header that is not good writes no coefficient set and leaves
the pending tag at {0, 0}, and the link receiver sends the frame's lines
untagged. At ``SETUP_LINE`` the frame tag of the layer is not valid, so the
layer, its shadow and their antialiasing pairs are absent for the whole
frame. The previous frame's coefficients are never reused.

Lost link
---------

The control domain watches a toggle divided from each link clock. When it
stops for 16 control clocks (640 ns) the start-up sequencer holds the link
in reset, and the link FIFO is reset as one unit. ``lk_up`` falls in the
core, the BSG clears the line in progress, writes zeros into the rest of
its ring line, and the layer is absent from that output line on. Output
line ``n - 4`` still takes the received part of the cut line ``n`` as the
lowest row of its windows. The link's frame tag is
cleared whenever the link is out of lock, so lines that arrive after the
link is back carry no valid tag until the next good header.

When the clock returns it must be present for 4,096 control clocks
(164 µs) before the sequencer stops the edge clock, resets the divider and
the gearing, restarts the edge clock, finds the training burst, scans and
centres the eye of every pair, corrects the bit slip and waits for four
lines with a good EAV and line number. With the receiver's defaults this
takes about 3 ms. The layer returns on the first active line of the first
frame whose good header arrives after the link is in lock. The testbench
allows six frames for this.

A link that loses its alignment while its clock runs (four lines without a
good EAV and line number) leaves lock and is restarted in the same way.

Link outside its window
-----------------------

A line whose start lies more than 512 samples from its expected position is
ignored by the BSG. Its slots keep the previous line, so the output line
reads it as not valid and the layer and its shadow are absent on it. The
link stays in lock and keeps its frame tag, so the layer returns on the
first line that arrives inside the window, within the same frame. A header
that arrives after the frame setup of its own frame, as from a link about
nine lines late, is left pending for the next frame and the layer is absent
for that frame. The window is derived in the delay and memory chapter.

Reference loss and return
-------------------------

The reference is lost when no H is seen for 4 x 2640 output clocks. The
output rasters then freewheel at the format in force, and the output timing
and picture continue without change. The links keep arriving in place,
because the transform boards take their clock and timing from the genlock
synthesizer, which holds over. ``REF_STATUS`` [5] and ``status`` [1] go low
and the measurement block is discarded.

When H returns at the same position it agrees with the raster and nothing
changes. When it returns elsewhere, four lines that do not agree, or two
reference frame starts on the wrong line, mark the raster misaligned. The
raster then realigns at a reference frame start once a complete measurement
block has been taken. The master raster loads at the frame start, and the
pin raster steps onto it at the SAV before line 1 or line 2, so one line in
vertical blanking is shortened or lengthened. That line keeps its EAV, LN
and CRC words and ends with the SAV of the new raster in place of its own
(specification, section Delay). A step of one sample is never made.

PLL loss of lock
----------------

Loss of lock raises the core and output resets at once and holds them until
lock returns. With the PLL's clocks stopped, the core and output logic is
reset at the first edges of the returning clocks (clock and reset chapter,
section Resets). While the output domain is in reset the buses carry
blanking words, and the forwarded clocks follow ``clk_out`` for as long as
it runs. The links and the control domain have their own clocks and
continue. ``STATUS`` [5] and ``status`` [0] go low.

The resets are released three to five of their clocks after lock returns (clock and reset chapter, section Resets). The rasters start
at line 1 of an arbitrary position and load at the first output frame start
that follows a reference frame start with a complete measurement block,
which is within two reference frames. The core loads the last committed
settings at its first ``SETUP_LINE``, and ``COMMIT`` [0] reads 1 until then.
The pending tags and coefficient sets are cleared by the reset, so every
layer is absent until the first frame whose header arrives after the reset.

Format change
-------------

The format is ``CONTROL`` [0]. It is applied with the other settings at
``SETUP_LINE`` after a commit, and reaches the output rasters from line
``SETUP_LINE + 1`` of the same frame and the link receivers at their next
line start. Lines 1 to ``SETUP_LINE`` of that frame keep the old length. The
genlock clock changes frequency with the reference, and if the PLL loses
lock on the way the events of the previous section follow.

A reference in the other format never completes a measurement block, so the
raster freewheels until the formats match and then realigns at a frame start
within about two frames. While the transform boards and the link format
differ, the links see line errors and leave lock, and each layer returns on
the first good frame after both agree. The delay is the same in both
formats, counted in lines of the format in force.

Resets
------

Every clock domain can be reset alone. The specification, section Resets,
gives what each reset does to its own domain and to the others and when
each port accepts transfers again, and the interface chapter, section
Resets, gives what is seen at the pins and in the registers. The sources
are in the clock and reset chapter. A link reset behaves as a lost link,
and a core reset or an output reset leaves the other domain of the pair
running.

Verification
------------

.. list-table:: Tests of this chapter
   :header-rows: 1

   * - Event
     - Test
   * - bad line, header error
     - ``link_errors``, ``status_counters``, ``line_validity_5994``
   * - run of bad lines in the border and shadow windows
     - ``bad_lines_border_5994``, ``bad_lines_shadow_5994``
   * - lost link, and its detection and relock times
     - ``link_clock_stop``, ``all_links_stop``
   * - link out of alignment with its clock running
     - ``link_step``
   * - link outside its window
     - ``link_window``, ``handover_stale_repeat_window``,
       ``handover_stale_two_frames_window``
   * - reference loss and return in place
     - ``reference_loss``, ``delay_lock_rise``, ``delay_lock_fall``
   * - reference returning elsewhere, or moved
     - ``reference_return_moved``, ``reference_move``, ``delay_slip``
   * - PLL loss of lock
     - ``genlock_stop_line``, ``genlock_stop_long``, ``delay_lock_rise``,
       ``delay_lock_fall``
   * - format change
     - ``format_change_50_5994``, ``format_change_5994_50``
   * - link reset, core reset, output reset, control reset, each alone in
       mid-traffic
     - ``reset_link``, ``reset_links``, ``reset_core_alone``,
       ``reset_output_alone``, ``reset_output_alone_5994``, ``reset_board``,
       ``delay_resets_rise``, ``delay_resets_fall``
   * - access in the first cycle after each reset ends
     - ``reset_links`` (a link word), ``reset_core_alone`` (the settings
       request), ``reset_output_alone`` (the ``REF_PHASE`` request),
       ``reset_board_first_cycle`` (the host port)

The known issues chapter lists which of these tests pass.
