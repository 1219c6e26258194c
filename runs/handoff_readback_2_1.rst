Hand-off views of release 2.1, read back
========================================

Release 2.1 is the low-power derivative of release 2.0 and must replace it
in place: the same die and core, the same ports, and every pin with the same
shape, layer, edge and order. Its views in ``build/handoff/`` were written by
``make handoff`` from the derivative's layout in ``build/lowpower``, and
release 2.0's in ``build/handoff-2.0/`` by ``make handoff-2.0`` from
``build/compact``. Both were read once and compared, as in the 2.0
read-back (run record "Hand-off views of release 2.0, read back"). Neither
target nor any layout stage was rerun. The views are named by their SHA-256,
and ``runs/handoff_readback_2_1/views.sha256`` holds the full list, written by
``sha256sum`` when the reading was done.

.. list-table:: Views read
   :header-rows: 1

   * - File
     - 2.1
     - 2.0
   * - ``nr3d.lef``
     - ``48223180``
     - ``81d1710e``
   * - ``nr3d_slow.lib``
     - ``128d0157``
     - ``5709ac92``
   * - ``nr3d_fast.lib``
     - ``c7f15f85``
     - ``df1d848c``
   * - ``nr3d.v``
     - ``6c9f484c``
     - ``2970b34f``
   * - ``nr3d.spef``
     - ``1581278f``
     - ``9cd843f0``
   * - ``nr3d_func_slow.sdc``
     - ``3b13e4a5``
     - ``8867a7b7``
   * - ``nr3d_func_fast.sdc``
     - ``c510fca9``
     - ``7edc9318``
   * - ``nr3d_shift_slow.sdc``
     - ``5eefc08f``
     - ``e0d0b576``
   * - ``nr3d_shift_fast.sdc``
     - ``8261eeda``
     - ``1daf1650``
   * - ``nr3d.gds``
     - ``c41add76``
     - ``38054e52``

The 2.0 LEF, Liberty files, netlist, SPEF and SDCs are the files of the 2.0
read-back, byte for byte. Read again with the scripts of this note, they gave
port tables equal byte for byte to those of the 2.0 read-back, in the layout
tool and in ``sta``. The 2.0 GDS has another hash than in the 2.0 read-back
(``38054e52`` against ``b4259afe``). It was written again by ``make
handoff-2.0``, and a GDS carries its write time in its header. The earlier
file is gone, so the rest of it was not compared.

Abstract
--------

The layout tool read each abstract with ``lef_read.tcl``, which now also
prints every pin's direction, use and rectangles in the order the database
holds them, the outline's origin and symmetry, and each obstruction's
rectangle. ``lef_compare.py`` compares two such logs and the LEF text behind
them, and exits with 1 on any difference of outline, pins or obstructions.
It gave 0 faults:

.. list-table:: Abstract, 2.1 against 2.0
   :header-rows: 1

   * - Item
     - 2.1
     - Same as 2.0
   * - Outline
     - BLOCK, 2,088.48 x 1,043.28 um, origin (0, 0), no symmetry
     - yes
   * - Signal pins
     - 276, of which 181 INPUT and 95 OUTPUT, all USE SIGNAL
     - yes, same names
   * - North edge
     - 216 pins on Metal2
     - yes, same order
   * - South edge
     - 20 pins on Metal2
     - yes, same order
   * - West edge
     - 20 pins on Metal3
     - yes, same order
   * - East edge
     - 20 pins on Metal3
     - yes, same order
   * - Pin rectangles
     - 276, one a pin
     - yes, every rectangle
   * - Supply pins
     - VDD and VSS, INOUT, one port each of 36 TopMetal1 rectangles
     - yes, every rectangle
   * - Obstructions
     - Metal1 to Metal5, one rectangle each over the whole outline
     - yes
   * - Order of pins, in the file and in the database
     - signal pins by name, then VDD and VSS
     - yes
   * - LEF text outside ANTENNA statements
     - 2,319 lines
     - yes, every line
   * - ANTENNA statements
     - 2,029 (1,990 in 2.0)
     - no, 237 of 278 pins differ

``pin_moves.py`` of the 2.0 read-back finds no pin on another edge and a
largest move of 0.00 um in every group. The antenna figures of the pins
changed with the routing behind them. The largest gate area is at
``cfg_clk`` (2.2464 against 1.5210 um²), and the largest area ratio is
124.0 at ``pix_clk`` against 98.7 at ``bist_bm[5]`` in 2.0. The chip's own
antenna check must therefore read the 2.1 abstract. The figures are reported
here and not judged.

