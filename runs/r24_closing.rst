Run r24: first closing run of release 1.4.1, SIGNOFF FAIL on one pin
====================================================================

Run r24 is a fresh clone of aeb1c03 (trial t30's commit) built from an
empty build folder with ``make gds views NUM_CORES=8`` (17:25 to 19:23,
beside other runs). Its placed, tree-stage and global-route databases equal
trial t30's byte for byte, and its twelve views equal those of t30's routed
trial. The views were committed (f73b5cc), and in the same clone at that
commit, with no stage rerun, ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` gave::

    FAIL  electrical   15 of 19 items passed, 79 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lbuf.write_address[5]$_DFFE_PP_/Q 349.5 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_lbuf.write_address[5]$_DFFE_PP_/Q 318 fF (at most 300)
    SIGNOFF FAIL stab (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record
    make signoff: failed: rc_correlation signoff

The record was not committed and no release run was made.

Cause
-----

The last ECO pass found no net over its limits on its extracted wires::

    ECO: no net over its limits, no SRAM input over its antenna limit and no slack short, the routed database stands

Then the strict antenna stage found one gate over the deck's ratio
(``u_lbuf.channel_data[162]``, cumulative 200.2 against 200 on Metal4) and
ran one repair pass: five diodes, five nets routed again. The router's
repair of those routes moved other wires as well, and the flow's final
report read the write-address net over its limit::

    u_lbuf.write_address[5]$_DFFE_PP_/Q     0.30    0.32   -0.02 (VIOLATED)

Run r22's antenna stage had needed no repair pass, so no ECO had ever
followed one. Nothing after the antenna stage checks slew or capacitance
before sign-off.

Fix
---

Commit 6418cf3 follows each antenna repair pass with one ECO pass on its
database (extraction, repair of nets over their limits, routes of the
changed nets), and the deck then reads the ECO pass's result. The tree and
every stage before the antenna stage are unchanged.

Trial t31 reran the antenna stage onwards at 6418cf3 in the clone of trial
t30's routed trial, whose layout up to the ECO stage equals r24's. The
stage's logs::

    ANTENNA STRICT FAIL: 8 items on 2 gate shapes in .../5_4_eco.gds
    ECO: 1 buffers on 1 nets
    ECO: 8 nets routed again
    ANTENNA STRICT PASS: no item in .../5_5_antenna_1_eco.gds

The flow's final report then lists no pin over its capacitance limit, and
``signoff run signoff/stab.toml --only electrical,slack`` on that clone
gave ``PASS electrical 19 of 19`` and ``PASS slack 39 of 39`` (setup
+0.309 ns, hold +0.024 ns). The antenna stage took 44 minutes.

Figures of r24 (not signed off)
-------------------------------

- ``make clock_tree``: 168 of 168 budgets, ``clk_px`` register skew 0.304 /
  0.227 / 0.181 ns at slow, typical and fast (check measure, routed SPEF),
  latest sink 2.347 ns at slow.
- Sign-off: setup +0.309 ns, hold +0.024 ns, power 25.131 mW, clock power
  9.286 mW, DRC and LVS passing, slack 39 of 39 items.
- Own checks: scan shift, spare check, four-state, TopMetal2, pins (97 of
  97), strict antennas, timing models, view checksums and stage margins
  (+0.107 ns) pass; the extraction correlation fails (50.2% of long nets
  within 10%, 200 of 200 endpoints within 5%).
