r05: clock-wire repair and the electrical ECO stage
===================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone. The
clone was made at commit 7f49b33 and built from an empty ``build/`` through
detailed routing; it was then moved to commit 51fc0b6, which adds the ECO
stage and leaves every earlier stage's inputs as they were (the content
stamps of synthesis to detailed routing did not change), so make ran only
the ECO, final, GDS, views and sign-off steps again.

Flow stages
-----------

Func mode, slow corner for setup, both corners for hold (ns). The ECO rows
are timed on extracted wires with sign-off's capacitance factors (1.12 slow,
0.88 fast); the final row is the flow's own extraction at nominal
capacitance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - detailed placement
     - +0.535
     - (ideal clocks)
     -
   * - clock tree, final
     - +0.366
     - +0.017
     - worst clock-pin slew 0.135 ns (estimate)
   * - global route, before repair
     - -0.060
     - -0.057
     -
   * - global route, after repair
     - +0.036
     - +0.052
     - worst clock-pin slew 0.192 ns; 7 extra iterations, no overflow
   * - routed, before the ECO
     - +0.121
     - +0.022
     - 347 lines of slew and capacitance violators
   * - ECO pass 1
     -
     -
     - 470 buffers on 130 nets, 1,540 nets routed again
   * - ECO pass 2, before repair
     - +0.119
     - +0.022
     - 7 pins over; 22 buffers on 6 nets, 107 nets routed again
   * - final (flow's extraction, nominal)
     - +0.296
     - +0.014
     - no slew or capacitance violator; worst clock-pin slew 0.216 ns

Detailed routing and both ECO passes ended with no router violation and no
antenna violation (259 antenna diodes in the final netlist).

The picture then in ``runs/routed.png``, since replaced by later runs', was made from this run's final database by
``scripts/layout_picture.tcl`` (``LAYOUT_VIEW=routed``, resolution 3.3 um a
pixel, ``QT_QPA_PLATFORM=offscreen``) and reduced to four grey levels.

Sign-off
--------

The tool's lines (items that passed are not repeated)::

    PASS  lock, design, bench, size, placement, structure, antenna, grid,
          parasitics, crossings, slack (39 of 39), corners, equiv, coverage,
          macros, constrained, sdc, exceptions, gatesim, mutants, power,
          routing, rtl, ir, lvs, drc, goals
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst
                 u_lbuf.gen_bank[3].u_bank.u_macro/A_DIN[62] 0.6213 ns (at most 0.5952)
            (the same in shift mode; typical and fast passed)
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row stab:clocks: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF FAIL stab (not signed off): 27 passed; failed: clocks; open: electrical

Main figures: setup +0.119 ns, hold +0.022 ns; clock-pin slew at typical
63 ps (limit 150 ps); clock skew 0.705 ns (r04: 0.356 ns; the new clock-wire
buffers lengthen some branches); port skew 0.253 ns at slow; power 50.1 mW;
static IR drop 0.95 mV (0.08%) fed at the assumed TopMetal2 crossings; the
kit's DRC deck (862 rules) found no marker, LVS matched 190,668 instances,
49,971 nets and 97 ports; 49,554 placed cells, 55.8% utilization.
runs/signoff.csv is this run's record.

Own checks, run by ``make signoff`` on this build:

- Scan shift simulation through all eight chains on the routed database:
  PASS.
- Four-state reset simulation: PASS.
- TopMetal2 check on the GDS: PASS (no TopMetal2 shape).
- Extraction correlation: FAIL on capacitance, 4,628 of 10,156 signal nets
  longer than 50 um (45.6%) within 10% (target 90%); 198 of the 200 worst
  endpoints within 5% (target all), the largest error +5.30%.
- Stage margins: PASS, global-route setup WNS +0.036 ns against sign-off's
  +0.119 ns (difference -0.083 ns, window 0.25 ns); none of the 18,495
  endpoints timed after the tree fails at sign-off.

``make signoff`` therefore ended with "failed: signoff rc_correlation".

Diagnosis and the follow-up passes
----------------------------------

The ECO took the electrical misses from 336 pins to 3. Each pass's new routes
pushed one net that had been just inside the limit over it: the second pass
fixed 7 pins, and left ``A_DIN[62]`` of banks 2, 3 and one more at up to
0.621 ns. The same ECO script was then run by hand, outside make, on this
run's database: a third pass buffered that net (4 buffers), after which
``A_DIN[56]`` of banks 1 to 3 read 0.64 ns. A fourth pass that also takes
every SRAM input slower than 0.535 ns buffered 17 nets (41 buffers), and a
fresh extraction of its result found no pin over its slew or capacitance
limit and no SRAM input above 0.535 ns, at setup +0.112 ns and hold
+0.020 ns in the ECO's own timing session (the session gave r04's sign-off
figures exactly). The flow now runs three passes with that threshold
(ECO_PASSES, ECO_SRAM_SLEW). That setting has had no whole run and no
sign-off run: the four hand-run passes are not what make runs, so the
pending row stays.
