Trial t26: gated branches trimmed to a band, and a spacing rule on the upper tree at 7.40 ns
============================================================================================

Trial t26 reruns the clock-tree stage and global route of the 7.40 ns
placement after trial t25 (``make cts``, ``make global_route``, eight
threads). Arrivals in the tables are without OCV, at the tree stage's
placement estimate unless marked as global route. The flow's own lines
carry the 5% OCV.

Cause
-----

In t25 the register clock pins arrived from 1.950 to 3.009 ns at slow. The
builder had put eight delay buffers (1.04 ns) ahead of the free tree's root
and padded the gated branches with chains of its own, shared between
neighbouring gates. Only two gated branches had no delay buffer, and they
were the earliest::

    u_smooth.u_gate                    488 registers  1.950 to 2.225   no delay buffer
    u_corr.u_gate                     1093 registers  2.009 to 2.227   no delay buffer
    u_lbuf.gen_write[2].u_gate          64 registers  2.857 to 2.905   5 delay buffers
    u_lbuf.gen_bank[1].u_capture_gate   64 registers  3.000 to 3.009   9 delay buffers
    free tree                         1487 registers  2.199 to 2.985   8 delay buffers

An unpadded branch cannot arrive earlier, so 2.23 ns is where every other
branch can be brought by taking padding away. The free tree's own latest
registers (2.98 ns) sat behind a bank crossing's mouth buffer, 0.2 ns after
the rest of the free tree.

Fix
---

- ``cts.tcl`` trims the builder's delay buffers from the root down. The
  band's top is the latest register on a branch without delay buffers, and
  the band is ``CTS_ARRIVAL_BAND`` (0.40 ns) wide, the slow skew budget less
  0.1 ns for routing. A delay buffer is removed where the latest register
  behind it is above the band and the earliest stays inside the band
  without it. Two passes, the second on fresh arrivals.
- A branch still above the band moves its input to an earlier free-tree net
  within ``CTS_BRANCH_REACH`` (150 um). The branch is the largest one above
  a late register whose registers spread over at most half the band, and
  only a branch fed from the free tree can move.
- Wide nets are split and slow drivers upsized before the trim, so that
  the trim sees the stages that the split adds.
- An SRAM clock pin whose lead lands outside its window is joined again,
  with the delay measured from its tap net to the pin in place of
  ``CTS_SRAM_BUF_DELAY``.
- After the repairs, the 445 tree nets above the leaf nets, the SRAM clock
  nets among them, take a non-default rule at double spacing
  (``create_ndr``, ``assign_ndr``).

From the tree stage's log::

    clk_px: 5257 registers arrive 2.060 to 3.162 ns at slow, spread 1.102 ns
    clk_px: register band 1.953 to 2.353 ns at slow
    pass 1: delay buffers removed: 14 of 52
    pass 2: delay buffers removed: 5 of 38
    clknet_6_16_0_clk_px_regs_mouth_far18692: 7 registers up to 2.514 ns, input moved from
      clknet_6_16_0_clk_px_regs to clknet_2_1_0_clk_px_regs, 17 um away
    clkbuf_6_18_0_clk_px_regs: 9 registers up to 2.463 ns, input moved from
      clknet_4_4_0_clk_px_regs to clknet_3_2_0_clk_px_regs, 31 um away
    clkbuf_leaf_9_clk_px: no free-tree net within reach arrives within 0.918 to 1.162 ns
    clk_px: 5415 registers arrive 1.969 to 2.400 ns at slow, spread 0.432 ns
    SRAM clock pins outside their window: 0
    clock nets at double spacing: 445
    [INFO RSZ-0032] Inserted 527 hold buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - t25
     - t26
   * - Register arrivals at slow, earliest to latest (ns)
     - 1.950 to 3.009
     - 1.867 to 2.277
   * - Register arrivals at fast, earliest to latest (ns)
     - 0.784 to 1.191
     - 0.745 to 0.923
   * - Register skew at slow / fast (ns), budgets 0.50 / 0.21
     - 1.059 / 0.407
     - 0.410 / 0.179
   * - Register skew at slow / fast on the global routes (ns)
     - 1.084 / 0.428
     - 0.456 / 0.208
   * - SRAM pins' lead over their port registers at slow, with OCV (ns)
     - 0.385 to 0.972, two outside 0.35 to 0.90
     - 0.528 to 0.671
   * - Delay buffers left of the builder's 52
     - 52
     - 33
   * - Cells on clock nets (all clocks)
     - 1,540
     - 1,522
   * - Setup WNS after the tree, before / after repair (ns)
     - -0.123 / +0.125
     - +0.135 / +0.265
   * - Hold WNS after the tree (ns)
     - +0.046
     - +0.046
   * - Hold delay cells
     - 691
     - 527
   * - Setup WNS at global route, before repair / final (ns)
     - +0.030 / -0.030
     - +0.018 / -0.007
   * - Hold WNS at global route, before repair / final (ns)
     - +0.037 / +0.060
     - +0.060 / +0.060
   * - Global-route overflow, routing demand
     - 0, 15.64%
     - 0, 16.22%

