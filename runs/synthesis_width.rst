Synthesis at three window widths
================================

The full RTL was synthesized at ``WINDOW_WIDTH`` 3, 5 and 7 to choose the
width whose cell count comes nearest the planned 32,000 cells. The RTL was
commit ``6a38e38`` with the working tree's edits to the filter units, the
constraints were ``constraints/nr3d_func.sdc`` and synthesis ran at the slow
corner with every register kept (``make synth-widths``). Counts include the
clock gates and tie cells and leave out the six SRAMs.

.. list-table::
   :header-rows: 1

   * - Width
     - Cells
     - Without buffers
     - Registers
     - Area incl. SRAMs (um2)
     - Worst slack, ideal clocks (ns)
     - TNS (ns)
   * - 3
     - 31,377
     - 30,384
     - 4,467
     - 1,320,006
     - -1.105
     - -2.78
   * - 5
     - 41,206
     - 39,956
     - 5,287
     - 1,446,854
     - -0.759
     - -1.43
   * - 7
     - 55,694
     - 53,936
     - 6,817
     - 1,645,255
     - -0.688
     - -2.79

Width 3 is nearest 32,000 cells (2% under). Width 5, the planned width, is 29%
over, and the plan's count by unit (37,000 to 40,000 cells) was close. The
width is the RTL's parameter default, which the flow follows and which is
still 5. The outline changes with it: at width 3 the core area from the same
utilization would be about 2.53 mm2 instead of 2.82 mm2.

Worst paths
-----------

The slacks above are by ideal clocks and fan-out wires before any repair.
With its estimate of the layout (wires, clock tree, port buffers) synthesis
calls the clock met at every width, by 0.10 to 0.36 ns. At every width the
worst paths start at the stream inputs and end in the position counters of
``stream_ctrl``:

.. list-table::
   :header-rows: 1

   * - Width
     - Endpoint
     - Slack (ns)
   * - 3
     - ``u_stream_ctrl.prev_port_last`` from ``prev_tvalid``
     - -1.105
   * - 3
     - ``u_stream_ctrl.in_port_last`` from ``in_tvalid``
     - -0.577
   * - 5
     - ``u_stream_ctrl.prev_port_last`` from ``prev_tvalid``
     - -0.759
   * - 5
     - ``u_stream_ctrl.prev_port_y[11]`` from ``prev_tvalid``
     - -0.373
   * - 7
     - ``u_stream_ctrl.prev_port_last`` from ``prev_tvalid``
     - -0.688
   * - 7
     - ``u_filter.u_sharpen.scaled[19]``, the first register-to-register path
     - -0.146

``prev_tvalid`` arrives at 65% of the period, which leaves 3.24 ns inside the
block, and the path to ``prev_port_last`` holds 13 gates (3.6 ns at
width 3). The plan registers the previous-frame inputs at the pins, so this
path is in the RTL and wants a register at the pin or fewer gates behind it.
Placement with setup repair met it at width 5 (see ``first_placement.rst``),
with little margin for the clock tree's skew at the port registers.
