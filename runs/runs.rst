Runs
====

One row for each run that decided something. Setup figures are func mode at
slow_1p08V_125C with 5% OCV and 0.25 ns uncertainty. Area is the placed
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - r01
     - 0eef473
     - detailed placement, scan stitched
     - +0.366
     - 0
     - not timed (ideal clocks)
     - not routed (placer's estimate 0.66% of tiles)
     - not run
     - 0.73 at floorplan, 0.77 placed
     - r01_placed.rst
   * - r02
     - 4144371
     - routed, filled, GDS
     - +0.576 (final), -0.014 at global route
     - 0 (final), -0.014 at global route
     - +0.060 (final), -0.022 at global route
     - 0
     - 0 router violations; kit deck in the sign-off run
     - 0.85
     - r02_routed.rst
   * - r03
     - 4144371
     - whole sign-off run on r02, stopped in DRC
     - slack passed in both modes at every corner
     - 0
     - passed
     - 0
     - deck not finished
     - 0.85
     - r03_signoff.rst
   * - r04
     - b928527
     - clean rebuild (``make signoff``), fitted layer RC, fixed outline; whole sign-off
     - +0.241 sign-off; +0.048 at global route
     - 0
     - +0.041 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.84
     - r04_release.rst
   * - r05
     - 7f49b33 to detailed route, 51fc0b6 for ECO to sign-off
     - clock-wire repair, two-pass electrical ECO; whole sign-off
     - +0.119 sign-off; +0.036 at global route
     - 0
     - +0.022 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.85
     - r05_eco.rst
   * - r06
     - b9f6018 to fe246cf
     - development build to global route: write registers by channel, four clock-tree variants
     - -0.035 at global route (fe246cf)
     - -0.067 at global route
     - +0.075 at global route
     - 0
     - not routed for the record
     - 0.87
     - r06_clock_tree.rst
   * - r07
     - fe246cf
     - closing run, ``make signoff`` in a fresh clone: GDS, views, whole sign-off (SIGNOFF PASS), own checks
     - +0.359 sign-off; -0.035 at global route
     - 0
     - +0.069 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.87
     - r07_closure.rst
   * - r08
     - 5cfeda9 (views at 0fb3468), sign-off at 5d50997
     - fresh-clone flow to GDS and views (far-mouth clock buffer, merged global-route estimate); sign-off stopped after an electrical miss
     - +0.127 at global route; sign-off's slack check passed
     - 0
     - +0.068 at global route
     - 0
     - not reached
     - 0.87
     - r09_closure.rst
   * - r09
     - r08 to detailed route, c895ec7 for ECO to views, sign-off at c398ffa
     - ECO with the capacitance margin; whole sign-off (SIGNOFF PASS), own checks; release 1.0
     - +0.123 sign-off; +0.127 at global route
     - 0
     - +0.039 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.87
     - r09_closure.rst
   * - r10
     - ab892d3
     - fresh-clone ``make signoff`` from an empty build: stage databases equal r09's, SIGNOFF PASS, own checks
     - +0.123 sign-off; +0.127 at global route
     - 0
     - +0.039 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.87
     - r10_rebuild.rst
   * - r11
     - 86e0ddf (flow), 593ba3a (sign-off), 76b3e1b (release run)
     - fresh-clone release build with the SRAM input diodes: GDS, views, whole sign-off (SIGNOFF PASS), own checks, release run; release 1.0
     - +0.123 sign-off; +0.127 at global route
     - 0
     - +0.036 sign-off (fast)
     - 0
     - kit deck clean; LVS passed; strict antenna check clean
     - 0.87
     - r11_release.rst
   * - r12 trials
     - placements of r11 and of the gated RTL, 153f4d7's settings
     - clock tree stage only, sixteen settings, power estimated on the workload's activity
     - not timed to sign-off
     - 0
     - not timed to sign-off
     - not routed
     - not run
     - 0.84 to 0.87
     - r12_clock_tree.rst
   * - r12
     - 153f4d7 (flow), 1a7cd0b (sign-off)
     - fresh-clone build of the gated design, whole sign-off failed on clock fanout (10 tree roots over 8)
     - +0.332 sign-off; +0.562 at global route
     - 0
     - +0.074 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.84
     - r12_fanout.rst
   * - r13
     - f890621 (flow), ed58220 (sign-off)
     - fresh-clone release build with wide clock nets split: GDS, views, whole sign-off (SIGNOFF PASS); own checks and release run cut off by a machine restart
     - +0.256 sign-off; +0.561 at global route
     - 0
     - +0.066 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.84
     - r13_release.rst
   * - r14
     - 0a0e887 (flow, sign-off, release run)
     - fresh-clone closing run of release 1.1: every view equal to r13's by checksum, whole sign-off with ``make signoff`` (SIGNOFF PASS), own checks, release run (SIGNOFF PASS, 32 checks passed (record 18 of 18))
     - +0.256 sign-off; +0.561 at global route
     - 0
     - +0.066 sign-off (fast)
     - 0
     - kit deck clean; LVS passed; strict antenna check clean
     - 0.84
     - r14_release.rst
   * - r15
     - 69cf534 (flow, sign-off, release run)
     - fresh-clone closing run of release 1.1 with the corrected global-route estimate: every view equal to r13's by checksum, whole sign-off with ``make signoff`` (SIGNOFF PASS), own checks, release run (SIGNOFF PASS, 32)
     - +0.256 sign-off; +0.376 at global route
     - 0
     - +0.066 sign-off (fast)
     - 0
     - kit deck clean; LVS passed; strict antenna check clean
     - 0.84
     - r15_release.rst
   * - r16
     - 877bc0d
     - first whole run with the spare cells (96 groups): sign-off failed on clock power (10.092 mW against 10.0), the spare check on a flop left PLACED by the antenna repair, and the clock-tree budgets at two SRAM clock pins and fast skew
     - +0.164 sign-off; +0.261 at global route
     - 0
     - +0.037 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.87
     - r16_spares.rst
   * - r17
     - 3f7a94c
     - fresh clone with the thinned spare pattern (81 groups) and the SRAM delay-chain changes, stopped in detailed routing: at the tree stage a spare flop was the latest sink (``clk_px`` skew 0.888 ns at slow against 0.87) and the tree-stage clock power fell only from 16.5 to 16.2 mW (default activity, slow corner)
     - +0.597 after the tree
     - 0
     - +0.065 after the tree
     - not reached
     - not run
     - 0.86 placed
     - r18_release.rst (section Run r17)
   * - r18
     - db71603 (flow, sign-off)
     - release 1.2 closing run, fresh clone: the spare flops join the built tree; SIGNOFF FAIL on two spare flops' clock pins at typical (151.3 ps against 150) and on release 1.1's views (``rebuilt``), every other check and the power goals passed; own checks pass but the extraction correlation (51.4%, held out)
     - +0.437 sign-off; +0.572 at global route
     - 0
     - +0.047 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.86
     - r18_release.rst
   * - r19
     - 880f423 (flow), 1f13708 (sign-off)
     - release 1.2 closing run, fresh clone beside a second (r19a) that gave the committed views, byte-identical: far spare groups joined through clock buffers of their own; SIGNOFF PASS (31 checks), release run SIGNOFF PASS, 32 checks; own checks fail on the routed ``clk_px`` skew (0.938 ns against 0.87 at slow, bank 2's SRAM pin the latest sink), one strict antenna item (200.1) and the extraction correlation (51.3%, held out)
     - +0.494 sign-off; +0.567 at global route
     - 0
     - +0.065 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.86
     - r19_release.rst
   * - r20b
     - 2a367e9 (antenna stage and later)
     - trial of release 1.2.1: r19b's database after the ECO (r19's placement, the tree stage's new SRAM trim) through the new antenna stage, the final stage, GDS and views; routed ``clk_px`` skew 0.800 / 0.497 / 0.342 ns, 168 of 168 clock-tree budgets; strict antenna check passed (the deck found no item, no diode added)
     - +0.594 at the final stage (the flow's)
     - 0
     - +0.057 at the final stage
     - 0
     - not run (equal to r20's GDS)
     - 0.86
     - r20_release.rst
   * - r20
     - 2a367e9 (flow), 4287a6b (sign-off)
     - release 1.2.1 closing run, fresh clone beside a second (r20a) that gave the committed views, byte-identical to each other and to r20b: SRAM delay-chain trim by the clock's latest register, antenna stage after the ECO; SIGNOFF PASS (31 checks), release run SIGNOFF PASS, 32 checks; routed skew within all 168 budgets, strict antenna check passed; own checks pass but the extraction correlation (51.6%, held out)
     - +0.519 sign-off; +0.583 at global route
     - 0
     - +0.067 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.86
     - r20_release.rst
   * - t24
     - da7074d
     - release 1.3 ECO trial on r20's final database: spares connected (equivalence against the resynthesized patched RTL passed before routing), 50 touched nets routed in 2 minutes with no violation and 10 neighbours moved; one antenna item on the record register's output (233 against 200 on Metal3), removed in a scratch session by a jumper on its global route
     - +0.594 at the ECO's final session (the flow's)
     - 0
     - +0.058 at the ECO's final session
     - 0
     - router 0
     - 0.86
     - r21_release.rst
   * - t24b
     - ee01c17
     - ECO trial with the jumper on the global route before the first detailed route: the item gone, 487 untouched nets moved; dropped
     - not timed
     - 
     - 
     - 0
     - router 0
     - 0.86
     - r21_release.rst
   * - t24c
     - 40d5632
     - ECO trial with jumper rounds in the routing session: the item stayed after three rounds; stopped
     - not timed
     - 
     - 
     - 0
     - not run
     - 0.86
     - r21_release.rst
   * - t24d
     - f2d3350 (ECO), 3aef27d (sign-off)
     - ECO trial with antenna sessions of their own: item repaired by one jumper, 89 nets with changed wires (50 planned); GDS, views (committed as release/eco_views), SIGNOFF PASS stab_eco (32 checks, frozen 10 of 10, goals 12 of 12); own checks pass but the correlation (51.4% against 1.2.1's estimate)
     - +0.519 sign-off
     - 0
     - +0.069 sign-off (fast)
     - 0
     - kit deck clean; LVS passed
     - 0.86
     - r21_release.rst
   * - r21
     - cdc5111 (base), b803f30 (ECO, sign-off)
     - release 1.3 closing run: fresh clone of release 1.2.1 from an empty build, byte-identical to r20; ECO built beside 1.2.1's sign-off, byte-identical to t24d; SIGNOFF PASS stab (31 checks) and stab_eco (32 checks, frozen 10 of 10, no cell added, removed, moved or resized, 89 nets rerouted), release runs SIGNOFF PASS with 32 and 33 checks; own checks pass on both layouts but the correlation (51.6%, 51.4%)
     - +0.519 (1.2.1 and 1.3)
     - 0
     - +0.067 (1.2.1), +0.069 (1.3)
     - 0
     - kit deck clean; LVS passed (both)
     - 0.86
     - r21_release.rst
   * - t25 base
     - 6be06ba with the period at 7.40 ns
     - baseline of the speed grade through global route: release 1.3's function, 7.40 ns in the SDC, design.json and synthesis, release 1.2.1's tree; SRAM reads fail after the tree
     - -0.343 at global route
     - -93.47 at global route
     - +0.058 at global route
     - 0
     - not run
     - 0.87
     - r22_release.rst
   * - t25
     - e8b3027
     - global route of the 7.40 ns placement: SRAM clocks lead their port registers, buffer pitch 300 um
     - -0.030 at global route
     - -0.081 at global route
     - +0.060 at global route
     - 0
     - not run
     - 0.86
     - t25_clock_tree.rst
   * - t26
     - e81961d
     - global route of the 7.40 ns placement: the builder's delay buffers trimmed to a band of register arrivals, double spacing on the tree nets above the leaves
     - -0.007 at global route
     - -0.007 at global route
     - +0.060 at global route
     - 0
     - not run
     - 0.85
     - t26_clock_tree.rst
   * - t27
     - 3e4b2e5 with the RTL of 322b1ab
     - pipelined RTL, fixed pins, the grade's spare lattice and the tree of t26 through global route, from an empty build; register paths 0.849 ns with ideal clocks
     - +0.245 at global route
     - 0 at global route
     - +0.047 at global route
     - 0
     - not run
     - 0.90
     - r22_release.rst
   * - r22
     - c717eaa (layout), cec680c (sign-off)
     - release 1.4 closing run at 7.40 ns: fresh clone from an empty build; SIGNOFF PASS (31 checks), release run SIGNOFF PASS (32 checks, record 18 of 18); own checks pass but the correlation (50.4%) and the clock-tree skew (0.633 ns at slow against 0.50)
     - +0.245
     - 0
     - +0.019
     - 0
     - kit deck clean; LVS passed
     - 0.90
     - r22_release.rst
   * - t28
     - 7cba626 with the trial's tree step (not in the flow)
     - tree stage and global route on a copy of r22's placement: early branches padded with a buffer up to the latest register less the band; register skew on the global routes 0.506 / 0.319 / 0.231 ns against r22's 0.698 / 0.435 / 0.287
     - +0.287 at global route
     - 0 at global route
     - +0.067 at global route
     - 0
     - not run
     - 0.90
     - t28_clock_tree.rst
   * - r23
     - 6f72d0e
     - release 1.4 rebuilt in a fresh clone from an empty build, ``make gds views``; all twelve views equal release notes 1.4 (r22's layout)
     - +0.245 (r22's layout)
     - 0
     - +0.019 (r22's layout)
     - 0
     - not run (views equal r22's)
     - 0.90
     - r23_rebuild.rst
   * - t29
     - 34ace39
     - early registers padded in the tree stage under a ceiling fixed before the first pass, from r22's placement; register skew on the global routes 0.453 / 0.303 / 0.214 ns; routed trial through views: ``make clock_tree`` 168 of 168, 0.411 / 0.281 / 0.205 ns
     - +0.327 at the final stage
     - 0
     - +0.024 at the final stage
     - 0
     - not run
     - 0.90
     - t29_clock_tree.rst
   * - t30
     - aeb1c03
     - t29 with the upsizer reading every slew before it swaps and late spare groups rejoined, from r22's placement; register skew on the global routes 0.339 / 0.248 / 0.186 ns, 168 of 168
     - +0.416 at global route
     - 0 at global route
     - +0.048 at global route
     - 0
     - not run
     - 0.90
     - t30_clock_tree.rst
   * - r24
     - aeb1c03 (layout), f73b5cc (sign-off)
     - first closing run of release 1.4.1: fresh clone from an empty build; ``make clock_tree`` 168 of 168 (0.304 / 0.227 / 0.181 ns); SIGNOFF FAIL on the electrical item (``u_lbuf.write_address[5]`` 349.5 fF against 300 after an antenna repair pass)
     - +0.309
     - 0
     - +0.024
     - 0
     - kit deck clean; LVS passed
     - 0.89
     - r24_closing.rst
   * - t31
     - 6418cf3
     - t30's routed clone rerun from the antenna stage with an ECO pass after each antenna repair; one net buffered, deck clean; sign-off's electrical 19 of 19 and slack 39 of 39
     - +0.309
     - 0
     - +0.024
     - 0
     - kit deck clean; LVS passed (a sign-off run without the record, in which every item but ``rebuilt`` and ``record`` passed)
     - 0.89
     - r24_closing.rst
   * - r25
     - 6418cf3 (layout), b97535f (sign-off)
     - release 1.4.1 closing run: fresh clone from an empty build; ``make clock_tree`` 168 of 168 (0.304 / 0.228 / 0.181 ns); SIGNOFF PASS (31 checks), release run SIGNOFF PASS (32 checks, record 18 of 18); own checks pass but the correlation (50.2%)
     - +0.309
     - 0
     - +0.024
     - 0
     - kit deck clean; LVS passed
     - 0.89
     - r25_release.rst
   * - r27
     - d7ff4b7 (layout), a53208a (sign-off)
     - release 1.4.2 (the deferred band): fresh clone from an empty build; strict antennas repaired (8 items on 2 gates); ``make clock_tree`` 168 of 168 (0.390 / 0.239 / 0.177 ns); SIGNOFF PASS (31 checks); own checks pass but the correlation (49.8%); release run SIGNOFF PASS (32 checks, record 18 of 18)
     - +0.251
     - 0
     - +0.037
     - 0
     - kit deck clean; LVS passed
     - 0.91
     - r27_release.rst
   * - r26
     - bc2239d to dea19ef (RTL), c6a8c78 (tree)
     - the 2K block at the head of release 1.5's work: synthesized netlist at r25's checkout path equal to r25's byte for byte; floorplan to tree databases equal to r25's (``make cts`` at eight threads)
     - not timed (databases equal r25's)
     - 
     - 
     - not routed
     - not run
     - 0.77 placed (r25's)
     - r26_2k_equality.rst
   * - k01
     - 64c5678
     - stab4k, first floorplan, detailed placement, ideal clocks; register slack ``S`` 0.143 ns (horizontal filter drawn to pins beside bank 4)
     - -0.096 (profile memory reads)
     - -9.641
     - not timed (ideal clocks)
     - not routed
     - not run
     - 0.79 at floorplan
     - k01_placement.rst
   * - k02
     - a01f702
     - stab4k, pixel pins above the columns; ``S`` 0.633 ns; tree stage stopped with the latest register at 3.229 ns against the 2.877 ns ceiling; trial settings through global route (no overflow)
     - -0.092 placed; -0.239 at global route (trial settings)
     - -9.674 placed
     - -0.001 at global route (trial settings)
     - 0
     - not run
     - 0.79 at floorplan
     - k01_placement.rst
   * - k03
     - b5bcc1f (RTL 4adf69d)
     - stab4k, ``clk_px`` centred on the west edge; padded registers 2.474 to 2.892 ns; tree stage stopped on the metadata clock's spare groups; ``S`` 0.370 ns
     - not timed after the tree
     - 
     - 
     - not routed
     - not run
     - 0.79 at floorplan
     - k03_tree.rst
   * - k04
     - 76f9a92 (RTL 4adf69d)
     - stab4k, fresh clone: tree stage passed (latest register 2.827 ns with OCV, SRAM leads 0.361 to 0.648 ns), global route without overflow; register skew 0.506 / 0.368 / 0.300 ns at global route; ``S`` 0.202 ns
     - -0.176 at global route
     - -0.282 at global route
     - -0.024 at global route
     - 0
     - not run
     - 0.85 with the spares, before repair
     - k04_tree.rst
   * - k06
     - 85c7396
     - stab4k, placement of the head's RTL at four threads, flow checks, ``--early`` and scan shift pass; ``S`` 0.626 ns (``u_accum.v_sum``)
     - -0.092 (profile memory reads)
     - 
     - not timed (ideal clocks)
     - not routed
     - not run
     - 0.88 with the spares, before repair
     - k06_placement.rst
   * - k07
     - scratch on k04's placement (not committed)
     - stab4k, a tree-stage step against nets that cross a bank column: nine scratch tree runs, none passed (spare joins, bank 0's lead, the ceiling); on the 2K block the step moved nothing and the tree database equalled r25's
     - not timed
     - 
     - 
     - not routed
     - not run
     - 
     - k07_column_crossings.rst
   * - k05
     - 76f9a92 (RTL 4adf69d)
     - stab4k, first routed trial on k04's databases: detailed routing with no violation, four ECO passes; routed tree 0.514 / 0.275 ns at slow / fast, latest sink 2.703 ns; stopped in the strict antenna stage
     - -0.329 on the routed wires after the fourth ECO pass
     - 
     - +0.033
     - 0
     - 0 router violations
     - 
     - k05_routed.rst
   * - k08
     - 6707e81 (clone with an uncommitted form of the spare rejoin)
     - stab4k with the deferred band, split vertical sum and weights, grown outline (54.59%): ``S`` 0.97 ns; tree stage passed with the rejoin; routed with no violation; ECO to +0.050 ns; strict antennas pass; views written; routed register skew 0.434 / 0.272 / 0.194 ns, latest sink 2.554 ns at slow
     - +0.050 on the routed wires after the ECO passes; +0.022 at global route
     - 0
     - +0.060
     - 0
     - router 0 violations; kit deck not run
     - 
     - k08_routed.rst
