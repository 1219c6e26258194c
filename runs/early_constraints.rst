Early sign-off of the constraints
=================================

These runs held ``constraints/nr3d_func.sdc`` and ``constraints/nr3d_shift.sdc``
to the specification's limits with ``signoff run --early``, first on a
synthesized netlist of the full RTL and then on the placed, scan-stitched
layout of the first placement (``build/flow/placed.def``). They decided how
the constraints name the parameter registers and which LEF files sign-off
reads.

Parameter registers matched nothing
-----------------------------------

The first run on the synthesized netlist failed ``sdc`` and ``exceptions`` in
both modes::

  fail read/func: constraints/nr3d_func.sdc:115: pin 'u_config.u_param_sync.params\[*/D' not found
  fail paths: 4 of 20 exceptions match no path in any mode

The timer that reads Verilog takes the escaped bracket, but the layout
database keeps bus brackets unescaped, so the pattern found no pin there. The
constraints now write ``{u_config.u_param_sync.params[*/D}``, which both read as 132 pins.

Sign-off read other LEF files than the layout
---------------------------------------------

On the placed layout every timing check stopped with an error, an exit of
sign-off's timing session on a missing via rule, ``ODB-0167`` on
``viaTop1Array`` (the report line is in ``tools/README.rst``, section "Log
excerpts").

Sign-off reads the stock platform copy of the IHP technology LEF by default.
That copy names the TopVia1 rule ``viagen56``, has a TopMetal1 pitch of 2.28 um
and no TopMetal2 spacing table, while the layout is built on the kit's own
technology LEF. ``signoff/nr3d.toml`` now lists the kit's technology and cell
LEF files under ``[platform]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Synthesized netlist, first run
     - Placed layout, last run
   * - sdc
     - FAIL, 19 of 21
     - PASS, 21 of 21
   * - constrained
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - exceptions
     - FAIL, 2 of 3
     - PASS, 3 of 3
   * - crossings (``--only crossings`` on the placed layout)
     - not run
     - PASS, 7 of 7, 143 crossings

The last run (commit ``775b8e8``) timed 24,333 endpoints with 20 exceptions,
which cover 1,802 endpoints. Its verdict is ``SIGNOFF PARTIAL``, the best an
early run gives. The crossings found were the two reset synchronizers (4), the
synchronizers of the request, clear, acknowledge, valid and error flags (7)
and the 132 bank bits that the pixel side copies.

Not checked here: slack, clock latencies and the reference pins of the port
budgets, which need the clock tree and a whole run. Both files were read a
second time after setting ``::clock_tree_built`` on the placed layout, as the
flow does after the tree, and the port delays then took a reference pin.
