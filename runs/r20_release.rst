Run r20: release 1.2.1 closing run, routed skew and strict antennas
===================================================================

Run r20 is the closing run of release 1.2.1: a fresh clone of commit
2a367e9, built from an empty ``build/`` with an empty home folder and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set, on 8
threads of a 15-core machine. Commit 2a367e9 makes two changes to the flow
of release 1.2 and no other: the tree stage also trims the SRAM delay
buffer next to pins that arrive within ``CTS_SRAM_TOP`` of the clock's
latest register pin (flow guide, section Routed clock skew), and a new
antenna stage after the last ECO pass runs the kit's deck read layer by
layer and puts diodes at the gates it reports (flow guide, section Strict
antennas). RTL, bench, cases, floorplan, spare plan, constraints, budgets
and limits are release 1.2's.

Runs, in order:

1. Tree-stage test: ``cts.tcl`` of 2a367e9 on r19's placed database. Its
   tree-stage database is byte-identical to that of trial r19b (record
   r19), whose routed ``clk_px`` skew met every budget.
2. Trial r20b: r19b's database after the last ECO pass (r19's placement,
   the tree-stage rule, routed and ECO'd at 8 threads) through the new
   antenna stage, the final stage, the GDS and the views at 2a367e9
   (``make antenna final gds views``, 4 threads), then ``make clock_tree``
   on its routed SPEF and ``make antenna_strict`` on its final GDS.
3. Antenna test: r19's database after the last ECO pass, which holds the
   strict antenna item of release 1.2, through the antenna stage alone.
4. r20 and r20a, two fresh clones of 2a367e9, built side by side with
   ``make gds views NUM_CORES=8``. They were started with the tree-stage
   test's result, while runs 2 and 3 went on; sign-off started only after
   the trial had passed.
5. r20a's LEF, Liberty and SDC were committed under release/views
   (87c6ee7), the pending rows of the clock tree and the strict antennas
   were taken off (4287a6b), and in r20's clone, brought to 4287a6b (no
   flow input changed, and make reran no stage), ``make signoff
   NUM_CORES=8 SIGNOFF_ARGS=--record`` ran sign-off and every own check.
6. The record was committed (ac032e3) and the release run made on it.

Estimate against route
----------------------

``make clock_gap`` times the latest and earliest ``clk_px`` sinks' clock
paths net by net on the global-route database and on the routed SPEF, one
corner a session, against two estimates: the clock-tree check's own on the
global routes (the figure reported at global route) and the global-route
stage's SPEF, whose long nets are scaled by their track occupancy. Skew in
ns at slow:

