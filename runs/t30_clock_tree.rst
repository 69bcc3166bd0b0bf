Trial t30: the late branches read and fixed at their cause
==========================================================

Trial t30 is the second attempt of release 1.4.1 at the ``clk_px`` register
skew. It keeps trial t29's padding and reads why the late branches arrive
late. It was run the same way as t29, on a copy of run r22's placed
database with ``cts.tcl`` and ``global_route.tcl`` run directly at eight
threads. The attempt is commit aeb1c03. Measures are named as in record
t29: "stage measure" with the SDC's OCV, "check measure" without, as
``make clock_tree`` reads them.

Reading of the late branches
----------------------------

Trial t28 left four late branches that no move could take:
``clkbuf_leaf_5_clk_px`` (bank 4's and bank 5's address registers and bank
4's capture registers), ``clkbuf_leaf_8_clk_px``, the bank-crossing branch
of ``clkbuf_leaf_6_clk_px`` and ``clkbuf_4_5_0_clk_px_regs``. The path of
the latest register of t29's first iteration, stage measure::

    cell                        master          input at  slew   wire from parent  fanout
    clkbuf_1_1_0_clk_px         sg13g2_buf_8    0.905     0.035     65 um          7
    clkbuf_leaf_5_clk_px        sg13g2_buf_4    1.311     0.395    593 um          2
    delaybuf_10_clk_px          sg13g2_buf_8    1.727     0.170     45 um          1
    delaybuf_11_clk_px ... delaybuf_9_clk_px, u_lbuf.gen_bank[4].u_address_gate, two gated levels
    u_lbuf.gen_bank[4].address[6]/CLK                   2.780

Three of the four branches (``clkbuf_leaf_5``, ``clkbuf_leaf_6`` and
``clkbuf_leaf_8``) hang on one net, ``clknet_1_1_0_clk_px``: an
``sg13g2_buf_8`` of the builder's first level driving seven leaf buffers
from (1474, 822) to as far as (2136, 701) and (1746, 1503), with 0.43 pF of
wire and 0.38 to 0.40 ns of slew at every load, twice ``CTS_SLEW_LIMIT``.
From that driver's input to ``clkbuf_leaf_5``'s input took 0.41 ns, and the
slow edge made the ``sg13g2_buf_4`` leaf take 0.42 ns more. The fourth
branch, ``clkbuf_4_5_0_clk_px_regs``, was late only through spare groups
joined by their own buffers (``spare_px_028`` at 2.715 ns), not through its
registers.

The stage's upsizer should have given ``clknet_1_1_0_clk_px`` the
``sg13g2_buf_16``. It read the slews net by net and swapped each slow
driver at once. A swap leaves the nets at that cell without parasitics until
the next estimate, and the slews read after it were not those of the
estimated tree. In r22, t28 and t29 the second upsize swapped
``clknet_6_22_0_clk_px_regs`` and ``clknet_leaf_8_clk_px`` and passed over
``clknet_1_1_0_clk_px``. A run of the same stage with slews printed before
the upsizes (which brings the timing up to date) upsized it::

    clknet_1_1_0_clk_px: 0.396 ns at its loads, sg13g2_buf_8 to sg13g2_buf_16

Fix
---

- The upsizer estimates parasitics and updates timing, reads every slow net
  first, then swaps the drivers and estimates again. The second upsize now
  takes ``clknet_6_22_0_clk_px_regs``, ``clknet_1_1_0_clk_px`` and
  ``clknet_leaf_8_clk_px``.
- With the east half earlier, the latest registers before the padding were
  ten spare groups joined by buffers of their own (2.592 to 2.713 ns, stage
  measure) against the other registers' 2.591 ns. The stage rejoins them, by
  the join's own rule, into the registers' spread.

No setting changed. Neither fix needs a longer ``CTS_BRANCH_REACH``, a
larger leaf or a moved register.

Branches before and after
-------------------------

Latest register behind each branch after the tree stage at slow, check
measure on placement estimates (``flow/scripts/cts.tcl`` procedures run on
each stage database, derates set to 1.0):

.. list-table::
   :header-rows: 1

   * - Branch
     - r22
     - t29
     - t30
   * - ``clkbuf_leaf_5_clk_px`` (input slew, stage measure)
     - 2.648 (0.395)
     - 2.639 (0.386)
     - 2.454 (0.218)
   * - ``clkbuf_leaf_8_clk_px``
     - 2.297 (0.382)
     - 2.440 (0.059)
     - 2.378 (0.042)
   * - ``clknet_leaf_6_clk_px_mouth_far18675``
     - 2.615
     - 2.599
     - 2.422
   * - ``clkbuf_4_5_0_clk_px_regs``
     - 2.585 (``spare_px_028``)
     - 2.575 (``spare_px_028``)
     - 2.446 (``spare_px_013``)
   * - Every register, earliest to latest
     - 1.993 to 2.648
     - 2.267 to 2.639
     - 2.200 to 2.456

From the tree stage's log::

    clknet_1_1_0_clk_px: 0.396 ns at its loads, sg13g2_buf_8 to sg13g2_buf_16
    clk_px: 5911 registers arrive 2.061 to 2.725 ns at slow, spread 0.664 ns
    clk_px: ceiling 2.725 ns at slow with OCV, the lower of the latest register (2.725 ns) and the aim (2.74 ns without OCV, 2.877 ns with the 1.05 late derate)
    early registers: 60 padding buffers
    spare_px_028: a flop arrives at 2.713 ns, outside the registers' 2.326 to 2.591 ns, joined again
    spare groups outside the registers' spread: 0
    clk_px: 5923 sinks, latest spare_px_002_flop1/CLK at 2.579 ns at slow with OCV, ceiling 2.725 ns, 0 over
    clk_px: 5911 registers arrive 2.310 to 2.579 ns at slow, spread 0.269 ns

The ceiling was set by the late spare flops, which then joined inside the
spread, so the band below it lies 0.15 ns above the other registers'
latest and the padding left a spread of 0.269 ns (stage measure), not
0.40 ns.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Register skew (ns, check measure), budget
     - r22
     - t29
     - t30
   * - After the tree, slow / typical / fast
     - 0.655 / 0.416 / 0.277
     - 0.372 / 0.247 / 0.174
     - 0.256 / 0.181 / 0.138
   * - Global routes, slow (0.50)
     - 0.698
     - 0.453
     - 0.339
   * - Global routes, typical (0.31)
     - 0.435
     - 0.303
     - 0.248
   * - Global routes, fast (0.21)
     - 0.287
     - 0.214
     - 0.186
   * - Latest sink at slow on the global routes (budget 2.84)
     - 2.750
     - 2.784
     - 2.599

On the global routes all 168 budgets pass. Fast has the least room, 24 ps.
Its spread is set by ``u_lbuf.read_count[9]`` (earliest) and bank 4's
address registers (latest) at every corner. The bank-4 branch still ends
593 um from its parent with 0.218 ns of slew, so it keeps more wire delay
than the padded branches, and wire delay shrinks less than cell delay from
slow to fast: the fast spread is 0.55 of the slow one here, against the
0.42 by which the fast budget scales the slow one.

Other figures:

.. list-table::
   :header-rows: 1

   * - Item
     - r22
     - t29
     - t30
   * - Padding buffers
     - none
     - 99
     - 60
   * - Setup WNS after the tree, final (ns)
     - +0.295
     - +0.349
     - +0.428
   * - Hold delay cells after the tree, at global route
     - 739, 23
     - 591, 22
     - 552, 12
   * - Setup and hold WNS at global route, final (ns)
     - +0.245, +0.047
     - +0.319, +0.054
     - +0.416, +0.048
   * - Worst clock-pin slew after the tree (ns, stage measure)
     - 0.393
     - 0.390
     - 0.225
   * - Global-route overflow, wire length
     - 0, 3,548,138 um
     - 0, 3,546,115 um
     - 0, 3,547,396 um

What failed on the way
----------------------

A first build of this attempt held the spare flops after the repairs to
the other registers' spread, as before the padding. The repairs moved that
spread by 15 ps, ``spare_px_002`` arrived 3 ps above it, and the stage
stopped::

    spare_px_002: a flop arrives at 2.579 ns, outside the registers' 2.310 to 2.576 ns
    Error: cts.tcl, 1225 1 spare groups arrive outside the registers' spread: spare_px_002

After the repairs the spare flops are therefore held to the band below the
ceiling (2.325 to 2.725 ns), which is what the padding holds every register
to.

Routed trial
------------

The clone of run r23 (release 1.4's rebuild) was moved to aeb1c03, and
``make route eco antenna final views NUM_CORES=8`` reran the spare stage,
which placed r22's groups again, and every stage from the tree on (18:08 to
19:54, beside the closing run r24). ``make clock_tree`` on its final
database and the views' SPEF::

    slow   func  clk_px        5911     12    1.417    2.347  0.304  0.931    1697         0    45       0
    typ    func  clk_px        5911     12    0.896    1.505  0.227  0.609    1697         0    45       0
    fast   func  clk_px        5911     12    0.593    1.027  0.181  0.434    1697         0    45       0
      168 of 168 budget checks pass
    clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - Routed tree (check measure)
     - r22
     - t29
     - t30
   * - Register skew, slow / typical / fast (budgets 0.50 / 0.31 / 0.21)
     - 0.633 / 0.400 / 0.266
     - 0.411 / 0.281 / 0.205
     - 0.304 / 0.227 / 0.181
   * - Latest sink at slow (budget 2.84)
     - 2.498
     - 2.513
     - 2.347
   * - Buffers on clock nets (all clocks)
     - 1,678
     - 1,777
     - 1,738

Routing took 0.035 ns off the global routes' slow skew (0.339 to 0.304) and
0.005 ns off the fast one. The trial's twelve views equal those of the
closing run r24, a fresh clone of the same commit built from an empty build
folder (``make view_checksums`` in both clones), and the tree stage's and
global route's databases of r24 equal this trial's on r22's placement byte
for byte. Both attempts met every budget on their routed trees, and the
closing run takes this one, the lower routed skew. The first closing run,
r24, was built from aeb1c03 and failed sign-off on one pin after an
antenna repair; the closing run r25 is built from 6418cf3, which adds an ECO
pass after each antenna repair and leaves the tree as it is (record r24).
