Hand-off views of release 3.0, read back
========================================

Release 3.0 is the fast grade, release 2.2's function closed at a 135 MHz
pixel clock (7.407 ns). It is a drop-in for release 1.1's footprint, so its
abstract must have 1.1's outline and 1.1's pins in shape, layer, edge and
order. At commit ``88989d1``, ``make handoff`` wrote its views into
``build/handoff/`` from the grade's layout in ``build/fast``, with
``constraints/nr3d_fast_func.sdc`` as the functional constraints. ``make
handoff-1.1`` wrote release 1.1's into ``build/handoff-1.1/`` from
``build/eco1``. No layout stage was rerun. Both were read once with the scripts
of the 2.1 read-back (run record "Hand-off views of release 2.1, read back"),
none of which needed a change. ``runs/handoff_readback_3_0/views.sha256``
holds the full hashes, written by ``sha256sum`` after the reading.

.. list-table:: Views read (bytes and hash)
   :header-rows: 1

   * - File
     - 3.0
     - 1.1
   * - ``nr3d.lef``
     - 138,850 ``64c7d9b8``
     - 140,748 ``7fae3d62``
   * - ``nr3d_slow.lib``
     - 914,359 ``56e17ee9``
     - 905,943 ``d96c2656``
   * - ``nr3d_fast.lib``
     - 918,014 ``7b06302b``
     - 913,179 ``1883d3bf``
   * - ``nr3d.v``
     - 7,708,451 ``b3219a5c``
     - 7,683,859 ``5135e6ba``
   * - ``nr3d.spef``
     - 47,712,273 ``5ea00153``
     - 47,236,560 ``ae174772``
   * - ``nr3d_func_slow.sdc``
     - 8,024 ``625a6edf``
     - 7,322 ``7ea16e73``
   * - ``nr3d_func_fast.sdc``
     - 8,024 ``97767c09``
     - 7,322 ``4807e8d8``
   * - ``nr3d_shift_slow.sdc``
     - 5,070 ``0bd8e7d5``
     - 5,070 ``e2edbfc0``
   * - ``nr3d_shift_fast.sdc``
     - 5,070 ``90a7c426``
     - 5,070 ``e1c56d15``
   * - ``nr3d.gds``
     - 45,789,878 ``52a77bac``
     - 45,551,126 ``ae49d58a``

The 1.1 LEF, Liberty files, netlist, SPEF and SDCs are those of the 2.0
read-back byte for byte, and read again they gave port tables equal byte for
byte to those of the 1.1 read-back, in the layout tool and in ``sta``. The
1.1 GDS in ``build/handoff-1.1/`` before this run had the same size and
another hash (``359d9ea5``). ``build/eco1/final.gds`` has been written again
since then, and only the hashes were compared.

The 3.0 netlist has the hash that the finishing stage of ``build/fast``
logged, and ``finish.odb`` was made from the ``route.odb`` whose hash its
input stamp records.

The 3.0 functional SDCs differ from 1.1's in three places: ``pix_period`` is
7.407 instead of 9.26 ns, the measured mean clock arrival is another, and the
two-cycle SRAM read adds its multicycle paths on ``A_DOUT``. The shift SDCs
differ only in the arrival.

.. list-table:: Mean clock arrival in the hand-off SDCs (ns)
   :header-rows: 1

   * - Clock
     - Slow, 3.0
     - Slow, 1.1
     - Fast, 3.0
     - Fast, 1.1
   * - ``pix_clk``
     - 1.2666
     - 1.1610
     - 0.5470
     - 0.5203
   * - ``cfg_clk``
     - 0.6644
     - 0.7152
     - 0.2858
     - 0.3059

Before the reading, ``build/readback/chip.v`` was confirmed to be the dummy
top of the 1.0 and 1.1 outline. ``dummy_top.py`` made the same file, byte for
byte, from the 3.0 netlist and from the 1.1 netlist (39 port declarations),
and it equals ``build/readback/2.0/chip.v`` as well.

Abstract
--------

