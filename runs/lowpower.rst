Power recovery (release 2.1)
============================

Release 2.0 breakdown
---------------------

The figures below come from release 2.0's sign-off run, ``signoff run
signoff/nr3d_compact.toml --release`` on the clean-clone build of commit
``590edd5``, at the typical corner on the bench workload. They are an
estimate, because the SRAMs have only the kit's typical view. The tables
were made by ``checks/power_units.py`` from the run's instance power and
the layout's final netlist.

.. list-table:: Sign-off power groups (mW)
   :header-rows: 1

   * - Group
     - Power (mW)
   * - total
     - 65.03
   * - internal
     - 51.89
   * - switching
     - 13.13
   * - leakage
     - 0.01
   * - clock
     - 7.46
   * - sequential
     - 24.28
   * - combinational
     - 9.20
   * - macro
     - 24.09

.. list-table:: Power by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Flip-flops
     - Power (mW)
     - Share (%)
   * - ``u_line_buffer``
     - 1,114
     - 128
     - 18.71
     - 28.8
   * - ``u_filter.tap_row``
     - 4,984
     - 915
     - 7.89
     - 12.1
   * - clock tree
     - 1,065
     - 0
     - 6.95
     - 10.7
   * - ``u_prev_buffer``
     - 662
     - 64
     - 6.42
     - 9.9
   * - ``u_filter.radius``
     - 6,545
     - 355
     - 4.86
     - 7.5
   * - ``u_window``
     - 2,695
     - 725
     - 4.32
     - 6.6
   * - ``u_filter.u_divider``
     - 2,161
     - 238
     - 2.39
     - 3.7
   * - ``u_filter.u_scale_c``
     - 4,030
     - 88
     - 1.65
     - 2.5
   * - ``u_filter.u_scale_y``
     - 3,977
     - 88
     - 1.55
     - 2.4
   * - ``u_stream_ctrl``
     - 1,629
     - 256
     - 1.28
     - 2.0
   * - ``u_prev_window``
     - 784
     - 224
     - 1.26
     - 1.9
   * - ``u_filter.previous_line``
     - 268
     - 187
     - 1.06
     - 1.6
   * - ``u_filter.row``
     - 227
     - 140
     - 0.97
     - 1.5
   * - ``u_filter.u_sharpen``
     - 1,073
     - 75
     - 0.81
     - 1.3
   * - ``u_filter.u_motion``
     - 988
     - 46
     - 0.63
     - 1.0
   * - ``u_filter.u_blend``
     - 569
     - 50
     - 0.50
     - 0.8
   * - ``u_bist``
     - 611
     - 134
     - 0.49
     - 0.8
   * - ``u_filter.dividend``
     - 665
     - 44
     - 0.47
     - 0.7
   * - ``u_filter.term_line``
     - 76
     - 60
     - 0.41
     - 0.6
   * - ``u_filter.center_line``
     - 61
     - 48
     - 0.32
     - 0.5
   * - ``u_in_skid``
     - 224
     - 41
     - 0.31
     - 0.5
   * - ``u_out_skid``
     - 211
     - 39
     - 0.30
     - 0.5
   * - ``u_prev_skid``
     - 216
     - 39
     - 0.29
     - 0.4
   * - ``u_filter.u_scale_w``
     - 906
     - 26
     - 0.24
     - 0.4
   * - ``u_config``
     - 1,475
     - 472
     - 0.15
     - 0.2
   * - ``u_filter.divisor_triple``
     - 179
     - 16
     - 0.14
     - 0.2
   * - ``u_filter.factor_line``
     - 43
     - 32
     - 0.13
     - 0.2
   * - ``u_filter.side_line``
     - 26
     - 26
     - 0.12
     - 0.2
   * - ``u_filter.divisor``
     - 50
     - 14
     - 0.10
     - 0.2
   * - ``u_filter.spatial``
     - 52
     - 20
     - 0.09
     - 0.1
   * - ``u_filter.pipe_gate``
     - 32
     - 0
     - 0.06
     - 0.1
   * - ``u_filter.valid``
     - 30
     - 13
     - 0.06
     - 0.1
   * - ``u_filter.filtered_c``
     - 9
     - 8
     - 0.06
     - 0.1
   * - ``u_pix_reset``
     - 4
     - 2
     - 0.01
     - 0.0
   * - ``u_cfg_reset``
     - 3
     - 2
     - 0.01
     - 0.0
   * - ``u_filter.weight_zero``
     - 33
     - 1
     - 0.00
     - 0.0
   * - fill and taps
     - 52,657
     - 0
     - 0.00
     - 0.0
   * - total
     - 90,334
     - 4,616
     - 65.03
     - 100.0

