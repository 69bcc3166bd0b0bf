Japura-STAB flow guide
======================

Japura-STAB (level ``stab``, top ``stab_top``) is the first block taken
through the IHP SG13G2 production flow, and later blocks inherit that flow
from this repository. OpenROAD-flow-scripts (ORFS) runs Yosys for synthesis.
Every later stage is a Tcl script of our own in ``flow/scripts/``, run by
``flow/flow.mk`` with the settings of ``flow/config.mk``. Python does the
technology set-up, the extraction correlation and the stage-margin check.
These notes give what a later block's engineer needs to run the flow, adapt
it and avoid the traps that this block met. Figures name the run that made
them. The runs are recorded in runs/.

Stages
------

Each stage reads the database of the one before it from the build folder
``build/stab`` and writes its own. The stages from the floorplan to the
final one load their database through ``load.tcl``, which reads the slow
and fast Liberty of the cells and macros, the mode's constraints and the
layer RC of ``flow/rc/layer_rc.tcl``, and bars the don't-use and hold-only
cells. Every stage that reports timing
prints a ``STAGE`` block (setup and hold WNS and TNS, area) into its log in
``build/stab/logs``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Target
     - Script
     - Work
     - Writes
   * - ``platform``
     - ``flow/tech/setup_platform.py``
     - Run-time copy of the kit's ORFS platform, tightened (section
       Technology set-up)
     - ``build/platform/ihp-sg13g2``
   * - ``synth``
     - ORFS ``do-yosys``
     - Yosys with the slang front end, flat, mapped at the slow corner
     - ``1_synth.v``, ``1_synth_stat.txt``
   * - ``floorplan``
     - ``floorplan.tcl``, ``pins.tcl``
     - Scan flops swapped in, one tie cell per load, synthesis buffers
       removed, outline, tracks, macros placed by master name, keep-outs,
       rows cut under them, signal pins fixed at release 1.3's places
       (section Pins)
     - ``2_1_floorplan.odb``
   * - ``pdn``
     - ``pdn.tcl``
     - Metal1 rails, Metal5 and TopMetal1 straps, Metal5 straps across the
       SRAM supply pins, grid check
     - ``2_3_pdn.odb``
   * - ``spares``
     - ``spares.tcl`` (and ``scan.tcl`` for its estimate)
     - Global placement as the next stage runs it, kept only for the
       registers' places, then the spare groups LOCKED on their pattern
       (section Spare cells)
     - ``2_4_registers.txt``, ``2_4_spares.odb``, ``2_4_spares.csv``
   * - ``global_place``
     - ``global_place.tcl``, ``scan.tcl``
     - Quick placement against the fixed pins, scan chains stitched by
       location, port buffers, timing- and routability-driven placement
     - ``3_1_place_gp.odb``
   * - ``place``
     - ``detail_place.tcl``
     - Electrical repair, setup repair to its margin, detailed placement
     - ``3_2_place_repaired.odb``, ``3_3_place_dp.odb``
   * - ``cts``
     - ``cts.tcl``
     - Clock tree, SRAM clock pins joined to it, long clock wires
       buffered, setup and hold repair to their margins, electrical repair
     - ``4_1_cts.odb``, ``4_1_cts_endpoints.csv``
   * - ``global_route``
     - ``global_route.tcl``, ``route_parasitics.tcl``,
       ``merge_parasitics.py``
     - Global route, timing on the global routes with short nets on Steiner
       trees and long nets scaled by their track occupancy (section Layer
       RC), setup and hold repair, antenna repair
     - ``5_1_grt.odb``, ``5_1_route.guide``, ``5_1_congestion.rpt``,
       ``5_1_antennas.rpt``, ``5_1_parasitics/stage_slow.spef`` and
       ``_fast.spef``
   * - ``route``
     - ``detail_route.tcl``
     - Detailed route, antenna rounds, fill
     - ``5_2_route.odb``, ``5_3_fill.odb``, ``5_2_route_drc.rpt``,
       ``5_2_antennas.rpt``
   * - ``eco``
     - ``eco.tcl``
     - ``ECO_PASSES`` passes, each an extraction session and a repair
       session (section Traps)
     - ``5_4_eco_N.odb``, ``5_4_eco_N_slow.spef`` and ``_fast.spef``,
       ``5_4_eco_N_violators.rpt``, and ``5_4_eco.odb`` from the last pass
   * - ``antenna``
     - ``antenna.tcl``, ``scripts/antenna_strict.py``, KLayout
       ``def2stream.py``
     - The kit's antenna deck read layer by layer on the streamed layout,
       then diodes at the gates it reports and their nets routed again, up
       to ``ANTENNA_PASSES`` passes (section Traps)
     - ``5_5_antenna_N.odb``, ``antenna/`` (each pass's deck report and
       items, ``left.csv`` for items left), ``5_5_antenna.odb``
   * - ``final``
     - ``final.tcl``
     - Supply and route checks, extraction at nominal capacitance, final
       timing report
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - ``gds``
     - KLayout ``def2stream.py``
     - Stream-out with the cell and SRAM layouts
     - ``6_final.gds``
   * - ``views``
     - ``views.tcl``, ``lef_antenna.py``, ``scripts/check_view_sdc.py``
     - One session per corner (slow, typical, fast); antenna data and
       clock use added to the abstract's pins from the routed database;
       each mode's SDC checked against the level's constraints (section
       Views)
     - ``views/``: GDS, abstract LEF, netlist, Liberty and SPEF per corner,
       SDC per mode

The endpoint file ``4_1_cts_endpoints.csv`` holds every endpoint's worst
setup and hold slack after the tree (columns ``endpoint``,
``setup_slack_ns``, ``hold_slack_ns``), written by
``scripts/endpoint_slacks.tcl``. ``scripts/stage_margins.py`` holds it
against sign-off.

Pins
~~~~

The signal pins stay where release 1.3 put them: same edge, order, layer,
coordinates and size, so that the chip's top level takes a later release
without moving a wire. The reference is release 1.3's abstract,
``flow/pins/stab_top_1.3.lef``, as ``make eco_views`` wrote it (committed at
c4d34f0), and ``PIN_REFERENCE`` names it.

- ``pins.tcl``, at the end of the floorplan stage, reads the abstract's
  signal pins and stops when a port of the netlist has no pin there, a pin
  there has no port, or a direction differs. It draws each pin with
  ``place_pin`` at its rectangle, with status FIRM, then reads every box
  back and stops on any difference, because ``place_pin`` may snap a pin
  to a track.
- From the first placement pass on the placer sees the pins as fixed
  terminals. No stage calls ``place_pins``.
- The abstract is an input of the floorplan stamp, so a new reference
  reruns the flow from the floorplan.

Two checks hold the result to the reference by name, direction, layer and
rectangle:

- ``check_floorplan.py`` in ``flow_checks`` compares the floorplan's signal
  pins and the placed database's pins, supply pins included, and fails on a
  pin that is not FIRM or LOCKED.
- ``make pin_check`` (``scripts/check_pins.py``) compares the views'
  abstract, supply pins included, prints each difference and ends with
  ``PIN CHECK PASS`` or ``PIN CHECK FAIL``. ``PIN_CHECK_INPUT=X.odb`` reads a
  database's signal pins instead. ``make signoff`` runs it, and the planted
  fault ``pin_moved`` moves ``px_in_data[0]`` 0.48 um north in a copy of the
  views' abstract.

``make pin_check`` was seen failing on a copy of the abstract with
``px_in_data[0]`` moved 0.48 um north, and ``check_floorplan.py`` with that
copy as its reference and on a floorplan with ``meta_valid`` moved one site
east and left PLACED. The pin check also fails on a missing file, a
rectangle it cannot read and a file without database units. The floorplan
stage was seen stopping on a reference without ``px_in_data[0]``, and on
the snapped box when ``place_pin`` was given ``-force_to_die_boundary`` and
a reference with that pin off its track. On a build through detailed
placement (``make place``, then ``make flow_ci``) the floorplan check found
the floorplan's 95 signal pins and all 97 pins of the placed database equal
to the reference, each pin FIRM.

Views
~~~~~

``make views`` writes the timing model and the SPEF of each corner in a
session of its own, then each mode's SDC from the slow corner's session.
The timing models are written from ``SDC_FILE`` and each mode's SDC from
the level's constraint file for that mode (section Levels), which make
passes to ``views.tcl`` as ``VIEW_SDC``. The SDC is the timer's own
``write_sdc``, so it holds no comments and gives the port budgets as
numbers.

Make runs ``scripts/check_view_sdc.py`` on every SDC that it writes. The
check lists the timing exceptions (``set_false_path``,
``set_multicycle_path``, ``set_max_delay``, ``set_min_delay``) of the
level's file for the mode, with the files beside it that it sources, and
pairs them one to one with those of the written SDC by command, setup or
hold flag, value and the objects of each ``-from``, ``-through`` and
``-to``. An exception that the view lacks or that the level does not set
fails the check, and the view is deleted so that the next ``make views``
writes it again. A missing file, a line that does not split into Tcl
words, an unknown option, an unset variable and an exception inside a
condition fail it as well. ``make view_sdc_check`` runs the same check on
a views folder, and ``VIEW_SDC_CHECK_DIR=release/views`` checks the
committed 2K views.

- Objects named by a pattern (``u_meta.entry_*``) must match the written
  names both ways. Objects that a query selects with ``-filter`` or
  ``-of_objects``, such as the line banks' ``A_DOUT`` pins, are matched by
  kind only, so a multicycle path written through the wrong pins would
  pass.
- The check was seen failing on a stab4k ``func`` SDC written from the 2K
  constraints, which lacked the ``set_multicycle_path -setup 2`` and
  ``-hold 1`` of ``stab4k_func.sdc``. It passes on release 1.4.1's
  committed views. No routed stab4k views have been checked yet.

Running and restarting
~~~~~~~~~~~~~~~~~~~~~~

The flow needs ``FLOW_HOME`` (ORFS) and ``PDK_ROOT`` (the kit) in the
environment. ``make final`` runs everything up to the final database,
``make gds views`` adds the stream-out and the hand-off views, and any
target in the table stops at that stage.

- Each stage has a content stamp in ``build/stab/stamps``. The stamp is the
  hash of the files that the stage reads (its scripts, ``load.tcl``, the
  layer RC file and, for most stages, the constraints) and of the values of
  its settings (the ``*_SETTINGS`` lists in ``flow/flow.mk``). It is
  rewritten only when that hash changes, so a stage reruns after a real
  change to its inputs and never after a touched file.
- Each output database gets a ``.sha`` beside it that changes only with its
  content. A stage whose output comes out the same leaves the later stages
  alone.
- To rerun one stage with nothing changed, delete its stamp (for example
  ``rm build/stab/stamps/cts``) and call its target. To restart from a
  stage after a change, change the script or the setting and call the last
  target that you need. The stages between are rerun as the stamps demand.
- Synthesis stamps only its own settings and the RTL, so a change to a
  later setting leaves the netlist alone. A change to
  ``flow/rc/layer_rc.tcl`` reruns every stage from the floorplan on.
- ``BUILD=/path`` moves the build folder of the flow stages, the views and
  the layout checks (``STAB_DIR`` is ``$(BUILD)/stab``). The sign-off
  configuration, ``make tm2_check`` and the default input of
  ``make scan_shift_sim`` read ``build/stab`` inside the checkout, so
  sign-off must run from the default folder.
- ``NUM_CORES`` sets the threads of every OpenROAD run. Give it on the make
  command line (``make route NUM_CORES=8``), since ``flow/config.mk``
  assigns it and overrides a value from the environment.

Levels
~~~~~~

The repository builds two levels from one RTL and one flow. ``LEVEL``
selects the level on every make target, and the 2K block ``stab`` is the
default.

