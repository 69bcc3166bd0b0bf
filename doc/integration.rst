Japura-STAB integration notes
=============================

Japura-STAB is a flat hard block, level ``stab`` with top module
``stab_top``, in the pixel path of the scanner's image ASIC. It takes the
pixel stream on its west edge, sends the stabilized stream out of its east
edge four lines plus 64 cycles later, and sends one vector record a frame to
the transport controller on its north edge. These notes give what the chip
needs to place, clock, reset, power, test and time it. The ports and their
behaviour are in the Japura-STAB interface. Measured figures name the layout
run in runs/ that made them, and the hand-off views are built by the
repository's Makefile (section Hand-off views).

Release 1.5 adds a derivative for 4K lines, level ``stab4k``, which the chip
integrates as a block of its own. Section Derivative stab4k gives what
differs, and everything else holds for both levels.

Outline
-------

The die is 2,544.48 x 1,708.56 um (4,347,397 um2), long west to east, with
its origin at the lower left corner. The core is 2,513.76 x 1,678.32 um,
inset 15.36 um from the west and east edges and 15.12 um from the south and
north edges. The outline is fixed since RTL freeze (Japura-STAB
specification, section RTL freeze). Edges below are those of the block as
drawn (orientation N).

Pins
----

Signal pins are 0.2 um wide and reach 0.72 um into the die from its edge,
on Metal3 on the west and east edges and on Metal2 on the north and south
edges. Positions are pin centres in the routed layouts of runs r05, r07,
r09, r11 and r13, which place every pin alike.

.. list-table::
   :header-rows: 1
   :widths: 9 33 8 26 24

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Stretch allowed
   * - West
     - ``px_in_data[15:0]``, ``px_in_valid``, ``px_in_sol``,
       ``px_in_sof``, ``rst_px_n`` (20)
     - Metal3
     - x 0.36, y 1,002.54 to 1,018.50 at a 0.84 pitch
     - y 1,000.48 to 1,433.67
   * - West
     - ``clk_px``
     - Metal3
     - x 0.36, y 1,433.46
     - same
   * - East
     - ``px_out_data[15:0]``, ``px_out_valid``, ``px_out_sol``,
       ``px_out_sof`` (19)
     - Metal3
     - x 2,544.12, y 1,002.54 to 1,017.66 at a 0.84 pitch
     - y 1,000.48 to 1,708.56
   * - North
     - ``clk_meta``, ``meta_data[31:0]``, ``meta_last``, ``meta_ready``,
       ``meta_valid``, ``rst_meta_n`` (37)
     - Metal2
     - y 1,708.20, x 1,446.24 to 1,481.76 at a 0.96 pitch
     - x 1,445.97 to 2,544.48
   * - South
     - ``scan_out[7:0]``, ``scan_in[7:0]`` (16)
     - Metal2
     - y 0.36, x 841.44 to 856.80 at a 0.96 pitch
     - x 839.84 to 1,704.32
   * - South
     - ``scan_en``, ``scan_mode``
     - Metal2
     - y 0.36, x 1,273.44 and 1,274.40
     - same

The order along each edge, from south to north or from west to east:

- West: ``px_in_data`` bits 10 to 15, bits 1 to 9, ``px_in_sof``,
  ``px_in_sol``, ``px_in_valid``, ``rst_px_n``, ``px_in_data[0]``, then
  ``clk_px`` alone near the top of the stretch.
- East: ``px_out_data`` bits 8, 15, 2, 6, 11, 5, ``px_out_valid``, bits 9,
  12, 10, ``px_out_sof``, bits 1, 3, 4, ``px_out_sol``, bits 13, 7, 14, 0.
- North: ``clk_meta``, ``meta_data`` bits 0, 10 to 19, 1, 20 to 29, 2, 30,
  31, 3 to 9, ``meta_last``, one empty track, ``meta_ready``,
  ``meta_valid``, ``rst_meta_n``.
- South: ``scan_out`` bits 6, 3, 1, 7, 2, 4, 5, 0, one empty track,
  ``scan_in`` bits 0 to 7, and ``scan_en`` and ``scan_mode`` further east.