``make handoff-readback`` read each LEF with ``lef_read.tcl`` of the 2.1
read-back, and ``lef_compare.py`` compared the two logs and LEF files. It
gave 0 faults and exit status 0.

.. list-table:: Abstract, 3.0 against 1.1
   :header-rows: 1

   * - Item
     - 3.0
     - Same as 1.1
   * - Outline
     - BLOCK, 2,302.08 x 1,183.14 um, origin (0, 0), no symmetry
     - yes
   * - Signal pins
     - 276, of which 181 INPUT and 95 OUTPUT, all USE SIGNAL
     - yes, same names and directions
   * - Edges
     - 216 north and 20 south on Metal2, 20 west and 20 east on Metal3
     - yes, same order
   * - Pin rectangles
     - 355, of which 79 are supply rectangles on TopMetal1 (39 VDD, 40 VSS)
     - yes, every rectangle
   * - Obstructions
     - Metal1 to Metal5, one rectangle each over the whole outline
     - yes
   * - Order of pins, in the file and in the database
     - signal pins by name, then VDD and VSS
     - yes
   * - LEF text outside ANTENNA statements
     - 2,326 lines
     - yes, every line
   * - ANTENNA statements
     - 1,897 (1,934 in 1.1)
     - no, 240 of 278 pins differ

``pin_moves.py`` of the 2.0 read-back found no pin on another edge and a
largest move of 0.00 um in every group. The spans are those of 1.1, for
example ``in_`` from y = 610.26 to 626.22 um on the west edge and ``prev_``
from x = 967.20 to 985.44 um on the south edge.

The antenna figures changed with the routing behind the pins. These are
reported and not judged:

.. list-table:: Largest antenna figure of a pin
   :header-rows: 1

   * - Statement
     - 3.0
     - 1.1
   * - ``ANTENNAGATEAREA``
     - 1.7342 um² (``cfg_clk``)
     - 1.5496 um² (``cfg_clk``)
   * - ``ANTENNADIFFAREA``
     - 2.8272 um² (``prev_tready``)
     - 0.7086 um² (``scan_out[7]``)
   * - ``ANTENNAMAXAREACAR``
     - 72.18 (``bist_bm[17]``)
     - 135.89 (``cfg_clk``)

``prev_tready`` is now driven by an ``sg13g2_buf_8`` instead of an
``sg13g2_buf_1``, which gives its larger diffusion area and, below, its
larger load limit. The chip's own antenna check must therefore read the 3.0
abstract.

GDS against the abstract
------------------------

``gds_lef.py`` of the 1.0 read-back reported 0 faults on the 3.0 GDS and LEF,
and on the 1.1 pair:

- the boundary and the bounding box of all shapes are both (0, 0; 2,302.08,
  1,183.14), the LEF outline
- all 355 pin rectangles of the 278 pins are covered by GDS pin shapes on
  their layer, each pin with its label
- the 9,303 TopMetal1 shapes lie inside the 79 supply rectangles, with no
  area outside them
- TopMetal2 and TopVia2 are not in the file

The hand-off's layer report lists the same 33 layers as 1.1's, with other
shape counts.

Liberty views
-------------

``lib_arcs.py`` of the 2.1 read-back compared the views at each corner and
exited with status 0. Both releases have the same 276 pins and the same 534
arcs, with no pin or arc in one view only and no change of direction.

The capacitance of 246 pins changed at each corner. The largest changes are
at ``pix_clk`` (-18.1 fF slow, 0.0121 against 0.0302 pF, and -19.5 fF fast)
and ``prev_tvalid`` (+16.2 fF slow, 0.0201 against 0.0039 pF). Only
``prev_tready`` has another ``max_capacitance``, 2.4 against 0.3 pF, and the
``max_transition`` of 144 pins (slow) and 142 pins (fast) moved by at most
2.0 ps.

Every one of the 534 arcs has a table value that moved by more than 1 ps,
and 1,406 tables have other index points than in 1.1. These are read in the
1.1 table by interpolation, and past its ends by extrapolation. The 3.0
tables of ``prev_tready`` reach 2.4 pF while 1.1's stop at 0.3 pF, so the
largest delay and slew "changes" (-8,700.9 and -13,021.4 ps at the slow
corner) come from 1.1's tables extrapolated to eight times their last load
point, and say nothing of the block. The other largest changes over all index points:

.. list-table:: Largest change of a table value, 3.0 minus 1.1 (ps)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - Setup constraint
     - -665.7 (``prev_tvalid``, fall)
     - -308.2 (``prev_tvalid``, fall)
   * - Hold constraint
     - +601.4 (``bist_men[1]``, rise)
     - +240.3 (``bist_din[23]``, rise)
   * - Clock to output, ``prev_tready`` aside
     - +568.7 (``in_tready``, rise)
     - +223.2 (``in_tready``, rise)
   * - ``pix_clk`` maximum clock tree path
     - +127.6
     - +33.1
   * - ``pix_clk`` minimum clock tree path
     - +172.5
     - +58.6

Minimum period
--------------

The views hold one ``minimum_period`` arc for each clock, with the same value
for rise and fall:

.. list-table:: Minimum period arcs (ns)
   :header-rows: 1

   * - Clock
     - Slow, 3.0
     - Slow, 1.1
     - Fast, 3.0
     - Fast, 1.1
   * - ``pix_clk``
     - 6.377
     - 8.208
     - 2.892
     - 3.614
   * - ``cfg_clk``
     - 4.137
     - 4.507
     - 1.916
     - 2.087

The ``pix_clk`` arc of 6.377 ns is 1.030 ns under the 7.407 ns period at the
slow corner. It was checked on the netlist with its SPEF in ``sta`` under the
slow hand-off SDC. The worst register to register setup slack of ``pix_clk``
is +1.04 ns (``u_filter.dividend[21]``) at the slow corner and +4.55 ns at
the fast one, within 35 ps of the period less the arc. The worst read path
from an SRAM's ``A_DOUT`` has +6.11 ns at the second edge. Checked at the
first edge it would miss by 1.30 ns, so the arc of 6.377 ns agrees with the
two-cycle read as the SDC gives it.

Liberty port timing at the new period
-------------------------------------

Each timing view was read as the cell ``u_block`` of the dummy top, under
3.0's own functional hand-off SDC of its corner (``pix_clk`` at 7.407 ns,
``cfg_clk`` at 20 ns) less the commands that name inner pins, with the 5%
derates at the top. The netlist with its SPEF was read in ``sta`` under the
same SDCs with ``port_slack.tcl`` of the 1.1 read-back. The tables give the
least slack of each port group, with the port where it occurs, and 1.1's
view at its own 9.26 ns for reference. The in-block share of every port
budget on ``pix_clk`` shrank with the period (by 0.35 x 1.853 = 0.649 ns for
``prev_``), so most of the loss against 1.1 is the shorter budget.

.. list-table:: Least port slack at the slow corner (ns)
   :header-rows: 1

   * - Ports
     - Setup, view
     - Setup, netlist
     - Setup, 1.1 view
     - Hold, view
     - Hold, netlist
     - Hold, 1.1 view
   * - ``in_`` (20)
     - 1.313 (``in_tvalid``)
     - 1.314
     - 2.005
     - 0.488 (``in_tdata[5]``)
     - 0.493
     - 0.532
   * - ``out_`` (20)
     - 2.203 (``out_tready``)
     - 2.203
     - 3.256
     - 0.476 (``out_tdata[3]``)
     - 0.476
     - 0.466
   * - ``prev_`` (20)
     - 0.968 (``prev_tvalid``)
     - 0.969
     - 1.266
     - 0.425 (``prev_tdata[14]``)
     - 0.433
     - 0.501
   * - ``reg_`` (75)
     - 6.668 (``reg_addr[7]``)
     - 6.666
     - 6.805
     - 0.405 (``reg_rdata[14]``)
     - 0.401
     - 0.384
   * - ``bist_`` (119)
     - 1.349 (``bist_en``)
     - 1.349
     - 2.059
     - 0.430 (``bist_bm[31]``)
     - 0.430
     - 0.413
   * - ``scan_in`` (8)
     - 1.671 (``scan_in[0]``)
     - 1.671
     - 2.492
     - 0.406 (``scan_in[1]``)
     - 0.406
     - 0.326

