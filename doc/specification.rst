Japura-STAB specification
=========================

Japura-STAB measures the weave and hop of each scanned film frame from the
perforation and frame-line band that precedes the picture, separates the
intended camera path from the unsteadiness with a recursive filter, and
shifts the picture by the difference with a separable bicubic warp. It is one
flat block on IHP SG13G2 with level name ``stab`` and top module
``stab_top``. The ports, registers, packet and record formats are given in
the Japura-STAB interface. This document gives the function of each unit
exactly enough for a bit-exact model, and then the memories, clocks, resets,
floorplan and budgets that the implementation follows. Figures marked as
estimates rest on the planned cell counts and the SRAM timing views, and the
measured figures come from the layout runs recorded in runs/.

This is the specification of release 1.4, a speed grade that runs
``clk_px`` at 7.40 ns (section Speed grade) with release 1.3's function in
the RTL (section Reset value of STAB_EN and record bit 12). The block's
specified clock stays 8.47 ns, and every port keeps its cycle behaviour at
both periods. Where release 1.2.1 behaves differently, its behaviour is
given beside the item. Release 1.5 leaves the 2K block as release 1.4.1
built it and adds a derivative for 4K lines, level ``stab4k``, whose
differences are given in section Derivative stab4k.

Notation: ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``sat16`` clamps to -32,768 to 32,767, and all frame coordinates count
from line 0 of the frame and column 0 of the line. ``B = 2^BAND_LOG`` and
``P = PIC_LINES`` come from the frame's live set.

Stream and frame format
-----------------------

One color pass of the scan is one frame. Every line carries 2,048 samples of
16 bits on consecutive cycles, and the line period is exactly 2,200 cycles,
so 152 cycles of blanking follow each line. The first ``B`` lines of a frame
are the measurement band and the next ``P`` lines are the picture.

Configuration packets travel as words between lines. A packet is checked
whole and writes all of its shadow registers in one cycle. The live set is
loaded from the shadow set at each ``px_in_sof`` and holds for the whole
frame, so a frame is always processed with one configuration. ``STAB_EN``,
``BAND_LOG`` and ``PIC_LINES`` have an output-side copy, loaded when the
frame's output line 0 starts, so the last lines of a frame leave with their
own frame's settings.

The output has the same format without blanking words, because packets are
consumed. Output sample ``x`` of line ``y`` leaves exactly
``4 x 2,200 + C`` cycles after input sample ``x`` of line ``y`` entered, with
``C = 64``. Output lines are timed by the block's own line timer, so the last
four lines of a frame drain with no further input. Band lines leave unchanged
and picture lines are warped by their own frame's correction.

The port-level detail (the marking of lines and frames, frame spacing, packet
words, the register map and the vector record) is in the Japura-STAB
interface, sections Input stream, Output stream, Packets, Registers and
Vector record.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Instance
     - Function
   * - Packet decoder
     - ``u_pkt``
     - Finds and checks packets in the blanking, writes the shadow
       registers, copies them to the live set at ``px_in_sof``, counts
       packet errors
   * - Projection accumulator
     - ``u_accum``
     - Sums the band into 256 horizontal and up to 128 vertical entries in
       the current profile memory
   * - Correlator
     - ``u_corr``
     - Scores lags -24 to +24 of both profiles against the reference with
       ``LANES`` multiply-accumulate lanes, finds the peak and fits the
       subpixel offset
   * - Path smoother
     - ``u_smooth``
     - Keeps the reference and the path, filters the path and clamps the
       correction
   * - Warp engine
     - ``u_warp``
     - Computes the eight bicubic weights once a frame, then filters four
       lines vertically and four samples horizontally, one output sample a
       cycle
   * - Line-buffer controller
     - ``u_lbuf``
     - Writes each input line to a bank, schedules the tap reads and times
       the output lines
   * - Metadata bridge
     - ``u_meta``
     - Carries each frame's vector record to ``clk_meta`` and the
       valid/ready port

Packet decoder
~~~~~~~~~~~~~~

The decoder looks only at words with ``px_in_valid`` high outside a line. It
collects the header and data words into a staging set while it forms the
check word, and the field checks are made on the shadow set as the packet
would leave it. On a matching check word every addressed shadow register is
written in the same cycle. A shadow write that falls on the ``px_in_sof``
copy edge passes through to the live set, so every check word sampled before
that edge applies to the frame it starts. The shadow registers are clock
gated and open only for a write. The staging set, word counter and check word
take their clock only for a header or data word, and the live set and frame
counter only at a frame start.

``rst_px_n`` sets the shadow and live sets to the reset values of the
register map (Japura-STAB interface, section Registers). ``CTRL`` resets to
2, so ``STAB_EN`` is clear and ``FIRST_PASS`` is set in the shadow and live
sets and in the output-side copy. A frame that starts before any packet has
set ``STAB_EN`` is measured as usual and leaves with a zero correction,
because a scanner must not warp pictures before its controller has written
the measurement windows for the film gauge in use. In release 1.2.1 ``CTRL``
resets to 3 and the output-side ``STAB_EN`` to 1, so frames are warped from
the first frame after reset.

Projection accumulator
~~~~~~~~~~~~~~~~~~~~~~

During band line 0 the accumulator writes each sample of the horizontal
window as its entry. On later band lines it reads the entry on port A,
adds the sample and writes the sum back on port B a few cycles later. An
entry is updated once a line, 2,200 cycles apart, so the read-modify-write
has no hazard. The vertical entry of a band line is summed in a register
across the vertical window and written once after the window. When the last
band entry is written, the memory's settings are stored and its complete
flag is set. The unit is clock gated outside the band.

A ``px_in_sof`` can come while the previous frame is still being measured,
from its band end to its correction load. Back-to-back frames with one or two
picture lines bring it 2,353 or 4,553 cycles after the last band sample at
2K, inside the scoring. Both memories are then in use, one scored as the
current profile and one as the reference, and the memory that takes the new
band is known only once the measurement has decided. The new band is
therefore deferred:

- Horizontal entry ``i`` goes to word ``384 + 4 * (i >> 3) + (i mod 4)`` of
  the memory chosen by bit 2 of ``i``, the spare words above the vertical
  entries. The memory that the scoring reads on port A (the current profile)
  takes the entries with bit 2 clear on port B, and the other memory takes
  the rest on port A. The read of an entry and the write of its sum lie four
  cycles apart, so in every cycle the read and the write fall in different
  memories, and each memory has one access on the port that the scoring
  leaves free.
- A vertical entry that is finished before the previous correction has
  loaded waits in a register. In a legal stream only band line 0's entry can
  be that early (its write comes at least 4,405 cycles after the previous
  band's end, band line 1's at least 6,605), so one register serves, and an
  assertion checks it. Later vertical entries go straight to the frame's
  memory. At 4K band line 0's entry comes 8,805 cycles after the previous
  band's end at the earliest, after every load, so the derivative has no
  such register, and an assertion checks that no 4K entry waits.
- When the band has ended and the previous correction has loaded, the
  accumulator copies the 256 horizontal entries from the spare words into
  the frame's memory, and writes the held vertical entry, in 262 cycles.
  The frame is then measured like any other.

A deferred band that a further ``px_in_sof`` cuts short before the previous
correction loads is dropped without a record, since such a stream is outside
the interface's rules (Japura-STAB interface, section Requests that meet).

