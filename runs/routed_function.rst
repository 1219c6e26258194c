Function and equivalence on the routed width-3 layout
=====================================================

The function and netlist checks of sign-off ran on the routed layout of
``width3_layout.rst`` (``build/flow/final.def`` of 04:11), which passes every
timing and layout item. These runs found that the final netlist does not do
what the RTL does, and why.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size
     - PASS
   * - bench, 11 runs on the RTL
     - PASS, latency 19 cycles, no input stall, no output gap
   * - goals
     - PASS, 3 of 3
   * - structure, crossings
     - PASS, 143 crossings as listed
   * - gatesim, synthesized netlist
     - PASS, 11 runs from 4 starts
   * - gatesim, final netlist
     - FAIL, 0 of 11 runs
   * - equiv
     - FAIL, 12 of 948 macro inputs differ
   * - rtl
     - FAIL, the same 12 pins, 50 registers undecided
   * - power, ir
     - not measured, the workload fails on the final netlist

The lines that decided it::

  fail macros: 12 of 948 macro inputs differ from the synthesised netlist:
    u_prev_buffer.u_cascade.g_row[1].u_sram.u_macro/A_BIST_CLK, .../A_CLK, ...
  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL in workload
    with 3 errors, after: ERROR at 3588.25 ns: case 0 pixel (0, 0): output a500, expected 6718

Diagnosis
---------

The 12 pins are A_CLK and A_BIST_CLK of the six SRAMs. In the final DEF each
SRAM's clock buffer takes its input from the gated clock of the SRAM's own
read registers, for example::

  - clknet_sram_0 ( clkbuf_sram_0 X ) ( u_line_buffer.g_row[0].u_sram.u_macro A_CLK ) ...
  - clknet_0__00252_ ( clkbuf_0__00252_ X ) ... ( clkbuf_sram_0 A )
  - _00252_ ( u_line_buffer.g_row[0].u_sram.u_pin_gate.u_cell GCLK ) ( clkbuf_0__00252_ A )

The clock tree step puts each SRAM's buffer beside the leaf buffer of its
read registers, on that buffer's input net. Those registers sit behind their
own clock gate, so the SRAM sees a clock edge only in cycles in which its read
registers load, and its accesses in all other cycles never happen. The first
output pixel already differs. The RTL clocks the SRAMs from the free pix_clk.

Fix
---

The SRAM buffers must hang on a net of the pix_clk tree that no clock gate
follows, for instance the net that feeds the CLK pin of the read registers'
clock gate. That is a change in the clock tree step of the flow. The rows of
``signoff/pending`` for equiv, rtl, gatesim, power and ir stand until a layout
with that change passes them.
