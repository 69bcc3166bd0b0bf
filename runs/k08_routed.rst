Run k08: stab4k with the deferred band and the split vertical sum and weights
=============================================================================

Trial k08 is ``make gds views LEVEL=stab4k NUM_CORES=6`` in a clone of
6707e81 (the deferred band with the second pending correction that
4e12084 later removed, the 4K vertical sum in halves and the weight unit's
cube-free terms a step ahead, the grown outline), started at 20:01 beside
the 2K layout run at eight threads. The clone's tree stage carried an
uncommitted form of the spare-group rejoin that 29b14f6 committed: one
that lowered only the top of the window (by 0.1 and then 0.2 ns) where the
committed one narrows it about its centre. The first start, with the tree
stage of 6707e81, stopped there.

Floorplan and placement
-----------------------

The deferred band and the 4K registers bring the cells to 946,398 um2 at
synthesis (91,328 cells), 55.40% on the first outline. On the grown core of
3,037.44 x 2,026.08 um the floorplan reads 54.59%, under the grade's 55.0%.
``make flow_ci LEVEL=stab4k`` on this placement passed: the flow checks in
both modes, the floorplan and scan check with every pin on its track, the
spare check and ``--early``.

``S``, the worst register-to-register setup slack at slow with ideal clocks
(the flow's ``load.tcl``, its layer RC, placement estimates, the SDC's
derates and 0.25 ns uncertainty; SRAMs and ports left out), on
``3_3_place_dp.odb``::

    0.97 ns  u_warp.u_hfilter.gen_tap[3].u_multiplier.group[18]
    0.99 ns  u_warp.u_hfilter.gen_tap[3].u_multiplier.group[19]
    1.14 ns  u_warp.u_hfilter.gen_tap[3].u_multiplier.group[17]

The accumulator's vertical sum (0.626 ns in k06) and the weight unit
(0.69 ns) are no longer among the worst twelve, so ``S`` is above the
0.75 ns that the grade's 0.50 ns skew budget needs. The placement ran at six
threads, so it is not the placement that an eight-thread build gives.

Tree and global route
---------------------

The tree stage's first start stopped with seven ``clk_px`` spare groups
arriving 1 to 36 ps after the latest register (2.833 ns) once the stage's
last legalisation had run. With the rejoin the groups came inside at its
first pass, and the stage passed: register band 2.348 to 2.748 ns at slow,
latest sink 2.825 ns with OCV against the 2.877 ns ceiling, every SRAM lead
0.393 to 0.865 ns at slow in the tree stage's estimates (window 0.35 to
0.90). Setup +0.075 ns and hold +0.033 ns after the tree; global route
without overflow, setup +0.022 ns, hold +0.063 ns.

Routing and ECO
---------------

Detailed routing ended with no violation. On the extracted wires the first
ECO pass read setup -0.303 ns (slews up to 0.68 ns at the profile
memories' data pins, which the deferred band now drives on both ports) and
repaired them with 23 buffers on 13 nets and 9 diodes beside SRAM inputs.
The second pass read +0.046 ns and the third and fourth +0.050 ns with
nothing left to repair ("the routed database stands"); hold +0.060 ns
throughout. Run k05 had stayed at -0.33 ns after four passes.

Antennas, views and the routed tree
-----------------------------------

The strict antenna stage read the post-ECO layout with no item::

    ANTENNA STRICT PASS: no item in .../antenna/5_4_eco.gds

and the final stage, the GDS and the views followed (the make ended with rc=0). The
clone's views script was the one before the views were written from each
level's own constraints, so its functional view SDC lacks the line banks'
multicycle path; the views were not committed and no sign-off was run.

``make clock_tree LEVEL=stab4k CLOCK_TREE_ARGS=--no-budget`` on
``6_final.odb`` with the views' SPEF (no budgets exist for the derivative
yet):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_px`` register skew
     - Earliest, latest sink
     - ``clk_meta`` skew
   * - slow
     - 0.434 ns
     - 1.560, 2.554 ns
     - 0.034 ns
   * - typical
     - 0.272 ns
     - 0.989, 1.605 ns
     - 0.024 ns
   * - fast
     - 0.194 ns
     - 0.667, 1.083 ns
     - 0.018 ns

Every SRAM clock pin leads its port registers by 0.347 to 0.812 ns at slow
(window 0.25 to 0.90 ns). The register skew is inside the 2K grade's 0.50,
0.31 and 0.21 ns at the three corners, and the latest sink inside the
2.84 ns that the output budget allows. Against k05's routed tree the slow
skew fell from 0.514 to 0.434 ns and the latest sink from 2.703 to
2.554 ns. The corner ratios are 0.63 (typical to slow) and 0.45 (fast to
slow), against 0.75 and 0.60 on the 2K block's run r25.

Not done: a closing run of the derivative from a committed state (this
clone's tree stage and RTL differ from the head's), its sign-off, its own
clock budgets (``flow/clock_budgets_stab4k.txt``), and the derivative's
views.

Trial k09 (``make global_route LEVEL=stab4k NUM_CORES=6`` in a fresh clone
of 00a0c5b, the head's RTL and the committed rejoin) stopped in the tree
stage: ``spare_px_101`` and ``spare_px_092`` arrived at 2.818 and 2.822 ns
against the latest register's 2.817 ns after both rejoins.