A frame with a tall band is mostly band (the workload's first two frames have
128 band lines and 3 picture lines), so the band gate alone is open for 93% of
the workload (gated clock activity in run r11's power analysis). Inside the
band the sample words (index, line and data) therefore have a gate of their
own that opens only for a sample in a window or the line's last sample. The
delayed words, the vertical sum and the write word share a second gate that
opens while a hit is in the four read-wait stages. Between hits these words
hold their value, and nothing reads them.

Correlator
~~~~~~~~~~

The correlator starts after the band. It reads the current profile on port A
and the reference on port B, one entry each a cycle. Each entry is captured
at the macro pin and conditioned in the next stage (first difference, shift
and saturation). The reference entry is broadcast to all lanes while the
current entries move along a ``LANES``-long shift register, so lane ``k``
scores lag ``L0 + k`` in a pass. Since release 1.4 each lane holds its own copy of
the conditioned reference entry, and a lane is a 16 x 16 signed multiplier
in three pipeline stages (the products of the reference's four nibbles, the
two byte products, the full product) feeding a 40-bit accumulator.

A pass over ``N`` entries takes ``N + LANES - 1`` cycles plus a pipeline depth
of about 8 (estimate), and ``ceil(49 / LANES)`` passes cover one profile. The
peak search runs during the passes and keeps the best score with both of its
neighbours. The fit divides once per axis in a sequential divider.

``LANES`` is the sizing parameter, with a range of 4 to 6 (three lanes miss
the latency limit, section Latency budget). The first placement at four
lanes already holds about 37,000 logic cells (46,723 instances, of which
5,535 are tie cells and 4,099 buffers, run r01 in runs/), above the 32,000
that the lane count was to approach, so ``LANES`` stays at 4. The
correlator is clock gated outside the scoring.

Path smoother
~~~~~~~~~~~~~

The smoother applies the reference and path rules of section Measurement to
both axes in turn, advances the filter on ``FIRST_PASS`` passes, clamps the
correction and loads the warp's pending register. It is sequential, takes
about 40 cycles (estimate) and is clock gated outside that window.

At each start of frame the smoother keeps the live ``STAB_EN`` and
``FIRST_PASS`` of the frame (``frame_stab_en`` and ``frame_first_pass``)
and its number. An aborted frame's record takes them, so it carries its own
frame's settings, although the aborting start of frame loads the next
frame's. When a measurement starts, at the end of the band or of a deferred
band's copy, the smoother copies them, ``SMOOTH_SHIFT`` and ``FAIL_LIMIT``
into a set of its own, and the profile store does the same with
``BAND_LOG``, ``H_X0``, ``V_X0`` and ``V_WLOG``. The measurement and its
record use only these copies, because the next frame's start can switch the
live set before the correction loads. The record's flag bits 12 and 11 are
the copies of ``STAB_EN`` and ``FIRST_PASS``.

The latency field counts from the last band sample to the correction load.
The measurement starts once the band's entries are all in the frame's
memory: two cycles after the last band sample, or at the end of a deferred
band's copy of 262 cycles. The band therefore has a count of its own that
runs from its last sample, and the measurement takes it over when it
starts. Bit 12 is ``rec_flags[12]``, loaded with the other flags (section Reset
value of STAB_EN and record bit 12). In release 1.2.1 bit 12 is 0.

Warp engine
~~~~~~~~~~~

The weight unit computes ``wx`` and ``wy`` from the phases of the pending
correction once a frame, in about 30 cycles (estimate), behind its own clock
gate. Bands are 16 lines or more, so a frame's correction, even a
deferred frame's, loads at least 12 line periods after the previous frame's
first output picture line, and one pending set serves. The active correction (offsets and both weight sets) is clocked only
when it loads the identity or the pending correction. The vertical filter
receives one 64-bit word a cycle, one from each of the four tap banks in turn,
and after aligning the four words it produces one ``vert`` value a cycle. The
horizontal filter keeps the last four ``vert`` values, applies ``wx``, rounds,
clamps and drives the output register. The multipliers have two pipeline
stages. The column clamp holds the sample index to 0 to 2,047 and the line
clamp picks the tap banks from the output-side settings.

The filter pipelines are not gated. In the workload the output is valid in
91.8% of the cycles (``px_out_valid`` in run r11's power analysis), and the
filters must run through the whole line, so a gate would save at most the
blanking.

Line-buffer controller
~~~~~~~~~~~~~~~~~~~~~~

The controller runs the input line timer, the output line timer and the ring
index. It packs four input samples into a word and writes it to the bank of
the line's ring index, schedules the four tap reads of the output line, and
starts each output line ``4 x 2,200 + C`` cycles after its input line. The
read path and the slots are described in section Memories.

Every register stage of the write and read paths is clock gated on its own
valid signal: each third of the word assembly, each channel's write
register, the write address, each bank's address, each bank's capture
register, each channel mouth and each tap register. A word is held between
loads, and no stage reads a word outside the cycle that its valid names.

Metadata bridge
~~~~~~~~~~~~~~~

The pixel side builds a frame's 128-bit record and writes it as one entry of a
two-entry FIFO. The Gray-coded pointers cross through ``stab_sync``, and the
``clk_meta`` side reads an entry only after the synchronized write pointer
shows it. That side loads the entry into its record register and sends it as
four beats. Each entry has its own clock gate, open only in the ``clk_px``
cycle that writes it, so the crossing stays a qualified one. A record that
finds two entries held is dropped, and the next record that enters carries
``DROPPED``.

Every entry and the ``clk_meta`` record register carry flag bit 12
(``STAB_EN``) like the other flags. In release 1.2.1 bit 12 is constant 0
and has no storage in the entries.

Measurement
-----------

Profiles
~~~~~~~~

Over the band lines ``0 <= y < B`` the accumulator forms

- horizontal entries ``h[i] = sum over y of in(H_X0 + i, y)`` for
  ``0 <= i < 256``, at most 23 bits
- vertical entries ``v[j] = sum over x from V_X0 to V_X0 + 2^V_WLOG - 1 of
  in(x, j)`` for ``0 <= j < B``, at most 27 bits

Both are stored as 32-bit words in the frame's profile memory, horizontal
entries at addresses 0 to 255 and vertical entries from address 256.

Conditioned entries
~~~~~~~~~~~~~~~~~~~

The correlator scores first differences, so that flat parts of a profile add
nothing to the score and the profile's mean needs no removal. For a profile
``e`` of ``N`` entries and a shift ``s``::

    d[0] = 0
    d[i] = sat16((e[i] - e[i-1]) >>> s)      for 1 <= i < N

The horizontal profile has ``N = 256`` and ``s = BAND_LOG``. The vertical
profile has ``N = B`` and ``s = V_WLOG``. Each shift is the log of the number
of samples in an entry, so a difference of 32,768 or more in mean sample value
saturates.

Scores and peak
~~~~~~~~~~~~~~~

With ``c`` the current frame's conditioned entries and ``r`` the reference's,
for every lag ``-24 <= L <= 24``::

    S(L) = sum for 0 <= i < N of c[i] * r[i - L]

where ``r[k]`` is 0 outside ``0 <= k < N``. Scores are 40-bit signed and do
not overflow. A positive lag means that the film content moved towards higher
columns or lines.

The peak ``L*`` is the lag of the largest score, taking the lowest lag on a
tie. With ``S0 = S(L*)``, ``Sm = S(L* - 1)`` and ``Sp = S(L* + 1)``:

- the axis is at its limit (``LIMIT_X`` or ``LIMIT_Y``) if ``L*`` is -24 or +24
- the axis is weak (``WEAK``) if ``S0 <= 0``
- otherwise ``den = 2 * S0 - Sm - Sp`` (always positive) and
  ``num = Sp - Sm``, and the subpixel offset is
  ``q = sign(num) * floor(32 * |num| / den)``, so ``|q| <= 32``

The measured displacement of the axis is ``m = 64 * L* + q`` in 1/64 units.

Reference and path
~~~~~~~~~~~~~~~~~~

Each profile memory holds, beside the entries, the measurement settings it was
made with (``BAND_LOG``, ``H_X0``, ``V_X0``, ``V_WLOG``) and a complete flag.
The block keeps a reference memory index, the path ``Pr`` at the reference,
the raw path ``P``, the filter state ``F`` and a failure count, per axis where
a value has an axis. After the band of each frame, in order:

1. If there is no reference, or it is not complete, or its settings differ
   from the frame's, the frame has ``NO_REFERENCE`` and ``INVALID``. The
   frame's memory becomes the reference and ``Pr = P``. In time the frame is
   handled like a scored one. The passes run and the correction loads after
   the same number of cycles, the latency field counts from the last band
   sample to that load, and a ``px_in_sof`` between the band and the load
   does not abort the frame. The scores are not used, so the frame reports
   neither a limit nor a weak peak, and the failure count is unchanged.
2. Otherwise, if either axis is at its limit or weak, the measurement failed.
   Both ``LIMIT`` and ``WEAK`` flags are set where both apply. The failure
   count increments. When it reaches ``FAIL_LIMIT`` or more, the record
   has ``RESTART``, the frame's memory becomes the reference, and ``P``,
   ``Pr``, ``F`` and the count are set to 0. Otherwise the reference is kept,
   and the next band is written over the failed frame's memory.
3. Otherwise the measurement is valid. ``P = Pr + m`` on each axis, the frame
   becomes the reference with ``Pr = P``, and the failure count is cleared.

A reference is kept across failed frames, so a move that happens during a
fogged band is still measured against the last good frame.

The filter advances only on passes with ``FIRST_PASS`` set, so the three
color passes of one film frame get one smoothed position while the raw path
is measured on every pass. With ``k = SMOOTH_SHIFT`` and ``F`` kept with 8
fractional bits (40 bits)::

    if FIRST_PASS:  F = F + (((P <<< 8) - F) >>> k)
    S = F >>> 8
    correction = clamp(S - P)

The filter step and the clamp run on every frame that is not aborted,
with ``P`` held on frames that have ``NO_REFERENCE`` or a failed
measurement. The clamp is +-1,536 on x and +-96 on y, and sets ``CLAMP_X``
or ``CLAMP_Y``.
The correction is loaded into the warp's pending register, which takes effect
at the frame's first output picture line. ``P`` and ``Pr`` are 32 bits and
wrap.

Only a ``px_in_sof`` that cuts a frame's band short aborts the measurement,
and such a stream is outside the rules of the Japura-STAB interface (section
Input stream). The record has ``ABORTED`` and ``INVALID``, zero measured
fields and the pending correction in its correction fields. ``P``, ``F``,
the failure count and the pending correction are kept. The reference is
cleared, so the next frame has no reference.

A ``px_in_sof`` during the scoring, which back-to-back frames with a short
picture bring, does not abort the frame, and both frames are measured. The
new frame's band is held in the spare words of the profile memories until
the scoring frees its own memory (section Projection accumulator).

Warp
----

Weights
~~~~~~~

For a phase ``p`` of 0 to 63 (1/64 units), the Catmull-Rom weights scaled by
``2 * 64^3`` are::

    W0 = -p^3 + 128 p^2 - 4096 p
    W2 = -3 p^3 + 256 p^2 + 4096 p
    W3 = p^3 - 64 p^2

and the weights in 1/256 are ``w0 = (W0 + 1024) >>> 11``,
``w2 = (W2 + 1024) >>> 11``, ``w3 = (W3 + 1024) >>> 11`` and
``w1 = 256 - w0 - w2 - w3``. They lie between -19 and 256. Phase 0 gives
(0, 256, 0, 0).

Filter
~~~~~~

For a picture output line ``y`` (``B <= y < B + P``) with correction
``(cx, cy)`` and ``STAB_EN`` set in the output-side copy, the sampling shift
is ``sx = -cx`` and ``sy = -cy``, with ``ix = sx >>> 6``, ``px = sx & 63``,
``iy = sy >>> 6`` and ``py = sy & 63``. Picture lines with ``STAB_EN`` clear
use a shift of 0. Band lines leave unchanged. Output sample ``x`` of a picture
line is::

    col(i)  = min(max(x + ix - 1 + i, 0), 2047)        i = 0..3
    line(j) = min(max(y + iy - 1 + j, B), B + P - 1)   j = 0..3
    vert(i) = (sum over j of wy[j] * in(col(i), line(j)) + 128) >>> 8
    out     = min(max((sum over i of wx[i] * vert(i) + 128) >>> 8, 0), 65535)

where ``wx`` and ``wy`` are the weights of ``px`` and ``py``. ``vert`` is kept
to 18 bits signed without clamping. A shift of 0 reproduces the input exactly.
The line clamp uses the output-side copies of ``BAND_LOG`` and ``PIC_LINES``.

Latency budget
--------------

The vector must be loaded at most 6,600 cycles after the last band sample.
The budget below is for ``B = 128``, the longest vertical profile, and
``N + LANES - 1 + 8`` cycles a pass.

.. list-table::
   :header-rows: 1

   * - Step
     - LANES = 4
     - LANES = 5
     - LANES = 6
   * - Last accumulator write (estimate)
     - 10
     - 10
     - 10
   * - Passes per profile, ``ceil(49 / LANES)``
     - 13
     - 10
     - 9
   * - Horizontal passes, 256 entries
     - 13 x 267 = 3,471
     - 10 x 268 = 2,680
     - 9 x 269 = 2,421
   * - Vertical passes, 128 entries
     - 13 x 139 = 1,807
     - 10 x 140 = 1,400
     - 9 x 141 = 1,269
   * - Two divisions (estimate)
     - 80
     - 80
     - 80
   * - Smoother and clamp (estimate)
     - 40
     - 40
     - 40
   * - Weights and load (estimate)
     - 30
     - 30
     - 30
   * - Total
     - 5,438
     - 4,240
     - 3,850

A deferred band (section Projection accumulator) adds its copy of 262
cycles, so a frame that follows a frame with one picture line back to back
is loaded 5,396 cycles after its last band sample at ``B = 128`` and four
lanes in the bench, still inside the limit. A deferred band of 16 lines
ends at least 37,400 cycles after the previous band, long after the previous
correction has loaded, so the copy never waits.

The first difference is formed inside the pass pipeline and adds no cycles,
and there are no profile totals to write after the band. Three lanes need 17 passes a
profile and 7,028 cycles, which misses the limit. The table keeps release
1.0's estimates. The pipeline registers of release 1.4 (section Speed
grade) add three cycles to the measured latency (5,131 to 5,134 cycles in
the bench's workload run).

At ``B = 128`` and four lanes the vector is loaded during output band line
126, and the pending register holds it until output line ``B`` starts, which
is 2,200 - 2,047 + 8,800 + C = 9,017 cycles after the last band sample for
every band height.

The pipeline constant is bounded from above by the line banks. With line
numbers counted on the ring, output line ``y`` reads bank ``(y - 3) mod 8`` until shortly before its last sample leaves,
8,800 + C + 2,047 cycles after input line ``y`` started, and input line
``y + 5`` starts writing that bank 11,000 cycles after it. The two meet at
about ``C = 127``, so we require ``C < 120``. With ``C = 64`` the margin is
56 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
   * - Line bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - ``stab_sram_line``
     - One 2,048-sample line, four samples a word
   * - Profile memory
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - ``stab_sram_profile``
     - One frame's 384 entries

The wrappers tie the bit masks high, the BIST inputs low and ``A_DLY`` and
``B_DLY`` high. No other logic instantiates a macro.

Line banks
~~~~~~~~~~

- A line is written to bank ``ring mod 8``, where the ring index counts lines
  across frames. It is cleared only by ``rst_px_n`` and never by
  ``px_in_sof``.
- Bank access runs in four-cycle slots. The bank being written takes one
  write a slot. The four tap banks of the output line take one read a slot
  each, staggered so that exactly one read happens per cycle.
- For output line ``y``, seven banks hold lines ``y - 3`` to ``y + 3`` and the
  eighth takes input line ``y + 4``. The bank being written is never a tap
  bank.
- Four input samples make a word. The edge that ends the fourth sample's
  cycle loads the word into the write register of the bank's channel and
  sets the bank's write request, the next edge registers the bank's enable,
  write strobe and address beside the bank, and the macro writes at the edge
  after that. The word stays on ``A_DIN`` for at least two cycles before
  that edge and is replaced no sooner than four cycles after it.
- Each bank channel has its own write register for the two banks that face
  it, loaded only for a word written to one of them. The other three hold
  their last word, so no write-data net leaves its channel. Address, enable
  and write strobe are registered for each bank.
- A bank is enabled (``A_MEN``) only in the cycle of its own write or read,
  and ``A_REN`` is low whenever ``A_MEN`` is low. The macro's Liberty gives
  the ``A_CLK`` rise energy by state, and a clock edge with only ``A_REN``
  high still costs energy (table below, typical corner, fall energy 0).
- Every bank's read word passes the same three register stages to the
  vertical filter: the capture flop at the pin, one register at the channel
  mouth and one at the filter input. The pair's 2:1 mux sits after the
  capture flops and the spine's 4:1 mux after the mouth registers, so the
  4:1 mux sees exactly one word a cycle and the latency does not change as
  the tap banks rotate.

.. list-table::
   :header-rows: 1

   * - ``A_MEN``
     - ``A_WEN``
     - ``A_REN``
     - ``A_CLK`` rise energy (pJ)
   * - 1
     - 1
     - 0
     - 80.016
   * - 1
     - 0
     - 1
     - 68.897
   * - 1
     - 1
     - 1
     - 91.423
   * - 0
     - 1
     - 0
     - 0.554
   * - 0
     - 0
     - 1
     - 0.354
   * - 0
     - 1
     - 1
     - 2.127
   * - 0 or 1
     - 0
     - 0
     - 0

Profile memories
~~~~~~~~~~~~~~~~

- Horizontal entries sit at addresses 0 to 255 and vertical entries from 256.
  They are two-port macros because the accumulator reads and writes one entry
  every cycle.
- The accumulator writes the next band into the memory that does not hold the
  reference. A valid measurement makes the frame's memory the reference, so
  the old reference takes the next band. A failed measurement keeps the
  reference, and the next band overwrites the failed frame's memory. While
  there is no reference, either memory may take the next band, and the choice
  is not visible at the ports.
- The accumulator uses port A to read and port B to write. The correlator
  reads the current profile on port A and the reference on port B, only after
  the band. No port takes two accesses in a cycle, which an assertion in the
  profile store checks.
- Words 384 to 511 of both memories are the spare words of a deferred band
  (section Projection accumulator). It uses port B of the memory that holds
  the current profile and port A of the reference, and its copy writes the
  frame's memory on the port that its spare-word reads leave free.

Read capture
~~~~~~~~~~~~

Every ``A_DOUT`` and ``B_DOUT`` bit goes straight into a capture flop placed
at its pin, with no logic between. Any mux, such as the selection of the
current and reference profile, comes after that flop. The margins are in
section Sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_px``
     - 8.47 ns (118 MHz)
     - Everything but the bridge's read side
   * - ``clk_meta``
     - 20 ns (50 MHz), asynchronous to ``clk_px``
     - The bridge's read side and the metadata port

- The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry
  the 40 ns (25 MHz) scan clock, ``scan_en`` and ``scan_mode`` are 1 and the
  chains shift. The SDC clock names equal the port names in both modes.
- The crossings are the bridge's Gray pointers (two-flop synchronizers behind
  ``stab_sync``), its data words, qualified by the synchronized pointer, the
  flags of the bridge's reset handshake, and the resets. They are bounded by
  ``set_max_delay -ignore_clock_latency`` with a hold false path, never by
  clock groups.
- Clock gates are ``stab_clock_gate`` around ``sg13g2_slgcp_1`` with the test
  enable on ``scan_en``, so every gate is open during shift. Every enable
  also includes the inverted reset of its domain, so the registers behind a
  gate see clock edges during reset even when the reset never had a falling
  edge. The gates and their enables are listed in section Clock gates.
- Scan is full scan in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
  Chains 0 to 6 hold the ``clk_px`` flops and chain 7 the ``clk_meta`` flops,
  so no chain mixes clocks. The RTL declares the scan ports and ties the
  outputs low until scan is inserted.
- In ``shift`` the scan ports have a quarter of the scan period outside the
  block: 10 ns input delay on ``scan_in`` and 10 ns output delay on
  ``scan_out``. ``scan_en`` and ``scan_mode`` are held at 1 while the chains
  shift.

Clock gates
-----------

Each gate is a separate clock subtree, so we keep to one gate per register
group with a common valid. The enables come from registers or from a few
gates of logic behind them, because the latch of ``sg13g2_slgcp_1`` needs its
enable before the clock edge at the gate, which is ahead of the registers'
clock. Index ranges run over ``k`` = 0 to 2, ``c`` = 0 to 3, ``i`` = 0 to 7
and ``j`` = 0 to 3. Every enable below is also ORed with the inverted reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Opens when
   * - ``u_pkt.u_decoder_gate``
     - ``words_left``, ``write_index``, ``check_sum``, ``packet_bad``, the
       staged set ``staged_*``
     - header or data word of a packet
   * - ``u_pkt.u_shadow_gate``
     - shadow set ``shadow_*``
     - ``packet_accept``
   * - ``u_pkt.u_frame_gate``
     - live set ``cfg_*``, ``frame_count``
     - ``frame_start``
   * - ``u_accum.u_gate``
     - hit, line-end and band-end flags, ``acc_write``, ``band_active``,
       ``band_done``
     - ``s_sof`` or ``band_active``
   * - ``u_accum.u_sample_gate``
     - ``index_1``, ``line_1``, ``data_1``
     - band gate open and ``h_hit``, ``v_hit`` or ``line_end``
   * - ``u_accum.u_pipeline_gate``
     - ``index_2``, ``index_3``, ``line_2`` to ``line_4``, ``data_2``,
       ``data_3``, ``v_sum``, ``acc_write_address``, ``acc_write_data``
     - band gate open and one of ``h_hit_1`` to ``h_hit_3``, ``v_hit_1``,
       ``line_end_1`` to ``line_end_4``
   * - ``u_profile.u_gate``
     - profile store state and capture registers
     - an accumulator or correlator access, ``read_pending``,
       ``reference_take`` or ``reference_clear``
   * - ``u_corr.u_gate``
     - correlator
     - ``band_done`` or ``busy``
   * - ``u_smooth.u_gate``
     - smoother
     - ``s_sof``, ``band_last``, ``counting``, ``rec_write`` or
       ``reference_clear``
   * - ``u_warp.u_weight_gate``
     - weight unit
     - ``corr_load`` or ``weight_busy``
   * - ``u_warp.u_correction_gate``
     - ``word_offset``, ``lane_offset``, ``line_offset``, ``weights_x``,
       ``weights_y``
     - ``load_identity`` or ``load_pending``
   * - ``u_lbuf.gen_held[k].u_gate``
     - ``held_samples[16k+15:16k]``
     - ``s_valid`` and ``s_x[1:0] == k``
   * - ``u_lbuf.gen_write[c].u_gate``
     - ``write_data[64c+63:64c]``
     - ``s_valid``, ``s_x[1:0] == 3`` and ``write_bank[2:1] == c``
   * - ``u_lbuf.u_address_gate``
     - ``write_address``
     - ``s_valid`` and ``s_x[1:0] == 3``
   * - ``u_lbuf.gen_bank[i].u_address_gate``
     - ``gen_bank[i].address``
     - ``write_request[i]`` or ``read_request[i]``
   * - ``u_lbuf.gen_bank[i].u_capture_gate``
     - ``captured[64i+63:64i]``
     - ``bank_read_access[i]``
   * - ``u_lbuf.gen_channel[c].u_gate``
     - ``channel_data[64c+63:64c]``
     - ``bank_read_capture[2c]`` or ``bank_read_capture[2c+1]``
   * - ``u_lbuf.gen_tap[j].u_gate``
     - ``tap_data[64j+63:64j]``
     - ``tag_valid[4]`` and ``spine_tap == j``
   * - ``u_meta.u_entry_0_gate``
     - ``entry_0``
     - ``px_accept`` with write index 0
   * - ``u_meta.u_entry_1_gate``
     - ``entry_1``
     - ``px_accept`` with write index 1

That makes 45 gates. The warp filters, the line timer, the port and stream
registers, the read schedule and the bridge's ``clk_meta`` side run on the
free clock.

Resets
------

``rst_px_n`` and ``rst_meta_n`` are active low, asserted asynchronously and
released through ``stab_reset_sync`` in their own clock. When ``scan_mode`` is
1 the synchronizers are bypassed to the ports. Both clocks run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Reset
     - Effect when asserted alone
     - Minimum length
   * - ``rst_px_n``
     - Every ``clk_px`` register takes its reset value. The registers hold
       their reset values, there is no reference, the path, the filter and
       the pending correction are 0, and the ring index, frame count and
       error counter restart at 0. ``px_out_valid`` is low and the pixel
       input is ignored. The bridge blocks its writes and empties on both
       sides through the handshake below. A record already started on the
       port finishes with ``meta_last`` and no other record from before the
       reset is sent.
     - 200 ns
   * - ``rst_meta_n``
     - The record register and the ``clk_meta`` side clear, ``meta_valid``
       is low from the assertion and ``meta_ready`` is ignored. The bridge
       empties on both sides, and records made while it is blocked are
       dropped and flagged ``DROPPED``. The pixel stream continues.
     - 200 ns

The bridge never clears a pointer asynchronously, because a pointer cleared
during a record load could present a record made of two frames. Instead each
domain synchronizes the condition "either reset asserted", assertion
included, through its own two-flop synchronizer. On seeing it, the domain
blocks FIFO loads and writes. It clears its own pointer only when it sees the
other side's blocked flag, so both pointers clear with no access in flight.
The release runs the same way in reverse, which completes the four-phase
handshake.

The minimum length must cover the clear. In each direction the condition needs
up to three cycles of its own clock (two flops and the asynchronous arrival)
and the blocked flag up to three cycles of the other clock, plus one edge:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Clear, one direction: 3 x 20 + 3 x 8.47 + 20 ns
     - about 106 ns
   * - Whole handshake with release: 6 ``clk_meta`` + 6 ``clk_px``
     - about 171 ns
   * - Minimum reset length, 10 ``clk_meta`` periods
     - 200 ns

The minimum length covers the clear with margin, and it covers the whole
handshake with its release as well.

After ``rst_px_n`` rises, the pixel input accepts words from the third rising
edge of ``clk_px``. After ``rst_meta_n`` rises, ``meta_valid`` can rise on the
third rising edge of ``clk_meta``. The outcomes at the ports are listed in the
Japura-STAB interface, sections Requests that meet and Resets.

Floorplan
---------

::

    north: meta_*, clk_meta, rst_meta_n  (east of profile 1's halo)
   +------------------------------------------------------------------+
   | [profile 0 ][profile 1 ]  pins south   smoother  bridge          |
   |  accumulator   correlator lanes        weights                  |
   | packet decoder       vertical filter   horizontal filter        |-> px_out_*
   |-> px_in_*  line writer                 output registers         |
   | [bank 0  pins down]  spine: 4:1 read    [bank 4  pins down]      |
   |  channel A           mux, line timer,    channel C               |
   | [bank 1  pins up  ]  word assembly      [bank 5  pins up  ]      |
   | [bank 2  pins down]                     [bank 6  pins down]      |
   |  channel B                               channel D               |
   | [bank 3  pins up  ]                     [bank 7  pins up  ]      |
   +------------------------------------------------------------------+
    south: scan_*  (spine)

- The outline is a rectangle of 1.5:1, long west to east, at 53% starting
  utilization, fixed at RTL freeze.
- The banks stand in two columns of four against the west and east core
  edges, in facing pairs (``R0`` and ``MX``) around 80 um channels of
  standard-cell rows. Bit ``i`` of both banks of a pair lies at the same x,
  so the capture flops and the pair's 2:1 mux sit in the channel under the
  pins, with the channel's write register. Each channel opens onto the
  central spine, which holds the line-buffer controller, the 4:1 read mux
  and the word assembly that feeds the four write registers.
- The profile memories stand against the north edge west of centre, with
  their pins facing south onto the accumulator and correlator. The metadata
  pins start east of the second profile memory's halo.
- The vertical filter sits at the top of the spine where the read words
  arrive, and the horizontal filter and output registers sit toward the east
  edge. The pixel input registers and the packet decoder sit at the west edge
  above the west column.
- A channel is 80 um from bank edge to bank edge. Macro halos are 40 um on
  the closed sides and 10 um on the pin side, so the capture flops can sit
  next to the pins. Halos, channels and pin positions are placed by
  scripts that find macros by master name and pins by port name.
- Every signal pin keeps its place in release 1.3 exactly: edge, order,
  layer, coordinates and size. The floorplan stage draws each port's pin
  at its rectangle in release 1.3's abstract and fixes it before the first
  placement pass, and stops when a port and the abstract's pins do not
  match one to one. The CI floorplan check compares the floorplan's and
  the placed database's pins with that abstract by name, direction, layer
  and rectangle, and the pin check does the same on the views' abstract
  after routing.
- Signal routing uses Metal2 to Metal5. Over a macro only Metal5 (horizontal)
  is free, so vertical traffic uses the channels and the spine.

Power grid
----------

- Metal1 rails follow the rows, with Metal5 horizontal straps and TopMetal1
  vertical straps above them.
- The macro grid runs Metal5 straps across the SRAMs' ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` pins, which are upright Metal4 shapes.
- The block's supply pins are the TopMetal1 straps, where the chip's
  TopMetal2 grid lands. The block draws no TopMetal2.
- The static IR drop is at most 3% of the supply on each of VDD and VSS,
  with the grid fed only where the TopMetal1 straps meet the chip's
  TopMetal2 straps.

Spare cells
-----------

From release 1.2 the layout carries groups of spare cells, so that a change
to the function after tape-out can be made in metal and vias alone. The
RTL does not hold them. The flow stage ``spares`` (``flow/scripts/spares.tcl``)
inserts them after the power grid, and they stay on their sites through the
rest of the flow.

One group holds what a typical late change needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - For
   * - 2
     - ``sg13g2_sdfrbpq_1``
     - a new register, scan flop with reset as every register of the block
   * - 1
     - ``sg13g2_mux2_2``
     - the hold path of a new register, since a spare flop has no clock gate
   * - 1 each
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_nand3_1``,
       ``sg13g2_xor2_1``
     - an enable, a decode or a compare
   * - 2
     - ``sg13g2_inv_2``
     - polarity, and the inverted output that the flop lacks
   * - 1
     - ``sg13g2_dlygate4sd3_1``
     - a hold miss on a new short path, the delay cell that hold repair uses
   * - 3 and 1
     - ``sg13g2_tielo`` and ``sg13g2_tiehi``
     - the tied inputs, at most six pins each

Every kind is one that the block's netlist already uses, none is on the
don't-use list, and the delay cell is one of the hold-only cells. The flops
have no ``Q_N`` pin (``sg13g2_sdfrbpq_1``, as the block's registers), so an
inverter of the group gives the inverted output.

Distance and count
~~~~~~~~~~~~~~~~~~

A rewire to a spare adds wire from the logic being changed to the group and
back, about twice the distance ``d`` from the register to the group. At the
slow corner that wire must fit in the setup margin that the speed grade
keeps above the skew budget, 0.25 ns (section Speed grade). Releases 1.2 to 1.3
took release 1.1's sign-off margin of 0.256 ns (run r15) and held 195 um.
With the group's weaker edge driving the wire (``sg13g2_nand2_2`` falling,
3.76 kOhm from the slope of its Liberty table), the flow's slow-corner wire
values (0.160 fF/um, 0.442 Ohm/um) and the 5% late derate:

    1.05 x (3.76 kOhm x 0.160 fF/um x 2d + 0.5 x 0.442 Ohm/um x 0.160 fF/um x (2d)^2) = 0.25 ns

gives ``d`` = 193 um. We hold every ``clk_px`` register within 190 um of a
``clk_px`` group (``SPARE_DISTANCE``; 0.245 ns of added delay).

The same rewire on ``clk_meta`` has 5.05 ns, the worst setup slack of any
path into or out of its registers at slow in run r15, which would allow
some 2,500 um. The spare's Liberty capacitance limit binds first: 0.3 pF at
the output, less a few pins, for 2d x 0.160 fF/um gives about 900 um, the
limit for ``clk_meta`` registers. The metadata bridge's place is the least
certain of the block's (section Placement and connections), and that limit
leaves room for it.

- The pattern covers every free site of the core to 185 um
  (``SPARE_RADIUS``), so that a register stays within 190 um wherever the
  placer puts it: the cover is checked at samples 5 um apart along every
  free row, which leaves at most 2.5 um between a register's centre and a
  sample.
- A centred lattice of pitch at most 370 um puts every point within 185 um
  of a lattice point. Over the 2,513.76 x 1,678.32 um core it has 83
  points (7 by 5 cells of 359 x 336 um), and 71 of them find a free slot
  within half a pitch. The rest lie on macros.
- The bank channels and the strips between the macros and the core edge
  lie more than 185 um from any lattice group in places. The scan of the
  free rows adds a group wherever a sample is left uncovered (4 in release
  1.2).
- Where a group is the nearest one to more than three times the mean
  number of ``clk_px`` registers, one more group goes at the centre of
  those registers (3 in release 1.2). Each group on the free clock costs
  about 15 uW of clock power (section Power and the spares), so the
  density rule is held to the densest places.
- The metadata bridge's 138 registers get groups of their own with
  ``clk_meta`` flops: the registers are cut into equal strips along their
  longer side, as few as keep each within 170 um of its strip's centre
  (``SPARE_META_RADIUS``), three in release 1.2.

The ideal tiling of 2.46 mm2 of free rows by 190 um diamonds needs 35
groups. The channels, 60 um of rows between macros, take a group for every
380 um of their length however thin they are, and the lattice keeps points
at the core edges. Release 1.2 has 81 groups, 810 logic cells and 324 tie
cells, 20,428 um2 or 0.48% of the core. The logic cells are 2.1% of the
block's 37,912 logic cells, just above the usual 1% to 2%, because the
block spreads 38,000 cells over a 4.2 mm2 core cut into channels by ten
macros, and the count follows from the distance rather than from the cell
count. With the grade's 185 um lattice radius, release 1.4 has 83
groups (run r22).

Power and the spares
~~~~~~~~~~~~~~~~~~~~

The spare flops sit on the free trees, mostly in units whose own registers
are all gated, so the tree builder runs branches to them. In run r16, with
96 groups, the clock trees took 10.09 mW against the 10.0 mW goal, 1.42 mW
more than release 1.1 (r15), and the spare cells themselves 0.96 mW of the
block's power. The pattern was thinned for that (190 um instead of 180 um,
the dense rule at three times the mean instead of twice), the delay chains
in front of the SRAM clock pins were made of smaller buffers, and the
spare flops join the built tree instead of getting branches of their own
(flow guide, section Spare cells). The figures of release 1.2 are in its
release notes.

Placement and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

- The registers' places are estimated in the stage by the next stage's own
  global placement (first pass, scan stitching, port buffers, pins and the
  timing-driven pass) without the spares, and that placement is discarded.
  The ``clk_px`` distance does not rest on it, since the lattice covers the
  whole open core, and it only places the dense groups. The metadata bridge
  moved: a
  pass without pins put its registers some 400 um from the estimate, and
  in run r16 the placement with the spares put them up to 590 um from
  their groups, nearer the metadata pins.
- A group takes two rows, about 37 x 7.6 um: flops and the tie-high cell
  below, gates and tie-low cells above. Slots are found by querying the
  rows and removing the keep-outs, the macros and the groups already
  placed, so no spare lies in a keep-out.
- Every spare is LOCKED before global placement, so the placer and the
  legalizer keep the pattern. Gates and tie cells are ``dont_touch``, so that
  repair and buffer removal neither delete nor resize them. The flops are
  not, because scan stitching, the tree builder and the repair of
  ``scan_en`` connect their pins; the spare check finds one that is removed
  or resized by name and master.
- Spare flops are stitched by place into the chains of their clock like
  every other scan flop. They sit on the free tree of their clock: the tree
  builder does not see them, and once the tree is built each group's flops
  join the nearest net of the free tree whose sinks arrive inside the
  registers' spread at slow, 0.1 ns from either end, within the fanout
  limit. The builder had run branches of its own to them (section Power and
  the spares). Where no such net lies within 150 um of a group, as in the
  units whose registers are all gated, the group gets a clock buffer of its
  own at the nearest free-tree net with room whose arrival, with the
  buffer, lands in the same window, so that the long wire to the group has
  a driver of its own (``sg13g2_buf_8``, or ``sg13g2_buf_16`` beyond
  500 um; two stages where the arrival needs them). A direct join 640 um
  long gave a spare clock pin 151.3 ps at typical against 150 ps in run
  r18. Their ``D`` pins are tied low and their resets high. A
  change that uses one touches neither the tree nor the chains.
- The gates' inputs are tied low, and their outputs are left open.
- The spare area and the utilization with it are reported beside the
  starting utilization, which stays the netlist's (53.42%) and which the
  floorplan check holds.

Reset value of STAB_EN and record bit 12
----------------------------------------

Release 1.3 changed two things in the function of release 1.2.1, and since
release 1.4 they are part of the RTL:

- ``CTRL`` resets to 2, so ``STAB_EN`` is clear in the shadow, live and
  output-side copies after ``rst_px_n``, and ``FIRST_PASS`` is set. No frame
  is warped before a packet sets ``STAB_EN``.
- Flag bit 12 of the record is the frame's ``STAB_EN``, taken at the
  frame's start of frame exactly as bit 11 takes ``FIRST_PASS``. The
  smoother holds it in ``frame_stab_en`` beside ``frame_first_pass`` and
  loads it into ``rec_flags[12]`` with the other flags, behind the
  smoother's clock gate, and the bridge carries it as bit 12.

Release 1.3 itself was built as a metal-only ECO on release 1.2.1's final
database, from spare cells, and it rebuilds from its release commit
c4d34f0 (flow guide, section Metal-only ECO). Its record register sat on
the free clock because the spare flop had no gate. The RTL of release 1.4
writes the register the way the design wants it, and equivalence is held
against this RTL.

The testbench sees the shadow copy's reset value. Bench run ``eco_reset``
checks bit 12 of every record and whether each picture line is warped,
across a reset of ``rst_px_n`` alone in mid-frame. The first frame after a
reset has no reference, so its correction is zero either way, and "not
warped" is judged on the second frame, whose band has moved. Bench run
``eco_abort`` cuts two bands short at band line 12 and so aborts one frame
with ``STAB_EN`` clear and one with ``STAB_EN`` set and ``FIRST_PASS``
clear. With no packet, every frame has
the reset size of 1,684 lines, so each run after a reset starts with a
packet on the first accepted cycle that writes only ``BAND_LOG`` and
``PIC_LINES`` and leaves ``CTRL`` at its reset value. The runs that relied
on ``STAB_EN`` resetting to 1 write ``CTRL`` = 3 in their first packet, so
they keep their warped lines and the workload keeps its activity. The
planted fault ``shadow_ctrl_reset`` puts the shadow ``CTRL`` reset back to
3, and bench run ``eco_reset`` must catch it on bit 12 of the first record
after reset. Equivalence is the only check that holds the reset values of
the live and output-side ``STAB_EN``, because each is loaded from the
shadow copy before anything reads it, so a fault there never reaches a
port.

Sizes and margins
-----------------

Area and outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Macro area
     - 8 x 784.48 x 191.34 + 2 x 685.49 x 219.77 um2
     - 1.50 mm2
   * - Standard cells (estimate)
     - about 4,000 scan flops at 64 to 69 um2, some 2,100 tie cells on the
       SRAM pins, 24,000 other cells
     - 0.62 mm2
   * - Core at 53%
     - (1.50 + 0.62) / 0.53
     - 4.0 mm2
   * - Core outline at 1.5:1
     -
     - about 2,450 x 1,633 um
   * - Bank column height
     - 4 banks, two 80 um channels, 20 um between the pairs
     - about 945 um
   * - Core outline, run r01
     - first synthesis, 52.9% utilization at 1.5:1
     - 2,513.76 x 1,678.32 um
   * - Spine width
     - 2,450 - 2 x 784.48 - 2 x 40 um, the outer halos lying outside the
       core
     - about 800 um

The first synthesis replaces the cell estimate, and the outline followed from
it. It is fixed since RTL freeze (section RTL freeze).

SRAM read margins at the slow corner (the views' clock-to-data times, with
setup taken as about 0.3 ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Access
     - Period less access, 5% OCV, 0.25 ns and setup
   * - Profile memory to capture flop
     - 6.56 to 6.86 ns
     - about 0.7 ns
   * - Line bank to capture flop
     - 6.42 to 6.73 ns
     - about 0.85 ns

The capture flops sit at the pins because no other logic fits in that
margin. An early clock at the macro is allowed as useful skew. The endpoints
are reported at global route and at sign-off in runs/.

Register hops on the bank read path, at the estimated outline and with the
vertical filter at the top of the spine:

.. list-table::
   :header-rows: 1

   * - Hop
     - Longest route
   * - Pin capture to channel mouth
     - about 825 um (bank width and halo)
   * - Channel mouth to filter input, channels A and C
     - about 760 um
   * - Channel mouth to filter input, channels B and D
     - about 1,380 um

The lower channels' hop is longer than the 800 um a register that we planned
for. At placement (run r01) every bank read path met the slow corner, the
worst func path being a correlator multiplier at +0.37 ns, so three registers
stand. If it fails, a fourth
register is added on all eight bank paths alike, which keeps the paths equal
and adds one cycle to ``C``.

Timing plan
-----------

- Setup is met at ``slow_1p08V_125C`` with maximum RC and hold at both
  corners, the fast one being ``fast_1p32V_m40C`` with minimum RC (the
  SRAMs' fast view is at -55 C). Both carry 5% OCV early and late on cells
  and nets. Uncertainty is 0.25 ns for setup and 50 ps for hold.
- Port registers sit at their edges, and budgets count from the mean clock
  arrival at those registers.
- The flow repairs at both corners and sources the SDC again after the clock
  tree is built.
- The block is one flat level, so sign-off times it flat: there is no
  partition whose views would stand in for its logic.
- Every stage estimates wires with per-layer resistance and capacitance
  fitted against OpenRCX on the routed database of run r02
  (scripts/rc_correlation.py, which writes flow/rc/layer_rc.tcl). The kit's
  values had put Metal2 and Metal3 resistance three to five times above the
  extracted figures, so global route read setup about 0.6 ns worse than the
  extracted layout. The fit's own figures are in runs/ (record r04).
- Global route times nets under 20 um of Steiner length on their Steiner
  estimate and the rest on their global routes, since the global router
  draws short nets through whole gcells and read them 1.4 to 1.9 times
  their routed capacitance (run r07, flow guide section Layer RC). Since
  release 1.1 the estimate keeps the pin nodes' capacitance that its SPEF
  leaves out, and scales each net with over 50 um of guides by the track
  occupancy around them, with a model fitted on run r14
  (flow/rc/guide_occupancy.txt; flow guide, section Pin nodes and track
  occupancy).
- Each stage repairs to a margin of its own, set in flow/config.mk: setup
  0.05 ns at placement, 0.25 ns after the clock tree (the grade's setup
  reserve and routing share, section Speed grade) and 0.10 ns at global
  route (the routing share; 0.3 and 0 ns at 8.47 ns);
  hold 0.1 ns after the tree and 0.05 ns at global route.
  scripts/stage_margins.py checks that global-route setup WNS lies within
  0.25 ns of the signed-off figure and that no endpoint which met its margin
  after the tree fails at sign-off.

- The clock tree builder sees the registers and the clock gates and
  balances the gated branches against the free ones with chains of delay
  buffers. At this size it does so coarsely (registers from 1.95 to
  3.01 ns at slow in trial t25), so ``cts.tcl`` takes that padding back.
  Register arrivals at slow are held to a band 0.40 ns wide
  (``CTS_ARRIVAL_BAND``), the slow skew budget less 0.10 ns for routing.
  The band's top is the latest register on a branch without delay buffers,
  the earliest that every branch can reach. From the root down, a delay
  buffer is removed where the latest register behind it is above the band
  and the earliest stays inside the band without it. A branch still above
  the band then has its input moved to an earlier free-tree net within
  150 um (``CTS_BRANCH_REACH``), never across a clock gate.
- A tree net whose loads see more than 0.2 ns of slew at slow
  (``CTS_SLEW_LIMIT``) gets the next larger driver, up to ``sg13g2_buf_16``,
  once after the builder and once after the SRAM pins join. Every slew is
  read before any driver is swapped.
- Since release 1.4.1 the early registers are then padded, once every other
  step that changes a tree delay has run. The ceiling is the latest
  register at that point or the insertion aim, whichever is lower, fixed
  before the first pass. The aim is the insertion budget less 0.1 ns
  (2.74 ns at slow without OCV, below), which the stage reads with the SDC's
  OCV as 2.74 x 1.05 = 2.877 ns. Registers below the ceiling less the band
  get one ``sg13g2_buf_4`` in front of the highest branch whose registers
  all stay under the ceiling with it, or in front of their own clock pins
  where their net also feeds late registers. The stage then measures every
  SRAM lead and spare group again, joins again a pin or group outside its
  window, and stops if one is still outside, or if any sink is over the
  ceiling after the last legalisation. Padding uses buffers only, since
  delay cells are kept for hold repair.
- The SRAM clock pins are taken off the clock net before the builder runs
  and join the built tree after it, each through a buffer of its own at the
  nearest free-tree net whose arrival gives the pin its lead (below). Each
  pin's buffer and wire are first allowed 0.2 ns, and a pin whose lead then
  falls outside its window is joined again with its measured delay.
- Tree nets above the leaf nets, the SRAM clock nets among them, are routed
  at twice the default spacing and the default width. In run r20, wires on
  the next tracks made up 44 to 61% of an SRAM clock chain's routed
  capacitance and set the routed skew. The rule is assigned only after the
  repairs that follow the tree, since ``repair_timing`` stopped with
  ODB-0445 on nets that carried one, and the builder itself runs with
  ``-apply_ndr none``. It raises global-route demand by about 0.6 points
  with no overflow (trial t26). No estimate before extraction models
  spacing, so its effect is measured by ``make clock_gap`` on a routed
  SPEF.
- Two kinds of clock wire are
  buffered as well. The wire from a clock port to its tree roots feeds every
  sink, so its buffers move no skew. A tree net whose driver and loads sit
  in two channels of one bank column runs round the bank through the spine,
  which the builder does not see (0.33 ns slew at slow on the global routes
  of run r06), so it gets a buffer at the far channel's mouth.
- Each SRAM clock pin leads the mean arrival at its own port registers
  (those wired to its address, data, enable and output pins) by 0.25 to
  0.90 ns at slow, and by at most 0.90 ns at the other corners. At 7.40 ns
  the read data leaves the macro after 6.42 ns (512x64) or 6.56 ns
  (512x32) at slow, before OCV, so a macro clocked with its registers
  cannot meet the capture flop's setup. The bounds come from the four
  checks at the macro's pins:

  .. list-table::
     :header-rows: 1

     * - Check
       - Effect of a lead L
       - Bound
     * - Read data to the capture flop, setup at slow
       - needs L
       - L >= 0.25 ns
     * - Read data to the capture flop, hold at fast
       - costs L
       - over 2 ns to spare (clock-to-output 2.2 ns at fast)
     * - Address, data and enables into the macro, setup at slow
       - costs L
       - L <= 0.90 ns
     * - Address, data and enables into the macro, hold
       - gains L
       - none, fewer delay cells

  The lower bound is the capture setup. With the slow arrivals 5% late at
  the macro and 5% early at the flop, and c the clock path that both share,
  the slack is 0.95 L - 0.1 (t_m - c) - X, where t_m is the macro's own
  clock arrival and X = 1.05 t_co + t_su + 0.25 - 7.40 ns. For the profile
  memories t_co is 6.59 ns at the capture flop's load and t_su 0.33 ns
  (``sg13g2_sdfrbpq_1``), so X = 0.10 ns; the line banks give X = -0.05 ns.
  A macro buffered from a net of the upper tree shares about 0.5 ns with its
  flops, so t_m - c is about 1.4 ns, and L >= (0.10 + 0.14) / 0.95 =
  0.25 ns. The upper bound is the macros' input setup. Its worst path
  (``B_MEN`` of a profile memory) had 1.24 ns of slack at slow with the
  macro at its registers' mean, and 0.3 ns of it stays for the repair
  margin after the tree, which leaves about 0.9 ns. The lead shrinks at the
  faster corners with the tree's own delay, so the bound at slow holds
  there too. Input hold at slow is up to 0.85 ns, so a lead of 0.6 ns
  removes most of the delay cells on ``A_DIN`` and ``A_ADDR``, and output
  hold at fast has over 2 ns to spare. ``cts.tcl`` holds each pin 0.10 ns
  inside the lower bound for routing.
- Budgets for each clock tree, the same in both modes because the modes
  share the tree. Skew is the latest less the earliest arrival over the
  register clock pins of the clock, since the SRAM clock pins lead by
  design and are held to the window above instead, and insertion delay is
  the latest arrival at any sink. ``make clock_tree`` (scripts/clock_tree.py, budgets in
  flow/clock_budgets.txt) measures them on the routed database with each
  corner's SPEF and fails on a figure over budget.

  .. list-table::
     :header-rows: 1

     * - Clock
       - Corner
       - Skew
       - Insertion delay
     * - ``clk_px``
       - slow
       - 0.50 ns
       - 2.84 ns
     * - ``clk_px``
       - typical
       - 0.31 ns
       - 2.96 ns
     * - ``clk_px``
       - fast
       - 0.21 ns
       - 3.03 ns
     * - ``clk_meta``
       - slow
       - 0.10 ns
       - 1.00 ns
     * - ``clk_meta``
       - typical
       - 0.07 ns
       - 0.70 ns
     * - ``clk_meta``
       - fast
       - 0.05 ns
       - 0.50 ns

  The ``clk_px`` budgets follow from what timing needs:

  - Insertion delay comes from the output budget. An output register's
    clock arrival and its clock-to-output path, both late by the 5% OCV,
    plus the 3.8 ns output delay and the 0.25 ns setup uncertainty must fit
    in the 7.40 ns period, so the arrival may be at most
    (7.40 - 0.25 - 3.8) / 1.05 - t_out = 3.19 ns - t_out. The hand-off
    models of release 1.0 give t_out at a 10 fF load as 0.35 ns at slow,
    0.23 ns at typical and 0.16 ns at fast (the model's clock-to-output less
    the arrival at the ``px_out_data`` registers), hence 2.84, 2.96 and
    3.03 ns. The routed tree has read up to 0.08 ns later than the tree
    stage's estimate, so the tree stage aims 0.1 ns below. We hold the latest arrival of any sink to this, not only that
    of the output registers.
  - Skew at slow comes from the setup margin. With ideal clocks after
    placement the worst register path of the pipelined RTL has 0.789 ns of
    setup slack at slow at 7.40 ns (section Speed grade). A tree whose skew stays below that cannot make a path
    fail setup, whichever pair of registers the skew falls on. We keep
    0.15 ns of it as a setup reserve for the repair after the tree and
    0.1 ns for routing, so skew at slow is budgeted at 0.50 ns.
  - Hold at fast bounds no skew of the register tree. The SRAM inputs need
    0.29 to 0.43 ns of hold at fast, which a launching register's
    clock-to-output of about 0.1 ns and its wire never give, so every SRAM
    input takes delay cells whatever the skew. How far an SRAM pin may trail
    or lead its own port registers is budgeted separately below. Between
    registers, a capture register that trails by s at fast trails by about
    2.4 s at slow, which gives that path about as much setup time as its
    hold delay cells take there (they are about 2.2 times slower at slow),
    so skew at fast costs delay cells rather than setup. The
    typical and fast skew budgets therefore scale the slow one by the tree's
    own delay ratio (0.62 and 0.41, run r12 after the tree), which a tree
    that meets the slow budget also meets unless one corner's cells or wires
    behave differently from the others.

  ``clk_meta`` times 138 registers with a 20 ns period and 9 ns port
  budgets, which bound its tree by several nanoseconds. Its budgets are
  kept at its own tree's figures from release 1.0, so that they catch a
  broken tree rather than stand for a timing need.

- Signals cannot cross a line bank below Metal5, so a net between two bank
  channels of one column runs round the bank through the spine, while every
  estimate before routing draws it straight across. Such write-data nets
  reached the SRAM pins over their slew limit in run r04. A scripted ECO
  stage on the routed database (flow/scripts/eco.tcl) extracts the wires,
  and on every net over its slew or capacitance limit, or reaching an SRAM
  input slower than 0.535 ns (90% of the SRAMs' limit at slow), puts a
  buffer at the driver and one beside each SRAM's pins, then routes only the
  nets that changed. It runs four passes, since each pass's new routes
  pushed a net or two just over the limit (runs r05 and its follow-up
  passes). Since release 1.4 each pass also repairs setup and hold on the
  extracted wires up to 0.02 ns (``ECO_SETUP_MARGIN``,
  ``ECO_HOLD_MARGIN``), setup by sizing and buffering and hold with delay
  cells only, because at 7.40 ns a path can leave global route with a few
  picoseconds in hand and lose them to the extracted wires.

Speed grade
-----------

Release 1.4 runs ``clk_px`` at 7.40 ns (135.1 MHz) instead of 8.47 ns, so
that a 2K color pass runs at about 12.6 frames per second instead of 11.
It is the same block at its ports: the same pins, outline and pin places,
and the same cycle behaviour (the 2,200-cycle line period, the output
latency of 4 lines and 64 cycles, and the vector records). What changes is
timing, and every figure below that follows from the period is derived
again at 7.40 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - 8.47 ns
     - 7.40 ns
   * - ``clk_px`` at slow with maximum RC, 5% OCV, 0.25 ns setup
       uncertainty; hold at every corner with 50 ps
     - 8.47 ns
     - 7.40 ns
   * - ``clk_meta``, scan shift
     - 20 ns, 40 ns
     - unchanged
   * - Port budgets (``px_in_*``, ``px_out_*``, ``meta_*``)
     - 3.4, 3.8, 9 ns
     - unchanged, in nanoseconds
   * - Bound on the bridge's crossings and the raw resets (one ``clk_px``
       period)
     - 8.47 ns
     - 7.40 ns
   * - Workload run (680,069 cycles)
     - 5.76 ms
     - 5.03 ms
   * - Clock-power goal, release 1.1's 10.0 mW held per cycle
     - 10.0 mW
     - 11.4 mW (10.0 x 8.47 / 7.40 = 11.45)
   * - Spare distance for ``clk_px`` registers (section Distance and count)
     - 195 um
     - 190 um

``design.json`` gives the bench and sign-off's power check the same
period as the SDC, synthesis maps at ``ABC_CLOCK_PERIOD_IN_PS`` = 7400, and
the workload run of the power estimate takes its period from
``design.json``. The reset lengths of section Resets keep the 8.47 ns
figures, which are the longer ones.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized at RTL freeze for 53% starting utilization and
stays. Synthesis at 7.40 ns and the pipeline registers of the grade raise
the starting utilization at that outline, so the floorplan check holds it
between 52.5% and 55.0% (``GRADE_UTILIZATION_MAX``). The core is 4.219 mm2
and the macros take 1.502 mm2, so 55.0% leaves 0.818 mm2 of standard cells
at the start, 0.067 mm2 (some 1,000 scan flops) above release 1.2.1's
53.42%. In run r20 the tree, hold repair and buffering took the layout
from 53.42% to 56.1%, with standard cells covering 32% of the free rows,
and it routed with no overflow. The same growth from 55.0% gives about
57.7% and 34% of the free rows, which we judge at global route in the
trials. Delay chains, tree buffers and hold cells that the grade does not
need are recovered rather than spent. Release 1.4 starts at 54.35% and
ends at 56.9% (run r22), with 845 hold delay cells against release 1.3's
1,186 and 1,678 tree buffers against 1,729.

Timing budget at slow
~~~~~~~~~~~~~~~~~~~~~

The register paths share the period with the tree. With ideal clocks at
placement, the worst register path's slack ``S`` must cover the routed
skew, a routing share of 0.10 ns (release 1.2.1's estimate-to-route gap
reached 0.084 ns) and a setup reserve of 0.15 ns of its own for the gap
between the tree's estimate and extraction. The skew budget at slow is
therefore ``S`` - 0.25 ns. The RTL changes below give ``S`` of 0.789 ns
in the first placement of the pipelined RTL (0.849 ns in trial t27 and in
run r22), and the budget is held at 0.50 ns at slow, from the first figure,
scaled by the tree's delay ratio to 0.31 and 0.21 ns at typical and fast (section Timing plan). The placement stage cannot repair to that
margin with ideal clocks, because the SRAM reads stay short until the tree
gives the macros their lead, so ``S`` comes from the RTL. The reserve and
the routing share together, 0.25 ns, are also the setup margin that a
spare rewire may take (section Distance and count).

The insertion delay follows from the output budget as in section Timing
plan: (7.40 - 0.25 - 3.8) / 1.05 - t_out = 3.19 ns - t_out, or 2.84 ns at
slow, 2.96 ns at typical and 3.03 ns at fast with the hand-off models'
t_out of 0.35, 0.23 and 0.16 ns. Release 1.2.1's tree had 23 levels and
3.235 ns of insertion at slow, so the grade needs a shallower tree.

The tree of section Timing plan met the insertion and the SRAM window in
run r22 (release 1.4): 15 levels, the latest sink at 2.498 ns at slow, and
every SRAM clock pin leading its port registers by 0.444 to 0.686 ns. Its
register skew on the routed tree, 0.633 ns at slow, was over the 0.50 ns
budget, because the trim of the builder's padding adds no delay to a branch
that arrives before the band, and because the upsizer passed over the slow
first-level net that fed bank 4's branches. Release 1.4.1 pads the early
registers and reads every slew before it upsizes (records t29 and t30).
On the routed tree of run r25 (release 1.4.1) the register skew is
0.304, 0.228 and 0.181 ns at slow, typical and fast, the latest sink
2.348 ns at slow, and every SRAM pin leads its port registers by 0.513 to 0.726 ns.
The stage repair targets follow from the
same budget: 0.25 ns after the tree (reserve and routing share) and
0.10 ns at global route (routing share).

RTL changes
~~~~~~~~~~~

At 7.40 ns the first placement (the RTL of release 1.3, ideal clocks,
slow corner) left register paths with less slack than the tree's skew
would take. We moved registers inside the units and kept the output
latency. Each change answers a path of that placement's report:

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - Change
     - Path and its slack before
     - Slack after
     - Cycles
   * - Correlator lane multiplier in three stages (the four nibble
       products, the two byte products, the product); load and end tokens
       one stage deeper
     - ``u_corr.ref_broadcast`` to ``u_corr.g_lane``, 0.297 ns;
       ``u_corr.window`` to ``u_corr.g_lane``, 0.489 ns
     - 0.964, 1.023 ns
     - +1
   * - One copy of the reference register per lane, kept apart in
       synthesis
     - ``u_corr.ref_broadcast`` to ``u_corr.g_lane`` (the three stages
       alone left 0.347 ns, 1.85 ns of it in the buffer tree)
     - 0.964 ns
     - 0
   * - Correlator registers the selected current and reference entries
       before the first differences
     - ``u_profile.b_capture`` to ``u_corr.ref_difference``, 0.390 ns
     - 1.882 ns
     - +1
   * - Accumulator registers the entry it reads back before adding the
       sample; both writes and ``band_done`` one cycle later
     - ``u_profile.reference_index`` to ``u_accum.acc_write_data``,
       0.424 ns
     - 1.483 ns
     - +1
   * - Weight unit takes both multiplier operands straight from flops
     - ``u_warp.u_weights.step`` to ``u_warp.u_weights.cube``, 0.715 ns
     - 1.361 ns
     - 0
   * - Divider subtracts on an adder of its own and stores each remainder
       already shifted
     - ``u_corr.u_divider.phase`` to ``u_corr.u_divider.remainder``,
       0.762 ns
     - 1.113 ns
     - 0

An entry of a profile is read again one line (2,200 cycles) after its
write, so the longer accumulator write path needs no bypass. The output
stream keeps C = 64. The vector is loaded three cycles later than before,
5,134 cycles after the band in the bench, against the limit of 6,600.
After placement every register-to-register group has at least 0.789 ns of
slack (``u_corr.load_pipe`` to ``u_corr.g_lane``), the worst paths being
the SRAM reads, which the tree's lead closes, and the starting utilization
is 54.35% against the grade's 55.0%. The figures are from a trial
placement of the pipelined RTL with the spare lattice of release 1.3.

Verification plan
-----------------

- The self-checking testbench (``tb/stab_tb.sv``) drives the cases that the
  reference model writes into tests/cases and checks every output sample,
  record and latency against them. Its runs are named in the design review
  table for the case each one covers.
- Sign-off checks the bench on the RTL and the netlist, coverage, mutants,
  equivalence, crossings, timing in both modes at every corner, the
  electrical limits, the layout decks, the grid and IR drop, and the goals.
- The project's own scripts cover the rest: scan shift through every chain,
  four-state reset, TopMetal2 spacing, antenna ratios with each SRAM
  input's own metal and protection judged layer by layer, extraction
  correlation, stage margins, the clock trees against their budgets, and
  the timing models against the block.

Planted faults
~~~~~~~~~~~~~~

Nine faults that are particular to this block are listed as ``[[fault]]``
entries in the sign-off configuration, ``shadow_ctrl_reset`` among them
(section Reset value of STAB_EN and record bit 12). Sign-off plants each one in a copy of
the project and its build, runs the check or project test named for it, and
counts the fault as caught only when that check or test passes on a clean copy
and fails on the planted one. The real RTL, constraints and layout are never
changed.

The RTL and constraint faults are patches, applied with ``patch -p1``. The
layout faults are scripts that damage the copy's own routed database or GDS,
so they need a routed build in ``build/stab``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - How it is planted
     - Caught by
   * - Metadata bridge accepts and loads records while either side is
       blocked by a reset
     - Patch to ``stab_meta.sv``: the blocking terms are dropped from
       ``px_accept`` and ``meta_load``
     - ``bench``, run ``test=resets``: a stale record is presented after
       ``rst_px_n`` fell
   * - Line bank 5 without its capture register, so that its reads reach
       the channel mouth a cycle before those of the other banks
     - Patch to ``stab_lbuf.sv``: ``captured`` of bank 5 is a wire
     - ``bench``, run ``test=workload``: output samples differ from the
       model from line 130 on
   * - Output side loads its copy of the settings at the input start of
       frame, four lines early
     - Patch to ``stab_line_timer.sv``: ``out_stab_en``, ``out_band_log``
       and ``out_pic_lines`` load on the input line start with ``s_sof``
     - ``bench``, runs ``test=config``, ``warp``, ``workload`` and
       ``abort``: wrong output samples, and the line buffer's access
       assertion
   * - Shadow ``CTRL`` resets to 3 again, so the shadow set holds
       ``STAB_EN`` after reset
     - Patch to ``stab_pkt.sv``: ``shadow_ctrl`` resets to 3 instead of
       ``CTRL_RESET``
     - ``bench``, run ``test=eco_reset``: bit 12 of the first record after
       reset
   * - Pixel outputs lose their output budget
     - Patch to ``stab_func.sdc``: the ``-max 3.8`` output delay on the
       pixel outputs is removed
     - ``sdc``, item ``output_delay/func``: the pixel outputs have no
       ``-max`` output delay
   * - Correlator clock gate with a test enable that is not ``scan_en``
     - Script on the routed database: the ``SCE`` pin of
       ``u_corr.u_gate.u_cell`` is moved to a tie-low net
     - ``make scan_shift_sim`` on that database: six of the eight chains
       lose bits
   * - A TopMetal2 shape in the block's GDS
     - Script on the GDS: a 6 x 60 um TopMetal2 strap in the top cell
     - ``make tm2_check``: the block must draw no TopMetal2

The bench faults need only the sources. The constraint fault needs the routed
database, since ``sdc`` times every mode and corner on the extracted layout.
The last two need the routed database and the GDS, and are run against
whatever ``build/stab`` holds.

The fault ``pin_moved`` moves ``px_in_data[0]`` 0.48 um north in the copy's
built abstract, and ``make pin_check`` must then fail (section Floorplan).
It needs the views.

Workload run and power
~~~~~~~~~~~~~~~~~~~~~~

The power figure that sign-off judges is ``power_mw`` on the testbench run
``test=workload`` at the typical corner, 52.84 mW in run r11. The run is
short and most of its lines are band lines, so it weighs the units
differently from a 2K color pass:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Workload run (r11)
     - 2K color pass
   * - Frames
     - 4, back to back
     - one per color pass, three passes per film frame
   * - Band lines of each frame
     - 128, 128, 16, 16
     - 128 (``BAND_LOG`` 7)
   * - Picture lines of each frame
     - 3, 3, 3, 8
     - 1,556
   * - Lines in all
     - 305, of which 288 are band lines
     - 1,684, of which 128 are band lines
   * - Line
     - 2,048 samples and 152 cycles of blanking
     - the same
   * - Cycles
     - 680,069, with 300 idle cycles ahead and the drain after the last line
     - 3,704,800 per pass, 31.9 passes (10.6 color frames) per second
   * - Accumulator gate open
     - 93.1% of cycles
     - 7.6% of cycles

Packets ride in the idle cycles before frame 1 and in the last blanking of
frames 2 and 3, and ``STAB_EN`` is off in frame 3. The run checks four vector
records and measures the line period (2,200 cycles) and the vector latency
(5,131 cycles in r11, 5,134 with the pipeline registers of release 1.4).

``make power_report`` sums sign-off's per-instance power table by class. It
finds the clock-tree buffers, dummy loads, clock gates and the gate behind
every register from the final DEF, so it follows new gates and a resized
tree without a change. It fails on a missing file, an unparsed line, an
instance that is in only one of the table and the DEF, or a sum that does
not match ``power_mw``. It reads ``build/signoff/full`` and
``build/stab/6_final.def`` unless ``POWER_REPORT_SIGNOFF`` and
``POWER_REPORT_NETLIST`` name another run. It was seen to fail on a copy of r11's table cut in
mid-line (``POWER REPORT FAIL unparsed table line 76453``) and on one with
the row of ``clkload17`` removed. On r11 it gives:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Class
     - Count
     - Power (mW)
   * - Clock-tree buffers (all ``sg13g2_buf_16``)
     - 1,417
     - 24.229
   * - Clock-tree dummy loads
     - 251
     - 0.583
   * - Registers on free clocks (``u_lbuf`` 1,613, ``u_warp`` 1,078,
       ``u_meta`` 372, ``u_pkt`` 240, reset synchronizers 4)
     - 3,307
     - 14.823
   * - Registers behind the accumulator gate
     - 183
     - 0.788
   * - Registers behind the other five gates (``u_corr`` 1,093,
       ``u_smooth`` 486, ``u_profile`` 140, ``u_warp`` 133, ``u_pkt`` 49)
     - 1,901
     - 0.302
   * - Line banks and profile memories
     - 10
     - 10.748
   * - Clock gates, hold delay cells (1,099), antenna diodes and other
       logic
     -
     - 1.365
   * - Total
     - 190,757
     - 52.839

All 183 accumulator registers are behind ``u_accum.u_gate.u_cell``. They
read 4.31 uW each, like the 4.28 uW of a ``u_lbuf`` register, because the
gate is open for 93.1% of the run (its enable duty in sign-off's activity).
The gate opens at ``px_in_sof`` and closes a few cycles after the last band
sample, and 288 of the run's 305 lines are band lines. The gated tree below
it adds 45 buffers and 9 dummy loads at 1.066 mW.

For a 2K color pass we weight each gated unit by the share of cycles in which
it works, in a pass against the workload run. The accumulator works
(B - 1) x 2,200 + 2,048 cycles of each pass. The correlator and smoother
work about 4,400 cycles once a frame. The profile memories take 257 writes
on each band line, 256 reads on each band line after the first and about
3,980 reads in the scoring, and their power follows those accesses because
an access costs 36 to 48 pJ and an idle clock edge at most 1.2 pJ. The units
that work on every line, and every clock tree on a free clock, are kept as
they are. This gives an estimate, not a sign-off figure:

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 12 10 12

   * - Group (r11)
     - Workload (mW)
     - Workload share
     - Pass share
     - Factor
     - Pass (mW)
   * - Accumulator registers and gated tree
     - 1.854
     - 93.1%
     - 7.60%
     - 0.0816
     - 0.151
   * - Correlator and smoother registers and gated trees
     - 0.458
     - 2.59%
     - 0.119%
     - 0.0459
     - 0.021
   * - Profile store registers, gated tree and memories (shares are
       memory accesses per cycle)
     - 1.514
     - 23.9%
     - 1.87%
     - 0.0783
     - 0.119
   * - Everything else
     - 49.013
     -
     -
     - 1
     - 49.013
   * - Total
     - 52.839
     -
     -
     -
     - 49.30

The estimate is 49.3 mW for a 2K color pass, 3.5 mW below the workload
figure. It keeps the other logic (1.29 mW) as it is, although part of it
belongs to the gated units, and it does not model the different data
activity of band and picture lines. The free ``clk_px`` tree alone takes
22.28 mW of it.

In release 1.1 (run r13) the 45 gates of section Clock gates and the tree
sized to its loads (Japura-STAB flow guide, section Clock power) take the
workload figure to 21.45 mW. ``make power_report`` on r13 gives:

.. list-table::
   :header-rows: 1

   * - Class (r13, ``make power_report``)
     - Count
     - Power (mW)
   * - Clock-tree buffers ``sg13g2_buf_4`` (leaves)
     - 533
     - 2.521
   * - Clock-tree buffers ``sg13g2_buf_8`` (levels, roots)
     - 1,136
     - 5.896
   * - Clock-tree buffers ``sg13g2_buf_16`` (port wires)
     - 5
     - 0.128
   * - Clock gates
     - 45
     - 0.127
   * - Registers on the free clock: ``u_warp`` 991, ``u_lbuf`` 204, ``u_meta`` 166, ``u_pkt`` 102, reset synchronizers 4
     - 1,467
     - 6.782
   * - Registers behind gates: ``u_lbuf`` 1,409, ``u_corr`` 1,093, ``u_smooth`` 486, ``u_warp`` 220, ``u_meta`` 206, ``u_pkt`` 187, ``u_accum`` 183 (0.739 mW), ``u_profile`` 140
     - 3,924
     - 2.023
   * - Line banks, profile memories
     - 10
     - 2.649
   * - Hold delay cells
     - 1,229
     - 0.034
   * - Other logic
     - 42,098
     - 1.295
   * - Total
     - 193,573 with fill
     - 21.455

The same weighting for a 2K color pass takes the accumulator group (its
three gates, registers and gated trees, 1.372 mW in r13) by 0.0816, the
correlator and smoother (0.315 mW) by 0.0459 and the profile store with its
memories (1.388 mW) by 0.0783, and keeps the other 18.38 mW. This gives an
estimate of 18.6 mW for a pass, against 21.46 mW on the workload run, with
the same caveats as above. The accumulator's gates are open for 87% to 93%
of the workload run and about 8% of a pass.

RTL freeze
----------

The RTL was frozen at commit 04ea18a and has changed since only as listed
at the end of this section (commits b9f6018 and f4f3a27). The
freeze was declared at commit ec7f7a6, once the first whole sign-off run
(r03) asked for no RTL change, and the rebuild r04 asked for none either:
their misses are answered in the flow. Frozen with it:

- the pipeline constant ``C = 64`` cycles (Japura-STAB interface, section
  Output stream), which the testbench checks on every output sample;
- the outline: a core of 2,513.76 x 1,678.32 um inside a die of 2,544.48 x
  1,708.56 um (4,347,397 um2), sized from the first synthesis at 53%
  starting utilization and 1.5:1 (run r01). The flow takes it as fixed
  (CORE_WIDTH and CORE_HEIGHT), and sign-off holds the die area to it as a
  goal.

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect at the ports
   * - One write register for each bank channel (section Line banks)
     - The electrical report of runs r04 and r05: a write-data bit shared by
       the banks of two channels routed round a bank through the spine, and
       its nets reached the SRAM pins over their slew limit
     - None. ``C``, both latencies and the testbench stay as they are. The
       192 added flops raise the starting utilization in the frozen
       outline to 53.31%, which the floorplan check holds within half a
       point of the 53% target
   * - 39 clock gates in the line buffer, packet decoder, metadata bridge,
       warp and accumulator (section Clock gates), and a line-bank read
       enable that falls with the chip enable
     - The power report of run r11 (``make power_report`` on its sign-off):
       24.83 mW of the block's 52.84 mW in the clock trees and 15.6 mW in
       3,668 registers on the free clock
     - None. The testbench, its cases and the model are unchanged and pass
       on the RTL and both netlists. Logic cells rise from 37,578 to
       37,912 and the starting utilization to 53.42%
   * - Release 1.3's function: ``CTRL`` resets to 2, record flag bit 12
       is ``STAB_EN`` (section Reset value of STAB_EN and record bit 12)
     - The change request of release 1.3, built first as a metal-only ECO
       and taken into the RTL for release 1.4
     - ``CTRL`` and flag bit 12 as in the Japura-STAB interface; the bench
       and cases of release 1.3
   * - Pipeline registers in the correlator, accumulator, weight unit and
       divider (section Speed grade, RTL changes)
     - The placement report of the 7.40 ns grade: register paths with 0.297
       to 0.762 ns of ideal-clock slack, less than the tree's skew takes
     - The vector is loaded three cycles later (5,134 cycles in the bench);
       ``C`` stays 64. Starting utilization 54.35% against the grade's
       55.0%

The RTL of release 1.4 was declared frozen at commit 322b1ab, once the
placement of the pipelined RTL left every register path 0.789 ns or more of
ideal-clock slack at slow, above the 0.75 ns that the grade's skew budget,
reserve and routing share call for.


Derivative stab4k
-----------------

Release 1.5 adds a second level, the same stabilizer for 4K scans with
4,096-sample lines. The level is ``stab4k`` with top module ``stab4k_top``
and the sign-off configuration ``signoff/stab4k.toml``. It is built from the
same RTL and flow as the 2K block. The units take the line length and the
field widths as parameters with the 2K values as defaults, and
``stab4k_top`` sets the 4K values. Instance, register and port names inside
``stab4k_top`` equal those of ``stab_top``, so the constraints, flow scripts
and sign-off lists apply to both levels. The 2K block stays as release 1.4.2
built it.

This section gives what differs from the 2K block. Anything it does not
mention holds for both levels as the rest of this specification states it:
the units, the function and arithmetic, ``clk_px`` at 7.40 ns, ``clk_meta``
and scan shift, the ports and port budgets, clock gates, scan chains,
spares, power grid, layers, the targets for IR drop, antennas, extraction
correlation and stage margins, and the power goals of the speed grade
(38.0 mW, and 11.4 mW in the clock trees), which are judged on the
derivative's own workload run.

Stream and latency at 4K
~~~~~~~~~~~~~~~~~~~~~~~~

Every line carries 4,096 samples on consecutive cycles, and the line period
is 4,400 cycles, so 304 cycles of blanking follow each line. Packets ride in
the blanking as in the 2K block. Frames are spaced as in the 2K block,
counted in 4,400-cycle lines. The next ``px_in_sof`` comes 4,400 cycles
after the start of a frame's last line (frames back to back) or at least
5 x 4,400 cycles after it.

Output sample ``x`` of line ``y`` leaves ``4 x 4,400 + C`` cycles after input
sample ``x`` of line ``y`` entered, with ``C = 64`` as in the 2K block, which
makes 17,664 cycles. The line banks take two cycles for a read (section
Two-cycle read of the line banks). The controller issues each tap read one
cycle earlier than the 2K block does, so the word reaches the channel mouth
in the same cycle as before and ``C`` does not change.

The vector latency limit stays 6,600 cycles. The correlator's work does not
depend on the line length, so the budget of section Latency budget holds as
it stands. The pending register keeps the vector until output line ``B``
starts, 4,400 - 4,095 + 17,600 + C = 17,969 cycles after the last band
sample.

The line banks bound ``C`` as in section Latency budget. Output line ``y``
reads bank ``(y - 3) mod 8`` until 17,600 + C + 4,095 cycles after input
line ``y`` started, and input line ``y + 5`` starts writing it 22,000 cycles
after. The blanking is 152 cycles longer than at 2K, so the two meet at
about ``C = 279`` instead of 127. The requirement ``C < 120`` stays.

Register fields at 4K
~~~~~~~~~~~~~~~~~~~~~

The fields that count columns or lines grow to 12 bits. ``V_WLOG`` keeps
its four bits and gains the value 12.

.. list-table::
   :header-rows: 1

   * - Field
     - 2K bits
     - 2K legal
     - 2K reset
     - 4K bits
     - 4K legal
     - 4K reset
   * - ``PIC_LINES``
     - 10:0
     - 1 to 1,900
     - 1,556
     - 11:0
     - 1 to 3,800
     - 3,112
   * - ``H_X0``
     - 10:0
     - 0 to 1,792
     - 896
     - 11:0
     - 0 to 3,840
     - 1,920
   * - ``V_X0``
     - 10:0
     - 0 to ``2,048 - 2^V_WLOG``
     - 0
     - 11:0
     - 0 to ``4,096 - 2^V_WLOG``
     - 0
   * - ``V_WLOG``
     - 3:0
     - 8 to 11
     - 11
     - 3:0
     - 8 to 12
     - 12

The reset ``PIC_LINES`` is the 4K full aperture of 3,112 picture lines. The
reset ``H_X0`` centres the 256-column window on the line, and the reset
``V_WLOG`` takes the whole line into the vertical window. ``CTRL``,
``BAND_LOG``, ``SMOOTH_SHIFT`` and ``FAIL_LIMIT`` keep the 2K block's bits,
legal values and resets.

Packets keep their 16-bit words, sync word, header and check word. A data
word for ``PIC_LINES``, ``H_X0`` or ``V_X0`` may set bit 11, and the
decoder's range checks use the 4K legal values above. No field of the vector
record changes width. Its displacements and corrections keep 16 bits and the
clamps of +-1,536 and +-96, in 1/64 of a 4K sample or line. The latency
field still reads at most 6,600.

Inside the block the following widths change:

- the sample index and the warp's column clamp take 12 bits, and the clamp
  holds a tap to samples 0 to 4,095
- the line-bank word address takes 10 bits (1,024 words of four samples)
- a frame holds up to 128 + 3,800 = 3,928 lines, and the line timers count
  4,400 cycles
- a vertical entry sums up to 4,096 samples, so it takes up to 28 bits and
  still fits its 32-bit word, while horizontal entries stay within 23 bits
- the vertical conditioning shift ``s = V_WLOG`` reaches 12
- each profile memory stores the 12-bit ``H_X0`` and ``V_X0`` and the 4-bit
  ``V_WLOG`` with its settings

Range of correction at 4K
~~~~~~~~~~~~~~~~~~~~~~~~~

The profiles (256 horizontal entries, up to 128 vertical), the lags -24 to
+24 and ``LANES`` = 4 stay as in the 2K block. Corrections therefore stay
within +-24 samples and +-1.5 lines of the 4K raster. On the film that is
half the distance that the 2K block corrects, because a 4K sample or line
covers half the film that a 2K one covers. The 256-column window and the
band likewise cover half the film width and height that they cover at 2K.
Motion beyond the lags is flagged with ``LIMIT_X`` or ``LIMIT_Y`` as at 2K.

Line banks at 4K
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Line bank
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 8
     - 784.48 x 336.46
     - One 4,096-sample line, 1,024 words of four samples
   * - Profile memory
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - As in the 2K block

The macros take 2.413 mm2 against the 2K block's 1.502 mm2. The 1024x64 has
the 512x64's width, and in the kit's abstracts every signal pin that both
masters have lies on the lower long edge at the same x. The 1024x64 adds
``A_ADDR[9]`` and ``A_BIST_ADDR[9]``. The facing pairs and their channels
therefore work as in the 2K block. The typical view gives higher
``A_CLK`` rise energies than the 512x64's:

.. list-table::
   :header-rows: 1

   * - Access
     - 512x64 (pJ)
     - 1024x64 (pJ)
   * - Write (``A_MEN``, ``A_WEN``)
     - 80.016
     - 110.919
   * - Read (``A_MEN``, ``A_REN``)
     - 68.897
     - 91.827

Two-cycle read of the line banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 takes 0.85 ns longer to read than the 512x64. We read the
figures below from the kit's Liberty views. The access is the
``cell_rise`` and ``cell_fall`` table of the ``A_DOUT`` arc on ``A_CLK``,
indexed by clock transition and load. We take it at its first entry (8 ps,
0.8 fF) and at the capture flop's load, which is the 0.107 ns
clock-transition row, near what the SRAM clock buffers give, interpolated
to 2.6 fF between the 1.4 and 5.1 fF columns. The bank-side checks are the
setup and hold constraint tables of each input on ``A_CLK``, first entry,
for rising and falling data.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Figure
     - Corner
     - 512x64 (ns)
     - 1024x64 (ns)
   * - ``A_CLK`` to ``A_DOUT``, first entry, rising and falling
     - slow
     - 6.42, 6.31
     - 7.27, 7.16
   * - ``A_CLK`` to ``A_DOUT`` at the capture flop's load, rising
     - slow
     - 6.46
     - 7.32
   * - ``A_CLK`` to ``A_DOUT``, first entry, rising
     - typical
     - 3.83
     - 4.34
   * - ``A_CLK`` to ``A_DOUT``, first entry, falling (the table's least)
     - fast
     - 2.32
     - 2.64
   * - ``A_MEN`` setup, rising and falling
     - slow
     - 0.32, 0.46
     - 0.32, 0.46
   * - ``A_WEN`` setup, rising and falling
     - slow
     - 0.31, 0.45
     - 0.31, 0.45
   * - ``A_ADDR`` hold, rising
     - slow, fast
     - 0.85, 0.34
     - 0.85, 0.34
   * - ``A_DIN`` hold, rising
     - slow, fast
     - 1.05, 0.41
     - 1.05, 0.41

The bank-side tables of the two masters agree within 7 ps in every entry,
so the input side of the lead window (input setup costs the lead, input
hold gains it) is the 2K block's. The capture flop is ``sg13g2_sdfrbpq_1``.
Its ``D`` pin and its checks against ``CLK`` in the standard-cell views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``D`` capacitance
     - 2.59 fF
     - 2.98 fF
   * - Setup, first entry, rising and falling data
     - 0.318, 0.342 ns
     - 0.130, 0.132 ns
   * - Hold, first entry, rising and falling data
     - -0.240, -0.232 ns
     - -0.100, -0.095 ns
   * - Hold, largest entry (2.5 ns clock transition)
     - 0.145 ns
     - 0.096 ns

We take the setup as 0.33 ns, as the 2K derivation does, and the hold at
fast as 0.10 ns, the table's largest entry.

A single-cycle read would use the bound of section Timing plan,
``slack = 0.95 L - 0.1 (t_m - c) - X`` with
``X = 1.05 t_co + t_su + 0.25 - 7.40 ns``. With ``t_co`` = 7.32 ns and
``t_su`` = 0.33 ns, X = 7.686 + 0.33 + 0.25 - 7.40 = 0.87 ns, against
-0.05 ns for the 512x64. The lead that it needs at slow:

.. list-table::
   :header-rows: 1

   * - Case
     - Lead L
   * - Without the tree term, 0.87 / 0.95
     - 0.91 ns
   * - With the tree term, ``t_m - c`` about 1.4 ns as in the 2K block,
       (0.87 + 0.14) / 0.95
     - 1.06 ns
   * - Aimed 0.10 ns inside for routing, as the tree stage does
     - 1.16 ns

The profile memories allow at most 0.90 ns of lead, set by their input
setup (section Timing plan). The tree stage and the clock-tree check hold
every SRAM clock pin to one window, 0.25 to 0.90 ns at slow, aimed at
0.35 ns or more. The line banks would need 1.06 ns, so that window would be
empty. Inside it a single-cycle read fails setup by 0.15 ns at the top
(L = 0.90 ns) and by 0.67 ns at the aim (L = 0.35 ns). The way out would be a window for each
macro master in the tree stage and in the clock-tree check. Both serve the
2K block as well, so the change would need a rebuild of the 2K block to
show what it moves. It would also leave the read with 0.10 ns at slow on a
die 1.43 times the 2K block's, where the tree term grows.

A two-cycle read avoids this. A read at edge ``k`` is captured at edge
``k + 2``, and a bank's capture flops load at that edge alone (their clock
gate opens only for it). The constraints put a multicycle path on the line
banks' ``A_DOUT`` paths, ``-setup 2`` and ``-hold 1``, with its reason
written beside it. The hold multiplier keeps the hold check at the launch
edge, where it is the single-cycle read's check, so the exception adds no
delay cells. The same formula with a 14.80 ns capture gives
X = 7.686 + 0.33 + 0.25 - 14.80 = -6.53 ns. At fast the hold slack is
``0.95 t_co - 1.05 L - 0.1 (t_m - c) - t_h - 0.05``, taken with the least
access of 2.64 ns, the window's top of 0.90 ns (which bounds the lead at
every corner) and the slow tree term of 0.14 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Single-cycle read
     - Two-cycle read
   * - Lead needed at slow
     - 1.06 ns, aimed at 1.16 ns
     - none (6.39 ns of slack at L = 0)
   * - Setup slack at slow, L = 0.35 to 0.90 ns
     - -0.67 to -0.15 ns
     - 6.73 to 7.25 ns
   * - Hold slack at fast, 2.508 - 1.05 L - 0.14 - 0.10 - 0.05
     - 1.00 ns at L = 1.16 ns
     - 1.27 ns at L = 0.90 ns
   * - SRAM window in the tree stage and the clock-tree check
     - one window per macro master
     - one window, as in the 2K block
   * - Pipeline constant
     - 64
     - 64, with the read issued a cycle earlier

The slot schedule makes the two-cycle read legal. The bank being written
is never a tap bank, and each tap reads in its own cycle of a four-cycle
slot. On clamped lines (the band, and the first and last picture lines
under a vertical correction) two or more taps name the same bank, which
would then be read in consecutive cycles. At 4K a tap whose bank equals the
previous tap's in the slot therefore issues no read and takes that tap's
word, which is the same word, at the spine. A bank then takes at most one
read a slot, so after a read at edge ``k`` its next access comes at edge
``k + 4`` at the earliest. The 2K block keeps its single-cycle read and
reads every tap. ``A_DOUT`` then holds the word through edge ``k + 2``. An
access at edge ``k + 1`` would change ``A_DOUT`` before the capture, and
timing analysis does not see it under the exception. An assertion in the
line-bank wrapper's RTL therefore checks that no access (``A_MEN`` high)
reaches a bank in the cycle after a read. It is for simulation only and is
not synthesized. A failed assertion fails the bench, which cannot look
inside the design itself, and it is seen to fail once on a planted fault in
the slot schedule (section Verification of the derivative).

We choose the two-cycle read. It leaves more than 6.7 ns of setup slack,
keeps ``C`` and the tree stage's single SRAM window, and costs one
exception with its reason and one assertion. The line banks stay in that
window, where the lead still removes delay cells on ``A_DIN`` and
``A_ADDR``. These figures are taken from the Liberty tables with the 2K
block's tree term. The derivative's routed runs report the line banks'
read paths and every SRAM lead at sign-off.

Throughput at 4K
~~~~~~~~~~~~~~~~

We count a color pass as section Workload run and power does, as the band
and picture lines of one frame with frames back to back.

.. list-table::
   :header-rows: 1

   * - Item
     - 2K block
     - 4K derivative
   * - Lines in a full-aperture pass
     - 128 + 1,556 = 1,684
     - 128 + 3,112 = 3,240
   * - Cycles in a pass
     - 1,684 x 2,200 = 3,704,800
     - 3,240 x 4,400 = 14,256,000
   * - Pass at 7.40 ns
     - 27.4 ms
     - 105.5 ms
   * - Passes per second
     - 36.5
     - 9.48
   * - Color frames per second, three passes each
     - 12.2
     - 3.16

A 4K pass takes about 0.11 s, some 3.2 color frames per second, about a
quarter of the 2K rate, since it has 1.92 times the lines at twice the line
period. Section Speed grade quotes 12.6 frames per second for the 2K block,
which scales the requirements' 11 frames per second by the period. Counted
as here, the 2K block gives 12.2.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is designed anew for the taller banks. The die is 3,068.16 x
2,056.32 um (6.309 mm2, inside the specified band of 6.10 to 6.35 mm2)
around a core of 3,037.44 x 2,026.08 um (1.4992:1, 536 rows), with the 2K
block's margins. The first outline, 3,015.36 x 2,010.96 um of core, was
sized at the first synthesis's cells (794,257 um2 after scan replacement,
ties and buffer removal) and the macros' 2.413 mm2 to start at 52.89%. The
RTL changes at 4K and the deferred band (section Projection accumulator)
brought the cells to 946,398 um2, which would start that outline at 55.40%,
over the speed grade's 55.0%. The core therefore grew by 22.08 um in width
and four rows in height, and starts at 54.59%.

- The eight banks stand in two columns of four, flush with the south core
  edge, in facing pairs as in the 2K block: bank 0 (R0, pins down) and
  bank 1 (MX, pins up) around channel A, banks 2 and 3 around channel B,
  and banks 4 to 7 likewise around channels C and D in the east column.
  Channels are 80 um from pin edge to pin edge, the two pairs of a column
  stand 20 um apart with their closed sides facing, and a column is
  1,525.84 um tall.
- The columns stand 368 um in from the west and east core edges
  (``BANK_COLUMN_INSET``), not against them as in the 2K block. The spine
  between them is then 731.84 um wide, and strips of rows 328 um wide open
  along both edges. With the columns against the edges the spine would be
  1,446 um wide and the hop from a channel mouth to the vertical filter
  1,110 um.
- The profile memories stand as a pair against the north edge, centred over
  the spine (``PROFILE_ALIGN``), 20 um apart, with their pins facing south.
  The 230 um of rows between the columns' top halos and the memories' pin
  keep-out take their capture flops, the accumulator and the correlator.
- The vertical filter belongs at the spine's centre at the columns'
  mid-height (1,533.9, 778.0 um), where the four channel mouths' words meet
  at equal distance.
- Halos, channels, the pin-side keep-out, cut rows and the macro grid follow
  the 2K block's rules. The 1024x64's supply pins are the 512x64's, so the
  20 um Metal5 pitch of the macro grid crosses them all and the grid script
  is unchanged.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
   * - ``u_lbuf.gen_bank[0]`` to ``[3]``
     - 1024x64
     - R0, MX, R0, MX
     - x 383.52, y 1,204.50, 788.04, 431.58, 15.12
   * - ``u_lbuf.gen_bank[4]`` to ``[7]``
     - 1024x64
     - R0, MX, R0, MX
     - x 1,899.84, y 1,204.50, 788.04, 431.58, 15.12
   * - ``u_profile.g_memory[0]``, ``[1]``
     - 512x32 two-port
     - R0
     - x 838.56 and 1,543.68, y 1,821.43

At 4K every bank's read word passes four registers: the capture flop, the
channel mouth, a relay register per channel and the filter input. From the
farthest ``A_DOUT`` pin to its channel's mouth is 781 um, fixed by the
macro, and from a mouth to the filter 752 um (half the spine and half the
channel spacing). With the 2K block's three registers each hop stays under
800 um only at those ideal points, and the placed trial k02 put the
registers where their slack allowed, with hops of up to 1,635 um from
capture flop to mouth and 923 um from mouth to filter input (more than
3.3 ns of setup slack at placement; the two-cycle read leaves the capture
flops no timing pull towards their pins). The relay gives the 1,533 um
from pin to filter three hops. It goes on all eight bank paths alike, and
the reads start one more cycle earlier, so ``C`` stays 64.

The pins keep release 1.3's edges, layers, sizes, order and spacing. Each
edge's pins move along that edge as one, by whole tracks, so every pin
stays on its routing track (``PIN_PLACEMENT``). The pin check holds every
pin to its edge, layer, size and order against release 1.3's abstract, and
to a track of its layer, and the floorplan check holds every pin's entry
outside the keep-outs.

RTL changes at 4K
~~~~~~~~~~~~~~~~~

The wider die stretches the wires of paths that had 0.79 ns or more on the
2K die, and the first placements left register paths with less slack than
the tree's skew would take (``S`` of 0.633 ns in trial k02, 0.370 ns in
trial k03). We added registers at 4K only, so the 2K block builds the same
netlist as before them (release 1.4.1's, and release 1.4.2's after the
deferred band). Each change answers a path of a trial placement's
report, and the slack after is from a trial placement of the changed RTL
(ideal clocks, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - Change at 4K
     - Path and its slack before
     - Slack after
     - Cycles
   * - Horizontal filter's tap multipliers in three stages: four weight
       bit-group products first, then the low and high parts
     - ``u_warp.u_hfilter.samples`` to
       ``u_warp.u_hfilter.gen_tap[3].u_multiplier.low_part``, 0.633 ns
     - 0.940 ns
     - +1, taken back by reading a cycle earlier
   * - Correlator registers the shifted differences before the saturation;
       each lane keeps its own copy of the load token and selects the sum
       after its adder
     - ``u_corr.axis_pipe`` to ``u_corr.ref_broadcast``, 0.658 ns;
       ``u_corr.load_pipe`` to ``u_corr.g_lane[1].u_lane.score``, 0.745 ns
     - 2.915, 4.283 ns
     - +1 (vector only)
   * - Correlator lane multiplier splits each reference nibble into bit
       pairs, whose products are registered and summed a cycle later
     - ``u_corr.window`` to ``u_corr.g_lane[2].u_lane.product_1``,
       0.719 ns (0.518 ns in trial k01)
     - 1.368 ns
     - +1 (vector only)
   * - Relay register per bank channel on the read words
     - read-word hops of up to 1,635 um (trial k02)
     - 1.448 ns (worst line-buffer path)
     - +1, taken back by reading a cycle earlier
   * - Smoother's step, filter and offset sums and the measured-path sum
       in two registered halves each (eight phases in place of five);
       ``meas_done`` two cycles after ``meas_y``
     - ``u_smooth.filter_x`` to ``u_smooth.step_x``, 0.332 ns
     - over 0.75 ns (trial k06)
     - vector only
   * - Divider registers its setup operands and runs every sum and step on
       22-bit halves with a registered carry (27 cycles a division in place
       of 11); the peak's lag and sign are held while it divides
     - ``u_corr.u_divider.phase`` to ``u_corr.u_divider.remainder``,
       0.370 ns (trial k03)
     - over 0.75 ns (trial k06)
     - vector only
   * - Peak search reads each lane score a cycle earlier and compares it in
       20-bit halves against both values that can be the best when it
       arrives
     - ``u_corr.best``, 0.46 ns (trial k03)
     - over 0.75 ns (trial k06)
     - vector only

At 4K the tap reads start at phase 31 of the line against 34 at 2K (one
cycle each for the two-cycle read, the filter's third stage and the relay),
so ``C`` stays 64. The vector is loaded 24 cycles later than at 2K, 5,158
cycles after the band in the bench, against the limit of 6,600. The 4K
netlist grew to 7,516 flops and 88,614 cells at synthesis (5,946 and
82,733 before the changes), and 54.92% of starting utilization on the first
outline. With the deferred band and the split vertical sum and weights it
has 91,328 cells at synthesis, on the grown outline of section Floorplan of
the derivative. A placement of this RTL (trial k06) read ``S`` = 0.626 ns on the
accumulator's vertical sum (``u_accum.v_sum``, 28 bits at 4K), then the
weight unit at 0.69 ns, with no correlator, divider, smoother or filter
path among the worst, so those two are the next paths to take.

The same trial placement read ``S`` = 0.332 ns on
``u_smooth.filter_x`` to ``u_smooth.step_x``, 29 levels in the smoother,
which no change touched and which read 1.075 ns in the placement before
the changes. The correlator's and the smoother's register paths move by
more than 0.5 ns between placements of this die, so ``S`` and the skew
budget that follows from it are not fixed yet.

Clock budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget that follows from the period and the die is derived again for
this layout from a trial, by the rules of sections Timing plan and Speed
grade:

- insertion delay from the output budget, with this level's own hand-off
  models for ``t_out``
- register skew at slow as the trial placement's worst register slack
  ``S`` less 0.25 ns
- the spare distance and the stage repair targets from the same margin

The typical and fast skew budgets follow from what they protect. Where they
only scale the slow budget, they use the padded tree's corner ratios,
measured once on the derivative's first routed trial and then fixed. The
2K ratios of 0.62 and 0.41 came from the unpadded tree of run r12. The
padded tree of run r25 read 0.304, 0.228 and 0.181 ns, ratios of 0.75 and
0.60, which left 29 ps at fast, and on a die 1.2 times wider the old ratios
would fail a tree that meets its slow budget.

The budgets are fixed from trial k08, the derivative's first routed trial
with all three corners (the deferred band, the split vertical sum and
weights, the grown outline). ``make clock_tree LEVEL=stab4k`` reads them
from flow/clock_budgets_stab4k.txt.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Skew
     - Insertion delay
     - SRAM lead
   * - ``clk_px``
     - slow
     - 0.72 ns
     - 1.95 ns
     - 0.25 to 0.90 ns
   * - ``clk_px``
     - typical
     - 0.45 ns
     - 2.43 ns
     - 0 to 0.90 ns
   * - ``clk_px``
     - fast
     - 0.32 ns
     - 2.69 ns
     - 0 to 0.90 ns
   * - ``clk_meta``
     - slow, typical, fast
     - 0.10, 0.07, 0.05 ns
     - 1.00, 0.70, 0.50 ns
     - none

- Register skew at slow. Trial k08's placement read ``S`` = 0.97 ns
  (``u_warp.u_hfilter`` tap 3 multiplier), so the budget is
  0.97 - 0.25 = 0.72 ns.
- Typical and fast skew. Trial k08's routed tree read a register skew of
  0.434, 0.272 and 0.194 ns at slow, typical and fast, ratios of 0.627 and
  0.447. We take 0.63 and 0.45 and keep them from now on, which gives
  0.72 x 0.63 = 0.45 ns and 0.72 x 0.45 = 0.32 ns.
- Insertion. The formula of section Timing plan,
  (7.40 - 0.25 - 3.8) / 1.05 - t_out = 3.19 ns - t_out, with ``t_out`` from
  trial k08's own views. ``scripts/output_budget.py`` (``make
  output_budget``) takes each ``px_out_data`` bit's clock-to-output arc at
  10 fF (the arcs are indexed by load only), the worse of rise and fall,
  less the arrival at that bit's register on the routed tree, and keeps the
  worst bit. It stops with an error when a file, an arc or a register is
  missing, which was seen once on a copy of the slow model with the
  ``px_out_data`` arcs removed.

  .. list-table::
     :header-rows: 1

     * - Corner
       - Arc at 10 fF
       - Register arrival
       - ``t_out``
       - Insertion budget
     * - slow
       - 3.486 ns
       - 2.250 ns
       - 1.236 ns
       - 1.95 ns
     * - typical
       - 2.145 ns
       - 1.388 ns
       - 0.757 ns
       - 2.43 ns
     * - fast
       - 1.414 ns
       - 0.918 ns
       - 0.496 ns
       - 2.69 ns

  The worst bit is ``px_out_data[5]`` at every corner. In trial k08, 13 of
  the 16 bits have a hold delay cell (``sg13g2_dlygate4sd3_1``, 0.77 ns at
  slow on bit 5) between the register and the output buffer, which hold
  repair put on the path to the port. The three bits without one (2, 14
  and 15) read 0.39 to 0.59 ns at slow, near the 2K block's 0.35 ns. The register arrivals come from the clock-tree check,
  which drives ``clk_px`` through the SDC's ``sg13g2_buf_4``, while the
  model is written without a driving cell. On bit 5 at slow,
  ``report_checks`` on trial k08's routed database with its SPEF gives
  1.356 ns from the register's clock pin to the port without OCV, so
  ``t_out`` from the model is about 0.12 ns short.
- SRAM lead. One window for every SRAM, 0.25 to 0.90 ns at slow and at most
  0.90 ns at typical and fast, as in the 2K block. The two-cycle read of
  the line banks (section Two-cycle read of the line banks) keeps that
  single window, and the profile memories' single-cycle read still needs
  the lower bound of section Timing plan.
- ``clk_meta``. The 2K budgets stand, since the derivative keeps the 20 ns
  period and the 9 ns port budgets. Trial k08 read 0.034, 0.024 and
  0.018 ns of skew and a latest sink of 0.580, 0.360 and 0.236 ns.

On trial k08's routed database, ``make clock_tree LEVEL=stab4k`` with these
budgets, on the views' SPEF at every corner and in both modes, passes
166 of 168 checks. Every skew, every SRAM lead (0.347 to 0.812 ns at slow,
0.130 to 0.505 ns at typical and fast) and every ``clk_meta`` figure is
inside its budget, and so is the insertion at typical (1.605 ns) and fast
(1.083 ns). The latest ``clk_px`` sink at slow, 2.554 ns, is 0.60 ns over
the 1.95 ns budget in both modes, so a tree like trial k08's cannot meet
the slow insertion while the output paths carry their hold delay cells.
Trial k08 is not the closing layout, and the tree stage at this level
still takes the 2K block's aim and band (``CTS_INSERTION_AIM`` 2.74 ns,
``CTS_ARRIVAL_BAND`` 0.40 ns).

The spare plan keeps the 2K block's 190 um on ``clk_px`` and 900 um on
``clk_meta``. The ``clk_meta`` groups stand on the bridge's registers as
the spare stage's estimate places them, and in trial k03 the bridge landed
560 um from its estimate, which left the groups' flops outside the
``clk_meta`` registers' 33 ps spread and stopped the tree stage.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 2K block stays bit-exact. Its synthesized netlist, built in a
  checkout at a path of the same length as the release run's, is byte for
  byte that run's once the path is replaced (the netlist's source
  attributes hold the checkout's path): run r25's for release 1.4.1 and
  run r27's for release 1.4.2. The 2K bench and cases pass unchanged at
  every commit.
- The model takes the line length and writes the 4K cases beside the 2K
  ones, which it writes as before.
- The derivative's bench runs every test of the 2K bench at 4K
  (``abort``, ``config``, ``eco_abort``, ``eco_reset``, ``grain``,
  ``passes``, ``resets``, ``warp`` and ``workload``) and the back-to-back
  run at ``BAND_LOG`` 7 with one picture line, and prints
  ``FIGURE line_cycles`` and ``FIGURE vector_latency_cycles``, which are
  held to the specified 4,400 cycles and 6,600 cycles at most.
- It adds the new ranges with short frames: ``H_X0`` at 3,840, ``V_WLOG``
  at 12 with ``V_X0`` at 0, ``V_X0`` at its top for a narrower window
  (3,840 at ``V_WLOG`` 8), corrections of +24 and -24 samples so that taps
  reach past both line ends and the column clamp holds them to 0 and
  4,095, and corrections of +1.5 and -1.5 lines at the frame's first and
  last picture lines.
- The ``grain`` run at 4K starts its vertical window at column 1,202, where
  the second frame's vertical fit divides exactly (32 x 49,168 by 56,192,
  quotient 28), so an error of one in the divider's numerator or
  denominator changes the record. It caught the mutant that inverts the
  4K divider's setup carry, which every other 4K fit left unchanged.
