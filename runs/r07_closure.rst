Run r07: closing run, SIGNOFF PASS
==================================

Run r07 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone at commit fe246cf with an empty build folder, from synthesis to GDS,
the hand-off views, the whole sign-off and the project's own checks. The
flow took 73 minutes, the sign-off 62 minutes and the own checks about 5
minutes. runs/signoff.csv is its record.

The verdict line::

  SIGNOFF PASS stab: 30 passed; not applicable: frozen, rebuilt, levels, record

``rebuilt`` had no view to compare in that commit. The views of this run
were committed under release/views afterwards, and ``signoff run
signoff/stab.toml --only rebuilt`` on r07's build then passed (6 of 6).

The own checks ended::

  SCAN SHIFT PASS (62 s)
  XPROP PASS (30 s)
  TOPMETAL2 PASS
  RC CORRELATION FAIL: capacitance 46.4% of nets within 10% (target 90%), delay 200 of 200 endpoints within 5% (target all)
  STAGE MARGINS FAIL: global-route setup WNS -0.394 ns from sign-off (window 0.25 ns), 0 endpoints failing at sign-off had met their CTS margin
  clock_tree: FAIL, 2 figures over budget, 0 budgets that cannot be checked
  MODEL CHECK PASS (slow): 20 slacks agree within 0.010 ns
  MODEL CHECK PASS (fast): 20 slacks agree within 0.010 ns
  make signoff: failed: rc_correlation stage_margins clock_tree

The three misses stand in signoff/pending with their figures.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (51fc0b6)
     - r07 (fe246cf)
   * - Setup WNS, func, slow
     - +0.119 ns
     - +0.359 ns
   * - Hold WNS, fast
     - +0.022 ns
     - +0.069 ns
   * - Pins over slew or capacitance at sign-off
     - 3
     - 0 (worst capacitance ``u_lbuf.write_address[0]`` 296.4 fF against 300)
   * - ECO buffers, by pass
     - 470, 22
     - 17, 1, none
   * - Hold delay cells in the final layout
     - 576
     - 1,153
   * - Placed cells, standard-cell area
     - 49,554
     - 50,236, 0.872 mm2
   * - Clock-pin slew at typical
     - 63 ps
     - 61.6 ps
   * - Port-register skew, clk_px, slow
     - 0.253 ns
     - 0.494 ns (sign-off's bar 0.5 ns)
   * - Power at the workload, IR drop
     - 50.1 mW, 0.08%
     - 53.2 mW, 0.07%
   * - Kit DRC deck, LVS
     - clean, matched
     - clean, matched

The goals check judged both figures that the locked limits now name::

  goals bench_vector_latency_cycles pass 5131 (at most 6600)
  goals die_area_um2/min pass 4.3474e+06 (at least 4.345e+06)
  goals die_area_um2/max pass 4.3474e+06 (at most 4.35e+06)

Worst paths
-----------

From sign-off's reports (``python3 scripts/path_excerpts.py
build/signoff/full/timing``), with the three largest stage delays of each.

Setup, func, slow_1p08V_125C::

  clk_px: slack +0.359 ns, u_corr.ref_broadcast[14]$_DFF_PN0_ to u_corr.g_lane[2].u_lane.product_high[22]$_DFF_P_, 34 stages, 7.506 ns
      0.619 ns  u_corr.ref_broadcast[14]$_DFF_PN0_/Q sg13g2_sdfrbpq_2
      0.455 ns  place15514/X sg13g2_buf_2
      0.371 ns  _101848_/Y sg13g2_o21ai_1
  asynchronous: slack +3.689 ns, u_px_reset.stage2$_DFF_PN0_ to u_corr.window[31]$_DFF_PN0_, 11 stages, 3.961 ns
      0.732 ns  _122204_/X sg13g2_mux2_2
      0.456 ns  place15842/X sg13g2_buf_2
      0.389 ns  u_px_reset.stage2$_DFF_PN0_/Q sg13g2_sdfrbpq_1
  path delay: slack +5.110 ns, rst_px_n to _122204_/A1, 2 stages, 0.268 ns
  clk_meta: slack +5.185 ns, rst_px_n to u_meta.u_meta_sync_px_reset.stage1$_DFF_P_, 2 stages, 0.268 ns

