Run r18: release 1.2 closing run, with the spare cells
======================================================

Run r18 is the closing run of release 1.2: a fresh clone of commit
db71603, built from an empty ``build/`` with an empty home folder and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set,
on 8 threads of a 15-core machine. Steps, in order:

1. ``make gds views NUM_CORES=8`` at db71603, from synthesis to the views
   (66 min).
2. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at db71603. Make
   found ``gds`` and ``views`` up to date and reran no stage, then ran the
   whole sign-off with the record and every own check.
3. The record that step 2 wrote and r18's views were committed. No release
   run was made, since sign-off failed (section Sign-off).

Run r17
-------

Run r17 was the first closing run, a fresh clone of commit 3f7a94c with
the fixes of record r16 (the thinned pattern of 81 groups, the SRAM delay
chains of ``sg13g2_buf_2`` before the trim, the spares LOCKED again after
the antenna repair). It was stopped in detailed routing on its tree-stage
figures:

- ``clk_px`` skew at slow 0.888 ns against 0.87 ns, the latest sink
  ``spare_px_013_flop0``: the builder still ran branches of its own to the
  spare flops through gated units.
- The tree-stage clock power (``report_power`` with default activity at
  the slow corner, the figure used to compare trees here) fell only from
  16.5 mW (r16) to 16.2 mW, against 14.6 mW for release 1.1 (r15). r16's
  16.5 mW came out at 10.092 mW at sign-off, so 16.2 mW pointed to about
  9.9 mW against the 10.0 mW goal.

Commit db71603 keeps the spare flops from the tree builder: the tree stage
takes them off the port's net before the builder runs and joins each
group's flops to the nearest net of the free tree whose driver's output
arrives inside the registers' spread at slow (flow guide, section Spare
cells). r18's placement is r17's, byte for byte; on it the new tree stage
gave 15.7 mW, 1,647 tree buffers against 1,726, and all 168 clock budgets.

Tree stage and global route
---------------------------

``make clock_tree`` on the tree-stage and global-route databases (estimated
parasitics), against ``flow/clock_budgets.txt``:

.. list-table::
   :header-rows: 1

   * - Figure, budget
     - r17 tree
     - r18 tree
     - r18 global route
   * - ``clk_px`` skew slow, 0.87 ns
     - **0.888**
     - 0.860
     - 0.869
   * - ``clk_px`` skew typical, 0.54 ns
     - 0.515
     - 0.502
     - 0.508
   * - ``clk_px`` skew fast, 0.36 ns
     - 0.315
     - 0.314
     - 0.317
   * - Latest SRAM pin after its registers, slow, 0.35 ns
     - +0.303
     - +0.311
     - +0.259
   * - ``clk_meta`` skew slow / typical / fast, 0.10 / 0.07 / 0.05 ns
     - 0.062 / 0.037 / 0.022
     - 0.078 / 0.048 / 0.030
     - 0.069 / 0.043 / 0.027
   * - Budget checks passed
     - 166 of 168
     - 168 of 168
     - 168 of 168

The slow skew at global route stands 1 ps inside its budget, between
``u_lbuf.channel_data[171]`` (earliest) and ``u_lbuf.bank_write[0]``
(latest), both functional registers of the line buffer. The ``clk_meta``
tree's latest sink is a spare flop, ``spare_meta_00_flop0``, 0.031 ns
inside its budget.

Setup and hold with the scan flops, clock gates, OCV and uncertainty in,
at slow (setup) and over both corners (hold), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - r15 setup / hold (ns)
     - r16
     - r18
   * - Detailed placement (ideal clocks)
     - +0.974 / not repaired
     - +0.733
     - +0.975
   * - Tree stage, final
     - +0.523 / +0.046
     - +0.513 / +0.093
     - +0.592 / +0.066
   * - Global route, final
     - +0.376 / +0.075
     - +0.261 / +0.052
     - +0.572 / +0.064
   * - Global-route overflow
     - 0
     - 0
     - 0

Cost of the spares against release 1.1
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.1)
     - r18
   * - Placed cells, fill aside
     - 50,621
     - 51,719, of which 1,134 spares (810 logic, 324 tie)
   * - Placed cell area (um2)
     - 843,747
     - 863,685, of which 20,428 spares
   * - Utilization of the core
     - 53.42% at the floorplan
     - 53.42% at the floorplan, 53.91% with the spares
   * - Clock sinks (registers, ``clk_px`` / ``clk_meta``, and SRAM pins)
     - 5,253 / 138 and 12
     - 5,409 / 144 and 12
   * - Tree buffers (``make power_report`` classes)
     - 1,674
     - 1,685
   * - Power, clock power (mW, sign-off)
     - 21.455, 8.67
     - 22.58, 9.01
   * - Setup WNS at slow, hold WNS (ns, sign-off)
     - +0.256, +0.066
     - +0.437 ns, +0.047 ns (fast)
   * - Hold delay cells
     - 1,229
     - 1,177 (and 81 spare delay cells)

