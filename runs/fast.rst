Fast grade (release 3.0)
========================

Release 3.0 is release 2.2's function at a 135 MHz pixel clock (7.407 ns)
in release 1.1's outline with its pins. The plan is the design
specification's section "Fast grade (release 3.0)", reviewed in rows FG-1 to
FG-5 of the design review. This record holds the trial that the plan rests
on, the RTL change with the path it fixed and its latency cost, the layout
with its pictures, the worst paths at each stage and the closure by class,
and the comparison with release 2.2.

Trial
-----

Release 2.2's function, unchanged (the patched copy in ``build/eco2/src``),
synthesized with the grade's constraints and laid out in the grade's outline
with release 1.1's pins, scan flops, clock gates, OCV and uncertainty in:
``make fast-trial-place`` and ``make fast-trial-unit-paths`` at global route
and with ``PATHS_STAGE=detail_place``, at commit ``fbc7392``. The trial's
constraints are the grade's without the two-cycle read, which release 2.2's
RTL does not have. A rerun at ``990f3d2``, after that split, gave the same
placement report.

- Synthesis: 31,143 cells with the SRAMs (817 buffers), 4,622 registers.
  Synthesis estimated the clock missed by 0.02 ns outside the SRAM read, and
  reported the SRAM read as its latest path (wns -0.965 ns).
- Floorplan: the netlist holds 54.08% of the core of 2,261.76 x
  1,137.78 um, with the scan flops counted.

.. list-table:: Setup endpoints at the slow corner
   :header-rows: 1

   * - Slack (ns)
     - Placement
     - Global route
   * - below -0.50
     - 192
     - 192
   * - -0.50 to -0.25
     - 1
     - 0
   * - -0.25 to 0
     - 1
     - 0
   * - 0 to 0.25
     - 7
     - 1
   * - 0.25 to 0.50
     - 14
     - 5
   * - 0.50 to 1.00
     - 148
     - 142
   * - 1.00 to 2.00
     - 532
     - 408
   * - 2.00 and more
     - 9,820
     - 9,967
   * - All
     - 10,715
     - 10,715

The 192 endpoints below -0.5 ns are the pin registers of the six SRAMs, 32
bits each. Their worst path at placement:

::

  u_line_buffer.g_row[1].u_sram.u_macro/A_CLK       0.000
  u_line_buffer.g_row[1].u_sram.u_macro/A_DOUT[30]  7.623
  u_line_buffer.g_row[1].u_sram.dout[30]$_DFF_P_/D   7.623  data arrival
  clock uncertainty                                -0.280
  library setup time                               -0.333  required 6.794
                                                   -0.829  slack (VIOLATED)

The worst path of each unit is in the design specification's table
"Worst setup path of each unit in the trial". Outside the SRAM read the
least slack at placement is -0.308 ns, on ``in_tvalid`` through the frame
start and ``prev_accept`` into the previous-frame skid's ready, and -0.035 ns
on ``in_tready``'s output budget. Both meet at global route, where the tree's
latency enters the port budgets. The arithmetic's least is +0.247 ns (chroma
scale into the dividend register).

Decision: the SRAM read becomes a two-cycle read, and no other RTL is cut
before the first layout.

Flow probe
----------

Before the RTL changed, release 2.2's RTL was laid out once more through
GDS with the grade's constraints including the two-cycle read (commit
``990f3d2``, folder ``build/fast-pre``, not a make target), only to see
whether the flow closes the rest of the block at 7.407 ns in this outline.
The whole layout took 65 s. The flow's own reports gave setup +0.864 ns and
hold +0.060 ns at the finishing stage, with 55-56% utilization. The probe's
function is not release 2.2's (its read is one cycle), so nothing else was
judged on it.

RTL change
----------

``fast/rtl.patch`` (commit ``e743a14``), written after review rows FG-1 to
FG-5:

.. list-table::
   :header-rows: 1

   * - Change
     - Path it fixed
     - Latency
   * - SRAM reads in odd slots two pairs ahead; the live pair written at the
       edge after its odd slot from registers (16-bit held even pixel for
       each group, 6 write enable flops)
     - A_DOUT into the pin registers, -0.829 ns at placement in the trial,
       now a two-cycle path
     - none: the bench measures 19 cycles, as in release 2.2
   * - BIST: an access only if none at the edge before; pin register at
       t + 3, ``bist_dout`` at t + 4, ``bist_rsel`` one register longer
     - the same path for BIST reads
     - BIST reads one cycle longer at the ports; the function is unchanged
   * - The two-cycle read assertion in ``sram_1024x32``; the row store write
       check moved to the deferred write (FG-1)
     - none (simulation only)
     - none

