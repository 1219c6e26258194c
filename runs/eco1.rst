ECO 1: CTRL.BYPASS
==================

ECO 1 adds CTRL.BYPASS (interface specification, section "Bypass") to the
routed database of release 1.0, whose RTL, flow scripts, constraints and
layout stay as released. ``make eco-final`` runs the stage
``flow/eco1.tcl`` on ``build/flow/finish.odb``, then the release's own
finishing stage and GDS script on its result, in ``build/eco1/``. The patched
RTL (``eco/rtl.patch`` on a copy) is synthesized only as the reference of
sign-off's equivalence proof. The figures below are from the stage's report
(``build/eco1/reports/eco/eco_changes.rpt``) and from the sign-off
configuration ``signoff/nr3d_eco1.toml`` at commit ``a35cc41``. The stage
repeats byte for byte: two runs into different folders gave the same DEF.

The change at gate level
------------------------

Sign-off's frozen check counted 44 cells added, none removed, resized or
moved, and 111 nets rerouted. Every cell of release 1.0 keeps its place,
orientation and master, the clock trees keep every cell and sink, and ports,
pin shapes, pin order and outline are unchanged. Fill is not counted as a
cell. The stage took out 87 fill cells under the new cells and put 90
smaller ones into the gaps they left.

.. list-table:: Cells added (positions are lower left corners in um)
   :header-rows: 1

   * - Cells
     - Master
     - Where
     - Function
   * - ``u_config.u_cfg_regs.registers[144]``
     - sdfrbpq_1
     - (1,215.8, 1,077.3)
     - CTRL.BYPASS in the register file, scan chain 7 after its TEMPORAL_EN
       twin
   * - ``eco1_registers_bypass_select``, ``eco1_registers_bypass_write``,
       ``eco1_registers_enable_or``
     - mux2_1, and2_1, or2_1
     - (1,207.7 to 1,213.9, 1,066.0 to 1,069.7)
     - Write of ``reg_wdata[1]`` at address 0x00, loaded only when the
       register file's clock gate would open
   * - ``eco1_reg_rdata_1_bypass``
     - a21o_1
     - (1,215.4, 1,100.0)
     - Read-back into ``reg_rdata[1]`` at address 0x00
   * - ``u_config.u_cfg_regs.bank[144]``, ``eco1_bank_bypass_load``
     - sdfrbpq_1, and2_1
     - (1,156.8, 967.7), (1,169.8, 975.2)
     - Commit bank bit, on a leaf of the bank's gated clock, chain 7
   * - ``u_config.u_param_sync.params[144]``, ``eco1_params_bypass_copy``,
       ``eco1_params_enable_or``
     - sdfrbpq_1, mux2_1, or2_1
     - (1,134.7, 937.4), (1,156.8, 933.7), (1,151.5, 937.4)
     - Active-set bit on the pixel side, loaded only when the active set's
       clock gate would open, chain 3
   * - ``eco1_bypass_trunk_buffer``
     - buf_8
     - (1,147.7, 948.8)
     - Drives the new enable east to the group buffers
   * - ``eco1_bypass_buffer_0`` to ``_3``
     - buf_2
     - (1,401.1, 956.3), (1,456.8, 1,043.3), (1,459.7, 1,100.0),
       (1,573.4, 1,058.4)
     - One for each group of at most eight gates
   * - ``eco1_spatial_bypass_0`` to ``_19``
     - nor2b_1
     - x 1,411.7 to 1,629.6, y 926.1 to 1,077.3
     - Spatial weight copy forced to 0, one gate in front of each of its
       20 flops
   * - ``eco1_gain_bypass_0`` to ``_7``
     - nor2b_1
     - x 1,450.1 to 1,473.1, y 1,081.1 to 1,118.9
     - Gain into the sharpening multiplier forced to 0, one gate on each
       gain bit, at the middle of that bit's loads
   * - ``eco1_blend_bypass``
     - nor2b_1
     - (1,207.2, 865.6)
     - Blend flag forced to 0 at the copy stage

Every clock leaf of the register file's gate and of the active set's gate
drives 8 flops in release 1.0, the kit's fanout limit. Those two flops
therefore run on a free-clock leaf (``clknet_leaf_3_cfg_clk`` and
``clknet_leaf_121_pix_clk``), chosen among the leaves with room within
300 um as the one whose sinks are clocked nearest to the twin's arrival
(11 ps and 7 ps away). A first layout that took the nearest free leaf clocked
``params[144]`` 0.18 ns before its twin and raised the ``pix_clk`` skew from
0.276 to 0.453 ns at the slow corner. The same layout drove the enable from
the flop alone, which took 0.73 ns into the sharpening multiplier's path.
The trunk buffer gave that back.

Of the 111 rerouted nets, 44 are new, 49 are nets of release 1.0 whose pins
changed (the D, scan and clock nets of the twins' neighbours, the eight gain
bits, the spatial copy's inputs, the select and enable nets that the new
gates read), and 18 are nets beside them that the detailed router moved to
keep its spacing rules. We counted them by comparing the wiring of every net
in the start and final DEF that sign-off's frozen check wrote. Incremental global routing took 0.3 s, and
the detailed router closed the 32 violations of its first pass in the
second, in 1.5 s of wall time on 8 threads.

.. image:: eco1_cells.png
   :alt: The ECO cells, highlighted in the part of the core that holds them

The picture shows the core from (1,100, 840) to (1,660, 1,140) um with the
new cells highlighted and signal wires hidden.
