Surviving mutants of the default draw
=====================================

The mutation check of the whole sign-off runs left two of the 30 mutants of
the default draw alive, 19 and 24. The run record of the first whole sign-off
run took both for behaviour that the interface specification leaves open. That
behaviour is now settled in the specification and checked by the bench, and
what each mutant changes was looked at again. Mutant 19 is now caught. Mutant 24
changes nothing that reaches a port and stays a survivor.

Mutant 19, early pixel reset
----------------------------

The report names ``u_cfg_reset.test_mode``, because both reset synchronizers
share the ``test_mode`` net. The mutated netlist holds the condition at 1 only
in the multiplexer of ``u_pix_reset``, so the pixel logic leaves reset with
``pix_rst_n`` itself, two ``pix_clk`` edges before the synchronizer would
release it. The configuration side is unchanged.

The first record reasoned that no output moves earlier, since ``in_tready``
waits for a parameter copy across the clocks. That copy does start two edges
earlier, but the crossing hides the shift in most phases. ``bist_ready`` does
not wait for it: with ``bist_en`` held through a pixel reset it rises two
edges after the synchronized release, and under the mutant two edges after
``pix_rst_n``. The bench only checked that no pixel output rose within the
first two edges, and no run held ``bist_en`` through a pixel reset.

The interface specification (section Resets, Release timing) now gives, in
one table, the edge at which each output that can move first rises after
each reset, counted from the release. The figures were read from the RTL:

- ``bist_ready`` at ``pix_clk`` edge 4 with ``bist_en`` held;
- ``in_tready`` at ``pix_clk`` edge p + 3, with p the first ``pix_clk`` edge
  after ``cfg_clk`` edge c + 3 and c the first ``cfg_clk`` edge after
  ``pix_clk`` edge 5 (15 to 17 at the nominal clocks), one edge later per
  crossing allowed, and ``prev_tready`` with it when blending is on;
- ``reg_ack`` at ``cfg_clk`` edge 3 for a request held over the reset;
- after power-up, ``in_tready`` three ``pix_clk`` edges after the first one
  that follows ``cfg_clk`` edge 7.

The bench checks these rules in every run where they apply:

- The pixel-side monitor fails any pixel output that rises before edge 4,
  and a ``bist_ready`` that does not rise at edge 4 when ``bist_en`` was held.
  The bist run now applies a pixel reset in the middle of test traffic with
  ``bist_en`` held, and the access offered in the first cycle of
  ``bist_ready`` is taken and read back.
- The resets run arms the ``in_tready`` rule for its two pixel resets alone
  (in mid-frame and with a frame waiting), and every run checks the
  power-up rule.
- The configuration-side monitor fails a ``reg_ack`` before edge 3 and
  requires a request held at edge 3 to be served there. It allowed a request
  taken at edge 2 before.

Mutant 24, row select of the top window row
-------------------------------------------

``row_select[21]`` is the select of source 1 (the SRAM that holds the line
above the live one) for window row 4, the row four lines above the live line.
The row sources give window row 4 the source max(min(y, 4), P), where y is
the slot row and P is 0, 1 or 2 in the flush rows. That is 1 only in slot row
1, and in slot row 0 after a mismatch in line 0. Both rows give no output:

- output pixels come from slot rows 2 and later, and the right-border slots
  after row 1 carry no output either;
- the first window of every output line reloads all window cells from the
  pending columns and the stage-2 column of its own slot row;
- the filter stages load only with a valid window, and ``out_tdata`` holds
  between transfers;
- the line buffers write window row 0 only, never row 4.

So no sequence at the ports tells the mutant apart, and the earlier record's
link to a frame damaged in its second line does not hold. The mutant stays a
survivor. A differential simulation of the real RTL and a copy with the bit
held at 0 agreed in every output in every cycle (about 85,500 cycles, 7,649 output
beats). The simulation covered 160 frames with a TLAST or TUSER mismatch at
each column of lines 0 to 4, frames of 1 to 5 lines, and random output
stalls. The same copy passes all eleven bench runs, including the new
early-close check below.

Lines of a frame closed early
-----------------------------

The interface specification (section Input stream) now gives the values of
output lines r-2 and r-1 of a frame closed after a mismatch in line r. Line
r-2 takes line r as received, with its pixels after the mismatching beat
replaced by those of line r-1. Line r-1 is the last line of a frame of r
lines. Both hold for a frame output without blending. A blended frame keeps
them unspecified, since the previous-frame reads stop at the mismatch. The
reference model gives these lines (``closed_frame``, six self-tests), the
case generator writes the six damaged frames of the errors run with the
beats that the bench sends, and the errors run now checks every output line
of those frames.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (third whole sign-off run)
     - After
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - mutant 19
     - survived
     - caught by ``test=bist,seed=6``
   * - mutant 24
     - survived
     - survived, no output differs
   * - lines checked of the errors run's damaged frames
     - 0 to r-3
     - all
   * - model self-tests
     - 141
     - 147

The mutation report before::

  note: survivor 19 (all): rtl/reset_sync.sv:19: u_cfg_reset.test_mode stuck at 1
    as the condition of 'test_mode ? rst_n_in : released', in the logic of u_pix_reset.rst_n_out
  note: survivor 24 (all): rtl/stream_ctrl.sv:339: u_stream_ctrl.row_select[21] stuck at 0

and after (``signoff run signoff/nr3d.toml --only mutants``, 135 s, on the
RTL of commit ``34d34af``)::

  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: survivor 24 (all): rtl/stream_ctrl.sv:339: u_stream_ctrl.row_select[21] stuck at 0

The run of mutant 19 fails with::

  ERROR at 7792.29 ns: in_tready 0 prev_tready 0 out_tvalid 0 bist_ready 1 at pixel
    edge 2 after the release, none may rise before edge 4

Each new check was also seen to fail on a copy of the RTL outside the
repository, and to pass on the RTL itself:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Failing runs and first message
   * - pixel synchronizer bypassed (mutant 19)
     - bist: ``bist_ready 1 at pixel edge 2 after the release``. resets:
       ``in_tready rose at pixel edge 14 after the release``
   * - configuration synchronizer bypassed
     - all eleven: ``reg_ack rose at configuration edge 2 after the release``
   * - ``bist_ready`` one edge late
     - bist: ``bist_ready did not rise at pixel edge 4 after the release``
   * - copy request three ``pix_clk`` edges late
     - all eleven: ``in_tready had not risen by pixel edge 23 after the release``
   * - rest of the mismatch line kept live
     - errors: ``case 64 pixel (13, 2): output 92c2, expected 95c2``
   * - ``row_select[21]`` held at 0 (mutant 24)
     - none

Sign-off's lock, design, bench and coverage checks pass on the changed bench
(11 runs, lines 100%, branches 99.62%), and the bench passes at window widths
5 and 7 with their own cases. The draw was the same 30 and 20 mutants as in
the third whole sign-off run, and no other mutant changed its verdict. Not
run: the gate-level runs, other mutation draws and a whole sign-off run.