The patch adds 47 flops net and two clock gates. Synthesis gave 31,146 cells
(948 buffers) and 4,669 registers, against the trial's 31,143 and 4,622, and
estimated the clock met with 0.18 ns to spare.

The RTL was frozen at ``e743a14``. No other path needed a cut: the first
layout met every path at the slow corner (below), so the frame start and the
arithmetic on the plan's watch list were left as they are.

Layout
------

``make fast-final`` from the frozen RTL: floorplan in release 1.1's outline
with its pins, scan, power grid, placement with the 24 spare clusters, the
clock trees, global and detailed route, fill and GDS, in about 90 s on 8
threads. Pictures: ``runs/fast_placed.png``, ``runs/fast_congestion.png``,
``runs/fast_routed.png``, which now show the layout with the port mends (run
record "Port mends of releases 3.0 and 4.0").

The first layout's SRAMs ran on the inverted clock. The clock tree stage
copies, for each SRAM, the way from the free clock at its pin gate's input to
the pin registers as a chain of the leaf's buffer master. The grade's tree
used inverter pairs below the pin gates (``sg13g2_inv_4``), so three copied
inverters clocked every SRAM on the falling edge. Sign-off's slack,
clocks and electrical checks passed on that layout (setup +0.437 ns, hold
+0.108 ns, layout of ``e743a14``), since the timing was consistent with a
falling-edge SRAM. The project's skew check failed it:
``pix_clk`` arrivals at the SRAM clock pins of 4.82 ns at the slow corner,
half a period late, against 1.29 to 1.42 ns at the registers. The stage now
copies the way cell by cell where it holds an inverter, with a buffer in
place of the clock gate (``9dccedb``). Releases 1.0, 2.0 and 2.1 were rebuilt
with the changed stage in new folders and came out byte for byte the same
(final DEF, netlist and SPEF), since their trees hold no inverter there.

.. list-table:: The layout at each stage (flow's own reports, slow corner setup, fast corner hold)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Utilization
   * - Floorplan
     - 
     - 
     - 54.2% (cells, clock gates and SRAMs over the core, scan flops counted)
   * - Placement
     - +0.923 (ideal clocks)
     - before the tree
     - 55%
   * - Clock tree
     - +0.764
     - +0.100
     - 56%
   * - Global route
     - stall enables +1.271 (``make fast-stage-paths``), least of every unit
       +0.824 (``prev_tready`` from its register, ``make fast-unit-paths``)
     - +0.100
     - 56%
   * - Finished
     - +0.896
     - +0.049
     - 56.0% (51,084 um2 added by the layout)

On the first layout, with the SRAMs on the inverted clock, the global route
gave +0.647 ns on the stall enables and +0.588 ns as the least of every unit,
both into A_MEN, which then had half a period. The table holds the mended
layout's figures.

Global route of the clock tree's database (``make fast-congestion``): overflow
of 1 on Metal2, none on other layers, tightest area 91% at (922, 749) um,
at the east end of the band between the north and south line-buffer SRAMs.
The detailed route ended with no violation.

Closure by class
----------------

From the sign-off run of ``slack``, ``electrical`` and 20 more checks on the
layout of ``9dccedb`` (SIGNOFF FAIL only on ``ir``, which needs the bench's
activity and ran later):

.. list-table::
   :header-rows: 1

   * - Class
     - Least slack (ns)
     - Path
   * - Setup, ``func``, slow corner
     - +0.944
     - ``prev_tvalid`` into the previous-frame skid's ready (port budget 65%)
   * - Stall enables at global route
     - +1.271
     - into the previous-frame row select of ``stream_ctrl``
   * - SRAM read, two cycles
     - +6.11 at the second edge, slow corner (the netlist with its SPEF,
       run record "Hand-off views of release 3.0, read back")
     - A_DOUT into the pin registers
   * - Hold, fast corner, both modes
     - +0.032
     - BIST byte mask into line SRAM 1, as in release 2.1 (+0.047)
   * - Setup, ``shift``, slow corner
     - +8.245
     - parameter valid into its synchronizer
   * - Skew within ``pix_clk``
     - 0.235 slow, 0.099 fast
     - ``make fast-checks``

Bench, mutants and faults
-------------------------

The bench patch ``fast/tb.patch`` changes the ID and BIST expectations
(accesses every other cycle or held for two, refused accesses on each SRAM,
``bist_dout`` at t + 4), checks the STREAM_ERR bound under a pixel reset at
eight ``cfg_clk`` phases and in four blended frames whose previous-frame beat
comes ten cycles late, and counts the states of the two-cycle read in every
run, failing a run whose required states never came. Its first form counted
the states at the SRAM wrapper pins and the front end's enables, which
sign-off's design check refuses (``bench/inside``: 55 places where the bench
reaches inside the design). It now counts them from the ports and its own
stimulus (``d181f7d``). Removing the stall frames, the successive resets or
the last BIST read from the stimulus made the run fail, each with the state
it missed. On release 2.2's RTL the new checks fail ``test=bist``,
``test=bypass`` (its BIST part) and ``test=registers``, and the other nine
runs pass.

