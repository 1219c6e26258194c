Hand-off views of release 1.1, read back
========================================

Release 1.1 is ECO 1 (``CTRL.BYPASS``) on release 1.0's routed database, with
the outline, pins and every start cell kept. Its views in ``build/handoff/``
were written by ``make handoff`` from the ECO layout in ``build/eco1`` with the
checkout at commit ``a35cc41``, and release 1.0's in ``build/handoff-1.0/`` by
``make handoff-1.0``. Both were read once, as in the release 1.0 read-back
(run record "Hand-off views, read back once"), and compared. Neither target
nor any layout stage was rerun.

The layout tool read the abstract and the timing views through ``make
handoff-readback`` (see ``tools/``), with the scripts in
``runs/handoff_readback_1_1/``. For the netlist with its SPEF it gave other hold
figures than ``sta``, so those figures come from ``sta`` (section "The layout
tool and sta").

Abstract
--------

``cmp`` found the two ``nr3d.lef`` files identical byte for byte (SHA-256
``7fae3d62...``), and the two ``reports/abstract.lef`` files as well. Read in
the layout tool (``lef_read.tcl``), the 1.1 abstract gives the master of the
1.0 read-back:

- a BLOCK of 2,302.08 x 1,183.14 um
- 20 pins west and 20 east on Metal3, 20 south and 216 north on Metal2
- VDD and VSS with one port each on TopMetal1
- obstructions on Metal1 to Metal5

The open layout tool printed the same lines from the same script. The dummy
top was not placed and routed again, because the abstract has not changed.

Port timing, 1.1 minus 1.0
--------------------------

Each timing view is read as the cell ``u_block`` of the dummy top ``chip``,
under the hand-off SDC of its corner less the commands that name inner pins,
with the 5% derates at the top as a chip would apply them. Each release is
read under its own SDC. The two SDCs differ only in the measured clock
arrival, by 0.5 ps at most (``cfg_clk_arrival`` 0.7152 against 0.7147 ns at
the slow corner). ``compare.py`` of the 1.0 read-back then subtracts the
slacks port by port.

.. list-table:: Largest port slack difference, 1.1 minus 1.0 (ps)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``reg_req``, ``reg_wr``
     - -368.9
     - +1.2
     - -156.9
     - +0.5
   * - ``reg_wdata``
     - -87.4
     - +55.1
     - -34.6
     - +21.7
   * - ``reg_addr``
     - -81.2
     - -7.5
     - -37.4
     - +3.0
   * - ``scan_in``
     - +19.9
     - -24.2
     - +7.7
     - -9.3
   * - ``bist_en``, ``bist_men``
     - +5.6
     - -6.2
     - +2.0
     - -2.2
   * - ``bist_ready``
     - -5.6
     - +5.1
     - -2.0
     - +1.8
   * - ``in_tuser``, ``in_tvalid``
     - -3.9
     - +0.4
     - -1.5
     - +0.1
   * - Every other port, both directions
     - 0.7 or less
     - 0.7 or less
     - 0.2 or less
     - 0.2 or less

The largest difference is -368.9 ps of setup at ``reg_req`` and ``reg_wr`` at
the slow corner and -156.9 ps at the fast corner, and the largest of hold is
+55.1 ps (slow) and +21.7 ps (fast) at ``reg_wdata[1]``. Only the register
port and ``scan_in[3]`` (slow) moved by more than 10 ps. The register port's
setup slack is still large: ``reg_req`` has 7.349 ns at the slow corner,
against 7.718 ns in 1.0. The worst ports are those of 1.0 (setup +1.266 ns at
``prev_tvalid``, slow). Without derates at the top the differences are the
same within 0.3 ps. ``scan_en`` and ``test_mode`` have no timing in ``func``
and are left out, as are the resets and ``scan_out``.

The netlists read in ``sta`` moved by the same setup figures within 0.7 ps,
and by the same hold figures within 1.4 ps except at ``reg_addr``. There the
netlist gained up to 46 ps of hold and the view 7.5 ps, because of the joint
switching described under "The layout tool and sta".

Liberty arcs
------------

``lib_arcs.py`` compares the two Liberty files of each corner arc by arc. Both
have the same 276 pins and 534 arcs, and no pin changed direction. The only
pin attributes that moved are those of ``cfg_clk``: its capacitance by 0.1 fF
(0.0520 against 0.0519 pF, slow) and its maximum transition by 0.01 ps. The
table indices differ by 11 fs at most. 49 arcs at the slow corner and 46 at
the fast one have a table value that moved by more than 1 ps.

.. list-table:: Largest change of a table value, 1.1 minus 1.0 (ps)
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - ``reg_req``, ``reg_wr`` setup
     - +369.4
     - +157.2
   * - ``reg_wdata`` setup / hold
     - +87.2 / -54.9
     - +34.6 / -22.5
   * - ``reg_addr`` setup / hold
     - +81.5 / -43.5
     - +37.5 / -17.6
   * - ``scan_in[3]`` setup / hold
     - -22.7 / +24.7
     - -8.4 / +9.4
   * - ``pix_rst_n`` setup
     - -20.8
     - -8.0
   * - ``cfg_clk`` maximum clock tree path
     - +7.9
     - +4.0
   * - ``pix_clk`` minimum clock tree path
     - 0.0
     - 0.0
   * - ``pix_clk`` minimum period
     - +0.6
     - +238.8

Every other arc moved by 6.6 ps or less (``bist_men`` hold, slow). The
register and ``scan_in`` arcs are those of the port table above. The reset and
clock arcs enter no port check, so the port table does not show them.

The ``pix_clk`` clock tree paths of the view moved by 0.02 ps at most: the
earliest arrival is 0.890 ns (slow, rising, at the smallest slew) in both
releases, and the latest is the same too. The project's skew check on the ECO
layout (``build/checks/eco1-b/skew``), read but not rerun, agrees.
In both modes it gives an earliest ``pix_clk`` arrival of 1.056 ns and a skew
of 0.276 ns at the slow corner (0.114 ns fast), the figures of 1.0, within the
specification's 0.6 ns. Its insertion delays are within 2 ps of those that the
integration notes give for release 1.0. ``sta`` on the two netlists gives the
same ``pix_clk`` latency, 0.915 to 1.332 ns (slow, rising, derated).

The minimum period of ``pix_clk`` rose from 3.375 to 3.614 ns at the fast
corner and from 8.207 to 8.208 ns at the slow one. In ``sta`` the new longest
path at the fast corner runs from the BYPASS flop
(``u_config.u_param_sync.params[144]``) through ``eco1_bypass_trunk_buffer``
and a gain gate into ``u_filter.u_sharpen.scaled[19]``. At the slow corner
that path has 1.054 ns of slack, 0.5 ps above the block's worst.

Netlist, SPEF and constraints
-----------------------------

``sta`` read the 1.1 netlist, its SPEF and each of the four hand-off SDCs with
``port_slack.tcl``, as the layout tool had done. No constraint matched
nothing, in either tool. The only warning was that of 1.0, ``There are 2
input ports missing set_input_delay`` (``cfg_rst_n``, ``pix_rst_n``), and no
slew, capacitance or fanout limit was violated. With one pin pattern of the
slow ``func`` SDC renamed, both tools warned (``pin
'u_config.u_param_sync.missing[*/D' not found``), and then of the two
commands left with an empty list.

.. list-table:: Worst slack in ``sta`` (ns)
   :header-rows: 1

   * - Mode and check
     - Corner
     - 1.1
     - 1.0
   * - ``func`` setup
     - slow
     - +1.053
     - +1.053
   * - ``func`` hold
     - slow
     - +0.175
     - +0.175
   * - ``func`` hold
     - fast
     - +0.057
     - +0.057
   * - ``shift`` setup
     - slow
     - +8.332
     - +8.341

In ``shift`` the largest port change is at ``scan_out[4]``, +93.8 ps of setup
and -58.0 ps of hold at the slow corner. The 1.0 netlist, read again in
``sta``, gave the port tables of the 1.0 read-back exactly.

Against these netlist figures the 1.1 views agree as the 1.0 views did. The
largest view minus netlist difference is -5.7 ps of setup (``reg_rdata[2]``)
and -43.5 ps of hold (``reg_addr[7]``) at the slow corner, and -4.0 and
-19.6 ps at the fast corner. The 1.0 views gave -5.7, -43.4, -4.0 and
-19.6 ps.

GDS against the abstract
------------------------

``gds_lef.py`` of the 1.0 read-back reported 0 faults on the 1.1 GDS and LEF:

- the GDS boundary is the LEF outline, with no shape outside it
- all 355 pin rectangles of the 278 pins are covered by GDS pin shapes on
  their layer, each pin with its label inside
- the 9,303 TopMetal1 shapes all lie inside the 79 supply rectangles
- TopMetal2 and TopVia2 hold no shapes

With the 1.0 read-back's LEF that has ``in_tvalid`` moved by 2 um it reported
two faults for that pin and exited 1. The hand-off's layer report shows the
ECO's wiring as extra shapes on Metal2 to Metal5 (Metal2 177,223 against
176,974).