Hold, func, fast_1p32V_m40C::

  clk_px: slack +0.069 ns, u_lbuf.bank_enable[7]$_DFF_PN0_ to u_lbuf.bank_read_access[7]$_DFF_PN0_, 3 stages, 0.258 ns
  clk_meta: slack +0.159 ns, u_meta.beats_left[27]$_DFFE_PP_ to u_meta.beats_left[4]$_DFFE_PP_, 2 stages, 0.134 ns
  asynchronous: slack +0.274 ns, u_meta_reset.stage2$_DFF_PN0_ to u_meta.meta_data[23]$_DFFE_PN0P_, 3 stages, 0.263 ns

- The clk_px setup path is a correlator lane's multiplier. It starts at the
  reference broadcast register, whose output fans out to the four lanes
  through a buffer, and runs 34 stages of adder logic to the product
  register. The lane's depth limits it, not a wire.
- The asynchronous path is the release of ``rst_px_n``'s synchronizer
  through its mux and buffer tree to the correlator's window registers,
  with over 3.6 ns to spare.
- The clk_px hold path is the bank's enable register to its read-access
  register, two flops of the line buffer with one AND gate between them.
- clk_meta paths start at the metadata port and the reset, far inside
  their 20 ns period.

Electrical: write registers by channel
--------------------------------------

With one write register for each bank channel, the write-data nets stay in
their channels. The first ECO pass found five violators on the extracted
wires, all capacitance::

  u_lbuf.write_address[7]$_DFFE_PP_/Q     0.30    0.37   -0.07 (VIOLATED)
  place16864/X                            0.60    0.63   -0.03 (VIOLATED)

and buffered them, with the SRAM-input nets slower than 0.535 ns: 17
buffers on 11 nets. The second pass put 1 buffer on 1 net, and the third found nothing::

  ECO: no net over its limits, the routed database stands

r04 had 336 pins over slew at sign-off and r05 needed 492 ECO buffers. The
nets left for the ECO are the write address, which one register still
sends to the eight per-bank address registers, and placement buffers near
their limits. The write address stands at 296.4 fF against 300 fF at slow
after the ECO, which is the electrical check's smallest margin.

Clock tree
----------

``make clock_tree`` on the routed database with each corner's SPEF, against
r05 measured the same way (its routed database after ECO, whose passes
touch no clock net):

.. list-table::
   :header-rows: 1

   * - clk_px
     - r05
     - r07
   * - Skew slow / typical / fast
     - 0.705 / 0.475 / 0.353 ns
     - 0.737 / 0.484 / 0.352 ns
   * - Insertion delay, latest, slow / typical / fast
     - 3.013 / 1.941 / 1.356 ns
     - 3.271 / 2.111 / 1.476 ns
   * - Tree buffers (dummy loads), inverters, gates
     - 1,449 (235), 80, 6
     - 1,530 (229), 88, 6
   * - Line banks against their port registers, slow
     - -0.05 to +0.38 ns
     - -0.01 to +0.28 ns
   * - Hold delay cells
     - 576
     - 1,153
   * - Clock power at typical, func, internal / switching
     - 23.1 / 11.0 mW
     - 24.3 / 11.6 mW

The tree is now the builder's, with the SRAM clock pins in its view, and
every SRAM clock pin lies within the specification's target (at most
0.276 ns late, bank 0). Skew did not fall below r05's, because the two
buffers on each net that runs round a bank delay the branches behind them,
as r06 showed. The budgets hold at slow (0.737 against 0.75 ns) and
typical (0.484 against 0.50 ns). At fast the skew is 0.352 ns against
0.35 ns, in both modes, and stays in signoff/pending::

  over  fast func  clk_px   skew_ns          +0.352 against +0.350

The earliest sink is a smoother register behind its clock gate and the
latest a channel-mouth register of bank 7's channel, behind the mouth
buffers.

One change was tried after the run, outside the flow, on r07's own
placement: a single buffer at the far channel mouth of each crossing net
instead of two. After the tree (placement estimate) it gave a skew of
0.575 ns at slow and 0.260 ns at fast, against 0.654 and 0.291 ns for the
committed two buffers on the same placement, with the line banks at most
0.226 ns late, and on its global routes the worst clock pin read 0.158 ns
at slow (r07: 0.159 ns) with none over 0.2 ns. It needs a whole run before
it can replace the two buffers, and is not in the flow. The hold delay cells doubled on the write data. Tracing each
cell's chain back to its driver in the hand-off netlists, 704 of r07's
1,153 cells hang on the four write registers (r05: 137 of 576 on the one
shared register), 195 on address nets (165) and 254 elsewhere (274). A
cell at the shared driver served eight banks, while now each channel's
input hold is repaired on its own nets, as the specification's timing plan
asks. Clock power is up 5%, with more tree buffers and the 67 delay
buffers of the macros' tree.

