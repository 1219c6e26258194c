Compact derivative: release 1.1 in a smaller outline
====================================================

The compact derivative is release 1.1's function, the patched copy of ECO 1,
synthesized from scratch and laid out by the block's own stage scripts in an
outline at most 80% of release 1.0's (design specification, section
"Compact derivative (release 2.0)"). ``make compact-final`` builds it in
``build/compact/`` with ``flow/compact.tcl`` as the floorplan's own
settings, and ``signoff/nr3d_compact.toml`` signs it off with the locked
limits and a goal of at most 2,178,946 um2 of die.

Outline
-------

80% of release 1.0's 2,723,683 um2 is 2,178,946 um2, about 2,087.6 x
1,043.8 um at 2:1. With release 1.0's core margins (20.16 um east and west,
22.68 um north and south, for the supply ring) the core takes whole rows
of 3.78 um and whole sites of 0.48 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Figure
   * - Core
     - 264 rows x 3.78 um, 4,267 sites x 0.48 um
     - 2,048.16 x 997.92 um = 2,043,900 um2
   * - Die
     - core plus the margins
     - 2,088.48 x 1,043.28 um = 2,178,869 um2, 2.00:1
   * - Cells at floorplan, counted as scan flops
     - 32,450 cells of the patched copy's synthesis
     - 557,346 um2
   * - Utilization at floorplan
     - (557,346 + 841,096) / 2,043,900
     - 68.4%

The floorplan keeps release 1.0's arrangement from the data flow: the
current-frame SRAMs in a 2x2 block at the west end with the pixel input
between their rows, the back end toward the east output, and the
previous-frame SRAMs on the south edge with their pins north. The one change
is that the previous-frame SRAMs end at the core's east edge instead of
starting at its middle, which removes the strip of fill east of them and
makes the area north of them one logic region. The north pin spans are
moved so that no pin stands over an SRAM.

Runs that decided the floorplan
-------------------------------

One floorplan was built, and it met every target at the first attempt, so
no second or third was needed. It was judged at placement and at global
route before detailed routing.

.. list-table:: First floorplan, stage by stage (flow reports, slow setup and fast hold)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Area with SRAMs (um2)
   * - global placement
     - +1.021
     - -0.596 (before the tree)
     - 1,414,597
   * - detailed placement
     - +1.019
     - -0.552 (before the tree)
     - 1,421,762
   * - clock tree
     - +1.047
     - +0.100
     - 1,440,086
   * - global route, repaired
     - +1.043
     - +0.100
     - 1,442,887
   * - routed, extracted
     - +1.059
     - +0.058
     - 1,442,887

The global route of the clock tree's database (``make compact-congestion``)
left no overflow on any layer. The tightest area lies in the west channel,
where the window and the SRAM read data run east:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          115744         43489           37.57%             0 /  0 /  0
  Metal3          204997         69922           34.11%             0 /  0 /  0
  Metal4          277936         73645           26.50%             0 /  0 /  0
  Metal5          495436         95201           19.22%             0 /  0 /  0
  Total          1094113        282257           25.80%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (403.2, 504.0) (432.0, 532.8) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.

Release 1.0's same route (``make congestion``) uses 18.89% in total, with
its tightest area at 94%. The congestion picture (``runs/compact_congestion.png``) shows the west
channel and a line along the previous-frame SRAMs' pin bands as the busiest
parts, none of them over capacity. Detailed routing then ended with 0
violations.

The stall enables and the broadcast nets were the paths most likely to
suffer from the new floor, so ``make compact-stage-paths`` reads their worst
setup paths at placement and at global route, and ``make stage-paths`` does
the same on release 1.0:

.. list-table:: Worst setup slack from each group's registers (ns)
   :header-rows: 1

   * - Group
     - Derivative, placement
     - Derivative, global route
     - Release 1.0, placement
     - Release 1.0, global route
   * - Stream control (the stall enables), 256 registers
     - +2.888
     - +2.711
     - +2.593
     - +2.731
   * - Row copies of the center and parameters, 145 registers
     - +2.995
     - +2.930
     - +2.431
     - +2.362
   * - Active parameter set
     - +8.341
     - +8.314
     - +8.317
     - +8.310

