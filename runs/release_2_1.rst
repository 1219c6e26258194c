Release 2.1
===========

Release 2.1 is commit ``456d0c3``: the low-power derivative, release 2.0's
function, ports, pins and outline at less power (run record "Power recovery
(release 2.1)"). With four layouts, ``make signoff`` would have run for
about two and a half hours, so it was split: ``make signoff`` now builds and
signs off the newest release, and ``make signoff-earlier`` releases 1.0, 1.1
and 2.0. Each ran in a fresh clone with an empty ``build/`` folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - ``make signoff-earlier``
     - ``33a510b``
     - Releases 1.0, 1.1 (ECO 1) and 2.0 rebuilt, each SIGNOFF PASS with its
       own checks passing
     - 106 min, 8 layout threads
   * - ``make signoff``
     - ``456d0c3``
     - Release 2.0 rebuilt as the frozen start, release 2.1 built from its
       own synthesis, SIGNOFF PASS with its own checks passing
     - 30 min (1,803 s)
   * - ``signoff run signoff/nr3d_lowpower.toml --release``
     - ``456d0c3``
     - SIGNOFF PASS, release bars met
     - 13 min (753 s)
   * - ``make handoff``
     - ``456d0c3``
     - every view of release 2.1 written
     - 15 s
   * - ``make final eco-final``
     - ``456d0c3``
     - releases 1.0 and 1.1 rebuilt
     - 71 s

The earlier three were signed off at ``33a510b``, before the last changes to
shared scripts (the pin script at ``3a46a46``). So the release clone also
rebuilt them at ``456d0c3``: the final DEF, netlist and SPEF of release 1.0
(``build/flow``), ECO 1 (``build/eco1``) and release 2.0 (``build/compact``)
are byte for byte those of the ``33a510b`` run, which are in turn byte for
byte those of release 2.0's own release build at ``590edd5``. The sign-off
runs of ``33a510b`` therefore judged the layouts that ``456d0c3`` builds.
They ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  faults       7 of 7 items passed, 74 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_eco1: 32 passed; not applicable: rebuilt, levels
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1's final DEF, netlist and SPEF in the clone are byte for byte
those of the layout at ``3a46a46`` whose partial runs wrote the record. Its
whole run planted all nine faults and compared its figures with the
record::

  PASS  frozen       4 of 4 items passed, 220 s
  PASS  power        4 of 4 items passed, 427 s
  PASS  drc          3 of 3 items passed, 1523 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       9 of 9 items passed, 99 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_lowpower: 32 passed; not applicable: rebuilt, levels

The project's own checks passed on the layout: the four-state reset check
on the RTL and the final netlist, the scan shift through all eight chains
(4,622 flops, 613 and 614 a pixel chain and 326), the clock skew of both
modes at both corners, and the floorplan and scan targets with release
2.0's outline.

The release run judged the same layout with nothing open. As for the earlier
releases, it leaves out the kit's extra DRC rules for a design of over
10,000 cells, which the run of ``make signoff`` had passed::

  PASS  drc          3 of 3 items passed, 640 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS nr3d_lowpower: 32 passed; not applicable: rebuilt, levels

``make handoff`` then wrote the views into ``build/handoff/``. The LEF, both
Liberty views, the netlist, the SPEF and the four SDC files have the
SHA-256 sums that ``runs/handoff_readback_2_1/views.sha256`` gives for the
views read back in the run record "Hand-off views of release 2.1, read
back". The GDS differs from the one read back only in its 216 library and
structure date records.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - die (um2)
     - 2,723,683
     - 2,723,683
     - 2,178,869
     - 2,178,869
   * - setup, ``func``, slow (ns)
     - +1.065
     - +1.065
     - +1.075
     - +1.076
   * - setup, ``shift``, slow (ns)
     - +8.346
     - +8.335
     - +7.077
     - +7.176
   * - hold, both modes, fast (ns)
     - +0.041
     - +0.041
     - +0.065
     - +0.047
   * - skew within ``pix_clk``, slow and fast (ns)
     - 0.276, 0.114
     - 0.276, 0.114
     - 0.348, 0.141
     - 0.313, 0.119
   * - static IR drop
     - 0.069%
     - 0.069%
     - 0.081%
     - 0.104%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - power (mW, typical corner, estimate)
     - 64.46
     - 64.47
     - 65.03
     - 52.60

The figures of releases 1.0, 1.1 and 2.0 are those of the ``33a510b`` run,
equal to their own release runs.
