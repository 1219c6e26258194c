Release 3.0
===========

Release 3.0 is commit ``49b8d50`` (local tag ``release-3.0``): the fast
grade, release 2.2's function at a 135 MHz pixel clock in release 1.1's
footprint (run record "Fast grade (release 3.0)"). ``make signoff`` now
builds and signs off releases 2.2 and 3.0, and ``make signoff-earlier``
releases 1.0, 1.1, 2.0 and 2.1. Each ran in a fresh clone with an empty
``build/`` folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - ``make signoff-earlier`` as it stood then (releases 1.0, 1.1 and 2.0)
     - ``9330075``
     - each SIGNOFF PASS with its own checks passing
     - 99 min, 8 layout threads
   * - ``make lowpower-final``, ``signoff run signoff/nr3d_lowpower.toml``,
       ``make lowpower-checks``, in the same clone
     - ``9330075``
     - release 2.1 SIGNOFF PASS with its own checks passing
     - 29 min
   * - ``make final eco-final compact-final lowpower-final eco2-final
       fast-final``
     - ``49b8d50``
     - all six layouts rebuilt
     - 5 min
   * - ``make signoff``
     - ``49b8d50``
     - release 2.2 SIGNOFF PASS, then release 3.0 SIGNOFF PASS; the own
       checks passed on both
     - 65 min
   * - ``signoff run signoff/nr3d_fast.toml --release``
     - ``49b8d50``
     - SIGNOFF PASS, release bars met
     - 16 min
   * - ``make handoff``, ``make handoff-1.1``
     - ``49b8d50``
     - every view of releases 3.0 and 1.1 written
     - 34 s
   * - ``.ci/run`` with an empty ``HOME``
     - ``88989d1``
     - 20 of 20 steps
     - 531 s
   * - ``.ci/run`` with an empty ``HOME``
     - ``17fcfb1``
     - 20 of 20 steps
     - 677 s
   * - ``.ci/run`` with an empty ``HOME``
     - ``8b049e5``
     - 20 of 20 steps
     - 574 s

Releases 1.0 to 2.1 were signed off at ``9330075``, the commit that added
the grade's locked limits before any other change for the grade, so that
the whole runs stayed one at a time within the session. ``make
signoff-earlier`` then covered 1.0, 1.1 and 2.0, and release 2.1's sign-off
ran after it in the same clone with the commands that ``make
signoff-earlier`` now holds for it. The release clone at ``49b8d50`` rebuilt
them: the final DEF, netlist and SPEF of release 1.0 (``build/flow``), ECO 1
(``build/eco1``), release 2.0 (``build/compact``) and release 2.1
(``build/lowpower``) are byte for byte those of the ``9330075`` clone, so
those runs judged the layouts that ``49b8d50`` builds. The clock tree
stage changed between the two commits (``9dccedb``); the rebuild shows that
it left those layouts alone. Releases 2.2 and 3.0 came out byte for byte as
in the work folder, where the record run and the read-back of the views
were made. The runs ended::

  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS nr3d_eco1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS nr3d_lowpower: 32 passed; not applicable: rebuilt, levels
  PASS  frozen       14 of 14 items passed, 226 s
  PASS  faults       12 of 12 items passed, 179 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_eco2: 32 passed; not applicable: rebuilt, levels
  PASS  frozen       4 of 4 items passed, 205 s
  PASS  drc          3 of 3 items passed, 1881 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       13 of 13 items passed, 209 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nr3d_fast: 32 passed; not applicable: rebuilt, levels

Release 3.0's run gave the figures of the record run: setup +0.944 ns, hold
+0.032 ns, power 62.64 mW, IR drop 0.080% on VDD and 0.076% on VSS, DRC 0,
mutants 30 of 30 and 20 of 20. The four-state reset check, scan shift, clock
skew and the floorplan and scan targets passed on all six layouts (on 1.0,
1.1, 2.0 and 2.1 in the ``9330075`` clone, on 2.2 and 3.0 in the release
clone).

The views that ``make handoff`` and ``make handoff-1.1`` wrote in the
release clone have the hashes that the read-back recorded
(``runs/handoff_readback_3_0/views.sha256``), LEF, both Liberty views,
netlist, SPEF and the four SDCs of each release, but for the GDS. The GDS
files have the same size and differ in 1,320 bytes, all in the date fields
of the library and structure headers, and the GDS tool's layout comparison
finds the two 3.0 GDS files equal.

Release 3.0's figures against 2.2's are in the grade's run record and in the
release notes, section "Release 3.0".
