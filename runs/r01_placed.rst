r01: first placement of the full design
=======================================

The full RTL (``LANES`` = 4) was synthesized, floorplanned at 53%, given its
power grid, scan-swapped and placed with the flow of commit 0eef473 (RTL of
commit 04ea18a). Nothing was routed and no clock tree was built, so all
timing is with ideal clocks and placement wire estimates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 78,047 cells, about 40,000 of them ABC buffers that the floorplan
       removes
   * - Floorplan
     - cells 729,890 um2, macros 1,502,120 um2, core 2,513.76 x 1,678.32 um,
       52.91% utilization, die 2,544.48 x 1,708.56 um
   * - Global placement
     - WNS +0.415 ns, routing overflow estimate 552 tiles (0.66%)
   * - Detailed placement
     - WNS +0.366 ns, TNS 0, 46,723 instances (5,535 tie cells, 4,099
       buffers)
   * - Scan
     - chains 0 to 6 of 717 to 727 ``clk_px`` flops, chain 7 of 138
       ``clk_meta`` flops
   * - Checks
     - no unconstrained endpoint in either mode, check_placement clean,
       both supply nets connected, floorplan and scan targets met,
       ``signoff run --early`` PARTIAL with lock, sdc, constrained and
       exceptions passing

The worst func path at detailed placement, from the flow's report::

    Startpoint: u_corr.ref_broadcast[9]$_DFF_PN0_
    Endpoint: u_corr.g_lane[0].u_lane.product_high[22]$_DFF_P_
      0.72    0.72 ^ u_corr.ref_broadcast[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      ...
      0.18    7.48 v _090475_/X (sg13g2_xor2_1)
                  7.84   data required time
                  0.37   slack (MET)

The first multiplier stage of the lanes binds. The reference entry is
broadcast to all four lanes and reaches them through three buffers, 0.93 ns
in all. The profile memory capture endpoints (R10) have about 1.1 ns of
slack with ideal clocks, and every bank read path met.

Decisions
---------

- ``LANES`` stays at 4. The placed design already holds about 37,000 logic
  cells at the smallest legal lane count, above the 32,000 planned.
- The scan enable had 5,205 loads and no buffer after placement, because case
  analysis hid the net from repair. The repair stages now free the scan
  controls and bound them by one ``clk_px`` period, while the committed SDC
  keeps its case analysis for sign-off.
- The first power grid used 2.2 um Metal5 straps that left whole rails
  unconnected (PDN-0178, PDN-0179). Straps of 1.0 um midway between rails,
  and rows cut in the slot between the profile memories, connected every
  rail.

Not checked
-----------

Global routing, the clock tree, hold, extraction, IR drop and DRC were not
run. Congestion at the channel mouths is untested.

The picture ``placed.png`` was made by ``scripts/layout_picture.tcl`` from
the detailed placement and reduced to four grey levels with ImageMagick.

Project checks on this database
-------------------------------

``make scan_shift_sim`` traced and shifted every chain of the placed netlist
at the 40 ns shift clock (SCAN SHIFT PASS, chains of 727, 725, 723, 723, 723,
723 and 717 ``clk_px`` flops and 138 ``clk_meta`` flops, 5,199 flops in
all). ``make xprop_sim`` ran the RTL in Icarus from an unknown start through
both resets, two frames and a mid-line ``rst_px_n``, with no control output
unknown (XPROP PASS). Each check failed when given a bad input: a chain cut
by moving one scan-data pin to a tie cell, a clock gate's test enable tied
low, and a copy of the RTL with the reset of the line timer's output valid
removed.
