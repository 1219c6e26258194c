Hand-off views, read back once
==============================

``make handoff`` writes the chip team's views from the finished layout in
``build/flow`` without rerunning any layout stage. It ran at commit
``8e90ba8`` as ``make handoff HANDOFF_DIR=build/handoff-dev FLOW_THREADS=4``
(29 s), and then every view was read once the way the chip's flow would,
with the open layout tool, its timer and the GDS tool's Python module
(``tools/README.rst``). The scripts are in ``runs/handoff_readback/``.

What the target writes
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``nr3d.gds``
     - The flow's GDS, refused if it holds TopMetal2, TopVia2 or fill
   * - ``nr3d.lef``
     - Abstract: outline, pins as built, Metal1 to Metal5 blocked, supply
       pins on TopMetal1, nothing on TopMetal1 but the pins
   * - ``nr3d_slow.lib``, ``nr3d_fast.lib``
     - Timing views of mode ``func``, one session a corner, written without
       the input drivers
   * - ``nr3d.v``, ``nr3d.spef``
     - Final netlist and its extracted parasitics
   * - ``nr3d_func_slow.sdc`` and three more
     - Constraints of each mode for each corner, with no script sourced
   * - ``reports/``
     - Clock insertion delay per corner, GDS layers, the abstract as written
   * - ``logs/``
     - One log per session

Each hand-off SDC is the project's SDC of its mode with three changes.
Sign-off's port budget script is no longer sourced, the clocks are always
propagated, and every port delay counts from the mean clock arrival at the port registers, which the
stage measures in a session of that corner and writes as a number (for
example ``set pix_clk_arrival 1.1606`` at the slow corner). It is added to
input delays and taken from output delays. Since the mean differs between
corners by more than half a nanosecond, each corner has its own file. The
first line says that the hand-off stage wrote it.

Every check of the stage fails on a bad input, each tried once:

- A GDS with one shape on TopMetal2, TopVia2, Metal3 fill or Activ fill
  (``bad_gds.py``) stops the GDS check with, for example, ``the GDS has
  shapes on TopMetal2.drawing (134/0, 1 shapes)``. A clean one passes.
- The finished layout with one TopMetal2 obstruction (``bad_abstract.tcl``)
  stops the abstract check with ``the abstract blocks ... {LAYER TopMetal2},
  not Metal1 to Metal5``.
- An SDC with a port budget that has neither ``-max`` nor ``-min``, and one
  with a comment that names ``/opt/signoff``, stop the SDC writer with ``a
  port budget without -max or -min`` and ``the hand-off constraints name a
  path of this machine``.

The GDS layer report lists 33 layers, none of them TopMetal2, TopVia2 or a
fill layer.

Abstract in the layout tool
---------------------------

