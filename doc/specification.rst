Cordillera-3DNR design specification
====================================

The ``nr3d`` block is the spatio-temporal noise reduction and sharpening stage
of the camera SoC's image signal processor. It sits between color conversion
and the scaler and encoder. Every pixel of an 8-bit YCbCr 4:2:2 stream is
replaced by a range and space weighted average over a window of 5 rows, its
luma is sharpened, and the result is blended with the recursively filtered
previous frame, which the frame-store DMA returns one frame later. The block
is hardened flat on IHP SG13G2 at the 108 MHz pixel clock, with about 32,000
cells and six RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs.

The ports, the registers and the exact arithmetic are given in the interface
specification, which wins wherever the two documents differ. This document
describes the structure behind them and derives the floorplan and the budgets that the
layout is held to.

Names
-----

These names are used by the sign-off limits and do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``nr3d``
   * - Clocks
     - ``pix_clk`` (9.26 ns) and ``cfg_clk`` (20 ns), asynchronous
   * - Modes
     - ``func``, and ``shift`` with both clocks at 20 MHz
   * - Resets
     - ``pix_rst_n`` and ``cfg_rst_n``, active low
   * - Size parameter
     - ``WINDOW_WIDTH``, 3, 5 or 7 columns, planned 5. The window always has 5 rows

Block diagram
-------------

.. code-block:: text

   west                                                                  east

   in_ --> axis_skid --> window <---- line_buffer (SRAM 0 to 3)
                           |
                           +--> tap_unit x 24 --> sum_tree --> divider --+
                           |                                             |
                           +--> high-pass ------------------> sharpen <--+
                           |                                     |
                           +--> motion (3x3 SAD, k) --------> blend --> axis_skid --> out_
                                  ^                              ^
                                  |                              |
   prev_ --> axis_skid --> prev_buffer (SRAM 4, 5) --> 3x3 previous window

   south

   north   cfg_regs <==> param_sync    parameters to every unit
           bist_port                   test access to the six SRAMs
           stream_ctrl                 advance and advance_back to every stage

Data flow
---------

The block counts frame positions itself from a beat with TUSER, and checks
TUSER and TLAST of every later beat against its count. Frame width and height
come from the FRAME_SIZE register. The SRAMs hold 1,024 pixel pairs a row, so
the width can reach 2,048. What happens after a mismatch, after a reset and to
the previous-frame stream is specified in the interface specification,
sections "Input stream" and "Previous-frame stream".

The front end (input skid, line buffers and window) works in slots. A slot
accepts one input pixel and, when one is due, one previous-frame pixel.

- Output lags input by two rows and L columns. L is the half-width rounded up
  to an even number (2 at widths 3 and 5, 4 at width 7), so that the chroma
  pair of the newest neighbor is complete when the window is used.
- The previous-frame stream is read one row behind the input. Its 3x3 window,
  built from two stored rows and the live row, is then centered on the same
  pixel as the 5-row window.
- Borders replicate the nearest row or column of the frame in both windows.
  No stored row of an earlier frame is ever read.
- At the end of a line the L right-border slots run without input when the
  next line's first pixel is not waiting. When lines follow back to back, the
  border slots share the next line's first L slots.

The back end (every stage after the window) moves on its own valid bits
whenever the output skid has room. An output pixel therefore never waits for
later input, and line blanking does not hold pixels in the pipeline.

After the last pixel of a frame the front end runs a flush of 2W + L slots
with ``in_tready`` low. It reads the last previous-frame row and emits the
last two output rows. The next frame's first pixel is accepted once the back
end has drained, and a committed parameter set is copied only at that point,
so every frame sees one set.

Throughput
~~~~~~~~~~

Within a frame the block moves one pixel per cycle in and out, with or without
line blanking. Between frames ``in_tready`` is low for the flush and the
drain. With the planned 16 stages the drain is 16 cycles (24 at most), so
frames offered back to back run at W*H / (W*H + 2W + L + 16).

.. list-table::
   :header-rows: 1

   * - Frame
     - Flush and drain (cycles)
     - Back to back (pixels per cycle)
   * - 128 x 64, planned drain 16
     - 256 + 2 + 16 = 274
     - 8,192 / 8,466 = 0.968
   * - 128 x 64, drain at the bound of 24
     - 256 + 2 + 24 = 282
     - 8,192 / 8,474 = 0.967
   * - 1280 x 1024, planned drain 16
     - 2,560 + 2 + 16 = 2,578
     - 1,310,720 / 1,313,298 = 0.998

The sensor's VESA timing (1,688 x 1,066 clocks a frame) leaves 42 blank lines,
or 42 x 1,688 = 70,896 cycles, so the flush of a 1280 x 1024 frame takes under
4% of the vertical blanking. The flush stays between frames because
overlapping it with the next frame would need two parameter sets, selected by
a frame tag in every stage.

Units
-----

Each unit is its own module.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``axis_skid``
     - Two-entry buffer with a registered ready, one at each stream port.
   * - ``stream_ctrl``
     - Position counters, slot schedule, flush, and the enables ``advance`` and
       ``advance_back``.
   * - ``line_buffer``
     - Four SRAMs in a cascade. Each pair read from row k is written to row
       k+1 at the same address. Gives the 5-pixel window column with Y, Cb and
       Cr of each pixel's pair.
   * - ``prev_buffer``
     - Two SRAMs in the same cascade, giving the 3-pixel previous-frame column.
   * - ``window``
     - 5 x ``WINDOW_WIDTH`` registers with border replication, and the 3x3
       previous-frame window.
   * - ``tap_unit``
     - One per neighbor (24 at width 5). Distance, range weight, spatial
       weight and the products w x Y and w x C.
   * - ``sum_tree``
     - Three pipelined adder trees for the sums of wY, wC and w, center
       included.
   * - ``divider``
     - Two pipelined restoring dividers giving 8 quotient bits, two bits a
       stage, rounded half up. A zero weight sum passes the center pixel.
   * - ``sharpen``
     - High-pass of the unfiltered 3x3 luma, coring and the 4.4 gain, added to
       the filtered Y and clamped.
   * - ``motion``
     - 12-bit SAD of the unfiltered 3x3 luma against the previous-frame window,
       and the choice of k.
   * - ``blend``
     - The temporal blend for Y and C. With blending off the filtered value
       passes and the previous-frame stream is not read.
   * - ``filter_pipeline``
     - Holds the back end from the row copies to the output, 13 stages.
   * - ``config_unit``
     - Holds ``cfg_regs`` on cfg_clk, ``param_sync`` on pix_clk and the
       crossing of the error flags.
   * - ``bist_port``
     - BIST input registers, the grant sequence, ``bist_ready`` and
       ``bist_dout``.
   * - Wrappers
     - ``sram_1024x32``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff`` and
       ``reset_sync``.

The radius classes are dx^2 + dy^2 = 0, 1, 2, 4, 5 and 8 at width 5, and 9,
10 and 13 as well at width 7, each with its own 4-bit spatial weight.

Pipeline and latency
--------------------

Latency is counted as in the interface specification, section "Throughput and
latency", from the acceptance of the input pixel that completes a window to
the first cycle in which its output pixel is valid. The bound is 24 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 1
     - 1
     - Input skid register
   * - 2
     - 2
     - Window column from the live pixel and four stored rows, border selection
   * - 3
     - 3
     - Window shift. Center, 3x3 luma and previous-frame window taken off
   * - 4
     - 4
     - Copies of the center and the tap parameters, one per window row
   * - 5
     - 5
     - Distances
   * - 6
     - 6
     - Range weight, spatial weight, product w
   * - 7
     - 7
     - Products wY and wC
   * - 8, 9
     - 8, 9
     - Adder trees, carry-save then final sum
   * - 10 to 13
     - 10 to 13
     - Dividers, two quotient bits a stage
   * - 14
     - 14
     - Sharpen add and clamp
   * - 15
     - 15
     - Blend
   * - 16
     - 16
     - Output register

Stages 4 to 16 form the back end (``filter_pipeline``). The high-pass and
the SAD run beside stages 4 to 13 and are delayed to meet stages 14 and 15.

- Inside a line the planned latency is 16 cycles, and 8 stages are spare.
  Stages may be split where placed timing asks for it, within the 24.
- The last L pixels of a line are closed by the border slots, which add up to
  L cycles. That gives 18 at width 5 and 20 at width 7.
- Rows H-2 and H-1 are completed only by the last input row. Three output rows
  become complete during that one row, so they leave about W + 16 and 2W + 16
  cycles after their completing pixels in any raster design. The interface
  specification states the bounds (W + 24 and 2W + 24) for the DMA.

Stall and the global enable
---------------------------

All three streams stall together. ``stream_ctrl`` computes two enables in one
cycle from registered state only, and no port drives either of them through
logic.

- ``advance_back`` is the free entry of the output skid. Every back-end stage
  moves on it.
- ``advance`` moves the front end. It is ``advance_back`` and, for each stream
  that takes part in the slot, the valid of its skid.

Both go to the clock gates of the pipeline, to the SRAM enables and to the
few registers that cannot be gated. Each stage of each unit has its own
``clock_gate``, enabled by its enable and the valid of the data entering the
stage, so the enable nets end at a few hundred gate pins rather than at
thousands of register enables. A gate enabled by the valid of the data that it
already holds would never open after reset. Valid bits, skid buffers,
counters and handshake registers run on the free clock. No multicycle or
false path is set on the enables, the center pixel or the parameters.

The enables must reach every load within one pix_clk cycle at the slow corner.
``stream_ctrl`` sits near the middle of the core, so the farthest load lies
about 1,180 + 590 = 1,770 um away (Manhattan). The loads are some 300 gate
enables, the SRAM enables and a few ungated registers, which a tree of
fanout 8 reaches in three levels (8^3 = 512). With two repeaters on the
longest branch that is five buffer stages.

