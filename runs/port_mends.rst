Port mends of releases 3.0 and 4.0
==================================

Two defects at the ports, in logic that every release shares, were found in
releases 3.0 and 4.0 after their first hand-off: an input stall in a frame
that starts during a previous-frame discard, and a BIST read without an SRAM
that left ``bist_dout`` unchanged. The design specification, section "Port
mends (releases 3.0 and 4.0)", gives the logic as it now is. This record
keeps the cause and the runs.

Cause
-----

- Frame start during a discard. A frame that started while ``seek`` was 1
  still set ``frame_prev``. In its rows that read the previous frame
  ``need_prev`` was 1, and both slot kinds with a previous-frame beat were
  withheld while ``seek_next`` was 1, so no column slot was issued until
  ``seek_found``. The input skid filled and ``in_tready`` stayed 0 for as
  long as the discard ran. A discard outlasts a frame after a late
  previous-frame mismatch, after an input frame closed early, or when
  FRAME_SIZE shrinks while the DMA still sends the larger previous frame.
  The mend adds the term ``frame_prev & expect_first & prev_drop`` to
  ``prev_misaligned``.
- BIST read data. ``dout_load`` followed ``|read_wait``, the SRAMs that the
  read enabled, so a read with every ``bist_men`` bit at 0 never loaded
  ``bist_dout``. The mend carries every taken read through two flops of its
  own to ``dout_load``.

Tests before and after
----------------------

The tests were added to the bench of each release by ``fast/mend_tb.patch``
and ``wide/mend_tb.patch``, inside the ``stream`` and ``bist`` runs, since the
bench is at sign-off's limit of twelve runs. The stream run plays frames A to
D back to back, with the previous-frame stream offered in every cycle and
carrying frame P0, J beats without TUSER, then P1. B finds no TUSER and is not
aligned, and C starts while the discard may still run. No input beat of A to
D may wait, and C is judged by the port edges: blended with P1 when P1's TUSER
beat is accepted 8 or more cycles before C's, unblended with PREV_ERR when 8
or more cycles after, and either inside that band. J takes six values, two
fixed and four drawn from the seed. The bist run reads each SRAM, then takes
a read or a write-through of ``bist_rsel`` 6 or 7 with no SRAM enabled two
edges later, and ``bist_dout`` must be 0 after edge t + 4.

.. list-table:: Bench of each release (12 runs)
   :header-rows: 1

   * - RTL
     - Release 3.0
     - Release 4.0
   * - without the mends
     - 10 passed, 2 failed: stream and bist
     - 10 passed, 2 failed: stream and bist
   * - with the discard mend removed alone
     - 11 passed, 1 failed: stream
     - 11 passed, 1 failed: stream
   * - with the BIST mend removed alone
     - 11 passed, 1 failed: bist
     - 11 passed, 1 failed: bist
   * - with the mends
     - 12 passed
     - 12 passed

Without the mends the runs ended::

  ERROR at 57467.56 ns: in_tready was 0 in 70 cycles within frame C, 250 junk previous-frame beats after A's
  ERROR at 39149.06 ns: bist_dout 5a5a5a5a after a read of bist_rsel 6 with bist_men 000000, expected 0

