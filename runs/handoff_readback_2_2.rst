Hand-off views of release 2.2, read back
========================================

Release 2.2 is release 2.1 with the read-only register ID at 0x28, made as a
metal-only ECO on release 2.1's routed database, so it must replace 2.1 in
place with the same die, ports and pins. At commit ``a084b71``, ``make
handoff`` wrote its views into ``build/handoff/`` from ``build/eco2``, and
``make handoff-2.1`` wrote release 2.1's into ``build/handoff-2.1/`` from
``build/lowpower``. No layout stage was rerun. Both were read once with the
scripts of the 2.1 read-back (run record "Hand-off views of release 2.1, read
back"), none of which needed a change. ``runs/handoff_readback_2_2/views.sha256``
holds the full hashes, written by ``sha256sum`` after the reading.

.. list-table:: Views read
   :header-rows: 1

   * - File
     - 2.2
     - 2.1
   * - ``nr3d.lef``
     - ``48223180``
     - ``48223180``
   * - ``nr3d_slow.lib``
     - ``25c178f5``
     - ``128d0157``
   * - ``nr3d_fast.lib``
     - ``d1f81ef7``
     - ``c7f15f85``
   * - ``nr3d.v``
     - ``0cd4c436``
     - ``6c9f484c``
   * - ``nr3d.spef``
     - ``bd561367``
     - ``1581278f``
   * - ``nr3d_func_slow.sdc``
     - ``8644407e``
     - ``3b13e4a5``
   * - ``nr3d_func_fast.sdc``
     - ``06090564``
     - ``c510fca9``
   * - ``nr3d_shift_slow.sdc``
     - ``bc3154d2``
     - ``5eefc08f``
   * - ``nr3d_shift_fast.sdc``
     - ``8c856dee``
     - ``8261eeda``
   * - ``nr3d.gds``
     - ``9770e066``
     - ``a30994e7``

The 2.1 views are those of the 2.1 read-back byte for byte, except the GDS
(``a30994e7`` against ``c41add76``, the same size). ``build/lowpower/final.gds``
was written again after that read-back, and a GDS carries its write time in
its header. The earlier file was in ``build/handoff/`` until ``make handoff``
replaced it, so only its hash was compared.

``build/eco2/eco.odb`` has a later file time than ``finish.odb``. Both have
the hash that the finishing stage's input stamp records, so the 2.2 views are
of the layout that was finished. The 2.2 netlist has the hash that the
finishing stage logged.

The four 2.2 SDCs differ from 2.1's only in the measured mean clock arrival.
``cfg_clk`` arrives 0.7 ps later at the slow corner (0.7014 against
0.7007 ns) and 0.3 ps later at the fast one, and ``pix_clk`` 0.1 ps later at
both.

Abstract
--------

``make handoff-readback`` read each LEF with ``lef_read.tcl`` of the 2.1
read-back, and ``lef_compare.py`` compared the two logs and LEF files. It gave
0 faults and exit status 0. The 2.2 LEF is byte for byte the 2.1 LEF, as
expected, because the ECO touched no net that reaches a port.

.. list-table:: Abstract, 2.2 against 2.1
   :header-rows: 1

   * - Item
     - 2.2
     - Same as 2.1
   * - Outline
     - BLOCK, 2,088.48 x 1,043.28 um
     - yes
   * - Signal pins
     - 276, of which 181 INPUT and 95 OUTPUT
     - yes, same names and directions
   * - Edges
     - 216 north and 20 south on Metal2, 20 west and 20 east on Metal3
     - yes, same order
   * - Pin rectangles
     - 348, supplies included
     - yes, every rectangle
   * - Obstructions
     - Metal1 to Metal5, one rectangle each over the whole outline
     - yes
   * - LEF text outside ANTENNA statements
     - 2,319 lines
     - yes, every line
   * - ANTENNA statements
     - 2,029
     - yes, 0 of 278 pins differ

The largest antenna figures are those of 2.1: gate area 2.2464 um² at
``cfg_clk``, diffusion area 0.7086 um² at ``scan_out[7]`` and area ratio 124.0
at ``pix_clk``.

Liberty views
-------------

``lib_arcs.py`` of the 2.1 read-back compared the views at each corner and
exited with status 0. Both releases have the same 276 pins and the same 534
arcs, with no pin or arc in one view only and no change of direction. The
read path of ID does not appear as an arc from ``reg_addr`` to ``reg_rdata``,
because the read data is registered and the views hold no combinational
arc. It shows as the setup constraint of ``reg_addr`` against ``cfg_clk``
(the address through the decode and the new gates into the read data flops),
and as a small change of the ``reg_rdata`` clock-to-output delay.

.. list-table:: Largest change of a table value, 2.2 minus 2.1 (ps)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - Setup constraint
     - +1,481.0 (``reg_addr[2]``, fall)
     - +596.3 (``reg_addr[2]``, fall)
   * - Hold constraint
     - -16.3 (``reg_wr``, fall)
     - -12.3 (``reg_addr[6]``, fall)
   * - Clock to output
     - +8.0 (``reg_rdata[1]``, rise)
     - +3.2 (``reg_rdata[1]``, rise)
   * - Output slew
     - +0.2 (``reg_rdata[1]``)
     - +0.2 (``reg_rdata[1]``)
   * - ``cfg_clk`` minimum period
     - +32.7 (5.519 ns)
     - +12.6 (2.485 ns)
   * - ``pix_clk`` minimum period
     - 0.0 (8.196 ns)
     - +0.1 (3.485 ns)

A table value moved by more than 1 ps in 65 arcs at the slow corner and 42 at
the fast one. These changes are taken over all index points, up to the pin's
slew and load limits. At the hand-off SDC's slews and loads, with the view as
the cell of the dummy top of the 2.0 read-back, the port slack moved as
follows:

.. list-table:: Setup slack at ``reg_addr``, 2.2 against 2.1 (ns, with derates)
   :header-rows: 1

   * - Bit
     - Slow, 2.2
     - Slow, 2.1
     - Slow, change
     - Fast, change
   * - 0
     - 5.276
     - 6.504
     - -1.228
     - -0.479
   * - 1
     - 5.290
     - 6.517
     - -1.227
     - -0.479
   * - 2
     - 5.367
     - 6.687
     - -1.320
     - -0.517
   * - 3
     - 5.432
     - 6.649
     - -1.217
     - -0.473
   * - 4
     - 5.911
     - 6.693
     - -0.782
     - -0.295
   * - 5 to 7
     - 5.555 to 5.616
     - 6.202 to 6.263
     - -0.647
     - -0.250

The largest port difference is thus -1,319.8 ps of setup at ``reg_addr[2]``
(slow) and -517.0 ps (fast), the same without derates. The worst ``reg_``
input slack is now 5.276 ns at ``reg_addr[0]`` (slow), against 6.202 ns in
2.1, close to the 5.2 ns that the design specification (section
"Identification register (release 2.2)") gives for the trial layout. The
netlist with its SPEF, read under the ``func`` and ``shift`` SDCs, lost the
same figures within 1.0 ps at every ``reg_addr`` bit.

Every other port moved by 13.1 ps or less:

- ``reg_wr`` hold +13.1 ps slow, +4.8 ps fast
- ``bist_bm[29]`` setup +8.4 ps and hold -7.6 ps slow, ``bist_bm[3]`` setup
  -3.2 ps fast
- ``reg_wdata`` setup -8.0 ps slow (``reg_wdata[5]``), ``cfg_rst_n`` -6.0 ps
  slow
- ``reg_rdata[1]`` setup -7.9 ps and hold +6.4 ps slow, -3.2 and +2.5 ps fast
- ``scan_in[7]`` setup -1.2 ps slow
- every ``in_``, ``out_`` and ``prev_`` port and ``bist_dout`` within 0.1 ps

The worst port slack of each check is unchanged: setup +1.324 ns
(``prev_`` inputs) and hold +0.345 ns (``scan_in``) at the slow corner, setup
+2.298 ns and hold +0.111 ns at the fast one. The capacitance of 7 pins changed
at the slow corner and 4 at the fast one, by at most 0.3 fF
(``reg_wdata[6]``, fast).

Commands
--------

The make targets ran with four threads, the read-back's default. The 2.1
views were read into ``build/readback-22-scratch/``::

  make handoff FLOW_THREADS=4                                  # 20.4 s
  make handoff-2.1 FLOW_THREADS=4                              # 22.2 s
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff \
    READBACK_OUT=build/readback/2.2 READBACK_TOP=build/readback/2.0/chip.v            # 4.1 s
  make handoff-readback READBACK_SCRIPTS=runs/handoff_readback_2_1 READBACK_HANDOFF=build/handoff-2.1 \
    READBACK_OUT=build/readback-22-scratch/2.1 READBACK_TOP=build/readback/2.0/chip.v # 4.3 s
  python3 runs/handoff_readback_2_1/lef_compare.py build/readback/2.2/logs/lef.log \
    build/readback-22-scratch/2.1/logs/lef.log build/handoff/nr3d.lef build/handoff-2.1/nr3d.lef  # 0.3 s
  python3 runs/handoff_readback_2_1/lib_arcs.py build/handoff/nr3d_slow.lib \
    build/handoff-2.1/nr3d_slow.lib                                                    # 1.2 s
  python3 runs/handoff_readback_2_1/lib_arcs.py build/handoff/nr3d_fast.lib \
    build/handoff-2.1/nr3d_fast.lib                                                    # 0.8 s
  python3 runs/handoff_readback_2_0/port_groups.py build/readback/2.2/view_derates1_slow.txt \
    build/readback-22-scratch/2.1/view_derates1_slow.txt scan_en test_mode

``port_groups.py`` ran for each corner, with and without derates, in well
under a second. ``dummy_top.py`` of the 1.0 read-back made the same dummy top
from the 2.2 netlist, byte for byte. The read-back of the 2.1 views gave port
tables equal byte for byte to those of the 2.1 read-back.

What was not done
-----------------

- The 2.2 GDS was not checked against its abstract with ``gds_lef.py``, and
  no DRC, LVS or antenna check of the block inside a chip was run. Sign-off
  was not run.
- The netlists were read only in the layout tool, not in ``sta``.
- The cause of the small changes away from the register port (``bist_bm[29]``,
  ``scan_in[7]``, the ``cfg_clk`` arrival and pin capacitances) was not
  examined. The ``bist_bm`` pins that moved most (x = 1,050 and 1,064 um)
  lie over the part of the core that holds the ECO's gates and wires
  (x = 1,010 to 1,450 um), ``scan_in[7]`` (x = 1,622 um) does not, and no
  coupling report was taken.
- The views are of mode ``func`` only, and no typical corner or power was
  compared.
