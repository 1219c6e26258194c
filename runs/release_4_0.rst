Release 4.0
===========

Release 4.0 is commit ``163a7d5`` (local tag ``release-4.0``): the wide
derivative, release 3.0's function for lines of up to 4,094 pixels on six
1024x64 SRAMs at 135 MHz in a footprint of its own (run record "Wide
derivative (release 4.0)"). ``make signoff`` now builds and signs off
releases 3.0 and 4.0, and ``make signoff-earlier`` releases 1.0 to 2.2.
Each ran in a fresh clone with an empty ``build/`` folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
     - Time
   * - ``make signoff-earlier`` (releases 1.0, 1.1, 2.0, 2.1 and 2.2)
     - ``f97e90c``
     - each SIGNOFF PASS with its own checks passing
     - 179 min, 8 layout threads
   * - ``make fast-final wide-final`` (with releases 1.0 and 1.1, which
       release 3.0 needs)
     - ``b7317ba``
     - the four layouts built
     - 6 min
   * - ``make compact-final lowpower-final eco2-final``, the same clone
     - ``163a7d5``
     - releases 2.0 to 2.2 rebuilt
     - 4 min
   * - ``signoff run signoff/nr3d_wide.toml --release``
     - ``163a7d5``
     - SIGNOFF PASS nr3d_wide, 31 passed, release bars met, faults 16 of 16,
       record 26 of 26
     - 30 min, beside release 2.1's whole run of ``make signoff-earlier``
   * - ``make handoff``
     - ``163a7d5``
     - every view of release 4.0 written
     - 40 s
   * - ``make signoff``
     - ``163a7d5``
     - release 3.0 SIGNOFF PASS, then release 4.0 SIGNOFF PASS; the own
       checks passed on both
     - 99 min
   * - ``.ci/run`` with an empty ``HOME``
     - ``4e8d7fd``
     - 25 of 25 steps
     - 978 s, on a machine loaded with two sign-off runs

Releases 1.0 to 2.2 were signed off at ``f97e90c``, after the derivative's
locked limits and its flow, check and make changes had landed, so that the
whole runs stayed one at a time within the session (the first attempt, at
``5f48987`` before the limits were copied, failed sign-off's lock check and
was stopped). The release clone at ``163a7d5`` rebuilt them: the final DEF,
netlist and SPEF of release 1.0 (``build/flow``), ECO 1 (``build/eco1``),
release 2.0 (``build/compact``), release 2.1 (``build/lowpower``) and ECO 2
(``build/eco2``) are byte for byte those of the ``f97e90c`` clone. Releases
3.0 and 4.0 came out byte for byte as in the work folder, where the record
runs, the drc run and the read-back of the views were made. The clone built
releases 3.0 and 4.0 at ``b7317ba`` and was then moved to ``163a7d5``, whose
commits change documents and run records only; ``make signoff`` found every
layout stage up to date by its content stamps. The runs ended::

  SIGNOFF PASS nr3d: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS nr3d_eco1: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS nr3d_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS nr3d_lowpower: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS nr3d_eco2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS nr3d_wide: 31 passed; not applicable: frozen, rebuilt, levels   (--release)
  SIGNOFF PASS nr3d_fast: 32 passed; not applicable: rebuilt, levels   (make signoff)
  PASS  faults       16 of 16 items passed, 422 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS nr3d_wide: 31 passed; not applicable: frozen, rebuilt, levels   (make signoff)

``make handoff`` in the release clone wrote views with the hashes in
``runs/handoff_readback_4_0/views.sha256`` but for the GDS, which differs in
its header's date records; the GDS tool's comparison finds the two layouts
equal.
