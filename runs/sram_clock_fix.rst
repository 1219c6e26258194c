SRAM clocks off the gated tree
==============================

The function checks on the routed width-3 layout (``routed_function.rst``)
found the final netlist wrong: every bench run failed, and the equivalence
check named A_CLK and A_BIST_CLK of all six SRAMs. The clock tree stage had
hung each SRAM's clock buffer on the input net of its pin registers' leaf
buffer, and those registers sit behind their own clock gate (``u_pin_gate``).
The SRAMs were then clocked only in cycles in which their read registers
loaded. Nothing in the flow's own checks could see it: timing, DRC, LVS and
the equivalence check of the stitched netlist all ran before or beside the
clock tree, or accept a gated clock.

Fix
---

The clock tree stage now walks from the pin registers' leaf net up to the
root and takes the input of the last clock gate on the way, which is free
pix_clk. From there each SRAM gets a chain of buffers as deep as the way from
that net to the registers, 7 cells here, so that its edge stays close to
theirs. Where the chosen net is already at the fanout limit of 8, the chain
starts one level higher and gets one more buffer; the first try without that
put a ninth load on ``clkbuf_leaf_2_pix_clk``.

The same round found ``pix_rst_n`` on logic with no buffer in between. Its
buffer from placement had been removed by a later repair. The global route
stage now gives every input that lost its buffer a new one after the last
repair, clocks aside.

.. list-table::
   :header-rows: 1

   * - Layout
     - SRAM clock from
     - SRAM clock, slow (ns)
     - equiv, rtl
     - WNS slow (ns)
     - Hold fast (ns)
   * - ``e89535f``
     - gated pin register clock
     - 1.59 to 1.84 at placement
     - FAIL, 12 SRAM pins
     - +0.909
     - +0.046
   * - this run
     - free pix_clk, 7 buffers
     - 0.88 to 1.16
     - PASS
     - +1.080
     - +0.061

With extracted wires the SRAM clock pins now see 0.88 to 1.16 ns at the slow
corner, early to late, against 1.02 to 1.39 ns at the flops. They are up to
0.14 ns ahead of the earliest flop, closer than the stock tree's 0.3 ns.

``signoff run --only equiv,rtl,slack,clocks,electrical,routing,antenna,placement``
on this layout passed every item but the pending rows of equiv and rtl,
which no longer cover a failing item, with 1.10 ns of setup slack and
0.04 ns of hold slack. The bench and gate simulation of the final netlist
were not rerun in this round.