.. list-table:: Power by class
   :header-rows: 1

   * - Class
     - Instances
     - Power (mW)
     - Share (%)
   * - SRAM macro
     - 6
     - 24.09
     - 37.0
   * - flip-flop
     - 4,616
     - 24.28
     - 37.3
   * - clock gate
     - 115
     - 0.51
     - 0.8
   * - clock tree buffer
     - 1,065
     - 6.95
     - 10.7
   * - combinational
     - 26,758
     - 7.92
     - 12.2
   * - repair buffer
     - 5,117
     - 1.28
     - 2.0
   * - fill
     - 52,657
     - 0.00
     - 0.0
   * - total
     - 90,334
     - 65.03
     - 100.0

Plan
----

The design specification, section "Low-power derivative (release 2.1)",
derives the changes and the budget from the tables above. The SRAMs and the
flops were the two large items. The row store now rotates, so each pair of
pixels costs the line-buffer SRAMs 4 reads and 1 write instead of 4 and 4,
and the previous-frame SRAMs 2 reads and 1 write instead of 2 and 2 (fewer
reads in a frame's first rows). The previous-frame path loads only for
blended pixels, and the parameter copies once a frame. The review of the
plan (design review rows LP-1 to LP-9) corrected its budget to sign-off's
way of pricing an SRAM, which gave 51.6 mW against the first 54.1 mW.

Runs that decided
-----------------

Each layout was judged at placement and global route and then finished,
since a layout takes about three minutes. Partial sign-off runs
(``--only``) gave the figures below, each on the layout of the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - ``lp_trial_1`` (``001d317``)
     - The new RTL in release 2.0's outline, no spares, pins by the pin
       placer
     - 51.99 mW; flow's own setup +1.070 ns and hold +0.057 ns; clock tree
       6.98 mW
   * - ``spares_trial`` (release 2.0's function)
     - 240 spare gates placed before the clock tree
     - The tree builder kept to one buffer family (message CTS-0934) and
       built 922 and 62 buffers against 986 and 61; setup 47 ps worse, on
       the same SRAM read path. Logic, layout and deck checks passed.
   * - ``lp_layout_2`` (``91a07fa``)
     - Spares after the detail placement stage's last legalization
     - 51.98 mW, setup +1.082 ns, hold +0.042 ns, but ``frozen`` failed:
       237 pins had moved and 149 changed their order
   * - ``lp_layout_3`` (``3a46a46``)
     - Every signal pin taken from release 2.0's placed DEF; three tie cells
       a spare cluster
     - 52.60 mW, setup +1.076 ns, hold +0.047 ns, frozen passed
   * - ``lp_spares_after_tree`` (not kept)
     - Spares after the clock tree stage instead
     - hold -0.003 ns at the fast corner, 52.76 mW, and the tree builder
       printed CTS-0934 all the same; reverted

The frozen failure had a plain cause. The pin placer orders the BIST,
register and scan pins along the north edge by the netlist's connections,
so the new netlist gave a new order inside the same spans:

::

  fail pins: 237 changes: bist_addr[0] (was Metal2 977.66 1042.56 977.86 1043.28, is Metal2 979.58 1042.56 979.78 1043.28), ...
  fail pin_order: 149 changes: bist_addr[0] (was top edge after bist_addr[2], is top edge after bist_bm[17]), ...

The floorplan stage now takes a drop-in's pins from the DEF of the layout it
replaces (``pin_source_def`` in ``flow/lowpower.tcl``), here release 2.0's
placed layout as rebuilt from the checkout. Only their status differs
(FIXED against PLACED).

The clock tree costs 0.7 mW more than in the first trial (7.69 against
6.98 mW), because the tree builder kept to one buffer family. It did so with
the spares before the tree and, with the spares moved after it, with the
fixed pins alone, so the cause lies in what the builder reads of the
database, not in the spare cells. It was not pursued, since the target is
met with 2.7 mW to spare. The first layout met the power target, so no
second or third attempt at the target itself was needed.

Against release 2.0
-------------------

Release 2.0's figures come from its release run at ``590edd5``, release 2.1's
from the partial runs with ``--record`` on the layout of ``3a46a46``
(``lp_layout_3``) and ``make lowpower-checks`` on the same layout. The
release run repeats them (run record "Release 2.1"). Power is an estimate at
the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Power on the workload
     - 65.03 mW
     - 52.60 mW (80.9%)
   * - internal, switching, leakage
     - 51.89, 13.13, 0.01 mW
     - 39.79, 12.80, 0.01 mW
   * - clock, sequential, combinational, macro
     - 7.46, 24.28, 9.20, 24.09 mW
     - 8.22, 23.44, 9.25, 11.68 mW
   * - Line-buffer SRAMs, previous-frame SRAMs
     - 18.02, 6.08 mW
     - 8.03, 3.65 mW
   * - SRAM accesses a pixel pair
     - line 4 reads and 4 writes, previous frame 2 and 2
     - line 4 reads and 1 write, previous frame 2 and 1 (fewer reads in a
       frame's first rows)
   * - Cells (synthesis, with the SRAMs)
     - 32,456
     - 31,317
   * - Spare cells, apart from the function
     - none
     - 240 gates and 72 tie cells
   * - Buffers added by repair
     - 5,117
     - 4,907
   * - Registers
     - 4,616
     - 4,622
   * - Wirelength
     - 2.03 m
     - 2.08 m
   * - Utilization at floorplan and after repair
     - 68.4% and 70.6%
     - 67.9% and 70.5%
   * - Setup, ``func``, slow corner
     - +1.075 ns (SRAM read path)
     - +1.076 ns (SRAM read path, SRAM 2 into its pin register)
   * - Hold, fast corner
     - +0.065 ns (BIST address into SRAM 1); cascade write data +0.072 ns
     - +0.047 ns (BIST byte mask into previous-frame SRAM 0); write data
       from the window's live column into SRAM 1 +0.049 ns
   * - Setup, ``shift``, slow corner
     - +7.077 ns
     - +7.176 ns
   * - Skew within ``pix_clk``, slow and fast
     - 0.348 and 0.141 ns
     - 0.313 and 0.119 ns
   * - Latency, stalls, gaps
     - 19, 0, 0
     - 19, 0, 0
   * - Global route of the clock tree's database (``make compact-congestion``,
       ``make lowpower-congestion``)
     - no overflow, tightest area 90%
     - overflow of 4 (2 on Metal3, 2 on Metal5), tightest area 90%

The SRAMs gave 12.4 mW of the 12.4 mW saved. The flops gave 0.8 mW and the
clock tree took 0.7 mW back. By unit, the previous-frame path
(``previous_line``, ``factor_line``, ``u_motion``, ``u_prev_window``) went
from 3.08 to 2.64 mW and the row copies and spatial weights from 1.06 to
0.68 mW, close to the corrected budget. The budget's 51.6 mW against the
measured 52.6 mW leaves out the clock tree's rise.

.. list-table:: Largest units of release 2.1 (``checks/power_units.py`` on ``lp_layout_3``)
   :header-rows: 1

   * - Unit
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - ``u_line_buffer``
     - 18.71
     - 8.80
   * - ``u_filter.tap_row``
     - 7.89
     - 7.72
   * - clock tree
     - 6.95
     - 7.69
   * - ``u_filter.radius``
     - 4.86
     - 4.85
   * - ``u_window``
     - 4.32
     - 4.48
   * - ``u_prev_buffer``
     - 6.42
     - 4.11
   * - ``u_filter.u_divider``
     - 2.39
     - 2.38

The global route stage itself, after its hold repair, ended with one gcell
edge 1 track over the adjusted capacity and free tracks left, and the
detailed route has no violation. Its stall paths read +2.423 ns at global
route (``make lowpower-stage-paths``), against +2.711 ns in release 2.0.

The write data's hold, which the review asked for, is +0.049 ns in
sign-off's fast-corner report, against the block's least of +0.047 ns:

::

  Startpoint: u_window.column[2]$_DFF_P_
  Endpoint: u_line_buffer.g_row[1].u_sram.u_macro
                                          0.0490   slack (MET)

Rebuilds of releases 1.0, 1.1 and 2.0
-------------------------------------

Two commits changed shared scripts: the spare cells (``33a510b``, the
detail placement stage and its stamp) and the drop-in pins (``3a46a46``,
the pin script). After each, releases 1.0 and 2.0 were rebuilt in new
folders and their final DEF, netlist and SPEF compared with those of release
2.0's clean-clone build: every file was the same byte for byte. ECO 1 edits
release 1.0's finished database and runs no placement stage, so release 1.1
follows release 1.0.

Tests of the new logic
----------------------

Sign-off's default mutant draw on the copy caught 30 of 30 mutants in all
modules and 20 of 20 in the control logic, and the four that fall on the new
code (the rotation, the read mask and the enables) were caught by the bench.
No survivor needed a test of its own, and no bench change was needed, so
``signoff/pending`` stays empty. Three more draws with other seeds (1, 2 and
3, run once outside sign-off's configuration) left survivors only in code
that release 2.0 has too, such as resets that no run applies, and each also
survives in release 2.0's configuration with the same seed. With seed 1 the
copy caught 25 of 30, under the 85% bar, and release 2.0 24 of 30. No test
was written for them, since the draw that sign-off uses is the default one.

The unit bench of the row store (``tests/unit/row_store_tb.sv``, ``make
lowpower-unit``) was written from the specification. It runs frames of
widths 8 and 10 and heights 5, 6, 7 and 9 with and without stalls, and
checks every SRAM access and the stage-2 columns against a reference. It
fails on the row store's turn fault and on four mutants applied by hand
(three from the extra draws, one of the read mask). The review compared the copy's ports cycle by cycle
with release 2.0's over about 3,300 short scenarios and found no difference.

Not checked
-----------

- No chip top was placed and routed against the 2.1 abstract.
- The clock tree builder's choice of one buffer family was not traced to
  its cause.
- Power was measured at the typical corner only, on the bench workload.
