Cordillera-3DNR integration notes
=================================

The ``nr3d`` block reaches the chip as one flat hard block on IHP SG13G2,
2,302.08 x 1,183.14 um, with its six SRAMs inside. It runs on the 108 MHz pixel clock
between color conversion and the scaler, and talks to the frame-store DMA for
the previous frame. These notes give what the chip team needs to place, feed,
clock and test it. Ports and behaviour are in the interface specification, and
the structure and budgets in the design specification.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``.
Until sign-off passes, the views come from the best routed database and the
README says that the block is not signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout, SRAMs included
   * - LEF
     - Outline, signal pins, supply pins on TopMetal1, obstructions
   * - Liberty, slow corner
     - 1.08 V, 125 C, mode ``func``, from the routed layout
   * - Liberty, fast corner
     - 1.32 V, mode ``func``, from the routed layout
   * - Netlist
     - Verilog, scan chains stitched, SRAMs as instances
   * - SPEF
     - Parasitics extracted from the routed layout with the kit's nominal
       rules, the same file under both timing views
   * - SDC
     - The block's constraints for ``func`` and ``shift``

The Liberty views carry the clock insertion delay in their port timing. The
LEF blocks Metal1 to Metal5 over the whole outline and shows the TopMetal1
straps as supply pins. TopMetal2 is free over the block.

Outline and pins
----------------

The outline is 2:1 with the long side east-west. Its figures are estimates
until the outline is frozen at RTL freeze, and the LEF is then the record.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Faces
   * - West
     - ``in_``
     - 20
     - color conversion
   * - East
     - ``out_``
     - 20, at mid-height
     - scaler and encoder
   * - South
     - ``prev_``
     - 20
     - frame-store DMA
   * - North
     - ``reg_``, ``bist_``, ``scan_``, ``test_mode``, clocks and resets
     - 216
     - register bus, memory test controller, clock and reset sources

The clock pins are near the middle of the north edge. Placed in another
orientation, the block takes its pins with it, so the sides above assume the
block as drawn.

Supplies
--------

VDD and VSS reach the block only through its TopMetal1 straps, which run
north-south over the whole height and are its supply pins. The LEF gives their
width and pitch. The SRAM array supply is joined to VDD inside the block, so
the chip sees one supply pair.

The chip feeds the block with its own TopMetal2 straps, running east-west
across it, with TopVia2 at every crossing of a strap of the same net. We ask
for at least four VDD and four VSS straps across the height, no more than
300 um apart. Sign-off feeds the block at exactly such crossings: VDD straps
at y = 150, 450, 750 and 1,050 um and VSS straps 20 um above each, meeting
every TopMetal1 strap of their net. The TopMetal1 straps are 2.4 um wide at a
pitch of 60 um for each net. The arithmetic below uses our estimates of
current and an older strap plan (2.2 um wide, 75.6 um apart), which gives a
slightly larger drop than the built grid.

.. list-table:: Drop along a TopMetal1 strap between TopMetal2 feeds (estimate)
   :header-rows: 1

   * - Item
     - Figure
   * - Peak current density (SRAMs and tap array)
     - 3.5e-8 A/um2
   * - Current collected by one TopMetal1 strap, 3.5e-8 x 75.6
     - 2.6 uA/um
   * - TopMetal1 resistance, 0.021 / 2.2
     - 0.0095 ohm/um
   * - Midway between feeds 300 um apart, 2.6e-6 x 0.0095 x 300^2 / 8
     - 0.28 mV
   * - Through the vias of one crossing, 0.78 mA through 4 cuts of 2.2 ohm
     - 0.43 mV
   * - For comparison, fed only at the north and south ends (1,180 um)
     - 4.3 mV

The block's limit of 3% static drop per rail (36 mV at 1.2 V) counts from its
TopMetal1 pins. The chip's drop to those pins, including the part above,
adds to it and must fit in the chip's own share. The block draws about 50 mA
on each rail at 108 MHz (estimate, more than half of it in the SRAMs).

On TopMetal2 the kit's rule TM2.bR asks for 5 um between lines that run side
by side for more than 50 um where one of them is wider than 5 um. This holds
for the chip's supply straps over the block too, which run as pairs across
its whole width.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Note
   * - ``pix_clk``
     - 108 MHz (9.26 ns)
     - 20 MHz
     - Streams, filter, SRAM BIST port
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - 20 MHz
     - Register port only, asynchronous to ``pix_clk``
   * - ``pix_rst_n``, ``cfg_rst_n``
     - active low
     - bypassed by ``test_mode``
     - Asserted asynchronously, released through a synchronizer inside

The chip needs no order between the two resets. Their minimum length and what
each does alone are in the interface specification, sections "Clocks and
resets" and "Resets". The budgets that the chip must meet outside the block
(45% of the period on ``in_``, 40% on ``out_``, 65% on ``prev_``, 50% on the
rest) are derived in the design specification, section "Port timing budgets".
They assume a driver like sg13g2_buf_4 and 10 fF of load, 20 fF on ``prev_``.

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
latency", gives the bounds. At the sensor's 1280 x 1024 (L = 2) they come to
the following.

.. list-table:: Figures for the DMA's prefetch FIFO at 1280 x 1024
   :header-rows: 1

   * - Event
     - Bound (cycles)
     - Planned (cycles)
   * - Output rows 0 to 1021, after their completing input beat
     - 24
     - 16, up to 18 for the last two pixels of a line
   * - Output row 1022, after its completing beat in row 1023
     - W + 24 = 1,304
     - W + 16 = 1,296
   * - Output row 1023, after its completing beat in row 1023
     - 2W + 24 = 2,584
     - 2W + 16 = 2,576
   * - Flush and drain, ``in_tready`` low between frames
     - 2W + L + 24 = 2,586
     - 2W + L + 16 = 2,578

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

- ``bist_ready`` rises only between frames. A frame in progress is finished
  first, so the wait can be up to one frame time (1,688 x 1,066 cycles, or
  16.7 ms at 60 frames/s).
- A frame ends with its last pixel, a stream mismatch or a pixel reset. If
  the video source stops in the middle of a frame, ``bist_ready`` stays low
  until one of these happens.
- No frame starts while ``bist_en`` is high. After ``bist_en`` falls the
  filter has its SRAMs back two cycles later, and the next frame reads no row
  stored before or during the test, so nothing needs to be restored.

Scan
----

Every register of the block is on one of eight chains, chains 0 to 6 on
``pix_clk`` and chain 7 on ``cfg_clk``. ``scan_en`` also opens every clock
gate. ``scan_en`` and ``test_mode`` must be 0 in functional operation. The
SRAM arrays are tested by BIST, not by scan.

.. list-table:: Chain lengths (estimate)
   :header-rows: 1

   * - Chains
     - Clock
     - Length (registers)
   * - 0 to 6
     - ``pix_clk``
     - about 740 each
   * - 7
     - ``cfg_clk``
     - about 350

The tester pads chain 7 to the length of the others. The layout's scan report
gives the real lengths and order.

What is estimated
-----------------

These figures rest on estimates or on the SRAM's typical view. Measured ones
replace them in the README's table as the flow reaches them.

- The outline until it is frozen, the area and the cell count
- Power, supply current and the static drop below and above the pins
- The planned latency and flush figures (the bounds with 24 are the
  guaranteed ones)
- The scan chain lengths