.. list-table:: Enable reach at the slow corner (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - Clock to output of the launching register
     - 0.60
   * - Two gate levels
     - 0.60
   * - Five buffer stages with their wire, about 0.5 ns each
     - 2.50
   * - 5% derate on the 3.70 ns above
     - 0.19
   * - Gate clock earlier than the launching register's (one tree level)
     - 0.40
   * - Clock gate enable setup
     - 0.30
   * - Setup uncertainty
     - 0.28
   * - Total
     - 4.87
   * - Left of 9.26 ns
     - 4.39

The SRAM enables (A_MEN, A_WEN, A_REN) need 0.31 to 0.97 ns of setup at the
slow corner instead of the gate's 0.30, which still leaves more than 3.5 ns.
The trees run in the logic region, which no SRAM cuts.

Memories
--------

Line-buffer cascade
~~~~~~~~~~~~~~~~~~~

Each SRAM word holds one pixel pair (Y and chroma of two pixels). In slot 2p
an SRAM reads pair p+1. Its pin register loads at the first slot edge after
the read, so it holds pair p through slots 2p and 2p+1. In slot 2p+1 the next
SRAM of the cascade writes pair p at address p from that pin register, so the
last pair of a line is written in the line's own last slot. Slot W-2 reads
pair 0 for the next line. Writes fall in odd slots only, so none falls in a
frame's first slot. A single port thus carries one pixel a cycle in each
direction. The previous-frame cascade works the same way.

This differs from the first plan, which wrote pair p-1 in slot 2p+1. That
plan assumed a pin register that loads one edge later, and it had to carry
the last pair of a line into the next line (design review DR-3). Every bench
run is bit-exact with the schedule as built. A simulation-only assertion in
the top module also checks every write of both cascades, stalls included: the
write must fall in an odd slot 2p+1 and go to address p, with the column
counted from the slot enable and the frame width (run record "Cascade
write-address assertion").

SRAM read path
~~~~~~~~~~~~~~

Reads are issued ahead of the window column that needs them, and the read
data is captured in registers at the SRAM's pins with no logic in between.
The figures come from the SRAM's slow-corner Liberty view (1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Clock to A_DOUT at the slow corner, at the block's loads
     - 7.25 to 7.45
   * - Worst case with the 5% derate, 7.45 x 1.05
     - 7.82
   * - Setup of the pin register
     - 0.40
   * - Setup uncertainty
     - 0.28
   * - Wire to the pin register (estimate)
     - 0.05
   * - Total
     - 8.55
   * - Slack against 9.26 ns
     - 0.71

The SRAM clock pins are balanced with the registers. Clocking the SRAMs early
would help the read path, but A_MEN and A_WEN need positive setup
(0.31 to 0.97 ns at the slow corner), and the read path already has 0.7 ns.
A_DLY is tied to 1 as the datasheet requires. A_BIST_CLK is the same pix_clk
net as A_CLK.

BIST
~~~~

The chip's memory test controller reaches the six SRAMs through the north
``bist_`` ports. The sequence seen at the ports is in the interface
specification, section "SRAM BIST". Inside the block:

- The BIST inputs are registered once at the north edge.
- ``stream_ctrl`` grants the SRAMs only between frames with the pipeline
  empty, and holds the next frame off while ``bist_en`` is high.
- The grant is a register. A_BIST_EN is driven from it, and A_MEN and
  A_BIST_MEN are held low in the cycle before and after each change, since
  the SRAM datasheet forbids any access there. Its Liberty has no arc on
  A_BIST_EN, so neither timing nor the SRAM model shows a violation. An
  assertion in ``sram_1024x32`` checks it in simulation.
- ``bist_ready`` is a register that rises after the grant and its idle cycle.
- The pin registers capture on every BIST read. ``bist_dout`` is the
  registered selection of the pin register that ``bist_rsel`` names, so a
  read taken at the port at edge t reaches the SRAM at t+1, its pin register
  at t+2 and ``bist_dout`` at t+3.
- BIST data never enters the filter pipeline, and the frame after a test
  reads no stored row.

The read-back needs 32 wires from every SRAM to the north edge, 192 in all.
The south SRAMs are about 840 um from it, within one cycle with repeaters.

Parameters and commit
---------------------

The register file lives on cfg_clk. A commit loads a commit bank from the
registers and raises a request, which crosses to pix_clk by a four-phase
level handshake through ``sync_2ff`` in both directions. The bank stays
frozen until the acknowledge falls. The pixel side copies it into its active
registers only while it is idle between frames, with the last frame's output
complete. The bank's paths into the pixel domain are held data qualified by
the synchronized request, so the constraints bound them with a maximum delay
rather than cutting them.

- ``cfg_rst_n`` does not reset the bank, so a transfer in flight is never
  corrupted. Once no transfer is in flight after a configuration reset, the
  bank is loaded with the register reset values before any request is
  answered. After power-up the pixel side therefore starts with the reset
  values, with temporal blending off.
- A commit during a pending one is acknowledged at once and remembered. When
  the first handshake ends, the bank is reloaded from the registers and
  requested again. STATUS.COMMIT_PENDING stays 1 throughout.
- After a reset of pix_clk alone, the pixel side clears its loaded flag, asks
  for a fresh copy and accepts no pixel until it holds one.
- Error events cross to cfg_clk as held flags with their own clear handshake,
  so an event is reported once unless a reset clears it first (interface
  specification, sections "Status flags" and "Resets").

The visible behaviour is in the interface specification, sections "Commit and
parameter timing", "Status flags" and "Resets".

Clocks, resets and scan
-----------------------

pix_clk has one tree from the north edge, with the six SRAM clock pins
balanced with the registers. The skew within pix_clk is held to 0.6 ns or
less, measured by the project's own script. cfg_clk clocks only the register file and
its synchronizers near the north pins. The kit's fanout limit of 8 binds the
clock tree too, so some 5,800 sinks (registers, gates and SRAMs) need at least
five levels (8^4 = 4,096 is too few). As built, each SRAM hangs on free
pix_clk through a buffer chain as deep as the register tree, and its clock
pins lie up to 0.14 ns ahead of the earliest register (run record "SRAM
clocks off the gated tree").

The block is hardened flat, with no partition inside it, so sign-off's
timing of the flat layout is the whole timing and there is no hierarchy to
time flat across levels.

Port budgets count from the mean clock arrival at the registers, so
insertion delay cancels at the ports. The port registers are kept within
sign-off's window of that mean (3% of the period or 500 ps in a design with
macros).

Each reset is asserted asynchronously and released through ``reset_sync`` in
its own domain. While a domain is in reset its ports accept nothing. A reset
of one domain leaves the other running, and the level handshake with the
unreset bank ends in a clean transfer after either reset. The minimum reset
length and what each reset does are in the interface specification, section
"Resets".

Every register is a scan flop. Seven chains run on pix_clk and one on
cfg_clk, so no chain crosses clocks. ``scan_en`` drives the test enable of
every clock gate, and ``test_mode`` bypasses the reset synchronizers. No chain
ends on the first stage of a synchronizer.

.. list-table:: Scan chains (estimate)
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Length
   * - 0 to 6
     - pix_clk
     - about 5,150
     - about 740 each
   * - 7
     - cfg_clk
     - about 350 (register file, bank, read data, handshakes)
     - about 350

At 20 MHz a load of 740 bits takes 740 x 50 ns = 37 us. The layout's scan
report gives the real lengths.

Floorplan
---------

Sizes
~~~~~

The core is sized at 54% utilization, counting cells, clock gates and SRAMs
over the core area. The figures below are estimates. The outline is frozen
from the first scan netlist at RTL freeze, and the frozen figures are then
filled in here from the flow's run record.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (mm2)
   * - SRAMs
     - 6 x 416.64 x 336.46 um
     - 0.841
   * - Registers
     - about 5,500 scan flops x 68.95 um2 (sg13g2_sdfrbp_1)
     - 0.379
   * - Logic
     - about 26,500 cells x 11 um2
     - 0.292
   * - Total
     - 0.841 + 0.379 + 0.292
     - 1.512
   * - Core at 54%
     - 1.512 / 0.54
     - 2.800

At 2:1 with the long side east-west, the height is sqrt(2.800 / 2) = 1.183 mm.
Rounded, the core is 2,360 x 1,180 um (2.785 mm2, giving 1.512 / 2.785 =
54.3%), which is 312 rows of 3.78 um. A margin of 20 um on each side for the
pins and their routes gives a die of about 2,400 x 1,220 um.

The register estimate adds up the pipeline at width 5:

.. list-table:: Registers by group (estimate)
   :header-rows: 1

   * - Group
     - Arithmetic
     - Registers
   * - Skids and stream control
     - 3 x 2 x 19, plus counters and schedule
     - 210
   * - SRAM pin registers, BIST port
     - 6 x 32, plus 86 inputs and 33 outputs
     - 310
   * - Windows
     - 5 x 5 x 24, plus 3 x 3 x 16
     - 740
   * - Take-off and broadcast copies
     - 170, plus 5 rows x 52
     - 430
   * - Distances and weights with their pixels
     - 24 x (9 + 16), plus 24 x (8 + 16)
     - 1,180
   * - Products
     - 24 x (16 + 16 + 8)
     - 960
   * - Adder trees and dividers
     - 330, plus 4 x 2 x 43
     - 670
   * - High-pass, SAD and center delay lines, output stages
     - (24 x 8) + (32 x 10) + 160
     - 670
   * - Register file, commit bank, active set, handshakes
     - 3 x 144, plus about 70
     - 500
   * - Total
     -
     - 5,670

That is about 3% above the 5,500 used for the outline, well inside the
uncertainty of the cell count. The count of other cells
is the weaker figure. A count by unit gives 37,000 to 40,000 cells in all at
width 5, against the 32,000 planned. The first synthesis counts them, and
``WINDOW_WIDTH`` is then set to the value that comes nearest.

Window width and frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the full RTL gave 31,377 cells at width 3, 41,206 at width 5 and
55,694 at width 7, SRAMs left out (run record "Synthesis at three window
widths"). Width 3 comes nearest the planned 32,000 cells, so
``WINDOW_WIDTH`` is 3, with a window lag of 2 as at width 5. The filter's
arithmetic and every interface figure are unchanged.

The RTL is frozen at commit ``8ba0d54``. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit. One
such change followed, in ``d3b27de``: a bench run from a random start state
showed the BIST read-data register keeping its start value in reset, and its
clock gate now opens while reset is low. It adds no register, so the outline
stands. A second change, in ``34d34af``, adds the cascade write-address
assertion above as simulation-only code, and synthesis gives a byte-identical
netlist. The outline is frozen with it, sized from the scan netlist of that RTL (run
record "Layout at a window width of 3"):

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Figure
   * - Cells and clock gates, 4,613 flops counted as scan flops
     - 31,030 cells
     - 548,500 um2
   * - SRAMs
     - 6 x 416.64 x 336.46 um
     - 841,096 um2
   * - Core at 54%
     - (548,500 + 841,096) / 0.54
     - 2,573,327 um2
   * - Core at 2:1
     - height sqrt(2,573,327 / 2) = 1,134.3 um, rounded up to 301 rows of
       3.78 um, width to sites of 0.48 um
     - 2,261.76 x 1,137.78 um (54.00%)
   * - Die
     - core plus 20.16 um east and west and 22.68 um north and south
     - 2,302.08 x 1,183.14 um = 2,723,683 um2

The margins hold the 14 um supply ring and put the core on the Metal1 to
Metal5 tracks. After the clock tree and repair the cells fill 55.7% of the
core (sign-off's placement figure).

Placement
~~~~~~~~~

The SRAM's signal pins all lie on one long edge (the south edge in R0). Every
SRAM faces the logic with that edge.

.. list-table:: Planned SRAM placement (core coordinates)
   :header-rows: 1

   * - SRAM
     - Rows
     - Lower left (um)
     - Orientation
     - Pins face
   * - 0
     - current frame
     - 0, 843.54
     - R0
     - south
   * - 1
     - current frame
     - 456.64, 843.54
     - R0
     - south
   * - 2
     - current frame
     - 0, 0
     - MX
     - north
   * - 3
     - current frame
     - 456.64, 0
     - MX
     - north
   * - 4
     - previous frame
     - 1,486.72, 0
     - MX
     - north
   * - 5
     - previous frame
     - 1,943.36, 0
     - MX
     - north

- The current-frame SRAMs form a 2x2 block at the west end,
  2 x 416.64 + 40 = 873.28 um wide. The channel between its rows is
  1,180 - 2 x 336.46 = 507.08 um tall. Less a 40 um band at each pin edge,
  427 um remain for the input skid, the line-buffer control and the window.
  The pixel input pins are on the west edge at that channel.
- The tap array lies east of the window, laid out as the window is, followed
  by the adder trees, the dividers, sharpen and blend toward the east edge.
  The output pins sit at mid-height of the east edge, above the
  previous-frame SRAMs (whose keep-out ends at 336.46 + 40 = 376.46 um).
- The previous-frame SRAMs stand against the south edge at the east end. The
  ``prev_`` pins are on the south edge between the two groups, a free span of
  1,486.72 - 40 - 913.28 = 533.44 um, with their first registers at the pins.
- ``stream_ctrl`` sits near the middle of the core, between the three skids.
- The register file lies below the ``reg_`` pins. The clock pins are near
  the middle of the north edge.
- SRAMs stay 40 um apart and 40 um from other logic. The band at each SRAM's
  pin edge holds only its own pin registers and drivers.

As built, the floorplan script steps the SRAMs by 456.96 um (their width
plus 40 um, rounded up to sites) and puts the north SRAMs at y = 797.58 um,
the core height less 90 rows. SRAMs 2 and 3 swap places, so the column at
x = 0 holds SRAMs 0 and 3. The previous-frame SRAMs start at the middle of
the core (x = 1,130.88 and 1,587.84 um) instead of the east end, which leaves
the east end of the south edge to logic. The north pins sit in four groups
(``bist_``, clocks and resets, ``reg_``, scan) between x = 934 and 1,792 um of
the die. The integration notes, section "Outline, pins and SRAMs", give the
built positions.

The logic region is the core less the SRAMs with their keep-outs, about
(2,360 - 913.28) x 1,180 - 913.28 x 376.46 + 873.28 x 427.08 = 1.74 mm2. The
standard cells (0.671 mm2) fill about 39% of it, which leaves room for the
broadcast copies, hold buffers and the enable trees.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Free edge (um)
   * - West
     - ``in_``
     - 20
     - 427 (channel less keep-outs)
   * - East
     - ``out_``
     - 20
     - 803 (above the previous-frame SRAMs)
   * - South
     - ``prev_``
     - 20
     - 533
   * - North
     - ``reg_`` (75), ``bist_`` (119), scan (18), clocks and resets (4)
     - 216
     - 2,360 - 913.28 = 1,447, a mean pitch of 6.7 um

Signals use Metal1 to Metal5. TopMetal1 carries only the supply, and
TopMetal2 is left to the chip.

Power grid and IR drop
----------------------

The grid is made of Metal1 rails along the rows, Metal5 straps and TopMetal1
straps. The block's supply pins (VDD and VSS) are the TopMetal1 straps. The
SRAM supply pins run north-south on Metal4 (VDD!, VDDARRAY! and VSS!), and
Metal5 straps cross every SRAM to reach them. VDD! runs the full height of the
macro only in four stripes near its middle, and VDDARRAY! covers the rest
above its pin band, so the Metal5 VDD straps meet both, and both join VDD.

The limit is a static drop of 3% per rail, which is 36 mV at the typical
1.2 V supply. It counts from the TopMetal1 pins, so the chip's drop to those
pins adds to it and belongs to the chip's budget.

.. list-table:: Power at 108 MHz, typical corner (estimate)
   :header-rows: 1

   * - Part
     - Arithmetic
     - mW
   * - SRAMs
     - 6 x 53.6 pJ (read 48.3, write 58.9, one access a cycle) x 108 MHz
     - 34.7
   * - Registers
     - 5,500 x 0.025 pJ x 108 MHz, every gate open
     - 14.9
   * - Clock tree
     - allowance
     - 4.0
   * - Logic
     - 26,500 x 0.1 activity x 0.02 pJ x 108 MHz
     - 5.7
   * - Total
     -
     - 59.3

The SRAM energies come from its typical view, and the rest are allowances, so
the total is an estimate. It means about 50 mA on each rail.

.. list-table:: Drop below the pins (estimate)
   :header-rows: 1

   * - Part
     - Arithmetic
     - mV
   * - Metal1 rail (0.44 um) midway between TopMetal1 straps
     - 0.27 uA/um (3 x mean logic density over 7.56 um) x 0.307 ohm/um
       x 75.6^2 / 8
     - 0.06
   * - Via stack from Metal1 to TopMetal1
     - 20 uA through about 22 ohm
     - 0.44
   * - Metal5 straps (5 um) across an SRAM
     - 4.8 mA an SRAM over four straps, 2.9 uA/um x 0.021 ohm/um
       x 75.6^2 / 8
     - 0.04
   * - Budget per rail
     - 3% of 1.2 V
     - 36

The mean logic density is 20.5 mA (registers, tree and logic) over the
1.74 mm2 logic region, and three times that is taken for the dense tap array.
TopMetal1 straps are assumed 75.6 um (20 rows) apart. The estimated drop is
far inside the limit, so the grid is set by current density, by the SRAM pins
and by routing room rather than by static drop.
Sign-off measures the drop with the activity of the sustained workload.

Port timing budgets
-------------------

The budget outside the block is a share of the clock period, in both
directions. What is left inside, less the setup uncertainty of 0.28 ns, holds
the path between the pin and its register (input buffer and wire to the
register's setup, or clock to output, wire and output buffer). Drivers are
sg13g2_buf_4 and loads 10 fF, with 20 fF on the ``prev_`` ports in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock (ns)
     - Outside
     - Outside (ns)
     - Inside (ns)
     - Inside less uncertainty (ns)
   * - ``in_``
     - 9.26
     - 45%
     - 4.17
     - 5.09
     - 4.81
   * - ``out_``
     - 9.26
     - 40%
     - 3.70
     - 5.56
     - 5.28
   * - ``prev_``
     - 9.26
     - 65%
     - 6.02
     - 3.24
     - 2.96
   * - ``bist_``
     - 9.26
     - 50%
     - 4.63
     - 4.63
     - 4.35
   * - ``reg_``
     - 20
     - 50%
     - 10.00
     - 10.00
     - 9.72
   * - Every port in ``shift``
     - 50
     - 50%
     - 25.00
     - 25.00
     - 24.72

Every stream port has its register at the pin. ``in_tready``, ``prev_tready``
and ``out_tvalid`` are registered, and ``out_tready`` goes only to the output
skid. The ``prev_`` ports are the tight case. The DMA sits across the die and
drives its data and samples TREADY straight off its FIFO mux, so 2.96 ns
remain inside. On the output side a register up to 500 ps late against the
mean, 0.6 ns from clock to output and an output buffer into 20 fF (about
0.3 ns) use about 1.4 ns at the slow corner, which
leaves about 1.5 ns (estimate). The minimum input delay is 0, so each input
path needs its own hold margin, which an input buffer gives.

Bypass (release 1.1)
--------------------

Release 1.1 adds CTRL.BYPASS, specified in the interface specification,
sections "Register map" and "Bypass". It is made as an engineering change
(ECO 1) on the routed database of release 1.0, whose RTL stays as released:
the change to the RTL is the patch ``eco/rtl.patch``, applied to a copy.

Function
~~~~~~~~

The filter already returns the center pixel exactly when the weight sum S is
0: the scale stage then adds 2Yc + 1 and 2Cc + 1 over a weight of 1
(section "Pipeline and latency"). A bypassed frame uses that path and the
two others that already return their input unchanged:

- ``spatial``, the copy of the spatial weights that the class and scale
  stages read, loads 0 in place of WS, so every weight is 0 and the dividers
  return the center's luma and its own chroma sample;
- the gain into ``sharpen`` is 0, so the sharpening term is
  floor((0 + 8) / 16) = 0 and Ys = Yf;
- the pixel's blend flag is loaded as 0 at the copy stage, so the blend
  takes a factor of 16 against 0 and returns its current value.

BYPASS is the leading field of ``params_t``, so that every other field keeps
its bit and its registers their names. It has a register in the register
file (reset 0, read back in CTRL bit 1), one in the commit bank and one in
the active set of ``param_sync``, each beside the TEMPORAL_EN register of the
same stage and loaded by the same clock gate enable. It therefore commits
exactly as every other parameter does, only between frames with the pipeline
empty, and it is constant while a frame is in flight, as the section
"Parameters and commit" requires of every parameter that the pipeline reads
without a copy. Nothing
else of the pipeline, the stream control or the previous-frame path changes,
so framing, stalls, throughput, latency and the previous-frame stream are
those of release 1.0 by construction.

Gates
~~~~~

At the built window width of 3 columns the spatial copy has 20 bits (radius
classes 0 to 4). The change at gate level is three scan flops, one data
select for the register write, one gate for the bank load, one for the
read-back, 20 gates into the spatial copy, 8 into the gain and 1 into the
blend flag, and five buffers for the new enable: one strong buffer beside
its flop drives the long wire east to four buffers, each at the middle of at
most eight of the gates.

Every clock leaf of the register file's gate and of the active set's gate
already drives 8 flops in release 1.0. Those two new flops therefore run on
a leaf of the free clock above their gate, and a data select loads them only
when the gate would open (its enable OR its test enable). This costs an OR
gate for each and, in the register file, an AND gate with the address
select. Of the free leaves within 300 um, each takes the one whose sinks are
clocked nearest to its twin's arrival, so the skew stays that of release
1.0. The bank's gate has leaves with room, so its new flop stays behind the
gate. The ECO record in ``runs/`` gives the cells as built.

Layout
~~~~~~

``make eco`` runs ``flow/eco1.tcl`` on the frozen routed database of
release 1.0. It edits the netlist by query: the new flops take the names
that synthesis of the patched RTL gives them, each is a scan flop stitched
into its chain right after its TEMPORAL_EN twin (chain 7 for the two on
``cfg_clk``, the twin's pixel chain for the third), and its clock pin joins
an existing leaf net that has room under the fanout limit, as above.
New cells go into free sites near their nets; no cell of release 1.0 moves.
Only the nets whose pins changed are routed again, incrementally, before
extraction and GDS. The patched RTL is synthesized only to give sign-off the
reference netlist for its equivalence proof.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is release 1.1's function in an outline at most 80% of release
1.0's die, a limit of 2,178,946 um2. Its RTL is the patched copy of ECO 1
(``rtl/`` with ``eco/rtl.patch``), synthesized from scratch with release
1.1's synthesis settings and constraints, and laid out by the block's own
stage scripts. Only the floorplan differs, and ``flow/compact.tcl`` gives
it: the die, where the previous-frame SRAMs go and the spans of the north
pins. Window width, clock tree settings, repair margins, routing layers and
the power grid are those of release 1.1. Because the BYPASS flops are
synthesized with the rest, they sit on their own gated clocks like their
neighbours, and the free-clock leaves of ECO 1 are gone.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Figure
   * - Synthesis of the patched copy
     - 32,450 cells, 4,616 of them registers, counted as scan flops
       (the floorplan stage's outline report)
     - 557,346 um2
   * - SRAMs
     - 6 x 416.64 x 336.46 um
     - 841,096 um2
   * - Die
     - 80% of 2,723,683 um2 is 2,178,946 um2, about 2,087.6 x 1,043.8 um at
       2:1; the core margins of release 1.0 (20.16 and 22.68 um) and whole
       rows and sites give 264 rows of 3.78 um and 4,267 sites of 0.48 um
     - 2,088.48 x 1,043.28 um = 2,178,869 um2
   * - Core
     - 4,267 x 0.48 by 264 x 3.78 um
     - 2,048.16 x 997.92 um = 2,043,900 um2
   * - Utilization at floorplan
     - (557,346 + 841,096) / 2,043,900
     - 68.4%
   * - Utilization after repair
     - cells grow by about 8% with the clock tree, hold buffers and port
       buffers, to about 602,000 um2
     - about 70.6%

Only the area is a bound. The die is 77 um2 under it, and its shape is 2:1
to within 0.1%. Release 1.0's core was sized for 54% before any layout
existed. The derivative's cells fill 68.4% of a core that is 20.6% smaller.

Synthesis of the patched copy gives 32,456 cells with the six SRAMs, 1,443
more than release 1.0's netlist of 31,013. ECO 1 added only 44 cells to the
routed database, so most of the difference comes from synthesis mapping the
changed filter afresh, not from the bypass logic itself. It has not been
broken down further. The sizes above use the synthesized figure.

Placement
~~~~~~~~~

.. list-table:: SRAM placement (core coordinates)
   :header-rows: 1

   * - SRAM
     - Rows
     - Lower left (um)
     - Orientation
     - Pins face
   * - 0
     - current frame
     - 0, 657.72
     - R0
     - south
   * - 1
     - current frame
     - 456.96, 657.72
     - R0
     - south
   * - 2
     - current frame
     - 456.96, 0
     - MX
     - north
   * - 3
     - current frame
     - 0, 0
     - MX
     - north
   * - 4
     - previous frame
     - 1,174.56, 0
     - MX
     - north
   * - 5
     - previous frame
     - 1,631.52, 0
     - MX
     - north

The data flow sets the plan as in release 1.0. The pixel input enters on the
west edge into the channel between the current-frame SRAMs, which holds the
input skid, the line-buffer control and the window. The taps, adder trees,
dividers, sharpening and blend follow toward the output pins at mid-height of
the east edge. The previous frame comes from the south edge into SRAMs 4 and
5, whose pins face north into the logic.

What changes is where the previous-frame SRAMs stand. In release 1.0 they
started at the middle of the core, which left a strip of fill east of them
and fill above them. Here they end at the core's east edge. The south edge
between the two SRAM groups keeps the ``prev_`` pins and the previous-frame
input, and everything north of SRAMs 4 and 5 is one logic region.

.. list-table:: Channels and regions (core coordinates)
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (mm2)
     - Holds
   * - West channel, between the current-frame SRAM rows
     - 873.60 x 321.26, of which two pin bands of 41.58
     - 0.281
     - input skid, line-buffer control, window and the four SRAMs' 128 pin
       registers
   * - South gap, between SRAMs 2 and 4 less their keep-outs
     - 220.96 x 336.46
     - 0.074
     - ``prev_`` pins, previous-frame skid and write side
   * - Logic region east of the current-frame SRAMs
     - 1,134.56 x 661.46, including the pin bands of SRAMs 4 and 5
     - 0.750
     - stream control, taps, adder trees, dividers, motion, sharpening,
       blend, configuration and BIST port
   * - Total
     -
     - 1.105
     -

The six pin bands (0.104 mm2) are reserved for about 200 pin registers, so
the cells after repair (about 0.602 mm2) have about 1.0 mm2, of which they
fill 60%, against 39% of release 1.0's logic region. If the west channel
held only the window (about 46,000 um2), the line-buffer control (9,000
um2), the input skid (2,600 um2) and perhaps the stream control (16,000
um2), and the south gap only the previous-frame input, the logic region
would be filled to 71 to 73%. That is above the placement density of 0.62,
which stays as in release 1.0, so the placer moves some 0.07 to 0.09 mm2 of
the back end into the channel and the gap. The first layout shows exactly
that: the cells after repair fill 46% of the west channel, 42% of the south
gap and 55% of the logic region (pin bands and keep-outs counted in).

The west channel is also the narrow part for routing. It is 321 um tall
instead of 461 um, and its mouth between the pin bands is 238 um, 567
tracks a layer at the 0.42 um pitch. Only Metal3 and Metal5 run east-west
for signals, and with the flow's global-route adjustments (0.5 and 0.15)
about 765 tracks are usable, against about 1,215 in release 1.0. The nets
that must cross the mouth are about 640: the window's pixels to the taps
(240), the previous frame's read data and window (160), the BIST inputs to
and read-back from SRAMs 0 to 3 (about 210) and control (about 30). That is
84% of the usable tracks, before the channel's own traffic. It is accepted
only with the global route of the first layout as evidence: no overflow on
any layer, and the tightest area at (403, 504) um, inside the channel, at
90% of what detailed routing can fill (``make compact-congestion``; release
1.0's tightest area reads 94%).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um from the die's west or south edge)
     - Free edge (um)
   * - West
     - ``in_``
     - 20
     - middle of the west channel, within 60 um of it
     - 238 (channel less bands)
   * - East
     - ``out_``
     - 20
     - middle of the die, within 60 um of it
     - 621 (above the keep-out of SRAM 5)
   * - South
     - ``prev_``
     - 20
     - 933.76 to 1,154.72
     - 221
   * - North
     - ``bist_``
     - 119
     - 940 to 1,080
     - 1,135 for all north pins, east of the north SRAMs' keep-out
   * - North
     - clocks and resets
     - 4
     - 1,110 to 1,150
     -
   * - North
     - ``reg_``
     - 75
     - 1,180 to 1,580
     -
   * - North
     - scan and ``test_mode``
     - 18
     - 1,620 to 1,800
     -

Pins stand at least two tracks apart, so 119 ``bist_`` pins need 114 um.
Signals use Metal1 to Metal5, as in release 1.0.

Clock tree and enables
~~~~~~~~~~~~~~~~~~~~~~

The clock pins are at the north edge near the die's middle, 350 to 390 um
west of the middle of the logic region, and the trees start there with the
settings of release 1.0 (clusters of at most 8, a skew target of 0.25 ns).
The farthest ``pix_clk`` sinks are the pin registers of SRAM 3, about
1,800 um away (Manhattan), against about 1,930 um in release 1.0.

The stall enables leave ``stream_ctrl``, which nothing fences. If the placer
puts it in the middle of the core, its farthest load lies 1,024 + 499 =
1,523 um away (Manhattan), against the 1,770 um of section "Stall and the
global enable". If it puts it in the west channel beside the window, as it
did in the first layout, the farthest load, at the east end, lies about
1,850 + 500 = 2,350 um away. At about 0.5 ns for each 350 um of buffered
wire, that adds about 0.9 ns to the 4.87 ns of that section, which leaves
about 3.5 ns of the 9.26 ns period. The worst setup paths from the stream
control's registers, the row copies and the active parameter set are read at
placement and at global route (``make compact-stage-paths``).

Power grid and supply feed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's: Metal1 rails, TopMetal1 straps of 2.4 um every
60 um as the block's supply pins, a Metal5 and TopMetal1 ring, and Metal5
straps of 2 um every 20 um over each SRAM. The chip's TopMetal2 pairs stay
300 um apart with VDD at y = 150 um. Over a die 1,043 um tall that gives
three pairs instead of four, 102 feed points a rail, and the northmost row
of cells lies 273 um past the last pair. At about 1.5 mA a strap, the end of
a TopMetal1 strap adds well under 1 mV, so the drop stays set by the via
stacks (section "Power grid and IR drop"). The sign-off configuration
reads the feed points from ``signoff/nr3d_compact_feed.toml``, which
``signoff/supply_feed.py`` writes from the layout's straps.

SRAM cascade hold
~~~~~~~~~~~~~~~~~

Each line-buffer SRAM writes the pair that the SRAM before it read, from that
SRAM's pin register to its own ``A_DIN``. The facing pin edges of SRAMs 1
and 2 are 321 um apart here, against 461 um in release 1.0, so those wires
are shorter and the hold slack of the cascade write data can only shrink. In
releases 1.0 and 1.1 this class had the least hold slack of the block,
+0.041 ns at the fast corner. Hold repair at the global route keeps its
0.1 ns margin, and sign-off reports the class for the derivative.

Low-power derivative (release 2.1)
----------------------------------

Release 2.1 is release 2.0 with less power on the bench workload, at most
55.3 mW against the 65.03 mW of release 2.0's sign-off run. Function,
register map, ports, pins, die and core are release 2.0's, and it replaces
release 2.0 in place. The RTL is the patched copy of release 2.0 with
``lowpower/rtl.patch`` applied after ``eco/rtl.patch``, synthesized from
scratch with release 2.0's synthesis settings and constraints. The layout
uses release 2.0's floorplan settings (``flow/lowpower.tcl`` reads
``flow/compact.tcl``) and adds a spare-cell set. The SRAMs stay where they
are, since the new data flow moves no SRAM traffic between the two groups.

Measured breakdown
~~~~~~~~~~~~~~~~~~

Release 2.0's run gives 24.09 mW in the six SRAMs, 24.28 mW in 4,616 flops,
6.95 mW in 1,065 clock tree buffers, 0.51 mW in 115 clock gates and 9.20 mW
in the rest (run record "Power recovery (release 2.1)", section "Release 2.0
breakdown"). The
line-buffer SRAMs take 18.02 mW and the previous-frame SRAMs 6.08 mW. The
workload is three frames of 128 x 64 pixels, the first without blending,
with 512 cycles between frames.

In release 2.0 every SRAM reads one pair and writes one pair in each slot
pair, since each row moves one SRAM down the cascade. The kit's Liberty view
prices a read at 48.27 pJ and a write at 58.92 pJ on the rising A_CLK edge,
and an idle cycle with A_MEN low and A_WEN and A_REN low at nothing.

Rotating row store
~~~~~~~~~~~~~~~~~~

Rows no longer move. Row y of a frame is written into line-buffer SRAM
y mod 4, over row y - 4, and stays there until row y + 4 replaces it. The
previous frame's row y - 1, which arrives in slot row y, goes into
previous-frame SRAM (y - 1) mod 2. The slot schedule is unchanged:

- In slot 2p every SRAM that holds a row of the current or the next row's
  window reads pair p + 1, or pair 0 of the next row in slot W - 2.
- In slot 2p + 1 only the SRAM at its turn writes, the live pair p at
  address p. Pair p of the row it replaces was read in slot 2p - 2, so the
  old row is out before it is overwritten.
- The write data is the live pair ``{in_head, column_live}`` for all four
  line SRAMs, and its previous-frame equivalent for both previous-frame
  SRAMs. A_DIN of an SRAM that is not written is ignored.
- Each SRAM has its own A_MEN and A_WEN. A_REN, the address and the pin
  register capture stay shared.

The turn is a one-hot register in ``stream_ctrl`` that rotates at each row
step and is set to SRAM 0 (line) and SRAM 1 (previous frame) between frames.

The read data goes back into row order in the window's existing source
select. ``row_select`` already picks, for each window row j, the live beat or
one of the four pin registers, because of border clamping. Its one-hot code
now names the SRAM that holds row y - k, 1 + ((y - k) mod 4), in place of
SRAM k - 1. The select is a register computed a row ahead, so the read path
from the pin register to the stage-2 column register has no new gate. The
previous-frame select works the same way with (y - 1 - k) mod 2.

Cases at the edges of a frame:

- First rows. Rows 0 to 3 write SRAMs 0 to 3 in turn. Row y reads only the
  SRAMs that hold rows 0 to y - 1 of this frame, plus the next row's, so row
  0 reads SRAM 0 alone and no stored row of an earlier frame is selected,
  as before.
- Border slots. The right-border slots at the end of a line take no beat and
  make no SRAM access. When lines follow back to back they share the next
  line's first slots, whose accesses are that line's.
- Flush. The two flush rows take no input beat, so they write no line SRAM.
  Rows rows_in - 1 to rows_in - 4 stay in their SRAMs and the clamped
  selects of the flush rows find them by the same rule. The previous frame's
  last row arrives in the first flush row and is written there as usual,
  since that stream runs one row behind.
- Heights that are not a multiple of four. The turn restarts at SRAM 0 with
  every frame, so a frame of any height starts the same way, and the last
  rows are found by y mod 4 wherever the rotation stood.
- A stream error in mid-frame. The damaged row and the next one run as flush
  rows, as in release 2.0. The write in the slot that sees the mismatch
  still happens, and goes over a pair that the flush rows never select.
- A pixel reset in mid-frame resets the turn with the rest of
  ``stream_ctrl``, and the next frame starts at SRAM 0.
- BIST runs only between frames and drives the SRAMs through their own BIST
  pins, so the rotation does not affect it. The frame after a test starts at
  SRAM 0 and reads no stored row of an earlier frame.
- Bypass changes only the arithmetic. The rows rotate and the previous frame
  is read as in any other frame.

Release 2.0's cascade write-address assertion no longer describes the design.
An assertion in the top module now checks every functional write, stalls
included, with rows and columns counted from the slot enable and the frame
width: row y goes only into line SRAM y mod 4 and previous-frame row y - 1
only into SRAM (y - 1) mod 2, at most one SRAM of each group is written in a
slot, the write falls in column 2p + 1 at address p, an odd slot that takes
an input or previous-frame beat writes exactly one SRAM of its group, and
from row 4 (previous frame, row 2) the address written is the one that SRAM
read two read slots before. The data written and the rows read are left to
the bench's scoreboard and the unit bench of the row store.

Other savings
~~~~~~~~~~~~~

- Previous-frame path. The previous-frame values and the motion factor
  travel beside the filter from the copy stage to the blend, and are read
  only for a blended pixel. Their registers now load under clock gates
  enabled by the pixel's own blend flag. The previous-frame window loads only
  in frames that read the previous frame or have started blending.
- Parameter copies. The per-row copies of LO and SHIFT and the spatial
  weights loaded in every cycle, though parameters change only between
  frames with the pipeline empty. They now load with the frame's first
  output pixel alone.

Timing
~~~~~~

- The write data now runs from the live pair's registers to all four
  line-buffer SRAMs, up to about 450 um in the west channel, where release
  2.0 wired SRAM to SRAM. The longer wires help hold. The cascade hold class,
  +0.072 ns in release 2.0, is gone.
- A_MEN of each SRAM now has the read mask (an OR of ten select bits, all
  registers) and the turn beside the slot enable. A_MEN needs 0.31 to
  0.97 ns of setup at the slow corner, and the slot enable's paths had
  +2.7 ns at global route in release 2.0.
- The read path is unchanged (section "SRAM read path").
- Latency is unchanged. The bench measures 19 cycles, as in release 2.0.

Power budget
~~~~~~~~~~~~

Each item is derived from release 2.0's measured figure. Access counts are
per pair column of one 128 x 64 frame, over its 64 input and 2 flush rows:
the line-buffer SRAMs go from 264 reads and 264 writes to 258 reads and 64
writes, the previous-frame SRAMs from 132 and 132 to 129 and 64.

Sign-off's power analysis does not price those accesses one by one. It
takes the duty of A_MEN, A_WEN and A_REN separately and weighs each A_CLK
condition of the Liberty view by their product, as if the pins were
independent, so an SRAM that alternates reads and writes is priced at
42.27 pJ a cycle instead of 53.60 (design review row LP-1, with a one-SRAM
run). The budget is therefore derived on that basis, from the duties of the
three pins over the workload, with release 2.0's pin power (the rest of each
SRAM's measured figure) carried over.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (mW)
     - Arithmetic
     - Release 2.1 (mW)
   * - Line-buffer SRAMs
     - 18.02
     - duty-based 17.74 becomes 7.52, plus 0.28 of pin power
     - 7.80
   * - Previous-frame SRAMs
     - 6.08
     - duty-based 5.95 becomes 3.47, plus 0.13
     - 3.60
   * - Previous-frame path, blend flag gating
     - 3.08
     - previous_line data, factor_line, motion and previous-frame window.
       In the first frame their data held still already, so only the clock
       of their registers is saved, about 0.4
     - 2.68
   * - Parameter copies
     - 1.06
     - the row copies (0.97) and the spatial weights (0.09). The LO and
       SHIFT copies and the weights lose their clock but held still data
       already, about 0.35
     - 0.71
   * - Rest
     - 36.79
     - unchanged
     - 36.79
   * - Total
     - 65.03
     -
     - 51.6

Counted per access instead, the six SRAMs would fall from 30.1 to 18.3 mW.
That is the better guide to the silicon, while sign-off's figure is the one
held to the target. The budget leaves about 3.7 mW against 55.3 mW. It does
not count the new clock gates, the read mask or the spare cells, which add a
little. All figures come from the typical corner, which sign-off's power
check uses, and are estimates.

The first version of this budget scaled release 2.0's figures by the access
counts (line 10.33 mW, previous frame 4.29 mW), took a third of the
previous-frame path's 3.02 mW and a share of the row copies by flop count,
for a total of 54.1 mW. The review corrected it (rows LP-1 to LP-4).

Spare cells
~~~~~~~~~~~

The layout carries a spare-cell set for later metal-only changes, created by
``flow/spares.tcl`` from the settings in ``flow/lowpower.tcl`` after the
detail placement stage's last legalization, on free sites, so that no cell
of the block moves. There are 24 clusters of 10 gates (two NAND2, two NOR2,
an inverter, a buffer, a MUX2, an A21OI, an XOR2 and an AND2), 240 gates in
all, about 0.75% of the logic cells. Each cluster's 20 inputs are tied low
by three tie cells, at most 8 inputs each, the fanout limit. The clusters
stand on a grid over the logic area, away from the SRAMs, their halos and
the pin bands: 11 along the band between the south and north SRAMs at
y = 520 um, two rows of 6 over the east logic at y = 735 and 925 um, and
one in the gap between the SRAM groups, so that a fix anywhere finds one
within about 220 um. Their outputs are open, and they are marked so that no
repair step removes or resizes them. They hold no flop, because a marked
spare flop stops the clock tree builder and would sit on no scan chain. The
run record counts them apart from the function's cells.

Identification register (release 2.2)
--------------------------------------

Release 2.2 is release 2.1 with the read-only register ID at 0x28, which
tells the two releases apart for the SoC's driver (interface specification,
section "Register map"). It is made as a metal-only change on release 2.1's
routed database, so every cell, its place and orientation, the fill, the
clock tree and the scan chains stay as they are, and the logic is built
from the spare gates of section "Spare cells" and new wires. The function
change is the patch ``eco2/rtl.patch``, applied to a copy after release
2.1's patches. That copy is synthesized only to give sign-off the reference
netlist for its equivalence proof.

Logic
~~~~~

ID reads 0x3D4E0322, whose 13 bits at 1 are 1, 5, 8, 9, 17, 18, 19, 22, 24,
26, 27, 28 and 29. Every address without a register reads 0 today, so for
each of those bits the read data register's D input becomes the old read
word's bit ORed with the decode of 0x28, and the other 19 bits are left as
they are. The read data register keeps its clock gate, which opens on a
read or during reset, so the load, the hold until the next read and the
read in the first cycle after a configuration reset are those of every
other register.

Synthesis decodes STATUS (0x24) as the NOR of two nets, one that is 0 only
for an upper address nibble of 2 (an OR4) and one that is 0 only for a
lower nibble of 4 (a NAND3). The lower nibble of 8 has a NAND3 of its own,
so the NOR of that net and the same OR4 is exactly the decode of 0x28: one
NOR2 gate, with no new load on the address ports. The ECO stage finds the
two nets by query, from the truth table over the 256 addresses of every net
whose cone holds only the address ports, and stops if no pair gives the
decode.

Each bit takes one of these forms:

============================  =====================  ===============================
Form                          Gates                  Result
============================  =====================  ===============================
XOR                           XOR2 (word, decode)    word OR decode, since the word
                                                     is 0 at 0x28
select                        MUX2 (decode selects   word OR decode
                              decode over word)
NAND pair                     NAND2 as inverter,     NAND (NOT word, NOT decode)
                              NAND2
NOR and inverter              NOR2, A21OI with its   NOT NOR (word, decode)
                              inputs joined
AND ahead of the driver       AND2 (input, NOT       forces the driver's input to 0
                              decode)                at 0x28
select ahead of the driver    MUX2 (decode selects   the same, where the AND is taken
                              the cluster's tie-low
                              net)
============================  =====================  ===============================

The last two go ahead of an input of the word's driver that, at 0, holds the
driver's output at 1 (a NAND input, or the B1 input of an O21AI), so the D
net itself keeps its wire. Each cluster in use spends a NOR2 on its own
decode and, where an AND or a NAND pair needs it, its inverter on the
inverse.

Mapping
~~~~~~~

The read data flops sit between x = 1,095 and 1,415 um at y = 990 to
1,017 um, above the row of clusters at y = 925 um. The three nearest
clusters, 17 (x = 1,045 um), 18 (1,230 um) and 19 (1,415 um), hold 30
gates, and the 13 bits need 23 of them, so no farther cluster is needed.
Bits are mapped to the nearest cluster with room. Those whose D net has wire
above Metal3 (bits 1, 8, 9, 17, 18 and 27 in release 2.1's layout) are
mapped first and take a form ahead of the driver, so that no wire above
Metal3 is taken up. The stage gave:

=======  ===========================================  =====================
Cluster  Bits and forms                               Left
=======  ===========================================  =====================
17       1 AND, 18 select ahead, 5 XOR, 24 NAND pair  NOR2, BUF, A21OI
18       8 AND, 17 select ahead, 26 XOR, 22 NAND      BUF
         pair, 19 NOR and inverter
19       9 AND, 27 select ahead, 29 XOR, 28 NAND      NOR2, BUF, A21OI
         pair
=======  ===========================================  =====================

The longest new wires are the two decode inputs, which run from the
register file to clusters 17 and 19, about 370 um each way, on
``cfg_clk``. With 20 ns and the register port budget of 50%, a path from
``reg_addr`` has about 10 ns inside the block. The plan put the logic and
wire of the new paths at some 2 ns. The trial layout gave about 4 ns from
``reg_addr[0]`` to the D pin of bit 19 (5.2 ns of slack at the slow corner),
because the two decode nets, a NAND3 and an OR4 of size 1, now drive about
0.08 and 0.10 pF and switch in 1.09 and 0.64 ns there, within Liberty's
limits of 2.5 ns and 0.3 pF. Hold on the new paths gains the new gates'
delay.

Routing and masks
~~~~~~~~~~~~~~~~~

Only the nets whose pins change lose their wires: the new nets, the D nets
and driver inputs that the forms cut, the two decode nets and the tie nets
of the spares used. They are routed again on Metal2 and Metal3 alone, and
every other net is held as it is for the detailed route, so that no
neighbour is moved. A tie net left with no load keeps its tie cell as its
driver and has no wire, so that no cell loses a connection. The tie nets
that keep loads only lose some. The masks to be remade are
Metal1 (the landing of new Via1 cuts), Via1, Metal2, Via2 and Metal3;
[frozen] in ``signoff/nr3d_eco2.toml`` holds Via3 and every layer above.

Risks
-----

- The stall. A late TREADY from the east must reach a few hundred clock gates
  in one cycle. The enables leave registers through two gate levels at most,
  and their trees run where no SRAM cuts Metal1 to Metal4.
- The broadcast. The center pixel and the parameters fan out to all 24 tap
  units. They are copied into a register per tap row, placed beside that row.
- Routing beside the SRAMs. The adder trees and the dividers crowd the
  channels next to the SRAMs. Release 1.0's logic region is filled to
  about 39%, the derivative's to about 60% (section "Compact derivative
  (release 2.0)").
- The SRAM read path has 0.7 ns of slack on paper, with the register at the
  pins and no logic in between.
- The previous-frame port keeps 35% of the period inside. Its first
  registers and the register of ``prev_tready`` sit at the pins.
- Latency uses 16 of 24 stages, so the dividers work two bits a stage.
- The cell count may come out 15 to 25% above the 32,000 planned. The first
  synthesis decides ``WINDOW_WIDTH``.

Measured
--------

What synthesis, layout, sign-off and the testbench have measured is kept in
the release notes' tables of targets against results, and each run in runs/.
The figures in this document are the plan's and stay estimates where marked.

Fast grade (release 3.0)
------------------------

Release 3.0 is release 2.2's function (bypass, rotating row store, ID
register) at a 135 MHz pixel clock (7.407 ns), for cameras that run the
1280 x 1024 sensor at 75 frames/s with VESA timing. It is a drop-in for
release 1.1: the same outline, ports, pin shapes and pin order, so it fits
the chip floorplan that releases 1.0 and 1.1 were made for. Every other limit
is release 1.0's (``signoff/nr3d_fast.limits.toml``): 0.28 ns of setup
uncertainty, 5% OCV, the port budgets as shares of the period, hold at the
fast corner, the one-cycle global enable with no exception on the enable,
stall or broadcast nets, latency of at most 24 cycles, IR drop, skew within
``pix_clk``, scan shift at 20 MHz, full scan and clock gating.

The function change is the patch ``fast/rtl.patch``, applied to a copy
after release 2.2's patches. The copy is synthesized from scratch with the
grade's constraints (``constraints/nr3d_fast_func.sdc``) and laid out by the
block's stage scripts with the grade's settings (``flow/fast.tcl``) in its
own build folder. ``rtl/`` and the released patches stay as released, and
the window width stays 3.

Trial at 7.407 ns
~~~~~~~~~~~~~~~~~

Before any change, release 2.2's function (the patched copy of release 2.2)
was synthesized with the grade's constraints and laid out through placement
and global route in release 1.1's outline with its pins, with scan flops,
clock gates, OCV and uncertainty in (``make fast-trial-place``, then
``make fast-trial-unit-paths`` at placement and at global route; run record
"Fast grade (release 3.0)", section "Trial"). The netlist has 31,143 cells
(817 buffers) with the SRAMs, and the outline holds it at 54.1%.

.. list-table:: Setup endpoints of the trial at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Placement
     - Global route
   * - below -0.50
     - 192
     - 192
   * - -0.50 to 0
     - 2
     - 0
   * - 0 to 0.50
     - 21
     - 6
   * - 0.50 to 1.00
     - 148
     - 142
   * - 1.00 to 2.00
     - 532
     - 408
   * - 2.00 and more
     - 9,820
     - 9,967

.. list-table:: Worst setup path of each unit in the trial (ns)
   :header-rows: 1

   * - Unit
     - Placement
     - Global route
     - Path
   * - ``u_line_buffer``, ``u_prev_buffer``
     - -0.829
     - -0.808
     - A_DOUT into the pin register, all 192 bits
   * - ``u_prev_skid``
     - -0.308
     - +0.064
     - ``in_tvalid`` (placement) or ``prev_tvalid`` through the frame start
       and ``prev_accept`` into the previous-frame skid's ready
   * - ports
     - -0.035
     - +0.797
     - ``in_tready`` from its register to the west edge
   * - ``u_stream_ctrl``
     - +0.075
     - +0.296
     - ``prev_tvalid`` into the previous-frame beat count
   * - ``u_in_skid``
     - +0.184
     - +0.775
     - ``in_tvalid`` into the input skid's ready
   * - ``u_filter`` (dividend register)
     - +0.247
     - +0.490
     - chroma scale into the divider's dividend
   * - ``u_filter.u_sharpen``
     - +0.382
     - +0.490
     - K2 of the active set into the scaled high-pass
   * - ``u_window``, ``u_prev_window``
     - +0.487
     - +1.880
     - stage-2 descriptor into the window shift (the stall enable's load)
   * - ``u_filter.u_divider``, ``u_scale_c``, ``u_blend``, ``u_motion``
     - +0.60 to +0.90
     - +0.57 to +0.92
     - the arithmetic stages
   * - clock gates of the back end
     - +3.26 and more
     - +3.11 and more
     - ``advance_back`` from the output skid to the gates

Placement sees ideal clocks, so port paths read worse there than after the
tree, whose latency the port budgets follow (``at_mean_arrival``). At
placement every path outside the SRAM read is within 0.31 ns (4.2% of the
period) of meeting, and at global route every one meets. The SRAM read is
the one path that no placement closes: its clock to A_DOUT is 7.25 to
7.45 ns at the slow corner, 7.82 ns with the 5% derate (section "SRAM read
path"), longer than the period.

SRAM read in two cycles
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's rotating store reads each SRAM at most once a pixel pair, in
the pair's even slot, and writes the SRAM at its turn in the odd slot. The
pin registers load in the odd slot, one cycle after the read. At 7.407 ns
that one cycle is too short, so the schedule swaps the two slots:

- In slot 2p + 1 every SRAM that holds a row of the current or the next
  row's window reads pair p + 2, or pair 0 or 1 of the next row in the
  last two odd slots of a line (address wrap at W/2). A_REN is 1 in odd
  slots only.
- The pin registers load in odd slots, as in release 2.1, so the register
  that loads in slot 2p + 1 takes the read of slot 2p - 1. Between them lie
  at least two edges, since slot 2p lies between, and any stall adds edges.
  The window's stage-2 column register takes the pin register in slots
  2p + 2 and 2p + 3, which is pair p + 1, read in slot 2p - 1 two pairs
  ahead. The window, the row selects and the latency stay release 2.2's.
- The write of the live pair p moves from slot 2p + 1 to the edge right
  after it, whether that edge is slot 2p + 2 or a stall. The pair is then
  held in registers: the odd pixel in the stage-2 column register, which
  loads again only in slot 2p + 2, and the even pixel in a new 16-bit
  register that loads in slot 2p + 1 from the column register (the
  previous-frame pair alike). The write enable, the SRAM at its turn and the
  address are registers too, so the write keeps the turn of its own row
  when the turn rotates at the end of a line.
- The write is a plain write (A_REN at 0), which leaves A_DOUT as it is
  (the SRAM datasheet's operation table). It falls between a read and the
  pin register load that completes it, and no read or write-through does.
- The turn SRAM still reads the old row's pair before the new row's pair
  goes over it: pair p + 2 of row y - 4 is read in slot 2p + 1, and pair p
  of row y is written after it.
- The address register holds the read address in odd slots and the write
  address in the edge after them; the even slot that follows loads the next
  read address.
- Flush rows take no beat and write nothing, as before. The last pair of
  each input row is written in the first edge of the next row, which is
  always a slot of the next row or a flush row, so no write is left over at
  a frame's end, and BIST never finds one pending.

The multicycle path covers A_DOUT to the pin registers only:
``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold``,
through the SRAMs' A_DOUT pins to the D pins of their pin registers, so
setup is checked at the second edge and hold at the launch edge, with its
comment in ``constraints/nr3d_fast_func.sdc``. The read then has
2 x 7.407 - 0.28 - 0.40 - 7.82 = 6.31 ns of margin at the slow corner. The
hold check at the launch edge is release 2.2's (A_DOUT's clock to output is
far longer than the register's hold), and the next read, which may share
the load's edge, changes A_DOUT only after that delay.

An assertion in ``sram_1024x32`` checks the rule in every bench run, for the
functional and the BIST port alike. For each SRAM it records the edge of the
last read or write-through, and whether a pin register load has completed
it. It fires when a pin register loads fewer than two edges after a read
that it completes, and when the SRAM is read or written through again
before the load that completes the earlier read. A read that no load
completes is dropped at each A_BIST_EN change and at pixel reset, since the
hand-over and the reset discard it. Release 2.1's row store write assertion
in ``nr3d`` moves with the write (design review row FG-1): the write at the
first edge after odd slot 2p + 1 is judged by that slot's column and row,
held in registers, must go to address p, and must match the address that
the SRAM read three reads back, in slot 2p - 3.

States the bench drives through, each with the assertion armed: stalls at
each read phase (output stalls, input and previous-frame underruns that
fall between a read and its load), frame and line starts, back-to-back
lines and frames, bypass, BIST entry and exit, and pixel reset in mid-frame.

BIST at the new rate
~~~~~~~~~~~~~~~~~~~~

A BIST read also takes two cycles. The port takes an access at an edge only
if it took none at the edge before, and the pin registers load at the
second edge after the SRAM's read edge, so ``bist_dout`` follows a cycle
later than in release 2.2:

- An access is taken at edge t when ``bist_en`` and ``bist_ready`` are 1,
  ``bist_wen`` or ``bist_ren`` is 1, and no access was taken at edge t - 1.
  An access presented at t - 1 and t is taken at t - 1 only.
- The SRAM sees it at t + 1, its pin register loads at t + 3 and
  ``bist_dout`` at t + 4 (release 2.2: t + 2 and t + 3). The select that
  ``bist_rsel`` gave at edge t gains one register too, so that it follows
  its read to ``bist_dout`` (design review row FG-2).
- The chip's memory test controller presents an access every other cycle,
  or holds each for two cycles. A march test of n accesses then takes 2n
  cycles of ``pix_clk``, at 135 MHz 14.8 ns an access against 9.26 ns at
  108 MHz.
- The hand-over and A_BIST_EN's idle cycles are release 2.2's.

The interface specification, section "SRAM BIST", and the integration notes
give the controller's sequence.

Other paths
~~~~~~~~~~~

The trial leaves no path outside the SRAM read more than 5% of the period
short at placement, and every one meets at global route, so the plan cuts no
other logic before the first layout. Paths to watch, by unit:

- Frame start into ``prev_accept`` (``u_prev_skid``): -0.308 ns at placement
  from ``in_tvalid``, +0.064 ns at global route. If the layout leaves it
  short, the registered ``in_push`` of the frame start is the cut: the
  previous-frame port would then open a cycle after the frame's TUSER beat,
  within the previous frame's skid of two beats. No latency is added to the
  pixel path. The start must then use the frame permission registered with
  the push, so that a frame whose TUSER beat is accepted at the first edge
  that samples ``bist_en`` at 1 still starts before the hand-over
  (interface specification, section "SRAM BIST", step 2; design review row
  FG-4).
- ``prev_tvalid`` into the previous-frame beat count (+0.075 ns): the count
  already runs a cycle late from a registered push, so the cut would move
  the TUSER count behind the same register.
- The arithmetic stages (+0.25 to +0.9 ns): the bench measures 19 cycles of
  latency, so five of the 24 are spare (design review row FG-3), and a stage
  can be split there at one cycle of latency each. The watch list holds six
  such stages, so at most five could be split.
- The global enable stays one cycle with no exception. Its loads are the
  trial's least-critical class (+0.487 ns into the window shift at
  placement, +3.1 ns and more into the back end's gates). The registered
  handshake of the output skid may be replicated if the tree needs it.

Latency stays 19 cycles (release 2.2's bench measure) against the 24
allowed, since the SRAM change moves reads earlier and adds no stage. The
previous-frame stream is read one row behind as before, so the DMA's
prefetch figures (integration notes, section "Frame-store DMA") do not
change. A later RTL change needs a reason from a report, a review or a
failing test, and its latency cost is counted against the 24 cycles.

Floorplan
~~~~~~~~~

Release 1.0's outline: a die of 2,302.08 x 1,183.14 um and a core of
2,261.76 x 1,137.78 um (``flow/fast.tcl`` gives the die, since the netlist's
area no longer sets it). Every signal pin comes from release 1.1's routed
layout (``pin_source_def``), as release 2.1 took release 2.0's pins. The
SRAMs stand where release 1.0 placed them: the four line-buffer SRAMs at the
west end, two facing south at the north edge and two facing north at the
south edge, and the previous-frame SRAMs side by side at the middle of the
south edge. The fenced pin-register bands, halos and placement density are
the block's own. The trial holds the netlist at 54.1% of the core at the
floorplan. Release 1.0 gained 1.7 points from repair and the tree in the
same outline, and the grade, whose paths are closer to the period, is
planned at about 2 to 4.

The global enable starts at ``stream_ctrl``, which the placer puts near the
middle of the logic, as in release 1.0, whose enable reach the section
"Stall and the global enable" derives: 4.87 ns of 7.407 at the slow corner,
2.54 ns to spare.

Spare gates as in release 2.1: the same cluster of 10 gates and its tie
cells, on a grid over the logic of release 1.0's floorplan, away from the
SRAMs, their halos and the pin bands (``flow/fast.tcl`` gives the centres).

Power budget
~~~~~~~~~~~~

The goal is at most 72.3 mW on the bench workload: release 2.1's energy per
pixel (52.60 mW at 108 MHz) scaled to 135 MHz, plus 10%. Per unit, from
release 2.1's measured figures (run record "Power recovery (release 2.1)"),
scaled by 135/108 = 1.25, since every figure but leakage (0.01 mW) is
dynamic:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1 at 108 MHz (mW)
     - At 135 MHz (mW)
   * - ``u_line_buffer``
     - 8.80
     - 11.00
   * - ``u_filter.tap_row``
     - 7.72
     - 9.65
   * - clock tree
     - 7.69
     - 9.61
   * - ``u_filter.radius``
     - 4.85
     - 6.06
   * - ``u_window``
     - 4.48
     - 5.60
   * - ``u_prev_buffer``
     - 4.11
     - 5.14
   * - ``u_filter.u_divider``
     - 2.38
     - 2.98
   * - rest
     - 12.57
     - 15.71
   * - Total
     - 52.60
     - 65.75

Against that: the 32 flops of the held write pairs, about 0.2 mW; more
buffers and larger cells from repair at the shorter period, estimated at
10% of the combinational 9.25 mW, about 1.2 mW at 135 MHz; a clock tree
over release 1.0's larger core, whose tree drew 6.95 to 7.69 mW in the
smaller outline, about 1 mW more. The SRAM accesses per pixel pair do not
change. That gives about 68 mW, 4 mW under the goal. All figures rest on
the typical corner, which sign-off's power check uses, and are estimates.

Identification
~~~~~~~~~~~~~~

ID reads 0x3D4E0330: PART 0x3D4E, MAJOR 3, MINOR 0, WINDOW 3. The register,
its address and its decode are release 2.2's RTL; only the constants in the
package change.

Stream error and pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mismatching input beat sets STREAM_ERR through a register in
``stream_ctrl`` (the edge at which the slot takes the beat), a register in
``status_sync`` (the next edge) and the flag's two-flop synchronizer into
the configuration domain. A pixel reset clears the pixel-side flag, so a
reset asserted before a ``cfg_clk`` edge has sampled the flag loses the
event. With the output flowing, the slot takes the beat at the edge after
it is accepted, so the flag is up two edges after the acceptance, and one
``cfg_clk`` edge samples it within one ``cfg_clk`` period, or two where the
first sample is taken on the flag's edge. The interface specification,
section "Status flags", gives the window in ``pix_clk`` cycles for each
release: 2 + ceil(2 x 20 / period), 7 cycles at 108 MHz and 8 at 135 MHz.
No RTL changes for it.

Risks
~~~~~

- The deferred write moves every functional write by one edge, and with it
  the row store's write check. The bench's scoreboard, the row store's
  assertion and the mutants judge it; the read schedule's wrap at the end of
  a line is the part most likely to be wrong.
- Hold into the SRAMs at the fast corner: the write data now comes from the
  stage-2 column register and the new held pixel, as in release 2.1 from the
  column register and the input head.
- The port paths of the frame start (``in_tvalid``, ``prev_tvalid``) read
  short at placement with ideal clocks; they are judged at global route.

Measured
~~~~~~~~

The first layout of the frozen RTL (``e743a14``) met every path at the slow
corner, so no path but the SRAM read was cut. Sign-off on the layout of
``9dccedb`` (run record "Fast grade (release 3.0)"): setup +0.944 ns at the
slow corner on ``prev_tvalid`` into the previous-frame skid's ready, hold
+0.032 ns at the fast corner on the BIST byte mask into line SRAM 1, skew
0.235 ns within ``pix_clk``, 62.64 mW on the workload against the plan's
65.75 mW at release 2.1's energy per pixel, latency 19 cycles, utilization
54.2% at the floorplan and 56.0% after layout. The clock tree stage had to
learn the inverter pairs that the tree builder put below the pin gates,
which first clocked the SRAMs on the falling edge.


Wide derivative (release 4.0)
-----------------------------

Release 4.0 is release 3.0's function (bypass, rotating row store, ID
register) for lines of up to 4,094 pixels, at release 3.0's 135 MHz pixel
clock (7.407 ns), for a 2,560 x 1,600 sensor at 30 frames/s with reduced
blanking (2,720 x about 1,626 in total, about 132.75 MHz of pixels).
``FRAME_SIZE.WIDTH`` takes every even width from 8 to 4,094; heights stay 4
to 2,048. Release 3.0's 1024 x 32 line SRAMs hold 2,048 pixels at two a
word, so the row stores move to other SRAMs of the kit. It is a new
footprint, not a drop-in. Every other limit is release 3.0's
(``signoff/nr3d_wide.limits.toml``); the outline follows from 54%
utilization of the frozen scan netlist and is held as a goal on
``die_area_um2`` in ``signoff/nr3d_wide.toml``.

The function change is ``wide/rtl.patch``, applied to a copy after release
3.0's patches; it holds the new SRAM wrapper. The copy is synthesized from
scratch with ``constraints/nr3d_wide_func.sdc`` and laid out by the block's
stage scripts with ``flow/wide.tcl`` in its own build folder. ``rtl/`` and
the released patches stay as released, and the window width stays 3.

Memory organization
~~~~~~~~~~~~~~~~~~~

Release 3.0 stores six rows: four of the current frame (row y in line SRAM
y mod 4) and two of the previous frame (row y - 1 in SRAM (y - 1) mod 2).
In every row each stored row is read once a word, and the row at its turn is
written once a word; each SRAM read needs two cycles at the slow corner, so
a port can take one read every other edge, with a plain write (A_REN at 0,
A_DOUT kept) between. The macros, from the kit's datasheets and Liberty:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Clock to A_DOUT, slow corner, whole table
     - Datasheet energy per access (typical)
     - Liberty, typical, read / write
   * - 1P 1024x32 (release 3.0)
     - 416.64 x 336.46
     - 7.14 to 7.55 ns
     - 61.9 pJ
     - 48.27 / 58.92 pJ
   * - 1P 1024x64
     - 784.48 x 336.46
     - 7.16 to 7.58 ns
     - 118.1 pJ
     - 91.83 / 110.92 pJ
   * - 1P 2048x64
     - 784.48 x 626.70
     - 8.88 to 9.29 ns
     - 156.4 pJ
     - 122.39 / 155.37 pJ

Every macro's read is longer than 7.407 ns, so every organization keeps
release 3.0's two-cycle read. The organizations compared:

- (a) six 1024x64, one row each, four pixels a word;
- (b) three 2048x64, two rows in each word (two pixels of each), with
  bit-masked writes of one row;
- (c) three 2048x64, two rows in each macro at the two address halves, four
  pixels a word;
- (c') (c) with the last two pixels of each stored row, where the width is
  not a multiple of four, held in registers beside the macro.

Other macros were looked at and left: six 4096x16 (one pixel a word, 1.55
mm2) would read every stored row at every pixel, which no single port with a
two-cycle read can carry; twelve 512x64 (two a row, 1.80 mm2) are larger than
(a) with more pins; an 8192x32 (0.94 mm2) holds four rows of 4,094 pixels at
two pixels a word, so six rows take two (1.88 mm2), larger than (a).

The accesses are counted on the power workload that the bench runs (three
frames of 2,560 x 16, the first without blending), and per pixel. Planned
SRAM power is given two ways: from the datasheet's energy per access,
scaled by release 3.0's ratio of measured to datasheet power (13.42 mW
measured against 27.78 mW from 86,528 accesses at 61.9 pJ over its 26,029
cycles, a ratio of 0.483), and from sign-off's own model, which weighs each
A_CLK condition of the Liberty view by the product of the duties of A_MEN,
A_WEN and A_REN (section "Low-power derivative (release 2.1)", "Power
budget"). That model gives 12.75 mW for release 3.0 before the pins'
own power, against the 13.42 mW measured. ``wide/memory_plan.py`` computes
both from the kit's files and writes the table of run record "Wide
derivative (release 4.0)", section "Memory comparison". The rest of the
block is release 3.0's measured 49.22 mW, not scaled down for the
workload's lower pixel rate, plus 1.5 mW for the larger die (section "Power
budget"). Sign-off's model depends on A_REN's duty, which the ratio method,
calibrated at release 3.0's duty, does not see: (a) raises A_REN in one slot
of a word, where release 3.0 raised it in every odd slot, and (b) and (c)
read on every other edge.

.. list-table:: Memory organizations
   :header-rows: 1

   * - Item
     - (a) 6 x 1024x64
     - (b) 3 x 2048x64, two rows a word
     - (c) 3 x 2048x64, two rows a macro
   * - Macro area
     - 1,583,677 um2
     - 1,474,901 um2
     - 1,474,901 um2
   * - Core at 54%, with about 0.58 mm2 of cells
     - about 4.01 mm2
     - about 3.80 mm2
     - about 3.80 mm2 (c' about 3.82)
   * - Accesses a pixel, workload (all SRAMs)
     - 1.79
     - 2.22
     - 1.79
   * - Reads of one SRAM a line
     - ceil(W/4) a stored row, one every four slots
     - W/2, one every other slot (both rows in one read)
     - 2 ceil(W/4): W + 2 for W = 2 mod 4
   * - One port carries reads, writes and read spacing in every state
     - yes: one read in every four slots, a write between; two spare edges
       a word
     - yes, with no spare edge: a read every other edge, the masked write
       on the edges between
     - no: a line with W = 2 mod 4 needs W + 2 read edges in W slots, and
       W = 0 mod 4 leaves no spare edge. (c') needs W - 2 and has two spare
       edges a line, none a word
   * - Energy a pixel, datasheet
     - 212 pJ
     - 347 pJ
     - 280 pJ
   * - SRAM power, datasheet x 0.483
     - 12.2 mW
     - 20.0 mW
     - 16.2 mW
   * - SRAM power, sign-off's model with pin power
     - 6.3 mW (A_REN in one slot of four)
     - 23.2 mW
     - 16.1 mW
   * - Planned power on the workload, with the ratio method's SRAM figure
     - about 63 mW
     - about 70 mW
     - about 67 mW; (c') about 68
   * - Read path, slow corner
     - two cycles: 7.58 x 1.05 + 0.40 + 0.28 = 8.64 ns in 14.81
     - two cycles: 9.29 x 1.05 + 0.68 = 10.43 ns in 14.81
     - as (b)
   * - BIST port
     - data, mask, read data 64 bits; address 10 bits; six SRAMs as today
     - 64 bits; address 11 bits; three SRAMs, each word two rows
     - 64 bits; address 11 bits; three SRAMs, bit 10 the row
   * - Row store, pin registers, window
     - a word of four pixels, word address x[11:2]; 64-bit pin registers
       (384 flops, 192 more); three held pixels of the write word; the
       window picks one pixel of four
     - 64-bit pin registers in three SRAMs (192 flops), one pixel of each
       row; write masks by row; the rows' pairing into words changes the
       row selects
     - two pin registers a macro and a second read register, since one
       A_DOUT serves two rows that the window needs at once; (c') adds
       192 tail flops and a read schedule for each W mod 4
   * - Risks
     - largest die; six macros of 784 um to place
     - power over the goal's 95%; a write into a word that a live row shares
     - port short of reads; (c') reads every other edge with no spare
       edge, tail registers, power within about 1 mW of 68.7 mW

The choice is (a). The rule is the smallest die among the organizations
whose planned power is within 95% of the goal, 68.7 mW, and the choice
departs from it for (c'):

- (b) plans about 70 mW, over it.
- (c) cannot carry its reads: a line whose width is 2 mod 4 holds W slots,
  and its two rows need ceil(W/4) reads each at two edges a read, W + 2
  edges, so the input would stall, which the stall goal forbids.
- (c') mends that with the last two pixels of each row in registers. It
  adds 192 tail flops and a second 64-bit read register for each macro,
  since one A_DOUT serves two rows that the window needs in the same slots,
  about 0.6 mW with their selects, so it plans about 68 mW (67.7), within
  the rule's line by about 1 mW, on a core 5% smaller than (a)'s. By the
  rule's letter (c') is the choice (design review row WD-3). It is not
  taken, for reasons outside the rule: its reads fall on every other edge
  with no spare edge in a line whose width is a multiple of four, its
  line-end schedule differs with the width mod 4, it adds a register stage
  between A_DOUT and the window in every macro, and its 1 mW of margin is
  smaller than the error of a plan made from another release's measure.
  This departure stood among the release's open items until the pricing
  from release 4.0's measure (below) closed it.
- (a) plans about 63 mW, carries every state with a spare edge in every
  word, and keeps release 3.0's schedule shape with words of four pixels.

A later change of organization needs a cause from a run.

Pricing from release 4.0's measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The choice above was made before release 4.0 was laid out. Its power check
then measured 56.85 mW on the workload, 7.51 mW of it in the six SRAMs,
where sign-off's model with pin power had planned 6.34 mW for (a).
``wide/memory_plan.py`` at commit ``a8ff146`` prices the organizations again
from that measure. Each organization's SRAM power is sign-off's model with
pin power, scaled by 7.51 / 6.34 (1.184). The rest of the block is release
4.0's measured 49.34 mW. (c') adds its 384 flops (192 tail bits and a second
64-bit read register on each macro) with their selects at the plan's 0.6 mW,
which is an estimate, not a measure.

The script counts (c')'s added cells at the kit's sizes, a scan flop and a
two-input select a bit (31,353 um2). Its core is then 3.86 mm2, 3.6% smaller
than (a)'s, where the plan above had about 3.82 mm2 and 5%.

.. list-table:: Planned power from release 4.0's measure
   :header-rows: 1

   * - Organization
     - Core (mm2)
     - Planned, ratio method and release 3.0's rest (mW)
     - SRAMs, model x 1.184 (mW)
     - Planned from release 4.0's measure (mW)
     - Within 68.68 mW
   * - (a)
     - 4.01
     - 62.9
     - 7.51
     - 56.85
     - yes
   * - (b)
     - 3.81
     - 70.7
     - 27.47
     - 76.81
     - no
   * - (c)
     - 3.81
     - 66.9
     - 19.04
     - 68.38
     - yes, but its reads do not fit
   * - (c')
     - 3.86
     - 67.5
     - 19.04
     - 68.98
     - no

(c') now plans 68.98 mW, 0.29 mW over the rule's line, so the rule's letter
picks (a), the organization that was built, and the departure is closed.
The margin is small. (c') would be within the line if its added registers
and selects cost under 0.31 mW instead of the estimated 0.6 mW. The rest of
the block is (a)'s measure on (a)'s die. At the plan's allowance of 1.5 mW
for the growth from release 3.0's core to (a)'s, (c')'s smaller core would
save about 0.15 mW, which leaves it 0.14 mW over the line at 68.83 mW. With
the plan's own method the script gives (c') 67.5 mW, where the plan above
gives 67.7 mW. That difference was not traced and changes neither verdict.
Release 4.0 is not changed.

Row store and read schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows still rotate as in release 2.1: row y into line SRAM y mod 4, previous
row y - 1 into previous-frame SRAM (y - 1) mod 2, with the turn registers of
``stream_ctrl``. Word q of a row holds pixels 4q to 4q + 3, pixel 4q + k in
bits 16k + 15 to 16k, at address q = x[11:2]. A line of width W has
ceil(W/4) words; where W = 2 mod 4 the last word holds two pixels and its
upper half is written with whatever the held registers hold, and never read
into the window.

- Reads. In slot x every SRAM that holds a row of the current or the next
  row's window reads when x + 2 is the last column of its word (x = 4q + 1
  in a full word; x = W - 3 when W = 2 mod 4). It reads the next word of the
  line, or word 0 of the next row when x + 2 = W - 1. A_REN is 1 only in
  read slots.
- Pin registers load at the last column of each word (x = 4q + 3, or
  x = W - 1), two or more edges after their read: the word that the window
  needs from the next slot on. In a short last word the read for the next
  row shares the load edge of the word before, as release 3.0's reads share
  a load edge.
- The window takes pixel x from the pin register in slot x: it selects one
  of four 16-bit pixels by x[1:0] (release 3.0: one of two by x[0]).
- Writes. The live word q of the turn row is written at the edge right
  after its last column (4q + 3, or W - 1), as release 3.0 writes its pair:
  the newest pixel from the stage-2 column register, the ones before it
  from a held register of 48 bits that loads each pixel of the word in its
  own slot. The newest pixel goes into the lane of the word's last column,
  lane 3 in a full word and lane 1 in a short one, since the window reads
  pixel x from lane x[1:0] (design review row WD-2). Enable, turn SRAM and
  address are registers, so the write keeps its row's turn across the row
  step. The write is a plain write (A_REN at 0). It never falls on a read
  edge, but it may fall between a read and its load, which a plain write
  allows since it keeps A_DOUT (design review row WD-9).
- The turn SRAM reads the old row's word q + 1 in slot 4q + 1 and writes the
  new row's word q after slot 4q + 3, so the old row is read before it is
  overwritten.
- Flush rows take no beat and write nothing. The last word of each input row
  is written at the first edge of the next row, so no write is left over at
  a frame's end, and BIST never finds one pending.
- The address register holds the read address in read slots and the write
  address at the write edge; other edges load the next read address.

Widths over 1,024 and 2,048 pixels need no new counter: ``column_x`` and the
port counters are 12 bits, and the word address is x[11:2], ten bits, so
4,094 pixels use words 0 to 1,023. Release 3.0's pair address, x[10:1],
is gone. Line SRAM accesses fall from two a pair to one a word, so A_MEN's
duty halves.

Two-cycle read and the new wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_1024x64`` replaces ``sram_1024x32`` in the copy. It keeps release
3.0's rule and assertion: the pin register loads only at an edge where a
read completes, two or more edges after it, and the assertion fires on a
load fewer than two edges after the read that it completes, and on a second
read or write-through before that load, on the functional and the BIST port
alike, with the messages "pin register loaded one cycle after its SRAM read"
and "SRAM read again before its pin register loaded". No row shares a macro
or a word with another row, so no mask assertion is needed. The multicycle
path is release 3.0's, through ``*u_sram.u_macro/A_DOUT[*]`` to the pin
registers' D pins only, in ``constraints/nr3d_wide_func.sdc``. The read then
has 2 x 7.407 - 0.28 - 0.40 - 7.58 x 1.05 = 6.17 ns of margin at the slow
corner. The functional A_BM stays all ones.

BIST
~~~~

Release 3.0's sequence and rate, on wider words:

- ``bist_din``, ``bist_bm`` and ``bist_dout`` grow to 64 bits; ``bist_addr``
  stays 10 bits, ``bist_men`` 6 and ``bist_rsel`` 3. SRAM k of ``bist_men``
  and ``bist_rsel`` is release 3.0's: 0 to 3 the line SRAMs, 4 and 5 the
  previous-frame SRAMs.
- Address a of SRAM k is its word a; bit 16j + i of the word is bit i of
  pixel 4a + j of the row stored there.
- One access every other edge, taken at t, seen by the SRAM at t + 1, in its
  pin register at t + 3 and on ``bist_dout`` at t + 4, as in release 3.0.
- The hand-over and A_BIST_EN's idle cycles are release 3.0's.

Floorplan
~~~~~~~~~

The core is sized as release 1.0's was: cells of the frozen scan netlist
with clock gates, plus the SRAMs, at 54% of the core, about 2:1 with the
long side east-west, with release 1.0's margins of about 20 um for the pins.
The estimate before the freeze: 1.584 mm2 of SRAM and about 0.58 mm2 of
cells (release 3.0's 0.553 with flops counted as scan flops, plus 192 pin
flops, 96 held bits and 96 BIST bits) give a core of about 4.01 mm2, about
2,830 x 1,415 um.

- Line SRAMs at the west, by the pixel input: two at the north edge facing
  south and two at the south edge facing north, side by side in pairs, as
  release 1.0 placed its four, with their pin registers fenced in bands
  under their pin edges. A column of four does not fit the height
  (4 x 336.46 um with channels against about 1,415 um).
- Previous-frame SRAMs south, by their stream, at the east end of the south
  edge: one at the edge facing north and one above it facing south, their
  pin edges facing across both pin bands. The ``prev_`` pins and their skid
  take the free span of the south edge between the south line pair and the
  stack, into which the bands open. A stack beside the line pair would leave
  the channel between the line pairs an exit of about 275 um and put the
  pins under a macro (design review row WD-4).
- Output logic and the output skid east, with the ``out_`` pins on the east
  edge above the stack; the register port, BIST and scan along the north
  edge.
- Halos and channels as release 1.0's, the placement density the block's.
- The global enable starts at ``stream_ctrl``, placed by the placer near the
  middle of the logic.
- Spare gates as in release 3.0: the same cluster of 10 gates with its tie
  cells on a grid over the logic, away from the SRAMs, their halos and the
  pin bands (``flow/wide.tcl`` gives the centres).

Pins
~~~~

By interface, in release 1.0's pin order, on the new edges: the pixel input
on the west edge, the filtered output on the east, the previous-frame stream
on the south, and the register port, BIST and scan on the north. The BIST
port grows by 96 pins (32 each of ``bist_din``, ``bist_bm`` and
``bist_dout``), 372 pins in all.

Power budget
~~~~~~~~~~~~

At most 72.3 mW on the workload, three frames of 2,560 x 16 (the first
without blending), against release 3.0's measured breakdown on its workload
(run record "Fast grade (release 3.0)"). The rest of the block is kept at
release 3.0's figure per cycle, although the workload moves fewer pixels a
cycle (0.88 against 0.94).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 3.0 measured (mW)
     - Release 4.0 planned (mW)
     - Arithmetic
   * - Line SRAMs
     - 9.43
     - 8.72
     - datasheet energy with the ratio method; sign-off's model gives 4.45
   * - ``u_line_buffer`` logic
     - 1.23
     - 1.40
     - twice the pin register bits at half the loads, 48 held bits
   * - Previous-frame SRAMs
     - 3.99
     - 3.48
     - as above; sign-off's model gives 1.89
   * - ``u_prev_buffer`` logic
     - 0.48
     - 0.55
     - as the line buffer
   * - ``u_filter.tap_row``
     - 9.62
     - 9.62
     - unchanged
   * - clock tree
     - 7.81
     - 8.80
     - a die about 1.5 times larger: longer trunks, about 1 mW
   * - ``u_filter.radius``
     - 6.06
     - 6.06
     - unchanged
   * - ``u_window``
     - 5.22
     - 5.30
     - one of four pixels in place of one of two
   * - ``u_filter.u_divider``
     - 2.93
     - 2.93
     - unchanged
   * - rest
     - 15.87
     - 16.40
     - repair over longer wires, wider BIST registers
   * - Total
     - 62.64
     - 63.3
     - sum of the rows

The SRAM split of release 3.0 (9.43 and 3.99 mW) divides its measured
13.42 mW by sign-off's model (8.96 and 3.78 mW). The SRAM lines carry the
higher of the two methods (12.2 mW against 6.3 mW), since A_REN's duty alone
moves sign-off's figure by about 6 mW. All figures rest on the typical
corner and are estimates.

Paths to watch
~~~~~~~~~~~~~~

- The stream ports into the skids. ``prev_*`` has 65% of 7.407 ns outside,
  2.59 ns inside, and release 3.0's least path was ``prev_tvalid`` into the
  previous-frame skid's ready (+0.944 ns). The frame start runs from the
  ``in_`` pins on the west edge through ``stream_ctrl`` to that ready at the
  ``prev_`` pins, at least 2,400 um apart on the new die against 1,594 um in
  release 3.0, about 1.2 ns more at 0.141 ns per 100 um (design review row
  WD-1). It is cut before the trial, as release 3.0's plan held in reserve:
  the previous-frame port opens from the frame start registered with the
  frame permission that it was taken with. Every other term of the skid's
  ready comes from registers, and the previous-frame push meets it only at
  its last gates, which sit beside the skid. A register on that push was
  tried and dropped: the port then took one beat past the TUSER beat while
  seeking, which the interface forbids. The previous-frame port opens a
  cycle after the frame's TUSER beat, within that stream's skid of two
  beats.
- The enable tree over a die about 1.5 times larger. Release 3.0 measured
  +1.271 ns on the stall enables at global route; the route from the output
  skid's register at the east pins to the west-most A_MEN grows from about
  2,270 to 2,870 um, about 0.85 ns, which leaves about +0.4 ns (estimate,
  design review row WD-8). The trial reports this class first.
- The SRAM pins: the write data now runs up to about 800 um across a pair of
  macros; A_MEN and A_WEN need up to 0.97 ns of setup. Hold into the macros
  at the fast corner: the 1024x64's hold on A_DIN, A_BM and their BIST pins
  is 0.052 ns longer than the 1024x32's at every table point, so release
  3.0's least hold (+0.032 ns, BIST mask into a line SRAM) would read about
  -0.02 ns, on three 64-bit buses a macro (design review row WD-7). The
  repair's hold margin into the SRAMs covers it.
- The window's 4-to-1 select between the pin register and the stage-2 column
  register.

The frame-start cut is the only one before the trial. It adds a cycle
between the TUSER beat and the frame's start; the bench measures the
latency, release 3.0's 19 cycles against the 24 allowed. A cut found needed
by the trial is given here with its latency.

Identification
~~~~~~~~~~~~~~

ID reads 0x3D4E0340: PART 0x3D4E, MAJOR 4, MINOR 0, WINDOW 3. Only the
package constants change.

Risks
~~~~~

- The read slot and load slot at a short last word (W = 2 mod 4) and at the
  line wrap; widths 8, 10, 2,050 and 4,094 are the bench's cases for them.
- Hold into the 64-bit macro pins at the fast corner.
- The 784 um macros make the west channels longer, and the pin registers of
  the pair of previous-frame SRAMs share one band.

Measured
~~~~~~~~

The trial of the RTL as frozen (``d1ed037``, with the frame-start cut of
WD-1) left every setup endpoint +0.80 ns or more at the slow corner at
detail placement and global route, so no other logic was cut (run record
"Wide derivative (release 4.0)"). The outline computed at the freeze is a
die of 2,867.04 x 1,462.86 um. On the layout of ``051d98f`` sign-off gives
setup +0.866 ns on ``prev_tvalid`` into the previous-frame skid's ready,
hold +0.042 ns on a held write pixel into a line SRAM, skew 0.236 ns within
``pix_clk``, 56.85 mW on the workload against the plan's 63.3 mW (7.51 mW in
the SRAMs, near sign-off's model's 6.3 mW rather than the ratio method's
12.2 mW), latency 19 cycles, and 53.9% utilization at the floorplan and
55.7% after layout.

Port mends (releases 3.0 and 4.0)
---------------------------------

Releases 3.0 and 4.0 apply ``fast/mend_rtl.patch`` or ``wide/mend_rtl.patch``
(the same change) after their own patches. Releases 1.0 to 2.2 do not; the
interface specification, sections "Previous-frame stream" and "SRAM BIST",
gives both behaviours.

Alignment during a discard
~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``seek`` is 1, ``stream_ctrl`` drops previous-frame beats without TUSER
(``prev_drop``) until a beat with TUSER waits (``seek_found``). A frame that
reads the previous frame (``frame_prev``) and has not yet taken its first
previous-frame beat (``expect_first``) is misaligned, ``prev_misaligned``,
when

- the first beat it takes lacks TUSER (``prev_used & expect_first &
  ~prev_tuser``), or
- the discard drops a beat (``frame_prev & expect_first & prev_drop``).

``prev_misaligned`` clears ``frame_prev``, so the frame reads the input alone,
none of its slots waits for a previous-frame beat, and it is output without
blending. It raises PREV_ERR and keeps ``seek`` at 1, so the discard goes on
for the next frame. A frame whose discard meets the beat with TUSER before
it drops one takes that beat as its first and is blended. A frame still
waits while the previous-frame port offers nothing, which the interface
allows.

BIST read data
~~~~~~~~~~~~~~

``bist_port`` carries every taken read (``sram_ren & taken``) through two
flops, ``read_taken`` and ``read_taken_wait``, beside ``read`` and
``read_wait`` of the SRAMs that the read enables, and ``dout_load`` follows
``read_taken_wait``. Every taken read therefore loads ``bist_dout`` after
edge t + 4 with the pin register that ``bist_rsel`` named at edge t, and
with 0 for ``bist_rsel`` 6 and 7, whether or not a ``bist_men`` bit is 1.

BIST data and mask registers in release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128 BIST data and mask registers (``u_bist.sram_din`` and
``u_bist.sram_bm``) of release 4.0 are double-drive flops, whose limit is
600 fF against the single-drive flop's 300 fF. Each drives a wire of a
millimetre or more to the six SRAMs. On these nets the estimate on global
routes, which the flow's repairs work from, reads well under the extraction
(0.56 to 0.92 of the flow's extraction on the nets nearest the limit, run
record "Port mends of releases 3.0 and 4.0"), so the repairs cannot be
trusted to keep a single-drive flop within its limit. The wide settings name
them (``strong_registers`` in ``flow/wide.tcl``), and the detail placement
stage sizes them before its repairs.