The west and east stretches start 40 um above the bank columns, the west
one ends 40 um below the profile memories, the north one starts 40 um east
of the second profile memory, clear of the memory's blocked Metal2 to
Metal4, and the south one lies between the bank columns' halos. Release 1.3
took the order and positions within each stretch from its placed logic.
From then on the pins are fixed there: the floorplan stage draws every
signal pin at its rectangle in release 1.3's abstract, and a build whose
pins differ from it fails the floorplan check and the pin check. A new
release therefore takes the same wires at the chip's top level.

Keep-outs
---------

- The abstract LEF covers Metal1 to TopMetal1 over the whole outline with
  obstructions. Inside the block, signals use Metal2 to Metal5 and the grid
  uses Metal1, Metal5 and TopMetal1.
- Antennas: each signal pin of the abstract carries the block's side of its
  net, written from the routed database by ``flow/scripts/lef_antenna.py``:
  the block's own wire area per layer (``ANTENNAPARTIALMETALAREA``), the
  diffusion on the net (``ANTENNADIFFAREA``, the driver of each output) and
  the gate area of the cells that each input reaches (``ANTENNAGATEAREA``
  under ``ANTENNAMODEL OXIDE1``). The chip's antenna check and repair add
  its own wires to these. Diffusion on an input is a diode that the block's
  own antenna repair placed (in the abstract of run r13 on ``meta_ready`` and
  ``rst_meta_n`` only, and of runs r09 and r11 on ``rst_px_n`` and
  ``rst_meta_n``); any other input whose chip wire breaks the ratio
  gets its diode on the chip side of the pin. ``clk_px`` and ``clk_meta``
  are marked ``USE CLOCK``.
