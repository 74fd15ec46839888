Frame Handover
==============

Each layer's plane coefficients travel in the frame header on
``HEADER_LINE`` and are handed to the core through two coefficient sets,
selected by the header's buffer bit. The link receiver tags every active
line with the frame tag {valid, buffer bit}, the core's header decode writes
the set and records a pending tag, and the frame setup at ``SETUP_LINE``
takes the pending tag, latches the set and the values derived from it, and
holds them for the frame. The scheme follows the frame-transfer protocol of
*Lightning-2: A High-Performance Display Subsystem for PC Clusters*, section
3.3.2, without its back-channel. The transform boards cannot be held off,
so the writer never waits and the handover rests on the fixed distance
between the header and the frame setup.

The rules below are those of the *DVE Depth Combiner Specification*,
section Frame handover, with the changes that the model check showed to be
needed. Two Murphi models check them with rumur: a message model of one
layer and a cycle model of the frame setup against the header decode.

Timing
------

Every figure below is in reference samples, with ``H`` = ``H_TOTAL`` and
the reference line ``n`` starting at ``(n - 1) * H`` in its frame. Core
line ``k`` runs from ``(k + 4) * H - 300`` to ``(k + 5) * H - 300``, five
lines behind the reference less the 300-sample lead of the core raster. A
link line starts within 512 samples of its reference line, and the link
latency ``L`` (gearing, alignment and FIFO) is added to every link event.

.. list-table:: Handover events of frame ``f``
   :header-rows: 1

   * - Event
     - Reference time
     - Short frame, ``H`` = 2200
   * - header line ends (line end entry after sample 1927)
     - ``(HEADER_LINE - 1) * H + 1928 +- 512 + L``
     - 3,616 + ``L`` to 4,640 + ``L``
   * - ``ras_setup``, take and read of the sets
     - ``(SETUP_LINE + 4) * H - 300``
     - 21,700
   * - first active line starts
     - ``(V_FIRST - 1) * H +- 512 + L``
     - 32,488 + ``L`` and later
   * - last output line of frame ``f - 1`` ends
     - ``(V_LAST + 5 - V_TOTAL) * H - 300``
     - 4,100

``SETUP_LINE - HEADER_LINE`` is 4 in both rasters, so a header ends at
least ``9 * H - 2740 - L`` samples before the frame setup (17,060 - ``L``
at 1080p59.94 and 21,020 - ``L`` at 1080p50). The first line of the frame
starts at least 10,788 samples after the frame setup in the short frame and
almost 23 lines after it in the full frame. In the short frame the header of frame
``f`` arrives while the core composes the last active line of frame ``f -
1``, which is harmless only because that frame runs on its latched copy.

The frame setup must be finished, and its frame state complete, before core
line ``V_FIRST``. That leaves 10 lines (11,000 core cycles at 1080p59.94) in
the short frame and 28 lines in the full frame. The frame state is not read
between ``ras_setup`` and the end of the setup.

Rules
-----

1. The link receiver clears its frame tag on every line numbered below
   ``HEADER_LINE`` and whenever the link leaves lock. It sets the tag to {1,
   buffer bit} when the header line ends with the header good bit of the
   line end entry set. The line good bit plays no part, because the header
   has its own CRC.
2. The header decode holds the header words of a layer in a staging register
   and writes them into set [buffer bit] in the cycle of the line end entry,
   and only when that entry reports the header good. In the same cycle it
   records the pending tag {1, buffer bit}. A header line that ends with the
   header not good records {0, 0} and writes no set. A header line cut off
   by a loss of lock has no line end entry and changes nothing.
3. At ``ras_setup`` the frame setup takes the pending tag of every layer as
   its frame tag and clears the pending tag. In the same cycle it reads set
   [buffer bit] of every layer with a valid frame tag into the latched copy,
   and it clears the valid bit of every key line ring slot and video store
   slot of every layer.
4. When a line end entry and ``ras_setup`` fall in the same cycle, the take
   sees the pending tag from before that cycle, and the header's result is
   written over the clear, so the header stays pending for the next frame.
5. The gradient table, ``DELTA`` and ``M`` are computed from the latched
   copy only, never from the sets.
6. A line is used only when its slot is valid, holds the line number and
   holds a stored tag equal to the frame tag. A frame whose tag is not valid
   has the layer, its shadow and their antialiasing pairs absent.

Rules 1 and 6 are those of the specification, with the header good bit
named. Rules 2 to 5 add what it leaves open: when a set is written, the
priority of a same-cycle write and take, the clearing of the stores and
the source of the derived values.

Message model
-------------

