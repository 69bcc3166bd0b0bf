Japura-STAB specification
=========================

Japura-STAB measures the weave and hop of each scanned film frame from the
perforation and frame-line band that precedes the picture, separates the
intended camera path from the unsteadiness with a recursive filter, and
shifts the picture by the difference with a separable bicubic warp. It is one
flat block on IHP SG13G2 with level name ``stab`` and top module
``stab_top``. The ports, registers, packet and record formats are given in
the Japura-STAB interface document. This document gives the function of each
unit exactly enough for a bit-exact model.

Notation: ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``sat16`` clamps to -32,768 to 32,767, and all frame coordinates count
from line 0 of the frame and column 0 of the line. ``B = 2^BAND_LOG`` and
``P = PIC_LINES`` come from the frame's live set.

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
   frame's memory becomes the reference and ``Pr = P``.
2. Otherwise, if either axis is at its limit or weak, the measurement failed.
   The failure count increments. When it reaches ``FAIL_LIMIT``, the record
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

The clamp is +-1,536 on x and +-96 on y, and sets ``CLAMP_X`` or ``CLAMP_Y``.
The correction is loaded into the warp's pending register, which takes effect
at the frame's first output picture line. ``P`` and ``Pr`` are 32 bits and
wrap.

A ``px_in_sof`` during the band or the scoring aborts the measurement. The
record has ``ABORTED`` and ``INVALID``, the pending correction is kept, and
the reference is cleared, so the next frame has no reference.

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
