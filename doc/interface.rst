Japura-STAB interface
=====================

Japura-STAB sits in the pixel path of the scanner's image ASIC. It takes one
color pass of a 2K scan as a stream of 16-bit samples on ``clk_px``, measures
the weave and hop of the film frame from the perforation band at the top of
the pass, and sends the same stream out warped by the smoothed correction.
Each frame's vector record leaves on a valid/ready port on ``clk_meta``.
Everything below is seen at the ports. Arithmetic and unit behaviour are in
the Japura-STAB specification.

This is the interface of release 1.4 and of release 1.4.1, which changes
only the clock tree: a speed grade that runs ``clk_px`` at 7.40 ns
(135.1 MHz) with release 1.3's function. Nothing seen at the ports
changes with the period: every count below is in cycles and holds at 8.47
and 7.40 ns, and the metadata port keeps ``clk_meta`` at 20 ns. Release 1.3
differs from release 1.2.1 in two places only, the reset value of ``CTRL``
and flag bit 12 of the vector record, and each is marked where it is
described.

Release 1.5 leaves this block as it is and adds a derivative for 4K lines,
level ``stab4k`` with top module ``stab4k_top``. What differs at its ports
is given in section Derivative stab4k, and everything else below holds for
both.

Ports
-----

All inputs except the clocks and resets are sampled on the rising edge of
their clock. All outputs are driven from registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_px``
     - in
     - 1
     - 
     - Pixel clock, 135.1 MHz (7.40 ns) in release 1.4, 118 MHz (8.47 ns)
       in the specified grade
   * - ``rst_px_n``
     - in
     - 1
     - async
     - Pixel-side reset, active low
   * - ``clk_meta``
     - in
     - 1
     - 
     - Metadata clock, 50 MHz (20 ns), asynchronous to ``clk_px``
   * - ``rst_meta_n``
     - in
     - 1
     - async
     - Metadata-side reset, active low
   * - ``px_in_valid``
     - in
     - 1
     - ``clk_px``
     - Input word valid
   * - ``px_in_sol``
     - in
     - 1
     - ``clk_px``
     - Start of line, with the first sample of a line
   * - ``px_in_sof``
     - in
     - 1
     - ``clk_px``
     - Start of frame, with ``px_in_sol`` on line 0
   * - ``px_in_data``
     - in
     - 16
     - ``clk_px``
     - Sample, or packet word outside a line
   * - ``px_out_valid``
     - out
     - 1
     - ``clk_px``
     - Output sample valid
   * - ``px_out_sol``
     - out
     - 1
     - ``clk_px``
     - Start of line, with the first output sample of a line
   * - ``px_out_sof``
     - out
     - 1
     - ``clk_px``
     - Start of frame, with ``px_out_sol`` on line 0
   * - ``px_out_data``
     - out
     - 16
     - ``clk_px``
     - Output sample, 0 while ``px_out_valid`` is low
   * - ``meta_valid``
     - out
     - 1
     - ``clk_meta``
     - Record beat valid
   * - ``meta_last``
     - out
     - 1
     - ``clk_meta``
     - Last beat of a record
   * - ``meta_data``
     - out
     - 32
     - ``clk_meta``
     - Record beat
   * - ``meta_ready``
     - in
     - 1
     - ``clk_meta``
     - The transport controller takes the beat
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - Scan mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs, chains 0 to 6 on ``clk_px``, chain 7 on ``clk_meta``
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs, tied low in the RTL until scan is inserted

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
     - Clock
   * - ``px_in_*``
     - west
     - input delay 3.4 ns max, 0 ns min
     - ``clk_px``
   * - ``px_out_*``
     - east
     - output delay 3.8 ns max, 0 ns min
     - ``clk_px``
   * - ``meta_*``
     - north, east half
     - input and output delay 9 ns max, 0 ns min
     - ``clk_meta``
   * - ``scan_*``
     - south
     - input and output delay 10 ns max, 0 ns min, in ``shift`` mode
     - 40 ns scan clock on both clock ports
   * - ``clk_px``, ``rst_px_n``
     - west
     - reset asynchronous
     - 
   * - ``clk_meta``, ``rst_meta_n``
     - north
     - reset asynchronous
     - 