.. list-table::
   :header-rows: 1

   * - Item
     - ``LEVEL=stab``
     - ``LEVEL=stab4k``
   * - Top module
     - ``stab_top``
     - ``stab4k_top``
   * - Settings
     - ``flow/config.mk``
     - ``flow/stab4k.mk``, which includes ``flow/config.mk`` and sets what
       differs
   * - Design description
     - ``design.json``
     - ``designs/stab4k.json``
   * - Constraints
     - ``flow/constraints/stab_*.sdc``
     - ``flow/constraints/stab4k_*.sdc``, which source the 2K files and add
       the line banks' two-cycle read
   * - Sign-off configuration
     - ``signoff/stab.toml``
     - ``signoff/stab4k.toml``
   * - Flow folder
     - ``build/stab``
     - ``build/stab4k``
   * - Own checks and sign-off runs
     - ``build/checks``, ``build/signoff``
     - ``build/checks/stab4k``, ``build/signoff/stab4k``

- Every stage, the views and the power estimate read the level's own
  constraints: ``SDC_FILE`` for ``func`` and
  ``flow/constraints/LEVEL_shift.sdc`` for ``shift``. Make stops when
  ``SDC_FILE`` is not one of the level's files, so a derivative whose
  settings leave it at the 2K file cannot be built.
