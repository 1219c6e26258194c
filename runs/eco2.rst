ECO 2: identification register (release 2.2)
=============================================

ECO 2 adds the read-only register ID at 0x28 (interface specification,
section "Register map") to the routed database of release 2.1, whose RTL,
patches, flow scripts and layout stay as released. ``make eco2-final`` runs
the stage ``flow/eco2.tcl`` on ``build/lowpower/finish.odb``, then the
release's own finishing stage and GDS script on its result, in
``build/eco2/``. The patched RTL (``eco2/rtl.patch`` after release 2.1's
patches, on a copy) is synthesized only as the reference of sign-off's
equivalence proof. The plan is the design specification's section
"Identification register (release 2.2)", reviewed in rows ECO2-1 to ECO2-4
of the design review. The figures below are from the stage's reports
(``build/eco2/reports/eco/eco_changes.rpt``, ``make eco2-paths``) and from
sign-off runs of ``signoff/nr3d_eco2.toml`` on the layout built at commit
``bcc6f1e``: a partial run of 26 checks at ``d5cc761`` and a whole run at
``2ff066d`` (with the final bench, and ``--record``), which ended in
SIGNOFF PASS with 31 checks passed and the 12 planted faults caught. The stage repeats byte for byte: a second build into another
folder gave the same DEF, netlist and SPEF.

How it went
-----------

The first trial connected the spares as planned but let the router choose
layers, and 14 of the new routes and rerouted nets went up to Metal4 and
Metal5. Global routing held to Metal2 and Metal3 did not keep them there,
because the detailed router chose layers by slack. The per-net layer range
of the router (``tools/eco_layers.tcl``) kept the new routes on Metal2 and
Metal3, but six of the read word's D nets already had wire on Metal4 or
Metal5 in release 2.1, and rerouting them took that wire away. Those bits
now take a form ahead of their driver, which leaves the D net alone. Last,
the detailed router moved a via of one neighbouring net and lifted two others
onto Metal4 to make way. Every routed net that the ECO does not touch is now
held as it is for the route, and the route still ended with no violation.
Sign-off's first frozen run counted 4 cells removed: the tie nets left
without a load had been deleted, which leaves their tie cells unconnected.
They are now kept with only their driver.

.. list-table:: The stage's trials, compared with release 2.1's DEF
   :header-rows: 1

   * - Trial
     - Above Metal3
     - Nets differing
     - Cells removed (frozen)
   * - Global routes held to Metal2 and Metal3
     - 27 of the changed nets with new wire on Metal4 or Metal5
     - 47
     - not run
   * - Per-net layer range
     - the old Metal4 wire of 4 D nets gone (4 Metal4 segments, 8 Via3)
     - 48 (one neighbour moved)
     - not run
   * - Forms ahead of the driver
     - one Metal4 segment and one Via3 of ``net4558`` moved, also with the
       upper-wire nets dont_touch
     - 50
     - not run
   * - Upper-wire nets held FIXED
     - ``net5249`` and ``net3459`` lifted onto Metal4 (3 Metal4, 4 Via3)
     - not counted
     - not run
   * - Every other net held FIXED, emptied tie nets deleted
     - none
     - 47
     - 4
   * - Emptied tie nets kept (the release)
     - none
     - 47
     - 0

The layer figures come from comparing the nets of the two DEFs shape by
shape. Sign-off's frozen check ran only on the last two trials.

The change at gate level
------------------------

Sign-off's frozen check counted no cell added, removed, resized or moved and
47 nets rerouted, and held ports, pins, pin order, outline, the base layers
(every cell and fill cell in place), the clock tree and every layer from
Via3 up. The stage found the decode by truth table: of the 115 nets whose
cone holds only the address ports, the NOR of ``_00954_`` (NAND3, 0 only for
a lower nibble of 8) and ``_00979_`` (OR4, 0 only for an upper nibble of 2)
is exactly 0x28.