Budgets count from the mean clock arrival at the port registers. Ports are
driven by a ``sg13g2_buf_4`` and outputs see 10 fF.

Input stream
------------

A frame is one color pass. Line 0 of a frame starts with ``px_in_sof`` and
``px_in_sol`` high together on its first sample. Every line carries exactly
2,048 samples on 2,048 consecutive cycles with ``px_in_valid`` high, starting
with ``px_in_sol``, and the next line starts exactly 2,200 cycles after it.
The 152 cycles in between are the blanking. ``px_in_sol`` and ``px_in_sof``
are ignored unless ``px_in_valid`` is high.

The first ``2^BAND_LOG`` lines of a frame are the measurement band and the
next ``PIC_LINES`` lines the picture. A frame carries exactly that many lines.
The next ``px_in_sof`` comes either exactly 2,200 cycles after the start of
the frame's last line (frames back to back) or at least 5 x 2,200 cycles after
it (the output has drained). Lines that arrive after reset and before the
first ``px_in_sof`` are ignored and produce no output, but packets in their
blanking are accepted. Streams that break these rules give undefined output
until the next ``px_in_sof`` that follows them.

Output stream
-------------

Every input line of a frame leaves as an output line of 2,048 samples with the
same ``sol`` and ``sof`` marking. If input sample ``x`` of frame line ``y`` is
sampled at rising edge ``n`` of ``clk_px``, output sample ``x`` of line ``y``
is sampled by the receiver at rising edge ``n + 4 x 2,200 + C``, where the
pipeline constant is

**C = 64 cycles.**

C is the same for every sample, line and frame. The output carries no blanking
words: packets are consumed. The last four lines of a frame drain on the
block's own line timer with no further input.

Band lines leave unchanged. Picture lines are warped by the frame's
correction, which the measurement of that frame's band produces. The warp
clamps every tap to samples 0 to 2,047 and to the frame's own picture lines.

Packets
-------

Every word with ``px_in_valid`` high outside a line, in a blanking or in a gap
between frames, is a packet word. A packet is a run of packet words with no
line inside it, and any number of idle cycles may lie between its words.
Until the first line after reset, the decoder treats the stream as blanking,
so a packet may precede the first frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Sync word ``0xA55A``
   * - 1
     - Header: bits 15:12 version ``0x1``, bits 11:8 ``N - 1`` (N data words, 1 to 8), bits 7:0 first register address
   * - 2 to N + 1
     - Data words for registers ``address`` to ``address + N - 1``
   * - N + 2
     - Check word: XOR of the header and all data words, inverted

A packet is accepted when its check word matches. All of its registers are
then written into the shadow set in one cycle. Each of the following is a
packet error. The packet is discarded whole and the error counter increments
once.

- a check word that does not match
- a header with a version other than 1, or with ``address + N`` above 8
  (the packet is still consumed to the length that its header gives)
- a data word with bits set outside its field, or a field outside its legal
  range, judged on the register set as the packet would leave it
- a ``px_in_sol`` before the check word (the packet is cut)
- a packet word that is not the sync word and does not belong to a packet

