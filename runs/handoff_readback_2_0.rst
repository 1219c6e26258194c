Hand-off views of release 2.0, read back
========================================

Release 2.0 is the compact derivative: release 1.1's function synthesized
and laid out from scratch in an outline of 2,088.48 x 1,043.28 um, against
release 1.1's 2,302.08 x 1,183.14 um. Its views in ``build/handoff/`` were
written by ``make handoff`` from the derivative's layout in
``build/compact``, and release 1.1's in ``build/handoff-1.1/`` by ``make
handoff-1.1`` from the ECO layout. Both were read once, as in the release 1.1
read-back (run record "Hand-off views of release 1.1, read back"), and
compared. Neither target nor any layout stage was rerun. The views are named
here by their SHA-256 rather than by a commit, since this reading did not
write them. ``runs/handoff_readback_2_0/views.sha256`` holds the full list,
written by ``sha256sum`` when the reading was done.

.. list-table:: Views read
   :header-rows: 1

   * - File
     - 2.0
     - 1.1
   * - ``nr3d.lef``
     - ``81d1710e``
     - ``7fae3d62``
   * - ``nr3d_slow.lib``
     - ``5709ac92``
     - ``d96c2656``
   * - ``nr3d_fast.lib``
     - ``df1d848c``
     - ``1883d3bf``
   * - ``nr3d.v``
     - ``2970b34f``
     - ``5135e6ba``
   * - ``nr3d.spef``
     - ``9cd843f0``
     - ``ae174772``
   * - ``nr3d_func_slow.sdc``
     - ``8867a7b7``
     - ``7ea16e73``
   * - ``nr3d_func_fast.sdc``
     - ``7edc9318``
     - ``4807e8d8``
   * - ``nr3d_shift_slow.sdc``
     - ``e0d0b576``
     - ``e2edbfc0``
   * - ``nr3d_shift_fast.sdc``
     - ``1daf1650``
     - ``e1c56d15``
   * - ``nr3d.gds``
     - ``b4259afe``
     - not read

The 1.1 LEF is the one of the 1.1 read-back (``7fae3d62``). The layout tool
read the abstract and the timing views of both releases through ``make
handoff-readback`` (see ``tools/``) with the scripts in
``runs/handoff_readback_2_0/``, and the netlists with their SPEF were read in
``sta`` as well. Read again this way, release 1.1 gave port tables equal
byte for byte to those of the 1.1 read-back, for the views and for the
netlist in both tools.

Abstract
--------

Read in the layout tool (``lef_read.tcl``), the 2.0 abstract gives:

- a BLOCK of 2,088.48 x 1,043.28 um
- 20 pins west and 20 east on Metal3, 20 south and 216 north on Metal2, the
  same pins on the same edges and layers as in 1.1
- VDD and VSS with one port each on TopMetal1, of 36 rectangles each (39
  and 40 in 1.1)
- obstructions on Metal1 to Metal5, one rectangle each over the whole outline

The outline is 213.60 um narrower and 139.86 um lower, 80.0% of 1.1's area.
``pin_moves.py`` compares the pin centres of the two abstracts, each as an
offset along its edge from the die's west edge (north and south) or south
edge (west and east). No pin changed edge or layer.

.. list-table:: Pin positions, 2.0 against 1.1 (um)
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Span in 2.0
     - Span in 1.1
     - Spread, 2.0 / 1.1
     - Largest move
   * - ``in_``
     - 20
     - west
     - 514.50 to 530.46
     - 610.26 to 626.22
     - 15.96 / 15.96
     - -95.76, every pin
   * - ``out_``
     - 20
     - east
     - 548.10 to 564.06
     - 615.30 to 631.26
     - 15.96 / 15.96
     - -67.20, every pin
   * - ``prev_``
     - 20
     - south
     - 948.96 to 967.20
     - 967.20 to 985.44
     - 18.24 / 18.24
     - -18.24, every pin
   * - ``bist_``
     - 119
     - north
     - 940.32 to 1,067.04
     - 934.56 to 1,048.80
     - 126.72 / 114.24
     - +79.68 (``bist_bm[4]``)
   * - Clocks and resets
     - 4
     - north
     - 1,110.24 to 1,117.92
     - 1,131.36 to 1,170.72
     - 7.68 / 39.36
     - -59.52 (``cfg_rst_n``)
   * - ``reg_``
     - 75
     - north
     - 1,180.32 to 1,389.60
     - 1,231.20 to 1,406.88
     - 209.28 / 175.68
     - -147.84 (``reg_rdata[20]``)
   * - ``scan_`` and ``test_mode``
     - 18
     - north
     - 1,620.96 to 1,729.44
     - 1,671.84 to 1,791.84
     - 108.48 / 120.00
     - -167.04 (``scan_in[4]``)

