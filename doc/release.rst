Japura-STAB release notes
=========================

Release 1.2 (not released)
--------------------------

Release 1.2 of Japura-STAB is release 1.1 with spare cells: 81 groups of
spare flops, gates, inverters and delay cells with their tie cells,
placed, clocked and stitched so that a later change to the function can be
made in metal and vias alone (specification, section Spare cells;
integration notes, section Spare cells). The RTL, testbench, cases and
model are those of 1.1, and so are the die, pins, supply grid and routing
layers. Its closing run, r18, gives SIGNOFF FAIL on two clock pins, so 1.2
is not released, and release 1.1 (commit b2a4585) stays the block's
release.

Status
~~~~~~

Run r18 is a fresh clone of commit db71603, built from an empty build
folder with ``make gds views NUM_CORES=8`` in 66 minutes. ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone found every stage
up to date and ran the whole sign-off and every own check::

    SIGNOFF FAIL stab (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, levels, record

- ``clocks``: the clock pins of ``spare_px_063_flop0`` and ``_flop1``
  reach 151.3 ps at typical against 150 ps (2 of 5,553 pins, in both
  modes). The tree stage joins each spare group to the nearest net of the
  free tree whose sinks arrive inside the registers' spread, and for this
  group that net lay 640 um away (record r18).
- ``rebuilt`` and ``record`` compare with release 1.1's views and record,
  as the first run of a new layout must; r18's views and record are
  committed with it.
- Everything else passed, the power goals among them: 22.58 mW and clock
  power 9.01 mW against 38.0 and 10.0 mW, DRC clean on the kit's deck
  with its extra rules, LVS matched, setup +0.437 ns at slow, hold
  +0.047 ns at fast, and every planted fault caught, the new
  ``spare_untied`` among them.
- The project's own checks: the scan shift simulation through every chain
  (spares included), the spare check on the placed and routed databases,
  the four-state simulation, TopMetal2, the clock-tree budgets (168 of 168:
  ``clk_px`` skew 0.839, 0.510 and 0.335 ns; SRAM pins +0.005 to
  +0.320 ns), the stage margins (0.135 ns, held out), the timing models,
  the power report and the view checksums pass. The strict antenna check
  fails on one net (``_056810_`` into ``_129800_/B1``, a cumulative ratio
  of 200.7 against 200 on Metal3), and the extraction correlation fails
  (51.4% of long nets within 10%, held out).

``make signoff`` ended ``make signoff: failed: signoff antenna_strict
rc_correlation``. The block is not signed off: sign-off does not pass, and the
extraction-correlation row stays open (51.4% of long nets within 10% against 90% on
r18, the first layout the occupancy model was not fitted on). No release run was
made. Releases 1.0 and 1.1 gave SIGNOFF PASS and were not signed off by the
requirements' definition either, since their ``make signoff`` ended
``failed: rc_correlation``.

Spare groups
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Per group
     - In all
   * - ``sg13g2_sdfrbpq_1`` scan flop with reset
     - 2
     - 162
   * - ``sg13g2_mux2_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_nand3_1``, ``sg13g2_xor2_1``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 81 each
   * - ``sg13g2_inv_2``
     - 2
     - 162
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - 243 and 81
   * - All
     - 14
     - 1,134 (810 logic cells, 324 tie cells), 20,428 um2

78 groups have ``clk_px`` flops (71 on the lattice, 4 for the channels and
core edges, 3 at the densest registers) and 3 have ``clk_meta`` flops
beside the metadata bridge. The farthest ``clk_px`` register lies 182.2 um
from a group (limit 195 um), the farthest ``clk_meta`` register 678.5 um
(limit 900 um). Every spare flop is on a chain of its clock and on its free
tree, and every spare input is tied (``make spare_check`` on the placed
and the routed databases).

Cost against 1.1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r15)
     - 1.2 (r18)
   * - Placed cells, fill aside
     - 50,621
     - 51,719
   * - Placed cell area (um2)
     - 843,747
     - 863,685
   * - Utilization with the spares
     - 53.42%
     - 53.91%
   * - Power, clock power (mW)
     - 21.455, 8.67
     - 22.58, 9.01
   * - Setup, hold (ns)
     - +0.256, +0.066
     - +0.437 ns, +0.047 ns (fast)
   * - Hold delay cells
     - 1,229
     - 1,177