The error counter is 16 bits, saturates, and is cleared by ``rst_px_n`` alone.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 10 12 50

   * - Addr
     - Name
     - Bits
     - Reset
     - Legal
     - Function
   * - 0
     - ``CTRL``
     - 1:0
     - 2
     - 0 to 3
     - Bit 0 ``STAB_EN``: picture lines are warped by the correction, else
       they leave with a zero correction. Bit 1 ``FIRST_PASS``: this pass
       is the first color pass of a film frame and advances the smoothing
       filter.
   * - 1
     - ``BAND_LOG``
     - 2:0
     - 7
     - 4 to 7
     - Band height ``B = 2^BAND_LOG`` lines (16 to 128)
   * - 2
     - ``PIC_LINES``
     - 10:0
     - 1,556
     - 1 to 1,900
     - Picture lines after the band
   * - 3
     - ``H_X0``
     - 10:0
     - 896
     - 0 to 1,792
     - First column of the 256-column horizontal window
   * - 4
     - ``V_X0``
     - 10:0
     - 0
     - 0 to ``2,048 - 2^V_WLOG``
     - First column of the vertical window
   * - 5
     - ``V_WLOG``
     - 3:0
     - 11
     - 8 to 11
     - Vertical window width ``2^V_WLOG`` columns
   * - 6
     - ``SMOOTH_SHIFT``
     - 2:0
     - 3
     - 0 to 7
     - Smoothing filter gain ``2^-SMOOTH_SHIFT``
   * - 7
     - ``FAIL_LIMIT``
     - 3:0
     - 4
     - 1 to 15
     - Consecutive failed measurements after which a new reference is
       taken and the path restarts

Every register has a shadow and a live copy. Packets write the shadow set.
The live set is loaded from the shadow set at each ``px_in_sof`` and is
constant for the whole frame. A packet whose check word is sampled at any
edge before the ``px_in_sof`` edge applies to that frame. Because the check
word always lies outside a line, every complete packet applies to the next
frame. ``STAB_EN``, ``BAND_LOG`` and ``PIC_LINES`` have a second, output-side
copy, loaded from the live set when the frame's output line 0 starts, so the
last four lines of a frame leave with their own frame's settings.

``CTRL`` resets to 2, so after ``rst_px_n`` ``STAB_EN`` is clear and
``FIRST_PASS`` is set in the shadow, live and output-side copies. A scanner
must not warp pictures before its controller has written the measurement
windows for the film gauge in use. Frames that start before a packet has set
``STAB_EN`` are still measured, advance the path and the filter, and produce
their records as usual, with the computed correction in beat 2. Only their
picture lines take a zero correction. In release 1.2.1
``CTRL`` resets to 3, and frames are warped from the first frame after
reset.

Vector record
-------------

Every frame produces exactly one record of four 32-bit beats, sent in order
with ``meta_last`` on beat 3, except a frame whose band is still held in the
spare words when a further ``px_in_sof`` cuts it short, which has none
(section Requests that meet). A beat moves on each ``clk_meta`` edge where
``meta_valid`` and ``meta_ready`` are both high. ``meta_data`` and
``meta_last`` hold while ``meta_valid`` is high and ``meta_ready`` is low.
Displacements and corrections are in 1/64 of a sample (x) or a line (y),
two's complement.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:16
     - Frame count, 0 for the first frame after ``rst_px_n``, wrapping
   * - 0
     - 15:0
     - Flags, below
   * - 1
     - 31:16
     - Measured x displacement, 0 when invalid
   * - 1
     - 15:0
     - Measured y displacement, 0 when invalid
   * - 2
     - 31:16
     - Correction x (smoothed minus raw path, clamped to +-1,536)
   * - 2
     - 15:0
     - Correction y (clamped to +-96)
   * - 3
     - 31:16
     - Packet error counter as the record enters the bridge
   * - 3
     - 15:0
     - Latency in ``clk_px`` cycles from the last band sample to the
       correction load, 0 for an aborted frame

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 0
     - ``INVALID``
     - The frame gave no measurement (any of bits 1 to 4 or 7)
   * - 1
     - ``NO_REFERENCE``
     - No complete reference with the same measurement settings existed at
       the end of the band
   * - 2
     - ``LIMIT_X``
     - The x peak lay at lag -24 or +24
   * - 3
     - ``LIMIT_Y``
     - The y peak lay at lag -24 or +24
   * - 4
     - ``WEAK``
     - A peak score was zero or negative
   * - 5
     - ``CLAMP_X``
     - The x correction was clamped
   * - 6
     - ``CLAMP_Y``
     - The y correction was clamped
   * - 7
     - ``ABORTED``
     - A ``px_in_sof`` cut the frame's band short
   * - 8
     - ``RESTART``
     - ``FAIL_LIMIT`` consecutive failures restarted the path
   * - 9
     - ``PACKET_ERROR``
     - The error counter moved since the previous record entered the bridge,
       judged for the first record after ``rst_px_n`` against the count of 0
       that the reset leaves
   * - 10
     - ``DROPPED``
     - A record was dropped since the previous record entered the bridge
   * - 11
     - ``FIRST_PASS``
     - The frame's ``FIRST_PASS`` setting
   * - 12
     - ``STAB_EN``
     - The frame's ``STAB_EN`` setting