- Make exports ``LEVEL`` and ``STAB_CONFIG`` (the level's settings file)
  to every script. The Python checks read the settings through
  ``scripts/flow_settings.py``, which follows the include and expands
  references once every file is read, as make does.
- A setting that only the derivative uses (``BANK_COLUMN_INSET``,
  ``PROFILE_ALIGN``, ``PIN_PLACEMENT``) is unset on the 2K block, and the
  scripts take the 2K path when it is unset. A change to a stage that both
  levels run must leave the 2K databases unchanged, which we check by
  comparing the 2K block's synthesized netlist and stage databases with
  release 1.4.1's run r25.
- The line-bank wrapper selects the 1024x64 master under the define
  ``STAB_LINE_BANK_1024`` (``VERILOG_DEFINES`` in ``flow/stab4k.mk``,
  ``defines`` in ``designs/stab4k.json``). A parameter would put the macro
  inside a generate block and rename the 2K block's instance.
- The locked four-state and scan benches instantiate ``stab_top``. For the
  derivative, ``xprop_sim.py`` and ``scan_shift_sim.py`` compile a copy of
  the top (RTL or netlist) that carries that name, since the ports are the
  same.
- ``make ci`` runs both levels side by side at seven threads each.

Settings
--------

The settings are in ``flow/config.mk``, by stage.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Setting
     - Value
     - Reason
   * - ``DESIGN_NAME``, ``DESIGN_NICKNAME``
     - ``stab_top``, ``stab``
     - Top module, and the name of the ORFS work folder
   * - ``PLATFORM_DIR``
     - ``build/platform/ihp-sg13g2``
     - Every stage reads the tightened copy, never the kit's own platform
   * - ``SDC_FILE``
     - ``stab_func.sdc``
     - The stages repair in functional mode. The shift constraints are
       checked by ``flow_checks`` and by sign-off.
   * - ``NUM_CORES``
     - 4
     - Threads of each OpenROAD run
   * - ``LINE_BANK``, ``PROFILE_MEMORY``
     - the two SRAM masters
     - The scripts find the macros by master name
   * - ``ADDITIONAL_*_LIBS``
     - slow, typical, fast
     - The SRAM library's views. Its fast view is at -55 C, the cells' at
       -40 C.
   * - ``LIB_FILES``
     - slow cells
     - Mapping is done at the corner where the clock has to be met
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - SystemVerilog RTL
   * - ``SYNTH_HIERARCHICAL``
     - 0
     - One flat level, timed flat at sign-off
   * - ``ABC_AREA``, ``ABC_CLOCK_PERIOD_IN_PS``
     - 1, 8470
     - ABC maps for area at the ``clk_px`` period. Setup is repaired in the
       placement and later stages.
   * - ``SYNTH_MEMORY_MAX_BITS``
     - 4096
     - ORFS stops synthesis on an inferred memory above this size, so a
       memory left outside its SRAM wrapper shows at once
   * - ``SKIP_REPORT_METRICS``
     - 1
     - Skips the ORFS metric reports
   * - ``REMOVE_ABC_BUFFERS``
     - 1
     - In the floorplan stamp only. ``floorplan.tcl`` removes the synthesis
       buffers in any case, before the outline is sized (run r01: about
       40,000 of 78,047 cells).
   * - ``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO``
     - 53, 1.5
     - The specification's starting utilization and aspect ratio. They size
       the outline when no fixed core is given, and the floorplan check
       holds the floorplan to them.
   * - ``CORE_WIDTH``, ``CORE_HEIGHT``
     - 2513.76, 1678.32
     - The outline of run r01, fixed at RTL freeze. It must lie on the
       site grid (0.48 um by 3.78 um), or the floorplan stops.
   * - ``CORE_MARGIN``
     - 15
     - Space between die and core, rounded up to the site and row grid
       (15.36 and 15.12 um)
   * - ``MACRO_HALO``
     - 40
     - Keep-out on the closed sides of each macro
   * - ``PIN_SIDE_KEEPOUT``
     - 10
     - Keep-out on the pin side only, so that the capture flops sit next to
       the SRAM pins
   * - ``CHANNEL_WIDTH``
     - 80
     - Standard-cell channel between the two banks of a facing pair
   * - ``MACRO_GAP``
     - 20
     - Space between the pairs of a column and between the profile
       memories, where rows are cut
   * - ``TIE_SEPARATION``
     - 5
     - One tie cell per load, placed beside it, so that no tie drives a
       buffer chain
   * - ``PIN_REFERENCE``
     - ``flow/pins/stab_top_1.3.lef``
     - The abstract whose signal pins the floorplan draws and fixes
       (section Pins)
   * - ``SCAN_INSERT``, ``SCAN_CHAINS``
     - 1, 8
     - Full scan, seven chains on ``clk_px`` and one on ``clk_meta``
   * - ``RAIL_WIDTH``, ``STRAP_PITCH``
     - 0.44, 75.6
     - The kit's Metal1 rail width and TopMetal1 pitch (20 rows)
   * - ``METAL5_STRAP_WIDTH``
     - 1.0
     - Narrow enough to clear the landing pads of the rail via stacks. The
       first grid's 2.2 um straps left whole rails unconnected (run r01).
   * - ``TOPMETAL1_STRAP_WIDTH``
     - 4.0
     - The block's supply pins, where the chip's TopMetal2 straps land
   * - ``MACRO_STRAP_WIDTH``, ``MACRO_STRAP_PITCH``
     - 2.0, 20.0
     - Metal5 straps close enough to cross the short ``VDD!`` pins near the
       SRAM pin edge
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - 7, 60
     - The fanout limit of 8 binds clock nets too. Every run since r02 has
       been built with seven sinks a leaf.
   * - ``CTS_BUF_DISTANCE``, ``CTS_BUF_LIST``, ``CTS_SINK_BUF``,
       ``CTS_TREE_BUF``, ``CTS_ROOT_BUF``, ``CTS_SLEW_LIMIT``
     - 300, buf_4 and buf_8, buf_4, buf_8, buf_8, 0.2
     - Each level's buffer sized to its load (section Clock power)
   * - ``CTS_ARRIVAL_BAND``, ``CTS_BRANCH_REACH``
     - 0.40, 150
     - Width of the register band at slow with OCV, the skew budget less
       0.1 ns for routing, and how far a late branch may move
   * - ``CTS_INSERTION_AIM``, ``CTS_PAD_DELAY``, ``CTS_PAD_PASSES``
     - 2.74, 0.3, 4
     - The padding's aim at slow without OCV (insertion budget less 0.1 ns),
       the delay allowed for a padding buffer on the first pass, and the
       passes (section Tree padding)
   * - ``CTS_MAX_WIRE_LENGTH``, ``CTS_WIRE_BUF``
     - 400, buf_16
     - Pitch of the buffers on the wire from a clock port to its tree roots.
       At 400 um the root buffer's input still read 0.15 ns at slow on the
       placement estimate (run r06).
   * - ``CTS_MOUTH_OFFSET``
     - 60
     - How far into the spine the buffers of a clock net that crosses a
       line bank go, 20 um beyond the halo (section Traps)
   * - ``SLEW_MARGIN``, ``CAP_MARGIN``
     - 20, 20
     - Percent of the slew and capacitance limits held back when nets are
       buffered after hold repair, since routed wires come out longer than
       the placement estimate
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - Metal2, Metal5
     - TopMetal1 carries the supply and TopMetal2 belongs to the chip. The
       platform copy fixes Metal5 as well.
   * - ``METAL2_ADJUSTMENT``, ``METAL3_ADJUSTMENT``, ``UPPER_ADJUSTMENT``
     - 0.5, 0.35, 0.1
     - Share of each layer kept from the global router for pin access. At
       0.65, 0.5 and 0.15 the router was still clearing overflow after 80
       extra iterations, and these values cleared it after 14.
   * - ``DETAIL_ROUTE_ITERATIONS``
     - 64
     - Iterations of each detailed-route call
   * - ``FILL_CELLS``
     - fill_8 to fill_1
     - Plain fill only, because the decap cells break M1.b beside routed
       wires
   * - ``ECO_PIN_BUFFER``, ``ECO_DRIVER_BUFFER``
     - buf_4, buf_8
     - The ECO's buffer at each SRAM and at the driver
   * - ``ECO_PASSES``, ``ECO_SRAM_SLEW``, ``ECO_CAP_MARGIN``
     - 4, 0.535, 2%
     - Section Traps, ECO convergence
   * - ``ANTENNA_PASSES``
     - 2
     - Diode passes of the antenna stage; the deck runs once more after the
       last (section Traps, Strict antennas)
   * - ``GDS_ALLOW_EMPTY``
     - SRAM bit-cell frames
     - The SRAM layouts hold a few empty cells, which may stay empty
   * - ``PLACE_DENSITY``
     - 0.55
     - Target density of global placement, a little above the starting
       utilization
   * - ``SETUP_SLACK_MARGIN``, ``CTS_SETUP_MARGIN``, ``HOLD_SLACK_MARGIN``,
       ``GRT_SETUP_MARGIN``, ``GRT_HOLD_MARGIN``
     - 0.05, 0.3, 0.1, 0, 0.05
     - Section Stage margins

What a later block sets for itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later block copies the flow and sets the following. The scripts find
macros, pins and clocks by query, but some queries name this block's
objects.

- Design: ``DESIGN_NAME``, ``DESIGN_NICKNAME``, ``design.json`` and its
  constraints, one SDC per mode.
- Outline: remove ``CORE_WIDTH`` and ``CORE_HEIGHT`` until its own RTL
  freeze, and set ``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO`` from its
  specification. The floorplan then sizes the core from the synthesized
  cells and macros.
- Macros: ``LINE_BANK``, ``PROFILE_MEMORY`` and ``MACRO_NAMES``, and the
  macro section of ``floorplan.tcl``, which expects eight banks and two
  profile memories and places them in this block's columns.
- Channels: ``CHANNEL_WIDTH``, ``MACRO_HALO``, ``PIN_SIDE_KEEPOUT`` and
  ``MACRO_GAP``, from its own read paths (Japura-STAB specification,
  section Sizes and margins, shows the derivation for this block).
- Pins: ``PIN_REFERENCE`` and ``PIN_SIDES`` of
  ``scripts/check_floorplan.py``. A block without a released abstract
  places its first pins by a rule of its own in ``pins.tcl`` (release 1.3
  used edge regions from the macros and ``place_pins``), and its first
  release's abstract becomes the reference.
- Clocks: ``ABC_CLOCK_PERIOD_IN_PS``, the clock names in ``scan.tcl`` (the
  last chain takes ``clk_meta``) and in ``read_constraints`` of
  ``load.tcl``, which bounds the freed scan controls by the ``clk_px``
  period, the clock port names of the root-wire buffering in ``cts.tcl``,
  and the clock budgets in ``flow/clock_budgets.txt``.
- Margins: the five stage margins, once its first routed run shows how its
  timing moves between stages, and ``ECO_SRAM_SLEW`` from its SRAMs' slew
  limit.
- Layer RC: a refit after its first routed run (section Layer RC).
- Sign-off: its own ``signoff/NAME.toml`` and ``signoff/pending``, and the
  assumed chip grid in ``scripts/power_sources.py``.

Technology set-up
-----------------

``flow/tech/setup_platform.py`` builds the run-time platform in
``build/platform/ihp-sg13g2`` from the installed kit at every clean build.
It links the kit's files and writes its own ``config.mk`` and ``pdn.tcl``.
It only removes or tightens:

- The don't-use list gains the production list, generated from the kit's
  slow Liberty, and the delay cells (next list).
- The minimum buffer goes from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, since
  the smallest drives are barred.
- ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` are fixed at Metal2 and
  Metal5 where the kit lets a design override them. The script fails if
  TopMetal2 is still named in the configuration.
- Every command of the kit's ``pdn.tcl`` that draws TopMetal2 (the core
  ring, the TopMetal2 straps and their connection) is dropped, and
  TopMetal2 leaves the grid's pin layers. The flow's own ``pdn.tcl`` builds
  the block's grid, so no stage reads this copy.
- The SRAM views (LEF, GDS, Verilog, CDL and Liberty at three corners) are
  linked from the kit's SRAM library rather than from the ORFS platform,
  because some of the platform's copies give ``max_capacitance`` in farads
  on a picofarad scale.

The cell lists are in ``flow/cells``, generated by the same script and
committed. The platform stage fails when they differ from what the kit
gives, and ``make cell_lists`` rewrites them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - List
     - Cells
     - Reason
   * - ``dont_use.txt``, kit
     - ``dfrbp_2``, ``lgcp_1``, ``sighold``, ``slgcp_1``
     - The kit's own list. The clock gates are instantiated by name in
       ``stab_clock_gate``, so the list keeps only the tools from adding
       them.
   * - ``dont_use.txt``, smallest drive
     - the ``_1`` drive of every combinational family that has a stronger
       usable member (17 cells, ``buf_1`` and ``inv_1`` among them)
     - Production list. A family with a ``_1`` only (``nand3_1``,
       ``xor2_1`` and others) keeps it.
   * - ``dont_use.txt``, tri-state
     - ``ebufn`` and ``einvn``, every drive
     - Production list
   * - ``dont_use.txt``, latch
     - ``dlhq``, ``dlhr``, ``dlhrq``, ``dllr``, ``dllrq``
     - Production list
   * - ``hold_only.txt``
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
     - Delay cells are for hold repair only. Every stage bars them, and the
       hold repairs of ``cts.tcl`` and ``global_route.tcl`` free them while
       barring the plain buffers.
   * - ``used.txt``
     - the 49 cells left, fill, tie and antenna cells included
     - What synthesis, repair and the physical stages may use

Layer RC
--------

Every stage estimates wires with the per-layer values of
``flow/rc/layer_rc.tcl``, generated by ``scripts/rc_correlation.py``. They
were fitted against OpenRCX (the kit's ``IHP_rcx_patterns.rules``) on the
global-routed and routed databases of run r02. The kit's own values put
Metal2 and Metal3 at 2.54 and 1.54 ohm/um, several times the extracted
figures, and global route then read setup about 0.6 ns worse than the
extracted layout (run r02: -0.014 ns against +0.576 ns).

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance, slow (fF/um)
     - Capacitance, fast (fF/um)
   * - Metal1
     - 8.546 (the kit's)
     - about 0 (the kit's)
     - about 0
   * - Metal2
     - 0.483
     - 0.1327
     - 0.1043
   * - Metal3
     - 0.399
     - 0.1758
     - 0.1381
   * - Metal4
     - 0.461
     - 0.1061
     - 0.0834
   * - Metal5
     - 0.491
     - 0.1934
     - 0.1519
   * - Signal wire, placement
     - 0.442
     - 0.1603
     - 0.1260
   * - Clock wire, placement
     - 0.433
     - 0.1587
     - 0.1247

Via1 to Via4 take one fitted value, 15.36 ohm a cut, and the top vias keep
the kit's. The slow capacitance carries sign-off's factor of 1.12 on the
nominal extraction and the fast one 0.88, so that each corner's estimate
aims at what sign-off extracts. Metal1 is not fitted and keeps the kit's
values. The placement values are the layer values weighted
by the routed length of each net class.

Correlation
~~~~~~~~~~~

``make rc_correlation`` compares global-route estimates with the committed
values against OpenRCX on the routed database of the same build. The
specification's targets are 90% of signal nets longer than 50 um within
10% in capacitance, and all 200 worst setup endpoints within 5% in data
arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets within 10%
     - Estimate / extracted, 5th to 95th percentile
     - Endpoints within 5%
     - Largest error
   * - r04
     - 4,608 of 10,135 (45.5%)
     - 0.76 to 1.36, median 0.987
     - 199 of 200
     - +5.04%
   * - r05
     - 4,628 of 10,156 (45.6%)
     - 0.76 to 1.37
     - 198 of 200
     - +5.30%
   * - r07
     - 4,771 of 10,275 (46.4%)
     - 0.77 to 1.37, median 0.993
     - 200 of 200
     - +4.81%
   * - r09 (merged estimate)
     - 4,601 of 10,268 (44.8%)
     - 0.77 to 1.38, median 0.993
     - 200 of 200
     - +2.89%
   * - r14
     - 4,732 of 10,499 (45.1%)
     - 0.77 to 1.36, median 0.983
     - 200 of 200
     - -2.75%
   * - r15 (pin nodes, track occupancy)
     - 5,403 of 10,499 (51.5%)
     - 0.79 to 1.31, median 0.997
     - 200 of 200
     - -2.06%
   * - r18 (release 1.2, held out)
     - 5,412 of 10,522 (51.4%)
     - 0.79 to 1.31, median 1.000
     - 200 of 200
     - -4.73%
   * - r19 (release 1.2, held out)
     - 5,400 of 10,517 (51.3%)
     - 0.79 to 1.31, median 1.000
     - 200 of 200
     - -4.06%

The script splits each net's error into route length and capacitance per
routed micron. In r07 the per-micron term carries 81% of the spread, and
the share of a net's length with a wire on the next track explains 65% of
that term: OpenRCX gives about 0.11 fF/um for a wire alone and 0.30 fF/um
for one flanked on both sides, and one value per layer lies between the
two. Two further attempts, layer values chosen for the largest share
within 10% and each net scaled by the guide occupancy along it
(``scripts/rc_attempts.py``), reached 47.0% and 53.6% on r07. Since
release 1.1 the second of them is part of the flow (section Pin nodes and
track occupancy). The miss is listed in ``signoff/pending``, and records
r07, r09 and r15 have the figures.

Short nets
~~~~~~~~~~

The error on the critical paths is of another kind. The global router
draws every net through whole gcells, 7.2 um squares here, with a wire from
each pin to the centre of its gcell. A net of a few microns therefore reads
several gcell widths, and on r07 the global routes read nets under 10 um
of routed length 1.94 times their extracted capacitance and nets of 10 to 20 um 1.36 times
(medians). The correlator's product paths, some 34 stages of such nets,
read 0.4 ns slow, and global route put r07's setup WNS at -0.035 ns against
+0.359 ns at sign-off. No value per layer can cure this without spoiling
the long nets, since the same layers carry both.

Global route therefore times on a merged estimate
(``flow/scripts/route_parasitics.tcl``). Each net whose Steiner length is
under ``SHORT_NET_LENGTH`` (20 um) takes the Steiner estimate of the
placement stages, and every other net its global routes.
``merge_parasitics.py`` merges the two SPEF files of each corner and the
timer reads the result. The repair at global route works on the same
parasitics and estimates the nets that it changes from their global routes.
The limit of 20 um is where the two estimates err about equally.

.. list-table::
   :header-rows: 1

   * - Steiner length (r07, 49,022 signal nets)
     - Global routes / extracted
     - Steiner estimate / extracted
   * - under 10 um
     - 1.93
     - 0.96
   * - 10 to 20 um
     - 1.36
     - 0.90
   * - 20 to 35 um
     - 1.15
     - 0.86
   * - 35 to 50 um
     - 1.05
     - 0.85
   * - over 50 um
     - 0.97 to 1.02
     - 0.85 to 0.88

On r07's global-routed database the merged estimate put setup WNS at
+0.325 ns against sign-off's +0.359 ns, and the 200 worst endpoints' data
arrival within -1.5% to +0.9% of the extracted one (global routes alone:
+0.3% to +4.8%). The long nets' capacitance share is that of the global
routes, since nets over 50 um keep them. ``make rc_correlation`` measures
the merged estimate, as the flow uses it. In run r09, the first built with
it, global route read +0.127 ns against +0.123 ns at sign-off on the same
endpoint, and the largest endpoint error was +2.89%.

Pin nodes and track occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r14 read the correlator's product paths 0.37 ns fast at global route
(section Stage margins). Two faults of the merged estimate were behind it,
and ``merge_parasitics.py`` corrects both since release 1.1:

- Pin nodes. The estimator puts half of each pin-access wire on the pin's
  own node. The SPEF that it writes leaves those values out, while each
  net's ``*D_NET`` total still counts them, and the timer reads only the
  nodes. Read back, a net lost up to a third of its capacitance (a
  three-pin net under 20 um), and the correlator path timed about 0.1 ns
  fast. The difference between the total and the nodes now goes back on
  the net's pins in equal parts.
- Track occupancy. A wire between two neighbours has about 2.7 times the
  capacitance of one alone (section Correlation), and the correlator is the
  most crowded region of the block: its long nets read 11% to 18% under
  their extracted load. Every net with more than 50 um of guides now gets
  its capacitance scaled by the occupancy of the tracks around its guides,
  on its own layer and on the layers above and below, in 7.2 um bins:
  the model's capacitance over the committed layer values' on the same
  guide lengths. The model (``flow/rc/guide_occupancy.txt``, written by
  ``scripts/rc_occupancy_fit.py`` from the outputs of ``make
  rc_correlation``) has a value, a same-layer slope and an adjacent-layer
  slope for each of Metal2 to Metal5. It was fitted on run r14; scaling
  factors ran from 0.84 to 1.17 (5th to 95th percentile), median 1.02.

Neither change moves a cell or a wire. On r14's tree-stage database the
global-route stage wrote the same ``5_1_grt.odb``, byte for byte, and read
the correlator path at +0.376 ns against +0.628 ns before. Run r15 rebuilt
the layout of r13 and r14 with it (section Stage margins). The model was
fitted on the layout that it was then judged on, so r15's correlation and
stage-margin figures are not an independent test of it; a later block's
first run is.

Held-out figures
~~~~~~~~~~~~~~~~

The layouts of releases 1.2 and 1.2.1 (runs r18, r19 and r20, with the
spare cells) are the first that the model was not fitted on, and it is
kept as fitted on r14. ``make rc_correlation`` and ``make rc_split`` on
them (r19's figures from r19a, the byte-identical build of the same
commit):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (fitted layout)
     - r18 (held out)
     - r19 (held out)
     - r20 (held out)
   * - Long nets within 10%, the flow's estimate
     - 5,403 of 10,499 (51.5%)
     - 5,412 of 10,522 (51.4%)
     - 5,400 of 10,517 (51.3%)
     - 5,420 of 10,508 (51.6%)
   * - Long nets within 10%, the model on the estimate's lengths
     - 53.9%
     - 52.9%
     - 52.6%
     - 53.3%
   * - Endpoints within 5% (largest error)
     - 200 of 200 (-2.06%)
     - 200 of 200 (-4.73%)
     - 200 of 200 (-4.06%)
     - 200 of 200 (-2.89%)
   * - Stage margins: global route from sign-off (window 0.25 ns)
     - 0.120 ns
     - 0.135 ns (+0.572 against +0.437)
     - 0.073 ns (+0.567 against +0.494)
     - 0.064 ns (+0.583 against +0.519)

``make rc_split`` fits the same model on the long nets of one half of a
layout, west or east of the middle of the guide extent by the
length-weighted centroid of each net's guides, and judges it on the other
half (x = 1272.2 um on each layout; r18 4,661 nets west and 5,861 east,
r19 4,650 and 5,867, r20 4,650 and 5,858):

.. list-table::
   :header-rows: 1

   * - Fitted on
     - Judged on
     - Fitted half, r18 / r19 / r20
     - Judged half, r18 / r19 / r20
     - Committed model on the judged half, r18 / r19 / r20
   * - west
     - east
     - 52.9% / 53.8% / 53.9%
     - 53.6% / 52.8% / 52.4%
     - 53.3% / 52.6% / 53.6%
   * - east
     - west
     - 54.6% / 53.6% / 54.4%
     - 52.5% / 53.1% / 52.5%
     - 52.4% / 52.8% / 53.1%

On r15 the same test gave 51.6% (west fitted, east judged) and 54.0%
(east fitted, west judged). A fit on half a layout judges the other half
about as well as the model fitted on r14 does, and neither comes near the
90% target: the spread is set by the next-track neighbours that the
detailed router chooses, which no per-layer or per-net occupancy term
predicts (section Correlation). The halves share the router, cell mix and
layer stack, so the split is a weaker test than a new layout; the two
halves differ in content (the profile memories stand west), and about 7%
of the nets have guides on both sides of the line.

Fitting again
~~~~~~~~~~~~~

1. Build through the final stage, so that ``5_1_grt.odb`` and
   ``6_final.odb`` are of the same run.
2. Run ``make rc_correlation``. It prints the figures above and, for each
   layer, the fitted value beside the one in use, and writes the refit to
   ``build/rc/layer_rc.tcl`` with ``build/rc/rc_nets.csv`` and
   ``build/rc/rc_endpoints.csv``. It writes the refit whether or not the
   targets are met.
3. Read the per-layer lines. A layer with under 2% of the wire keeps its
   value, and the fit never returns a negative value.
4. Copy the refit by hand: ``cp build/rc/layer_rc.tcl flow/rc/layer_rc.tcl``,
   and name the run that it was fitted on in that run's record. The refit
   reads the estimate's lengths, not its scaled capacitance. Fit the
   occupancy model on the same outputs with ``python3
   scripts/rc_occupancy_fit.py build/rc --run RUN``, which writes
   ``flow/rc/guide_occupancy.txt``. Its values are fitted on the extracted
   capacitance directly, so they do not depend on the layer values in use.
5. Rebuild. Every stage from the floorplan on reruns, and a second
   ``make rc_correlation`` gives the figures with the new values.

Stage margins
-------------

Each stage repairs timing to a margin of its own, so that the next stage's
estimate has room to move.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Stage
     - Setup
     - Hold
     - Setting and reason
   * - Placement
     - 0.05 ns
     - none
     - ``SETUP_SLACK_MARGIN``. Clocks are ideal, and the tree stage repairs
       setup again to its own margin.
   * - Clock tree
     - 0.3 ns
     - 0.1 ns
     - ``CTS_SETUP_MARGIN`` and ``HOLD_SLACK_MARGIN``. Setup reads worse
       at global route than after the tree (table below).
   * - Global route
     - 0
     - 0.05 ns
     - ``GRT_SETUP_MARGIN`` and ``GRT_HOLD_MARGIN``. Only the endpoints that
       routed wires break are repaired. Hold at the SRAM inputs reads up to
       0.33 ns worse on routed wires than after the tree.
   * - Routed and ECO
     - no repair
     - no repair
     - The ECO repairs slew and capacitance only, and takes every SRAM input
       above ``ECO_SRAM_SLEW`` (0.535 ns, 90% of the SRAMs' 0.5952 ns at
       slow)

After hold repair at the tree and at global route, nets are buffered again
with 20% of the slew and capacitance limits held back (``SLEW_MARGIN``,
``CAP_MARGIN``).

The tree's setup margin covers the fall from the tree to global route
before that stage's repair, and the global-route hold margin covers the
hold lost on routed wires. The flow's figures in this block's runs, func
mode, setup at slow and hold at both corners (ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree, setup / hold
     - Global route before repair
     - Global route after repair
     - Sign-off
   * - r02 (kit RC)
     - +0.483 / +0.094
     - not reported
     - -0.014 / -0.022
     - slack passed (r03)
   * - r04
     - +0.306 / +0.094
     - -0.170 / +0.075
     - +0.048 / +0.072
     - +0.241 / +0.041
   * - r05
     - +0.366 / +0.017
     - -0.060 / -0.057
     - +0.036 / +0.052
     - +0.119 / +0.022
   * - r07
     - +0.350 / +0.094
     - -0.315 / +0.076
     - -0.035 / +0.075
     - +0.359 / +0.069
   * - r09 (merged estimate)
     - +0.350 / +0.084
     - +0.141 / +0.072
     - +0.127 / +0.068
     - +0.123 / +0.039
   * - r14 (release 1.1)
     - +0.523 / +0.046
     - +0.568 / +0.066
     - +0.561 / +0.067
     - +0.256 / +0.066
   * - r15 (pin nodes, track occupancy; r14's layout)
     - +0.523 / +0.046
     - +0.462 / +0.072
     - +0.376 / +0.075
     - +0.256 / +0.066
   * - r18 (release 1.2 with the spares)
     - +0.592 / +0.066
     - +0.586 / +0.071
     - +0.572 / +0.064
     - +0.437 / +0.047
   * - r19 (release 1.2, far spare groups buffered)
     - +0.592 / +0.065
     - +0.572 / +0.073
     - +0.567 / +0.073
     - +0.494 / +0.065

Setup fell by 0.50, 0.48 and 0.43 ns from the tree to global route in
runs r02, r04 and r05, and in r04 and r05 the repair at global route
brought it back above zero. In r05 the tree's final hold figure,
+0.017 ns, lay below its 0.1 ns aim, and the global-route repair brought it
to +0.052 ns.

``make stage_margins`` (``scripts/stage_margins.py``) checks the
specification's two targets against a sign-off run in ``build/signoff/full``:

- Global-route setup WNS, the last ``STAGE`` block of ``5_1_grt.log``, lies
  within 0.25 ns of sign-off's func setup WNS at the slow corner.
- No endpoint that fails at sign-off had met its margin after the tree
  (0.3 ns setup, 0.1 ns hold in ``4_1_cts_endpoints.csv``). Where sign-off's
  reports name fewer failing endpoints than it counts, the script times
  every endpoint on sign-off's own layout and parasitics.

The check passed in r04 and r05. In r04 global route read +0.048 ns
against sign-off's +0.241 ns (difference -0.193 ns), and in r05 +0.036 ns
against +0.119 ns (difference -0.083 ns). In r07 it failed: global route
read -0.035 ns against +0.359 ns (difference -0.394 ns), because its worst
paths are correlator multipliers of some 34 stages whose short nets the
estimate over-reads (section Correlation). In r09, with the merged
estimate (section Short nets), global route read +0.127 ns against
+0.123 ns at sign-off on the same endpoint, 0.004 ns apart, and the check
passed. Global route then had nothing to repair, so sign-off's WNS fell
from r07's +0.359 ns to +0.123 ns: r07's extra margin came from repairing
paths that the estimate misread. In every run no endpoint timed after the
tree failed at sign-off, because no endpoint failed at all.

In run r14 (release 1.1's layout) the check failed: global route read
+0.561 ns against +0.256 ns at sign-off, 0.305 ns apart. The worst
endpoints at global route were the profile store's read captures; the
correlator's product registers read +0.60 to +0.63 ns there and +0.256 ns
at sign-off. On the worst of them the clock arrivals agreed to 1 ps of
skew, and the data path read 7.04 ns against 7.40 ns, its nets 8% under
their extracted load. Two faults of the estimate were behind it, the
pin nodes that the read-back SPEF lost and the track occupancy of the
crowded correlator (section Pin nodes and track occupancy), and the
estimate corrects both since then. Run r15 rebuilt the same layout with
the corrected estimate: global route read +0.376 ns against +0.256 ns at sign-off, 0.120 ns apart, and the check passed; the stage's worst endpoint is now the correlator's, as at sign-off. Run r12, the same design before the
wide tree nets were split, had read +0.562 ns at global route against
+0.332 ns at sign-off, 0.230 ns apart and already close to the window;
r13's check was cut off by a machine restart. A later block should read
this difference on every whole run.

Power estimate
--------------

Sign-off judges power at the typical corner from a gate-level simulation
of the final netlist. To judge a flow change at the tree or at global
route, we estimate the same figure on the stage database with the
workload's activity from the RTL.

``make workload_saif`` builds the testbench and the RTL of ``design.json``
in Verilator with the kit's Verilog models of the clock gate and the SRAMs,
read from the PDK, and runs ``+test=workload``. A module bound into the
testbench (``flow/activity/saif_dump.sv``) starts the dump, and
``flow/activity/saif.vlt`` leaves the package out of it, since OpenSTA
reads a SAIF with one top instance only. The target fails unless the
testbench prints ``BENCH PASS`` and the SAIF holds a duration. The build
takes about 17 s and the run 8.0 s, and the SAIF
(``build/activity/workload.saif``) is 2.17 MB.

``make power_estimate POWER_STAGE=4_1_cts`` runs
``flow/scripts/power_estimate.tcl`` on ``build/stab/4_1_cts.odb``. It reads
the typical Liberty of the cells and macros, the level's functional
constraints (``SDC_FILE``) with propagated clocks, and the layer RC as the
mean of the slow and fast values (the nominal extraction). The tree and earlier stages, and the
final database, take placement parasitics. The routing stages (``5_*``)
take the global routes, which the database keeps as route guides, and a
database without guides is refused.
``POWER_SPEF`` reads a SPEF instead, and ``POWER_DIR`` and
``POWER_PLATFORM`` point at another run's databases and platform copy. The
log goes to ``build/power`` and ends with a ``power_mw`` line (total,
clock, sequential, macro and combinational).

OpenSTA matches the SAIF's instance tree against a hierarchical netlist, so
on our flat netlist ``read_saif`` annotates only the 95 port pins. The
script annotates the rest by name:

- each register's ``Q`` from the RTL signal that its instance name carries
  (5,382 of 5,391 registers in run r11)
- the ``GATE`` and ``GCLK`` pins of each clock gate and the signal pins of
  each SRAM from their RTL instance paths
- other drivers whose net kept an RTL name
- tie cell outputs as constants, because OpenSTA otherwise seeds them with
  the default input activity (0.27 mW of switching on r11)

The rest of the logic takes activity propagated from these pins.

Gated clocks
~~~~~~~~~~~~

OpenSTA gives the output of a cell marked ``clock_gating_integrated_cell``
in the Liberty (``sg13g2_slgcp_1``) the clock's density times the enable's
duty, plus the enable's density times the clock's duty, and carries that
down the tree below the gate to the registers' clock pins. The gated net
does not get the full clock activity. Without an annotated enable, the
enable's duty is propagated from the register outputs. On r11 that put the
profile gate (``u_profile.u_gate.u_cell``) at 0.325 against the SAIF's
0.135, which added 0.30 mW of clock power and 0.12 mW of sequential power
(``6_final``, placement parasitics). The estimate therefore annotates
``GATE`` and ``GCLK`` from the SAIF. The log lists each gate's enable duty
and output transitions per clk_px period. On r11 the enable duties are
0.931 for ``u_accum``, 0.135 for ``u_profile`` and 0.026 for ``u_corr``
and ``u_smooth``. We checked on r11 that the registers behind each gate
carry the gate's figure at their clock pins.

Calibration on run r11
~~~~~~~~~~~~~~~~~~~~~~

We ran the estimate on r11's databases and platform copy and compare it
with r11's sign-off (power check, typical corner). Figures are in mW.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Total
     - Clock
     - Sequential
     - Macro
     - Combinational
   * - Sign-off (final netlist, extracted)
     - 52.84
     - 24.83
     - 15.91
     - 10.75
     - 1.35
   * - ``4_1_cts``, placement
     - 53.11
     - 24.48
     - 16.16
     - 10.75
     - 1.73
   * - ``5_1_grt``, global routes
     - 53.67
     - 24.93
     - 16.17
     - 10.75
     - 1.82
   * - ``6_final``, placement
     - 53.20
     - 24.56
     - 16.16
     - 10.75
     - 1.74
   * - ``6_final``, sign-off's SPEF
     - 53.59
     - 24.83
     - 16.17
     - 10.75
     - 1.84

The total is within 1.6% at every stage. The clock group is within 1.5%.
On sign-off's own SPEF it agrees to 0.01 mW, so its error at the tree and
at global route is the wire estimate alone. The macro group agrees exactly
because every SRAM pin is annotated. The register outputs carry exactly the
simulated activity, and their switching power equals sign-off's (0.168 mW).
The sequential group reads 1.6% high in the registers' internal power,
which also depends on the activity of their data, scan and reset inputs.
These inputs are driven by logic whose activity is propagated rather
than simulated. The combinational group reads 28% to 36% high (0.4 to
0.5 mW). Comparing instance by instance against sign-off on the SPEF run,
``sg13g2_mux2`` cells read 0.34 mW against 0.13 mW and ``sg13g2_o21ai``
cells 0.25 mW against 0.06 mW. Their outputs keep no RTL name, and
OpenSTA's propagation treats their inputs as independent. The error is
small against the targets (power_mw at most 38.0 and clock_power_mw at most
10.0), so the estimate ranks flow changes by their clock and sequential
power, where they act.

An estimate takes 40 s to 80 s on two threads with a second one running
beside it. Of the 162,130 pins, 95 take their activity from
``read_saif`` and 14,706 from the script's annotation.

On the gated design the estimate ranked the tree trials (record r12) and
read runs r12 and r13 as follows, against sign-off on the same layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, total and clock (mW)
     - Global route, total and clock (mW)
     - Sign-off, total and clock (mW)
   * - r12
     - 22.22, 8.37
     - 22.56, 8.63
     - 21.34, 8.57
   * - r13
     - 22.30, 8.46
     - 22.66, 8.72
     - 21.45, 8.67

The clock group stays within 1% of sign-off at global route. The total
reads 1.2 mW high, in the sequential group (9.52 against 8.80 mW on r12),
where the propagated activity of the registers' data and scan inputs now
weighs more against the smaller clock power.

Clock power
-----------

In release 1.0 the clock trees took 24.83 of the block's 52.84 mW at
sign-off, and the free-running registers 15.6 mW, nearly all of it in
their clock pins. Both are set in the flow and the RTL, not in the
library.

The tree builder takes one buffer for every level of a tree, the largest
in ``CTS_BUF_LIST``, and the root buffer for every level of a gated tree
too small for sink clustering. r11's 1,417 tree buffers were therefore all
``sg13g2_buf_16``, each driving a leaf of seven registers or a level of
its H-tree. We now name each size ourselves:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CTS_SINK_BUF``
     - ``sg13g2_buf_4``
     - a leaf of seven or eight sinks (the Liberty fanout limit of 8 binds
       clock nets too) within 60 um
   * - ``CTS_TREE_BUF``, ``CTS_ROOT_BUF``
     - ``sg13g2_buf_8``
     - H-tree levels every 200 um, and the roots of the 48 trees
   * - ``CTS_WIRE_BUF``
     - ``sg13g2_buf_16``
     - the wire from each clock port to its tree roots, as before
   * - ``CTS_MOUTH_BUF``
     - ``sg13g2_buf_8``
     - a net that runs round a bank, and the buffer that drives it
   * - ``CTS_SLEW_LIMIT``
     - 0.2 ns at slow
     - a tree net slower than this gets its driver one size up, twice at
       most
   * - ``CTS_BUF_DISTANCE``
     - 200 um
     - two levels fewer than at 100 um, 0.4 ns less insertion delay

The builder also added 251 dummy loads to even out the load of leaf
buffers. With the same tree and without them, skew moved by 3 ps, so
``cts.tcl`` passes ``-dont_use_dummy_load``. The trials and their figures
are in record r12 (runs/r12_clock_tree.rst).

Clock gates are written in the RTL (``stab_clock_gate``, the kit's
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable), 45 of them since
release 1.1. The specification's section Clock gates lists the registers
behind each. Each gate becomes a tree of its own, which the builder
balances against the others only coarsely: the earliest sinks of a tree are
behind gates and the latest in the bank strips. Buffers ahead of the early
gates overshot (record r12), so the tree is left as built.

The line banks draw 69 to 91 pJ on a clock edge with ``A_MEN`` high and
0.35 to 2.1 pJ with it low, unless ``A_WEN`` and ``A_REN`` are both low
(their typical Liberty). A bank that is not read or written therefore
costs almost nothing, and ``A_REN`` now falls with ``A_MEN``.

A tree that spans less than ``CTS_BUF_DISTANCE`` gets no level between its
root and its sinks. At 200 um that left ten roots with 16 and 32 loads in
run r12, over the Liberty fanout limit of 8, which sign-off's electrical
check found and the trials at the tree stage had not read (record r12).
``cts.tcl`` now halves the loads of such a net by position into groups of
at most ``CTS_CLUSTER_SIZE``, each behind a ``CTS_SINK_BUF``, before the
slew step and the timing repairs. A trial of a tree setting should read
``report_check_types -max_fanout -violators`` as well as skew and power.

Hold delay cells follow the skew. The sized tree has more skew than r11's
(0.81 against 0.70 ns at slow after routing), and the tree stage's hold
repair put 1,229 delay cells in run r13 against 1,099 in r11. They draw
0.034 mW on the workload run, so the trade is worth it here; a block with
less hold slack to spare would weigh it again.

A change of tree or gating is judged at the tree stage and at global route
with ``make power_estimate``, before a whole run.

Clock budgets
~~~~~~~~~~~~~

``make clock_tree`` holds each tree's skew and insertion delay to
flow/clock_budgets.txt. The budgets come from timing needs, and the
specification (section Timing plan) gives their derivation: insertion delay
from the 3.8 ns output budget after OCV and the output registers'
clock-to-output, skew at slow from the ideal-clock setup slack after
placement (0.97 ns) less 0.1 ns for routing, and the typical and fast skew
from the slow one by the tree's delay ratio, since hold at fast is repaired
with delay cells on every short path and bounds no register skew. A later
block derives its own figures the same way: the placement stage's setup
WNS with ideal clocks, its output budget and its output registers'
clock-to-output from a first set of views. On run r13 the routed tree
reads 0.81, 0.50 and 0.34 ns against 0.87, 0.54 and 0.36 ns. In run r12
routing added 0.014 to 0.027 ns to the tree stage's skew, where it had
added 0.09 to 0.13 ns in release 1.0.

Spare cells
-----------

The ``spares`` stage puts the spare groups of release 1.2 into the
database between the power grid and global placement (Japura-STAB
specification, section Spare cells). It runs ``spares.tcl`` twice:

1. ``SPARE_PHASE=estimate``: the whole global placement of the next stage
   (quick pass, scan stitching, port buffers, timing-driven pass),
   without the spares, only to write each clock's register places to
   ``2_4_registers.txt``. It takes about 3 minutes on 8 threads, and its
   placement is discarded.
2. ``SPARE_PHASE=insert``: the lattice, the cover of what the lattice
   leaves, the groups for dense registers and the ``clk_meta`` groups, each
   on the nearest free two-row slot found by querying the rows against the
   keep-outs, the macros and the groups already placed. The cells are
   LOCKED, tied, clocked from the clock port's net (the tree stage moves
   them onto the built tree) and joined to the
   supplies, and the gates and tie cells then get ``dont_touch``. The stage
   writes ``2_4_spares.odb`` and the plan ``2_4_spares.csv`` (name, master,
   placement point, orientation) and prints the counts, the spare area and
   the utilization with and without the spares.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Setting
     - Value
     - Meaning
   * - ``SPARE_FLOP``, ``SPARE_FLOPS``
     - ``sg13g2_sdfrbpq_1``, 2
     - Scan flop of each group and how many
   * - ``SPARE_GATES``
     - ``role:master`` pairs
     - One cell of each role in every group; its inputs are tied low
   * - ``SPARE_TIE_FANOUT``
     - 6
     - Pins per tie cell, under the Liberty fanout limit of 8, since the
       resizer cannot buffer into ``dont_touch`` pins
   * - ``SPARE_RADIUS``
     - 190 um
     - Cover of every free site by the ``clk_px`` groups, checked at
       samples 5 um apart
   * - ``SPARE_DENSE``
     - 3
     - One more group where a group serves more than three times the mean
       number of ``clk_px`` registers
   * - ``SPARE_META_RADIUS``
     - 170 um
     - Reach of the ``clk_meta`` groups over the bridge's estimated
       registers
   * - ``CTS_SPARE_INSIDE``
     - 0.1 ns
     - How far inside the registers' arrival spread at slow the net that
       spare flops join must lie (tree stage)
   * - ``CTS_SPARE_REACH``, ``CTS_SPARE_BUF``, ``CTS_SPARE_LONG``,
       ``CTS_SPARE_BUF_DELAY``
     - ``clk_px:150``, ``sg13g2_buf_8 sg13g2_buf_16``, 500 um, 0.2 ns
     - Farthest direct join of a spare group, by clock; the buffer at a far
       group's tap net, and the length from which it takes the larger size;
       the arrival allowed for each buffer stage (tree stage)
   * - ``CTS_SPARE_GUARD``
     - 0 ns (2K), 0.02 ns (``stab4k``)
     - After the padding, a spare group that arrives within this distance
       (at most a quarter of the spread) of the edges of the registers'
       spread at slow joins again with the groups outside it, in up to six
       rounds on windows narrowed about their centre (tree stage). No group
       joins a net that drives an SRAM clock pin, whose lead it would
       shrink.
   * - ``CTS_SRAM_LEAD_MIN``, ``CTS_SRAM_LEAD_MAX``, ``CTS_SRAM_BUF``,
       ``CTS_SRAM_BUF_DELAY``
     - 0.35 ns, 0.90 ns, ``sg13g2_buf_8 sg13g2_buf_16``, 0.2 ns
     - Lead of each SRAM clock pin over its port registers at slow, the
       buffer that joins it to the free tree, and the arrival allowed for
       that buffer and its wire (tree stage; specification, Timing plan)
   * - ``SPARE_DISTANCE``
     - ``clk_px:195 clk_meta:900``
     - The spare check's limit on the farthest register from a group of its
       clock (not a stage setting)

``make spare_check`` (``scripts/check_spares.py``) holds a placed or routed
database to the plan: every group's mix by role and master, LOCKED cells
on their planned sites, ``dont_touch`` on gates and ties, every input tied
within its group and within the tie fanout, outputs open, every spare flop
on the free tree and on a scan chain of its clock, and the farthest
register from a group of its clock. CI runs it on the placed database
with the floorplan check, and ``make signoff`` on the routed one. The
planted fault ``spare_untied`` (``tests/faults/spare_untied.tcl``) moves a
spare NAND2 input onto a register's output in a copy of the routed
database, and sign-off's faults check sees the spare check fail on it.

Traps met on the way in (run r16):

- ``global_connect`` skips ``dont_touch`` instances (ODB-0383), so the
  supplies are joined before ``dont_touch`` is set. Later stages' calls
  leave the spares as they are.
- The timing-driven placer's repair upsized the two spare flops that ended
  two scan chains (``sg13g2_sdfrbpq_1`` to ``_2``), since the last
  flop of a chain drives the wire to its ``scan_out`` pin across the core.
  The wider cell overlapped its LOCKED neighbour and detailed placement
  stopped (DPL-0033). ``scan.tcl`` now moves the last register of a strip
  behind any spare flops at its end, so no chain ends on a spare.
- The metadata bridge's registers lie between its north pins and the pixel
  side of the bridge, and the placer puts them far apart from one run to
  the next: the pinless pass 400 um from the estimate, and the placement
  with the spares in r16 up to 590 um from the estimate's groups. The
  ``clk_meta`` distance limit comes from that clock's own setup margin and
  the capacitance limit (specification, section Spare cells), and holds
  either place.
- The antenna repair of the routing stage legalizes the cells around its
  diodes and left one spare flop PLACED on its site in r16, and the spare
  check failed on the routed database. ``lock_spares`` (``load.tcl``)
  puts every spare back to LOCKED after the antenna rounds of the routing
  and ECO stages.
- The builder delays each SRAM clock pin through a chain of delay buffers
  to the tree's mean arrival, while the pin is judged against the registers
  of its own port. With the spares in the tree, r16's routed layout had
  bank 2's pin 0.389 ns after its registers against the 0.35 ns budget,
  and the fast skew at 0.362 ns against 0.36 ns, with that pin the latest
  sink. The tree stage now takes the delay buffer next to the pins out of a
  chain while its pins arrive over ``CTS_SRAM_LATE`` (0.2 ns) after their
  registers' mean at slow and none would then arrive over
  ``CTS_SRAM_EARLY`` (0.2 ns) before it. On r16's placed database it took
  out 8 of 125 delay buffers, and the tree-stage offsets fell to at most
  +0.189 ns.
- r16's clock trees took 10.09 mW against the 10.0 mW goal: the spare flops
  sit on the free tree in units whose own registers are all gated, and the
  builder ran 114 more buffers to them (1.42 mW, about 15 uW a group). The
  pattern was thinned (``SPARE_RADIUS`` 190 um from 180 um,
  ``SPARE_DENSE`` 3 from 2; 81 groups from 96), and the stages of the
  SRAM delay chains but the one at the pins take ``CTS_DELAY_BUF``
  (``sg13g2_buf_2``) before the trim. A later block that adds spare flops
  should count their branches in its clock-power budget.
- The thinned pattern (run r17, stopped in routing) still left a spare
  flop the latest sink of the slow tree, 0.888 ns against 0.87 ns at the
  tree stage, and the tree-stage clock power fell only from 16.5 to
  16.2 mW (default activity, slow corner; r15 14.6 mW). The tree stage now
  takes the spare flops off the port's net before the builder runs, and
  after it each group's flops join the nearest net of their free tree
  whose driver's output arrives inside the registers' spread at slow
  (``CTS_SPARE_INSIDE``, 0.1 ns from either end, or a quarter of a
  narrower spread) with room under the fanout limit. On r17's placed
  database that gave 15.7 mW, 79 fewer tree buffers and all 168 budgets
  at the tree stage, with a functional register the latest sink again.
- That join gave run r18 its one sign-off miss: the clock pins of
  ``spare_px_063`` reached 151.3 ps at typical against 150 ps, since the
  nearest net arriving in the window lay 640 um away, and 33 of the 81
  groups had joined nets more than 300 um away. In the units whose
  registers are all gated the free tree is only the nets to the clock
  gates, and the nearest of those with room for two more loads was often
  a leaf net already driving seven far-apart sinks. A leaf buffer at the
  group alone (tried at the tree stage of r18's placement, not kept)
  moved the slow edge to its own input, 0.285 ns at slow, since it still
  hung on the far end of such a net. Now a group with no suitable net
  within ``CTS_SPARE_REACH`` (150 um for ``clk_px``) gets a buffer of its
  own at the nearest pin of a free-tree net with room for one more load:
  the buffer's input wire stays short and it drives the long wire to the
  group alone. The tap net's arrival plus ``CTS_SPARE_BUF_DELAY``
  (0.2 ns) for each stage must land in the same window; a second stage
  (``CTS_SINK_BUF``) at the group serves where only an earlier net is
  near. The tap buffer is ``sg13g2_buf_8``, or ``sg13g2_buf_16`` beyond
  ``CTS_SPARE_LONG`` (500 um). Distances count only the tree's own pins,
  so that no group's wire runs on from another's. On r18's placed
  database this buffered 39 groups (5 with two stages) with 45 more tree
  buffers; the slowest clock pin at the tree stage became an SRAM pin
  again (0.179 ns at slow, against 0.193 ns at a spare flop), every
  buffered group arrived inside the registers' spread, all 168 budgets
  held (``clk_px`` skew 0.848, 0.501 and 0.329 ns) and the clock power
  that ``make clock_tree`` reads at the tree stage (typical, default
  activity) rose 2.8%, from 19.44 to 19.98 mW. Global route of the one-stage variant had no
  overflow, setup +0.579 ns and clock pins at most 0.173 ns at slow. The
  whole run is r19.
- The stamps hash the stage's script, so a changed comment in
  ``spares.tcl`` reruns every stage from the spares on.

Metal-only ECO
--------------

Release 1.3 changed the function of release 1.2.1 in metal and vias alone.
Its change is in the RTL since release 1.4 (Japura-STAB specification,
section Reset value of STAB_EN and record bit 12), and the ECO, with the
files and targets named below, rebuilds from its release commit c4d34f0.
This section keeps the method for later blocks. The frozen design kept its
RTL, testbench, cases, model, constraints and flow scripts, and ``make gds
views`` still built release 1.2.1 into ``build/stab``. The ECO's changes to
RTL, model, testbench, cases, run list and constraints were patches in
``eco/``, and its layout a script on 1.2.1's final database with its own
build folder ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Work
     - Writes
   * - ``eco_src``
     - Copies the design, bench, model, cases and flow into a scratch
       folder, applies every ``eco/*.patch``, regenerates the cases with the
       patched model, and synchronizes the result by content
     - ``build/eco/src``, ``build/eco/design.json`` (paths from the
       project's root, for sign-off)
   * - ``eco_synth``
     - The flow's synthesis on the patched RTL, the reference for
       equivalence
     - ``build/eco/synth/stab/1_synth.v``
   * - ``eco``
     - ``eco/metal_eco.tcl`` in sessions on ``build/stab/6_final.odb``:
       ``connect`` plans the spares and reconnects them, then routes the
       touched nets; each ``antenna`` session takes the nets that
       ``check_antennas`` reports, with a jumper and no diode, up to three
       sessions; ``final`` writes the views of the stage
     - ``build/eco/stab``: ``eco_plan.csv`` (function, spare, place),
       ``eco_nets.txt`` (the touched nets), ``6_0_connected.v``,
       ``6_1_route.odb``, ``6_2_antenna_N.odb``, ``6_final.odb``, ``.def``,
       ``.v``, ``.spef``
   * - ``eco_gds``, ``eco_views``
     - Stream-out, and ``views.tcl`` with the patched constraints (the copy
       is given as ``STAB_ROOT``)
     - ``6_final.gds``, ``views/``, committed as ``release/eco_views``
   * - ``eco_checks``
     - The own checks on the ECO's layout (table in section Sign-off and
       own checks)
     - ``build/checks/eco``

The ECO stage has a content stamp like the flow's stages. It hashes
``load.tcl``, the layer RC, the ECO script, the constraint patch and the
frozen constraints, since the script reads nothing else of the patched
copy. The RTL, model and bench patches therefore leave the layout alone.

The script finds every cell and net by query. The registers are found by
the patched RTL's names, and the spare cells by the spare stage's plan
(``build/stab/2_4_spares.csv``), with a spare counted free while each of
its inputs is on a tie net of its own group. Each function takes the
nearest free spare of its kind, a register takes a flop and the mux of the
same group, and every load goes on the net of its signal's buffer tree that
has room under the fanout limit of 8, nearest the new pin. The nets that
carry the load conditions are read from the D logic of the register beside
the new one (``frame_first_pass``, ``rec_flags[11]``, ``entry_N[11]``,
``meta_data[12]``), and the script stops when that logic is not the
structure it expects. The constraint patch names the two spare flops of the
bridge entries, and the script stops when they are not the ones it took.

Every net that gains or loses a pin loses its wires, tie nets included, and
is routed again on the incremental global route's guides. On trial t24d
(commit f2d3350, on run r20's final database) the detailed route of the 50
touched nets took 2 minutes on 8 threads with no violation left, and moved
10 other nets. One long new net (``u_smooth.rec_stab_en``, Metal3 and
Metal4 across 340 um) then broke the antenna rule at a spare mux's input
(233 against 200 on Metal3). The antenna session gave it a jumper to a
higher metal near that gate and moved 29 more nets, and a second session
found no item. We tried two other orders first.

- A jumper on the global route before the first detailed route
  (``repair_antennas -jumper_only`` right after the incremental global
  route, trial t24b) fixed the item but moved 487 untouched nets.
- Jumper rounds inside the routing session (trial t24c) left the item in
  place three times. The same repair in a session of its own on the routed
  database removed it at once, so the stage runs it that way.

The router also moved two clock nets (``root_clk_meta_117809`` and a leaf
of ``u_corr``'s lane clock), which the frozen check's ``clock_tree`` item
does not hold, since it compares the tree's cells, places and sinks. The
clock budgets are judged again on the ECO's SPEF by ``make clock_tree``.

Traps
-----

Bank channels
~~~~~~~~~~~~~

The line banks are wide strips with Metal1 to Metal4 blocked over them, and
Metal5, the only free layer there, runs horizontally. A signal can therefore
not cross a bank below Metal5. A net between the two channels of one bank
column leaves one channel at its mouth, runs along the spine and enters the
other, while every estimate before routing draws it straight across the
bank. In run r04, ``A_DIN[32]`` of banks 1 to 3 was driven by one buf_2 in
channel A, 450 um in a straight line from channel B's pins, with the route
going round the bank.

Two attempts after run r04 to make the estimate follow the route were
stopped, and their code was not kept:

- A buffer in the spine at each channel's mouth for that channel's share of
  such a net (395 buffers on 293 nets). At the mouth they were legalized
  into the channel's own rows. Beyond the bank's halo, global route needed
  over 30 extra iterations against 7, with overflow at the channel mouths
  and over the banks.
- Slew repair on the global routes. The resizer legalized and rerouted after
  every buffer, about two buffers a minute.

The global-route adjustments keep room for pin access in the channels, and
no run overflowed at a channel mouth. The nets that run round the banks are
repaired on the routed database by the ECO stage.

Write-data nets
~~~~~~~~~~~~~~~

Up to run r05 the line buffer wrote every bank from one 64-bit write
register, so each write-data bit was one net to banks in more than one
channel (four line banks on each in run r03).

- Run r03 (on r02's layout): hold repair after the tree put weak delay cells
  at the drivers of these nets. Sign-off found 132 pins over slew at slow,
  the worst ``u_lbuf.gen_bank[2].u_bank.u_macro/A_DIN[36]`` at 2.699 ns
  against 0.5952 ns, all of them SRAM data inputs. ``repair_design`` now
  follows each hold repair, with the 20% margins.
- Run r04: the same nets, routed round the banks, gave 336 pins over slew at
  slow (worst ``u_lbuf.gen_bank[7].u_bank.u_macro/A_DIN[26]``, 1.399 ns) and
  12 pins over capacitance (worst ``u_lbuf.write_address[0]``, 371.2 fF
  against 300 fF). The repair after the tree, on placement estimates, saw
  nothing to fix.
- Run r05: the ECO stage took the misses to 3 pins, all line-bank
  ``A_DIN[62]`` at up to 0.6213 ns.

Fix. The line buffer has one write register for each bank channel, loaded
only for a word written to one of that channel's two banks, so no write-data
net leaves its channel (Japura-STAB specification, section Line banks). The
placer puts each register in or beside its channel, and the hold delay cells
at its output delay only the two banks of that channel. A later block with
wide macros in channels should give each channel its own drivers from the
start. The ECO stage stays for residuals. In r07 it put 17 buffers on 11
nets in its first pass, 1 in its second and none in its third, and
sign-off found no pin over its limits. The write registers' hold is
repaired on each channel's own nets, with 704 delay cells against 137 at
the shared register of r05.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder gives macro clock pins a tree of their own. Up to run r05,
``cts.tcl`` took the 12 SRAM clock pins (``A_CLK`` and ``B_CLK``) off the
clock net before the tree was built, and afterwards hung each one on an
ungated leaf of the register tree that had room under the fanout limit of
8: the leaf that clocked most of the registers wired to that port's pins,
or else the nearest.

- Run r04: sign-off's clock check failed at the typical corner with one
  register clock pin at 223.45 ps against 150 ps
  (``u_lbuf.captured[369]``). The tree builder had left it on a branch net
  that also drove three leaf buffers 700 um away, 0.28 pF in all. Clock skew
  was 0.356 ns.
- Run r05: clock wires longer than 400 um are buffered once the SRAM pins
  have joined (``repair_clock_nets``). The worst clock-pin slew at typical
  was 63 ps, and the check passed. Clock skew rose to 0.705 ns, because the
  new buffers lengthen some branches. The flow's worst clock-pin slew over
  its corners was 0.135 ns after the tree, 0.192 ns after global route and
  0.216 ns at the final stage.

Fix. The SRAM clock pins stay on the clock net and the builder sees them.
In OpenROAD 26Q2 it builds the macros a tree of their own, puts delay
buffers in front of it to meet the registers' mean arrival and balances the
gated branches (``-balance_levels`` is obsolete and has no effect). On run
r06's placement this gave 0.377 ns of skew at slow against 1.49 ns with
``-no_insertion_delay``. Two kinds of wire are then buffered by
``cts.tcl``, and no other:

- the wire from each clock port to its tree roots, at
  ``CTS_MAX_WIRE_LENGTH``, which feeds every sink alike;
- a tree net whose driver and loads sit in two channels of one bank column.
  It cannot cross the bank below Metal5 and runs round it through the
  spine, which the builder's straight-line estimate does not see. It gets
  one buffer at the far channel's mouth, ``CTS_MOUTH_OFFSET`` into the
  spine, for the loads across the bank. Up to run r07 a second buffer stood
  at the near mouth. It delayed those branches against the rest, and r07's
  fast-corner skew, 0.352 ns, missed its 0.35 ns budget. On r07's placement
  the single buffer gave 0.260 ns after the tree against 0.291 ns, with
  the same worst clock-pin slew at global route.

Buffering every long clock wire after the builder (``repair_clock_nets``)
also buffers the macros' tree, whose wires cross the core, and on r06 it
left the line banks 0.33 to 0.59 ns late against their port registers.
The skew and insertion budgets and the macro arrival target are in the
specification's timing plan, and ``make clock_tree`` measures them.

Routed clock skew
~~~~~~~~~~~~~~~~~

Run r19's ``clk_px`` skew was 0.848 ns at slow at the tree stage and
0.854 ns at global route, and 0.938 ns on the routed wires against the
0.87 ns budget, with bank 2's ``A_CLK`` the latest sink and
``u_lbuf.channel_data[142]`` the earliest at every corner. The gap between
the two readings had been +0.008, -0.006 and -0.030 ns at slow in r15, r16
and r18, so the tree stage holds no margin for it. A margin of r19's gap
would have rejected trees that pass on the routed wires.

``make clock_gap`` (``scripts/clock_gap.py``) takes the gap apart. It times
the latest and earliest sinks' clock paths net by net on the global-route
database and on the routed SPEF, one corner a session, and splits each
net's change into route length (the estimate redrawn at the routed length)
and RC per micron. On r19 at slow, against the clock-tree check's estimate
(0.854 ns):

.. list-table::
   :header-rows: 1

   * - Part of the skew gap
     - ns
   * - Latest path's own 21 nets: route length / RC per micron
     - +0.130: -0.040 / +0.170
   * - Earliest path's own 13 nets: route length / RC per micron
     - +0.003: -0.044 / +0.047
   * - The 4 nets both paths share (the estimate overstates the port net
       and the root)
     - -0.106
   * - The estimate's own extreme sinks are other pins
     - -0.043
   * - Skew gap
     - +0.084

No net on either path detours. The routed nets are slightly shorter than
their estimates, and the 340 um net of bank 2's chain through the channel
between banks 2 and 3 runs straight on Metal3, as estimated. The gap is
capacitance per micron. The routed SPEF gives 44% to 61% of the chain's
capacitance as coupling to wires on the next tracks, and the estimate
none. The largest share is ``delaynet_107_clk_px``, 727 um beside banks 1
and 2, at 0.137 fF/um estimated and 0.229 fF/um routed (61% coupling),
whose wire delay doubled and the next buffer's input slew rose from 0.128
to 0.184 ns. The global-route stage's own SPEF, whose long nets are scaled
by their track occupancy (section Layer RC), read 0.906 ns and came within
0.032 ns. The clock-tree check's estimate at global route remains the
reported figure, beside the budgets.

Fix. The latest sink was an SRAM pin whose delay chain kept its last
buffer, since the trim (section Spare cells) acted only on the pins' offset
from their own registers (+0.185 ns at that step, under
``CTS_SRAM_LATE``). The trim now
also takes the buffer next to an SRAM's pins while they arrive within
``CTS_SRAM_TOP`` (0.05 ns) of the latest register clock pin of their clock
at slow, the early bound holding. On r19's placement it took
``delaybuf_109_clk_px`` (bank 2's pins +0.005 ns from that latest register
pin before it, 0.151 ns earlier without it), and the routed skew came to
0.800, 0.497 and 0.342 ns (trial r19b and the closing run r20).

A double-spacing rule on the tree's non-leaf nets, the usual fix for
coupling, was not taken. It would need its own RC in the global-route
estimate, set from the rule's geometry, checked on one routed database and
judged on the next, and its tracks on Metal3 and Metal4 would come out of
the correlator region and the bank channels, where the write-data nets
already route round the banks. The trim removes the cause of r19's miss
in the tree itself. The 0.070 ns left at slow is less than r19's gap of
0.084 ns, so a later tree whose latest sink sits on a long coupled chain
can miss again, and the routed check on a trial clone is the judge before
a closing run.

Tree padding
~~~~~~~~~~~~

The trim of the builder's delay buffers takes delay away and never adds it,
so in run r22 a branch that arrived before the band kept its registers
there (``u_warp.u_weights.phase_y[1]`` at 1.865 ns routed at slow). Since
release 1.4.1 the tree stage pads the early registers once the spare flops
and SRAM pins have joined and the upsizes have run (record t29):

- The ceiling is fixed before the first pass, at the latest register or
  ``CTS_INSERTION_AIM`` scaled by the SDC's late derate, whichever is lower.
  The stage reads arrivals with OCV and ``make clock_tree`` without, and
  every figure in its log says which.
- A register below the ceiling less ``CTS_ARRIVAL_BAND`` climbs its clock
  path to the highest pin whose registers all stay under the ceiling with
  one buffer's delay added. A tree driver gets an ``sg13g2_buf_4`` at its
  input. Register pins on a net that also feeds late registers share one
  at their centre. A buffer that still takes a register over the ceiling
  is taken out, and its pins are not padded again.
- Every SRAM lead and spare group is then measured, a pin or group outside
  its window is joined again, and the stage stops on one still outside.
  After the repairs and the last legalisation every sink is held to the
  ceiling and the stage stops with the latest sink's name if one is over.

Two traps met on the way. ``swapMaster`` leaves the nets at the swapped
cell without parasitics until the next ``estimate_parasitics``, and trial
t28's second round, run straight after the upsizes, read bank 4's address
registers at 2.340 ns where they arrived at 2.785 ns, padded above them and
took them to 2.909 ns. The same effect made the upsizer pass over the
slowest first-level net of the tree, ``clknet_1_1_0_clk_px`` (0.39 ns of
slew at seven loads up to 785 um away), in r22, t28 and t29, because it
swapped each driver as soon as it read its net. It now reads every net
first and swaps afterwards (record t30). A stop of the ceiling check was
shown by replaying t28's second round on r22's placement (record t29).

ECO convergence
~~~~~~~~~~~~~~~

The ECO stage extracts the routed wires with OpenRCX, with sign-off's
capacitance factors, and reads the timer's slew and capacitance violators.
On each net over a limit, and on each net reaching an SRAM input slower
than ``ECO_SRAM_SLEW``, it puts a buffer at the driver and one just outside
each SRAM's pin edge, then routes again only the nets on new, moved or
resized cells. Extraction runs in a session of its own, because the wires
it leaves are refused by the detailed router (DRT-1010). An unreadable
violator line stops the stage.

Each pass's new routes pushed a net that had been just inside its limit
over it. In run r05:

.. list-table::
   :header-rows: 1

   * - Pass
     - Found
     - Repair
   * - 1
     - 347 violator lines
     - 470 buffers on 130 nets, 1,540 nets routed again
   * - 2
     - 7 pins over
     - 22 buffers on 6 nets, 107 nets routed again
   * - after 2 (sign-off)
     - 3 pins over, ``A_DIN[62]`` up to 0.6213 ns
     - 
   * - 3, by hand
     - that net
     - 4 buffers, after which ``A_DIN[56]`` of banks 1 to 3 read 0.64 ns
   * - 4, by hand, with the 0.535 ns SRAM threshold
     - 17 nets
     - 41 buffers, then no pin over any limit and no SRAM input above
       0.535 ns, setup +0.112 ns and hold +0.020 ns

The stage now runs three passes with the threshold (``ECO_PASSES``,
``ECO_SRAM_SLEW``). In r07, with the write registers by channel, the passes
put in 17, 1 and 0 buffers, and sign-off's electrical check passed. A
later block should plan three passes and expect the last to find
nothing.

In r08 the passes put in 22, 2 and 0 buffers, and sign-off still found
``u_lbuf.write_address[1]`` at 300.3 fF against 300 fF. The ECO's own
extraction gave the same net 299.05 fF with the rise pin capacitance and
300.29 fF with the fall one, and the timer's violator report did not list
it. The ECO therefore scales each corner's extracted wire
capacitance ``ECO_CAP_MARGIN`` (2%) above sign-off's factor before it
looks for violators. On r08's final database this flags that net and one
buffer at 610 fF against 600 fF, and nothing else.

SRAM antennas
~~~~~~~~~~~~~

The flow repairs antennas by OpenROAD's ``check_antennas`` and
``repair_antennas``, and sign-off's DRC runs the kit's antenna deck. Both
passed r09's layout. ``make antenna_strict`` runs the kit's deck with
protection judged layer by layer, since a gate is exposed while the lower
metals are etched and before a higher metal joins its driver. On r09's GDS
it found two input nets of ``u_profile.g_memory[0]`` over the kit's
cumulative ratio of 200 (Ant.b), unprotected through Metal3 because their
drivers join only on Metal4: ``A_ADDR[0]`` at 222.4 and ``A_ADDR[1]`` at
214.3. The SRAM's own metal is part of that. Its LEF gives each input an
``ANTENNAMAXAREACAR`` (44.6 and 56.1 on these pins, 4.4 to 82.4 over all
the SRAM inputs), and OpenROAD's check leaves it out:
``check_antennas -verbose`` on r09's final database read the two nets at
177.5 and 157.9 at the SRAM pin, and the sums, 222.1 and 213.9, are the
deck's figures within 0.4.

The ECO stage therefore reads, in each pass, every SRAM input's largest
unprotected cumulative ratio from ``check_antennas -verbose``, adds the
pin's ``ANTENNAMAXAREACAR`` from the SRAM's LEF, and puts a diode
(``ECO_DIODE_CELL``) just outside the pin edge where the sum is above the
limit less ``ECO_SRAM_ANTENNA_MARGIN`` (10%). The pass then routes the
diode's net again with the buffers' nets. A pass that adds diodes or
buffers reroutes nets, so the stage runs four passes (``ECO_PASSES``), and
``antenna_strict`` on the final GDS is the judge.

Run r11, the first whole run with these diodes, shows why one pass is not
enough. Its first pass, on the routed database that r09 and r10 also had,
put diodes on ``A_ADDR[3]``, ``[4]``, ``[6]`` and ``[7]`` of
``u_profile.g_memory[0]`` (sums of 185.9 to 253.7, all above the 180 at
which the margin acts). Routing that pass's buffered nets again moved the
wires of ``A_ADDR[0]`` and ``[1]``, which the second pass then read at
216.5 and 220.3 and gave diodes. The third and fourth passes found no SRAM
input over 180. Six diodes in all, and ``antenna_strict`` on r11's GDS
found no item.

In r11 the check ran ``check_antennas -net`` once for each of the 2,884
SRAM input nets, about 20 minutes of every pass, so r11's ECO took 74
minutes over four passes where r10's, without it, took 32. Since release
1.1 it runs ``check_antennas -verbose`` once for the whole design and reads
each SRAM input's part of that report. On r11's database after the first
pass both ways found the same two inputs (``A_ADDR[0]`` and ``A_ADDR[1]``
of ``u_profile.g_memory[0]``), in 69 s against 89 s outside the ECO.
Run r14's ECO took 16, 4, 4 and 1 minutes for its four passes.

Strict antennas
~~~~~~~~~~~~~~~

The diodes at SRAM inputs left logic inputs uncovered. In r18,
``_056810_`` into ``_129800_/B1`` read 200.7 in ``make antenna_strict``,
and in r19 ``u_lbuf.write_address[0]`` into ``place15528/A``
(``sg13g2_buf_2``) read 200.1 (Metal3 103.2, Metal4 95.1), against the
kit's cumulative limit of 200. Both drivers join the net only on Metal4.
OpenROAD's ``check_antennas`` read r18's pin as protected from Metal2
(required ratio 22,496), so neither the routing stage's repair nor the ECO
saw such a net, and a check with the cells' diffusion removed read 905 pins
over, which is no stand-in for the deck.

The antenna stage therefore runs the kit's deck itself, read layer by layer
as in ``make antenna_strict``, on the layout after the last ECO pass. Each
ECO pass routes nets again by OpenROAD's reading, and write-address nets are
regular ECO targets, so a repair any earlier could be undone. The stage
writes the database as DEF, streams it with the cell and SRAM layouts, runs
the deck, and puts an ``sg13g2_antennanp`` (``ECO_DIODE_CELL``) beside the
cell that holds each reported gate, on every signal input of that cell,
since the report gives the gate's shape and not its pin (on an SRAM, the
input pin nearest the gate). It then routes the diodes' nets again as the
ECO does, repeats OpenROAD's antenna rounds, puts the spares back to
LOCKED and fills. The deck runs again after each pass, up to
``ANTENNA_PASSES`` (2). Items left after the last pass are printed and
written to ``build/stab/antenna/left.csv``, the stage still writes its
database, and ``make antenna_strict`` on the final GDS then fails on them
while the rest of the sign-off runs.

The deck runs mostly on one thread in its deep mode and takes 16 to 18
minutes on this block. A layout with no item costs one run. On r19's ECO
database the stage found ``place15528/A`` at 200.1, put one diode on
``u_lbuf.write_address[0]`` beside the cell (7 minutes of routing on 4
threads, 0 router violations after four iterations), and the deck found no
item on the result (42 minutes in all).

The router's repair of a pass's routes can move other nets as well. In run
r24 one pass put five diodes at ``u_lbuf.channel_data[162]`` (200.2 on
Metal4), and ``u_lbuf.write_address[5]``, under its limit after the last ECO
pass, reached 349.5 fF against 300 at slow, which failed sign-off's
electrical item. Since release 1.4.1 each repair pass is followed by one ECO
pass on its database, and the deck reads that pass's result. On the same
layout (trial t31, a rerun of the antenna stage onwards in trial t30's
clone) the ECO pass buffered that net (0.36 pF with the ECO's margin) and
routed eight nets again, the deck found no item, and sign-off's electrical
items passed, 19 of 19. The stage then takes about 45 minutes.

Smaller traps
~~~~~~~~~~~~~

- Case analysis on ``scan_en`` hid its net from repair, and it had 5,205
  loads and no buffer after placement (run r01). The repair stages free the
  scan controls and bound them by one ``clk_px`` period, while the
  committed constraints keep the case analysis for sign-off.
- ``scan_replace`` fails once the power grid exists, so flops are swapped
  at the floorplan.
- KLayout reads the LEFs named in the technology file relative to the DEF's
  folder. A LEF found elsewhere loses the signal vias with only a warning,
  so the stream-out writes its technology file beside the DEF.
- The final database and DEF are written before extraction, which drops the
  router's patches.
- A hand-off timing model made with several corners loaded takes the slow
  corner's clock-to-output into the fast view, so each corner has a session
  of its own.

Sign-off and own checks
-----------------------

``make signoff`` rebuilds from whatever ``build/`` holds (nothing, on a clean
checkout) to GDS and the views, then runs ``signoff run signoff/stab.toml``
whole into ``build/signoff/full`` in the background, the own checks below
beside it, and the stage margins and the power report, which read its
timing and power, once it has finished. Each check runs
even when an earlier one failed, and the target fails if sign-off is not
SIGNOFF PASS or any own check fails. ``SIGNOFF_ARGS=--record`` renews
``runs/signoff.csv``. Run r10, a fresh clone before the SRAM diodes,
took 91 minutes from synthesis to the views, 73 of sign-off (66 of them in
the kit's DRC deck) and 10 of own checks, beside other runs. Run r11, a
fresh clone with them, took 2 h 18 min from synthesis to the views, 74
minutes of it in the ECO (section SRAM antennas), 68 minutes of sign-off
(61 in the DRC deck) and 30 of own checks, of which ``antenna_strict``
took 21. Run r14 (release 1.1), a fresh clone on a 15-core machine with
nothing else running for most of it, took 49 minutes from synthesis to the
views (25 in the ECO), 37 of sign-off (32 in the DRC deck) and 19 of
own checks; run r15, with other runs beside its first 20 minutes and its
own checks beside its release run, 58, 42 (37) and 17; run r18 (release
1.2, with the spare stage), 66, 49 (42) and about 30; run r19, built side
by side with a second clone of the same commit, 77, 45 and 27; run r20
(release 1.2.1, with the antenna stage's deck run of 18 minutes), beside
a second clone and two trials, 102, 53 (45) and 26; run r22 (release 1.4
at 7.40 ns), alone on the machine for most of it, 104 minutes to the views
and 42 for sign-off with the own checks beside it (35 in the DRC deck).
Each open miss
stands in ``signoff/pending`` with its figure.
Sign-off refuses ``--record`` and ``--release`` in one run: record first,
commit ``runs/signoff.csv``, then run ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - What it covers
     - Run r20
   * - ``power_sources``
     - Writes the IR analysis's feed points (the assumed chip TopMetal2
       straps crossing the block's TopMetal1 straps) from the final DEF, and
       fails if they differ from the committed ``signoff/stab.power.toml``
     - passed
   * - ``spare_check``
     - The spare groups against the spare stage's plan (section Spare
       cells). Seen failing on the planted ``spare_untied`` fault, on a
       resized spare gate and on a database without spares
     - PASS, on the placed and routed databases
   * - ``scan_shift_sim``
     - Traces every chain of the routed netlist from ``scan_out`` back to
       ``scan_in``, checks each flop's clock (chains 0 to 6 on ``clk_px``,
       7 on ``clk_meta``) and that every scan flop is on a chain, then
       shifts a pattern through all chains at 40 ns in Verilator and checks
       each chain's output against its length
     - PASS
   * - ``xprop_sim``
     - Four-state RTL simulation in Icarus from an unknown start through
       both resets, frames and a mid-line ``rst_px_n``, with no control
       output unknown after reset
     - PASS
   * - ``tm2_check``
     - No TopMetal2 shape in the GDS, and TM2.bR spacing measured should
       one appear
     - PASS
   * - ``pin_check``
     - The views' abstract against release 1.3's, pin by pin (section
       Pins). Seen failing on an abstract damaged as the planted
       ``pin_moved`` fault damages it
     - not yet run (added after release 1.3)
   * - ``rc_correlation``
     - The specification's extraction correlation (section Layer RC)
     - FAIL, 51.6% of long nets, held out (endpoints pass; r19 51.3%)
   * - ``stage_margins``
     - The specification's stage-margin targets (section Stage margins)
     - PASS, 0.064 ns, held out (r19 0.073 ns; r18 0.135 ns; r14 FAIL,
       0.305 ns)
   * - ``clock_tree``
     - Skew, insertion delay and each SRAM clock pin against its port
       registers, per clock, mode and corner on the views' SPEF, against
       ``flow/clock_budgets.txt``
     - PASS, 168 of 168: ``clk_px`` skew 0.800, 0.497 and 0.342 ns
       against 0.87, 0.54 and 0.36 ns (r19 FAIL, 0.938, 0.569 and
       0.377 ns, bank 2's SRAM clock pin the latest sink)
   * - ``model_check``
     - Port-to-register and register-to-port slacks of the Liberty models
       against the routed block with the same SPEF, within 10 ps, at slow
       and fast
     - PASS
   * - ``antenna_strict``
     - The kit's antenna deck, copied at run time with each layer's
       protection judged only from diffusion joined up to that layer, on
       the views' GDS; fails on any item (section SRAM antennas). Seen
       passing on a 100 um clip of r09's logic and failing on r09's GDS
       (two nets at 222.4 and 214.3 against 200)
     - PASS, no item (r19 FAIL, one logic input at 200.1 against 200; r18
       one at 200.7). The antenna stage runs the same deck after the ECO
       (section Strict antennas)
   * - ``power_report``
     - Sums sign-off's per-instance power table by class (tree buffers by
       size, dummy loads, clock gates, registers by unit and gated or free,
       memories, delay cells, other logic), the classes found from the
       final DEF's clock connectivity, and fails unless the sum equals
       sign-off's ``power_mw``. Seen failing on a table cut in mid-line, on
       one without a DEF instance's row and on a build without sign-off
       (specification, section Workload run and power)
     - PASS, 23.063 mW (r19 23.073 mW)
   * - ``view_checksums``
     - Size and SHA-256 of every view, each SPEF's without its ``*DATE``
       line. Seen failing on a folder without the GDS
     - PASS

CI (``make ci``) runs ``signoff run`` for lock, design, bench, coverage and
mutants, then the flow through detailed placement and these checks:

- ``flow_checks`` runs ``check.tcl`` in each mode. It fails on unclocked,
  unconstrained or looping endpoints, an illegal placement, a supply pin off
  its own kind of net or a supply net that is not one grid, and any timer or
  database warning counts as a failure.
- ``flow_checks`` then runs ``scripts/check_floorplan.py``, which holds the
  floorplan and the placement to the floorplan and scan targets. It checks
  utilization and aspect ratio, the macro count, columns, orientations and
  channel width, the keep-outs with no cell inside, the pin sides with the
  north pins east of the profile memories' halo, the pins against release
  1.3's abstract (section Pins), the routing and supply layers, and the
  chains.
- ``flow_early`` runs ``signoff run --early`` on the placed database.
- ``scan_shift_sim`` runs on the placed database and ``xprop_sim`` on the
  RTL.