Views
~~~~~

The views of r18 are written by ``make views``; LEF, Liberty and SDC are
committed under release/views, and the whole sign-off holds them equal to
the ones that a clean build writes. ``make view_checksums`` lists them:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 61,050,280
     - ``79828d4775becac5cc6c9b1e2c23dbec58fb7ee014df96e096fc26424cf5bd0c``
   * - ``stab_top.v``
     - 6,529,234
     - ``15638ed919283315fbe45a30d4df4e2107552bae6aa69643956b4757fe4e5331``
   * - ``stab_top_pg.v``
     - 16,411,629
     - ``6e04c88a55775016538416b6d56048fabdc0fe86202274f3794c0e67f564638b``
   * - ``stab_top_slow.spef``
     - 50,783,148
     - ``0de4e118a4e8ef69159cc692fe9f65d648bec62e04052ce44cad5cc8a5ad1c42`` (without ``*DATE``)
   * - ``stab_top_typ.spef``
     - 50,783,148
     - ``0657c0343952a5727900cc1c61143721db22d7ec7def6d6420b2219d06e9abd6`` (without ``*DATE``)
   * - ``stab_top_fast.spef``
     - 50,783,148
     - ``ea42395d54953441eb056625f28739e5b3082c25a61cdd22ddcdb0322b6c9891`` (without ``*DATE``)
   * - ``stab_top.lef``
     - 32,257
     - ``a1b2a70b63e9471c374d8c383c7089a9a046f27d8598a9702213bc6adeb8e604``
   * - ``stab_top_slow.lib``
     - 83,492
     - ``907018bf29cbd9619568504666dee093370a18dffa1fb9c8fcdca97a09310c04``
   * - ``stab_top_typ.lib``
     - 83,490
     - ``8eca187feb4474597c2ea751c434ea6b0fd56c4f48aeb8df142e57e25c7db2ee``
   * - ``stab_top_fast.lib``
     - 83,491
     - ``9c4d2e5698da38c752b02aaccf3c8fa6bbadb36b6ac576e3668824a26b215132``
   * - ``stab_top_func.sdc``
     - 87,448
     - ``6fd4f69daeef03c7e6d9e211a7f1cf8a601ef9203b3e8c653b1e473add1e4f07``
   * - ``stab_top_shift.sdc``
     - 87,468
     - ``414fa2019f55f35dedfdb7b078aa593be805d41bf20f44b8a80c58677e30f38f``

Known weaknesses
~~~~~~~~~~~~~~~~

