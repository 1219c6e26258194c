Release 2.2
===========

Release 2.2 is commit ``0b84ed8`` (local tag ``release-2.2``): release 2.1
with the identification register, made as a metal-only ECO on release 2.1's
routed database (run record "ECO 2: identification register (release
2.2)"). ``make signoff`` now builds and signs off releases 2.1 and 2.2, and
``make signoff-earlier`` releases 1.0, 1.1 and 2.0. Each ran in a fresh
clone with an empty ``build/`` folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - ``make signoff-earlier``
     - ``fa4be2a``
     - Releases 1.0, 1.1 (ECO 1) and 2.0 rebuilt, each SIGNOFF PASS with its
       own checks passing
     - 96 min, 8 layout threads
   * - ``make signoff``
     - ``0b84ed8``
     - Releases 2.0 and 2.1 rebuilt, release 2.1 SIGNOFF PASS, then ECO 2
       on its routed database, SIGNOFF PASS; the own checks passed on both
     - 65 min
   * - ``signoff run signoff/nr3d_eco2.toml --release``
     - ``0b84ed8``
     - SIGNOFF PASS, release bars met
     - 14 min
   * - ``make handoff``
     - ``0b84ed8``
     - every view of release 2.2 written
     - 15 s
   * - ``make final eco-final compact-final``
     - ``0b84ed8``
     - releases 1.0, 1.1 and 2.0 rebuilt
     - 69 s
   * - ``.ci/run`` with an empty ``HOME``
     - ``0b84ed8``
     - 18 of 18 steps
     - 472 s

The earlier three were signed off at ``fa4be2a``, the head before the work
on release 2.2, to keep the whole runs one at a time within the session.
The release clone rebuilt them at ``0b84ed8``: the final DEF, netlist and
SPEF of release 1.0 (``build/flow``), ECO 1 (``build/eco1``) and release 2.0
(``build/compact``) are byte for byte those of the ``fa4be2a`` run, so those
sign-off runs judged the layouts that ``0b84ed8`` builds. Release 2.1's are
byte for byte those of its own release build at ``456d0c3``, and release
2.2's those of the layout whose whole run at ``2ff066d`` wrote the record.
The runs ended::

  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS nr3d_eco1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  faults       9 of 9 items passed, 95 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_lowpower: 32 passed; not applicable: rebuilt, levels
  PASS  frozen       14 of 14 items passed
  PASS  faults       12 of 12 items passed, 161 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nr3d_eco2: 32 passed; not applicable: rebuilt, levels

The release bars ended in SIGNOFF PASS with the same 12 faults caught and
the record's 24 figures met. The four-state reset check, scan shift, clock
skew and the floorplan and scan targets passed on all five layouts (on 1.0,
1.1 and 2.0 in the ``fa4be2a`` run, on 2.1 and 2.2 in the release run).

The views that ``make handoff`` wrote equal those of the read-back (run
record "Hand-off views of release 2.2, read back") byte for byte, but for the
GDS, which differs only in the date fields of its library and structure
headers. Release 2.2's final GDS in the clone differs from the work folder's
in the same way only.

Release 2.2's figures against 2.1's are in the ECO's run record and in the
release notes, section "Release 2.2".
