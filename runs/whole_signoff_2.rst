Second whole sign-off run
=========================

The second whole run took the layout rebuilt with gated scan outputs
(``scan_out_gate.rst``, commit ``d654036``, RTL ``8ba0d54``) and an empty
list of open items. It ran every check in both modes at the three corners in
44 minutes on 12 cores and ended::

  PASS  drc          3 of 3 items passed, 2642 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS nr3d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

During the run a bench run from another random start state failed on the
RTL of this layout, so the RTL changed once more and the layout was rebuilt
(``whole_signoff_3.rst``). This run's verdict therefore holds for commit
``d654036`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (``89d241b``)
     - Run 2 (``d654036``)
   * - setup slack, func, slow (ns)
     - +1.097
     - +1.047
   * - setup slack, shift, slow (ns)
     - +7.645
     - +7.671
   * - hold slack, both modes, fast (ns)
     - +0.040
     - +0.027
   * - hold slack, func, slow (ns)
     - +0.226
     - +0.235
   * - clock skew, port skew (ns)
     - 0.225, 0.152
     - 0.166, 0.079
   * - clock slew (ps)
     - 67
     - 68
   * - power (mW, typical corner, estimate)
     - 64.4
     - 64.3
   * - static IR drop
     - 0.073%
     - 0.083% (0.99 mV)
   * - utilization after repair
     - 55.65%
     - 55.67%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - verdict
     - FAIL on stale open items
     - PASS

The worst hold path at the fast corner is still the line-buffer cascade, one
SRAM's pin register into the next SRAM's write data. It lost 13 ps against
run 1. Which placement change moved it was not traced.
