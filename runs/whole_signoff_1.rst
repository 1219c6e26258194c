First whole sign-off run
========================

``signoff run signoff/nr3d.toml`` ran (every check, both modes, the slow,
typical and fast corners) on the routed width-3 layout of
``sram_clock_fix.rst``, built at commit ``89d241b`` (RTL of ``8ba0d54``). It took 47 minutes on 12 cores, 33 of them in the DRC deck's
extra rules. The verdict was SIGNOFF FAIL, and every failure was a row of
``signoff/pending`` written before the layout existed, under which nothing
failed any more::

  fail pending/*: nothing fails under the pending row nr3d:equiv: remove the row
  SIGNOFF FAIL nr3d (not signed off): 24 passed; failed: gatesim, equiv, rtl,
  power, ir; open: record; not applicable: frozen, rebuilt, levels, faults

The pending list was removed. The scan outputs of this layout were still
ungated (``scan_out_gate.rst``), so the layout was rebuilt and the whole run
repeated on it (``whole_signoff_2.rst``).

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Worst setup path
     - Hold slack (ns)
     - Worst hold path
   * - func, slow
     - +1.097
     - SRAM 3 read data to its pin register ``dout[2]``
     - +0.226
     - ``u_bist.sram_bm[10]`` to SRAM 1
   * - func, fast
     - +2.408
     - ``prev_tvalid`` to ``u_stream_ctrl.prev_starts[1]``
     - +0.040
     - SRAM 0 pin register ``dout[4]`` to SRAM 1 write data
   * - shift, slow
     - +7.645
     - commit bank to the active parameters
     - +0.226
     - as in func
   * - shift, fast
     - +8.685
     - as in shift, slow
     - +0.040
     - as in func

The worst setup path is the SRAM read path that the plan budgeted at 0.7 ns
of slack. The worst hold path is the line-buffer cascade, from one SRAM's pin
register into the next SRAM's write data at the fast corner.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - 16 of 16, skew 0.225 ns, port registers within 0.152 ns of the mean, clock slew 67 ps
   * - electrical
     - 19 of 19
   * - routing, antenna
     - 6 of 6, 1 of 1, 1.96 m of signal wire, 266,186 vias
   * - placement
     - utilization 55.7% (cells, taps and SRAMs over the core after the clock tree and repair)
   * - power
     - 64.4 mW on the workload, 24.1 mW of it in the SRAMs (typical corner)
   * - ir
     - 0.073% (0.87 mV), fed at the 300 points of ``[power]``
   * - drc, lvs
     - 3 of 3 and 10 of 10, no marker; density not checked
   * - gatesim
     - every run on the synthesized and final netlists from four starts, the 23rd item being the stale row
   * - mutants
     - 28 of 30 and 20 of 20 in control logic
   * - coverage
     - 99.85% of lines, 98.83% of branches

Surviving mutants
-----------------

Two of the 30 mutants of the default draw survived, inside the bar of 26::

  note: survivor 19 (all): rtl/reset_sync.sv:19: u_cfg_reset.test_mode stuck at 1
    as the condition of 'test_mode ? rst_n_in : released', in the logic of u_pix_reset.rst_n_out
  note: survivor 24 (all): rtl/stream_ctrl.sv:339: u_stream_ctrl.row_select[21] stuck at 0

The first lets the pixel reset's release through two cycles early. The pixel
side then asks for a parameter copy, which takes far longer than two cycles,
so no output moves earlier. The second changes a row select that only the
last two output lines of a frame damaged in its second line use, and the
interface specification leaves their values open. The bench already checks
that no output rises sooner than a synchronizer allows and that the lines of
a damaged frame keep their framing. No test from the specification was found
that tells either mutant apart, so both stay listed here.
