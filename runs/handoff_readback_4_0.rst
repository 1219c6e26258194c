Hand-off views of release 4.0, read back
========================================

Release 4.0 has a footprint of its own, so its abstract is held to its own
finished layout rather than to an earlier release's. At commit ``4e8d7fd``,
``make handoff`` wrote its views into ``build/handoff/`` from the layout in
``build/wide`` (built at ``051d98f``; the later commits change no input of
it), with ``constraints/nr3d_wide_func.sdc`` as the functional constraints
and the 1024x64 SRAM's Liberty views. No layout stage was rerun. They were
read once with the scripts of the earlier read-backs and one new script,
``lef_def.py``. ``runs/handoff_readback_4_0/views.sha256`` holds the full
hashes, written by ``sha256sum`` after the reading.

.. list-table:: Views read (bytes and hash)
   :header-rows: 1

   * - File
     - Bytes
     - Hash
   * - ``nr3d.lef``
     - 182,878
     - ``514396eb``
   * - ``nr3d_slow.lib``
     - 1,229,480
     - ``a6db918a``
   * - ``nr3d_fast.lib``
     - 1,245,777
     - ``04a1a7b0``
   * - ``nr3d.v``
     - 9,627,107
     - ``4950b4eb``
   * - ``nr3d.spef``
     - 54,627,964
     - ``b3f8fcc3``
   * - ``nr3d_func_slow.sdc``, ``nr3d_func_fast.sdc``
     - 8,070 each
     - ``1dec2bd5``, ``72cd3189``
   * - ``nr3d_shift_slow.sdc``, ``nr3d_shift_fast.sdc``
     - 5,070 each
     - ``20db8e40``, ``f7111d67``
   * - ``nr3d.gds``
     - 54,160,036
     - ``1b681531``

The functional SDCs carry the measured mean clock arrival: ``pix_clk``
1.3034 ns slow and 0.5657 ns fast, ``cfg_clk`` 0.3272 ns fast.

Abstract against the layout
---------------------------

``lef_def.py`` compares the LEF's outline and every signal pin's layer and
rectangle with the final DEF::

  PASS: outline 2867.04 x 1462.86 um, 372 signal pins in the LEF, 372 in the DEF, 0 differences

It was seen to fail on two broken copies of the DEF: one pin moved by
0.48 um (``bist_addr[0]``, one difference, exit 1) and the die 0.86 um
lower (the outline, exit 1). ``lef_read.tcl`` of the 1.1 read-back read the
LEF into the layout tool without error (``make handoff-readback``, log
``lef.log``).

``gds_lef.py`` of the 1.0 read-back reported 0 faults on the GDS and the
LEF: the boundary and the bounding box of all shapes are the LEF outline,
all 470 pin rectangles of the 374 pins are covered by GDS pin shapes with
their labels, the 13,700 TopMetal1 shapes lie inside the 98 supply
rectangles, and TopMetal2 and TopVia2 are not in the file.

Liberty views
-------------

Each view has 374 pin groups, the 372 signal pins and the two supplies, and
726 timing arcs (release 3.0: 534). ``make handoff-readback``
(``READBACK_SRAM=RM_IHPSG13_1P_1024x64_c2_bm_bist``, ``READBACK_OUT=build/readback/4.0``)
timed each view in a dummy top made by ``dummy_top.py``, and the netlist with
its SPEF, under the hand-off SDC of each corner, at 7.407 ns.

.. list-table:: Least port slack at 7.407 ns (ns)
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - Liberty view, slow corner
     - +0.897 (``prev_tvalid``)
     - +0.374 (``reg_rdata[14]``)
   * - Netlist with SPEF, slow corner
     - +0.896 (``prev_tvalid``)
     - +0.364 (``reg_rdata[14]``)
   * - Liberty view, fast corner
     - +1.720 (``prev_tvalid``)
     - +0.120 (``reg_wdata[13]``)
   * - Netlist with SPEF, fast corner
     - +1.720 (``prev_tvalid``)
     - +0.118 (``reg_rdata[14]``)

``compare.py`` of the 1.0 read-back put the view within 63 ps of the netlist
at every port timed in both at the slow corner, the largest at ``in_tuser``
(-62.9 ps setup, +56.0 ps hold), since the view gives the mean clock arrival
as one number. In ``sta`` on the netlist with its SPEF at the slow corner,
the two-cycle SRAM read has +6.19 ns at its second edge (pin register of
line SRAM 3, bit 20), and the least period of ``pix_clk`` is 6.47 ns.

Running the scripts
-------------------

::

  make handoff
  $PYTHON_EXE runs/handoff_readback/dummy_top.py build/handoff/nr3d.v build/readback/4.0/chip.v
  READBACK_SRAM=RM_IHPSG13_1P_1024x64_c2_bm_bist make handoff-readback \
    READBACK_OUT=build/readback/4.0 READBACK_TOP=build/readback/4.0/chip.v
  python3 runs/handoff_readback_4_0/lef_def.py build/handoff/nr3d.lef build/wide/final.def
  $PYTHON_EXE runs/handoff_readback/gds_lef.py build/handoff/nr3d.gds build/handoff/nr3d.lef \
    $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
  python3 runs/handoff_readback/compare.py build/readback/4.0/view_derates1_slow.txt \
    build/readback/4.0/netlist_func_slow.txt

What was not done
-----------------

- No chip top was placed and routed against the abstract, and no DRC or LVS
  of the GDS inside a chip was run.
- The views are of mode ``func`` only, and no typical corner was read.
