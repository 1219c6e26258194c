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
