r04: first rebuild from a clean checkout with the fitted layer RC
=================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit
b928527: synthesis, floorplan with the fixed outline, placement, clock tree,
routing, GDS and the hand-off views, then ``signoff run signoff/stab.toml``
whole, in both modes. The flow ran from synthesis to the views in about
50 minutes on 8 threads; the sign-off run took about an hour, most of it in
the kit's DRC deck. A fault in the Makefile (the shell stopped at the
sign-off command's exit status) kept ``make signoff`` from running the own
checks, which were then run by their make targets on the same build.

Flow stages
-----------

Func mode, slow corner for setup, both corners for hold, the flow's
estimates with the fitted layer RC (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - detailed placement
     - +0.535
     - (ideal clocks)
   * - clock tree, after hold repair
     - +0.306
     - +0.094
   * - global route, before repair
     - -0.170
     - +0.075
   * - global route, after repair
     - +0.048
     - +0.072
   * - final, the flow's own extraction (nominal capacitance)
     - +0.440
     - +0.039

Global route ended with no overflow, and detailed routing with no
violation after antenna repair (110 diodes).

Sign-off
--------

The tool's lines (items that passed are not repeated)::

    PASS  lock, design, bench, size, structure, placement, antenna, grid,
          parasitics, crossings, slack (39 of 39), corners, coverage, equiv,
          macros, constrained, exceptions, sdc, gatesim, mutants, power,
          routing, ir, rtl, lvs, goals
    OPEN  electrical   7 of 19 items passed
            fail slew/func/slow_1p08V_125C: 336 pins over; worst
                 u_lbuf.gen_bank[7].u_bank.u_macro/A_DIN[26] 1.399 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
                 u_lbuf.write_address[0]$_DFFE_PP_/Q 371.2 fF (at most 300)
            (typical: 216 slew, 5 capacitance; fast: 89 slew, 1 capacitance;
            the same in shift mode)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 223.45 ps (at most 150),
                 u_lbuf.captured[369]$_DFF_P_/CLK; 1 of 5199 pins over
            (the same in shift mode)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row stab:drc: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row stab:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF FAIL stab (not signed off): 26 passed; failed: drc, clocks, record; open: electrical

So the kit's DRC deck found nothing in the GDS (its note: the SRAMs are
black boxes and density was not checked), and LVS passed. The ``drc`` and
``record`` failures are the pending rows that had become stale.

Main figures: setup +0.241 ns (func, slow), hold +0.041 ns (func, fast),
clock skew 0.356 ns, port skew 0.147 ns, power 49.3 mW on the workload,
static IR drop 0.87 mV (0.07%) with the grid fed at the 561 VDD and 578 VSS
crossings of the assumed TopMetal2 straps, 48,838 placed cells, 55.5%
utilization.

Own checks on this build
------------------------

- Scan shift simulation through all eight chains on the routed database:
  PASS.
- Four-state reset simulation: PASS.
- TopMetal2 check on the GDS: PASS (no TopMetal2 shape).
- Extraction correlation (global route against OpenRCX on this run, with
  the layer RC fitted on r02): FAIL on capacitance, 4,608 of 10,135 signal
  nets longer than 50 um (45.5%) within 10% (target 90%), ratio 0.76 to 1.36
  from the 5th to the 95th percentile, median 0.987; 199 of the 200 worst
  endpoints' data arrival within 5% (target all), the largest error +5.04%
  at ``u_corr.g_lane[2].u_lane.score[36]``.
- Stage margins: PASS, global-route setup WNS +0.048 ns against sign-off's
  +0.241 ns (difference -0.193 ns, window 0.25 ns), and none of the 18,495
  endpoints timed after the tree fails at sign-off.

Diagnosis
---------

Slew and capacitance: every slew miss is at a line bank's data input. The
write-data nets reach the banks of two channels of one column, and a signal
cannot cross a bank below Metal5, so the route leaves one channel through its
mouth, runs along the spine and enters the other. The placement estimate
draws the net straight across the bank. For example, ``A_DIN[32]`` of banks
1 to 3 was driven by one buf_2 in channel A, 450 um above channel B's pins
in a straight line, with the route going round the bank. The repair after
the tree, on placement estimates, saw nothing to fix.

Clock slew: the one register over the limit was left by the tree builder on
a branch net that also drives three leaf buffers 700 um away, 0.28 pF in
all.

What was tried next
-------------------

- Channel buffers at placement: each bank channel's share of a net that
  reaches line banks in more than one channel got a buffer in the spine at
  that channel's mouth, so that the estimate would follow the route (395
  buffers on 293 nets). Placed at the mouth, they were legalized into the
  channel's own rows; placed beyond the bank's halo, global route still
  needed over 30 extra iterations against 7 before, with its overflow at
  the channel mouths and over the banks. Both were stopped, and the code
  was not kept.
- Repairing slew on the global routes: the resizer legalized and rerouted
  after every buffer, about two buffers a minute, and was stopped.
- Kept: clock wires longer than 400 um are buffered once the SRAM clock pins
  have joined the tree, and a scripted ECO stage on the routed database
  buffers the nets that the extracted wires show over their limits (run
  r05).
