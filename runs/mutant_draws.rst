Mutant draws 1 to 3
===================

Sign-off draws 30 mutants over all modules and 20 in the control logic, and
``--seed N`` gives another draw of the same sizes. The default draw leaves
only mutant 24 of release 1.0 to 2.0 alive (run record "Surviving mutants of
the default draw"). The draws of seeds 1, 2 and 3 had been run once on
releases 2.0 and 2.1 and left survivors that no record listed. The three
draws were run on every release, each survivor listed and answered with a
bench test or with the reason that no port sequence tells it apart. The
tests are part of release 2.2's bench patch, ``eco2/tb.patch``. They were
written as a patch of their own on top of the identification checks, and
the two were then merged into one patch, which gives the same bench byte for
byte.

Runs
----

Every draw was run with the release's own configuration and bench, two cores
a run and three runs at a time:

::

  signoff run signoff/nr3d.toml --only mutants --seed N -j 2 --out build/h-surv/rel-nr3d-sN
  signoff run signoff/nr3d_eco1.toml --only mutants --seed N -j 2 --out build/h-surv/rel-eco1-sN

Release 2.0's and 2.1's draws are the earlier runs of
``signoff/nr3d_compact.toml`` and ``signoff/nr3d_lowpower.toml``. Release 2.2
was run on its patched copy (``make eco2-src ECO2_DIR=build/h-surv``) through a
temporary design file and configuration under ``build/h-surv/``, which point
at that copy and are otherwise those of ``signoff/nr3d_eco2.toml``:

::

  signoff run build/h-surv/nr3d_hsurv.toml --only mutants --seed N -j 2 --out build/h-surv/final-eco2-sN

The draws are the same mutants in every release. Two of seed 1 have other
numbers in releases 1.0 to 2.0, given in parentheses below, and mutant 24 of
seed 1 exists only there. Each run took 220 to 290 s.

At the first 2.2 runs ``eco2/tb.patch`` was still empty, so the registers run
failed on the new identification register at 0x28 with no mutant on. Those
runs used a local stand-in that left 0x28 out of the unmapped-address loop.
The runs after the change used the real ``eco2/tb.patch`` and gave the same
verdicts as with the stand-in.

Survivors
---------

Lines are those of the 2.2 copy, with release 1.0 to 2.0's line in
parentheses where it differs. Every survivor stays alive in every release
that has its code, with the exception of mutant 95 (see below).

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Module and line
     - Edit
     - Survives in
     - Verdict
   * - 1, 15 (14)
     - ``param_sync.sv:49``
     - ``~acknowledge`` held at 1 in ``hold_frame``
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=resets``: frame waiting over a pixel reset
   * - 1, 17
     - ``status_sync.sv:39``
     - ``error_flag`` loses its reset
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: differs only where the design drops the event itself
   * - 1, 18
     - ``sram_1024x32.sv:30``
     - address bit 7 inverted at A_ADDR of line SRAM 3
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=bist``: row store read back after a frame
   * - 1, 24
     - ``stream_ctrl.sv`` (255)
     - constant 2 read as 3 in the row-source clamp of ``row_select_next``
     - 1.0, 1.1, 2.0 (code replaced in 2.1)
     - listed: no output difference seen, not analysed
   * - 1, 27
     - ``stream_ctrl.sv:353`` (339)
     - ``stream_err_event`` loses its reset
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: no port difference
   * - 1, 28
     - ``stream_ctrl.sv:389`` (373)
     - ``prev_row_select`` not reloaded between frames
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: used only in slot row 0
   * - 1, 90
     - ``stream_ctrl.sv:318`` (304)
     - ``start`` held at 1 in ``frame_prev_new``
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=resets``: previous frame waiting over a pixel reset
   * - 1, 102 (101)
     - ``stream_ctrl.sv:478`` (435)
     - ``frame_prev`` held at 1 in ``prev_sram_capture``
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: differs only in unspecified output lines
   * - 2, 16
     - ``bist_port.sv:49``
     - ``read_any`` loses its reset
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: no port difference
   * - 2, 19
     - ``sync_2ff.sv:16``
     - first stage of ``u_cfg_regs.u_sync_error_flag`` loses its reset
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: moves a status report by one ``cfg_clk`` cycle
   * - 2, 92
     - ``stream_ctrl.sv:441`` (421)
     - ``~need_prev`` held at 1 in ``slot_free``
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: no port difference
   * - 2, 99
     - ``stream_ctrl.sv:632`` (586)
     - bit 10 of ``prev_port_y + 1`` held at 0
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=params``: tall blended frame
   * - 3, 13
     - ``param_sync.sv:65``
     - K2 of the active set (``params``) loses its reset
     - 1.0, 1.1, 2.0, 2.1, 2.2
     - listed: no port difference
   * - 3, 20
     - ``reset_sync.sv:19``
     - ``test_mode`` held at 0 in ``u_pix_reset``
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=bist``: pixel reset in test mode
   * - 3, 95
     - ``stream_ctrl.sv:353`` (339)
     - ``slot_free`` loses its reset
     - 1.0, 2.0, 2.1 (proved equivalent in 1.1's run, set aside in 2.2's)
     - listed: no port difference
   * - 3, 109
     - ``filter_pipeline.sv:120``
     - ``busy`` held at 0
     - 1.0, 1.1, 2.0, 2.1
     - caught by ``test=bist``: BIST request in a narrow blended frame

New tests
---------

Six of the survivors showed that the bench did not check a rule that the
specifications state. The tests go into existing runs, because the bench
already has the twelve runs that sign-off allows, so no plusargs change.
Each new check was seen to fail on its mutant.

- Frame waiting over a pixel reset (``test=resets``). The pixel side holds its
  set once ``in_tready`` rises after a reset, so nothing may hold back the
  frame whose TUSER beat waited over the reset, and the interface
  specification asks for ``in_tready`` at 1 in every cycle of a frame. Under
  mutant 15 ``hold_frame`` stays up until the request falls, and the frame
  stalls: ``in_tready was 0 in 6 cycles of the frame that waited over a
  pixel reset``.
- Previous frame waiting over a pixel reset (``test=resets``). After the
  reset, previous-frame beats are discarded up to the first with TUSER,
  which waits for the frame. The test offers three junk beats and a previous
  frame, holds the input frame back for 200 cycles, and requires exactly four
  beats taken. Mutant 90 starts reading between frames: ``5 previous-frame beats
  were taken before the frame``.
- Tall blended frame (``test=params``). A frame of 8 x 1,030 with blending,
  whose previous-frame lines count past 1,024, must take exactly its own
  8,240 previous-frame beats, with the next previous frame offered right
  behind it. Only its framing is checked, since no case holds an image that
  tall. The next frame is a blended case and is checked in full. Mutant 99
  never sees the last beat: ``a previous-frame beat was taken between the
  end of one previous frame and the next frame's start`` and ``8242
  previous-frame beats were taken by a frame of 8 x 1030``.
- Row store after a frame (``test=bist``). The design specification (section
  "Rotating row store") puts row y in line SRAM y mod 4 and previous-frame
  row r in SRAM r mod 2, pair p at address p. After the last blended frame
  of the run, test reads of all six SRAMs must return its last four rows and
  last two previous-frame rows. Mutant 18 writes SRAM 3 elsewhere:
  ``bist_dout 3003ff5d, expected 6f666960``.
- Pixel reset in test mode (``test=bist``). ``test_mode`` passes the reset
  straight through the synchronizer, so the logic acts first at edge 1
  instead of edge 3, and ``bist_ready``, held by ``bist_en``, rises at edge 2
  instead of edge 4. The release monitor's rule that no output rises before
  edge 4 now applies only with ``test_mode`` at 0. Mutant 20 keeps the
  synchronizer: ``bist_ready did not rise at pixel edge 2 after a release in
  test mode``.
- BIST request in a narrow blended frame (``test=bist``). In a frame 8 pixels
  wide, a pause of the DMA before the last two previous-frame beats leaves a
  gap in the last output line, which is still inside the filter when the
  window is empty. The SRAMs may go to BIST only after the last output beat.
  Mutant 109 drains without the filter stages: ``bist_ready rose before the
  last output beat of a blended frame of width 8``.

A monitor was also added for the release-timing row of ``prev_tready``: after
a pixel reset with ``bist_en`` low, ``prev_tready`` may not rise before
``in_tready``. The old monitor checked this only once the copy request was
due. The monitor catches no mutant of these draws. On a copy of the RTL
whose active set loads the commit bank during reset, the resets run fails
with ``prev_tready rose after a pixel reset before in_tready`` at each edge
of the mid-frame reset from edge 3 on, eight edges before the old check
starts.

Survivors that remain
---------------------

Each one below was also run in a differential simulation outside the
repository: the design and the mutated copy side by side in the bench, with
every output compared at every edge of both clocks over the twelve runs. Only
mutant 102 showed a difference.

- 16, 27 and 95. The flop without its reset is still clocked during the
  reset, and its inputs then come from flops that are held in reset, so it
  takes 0 at the first edge of the reset. The internal reset lasts at least
  the 4 edges of the minimum reset plus the synchronizer's 2. Its only
  readers (``dout_load``, the flag registers of ``status_sync``, the stage-2
  descriptor and ``border_left``) are themselves in reset until then. A
  random start state is covered the same way, since a reset that is low from
  time zero acts at the first edge. No port sequence tells them apart. The
  sign-off verdict of mutant 95 is not stable: it survived in 1.0's, 2.0's and
  2.1's runs, was proved equivalent in 1.1's and was set aside by the
  SRAM rule in 2.2's.
- 13. Only K2 of the active set loses its reset. The set's clock gate is open
  during reset, so K2 takes the commit bank's K2 instead of 0. No frame
  starts before ``params_valid``, which is set by the first copy after the
  reset, and that copy loads every field.
- 28. Between frames ``prev_row_select`` keeps its last value instead of
  row 0's. It is reloaded from the select computed a row ahead at the first
  row step. Slot row 0 takes no previous-frame beat and writes no
  previous-frame SRAM, and the previous-frame window is reloaded before the
  first output in slot row 2, as for mutant 24 of the default draw. Only
  extra SRAM reads in row 0 remain.
- 92. A slot that takes only a previous-frame beat advances stage 2 while the
  beat is awaited, with an empty descriptor: no move, load, pending column
  or output flag. The back end takes the previous descriptor at the same
  edge, and stage 2's valid only delays the drain check, which is not used
  while such slots exist.
- 102. The previous-frame pin registers also load in slots without a
  previous-frame read. The previous-frame window reads them only while the
  frame blends, and a frame that blends without reading its previous frame
  is one closed early after an input mismatch or cut by a previous-frame
  mismatch. Those output lines are unspecified. The differential run found
  378 differing edges, the first in line 2 of the errors run's damaged
  blended frame (closed in line 4), and no checked beat among them.
- 19. The first synchronizer stage samples ``error_flag`` during a
  configuration reset, where it is 0 because the clear is high, instead of
  holding its reset value. The clear therefore falls one ``cfg_clk`` edge
  earlier after the release, and an error that the pixel side held over the
  reset reaches STATUS one edge earlier. The specification bounds the report
  at 12 ``cfg_clk`` cycles from the event and gives no exact edge, so a test
  could only check that bound. Whether an error raised during a
  configuration reset meets it was not measured.
- 17. Without its reset, ``error_flag`` clears at the first pixel edge of a
  reset instead of at once. The configuration side samples it in that window,
  so the two differ when a pixel reset falls just after the flag rose and
  before a ``cfg_clk`` edge. A probe run swept a pixel reset from 0 to 7
  cycles after a mismatching input beat, in four phases against
  ``cfg_clk``. The design lost STREAM_ERR in 9 of the 12 cases up to 2
  cycles after the beat, and the mutant in 7 of them. From 3 cycles on both
  reported it. A test could only tell them apart by requiring the event to be
  lost. The specification says that a pixel reset leaves the status flags
  unchanged and that a flag is set within 12 cycles of its event, but not
  whether an event that a reset overtakes counts. That is left to the
  specification's owner.
- 24 of 1.0 to 2.0. Release 2.1 replaced this row-source code, so 2.2's
  bench has nothing to aim at. The differential run of 2.0's twelve bench
  runs gave no difference. Which flush-row select it changes was not worked
  out.

Reset cases
-----------

Set against the reset cases that the requirements name, the survivors that
lose a reset point to these cases, which the bench lacked:

- a pixel reset within a few cycles of an input mismatch (mutants 17 and 27).
  It was not added, because the outcome is unspecified and mutant 27 has no
  port difference;
- a configuration reset with an error held on the pixel side (mutant 19). It
  was not added, because it would show only the one-edge shift;
- a random start state before a later reset, not only at power-up (mutants
  13, 16 and 95). The arguments above cover it, so it was not added;
- a pixel reset in test mode, and the first frame and first previous frame
  after a pixel reset checked for stalls and for beats taken early. These
  were added.

Results
-------

Scores on the 2.2 copy, before and after the new tests:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - 1
     - 25 of 30 (83.3%, under the 85% bar)
     - 27 of 30 (90.0%)
     - 18 of 20
     - 19 of 20
   * - 2
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - 3
     - 28 of 30
     - 29 of 30
     - 19 of 20, mutant 95 set aside and redrawn
     - 20 of 20

The other verdicts were those of 2.1's earlier runs, but for mutant 95. The sign-off
report after the tests, seed 1::

  PASS  mutants      2 of 2 items passed, 247 s
          note: survivor 17 (all): .../status_sync.sv:39: u_config.u_status_sync.error_flag is never reset
          note: survivor 27 (all): .../stream_ctrl.sv:353: u_stream_ctrl.stream_err_event is never reset
          note: survivor 28 (all): .../stream_ctrl.sv:389: 'frame_state == FRAME_IDLE' stuck at 0 ...
          note: survivor 102 (control): .../stream_ctrl.sv:478: u_stream_ctrl.frame_prev stuck at 1 ...

With no mutant on, all twelve runs pass on the 2.2 copy with
``eco2/tb.patch`` and the new tests, compiled (``make eco2-bench
ECO2_DIR=build/h-surv``) and in the four-state simulator (``make
eco2-bench-sim ECO2_DIR=build/h-surv``, 8.8 s with four runs at a time).

.. list-table:: Runs that changed
   :header-rows: 1

   * - Run
     - Pixel cycles before
     - Pixel cycles after
   * - ``test=params,seed=2``
     - 20,589
     - 29,119
   * - ``test=resets,seed=5``
     - 20,290
     - 21,366
   * - ``test=bist,seed=6``
     - 2,649
     - 2,890

The twelve compiled runs took 5.8 s together before and 6.0 s after, summed
over the runs' own wall times. A second measurement under load gave 7.3 s.

Not checked
-----------

- The gate-level runs were not repeated with the new tests. The test-mode
  reset drives ``test_mode`` at 1 with ``scan_en`` at 0, which the netlist
  runs have not seen before.
- The tests were written for the 2.2 copy only. Releases 1.0 to 2.1 keep
  their survivors, and the row store read-back holds only for 2.1's rotating
  store.
- Mutant 24 of 1.0 to 2.0 was not analysed, and mutant 19's report time
  after a configuration reset was not measured against the 12-cycle bound.