Bits 15:13 are 0. Bits 11 and 12 are the live settings that the frame
started with, taken at its ``px_in_sof``, and an aborted frame's record
carries them as well. In release 1.2.1 bit 12 is always 0.

An aborted frame's record has ``ABORTED`` and ``INVALID`` and none of bits 1
to 6 and 8, whether or not it had a reference. Its correction fields hold
the pending correction, which the abort leaves as it was.

The record of a frame enters the bridge in the cycle after its correction is
loaded, or at the aborting ``px_in_sof``. ``meta_valid``
rises within 12 ``clk_meta`` periods after that when the bridge is empty. The
latency field is at most 6,600 for every band height.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Packet end against ``px_in_sof``
     - A check word sampled before the ``px_in_sof`` edge applies to that
       frame. All fields of a packet switch together.
   * - ``px_in_sof`` during the band (a frame cut short, outside the stream
       rules)
     - The measurement is aborted, and the record is that of an aborted
       frame (section Vector record). The reference is cleared, so the next
       frame has no reference. The raw path ``P``, the filter state ``F``,
       the failure count and the pending correction are kept. A band held
       in the spare words is the next row's case.
   * - ``px_in_sof`` during a band held in the spare words, before the
       previous frame's correction loads (a frame cut short, outside the
       stream rules)
     - The held band is dropped without a record, and its frame count is
       never sent, so the records' counts skip it. Nothing is aborted: the
       reference, the raw path ``P``, the filter state ``F``, the failure
       count and the pending correction are kept, and the previous frame's
       measurement and record finish as usual. The new frame's band is held
       in the spare words in its place. The cut must come before the
       previous correction loads, at most 5,396 cycles after the previous
       band's last sample, which frames of one or two lines reach with four
       lanes at 2K. On six lanes and at 4K the previous correction has
       loaded by then, and the frame is aborted as the row above says.
   * - ``px_in_sof`` during the scoring (frames back to back)
     - No abort. Both frames are measured, each with its own settings, their
       records leave in frame order, and every picture line takes its own
       frame's correction. The new frame's band is held in the spare words of
       the profile memories until the scoring ends and frees that frame's
       own memory.
   * - Profile memory ports
     - The accumulator uses port A for its read and port B for its write.
       The correlator reads the current profile on port A and the reference
       on port B, only after the frame's band. While a band is held in the
       spare words, the accumulator uses only the port of each memory that
       the scoring leaves free. No port takes two accesses in a cycle.
   * - Line bank slots
     - Each bank takes at most one access a cycle. The bank being written is
       never among the four tap banks of the line being read.
   * - Record finds the bridge full
     - The bridge holds the record on the port and two more. A record that
       finds both entries taken is dropped, and the next record that enters
       has ``DROPPED``.
   * - ``meta_ready`` low
     - The beat holds. Records behind it wait in the bridge.
   * - ``rst_px_n`` alone
     - Resets the pixel side. The bridge is emptied on both sides. The
       ``clk_meta`` side sees the reset through a synchronizer, so a record
       that it loads up to the third ``clk_meta`` edge after ``rst_px_n``
       falls is still sent. A record that has started on the port, or was
       loaded in that window, finishes whole with ``meta_last``. No other
       record from before the reset is sent, and no record is ever sent in
       part or mixed with another. Records that the bridge held when the
       reset emptied it are not counted by ``DROPPED``.
   * - ``rst_meta_n`` alone
     - ``meta_valid`` is low from the assertion. The bridge is emptied on both
       sides, and records made while it is blocked are dropped and counted by
       ``DROPPED``. Records that the bridge held when the reset emptied it
       are not counted by ``DROPPED``. The pixel stream continues
       unaffected.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock. Each must stay low for at least 200 ns
