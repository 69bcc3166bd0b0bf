Run r10: fresh-clone rebuild
============================

Run r10 is ``make signoff`` in a fresh clone, from an empty ``build/``,
with an empty home folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` set::

  git clone <repository> && cd <clone>
  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

at commit ab892d3, the commit that added the antenna data to the abstract
LEF. It ran beside other runs on the same machine (an ECO trial on 6
threads and, from 19:00, run r11 on 8).

Time
----

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Synthesis to the views (``make gds views``)
     - 91 min (detailed route 37 min, ECO 32 min)
   * - ``signoff run`` whole, with ``--record``
     - 73 min (DRC with the kit's extra rules 66 min)
   * - Own checks
     - 10 min
   * - Total
     - 2 h 55 min

Result
------

The stage databases are identical, byte for byte, to run r09's (r08's
stages to detailed route, then r09's ECO to views): the floorplan, power
grid, global and detailed placement, clock-tree, routed-and-filled and final
databases have the same SHA-256. The two netlists, the LEF, the three
timing models and the two SDC files are identical to r09's and to those
committed under release/views. The global-route database differs in its
bytes only; its log is identical to r08's but for run times. The GDS has
the same size and differs in 2,028 bytes, the write times that KLayout puts
in the library and structure headers, and each SPEF in its ``*DATE`` line.

Sign-off::

  SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

``runs/signoff.csv`` as written by ``--record`` is identical to r09's.
Setup +0.123 ns at slow, hold +0.039 ns at fast, DRC clean with the kit's
extra rules, LVS matched, IR drop 0.08% at 52.8 mW.

Own checks, in the order ``make signoff`` runs them (this commit's
``make signoff`` did not yet hold ``antenna_strict``)::

  SCAN SHIFT PASS (84 s)
  XPROP PASS (43 s)
  TOPMETAL2 PASS
  RC CORRELATION FAIL: capacitance 44.8% of nets within 10% (target 90%), delay 200 of 200 endpoints within 5% (target all)
  STAGE MARGINS PASS: global-route setup WNS +0.004 ns from sign-off (window 0.25 ns), 0 endpoints failing at sign-off had met their CTS margin
  CLOCK TREE PASS
  MODEL CHECK PASS (slow) and (fast): 20 slacks agree within 0.010 ns

``make signoff`` ended with ``make signoff: failed: rc_correlation``, the
row that stands in ``signoff/pending``.

The strict antenna check
------------------------

``make antenna_strict`` was written after r10 started. Run on r09's GDS,
which r10 reproduced, it fails::

  Ant.b_Metal3: gate polygon: (372.32,1505.76;...;372.45,1505.76); largest cumulative ratio sum_m1_m3 222.4; per layer: m2_ratio 52.5, m3_ratio 169.1
  Ant.b_Metal3: gate polygon: (372.32,1512.56;...;372.45,1512.56); largest cumulative ratio sum_m1_m3 214.3; per layer: m2_ratio 57.3, m3_ratio 156.1
  ...
  ANTENNA STRICT FAIL: 20 items on 4 gate shapes in .../stab_top.gds

The four gate shapes lie inside ``u_profile.g_memory[0]``, and the two
nets are its ``A_ADDR[0]`` and ``A_ADDR[1]`` (Japura-STAB flow guide, section
SRAM antennas). The same check passes on a 100 um square of r09's logic cut
from the GDS (x 1,200 to 1,300 um, y 600 to 700 um). Run r11 takes the
ECO's diodes for these nets through sign-off.
