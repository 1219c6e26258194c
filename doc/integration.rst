Cordillera-3DNR integration notes
=================================

The ``nr3d`` block reaches the chip as one flat hard block on IHP SG13G2,
2,302.08 x 1,183.14 um in releases 1.0 and 1.1 and 2,088.48 x 1,043.28 um in
releases 2.0 and 2.1, with its six SRAMs inside. It runs on the 108 MHz pixel
clock between color conversion and the scaler, and talks to the frame-store
DMA for the previous frame. Ports and behaviour are in the interface
specification, and the structure and budgets in the design specification.

Release 1.0 is commit ``5a7c02e``, signed off in the release run from a
clean checkout (run record "Release 1.0"). Its layout is byte for byte the
one built at commit ``d7db1ee`` and signed off in whole sign-off run 3 (run
record "Third whole sign-off run"). Every figure below comes from that
layout, and each names the run that measured it, unless the section
"Release 1.1", "Release 2.0" or "Release 2.1" gives a new one.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0 (run record "ECO 1:
CTRL.BYPASS"). It adds CTRL.BYPASS, bit 1 of CTRL at 0x00, read-write, reset
0, committed like every other parameter. A frame committed with it at 1
leaves the block exactly as it came in, with the framing, latency,
throughput and previous-frame reads of release 1.0 (interface
specification, sections "Register map" and "Bypass"). CTRL bit 1 was ignored
in release 1.0, so a driver written for it must write that bit as 0.

For the chip the block is otherwise unchanged:

- The ports, the pins, their shapes and order, the outline and every cell of
  release 1.0 stay where they were. The abstract LEF of release 1.1 is byte
  for byte that of release 1.0 (run record "Hand-off views of release 1.1,
  read back").
- The Liberty views have the same pins and arcs. Only the register port's
  checks moved by more than 10 ps: ``reg_req`` and ``reg_wr`` need up to
  0.37 ns more setup at the slow corner (0.16 ns at the fast one), which
  leaves 7.35 ns of slack inside the block, and ``reg_wdata[1]`` gains up to
  55 ps of hold slack (same run record).
- The clock insertion delays below hold for release 1.1 within 2 ps
  (``make eco-checks``, which runs the same skew check on the ECO layout).
- Scan chain 3 has 613 flops and chain 7 has 326, so the block has 4,616
  registers on its chains. The longest chain is still 613 bits. The order is
  in the ECO's scan report (``build/eco1/reports/eco/scan_chains.rpt``).

``make handoff-1.1`` writes release 1.1's views from the ECO layout into
``build/handoff-1.1/``, and ``make handoff-1.0`` writes release 1.0's into
``build/handoff-1.0/``.

Release 2.0
-----------

Release 2.0 is the compact derivative: release 1.1's function, CTRL.BYPASS
included, laid out from scratch in a smaller outline (design specification,
section "Compact derivative (release 2.0)"). The interface, the register
map, the port budgets and the behaviour at the ports are release 1.1's. For
the chip, the outline, the pins, the supply feed and the scan chains change,
and every other section of these notes holds with the figures below in
place of release 1.0's. The figures come from the derivative's layout, read
once with ``make compact-checks`` and in the hand-off read-back (run record
"Hand-off views of release 2.0, read back"). ``make handoff`` writes its
views into ``build/handoff/``.

The outline is 2,088.48 x 1,043.28 um (2,178,869 um2, 80.0% of release 1.1's),
and the core is 2,048.16 x 997.92 um with its lower left corner at
(20.16, 22.68). Every pin stays on its edge and layer, 0.2 um wide and
0.72 um deep.

.. list-table:: Pins of release 2.0 (pin centres in um from the lower left corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - West
     - Metal3
     - ``in_``
     - 20
     - y = 514.50 to 530.46
   * - East
     - Metal3
     - ``out_``
     - 20
     - y = 548.10 to 564.06
   * - South
     - Metal2
     - ``prev_``
     - 20
     - x = 948.96 to 967.20
   * - North
     - Metal2
     - ``bist_``
     - 119
     - x = 940.32 to 1,067.04
   * - North
     - Metal2
     - ``cfg_rst_n``, ``pix_clk``, ``cfg_clk``, ``pix_rst_n``
     - 4
     - x = 1,110.24, 1,111.20, 1,112.16 and 1,117.92
   * - North
     - Metal2
     - ``reg_``
     - 75
     - x = 1,180.32 to 1,389.60
   * - North
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - x = 1,620.96 to 1,729.44

.. list-table:: SRAMs of release 2.0
   :header-rows: 1

   * - SRAM
     - Origin (um)
     - Orientation
     - Pins face
   * - 0
     - 20.16, 680.40
     - N
     - south
   * - 1
     - 477.12, 680.40
     - N
     - south
   * - 2
     - 477.12, 22.68
     - FS
     - north
   * - 3
     - 20.16, 22.68
     - FS
     - north
   * - 4
     - 1,194.72, 22.68
     - FS
     - north
   * - 5
     - 1,651.68, 22.68
     - FS
     - north

The supply pins are again the TopMetal1 straps, 2.4 um wide at 60 um for each
net, 34 for VDD and 34 for VSS across the smaller outline, from y = 8.68 to
1,034.60 um. The chip's TopMetal2 pairs keep their pitch of 300 um, which
over this height gives three pairs, VDD at y = 150, 450 and 750 um and VSS
20 um above each, with 102 TopVia2 feed points a rail. Sign-off's static drop
assumed exactly that feed (``signoff/nr3d_compact_feed.toml``). The
northmost rows lie 273 um past the last pair, and the largest drop is found
there.

.. list-table:: Clock insertion delay of release 2.0, without derate (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins
     - Min
     - Mean
     - Max
   * - ``pix_clk``
     - slow
     - 4,302 (12 on SRAMs)
     - 1.089
     - 1.296
     - 1.420
   * - ``pix_clk``
     - fast
     - 4,302 (12 on SRAMs)
     - 0.474
     - 0.562
     - 0.608
   * - ``cfg_clk``
     - slow
     - 326
     - 0.655
     - 0.671
     - 0.689
   * - ``cfg_clk``
     - fast
     - 326
     - 0.276
     - 0.291
     - 0.298

The skew within ``pix_clk`` with the 5% late derate is 0.348 ns at the slow
corner and 0.141 ns at the fast one, against 0.6 ns. The scan chains hold
4,616 registers: chain 0 has 612, chains 1 to 6 have 613 each and chain 7
has 326, so the longest load is still 613 bits. The order is in the
derivative's scan report (``build/compact/reports/scan_stitch/scan_chains.rpt``).

Release 2.1
-----------

Release 2.1 replaces release 2.0 in place. It has release 2.0's function,
register map, port budgets and behaviour at the ports, the same die and core,
and every pin with the same layer, shape, edge and place, taken from release
2.0's layout (design specification, section "Low-power derivative (release
2.1)"). Sign-off holds the ports, pins, pin order and outline against release
2.0's final DEF, and the read-back compares the two abstracts and timing
views (run record "Hand-off views of release 2.1, read back"). The abstracts
differ only in their antenna figures, so the chip's antenna check must read
the 2.1 LEF. The SRAMs keep
release 2.0's origins, and the supply pins, the TopMetal2 feed and the scan
ports are as in release 2.0. Every section of these notes holds for 2.1 with
the figures below. ``make handoff`` writes its views into ``build/handoff/``
and ``make handoff-2.0`` writes release 2.0's into ``build/handoff-2.0/``.

The block draws about 44 mA from VDD on the bench workload at the typical
corner (52.60 mW at 1.2 V, an estimate from the release run's power check),
against about 54 mA for release 2.0 (65.03 mW). The chip's supply plan for
release 2.0 covers it. The static drop at that power is 0.104% on VDD and
0.071% on VSS with the same feed points, against 0.081% in release 2.0
(run record "Release 2.1").

.. list-table:: Clock insertion delay of release 2.1, without derate (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins
     - Min
     - Mean
     - Max
   * - ``pix_clk``
     - slow
     - 4,308 (12 on SRAMs)
     - 1.122
     - 1.329
     - 1.420
   * - ``pix_clk``
     - fast
     - 4,308 (12 on SRAMs)
     - 0.482
     - 0.568
     - 0.596
   * - ``cfg_clk``
     - slow
     - 326
     - 0.651
     - 0.714
     - 0.724
   * - ``cfg_clk``
     - fast
     - 326
     - 0.292
     - 0.305
     - 0.311

The scan chains hold 4,622 registers (the six new ones are the row store's
turn registers): chains 0 and 3 have 613, chains 1, 2, 4, 5 and 6 have 614
and chain 7 has 326, so the longest load is 614 bits, one more than in
release 2.0. The order is in the derivative's scan report
(``build/lowpower/reports/scan_stitch/scan_chains.rpt``).

Spare cells
~~~~~~~~~~~

The layout holds 240 spare gates for metal-only changes, in 24 clusters.
Each cluster ``c`` has ``spare_c_nand2_0`` and ``_1``, ``spare_c_nor2_0``
and ``_1``, ``spare_c_inv_0``, ``spare_c_buf_0``, ``spare_c_mux2_0``,
``spare_c_a21oi_0``, ``spare_c_xor2_0`` and ``spare_c_and2_0``, with their
inputs on the tie nets ``spare_c_low_0`` to ``_2`` driven by the tie cells
``spare_c_tie_0`` to ``_2`` and their outputs open. Every cell of a cluster
lies within about 25 um of its point. A metal-only change reconnects a spare
by cutting its input from the tie net. The names and places below are those
of the final layout, also in the hand-off DEF and netlist.

.. list-table:: Spare clusters of release 2.1 (points in um from the lower left corner)
   :header-rows: 1

   * - Clusters
     - x
     - y
   * - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10
     - 115; 300; 485; 670; 860; 1,045; 1,230; 1,415; 1,605; 1,790; 1,975
     - 520
   * - 11, 12, 13, 14, 15, 16
     - 1,045; 1,230; 1,415; 1,605; 1,790; 1,975
     - 735
   * - 17, 18, 19, 20, 21, 22
     - 1,045; 1,230; 1,415; 1,605; 1,790; 1,975
     - 925
   * - 23
     - 1,045
     - 210

Release 2.2
-----------

Release 2.2 replaces release 2.1 in place. It is release 2.1 with the
read-only register ID at 0x28, which reads 0x3D4E0322 (PART 0x3D4E, WINDOW
3, MAJOR 2, MINOR 2), so that the driver can tell the releases apart
(interface specification, section "Register map"). Releases 1.0 to 2.1 read
0 at 0x28. Every other address and every port behave as in release 2.1.

The change is metal-only: every cell, its place and orientation, the fill,
the clock tree and the scan chains are those of release 2.1, and the masks
from Via3 up are unchanged (design specification, section "Identification
register (release 2.2)"). The die, core, ports and pins are release 2.1's,
held by sign-off's frozen table against release 2.1's final DEF, and the
abstract and timing views were read back against 2.1's. Every section of
these notes holds for 2.2 with release 2.1's figures. The supply current and
scan chains are those of release 2.1, and the clock insertion delays are
within 1 ps of release 2.1's, since the new wires add a little coupling to
the clock nets (run record "Hand-off views of release 2.2, read back"). The
register port's setup against ``cfg_clk`` is up to 1.3 ns tighter than in
release 2.1, with at least 5.2 ns of slack left at the slow corner.
``make handoff`` writes release 2.2's views into ``build/handoff/`` and
``make handoff-2.1`` writes release 2.1's into ``build/handoff-2.1/``.

The ECO took 23 of the 30 spare gates of clusters 17, 18 and 19 and cut them
from their tie nets. Four tie nets of those clusters now drive no input and
keep their tie cell. The other 21 clusters are as in release 2.1.

.. list-table:: Spare gates left in release 2.2
   :header-rows: 1

   * - Clusters
     - Gates left
   * - 0 to 16, 20 to 23
     - all ten: 2 NAND2, 2 NOR2, INV, BUF, MUX2, A21OI, XOR2, AND2
   * - 17
     - ``spare_17_nor2_1``, ``spare_17_buf_0``, ``spare_17_a21oi_0``
   * - 18
     - ``spare_18_buf_0``
   * - 19
     - ``spare_19_nor2_1``, ``spare_19_buf_0``, ``spare_19_a21oi_0``

Release 3.0
-----------

Release 3.0 is the fast grade: release 2.2's function (bypass, rotating row
store, ID register) at a 135 MHz pixel clock (7.407 ns), for a 1280 x 1024
sensor at 75 frames/s with VESA timing. It fits release 1.1's footprint: the
die of 2,302.08 x 1,183.14 um, the ports, every pin shape and the pin order
are release 1.1's, held by sign-off's frozen table against release 1.1's
final DEF, so it drops into the chip floorplan that releases 1.0 and 1.1
were made for. The sections below on the outline, pins, SRAM places,
supplies and scan hold for it with release 1.0's figures. Against release
2.2 it differs at the ports in three ways:

- Clock. ``pix_clk`` runs at up to 135 MHz. ``cfg_clk`` stays at 50 MHz and
  scan shift at 20 MHz. The port budgets keep their shares of the period, so
  at 7.407 ns the chip has 3.33 ns outside on ``in_``, 2.96 ns on ``out_``,
  4.81 ns on ``prev_`` and 3.70 ns on ``bist_`` and the ``pix_clk`` scan
  ports.
- SRAM BIST. A BIST read takes two cycles inside the block, so the port
  takes an access only if it took none at the edge before, and a read's
  data reaches ``bist_dout`` after edge t + 4, one cycle later than in
  releases 1.0 to 2.2 (interface specification, section "SRAM BIST"). The
  chip's memory test controller must present one access every other cycle,
  or hold each for two cycles. An access presented at the edge right after
  a taken one is ignored: a write there does not land and a read there
  returns nothing. A march test of n accesses takes 2n cycles, 14.8 ns an
  access at 135 MHz. The hand-over, ``bist_ready`` and ``bist_rsel`` work as
  before.
- ID reads 0x3D4E0330 (PART 0x3D4E, WINDOW 3, MAJOR 3, MINOR 0).

Everything else at the ports behaves as in release 2.2, with the latency of
19 cycles measured by the bench. The clock insertion delays differ from
release 1.0's table in section "Clocks": without the derate, ``pix_clk``
reaches its 4,355 clock pins (12 on SRAMs) in 1.126 to 1.349 ns (mean 1.295)
at the slow corner and 0.493 to 0.586 ns (mean 0.562) at the fast one, and
``cfg_clk`` its 326 in 0.655 to 0.698 ns and 0.274 to 0.303 ns (``make
fast-checks`` on the layout of ``9dccedb``). ``make handoff`` writes release 3.0's views
into ``build/handoff/``, and ``make handoff-2.2`` writes release 2.2's into
``build/handoff-2.2/``.

The layout carries release 2.1's spare-cell set, 24 clusters of the same 10
gates with their tie cells, on a grid over release 1.0's logic area
(``flow/fast.tcl``): five along the band between the north and south
line-buffer SRAMs at y = 590 um, three rows of six east of them at y = 520,
735 and 950 um, and one on the south edge between the SRAM groups at
(1,045, 200) um. All 240 gates are unused.

Release 4.0
-----------

Release 4.0 is the wide derivative: release 3.0's function (bypass,
rotating row store, ID register) for lines of up to 4,094 pixels, at release
3.0's 135 MHz pixel clock, for a 2,560 x 1,600 sensor at 30 frames/s with
reduced blanking (2,720 x about 1,626 in total, about 132.75 MHz of
pixels). ``FRAME_SIZE.WIDTH`` takes every even width from 8 to 4,094, and
heights stay 4 to 2,048. The six row stores are 1024 x 64 SRAMs holding four
pixels a word. It is a new footprint, not a drop-in.

- Outline. A die of 2,867.04 x 1,462.86 um (4,194,078 um2) with a core of
  2,826.72 x 1,417.50 um, 54% of it filled at the floorplan, supplies on
  TopMetal1 as in every release. The line-buffer SRAMs stand in pairs at the
  west end, two at the north edge and two at the south edge, and the
  previous-frame pair is stacked at the east end of the south edge. The
  SRAMs' lower left corners, in um: line SRAMs 0 and 1 at (20.16, 1,099.98)
  and (844.80, 1,099.98), facing south, 2 and 3 at (844.80, 22.68) and
  (20.16, 22.68), facing north; previous-frame SRAM 0 at (2,062.08, 22.68)
  facing north and 1 at (2,062.08, 476.28) facing south. Each has a 40 um
  halo and a fenced band for its pin registers along its pin edge.
- Pins. 372 signal pins: the pixel input on the west edge (y = 672 to 688
  um), the filtered output on the east edge (y = 1,040 to 1,056 um), the
  previous-frame stream on the south edge between the SRAM groups (x = 1,902
  to 1,921 um), and on the north edge from x = 1,717 um eastward the clocks
  and resets, the BIST port (x = 1,760 to 2,169 um), the register port and
  scan, each group in release 1.0's order. The DEF and LEF of the hand-off
  give every pin's shape.
- Clock. ``pix_clk`` at up to 135 MHz, with release 3.0's port budgets:
  3.33 ns outside on ``in_``, 2.96 ns on ``out_``, 4.81 ns on ``prev_`` and
  3.70 ns on ``bist_`` and the ``pix_clk`` scan ports. ``cfg_clk`` stays at
  50 MHz and scan shift at 20 MHz.
- SRAM BIST. ``bist_din``, ``bist_bm`` and ``bist_dout`` are 64 bits;
  ``bist_addr`` stays 10 bits, and ``bist_men`` and ``bist_rsel`` number the
  six SRAMs as before (0 to 3 the current frame's lines, 4 and 5 the
  previous frame's). Word a of an SRAM holds pixels 4a to 4a + 3 of its row,
  pixel 4a + j in bits 16j + 15 to 16j. The sequence and rate are release
  3.0's: one access every other cycle, read data on ``bist_dout`` after edge
  t + 4 (interface specification, section "SRAM BIST"). A march over the
  1,024 words of the six SRAMs takes twice as many cycles as accesses.
- ID reads 0x3D4E0340 (PART 0x3D4E, WINDOW 3, MAJOR 4, MINOR 0).

Everything else at the ports behaves as in release 3.0, with the latency of
19 cycles measured by the bench on 2,560-pixel lines. The frame start now
opens the previous-frame port one cycle after the frame's TUSER beat, within
that stream's skid of two beats, which the DMA does not see. Clock insertion
without the derate (``make wide-checks`` on the layout of ``051d98f``):
``pix_clk`` reaches its 4,711 clock pins (12 on SRAMs) in 1.181 to 1.405 ns
(mean 1.330) at the slow corner and 0.519 to 0.613 ns (mean 0.580) at the
fast one, and ``cfg_clk`` its 326 in 0.757 to 0.790 ns and 0.322 to 0.337
ns. ``make handoff`` writes release 4.0's views into ``build/handoff/``, and
``make handoff-3.0`` writes release 3.0's into ``build/handoff-3.0/``.

The layout carries release 3.0's spare-cell set, 24 clusters of the same 10
gates with their tie cells (``flow/wide.tcl``): two rows of four between the
north and south line-buffer pairs at y = 600 and 860 um, two columns of five
between the line-buffer SRAMs and the previous-frame stack at x = 1,760 and
1,930 um, and two rows of three above the stack at y = 1,000 and 1,250 um.
All 240 gates are unused. The power on the bench's workload, three frames of
2,560 x 16 at 135 MHz, is 56.85 mW at the typical corner, an estimate
(run record "Wide derivative (release 4.0)").

Port mends of releases 3.0 and 4.0
----------------------------------

Releases 3.0 and 4.0 were laid out again with two mends at the ports
(interface specification, sections "Previous-frame stream" and "SRAM BIST").
Their outlines, pins, limits and ID values are unchanged, so each replaces
its first hand-off in place, with new views from ``make handoff`` and ``make
handoff-3.0``.

- After a previous-frame fault the DMA may see more frames output without
  blending. A frame that starts while the block still discards previous-frame
  beats now gives the previous frame up at the next dropped beat, sets
  PREV_ERR and, with the DMA offering a beat in every cycle, keeps
  ``in_tready`` at 1, where the first hand-off held the input until the
  discard ended. This matters after a TLAST error on the previous frame, a
  frame closed early, or a change of FRAME_SIZE while the DMA still sends the
  old size.
- A BIST read with every ``bist_men`` bit at 0 now loads ``bist_dout``, with
  0 for ``bist_rsel`` 6 and 7.
- The ID reads as before (0x3D4E0330 and 0x3D4E0340), so the hand-off's
  commit, not the register, tells the mended block from the first.
- Clock insertion without the derate (``make fast-checks`` and ``make
  wide-checks`` at ``63da336``): in release 3.0 ``pix_clk`` reaches its 4,357
  clock pins in 1.176 to 1.431 ns (mean 1.348) at the slow corner and 0.531 to
  0.629 ns (mean 0.599) at the fast one, and ``cfg_clk`` its 326 in 0.652 to
  0.671 ns and 0.275 to 0.292 ns. In release 4.0 ``pix_clk`` reaches its 4,713
  in 1.370 to 1.628 ns (mean 1.506) and 0.588 to 0.695 ns (mean 0.655), and
  ``cfg_clk`` its 326 in 0.837 to 0.881 ns and 0.357 to 0.382 ns.
- Power on the bench's workload, typical corner, estimates: 63.00 mW in
  release 3.0 and 56.83 mW in release 4.0 (run record "Port mends of releases
  3.0 and 4.0").

Hand-off views
--------------

``make handoff`` builds every view from the finished layout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed layout with the SRAMs, without metal fill and with no shape
       on TopMetal2 or TopVia2
   * - LEF
     - Abstract with the outline, the signal pins, the supply pins on
       TopMetal1 and obstructions on Metal1 to Metal5 over the whole outline
   * - Liberty, slow corner
     - 1.08 V, 125 C, mode ``func``, written in a timing session of its own
   * - Liberty, fast corner
     - 1.32 V, -40 C, mode ``func``, written in a timing session of its own
   * - Netlist
     - Verilog, scan chains stitched, SRAMs as instances
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - The ``func`` and ``shift`` constraints for each corner, self-contained.
       The mean clock arrival that the port budgets count from is written in
       as a number, measured on this layout by the hand-off stage.

The kit has one extraction rule set, so both Liberty views are timed with the
same parasitics, those of the SPEF. The kit's only fast SRAM view is
characterized at -55 C, so the fast view's SRAM arcs come from it while the
cells are at -40 C. The views carry no check on ``pix_rst_n`` and
``cfg_rst_n``: the chip applies the SDC's bound of one pixel period on them
itself. In ``func`` the views give ``scan_out`` no arc, since it is held at 0.
Read back once, the views' port setup and hold figures were within 6 ps
(setup) and 43 ps (hold) of the block's own timing at the same corner, with
the 5% derates applied at the top. Where they differ most the view is the
more pessimistic. The output arcs carry no derate of their own, so a chip that
times without one reads outputs up to 144 ps better than the block (run
record "Hand-off views, read back once"). The Liberty views carry the clock insertion
delay in their port timing, counted from the clock port with no driver outside,
so the chip's own slew at the port applies. TopMetal1 holds only the supply
pins, and TopMetal2 is free over the block.

Outline, pins and SRAMs
-----------------------

The outline is 2,302.08 x 1,183.14 um with the long side east-west, and the
core is 2,261.76 x 1,137.78 um with its lower left corner at (20.16, 22.68).
The pins and the SRAM positions were read once from the DEF of the layout of
``d7db1ee``, which is the DEF of whole sign-off run 3. Coordinates are pin
centres in um from the lower left corner of the outline. Every signal pin is
0.2 um wide and 0.72 um deep, on the edge of the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
     - Faces
   * - West
     - Metal3
     - ``in_``
     - 20
     - y = 610.26 to 626.22
     - color conversion
   * - East
     - Metal3
     - ``out_``
     - 20
     - y = 615.30 to 631.26
     - scaler and encoder
   * - South
     - Metal2
     - ``prev_``
     - 20
     - x = 967.20 to 985.44
     - frame-store DMA
   * - North
     - Metal2
     - ``bist_``
     - 119
     - x = 934.56 to 1,048.80
     - memory test controller
   * - North
     - Metal2
     - ``pix_clk``, ``cfg_clk``, ``cfg_rst_n``, ``pix_rst_n``
     - 4
     - x = 1,131.36, 1,156.32, 1,169.76 and 1,170.72
     - clock and reset sources
   * - North
     - Metal2
     - ``reg_``
     - 75
     - x = 1,231.20 to 1,406.88
     - register bus
   * - North
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - x = 1,671.84 to 1,791.84
     - test controller

The SRAMs are RM_IHPSG13_1P_1024x32_c2_bm_bist, 416.64 x 336.46 um each. The
origin is the lower left corner of the placed SRAM, as the DEF gives it. The
SRAM numbers are those of ``bist_men`` and ``bist_rsel``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Origin (um)
     - Orientation
     - Pins face
   * - 0
     - ``u_line_buffer.g_row[0].u_sram.u_macro``
     - 20.16, 820.26
     - N
     - south
   * - 1
     - ``u_line_buffer.g_row[1].u_sram.u_macro``
     - 477.12, 820.26
     - N
     - south
   * - 2
     - ``u_line_buffer.g_row[2].u_sram.u_macro``
     - 477.12, 22.68
     - FS
     - north
   * - 3
     - ``u_line_buffer.g_row[3].u_sram.u_macro``
     - 20.16, 22.68
     - FS
     - north
   * - 4
     - ``u_prev_buffer.u_cascade.g_row[0].u_sram.u_macro``
     - 1,151.04, 22.68
     - FS
     - north
   * - 5
     - ``u_prev_buffer.u_cascade.g_row[1].u_sram.u_macro``
     - 1,608.00, 22.68
     - FS
     - north

Placed in another orientation, the block takes its pins with it, so the edges
above assume the block as drawn. The block's origin must lie on the signal
tracks (0.48 um in x and 0.42 um in y on Metal1 to Metal5). Placed off them,
no pin of the abstract lies on a routing track (run record "Hand-off views,
read back once").

Port budgets
------------

The chip must meet these budgets outside the block, in both directions of each
port group. Each share counts from the mean clock arrival at the block's
registers, so the insertion delay cancels at the ports. The hand-off SDC gives
that arrival as a number at each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Outside (ns)
   * - ``in_``
     - ``pix_clk``
     - 45%
     - 4.17
   * - ``out_``
     - ``pix_clk``
     - 40%
     - 3.70
   * - ``prev_``
     - ``pix_clk``
     - 65%
     - 6.02
   * - ``reg_``
     - ``cfg_clk``
     - 50%
     - 10.00
   * - ``bist_``
     - ``pix_clk``
     - 50%
     - 4.63
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``pix_clk``
     - 50%
     - 4.63
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 50%
     - 10.00
   * - ``scan_en``, ``test_mode``
     - both
     - 50% of each
     - 4.63 and 10.00

In ``shift`` both clocks run at 20 MHz and every port has 50% of the 50 ns
period (25 ns) outside. The minimum delay outside is 0 ns on every port. The
resets are asynchronous and have no budget. The block was closed with an
sg13g2_buf_4 driving every input, the clock ports included, and 10 fF on every
output, 20 fF on ``prev_tready``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Clocks
   * - ``pix_clk``
     - 108 MHz (9.26 ns)
     - 20 MHz
     - streams, filter, SRAMs and their BIST port
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - 20 MHz
     - register port only, asynchronous to ``pix_clk``

Each clock has one tree from its north pin. The six SRAMs hang on ``pix_clk``
with their two clock pins each (A_CLK and A_BIST_CLK). The table gives the
insertion delay from the clock port to the clock pins of every register and
SRAM, without the 5% derate, as ``make check-skew`` measured it on the layout
of ``d7db1ee``. It is the same in both modes. The figures include the slew of
an sg13g2_buf_4 driving the clock port, as the block was closed.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins
     - Min
     - Mean
     - Max
   * - ``pix_clk``
     - slow, 1.08 V, 125 C
     - 4,301 (12 on SRAMs)
     - 1.005
     - 1.198
     - 1.268
   * - ``pix_clk``
     - fast, 1.32 V, -40 C
     - 4,301 (12 on SRAMs)
     - 0.465
     - 0.542
     - 0.573
   * - ``cfg_clk``
     - slow, 1.08 V, 125 C
     - 324
     - 0.702
     - 0.734
     - 0.747
   * - ``cfg_clk``
     - fast, 1.32 V, -40 C
     - 324
     - 0.294
     - 0.316
     - 0.323

The skew within ``pix_clk``, with the 5% late derate on every pin, is
0.276 ns at the slow corner and 0.114 ns at the fast one, against the
specification's 0.6 ns (same check and layout). The earliest ``pix_clk`` pins
are the SRAMs'. Whole sign-off run 3 found the port registers within 0.082 ns
of the mean arrival.

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a synchronizer in their own domain. The chip needs no order
between them, and they may overlap. Each must be held low for at least four
rising edges of its own clock. While a domain is in reset its ports accept
nothing.

A pixel reset alone ends the frame in progress and keeps the registers and
the committed set, which the pixel side copies again after the release. A
configuration reset alone returns the registers to their reset values and
leaves the pixel side running with the set that it holds. The interface
specification, section "Resets", gives the details.

Supplies
--------

VDD and VSS reach the block only through its TopMetal1 straps, which are its
supply pins. They are 2.4 um wide at a pitch of 60 um for each net and run
north-south from y = 8.68 to 1,174.46 um, VDD at x = 80.16 to 2,240.16 um
(37 straps) and VSS at x = 50.16 to 2,270.16 um (38 straps). The north-south
sides of the supply ring, 5 um wide on TopMetal1 near the west and east edges,
are supply pins too. The SRAM array supply is joined to VDD inside the block,
so the chip sees one supply pair. Between the straps TopMetal1 is neither pin
nor obstruction in the LEF. The GDS has nothing there, but the chip must keep
its own TopMetal1 off the block.

The chip feeds the block from its own TopMetal2 straps, running east-west
across it, with TopVia2 at every crossing of a TopMetal1 strap of the same
net. The block needs at least four VDD and four VSS straps across the height, no
more than 300 um apart. The static drop of whole sign-off run 3 assumed
exactly such a feed, with ideal supplies at the crossings:

- VDD straps at y = 150, 450, 750 and 1,050 um, and VSS straps 20 um above
  each (y = 170, 470, 770 and 1,070 um)
- a TopVia2 at every crossing with a TopMetal1 strap of the same net, 148 for
  VDD and 152 for VSS

.. list-table:: Static drop below the TopMetal1 pins, whole sign-off run 3
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - VDD
     - 0.069% (0.83 mV)
     - 3% (36 mV at 1.2 V)
   * - VSS
     - 0.062% (0.75 mV)
     - 3% (36 mV at 1.2 V)

The block's limit counts from its TopMetal1 pins. The chip's drop to those
pins adds to it and must fit in the chip's own share.

On TopMetal2 the kit's rule TM2.bR asks for 5 um between lines that run side
by side for more than 50 um where one of them is wider than 5 um. The chip
keeps it, in its supply straps over the block too, which run as pairs across
the whole width. With the pairs 20 um apart centre to centre as above, straps
of equal width meet the rule up to 15 um wide.

Metal fill and density are the chip's. The block is a hard macro inside the
chip, and fill belongs to the chip as TopMetal2 does. The kit's density rules
apply after fill at chip level, so the block's sign-off does not check
density and its GDS holds no fill.

Power
-----

On the sustained workload (bench run ``test=workload``) at the typical corner,
1.2 V and 25 C, the block draws 64.5 mW, 24.1 mW of it in the SRAMs and
7.2 mW in the clock network (whole sign-off run 3). That is about 54 mA on
each rail. The figure is an estimate, since the SRAM's power rests on its
typical view alone and the activity comes from a simulation without cell
delays, which leaves out glitch power.

Frame-store DMA
---------------

The DMA drives ``prev_tdata`` and samples ``prev_tready`` straight off its
FIFO mux, with 65% of the period on its side. All three streams stall
together, so a gap on ``prev_`` stalls the input and output as well. With
temporal blending on, the block reads previous-frame pixel (x, y) about one
line time before it emits output pixel (x, y), so a DMA that writes the output
over the previous frame in place stays one line behind its reads.

The bottom rows leave late, because three output rows become complete during
the last input row. The interface specification, section "Throughput and
latency", gives the bounds. At the sensor's 1280 x 1024 they come to the
following, with the window lag L = 2 of the 3-column window as built.

.. list-table:: Figures for the DMA's prefetch FIFO at 1280 x 1024
   :header-rows: 1

   * - Event
     - Bound (cycles)
     - Measured (cycles)
   * - Output rows 0 to 1021, after their completing input beat
     - 24
     - 19 at most
   * - Output row 1022, after its completing beat in row 1023
     - W + 24 = 1,304
     - checked against the bound, not printed
   * - Output row 1023, after its completing beat in row 1023
     - 2W + 24 = 2,584
     - checked against the bound, not printed
   * - Flush and drain, ``in_tready`` low between frames
     - 2W + L + 24 = 2,586
     - not measured at this size

The measured latency is the largest over lines 0 to H-3 of the bench's
workload on 128 x 64 frames, in whole sign-off run 3. The latency within a
line comes from the pipeline depth and the border slots, neither of which
depends on the frame width. The bench checks every pixel of the bottom rows against its bound but prints no
figure for them. Frames offered back to back ran at 967 pixels per 1,000
cycles at 128 x 64 (bench run ``test=backtoback``, same sign-off run), the
rate that the flush and drain at their bound give.

During the flush the DMA must deliver previous-frame row 1023 at one beat a
cycle while it takes the last two output rows at one beat a cycle. The flush
and drain fit in the 42 blank lines of VESA timing (70,896 cycles) with room
to spare.

SRAM BIST
---------

The chip's memory test controller runs on ``pix_clk`` and reaches the six
SRAMs through the north ``bist_`` ports. The sequence, the SRAM numbering and
the read latency are in the interface specification, section "SRAM BIST".
What the controller must allow for:

- After it raises ``bist_en``, it must wait for ``bist_ready`` before its
  first access. ``bist_ready`` rises only between frames. A frame in progress
  is finished first, so the wait can be up to one frame time (1,688 x 1,066
  cycles, or 16.7 ms at 60 frames/s).
- A frame ends with its last output beat, with the end of its close after a
  stream mismatch (within 2W + L + 24 cycles of the mismatching beat with
  ``out_tready`` at 1 and the previous-frame stream offered in every cycle),
  or with a pixel reset. If the video source stops in the middle of a frame,
  ``bist_ready`` stays low until one of these happens.
- ``bist_ready`` is low while ``pix_rst_n`` is asserted.
- No frame starts while ``bist_en`` is high. After ``bist_en`` falls the
  filter has its SRAMs back two cycles later, and the next frame reads no row
  stored before or during the test, so nothing needs to be restored.

The bench's BIST run (``test=bist,seed=6``, whole sign-off run 3) took 1,128
writes and 548 reads through these ports.

Scan
----

Every register of the block is on one of eight chains, chains 0 to 6 on
``pix_clk`` and chain 7 on ``cfg_clk``, so no chain crosses clocks.
``scan_en`` also opens every clock gate. The SRAM arrays are tested by BIST,
not by scan. ``make check-scan`` traced the chains in the netlist of the
layout of ``d7db1ee`` and shifted each one at its length.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Clock
     - Length (registers)
   * - 0 and 3
     - ``pix_clk``
     - 612 each
   * - 1, 2, 4, 5 and 6
     - ``pix_clk``
     - 613 each
   * - 7
     - ``cfg_clk``
     - 324

The 4,613 registers of the block are all on a chain. At 20 MHz a load of the
longest chain takes 613 x 50 ns = 30.65 us. The tester pads chain 7 to 613
bits. The order of the flops is in the layout's scan report.

``test_mode`` must rise before ``scan_en`` and fall after it. The reset
synchronizers' flops are on chains 3 and 7, and ``test_mode`` takes them out
of the reset path, so a shift with ``test_mode`` low would reset the registers
at random. Both resets must stay high while the chains shift, because in test
mode they reach every flop of their domain directly. After the test the
synchronizers hold shifted data, so the chip applies both resets before
functional operation. ``scan_en`` and ``test_mode`` are 0 in functional
operation, and every scan output then reads 0. The order above follows
from the RTL. The scan shift check holds both signals at 1 throughout, so no
run has simulated it.