The largest move is 167.04 um, at ``scan_in[4]``. The west, east and south
groups moved as a whole, in the same order and at the same pitch. The north
groups were spread again inside their spans, so their pins moved by
different amounts and in both directions (``reg_`` from -147.84 to +78.72 um,
``bist_`` from -55.68 to +79.68 um). Every group lies inside the span that
the design specification gives for it (section "Compact derivative (release
2.0)", "Pins"). The ``in_`` pins are centred at y = 522.5 um, 2.7 um above
the middle of the west channel, and the ``out_`` pins at y = 556.1 um,
34.4 um above the middle of the die. Neighbouring pins stand 0.96 um apart on
Metal2 and 0.84 um on Metal3 at the least, two tracks, as in 1.1.

The block was not placed in a dummy top, nor routed to its pins. The 1.1
read-back left that out because its abstract had not changed, which does not
hold here.

Port timing, 2.0 minus 1.1
--------------------------

Each timing view is read as the cell ``u_block`` of the dummy top ``chip``,
under the hand-off SDC of its corner less the commands that name inner pins,
with the 5% derates at the top, as in the 1.1 read-back. The dummy top made
by ``dummy_top.py`` from the 2.0 netlist is the one made from 1.1's, so the
ports are the same 39 declarations. Each release is read under its own SDC.
The two releases' SDCs differ only in the measured mean clock arrival, from
which every port budget counts:

.. list-table:: Mean clock arrival in the hand-off SDCs (ns)
   :header-rows: 1

   * - Clock
     - Slow, 2.0
     - Slow, 1.1
     - Fast, 2.0
     - Fast, 1.1
   * - ``pix_clk``
     - 1.2703
     - 1.1610
     - 0.5484
     - 0.5203
   * - ``cfg_clk``
     - 0.6503
     - 0.7152
     - 0.2803
     - 0.3059

``port_groups.py`` then takes the largest difference in each group of ports,
and the worst slack of each release.

.. list-table:: Largest port slack difference, 2.0 minus 1.1 (ps)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``in_`` inputs
     - +336.7
     - -435.1
     - +136.8
     - -182.2
   * - ``in_tready``
     - +539.5
     - -541.6
     - +201.8
     - -198.6
   * - ``out_`` outputs
     - -268.2
     - +210.0
     - -96.6
     - +77.4
   * - ``out_tready``
     - -60.2
     - -56.6
     - -25.8
     - -20.0
   * - ``prev_`` inputs
     - +277.5
     - -184.9
     - +124.3
     - -60.3
   * - ``prev_tready``
     - -522.1
     - +459.1
     - -212.1
     - +190.8
   * - ``bist_`` inputs
     - +963.9
     - -451.6
     - +367.2
     - -147.8
   * - ``bist_dout``, ``bist_ready``
     - +327.6
     - -208.3
     - +145.5
     - -85.3
   * - ``reg_`` inputs
     - +360.7
     - -191.1
     - +160.2
     - -74.3
   * - ``reg_ack``, ``reg_rdata``
     - +98.1
     - -77.6
     - +41.7
     - -32.3
   * - ``scan_in``
     - -435.0
     - +366.5
     - -177.5
     - +152.8

The largest setup difference is +963.9 ps at ``bist_men[0]`` (slow, 3.473
against 2.509 ns) and +367.2 ps at the fast corner. The largest hold
difference is -541.6 ps at ``in_tready`` (slow, 0.931 against 1.473 ns) and
-198.6 ps at the fast corner. Unlike in 1.1, every group moved by tens of
picoseconds or more, because every port path was placed and routed anew. The
worst port slack is positive in both releases and higher in 2.0 for each
check and corner:

.. list-table:: Worst port slack of the views (ns)
   :header-rows: 1

   * - Check
     - Corner
     - 2.0
     - 1.1
   * - Setup
     - slow
     - +1.437 (``prev_`` inputs)
     - +1.266 (``prev_`` inputs)
   * - Hold
     - slow
     - +0.380 (``reg_`` inputs)
     - +0.326 (``scan_in``)
   * - Setup
     - fast
     - +2.316 (``prev_tready``)
     - +2.261 (``prev_`` inputs)
   * - Hold
     - fast
     - +0.129 (``bist_`` inputs)
     - +0.102 (``scan_in``)

