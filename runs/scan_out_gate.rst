Scan outputs unknown after reset
================================

The four-state reset check (``make check-xprop-netlist``) on the routed
netlist of ``sram_clock_fix.rst`` (``build/flow/final.v`` of 05:03) failed,
although the same check passes on the RTL and on the synthesized netlist::

  XCHECK 83.34 ns: scan_out[6:0] is XX, unknown
  XCHECK 92.60 ns: scan_out[6:0] is XX, not 0 with scan off
  XCHECK FAIL: 1138 faults over 831 pixel and 384 configuration cycles

The RTL ties the scan outputs low, and the scan stitch connects each port to
the last flop of its chain. Chains 0 to 6 end on data registers that have no
reset, so their scan outputs are unknown after reset and change with the
data in functional operation. Chain 7 ends on a register with a reset and
passed. The interface specification asks every output to read 0 after reset.

Fix
---

The stitch now drives each scan output through an AND gate of the chain's
last flop with ``scan_en`` (``scan_out_gate_0`` to ``_7``), so the outputs
read 0 outside shift. The chain tracers of the scan shift check and of the
floorplan check pass through the gate's data input. The specification says
so in its section on scan.

.. list-table::
   :header-rows: 1

   * - Check on the rebuilt layout (commit ``d654036``)
     - Before
     - After
   * - four-state reset check, routed netlist
     - FAIL, 1,138 faults
     - PASS, 831 pixel and 384 configuration cycles
   * - scan shift, 8 chains, 256 bits each
     - PASS
     - PASS, lengths 612 to 613 and 324
   * - floorplan and scan target check
     - PASS
     - PASS
   * - flow's own setup slack, slow corner (ns)
     - +1.080
     - +1.026
   * - flow's own hold slack, fast corner (ns)
     - +0.061
     - +0.032