- The block draws no TopMetal2, so the chip can route its power straps and
  signals over the block on TopMetal2. Where chip TopMetal2 lines are wider
  than 5 um and run side by side for more than 50 um, they keep 5 um apart
  (the kit's TM2.bR).
- The block is filled with its own fill cells, and the chip places nothing
  inside its outline.
- Each signal pin is reached from outside the die edge on its own layer.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Source at the chip
   * - ``clk_px``
     - 7.40 ns (135.1 MHz) in release 1.4; 8.47 ns (118 MHz) in earlier
       releases
     - 40 ns (25 MHz)
     - The image pixel clock, the tester's scan clock in ``shift``
   * - ``clk_meta``
     - 20 ns (50 MHz), asynchronous to ``clk_px``
     - 40 ns (25 MHz)
     - The transport controller's own clock, the tester's scan clock in
       ``shift``

- In ``func`` the two clocks are asynchronous. Every crossing between them
  is inside the block: the metadata bridge's Gray pointers through two-flop
  synchronizers, its FIFO words, read only once the synchronized pointer
  shows them written, the flags of its reset handshake, and the resets. Each
  is bounded by a maximum delay of one ``clk_px`` period, and none has a
  hold check. The chip needs no relation between the clocks. The scheme is
  in the Japura-STAB specification, sections Clocks and modes and Metadata
  bridge.
- In ``shift`` the constraints time the two clock ports as 40 ns clocks with
  the same edges, so the tester can drive both from its scan clock.
- If the chip derives either clock by division, the block's port must get
  that clock or its phase at the boundary, defined as a generated clock at
  the pin.
- The block was signed off with 0.25 ns setup and 50 ps hold uncertainty and
  5% OCV on cells and nets. Its insertion delay on each clock port is in
  the Liberty views. Run r13 gave a ``clk_px`` skew of 0.808 ns inside the
  block and of 0.211 ns between the port registers at the slow corner,
  with insertion delays of 2.46 to 3.27 ns (budgets in the Japura-STAB
  specification, section Timing plan). 45 clock gates sit inside the
  block, each with ``scan_en`` on its test enable, so every register
  shifts when ``scan_en`` is high.
- Sign-off assumes a ``sg13g2_buf_4`` driving every input, clocks and resets
  included, and 10 fF on every output.

The budgets outside the block, in each mode's constraints and in the
sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``px_in_*``
     - ``clk_px``
     - input 3.4 ns max, 0 min
     - the same
   * - ``px_out_*``
     - ``clk_px``
     - output 3.8 ns max, 0 min
     - the same
   * - ``meta_ready`` in, ``meta_valid``, ``meta_last``, ``meta_data`` out
     - ``clk_meta``
     - input and output 9 ns max, 0 min
     - the same
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_px``
     - input and output 2 ns max, 0 min
     - input and output 10 ns max, 0 min
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_meta``
     - input and output 2 ns max, 0 min
     - input and output 10 ns max, 0 min
   * - ``scan_en``, ``scan_mode``
     - 
     - held at 0
     - held at 1
   * - ``rst_px_n``, ``rst_meta_n``
     - 
     - asynchronous, at most one ``clk_px`` period (7.40 ns) inside the
       block, no hold check
     - asynchronous, at most 40 ns inside the block, no hold check

Budgets count from the mean clock arrival at the port registers, which sit
at their edges, and the hand-off SDC holds them as numbers for this layout.
The scan ports have 10 ns outside the block in ``shift``, a quarter of the
scan period.

Resets
------

``rst_px_n`` and ``rst_meta_n`` are active low. The chip may assert them
asynchronously, and the block releases each through its own two-flop
synchronizer. Each must stay low for at least 200 ns with both clocks
running, whether it is asserted alone or with the other. That covers the
synchronizers and the bridge's four-phase clear, which empties the bridge on
both sides for either reset. At power-up both are held low for that time
with both clocks running. Each reset alone has a defined outcome, so the two
can be released in either order.

- After ``rst_px_n`` rises, the pixel input accepts words from the third
  rising edge of ``clk_px``. After ``rst_meta_n`` rises, ``meta_valid`` can
  rise on the third rising edge of ``clk_meta``.
- While a reset is low, no port accepts a transfer.
- A ``rst_meta_n`` alone leaves the pixel stream running. A ``rst_px_n``
  alone lets a record already started on the metadata port finish with
  ``meta_last``.
- With ``scan_mode`` at 1 the synchronizers are bypassed, and the resets
  drive the registers' clears from the ports.

The outcomes at the ports are in the Japura-STAB interface, sections Resets
and Requests that meet, and the derivation of the length in the Japura-STAB
specification, section Resets. One weakness stays open: a ``rst_px_n`` that
falls within the setup window of the edge that writes a record into the
bridge can store a record with some fields cleared (Japura-STAB design
review, row S5).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_px`` and ``clk_meta`` at their functional periods
   * - ``shift``
     - 1
     - 1
     - The 40 ns scan clock on both clock ports

The block has full scan in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, with no clock mixed within a chain. Each chain's input is
taken on the rising edge of its clock, and each ``scan_out`` is driven from
its chain's last flop. ``scan_mode`` is static during test and bypasses the
reset synchronizers. The clock gates take ``scan_en`` as their test enable
and are open while shifting.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, runs r18 and r19
   * - 0, 1, 4, 5
     - ``clk_px``
     - 772 each
   * - 2, 3
     - ``clk_px``
     - 775 each
   * - 6
     - ``clk_px``
     - 771
   * - 7
     - ``clk_meta``
     - 144

That is 5,553 flops in all, 162 of them spares. The chains are stitched by location at every
global placement, so a new layout can change their lengths.
``make scan_shift_sim`` traces them and prints each length, and the longest
chain sets the shift count.

Spare cells
-----------

From release 1.2 the block carries 81 groups of spare cells, so that a later
change to its function can be made in metal and vias alone. Each group
holds two scan flops with reset (``sg13g2_sdfrbpq_1``), a 2:1 mux, a NAND2,
a NOR2, a NAND3, an XOR2, two inverters, a delay cell, and three tie-low and
one tie-high cells for their inputs. 78 groups have ``clk_px`` flops and
cover the whole standard-cell area, so that no ``clk_px`` register lies
more than 195 um from one. Three have ``clk_meta`` flops and sit beside the
metadata bridge. The pattern and its derivation are in the Japura-STAB
specification, section Spare cells, and the layout picture in runs/ marks
every group.

The spares are instances of the netlist named ``spare_<clock>_<number>_<cell>``
(for example ``spare_px_012_nand2``), LOCKED in place. They change nothing at
the ports. Their flops sit in the scan chains of their clock and are
clocked from the ungated tree, so the chain lengths below include them and
a shift pattern carries them like any register. Groups far from the
ungated tree, in units whose registers are all gated, have a clock buffer
of their own (``clkbuf_spare_<clock>_<number>_0``, and ``_1`` where there
are two stages) on a wire from the nearest tree net; it belongs to the
tree, and a change leaves it as it is. In functional mode their
``D`` pins are tied low and their resets high, so they load 0 on the first
clock edge and hold it. Their power is part of the block's figure in
section Power.

A metal-only change uses them as follows:

- A new register takes a spare flop of its clock's group near the logic.
  Its ``D`` is cut from its tie net and joined to the new logic, and its
  reset from the tie-high net to the unit's reset. Clock, scan input,
  scan enable and output stay as they are, so the tree and the chain are
  unchanged.
- A register that must hold between loads takes the group's mux in front
  of ``D``, with its own ``Q`` fed back, because a spare flop runs on the
  free clock and has no clock gate.
- Gates are cut from their tie nets and wired in; unused inputs stay tied.
  The delay cell fixes a hold miss on a new short path.
- The change is routed and signed off on the routed database with a
  ``[frozen]`` table that keeps the base layers, so that only metal and via
  masks change.

Power
-----

The block's supply pins, VDD and VSS, are its vertical TopMetal1 straps,
4 um wide, each net's straps 75.6 um apart and the two nets interleaved
37.8 um apart. In runs r05, r07, r09, r11 and r13 the 33 VDD straps lie at x = 72.06 + k x 75.6 um
(up to 2,491.26 um) and the 34 VSS straps at x = 34.26 + k x 75.6 um (up to
2,529.06 um), each running from about y = 14.5 to 1,694.1 um.

We assume that the chip's horizontal TopMetal2 straps land on them as a VDD
and VSS pair every 100 um across the block: the VDD strap of each pair
centred 50 um + k x 100 um above the die's lower edge and its VSS strap
10 um above it, each at most 5 um wide so that the pair keeps TM2.bR. That
grid is an assumption to be confirmed with the chip's, and the block's IR
analysis feeds the grid only at those crossings (561 on VDD, 578 on VSS),
which ``scripts/power_sources.py`` writes into the sign-off configuration
from the final DEF. If the chip's grid differs, the feed points are
generated again with the chip's figures in ``scripts/power_sources.py``
and the IR analysis is repeated. The block draws no TopMetal2,
so the chip's straps over it meet no block shapes.

The block's static IR drop is held within 3% of the supply on each of VDD
and VSS, measured from the TopMetal1 pins. Run r20 (release 1.2.1) gave
0.805 mV (0.067%) at 23.06 mW on the workload run (release 1.2, run r19:
0.81 mV at 23.07 mW; release 1.1, run r13:
0.6 mV at 21.45 mW; release 1.0: 1.0 mV at 52.8 mW). The drops of the levels add, so
the chip's own drop down to those pins comes on top of the block's and must
be budgeted at chip level.

The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are both on the block's VDD.

Metadata port
-------------

The port is valid/ready on ``clk_meta``. Each frame produces one record of
four 32-bit beats with ``meta_last`` on the fourth, and ``meta_data`` and
``meta_last`` hold while ``meta_valid`` is high and ``meta_ready`` is low.
The bridge holds two records, and a record that finds it full is dropped and
flagged in the next one. The beat layout and flags are in the Japura-STAB
interface, section Vector record, and the ordering rules in its section
Requests that meet.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Latency
     - Value
   * - Input sample to the same output sample
     - 4 x 2,200 + C cycles of ``clk_px``, with the pipeline constant
       C = 64, so 8,864 cycles (75.08 us)
   * - Last band sample to the vector loaded into the warp
     - at most 6,600 cycles (the specification's limit), 3,678 to 5,134
       cycles over the four band heights, up to 5,396 cycles for a frame
       whose band started while the previous frame was still being measured
       (frames back to back with one or two picture lines)
   * - Record into the bridge to ``meta_valid``
     - within 12 ``clk_meta`` periods when the bridge is empty

C is the same for every sample, line and frame, and the bench checks it on
every output sample. The correction takes effect at the frame's first
output picture line. The definitions are in the Japura-STAB interface,
sections Output stream and Vector record, and the budget in the
Japura-STAB specification, section Latency budget.

Hand-off views
--------------

Release 1.4 runs ``clk_px`` at 7.40 ns and is built from RTL that carries
release 1.3's function. Its ports, pins, pin shapes, outline and port
budgets in nanoseconds are release 1.3's, and every cycle count at the
ports is unchanged, so a chip that integrated release 1.3 needs only the
faster clock and the new views. Release 1.4.1 changes only the block's
clock tree and routing: its timing models give ``clk_px`` a smaller
insertion delay (the latest sink at 2.348 ns at slow against 2.498 ns in
release 1.4), so a chip that balanced its clocks against release 1.4's
views takes the new ones. ``make gds views`` writes them into
``build/stab/views``, and the LEF, timing models and SDC of the closing run
are committed under ``release/views``, where sign-off holds them equal to
the rebuilt ones. Release 1.3 (a metal-only ECO on release 1.2.1) rebuilds
from its release commit c4d34f0.

A controller written for release 1.2.1 that relies on ``STAB_EN`` being
set after reset must now write ``CTRL`` before the first frame that it
wants warped, since ``CTRL`` resets to 2 in release 1.3 (Japura-STAB
interface, section Registers). Bit 12 of a record's flags carries the
frame's ``STAB_EN``.

``release/README.md`` and the release notes (Japura-STAB
release notes, releases 1.2.1, 1.3, 1.4 and 1.4.1) give the size and checksum of each
release's GDS, netlists and SPEF. The GDS carries no time stamps, and each
SPEF's checksum is taken without its ``*DATE`` line (``make
view_checksums``), so a rebuild compares by checksum: run r14, a fresh
clone, gave every one of r13's checksums, and runs r20 and r20a, two fresh
clones of release 1.2.1, gave the same checksums as each other. Run r23, a
fresh clone of release 1.4's last commit, gave r22's twelve checksums, and
release 1.4.1's twelve views were written twice with equal checksums, by
the closing run r25 and by trial t31, which rebuilt the same commit from the
antenna stage on in another clone.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stab_top.gds``
     - The layout, with the cell and SRAM layouts
   * - ``stab_top.lef``
     - Abstract with pins, their antenna data and obstructions
   * - ``stab_top.v``
     - Netlist without fill cells and supply pins
   * - ``stab_top_pg.v``
     - Netlist with fill cells and supply pins
   * - ``stab_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models, one per corner
   * - ``stab_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX extraction, with the corner's capacitance factor (1.12,
       1.00, 0.88) in the file's ``C_UNIT``
   * - ``stab_top_func.sdc``, ``stab_top_shift.sdc``
     - Each mode's constraints as the timer holds them, port budgets as
       numbers