``lef_place.tcl`` reads the kit's technology and cell LEFs and the block's
LEF in the open layout tool, instantiates the block in a dummy top (``chip``, written by
``dummy_top.py`` from the netlist's ports) on a 2,700 x 1,600 um die, and
places it as a firm macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
   * - West
     - 20
     - Metal3
     - ``in_``
   * - East
     - 20
     - Metal3
     - ``out_``, from y = 615.2 to 631.2 um of 1,183.1
   * - South
     - 20
     - Metal2
     - ``prev_``
   * - North
     - 216
     - Metal2
     - ``bist_`` 119, ``reg_`` 75, ``scan_`` 17, clocks, resets, ``test_mode``

The master is a BLOCK of 2,302.08 x 1,183.14 um, and VDD and VSS each have one
port on TopMetal1. A chip grid of TopMetal2 straps (10 um wide, 300 um pitch)
with only ``add_pdn_connect`` joined them with 156 VDD and 160 VSS via stacks.
Every one of the 276 signal pins then got a wire from a top-level pin in
global and detailed routing, with 0 violations.

Warnings seen:

- ``[WARNING ORD-2011] LEF master nr3d has no liberty cell.``, expected in a
  session without timing.
- ``[WARNING IFP-0028] Core area lower left (20.000, 20.000) snapped to
  (20.160, 22.680).`` and ``[WARNING GRT-0300] Timing is not available``,
  both from the dummy top.
- ``[WARNING DRT-0349] LEF58_ENCLOSURE with no CUTCLASS is not supported``,
  ten times, from the kit's technology LEF.
- At a first try with the block at (200, 200) um, ``[WARNING DRT-0419] No
  routing tracks pass through the center of Term u_block/...`` for every
  pin. At (201.6, 201.6) um, a multiple of both track pitches (0.48 um in x,
  0.42 um in y), there were none. The chip should place the block on that
  grid.

GDS against the abstract
------------------------

``gds_lef.py`` reads the GDS with the kit's layer map and compares it with
the LEF.

- The GDS boundary (189/4) is exactly the LEF outline, and no shape lies
  outside it.
- All 355 pin rectangles of the LEF (278 pins) are covered by GDS pin shapes
  on the same layer, and each pin has its label inside one of them.
- The 9,303 TopMetal1 shapes of the GDS all lie inside the 79 supply
  rectangles of the LEF, so leaving TopMetal1 unblocked in the LEF hides
  nothing.
- TopMetal2 and TopVia2 hold no shapes.

It reported 0 faults. With one pin of the LEF moved by 2 um it reported
``in_tvalid: LEF pin [2.0, 626.12, 2.72, 626.32] on Metal3 has no GDS pin
shape`` and exited 1.

Constraints with the netlist
----------------------------

``port_slack.tcl`` reads the kit's Liberty of one corner, the hand-off
netlist, SDC and SPEF in ``sta``, runs ``check_setup -verbose``, and writes
the setup and hold slack of every port. All four hand-off SDCs were read so.
No constraint matched nothing. The only warning, in every session, was::

  Warning: There are 2 input ports missing set_input_delay.
    cfg_rst_n
    pix_rst_n

The resets have a ``set_max_delay -ignore_clock_latency`` bound and no input
delay in the project's SDCs too, which is how sign-off wants asynchronous
inputs bounded. Worst slack in ``func``: setup +1.053 ns at slow, hold +0.175
ns at slow and +0.057 ns at fast. In ``shift``: setup +8.341 ns at slow.

Read the same way, the project's own SDC gives every port a different slack
from the hand-off SDC by a constant for each clock and corner.

.. list-table:: Hand-off SDC against the project's SDC, slack difference at the ports
   :header-rows: 1

   * - Corner
     - Clock
     - Inputs, setup / hold (ps)
     - Outputs, setup / hold (ps)
   * - slow
     - ``pix_clk``
     - +75 / +111
     - -75 / -111
   * - slow
     - ``cfg_clk``
     - +66 / +61
     - -66 / -61
   * - fast
     - ``pix_clk``
     - +37 / +56
     - -37 / -56
   * - fast
     - ``cfg_clk``
     - +32 / +26
     - -32 / -26

The project's SDC counts each budget from one reference register's clock
arrival, late or early with the 5% derate and less the common path credit,
which no single number can stand for. The hand-off SDC counts from the plain
mean. Because of this, a chip that meets the hand-off SDC hands its data to
the block up to 111 ps earlier than sign-off assumed, and the block timed
alone with it shows up to that much more slack at its ports than sign-off
did.

Timing views against the block's own timing
-------------------------------------------

``port_slack.tcl`` also reads each timing view as the cell ``u_block`` of the
dummy top, with the kit's cell library for the driver, under the hand-off
SDC of its corner less the commands that name inner pins. ``compare.py``
then subtracts, port by port, the slack of the netlist session above. The
views read without a warning. The dummy top warned of the resets as above
and of ten unconstrained endpoints: ``scan_out[0]`` to ``scan_out[7]``, which
are held low in ``func`` and have no arc in the view, and the view's reset
pins ``u_block/cfg_rst_n`` and ``u_block/pix_rst_n``, which have no check.

The view's input checks already hold the derates and its output arcs do not.
With the SDC's 5% derates applied at the dummy top, as a chip's timing would,
the views follow the netlist closely.

.. list-table:: View minus netlist, derates at the dummy top (ps)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``in_``
     - +2.3
     - -10.1
     - +1.6
     - -3.4
   * - ``out_tdata``, ``out_tvalid``, ``out_tuser``, ``out_tlast``
     - -3.1
     - +2.1
     - -1.9
     - +1.3
   * - ``out_tready``
     - +2.0
     - -2.9
     - +1.1
     - -1.6
   * - ``prev_`` inputs
     - +2.3
     - -10.3
     - +1.3
     - -3.4
   * - ``in_tready``, ``prev_tready``
     - -3.8
     - +2.5
     - -1.9
     - +1.2
   * - ``reg_`` inputs
     - +4.1
     - -43.4
     - +3.0
     - -19.6
   * - ``reg_ack``, ``reg_rdata``
     - -5.7
     - +4.1
     - -4.0
     - +2.8
   * - ``bist_`` inputs
     - +2.3
     - -2.6
     - +1.2
     - -1.5
   * - ``bist_dout``, ``bist_ready``
     - -3.6
     - +2.7
     - -1.8
     - +1.2
   * - ``scan_in``
     - +3.4
     - -3.8
     - +2.8
     - -3.4

Each figure is the largest difference in its group. The largest setup
difference is -5.7 ps (slow, ``reg_rdata[2]``) and the largest hold difference
is -43.4 ps (slow, ``reg_addr[4]``), where the view is the more pessimistic.
Without derates at the dummy top, the outputs read up to 144 ps (slow) and
61 ps (fast) better in the view than in the netlist, which is the 5% of the
clock-to-output. The fast view carries its own clock-to-output, for example
0.878 ns against 2.034 ns at the slow corner for ``out_tvalid`` at the
smallest load, so hold at the chip is not hidden by the slow one.

Clock insertion delay
---------------------

At the commit of this reading the stage also reported the rising-edge
arrival at every register and SRAM clock pin for each corner, from its own
session. That report was later dropped, since ``make check-skew`` measures the
insertion delay on the same layout and the integration notes quote it; the
figures below stay as read. It counts from the block's clock
port with no driver outside, as the views do, with the 5% derates. The
minimum is the earliest early arrival, the maximum the latest late one, and
the mean that of each pin's midpoint.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - Slow min / mean / max (ns)
     - Fast min / mean / max (ns)
   * - ``pix_clk``
     - registers
     - 4,289
     - 0.940 / 1.085 / 1.250
     - 0.424 / 0.492 / 0.571
   * - ``pix_clk``
     - SRAMs
     - 6
     - 0.845 / 0.965 / 1.071
     - 0.388 / 0.442 / 0.501
   * - ``cfg_clk``
     - registers
     - 324
     - 0.534 / 0.601 / 0.658
     - 0.227 / 0.265 / 0.293

The hand-off SDCs count from a mean taken with the SDC's sg13g2_buf_4 on the
clock ports, so their means are slightly larger: 1.161 and 0.715 ns at the
slow corner and 0.520 and 0.306 ns at the fast one, for ``pix_clk`` and
``cfg_clk``.

Warnings of the hand-off stage
------------------------------

Both corner sessions of the layout tool warn once that its timing model
writer leaves out path exceptions with ``-through`` or ``-to``. Those of the block's
SDC lead to inner synchronizer pins and touch no port path. The model also
has no check on the reset ports, as the dummy top showed, so the chip must
apply the bound of the hand-off SDC (one pixel period from ``pix_rst_n`` and
``cfg_rst_n``) itself. The SDC sessions warned of nothing.

Running the scripts
-------------------

Each script reads its folders from the environment (``HANDOFF_DIR``,
``READBACK_DIR``, and for ``port_slack.tcl`` also ``READBACK_CORNER``,
``READBACK_VIEW`` of ``netlist`` or ``liberty``, ``READBACK_SDC`` and,
for derates at the dummy top, ``READBACK_DERATES=1``). They ran in this
order: ``dummy_top.py`` on the hand-off netlist, ``lef_place.tcl`` in the
open layout tool, ``gds_lef.py`` on the GDS, the LEF and the kit's layer
map, ``port_slack.tcl`` in the timer, and ``compare.py`` on the view's and
the netlist's tables. The command lines are in ``tools/README.rst``,
section "Hand-off read-back".

A netlist session took 26 s, a view session under a second.

What was not done
-----------------

- The target ran only with ``HANDOFF_DIR=build/handoff-dev`` and four
  threads, not the release's plain ``make handoff``. Its GDS check was tried
  on bad inputs by itself, not through make.
- The views are of mode ``func`` only. The kit's fast SRAM view is at -55 C,
  the cells' at -40 C, and both fast files use them so.
- TopMetal1 between the supply straps is neither pin nor obstruction in the
  LEF. Nothing of the block is there, so a chip wire on it would be legal,
  but the chip should keep TopMetal1 for the block's grid.
- No DRC or LVS of the GDS inside a chip, no flat timing of the netlist with
  ``read_spef -path`` under a real top, and no typical-corner view.