To show that the comparison fails on a bad abstract, a copy of the 2.1 LEF
moved ``bist_addr[0]`` by 0.96 um and made ``reg_ack`` an input. It gave 4
faults and exit status 1: the rectangle and the offset of ``bist_addr[0]``,
the direction of ``reg_ack``, and 2 LEF lines. A missing or truncated log
stops it with exit status 1 as well.

Liberty ports
-------------

``lib_arcs.py`` now also prints the largest capacitance change of each port
group and each clock's minimum period, and exits with 1 when a pin or an arc
is in one view only or a pin changed direction. Both corners gave 0 of these.
Both releases have the same 276 pins (181 inputs and 95 outputs), the same
buses and bus types and the same 534 arcs. The capacitance of 240 pins changed
at the slow corner and 245 at the fast one:

.. list-table:: Largest pin capacitance change, 2.1 minus 2.0 (fF)
   :header-rows: 1

   * - Pin
     - Slow
     - Fast
     - Slow, 2.1 / 2.0 (pF)
   * - ``pix_clk``
     - -8.3
     - -9.7
     - 0.0583 / 0.0666
   * - ``prev_tvalid``
     - -7.7
     - -8.7
     - 0.0052 / 0.0129
   * - ``bist_addr[4]``
     - -4.9
     - -5.0
     - 0.0047 / 0.0096
   * - ``out_tdata[2]``, ``out_tlast``
     - -4.1, +4.1
     - -4.1, +4.1
     - 0.0035 / 0.0076, 0.0086 / 0.0045
   * - ``cfg_clk``
     - +1.0
     - +2.4
     - 0.0523 / 0.0513

No other pin changed by more than 3.8 fF. The ``max_capacitance`` of every
pin is the same, and the ``max_transition`` of 129 pins moved by at most
3.7 ps.

Port timing, 2.1 minus 2.0
--------------------------

Each timing view was read as the cell ``u_block`` of the dummy top ``chip`` of
the 2.0 read-back (``build/readback/2.0/chip.v``), under the hand-off SDC of
its corner less the commands that name inner pins, with the 5% derates at the
top. ``dummy_top.py`` makes the same top from the 2.1 netlist, byte for byte.
Each release is read under its own SDC, and the two differ only in the
measured mean clock arrival:

.. list-table:: Mean clock arrival in the hand-off SDCs (ns)
   :header-rows: 1

   * - Clock
     - Slow, 2.1
     - Slow, 2.0
     - Fast, 2.1
     - Fast, 2.0
   * - ``pix_clk``
     - 1.3128
     - 1.2703
     - 0.5590
     - 0.5484
   * - ``cfg_clk``
     - 0.7007
     - 0.6503
     - 0.2976
     - 0.2803

``port_groups.py`` of the 2.0 read-back takes the largest difference in each
group of ports, with the port at which it occurs.

.. list-table:: Largest port slack difference, 2.1 minus 2.0 (ps)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``bist_`` inputs
     - -1,021.5 (``bist_en``)
     - +330.0 (``bist_men[0]``)
     - -386.7 (``bist_en``)
     - -120.5 (``bist_din[0]``)
   * - ``bist_dout``, ``bist_ready``
     - -418.2 (``bist_dout[17]``)
     - +325.0 (``bist_dout[17]``)
     - -176.2 (``bist_dout[17]``)
     - +141.4 (``bist_dout[17]``)
   * - ``in_`` inputs
     - -232.2 (``in_tuser``)
     - +121.1 (``in_tvalid``)
     - -88.6 (``in_tuser``)
     - +49.4 (``in_tvalid``)
   * - ``in_tready``
     - +14.7
     - -9.7
     - +11.5
     - -9.1
   * - ``out_`` outputs
     - +472.2 (``out_tvalid``)
     - -371.9 (``out_tvalid``)
     - +166.8 (``out_tvalid``)
     - -125.3 (``out_tvalid``)
   * - ``out_tready``
     - -8.1
     - +41.8
     - +5.8
     - +9.9
   * - ``prev_`` inputs
     - -238.0 (``prev_tuser``)
     - +258.3 (``prev_tvalid``)
     - -69.9 (``prev_tuser``)
     - +91.9 (``prev_tvalid``)
   * - ``prev_tready``
     - +145.9
     - -163.9
     - +57.4
     - -64.9
   * - ``reg_`` inputs
     - -650.2 (``reg_addr[5]``)
     - +277.2 (``reg_req``)
     - -253.1 (``reg_addr[5]``)
     - +92.9 (``reg_req``)
   * - ``reg_ack``, ``reg_rdata``
     - +148.2 (``reg_ack``)
     - -133.8 (``reg_ack``)
     - +52.5 (``reg_rdata[14]``)
     - -49.2 (``reg_rdata[14]``)
   * - ``scan_in``
     - +303.1 (``scan_in[4]``)
     - +228.6 (``scan_in[7]``)
     - +126.1 (``scan_in[4]``)
     - -85.1 (``scan_in[4]``)