.. list-table:: Least port slack at the fast corner (ns)
   :header-rows: 1

   * - Ports
     - Setup, view
     - Setup, netlist
     - Setup, 1.1 view
     - Hold, view
     - Hold, netlist
     - Hold, 1.1 view
   * - ``in_`` (20)
     - 2.769 (``in_tvalid``)
     - 2.769
     - 3.643
     - 0.164 (``in_tdata[5]``)
     - 0.166
     - 0.174
   * - ``out_`` (20)
     - 3.343 (``out_tready``)
     - 3.343
     - 4.432
     - 0.166 (``out_tdata[3]``)
     - 0.166
     - 0.149
   * - ``prev_`` (20)
     - 1.742 (``prev_tvalid``)
     - 1.742
     - 2.261
     - 0.143 (``prev_tdata[14]``)
     - 0.144
     - 0.171
   * - ``reg_`` (75)
     - 8.449 (``reg_addr[7]``)
     - 8.448
     - 8.493
     - 0.132 (``reg_rdata[14]``)
     - 0.128
     - 0.125
   * - ``bist_`` (119)
     - 2.583 (``bist_en``)
     - 2.583
     - 3.422
     - 0.146 (``bist_bm[31]``)
     - 0.146
     - 0.136
   * - ``scan_in`` (8)
     - 2.715 (``scan_in[0]``)
     - 2.715
     - 3.592
     - 0.137 (``scan_in[1]``)
     - 0.137
     - 0.102

Every port slack of the 3.0 views is positive. The least is +0.968 ns of
setup at ``prev_tvalid`` and +0.132 ns of hold at ``reg_rdata[14]``, at the
slow and fast corner. At the netlist the least port of each group is the same
port as in the view. ``compare.py`` gives a largest view minus netlist
difference of -6.3 ps of setup (``reg_ack``) and -44.1 ps of hold
(``reg_addr[0]``) at the slow corner, and -5.0 and -19.7 ps at the fast
corner, against -7.7, -34.0, -5.2 and -17.8 ps for 2.1. Without derates at
the top, every least slack above rises by at most 26 ps, the most being the
``out_`` hold at the slow corner (0.502 ns at ``out_tready``).

The ``scan_out`` pins have no timing group in the views (``STA-9716``) and no
constraint in mode ``func``, and ``scan_en`` and ``test_mode`` have no timing
in ``func``, so the scan group holds ``scan_in`` alone. The resets and
clocks are left out as before.

Netlist, SPEF and constraints
-----------------------------

``sta`` read each netlist with its SPEF under every hand-off SDC. No
constraint matched nothing, and no slew, capacitance or fanout limit was
violated. The only warning was ``There are 2 input ports missing
set_input_delay`` (``cfg_rst_n``, ``pix_rst_n``), as in the earlier
read-backs. The layout tool's sessions gave the same warning, and one that no
LEF had been read. For the views they also warned of 10 unconstrained
endpoints (the eight ``scan_out`` and the reset pins of ``u_block``) and of
``scan_out[7]`` and 7 more pins with no timing group.

