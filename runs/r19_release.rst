Run r19: release 1.2 closing run, far spare groups buffered
===========================================================

Run r19 is the closing run of release 1.2: a fresh clone of commit 880f423
(the buffered join of far spare groups, flow guide, section Spare cells),
built from an empty ``build/`` with an empty home folder and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR`` set, on 8
threads of a 15-core machine. Run r19a is a second fresh clone of the same
commit, built side by side with r19 to give the views that r19's sign-off
compares with. Steps, in order:

1. ``make gds views NUM_CORES=8`` at 880f423 in both clones at once, from
   synthesis to the views (77 min each, sharing the machine).
2. r19a's LEF, Liberty and SDC were committed under release/views
   (14ccc84). r19's GDS, netlist and every view equal r19a's byte for
   byte.
3. The clone of r19 was brought to 200a573 (documents and those views; no
   flow input changed, and make reran no stage), and ``make signoff
   NUM_CORES=8 SIGNOFF_ARGS=--record`` started. It was stopped in sign-off's
   DRC: ``clocks`` had failed only on the pending row for the spare clock
   pins of r18, since nothing failed under it any more (sign-off fails a
   row under which nothing fails).
4. The row was taken off (1f13708), the clone brought to it, and ``make
   signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` run again: sign-off 45
   minutes, the own checks 27.
5. The record that step 4 wrote was committed with the pending rows
   (9f7737b), the clone brought to it, and ``signoff run
   signoff/stab.toml --release --out build/signoff/release`` run on it
   (section Release run).

Tree stage and global route
---------------------------

The tree stage (flow guide, section Spare cells) joined 42 groups directly
(39 ``clk_px`` groups within 150 um of a net arriving in the window, and
the three ``clk_meta`` groups, up to 499 um) and 39 ``clk_px`` groups
through buffers of their own: 34 with one stage (tap nets 180 to 1,091 um
from the group, 11 of them beyond 500 um with ``sg13g2_buf_16``) and 5 with
two. Every buffered group arrived inside the registers' spread at slow
(2.816 to 3.399 ns, spread 2.763 to 3.438 ns at that step).

``make clock_tree`` on r19a's tree-stage and global-route databases
(estimated parasitics; r19's are the same), against
``flow/clock_budgets.txt``:

.. list-table::
   :header-rows: 1

   * - Figure, budget
     - r18 tree
     - r18 global route
     - r19 tree
     - r19 global route
   * - ``clk_px`` skew slow, 0.87 ns
     - 0.860
     - 0.869
     - 0.848
     - 0.854
   * - ``clk_px`` skew typical, 0.54 ns
     - 0.502
     - 0.508
     - 0.501
     - 0.505
   * - ``clk_px`` skew fast, 0.36 ns
     - 0.314
     - 0.317
     - 0.329
     - 0.328
   * - SRAM pins against their registers, slow, -0.30 to +0.35 ns
     - up to +0.311
     - up to +0.259
     - +0.030 to +0.312
     - +0.012 to +0.266
   * - Tree buffers
     - 1,647
     - 1,647
     - 1,692
     - 1,692
   * - Budget checks passed
     - 168 of 168
     - 168 of 168
     - 168 of 168
     - 168 of 168

The slowest clock pin at slow, from the stage logs: tree stage 0.179 ns at
bank 5's ``A_CLK`` (r18 0.193 ns at ``spare_px_004_flop0``), global route
0.173 ns at the same pin (r18 0.190 ns at a spare flop), final database
0.173 ns at ``u_pkt.cfg_v_wlog[1]`` (r18 0.196 ns at
``spare_px_063_flop0``).

Setup and hold with the scan flops, clock gates, OCV and uncertainty in,
from the stage logs (setup at slow, hold over both corners), in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - Detailed placement (ideal clocks)
     - +0.975
     - +0.975
   * - Tree stage, final
     - +0.592 / +0.066
     - +0.592 / +0.065
   * - Global route, final
     - +0.572 / +0.064
     - +0.567 / +0.073
   * - Global-route overflow
     - 0
     - 0

Cost of the spares against release 1.1
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.1)
     - r18
     - r19
   * - Placed cells, fill aside
     - 50,621
     - 51,719
     - 51,746, of which 1,134 spares (810 logic, 324 tie)
   * - Placed cell area (um2)
     - 843,747
     - 863,685
     - 864,783, of which 20,428 spares
   * - Utilization of the core
     - 53.42% at the floorplan
     - 53.42%, 53.91% with the spares
     - 53.42%, 53.91% with the spares
   * - Clock sinks (registers ``clk_px`` / ``clk_meta``, SRAM pins)
     - 5,253 / 138 and 12
     - 5,409 / 144 and 12
     - 5,409 / 144 and 12
   * - Tree buffers (``make power_report`` classes)
     - 1,674
     - 1,685
     - 1,730 (16 ``sg13g2_buf_16``, 1,156 ``_8``, 525 ``_4``, 33 ``_2``)
   * - Power, clock power (mW, sign-off)
     - 21.455, 8.67
     - 22.58, 9.01
     - 23.07, 9.49
   * - Setup WNS at slow, hold WNS (ns, sign-off)
     - +0.256, +0.066
     - +0.437, +0.047
     - +0.494, +0.065
   * - Hold delay cells
     - 1,229
     - 1,177
     - 1,189 (and 81 spare delay cells)

The clock trees take 0.48 mW more than r18's: the ten more
``sg13g2_buf_16`` (33 uW each at the sign-off's activity, 0.33 mW in all)
and the other tap buffers. A ``sg13g2_buf_8`` at the tap with a second
stage at the group would cost less on the long joins, and is the first
thing to try where clock power is short.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 1f13708, sign-off
part::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- ``clocks``: every clock pin within 150 ps at typical, the slowest
  123.5 ps at ``spare_px_010_flop1`` (r18 151.3 ps); port registers within
  0.229 ns of their mean arrival at slow.
- ``rebuilt``: the six committed views equal r19's.
- Among the rest: DRC (862 rules of the kit's deck with its extra rules,
  0 markers), LVS (193,644 instances, 52,285 nets, 97 ports), routing (0
  violations, 2.74 m of wire), antenna, electrical (19 of 19), slack (39
  of 39: setup +0.494 ns at slow, ``u_pkt.cfg_v_x0[8]`` to
  ``u_smooth.filter_x[36]``; hold +0.065 ns at fast,
  ``u_accum.acc_write_address[6]`` to ``u_corr.axis_pipe[1]/SCD``),
  equiv, rtl, structure and crossings with the spares, gatesim, IR 0.068%
  (VDD, 0.81 mV), goals (power 23.07 mW and clock power 9.49 mW against
  38.0 and 10.0 mW), and faults (7 of 7, ``spare_untied`` among them).
- The record (``runs/signoff.csv``) was rewritten from r19.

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
     - PASS: farthest ``clk_px`` register 182.2 um from a group (limit
       195 um), ``clk_meta`` 678.5 um (limit 900 um)
   * - Four-state reset simulation
     - PASS
   * - TopMetal2
     - PASS
   * - Strict antenna check
     - FAIL: 8 items on the two gate shapes of ``place15528/A``
       (``sg13g2_buf_2`` at 927, 722 um), net ``u_lbuf.write_address[0]``,
       cumulative ratio 200.1 against 200 (Metal3 103.2, Metal4 95.1).
       Sign-off's antenna check passed
   * - Clock-tree budgets, routed SPEF
     - FAIL, 162 of 168: ``clk_px`` skew 0.938, 0.569 and 0.377 ns against
       0.87, 0.54 and 0.36 ns, with bank 2's ``A_CLK`` the latest sink
       (below); SRAM pins -0.004 to +0.287 ns from their registers (budget
       -0.30 to +0.35 ns); ``clk_meta`` skew 0.084, 0.052 and 0.033 ns
       (0.10, 0.07, 0.05)
   * - Extraction correlation
     - FAIL: 5,400 of 10,517 long nets (51.3%) within 10% (target 90%);
       200 of 200 endpoints within 5%, largest -4.06%
   * - Stage margins
     - PASS, held out: global route +0.567 ns against sign-off +0.494 ns,
       0.073 ns apart (window 0.25 ns); no endpoint fails at sign-off
   * - Timing models
     - PASS: 20 slacks within 10 ps of the block at slow and at fast
   * - Power report
     - PASS: 23.073 mW, clock 9.494 mW
   * - View checksums
     - written (release notes 1.2, section Views)

``make signoff`` took 72 minutes and ended::

    make signoff: failed: antenna_strict rc_correlation clock_tree

The routed skew
~~~~~~~~~~~~~~~

Bank 2's ``A_CLK`` arrives at 3.381 ns at slow, 0.213 ns after its
registers' mean, and is the tree's latest sink; the earliest is
``u_lbuf.channel_data[142]`` at 2.443 ns. The tree stage trims the delay
buffer next to an SRAM's pins only while the pins arrive more than
``CTS_SRAM_LATE`` (0.2 ns) after their registers' mean at slow. In r18
two spare groups (``spare_px_000``, ``spare_px_042``) had joined bank 2's
delay chain at ``delaynet_107_clk_px_mouth_far17813``, which slowed it,
and the trim took three buffers (pin at 3.288 ns routed). In r19 no group
joins that chain, the pins read +0.15 ns after two trims, and the third
buffer (``delaybuf_109_clk_px``) stayed. The chain's last wire runs 337 um
round bank 2 from the channel mouth, and came out later on the routed
wires than at global route (3.357 ns there, with the skew at 0.854 ns).
The SRAM's own budget holds; the tree's skew does not.

Trial r19b, after the run and not kept in the flow: in the r19a clone,
with an uncommitted change to the tree stage, the trim also takes the
buffer next to an SRAM's pins while they arrive within 0.05 ns of the
registers' latest arrival at slow at that step (3.499 ns), the early
bound still holding. ``make gds views NUM_CORES=8`` reran from the tree
stage on (67 minutes, sharing the machine). The trim took 10 buffers against r19's 9, the
extra one ``delaybuf_109_clk_px`` (bank 2's pins at 3.504 ns). ``make
clock_tree`` on its routed database and SPEF:

.. list-table::
   :header-rows: 1

   * - Figure, budget
     - r19
     - r19b (trial)
   * - ``clk_px`` skew slow / typical / fast, 0.87 / 0.54 / 0.36 ns
     - **0.938 / 0.569 / 0.377**
     - 0.800 / 0.497 / 0.342
   * - Latest sink at slow
     - bank 2's ``A_CLK``, 3.381 ns
     - bank 3's ``A_CLK``, 3.235 ns
   * - SRAM pins against their registers (-0.30 to +0.35 ns)
     - -0.004 to +0.287
     - -0.003 to +0.299
   * - Budget checks passed
     - 162 of 168
     - 168 of 168

The tree stage and global route read the same skew as r19 (0.848 and
0.854 ns at slow), so the estimate did not show the routed miss either
way. r19b's setup and hold at the final stage (the flow's figures) are
+0.594 and +0.057 ns; it had no sign-off run. The rule is the next change
of the tree stage; it needs a fresh closing run, which was not made here
(signoff/pending).

Release run
-----------

``signoff run signoff/stab.toml --release --out build/signoff/release`` on
the committed record, in the clone at 9f7737b::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

in 20 minutes. The record check passed 18 of 18 items against the
committed record, and ``rebuilt`` 6 of 6 views.

Held-out correlation and pictures
---------------------------------

r19 is the second layout that the occupancy model was not fitted on. Kept
as fitted, it gives 52.6% of r19's long nets within 10% on the estimate's
lengths and the flow's estimate 51.3%; fitted on one half of r19 and
judged on the other, 52.8% west to east and 53.1% east to west (``make
rc_correlation`` and ``make rc_split`` on r19a; flow guide, section
Held-out figures).

runs/routed.png (layout by unit with the spare groups marked, the clock
gates and tree buffers by level), runs/r19_density.png and
runs/r19_congestion.png come from ``make pictures`` on r19a's final
database, which equals r19's.