The largest setup difference is at ``bist_en``, whose setup check against
``pix_clk`` lost 1,021.5 ps at the slow corner (1.703 against 2.725 ns) and
386.7 ps at the fast one. The largest hold difference at the slow corner is at
the ``out_tvalid`` clock-to-output arc (0.564 against 0.936 ns), whose delay
got shorter, so it gained 472.2 ps of setup as well. At the fast corner the
largest hold difference is +141.4 ps at ``bist_dout[17]`` (0.469 against
0.328 ns). The worst port slack is positive in both releases, and lower in
2.1 for each check and corner:

.. list-table:: Worst port slack of the views (ns)
   :header-rows: 1

   * - Check
     - Corner
     - 2.1
     - 2.0
   * - Setup
     - slow
     - +1.324 (``prev_`` inputs)
     - +1.437 (``prev_`` inputs)
   * - Hold
     - slow
     - +0.345 (``scan_in``)
     - +0.380 (``reg_`` inputs)
   * - Setup
     - fast
     - +2.298 (``prev_`` inputs)
     - +2.316 (``prev_tready``)
   * - Hold
     - fast
     - +0.111 (``scan_in``)
     - +0.129 (``bist_`` inputs)

Without derates at the top the differences are the same within 22 ps, the
largest change being at ``bist_dout[17]`` (-396.3 against -418.2 ps of setup,
slow). ``scan_en`` and ``test_mode`` have no timing in ``func`` and are left
out, as are the resets, the clocks and ``scan_out``.

Liberty arcs
------------

At each corner 1,410 tables have other index points than in 2.0, and
``lib_arcs.py`` reads the 2.0 table at the 2.1 table's points. Every one of
the 534 arcs has a table value that moved by more than 1 ps. The changes below
are the largest over all index points of a table, up to the pin's slew and
load limits, so they exceed the slack changes above, which are taken at the
SDC's slews and loads.

.. list-table:: Largest change of a table value, 2.1 minus 2.0 (ps)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - Setup constraint
     - +1,030.3 (``bist_en``, rise)
     - +419.4 (``bist_en``, rise)
   * - Hold constraint
     - -718.5 (``bist_men[0]``, rise)
     - +356.3 (``bist_bm[7]``, fall)
   * - Clock to output
     - +491.5 (``bist_dout[17]``, rise)
     - +209.6 (``bist_dout[17]``, rise)
   * - Output slew
     - -27.2 (``out_tvalid``, rise)
     - -9.8 (``out_tvalid``, rise)
   * - ``pix_clk`` minimum period
     - -4.7 (8.196 ns)
     - +186.2 (3.485 ns)
   * - ``cfg_clk`` minimum period
     - +1,928.0 (5.487 ns)
     - +715.2 (2.472 ns)
   * - ``pix_clk`` maximum clock tree path
     - +49.5
     - +17.6
   * - ``pix_clk`` minimum clock tree path
     - +94.2
     - +42.0

The largest setup and clock-to-output changes are at the ports of the
largest slack changes above, and all the largest constraint and delay changes
are against ``pix_clk``. The ``cfg_clk`` minimum period grew by more than half, and at
5.487 ns (slow) it stays well under the 20 ns period of ``cfg_clk``. The
``pix_clk`` minimum period of 8.196 ns (slow) stays under the 9.26 ns period.
The cell's ``area`` attribute is 1,938,935.803 um² against 1,938,962.565 um²
in 2.0. The difference was not looked into.

Netlist, SPEF and constraints
-----------------------------

``make handoff-readback`` also read the 2.1 netlist with its SPEF under each
of the four hand-off SDCs, and ``sta`` read them with ``port_slack.tcl`` of
the 1.1 read-back. No constraint matched nothing. The only warning was that of
2.0, ``There are 2 input ports missing set_input_delay`` (``cfg_rst_n``,
``pix_rst_n``), and no slew, capacitance or fanout limit was violated.