The placer put ``stream_ctrl`` in the west channel beside the window (its
cells' median at x = 241, y = 495 um), where release 1.0 had it near the
middle of the core. Its worst path still has 2.7 ns to spare, and the row
copies gained 0.6 ns because the taps are closer together.

The cells after repair fill 46% of the west channel, 42% of the south gap
and 55% of the logic region north of the previous-frame SRAMs, with the pin
bands and keep-outs counted in (review finding CD-1). Release 1.0's logic
region was filled to about 39%.

SRAM cascade hold
-----------------

The facing pin edges of the line-buffer SRAMs are 321 um apart here against
461 um in release 1.0, so the cascade's write data runs on shorter wires.
Its hold did not get thinner. The worst path of the class in sign-off, at
the fast corner, is SRAM 2's pin register to SRAM 3's ``A_DIN[31]``::

  Startpoint: u_line_buffer.g_row[2].u_sram.dout[31]$_DFF_P_
  Endpoint: u_line_buffer.g_row[3].u_sram.u_macro
                      0.0481    0.0013    0.9128 v u_line_buffer.g_row[3].u_sram.u_macro/A_DIN[31] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
                                          0.0716   slack (MET)

That is +0.072 ns against +0.041 ns in releases 1.0 and 1.1 (SRAM 1 to
SRAM 2). Hold repair at global route left every endpoint 0.1 ns by its own
estimate, with 568 hold buffers against 484 in release 1.1. Sign-off reads
at least 28 ps less on this path, and read at least 59 ps less on release
1.1's. The least hold slack of the
derivative is now a BIST address register into SRAM 1, at +0.065 ns. No fix
was needed.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO layout)
     - Release 2.0 (derivative)
   * - Die
     - 2,302.08 x 1,183.14 um, 2,723,683 um2
     - 2,088.48 x 1,043.28 um, 2,178,869 um2 (80.0%)
   * - Utilization at floorplan
     - 54.0%
     - 68.4%
   * - Utilization after repair (sign-off's placement figure)
     - 55.7%
     - 70.6%
   * - Wirelength, vias
     - 2,011,270 um, 267,729
     - 2,030,007 um, 270,247
   * - Cells placed, not counting fill
     - 36,363
     - 37,671
   * - Cells added by the layout (clock tree, hold, other repair and
       port buffers)
     - 6,190 (1,042, 484, 4,664)
     - 6,190 (1,065, 568, 4,557)
   * - Setup, ``func``, slow
     - +1.065 ns
     - +1.075 ns
   * - Hold, both modes, fast
     - +0.041 ns (SRAM cascade)
     - +0.065 ns (BIST address into SRAM 1); SRAM cascade +0.072 ns
   * - Setup, ``shift``, slow
     - +8.335 ns
     - +7.077 ns
   * - Skew within ``pix_clk``, slow and fast
     - 0.276 and 0.114 ns
     - 0.348 and 0.141 ns
   * - Static IR drop, VDD
     - 0.069%
     - 0.081% (0.97 mV)
   * - Power on the workload, typical (estimate)
     - 64.47 mW
     - 65.03 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean

The figures of release 1.1 are those of its release run at ``d7498ea``. Those
of the derivative come from its first whole sign-off run at commit ``c1a060d``,
``make compact-checks`` (skew) and the floorplan stage's report. The
``shift`` setup slack fell by 1.26 ns to +7.077 ns. Its worst path is the
``set_max_delay`` bound of one pixel period on the crossing from the commit
bank into the active parameter set (``bank[129]`` to ``params[129]``). The
placer put ``params[129]`` in the west channel beside its loads, about
1,040 um from its bank register, where release 1.1 had the two 67 um
apart, and the path's arrival grew to 1.58 ns. The skew rose by 72 ps at the slow corner, with
the SRAM clock pins still the earliest.

Sign-off
--------

The first whole sign-off run of ``signoff/nr3d_compact.toml`` on this layout,
at commit ``c1a060d``, took 26 min and ended::

  PASS  lvs          10 of 10 items passed, 613 s
  PASS  drc          3 of 3 items passed, 1567 s
          note: density was not checked
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nr3d_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It was run with ``--record``, which wrote the derivative's rows of
``runs/signoff.csv``. Its goals read a die of 2,178,869 um2 against the
limit of 2,178,946, and 19 cycles of bypass latency with 0 stalls and 0 gaps.
The project's own checks passed on the same layout (``make
compact-checks``): the four-state reset check on the RTL and the final
netlist, the scan shift through 8 chains of 4,616 flops, the clock skew of
both modes at both corners and the floorplan targets with the derivative's
utilization and die area.

Rebuilds of releases 1.0 and 1.1
--------------------------------

The floorplan stage and the pin script are shared with release 1.0, so after
their change both earlier layouts were rebuilt from scratch into folders of
their own (``make final FLOW_DIR=build/verify-1.0`` and ``make eco-final
ECO_DIR=build/verify-eco1 ECO_START_DIR=build/verify-1.0``) at commit
``31835c4``. The final DEF, netlist and SPEF of both are byte for byte
those of ``build/flow`` and ``build/eco1``, and their GDS files differ only
in the date stamps of the header. Release 1.0's floorplan database, rebuilt
in place, was byte for byte the old one, so no later stage of
``build/flow`` ran again.

What was not run
----------------

- A second or third floorplan, since the first met the area goal and every
  limit.
- A fenced placement of ``stream_ctrl``: its paths have 2.7 ns to spare.
- The bypass faults of ECO 1's configuration are not planted by the
  derivative's configuration, which shares their design and bench.
- Metal density and fill, which are the chip's.
