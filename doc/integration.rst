Japura-STAB integration notes
=============================

Japura-STAB is a flat hard block, level ``stab`` with top module
``stab_top``, in the pixel path of the scanner's image ASIC. It takes the
pixel stream on its west edge, sends the stabilized stream out of its east
edge four lines plus 64 cycles later, and sends one vector record a frame to
the transport controller on its north edge. These notes give what the chip
needs to place, clock, reset, power and test it. Figures that are not yet
measured come from the layout runs recorded in runs/, and the hand-off views
(GDS, LEF, Liberty, netlist, SPEF and SDC) are built by the repository's
Makefile.

Outline and pins
----------------

The outline is a rectangle of 1.5:1, long west to east. The estimate is
about 2,450 x 1,633 um of core, and the final outline is fixed at RTL freeze
from the first synthesis. Pin positions and layers are those of the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Pins
     - Count
     - Budget outside the block
   * - West
     - ``clk_px``, ``rst_px_n``, ``px_in_valid``, ``px_in_sol``,
       ``px_in_sof``, ``px_in_data[15:0]``
     - 21
     - input 3.4 ns max, 0 ns min, on ``clk_px``
   * - East
     - ``px_out_valid``, ``px_out_sol``, ``px_out_sof``,
       ``px_out_data[15:0]``
     - 19
     - output 3.8 ns max, 0 ns min, on ``clk_px``
   * - North, east of the second profile memory
     - ``clk_meta``, ``rst_meta_n``, ``meta_valid``, ``meta_last``,
       ``meta_data[31:0]``, ``meta_ready``
     - 37
     - input and output 9 ns max, 0 ns min, on ``clk_meta``
   * - South, at the spine
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 20 ns in and out against the 40 ns scan clock, ``shift`` mode only

Budgets count from the mean clock arrival at the port registers, which sit
at their edges. The block assumes a ``sg13g2_buf_4`` driving each input and
10 fF on each output. The north pins start east of the second profile
memory's halo because Metal2 to Metal4 are blocked over the memory.

Inside the block signals use Metal2 to Metal5 and the power grid uses Metal5
and TopMetal1. The chip should treat Metal1 to TopMetal1 over the block as
occupied and route over it only on TopMetal2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source at the chip
   * - ``clk_px``
     - 8.47 ns (118 MHz)
     - The image pixel clock
   * - ``clk_meta``
     - 20 ns (50 MHz)
     - The transport controller's own clock, asynchronous to ``clk_px``

- In ``func`` mode the two clocks are asynchronous. Every crossing between
  them is inside the block (the metadata bridge and the reset handshake), so
  the chip needs no relation between them.
- In ``shift`` mode both clock ports carry the tester's 40 ns (25 MHz) scan
  clock. The SDC names the clocks after their ports in both modes.
- If the chip derives either clock by division, the block's port must get
  that clock or its phase at the boundary, defined as a generated clock at
  the pin.
- The setup uncertainty is 0.25 ns and the hold uncertainty 50 ps. The
  block's clock insertion delay on each port comes from the layout runs and
  is carried by the Liberty view.

Resets
------

``rst_px_n`` and ``rst_meta_n`` are active low. They may be asserted
asynchronously by the chip, and the block releases each through its own
synchronizer. Each must stay low for at least 200 ns with both clocks
running, whether it is asserted alone or with the other. That covers the
synchronizers and the bridge's clear, which empties the bridge on both sides
for either reset. After ``rst_px_n`` rises the pixel input accepts words from
the third rising edge of ``clk_px``, and after ``rst_meta_n`` rises
``meta_valid`` can rise on the third rising edge of ``clk_meta``.

A ``rst_meta_n`` alone leaves the pixel stream running. A ``rst_px_n`` alone
lets a record already started on the metadata port finish with
``meta_last``. The full outcomes are in the Japura-STAB interface, sections
Resets and Requests that meet, and the derivation of the length in the
Japura-STAB specification, section Resets.

Power
-----

The block's supply pins, VDD and VSS, are its vertical TopMetal1 straps,
4 um wide, each net's straps 75.6 um apart and the two nets interleaved
37.8 um apart. We assume that the chip's horizontal TopMetal2 straps land on
them as a VDD and VSS pair every 100 um across the block: the VDD strap of
each pair centred 50 um + k x 100 um above the die's lower edge and its VSS
strap 10 um above it, each at most 5 um wide. That grid is an assumption to
be confirmed with the chip's, and the block's IR analysis feeds the grid only
at those crossings (561 on VDD, 578 on VSS), which scripts/power_sources.py
writes into the sign-off configuration from the final DEF. The block draws no TopMetal2, so the chip's straps
over it meet no block shapes. Where those straps are wider than 5 um and run
side by side for more than 50 um, the chip keeps them 5 um apart (the kit's
TM2.bR).

The block's static IR drop is held within 3% of the supply on each of VDD
and VSS, measured from the TopMetal1 pins. The drops of the levels add, so
the chip's own drop down to those pins comes on top of the block's and must
be budgeted at chip level. The measured drop comes from the layout runs.

The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are both on the block's VDD.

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
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk_px`` flops and chain 7 the
``clk_meta`` flops. With ``scan_mode`` at 1 the reset synchronizers are
bypassed, so the resets follow their ports directly during test. The clock
gates take ``scan_en`` as their test enable and are open while shifting. The
chain lengths come from the scan insertion run in runs/.

Metadata port
-------------

The port is valid/ready on ``clk_meta``. Each frame produces one record of
four 32-bit beats with ``meta_last`` on the fourth, and ``meta_data`` and
``meta_last`` hold while ``meta_valid`` is high and ``meta_ready`` is low. The
bridge holds two records, and a record that finds it full is dropped and
flagged in the next one. The beat layout, the flags and the ordering rules
are in the Japura-STAB interface, sections Vector record and Requests that
meet.