.. list-table::
   :header-rows: 1

   * - Run
     - Check's estimate
     - Stage's SPEF
     - Routed
     - Gap to the check's / stage's
   * - r19
     - 0.854
     - 0.906
     - 0.938
     - +0.084 / +0.032
   * - r20b (trial, r20's layout)
     - 0.854
     - 0.784
     - 0.800
     - -0.055 / +0.015

r19's gap of +0.084 ns against the check's estimate, by part (the latest
sink is bank 2's ``A_CLK``, the earliest ``u_lbuf.channel_data[142]``, at
every corner):

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
     - Route length
     - RC per micron
   * - Latest path's own 21 nets
     - +0.130
     - -0.040
     - +0.170
   * - Earliest path's own 13 nets
     - +0.003
     - -0.044
     - +0.047
   * - Shared 4 nets from the port
     - -0.106
     - -0.011
     - -0.094
   * - The estimate's own extreme sinks are other pins
     - -0.043
     -
     -

The latest path's +0.130 ns splits into wires +0.044, driver load +0.038
and input-slew-driven cell delay +0.048. The nets with the largest shares
at slow, lengths in um, capacitance in pF:

.. list-table::
   :header-rows: 1

   * - Net (path)
     - Share, check / stage
     - Length est / routed
     - C est (check / stage) / routed
     - Coupling
   * - ``delaynet_107_clk_px`` (latest)
     - +0.072 / +0.053
     - 731 / 727
     - 0.0999 / 0.1196 / 0.1666
     - 61%
   * - ``delaynet_113_clk_px`` (latest)
     - +0.028 / -0.000
     - 760 / 758
     - 0.1000 / 0.1323 / 0.1369
     - 44%
   * - ``delaynet_112_clk_px`` (latest)
     - +0.015 / +0.006
     - 311 / 301
     - 0.0534 / 0.0616 / 0.0674
     - 59%
   * - ``delaynet_107_clk_px_mouth_far17813`` (latest)
     - +0.014 / +0.011
     - 347 / 340
     - 0.0607 / 0.0618 / 0.0646
     - 45%
   * - ``clknet_leaf_10_clk_px`` (earliest)
     - -0.016 / -0.022
     - 833 / 809
     - 0.1224 / 0.1166 / 0.1380
     - 51%

No net on either path detours: each routed length is within a few microns
of its pins' Steiner length, and the 340 um net of bank 2's chain is a
straight Metal3 run in the channel between banks 2 and 3, as estimated.
``delaynet_107_clk_px`` runs as an L on Metal3, Metal5 and Metal4, 60 um
east of banks 1 and 2 and over neither. Its resistance is unchanged (478
against 481 ohm) and its capacitance per micron rose from 0.164 fF/um in the
stage's SPEF to 0.229 routed, 61% of it coupling, so its wire delay doubled
(0.025 to 0.050 ns) and the next buffer's input slew rose from 0.128 to
0.184 ns. Neither estimate holds coupling capacitors. The gap is therefore
capacitance per micron from the next tracks, on the long nets of one SRAM
delay chain, and the fix chosen takes that chain's last buffer out of the
latest path instead of spacing its wires (flow guide, section Routed clock
skew). The method's limits: the typical stage estimate is the slow SPEF
scaled by 1.00/1.12, coupling counts as grounded capacitance at full value
with no crosstalk delay, and the estimate's own extreme sinks are compared
by arrival only. ``clock_gap.py`` was seen to stop on a missing SPEF
("cannot measure: the routed fast SPEF ... is missing") and on a truncated
one.

Tree stage and global route
---------------------------

The tree-stage test gave a database byte-identical to trial r19b's, and
r20's and r20a's tree-stage, global-route and ECO databases equal each
other and r19b's (the global-route database aside, whose bytes differ from
r19b's while its log, guides and SPEF are the same; the routed databases
after fill and after the ECO are identical again). The trim took 10 SRAM
delay buffers against r19's 9. The tenth, by the new rule::

    clk_px: latest register clock pin 3.499 ns at slow
    delaybuf_109_clk_px: SRAM clock pins +0.185 ns from their registers,
      +0.005 ns from the clock's latest register, 0.151 ns less without it

``make clock_tree`` (``scripts/clock_tree.py`` without a SPEF) on r20a's
tree-stage and global-route databases, and with the routed SPEF in r20's
sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure, budget
     - r19 global route
     - r19 routed
     - r20 tree
     - r20 global route
     - r20 routed
   * - ``clk_px`` skew slow, 0.87 ns
     - 0.854
     - **0.938**
     - 0.848
     - 0.854
     - 0.800
   * - ``clk_px`` skew typical, 0.54 ns
     - 0.505
     - **0.569**
     - 0.499
     - 0.505
     - 0.497
   * - ``clk_px`` skew fast, 0.36 ns
     - 0.328
     - **0.377**
     - 0.320
     - 0.328
     - 0.342
   * - ``clk_px`` insertion at slow, 3.85 ns
     - 3.397
     - 3.381
     - 3.321
     - 3.397
     - 3.235
   * - Latest sink at slow
     - ``u_lbuf.bank_write[1]``
     - bank 2's ``A_CLK``
     - 
     - ``u_lbuf.bank_write[1]``
     - bank 3's ``A_CLK``
   * - SRAM pins against their registers, slow, -0.30 to +0.35 ns
     - +0.012 to +0.266
     - -0.004 to +0.287
     - +0.041 to +0.312
     - -0.015 to +0.267
     - +0.002 to +0.299
   * - Budget checks passed
     - 168 of 168
     - 162 of 168
     - 168 of 168
     - 168 of 168
     - 168 of 168

