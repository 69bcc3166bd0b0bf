Trial t29: early registers padded in the tree stage, ceiling held
==================================================================

Trial t29 is the first of two attempts of release 1.4.1 at the ``clk_px``
register skew. It puts trial t28's padding into ``cts.tcl`` with the
ceiling fixed before the first pass, after every other step that changes a
tree delay. It was run on a copy of run r22's placed database
(``3_3_place_dp.odb``), which the rebuild r23 of release 1.4 gave again byte
for byte, with ``cts.tcl`` and ``global_route.tcl`` run directly in
``openroad`` at eight threads with the settings of ``flow/config.mk``. The
attempt is commit 34ace39.

Two measures appear below. The tree stage reads arrivals at slow with the
SDC's 5% OCV ("stage measure"). ``make clock_tree`` (``scripts/clock_tree.py``)
reads them without derates ("check measure"), on placement estimates after
the tree and on global-route estimates after global route. The check's
budgets are 0.50, 0.31 and 0.21 ns of register skew at slow, typical and
fast.

Cause of t28's second round
---------------------------

t28's second round took bank 4's address registers to 2.909 ns (stage
measure) over its own 2.808 ns ceiling. We replayed it on r22's placement
with t28's script and a probe of ``u_lbuf.gen_bank[4].address[1]`` before
the round::

    PROBE u_lbuf.gen_bank\[4\].address\[1\]$_DFF_P_/CLK 2.340 ns before the second round
    PROBE u_lbuf.gen_bank\[4\].address\[1\]$_DFF_P_/CLK 2.785 ns after an estimate, before the second round

The round ran straight after the two upsizes. ``swapMaster`` leaves the
nets at the swapped cells without parasitics until the next
``estimate_parasitics``, so the round saw the 1,731 registers behind
``delaybuf_46_clk_px`` at 1.903 to 2.340 ns, 0.45 ns early, and put a buffer
in front of that driver. The stage now pads only on a legalised and
estimated tree, and every later step estimates after it changes the tree.

The stop, replayed
------------------

The same replay with the new ceiling (fixed before t28's first round at the
lower of the latest register, 2.781 ns, and the aim) and the new check after
the last legalisation stops the stage::

    clk_px: ceiling 2.781 ns at slow with OCV, the lower of the latest register (2.781 ns) and the aim (2.74 ns without OCV, 2.877 ns with the 1.05 late derate)
    clk_px: 5923 sinks, latest u_lbuf.gen_bank\[4\].address\[6\]$_DFF_P_/CLK at 2.909 ns at slow with OCV, ceiling 2.781 ns, 774 over
    Error: cts.tcl, 1058 clk_px: 774 sinks over the ceiling of 2.781 ns, latest u_lbuf.gen_bank\[4\].address\[6\]$_DFF_P_/CLK at 2.909 ns

The aim is the insertion budget of 2.84 ns less 0.1 ns (Japura-STAB
specification, section Timing plan). That budget is in the check measure, so
the stage scales it by the SDC's late derate (1.05) to 2.877 ns.

The step
--------

After the spare and SRAM joins, the upsizes and a legalisation:

- The ceiling is fixed once. Registers below the ceiling less
  ``CTS_ARRIVAL_BAND`` (0.40 ns, stage measure) are padded.
- For each early register the path is climbed from its own clock pin
  towards the root. The pin taken is the highest whose registers all stay at
  or below the ceiling with one buffer's delay added, and which no earlier
  pass refused. Each tree driver taken gets an ``sg13g2_buf_4`` at its
  input, and the register pins taken on one net share one at their centre.
- A pass allows ``CTS_PAD_DELAY`` (0.3 ns) for a buffer, later passes the
  most measured on the pass before. A buffer that still takes a register
  over the ceiling is taken out and its pins are refused.
- Then every SRAM lead is measured and a pin outside 0.35 to 0.90 ns is
  rejoined, every spare group arriving outside the other registers' spread
  is rejoined, and after a legalisation the stage stops if one is still
  outside. After the repairs and the last legalisation every sink is held to
  the ceiling, and spare flops to the band below it.

Iterations on the same placement:

- t29a allowed 0.3 ns for every pass and padded only in front of drivers.
  58 registers found no driver, since their own nets also fed late
  registers (16 registers on ``clknet_6_24_0_clk_px_regs`` from 2.243 to
  2.689 ns, stage measure). Check measure after the tree 0.502 / 0.330 /
  0.223 ns, on the global routes 0.604 / 0.396 / 0.274 ns.
- t29b also put register pins behind buffers, but grouped the tree drivers
  of one net behind one buffer as well. A buffer for three loads of
  ``clknet_1_1_0_clk_px`` hundreds of microns apart added 0.715 ns and was
  taken out, and the 402 registers behind those loads were then never
  padded. Check measure after the tree 0.478 / 0.308 / 0.215 ns.
