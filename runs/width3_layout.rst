Layout at a window width of 3
=============================

The RTL's window width went to 3 columns after the width trial
(``synthesis_width.rst``), and the flow followed it through the RTL's default.
This run is the whole flow at width 3, from synthesis to the routed and
extracted layout (``make final``), at commit ``e89535f``. It set the outline
that stands until the RTL freeze.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells incl. clock gates (4,613 flops as scan flops)
     - 31,030 cells, 548,500 um2
   * - SRAMs
     - 841,096 um2
   * - Core area
     - (548,500 + 841,096) / 0.54 = 2,573,327 um2
   * - Core, rounded up to rows and sites
     - 2,261.76 x 1,137.78 um (54.00%)
   * - Die
     - 2,302.08 x 1,183.14 um

The outline is 111 um narrower and 49 um lower than at width 5. The channel
between the west SRAMs is 461 um high, 378 um between the pin bands, and the
previous-frame pins spread over 177 um of the south edge, 40 um clear of
either SRAM group.

Keep-out fault
--------------

The first width-3 layout failed the floorplan check's keep-out target with
one cell: a buffer in the band of the first previous-frame SRAM, on the net
of that SRAM's input register, that drove a scan input in the tap array. The
band cleanup kept any cell on a net of its SRAM. It now keeps only cells
that drive the SRAM's inputs or take its outputs, and the check passes.

Results
-------

Slow corner for setup, fast corner for hold, 5% derates and the SDC's
uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - Hold fast (ns)
     - Overflow
     - DRC markers
     - Area (um2)
   * - detailed placement, ideal clocks
     - +1.023
     - -0.461
     -
     -
     - 1,413,454
   * - clock tree
     - +0.886
     - +0.101
     -
     -
     - 1,431,291
   * - global route
     - +0.923
     - +0.083
     - 0
     -
     - 1,433,944
   * - routed, extracted
     - +0.909
     - +0.046
     - 0
     - 0
     - 1,433,944

The tree of ``pix_clk`` has 959 buffers, a latency of 1.23 to 1.32 ns and
84 ps of skew by the tree builder's count. With extracted wires and derates
the registers lie between 1.02 and 1.36 ns at the slow corner and between
0.45 and 0.59 ns at the fast one. Chains 0 to 6 hold 612 or 613 flops and
chain 7 holds 324. The stitched netlist is equivalent to the RTL, in about
50 s. The floorplan and scan target check passes.

Sign-off on this layout
-----------------------

``signoff run`` with the timing and layout groups (slack, clocks,
electrical, sdc, constrained, exceptions, placement, macros, grid, routing,
antenna, corners, parasitics) passed every item of the layout on
``build/flow/final.def``, in about 5 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, both modes and corners
     - 0.921 ns
   * - hold slack, both modes and corners
     - 0.060 ns
   * - die area
     - 2.724 mm2
   * - cell area (no fill)
     - 0.593 mm2
   * - signal wire
     - 1.96 m

The only failures were pending rows that no longer cover a failing item.
Power and IR drop stayed open, because the testbench that gives the activity
did not build.

``signoff run --only drc,lvs`` on ``build/flow/final.gds`` then passed both
decks: LVS in about 10 minutes and DRC in 33, with the SRAMs as the kit's
black boxes. The DRC run did not check metal density, and the layout has no
fill yet.

As a first look at the grid, the router's own static analysis ran on the
routed layout, with its default switching activity and every TopMetal1 pin
as a source. It gave 34 mW and a worst drop of 0.17% on VDD and 0.13% on
VSS. Both figures are estimates: the activity is not the testbench's, and
the chip's real feed points are not known yet.
