Release 1.1
===========

Release 1.1 is commit ``d7498ea``: release 1.0 with ECO 1 (CTRL.BYPASS, run
record "ECO 1: CTRL.BYPASS"). It was cloned into a fresh checkout with
an empty ``build/`` folder, where the three steps of ``make release`` ran one
by one, to time each: ``make signoff``, ``signoff run signoff/nr3d_eco1.toml
--release`` and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - Release 1.0 rebuilt and SIGNOFF PASS with its own checks passing, then
       ECO 1 built on it and SIGNOFF PASS with its own checks passing
     - 80 min (4,819 s), 8 layout threads
   * - ``signoff run signoff/nr3d_eco1.toml --release``
     - SIGNOFF PASS, release bars met
     - 14 min (838 s)
   * - ``make handoff``
     - every view of the ECO layout written, each stage check passed
     - 17 s

``make signoff`` first rebuilt release 1.0. Its final DEF is byte for byte
the one of release 1.0, and its sign-off run, which compares the record,
ended as release 1.0's did::

  PASS  drc          3 of 3 items passed, 2373 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 7 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels

The four-state reset check, the scan shift (4,613 flops), the clock skew and
the floorplan check passed on that layout. The ECO stage then ran on its
routed database, and the ECO's DEF is byte for byte the one that the ECO
record describes. Its sign-off run ended::

  PASS  frozen       7 of 7 items passed, 335 s
          note: clock_tree: frozen.except allows 3 changes
  PASS  lvs          10 of 10 items passed, 896 s
  PASS  drc          3 of 3 items passed, 2196 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS nr3d_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on the ECO layout: the four-state reset
check on the final netlist, the scan shift (8 chains, 4,616 flops, lengths
612, 613 x 6 and 326), the clock skew (``pix_clk`` 0.276 ns slow and 0.114 ns
fast, limit 0.6 ns) and the floorplan and scan targets.

The release run of the ECO configuration judged the same layout with nothing
open and compared its figures with the record. As for release 1.0, it leaves
out the kit's extra DRC rules for a design of over 10,000 cells, which the
run of ``make signoff`` had passed. It ended::

  PASS  drc          3 of 3 items passed, 826 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` then wrote the views of the ECO layout into
``build/handoff/``. The LEF, both Liberty views, the netlist, the SPEF and the
four SDC files are byte for byte those read back in the run record "Hand-off
views of release 1.1, read back", whose LEF is byte for byte release 1.0's.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.0 (``nr3d``)
     - Release 1.1 (``nr3d_eco1``)
   * - setup, ``func``, slow (ns)
     - +1.065
     - +1.065
   * - setup, ``shift``, slow (ns)
     - +8.346
     - +8.335
   * - hold, both modes, fast (ns)
     - +0.041
     - +0.041
   * - static IR drop
     - 0.069%
     - 0.069%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - power (mW, typical corner, estimate)
     - 64.46
     - 64.47
   * - cells added, removed, resized, moved; nets rerouted
     - none (start of the ECO)
     - 44, 0, 0, 0; 111
   * - coverage, lines and branches
     - 100%, 99.62%
     - 100%, 99.62%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bench runs on the RTL and both netlists
     - 11 of 11
     - 12 of 12
   * - latency, stalls, gaps, workload and bypass
     - 19, 0, 0
     - 19, 0, 0 each

Both ``rtl`` checks note that the sharpening multiplier's products rest on
20,000 random cycles rather than a full proof: 11 of 14,874 compare points
for release 1.0 and 12 of 14,883 for the ECO. The ``equiv`` check proves the
ECO's netlist against the reference netlist in full.

What was not run
----------------

- Metal density and fill, which are the chip's.
- The release bars of release 1.0's own configuration: ``make release`` of
  release 1.1 runs those of the ECO. Release 1.0's whole run above compared
  its record and passed.