- Two spare flops' clock pins miss sign-off's 150 ps at typical by
  1.3 ps. Of the 81 groups, 33 joined a net more than 300 um away and one
  1,129 um away; a trial that gave groups beyond 150 um a leaf buffer of
  their own (on r18's placed database, at the tree stage only, not kept)
  moved the slow edge to the leaf buffers' inputs, 0.285 ns at slow. The
  next attempt should join far groups through a buffer at the net's end,
  or let the builder take the far groups alone.
- The distance rule is derived from release 1.1's setup margin
  (0.256 ns); 1.2's own margin at sign-off is +0.437 ns.
- The ``clk_meta`` groups stand where the estimate put the bridge's
  registers, and the placement moved them up to 680 um away; the
  ``clk_meta`` limit of 900 um (its own margin and the capacitance limit)
  holds them.
- The strict antenna check finds one logic input 0.35% over the kit's
  cumulative limit; the ECO adds margin diodes only at SRAM inputs.
- The extraction-correlation target stays missed on the held-out layout
  (51.4%; flow guide, section Held-out figures).
- The largest endpoint error of the correlation grew to -4.73% (r15
  -2.06%), near the 5% target.
- The SRAM clock pins stand up to +0.320 ns after their port registers
  against 0.35 ns; the tree stage trims their delay chains to 0.2 ns with
  the placement estimate, and routing added up to 0.07 ns in r16.


Release 1.1
-----------

Release 1.1 of Japura-STAB is the flat block ``stab`` (top ``stab_top``) of
run r13, rebuilt byte for byte by runs r14 and r15 (the closing run), a
frame-unsteadiness stabilizer for one color pass of a 2K film scan on IHP
SG13G2. It holds eight 512x64 line banks and two 512x32 two-port profile
memories of the kit, 37,912 logic cells and 50,621 placed cells in the die
of release 1.0, 2,544.48 x 1,708.56 um, with the same pins, supply grid
and routing layers. Its function is that of 1.0.

Status
~~~~~~

Run r13 is a fresh clone of commit f890621, built from an empty build
folder with ``make gds views NUM_CORES=8``; its views are committed at
ed58220, which changes no input of a stage, and its record sign-off there
gave SIGNOFF PASS with 31 checks. A machine restart cut off r13's own
checks and release run and lost its build folder. Run r14 is a fresh clone
of commit 0a0e887 (r13's views and record committed), built from an empty
build folder with ``make gds views NUM_CORES=8`` in 49 minutes; every one
of its views has r13's checksum (below), so the layout is r13's. On that
build:

- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 0a0e887 found
  every stage up to date and ran the whole sign-off::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

  DRC is clean on the kit's deck with its extra rules, LVS matched, setup
  +0.256 ns at slow, hold +0.066 ns at fast, no pin over its slew,
  capacitance or fanout limit, and both power goals met. Its record,
  runs/signoff.csv, came out equal to the committed one (r13's), byte for
  byte.
- ``signoff run signoff/stab.toml --release`` at 0a0e887, whose committed
  record equals r14's::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

- The project's own checks on r14: all passed but two. The extraction
  correlation's capacitance half failed (45.1% of long nets within 10%
  against 90%; its endpoint half passed, 200 of 200 within 5%), and the
  stage margins failed: global route read setup +0.561 ns against
  sign-off's +0.256 ns, 0.305 ns apart against a window of 0.25 ns
  (record r14 has the cause).

Commit 69cf534 corrects the global-route estimate (below). Run r15 is a
fresh clone of it, built from an empty build folder with ``make gds views
NUM_CORES=8`` in 58 minutes; every one of its views has r13's checksum, so the layout is r13's. On that build:

- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 69cf534 found
  every stage up to date and ran the whole sign-off::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

  DRC is clean on the kit's deck with its extra rules, LVS matched, setup +0.256 ns at slow, hold +0.066 ns at fast, both power goals met, and the record it wrote, runs/signoff.csv, equals the committed one (r13's and r14's) byte for byte.
- ``signoff run signoff/stab.toml --release`` at 69cf534::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

- The project's own checks: the scan shift simulation on the routed
  database, the four-state simulation, the TopMetal2 check, the strict
  antenna check (no item), the stage margins (global route +0.376 ns
  against sign-off's +0.256 ns, 0.120 ns apart), the clock-tree budgets
  (168 of 168; ``clk_px`` skew 0.808, 0.498 and 0.338 ns against 0.87,
  0.54 and 0.36 ns), the timing models (20 slacks within 10 ps at slow and
  at fast), the power report (21.455 mW) and the view checksums pass. The
  extraction correlation's capacitance half fails (51.5% of long nets
  within 10% against 90%; its endpoint half passes, 200 of 200 within 5%,
  largest -2.06%), and ``make signoff`` ended ``make signoff: failed:
  rc_correlation``.

The extraction-correlation row stays open in ``signoff/pending``, as in
1.0; the stage-margin row that r14 opened is closed by r15. Sign-off does
not judge the project's own rows, so its runs pass while the correlation
row is open. By the requirements' definition (section Verification and
sign-off), SIGNOFF PASS and every own script passing, release 1.1 is not
signed off: the correlation stands at 51.5% of long nets within 10%
against 90%, set by the next-track coupling that the detailed router
decides. Records r15 (runs/r15_release.rst), r14
(runs/r14_release.rst, with the sign-off's figures and worst paths) and r13
(runs/r13_release.rst, the release build) have every figure above.

What changed
~~~~~~~~~~~~

- Clock gates. 39 new gates, 45 in all, each a ``stab_clock_gate`` with
  ``scan_en`` on its test enable: the sample thirds, per-channel write
  data, write address, bank addresses, bank captures, channel mouths and
  taps of the line buffer; the packet decoder and the live settings; the
  two FIFO entries of the metadata bridge; the active correction of the
  warp; the sample and pipeline stages of the accumulator. The
  specification (section Clock gates) lists each gate's registers and
  enable. The warp filters, the line timer and the stream registers stay on
  the free clock.
- Line banks. ``A_REN`` now falls with ``A_MEN``; a bank's clock edge costs
  69 to 91 pJ with ``A_MEN`` high and at most 2.1 pJ with it low (typical
  Liberty), and the banks were already enabled only for their own access.
- Clock tree. Leaves ``sg13g2_buf_4``, levels and roots ``sg13g2_buf_8``,
  the port wire ``sg13g2_buf_16``, no dummy loads, a buffer every 200 um,
  drivers of nets slower than 0.2 ns at slow one size up, and the loads of
  a net over the fanout limit split behind leaf buffers (flow guide,
  section Clock power; records r12).
- Clock budgets derived from the output budget and the setup margin
  (specification, section Timing plan): ``clk_px`` skew 0.87, 0.54 and
  0.36 ns and insertion delay 3.85, 3.98 and 4.05 ns at slow, typical and
  fast.
- The ECO reads one whole-design antenna report for the SRAM inputs, in
  place of one check per net.
- The global-route estimate keeps the capacitance that the estimator puts
  on pin nodes and its SPEF leaves out, and scales each net with over
  50 um of guides by the track occupancy around them (flow guide, section
  Pin nodes and track occupancy). It moves no cell or wire; the global-route
  stage now reads the correlator's worst path at +0.376 ns where it read
  +0.628 ns, against +0.256 ns at sign-off.
- The GDS is written without time stamps, and ``make view_checksums``
  gives each SPEF's checksum without its ``*DATE`` line, so that a rebuild
  compares with these notes by checksum.
- New own checks and tools: ``make power_report``, ``make view_checksums``,
  ``make workload_saif`` and ``make power_estimate``; the layout picture
  draws the clock gates and tree buffers by level.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power on the workload run at the typical corner (the run of
1.0, unchanged), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (r11)
     - 1.1 (r14)
   * - ``power_mw``
     - 52.84
     - 21.45
   * - ``clock_power_mw``
     - 24.83
     - 8.67
   * - Sequential
     - 15.91
     - 8.81
   * - Macro
     - 10.75
     - 2.65
   * - Combinational
     - 1.35
     - 1.33

.. list-table::
   :header-rows: 1

   * - Class (r14, ``make power_report``)
     - Count
     - Power (mW)
   * - Clock-tree buffers ``sg13g2_buf_4`` (leaves)
     - 533
     - 2.521
   * - Clock-tree buffers ``sg13g2_buf_8`` (levels, roots)
     - 1,136
     - 5.896
   * - Clock-tree buffers ``sg13g2_buf_16`` (port wires)
     - 5
     - 0.128
   * - Clock gates
     - 45
     - 0.127
   * - Registers on the free clock: ``u_warp`` 991, ``u_lbuf`` 204, ``u_meta`` 166, ``u_pkt`` 102, reset synchronizers 4
     - 1,467
     - 6.782
   * - Registers behind gates: ``u_lbuf`` 1,409, ``u_corr`` 1,093, ``u_smooth`` 486, ``u_warp`` 220, ``u_meta`` 206, ``u_pkt`` 187, ``u_accum`` 183 (0.739 mW), ``u_profile`` 140
     - 3,924
     - 2.023
   * - Line banks, profile memories
     - 10
     - 2.649
   * - Hold delay cells
     - 1,229
     - 0.034
   * - Other logic
     - 42,098
     - 1.295
   * - Total
     - 193,573 with fill
     - 21.455

The workload run is mostly band lines (288 of 305), so it weighs the
accumulator, correlator and profile store far above a 2K color pass. The
specification (section Workload run and power) gives a frame-weighted
estimate for a pass as a second figure: 18.6 mW. It is an estimate;
the judged figure is ``power_mw`` above.

Views
~~~~~

The views come from run r13 and are written by ``make views``; runs r14
and r15 wrote the same files. The small
ones are committed under release/views, and the whole sign-off holds them
equal to the ones that a clean build writes. The others stay in the build
folder, ``build/stab/views``. ``make view_checksums`` lists them; each
SPEF's checksum is taken without its ``*DATE`` line, and the GDS carries no
time stamps, so a rebuild of this commit gives these checksums.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contents
     - Bytes, SHA-256
   * - ``stab_top.gds``
     - layout with the kit's cell and SRAM layouts merged, TopMetal2 empty, no time stamps
     - 60,385,972,
       ``453790756e4aac1195f825f39ae3b9216fa2931478124247f0b0299bbe3fb595``
   * - ``stab_top.v``
     - netlist without fill cells and supply pins, for timing and simulation
     - 6,409,819,
       ``111cd2bfc8d250daa9247715b41fc6da7343e4a6cbdd7c30b6e94a62912e337a``
   * - ``stab_top_pg.v``
     - netlist with fill cells and supply pins, for LVS at the chip
     - 16,314,776,
       ``c3bc4113074c4636216d354c2aa951f9c8c1ca1009b2dde679ece1b384bf0dea``
   * - ``stab_top_slow.spef``, ``_typ``, ``_fast``
     - OpenRCX extraction with the kit's nominal rules, capacitance times
       1.12, 1.00 and 0.88; checksums without the ``*DATE`` line
     - 50,158,917 each;
       slow ``e975f4911eaa8652d7cb72dc7d695425b4487dd9fb86030260ea0b8d8a0e1f9d``,
       typical ``8638427ba5f64509c48bba022b6a2479fb24bb31969b8f94a68c5a5374bf1a93``,
       fast ``e142f83c1792ef2ed89039debb9c120b6d89c5e6be39f7d727e1c0538e94f385``
   * - ``stab_top.lef``
     - abstract, pins on their edges with antenna data, Metal1 to TopMetal1 obstructions (committed)
     - 33,395,
       ``8a7f6521a58dc386ba0bb1ad74735945c1c34cae432bc42edeb72bf7ff572e5c``
   * - ``stab_top_slow.lib``
     - timing model at slow_1p08V_125C, written with that corner alone (committed)
     - 83,490,
       ``4dff810c2e262f21ec72190d11525c0e79e23678cb710058c39002eb237f3f8b``
   * - ``stab_top_typ.lib``
     - timing model at typ_1p20V_25C (committed)
     - 83,487,
       ``068db9b65715658f99dd4d6a297ae2fef2a754c2646dd934929a9e2d771567cd``
   * - ``stab_top_fast.lib``
     - timing model at fast_1p32V_m40C (committed)
     - 83,490,
       ``e7204bb00e46762fd9ea211e21b1ec2275a3492fe0fafa44f22b072abeb5df28``
   * - ``stab_top_func.sdc``
     - func mode's constraints from the final timing session (committed)
     - 87,568,
       ``b10f29da7c301817ed5492875aea2d0ed20e236bcae44de264971f50f1fd3258``
   * - ``stab_top_shift.sdc``
     - shift mode's constraints from the final timing session (committed)
     - 87,588,
       ``24e75f22f6e94b08006162ab731e1c273cdeb75f5cd6a8099127bea33b3a80bd``

Rebuilding
~~~~~~~~~~

From a clean checkout with the installed tools (README, section Tools)::

  make signoff NUM_CORES=8

rebuilds from synthesis to GDS and the views, runs the whole sign-off and
the project's own checks, and fails if any of them fails; with the open
correlation row it ends ``make signoff: failed: rc_correlation``. A
release run is ``signoff run signoff/stab.toml --release`` after the record
of ``SIGNOFF_ARGS=--record`` is committed. Release 1.0 is commit 0213109.

Known weaknesses
~~~~~~~~~~~~~~~~

- The occupancy model of the global-route estimate was fitted on r14's
  layout, and r15 rebuilt that layout, so r15's stage-margin and
  correlation figures are not an independent test of it.
- Extraction correlation: 51.5% of long nets within 10% against
  the specification's 90%, for the reasons given in 1.0 below; 200 of 200
  endpoints within 5%.
- The power figures rest on the workload run, which is mostly band lines;
  the frame-weighted estimate above is not a sign-off figure, and glitch
  power is left out of the activity (sign-off's note).
- ``u_accum``'s gates are open for 87% to 93% of the workload run, since
  it works on every band line; in a 2K pass they are open for about 8% of
  the cycles.
- The warp filters (559 tap and 136 sample registers) stay on the free
  clock, since the output is valid in 91.8% of the workload's cycles.
- Branch coverage fell from 99.5% to 98.7%: the hold branches of the
  live settings, ``frame_count`` and the active correction now get a clock
  only when they load, as the weight unit's did in 1.0.
- The clock-tree trials read skew, power, slew and hold cells but not
  fanout, and run r12's sign-off found ten tree roots over the fanout
  limit; the tree stage now splits such nets, but its log still reports no
  fanout.
- The SRAM clock pins trail their port registers by up to 0.334 ns at
  slow against the 0.35 ns budget (own clock-tree check), and hold is
  +0.066 ns at fast, on an accumulator path into a profile memory.
- Hold delay cells rose from 1,099 to 1,229 with the larger skew of the
  sized tree (0.808 against 0.697 ns at slow). They draw 0.034 mW on the
  workload run; a tree with less skew would need fewer, at more clock
  power.
- The weaknesses of 1.0 below stand unless this section says otherwise.
  The ECO's SRAM antenna check is now one whole-design report; its
  figures are as before.

Release 1.0
-----------

Release 1.0 of Japura-STAB is the flat block ``stab`` (top ``stab_top``) of
run r11, a frame-unsteadiness stabilizer for one color pass of a 2K film scan
on IHP SG13G2. It holds eight 512x64 line banks and two 512x32 two-port
profile memories of the kit, 37,578 logic cells and 50,233 placed cells
in a die of 2,544.48 x 1,708.56 um. Signals use Metal2 to Metal5 and the
supply grid Metal1, Metal5 and TopMetal1, and TopMetal2 stays free for the
chip.

Status of 1.0
~~~~~~~~~~~~~

Sign-off is the installed ``signoff`` command. Run r11 is a fresh clone of
commit 86e0ddf, built from an empty build folder with ``make gds views
NUM_CORES=8``; its views are committed at 593ba3a, which changes no input
of a stage. On that build:

- ``signoff run signoff/stab.toml --record`` at 593ba3a, the sign-off that
  ``make signoff`` runs: SIGNOFF PASS for ``stab`` in both modes, 31
  checks passed (frozen, levels and record not applicable), the committed
  views equal to the rebuilt ones. DRC is clean on the kit's deck with its
  extra rules, LVS matched, setup +0.123 ns at slow, hold +0.036 ns at
  fast, and no pin over its slew, capacitance or fanout limit.
- ``signoff run signoff/stab.toml --release`` at commit 76b3e1b (r11's
  record committed)::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

- The project's own checks: scan shift, four-state, TopMetal2, the strict
  antenna check, stage margins (global route 0.004 ns from sign-off),
  clock-tree budgets (``clk_px`` skew 0.347 ns at fast against 0.35 ns)
  and the timing models pass. The extraction correlation fails its
  capacitance half: 44.9% of long nets within 10% against 90%. Its
  endpoint half passes (200 of 200 within 5%, largest +2.89%).

The extraction-correlation row stays open in ``signoff/pending`` with its
figures, its cause and four attempts. Sign-off does not judge the
project's own rows, so its release bar passes while this row is open. The
specification asks for both correlation targets on the final run, and this
release meets one of them. By the requirements' definition (section
Verification and sign-off), release 1.0 is not signed off: the
correlation stood at 44.9% of long nets within 10% against 90%. Record r11
(runs/r11_release.rst) has every
figure above, and record r09 the closure work behind them.

Views of 1.0
~~~~~~~~~~~~

The views come from run r11 and are written by ``make views``. The small
ones are committed under release/views, and the whole sign-off holds them
equal to the ones that a clean build writes. The others stay in the build
folder, ``build/stab/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contents
     - Bytes, SHA-256
   * - ``stab_top.gds``
     - layout with the kit's cell and SRAM layouts merged, TopMetal2 empty
     - 59,513,956,
       ``add6ef02e60dc9d24d5007a01ed3ec7aa9e464f2a9a9f2bcd2c2d13b96d72590``
   * - ``stab_top.v``
     - netlist without fill cells and supply pins, for timing and simulation
     - 6,265,022,
       ``ad60709bd38364eb50db5815fc908b7071ea8bdcb996bfcda85d5d189704def3``
   * - ``stab_top_pg.v``
     - netlist with fill cells and supply pins, for LVS at the chip
     - 16,015,373,
       ``a6f03362ddb8900aadab48911ef2ee631906b85460a534b1cf6a9e8264c69311``
   * - ``stab_top_slow.spef``, ``_typ``, ``_fast``
     - OpenRCX extraction with the kit's nominal rules, capacitance times
       1.12, 1.00 and 0.88
     - 49,346,781 each;
       slow ``6c4c12cb969d59ff382863a853bd25ab9e01eb77fd37a31c9c573024c5b1895c``,
       typical ``98619292e4dce1b9acadf779098fbb6f0181c11585d92c84fa350ce55ac6b4ab``,
       fast ``21dbf094d1f8a85265351d211627b8fd616a698cb5beec2a1c58efb1f35519da``
   * - ``stab_top.lef`` (committed)
     - abstract, pins on their edges with antenna data, Metal1 to TopMetal1
       obstructions
     - 33,481,
       ``dbdcd9ebac01462fa673b5be32bc768f05ec249d696779b16f9426c0ec45b430``
   * - ``stab_top_slow.lib`` (committed)
     - timing model at slow_1p08V_125C, written with that corner alone
     - 83,494,
       ``58ec5aef74acf70653656ad1d3b3b5ae2a8bbf48385f5e019c7e312f716fdcc3``
   * - ``stab_top_typ.lib`` (committed)
     - timing model at typ_1p20V_25C
     - 83,492,
       ``940b896a4e77ba93083fd0926424cc13f58c15ed737b51bfbcecae99854743dc``
   * - ``stab_top_fast.lib`` (committed)
     - timing model at fast_1p32V_m40C
     - 83,494,
       ``a8e965a09c5b3d3db73a557586edd66c7a5eb2be56f23562b99900f7cab67b78``
   * - ``stab_top_func.sdc`` (committed)
     - func mode's constraints from the final timing session
     - 88,093,
       ``a7ca93b076e12aa70f02d2ce1683550298674369c65f544e500a2f69ec7d55ac``
   * - ``stab_top_shift.sdc`` (committed)
     - shift mode's constraints from the final timing session
     - 88,113,
       ``1d473c339383b62354d17a882d7c6a3ba45b17b5e4655ebbb1af916c695b6573``

The constraints as the flow reads them are ``flow/constraints/stab_func.sdc``
and ``stab_shift.sdc``. The technology set-up (``flow/tech/setup_platform.py``),
the cell lists (``flow/cells/``), the correlated layer RC
(``flow/rc/layer_rc.tcl``) and the stage margins (``flow/config.mk``) are in
the repository and described in the Japura-STAB flow guide. The Japura-STAB integration notes give the
pin map, clocks, resets, scan, power and the use of the timing models.

Rebuilding 1.0
~~~~~~~~~~~~~~

From a clean checkout with the installed tools (README, section Tools)::

  make signoff NUM_CORES=8

rebuilds from synthesis to GDS and the views, runs the whole sign-off and
the project's own checks, and fails if any of them fails; with the open
correlation row it ends ``make signoff: failed: rc_correlation``. In run
r11, a fresh clone on 8 threads, synthesis to the views took 2 h 18 min
(74 minutes in the ECO), the sign-off 68 minutes and the own checks 30
minutes. A release run is ``signoff run signoff/stab.toml --release`` after
the record of ``SIGNOFF_ARGS=--record`` is committed: sign-off refuses the
two options in one run. Run r10, a fresh clone of an earlier commit, gave
the stage databases of r09 byte for byte at 8 threads; a second fresh
clone of the release commit has not been run to show the same for r11.

Known weaknesses of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Each of these is written down where it was found, and none blocks the
block's use at the figures above.

- Extraction correlation. Only 44.9% of signal nets over 50 um have a
  global-route capacitance within 10% of OpenRCX, against the
  specification's 90%. Coupling to wires on the next tracks, which the
  detailed router decides, carries most of the spread (records r09 and r11). The
  endpoint half of the target holds, and the stage-margin target holds.
- Clock skew at the fast corner is 0.347 ns against its 0.35 ns budget.
  Routing added 0.088 ns to the tree stage's figure, so a change to the
  tree or the bank channels must be judged on the routed layout.
- Hold margin is +0.036 ns at the fast corner, on a three-stage path in the
  line buffer.
- A ``rst_px_n`` inside the setup window of the edge that writes a record
  into the metadata bridge can store a record with some fields cleared
  (design review, row S5). No bench run can place a reset there.
- A ``px_in_sof`` in the last four cycles before the correction load would
  leave the path half updated. Legal streams at ``LANES`` = 4 never do
  this, and a change of ``LANES`` must repeat the check (row S6).
- Six mutants survive sign-off's mutation run (27 of 30 and 17 of 20
  caught). Each was read against its RTL line and no legal input shows it
  (runs/mutants.rst); that is reasoning, not a proof.
- The timing models carry no OCV, and the chip adds the block's 5% derate
  margin at the ports or times the block flat (release/README.md).
- The SRAMs are the kit's black boxes in DRC and LVS. Sign-off's release
  run leaves out the kit's extra DRC rules above 10,000 cells, and r11's
  whole sign-off run ran them, clean. The kit's metal density rules were
  not run. The block carries filler cells but no metal fill, and the chip
  places nothing inside its outline (Japura-STAB integration notes), so metal
  density inside the block is unchecked until the chip's own DRC.
- Equivalence and sign-off's RTL comparison hold ``scan_en`` and
  ``scan_mode`` at 0. Scan is checked by the project's own shift
  simulation through every chain, and one of 19,398 compare points
  (``u_warp.u_weights.square[1]``) rests on 20,000 random cycles rather
  than a proof.
- The IR figure assumes the chip's TopMetal2 straps and feed points of
  the Japura-STAB integration notes, and glitch power is left out of the activity.
- Sign-off's antenna check (OpenROAD's) leaves out each SRAM input's own
  metal, and the kit's deck counts a net as protected by a driver that
  only a higher metal joins. The project's strict antenna check judges
  protection layer by layer on the merged GDS and passes on r11; the ECO's
  diodes that make it pass were placed from OpenROAD's ratios plus the
  SRAM LEF's figure, with a 10% margin. The check takes
  about 20 minutes of each ECO pass (Japura-STAB flow guide, section SRAM
  antennas).
- The stage-margin check reads the sign-off run's report. In r11 it was
  run again by hand after the record run, since the first ``make
  signoff`` had asked sign-off for ``--record`` and ``--release`` together
  and got no report (record r11).
