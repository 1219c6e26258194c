Open tools' command lines gathered in tools/
============================================

The bench build line (with its flags and error mark) was written out in seven
make includes, and the pictures, the skew check and the GDS steps called the
open tools from ``flow/``, ``checks/``, ``eco/`` and ``eco2/``. Commits
``18f0868`` and ``90c9445`` put every such line in ``tools/sim.mk`` and
``tools/tools.mk`` (``BENCH_BUILD``, ``UNIT_BUILD``, ``BENCH_ERROR_MARK``,
``PICTURE_RUN``, ``VIEWER_PICTURE_RUN``, ``SKEW_RUN``, ``GDS_WRITE``,
``GDS_LAYER_CHECK``), and the compiled benches now run in a folder named
``compiled``. ``tools/README.rst`` lists each tool's version and recipe.

Same commands before and after
------------------------------

``make -n -B`` printed the commands of 24 targets before the change and after
it: ``bench``, ``bench-widths``, ``eco-bench``, ``eco2-bench``,
``lowpower-bench``, ``lowpower-unit``, ``fast-bench``, ``wide-bench``,
``final``, ``eco-final``, ``eco2-final``, ``runs/placed.png``,
``runs/routed.png``, ``runs/eco1_cells.png``, ``runs/eco2_cells.png``,
``runs/fast_placed.png``, ``runs/fast_routed.png``, ``runs/wide_placed.png``,
``runs/wide_routed.png``, ``check-skew``, ``check-skew-selftest``,
``handoff``, ``wide-checks`` and ``fast-checks``. The two ``eco2`` targets
ran with ``LOWPOWER_DIR`` set to a folder of empty stand-in files, since
release 2.1's layout was not in the build folder. A comparison run once
outside the tree joined continued lines, folded runs of blanks and read
``/compiled`` as ``/verilator``; after that all 24 command lists were the
same, line for line. Each list holds its tool's line: for example the bench
build in ``bench`` and ``lowpower-unit``, the GDS write in ``final``, the
layer check in ``handoff``, the skew run in ``check-skew`` and the viewer
session in ``runs/eco1_cells.png``.

Then ``make bench`` (11 passed, 0 failed) and ``make lowpower-unit`` (row_store
seeds 1 and 2 passed) ran at ``90c9445``, and CI on a clean clone ran at the
head (README, section "Status").

Names left outside tools/
-------------------------

- ``+verilator+rand+reset+2`` in the ``resets`` run of each ``design.json``
  is a run-time option of the compiled bench, which sign-off passes to it.
- ``runs/handoff_readback/gds_lef.py`` and ``bad_gds.py`` import the GDS
  tool's Python module.
- The kit's layer map and layer properties sit under
  ``libs.tech/klayout/`` in the kit, and the flow and the read-back records
  give that path.
- The release notes' closed item "reference model, full RTL and eleven-run
  testbench ..." keeps "in Verilator and the simulator", since ``make
  readme-split`` holds the closed items without figures to their wording in
  the README before the split.
- One comment in each of the four constraint files still speaks in the
  first person ("We bound the assertion ..."). They were left as they are,
  since the constraint files are inputs of the signed-off layouts and of
  sign-off's constraint checks. The two such comments of the skew check's
  script were made impersonal.
