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
keep its spacing rules. They were counted by comparing the wiring of every net
in the start and final DEF that sign-off's frozen check wrote. Incremental global routing took 0.3 s, and
the detailed router closed the 32 violations of its first pass in the
second, in 1.5 s of wall time on 8 threads.

.. image:: eco1_cells.png
   :alt: The ECO cells, highlighted in the part of the core that holds them

The picture shows the core from (1,100, 840) to (1,660, 1,140) um with the
new cells highlighted and signal wires hidden.

Timing and the new paths
------------------------

The longest new path runs from ``params[144]`` through the trunk buffer, a
group buffer and a gain gate into the sharpening multiplier and ends at
``u_filter.u_sharpen.scaled[19]``. In the finishing stage's own report it is
the worst ``pix_clk`` path of the layout, at +1.053 ns (slow corner), level
with the SRAM read path. With sign-off's 5% derate the SRAM read path stays
the worst, at +1.065 ns, as in release 1.0. The new crossing from the bank
bit to ``params[144]`` is the worst path of ``shift`` (+8.335 ns against its
one-period bound, 8.346 ns in release 1.0). The two free-clock flops bring
no hold path near the limit: the worst hold paths of both modes are the SRAM
cascade's, unchanged.

Before and after
----------------

Both columns are whole sign-off runs of ``make signoff``'s kind: release 1.0
from its release run at ``5a7c02e``, and ECO 1 from the run of
``signoff/nr3d_eco1.toml`` at ``a35cc41`` (its bench figures from the
function run that followed at ``8c03f12``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup, ``func``, slow (ns)
     - +1.065
     - +1.065
   * - setup, ``shift``, slow (ns)
     - +8.346
     - +8.335
   * - hold, ``func``, fast (ns)
     - +0.041
     - +0.041
   * - hold, ``shift``, fast (ns)
     - +0.041
     - +0.041
   * - hold of the SRAM cascade class, SRAM 1 read register to SRAM 2
       A_DIN, fast (ns)
     - +0.041
     - +0.041
   * - hold, ``func``, slow (ns)
     - +0.239
     - +0.239
   * - ``pix_clk`` skew, slow and fast (ns, ``make check-skew``)
     - 0.276, 0.114
     - 0.276, 0.114
   * - static IR drop
     - 0.069% (0.83 mV)
     - 0.069% (0.83 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - power on the workload, typical corner (mW, estimate)
     - 64.46
     - 64.47
   * - placed cells, registers
     - 36,319, 4,613
     - 36,363, 4,616
   * - cell area (um2)
     - 592,853
     - 593,452
   * - wire length (um)
     - 2,008,255
     - 2,011,270
   * - crossings, timed endpoints
     - 139, 21,340
     - 140, 21,358

Sign-off of the ECO
-------------------

The configuration ``signoff/nr3d_eco1.toml`` includes the same locked
limits, points at the patched copy's design, bench and reference netlist,
and keeps ports, pins, pin order, outline, placement and the clock trees
frozen against release 1.0's final DEF, with the three new flops as the only
listed clock-tree changes. Its whole run ended::

  PASS  frozen       7 of 7 items passed, 309 s
          note: clock_tree: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed, 186 s
  PASS  lvs          10 of 10 items passed, 822 s
  PASS  drc          3 of 3 items passed, 2317 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nr3d_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: ECO goals
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_added``
     - at most 44
     - 44
   * - ``nets_rerouted``
     - at most 111
     - 111
   * - ``bench_bypass_input_stall_cycles``, ``bench_bypass_output_gap_cycles``
     - 0
     - 0, 0
   * - ``bench_bypass_latency_cycles``
     - at most 24
     - 19

The function checks ran on the patched copy: 12 bench runs on the RTL, on the
synthesized reference and on the final netlist (24 of 24 gate-level runs),
coverage 100% of lines and 99.62% of branches, mutants 29 of 30 and 20 of 20.
The draw picks the same 52 mutants as release 1.0's, at lines that the patch
moved, and none of them falls on the new lines.
The survivor is mutant 24 of release 1.0 (``row_select[21]``), with the
argument in the run record "Mutant survivors". The bench's bypass run was
shown to fail against the release RTL and against seven broken copies of the
patched RTL, each a way the change could be wrong (the blend flag not
forced, the bit taken live without a commit, the previous-frame stream
stopped, the bit lost at a pixel or a configuration reset, the bit sampled at
the TUSER beat, a copy taken during the drain).

The project's own checks passed on the ECO layout (``make eco-checks``): the
four-state reset check on the final netlist, the scan chains (8 chains, 4,616
flops, chain 3 at 613 and chain 7 at 326, each shifted at its length with 0
wrong bits), the clock skew of both modes at both corners and the floorplan
targets.

Runs before the final layout
----------------------------

- The first ECO layout named a cell and a net alike
  (``eco1_registers_bypass_write``). Sign-off could not read its netlist, so
  equiv, rtl, structure, crossings and frozen failed with ``Cannot add cell
  ... because a signal with the same name was already created``, while
  slack, electrical, clocks, placement and routing passed. The net was
  renamed.
- The second layout took the nearest free clock leaf and drove the enable
  from the flop alone. Its sign-off run was stopped during DRC once the
  skew check had shown ``pix_clk`` at 0.453 ns against 0.276 ns (slow), the
  cause being ``params[144]`` clocked 0.18 ns early. An intermediate layout
  with the leaf chosen by arrival brought the skew back to 0.276 ns but
  lost 0.2 ns of setup on the gain path (+0.847 ns in the flow's report),
  since the weak flop then drove the long wire itself. The trunk buffer of
  the final layout mends that (+1.053 ns).
- After the release, the stage took its scan enable candidates from the
  scan flops alone and dropped its own timing report (commit ``01303b8``).
  It rebuilt the same DEF byte for byte, and ``make eco-checks`` passed on
  it.

Bypass faults in sign-off
-------------------------

After release 2.0's review the seven broken copies became ``[[fault]]``
entries of ``signoff/nr3d_eco1.toml`` (commit ``2f06cd4``). Each is a patch
of the patched copy in ``tests/faults/bypass_*.patch`` and must turn the
bench item ``run/test=bypass,seed=7`` from pass to fail. Built by hand in
folders of their own, the clean copy passed the bypass run and each fault
failed it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
     - First error of the bypass run
   * - ``bypass_blend_flag``
     - the blend flag is loaded without the bypass mask
     - case 1 pixel (0, 0): output 6628, expected 652d
   * - ``bypass_live_bit``
     - the pixel side takes CTRL.BYPASS from the register, uncommitted
     - case 8 pixel (0, 0): output 6627, expected 682c
   * - ``bypass_prev_stopped``
     - the previous-frame stream stops in a bypassed frame (TEMPORAL_EN
       masked by BYPASS where the top module passes it on)
     - 0 previous-frame beats were taken in the bypassed workload
   * - ``bypass_pixel_reset``
     - the first copy after a pixel reset drops the bit
     - the frame after a pixel reset alone with BYPASS committed came out
       filtered
   * - ``bypass_config_reset``
     - a configuration reset clears the active bit
     - the frame after a configuration reset alone with BYPASS committed
       came out filtered
   * - ``bypass_tuser_sample``
     - the bit is sampled at the TUSER beat
     - a frame held back by BIST came out filtered
   * - ``bypass_drain_copy``
     - the pixel side reads as idle during the drain, so a set is copied
       under the last pixels of a frame
     - case 7 pixel (27, 15): output 71d0, expected 6fd8

``signoff run signoff/nr3d_eco1.toml --only faults`` then caught all seven
in 300 s (its report: faults pass, 7 items, each "caught by
bench:run/test=bypass,seed=7"), and the whole ECO run of the release 2.0 run planted them again
(``faults 7 of 7 items passed, 79 s``). The faults were run only against the
bypass item, not through the other eleven bench runs.

What was not run
----------------

- No hold or timing repair: the layout had no violation, so the stage has
  none.
- No mutant of sign-off's draw falls on the new logic. The seven faults
  above stand in for them.
- Metal density and fill stay the chip's, as in release 1.0.