- t29 (commit 34ace39) gives each driver its own buffer and climbs to the
  next lower pin where one was refused.

From the tree stage's log of t29::

    clk_px: ceiling 2.793 ns at slow with OCV, the lower of the latest register (2.793 ns) and the aim (2.74 ns without OCV, 2.877 ns with the 1.05 late derate)
    pass 1: 2156 registers below 2.393 ns, 80 buffers, 80 kept, up to 0.295 ns each
    pass 2: 168 registers below 2.393 ns, 18 buffers, 18 kept, up to 0.201 ns each
    pass 3: 68 registers below 2.393 ns, 1 buffers, 1 kept, up to 0.156 ns each
    early registers: 99 padding buffers
    SRAM clock pins outside their window: 0
    clk_px: 5923 sinks, latest u_lbuf.gen_bank\[4\].address\[6\]$_DFF_P_/CLK at 2.771 ns at slow with OCV, ceiling 2.793 ns, 0 over
    clk_px: 5911 registers arrive 2.380 to 2.771 ns at slow, spread 0.390 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r22
     - t29
   * - Register skew after the tree, slow / typical / fast (ns, check
       measure)
     - 0.655 / 0.416 / 0.277
     - 0.372 / 0.247 / 0.174
   * - Register skew on the global routes, slow / typical / fast (ns,
       check measure)
     - 0.698 / 0.435 / 0.287
     - 0.453 / 0.303 / 0.214
   * - Latest sink at slow on the global routes (ns, check measure)
     - 2.750
     - 2.784
   * - Earliest and latest register at fast on the global routes
     - ``u_warp.u_weights.phase_y[1]``, ``u_lbuf.gen_bank[4].address[7]``
     - ``u_lbuf.u_timer.write_bank[1]``, ``u_lbuf.gen_bank[4].address[7]``
   * - Band line after the tree (ns, stage measure)
     - 2.108 to 2.793
     - 2.380 to 2.771
   * - Padding buffers
     - none
     - 99
   * - Setup WNS after the tree, final (ns)
     - +0.295
     - +0.349
   * - Hold delay cells after the tree, at global route
     - 739, 23
     - 591, 22
   * - Setup and hold WNS at global route, final (ns)
     - +0.245, +0.047
     - +0.319, +0.054
   * - Global-route overflow, wire length
     - 0, 3,548,138 um
     - 0, 3,546,115 um

On the global routes the fast skew is 4 ps over its budget, so by the
order's rule (a miss under 0.03 ns) the tree went on to routing. The latest
register is still bank 4's address, behind ``clkbuf_leaf_5_clk_px``, and the
padding cannot move it, so the band sits at the top set by that branch.
Trial t30 reads that branch.

Routed trial
------------

In a clone of 34ace39 whose build folder was a copy of r22's, ``make route
eco antenna final views NUM_CORES=8`` reran the spare stage (its script
changed), which gave r22's spare and placed databases byte for byte, and
then every stage from the tree on (17:11 to 18:34). ``make clock_tree`` on
its final database and the views' SPEF::

    slow   func  clk_px        5911     12    1.554    2.513  0.411  0.958    1736         0    45       0
    typ    func  clk_px        5911     12    0.973    1.585  0.281  0.611    1736         0    45       0
    fast   func  clk_px        5911     12    0.634    1.066  0.205  0.432    1736         0    45       0
      168 of 168 budget checks pass
    clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - Routed tree (check measure)
     - r22
     - t29
   * - Register skew, slow / typical / fast (budgets 0.50 / 0.31 / 0.21)
     - 0.633 / 0.400 / 0.266
     - 0.411 / 0.281 / 0.205
   * - Latest sink at slow (budget 2.84)
     - 2.498
     - 2.513
   * - SRAM leads at slow (window 0.25 to 0.90)
     - 0.444 to 0.686
     - 0.446 to 0.651
   * - Earliest and latest register at slow
     - ``u_warp.u_weights.phase_y[1]``, ``u_lbuf.gen_bank[4].address[6]``
     - ``u_warp.u_vfilter.gen_tap[3].u_multiplier.product[10]``,
       ``u_lbuf.gen_bank[4].address[2]``
   * - Buffers on clock nets (all clocks), clock gates
     - 1,678, 45
     - 1,777, 45
   * - Final stage setup, hold (flow's report, ns)
     - +0.245, +0.019 (sign-off)
     - +0.327, +0.024

Attempt t29 alone meets all 168 budgets on its routed tree, with 5 ps to
spare at fast. Routing took 0.042 ns off the global routes' slow skew and
0.009 ns off the fast one. ``make signoff`` was not run on this clone. The
closing runs r24 and r25 are made from commits that contain this attempt
and attempt t30's.