``formal/handover_msg.m`` models one layer. The link steps through its
frame (lines below ``HEADER_LINE``, header line, gap, one active line, tail)
and the core through its own (wait, setup, frame), each with a ghost frame
count modulo 4. The transmitter toggles its buffer bit every frame or, as a
fault, repeats it. A header is good, bad with either bit, or lost, and the
link can drop at any point and relock at the next line start. One active
line and one store slot stand for all lines and slots, and the slot always
holds the line number being read, which is the worst case.

Time is modelled by the guards of the rules. With the window, a header may
start only after the setup of the previous frame has ended (it may overlap
the core's last line of that frame, as in the short frame), the setup may
start only after the header line has ended, and a line may start only
after the setup has ended. Without the window, a header may also end
during or after the setup of its own frame, which is the case of a link
about nine lines late.

The properties are checked where the core acts:

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Property
   * - ``ownership: header writes the set under setup``
     - a set is never written while the setup reads it
   * - ``data: line of another frame``
     - a line used in frame ``f`` comes from frame ``f``
   * - ``data: coefficients of another frame``
     - a line used in frame ``f`` is drawn with the coefficients of frame
       ``f``, which also fixes the order
   * - ``link within one frame of the core``
     - the ghost frame counts stay within one frame, so modulo 4 suffices
   * - ``layer returns`` (liveness)
     - from every state the layer can be shown again

Cycle model
-----------

``formal/handover_pipe.m`` models the frame setup and the header decode of
two layers cycle by cycle, one rule firing per core cycle. Its tables are
the two coefficient sets of two words per layer, the pending tags, the
frame tags, the latched copies, one gradient entry per layer and one shadow
offset per layer. The engine takes the pending tags at ``ras_setup``, reads
the sets either in that cycle or one word per cycle over four cycles, then
writes the gradient entries and the offsets, and is idle after eight
cycles. A header of either layer can end in any cycle, once per layer
between two takes, with an alternating or, as a fault, a repeated bit. No
stall and no bypass are modelled, because the specification states none.

.. list-table:: Cycle model checks
   :header-rows: 1

   * - Check
     - Property
   * - ``ownership: header writes the set under setup``
     - no set is written between the take and the engine's last read of it
   * - ``data: torn coefficient set``
     - every latched word comes from the header whose tag was taken
   * - ``data: gradient from another header``, ``data: shadow offset from
       another header``
     - the derived values come from the same header
   * - ``order: the frame does not take the newest header``
     - the take gets the newest header result not yet taken

Results
-------

``make -C formal model`` builds every configuration with ``rumur
--threads 1``, compiles it with ``cc -O2 -mcx16`` and runs it with a limit
of 300 s. Each configuration is a copy of a model with some constants or
lines changed by ``sed``. The target fails when a passing configuration
reports an error, explores no state or runs out of time, when a failing
configuration does not trip its check, or when rumur is missing. A state is
58 bits in the message model and 110 bits in the cycle model.

.. list-table:: Configurations that must pass
   :header-rows: 1

   * - Configuration
     - Settings
     - States
     - Rules fired
     - Time
   * - ``msg``
     - window, repeated bits, stores cleared, staged header
     - 22,104
     - 66,264
     - 0.13 s
   * - ``msg_late``
     - header may end after the setup, alternating bits
     - 6,328
     - 19,292
     - 0.03 s
   * - ``pipe``
     - sets read in the ``ras_setup`` cycle, repeated bits
     - 1,424,704
     - 7,929,232
     - 41 s
   * - ``pipe_split``
     - sets read over four cycles, alternating bits
     - 97,024
     - 382,976
     - 2.2 s

.. list-table:: Configurations that must fail
   :header-rows: 1

   * - Configuration
     - Change
     - Check tripped
     - Test case
   * - ``msg_stale``
     - stores not cleared, alternating bits
     - data: line of another frame
     - ``handover_stale_two_frames.txt``
   * - ``msg_stale_repeat``
     - stores not cleared
     - data: line of another frame
     - ``handover_stale_repeat.txt``
   * - ``msg_late_repeat``
     - header may end after the setup, repeated bits
     - ownership, and data: coefficients of another frame
     - ``handover_late_repeat.txt``
   * - ``msg_direct_late``
     - header words written into the set as they arrive, late header
     - ownership
     - ``handover_bad_header_late.txt``
   * - ``msg_no_take``
     - the setup never takes the pending tag
     - layer returns
     - none, a fault in the model
   * - ``pipe_split_repeat``
     - sets read over four cycles, repeated bits
     - ownership
     - ``handover_setup_repeat.txt``
   * - ``pipe_torn``
     - as above without the ownership check
     - data: torn coefficient set
     - none, a fault in the model
   * - ``pipe_grad_from_set``, ``pipe_delta_from_set``
     - a derived value computed from the set
     - data: gradient or shadow offset from another header
     - none, a fault in the model
   * - ``pipe_clear_wins``
     - the clear wins over a same-cycle header write
     - order
     - ``handover_setup_same_cycle.txt``

Every failing configuration found its error in under 0.1 s. The check
``link within one frame of the core`` failed once while the model was
written, on a core that finished reading its line before the link ended
it, and was widened to allow that ordering. Deadlock detection is on in
every run but cannot fail here, because the lock rules of the link and the
idle cycle of the engine are always enabled. Progress is checked by the
liveness property instead.

Findings
--------

The one-bit tag does not separate frames two apart. A slot written in frame
``f - 2`` and never overwritten, because the link missed frame ``f - 1``,
carries the tag of frame ``f`` whenever the bits alternate, and with a
repeated bit a slot of frame ``f - 1`` does the same. The line number
matches whenever frame ``f`` did not write that slot, which in the short
frame holds for every ring line because the ring's 26 slots exceed its 22
active lines. Rule 3 therefore clears every ring and store slot at
``ras_setup``, which no line of frame ``f`` has reached and no line of frame
``f - 1`` is still needed by (``msg_stale``, ``msg_stale_repeat``).

Inside the window the set being written is never the set being read,
whatever the buffer bits, because the header ends at least 17,060 - ``L``
samples before the frame setup. The alternating bit matters only for a
link outside its window. A header that ends after the setup is then kept
pending for the next frame, and its lines carry a tag that the frame tag
does not match, so the layer is absent (``msg_late``). With a repeated bit
the same late header is written into the set under setup and its frame is
drawn with the previous frame's coefficients (``msg_late_repeat``). The
link receiver's window check, which drops such a link, is what makes the
handover safe against a restarted transmitter.

A header written into its set word by word before its CRC is known can
land, with a corrupted buffer bit, on the set under setup when it is late
(``msg_direct_late``), hence the staging register of rule 2.

A multi-cycle read of the sets is safe with alternating bits but tears with
a repeated bit (``pipe_split_repeat``). Reading every set in the
``ras_setup`` cycle is safe in both cases (``pipe``). If the clear of the
pending tag wins over a header written in the same cycle, that header is
lost for the next frame (``pipe_clear_wins``), hence rule 4.

Limits of the models
--------------------

The models leave out the following:

- more than one layer in the message model, because layers share no
  handover state outside the frame setup;
- line numbers, line errors other than a drop within the line, and more
  than one active line and slot per frame;
- FIFO contents and the resets of every domain, so a core or link reset in
  mid-frame is not covered;
- a link early by more than its header, or lines arriving before the
  setup, which no alignment within a frame produces;
- in the cycle model, four layers, six header words, 28 gradient entries,
  four offsets and scales and the thousands of cycles of the real engine,
  which are replaced by two layers, two words, two entries, two offsets and
  eight cycles;
- frames more than four apart, which the ghost counts modulo 4 cannot tell
  apart.

Test cases
----------

Each counterexample is kept in ``tests/cases/handover_*.txt`` as a
concrete event sequence. The cases with a ``raster`` line run in the
top-level testbench on link and layer 0, and the two cases of the cycle
model run in a testbench of the header decode and the frame setup alone,
because a link outside its window never reaches them. Both readers take
the files as they stand. A line that begins with ``#`` is a comment, blank
lines are skipped, and any other line that does not read as below stops
the case with an error.

Top-level cases
~~~~~~~~~~~~~~~

``raster short`` selects the short frame, and ``format 5994`` selects
1080p59.94 where a figure depends on ``H_TOTAL``. Frames count from 0, and
frame 0 is left for start-up and has no event. Case frame ``F`` is
reference frame ``F + 5``, the first frame in which the links are sure to
be in lock. Frames and lines of events are link frames and lines.

.. list-table:: Event lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``F N header good B``
     - frame ``F`` sends a good header with buffer bit ``B`` on line ``N``,
       which must be ``HEADER_LINE``
   * - ``F N header bad B``
     - as above with a header CRC error
   * - ``F N drop``
     - the forwarded clock of the link stops at the start of line ``N``
   * - ``F N relock``
     - the forwarded clock returns at line ``N``, and the link must be in
       lock again before the next listed event
   * - ``F N align S``
     - from line ``N`` on, link lines start ``S`` samples after their
       reference lines
   * - ``F N glide S L``
     - from line ``N`` on, the alignment of link 0 moves linearly to ``S``
       samples over ``L`` lines, with clock and data stretched together, so
       the link stays in lock
   * - ``F N header none``
     - frame ``F`` sends no header packet, only blanking, on line ``N``
   * - ``align S``
     - link 0 starts ``S`` samples after its reference lines
   * - ``expect F FIRST LAST present G``
     - output lines ``FIRST`` to ``LAST`` of frame ``F`` show the layer
       with the video and plane of frame ``G``
   * - ``expect F FIRST LAST absent``
     - the layer and its shadow are absent on those lines

Active lines are sent on every frame while the link is in lock. A frame
that lists no header sends its header line with a header CRC error, so it
never carries coefficients. An alignment step takes effect where line
``N`` would start at the old alignment, and the link repeats or skips the
samples in between, so its clock runs on without a break.

Every frame named in an expectation is checked in full on both buses, and
every one of its active lines must be named exactly once. One frame shows
the layer from one source frame only. Frames without an expectation are
not checked. The testbench gives layer 0 noise video, two moving keys, a
shadow and a plane that steps every frame. Layer 1 is a full backdrop on a
fixed plane that layer 0 cuts near the middle of the line, so the
coefficients of layer 0 show in the position of the intersection. Layers 2
and 3 are disabled.

The lock that a case relies on is read through ``STATUS`` 1,000 samples
before it is needed: links 0 and 1 before frame 1, and link 0 before the
event that follows each relock (or the end of the last checked frame). A
lock that is not there fails the case, because an absent layer would
otherwise pass every ``absent`` expectation. A case without a drop or an
alignment step clears ``LOCK_LOSSES`` of link 0 in frame 0 and reads it as
zero at the end of its last frame, so its link was never out of lock. A
failing read names its check, for example ``link 0 in lock before frame 4
line 2``.

A link in lock writes a line start for every active line, whatever the
line carries, and that line start replaces the slot's content. A frame
whose lines never reach the stores without a relock is therefore one whose
link lies outside its alignment window, and the cases with ``glide`` take
link 0 there.

Cycle cases
~~~~~~~~~~~

.. list-table:: Cycle lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cycle C setup``
     - ``ras_setup`` in cycle ``C``
   * - ``cycle C header Y good B``
     - line end entry of layer ``Y`` with the header good and buffer bit
       ``B``
   * - ``cycle C expect Y tag V B header H``
     - the frame tag of layer ``Y`` is {``V``, ``B``} and its latched
       coefficients are those of header ``H`` of the layer, counted from 0
   * - ``cycle C expect Y tag 0 0``
     - the frame tag of layer ``Y`` is not valid

Cycle 0 is the first ``ras_setup``, and cycles may be negative. Inputs of
cycle ``C`` are sampled by the rising edge that ends it. An expectation is
checked at the start of the first cycle at or after ``C`` in which the
frame setup is idle.

The seven header words of a layer go one a cycle, the last in the cycle
before the line end entry. A word that would fall on or before the
layer's previous entry is left out and keeps its staged value from the
header before, because two header lines of one layer are never that close
in the design. Every header of a case has its own coefficients, and
``c[31:16]`` differs between any two, so a header that gets only its last
word can still be told apart. A header that gets no word, or whose buffer
bit cannot be staged, is an error in the case.

Besides the tag and the latched coefficients, the testbench compares the
whole frame state (``present``, tags, latched coefficients, shadow offsets
and scales, and the 28 gradient entries) with a fresh copy of the units
that received only the expected headers, one per layer, before a single
``ras_setup``. A layer without an expectation is given what the design
latched for it, and latched coefficients of a layer without a valid tag
are not compared.

.. list-table:: Case results
   :header-rows: 1

   * - Case
     - Testbench
     - Result
   * - ``handover_setup_repeat``
     - header decode and frame setup
     - passes
   * - ``handover_setup_same_cycle``
     - header decode and frame setup
     - passes
   * - ``handover_late_repeat``
     - top level
     - passes
   * - ``handover_bad_header_late``
     - top level
     - passes
   * - ``handover_stale_repeat``
     - top level
     - fails: link 0 is not in lock again one frame after its clock returns
   * - ``handover_stale_two_frames``
     - top level
     - fails: link 0 is not in lock again four lines after its clock returns

The two stale cases fail on their lock check, and ``handover_stale_repeat``
also shows layer 0 absent in frame 4, where it expects the layer present.
A relock runs the whole link start-up, eye scan included, and takes about
four short frames, while the cases expect the link back within a frame, as
the message model lets it relock at the next line start. The stores of
layer 0 therefore never hold a line under a tag that the next header
repeats, and the clear of rule 3 is not exercised at the top level. In ``handover_stale_two_frames``
every expectation holds, but frame 3 is absent only because its header
never arrives.