Each timing model is written from the functional constraints in a session
that loads only its own corner. It holds each clock port's insertion delay,
the output arcs as tables over load, and the setup and hold checks at the
inputs. The input driving cell is left out of the model, so the chip's own
drivers are timed by the chip.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - SRAMs
     - Use
   * - ``stab_top_slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - Setup, with maximum RC, and hold
   * - ``stab_top_fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - Hold, with minimum RC
   * - ``stab_top_typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - Typical-corner analysis

Setup is timed at the slow model and hold at the fast and slow models, with
the chip's own 5% OCV and uncertainty on top. The models carry no OCV of
their own (on run r05's layout the block's derates took up to 0.16 ns off
the pixel port slacks at slow). ``make model_check`` times seven port
arcs in each model and in the routed block with the same SPEF, and in runs
r07, r09, r11 and r14 they agreed within 10 ps at slow and fast. The models cover ``func``
only. In ``shift``, and wherever the chip times flat, it reads
``stab_top.v`` with the corner's SPEF, the kit's cell and SRAM Liberty and
``stab_top_shift.sdc`` or ``stab_top_func.sdc``.

Derivative stab4k
-----------------

The derivative is a flat hard block, level ``stab4k`` with top module
``stab4k_top``, for one color pass of a 4K scan. Its ports, their names,
widths, clocks and budgets, and the modes, resets, reset lengths, scan
chains and metadata port are those of the 2K block as given above, with
``clk_px`` at 7.40 ns.

