Wide derivative (release 4.0)
=============================

Release 4.0 is release 3.0's function for lines of up to 4,094 pixels, with
the row stores on six 1024x64 SRAMs at four pixels a word, at 135 MHz in an
outline of its own. The plan is the design specification's section "Wide
derivative (release 4.0)", reviewed in rows WD-1 to WD-10 of the design
review before the RTL was written. This record holds the memory comparison,
the trial, the RTL cut with its latency, the outline's computation, the
layout with its pictures, the worst paths at each stage and the closure by
class, and the comparison with release 3.0.

Memory comparison
-----------------

``python3 wide/memory_plan.py`` (commit ``4b8d864``) reads the kit's SRAM
datasheets and Liberty views and prices the workload of three 2,560 x 16
frames. The ratio method scales the datasheet's energy per access by release
3.0's measured SRAM power over its datasheet figure; the model weighs each
A_CLK condition of the Liberty view by the product of the pin duties, as
sign-off's power check does, and carries release 3.0's pin power in
proportion::

  release 3.0: datasheet 27.77 mW, sign-off model 12.75 mW, measured 13.42 mW, ratio 0.483
  workload: 3 frames of 2560 x 16, about 138948 cycles
  organization | macro area um2 | core mm2 | accesses/pixel | pJ/pixel | datasheet x ratio mW | model with pins mW
  a | 1,583,677 | 4.01 | 1.79 | 212 | 12.2 | 6.3
  b | 1,474,901 | 3.81 | 2.22 | 347 | 20.0 | 23.2
  c | 1,474,901 | 3.81 | 1.79 | 280 | 16.2 | 16.1

With release 3.0's 49.22 mW outside the SRAMs and about 1.5 mW for the
larger die, (a) plans about 63 mW, (b) about 70 mW and (c) about 67 mW
against the rule's 68.7 mW. (c) cannot carry its reads at widths of 2 mod 4,
and (c'), (c) with the last two pixels of each row in registers, plans about
68 mW. The plan chose (a), departing from the rule's letter for (c'), for the
reasons that it gives (review row WD-3).

The layout measured 56.85 mW, 7.51 mW of it in the six SRAMs, against
the plan's 63.3 mW (12.2 mW of SRAM by the ratio method, 6.3 mW by the
model). A_REN's duty, one slot in four, is what the model saw and the ratio
method did not.