The tree holds 1,729 buffers (1,691 on ``clk_px``, 38 on ``clk_meta``)
against r19's 1,730. At global route the check's estimate reads 0.854 ns
at slow for both runs, since its latest sink there is a register,
``u_lbuf.bank_write[1]``, not an SRAM pin, so the estimate shows neither
r19's miss nor r20's gain; the routed SPEF is the judge, and the trial's
routed wires were read before r20's sign-off.

Setup and hold with the scan flops, clock gates, OCV and uncertainty in,
from the stage logs (setup at slow, hold over both corners), in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - Detailed placement (ideal clocks)
     - +0.975
     - +0.975
   * - Tree stage, final
     - +0.592 / +0.065
     - +0.592 / +0.065
   * - Global route, final
     - +0.567 / +0.073
     - +0.583 / +0.073
   * - Final stage (extracted, slow)
     - +0.607 / +0.053
     - +0.594 / +0.057
   * - Global-route overflow
     - 0
     - 0

The congestion map (runs/r20_congestion.png) peaks at 100% with none of
83,661 GCells over, in the bank channels and along the profile memories'
lower edge, as in r19; the change of one clock buffer moved no congestion.

The slowest clock pin at slow in the stage logs is bank 5's ``A_CLK``:
0.178 ns at the tree stage and 0.183 ns at global route and at the final
stage.

Strict antennas
---------------

In r20 the antenna stage streamed the database after the last ECO pass and
ran the kit's deck read layer by layer on it (18 minutes, 03:31 to 03:49 in
r20a)::

    ANTENNA STRICT PASS: no item in .../build/stab/antenna/5_4_eco.gds

so it added no diode and passed the database on unchanged, and ``make
antenna_strict`` on the final GDS passed too, as on the trial's. r20's
routes differ from r19's, since the tree lost a buffer and the block was
routed again, and they happen not to hold an item, so the closing run does
not exercise the repair.

The repair itself was exercised on r19's database after the last ECO
pass, which holds release 1.2's item (antenna test, 4 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Deck, pass 0 (16 min)
     - 8 items on the two gate shapes of ``place15528/A``, cumulative ratio
       200.1 (Metal3 103.2, Metal4 95.1)
   * - Repair, pass 1 (7 min)
     - One diode, ``antenna_diode_5_5_antenna_1_0`` at (929.76, 721.98)
       um beside ``place15528``, on ``u_lbuf.write_address[0]``; one net
       routed again; router violations 25, 3, 1, 0; OpenROAD's check 0
       pins; spares all LOCKED
   * - Deck, pass 1 (18 min)
     - No item
   * - Sign-off's routing, antenna, LVS and DRC items on that layout
       (final stage and GDS made from it, ``signoff run --only
       lvs,antenna,routing,drc``)
     - PASS: routing 6 of 6, antenna 1 of 1, LVS 11 of 11, DRC 3 of 3

A malformed item line stops the stage (``ANTENNA: cannot read the item
line``), which was seen once on a hand-made file.

Cost against r19
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - Tree buffers (``make power_report`` classes)
     - 1,730 (16 ``sg13g2_buf_16``, 1,156 ``_8``, 525 ``_4``, 33 ``_2``)
     - 1,729 (16, 1,156, 525, 32)
   * - ``clk_px`` insertion delay at slow, routed
     - 3.381 ns
     - 3.235 ns
   * - Hold delay cells (spare delay cells aside)
     - 1,189
     - 1,186
   * - Power, clock power (mW, sign-off)
     - 23.07, 9.49
     - 23.06, 9.49 (9.488)
   * - Placed cell area (um2)
     - 864,783
     - 864,683
   * - Setup WNS at slow, hold WNS (ns, sign-off)
     - +0.494, +0.065
     - +0.519, +0.067
   * - Antenna diodes (routing stage, ECO and antenna stage)
     - 137
     - 132, none from the antenna stage
   * - Synthesis to the views
     - 77 min
     - 102 min (antenna stage 18 min, and the trials beside it)

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 4287a6b reran no
stage. Sign-off part::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- ``clocks``: every clock pin within 150 ps at typical, the slowest
  128.3 ps at ``spare_px_010_flop1`` (r19 123.5 ps at the same pin).