The spare cells take 0.79 mW of the block's power, most of it the clock
pins of the 162 spare flops; the clock trees take 0.34 mW more than
release 1.1's.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, sign-off part::

    SIGNOFF FAIL stab (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, levels, record

- ``clocks``: ``slew/func/typ_1p20V_25C: 151.3 ps (at most 150),
  spare_px_063_flop0/CLK; 2 of 5553 pins over``, and the same in shift
  mode. The tree stage had joined the group's flops to
  ``clknet_leaf_150_clk_px_regs``, driven by a ``sg13g2_buf_8`` at
  (2,151, 726) um, with the group at (2,332, 1,187) um: 640 um of wire, the
  nearest net of the free tree whose sinks arrived inside the registers'
  spread and that had room under the fanout limit. 33 of the 81 groups
  joined a net more than 300 um away, one of them 1,129 um away. The other
  clock items passed: the port registers within 0.285 ns of their mean
  arrival (a spare flop, ``spare_px_040_flop0``, at the head of a chain,
  the farthest).
- ``rebuilt``: the clone held release 1.1's views; r18's are now
  committed.
- Passed, among the rest: DRC (kit deck with its extra rules), LVS,
  routing, antenna, electrical (19 of 19), slack (39 of 39: setup
  +0.437 ns at slow, ``u_pkt.cfg_v_x0[8]`` to ``u_smooth.path_x[28]``;
  hold +0.047 ns at fast, ``spare_px_043_flop1/Q`` to
  ``u_lbuf.channel_data[113]/SCD``), equiv, rtl, structure and crossings
  with the spares and no ``[[allow]]`` item, gatesim, IR 0.04%, goals
  (power 22.58 mW and clock power 9.01 mW), and faults (7 of 7, the
  planted ``spare_untied`` among them: the spare check failed on it).
- The record (``runs/signoff.csv``) was rewritten from r18.

A trial after the run, on r18's placed database at the tree stage only
and not kept, gave every group that joined a net more than 150 um away a
leaf buffer of its own (49 groups). The spare pins then saw sharp edges,
but the long wires moved to the leaf buffers' inputs: 0.285 ns at slow,
against 0.193 ns at r18's worst clock pin at that stage. The next attempt
should keep the far groups' wire short on both sides, for example by a
buffer at the joined net's end or by letting the builder take the far
groups alone.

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
     - PASS: 81 groups complete and LOCKED on their planned sites, ties
       within six loads, spare flops on the free tree and on chains of
       their clock; farthest ``clk_px`` register 182.2 um from a group
       (limit 195 um), ``clk_meta`` 678.5 um (limit 900 um)
   * - Four-state reset simulation
     - PASS
   * - TopMetal2
     - PASS
   * - Strict antenna check
     - FAIL: 10 items on the two gate shapes of ``_129800_/B1``
       (``sg13g2_o21ai_1`` in channel B), net ``_056810_``, cumulative
       ratio 200.7 against 200 (Metal3 198.5). Sign-off's antenna check,
       which judges protection on the whole net, passed
   * - Clock-tree budgets, routed SPEF
     - PASS, 168 of 168: ``clk_px`` skew 0.839, 0.510 and 0.335 ns
       (budgets 0.87, 0.54, 0.36); SRAM pins +0.005 to +0.320 ns from their
       registers (0.35 ns); ``clk_meta`` skew 0.078, 0.048 and 0.030 ns
       (0.10, 0.07, 0.05)
   * - Extraction correlation
     - FAIL: 5,412 of 10,522 long nets (51.4%) within 10% (target 90%);
       200 of 200 endpoints within 5%, largest -4.73%
   * - Stage margins
     - PASS, held out: global route +0.572 ns against sign-off +0.437 ns, 0.135 ns apart (window 0.25 ns); no endpoint fails at sign-off
   * - Timing models
     - PASS: 20 slacks within 10 ps of the block at slow and at fast
   * - Power report
     - PASS: 22.579 mW, clock 9.011 mW (``make power_report``)
   * - View checksums
     - written (release notes 1.2, section Views)

``make signoff`` took 75 minutes (sign-off 49, own checks 26) and ended::

    make signoff: failed: signoff antenna_strict rc_correlation

Held-out correlation
--------------------

r18 is the first layout that the occupancy model (fitted on r14) was not
fitted on. Kept as fitted, it gives 52.9% of r18's long nets within 10%
on the estimate's lengths and the flow's estimate 51.4% (r15, the fitted
layout: 53.9% and 51.5%). Fitted on one half of r18 and judged on the
other (``make rc_split``): 53.6% west to east and 52.5% east to west, with
the committed model at 53.3% and 52.4% on the same halves. The stage
margins hold out too (0.135 ns against 0.25 ns). The flow guide, section
Held-out figures, has the tables.

Pictures
--------

runs/routed.png (layout by unit with the spare groups marked, the clock
gates and tree buffers by level), runs/r18_density.png and
runs/r18_congestion.png come from ``make pictures`` on r18's final
database. The congestion map has no GCell over 100%; the bank channels'
clock rows and the band under the profile memories stay the most used, as
in r14's.