.. list-table:: Spare gates used (distance: farthest pin on the gate's nets)
   :header-rows: 1

   * - Cluster
     - Gates
     - Function
     - Farthest pin (um)
   * - 17, 18, 19
     - ``spare_c_nor2_0``
     - decode of 0x28, one a cluster
     - 372, 200, 372
   * - 17, 18, 19
     - ``spare_c_inv_0``
     - inverse decode
     - 15, 18, 24
   * - 17
     - ``and2_0``; ``mux2_0``; ``xor2_0``; ``nand2_0`` and ``nand2_1``
     - bit 1 AND ahead of ``_27552_/B``; bit 18 tie-low select ahead of
       ``_27662_/C``; bit 5 XOR; bit 24 NAND pair
     - 72; 165; 163; 186 and 196
   * - 18
     - ``and2_0``; ``mux2_0``; ``xor2_0``; ``nand2_0`` and ``nand2_1``;
       ``nor2_1`` and ``a21oi_0``
     - bit 8 AND ahead of ``_27620_/B``; bit 17 tie-low select ahead of
       ``_27656_/B``; bit 26 XOR; bit 22 NAND pair; bit 19 NOR and inverter
     - 125; 40; 121; 91 and 110; 118 and 138
   * - 19
     - ``and2_0``; ``mux2_0``; ``xor2_0``; ``nand2_0`` and ``nand2_1``
     - bit 9 AND ahead of ``_27630_/B1``; bit 27 tie-low select ahead of
       ``_27703_/A``; bit 29 XOR; bit 28 NAND pair
     - 181; 236; 133; 171 and 161

That is 23 of the 30 gates of the three clusters nearest the read data
register, so no farther cluster was needed. Left: ``spare_17_nor2_1``,
``spare_17_buf_0`` and ``spare_17_a21oi_0``; ``spare_18_buf_0``;
``spare_19_nor2_1``, ``spare_19_buf_0`` and ``spare_19_a21oi_0``. The other
21 clusters keep all ten gates. Of the nine tie nets of clusters 17 to 19,
four drive no input any more (``spare_17_low_2``, ``spare_18_low_0``,
``spare_18_low_2``, ``spare_19_low_2``) and the rest drive at most 5.

The 47 nets rerouted are the 23 new nets (``eco2_*``), the 13 nets of the
read path whose pins moved to the new gates, the two decode nets and the
nine tie nets. In the DEF, only shapes on Metal2 and Metal3 and vias Via1
and Via2 differ from release 2.1, and Metal1 differs by the landings of the
new Via1 cuts. The masks to be remade are Metal1, Via1, Metal2, Via2 and
Metal3.

.. image:: eco2_cells.png
   :alt: The spare gates taken (clusters 17 to 19, on the row at y = 925 um)
         and the rerouted nets between them and the read data register

New paths
---------

Setup and hold through every new net, with the finished layout's
extracted wires (``make eco2-paths``), in ns:

.. list-table::
   :header-rows: 1

   * - Nets
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - decode nets (3)
     - 6.632 to 6.710
     - 8.459 to 8.484
     - 1.201 to 1.257
     - 0.457 to 0.475
   * - inverse decode nets (3)
     - 6.760 to 6.888
     - 8.506 to 8.563
     - 1.249 to 1.408
     - 0.471 to 0.528
   * - new D and inner nets (17)
     - 5.227 to 6.475
     - 7.877 to 8.391
     - 0.943 to 1.444
     - 0.348 to 0.556

The least setup slack, 5.227 ns, is from ``reg_addr`` to bit 19's flop, whose
path takes about 3.96 ns inside the block. The decode nets now switch in
1.09 ns (NAND3) and 0.64 ns (OR4) at the slow corner, within Liberty's
2.5 ns, and no net breaks a slew, capacitance or fanout limit.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Placed cells (spares and fill included)
     - 36,720
     - 36,720
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 47
   * - Wirelength
     - 2,080,650 um
     - 2,084,933 um
   * - Setup, ``func``, slow
     - +1.076 ns
     - +1.076 ns
   * - Hold, fast
     - +0.047 ns (BIST byte mask into previous-frame SRAM 0)
     - +0.047 ns, the same path
   * - Setup, ``shift``, slow
     - +7.176 ns
     - +7.176 ns
   * - Skew ``pix_clk``, slow / fast
     - 0.313 / 0.119 ns
     - 0.313 / 0.119 ns
   * - IR drop, VDD
     - 0.104%
     - 0.104%
   * - Power on the workload (typical corner, estimate)
     - 52.60 mW
     - 52.60 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Synthesized cells (reference netlist only for 2.2)
     - 31,311
     - 31,494

The figures of 2.1 are those of its release run. Skew is from ``make
eco2-checks``, the rest from the whole run. The synthesized count of 2.2 is
that of the patched copy's reference netlist, which the layout never uses.
The four-state reset check, scan shift through all eight chains, clock skew
and the floorplan and scan targets passed on the ECO layout (``make
eco2-checks``).

What was not checked
--------------------

- No chip top was built against the 2.2 abstract, which is 2.1's byte for
  byte (run record "Hand-off views of release 2.2, read back").
- The masks from Via3 up are held by sign-off's frozen check on the DEF.
  The GDS was not compared layer by layer with release 2.1's.