.. list-table:: Worst slack in ``sta`` (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 3.0
     - 1.1
   * - ``func`` setup
     - slow
     - +0.969
     - +1.053
   * - ``func`` setup
     - fast
     - +1.742
     - +2.261
   * - ``func`` hold
     - slow
     - +0.168
     - +0.175
   * - ``func`` hold
     - fast
     - +0.048
     - +0.057
   * - ``shift`` setup
     - slow
     - +8.252
     - +8.332
   * - ``shift`` setup
     - fast
     - +8.857
     - +8.885

The worst ``func`` setup of 3.0 is the ``prev_tvalid`` port at both corners.
On the netlist the layout tool gave less hold slack than ``sta`` at the
register port, by up to 39.4 ps at the slow corner (``reg_addr[4]``) and
15.8 ps at the fast one (``reg_addr[7]``), with setup within 0.6 ps. This is
the pattern of the earlier read-backs, and the netlist figures of this note
are ``sta``'s.

Commands
--------

The make targets ran with four threads. The 1.1 views were read into
``build/readback-30-scratch/``::

  make handoff FLOW_THREADS=4                                  # 18.7 s
  make handoff-1.1 FLOW_THREADS=4                              # 20.4 s
  $PYTHON_EXE runs/handoff_readback/dummy_top.py build/handoff/nr3d.v build/readback-30-scratch/chip_3.0.v
  $PYTHON_EXE runs/handoff_readback/dummy_top.py build/handoff-1.1/nr3d.v build/readback-30-scratch/chip_1.1.v
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff \
    READBACK_OUT=build/readback/3.0 READBACK_TOP=build/readback/chip.v                 # 3.9 s
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff-1.1 \
    READBACK_OUT=build/readback-30-scratch/1.1 READBACK_TOP=build/readback/chip.v      # 4.1 s
  python3 runs/handoff_readback_2_1/lef_compare.py build/readback/3.0/logs/lef.log \
    build/readback-30-scratch/1.1/logs/lef.log build/handoff/nr3d.lef build/handoff-1.1/nr3d.lef  # 0.2 s
  python3 runs/handoff_readback_2_0/pin_moves.py build/readback/3.0/logs/lef.log \
    build/readback-30-scratch/1.1/logs/lef.log
  python3 runs/handoff_readback_2_1/lib_arcs.py build/handoff/nr3d_slow.lib build/handoff-1.1/nr3d_slow.lib
  python3 runs/handoff_readback_2_1/lib_arcs.py build/handoff/nr3d_fast.lib build/handoff-1.1/nr3d_fast.lib
  HANDOFF_DIR=build/handoff READBACK_VIEW=netlist READBACK_CORNER=slow \
    READBACK_SDC=build/handoff/nr3d_func_slow.sdc READBACK_TABLE=build/readback/3.0/sta/netlist_func_slow.txt \
    sta -no_init -no_splash -exit runs/handoff_readback_1_1/port_slack.tcl
  python3 runs/handoff_readback_2_0/port_groups.py build/readback/3.0/view_derates1_slow.txt \
    build/readback/3.0/sta/netlist_func_slow.txt scan_en test_mode
  python3 runs/handoff_readback_2_0/port_groups.py build/readback/3.0/view_derates1_slow.txt \
    build/readback-30-scratch/1.1/view_derates1_slow.txt scan_en test_mode
  python3 runs/handoff_readback/compare.py build/readback/3.0/view_derates1_slow.txt \
    build/readback/3.0/sta/netlist_func_slow.txt
  $PYTHON_EXE runs/handoff_readback/gds_lef.py build/handoff/nr3d.gds build/handoff/nr3d.lef \
    $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map                             # 2.7 s

``sta`` ran for both releases, both modes and both corners, four sessions
side by side in about 18 s. ``port_groups.py`` and ``compare.py`` ran for
each corner, and ``lib_arcs.py`` took under a second a corner. The register
to register and ``A_DOUT`` paths of the minimum period check came from
``report_checks`` in one ``sta`` session a corner on the 3.0 netlist with
its SPEF and functional SDC.

What was not done
-----------------

- No chip top was placed and routed against the 3.0 abstract, and no DRC,
  LVS or antenna check of the block inside a chip was run. The abstract's
  geometry is 1.1's, its antenna figures are not.
- The 1.1 GDS was read only against its own abstract. The file that it
  replaced was compared by hash alone.
- The views are of mode ``func`` only, so ``scan_out`` and shift timing were
  read on the netlist alone. No typical corner was read, and the Liberty
  files hold no power data.
- The cause of the layout tool's lower netlist hold at ``reg_addr`` was not
  examined again, nor the cell ``area`` attribute of the views
  (2,453,039.719 um² against 2,453,030.987 um² in 1.1 at the slow corner).
- Sign-off was not run as part of this read-back.