- The outline is a new rectangle of 1.5:1, long west to east, with a die
  area between 6.10 and 6.35 mm2. The pins keep the 2K block's edges and
  their order along each edge, and each lies on a routing track. Their
  positions, the die size and the TopMetal1 straps are those of the
  derivative's abstract and final layout, not the figures above.
- The line has 4,096 samples in a 4,400-cycle line period, with 304 cycles
  of blanking for the packets.
- ``PIC_LINES``, ``H_X0`` and ``V_X0`` are 12-bit fields and ``V_WLOG``
  reaches 12 (Japura-STAB interface, section Derivative stab4k). The 2K
  reset values are legal at 4K, but they place the window west of the
  line's centre and make a frame 1,556 picture lines long, so a controller
  that drives both levels writes the 4K values for the film gauge in use.
- Corrections stay within +-24 samples and +-1.5 lines of the 4K raster,
  half the film distance that the 2K block corrects.
- The IR-drop limit of 3% per rail and the block's share of the chip's drop
  are as for the 2K block. The feed points for the IR analysis are written
  again from the derivative's final DEF.

.. list-table::
   :header-rows: 1

   * - Latency or rate
     - 2K block
     - Derivative
   * - Input sample to the same output sample
     - 4 x 2,200 + 64 = 8,864 cycles
     - 4 x 4,400 + 64 = 17,664 cycles (130.7 us)
   * - Last band sample to the vector loaded into the warp
     - at most 6,600 cycles
     - at most 6,600 cycles
   * - Record into the bridge to ``meta_valid``
     - within 12 ``clk_meta`` periods
     - within 12 ``clk_meta`` periods
   * - Full-aperture color pass at 7.40 ns
     - 1,684 lines, 27.4 ms
     - 3,240 lines, 105.5 ms (3.16 color frames per second)

