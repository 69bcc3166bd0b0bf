Japura-STAB release 1.0
=======================

Release 1.0 of Japura-STAB is the flat block ``stab`` (top ``stab_top``) of
run r09, a frame-unsteadiness stabilizer for one color pass of a 2K film scan
on IHP SG13G2. It holds eight 512x64 line banks and two 512x32 two-port
profile memories of the kit, 37,578 logic cells and 50,215 placed cells
in a die of 2,544.48 x 1,708.56 um. Signals use Metal2 to Metal5 and the
supply grid Metal1, Metal5 and TopMetal1, and TopMetal2 stays free for the
chip.

Status
------

Sign-off is the installed ``signoff`` command. On r09's build:

- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit c398ffa:
  SIGNOFF PASS for ``stab`` in both modes, 31 checks passed (frozen,
  levels and record not applicable). DRC is clean on the kit's deck with
  its extra rules, LVS matched, setup +0.123 ns at slow, hold +0.039 ns at
  fast, and no pin over its slew, capacitance or fanout limit.
- ``signoff run signoff/stab.toml --release`` at commit c63c6db::

    SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels

- The project's own checks: scan shift, four-state, TopMetal2, stage
  margins (global route 0.004 ns from sign-off), clock-tree budgets
  (``clk_px`` skew 0.346 ns at fast against 0.35 ns) and the timing models
  pass. The extraction correlation fails its capacitance half: 44.8% of
  long nets within 10% against 90%. Its endpoint half passes (200 of 200
  within 5%, largest +2.89%).

The extraction-correlation row stays open in ``signoff/pending`` with its
figures, its cause and four attempts. Sign-off does not judge the
project's own rows, so its release bar passes while this row is open. The
specification asks for both correlation targets on the final run, and this
release meets one of them. Record r09 (runs/r09_closure.rst) has every
figure above.

Views
-----

The views come from run r09 and are written by ``make views``. The small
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
     - 59,491,776,
       ``3061f80b55b58eb4ee86553961f54950c1726120eb04cbf1e4e7ba33d4a9ebe0``
   * - ``stab_top.v``
     - netlist without fill cells and supply pins, for timing and simulation
     - 6,263,323,
       ``e332adc2a38d51c723f4a2d6418765b1702df1a1a809c27dc8953fe6fd408df7``
   * - ``stab_top_pg.v``
     - netlist with fill cells and supply pins, for LVS at the chip
     - 16,014,009,
       ``7eca0a48f05b8ce9d1cff6a5b60f00eec8320ea0c31e027d18d6ef9624b07df7``
   * - ``stab_top_slow.spef``, ``_typ``, ``_fast``
     - OpenRCX extraction with the kit's nominal rules, capacitance times
       1.12, 1.00 and 0.88
     - 49,331,189 each;
       slow ``1b34b064194929b3ed7887d7dcf9f213c9c3d96f8c11dfca681f5950111830b6``,
       typical ``9e18088faac64e28a2dbceffc880a5f307916fcef8e73ce3f4ca75b567ea1b75``,
       fast ``ec4381efdc5693a6e4b3818af92b3a742ccafb421caf58da297026e83b0515dd``
   * - ``stab_top.lef`` (committed)
     - abstract, pins on their edges with antenna data, Metal1 to TopMetal1
       obstructions
     - 33,481,
       ``dbdcd9ebac01462fa673b5be32bc768f05ec249d696779b16f9426c0ec45b430``
   * - ``stab_top_slow.lib`` (committed)
     - timing model at slow_1p08V_125C, written with that corner alone
     - 83,494,
       ``7f6ae9d4d48f7045b1f9f03bb78200fd2f070c6935c655b99d7642b159b21164``
   * - ``stab_top_typ.lib`` (committed)
     - timing model at typ_1p20V_25C
     - 83,492,
       ``6b16e7d9bc57e6770e9c52112a258034dc36a2d1ce6048467180dd8d8be9b1d8``
   * - ``stab_top_fast.lib`` (committed)
     - timing model at fast_1p32V_m40C
     - 83,494,
       ``492915e70a53c163b6457027ba95c0e70359b14cfdbeb0981949b702a1adeb31``
   * - ``stab_top_func.sdc`` (committed)
     - func mode's constraints from the final timing session
     - 87,883,
       ``2c078ffeeb152034f0df3753a6fb5c10f33cc3fb265b751859e59dc992046484``
   * - ``stab_top_shift.sdc`` (committed)
     - shift mode's constraints from the final timing session
     - 87,903,
       ``4484eb2a73b611114e400c458d0b212148be5194b562dc6da8dc731f91d8be8b``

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
the project's own checks, and fails if any of them fails. Run r08 took 81
minutes from synthesis to the views at 8 threads. Run r09 reran the ECO,
final, GDS and view stages on r08's build in 33 minutes, and its sign-off
and own checks took 80 minutes beside other runs. The stages are
deterministic at a fixed thread count: a development build at 8 threads
gave r08's tree-stage database bit for bit. A fresh-clone rebuild of the
release commit has not been run.

Known weaknesses
----------------

Each of these is written down where it was found, and none blocks the
block's use at the figures above.

- Extraction correlation. Only 44.8% of signal nets over 50 um have a
  global-route capacitance within 10% of OpenRCX, against the
  specification's 90%. Coupling to wires on the next tracks, which the
  detailed router decides, carries most of the spread (record r09). The
  endpoint half of the target holds, and the stage-margin target holds.
- Clock skew at the fast corner is 0.346 ns against its 0.35 ns budget.
  Routing added 0.088 ns to the tree stage's figure, so a change to the
  tree or the bank channels must be judged on the routed layout.
- Hold margin is +0.039 ns at the fast corner, on a three-stage path in the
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
  run leaves out the kit's extra DRC rules above 10,000 cells, and r09's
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
- A fresh-clone ``make signoff`` of the release commit has not been run.
  r09 reran the stages from the ECO on r08's build, whose inputs before
  the ECO are those of the release commit.
