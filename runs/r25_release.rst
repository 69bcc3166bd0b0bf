Run r25: release 1.4.1, the grade's clock tree closed
=====================================================

Run r25 is the closing run of release 1.4.1: a fresh clone of commit
6418cf3 (trial t30's tree and the antenna stage's ECO pass of record r24),
built from an empty build folder with ``make gds views NUM_CORES=8``
(133 minutes). Its views were committed (b97535f), and in the same
clone at that commit, with no stage rerun, ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

The record was committed (0d45912), and ``signoff run
signoff/stab.toml --release`` on it, with its own ``--out``, gave::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

Stages
------

The placed database equals r22's and the tree stage's and global route's
equal trial t30's, byte for byte. The antenna stage found the same gate as
in r24 and now follows its repair with an ECO pass::

    ANTENNA STRICT FAIL: 8 items on 2 gate shapes in /work/r25/build/stab/antenna/5_4_eco.gds
    ANTENNA: 5 diodes
    ANTENNA: 5 nets routed again
    u_lbuf.write_address[5]$_DFFE_PP_/Q     0.30    0.36   -0.06 (VIOLATED)
    ECO: 1 buffers on 1 nets
    ECO: 8 nets routed again
    ANTENNA STRICT PASS: no item in /work/r25/build/stab/antenna/5_5_antenna_1_eco.gds

Clock tree
----------

``make clock_tree`` on the final database and the views' SPEF (check
measure, without OCV)::

    slow   func  clk_px        5911     12    1.416    2.348  0.304  0.932    1697         0    45       0
    typ    func  clk_px        5911     12    0.896    1.505  0.228  0.610    1697         0    45       0
    fast   func  clk_px        5911     12    0.593    1.027  0.181  0.434    1697         0    45       0
      168 of 168 budget checks pass
    clock_tree: PASS

Every ``clk_px`` register lies within 0.304 ns at slow (budget 0.50),
0.228 ns at typical (0.31) and 0.181 ns at fast (0.21), the latest sink at
2.348 ns at slow (2.84), and every SRAM clock pin leads its port registers
by 0.513 to 0.726 ns at slow (window 0.25 to 0.90). The latest register is
``u_lbuf.gen_bank[4].address[6]`` at every corner. Against trial t30's
routed trial only the typical skew moved (0.227 to 0.228 ns), with the ECO
pass's buffer and routes after the antenna repair.

``make clock_gap`` compares the routed tree with the global-route
estimates: the spread over every sink at slow is 0.932 ns routed against
0.972 ns in the global-route stage's estimate and 0.975 ns in the
clock-tree check's (gaps -0.041 and -0.044 ns), at typical -0.013 and
-0.014 ns, at fast -0.001 ns. Release 1.2.1's gap was +0.084 ns at slow,
and r22's -0.070 ns.

Figures against release 1.4
---------------------------

The table of the release notes (Japura-STAB release notes, release 1.4.1)
comes from this run and r22. Sign-off's figures: setup +0.309 ns, hold
+0.024 ns, port skew 0.126 ns, clock-pin slew 126.9 ps at typical, power
25.13 mW with 9.29 mW in the clock, IR drop 0.068%.

Extraction correlation
----------------------

``make rc_correlation`` (in ``make signoff``), on a layout that the
occupancy model was not fitted on::

    capacitance: 5279 of 10511 (50.2%) within 10% of OpenRCX, estimate/extracted median 1.010, 5th to 95th percentile 0.793 to 1.335
    endpoints: 200 of 200 within 5% of the extracted data arrival, mean error +1.15%, largest +1.85% at u_lbuf.captured[29]$_DFF_P_/D
    RC CORRELATION FAIL: capacitance 50.2% of nets within 10% (target 90%), delay 200 of 200 endpoints within 5% (target all)

The capacitance per routed micron carries 66.8% of the spread and the route
length 29.5%, as on r20 (66.8% and 29.8%). ``make rc_split`` on r25, first
run on this grade's layout:

.. list-table::
   :header-rows: 1

   * - Fitted on
     - Judged on
     - Fitted half
     - Judged half
     - Committed model on the judged half
   * - west
     - east
     - 52.5%
     - 52.4%
     - 52.8%
   * - east
     - west
     - 53.7%
     - 51.3%
     - 50.9%

A model fitted on one half judges the other within 0.4 points of the
committed model, so fitting again would not close the miss. The row stays
in ``signoff/pending``.

Not run
-------

No second clone built r25 from an empty folder. Trial t31 (record r24)
rebuilt the same commit's antenna stage onwards in trial t30's clone, from
databases equal to r25's up to the ECO stage. Its twelve views equal r25's (``make view_checksums`` in both clones).

runs/routed.png (layout by unit, with the spare groups, clock gates and tree
buffers by level), runs/r25_density.png and runs/r25_congestion.png come
from ``make pictures`` on r25's final database. r22's layout picture is kept
as runs/r22_routed.png.