The hand-off is the same as the 2K block's. ``make gds views LEVEL=stab4k``
writes the views into ``build/stab4k/views``, and the LEF, timing models
and SDC of the derivative's closing run are committed under
``release/views/stab4k``, apart from the 2K block's, where sign-off holds
them equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stab4k_top.gds``
     - The layout, with the cell and SRAM layouts
   * - ``stab4k_top.lef``
     - Abstract with pins, their antenna data and obstructions
   * - ``stab4k_top.v``, ``stab4k_top_pg.v``
     - Netlists without and with fill cells and supply pins
   * - ``stab4k_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models, one per corner, written as for the 2K block
   * - ``stab4k_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX extraction at each corner
   * - ``stab4k_top_func.sdc``, ``stab4k_top_shift.sdc``
     - Each mode's constraints as the timer holds them

The derivative's constraints carry one exception that the 2K block's do
not: a two-cycle path from the line banks' ``A_DOUT`` to their capture
flops, inside the block (Japura-STAB specification, section Two-cycle read
of the line banks). It does not reach a port, so the timing models do not
depend on it. A chip that times the block flat reads
``stab4k_top_func.sdc``, which carries it as
``set_multicycle_path -setup 2`` and ``-hold 1`` through the banks'
``A_DOUT`` pins. The file is written by the timer and holds no comments,
so the reason is the specification's. The release notes of release 1.5
give the sizes and checksums of the derivative's views.

