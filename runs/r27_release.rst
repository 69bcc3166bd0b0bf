Run r27: release 1.4.2, the 2K block with the deferred band
===========================================================

Run r27 is a fresh clone of d7ff4b7 (the deferred band, the measurement's
own settings, the declarations before use, the tree stage's spare rejoin),
built from an empty build folder with ``make gds views NUM_CORES=8``,
started at 22:27 beside trial k08 and CI rehearsals.

Earlier starts
--------------

- f2ef67b (first start): the tree stage stopped with ``spare_px_059`` 9 ps
  before the earliest register and ``spare_px_067`` at the latest; the tree
  stage's rejoin (29b14f6) followed.
- 29b14f6: stopped in detailed routing when the second pending correction
  and the per-frame output settings were found to serve no legal stream and
  were removed (4e12084).
- 4e12084: stopped after global route, when the four-state check found
  ``hold_write`` and ``band_counting`` named above their declarations; the
  synthesis front end had built a netlist 159 cells smaller than the RTL
  means (d7ff4b7).

Stages of the run
-----------------

- Tree stage passed with no spare group outside the registers' spread;
  setup +0.382 ns after the tree, +0.165 ns after global route (no
  overflow).
- Detailed routing ended with no violation; the first ECO pass read setup
  +0.234 ns and hold +0.054 ns on the routed wires.
- The strict antenna stage found 8 items on 2 gate shapes, repaired them and
  read no item after its ECO pass; the final stage reads setup +0.368 ns and
  hold +0.033 ns.
- The final stage, the GDS and the views ended with rc=0, and the views rule
  passed the view SDC check::

      VIEW SDC PASS: stab_top_func.sdc carries the 6 exceptions of stab_func.sdc
      VIEW SDC PASS: stab_top_shift.sdc carries the 6 exceptions of stab_shift.sdc

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone at
a53208a (views committed, no stage rerun) gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record
    make signoff: failed: rc_correlation

Sign-off's figures: setup +0.251 ns (func, slow), hold +0.037 ns (fast),
port skew 0.205 ns, 25.65 mW on the workload with 9.44 mW of clock power,
IR drop 0.057%, 39,754 logic cells and 53,638 placed, mutants 28 of 30 and
18 of 20, lines 100% and branches 98.9%. The own checks' output in the same
run: ``make clock_tree`` 168 of 168 budgets (``clk_px`` register skew
0.390 / 0.239 / 0.177 ns at slow / typical / fast, latest sink 2.266 ns at
slow, SRAM leads 0.472 to 0.606 ns at slow), spare check 84 groups, pins 97
of 97 equal to release 1.3's abstract with 95 signal pins on their tracks,
strict antennas no item, stage margins -0.086 ns (pass), extraction
correlation 49.8% of long nets within 10% and 200 of 200 endpoints within
5% (fail).

Every own check passed but the extraction correlation, which stays in
``signoff/pending``. The renewed ``runs/signoff.csv`` is committed. The
release run followed in a clone of 9e2e9c0, on r27's build folder with no
stage rerun. After 141543d only the tree stage's script, the flow settings
of the tree stage and documents had changed, none of which sign-off reads::

    signoff run signoff/stab.toml --release -j 4 --out build/signoff/release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

