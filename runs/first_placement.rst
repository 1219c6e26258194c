First placement of the full RTL
===============================

This run took the full RTL at the planned width of 5 from synthesis through
detailed placement (``make place``) and decided the outline, the SRAM and pin
placement and the placement steps. The RTL was that of commit ``3763e23``
with the working tree's edits to the filter units, and the constraints were
``constraints/nr3d_func.sdc``.

Outline
-------

The core is sized from the netlist at 54% utilization, with every flop
counted as its scan twin, since the flops are swapped after the floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells incl. clock gates (5,287 flops as scan flops)
     - 40,969 cells, 679,803 um2
   * - SRAMs
     - 6 x 416.64 x 336.46 um = 841,096 um2
   * - Core area
     - (679,803 + 841,096) / 0.54 = 2,816,480 um2
   * - Core, 2:1, rounded up to rows (3.78 um) and sites (0.48 um)
     - 2,373.12 x 1,186.92 um (54.00%)
   * - Die, core margins of 20.16 um (42 sites) and 22.68 um (6 rows)
     - 2,413.44 x 1,232.28 um

The plan's estimate was a core of about 2,360 x 1,180 um. The margins leave
room for the 14 um supply ring and put the core on the tracks of Metal1 to
Metal5 (0.48 um across, 0.42 um up).

SRAMs and bands
---------------

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Lower left (um)
     - Orientation
   * - line buffer 0
     - ``u_line_buffer.g_row[0]``
     - 20.16, 869.40
     - R0, pins south
   * - line buffer 1
     - ``u_line_buffer.g_row[1]``
     - 477.12, 869.40
     - R0, pins south
   * - line buffer 2
     - ``u_line_buffer.g_row[2]``
     - 477.12, 22.68
     - MX, pins north
   * - line buffer 3
     - ``u_line_buffer.g_row[3]``
     - 20.16, 22.68
     - MX, pins north
   * - previous frame 0
     - ``u_prev_buffer.u_cascade.g_row[0]``
     - 1,206.72, 22.68
     - MX, pins north
   * - previous frame 1
     - ``u_prev_buffer.u_cascade.g_row[1]``
     - 1,663.68, 22.68
     - MX, pins north

The cascade runs around the west block, 0 and 1 side by side at the north
edge and 2 and 3 at the south edge, so only the link from 1 to 2 crosses the
channel. The register of each link is the pin register of the SRAM that it
reads, so the crossing falls on the write side. The channel between the west
SRAMs is 510 um high, 427 um between the pin bands. Each SRAM's I/O registers (32 to 40 of
them) are fenced into an exclusive band 41.58 um (11 rows) deep at its pin
edge, and blockages keep other logic 40 um away on the other sides and around
the band's ends. Repair buffers that join a band's group are taken out of it
before each legalization.

Timing at placement
-------------------

Slow corner, ideal clocks, 5% derates and 0.28 ns setup uncertainty from the
SDC, wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
     - Area (um2)
   * - ``repair_design`` only (``3763e23``)
     - -0.329
     - -0.797
     - ``u_prev_skid.in_ready`` from ``prev_tvalid``
     - 1,550,075
   * - and ``repair_timing -setup`` (``2147918``)
     - +0.547
     - 0
     - ``u_stream_ctrl.prev_port_last`` from ``prev_tvalid``
     - 1,551,189

Before setup repair, the ``prev_tvalid`` path lost 0.42 ns in the unsized
input buffer on a 74 fF wire and 1.30 ns in an ``o21ai_1`` driving 109 fF.
Sizing and buffering on the legal placement cured it. The worst
register-to-register path had +0.80 ns before the repair, and the SRAM read
paths into the pin registers +0.84 ns. Hold at the fast corner reads
-0.56 ns with ideal clocks and is left to the repair after the clock tree.

Checks
------

- The floorplan and scan target check passes on ``build/flow/placed.def``.
- ``signoff run --early`` on the same DEF: 4 passed (lock, constrained,
  exceptions, sdc), placement not applicable, in about a minute.
- Scan chains of 708 or 709 flops on ``pix_clk`` and 328 on ``cfg_clk``.
- The stitched netlist is equivalent to the RTL (``make equiv``), in about a
  minute.
- Not checked yet: the clock tree, hold, global and detailed routing, IR drop.

The whole flow from RTL to the placed database took about 40 s of wall time
on 8 threads. Two runs from the same inputs gave the same database, byte for
byte.
