Runs r08 and r09: release closure
=================================

Run r08 is ``make gds views NUM_CORES=8`` in a fresh clone with an empty
build folder, from synthesis to the views. It started at commit 5cfeda9,
which carries the two fixes of this record (one far-mouth clock buffer and
the merged global-route estimate), and the checkout was brought to 0fb3468
before the view stage, so that ``views.tcl`` also wrote the netlist with
fill and supply pins. No input of an earlier stage changed. The flow took
81 minutes. Its views were committed (5d50997) and ``make signoff``
started on the same build. Sign-off found one pin over its capacitance
limit, and the run was stopped after its timing checks (below).

Run r09 is r08's build from the ECO on, at commit c895ec7, which adds the
ECO's capacitance margin: ``make gds views NUM_CORES=8`` reran the ECO,
final, GDS and view stages in 33 minutes, its views were committed
(c398ffa), and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran the
whole sign-off and the own checks on that build. The stages up to detailed
routing and fill are r08's. runs/signoff.csv is r09's record.

r09's verdict line::

  SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

The own checks ended::

  SCAN SHIFT PASS (57 s)
  XPROP PASS (29 s)
  TOPMETAL2 PASS
  RC CORRELATION FAIL: capacitance 44.8% of nets within 10% (target 90%), delay 200 of 200 endpoints within 5% (target all)
  STAGE MARGINS PASS: global-route setup WNS +0.004 ns from sign-off (window 0.25 ns), 0 endpoints failing at sign-off had met their CTS margin
  clock_tree: PASS
  MODEL CHECK PASS (slow): 20 slacks agree within 0.010 ns
  MODEL CHECK PASS (fast): 20 slacks agree within 0.010 ns
  make signoff: failed: rc_correlation

The power feed points written from the layout equalled the committed
``signoff/stab.power.toml``. ``make signoff`` took 80 minutes on the built
layout: about 70 for the sign-off run, whose DRC deck with the kit's extra
rules ended 64 minutes in, and about 10 for the own checks. A release run
and CI shared the machine meanwhile.

On the same build, at commit c63c6db (r09's record committed and the
pending list reduced to the correlation row), the release run
``signoff run signoff/stab.toml --release`` ended::

  SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

