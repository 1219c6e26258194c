Cascade write-address assertion
===============================

Design review DR-3 asked for an assertion on the write address of the SRAM
cascades. It was added to ``nr3d`` (commit ``34d34af``) as simulation-only
code. In every cycle in which a cascade writes (A_MEN and A_WEN high, BIST
off), it requires that the front end takes a column slot in that cycle, that
the column is odd, and that the address is the column's pair, column / 2.
Stall cycles are checked too, and a write in one of them fails.

The check counts the column itself, from the slot enable ``column_go`` and
the frame width, and wraps the count at the width. It never reads the
schedule's column counter or address register, so a mistake in the address
schedule is not repeated in the check. In the input rows each slot takes one
input beat, so the count is the column of the beat whose pair is written. A
frame is whole rows of W slots and the pixel reset clears the count, so it is
0 at every frame's first slot.

At the end of a run the check prints the SRAM writes that it checked (four per
write of the line cascade, two per write of the previous-frame cascade) as
``FIGURE cascade_writes_checked``, after the bench's verdict. A run in which
no write was checked fails.

Where the check sits
--------------------

The check was first written as a bench file bound to ``line_buffer``. It ran in
both simulators, and the netlists have no ``line_buffer`` to bind to. The
sign-off's design check refuses a bind in the bench, though::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/cascade_write_check.sv:12 bind line_buffer

``line_buffer`` itself has neither the slot enable nor the frame width, and
the previous-frame cascade's enable is also gated by the frame's blending, so
its own enable does not count columns. The check therefore sits in ``nr3d``,
where both cascades' commands, the slot enable and the width meet, inside
``ifndef SYNTHESIS``. The sign-off design check passes it (14 of 14 items).

The RTL with the check was synthesized by the project's synthesis script
into a folder of its own. The netlist is byte-identical to the flow's
synthesized netlist, which was built from the same sources without the check
(31,013 cells, 6 macros). With the guard renamed so that synthesis read the
check, the netlist was still identical, because nothing reads the check's
registers. Synthesizing the fault below gave a different netlist (30,968
cells), so the comparison does see a change in the RTL.

Writes checked
--------------

Every run passed in both simulators and in sign-off's bench check, with the
same counts. The split by cascade comes from the bound version, which counted
each cascade apart with the same column count. test=stream and
test=backtoback read no previous frame.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM writes checked
     - Line cascade
     - Previous-frame cascade
   * - test=workload
     - 67,584
     - 50,688
     - 16,896
   * - test=stalls, seed 1
     - 10,944
     - 8,064
     - 2,880
   * - test=blanking
     - 2,880
     - 2,304
     - 576
   * - test=single
     - 720
     - 480
     - 240
   * - test=params, seed 2
     - 40,776
     - 39,632
     - 1,144
   * - test=errors, seed 3
     - 9,030
     - 7,776
     - 1,254
   * - test=stream, seed 4
     - 7,040
     - 7,040
     - 0
   * - test=registers
     - 456
     - 352
     - 104
   * - test=resets, seed 5
     - 21,416
     - 20,144
     - 1,272
   * - test=bist, seed 6
     - 1,440
     - 960
     - 480
   * - test=backtoback
     - 50,688
     - 50,688
     - 0

Sign-off on the sources of the commit::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        15 of 15 items passed, 30 s
  PASS  faults       1 of 1 items passed, 4 s
          pass cascade_stall_address: the command exited with 2 and printed 'cascade write address'

``make bench-widths`` passed all eleven runs at window widths 5 and 7 too.
The counts are those above, but for test=resets at width 7, which checked
21,404 writes in 20,390 cycles.

Coverage and mutants, run on the checkout with the check, gave lines 100%,
branches 99.62%, and 29 of 30 and 20 of 20 mutants caught. No mutant of that
draw was caught by the assertion itself.

Failing cases
-------------

The fault ``cascade_stall_address`` of the sign-off configuration moves the
address on to the next pair when the slot of an odd column stalls, so the
write after the stall lands one pair too far. Its command, ``make bench-one``,
runs test=stalls with seed 1 in the four-state simulator (about 3 s), and
sign-off runs it on a clean copy and on the patched one. The patched run
fails, and the assertion fires 842 times, ahead of the bit-exact comparison::

  ERROR: rtl/nr3d.sv:369: cascade write address 3 in column 5, which carries pair 2
  ERROR: rtl/nr3d.sv:369: cascade write address 4 in column 7, which carries pair 3
  ERROR at 2051.09 ns: case 6 pixel (3, 0): output 0000, expected 953a
  BENCH FAIL in stalls with 6 errors
  FIGURE cascade_writes_checked 10944

To see the count's own check fail, the check's write condition was tied to 0
in a copy. The run fails in both simulators, and every run fails in
sign-off's bench check::

  FIGURE cascade_writes_checked 0
  ERROR: rtl/nr3d.sv:378: no cascade write was checked
  fail run/test=backtoback: %Error: nr3d.sv:378: Assertion failed in nr3d_tb.dut: no cascade write was checked

Not run
-------

- Gate-level runs. The check is absent from netlists by construction.
- A whole sign-off run. The fault adds one copy of the project and two short
  runs to it.

Limits of the check
-------------------

- The column comes from the slot enable and the frame width, not from the
  beats at the ports. A fault that moved ``column_go`` in step with the
  schedule would not be seen by the assertion, only by the bit-exact data.
- It watches the nets in ``nr3d`` that feed the cascades. A wiring fault
  inside ``line_buffer`` or ``prev_buffer`` is left to the data comparison,
  and reads are not checked.
