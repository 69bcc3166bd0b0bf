r03: first whole sign-off run
=============================

``signoff run signoff/stab.toml`` was started on the routed database and GDS
of r02 (commit 4144371), both modes, and was still in the kit's DRC deck
when the session closed, so ``drc``, ``goals``, ``levels``, ``record`` and
``faults`` were not reached and the run gave no verdict. Every other check
ran. The tool's lines::

    PASS  design       14 of 14 items passed
    PASS  bench        11 of 11 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 132 pins over; worst u_lbuf.gen_bank[2].u_bank.u_macro/A_DIN[36] 2.699 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold18668/X 320.9 fF (at most 300), u_lbuf.channel_data[4]$_DFF_P_/Q 308.5 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 106 pins over
            fail slew/func/fast_1p32V_m40C: 85 pins over
            (the same four items in shift mode)
    PASS  slack        39 of 39 items passed
    PASS  crossings    6 of 6 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed

Diagnosis
---------

All slew misses are SRAM data inputs, 96 line-bank ``A_DIN`` and 37
profile-memory ``B_DIN`` pins. Hold repair after the clock tree had put delay
cells at the drivers of the write-data nets, each of which runs to four line
banks, so a weak delay cell drove the whole net. The two capacitance misses
are one such delay cell and a channel data flop.

Fix
---

``repair_design`` now follows the hold repair in the clock-tree and
global-route stages. On the clock-tree database it took the slew and
capacitance violators from 81 to 0, with hold at +0.006 ns and setup
unchanged at +0.483 ns, and the global-route stage then ended at -0.011 ns
setup and -0.011 ns hold. That version has not been routed or signed off.

Not checked
-----------

- The kit's DRC deck did not finish, so the GDS has no DRC verdict. The
  router's own check showed no violation.
- The IR analysis was fed over all the block's pins and read a drop of
  0.07% on VDD at an average current of 1.5 uA, which is far below the
  block's expected draw. The feed at the chip's TopMetal2 crossings and the
  workload current are open.
- The extraction correlation and the stage-margin check were not run.