.. list-table:: Read states reached, by run (port-level counts)
   :header-rows: 1

   * - Run
     - States
   * - ``test=stalls,seed=1``
     - output stalls 31 and 31, input underruns 72 and 81, previous-frame
       underruns 243 and 277 (phase 0 and 1); 10 frame starts, 150 line
       starts
   * - ``test=workload``, ``test=backtoback``
     - 3 frame starts, 189 line starts, 189 back-to-back lines; 2
       back-to-back frames
   * - ``test=bypass,seed=7``
     - 14,712 reads in bypassed frames, 293 of them with a stall
   * - ``test=bist,seed=6``
     - 883 BIST reads, 638 at their load's edge; entry after a frame 3 (3
       after a blended frame), exit after a read 1, exit before a frame 2
   * - ``test=resets,seed=5``
     - pixel reset with a read pending: 3 at phase 0, 2 at phase 1

Sign-off's default mutant draw on the copy caught 30 of 30 mutants (2 more
proved equivalent) and 20 of 20 control mutants, so no survivor needed a
test. The 13 planted faults were each caught in the run named for them: the
pin register loaded one cycle after the read and the double read by the
assertion's message, the BIST access in consecutive cycles in ``test=bist``
(by the assertion, before the bench's data check), one wrong bit of ID in
``test=registers``, and release 2.2's two row store and seven bypass faults
as before.

Against release 2.2
-------------------

Release 2.2's figures are from its release run at ``0b84ed8`` and, by unit,
from release 2.1's layout (run record "Power recovery (release 2.1)"), which
2.2 keeps cell for cell. Release 3.0's are from the sign-off run at
``d181f7d`` on the layout of ``9dccedb`` and ``make fast-checks``; by unit
from ``checks/power_units.py`` on that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (108 MHz)
     - Release 3.0 (135 MHz)
   * - Cells from synthesis, with the SRAMs
     - 31,317 (2.1's netlist; 2.2 changes wires only)
     - 31,140
   * - Cell area after layout
     - 600,162 um2
     - 599,213 um2
   * - Die
     - 2,088.48 x 1,043.28 um (2,178,869 um2)
     - 2,302.08 x 1,183.14 um (2,723,683 um2), release 1.1's
   * - Utilization at floorplan and after layout
     - 67.9% and 70.5%
     - 54.2% and 56.0%
   * - Setup, ``func``, slow corner
     - +1.076 ns (SRAM read path)
     - +0.944 ns (``prev_tvalid`` into the previous-frame skid's ready)
   * - Hold, fast corner
     - +0.047 ns (BIST byte mask into previous-frame SRAM 0)
     - +0.032 ns (BIST byte mask into line SRAM 1)
   * - Setup, ``shift``, slow corner
     - +7.176 ns
     - +8.245 ns
   * - Skew within ``pix_clk``, slow and fast
     - 0.313 and 0.119 ns
     - 0.235 and 0.099 ns
   * - Static IR drop, VDD
     - 0.104%
     - 0.080%
   * - Power on the workload
     - 52.60 mW
     - 62.64 mW (plan 65.75 scaled, about 68 with the additions; goal 72.3)
   * - clock, sequential, combinational, macro
     - 8.22, 23.44, 9.25, 11.68 mW (2.1)
     - 8.48, 29.36, 11.38, 13.42 mW
   * - ``u_line_buffer``, ``u_filter.tap_row``, clock tree
     - 8.80, 7.72, 7.69 mW (2.1)
     - 10.66, 9.62, 7.81 mW
   * - ``u_filter.radius``, ``u_window``, ``u_prev_buffer``, ``u_filter.u_divider``
     - 4.85, 4.48, 4.11, 2.38 mW (2.1)
     - 6.06, 5.22, 4.47, 2.93 mW
   * - Latency, stalls, gaps
     - 19, 0, 0
     - 19, 0, 0
   * - DRC and LVS
     - 0 markers, LVS clean
     - 0 markers, LVS clean

Every unit came in at or under the plan's scaled figure (design
specification, section "Fast grade (release 3.0)", "Power budget"). The clock
tree, 1,030 buffers and inverters, draws 7.81 mW against the 9.61 mW
planned.

drc ran on the same layout in a run of its own (``--only drc``, 1,911 s):
0 markers over 862 rules, the GDS holding every shape of the database.
With the run of every other check above, each check of sign-off has passed
on this layout. The whole run and the release bars at the release commit
are in run record "Release 3.0".