The layout tool and ``sta``
---------------------------

On the timing views the layout tool and ``sta`` gave the same slack at every
port to 0.01 ps, at both corners, with and without derates. On the netlist
with its SPEF they did not. In all four sessions the layout tool gave less
hold slack than ``sta`` at the register port, by up to 39.0 ps at the slow
corner (``reg_addr[4]``) and 15.9 ps at the fast one (``reg_addr[0]``). Setup
agreed within 0.9 ps.

The path from ``reg_addr[4]`` ends in an a22oi_1 whose delay is 0.0907 ns in
the layout tool and 0.1238 ns in ``sta``, at the same input slew and load. The
layout tool's delay report for that arc says::

  Inputs that switch together: delay -0.0349, slew -0.0244

By default the layout tool times the inputs of a gate that carry one signal
as switching together, and ``sta`` does not. With that turned off, the two
agreed within 0.8 ps in the ``func`` sessions. The netlist figures of this
note are therefore ``sta``'s, and the step is noted in ``tools/README.rst``.
The timing views are written with the default, which is why their hold checks
at the register port read up to 43 ps more pessimistic than ``sta``'s netlist
in both read-backs, and under 5 ps against the layout tool's own.

Running the scripts
-------------------

The scripts read their inputs from the environment (``HANDOFF_DIR``,
``READBACK_VIEW`` of ``netlist`` or ``liberty``, ``READBACK_CORNER``,
``READBACK_SDC``, ``READBACK_TABLE``, and for a view ``READBACK_TOP`` and
``READBACK_DERATES``, 1 by default)::

  $PYTHON_EXE runs/handoff_readback/dummy_top.py build/handoff/nr3d.v build/readback/chip.v
  make handoff-readback
  make handoff-readback READBACK_HANDOFF=build/handoff-1.0 READBACK_OUT=build/readback/1.0
  HANDOFF_DIR=build/handoff READBACK_VIEW=netlist READBACK_CORNER=slow \
    READBACK_SDC=build/handoff/nr3d_func_slow.sdc READBACK_TABLE=build/readback/sta/1.1/netlist_func_slow.txt \
    sta -no_init -no_splash -exit runs/handoff_readback_1_1/port_slack.tcl
  python3 runs/handoff_readback/compare.py build/readback/1.1/view_derates1_slow.txt \
    build/readback/1.0/view_derates1_slow.txt
  python3 runs/handoff_readback_1_1/lib_arcs.py build/handoff/nr3d_slow.lib build/handoff-1.0/nr3d_slow.lib
  $PYTHON_EXE runs/handoff_readback/gds_lef.py build/handoff/nr3d.gds build/handoff/nr3d.lef \
    $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

Each ``make handoff-readback`` took about 6 s with four threads, a netlist
session of ``sta`` under 30 s, and ``gds_lef.py`` about 3 s.

What was not done
-----------------

- The skew check was not rerun. Its logs are some 25 s older than the last
  write of ``build/eco1-b``, whose DEF and SPEF are now those of the
  hand-off, so the ``sta`` latency above is the check on the current files.
- The views are of mode ``func`` only, as in 1.0, and no typical corner was
  read.
- No dummy top was routed against the abstract, and no DRC or LVS of the GDS
  inside a chip was run.
