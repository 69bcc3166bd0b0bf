Run r21: release 1.3, the metal-only ECO on release 1.2.1
=========================================================

Release 1.3 changes two things in the function of release 1.2.1 (the
layout of commit 2a367e9, run r20), in metal and vias alone: ``CTRL`` resets
to 2, so that no frame is warped before a packet sets ``STAB_EN``, and bit
12 of each record's flags is the frame's ``STAB_EN``. The RTL, model,
bench, case and constraint changes are patches in ``eco/``, and the layout
change is the script ``eco/metal_eco.tcl`` on 1.2.1's final database, with
20 of the spare cells that release 1.2 placed (Japura-STAB specification,
section Metal-only ECO of release 1.3; flow guide, section Metal-only ECO).

Runs, in order:

1. Equivalence before routing: the script at commit da7074d on run r20's
   final database, stopped after the connections
   (``ECO_CONNECT_ONLY``), and sign-off's ``equiv`` on that database
   against the resynthesized patched RTL. It passed all six items in 25 s.
   Run r20's own final netlist fails the same comparison (five registers'
   next states, and four new registers without a partner).
2. Trial t24, the script at da7074d through routing on run r20's final
   database (build cache of r20, 8 threads). The detailed route of the 50
   touched nets took 2 minutes and left no violation, and moved 10 other
   nets. OpenROAD's antenna check then found one item, on the record
   register's output net::

       Net: scan_72783_Q
         Pin:   spare_px_068_mux/A0 (sg13g2_mux2_2)
           Layer: Metal3
             Cumulative area ratio:  233.46
             Required ratio:  200.00 (Cumulative area) (VIOLATED)
           Layer: Metal4
             Cumulative area ratio:  383.76
             Required ratio:  200.00 (Cumulative area) (VIOLATED)

   In a scratch session on t24's database, that net lost its wires, took a
   jumper on its global route (``repair_antennas -jumper_only``) and was
   routed again. The check then found no item, and 39 nets beyond the plan
   had moved in all.
3. Trial t24b (ee01c17), with the jumper on the global route before the
   first detailed route. The item was gone, but the router moved 487 nets
   that the ECO had not touched. Dropped.
4. Trial t24c (40d5632), with the jumper in rounds inside the routing
   session. The item stayed with the same ratios after each of three
   rounds, and the run was stopped.
5. Trial t24d (f2d3350), the form in the flow: connect and route in one
   session, then antenna sessions of their own on the routed database. The
   first antenna session repaired ``scan_72783_Q``, the second found no
   item, and the final session wrote the database. ``make eco_gds
   eco_views`` followed, and its LEF, Liberty and SDC were committed under
   release/eco_views (3aef27d). Own checks and sign-off in the r20 clone at
   3aef27d: ``SIGNOFF PASS stab_eco: 32 passed; not applicable: levels,
   record`` (with ``--record``, uncommitted), the strict antenna check, scan
   shift, spare check, four-state, TopMetal2, clock tree, timing models and
   view checksums passed, and the correlation failed as on release 1.2.1.
