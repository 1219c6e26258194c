Release 1.0
===========

Release 1.0 is commit ``5a7c02e``. It was cloned into a fresh checkout with
an empty ``build/`` folder, where these ran in order: ``make signoff`` (every stage from
synthesis to GDS, the whole sign-off run with ``--record`` and the project's
own checks), ``signoff run signoff/nr3d.toml --release`` and ``make handoff``.
This is also the closing run at the head of main after the open items of the
third whole run were closed: the frozen outline joined the limits, the
release timing after each reset and the last lines of a damaged frame were
settled and checked, the cascade write-address assertion was added, and the
project-own pending rows were removed. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, own checks pass
     - 46 min (2,765 s), 8 layout threads
   * - ``signoff run ... --release``
     - SIGNOFF PASS, release bars met
     - 15 min (885 s)
   * - ``make handoff``
     - every view written, each stage check passed
     - 26 s

The sign-off report of ``make signoff`` ended::

  PASS  lvs          10 of 10 items passed, 926 s
  PASS  drc          3 of 3 items passed, 2607 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 8 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nr3d: 30 passed; not applicable: frozen, rebuilt, levels, record

The recorded figures equal those already in ``runs/signoff.csv``, so the file
did not change. The release run then read ``record`` against them.

The release run judged the same layout with nothing open and compared the
figures with the record. It leaves out the kit's extra DRC rules for a
design of over 10,000 cells, which the run of ``make signoff`` had passed.
It ended::

  PASS  drc          3 of 3 items passed, 871 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 6 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` then wrote the GDS, the abstract LEF, the slow and fast
Liberty views, the netlist, the SPEF and the four SDC files into
``build/handoff/``. The LEF, both Liberty views, the SDC files, the netlist
and the SPEF are byte for byte those read back once in the run record
"Hand-off views, read back once", and the GDS differs from the one read there
only in the date stamps of its library and cell records. That reading
therefore holds for the release views.

The layout repeats
------------------

The synthesized netlist, the final DEF, the final netlist and the SPEF of the
clean checkout are byte for byte those of the layout of commit ``d7db1ee``
that the third whole run signed off. The simulation-only assertion added to
``nr3d`` since then leaves the synthesized netlist unchanged, and no flow
script changed. The figures of the layout are therefore those of run 3, and
only the function checks moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (``d7db1ee``)
     - Release 1.0 (``5a7c02e``)
   * - setup slack, func, slow (ns)
     - +1.065
     - +1.065
   * - setup slack, shift, slow (ns)
     - +8.346
     - +8.346
   * - hold slack, both modes, fast (ns)
     - +0.041
     - +0.041
   * - clock skew, port skew (ns)
     - 0.135, 0.082
     - 0.135, 0.082
   * - power (mW, typical corner, estimate)
     - 64.5
     - 64.5
   * - static IR drop
     - 0.069%
     - 0.069%
   * - die area (um2), goal at most 2,723,683
     - 2,723,683 (no goal)
     - 2,723,683
   * - synthesized cells
     - 31,007
     - 31,007
   * - coverage, lines and branches
     - 100%, 99.61%
     - 100%, 99.62%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cascade writes checked, workload run
     - not checked
     - 67,584
   * - faults planted and caught
     - none listed
     - 1 of 1
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The project's own checks on the final layout passed in the same
``make signoff``: the four-state reset check on the final netlist (831 pixel
and 384 configuration cycles, every output known), the scan chains (8 chains,
4,613 flops, each shifted at its traced length with 0 wrong bits), clock skew
within ``pix_clk`` (0.276 ns slow, 0.114 ns fast, in both modes, limit
0.6 ns) and the floorplan and scan targets.

Worst paths
-----------

The excerpts come from the timing reports of the sign-off run of
``make signoff``. Positions are in um from the lower left corner of the die,
from the final DEF.

Setup, ``func``, slow corner, +1.065 ns. The path starts at SRAM 3
(``u_line_buffer.g_row[3]``, lower left at 20.16, 22.68, pins on its north
edge at y = 359) and ends at its own read-data register, placed at
(44.6, 366.7) in the pin band just above the SRAM::

  1.2218 ^ u_line_buffer.g_row[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x32_c2_bm_bist)
  8.8725 ^ u_line_buffer.g_row[3].u_sram.u_macro/A_DOUT[2] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
  8.8728 ^ u_line_buffer.g_row[3].u_sram.dout[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  9.9376   data required time
  1.0647   slack (MET)

The SRAM's read access (7.65 ns with the 5% derate) is the whole path. The
wire to the register is 0.3 ps, so neither placement nor routing can add to
the margin. The four next worst paths are other read bits of the same SRAM,
at +1.067 to +1.071 ns (the report lists five paths of each group). The
recovery checks behind the pixel reset synchronizer start at +5.05 ns.

Hold, ``func`` and ``shift``, fast corner, +0.041 ns in both modes. The path
starts at the read-data register of SRAM 1 (``u_line_buffer.g_row[1]``),
placed at (497.8, 812.7) in the pin band under that SRAM, and ends at the
write-data input of the next SRAM of the cascade, SRAM 2, whose pins lie on
its north edge at y = 359, about 450 um further south::

  0.5576 ^ u_line_buffer.g_row[1].u_sram.dout[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  0.6951 ^ u_line_buffer.g_row[1].u_sram.dout[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  0.7826 v rebuffer3372/Y (sg13g2_inv_1)
  0.8176 ^ rebuffer3374/Y (sg13g2_inv_2)
  0.9456 ^ hold5787/X (sg13g2_dlygate4sd2_1)
  0.9459 ^ u_line_buffer.g_row[2].u_sram.u_macro/A_DIN[1] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
  0.3305    0.9045   library hold time
  0.0414   slack (MET)

The report lists the five worst hold paths of each clock. Those of
``pix_clk`` all end at write-data inputs of the line-buffer cascade (SRAM 2,
and SRAM 1 from SRAM 0), in both modes, so no scan path is among them. Those
of ``cfg_clk`` start at ``reg_wdata`` ports or register-port flops and end in
the register file, from +0.130 ns. The SRAM's hold time of 0.33 ns is what
makes the SRAM class tight. The flow's hold margin of 0.1 ns (``hold_margin`` in the flow
settings, used by the hold repair after the clock tree and on global routes)
is in effect on these endpoints: this path carries the repair's delay cell
``hold5787``, and at global route the worst hold slack of the same class was
+0.100 ns. Detailed routing and extraction then took about 0.06 ns of it
(+0.057 ns in the flow's own report after routing, +0.041 ns at sign-off with
the 5% derate). At the slow corner the same path has +0.239 ns.

Setup, ``shift``, slow corner, +8.346 ns. The worst path is a crossing, from
``u_config.u_param_sync.params_valid`` (pixel side, at 1,058.9, 960.1) to the
first stage of its synchronizer on the configuration side (at 1,102.6,
1,016.8), both under the register port on the north edge::

  0.3859 ^ u_config.u_param_sync.params_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
  0.5431 v _52654_/Y (sg13g2_inv_1)
  0.5447 v u_config.u_cfg_regs.u_sync_params_valid.first_stage$_DFF_PP1_/D (sg13g2_sdfrbpq_1)
  9.2600   max_delay
  8.3459   slack (MET)

Its bound is the constraints' one pixel period on every crossing, which
holds in ``shift`` too. Nothing limits it. The worst path of a clock in
``shift`` is an input port, ``in_tuser``, with +21.8 ns against half of the
50 ns shift period.

What was not run
----------------

- Metal density and fill: the chip's, since fill belongs to the chip (the
  integration notes, section "Supplies").
- No ECO stage: the routed layout had no violation to repair.
- The SRAMs are black boxes in LVS and rest on the kit's typical view for
  power, so the power figure is an estimate.
- Gate-level runs carry no cascade write-address assertion, which exists in
  the RTL runs only.
- Mutant 24 of the default draw survives. It changes no output in any cycle
  (run record "Surviving mutants of the default draw").

Shorter runs around the release
-------------------------------

- At ``35bf12e``, ``signoff run --only lock,placement,goals`` on the routed
  layout measured ``die_area_um2=2.7237e+06`` against the new outline goal.
  The goal passed, and the three bench goals failed only because that run
  left the bench out, as its report said (``this run measured no figure
  bench_input_stall_cycles``).
- At ``9fd87ca``, ``signoff run --only bench --record`` passed 15 of 15 and
  wrote the new figure ``bench_cascade_writes_checked=67584`` to
  ``runs/signoff.csv``. The other bench figures were unchanged.
- ``.ci/run`` on a clean clone with an empty HOME printed ``ci: 6 passed, 0
  failed`` at ``5a7c02e`` (3 min 43 s), at ``0f92b88`` (3 min 36 s) and at
  ``c360e5d`` (3 min 56 s).
- At ``2242a56``, after the hand-off stage lost its own insertion report and
  the bench's rule state got one starting point, ``make bench`` and
  ``make bench-sim`` passed 11 of 11, and ``make handoff`` wrote views equal
  byte for byte to those of the release.
