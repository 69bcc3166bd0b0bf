r02: first clock tree, routing and GDS
======================================

The placed database of r01 (same RTL, flow of commit 4144371) was taken
through the clock tree, global and detailed routing, fill and GDS. The stage
figures below are the flow's own, with the kit's layer RC for estimates and
OpenRCX at the final stage. Func mode, slow corner for setup, both corners
for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Other
     - Time
   * - Clock tree and repair
     - +0.483
     - 0
     - +0.094
     - 853 hold endpoints repaired
     - 1.7 min
   * - Global route and antenna repair
     - -0.014
     - -0.014
     - -0.022
     - overflow 0, 3.44 m of wire, antenna violations 143 to 0
     - 9.6 min
   * - Detailed route
     - 
     - 
     - 
     - 0 violations after the optimization passes, 2.63 m of wire,
       313,983 vias, no wire on TopMetal1 or TopMetal2
     - 32 min
   * - Final, extracted
     - +0.576
     - 0
     - +0.060
     - 56% utilization
     - 

Global route demand was 31% on Metal2 and 30% on Metal3, and 4% and 6% on
Metal4 and Metal5, which are blocked over the banks. No channel mouth
overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          341456        106796           31.28%             0 /  0 /  0
    Metal3          588716        175623           29.83%             0 /  0 /  0
    Metal4          632246         23032            3.64%             0 /  0 /  0
    Metal5          776688         49512            6.37%             0 /  0 /  0

Setup reads 0.5 ns worse at global route than after the tree and better again
once extracted, as expected with the kit's layer RC. That gap is what the
extraction correlation has to close. The small global-route misses were left
to the routed database, where they are gone.

The picture then in ``runs/routed.png``, since replaced by later runs', was made by ``scripts/layout_picture.tcl`` with
``LAYOUT_VIEW=routed`` (fill cells hidden) and reduced to four grey levels.

Not checked in this record: the whole sign-off run, which is recorded
separately when it ends, and the extraction correlation.
