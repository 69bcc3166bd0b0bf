Japura-STAB release 1.0
=======================

Release 1.0 of Japura-STAB is the flat block ``stab`` (top ``stab_top``) of
run r11, a frame-unsteadiness stabilizer for one color pass of a 2K film scan
on IHP SG13G2. It holds eight 512x64 line banks and two 512x32 two-port
profile memories of the kit, 37,578 logic cells and 50,233 placed cells
in a die of 2,544.48 x 1,708.56 um. Signals use Metal2 to Metal5 and the
supply grid Metal1, Metal5 and TopMetal1, and TopMetal2 stays free for the
chip.

Status
------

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
release meets one of them. Record r11 (runs/r11_release.rst) has every
figure above, and record r09 the closure work behind them.

Views
-----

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

Rebuilding
----------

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

Known weaknesses
----------------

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