- ``rebuilt``: the six committed views equal r20's.
- Among the rest: DRC (3 of 3 items, the kit's deck with its extra rules,
  45 minutes), LVS (11 of 11), routing (6 of 6), antenna, electrical (19
  of 19), slack (39 of 39: setup +0.519 ns at slow,
  ``u_profile.reference_index`` to ``u_accum.acc_write_data[26]``; hold
  +0.068 ns at fast in func mode, ``u_accum.acc_write_address[6]`` to
  ``u_corr.axis_pipe[1]/SCD``; +0.067 ns over both modes), IR 0.067% (VDD,
  0.805 mV), goals (power 23.06 mW, clock power 9.49 mW against 38.0 and
  10.0 mW) and faults (7 of 7).
- The record (``runs/signoff.csv``) was rewritten from r20 and committed
  (ac032e3) with the correlation row renewed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain, spares included
     - PASS: 8 chains, 771 to 775 flops on ``clk_px`` and 144 on
       ``clk_meta``
   * - Spare check on the routed database
     - PASS
   * - Four-state reset simulation
     - PASS
   * - TopMetal2
     - PASS
   * - Strict antenna check on the final GDS
     - PASS, no item
   * - Clock-tree budgets, routed SPEF
     - PASS, 168 of 168 (table above)
   * - Extraction correlation
     - FAIL: 5,420 of 10,508 long nets (51.6%) within 10% (target 90%);
       200 of 200 endpoints within 5%, largest -2.89%
   * - Stage margins
     - PASS, held out: global route +0.583 ns against sign-off +0.519 ns,
       0.064 ns apart (window 0.25 ns); no endpoint fails at sign-off
   * - Timing models
     - PASS: 20 slacks within 10 ps of the block at slow and at fast
   * - Power report
     - PASS: 23.063 mW, clock 9.488 mW
   * - View checksums
     - written (release notes 1.2.1, section Views)

``make signoff`` took 79 minutes (sign-off 53, own checks 26) and ended::

    make signoff: failed: rc_correlation

Held-out correlation and pictures
---------------------------------

r20 is the third layout that the occupancy model was not fitted on. Kept
as fitted, it gives 53.3% of r20's long nets within 10% on the estimate's
lengths and the flow's estimate 51.6%; fitted on one half of r20 and
judged on the other, 52.4% west to east and 52.5% east to west (``make
rc_correlation`` in ``make signoff`` and ``make rc_split`` in r20's clone).
On r20 the capacitance per routed micron carries 66.8% of the spread and
the route length 29.8%.

runs/r20_routed.png (layout by unit with the spare groups marked, the
clock gates and tree buffers by level; it was runs/routed.png until release
1.3), runs/r20_density.png and
runs/r20_congestion.png come from ``make pictures`` on r20a's final
database, which equals r20's.

Not run or not checked
----------------------

- The trial and the closing clones ran side by side, so the closing
  builds were under way before the trial's checks had passed; sign-off
  and the record started only after. All three layouts are byte-identical.
- The closing run's layout had no strict antenna item, so the antenna
  stage's repair path ran only in the antenna test on r19's layout.
- ``make clock_gap`` on r20 used trial r20b's databases (r19b's global
  route, the trial's routed SPEF), which equal r20's apart from the bytes
  of the global-route database noted above.

Release run
-----------

The record was committed (ac032e3) with the renewed correlation row, the
clone brought to it, and ``signoff run signoff/stab.toml --release --out
build/signoff/release`` run on it::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

in 21 minutes. The record check passed 18 of 18 items against the
committed record, and ``rebuilt`` 6 of 6 views.