Without derates at the top the differences are the same within 30 ps, the
largest change being at ``prev_tready`` (-492.1 against -522.1 ps of setup,
slow). ``scan_en`` and ``test_mode`` have no timing in ``func`` and are left
out, as are the resets, the clocks and ``scan_out``.

The netlists read in ``sta`` moved by the same setup figures within 6.2 ps
port by port, and by the same hold figures within 11.5 ps except at
``reg_addr``. There the netlist lost up to 42.6 ps of hold (``reg_addr[7]``,
slow) and the view 3.1 ps, since the view's hold checks at the register port
are the pessimistic ones (section "The layout tool and ``sta``").

Liberty arcs
------------

Both releases' Liberty files have the same 276 pins and 534 arcs, and no pin
changed direction. The capacitance of 266 pins changed at the slow corner
and 267 at the fast one. The largest change is at ``pix_clk``, which now
loads its driver with 0.0666 pF against 0.0302 pF (slow) and 0.0694 against
0.0330 pF (fast).

The writer chooses each table's index points from the pin's own load and
slew limits, and those moved with the layout: at each corner 1,410 tables
have other index points than in 1.1, some of them fewer. ``lib_arcs.py`` of
the 1.1 read-back compares tables point by point, so it was adapted to read
the 1.1 table at the 2.0 table's points by linear interpolation. On 1.1
against 1.0 the adapted script gives the 1.1 record's figures exactly (49 and
46 arcs moved by more than 1 ps, +369.42 ps at ``reg_req`` setup, +238.82 ps
at the ``pix_clk`` minimum period, fast). On 2.0 against 1.1 every arc has a
table value that moved by more than 1 ps.

.. list-table:: Largest change of a table value, 2.0 minus 1.1 (ps)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - Constraint (``bist_men[0]`` setup)
     - -1,016.3
     - -386.9
   * - Delay (``in_tready`` clock to output)
     - -598.7
     - -244.3
   * - Output slew (``in_tready``)
     - -12.8
     - -4.8
   * - ``pix_clk`` minimum period
     - -6.7 (8.201 ns)
     - -314.7 (3.299 ns)
   * - ``cfg_clk`` minimum period
     - -948.6 (3.559 ns)
     - -329.9 (1.757 ns)
   * - ``pix_clk`` maximum clock tree path
     - +85.2
     - +12.0
   * - ``pix_clk`` minimum clock tree path
     - +37.9
     - +5.7

The largest constraint and delay changes are at the ports of the largest
slack changes above. The ``pix_clk`` clock tree paths of the view run from
0.928 to 1.761 ns (slow, rising) against 0.890 to 1.684 ns in 1.1. The ``pix_clk``
minimum period of 8.201 ns (slow) stays under the 9.26 ns period.

Netlist, SPEF and constraints
-----------------------------

``sta`` read the 2.0 netlist, its SPEF and each of the four hand-off SDCs with
``port_slack.tcl``, as the layout tool had done. No constraint matched
nothing. The only warning was that of 1.1, ``There are 2 input ports missing
set_input_delay`` (``cfg_rst_n``, ``pix_rst_n``), and no slew, capacitance or
fanout limit was violated.

