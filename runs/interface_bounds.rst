Interface bounds, measured by a probe
=====================================

Three statements of the interface specification gained bounds: how long
COMMIT_PENDING stays 1 with the pixel side idle ("Commit and parameter
timing"), when ``bist_ready`` rises ("SRAM BIST"), and when the close of a
damaged frame ends ("Input stream"). The bounds were confirmed on releases
1.0, 2.2, and 3.0 and 4.0 with the port mends, at 108 and 135 MHz with
``cfg_clk`` at 50 MHz, by a probe testbench that drove the ports and read
the internal flags. The probe was run once and is not kept in the tree, so
these figures cannot be repeated from committed files. Runs in which a
``pix_clk`` and a ``cfg_clk`` edge fell at the same time were discarded and
repeated 1.3 ps later.

.. list-table:: Measured against the new bounds
   :header-rows: 1

   * - Statement
     - Measured, every release alike
     - Bound
   * - COMMIT_PENDING after a lone commit, pixel side idle
     - falls 9 to 10 ``cfg_clk`` edges after the acknowledge, over 8 start
       offsets x 300 commits a release
     - 20
   * - COMMIT_PENDING with a second commit remembered
     - at most 20 edges after the first acknowledge, second commit 2 to 10
       edges after the first
     - 40
   * - ``bist_ready``, block idle
     - 1 edge after the first edge that samples ``bist_en`` at 1 (160 entries)
     - 8
   * - ``bist_ready``, frame in progress
     - 2 edges after the edge that accepts the last output beat (W of 8 to
       128, blending off and on)
     - 8
   * - Close of a damaged frame, ``out_tready`` at 1
     - (W - m) + W + L + 18 cycles from the edge that accepts the
       mismatching beat, for W of 8, 10, 64 and 128, m of 0, W/2 and W - 1,
       lines 1, 2, 4 and 7, with and without the previous frame; at most
       2W + L + 18
     - 2W + L + 24

The probe also found the following, now stated in the specification:

- ``hold_frame`` is registered from the synchronized commit request, so a
  frame can still start in the cycle in which the request arrives. It
  happened one to three times a run, in every release, and that frame used
  the old set.
- A BIST write-through with a partial mask returns the merged stored word,
  the old bits where the mask is 0. The kit's SRAM model does the same.

Not measured: COMMIT_PENDING with a frame running or with resets, the
``bist_ready`` bound with ``out_tready`` stalls, the close with stalls or a
TUSER mismatch, and any gate-level run.

Hand-over after a damaged frame
-------------------------------

The bound on ``bist_ready`` in "SRAM BIST", step 3, was first written from
the latest of ``bist_en`` and the last output beat. It did not hold for a
frame that a stream mismatch in line 0 damages: such a frame has no output
beat, and the block hands the SRAMs over only when the close ends, since
the close still uses the line buffers. The step now counts from the latest
of ``bist_en``, the last output beat and the end of the close.

The same probe, with one more test added and still kept outside the tree,
ran at ``c1b48d6`` on releases 1.0, 2.2, and 3.0 and 4.0 with the port
mends, each at window widths 3 and 7. Each run sets FRAME_SIZE W x 6, offers
one frame whose TLAST is flipped at (m, r), and raises ``bist_en`` so that
it is first sampled 5 edges before, at, 3 edges after or 2W edges after the
edge that accepts that beat (never before the edge that accepts the frame's
second beat), with or without further input beats after it. ``out_tready``
is 1 and the previous-frame stream is offered in every cycle. W is 8, 10 and
64 at width 3 and 8, 10 and 20 at width 7, TEMPORAL_EN 0 and 1, r is 0, 1, 2
and 5, and m is 0, 3, W/2 and W - 1, except m = 0 in line 0, where the
flipped beat is the frame's first, which is not checked. The end of the
close is taken as the first edge at which ``stream_ctrl`` is idle with its
pipeline drained (``bist_allow``), the edge at which a new frame could
start.

.. list-table:: 5,760 runs, every release and width alike
   :header-rows: 1

   * - Measured
     - Result
   * - ``bist_ready`` after the latest of the first edge that samples
       ``bist_en``, the acceptance of the last output beat and the end of
       the close
     - 0 to 1 edges in every run (bound 8)
   * - End of the close after the edge that accepts the mismatching beat
     - 14 to 148 cycles, at least 6 inside 2W + L + 24 in every run
   * - Mismatch in line 0 (1,152 runs, no output beat)
     - ``bist_ready`` more than 8 edges after ``bist_en`` in 864, up to 132
       edges; 22 edges at W = 10, m = 3 with ``bist_en`` first sampled at
       the mismatching beat, width 3
   * - Mismatch in line 1 or later, ``bist_en`` first sampled by the last
       output beat (4,512 runs)
     - the close ends and ``bist_ready`` rises 2 edges after the last output
       beat
   * - Output
     - r lines of W beats in every run

In the 192 runs left out, with m = 0 in line 0 and no input beat after it, the
frame is not damaged and is never finished, and ``bist_ready`` stayed 0 until
the probe's time limit, as the integration notes say for a video source that
stops within a frame.

Not measured: the hand-over with ``out_tready`` or previous-frame stalls, a
TUSER mismatch, and any gate-level run.
