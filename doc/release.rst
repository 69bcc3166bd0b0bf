Japura-STAB release notes
=========================

Release 1.4.2
-------------

Release 1.4.2 repairs a fault of the 2K block's RTL and one of the views'
script. Ports, pins, pin shapes, outline, port budgets, the flow's settings,
the line period, the output latency and the record format are release
1.4.1's.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- A ``px_in_sof`` during the previous frame's scoring no longer aborts it.
  Frames back to back with one picture line (or two, after a 128-line band)
  bring that start of frame 2,353 or 4,553 cycles after the band, while the
  vector is loaded 3,678 to 5,134 cycles after it. The abort cleared the
  reference, and a frame without a reference was scored for the same time
  and aborted in turn, so on such a stream no frame was ever measured. The
  next band is now accumulated in the spare words of both profile memories,
  on the port of each that the scoring leaves free, and copied into its own
  memory once the previous correction has loaded (specification, section
  Projection accumulator). A vertical entry finished before that load waits
  in one register. Such a frame is loaded up to 5,396 cycles after its band
  (bench run ``back_to_back_long_band``), inside the 6,600-cycle limit.
- The measurement keeps its own copy of the frame's settings from its start,
  since the next frame's start of frame now comes before the load; the
  correlator and the divider lose their cancel on ``px_in_sof``; only a start
  of frame that cuts a band short still aborts.
- The views script and the power estimate read each level's own constraint
  files. The derivative's functional view SDC was written from the 2K
  block's and lacked the line banks' two-cycle path. The views rule now
  checks each written view SDC against the level's exceptions
  (``scripts/check_view_sdc.py``, seen to fail on the old script's output).
- The tree stage rejoins a spare group that its last legalisation leaves
  outside the registers' spread, on nets nearer the window's centre. The
  first start of run r27 stopped there with two groups 9 ps outside.
- Bench runs ``back_to_back``, ``back_to_back_long_band`` and
  ``settings_in_scoring`` (2K) and ``back_to_back_long_band`` (4K) play the
  streams that lost their vectors, and settings changed during the scoring;
  ``make lanes_sim`` plays the back-to-back cases at four, five and six
  lanes. Cases ``abort`` and ``eco_abort`` are regenerated from the repaired
  model (``eco_abort`` now cuts two bands short at band line 12 to keep its
  aborts).

Status
~~~~~~

Run r27 is a fresh clone of commit d7ff4b7, built from an empty build
folder with ``make gds views NUM_CORES=8``. Its views were committed
(a53208a), and in the same clone at that commit, with no stage rerun,
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record
    make signoff: failed: rc_correlation

- Setup +0.251 ns at slow, hold +0.037 ns at fast, every mode and corner
  met, 19 of 19 electrical items, port skew 0.205 ns.
- ``make clock_tree``: 168 of 168 budgets. ``clk_px`` register skew 0.390,
  0.239 and 0.177 ns at slow, typical and fast (budgets 0.50, 0.31 and
  0.21 ns), the latest sink at 2.266 ns at slow (budget 2.84 ns), every
  SRAM clock pin leading its port registers by 0.472 to 0.606 ns at slow.
- Power 25.65 mW and clock power 9.44 mW on the workload run at 7.40 ns
  (goals 38.0 and 11.4 mW), IR drop 0.057%, DRC clean, LVS matched,
  all 9 planted faults caught, mutants 28 of 30 and 18 of 20.
- Own checks passing: scan shift through all eight chains, spare check (84
  groups), four-state, the bench cases at five and six lanes, TopMetal2,
  pins equal to release 1.3's abstract (97 of 97), strict antennas, clock
  tree, stage margins (-0.086 ns against a window of 0.25 ns), timing
  models, power report, view checksums.
- Own check failing, listed in ``signoff/pending``: the extraction
  correlation (49.8% of long nets within 10% against 90%; 200 of 200
  endpoints within 5%).

The record was committed (141543d), and ``signoff run signoff/stab.toml
--release`` on it, in a clone of 9e2e9c0 reading r27's build folder, gave
``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels`` (record 18
of 18). The release is not signed
off by the requirements' definition, since one own check fails.

Views of run r27 in ``release/views/`` (``make view_checksums``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 63,715,100
     - ``0bc8ae5ec111860207391492aa45d962e757e154a431d85847f8d3b9a3c261fa``
   * - ``stab_top.v``
     - 6,913,138
     - ``c8ad9dedcf9e2cbcf96966cdfed91dc17fc724a361d6ebbedc57fbd2216843b4``
   * - ``stab_top_pg.v``
     - 16,779,160
     - ``465180a541cc222cbd173411d16c56141e73933c4ff84f260736f97ccb985c7f``
   * - ``stab_top_slow.spef``
     - 52,781,129
     - ``04b092d6081de03fb7c5ba052ce4ee53669018ce75c3bad67527f819454eed44`` (without ``*DATE``)
   * - ``stab_top_typ.spef``
     - 52,781,129
     - ``353764707fc3d53d08dcdb8df8c8bbd3f85d7c33d75d116aa695ba0b897f7805`` (without ``*DATE``)
   * - ``stab_top_fast.spef``
     - 52,781,129
     - ``3c56b4149a9cd916a1336f9405004c60cdcac2aa4ddc07019e886b31b5eca9c2`` (without ``*DATE``)
   * - ``stab_top.lef``
     - 31,857
     - ``914bf7a95e6963935ab7e8309db9efc6748c4b0dcc65d2f10aa4204831dff868``
   * - ``stab_top_slow.lib``
     - 83,490
     - ``442d00f2072778a270ff79208b7c44dc0095c569e5b547fe6cd28bf073d9c6af``
   * - ``stab_top_typ.lib``
     - 83,489
     - ``fb3704ea66aa9d34538639bace2caf8a1b4ec4687c83c378d43760181658644b``
   * - ``stab_top_fast.lib``
     - 83,492
     - ``c834534cecc7f9d3dea424dd7347df493d43d70a9e1262956c51952440230dde``
   * - ``stab_top_func.sdc``
     - 88,013
     - ``539a02f1ce4e87f12e410d552b1ca89fdaf1f97804caccd8a82a97609776593f``
   * - ``stab_top_shift.sdc``
     - 88,033
     - ``18516fb9074e3a380e3d84a73ddba12d8367aad57ee07f8a2a5dc5446227287c``

Known weaknesses
~~~~~~~~~~~~~~~~

- A band held in the spare words that a further ``px_in_sof`` cuts short
  before the previous correction loads is dropped without a record (a
  stream outside the interface's rules; Japura-STAB interface, section
  Requests that meet).
- The comment above the smoother's latency counters in the RTL gives an
  untrue reason for the band's own count (that a deferred band can end
  while the previous measurement still counts); the specification, section
  Path smoother, gives the true one. The RTL file is left as release
  1.4.2's layout was built from it.
- The extraction correlation own check fails, as in every release since
  1.0.

Release 1.4.1
-------------

Release 1.4.1 closes the ``clk_px`` tree of the 7.40 ns grade in the flow.
The RTL (frozen at 322b1ab), bench, cases, constraints, floorplan, pins,
spare plan, limits and the grade's budgets are release 1.4's, and so is
every cycle and every port budget.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The tree stage pads the early registers once every other step that
  changes a tree delay has run, under a ceiling fixed before the first pass
  at the latest register or the insertion aim, whichever is lower (2.74 ns
  at slow without OCV, read by the stage with OCV as 2.877 ns). In release
  1.4 the trim of the builder's padding never added delay, and branches that
  arrived before the band stayed there (record t29).
- The stage's upsizer reads every slew before it swaps a driver. Swapping
  as it read, it passed over ``clknet_1_1_0_clk_px``, a first-level net
  with 0.39 ns of slew at seven loads, which made bank 4's branches and a
  bank-crossing branch the latest (record t30).
- After the padding every SRAM lead and spare group is measured again and
  joined again if outside its window, and the stage stops if one is still
  outside or if any sink is over the ceiling after the last legalisation.
- Each repair pass of the strict antenna stage is followed by one ECO pass
  on its database, since the first closing run's repair routes took a
  write-address net over its capacitance limit (run r24, SIGNOFF FAIL).
- The spare stage's cut of the metadata bridge into strips gives an empty
  strip no group, where it divided by zero.

Status
~~~~~~

Run r25 is a fresh clone of commit 6418cf3, built from an empty build
folder with ``make gds views NUM_CORES=8`` (133 minutes). Its views were
committed (b97535f), and in the same clone at that commit, with no stage
rerun, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- ``clk_px`` at 7.40 ns in the SDC, ``design.json`` and synthesis; the goal
  ``period_clk_px_ns`` at most 7.40 is judged among the 8 goals.
- Setup +0.309 ns at slow, hold +0.024 ns at fast, every mode and corner
  met, 19 of 19 electrical items, clock-pin slew 126.9 ps at typical.
- ``make clock_tree``: 168 of 168 budgets. ``clk_px`` register skew 0.304,
  0.228 and 0.181 ns at slow, typical and fast (budgets 0.50, 0.31 and
  0.21 ns), the latest sink at 2.348 ns at slow (budget 2.84 ns), every
  SRAM clock pin leading its port registers by 0.513 to 0.726 ns at slow.
  ``make clock_gap`` on the routed tree: the routed spread over every sink at slow lies 0.041 ns below the global-route stage's estimate (0.044 ns below the clock-tree check's), 0.001 ns below both at fast.