In release 3.0 without the mends the pass with 174 junk beats did not stall,
but failed the outcome rule: "frame C came out blended with P1, but P1's TUSER
beat was taken 9 cycles after C's". With the mends, the passes of release
3.0 were all judged strictly (three blended, three unblended), and five of six
in release 4.0, where one drawn pass (163 beats, 2 cycles before C's start)
fell inside the band and came out blended. A sweep of 145 to 185 junk beats,
run once outside the tree, put the mended block's switch between P1's TUSER
beat 0 cycles before and 1 cycle after C's start, in both releases. The
reverse of each mend is planted as a sign-off fault on the run that must
catch it (``fast_discard_stall``, ``fast_bist_read_no_sram`` and the
``wide_`` pair).

Layouts
-------

Both releases were synthesized and laid out again by their own flows, with 8
layout threads. Release 3.0's first layout met sign-off's slack and
electrical groups. Release 4.0's did not:

.. code-block:: text

  FAIL  electrical   17 of 19 items passed, 80 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bist.sram_bm[8]$_DFF_P_/Q 308 fF (at most 300)

The net runs from its flop at (1,848, 1,238) um to inverters that the
repairs put at (953, 1,042) and (1,852, 924) um. On that layout the flow's
estimate on global routes read 177.6 fF, the flow's extraction 273.2 fF and
sign-off's 308 fF. Over the 796 nets that the estimate put above 100 fF,
the flow's extraction read a median 1.05 times the estimate. The nine nets
that the extraction put within 20% of their driver's limit were seven BIST
data and mask registers, the scan output gate of chain 1 and one buffer, and
there the estimate read 0.56 to 0.92 of the extraction (146 to 223 fF against
241 to 273 fF on the seven BIST nets). The repairs work on the estimate, so
they never saw these nets. The 128 BIST data
and mask registers now take the double-drive flop, whose limit is 600 fF
(``strong_registers`` in ``flow/wide.tcl``, sized by the detail placement
stage before its repairs).

.. list-table:: Layouts (flow's figures at the finish, slow corner setup, fast corner hold)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Cells (synthesis)
     - GR overflow after repair
     - DRC
   * - 3.0, first hand-off (sign-off, ``163a7d5``)
     - +0.944 ns
     - +0.032 ns
     - 31,140
     -
     - 0
   * - 3.0 with the mends
     - +0.889 ns (sign-off +0.921)
     - +0.041 ns (sign-off +0.054)
     - 31,277
     - none
     - 0
   * - 4.0, first hand-off (sign-off, ``163a7d5``)
     - +0.866 ns
     - +0.042 ns
     - 31,885
     - 5 gcells
     - 0
   * - 4.0 with the mends, first layout
     - +0.713 ns (sign-off +0.861)
     - +0.046 ns (sign-off +0.046)
     - 31,914
     - 5 gcells
     - 0, electrical failed
   * - 4.0 with the mends and strong BIST registers
     - +0.724 ns (sign-off +0.845)
     - +0.046 ns (sign-off +0.041)
     - 31,914
     - 5 gcells, one track each
     - 0

The change to the detail placement stage leaves every other release alone:
releases 1.0 and 3.0, rebuilt after it, gave the same final DEF byte for byte.

Sign-off
--------

``make signoff`` ran in a clean clone with an empty ``build/`` twice. At
``63da336`` both whole runs failed only the record, on the figures that the new
layouts moved (for example ``excepted_endpoints: 2218, recorded as 2214``);
every other check passed, among them faults 15 of 15 (3.0) and 18 of 18 (4.0)
with the two reverse mends caught by the stream and bist runs, and gatesim 24 of
24, every run on the synthesized and the final netlist::

  PASS  fast_discard_stall: caught by bench:run/test=stream,seed=4: BENCH FAIL in stream with 5 errors, after: ERROR at 57467.56 ns: in_tready was 0 in 70 cycles within frame C, 250 junk previous-frame beats after A's
  PASS  fast_bist_read_no_sram: caught by bench:run/test=bist,seed=6: BENCH FAIL in bist with 456 errors, after: ERROR at 39149.06 ns: bist_dout 5a5a5a5a after a read of bist_rsel 6 with bist_men 000000, expected 0
  SIGNOFF FAIL nr3d_fast (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
  SIGNOFF FAIL nr3d_wide (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The figure checks were then run with ``--record`` on the same layouts, and
``runs/signoff.csv`` was committed (``e7aaf14``). ``make signoff
SIGNOFF_FLAGS=--release`` then ran at ``e7aaf14`` in the same clone (36 min).
It found release 3.0's layout up to date and rebuilt release 4.0's, whose
settings file had changed in a comment only, byte for byte the same. Both
whole runs passed with the release bars, and the project's checks passed on
both layouts::

  PASS  faults       15 of 15 items passed, 208 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nr3d_fast: 32 passed; not applicable: rebuilt, levels
  PASS  faults       18 of 18 items passed, 258 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS nr3d_wide: 31 passed; not applicable: frozen, rebuilt, levels

A release run leaves out the kit's extra DRC rules for a block of over
10,000 cells and ran the 590 main rules. The run at ``63da336`` ran all 862
on the same layouts, with 0 markers on each.

Hand-off views
--------------

``make handoff`` and ``make handoff-3.0`` wrote the views of the mended
layouts in the work folder, whose layouts are byte for byte those of the
clean clones. ``runs/port_mends/views_4_0.sha256`` and ``views_3_0.sha256``
hold their hashes (written by ``sha256sum``; the GDS hash changes with the
date records in its header). They were read with the scripts of the 4.0
read-back (run record "Hand-off views of release 4.0, read back"), and
``lef_def.py`` was also run on the 3.0 views.

.. list-table:: Read-back of the mended views
   :header-rows: 1

   * - Check
     - Release 3.0
     - Release 4.0
   * - LEF against the final DEF (``lef_def.py``)
     - 2,302.08 x 1,183.14 um, 276 signal pins, 0 differences
     - 2,867.04 x 1,462.86 um, 372 signal pins, 0 differences
   * - GDS against the LEF (``gds_lef.py``)
     - 0 faults
     - 0 faults
   * - Liberty timing arcs
     - 534
     - 726
   * - Least port setup, view and netlist, slow corner
     - +0.958 and +0.957 ns (``prev_tvalid``)
     - +0.881 and +0.880 ns (``prev_tvalid``)
   * - Least port hold, view and netlist, fast corner
     - +0.120 and +0.120 ns
     - +0.115 and +0.114 ns
   * - Largest view minus netlist difference, slow corner (``compare.py``)
     - -6.1 ps setup, -5.0 ps hold
     - -10.6 ps setup, -8.9 ps hold

The 3.0 pins stay those of release 1.1, which sign-off's frozen check holds
(ports, pins, pin order and outline against 1.1's final DEF, 4 of 4).

Not done
--------

- Releases 1.0 to 2.2 keep both defects. Their benches and patches are
  locked, and the mends were not carried to them. That they have the defects
  rests on reading their RTL, which has the same terms in ``stream_ctrl``
  (``frame_prev_new`` and the slots withheld while ``seek_next`` is 1) and
  ``bist_port`` (``read_any`` from ``|sram_men``). No bench run showed it
  there.
- The stream run counts stall cycles by the bench's frame number modulo 64
  and does not clear a count when a frame opens. The run checks 31 frames, so
  no two share a count, but a longer run could carry a count over.
- The ID register does not tell a mended block from its first hand-off.
- The stream run accepts either outcome for frame C when P1's TUSER beat is
  taken within 8 cycles of C's start, since the ports alone cannot tell which
  beat the discard meets first there.