The latest register arrives at 2.277 ns at the tree stage and 2.378 ns on
the global routes, under the tree stage's 2.74 ns aim. Fast skew on the
global routes (0.208 ns) leaves 2 ps of its 0.21 ns budget.

The worst setup path at global route is now inside ``u_corr``'s gated tree
(``u_corr.ref_broadcast[7]`` to ``g_lane[1].u_lane.product_low[21]``,
launched at 2.17 ns and captured at 2.01 ns with OCV), where the builder's
own skew under one gate stays as built.

Spacing rule at global route
----------------------------

The rule was judged on the first tree of this trial (t26a below), routed
once with the rule and once in a scratch session with it taken off the same
database. Neither route overflows. The estimates before extraction model no
spacing, so the capacitance below differs only through the routes and the
track occupancy that the estimate scales long nets by. Per net the ratio
lies between 0.93 and 1.08 (5th to 95th percentile), median 1.00, and the
slack differences are those of a different route and repair, not of the
rule. Skew on the global routes is read without the occupancy scaling, as
in the t25 column above.

.. list-table::
   :header-rows: 1

   * - Item
     - Without rule
     - With rule
   * - Routing demand
     - 15.61%
     - 16.24%
   * - Overflow
     - 0
     - 0
   * - Estimated capacitance of the 455 ruled nets at slow (pF)
     - 15.32
     - 15.18
   * - Register skew at slow / fast on the global routes (ns)
     - 0.580 / 0.223
     - 0.577 / 0.224
   * - Setup / hold WNS at global route before repair (ns)
     - +0.009 / +0.077
     - +0.027 / +0.081
   * - Setup / hold WNS at global route, final (ns)
     - -0.051 / +0.059
     - +0.010 / +0.077

``make clock_gap`` compares the global-route estimate with the routed SPEF
and cannot run before detailed routing, so the rule's effect on the coupling
that set the routed skew of run r20 is not measured yet.

What failed
-----------

- t26a picked the largest late branch whose earliest register stayed in the
  band. It moved ``delaybuf_41_clk_px`` (897 registers) 258 um, which left
  those registers at the band's bottom, and the branch behind the mouth
  buffer found no net (a window of 2 ps), so it stayed at 2.43 ns. Skew at
  slow was 0.585 ns (1.849 to 2.434).
- With the half-band rule alone, the script moved branches inside
  ``u_corr``'s gated tree to free-tree nets, which would have bypassed the
  gate, and moves then reached 837 to 1,162 um, whose wires made the spread
  0.55 ns. Both runs were stopped before the stage wrote its database.
- Five leaves of the gates' tree (``clkbuf_leaf_2``, ``6``, ``8``, ``9``
  and ``10``) stay up to 0.1 ns above the band at the move step, since no
  net early enough lies within reach. The final latest register is 2.400 ns
  with OCV, 0.05 ns above the band's top.
- The branch behind the mouth buffer moved from 2.43 to 1.87 ns and is now
  the earliest, at the band's bottom, since the window for its net was
  0.2 ns wide and the nearest net in it was taken.
- No SRAM pin needed the second join in t26, so that path ran only in the
  first pass's check.
- Double width was not tried. The chains' problem was coupling, and no
  estimate before extraction would show a width change.