(10 ``clk_meta`` periods) with both clocks running. Each side of the bridge
first accesses its pointers two of its own edges after the release, so the
four-phase clear needs a reset of at least 5 ``clk_meta`` plus 4 ``clk_px``
periods (134 ns). Both pointers are cleared within 4 ``clk_meta`` plus
4 ``clk_px`` periods (114 ns) of the assertion.

After ``rst_px_n`` rises, the pixel input accepts words from the third rising
edge of ``clk_px``. Earlier edges are ignored. After ``rst_meta_n`` rises,
``meta_valid`` can rise on the third rising edge of ``clk_meta``. While its
own domain's reset is low, no port accepts a transfer. The metadata port
still finishes a started record while ``rst_px_n`` is low (section Requests
that meet). ``px_out_valid`` is low while ``rst_px_n`` is low and
``meta_valid`` is low while ``rst_meta_n`` is low.

After ``rst_px_n`` the registers hold their reset values, there is no
reference, the path and the smoothing filter are 0, the pending correction is
0, the line-bank ring index is 0 and the frame count restarts at 0. Frames
leave unwarped until a packet sets ``STAB_EN`` (section Registers).

Derivative stab4k
-----------------

``stab4k_top`` has the ports of ``stab_top`` with the same names, widths,
clocks and port budgets, and ``clk_px`` runs at 7.40 ns. It takes one color
pass of a 4K scan. The differences are in the line, the latency, four
register fields and the clamp.

Every line carries 4,096 samples on 4,096 consecutive cycles, and the next
line starts 4,400 cycles after it, so the blanking is 304 cycles. Packets
ride in it as above. The next ``px_in_sof`` comes either 4,400 cycles after
the start of the frame's last line or at least 5 x 4,400 cycles after it.

Output sample ``x`` of line ``y`` is sampled by the receiver at rising edge
``n + 4 x 4,400 + C``, 17,664 cycles after the input sample, with

**C = 64 cycles**

as in the 2K block. The warp clamps every tap to samples 0 to 4,095 and to
the frame's own picture lines. The latency field of the record is at most
6,600 for every band height, as in the 2K block.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 10 22 40

   * - Addr
     - Name
     - Bits
     - Reset
     - Legal
     - Function
   * - 2
     - ``PIC_LINES``
     - 11:0
     - 3,112
     - 1 to 3,800
     - Picture lines after the band, reset to the 4K full aperture
   * - 3
     - ``H_X0``
     - 11:0
     - 1,920
     - 0 to 3,840
     - First column of the 256-column horizontal window, reset to the
       window centred on the line
   * - 4
     - ``V_X0``
     - 11:0
     - 0
     - 0 to ``4,096 - 2^V_WLOG``
     - First column of the vertical window
   * - 5
     - ``V_WLOG``
     - 3:0
     - 12
     - 8 to 12
     - Vertical window width ``2^V_WLOG`` columns, reset to the whole line

``CTRL``, ``BAND_LOG``, ``SMOOTH_SHIFT`` and ``FAIL_LIMIT`` are as in the
2K block. The packet format does not change. A data word for
``PIC_LINES``, ``H_X0`` or ``V_X0`` may set bit 11, and a value outside the
legal range of the table above is a packet error.

The vector record keeps its beats, fields, widths and flags. Displacements
and corrections count 1/64 of a 4K sample or line and keep their clamps of
+-1,536 and +-96. The lags stay -24 to +24, so corrections stay within
+-24 samples and +-1.5 lines of the 4K raster. On the film that is half the
distance that the 2K block corrects.