.. list-table:: Worst slack in ``sta`` (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 2.1
     - 2.0
   * - ``func`` setup
     - slow
     - +1.064
     - +1.059
   * - ``func`` setup
     - fast
     - +2.294
     - +2.323
   * - ``func`` hold
     - slow
     - +0.152
     - +0.167
   * - ``func`` hold
     - fast
     - +0.051
     - +0.058
   * - ``shift`` setup
     - slow
     - +7.334
     - +7.240
   * - ``shift`` setup
     - fast
     - +8.482
     - +8.441

Port by port, the netlists moved by the same setup figures as the views within
2.7 ps, and by the same hold figures within 1.5 ps except at ``reg_addr``,
where the two differ by up to 16.9 ps (``reg_addr[0]``, slow). The views agree with the
netlists as in 2.0. The largest view minus netlist difference is -7.7 ps of
setup (``out_tdata[0]``) and -34.0 ps of hold (``reg_addr[6]``) at the slow
corner, and -5.2 and -17.8 ps at the fast corner. The 2.0 views gave -9.2,
-37.5, -6.7 and -17.4 ps.

On the netlist with its SPEF the layout tool gave less hold slack than ``sta``
at the register port, by up to 31.3 ps at the slow corner (``reg_addr[5]``)
and 15.8 ps at the fast one (``reg_addr[6]``), with setup within 0.8 ps. This
is the pattern of the 1.1 and 2.0 read-backs (``tools/README.rst``), and the
netlist figures of this note are ``sta``'s.

GDS against the abstract
------------------------

``gds_lef.py`` of the 1.0 read-back reported 0 faults on the 2.1 GDS and LEF,
and on the 2.0 pair:

- the boundary and the bounding box of ``nr3d`` are both (0, 0; 2,088.48,
  1,043.28), the LEF outline
- all 348 pin rectangles of the 278 pins are covered by GDS pin shapes on
  their layer, each pin with its label inside
- the 6,841 TopMetal1 shapes all lie inside the 72 supply rectangles
- TopMetal2 and TopVia2 are not in the file

The hand-off's layer report lists the same 33 layers as 2.0's, with other
shape counts.

Running the scripts
-------------------

``lef_read.tcl`` and ``lib_arcs.py`` are the 2.0 scripts with the additions
above, and ``lef_compare.py`` is new. ``pin_moves.py`` and ``port_groups.py``
are those of the 2.0 read-back, and ``dummy_top.py``, ``compare.py`` and
``gds_lef.py`` those of the 1.0 read-back. The 2.0 views were read into
``build/readback-21-scratch/``::

  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff \
    READBACK_OUT=build/readback/2.1 READBACK_TOP=build/readback/2.0/chip.v
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff-2.0 \
    READBACK_OUT=build/readback-21-scratch/2.0 READBACK_TOP=build/readback/2.0/chip.v
  python3 runs/handoff_readback_2_1/lef_compare.py build/readback/2.1/logs/lef.log \
    build/readback-21-scratch/2.0/logs/lef.log build/handoff/nr3d.lef build/handoff-2.0/nr3d.lef
  python3 runs/handoff_readback_2_0/pin_moves.py build/readback/2.1/logs/lef.log \
    build/readback-21-scratch/2.0/logs/lef.log
  python3 runs/handoff_readback_2_1/lib_arcs.py build/handoff/nr3d_slow.lib build/handoff-2.0/nr3d_slow.lib
  python3 runs/handoff_readback_2_0/port_groups.py build/readback/2.1/view_derates1_slow.txt \
    build/readback-21-scratch/2.0/view_derates1_slow.txt scan_en test_mode
  HANDOFF_DIR=build/handoff READBACK_VIEW=netlist READBACK_CORNER=slow \
    READBACK_SDC=build/handoff/nr3d_func_slow.sdc READBACK_TABLE=build/readback/2.1/sta/netlist_func_slow.txt \
    sta -no_init -no_splash -exit runs/handoff_readback_1_1/port_slack.tcl
  python3 runs/handoff_readback/compare.py build/readback/2.1/view_derates1_slow.txt \
    build/readback/2.1/sta/netlist_func_slow.txt
  $PYTHON_EXE runs/handoff_readback/gds_lef.py build/handoff/nr3d.gds build/handoff/nr3d.lef \
    $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

Each ``make handoff-readback`` took about 5 s with four threads, four ``sta``
netlist runs side by side about 24 s, ``lib_arcs.py`` about 1.4 s a
corner and ``gds_lef.py`` about 4 s.

What was not done
-----------------

- No dummy top was placed and routed against the 2.1 abstract, and no DRC,
  LVS or antenna check of the block inside a chip was run. The abstract's
  geometry is that of 2.0, but its antenna figures are not.
- The 2.0 GDS was read again only against its own abstract and was not
  compared with the file of the 2.0 read-back.
- The cause of the layout tool's lower netlist hold at ``reg_addr`` was not
  shown again for 2.1 by a delay report.
- The cause of the longer ``cfg_clk`` minimum period and of the changed cell
  area was not examined.
- The views are of mode ``func`` only, and no typical corner was read. The
  Liberty files hold no power data, so no power was compared.
- Sign-off was not run.
