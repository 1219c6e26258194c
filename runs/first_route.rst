First routed layout
===================

This run took the placed design of ``first_placement.rst``, at width 5,
through the clock tree, global and detailed routing and extraction
(``make final``) at commit ``33faba8``. It decided the clock tree settings,
the SRAM clock hook-up, the row cuts beside the SRAMs and how the flow times
extracted wires.

SRAM clock pins
---------------

With the stock tree the SRAMs were clocked ahead of their pin registers. At
the slow corner their clock pins saw 1.24 to 1.47 ns (early to late), while
the registers of ``pix_clk`` saw up to 1.65 ns. That costs setup on the SRAM
enables, which the plan balances for. The CTS stage now takes the SRAM clock
pins off the clock while the tree is built, and then drives each SRAM from a
buffer of its own on the input net of its pin registers' leaf buffer:

.. list-table::
   :header-rows: 1

   * - Tree
     - SRAM clock pins, slow (ns)
     - Registers, slow (ns)
   * - stock
     - 1.24 to 1.47
     - up to 1.65
   * - SRAMs on their own leaf buffers
     - 1.59 to 1.84
     - 1.54 to 1.90

The tree of ``pix_clk`` has 1,171 buffers for 5,024 sinks, a latency of 1.58
to 1.68 ns and a skew of 106 ps by the tree builder's own count. With
extracted wires and the 5% derates the registers lie between 1.32 and
1.72 ns at the slow corner and between 0.57 and 0.74 ns at the fast one.

Rail shorts
-----------

The first detailed route left 900 markers, all shorts on Metal1 between the
followpin rails and the SRAMs' Metal1 obstruction. The rows in the 40 um gap
beside each SRAM ended exactly on its edge. The floorplan now cuts the rows
beside an SRAM out to the spacing (``cut_rows -halo_width_x 40``), where the
blockages allow no cell anyway, and the route closed with no marker.

Extracted timing
----------------

A first reading on extracted wires gave -0.74 ns of hold at the fast corner,
with 623 failing SRAM inputs, and fast-corner clock latencies of 0.30 to
0.41 ns. That reading timed the design right after ``extract_parasitics``,
without passing the extraction through a SPEF file. Through ``write_spef``
and ``read_spef`` for each corner the same layout reads latencies of 0.53 to
0.74 ns, close to the estimate, and +0.06 ns of hold, so no repair after
routing is needed. The finish stage times the design that way, and sign-off's
own extraction agreed (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - Hold fast (ns)
     - Overflow
     - DRC markers
     - Area (um2)
   * - clock tree, placement wires
     - +0.993
     - +0.082
     -
     -
     - 1,573,691
   * - global route, global route wires
     - +1.003
     - +0.100
     - 0
     -
     - 1,576,734
   * - routed, extracted
     - +1.015
     - +0.056
     - 0
     - 0
     - 1,575,094

Global routing left no overflow after the adjustments (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15), and no antenna fault was found before or after
detailed routing. The whole flow takes about 80 s of tool time on 8 threads,
detailed routing 6 s of it.

Sign-off on this layout
-----------------------

``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions`` on
``build/flow/final.def`` passed every layout item of these checks. It read
1.017 ns of setup slack and 0.041 ns of hold slack over both modes and
corners, on its own extraction. The only failures were the pending rows that
no longer cover a failing item. DRC, LVS, power and IR drop were not run in
this round.