At commit ``a8ff146`` the script prices the organizations again from that
measure. Sign-off's model with pin power is scaled by the measured SRAM
power over its figure for (a), and the rest of the block is the measured
49.34 mW. (c') adds its registers and selects at the plan's estimate of
0.6 mW and its cells at the kit's sizes::

  release 4.0: measured 56.85 mW, 7.51 mW in the SRAMs against the model's 6.34 mW for (a), scale 1.184, rest 49.34 mW
  (c') adds 384 flops with selects, 31,353 um2 of cells and 0.6 mW
  rule's line: 95% of 72.3 mW = 68.68 mW
  organization | core mm2 | planned mW (ratio method, release 3.0's rest) | SRAM mW (model x scale) | planned mW (release 4.0's measure) | within the line
  a | 4.01 | 62.9 | 7.51 | 56.85 | yes
  b | 3.81 | 70.7 | 27.47 | 76.81 | no
  c | 3.81 | 66.9 | 19.04 | 68.38 | yes
  c' | 3.86 | 67.5 | 19.04 | 68.98 | no
  (c') is 0.29 mW over the line, and would be within it if its additions cost under 0.31 mW; its core is 3.6% smaller than (a)'s
  at the plan's die allowance, (c')'s smaller core saves about 0.15 mW: 68.83 mW, 0.14 mW over the line

(c') now plans 68.98 mW, 0.29 mW over the rule's line of 68.68 mW, so the
rule's letter picks (a), the organization that was built. The choice was
made before this measure, and the departure of review row WD-3 is closed by
it. (c') would meet the line if its additions cost under 0.31 mW. Its
smaller core would save about 0.15 mW at the plan's die allowance, which
leaves it 0.14 mW over. The 0.6 mW of its additions is the plan's estimate,
so the verdict rests on an estimate. The counted cells put (c')'s core at
3.86 mm2, 3.6% smaller than (a)'s, not the plan's 5%. The plan's method
gives (c') 67.5 mW in the script against the 67.7 mW in the plan's text, a
difference that was not traced. Release 4.0 is not changed.

Trial
-----

The RTL of ``wide/rtl.patch`` as frozen, with the frame-start cut of review
row WD-1 already in, synthesized and laid out through global route in an
outline computed from its own netlist at 54% (``make wide-place
WIDE_DIR=build/wide-trial``, then ``make wide-unit-paths`` at detail
placement and global route and ``make wide-congestion``, at ``36c2e87``).
The RTL without the cut was not laid out, so the cut's gain is the review's
estimate, not a measure.

- Synthesis: 31,891 cells with the SRAMs (1,007 buffers), 5,025 registers.
  Synthesis estimated the clock met with 0.07 ns to spare.
- Floorplan: 579,839 um2 of cells (flops counted as scan flops) and
  1,583,677 um2 of SRAM at 54.00% of a core of 2,826.72 x 1,417.50 um.

.. list-table:: Setup endpoints of the trial at the slow corner (12,183)
   :header-rows: 1

   * - Slack (ns)
     - Detail placement
     - Global route
   * - below 0.50
     - 0
     - 0
   * - 0.50 to 1.00
     - 10
     - 43
   * - 1.00 to 2.00
     - 656
     - 509
   * - 2.00 and more
     - 11,517
     - 11,631

.. list-table:: Worst setup path of each unit in the trial (ns)
   :header-rows: 1

   * - Unit
     - Detail placement
     - Global route
     - Path
   * - ``u_stream_ctrl``
     - +0.847
     - +0.883
     - ``prev_tvalid`` into the count of buffered frame starts
   * - ``u_prev_skid``
     - +0.863
     - +0.833
     - ``prev_tvalid`` into the skid's ready
   * - ``u_filter.u_sharpen``, ``u_filter.u_divider``, ``u_filter``
     - +0.95 to +0.97
     - +0.79 to +1.10
     - the arithmetic stages
   * - ``u_filter.tap_row``
     - +1.078
     - +0.915
     - row center into the tap distance
   * - ports
     - +1.208
     - +0.924
     - ``prev_tready`` from its register
   * - ``u_in_skid``
     - +1.162
     - +1.065
     - ``in_tvalid`` or ``in_tuser`` into the skid's ready
   * - ``u_line_buffer``, ``u_prev_buffer``
     - +1.275, +2.107
     - +1.743, +2.890
     - scan input into a pin register; the lane clock gates and A_MEN
   * - ``u_bist``
     - +1.463
     - +1.467
     - the 64-bit read data select into ``bist_dout``

Every endpoint had +0.80 ns or more at the slow corner, 11% of the period,
so no further cut was made. Global route of the trial: 5 gcells over
capacity (4 on Metal3, 1 on Metal4), tightest area 94% at (1,282, 504) um.

RTL cut
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Path it fixed
     - Latency
   * - The previous-frame port opens from the frame start registered with
       its permission, and the previous-frame push meets the skid's ready
       only at its last gates (review row WD-1)
     - ``in_tvalid`` through ``stream_ctrl`` into the previous-frame skid's
       ready, across 2,400 um or more between the pin groups; estimated at
       -0.2 to -1.4 ns by the review, +0.863 ns at detail placement after
       the cut
     - none at the output: the bench measures 19 cycles, as in release 3.0.
       The previous-frame port opens one cycle later, inside its skid.

The RTL was frozen at ``d1ed037``.

Outline
-------

The frozen scan netlist holds 579,839 um2 of cells with its flops counted as
scan flops, and the six SRAMs 1,583,677 um2. At 54%:

- core area (579,839 + 1,583,677) / 0.54 = 4,006,510 um2;
- at 2:1, a core height of sqrt(4,006,510 / 2) rounded up to 375 rows of
  3.78 um, 1,417.50 um, and a width of 2,826.72 um on the 0.48 um site grid;
- with release 1.0's core margins of 20.16 and 22.68 um, a die of 2,867.04 x
  1,462.86 um, 4,194,078 um2.

``flow/wide.tcl`` gives that die, and ``signoff/nr3d_wide.toml`` holds it as
the goal on ``die_area_um2`` (at most 4,194,079 um2).

Layout
------

``make wide-final`` at ``051d98f``: floorplan with the line-buffer pairs at
the west end and the previous-frame stack at the east end of the south
edge, scan, power grid, placement with the 24 spare clusters, the clock
trees, global and detailed route, fill and GDS, 1 min 45 s on 8 threads from
the netlist. A first layout with the frozen die and the plan's north spans
(not committed) put the clock pins at x = 2,290 um, east of the middle half
of the north edge, which the floorplan check failed; the spans were
reordered to put them at x = 1,717 um. That layout had setup +0.717 ns and
hold +0.046 ns by the flow's reports.

Pictures: ``runs/wide_placed.png``, ``runs/wide_congestion.png``,
``runs/wide_routed.png``, which now show the layout with the port mends (run
record "Port mends of releases 3.0 and 4.0").

.. list-table:: The layout at each stage (flow's own reports, slow corner setup, fast corner hold)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Global placement
     - +0.345 (ideal clocks)
     - before the tree
   * - Detail placement
     - +0.898 (ideal clocks)
     - before the tree
   * - Clock tree
     - +0.751
     - +0.100
   * - Global route
     - +0.742; stall enables +0.920 (``make wide-stage-paths``)
     - +0.100
   * - Finished
     - +0.822
     - +0.057

Global route after repair left 5 gcells one or two tracks over capacity: two
at the west end of the band between the previous-frame SRAMs, two under the
north line-buffer pair's band at x = 1,238 um, one at the east edge. The
detailed route ended with no violation. The clock tree's arrivals at the 12
SRAM clock pins are 1.240 to 1.291 ns at the slow corner, inside the
registers' 1.240 to 1.476 ns, so every SRAM runs on the rising edge (``make
wide-checks``).

Closure by class
----------------

From the partial sign-off run ``--only function,logic,timing,layout,lvs,project
--record`` at ``887c25a`` on the layout of ``051d98f`` (every check but
drc):

.. list-table::
   :header-rows: 1

   * - Class
     - Least slack (ns)
     - Path
   * - Setup, ``func``, slow corner
     - +0.866
     - ``prev_tvalid`` into the previous-frame skid's ready (port budget 65%),
       as in release 3.0 (+0.944)
   * - Stall enables at global route
     - +0.920
     - into the previous-frame row select of ``stream_ctrl``
   * - Hold, fast corner, both modes
     - +0.042
     - a held pixel of the write word into line SRAM 3's A_DIN (release 3.0:
       BIST byte mask into line SRAM 1, +0.032)
   * - Setup, ``shift``, slow corner
     - +8.411
     - parameter valid into its synchronizer
   * - Skew within ``pix_clk``
     - 0.236 slow, 0.098 fast
     - ``make wide-checks``
   * - Static IR drop
     - 0.12% on VDD, 0.08% on VSS
     - sign-off's ir

Bench, mutants and faults
-------------------------

The bench patch ``wide/tb.patch`` runs the derivative's cases
(``tests/cases/wide``): the workload of three 2,560 x 16 frames (138,459
cycles, 0.888 pixels a cycle, latency 19), 2,560-pixel frames in the stalls,
blanking, stream, back-to-back and bypass runs, widths 8, 10, 1,026, 2,050
and 4,094 in the params run, a damaged 2,050-pixel frame in the errors and
resets runs, BIST over every address of every SRAM with 64-bit masks and the
refused accesses, and the new ID. Its read-state monitor counts, from the
ports, output stalls, input underruns and previous-frame underruns at each
of the four slots of a word, stalls in the last word of a line and at
columns past 2,048, and pixel resets at each phase, and a run whose states
never came fails. On release 3.0's RTL every wide frame, the ID and the
64-bit BIST reads fail.

In the partial run above, sign-off's default mutant draw on the copy caught
30 of 30 mutants (2 more proved equivalent) and 20 of 20 control mutants, so
no survivor needed a test, and the 16 planted faults were each caught in
their run:

- the early pin register load and the second read by the wrapper
  assertion's messages, in ``test=workload``;
- the write reaching another stored row by the row store assertion ("row
  store write missing", since the count of writes fails first), and the
  bench's scoreboard also fails it with the assertion off;
- the top word-address bit dropped by the scoreboard at 2,560 pixels;
- the stuck upper BIST data bit in ``test=bist`` (``bist_dout``
  ffff7fffffffffff against all ones), consecutive BIST accesses by the
  wrapper assertion, one wrong bit of ID in ``test=registers``;
- release 3.0's two row store and seven bypass faults, made again against
  the copy, as before.

Gate-level simulation passed every run on the synthesized and the routed
netlist from three random starts and all ones (24 of 24), and equivalence
proved the routed netlist equal to the synthesized one (5,025 registers, 119
outputs, 1,716 SRAM inputs).

Against release 3.0
-------------------

Release 3.0's figures are from its release run at ``49b8d50`` and its record
(run record "Fast grade (release 3.0)"). Release 4.0's are from the partial
run at ``887c25a`` on the layout of ``051d98f`` and ``make wide-checks``; by
unit from ``checks/power_units.py`` on that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Lines
     - up to 2,048 pixels
     - up to 4,094 pixels
   * - Cells from synthesis, with the SRAMs
     - 31,140
     - 31,885
   * - Cell area after layout
     - 599,213 um2
     - 647,824 um2
   * - SRAMs
     - six 1024x32, 841,098 um2
     - six 1024x64, 1,583,677 um2
   * - Die
     - 2,302.08 x 1,183.14 um (2,723,683 um2), release 1.1's
     - 2,867.04 x 1,462.86 um (4,194,078 um2)
   * - Utilization at floorplan and after layout
     - 54.2% and 56.0%
     - 53.9% and 55.7%
   * - Setup, ``func``, slow corner
     - +0.944 ns (``prev_tvalid`` into the previous-frame skid's ready)
     - +0.866 ns (the same path)
   * - Hold, fast corner
     - +0.032 ns (BIST byte mask into line SRAM 1, an SRAM input)
     - +0.042 ns (held write pixel into line SRAM 3, an SRAM input)
   * - Setup, ``shift``, slow corner
     - +8.245 ns
     - +8.411 ns
   * - Skew within ``pix_clk``, slow and fast
     - 0.235 and 0.099 ns
     - 0.236 and 0.098 ns
   * - Static IR drop, VDD and VSS
     - 0.080% and 0.076%
     - 0.12% and 0.08%
   * - Power on the workload
     - 62.64 mW (three 128 x 64 frames)
     - 56.85 mW (three 2,560 x 16 frames; plan 63.3)
   * - SRAMs (line, previous frame)
     - 13.42 mW
     - 7.51 mW (5.33, 2.18)
   * - clock, sequential, combinational
     - 8.48, 29.36, 11.38 mW
     - 8.96, 28.56, 11.82 mW
   * - ``u_line_buffer``, ``u_filter.tap_row``, clock tree
     - 10.66, 9.62, 7.81 mW
     - 6.93, 9.03, 8.31 mW
   * - ``u_filter.radius``, ``u_window``, ``u_prev_buffer``, ``u_filter.u_divider``
     - 6.06, 5.22, 4.47, 2.93 mW
     - 5.60, 5.56, 2.68, 2.81 mW
   * - Latency, stalls, gaps
     - 19, 0, 0
     - 19, 0, 0
   * - DRC and LVS
     - 0 markers, LVS clean
     - 0 markers (862 rules, ``--only drc`` at ``1ee6280``, 2,688 s), LVS clean

Every unit came in at or under the plan's figure except ``u_window`` (5.56
against 5.30 mW) and the line buffer's logic (1.60 against 1.40 mW); the
SRAMs, at 7.51 mW, are under both planning methods' 12.2 mW and near the
model's 6.3 mW. The workload moves 0.888 pixels a cycle against release 3.0's
0.944, so part of the lower figure is the workload, as the plan said when it
kept the rest of the block at release 3.0's figure per cycle.