It took 29 minutes, since a release leaves out the kit's extra DRC rules
above 10,000 cells. An earlier release run at c398ffa had failed only its
record check (setup 0.123 ns against r07's recorded 0.359 ns), before
r09's record was committed, and one started at 701fd62 was stopped after
two minutes to run again with the pending list committed. r08's own
release run was stopped with its sign-off. Sign-off does not judge the
project's own pending rows, so the release bar passed while the
correlation row stays open.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (fe246cf)
     - r09
   * - Setup WNS, func, slow
     - +0.359 ns
     - +0.123 ns
   * - Global-route setup WNS, the flow's
     - -0.035 ns
     - +0.127 ns
   * - Hold WNS, fast
     - +0.069 ns
     - +0.039 ns
   * - Pins over slew, capacitance or fanout
     - 0 (worst capacitance 296.4 fF)
     - 0 (worst capacitance ``u_lbuf.write_address[8]`` 290.5 fF against
       300, worst SRAM input slew 0.524 ns against 0.595)
   * - ECO buffers, by pass
     - 17, 1, none
     - 27, none, none
   * - Hold delay cells in the final layout
     - 1,153
     - 1,099
   * - Placed cells, standard-cell area, utilization
     - 50,236, 0.872 mm2, 56.3%
     - 50,215, 0.871 mm2, 56.3%
   * - Clock-pin slew at typical
     - 61.6 ps
     - 67.7 ps
   * - Port-register skew, clk_px, slow
     - 0.494 ns
     - 0.448 ns (sign-off's bar 0.5 ns)
   * - Power at the workload, IR drop
     - 53.2 mW, 0.07%
     - 52.8 mW, 0.08% (1.0 mV)
   * - Kit DRC deck, LVS
     - clean, matched
     - clean, matched

Setup fell from +0.359 ns to +0.123 ns because global route no longer
repairs the correlator paths. In r07 the estimate read them 0.39 ns slow
(-0.315 ns before repair), and the repair at global route took them to
-0.035 ns on that reading. r07's sign-off path starts at an ``sdfrbpq_2``
where r09's has an ``sdfrbpq_1``. In r09 the estimate read +0.141 ns before
repair, there was nothing to repair, and sign-off found +0.123 ns on the
same path. The extra margin of r07 came from repairing a misread.

Worst paths
-----------

From sign-off's reports (``python3 scripts/path_excerpts.py
build/signoff/full/timing``), with the three largest stage delays of each.

Setup, func, slow_1p08V_125C::

  clk_px: slack +0.123 ns, u_corr.ref_broadcast[14]$_DFF_PN0_ to u_corr.g_lane[2].u_lane.product_high[22]$_DFF_P_, 34 stages, 7.745 ns
      0.782 ns  u_corr.ref_broadcast[14]$_DFF_PN0_/Q sg13g2_sdfrbpq_1
      0.536 ns  place15514/X sg13g2_buf_2
      0.379 ns  _101848_/Y sg13g2_o21ai_1
  asynchronous: slack +3.706 ns, u_px_reset.stage2$_DFF_PN0_ to u_corr.window[31]$_DFF_PN0_, 11 stages, 3.943 ns
  path delay: slack +5.135 ns, rst_px_n to _122204_/A1, 2 stages, 0.274 ns
  clk_meta: slack +5.208 ns, rst_px_n to u_meta.u_meta_sync_px_reset.stage1$_DFF_P_, 2 stages, 0.274 ns

Hold, func, fast_1p32V_m40C::

  clk_px: slack +0.039 ns, u_lbuf.bank_enable[7]$_DFF_PN0_ to u_lbuf.bank_read_access[7]$_DFF_PN0_, 3 stages, 0.252 ns
  clk_meta: slack +0.161 ns, u_meta.beats_left[27]$_DFFE_PP_ to u_meta.beats_left[4]$_DFFE_PP_, 2 stages, 0.134 ns
  asynchronous: slack +0.286 ns, u_meta_reset.stage2$_DFF_PN0_ to u_meta.meta_data[23]$_DFFE_PN0P_, 3 stages, 0.270 ns

The worst paths are those of r07. The clk_px setup path is a correlator
lane's multiplier from the reference broadcast register, and the clk_px
hold path is the line buffer's bank enable to its read-access register,
now at +0.039 ns against +0.069 ns in r07, with the clock tree changed.

Clock tree: one far-mouth buffer
--------------------------------

Each clock net that runs round a line bank now gets one buffer at the far
channel's mouth (18 nets), where r07 had two. ``make clock_tree`` on r09's
routed database with each corner's SPEF, against r07 measured the same way:

.. list-table::
   :header-rows: 1

   * - clk_px, func (ns)
     - Budget
     - r07
     - r09
   * - Skew, slow
     - 0.75
     - 0.737
     - 0.696
   * - Skew, typical
     - 0.50
     - 0.484
     - 0.465
   * - Skew, fast
     - 0.35
     - 0.352 (missed)
     - 0.346
   * - Insertion, slow / typical / fast
     - 3.5 / 2.4 / 1.7
     - 3.271 / 2.111 / 1.476
     - 3.207 / 2.081 / 1.463
   * - SRAM clock pin against its port registers, slow
     - -0.30 to +0.35
     - -0.01 to +0.28
     - -0.05 to +0.20

::

  pass  fast func  clk_px   skew_ns          +0.346 against +0.350
  168 of 168 budget checks pass

The tree has 1,512 buffers (229 of them dummies), 88 inverters and 6 clock
gates on clk_px. Every budget passes, but the fast-corner skew has only
4 ps to spare: the tree stage read 0.258 ns at fast, and routing added
0.088 ns. The flow's worst clock-pin slew over its corners, at the input of
a far-mouth buffer, is 0.224 ns at the final stage against 0.169 ns at
global route, since one buffer now drives the wire round the bank alone.
Sign-off's clock-pin slew at typical is 67.7 ps against 61.6 ps in r07.

Global-route estimate and stage margins
---------------------------------------

Global route now times nets under 20 um of Steiner length on their
Steiner estimate and the rest on their global routes (Japura-STAB flow guide,
section Short nets); on its three estimates 30,433, 30,179 and 30,172 of 50,393
nets took the Steiner estimate. ``make stage_margins``::

  4_1_cts.log           cts_final                  0.350      0.000     0.084     0.000
  5_1_grt.log           global_route               0.141      0.000     0.072     0.000
  5_1_grt.log           global_route_repair        0.127      0.000     0.068     0.000
  5_1_grt.log           global_route_final         0.127      0.000     0.068     0.000
  setup WNS: global route 0.127 ns, sign-off 0.123 ns (setup_slack_func_slow_1p08V_125C_ns), difference +0.004 ns, window 0.25 ns
  STAGE MARGINS PASS: global-route setup WNS +0.004 ns from sign-off (window 0.25 ns), 0 endpoints failing at sign-off had met their CTS margin

In r07 the same stages read +0.350, -0.315 and -0.035 ns, and sign-off
+0.359 ns (0.394 ns apart). The tree stage's figure is the same in both
runs, and the fall to global route is now 0.21 ns where it was 0.67 ns.
The repair at global route found no setup or hold violation.

Extraction correlation
----------------------

``make rc_correlation`` now measures the merged estimate that the flow
uses at global route::

  capacitance: 4601 of 10268 (44.8%) within 10% of OpenRCX, estimate/extracted median 0.993, 5th to 95th percentile 0.769 to 1.379
  endpoints: 200 of 200 within 5% of the extracted data arrival, mean error +0.64%, largest +2.89% at u_corr.g_lane[0].u_lane.product_high[23]$_DFF_P_/D
  worst setup slack: extracted 0.123 ns, estimated 0.127 ns at u_corr.g_lane[2].u_lane.product_high[22]$_DFF_P_/D
  RC CORRELATION FAIL: capacitance 44.8% of nets within 10% (target 90%), delay 200 of 200 endpoints within 5% (target all)

The endpoint half of the target holds with more room than in r07 (largest
error +2.89% against +4.81%). The capacitance half still fails. Nets over
50 um keep their global routes, so their share moves only with the
layout (46.4% in r07). The split is as in r07: the capacitance per routed
micron carries 81.7% of the spread, and the share of a net's length with a
wire on the next track explains 66.2% of that term. The largest remaining
endpoint error sits on ``u_corr.g_lane[0].u_lane.reference[14]``, a 641 um
broadcast net that the estimate reads at 134.0 fF against 103.5 fF
extracted. The row stays in signoff/pending.

r08's electrical miss and the ECO margin
----------------------------------------

r08's sign-off, stopped after its timing checks, had passed every check it
reached but one::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lbuf.write_address[1]$_DFFE_PP_/Q 300.3 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_lbuf.write_address[1]$_DFFE_PP_/Q 300.3 fF (at most 300)
  PASS  slack        39 of 39 items passed

The ECO's passes had put in 22, 2 and 0 buffers, and the third pass found
no violator. On the final extraction the net carries 273.5 fF of wire and
25.6 fF of pin capacitance with its loads' rise values, 26.8 fF with the
fall ones, 299.05 to 300.29 fF in all, and the timer's violator report did
not list it. The ECO now scales the extracted wire capacitance 2% above
sign-off's factor before it looks for violators (``ECO_CAP_MARGIN``). On
r08's final database that flags this net and ``place16715`` (610 fF against
600 fF), and nothing else. r09's first pass put 27 buffers on 18 nets and
the second and third found nothing. r08's sign-off was stopped, since r09
reran its layout from the ECO, and its DRC, LVS, fault and record checks
did not run.

Pictures
--------

runs/r09_routed.png is r09's layout (macros named, standard cells coloured by
unit, pin edges marked), runs/r09_density.png its placement density and
runs/r09_congestion.png its global-route usage, from ``make pictures`` on
the run's databases. Global route had no overflow, and detailed routing
ended with no violation.

Not checked
-----------

- The extraction correlation misses its capacitance target (above); the
  row stays in signoff/pending.
- r09 is not a fresh-clone build: the stages up to detailed routing and fill
  are r08's, built from an empty folder at 5cfeda9, whose inputs for those
  stages equal the release commit's. A fresh-clone ``make signoff`` of the
  release commit was not run. A development build at 8 threads gave the
  same tree-stage database as r08, bit for bit.
- r08's sign-off was stopped before its DRC, LVS, fault and record checks.
- The kit's metal density rules were not run (sign-off's ``decks.density``
  is off), and the SRAMs are black boxes in DRC and LVS.
- Sign-off's notes stand as printed: equivalence and the RTL comparison
  hold ``scan_en`` and ``scan_mode`` at 0, one compare point rests on
  random cycles, activity for power has no glitches, and the IR analysis
  has ideal supplies at the assumed feed points.