- Power 25.13 mW and clock power 9.29 mW on the workload run at 7.40 ns
  (goals 38.0 and 11.4 mW), IR drop 0.068%, DRC clean, LVS matched,
  equivalence, crossings and the bench on RTL and netlists passing, all 9
  planted faults caught.
- Own checks passing: scan shift through all eight chains, spare check,
  four-state, TopMetal2, pins equal to release 1.3's abstract (97 of 97),
  strict antennas, clock tree, stage margins (+0.107 ns), timing models,
  power report, view checksums.
- Own check failing, listed in ``signoff/pending``: the extraction
  correlation (50.2% of long nets within 10% against 90%; 200 of 200
  endpoints within 5%), on a layout the occupancy model was not fitted on.
  ``make rc_split`` on r25: fitted on the west half, the occupancy model gives 52.4% on the east half, and fitted on the east half 51.3% on the west (the committed model 52.8% and 50.9% on those halves).

The record was committed (0d45912), and ``signoff run --release`` on it
gave ``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels``. The release is not signed off by the requirements'
definition, since one own check fails.

The first closing run, r24 (a fresh clone of aeb1c03), gave SIGNOFF FAIL
on one pin: the strict antenna stage's repair routes took
``u_lbuf.write_address[5]`` to 349.5 fF against 300 at slow. Release
1.4.1 therefore follows each antenna repair pass with an ECO pass (record
r24).

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r22)
     - 1.4.1 (r25)
   * - Cells placed, hold delay cells, antenna diodes
     - 52,980, 845, 149
     - 52,905, 647, 203
   * - Clock-tree buffers
     - 1,678 (``buf_4`` 699, ``buf_8`` 975, ``buf_16`` 4)
     - 1,738 (``buf_4`` 759, ``buf_8`` 974, ``buf_16`` 5), 60 of them
       padding buffers
   * - Tree levels, ``clk_px`` latest sink at slow (ns)
     - 15, 2.498
     - 15, 2.348
   * - ``clk_px`` register skew at slow / typical / fast (ns)
     - 0.633 / 0.400 / 0.266
     - 0.304 / 0.228 / 0.181
   * - Setup, hold (ns)
     - +0.245, +0.019
     - +0.309, +0.024
   * - Port skew (ns)
     - 0.279
     - 0.126
   * - Power, clock power (mW)
     - 24.82, 8.96
     - 25.13, 9.29
   * - Wire length
     - 2,697,725 um
     - 2,697,299 um

Setup gains 0.064 ns with the narrower band of register arrivals after
the tree (0.69 to 0.27 ns, stage measure). Clock power rises by 0.33 mW: 60 padding buffers, the upsized
first-level driver and the rejoined spare groups' buffers, against 198
fewer hold delay cells.

Views
~~~~~

