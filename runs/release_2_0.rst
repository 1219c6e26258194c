Release 2.0
===========

Release 2.0 is commit ``590edd5``: the compact derivative, release 1.1's
function in an outline 20% smaller (run record "Compact derivative: release
1.1 in a smaller outline"). It was cloned into a fresh checkout with an
empty ``build/`` folder, where the three steps of ``make release`` ran one by
one, to time each: ``make signoff``, ``signoff run signoff/nr3d_compact.toml
--release`` and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - Release 1.0 rebuilt, ECO 1 built on it and the derivative built from
       its own synthesis, each SIGNOFF PASS with its own checks passing
     - 109 min (6,528 s), 8 layout threads
   * - ``signoff run signoff/nr3d_compact.toml --release``
     - SIGNOFF PASS, release bars met
     - 13 min (761 s)
   * - ``make handoff``
     - every view of the derivative written, each stage check passed
     - 21 s

Release 1.0 and release 1.1 stay as they were. The rebuilt final DEF,
netlist and SPEF of release 1.0 (``build/flow``) and of the ECO 1 layout
(``build/eco1``) are byte for byte those of the working folder, which the
run records "Release 1.0" and "Release 1.1" found equal to the released
ones. Both sign-off runs compared their records and passed::

  PASS  drc          3 of 3 items passed, 2295 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 5 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  frozen       7 of 7 items passed, 293 s
  PASS  drc          3 of 3 items passed, 2040 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       7 of 7 items passed, 79 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_eco1: 32 passed; not applicable: rebuilt, levels

ECO 1's run now plants its seven bypass faults, and each turned the bench's
bypass run from pass to fail. The derivative's final DEF, netlist and SPEF
are byte for byte those of its first whole sign-off run, and its run ended::

  PASS  lvs          10 of 10 items passed, 657 s
  PASS  drc          3 of 3 items passed, 1724 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on all three layouts: the four-state reset
check on the RTL and the final netlist, the scan shift through every chain
(4,613 flops for release 1.0, 4,616 for ECO 1 and the derivative), the clock
skew of both modes at both corners and the floorplan and scan targets, the
derivative's with its own utilization and die area.

The release run of the derivative's configuration judged the same layout with
nothing open and compared its figures with the record. As for the earlier
releases, it leaves out the kit's extra DRC rules for a design of over
10,000 cells, which the run of ``make signoff`` had passed. It ended::

  PASS  drc          3 of 3 items passed, 754 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` then wrote the derivative's views into ``build/handoff/``.
The LEF, both Liberty views, the netlist, the SPEF and the four SDC files
have the SHA-256 sums that ``runs/handoff_readback_2_0/views.sha256`` gives
for the views read back in the run record "Hand-off views of release 2.0,
read back". The GDS differs from the one read back only in the dates of its
library and structure records, with every other record equal.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.0 (``nr3d``)
     - Release 1.1 (``nr3d_eco1``)
     - Release 2.0 (``nr3d_compact``)
   * - die (um2)
     - 2,723,683
     - 2,723,683
     - 2,178,869
   * - setup, ``func``, slow (ns)
     - +1.065
     - +1.065
     - +1.075
   * - setup, ``shift``, slow (ns)
     - +8.346
     - +8.335
     - +7.077
   * - hold, both modes, fast (ns)
     - +0.041
     - +0.041
     - +0.065
   * - skew within ``pix_clk``, slow and fast (ns)
     - 0.276, 0.114
     - 0.276, 0.114
     - 0.348, 0.141
   * - static IR drop
     - 0.069%
     - 0.069%
     - 0.081%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - power (mW, typical corner, estimate)
     - 64.46
     - 64.47
     - 65.03
   * - coverage, lines and branches
     - 100%, 99.62%
     - 100%, 99.62%
     - 100%, 99.62%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - latency, stalls, gaps, workload and bypass
     - 19, 0, 0
     - 19, 0, 0 each
     - 19, 0, 0 each

What was not run
----------------

- Metal density and fill, which are the chip's.
- The release bars of releases 1.0 and 1.1: ``make release`` of release 2.0
  runs those of the derivative. The whole runs above compared both records
  and passed.
- No chip top was placed and routed against the new abstract.