6. Run r21: a fresh clone of cdc5111 (release 1.2.1's last commit), built
   from an empty ``build/`` with an empty home folder on 8 threads of a
   15-core machine (``make gds views NUM_CORES=8``), while the ECO was
   written and tried. Its final database, GDS, netlist and committed views
   equal run r20's byte for byte, so release 1.2.1 rebuilds from the frozen
   design. The clone was then brought to b803f30 (make found every stage of
   the frozen design up to date), and ``make signoff NUM_CORES=8
   SIGNOFF_ARGS=--record`` ran the ECO flow beside 1.2.1's sign-off, then
   the ECO's sign-off beside the own checks of both layouts.

Spares and connections
----------------------

The script takes, for each function, the nearest free spare of its kind,
and for each new register a flop and the mux of the same group.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Connections
   * - Shadow, live and output-side ``STAB_EN`` (reset to 1 in 1.2.1)
     - ``spare_px_022``, ``_059`` and ``_052``, both inverters of each
     - One inverter between D and its old logic, one between Q and the
       functional loads; the flop then holds the true bit and resets to 0
   * - ``u_smooth.frame_stab_en``
     - ``spare_px_033_flop0`` and ``_mux``
     - Mux A0 the repeated live ``STAB_EN``, A1 the flop's Q, S the net of
       not ``s_sof``; reset pin on ``u_smooth``'s reset tree
   * - Live ``STAB_EN`` repeaters
     - inverters of ``spare_px_023``, ``_060``, ``spare_meta_01`` and
       ``spare_px_061``
     - Five stages of 106 to 374 um over 1,315 um
   * - ``u_smooth.rec_stab_en``
     - ``spare_px_061_flop1`` and ``_mux``
     - Mux A0 the flop's Q, A1 the frame register, S the record's load
       condition; reset pin on ``u_smooth``'s reset tree
   * - ``u_meta.entry_0[12]``, ``entry_1[12]``
     - ``spare_px_068_flop1`` and ``_mux``, ``spare_px_069_flop0`` and
       ``_mux``
     - Mux A0 the record register, A1 the flop's Q, S the entry's hold
       select; reset pins stay tied high
   * - ``u_meta.meta_data[12]``
     - ``spare_px_036_mux`` (load) and ``spare_px_037_mux`` (read)
     - The read mux selects between the two entry flops on the read
       select; the load mux takes it at ``meta_load`` and the old D logic
       otherwise

No existing cell loses its function, so none had to be left with its
inputs tied: the three ``STAB_EN`` flops keep theirs with the true bit,
their old D logic and loads stay connected through the new inverters, and
the old D logic of ``meta_data[12]`` feeds the load mux.

The ECO used 20 of the 810 gates and flops of the spare plan (4 of 162
flops, 6 of 81 muxes, 10 of 162 inverters, no delay cell, nand, nor or
xor) from 12 of the 81 groups. 50 nets changed pins: 16 new nets, the Q and
old D nets of the three copies, the old D net of ``meta_data[12]``, the Q
nets of the four spare flops, 8 control and reset nets tapped where their
buffer trees had room, and 15 tie nets.

New paths
---------

``make eco_paths`` on t24d, worst slack in ns of the paths through each
function's cells, on the extracted views with the patched constraints:

.. list-table::
   :header-rows: 1

   * - Function
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Shadow ``CTRL[0]`` inverters
     - 6.138
     - 0.689
     - 7.454
     - 0.238
   * - Live ``STAB_EN`` inverters
     - 3.375
     - 1.415
     - 6.491
     - 0.498
   * - Output-side ``STAB_EN`` inverters
     - 4.349
     - 1.067
     - 6.786
     - 0.381
   * - Repeaters to the frame register
     - 5.727
     - 1.652
     - 7.327
     - 0.545
   * - Frame register and mux
     - 4.838
     - 0.673
     - 7.014
     - 0.209
   * - Record register and mux
     - 4.858
     - 0.927
     - 6.986
     - 0.315
   * - Entry 0 bit 12 and mux
     - 4.085
     - 0.731
     - 6.669
     - 0.251
   * - Entry 1 bit 12 and mux
     - 3.768
     - 0.763
     - 6.527
     - 0.251
   * - ``meta_data[12]`` muxes (from the entries under the 8.47 ns bound)
     - 6.776
     - 1.159
     - 7.832
     - 0.409

No hold delay cell was needed. The worst hold path of each spare flop is
its scan connection to the next flop of its chain.

Nets routed again beyond the plan
---------------------------------

``make eco_rerouted`` compares every net's wires with release 1.2.1's DEF.
89 nets changed: the 50 planned ones and 39 that the detailed router moved,
10 in the routing session and 29 in the antenna session. No special net
changed. Each is named with the planned net whose new wires pass nearest
to its changed shapes (distance in um). The router moved them to make room
for those wires, since no other net lost its wires.

.. list-table::
   :header-rows: 1

   * - Net
     - Nearest planned net
     - um
   * - ``_022858_``
     - ``spare_px_061_hi0``
     - 2.9
   * - ``_022870_``, ``_025734_``, ``_026386_``, ``_025491_``
     - ``scan_72783_Q`` (record register)
     - 0.9, 0.5, 3.6, 7.4
   * - ``_029357_``
     - ``eco_live_stab_en_d``
     - 25.9
   * - ``_041600_``, ``u_lbuf.u_timer.event_bank[3]``
     - ``eco_output_stab_en_q``
     - 0.9, 0.4
   * - ``_048972_``, ``net15558``
     - ``spare_meta_01_lo2``
     - 89.6, 44.6
   * - ``_059996_``, ``_065733_``, ``_065735_``, ``_073734_``,
       ``u_meta.entry_0[7]``
     - ``net14724`` (entry hold select)
     - 47.0, 19.8, 22.0, 51.8, 10.1
   * - ``_072405_``, ``_073683_``, ``net15436``, ``net17643``,
       ``root_clk_meta_117809``
     - ``scan_72620_Q`` (entry 0 bit 12)
     - 2.1, 13.4, 41.8, 12.7, 15.1
   * - ``_073331_``
     - ``_073336_`` (output-side copy's old D net)
     - 0.9
   * - ``clknet_3_4_0_u_corr.g_lane[0].u_lane.clk``, ``net17602``,
       ``u_corr.g_lane[3].u_lane.score[30]``
     - ``eco_stab_en_repeater_4``
     - 9.7, 0.8, 2.6
   * - ``meta_data[10]``
     - ``eco_meta_data_12_d``
     - 0.8
   * - ``net14140``
     - ``net14340`` (entry hold select)
     - 9.5
   * - ``net15349``, ``u_corr.g_lane[0].u_lane.product[16]``,
       ``u_meta.entry_0[58]``
     - ``net16324`` (``u_smooth`` reset)
     - 2.0, 2.9, 37.0
   * - ``net16049``
     - ``eco_entry_0_12_d``
     - 3.2
   * - ``net17709``
     - ``eco_stab_en_repeater_3``
     - 1.3
   * - ``net17725``, ``net4151``, ``u_corr.g_lane[1].u_lane.score[27]``,
       ``u_corr.g_lane[3].u_lane.product[30]``,
       ``u_corr.g_lane[3].u_lane.score[28]``
     - ``scan_72783_Q`` (record register)
     - 1.4, 12.9, 4.4, 2.6, 2.2
   * - ``u_corr.g_lane[1].u_lane.score[13]``
     - ``spare_px_061_lo0``
     - 1.3
   * - ``u_lbuf.u_timer.out_pic_lines[0]``
     - ``_001392_`` (shadow copy's Q)
     - 4.4
   * - ``u_smooth.phase[1]``
     - ``eco_entry_1_12_d``
     - 0.6

Two are clock nets (a leaf of ``u_corr``'s lane clock and a
``clk_meta`` root net) and one a port net (``meta_data[10]``). The
frozen check does not hold wires of the clock tree, so the clock budgets
were judged again on the ECO's SPEF (below). Holding every other net while
the planned ones route, as shapes of special nets in a scratch session from
the DEF, was not tried.

Figures
-------

Sign-off of t24d against run r20 (release 1.2.1, the same database before
the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1 (r20)
     - 1.3 (t24d)
   * - Setup, slow (ns)
     - +0.519
     - +0.519
   * - Hold, fast (ns)
     - +0.067
     - +0.069
   * - Power, clock power on the workload run (mW)
     - 23.063, 9.488
     - 23.060, 9.489
   * - IR drop
     - 0.067%
     - 0.067%
   * - Wire length (um), vias
     - 2,738,358, 328,420
     - 2,745,239, 328,581
   * - Placed cells, cell area (um2)
     - 51,736, 864,683
     - 51,736, 864,683
   * - Registers that sign-off counts
     - 5,391
     - 5,395
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets with changed wires (goal at most 89)
     - 
     - 89
   * - ``clk_px`` skew slow, routed (own check, budget 0.87 ns)
     - 0.800
     - 0.800
   * - Strict antenna items
     - none
     - none
   * - Extraction correlation, long nets within 10% (own check)
     - 51.6%
     - 51.4% (against 1.2.1's estimate)

The ECO's final report lists five nets over a fanout of 8
(``place15447/X`` with 15 loads and four more). Each has the same loads in
release 1.2.1 and the extra loads are antenna diodes, which sign-off's
electrical check leaves aside; it passes with ``place15447/X`` at 6 of 8.

Closing run
-----------

Run r21 built release 1.2.1 from an empty build folder in a fresh clone of
cdc5111 while the ECO was written and tried. Its final database, GDS,
netlist and the six committed views equal run r20's byte for byte (the
global-route database differs in bytes, as between r19 and r19b, while the
databases after it are equal again). At b803f30 make found every stage of
the frozen design up to date, and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` took 93 minutes:

- 08:22 to 08:37, beside 1.2.1's sign-off: the ECO flow (patched copy,
  resynthesis, ECO stage with one antenna session repairing
  ``scan_72783_Q`` and a second finding nothing, GDS, views). The ECO's
  database, GDS and views equal trial t24d's byte for byte, so the
  committed release/eco_views stand.
- 08:22 to 09:08: ``SIGNOFF PASS stab: 31 passed; not applicable: frozen,
  levels, record`` (DRC 40 minutes).
- 09:08 to 09:53, beside the own checks of both layouts: ``SIGNOFF PASS
  stab_eco: 32 passed; not applicable: levels, record`` (DRC 42 minutes).

The ECO's sign-off items that the change bears on::

    PASS  frozen       10 of 10 items passed
    PASS  goals        12 of 12 items passed
        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
        nets_rerouted 89 (at most 89)
    PASS  equiv        5,395 of 5,395 registers' next states, clocks and resets
    PASS  crossings    qualified/u_meta.entry_0 236 crossings (the two spare flops among them)
    PASS  bench        9 runs, eco_reset and eco_abort among them
    PASS  faults       shadow_ctrl_reset caught by bench:run/test=eco_reset
                       (record of frame 0 beat 0: expected 00000803, got 00001803);
                       eco_spare_untied caught by the ECO's spare check

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2.1
     - 1.3 (ECO)
   * - Scan shift, spare check, four-state, TopMetal2
     - pass
     - pass (spare check with the 20 used cells listed)
   * - Strict antennas
     - pass, no item
     - pass, no item
   * - Clock tree, 168 budgets
     - pass (``clk_px`` 0.800 ns at slow)
     - pass (the same)
   * - Timing models, 20 slacks at slow and fast
     - pass
     - pass
   * - Power report
     - pass, 23.063 mW
     - pass, 23.060 mW
   * - View checksums
     - pass
     - pass
   * - Stage margins
     - pass, 0.064 ns
     - not judged (no stage of its own)
   * - Extraction correlation
     - FAIL, 51.6%; 200 of 200 endpoints
     - FAIL, 51.4% against 1.2.1's estimate; 200 of 200 endpoints
   * - Nets routed again, new paths
     - 
     - 89 nets (39 beyond the plan, as in t24d); the new paths as in t24d

``make signoff`` ended ``make signoff: failed: rc_correlation eco_checks``,
the second failing on ``eco_rc_correlation`` alone. Both correlation rows
stand in signoff/pending. The record (runs/signoff.csv, the ECO
configuration's rows added and 1.2.1's unchanged) was committed as e74744f,
and the release runs on it in r21's clone, side by side, gave::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS stab_eco: 33 passed; not applicable: levels

in 30 and 20 minutes (the ECO's record item 18 of 18). CI (``.ci/run`` with
an empty home folder on a fresh clone) passed at 056495d in 23 minutes,
beside the release runs, and at b5e767f in 16 minutes.