.. list-table:: Worst slack in ``sta`` (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 2.0
     - 1.1
   * - ``func`` setup
     - slow
     - +1.059
     - +1.053
   * - ``func`` setup
     - fast
     - +2.323
     - +2.261
   * - ``func`` hold
     - slow
     - +0.167
     - +0.175
   * - ``func`` hold
     - fast
     - +0.058
     - +0.057
   * - ``shift`` setup
     - slow
     - +7.240
     - +8.332
   * - ``shift`` setup
     - fast
     - +8.441
     - +8.885

The worst ``func`` setup path at the slow corner ends at the read data
register of a previous-frame SRAM
(``u_prev_buffer.u_cascade.g_row[1].u_sram.dout[17]``), and the worst hold
path at the fast corner at a BIST pin of the line-buffer SRAM of row 1
(``u_line_buffer.g_row[1].u_sram.u_macro/A_BIST_ADDR[1]``). The ``shift`` setup figure is the max-delay bound into
the parameter set (``u_config.u_param_sync.params[129]``), whose slack fell
from 8.33 to 7.24 ns. The clock groups of ``shift`` have 21.67 ns of setup
slack or more. In ``shift`` the largest port changes are at ``scan_in[1]``,
-440.1 ps of setup and +370.3 ps of hold at the slow corner, and at
``scan_out``, -356.9 and +323.7 ps. ``scan_en`` and ``test_mode`` are held by
case analysis in both modes and their port slack is left out.

Against these netlist figures the 2.0 views agree as the 1.1 views did. The
largest view minus netlist difference is -9.2 ps of setup (``out_tlast``) and
-37.5 ps of hold (``reg_addr[0]``) at the slow corner, and -6.7 and -17.4 ps
at the fast corner. The 1.1 views gave -5.7, -43.5, -4.0 and -19.6 ps.

The layout tool and ``sta``
---------------------------

On the 2.0 timing views the layout tool and ``sta`` gave the same slack at
every port within 0.01 ps, at both corners, with and without derates. On the
netlist with its SPEF the layout tool gave less hold slack than ``sta`` at
the register port, by up to 33.9 ps at the slow corner (``reg_addr[0]``) and
14.6 ps at the fast one (``reg_addr[1]``), in all four sessions. Setup agreed
within 2.2 ps. This is the pattern of the 1.1 read-back, whose cause is the
layout tool timing the inputs of a gate that carry one signal as switching
together (``tools/README.rst``). The delay report of that gate was not repeated
for 2.0. The netlist figures of this note are ``sta``'s.

GDS against the abstract
------------------------

``gds_lef.py`` of the 1.0 read-back reported 0 faults on the 2.0 GDS and LEF:

- the top cell is ``nr3d``, and its boundary and bounding box are both
  (0, 0; 2,088.48, 1,043.28), the LEF outline
- all 348 pin rectangles of the 278 pins are covered by GDS pin shapes on
  their layer, each pin with its label inside
- the 6,841 TopMetal1 shapes all lie inside the 72 supply rectangles
- TopMetal2 (134/0) and TopVia2 (133/0) are not in the file

The hand-off's layer report lists the same 33 layers as 1.1's.

Running the scripts
-------------------

``lef_read.tcl`` of the 1.1 read-back now also prints each pin's edge,
offset and layer and the number of supply rectangles. ``lib_arcs.py``
interpolates where index points differ. ``port_slack.tcl`` is the 1.1 script
(``runs/handoff_readback_1_1/``), which ``make handoff-readback`` runs by
default. ``pin_moves.py`` and ``port_groups.py`` are new. The dummy top,
``compare.py`` and ``gds_lef.py`` are those of the 1.0 read-back::

  $PYTHON_EXE runs/handoff_readback/dummy_top.py build/handoff/nr3d.v build/readback/2.0/chip.v
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_0 READBACK_HANDOFF=build/handoff \
    READBACK_OUT=build/readback/2.0 READBACK_TOP=build/readback/2.0/chip.v
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_0 READBACK_HANDOFF=build/handoff-1.1 \
    READBACK_OUT=build/h10-readback/1.1 READBACK_TOP=build/h10-readback/chip_1.1.v
  python3 runs/handoff_readback_2_0/pin_moves.py build/readback/2.0/logs/lef.log \
    build/h10-readback/1.1/logs/lef.log
  python3 runs/handoff_readback_2_0/port_groups.py build/readback/2.0/view_derates1_slow.txt \
    build/h10-readback/1.1/view_derates1_slow.txt
  python3 runs/handoff_readback_2_0/lib_arcs.py build/handoff/nr3d_slow.lib build/handoff-1.1/nr3d_slow.lib
  HANDOFF_DIR=build/handoff READBACK_VIEW=netlist READBACK_CORNER=slow \
    READBACK_SDC=build/handoff/nr3d_func_slow.sdc READBACK_TABLE=build/h10-readback/sta/2.0/netlist_func_slow.txt \
    sta -no_init -no_splash -exit runs/handoff_readback_1_1/port_slack.tcl
  python3 runs/handoff_readback_2_0/port_groups.py build/h10-readback/sta/2.0/netlist_func_slow.txt \
    build/h10-readback/sta/1.1/netlist_func_slow.txt scan_en test_mode
  $PYTHON_EXE runs/handoff_readback/gds_lef.py build/handoff/nr3d.gds build/handoff/nr3d.lef \
    $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

Each ``make handoff-readback`` took about 4 s with four threads, four
``sta`` netlist sessions side by side about 18 s, and ``gds_lef.py`` about
2 s.

What was not done
-----------------

- No dummy top was placed and routed against the 2.0 abstract, and no DRC or
  LVS of the GDS inside a chip was run.
- The 1.1 GDS was not read again. Its layer report was compared only.
- The cause of the layout tool's lower netlist hold at ``reg_addr`` was not
  shown again for 2.0 by a delay report.
- The views are of mode ``func`` only, as in 1.0 and 1.1, and no typical
  corner was read.
- Sign-off was not run, and the project's skew check on the derivative was
  not read.