The views of release 1.4.1 are written by ``make views`` from run r25's
routed database. LEF, Liberty and SDC are committed under ``release/views``,
where sign-off holds them equal to the ones that a clean build writes
(``make view_checksums``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 62,653,146
     - ``af0d2d4ad727ce80aa94397894b2e854d52139d5d2c7d058ef81972e4b2c3b8b``
   * - ``stab_top.v``
     - 6,810,616
     - ``dae660f1ae8b816a1892f2ba3ce80538721586addc1f24afcadb2e83f67d6500``
   * - ``stab_top_pg.v``
     - 16,667,776
     - ``df30be72d6e240e7f280909c0342d752f2d6bf99bf31fa707045d7babdc07d33``
   * - ``stab_top_slow.spef`` (without ``*DATE``)
     - 51,672,166
     - ``32038b08ac0c80687d50bb0bac142a9859060b97f1102d470252384e308473b6``
   * - ``stab_top_typ.spef`` (without ``*DATE``)
     - 51,672,166
     - ``72858eaae530697d6601264423cc2630fac07b738e7c7aa0516387ce3b0cc31a``
   * - ``stab_top_fast.spef`` (without ``*DATE``)
     - 51,672,166
     - ``9fde860273718a5bce831ee57906cd50afe69a9e134ddd18c373255c8516c18f``
   * - ``stab_top.lef``
     - 32,100
     - ``8b1886516d458924911ba5cb7eea2bea4024c82afedefb3d41817fc27b26fc61``
   * - ``stab_top_slow.lib``
     - 83,491
     - ``574b8f4e4503add8ad52e8cde06a13262b78454a57243e28fc82355caf4b508f``
   * - ``stab_top_typ.lib``
     - 83,489
     - ``a1bc673bc1fe9915283ac2aa0f93f10eb2b3041ac9b9ccf39a1dd37b156c7c42``
   * - ``stab_top_fast.lib``
     - 83,492
     - ``951626dc23d08a4a276bbe5ac09989cf6173d28857b78d4c2741f64d8a4dcd16``
   * - ``stab_top_func.sdc``
     - 88,238
     - ``76ca551324011ae502933a4c0384afacd89f9eaa62cb85dbc05579fa9d21dddc``
   * - ``stab_top_shift.sdc``
     - 88,258
     - ``6902135de2bb84bfb73e02c1b420ba4f91f24787356ce9c4b173a4f0de678889``

Trial t31, which rebuilt the same commit from the antenna stage on in
trial t30's clone, wrote the same twelve views. The views of release 1.4
(run r22) are those of commit 6f72d0e.

Known weaknesses
~~~~~~~~~~~~~~~~

- The fast corner has the least room: register skew 0.181 ns against
  0.21 ns on the routed tree. The fast spread is 0.60 of the slow one,
  where the fast budget scales the slow one by 0.42. Bank 4's address and
  capture branch, still 593 um from its parent with 0.22 ns of slew at the
  leaf's input, keeps more wire delay than the padded branches and sets the
  latest register at every corner (record t30).
- The padding's ceiling is fixed before the spare groups that arrive
  outside the spread are joined again. In r25 it was set by such spare
  flops (2.725 ns, stage measure), so the band below it lies above the
  other registers' latest and the padding added more delay than a ceiling
  at that latest would have.
- After the repairs, spare flops are held to the band below the ceiling,
  not to the other registers' spread, since the repairs move that spread by
  some picoseconds.
- The stop for an SRAM pin outside its window after the padding was shown
  failing only on a bad window in a session on a tree-stage database, not
  by a full run of the stage (record t30); the ceiling's stop was shown by
  replaying t28's second round (record t29).
- Hold at fast is +0.024 ns.
- Inside ``u_corr``'s gated tree the builder's own skew is left as built.
- The double-spacing rule's own share of the estimate-to-route gap is not
  separated from the rest of the tree.
- Pins are placed exactly at release 1.3's rectangles and nothing checks
  that they sit on routing tracks.
- Mutant survivors are the six of release 1.2.1 (mutants 90%, control
  85%).

Release 1.4
-----------

Release 1.4 of Japura-STAB is a speed grade of the same block: ``clk_px``
at 7.40 ns (135.1 MHz) instead of 8.47 ns (118 MHz), so that a 2K color pass
runs at about 12.6 frames per second instead of 11. It is a full
implementation from RTL, and it carries release 1.3's function in the RTL.
The ports, pins and their shapes, the outline, the port budgets in
nanoseconds and every cycle count at the ports are release 1.3's.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``CTRL`` resets to 2 and flag bit 12 of every record is the frame's
  ``STAB_EN``, as in release 1.3, now written in the RTL (the record's bit
  beside ``rec_flags`` behind the smoother's gate) and checked by the bench
  and cases of release 1.3. Release 1.3's ECO, its patches and its
  sign-off configuration stay at its release commit c4d34f0.
- The constraints, ``design.json``, synthesis and the power estimate's
  workload run take 7.40 ns, and so do the bridge's crossing bounds.
  ``clk_meta`` (20 ns) and the scan shift (40 ns) are unchanged.
- Pipeline registers in the correlator, accumulator, weight unit and
  divider, each answering a path of the first 7.40 ns placement (Japura-STAB
  specification, section Speed grade, RTL changes): ``u_corr.ref_broadcast``
  and ``u_corr.window`` to ``u_corr.g_lane`` (0.297 and 0.489 ns of
  ideal-clock slack), ``u_profile.b_capture`` to ``u_corr.ref_difference``
  (0.390 ns), ``u_profile.reference_index`` to ``u_accum.acc_write_data``
  (0.424 ns), ``u_warp.u_weights.step`` to ``u_warp.u_weights.cube``
  (0.715 ns) and ``u_corr.u_divider.phase`` to
  ``u_corr.u_divider.remainder`` (0.762 ns). The vector is loaded
  three cycles later (5,134 cycles after the band in the bench, against the
  limit of 6,600), and the output latency stays at 4 lines and 64 cycles.
- The SRAM clocks lead their port registers by 0.25 to 0.90 ns at slow
  instead of trailing them, since at 7.40 ns the macros' 6.42 and 6.56 ns of
  access leave no room for a late macro clock. The builder's padding of
  the gated branches is trimmed to a 0.40 ns band of register arrivals,
  and the tree nets above the leaves are routed at double spacing.
- Pins are placed at release 1.3's coordinates before the first placement
  pass and fixed, and ``make pin_check`` compares the built abstract with
  release 1.3's, kept as the reference in ``flow/pins``.
- The floorplan check allows a starting utilization of 52.5% to 55.0% in
  the fixed outline (54.35% in release 1.4).
- Each pass of the ECO stage also repairs setup and hold on its extracted
  wires.

Status
~~~~~~

Run r22 is a fresh clone of commit c717eaa, built from an empty build
folder with ``make gds views NUM_CORES=8`` (104 minutes). Its views were
committed (97b75b3), and in the same clone at cec680c, with no stage
rerun, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- ``clk_px`` at 7.40 ns in the SDC, ``design.json`` and synthesis; the
  goal ``period_clk_px_ns`` at most 7.40 is judged among the 8 goals.
- Setup +0.245 ns at slow, hold +0.019 ns at fast, every mode and corner
  met, 19 of 19 electrical items, clock-pin slew 124.3 ps at typical.
- Power 24.82 mW and clock power 8.96 mW on the workload run at 7.40 ns
  (goals 38.0 and 11.4 mW), IR drop 0.064%, DRC clean, LVS matched,
  equivalence, crossings and the bench on RTL and netlists passing, all 9
  planted faults caught.
- Own checks passing: scan shift through all eight chains, spare check,
  four-state, TopMetal2, pins equal to release 1.3's abstract (97 of 97),
  strict antennas, stage margins, timing models, power report, view
  checksums.
- Own checks failing, listed in ``signoff/pending``: the extraction
  correlation (50.4% of long nets within 10% against 90%; 200 of 200
  endpoints within 5%) and the clock-tree check (``clk_px`` register skew
  0.633, 0.400 and 0.266 ns at slow, typical and fast against the grade's
  0.50, 0.31 and 0.21 ns; the other 162 budgets pass).

The record was committed (892df3a), and ``signoff run --release`` on it
gave ``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels``. The release is not signed off by the requirements'
definition, since two own checks fail.

Cost against 1.3
~~~~~~~~~~~~~~~~

Release 1.3's figures are at 8.47 ns (run r21); its clock power would read
about 10.9 mW at 7.40 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r21)
     - 1.4 (r22)
   * - Logic cells, cells placed
     - 37,912, 51,736
     - 39,110, 52,980
   * - Cell area, starting utilization
     - 864,683 um2, 53.42%
     - 896,390 um2, 54.35%
   * - Hold delay cells
     - 1,186
     - 845
   * - Clock-tree buffers, levels
     - 1,729 (``buf_2`` 32, ``buf_4`` 525, ``buf_8`` 1,156,
       ``buf_16`` 16), 23
     - 1,678 (``buf_4`` 699, ``buf_8`` 975, ``buf_16`` 4), 15
   * - ``clk_px`` latest arrival, register skew at slow (ns)
     - 3.235, 0.800
     - 2.498, 0.633
   * - Setup, hold (ns)
     - +0.519, +0.069
     - +0.245, +0.019
   * - Power, clock power (mW)
     - 23.06, 9.49 at 118 MHz
     - 24.82, 8.96 at 135 MHz
   * - Wire length
     - 2,745,239 um
     - 2,697,725 um
   * - Spare groups, spare cells
     - 81, 1,134 (20 in use)
     - 83, 1,162

Views
~~~~~

The views of release 1.4 are written by ``make views`` from run r22's
routed database. LEF, Liberty and SDC are committed under
``release/views``, where sign-off holds them equal to the ones that a clean
build writes (``make view_checksums``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 62,676,904
     - ``71cfb84f1262ba1303c3d6b94d469d8c01cb5e817c110ec6870076167ce20262``
   * - ``stab_top.v``
     - 6,816,884
     - ``bf06d4e5682ec10a73153cd297f7166e9aafd0a99389595ba1f9790d674b8750``
   * - ``stab_top_pg.v``
     - 16,669,890
     - ``e139d28db0f8f983973ba12fd8bc19b5a852a1385be1d7130a6f53ea5fc0fdb1``
   * - ``stab_top_slow.spef`` (without ``*DATE``)
     - 51,789,878
     - ``bc5a7c26b665eada061556e797f37e58abd24e3d953c5854ca4da6802cdc050f``
   * - ``stab_top_typ.spef`` (without ``*DATE``)
     - 51,789,878
     - ``8c0ba052841ec85d702864e20a4fa0cbba8dcfc19d7188a9909b8eb0ed4dbb98``
   * - ``stab_top_fast.spef`` (without ``*DATE``)
     - 51,789,878
     - ``6c3a0125e27353e813b05d01a6b39426b6b7d5d89bd03de1b40f974ec6e0a523``
   * - ``stab_top.lef``
     - 32,059
     - ``dddab5d93aa2437004456d6675d02ffafdb10201b874ead77c1acbb2983cf2ee``
   * - ``stab_top_slow.lib``
     - 83,491
     - ``3f1f21eefe90bdea3f2da36e84c5e1630cebc536219b54e9dfed4947061e3c40``
   * - ``stab_top_typ.lib``
     - 83,489
     - ``db9033ddbe1614046c58bc265eec291ea242302f9eab4b5fed55060328be01c0``
   * - ``stab_top_fast.lib``
     - 83,492
     - ``90fe12e34ceb755bb50dbb9915ebca0e3f7223c36790694b44b0ffe7038a254a``
   * - ``stab_top_func.sdc``
     - 88,553
     - ``b643596c62f1b13a83e099114322c2df6db5c2c5ee3383996551e9f71c30c0fc``
   * - ``stab_top_shift.sdc``
     - 88,573
     - ``c0049d1d4a37803f312b5275172fb5e66b421627ada7342af589678160648bc0``

The pins and their shapes equal release 1.3's (``make pin_check``), so the
LEF differs from release 1.3's only in antenna data and obstructions.
``make views`` was run once for release 1.4; no second clone rebuilt the
layout to compare checksums.

Known weaknesses
~~~~~~~~~~~~~~~~

- The ``clk_px`` register skew on the routed tree (0.633 ns at slow) is
  over the grade's budget. The tree stage trims the builder's padding to a
  0.40 ns band, but adds no delay to a branch that arrives before it, and
  the earliest registers (``u_warp.u_weights`` among them) sit on such
  branches. The paths meet setup with 0.245 ns, but the budget that holds
  any pair of registers safe is not met. Trial t28 padded the early
  branches on the closing run's placement (not in the flow) and reached
  0.506 ns on the global routes; four late branches that find no earlier
  net within reach then set the skew.
- Inside ``u_corr``'s gated tree the builder's own skew is left as built.
- The double-spacing rule on the upper tree is not seen by any estimate
  before extraction, and sign-off's routing check holds ruled nets to the
  LEF's spacing, not to the rule's. On run r22 ``make clock_gap`` reads the
  routed skew at slow 0.070 ns below the global-route stage's estimate
  (0.051 ns below the clock-tree check's), where release 1.2.1's
  estimate-to-route gap reached +0.084 ns. The rule's own share of that
  change is not separated from the rest of the new tree.
- Hold at fast is +0.019 ns, less than release 1.3's +0.069 ns.
- The spare stage's strips for the metadata bridge can stop with a
  division by zero when a bridge register is estimated far from the rest
  (seen in an RTL trial that was dropped).
- Pins are placed exactly at release 1.3's rectangles and nothing checks
  that they sit on routing tracks; release 1.3's were placed on track.
- Mutant survivors are the six of release 1.2.1 (mutants 90%, control
  85%).


Release 1.3
-----------

Release 1.3 (its files are at commit c4d34f0) changes two things in the
function of release 1.2.1, in metal and vias alone, with the spare cells that release 1.2 put
in for this. It is the first use of the spares. Release 1.2.1 (the layout
of commit 2a367e9, run r20) is taken as taped out, and its RTL, bench,
cases, model, constraints and flow are unchanged, so that ``make gds
views`` still rebuilds it. The layout of release 1.3 is that of commit
b803f30 (run r21), whose ECO script is that of trial t24d.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``CTRL`` resets to 2. After ``rst_px_n``, ``STAB_EN`` is clear and
  ``FIRST_PASS`` set in the shadow, live and output-side copies, and a
  frame that arrives before any packet sets ``STAB_EN`` leaves with a zero
  correction. A scanner must not warp pictures before its controller has
  written the measurement windows for the film gauge in use.
- Bit 12 of the first beat of every vector record is the frame's
  ``STAB_EN``, taken at the frame's start of frame as bit 11
  ``FIRST_PASS`` is, aborted frames included. Bits 15 to 13 stay 0.

Everything else is 1.2.1's: the other reset values, the record's other
fields, the latencies and the ports (Japura-STAB interface, sections
Registers and Vector record).

How it is made
~~~~~~~~~~~~~~

The RTL, model, bench, cases, run list and constraints of the change are
patches in ``eco/``, applied by ``make eco_src`` to a copy in
``build/eco/src``, where the cases are regenerated from the patched model.
The layout change is the script ``eco/metal_eco.tcl`` on 1.2.1's final
database (Japura-STAB specification, section Metal-only ECO of release 1.3).

- The three ``STAB_EN`` copies were scan flops that reset to 0 and hold
  the inverted bit. Each gets a spare inverter at D and one at Q, so it
  holds the true bit and resets to 0.
- The frame and record ``STAB_EN`` registers, and bit 12 of both bridge
  entries, are spare flops with their group's mux as the hold path.
- ``meta_data[12]`` gets a spare mux ahead of D that takes the read
  entry's bit 12 at ``meta_load``, and a second spare mux reads that bit
  from the two entries.
- Four spare inverters repeat the live ``STAB_EN`` over the 1,315 um to the
  frame register.
- The constraints name the two spare entry flops beside
  ``u_meta.entry_*`` for the bridge's 8.47 ns bound and hold exception.
- One antenna item on a new net (the record register's output,
  233 against 200 on Metal3) was repaired by routing it again with a
  jumper to a higher metal near the gate. No diode was added.

The ECO used 20 of the 1,134 spare cells: 4 of the 162 flops, 6 of the 81
muxes and 10 of the 162 inverters, from 12 of the 81 groups, and no delay
cell, two- or three-input gate or tie cell. Every new path met setup and
hold at slow and fast with no delay cell (worst setup +3.375 ns at slow,
worst hold +0.209 ns at fast). The groups nearest each register served
every register function, and the 1.3 mm path took four of the groups'
inverters as repeaters.

Status
~~~~~~

Run r21 is a fresh clone of commit cdc5111, built from an empty build
folder with ``make gds views NUM_CORES=8``. It reproduced release 1.2.1's
final database, GDS, netlist and views byte for byte. Brought to b803f30,
with no stage of the frozen design rerun, ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` built the ECO and gave::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS stab_eco: 32 passed; not applicable: levels, record

- The ECO's frozen check passed: ports, pins, pin order, outline, clock
  tree and base layers unchanged, TopVia1 to TopMetal2 unchanged net by
  net, no cell added, removed, moved or resized, and 89 nets with changed
  wires against the goal of 89.
- Equivalence of the ECO's netlist against the resynthesized patched RTL
  passed on all 5,395 registers, the three new reset values among them.
- The patched bench passed its nine runs, the two new ones (``eco_reset``
  and ``eco_abort``) included, on the RTL and the netlists. Both planted
  faults of the ECO were caught.
- DRC clean, LVS matched, setup +0.519 ns, hold +0.069 ns, power
  23.06 mW and clock power 9.49 mW (goals 38.0 and 10.0 mW), IR drop
  0.067%.
- The own checks on the ECO's layout pass (scan shift, spare check with
  the 20 used cells listed, four-state, TopMetal2, strict antennas, clock
  tree 168 of 168, timing models, view checksums) but the extraction
  correlation, 51.4% against 90%, held against 1.2.1's global-route
  estimate since the ECO has none. Stage margins are not judged on the
  ECO, which has no placement, tree or global-route stage.

The record was committed (e74744f), and ``signoff run --release`` on it
gave ``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels`` and
``SIGNOFF PASS stab_eco: 33 passed; not applicable: levels``. The release
is not signed off by the requirements' definition, since the extraction
correlation fails on both layouts.

Cost against 1.2.1
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1 (r20, r21)
     - 1.3 (r21)
   * - Cells placed, cell area
     - 51,736, 864,683 um2
     - the same (20 spare cells in use)
   * - Wire length, vias
     - 2,738,358 um, 328,420
     - 2,745,239 um, 328,581
   * - Nets with changed wires
     -
     - 89 (50 planned, 39 moved by the router)
   * - Setup, hold (ns)
     - +0.519, +0.067
     - +0.519, +0.069
   * - Power, clock power (mW)
     - 23.063, 9.488
     - 23.060, 9.489
   * - ``clk_px`` skew at slow, routed (ns)
     - 0.800
     - 0.800
   * - Spare cells left
     - 1,134
     - 1,114

Views
~~~~~

The views of release 1.3 are written by ``make eco_views``. LEF, Liberty
and SDC are committed under release/eco_views (from trial t24d, equal to
run r21's), and the ECO's sign-off holds them equal to the ones that a
clean build writes. ``make eco_checks`` lists them (trial t24d):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 60,989,858
     - ``62bd784a5acee76a8fdf1952a70387ba41aca9904647a8c8b124548500f42cbd``
   * - ``stab_top.v``
     - 6,534,211
     - ``33252c4b912647b83470c5ef2b7ff8a9d255f2d63f31cd82f2686f21cb03bb83``
   * - ``stab_top_pg.v``
     - 16,413,152
     - ``b03056dc3d785606f4669058f9f8d4837f9cde3b4030d1f1336c28a5a270676b``
   * - ``stab_top_slow.spef`` (without ``*DATE``)
     - 50,827,188
     - ``14cb1772270f925a651626c393f36d38581f85e0bcece3aeaae13e69e868ad5c``
   * - ``stab_top_typ.spef`` (without ``*DATE``)
     - 50,827,188
     - ``4a2f6a9a08fba59013f7253f18d8f1938fc0f903873c9413147dd0fb3a726b77``
   * - ``stab_top_fast.spef`` (without ``*DATE``)
     - 50,827,188
     - ``8e40143e7a9c35f4ac481b8e45ba3ecb34b0ca73173c0f3647f137e1f83dceca``
   * - ``stab_top.lef``
     - 32,408
     - ``3310809bd351dee6f9f88b87124db546df98714d77cb7b465ac08521b19615f9``
   * - ``stab_top_slow.lib``
     - 83,492
     - ``504c4a06959441eb29ce5b90255100587d2544ad754f58b9e6da86a5355ca1d3``
   * - ``stab_top_typ.lib``
     - 83,489
     - ``595ba60341252a6aca48df513301b3a6c66bfb1689ae24c61ca390ada55330f8``
   * - ``stab_top_fast.lib``
     - 83,491
     - ``3cd9d53c8920a87b93f7d04eebbe6315b2fce019315d6fd86c380bf3c5f1d74c``
   * - ``stab_top_func.sdc``
     - 87,448
     - ``21814d593c352448ea4792bc33be7743f60244786805bfbb69c459af3c03d9b2``
   * - ``stab_top_shift.sdc``
     - 87,468
     - ``fbc57bca988046f4cbbe1f2e4be9fc712b3530f0dd6c111c69b79609e933f2db``

Known weaknesses
~~~~~~~~~~~~~~~~

- The detailed router moved 39 nets that the ECO did not touch, two clock
  nets and the port net ``meta_data[10]`` among them. The clock budgets
  hold on the ECO's SPEF, and the frozen check holds the pins, but routing
  only the planned nets with every other net held (as special nets in a
  scratch session from the DEF) was not tried.
- The antenna repair by jumper worked only in a session of its own on the
  routed database; in the routing session the same repair left the item
  three times, for a reason we did not find.
- The reset values of the live and output-side ``STAB_EN`` are reloaded
  before anything reads them, so only equivalence holds them; the bench
  and the planted fault see the shadow copy's.
- The record's ``STAB_EN`` register is on the free clock in the patched RTL
  with its own load condition, beside ``rec_flags[11]`` behind the
  smoother's gate, so the two are proved to load on the same edges only
  by the bench, not by equivalence.
- The third repeater is an inverter of a ``clk_meta`` group
  (``spare_meta_01``), one of the three groups kept for that clock.
- The extraction correlation of the ECO's layout reads 1.2.1's global-route
  estimate, and the stage margins are not judged on the ECO.
- The weaknesses of release 1.2.1 stand.

Release 1.2.1
-------------

Release 1.2.1 of Japura-STAB is release 1.2 with two changes to the flow,
each at the cause of an own check that failed in 1.2 (run r19): the routed
``clk_px`` skew and one strict antenna item. RTL, testbench, cases, model,
floorplan, spare plan, constraints, clock budgets and limits are 1.2's. The
layout is that of commit 2a367e9 (run r20); later commits change
documents, the ``make clock_gap`` analysis, views, records and the pending
list only. Its sign-off runs give SIGNOFF PASS, the clock-tree budgets and
the strict antenna check now pass, and it is not signed off by the
requirements' definition, since the extraction correlation still fails.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Tree stage. The SRAM delay-chain trim also takes the buffer next to an
  SRAM's clock pins while they arrive within ``CTS_SRAM_TOP`` (0.05 ns) of
  the latest register clock pin of their clock at slow, the early bound
  (``CTS_SRAM_EARLY``) holding. In r19 bank 2's ``A_CLK`` kept its last
  delay buffer and was the tree's latest sink, and on the routed wires its
  chain carried more capacitance per micron than the estimate (coupling to
  the next tracks, 44% to 61% of the chain nets' capacitance; no detour),
  so the skew rose from 0.854 ns at global route to 0.938 ns routed. With
  the rule the tree took ``delaybuf_109_clk_px`` as well (10 trimmed
  buffers against 9), and the latest sink is now bank 3's ``A_CLK``.
- Antenna stage, new, after the last ECO pass. It streams the database,
  runs the kit's antenna deck read layer by layer (as ``make
  antenna_strict`` does) and puts an ``sg13g2_antennanp`` beside the cell
  of each gate it reports, on every signal input of that cell, then routes
  the diodes' nets and runs the deck again, for up to two passes. Items
  left are reported and the database is still written, so the strict
  check on the final GDS fails on them while the rest of sign-off runs.
  OpenROAD's antenna check, which the routing and ECO stages repair by,
  reads a gate whose driver joins only on a higher metal as protected. In
  r20 the deck found no item after the ECO, so the stage added no diode;
  on r19's layout it found release 1.2's item, added one diode and left no
  item (record r20).

Status
~~~~~~

Run r20 is a fresh clone of commit 2a367e9, built from an empty build
folder with ``make gds views NUM_CORES=8`` in 102 minutes, side by side with
a second fresh clone of the same commit (r20a), whose LEF, Liberty and SDC
are committed under release/views (commit 87c6ee7). The two builds, and
trial r20b before them, agree byte for byte in the GDS, the netlists and
every view. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in r20's
clone at commit 4287a6b reran no stage::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- DRC clean on the kit's deck with its extra rules, LVS matched, setup
  +0.519 ns at slow, hold +0.067 ns at fast, every clock pin within 150 ps
  at typical (128.3 ps at the slowest), power 23.06 mW and clock power
  9.49 mW against the goals of 38.0 and 10.0 mW, IR drop 0.067%, the
  committed views equal to the rebuilt ones, and every planted fault
  caught.
- The project's own checks: the clock-tree budgets (168 of 168 on the
  routed SPEF), the strict antenna check (no item), the scan shift
  simulation through every chain (spares included), the spare check on the
  placed and routed databases, the four-state simulation, TopMetal2, the
  stage margins (0.064 ns, held out), the timing models, the power report
  and the view checksums pass. One fails, in ``signoff/pending`` with its
  cause: the extraction correlation, 51.6% of long nets within 10% against
  90%, on the third layout the occupancy model was not fitted on.

``make signoff`` ended ``make signoff: failed: rc_correlation``. The record
was committed (commit ac032e3), and ``signoff run signoff/stab.toml
--release`` on it gave ``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels`` in 21 minutes.

Figures against 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r19)
     - 1.2.1 (r20)
   * - ``clk_px`` skew, routed, slow / typical / fast (budgets 0.87 /
       0.54 / 0.36 ns)
     - 0.938 / 0.569 / 0.377
     - 0.800 / 0.497 / 0.342
   * - ``clk_px`` insertion delay at slow (budget 3.85 ns)
     - 3.381
     - 3.235
   * - SRAM pins against their registers, slow (-0.30 to +0.35 ns)
     - -0.004 to +0.287
     - +0.002 to +0.299
   * - Strict antenna items
     - 8 on one gate (200.1)
     - none
   * - Tree buffers
     - 1,730
     - 1,729
   * - Hold delay cells
     - 1,189
     - 1,186
   * - Power, clock power (mW)
     - 23.07, 9.49
     - 23.06, 9.49
   * - Setup, hold (ns)
     - +0.494, +0.065
     - +0.519, +0.067
   * - Slowest clock pin at typical (ps)
     - 123.5
     - 128.3
   * - Placed cell area (um2)
     - 864,783
     - 864,683
   * - Wire length (m)
     - 2.740
     - 2.738

Views
~~~~~

The views of r20 are written by ``make views``; LEF, Liberty and SDC are
committed under release/views (from r20a, equal to r20's), and the whole
sign-off holds them equal to the ones that a clean build writes. ``make
view_checksums`` on r20 lists them:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 60,966,534
     - ``ad1bf926a3c60bc1a293239b51669d58c86c2bcc0c336a4426fee07c90e76e87``
   * - ``stab_top.v``
     - 6,533,296
     - ``1c83973bb875d8d0f676d776c58477892ed1397bfcdcb9aa79eca498f87be112``
   * - ``stab_top_pg.v``
     - 16,412,237
     - ``4964d46ea1cd97822018fd095073038126de78bf37b2ed8a2053b1437ed39393``
   * - ``stab_top_slow.spef``
     - 50,797,259
     - ``987731069bac26c48e7c1f42cc566a46686b1025d3f6ba91c3c2d68bf63b72f0`` (without ``*DATE``)
   * - ``stab_top_typ.spef``
     - 50,797,259
     - ``8411668befcc5c7f7c7685d3fa30fff80577e130ebeb26921975ffa75d7b6a70`` (without ``*DATE``)
   * - ``stab_top_fast.spef``
     - 50,797,259
     - ``a10a196c377e3787978246a95bfc7cd4cc4b5935c1794f2b5901f1e5b519191b`` (without ``*DATE``)
   * - ``stab_top.lef``
     - 32,358
     - ``65753f7b8e3ac5c9c99db67b5f76e0f302ea2d116893384d192af315cf99ea86``
   * - ``stab_top_slow.lib``
     - 83,492
     - ``80c507266578bb3b9a24ba81c5145bf2f9f6916087554bd1d6435457999d5227``
   * - ``stab_top_typ.lib``
     - 83,489
     - ``5d37a0086d754e2a862677919ee27d30ae4e6e0f4f255a70d52fc13072ffd671``
   * - ``stab_top_fast.lib``
     - 83,491
     - ``824953af66d704d945ad0a05a9dbe77adf4fca6c89aefd69883bbe3e09752d7d``
   * - ``stab_top_func.sdc``
     - 87,163
     - ``0f82aef2e5da8a0eae8f74e51407befc32cac0e0f1a50dfcdca63cdb3a5074f1``
   * - ``stab_top_shift.sdc``
     - 87,183
     - ``015c73fe54cb77e9eff08247a68d0b2ccb555af37e26e394ba8afa3e643ba37b``

Known weaknesses
~~~~~~~~~~~~~~~~

- The routed skew leaves 0.070 ns at slow, less than r19's gap of
  0.084 ns between the global-route estimate and the routed wires. The
  gap is coupling on long clock nets, which the estimate does not model,
  and the estimate read 0.854 ns for both r19 and r20 (its latest sink a
  register, not the SRAM pin), so it shows neither the miss nor the gain.
  The routed check on a trial clone is the judge; a double-spacing rule on
  the tree's non-leaf nets, with its own estimate, is the fix when a later
  tree misses (flow guide, section Routed clock skew).
- The antenna stage runs the kit's deck, 16 to 18 minutes, mostly on one
  thread, and each repair pass costs a detailed route and another deck
  run. Its diodes go on every signal input of a reported cell, since the
  deck reports the gate's shape and not its pin.
- The closing run's layout held no strict antenna item, so the repair was
  exercised only on r19's layout (one diode; sign-off's DRC, LVS, routing
  and antenna items passed on it).
- The weaknesses of 1.2 on the spare cells stand: eleven
  ``sg13g2_buf_16`` spare clock taps, the distance rule from 1.1's margin,
  and the ``clk_meta`` groups placed from an estimate.
- The extraction-correlation target stays missed on the held-out layouts
  (51.6% on r20, 51.3% on r19; flow guide, section Held-out figures).

Release 1.2
-----------

Release 1.2 of Japura-STAB is release 1.1 with spare cells: 81 groups of
spare flops, gates, inverters and delay cells with their tie cells,
placed, clocked and stitched so that a later change to the function can be
made in metal and vias alone (specification, section Spare cells;
integration notes, section Spare cells). The RTL, testbench, cases and
model are those of 1.1, and so are the die, pins, supply grid and routing
layers. The layout is that of commit 880f423 (run r19); later commits
change documents, views and records only. Its sign-off runs give SIGNOFF
PASS, and it is not signed off by the requirements' definition, since
three own checks fail (below).

Status
~~~~~~

Run r19 is a fresh clone of commit 880f423, built from an empty build
folder with ``make gds views NUM_CORES=8`` in 77 minutes, side by side with
a second fresh clone of the same commit (r19a). r19a's LEF, Liberty and
SDC are committed under release/views (commit 14ccc84), and r19's GDS,
netlists and every view equal r19a's byte for byte. ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in r19's clone at commit 1f13708 reran
no stage and ran the whole sign-off and every own check::

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

- DRC clean on the kit's deck with its extra rules, LVS matched, setup
  +0.494 ns at slow, hold +0.065 ns at fast, every clock pin within 150 ps
  at typical (123.5 ps at the slowest, against r18's 151.3 ps), power
  23.07 mW and clock power 9.49 mW against the goals of 38.0 and 10.0 mW,
  IR drop 0.068%, the committed views equal to the rebuilt ones, and every
  planted fault caught, ``spare_untied`` among them.
- The project's own checks: the scan shift simulation through every chain
  (spares included), the spare check on the placed and routed databases,
  the four-state simulation, TopMetal2, the stage margins (0.073 ns, held
  out), the timing models, the power report and the view checksums pass.
  Three fail, each in ``signoff/pending`` with its cause:

  - clock-tree budgets: on the routed wires the ``clk_px`` skew is 0.938,
    0.569 and 0.377 ns at slow, typical and fast against 0.87, 0.54 and
    0.36 ns. Line bank 2's ``A_CLK`` is the latest sink (3.381 ns at slow,
    0.213 ns after its registers' mean, within its own 0.35 ns budget):
    its delay chain kept a buffer that the tree stage's trim took in r18,
    where two spare groups hung on the chain and slowed it (record r19).
    At global route the skew was 0.854 ns.
  - strict antenna check: one logic input, ``place15528/A`` on
    ``u_lbuf.write_address[0]``, at a cumulative ratio of 200.1 against
    200 (r18 had one at 200.7); sign-off's antenna check passes.
  - extraction correlation: 51.3% of long nets within 10% against 90%, on
    the second layout the occupancy model was not fitted on.

``make signoff`` ended ``make signoff: failed: antenna_strict
rc_correlation clock_tree``. The record was committed (commit 9f7737b), and
``signoff run signoff/stab.toml --release`` on it gave ``SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels`` in 20 minutes.
Releases 1.0 and 1.1 gave SIGNOFF PASS and were not signed off by the
requirements' definition either, since their ``make signoff`` ended
``failed: rc_correlation``.

Run r18, the closing run before it (commit db71603), gave SIGNOFF FAIL on
two spare flops' clock pins at typical (151.3 ps against 150 ps), since
the tree stage joined their group to a net 640 um away; r19 gives far
groups a clock buffer of their own at the nearest suitable net (record
r18 and r19).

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
     - 1.2 (r19)
   * - Placed cells, fill aside
     - 50,621
     - 51,746
   * - Placed cell area (um2)
     - 843,747
     - 864,783
   * - Utilization with the spares
     - 53.42%
     - 53.91%
   * - Clock sinks (registers ``clk_px`` / ``clk_meta``, SRAM pins)
     - 5,253 / 138 and 12
     - 5,409 / 144 and 12
   * - Tree buffers
     - 1,674
     - 1,730 (44 of them the far spare groups')
   * - Power, clock power (mW)
     - 21.455, 8.67
     - 23.07, 9.49
   * - Setup, hold (ns)
     - +0.256, +0.066
     - +0.494, +0.065 (fast)
   * - Hold delay cells
     - 1,229
     - 1,189

Views
~~~~~

The views of r19 are written by ``make views``; LEF, Liberty and SDC are
committed under release/views (from r19a, equal to r19's), and the whole
sign-off holds them equal to the ones that a clean build writes. ``make
view_checksums`` on r19 lists them:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Bytes
     - SHA-256
   * - ``stab_top.gds``
     - 61,030,988
     - ``e356be669a1e73a558529d4e3f80d3d7445ea6243071f8aafd5fbab159a90010``
   * - ``stab_top.v``
     - 6,533,992
     - ``d03c128a7800cb2a6b5d72c2e48b2a59749b1cde1bd1127b45df04bcbd052976``
   * - ``stab_top_pg.v``
     - 16,411,602
     - ``2f0beabed9b0331e03be22c3d4b78a00a98ad829880ae47bbc1a243c908c8f88``
   * - ``stab_top_slow.spef``
     - 50,866,926
     - ``bd769b480d9593399ab243ac971ee7289f291d98db5d38ee1bef71448607b07e`` (without ``*DATE``)
   * - ``stab_top_typ.spef``
     - 50,866,926
     - ``fe29fbec9a72c74a272938f6422fbcb0520c57a5dfa6bd8cf48f21d3f17d425f`` (without ``*DATE``)
   * - ``stab_top_fast.spef``
     - 50,866,926
     - ``6b93370b4aabbb96d36a7f31021a1cf501462c18ad5454ec813c81824175fbf3`` (without ``*DATE``)
   * - ``stab_top.lef``
     - 32,358
     - ``06db94701082a29de135fd34cf57c35d0a2709c51a1374cabf681660a1d3f903``
   * - ``stab_top_slow.lib``
     - 83,492
     - ``2b8876a612f4d5e2313c99480e268e656a6e2ec01f2de34f049ba972dd0196fd``
   * - ``stab_top_typ.lib``
     - 83,490
     - ``ad88b3dca57ee5147063f4c3b3362665df72963246977a5c017de78c492f78e5``
   * - ``stab_top_fast.lib``
     - 83,491
     - ``02dbed878b03128821a937888f0bc49409b0bb5147197c4f55a881f58ef8ac88``
   * - ``stab_top_func.sdc``
     - 87,733
     - ``99b99e7aae9fe62fced53be9d0f4a850d267dce8c51890f62982fb1b33288b9a``
   * - ``stab_top_shift.sdc``
     - 87,753
     - ``b67ca02ac4253302b807e2ee3d4da61b50e5549790808db10bb48a18c06fa4b5``

Known weaknesses
~~~~~~~~~~~~~~~~

- The routed ``clk_px`` skew misses its budgets at every corner (0.938 ns
  against 0.87 ns at slow), with line bank 2's SRAM clock pin the latest
  sink; the tree stage trims an SRAM delay chain only by the pins' offset
  from their own registers, not by the tree's latest sink, and the chain's
  wire round the bank came out later on the routed wires than at global
  route. A trial after the run (r19b, not kept) let the trim also take
  the buffer where an SRAM pin arrives within 0.05 ns of the registers'
  latest, and its routed skew passed every budget (0.800 ns at slow); it
  needs a fresh closing run.
- The strict antenna check finds one logic input 0.05% over the kit's
  cumulative limit (r18: another, 0.35% over). The deck joins the layers
  one at a time, so a gate reached from its driver only through a higher
  metal is unprotected while the lower metals are etched, and OpenROAD's
  check, which the flow repairs by, does not read it so.
- Eleven far spare groups' clock taps are ``sg13g2_buf_16``, 33 uW each at
  the workload's activity; the clock trees take 0.48 mW more than r18's,
  and clock power stands 0.51 mW under its goal.
- The distance rule is derived from release 1.1's setup margin
  (0.256 ns); 1.2's own margin at sign-off is +0.494 ns.
- The ``clk_meta`` groups stand where the estimate put the bridge's
  registers, and the placement moved them up to 680 um away; the
  ``clk_meta`` limit of 900 um (its own margin and the capacitance limit)
  holds them, and one ``clk_meta`` group joins its tree 499 um away.
- The extraction-correlation target stays missed on the held-out layouts
  (51.4% on r18, 51.3% on r19; flow guide, section Held-out figures).
- The largest endpoint error of the correlation is -4.06% (r18 -4.73%,
  r15 -2.06%), near the 5% target.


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
