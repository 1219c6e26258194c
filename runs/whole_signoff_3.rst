Third whole sign-off run
========================

After the BIST read-data gate was opened in reset (commit ``d3b27de``, from
a failing bench run, see the specification's section on the frozen outline)
the layout was rebuilt at commit ``d7db1ee``. The rebuilt DEF was byte for
byte the one that a separate build folder had made from the same commit,
which confirms that the flow repeats. The whole run took 35 minutes on 12
cores and ended::

  PASS  lvs          10 of 10 items passed, 665 s
  PASS  drc          3 of 3 items passed, 2080 s
  SIGNOFF PASS nr3d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran with ``--record``, so ``runs/signoff.csv`` holds its figures for the
record check of later runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (``d654036``)
     - Run 3 (``d7db1ee``)
   * - setup slack, func, slow (ns)
     - +1.047
     - +1.065
   * - setup slack, shift, slow (ns)
     - +7.671
     - +8.346
   * - hold slack, both modes, fast (ns)
     - +0.027
     - +0.041
   * - clock skew, port skew (ns)
     - 0.166, 0.079
     - 0.135, 0.082
   * - clock slew (ps)
     - 68
     - 69
   * - power (mW, typical corner, estimate)
     - 64.3
     - 64.5
   * - static IR drop
     - 0.083%
     - 0.069%
   * - synthesized cells
     - 31,030
     - 31,007
   * - coverage, lines and branches
     - 100%, 99.61%
     - 100%, 99.61%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The project's own checks on the same layout (built in a separate folder from
the same commit, identical DEF) all pass: clock skew within pix_clk 0.276 ns
at the slow corner and 0.114 ns at the fast one in both modes, SRAM clock
pins included; the scan shift through all eight chains (612 or 613 flops on
pix_clk, 324 on cfg_clk); the four-state reset check of the routed netlist;
and the floorplan and scan target check.

Not checked: metal density and fill. Sign-off checks density only when the
configuration asks for it, and ours does not, since the block has no fill.