- The eleven 4K runs take about 32 s of processor time, of which the
  back-to-back run takes 6.5 s, against sign-off's bench budget of 40 s.
  The ten runs before it took 33 to 35 s on an idle machine and up to 47 s
  on a loaded one, when sign-off notes the overrun. The 2K bench's eleven
  runs take about 22 s of processor time.
- To stay within the budget the 4K runs are shorter than the 2K ones:
  frames of two picture lines where the 2K runs take three (seven in place
  of eight for the long pictures), a 16-line band for the abort inside the
  band, three frames for the back-to-back run, and one reset of
  ``clk_meta`` alone in place of one in every cycle of a transfer.
- A frame of 3,800 picture lines after a band of 128 lines is 3,928 lines,
  17.3 million cycles (128 ms at 7.40 ns). That is too long for the bench,
  which also runs in CI, in every surviving mutant and in the gate-level
  runs. It is therefore a project check of its own, which ``make signoff``
  runs for ``stab4k`` beside the scan shift simulation, comparing the
  frame's output and record with the model.
- Mutants and coverage run on ``stab4k`` at the 2K block's bars.
- CI runs for ``stab4k`` what it runs for ``stab`` (the sign-off groups,
  the flow through global placement, the floorplan and scan check and
  ``--early``), the two levels side by side at seven threads each, aiming
  at 20 minutes.
- Every project check of the 2K block also runs on ``stab4k``, and the pin
  check gains an on-track test, seen to fail once on a pin moved off its
  track.

Planted faults of the derivative:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Fault
     - How it is planted
     - Caught by
   * - Column clamp left at 2,047
     - Patch to the warp: the clamp's top stays the 2K value
     - The derivative's bench, run ``warp`` and the clamp run whose taps
       reach past the east end of the line
   * - Bank address bit dropped
     - Patch to the line-buffer controller: the word address keeps the 2K
       block's nine bits, so words 512 to 1,023 overwrite words 0 to 511
     - The derivative's bench, run ``workload``
   * - Slot schedule with an access in the cycle after a read
     - Patch to the line-buffer controller's read schedule
     - The line-bank wrapper's assertion, which fails the derivative's bench
   * - The nine faults of section Planted faults
     - As for the 2K block, in the derivative's own files and build
     - As for the 2K block, on ``stab4k``