Extraction correlation
----------------------

``make rc_correlation`` on r07's ``5_1_grt.odb`` and ``6_final.odb``::

  capacitance: 4771 of 10275 (46.4%) within 10% of OpenRCX, estimate/extracted median 0.993, 5th to 95th percentile 0.769 to 1.371
  endpoints: 200 of 200 within 5% of the extracted data arrival, mean error +0.91%, largest +4.81% at u_corr.g_lane[0].u_lane.product_high[22]$_DFF_P_/D

The split of log(estimated / extracted C) over the long signal nets, from
the same run:

.. list-table::
   :header-rows: 1

   * - Term
     - Median
     - 5th to 95th percentile
     - Share of the variance
   * - Route length, estimate against detailed route
     - 1.100
     - 1.000 to 1.347
     - 19.0%
   * - of which pin access and guide ends
     - 1.143
     - 1.014 to 1.396
     - 7.7%
   * - of which guides against the detailed route
     - 0.979
     - 0.846 to 1.069
     - 11.3%
   * - Capacitance per routed um, layer value against OpenRCX
     - 0.878
     - 0.711 to 1.211
     - 81.0%

Of the per-micron term, the share of a net's length with another wire on
the next track explains 65.0%, track occupancy 37.9%, the layer mix 9.4%
and all measures together 95.1%. OpenRCX gives 0.10 to 0.12 fF/um for a
wire alone and 0.28 to 0.31 fF/um for one flanked on both sides, on every
layer from Metal2 to Metal5. The estimate has one value per layer between
the two, so a net in a sparse region reads high and a net in a crowded
region low. No signal wire runs over a macro.

Three attempts aimed at that term, with their figures on r02 (where they
were worked out) and on r07 (``python3 scripts/rc_attempts.py build/rc
build/stab/5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - r02
     - r07
   * - Per-layer values fitted on the estimate's own length (committed
       since r04)
     - 45.7%
     - 46.4%
   * - Layer values chosen for the largest share within 10%
     - 46.6%, 195 of 200 endpoints
     - 47.0%
   * - Each net's capacitance scaled by the guide occupancy along it,
       same and adjacent layers
     - 53.9%, 200 of 200 endpoints
     - 53.6%, 200 of 200 endpoints (largest +4.48%)

None reaches 90%. The next-track occupancy is known only after detailed
routing, and a model with a next-track term on the routed length placed
97.0% of r02's nets within 10%. The second attempt needs only a new layer
RC file and loses endpoints. The third needs the global-route stage to
scale and read back its own SPEF, which the estimator cannot do per net,
and was not put into the flow. The row stays in signoff/pending.

The three endpoints with the largest error are correlator product
registers, between +4.36% and +4.81%. On each, 20 to 28 signal nets under
50 um carry +0.30 to +0.32 ns of the error (87 to 137 fF estimated against
61 to 107 fF): the estimate draws a pin-access wire from every pin to the
centre of its 7.2 um gcell, which is the length term of short nets. The
clock nets carry +0.04 to +0.06 ns, and the ``clk_px`` port net reads
1.88 times its extracted capacitance.

Stage margins
-------------

``make stage_margins``::

  5_1_grt.log           global_route_final        -0.035     -0.067     0.075     0.000
  6_final.log           final                      0.493      0.000     0.070     0.000
  setup WNS: global route -0.035 ns, sign-off 0.359 ns (setup_slack_func_slow_1p08V_125C_ns), difference -0.394 ns, window 0.25 ns

Global route reads the correlator product paths 0.39 ns worse than
sign-off, through the short-net error above (worst setup slack estimated
-0.032 ns against +0.359 ns extracted at the same endpoint). Global route
repaired those paths to -0.035 ns and stopped there, so the flow spent
area on paths that sign-off passes with margin. The second half of the
target holds: no endpoint fails at sign-off. r05, whose worst paths were
of another kind, was 0.083 ns apart. A cure is an estimate that counts
pin access as the router does. It is not in this run, and the row stays in
signoff/pending.

Pictures
--------

runs/r07_routed.png is r07's layout (macros named, standard cells coloured by
unit, pin edges marked), runs/r07_density.png its placement density and
runs/r07_congestion.png its global-route usage, all from ``make pictures``
on the run's databases. Global route had no overflow.

Not done
--------

- The release run (``signoff run --release``) was not made. It cannot pass
  while the three rows above are open.
- r07 was built before the views were committed, so its own whole run did
  not compare them. The ``--only rebuilt`` run above did.
