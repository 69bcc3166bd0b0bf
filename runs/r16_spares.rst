Run r16: first whole run with the spare cells
=============================================

Run r16 is the first build of release 1.2's spare cells (specification,
section Spare cells): ``make gds views NUM_CORES=8`` in the working
checkout with the flow of commit 877bc0d (comments aside), from an empty
``build/``, in 60 minutes, then the whole sign-off (``signoff run signoff/stab.toml``) and
the spare and clock-tree checks on its build. It found four faults of the
flow, each fixed before the closing run r18.

Spare stage
-----------

The stage placed 93 ``clk_px`` groups (71 on the lattice, 9 for the cover
of the channels and core edges, 13 at dense registers) and 3 ``clk_meta``
groups, 1,344 cells::

    SPARES 93 groups on clk_px (71 lattice, 9 cover, 13 dense), 3 on clk_meta
    SPARES area 24211 um2; utilization 53.42% without the spares, 54.00% with them

Two earlier tries of the stage were stopped at placement:

- With a pinless estimate (the first pass alone), the bridge's registers
  sat some 400 um south-west of where the placement with pins put them,
  and the ``clk_meta`` groups with them. The estimate is now the next
  stage's whole global placement.
- Detailed placement stopped on two overlaps (DPL-0033): the timing-driven
  placer's repair had upsized the spare flops that ended two scan chains
  to ``sg13g2_sdfrbpq_2``, which drove the wire to the chain's
  ``scan_out`` pin across the core, and the wider cells ran into their
  LOCKED tie-high neighbours. ``scan.tcl`` now ends no chain on a spare.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Detailed placement
     - +0.733 (r15 +0.974)
     - not repaired
     - ideal clocks; worst path ``u_warp.u_weights.step[2]`` to
       ``cube[15]``
   * - Clock tree, final
     - +0.513 (r15 +0.523)
     - +0.093
     - 1,383 hold delay cells (r15 1,229)
   * - Global route, final
     - +0.261 (r15 +0.376)
     - +0.052
     - overflow 0

The worst global-route path moved from the correlator (r15) to the warp's
weight cube, ``u_warp.u_weights.step[2]`` to ``cube[15]``, with a
0.95 ns slew on an ``sg13g2_o21ai_1`` driving 60 fF and its launch clock
0.32 ns later than the capture clock.

Spare check
-----------

On the placed database the spare check passed: every group complete,
LOCKED on its planned site, ties within six loads, every spare flop on the
free tree and on a chain of its clock::

    clk_px: 5253 registers, 93 groups, worst u_meta.entry_0\[37\]$_DFFE_PP_ 174.7 um from spare_px_069 (limit 195 um)
    clk_meta: 138 registers, 3 groups, worst u_meta.beats_left\[6\]$_DFFE_PP_ 588.8 um from spare_meta_02 (limit 900 um)

The bridge's registers were placed up to 590 um from the estimate's
groups, nearer the metadata pins; the ``clk_meta`` limit is derived from
that clock's own margin (specification, section Spare cells). On the
routed database it failed::

    FAIL spare_px_082_flop1 (sg13g2_sdfrbpq_1) is PLACED, not LOCKED
    SPARE CHECK FAIL

The flop stood on its planned site; the routing stage's antenna repair,
which legalizes the cells around its diodes, had left it PLACED. Fix:
``lock_spares`` after the antenna rounds of the routing and ECO stages
(commit 61b426c).

Clock trees
-----------

``make clock_tree`` on the tree-stage and global-route databases (estimated
parasitics) and on the routed one (views' SPEF), against
``flow/clock_budgets.txt``, with r15 read the same way:

.. list-table::
   :header-rows: 1

   * - Figure, budget
     - r15 tree / global route / routed
     - r16 tree / global route / routed
   * - ``clk_px`` skew slow, 0.87 ns
     - 0.790 / 0.800 / 0.808
     - 0.816 / 0.847 / 0.841
   * - ``clk_px`` skew typical, 0.54 ns
     - 0.485 / 0.493 / 0.498
     - 0.483 / 0.504 / 0.522
   * - ``clk_px`` skew fast, 0.36 ns
     - 0.326 / 0.334 / 0.338
     - 0.299 / 0.315 / **0.362**
   * - Latest SRAM pin after its registers, slow, 0.35 ns
     - +0.371 / +0.325 / +0.334
     - +0.376 / +0.358 / **+0.389**
   * - ``clk_meta`` skew slow, 0.10 ns
     - 0.022 / 0.020 / 0.027
     - 0.047 / 0.047 / 0.049
   * - Budget checks passed
     - 166 / 168 / 168
     - 166 / 166 / **162**

The latest sink at every corner was bank 2's clock pin, which the builder's
delay chain held 0.389 ns after the mean of its port registers. The
spares add free-clock sinks to the channels of banks 1 and 2, and the
builder delays the SRAM pins to the tree's mean, not to their registers'.
Fix (commit c02376f): the tree stage takes out the delay buffer next to
the pins of a chain while they arrive over 0.2 ns after their registers'
mean at slow (flow guide, section Spare cells). On r16's placed database
it took out 8 of 125 delay buffers: the tree stage then met all 168
budgets, with SRAM offsets at most +0.189 ns, skew 0.819, 0.485 and
0.300 ns, and setup +0.592 ns after the tree.

Sign-off
--------

``signoff run signoff/stab.toml -j 6`` on r16's build, with the committed
record and views of release 1.1::

    SIGNOFF FAIL stab (not signed off): 28 passed; failed: rebuilt, goals, faults, record; not applicable: frozen, levels

- Structure, equiv, rtl, crossings, gatesim, placement, routing, DRC, LVS,
  antenna, electrical, clocks, slack and IR passed with the spares and no
  ``[[allow]]`` item. Setup +0.164 ns at slow (r15 +0.256 ns), hold
  +0.037 ns.
- ``goals``: ``clock_power_mw`` 10.092 against at most 10 (r15 8.67);
  ``power_mw`` 23.84 (r15 21.455). The free tree grew by 114 buffers and
  1.42 mW to reach 192 spare flops spread over units whose own registers
  are all gated: 74 more leaves (+0.50 mW), 48 more level buffers
  (+0.55 mW) and longer upper levels (+0.37 mW). The 58 leaves that drive
  spare flops alone take 0.36 mW, and the spare cells themselves 0.96 mW
  of ``power_mw``.
- ``faults``: the planted ``spare_untied`` fault was not counted, since the
  spare check already failed on the clean copy (the PLACED flop above).
- ``rebuilt`` and ``record`` failed against release 1.1's views and
  record, as a new layout must.

Fixes of commit 3f7a94c, tried in run r17 (record r18, which has the fix
that followed, commit db71603):

- The pattern covers the free rows to 190 um with samples every 5 um, which
  keeps every register within 192.5 um against the 195 um limit, and adds
  a dense group only where a group serves over three times the mean (81
  groups on r16's estimate against 96).
- The delay chains in front of the SRAM clock pins take ``sg13g2_buf_2``
  for every stage but the one at the pins, before the trim. On r16's
  placed database the tree-stage clock power (default activity, slow
  corner) fell from 16.5 to 16.2 mW, the 168 budgets still met.

Figures and logs
----------------

The figures above come from r16's logs (``build/stab/logs``), the spare
check, ``scripts/clock_tree.py`` on ``4_1_cts.odb``, ``5_1_grt.odb`` and
``6_final.odb`` with the views' SPEF, and sign-off's report. r15's tree and
global-route rows come from the same script on r15's databases.
