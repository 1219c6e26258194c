# Cordillera-3DNR

Cordillera-3DNR (`nr3d`) is the spatio-temporal noise reduction and sharpening
stage of a camera SoC's image signal processor. It takes 8-bit YCbCr 4:2:2
pixels as AXI4-Stream, filters each one with a range and space weighted
average over a 5-row window, sharpens the luma, blends the result with the
recursively filtered previous frame from the frame-store DMA, and streams it
on at one pixel per cycle. The block is hardened flat on IHP SG13G2 at a
108 MHz pixel clock, with about 32,000 cells and six 1024x32 SRAMs. From release
1.1 a bypass bit passes frames through unchanged, release 2.0 is the same
function in an outline 20% smaller, release 2.1 replaces 2.0 in place at
about a fifth less power, and release 2.2 adds an identification register to
2.1 as a metal-only change. Release 3.0, the fast grade, is release 2.2's
function at a 135 MHz pixel clock in release 1.1's footprint, and release
4.0, the wide derivative, is release 3.0's function for lines of up to 4,094
pixels on six 1024x64 SRAMs in a footprint of its own.

![Routed block, release 4.0](runs/wide_routed.png)

## Release 4.0

Release 4.0 is the wide derivative: release 3.0's function (bypass,
rotating row store, ID register) for lines of up to 4,094 pixels at 135 MHz,
for a 2,560 x 1,600 sensor at 30 frames/s with reduced blanking.
`FRAME_SIZE.WIDTH` takes every even width from 8 to 4,094; heights stay 4 to
2,048. Every other limit is release 3.0's (`signoff/nr3d_wide.limits.toml`);
the outline is the derivative's own. Every check of sign-off has passed on
its layout (the layout of `051d98f`) in two runs of parts: every check but
drc at `887c25a` (29 passed, with the figures recorded) and drc alone at
`1ee6280` (0 markers over 862 rules, 2,688 s); the own checks passed on it
(`make wide-checks`). Release 4.0 is commit `163a7d5` (local tag
`release-4.0`), signed off from a clean checkout as the section's last
paragraph says. What differs from 3.0:

- The six row stores are 1024x64 SRAMs holding four pixels a word, one row
  each, chosen against three 2048x64 with two rows a word or two rows a
  macro in the design specification's section "Wide derivative (release
  4.0)" ([runs/wide.rst](runs/wide.rst), `wide/memory_plan.py`). The rule
  was the smallest die whose planned power lies within 95% of the goal; the
  choice departs from its letter for a mended form of two rows a macro
  (open items below). Each SRAM is read once a word, two slots before the
  word's last column, and its pin register loads at that column, two or more
  edges later, keeping release 3.0's two-cycle read, its multicycle path and
  its assertion in the new wrapper `sram_1024x64`. The window takes one pixel
  of four.
- The frame start opens the previous-frame port from a register, a cycle
  after the frame's TUSER beat, since the input and previous-frame pins are
  2,400 um or more apart on the new die (review row WD-1). The latency stays
  19 cycles.
- BIST data, mask and read data are 64 bits; the address, the SRAM numbering
  and the rate (an access every other cycle, `bist_dout` at t + 4) are
  release 3.0's.
- ID reads 0x3D4E0340 (MAJOR 4, MINOR 0).
- A die of 2,867.04 x 1,462.86 um from 54% of the frozen scan netlist, with
  the line-buffer SRAMs in pairs at the west end and the previous-frame pair
  stacked at the east end of the south edge, 372 signal pins on the
  interfaces' sides in release 1.0's order, and 24 spare clusters.
- The function change is `wide/rtl.patch`, frozen at `d1ed037` and applied
  after 3.0's patches in `build/wide/src`, synthesized from scratch with
  `constraints/nr3d_wide_func.sdc` and laid out by the block's stage scripts
  with `flow/wide.tcl` in `build/wide/`. `wide/model.patch` takes the model
  and the cases generator to 4,094 pixels, `tests/cases/wide/` holds the
  derivative's cases (`make wide-cases`), and `wide/tb.patch` runs them:
  2,560-pixel frames for function, throughput, stalls and the power
  workload, widths 8, 10, 1,026, 2,050 and 4,094, BIST over every address of
  every SRAM with 64-bit masks, the new ID, and the read states at each slot
  of a word. The plan was reviewed in rows WD-1 to WD-10 before the RTL was
  written.
- `signoff/nr3d_wide.toml` signs it off with the locked limits, its own
  modes, goals on power (at most 72.3 mW), die area (at most the frozen
  outline) and bypass, and 16 planted faults.

From a clean checkout of `163a7d5` with an empty `build/`, `make signoff`
(99 min) built releases 1.0, 1.1, 3.0 and 4.0 and signed off 3.0 and 4.0:
SIGNOFF PASS for `nr3d_fast` (32 passed, frozen 4 of 4, faults 13 of 13,
record 25 of 25) and for `nr3d_wide` (31 passed, faults 16 of 16, record
26 of 26), and the own checks passed on both layouts.
`signoff run signoff/nr3d_wide.toml --release` passed the release bars in
the same clone (SIGNOFF PASS, 31 passed, 30 min), and `make handoff` wrote
4.0's views, equal to those read back but for the GDS's dates
([runs/handoff_readback_4_0.rst](runs/handoff_readback_4_0.rst)). `make
signoff-earlier` signed off releases 1.0 to 2.2 from a clean checkout of
`f97e90c` (179 min, each SIGNOFF PASS with its own checks passing), and the
`163a7d5` clone rebuilt all five byte for byte. CI on a clean clone passed
25 of 25 steps in 978 s at `4e8d7fd` (run record
[runs/release_4_0.rst](runs/release_4_0.rst)). The commits after `163a7d5`
change documents and run records only.

Every release rebuilds from head, each into its own folder: `make final`
(1.0, `build/flow`), `make eco-final` (1.1, `build/eco1`), `make
compact-final` (2.0, `build/compact`), `make lowpower-final` (2.1,
`build/lowpower`), `make eco2-final` (2.2, `build/eco2`), `make fast-final`
(3.0, `build/fast`) and `make wide-final` (4.0, `build/wide`). To rebuild
and sign off all seven, point `build/` at an empty folder and run `make
release`, or its parts: `make signoff` builds and signs off releases 3.0 and
4.0, `make signoff-earlier` releases 1.0 to 2.2. `make handoff` writes the
views of 4.0 into `build/handoff/`, and `make handoff-3.0`, `make
handoff-2.2`, `make handoff-2.1`, `make handoff-2.0`, `make handoff-1.1` and
`make handoff-1.0` those of the earlier releases.

## Release 3.0

Release 3.0 is commit `49b8d50` (local tag `release-3.0`), the fast grade:
release 2.2's function (bypass, rotating row
store, ID register) closed at a 135 MHz pixel clock (7.407 ns), for a
1280 x 1024 sensor at 75 frames/s with VESA timing. It is a drop-in for
release 1.1: the same outline, ports, pin shapes and pin order, held by
sign-off's frozen table against release 1.1's final DEF. Every other limit is
release 1.0's (`signoff/nr3d_fast.limits.toml`). What differs from 2.2:

- The SRAM read takes two cycles. At 7.407 ns the SRAM's clock to A_DOUT
  (7.82 ns with the derate) is longer than the period, so the rotating store
  now reads in odd slots, two pairs ahead, and writes each live pair at the
  edge after its odd slot from registers. The pin registers still load in
  odd slots, two or more edges after the read. The constraints give A_DOUT
  to the pin registers, and only that, a multicycle path of 2, and an
  assertion in the SRAM wrapper fires on a load earlier than two cycles
  after its read or on a second read before it, in every bench run. The
  window, the latency (19 cycles) and the ports' behaviour are 2.2's.
- BIST at the new rate: the port takes an access only if it took none at
  the edge before, and a read's data reaches `bist_dout` after edge t + 4
  (t + 3 in 2.2). The interface specification, section "SRAM BIST", and the
  integration notes say how the chip's memory test controller drives it.
- ID reads 0x3D4E0330 (MAJOR 3, MINOR 0).
- The function change is `fast/rtl.patch`, applied after 2.2's patches in
  `build/fast/src`, synthesized from scratch with the grade's constraints
  (`constraints/nr3d_fast_func.sdc`) and laid out by the block's stage
  scripts with `flow/fast.tcl` (release 1.0's die, release 1.1's pins, 24
  spare clusters) in `build/fast/`. `fast/model.patch` and `fast/tb.patch`
  change the model's ID and the bench's ID and BIST expectations, count the
  states of the two-cycle read from the ports and check the STREAM_ERR bound
  under a pixel reset.
- The plan is the design specification's section "Fast grade (release
  3.0)", from a trial of 2.2's function at 7.407 ns ([runs/fast.rst](runs/fast.rst)),
  reviewed in rows FG-1 to FG-5 before the RTL changed. Only the SRAM read
  was cut: the first layout met every other path.

From a clean checkout of `49b8d50` with an empty `build/`, `make signoff`
(65 min) built all six layouts and signed off releases 2.2 and 3.0: both
whole runs ended in SIGNOFF PASS (3.0 with its frozen table held, its 13
faults caught and its record met), and the own checks passed on both
layouts. `signoff run signoff/nr3d_fast.toml --release` passed the release
bars (16 min), and `make handoff` wrote 3.0's views, equal to those read back
against 1.1's but for the GDS's dates
([runs/handoff_readback_3_0.rst](runs/handoff_readback_3_0.rst)). `make
signoff-earlier` signed off releases 1.0, 1.1 and 2.0 (99 min) and release
2.1 (29 min) from a clean checkout of `9330075`, and the `49b8d50` clone
rebuilt all four byte for byte. CI on a clean clone passed 20 of 20 steps in
531 s at `88989d1`, in 677 s at `17fcfb1` and in 574 s at `8b049e5` (run record
[runs/release_3_0.rst](runs/release_3_0.rst)).
The commits after `49b8d50` change documents, run records and, in `4c5ee4c`, where the unit path report's make target lives; no layout changes.

Since release 4.0, `make signoff` signs off releases 3.0 and 4.0, `make
signoff-earlier` releases 1.0 to 2.2, and `make handoff-3.0` writes release
3.0's views (section "Release 4.0").

## Release 2.2

Release 2.2 is commit `0b84ed8` (local tag `release-2.2`): release
2.1 with the read-only register ID at 0x28, which reads 0x3D4E0322 (PART
0x3D4E, WINDOW 3, MAJOR 2, MINOR 2), so that the SoC's driver can tell the
releases apart. Every other address and port behaves as in release 2.1.
What differs from 2.1:

- The change is metal-only, on release 2.1's routed database
  (`flow/eco2.tcl`, `make eco2-final`). The stage finds the decode of 0x28
  among the synthesized nets by truth table, takes 23 spare gates of the
  three clusters nearest the read data register, cuts them from their tie
  nets and wires them into 13 bits of the read path. Every cell, its place
  and orientation, the fill, the clock tree and the scan chains stay as in
  2.1, and the new routes use Metal2 and Metal3 only, so the masks from Via3
  up are kept ([runs/eco2.rst](runs/eco2.rst), picture
  [runs/eco2_cells.png](runs/eco2_cells.png)). The plan is the design
  specification's section "Identification register (release 2.2)", reviewed
  in rows ECO2-1 to ECO2-4.
- `rtl/`, `eco/` and `lowpower/` stay as released (their patches are locked
  with `rtl/`). The function change is `eco2/rtl.patch`, applied after them
  in `build/eco2/src` and synthesized only as the reference of the
  equivalence proof. `eco2/model.patch` adds ID to the model, and
  `eco2/tb.patch` checks it in the registers run and adds the tests for the
  survivors of the extra mutant draws.
- `signoff/nr3d_eco2.toml` signs it off with the locked limits, a frozen table
  against release 2.1's final DEF (ports, pins, pin order, outline, base
  layers, clock tree, and Metal4, Metal5, TopMetal1, TopMetal2 and their vias),
  goals on power, die area, bypass, and no cell added, removed or moved, and
  twelve planted faults: three of ID and the nine of release 2.1 made again.
- The views were read back against 2.1's: the abstract is 2.1's byte for
  byte, and the register port's setup is up to 1.32 ns tighter
  ([runs/handoff_readback_2_2.rst](runs/handoff_readback_2_2.rst)).

From a clean checkout of `0b84ed8` with an empty `build/`, `make signoff`
(65 min) rebuilt releases 2.0 and 2.1 and built release 2.2 on 2.1's routed
database. Both whole sign-off runs ended in SIGNOFF PASS (2.2 with its frozen
table held, its 12 faults caught and its record met), and the own checks
passed on both layouts. `signoff run signoff/nr3d_eco2.toml --release`
passed the release bars, and `make handoff` wrote the views, equal to those
read back but for the GDS's dates. `make signoff-earlier` (96 min) signed off
releases 1.0, 1.1 and 2.0 from a clean checkout of `fa4be2a`, and the
`0b84ed8` clone rebuilt all three byte for byte, and release 2.1 byte for
byte as released. CI on a clean clone passed 18 of 18 steps in 472 s (run
record [runs/release_2_2.rst](runs/release_2_2.rst)).

Since release 3.0, `make signoff` signs off releases 2.2 and 3.0 and `make
handoff-2.2` writes release 2.2's views (section "Release 3.0").

## Release 2.1

Release 2.1 is commit `456d0c3` (local tag `release-2.1`), the low-power
derivative: release 2.0's function, register
map, ports, pins and outline, at 52.6 mW on the bench workload against
release 2.0's 65.03 mW, an estimate at the typical corner
([runs/lowpower.rst](runs/lowpower.rst)). What differs from 2.0:

- The row store rotates. Row y goes into line-buffer SRAM y mod 4 and stays
  there, so each pixel pair costs the line-buffer SRAMs 4 reads and 1 write
  instead of 4 and 4, and the previous-frame SRAMs 2 and 1 instead of 2 and
  2. The window's existing source select puts the rows back in order. The
  previous-frame path loads only for blended pixels, and the parameter copies
  once a frame (design specification, section "Low-power derivative (release
  2.1)", reviewed in rows LP-1 to LP-9 of the design review).
- `rtl/` and `eco/rtl.patch` stay as released. The change is
  `lowpower/rtl.patch`, applied after release 1.1's patches in
  `build/lowpower/src` and synthesized from scratch with release 2.0's
  settings and constraints. A new assertion checks every row store write, a
  unit bench (`make lowpower-unit`) checks the row store from the
  specification, and two planted faults show the assertion firing.
- The layout uses release 2.0's floorplan settings, takes every signal pin
  from release 2.0's layout and adds 240 spare gates for metal-only changes
  (`flow/lowpower.tcl`, `flow/spares.tcl`).
- `signoff/nr3d_lowpower.toml` signs it off with the locked limits, a frozen
  table against release 2.0's final DEF (ports, pins, pin order, outline),
  goals on power (at most 55.3 mW) and die area, the bypass goals, and
  nine planted faults: the seven bypass faults regenerated for the copy
  and two of the row store.
- The views were read back against 2.0's: the abstract's outline and pins
  are the same ([runs/handoff_readback_2_1.rst](runs/handoff_readback_2_1.rst)).

From a clean checkout of `456d0c3` with an empty `build/`, `make signoff`
(30 min) rebuilt release 2.0 as the frozen start and built release 2.1,
whose whole sign-off run ended in SIGNOFF PASS with its nine faults caught
and the project's own checks passing. `signoff run
signoff/nr3d_lowpower.toml --release` passed the release bars, and `make
handoff` wrote the views, equal to those read back but for the GDS's dates.
`make signoff-earlier` (106 min) signed off releases 1.0, 1.1 and 2.0 from a
clean checkout of `33a510b`, and the `456d0c3` clone rebuilt all three byte
for byte (run record [runs/release_2_1.rst](runs/release_2_1.rst)).

To rebuild release 2.1, check out its commit, point `build/` at an empty
folder and run `make release`: `make signoff-earlier` and `make signoff`
rebuild and sign off all four layouts, then come the release bars and the
views. At that commit `make handoff` writes the views of 2.1 into
`build/handoff/`, and
`make handoff-2.0`, `make handoff-1.1` and `make handoff-1.0` those of the
earlier releases. The commits after `456d0c3` change documents and run
records, and one (`becc580`) shares the patched copies' make recipe and
mends two comments. After it, releases 1.0, 1.1, 2.0 and 2.1 rebuilt in new
folders gave the release's final DEF, netlist and SPEF byte for byte.

## Release 2.0

Release 2.0 is commit `590edd5` (local tag `release-2.0`): release 1.1's
function, CTRL.BYPASS included, synthesized from scratch and laid out in an
outline of 2,088.48 x 1,043.28 um (2,178,869 um2), 80.0% of release 1.1's
die ([runs/compact.rst](runs/compact.rst)). What differs from 1.1:

- The RTL is the patched copy of ECO 1 (`rtl/` with `eco/rtl.patch`),
  synthesized with release 1.1's settings and constraints. The BYPASS flops
  sit on their own gated clocks like their neighbours.
- The block's own stage scripts build it in `build/compact/`. Only the
  floorplan differs, set in `flow/compact.tcl`: the die, the previous-frame
  SRAMs at the east end of the south edge and the north pin spans (design
  specification, section "Compact derivative (release 2.0)", reviewed in
  rows CD-1 to CD-7 of the design review).
- `signoff/nr3d_compact.toml` signs it off with the same locked limits, its
  own supply feed (three TopMetal2 pairs over the lower outline) and a goal
  on the die area.
- Pins keep their edges and layers, the interface and register map are
  release 1.1's, and the hand-off views were read back against 1.1's
  ([runs/handoff_readback_2_0.rst](runs/handoff_readback_2_0.rst)).

From a clean checkout of `590edd5` with an empty `build/`, `make signoff`
(109 min) rebuilt release 1.0 and the ECO 1 layout byte for byte and built
the derivative, and all three sign-off configurations ended in SIGNOFF PASS
with the project's own checks passing on all three layouts. `signoff run
signoff/nr3d_compact.toml --release` passed the release bars, and `make
handoff` wrote the views, equal to those read back (run record
[runs/release_2_0.rst](runs/release_2_0.rst)).

To rebuild release 2.0, check out its commit, point `build/` at an empty
folder and run `make release`. On the way, `make signoff` rebuilds release
1.0 in `build/flow/` and the ECO 1 layout in `build/eco1/`, byte for byte
those of releases 1.0 and 1.1, and signs off all three. `make handoff` writes
the views of 2.0 into `build/handoff/`, `make handoff-1.1` and `make
handoff-1.0` those of the earlier releases. The commits after `590edd5`
change documents, run records and the report, picture and read-back targets.
None touches a layout stage or a view: the path and congestion reports, the
pictures and the 2.0 read-back's port tables came out the same after them.
From head, `make compact-final` rebuilds release 2.0's layout byte for byte,
`make signoff-earlier` signs off releases 1.0, 1.1 and 2.0 with their own
checks, and `make handoff-2.0` writes 2.0's views into `build/handoff-2.0/`.

## Release 1.1

Release 1.1 is commit `d7498ea` (local tag `release-1.1`). It adds CTRL.BYPASS (bit 1 of CTRL,
committed with the other parameters): a bypassed frame leaves the block
exactly as it came in, with the framing, latency, throughput and
previous-frame reads of release 1.0 (interface specification, section
"Bypass"). It was made as an ECO on release 1.0's routed database
([runs/eco1.rst](runs/eco1.rst)):

- `rtl/` stays as released. The RTL, model and bench changes are patches in
  `eco/` that make applies to a copy in `build/eco1/src`, and the patched RTL
  is synthesized only as the reference of sign-off's equivalence proof.
- `flow/eco1.tcl` edits the routed database by query: three scan flops
  stitched after their twins, 41 gates and buffers in free sites near their
  nets, no start cell moved, and 111 nets rerouted incrementally. The
  release's finishing stage and GDS script then run on the result.
- `signoff/nr3d_eco1.toml` signs it off with a frozen table against release
  1.0 (ports, pins, pin order, outline, placement, clock trees) and goals on
  the cells and nets that the ECO may touch.
- Pins and abstract are unchanged: the 1.1 LEF is byte for byte 1.0's
  ([runs/handoff_readback_1_1.rst](runs/handoff_readback_1_1.rst)).

From a clean checkout of `d7498ea` with an empty `build/`, `make signoff`
rebuilt release 1.0 and the ECO and ran both sign-off configurations and the
project's own checks on both layouts, `signoff run signoff/nr3d_eco1.toml
--release` passed the release bars, and `make handoff` wrote the views of the
ECO layout (run record [runs/release_1_1.rst](runs/release_1_1.rst)). To
rebuild release 1.1 from its own commit, check out the commit, point `build/`
at an empty folder and run `make release`. From head, `make eco-final` and
`make handoff-1.1` rebuild it. Release 1.0's layout is rebuilt byte for byte on the
way in `build/flow/`, and `make handoff-1.0` writes its views into
`build/handoff-1.0/`. The checkout of commit `5a7c02e` rebuilds release 1.0
alone, as its own README says. Later commits changed no built output: the ECO
stage rebuilt the same DEF byte for byte after its mend (`01303b8`), and the
sign-off configurations, split into a shared include (`935b14f`), gave the
same check items in partial runs of both.

## Release 1.0

Release 1.0 is commit `5a7c02e`. From a clean checkout of that commit, with an
empty `build/`, `make signoff` ended in SIGNOFF PASS with every own check
passing, `signoff run signoff/nr3d.toml --release` passed the release bars,
and `make handoff` wrote the views (run record
[runs/release_1_0.rst](runs/release_1_0.rst)). To rebuild the release and its
views, check out the commit, point `build/` at an empty folder and run
`make release`, which runs the same three steps in order. The views land in
`build/handoff/` and are described in the integration notes
([doc/integration.rst](doc/integration.rst)).

## Targets and results, release 4.0

Every figure below comes from the run of every sign-off check but drc at
commit `887c25a` on the layout of `051d98f` (29 passed, figures recorded in
`runs/signoff.csv`) and the drc run at `1ee6280`, unless the row names
another run. The whole runs of the release at `163a7d5` (`make signoff` and
`--release`) met every one of those recorded figures within sign-off's 2%
(record 26 of 26) on the same layout. The trial, the RTL cut and the memory comparison are in
[runs/wide.rst](runs/wide.rst). Power rests on the typical corner and is an
estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lines | every even width from 8 to 4,094 | widths 8, 10, 1,026, 2,050, 2,560 and 4,094 bit-exact against the model, with release 3.0's sizes | bench |
| Clock | `pix_clk` at 7.407 ns (135 MHz), `cfg_clk` at 20 ns, shift at 50 ns | as required, 5% OCV and 0.28 ns setup uncertainty in | sdc |
| Setup, `func`, slow corner | slack >= 0 | +0.866 ns (`prev_tvalid` into the previous-frame skid's ready) | slack |
| SRAM read | two cycles, A_DOUT into the pin registers only | multicycle path of 2 (setup), hold at the launch edge; the assertion fired in none of the 12 runs, and fires on the two planted read faults | slack, exceptions, bench, faults |
| Hold, both modes, fast corner | slack >= 0 | +0.042 ns (a held write pixel into line SRAM 3) | slack |
| Setup, `shift`, slow corner | slack >= 0 | +8.411 ns | slack |
| Port budgets | shares of the period as the specification's limits | sdc 21 of 21 | sdc |
| Outline | 54% of the frozen scan netlist, about 2:1 | die 2,867.04 x 1,462.86 um (4,194,078 um2, 1.96:1), 53.9% at floorplan, 55.7% after layout | goals, `make wide-checks` |
| Power on the workload (three 2,560 x 16 frames), typical corner | at most 72.3 mW | 56.85 mW (plan 63.3), 7.51 mW of it in the SRAMs | power, goals |
| Latency, stalls, gaps, with and without bypass | <= 24 cycles, 0, 0 | 19, 0, 0 each | bench `test=workload` and `test=bypass` |
| ID register | 0x3D4E0340 at 0x28 | read exactly in the registers run | bench `test=registers` |
| BIST on the new SRAMs | every address, with masks, at the new rate | every address of all six, 64-bit masks, refused accesses | bench `test=bist` |
| STREAM_ERR under pixel reset | reported if the reset comes after edge 8 | as in release 3.0 | bench `test=resets` |
| Skew within `pix_clk` | <= 0.6 ns | 0.236 ns slow, 0.098 ns fast; SRAM clock pins at 1.240 to 1.291 ns, within the registers' spread | `make wide-checks` |
| Static IR drop per rail | <= 3% | 0.12% on VDD, 0.08% on VSS | ir |
| DRC and LVS | no marker | 0 markers (862 rules); LVS clean | drc, lvs |
| Scan chains | eight, every flop on one | 671 to 672 on the seven `pix_clk` chains and 326, each shifted at its length | `make wide-checks` |
| Coverage and mutants of the patched RTL | 90%; 85% and 70% | 100% lines, 100% branches; 30 of 30 and 20 of 20 | coverage, mutants |
| Planted faults | each caught | 16 of 16 (a write into another row, the top address bit, an upper BIST bit, the two-cycle read, consecutive BIST accesses, ID, 2 row store, 7 bypass) | faults |
| Spare gates | as in release 3.0 | 24 clusters, 240 gates and 72 tie cells | `make wide-final` |

## Targets and results, release 3.0

Every figure below comes from the whole sign-off run of
`signoff/nr3d_fast.toml` in the release run at commit `49b8d50` (SIGNOFF
PASS, 32 passed, run record [runs/release_3_0.rst](runs/release_3_0.rst))
unless the row names another run. Its layout is byte for byte the one of
`9dccedb`, on which the record run at `d181f7d` gave the same figures. The
trial and the RTL change are in [runs/fast.rst](runs/fast.rst). Power rests
on the typical corner and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | `pix_clk` at 7.407 ns (135 MHz), `cfg_clk` at 20 ns, shift at 50 ns | as required, 5% OCV and 0.28 ns setup uncertainty in | sdc |
| Setup, `func`, slow corner | slack >= 0 | +0.944 ns (`prev_tvalid` into the previous-frame skid's ready) | slack |
| SRAM read | two cycles, A_DOUT into the pin registers only | multicycle path of 2 (setup), hold at the launch edge; the assertion fired in none of the 12 runs, and fires on the two planted read faults | slack, exceptions, bench, faults |
| Hold, both modes, fast corner | slack >= 0 | +0.032 ns (BIST byte mask into line SRAM 1) | slack |
| Setup, `shift`, slow corner | slack >= 0 | +8.245 ns | slack |
| Port budgets | shares of the period as the specification's limits | sdc 21 of 21 | sdc |
| Drop-in for release 1.1 | same ports, pins, pin order, outline | 0 changes each against release 1.1's final DEF | frozen |
| Power on the workload, typical corner | at most 72.3 mW | 62.64 mW (budget 65.75 at 2.1's energy per pixel) | power, goals |
| Latency, stalls, gaps, with and without bypass | <= 24 cycles, 0, 0 | 19, 0, 0 each | bench `test=workload` and `test=bypass` |
| ID register | 0x3D4E0330 at 0x28 | read exactly in the registers run | bench `test=registers` |
| BIST at the new rate | an access every other cycle, `bist_dout` at t + 4 | checked, with refused accesses on every SRAM | bench `test=bist` |
| STREAM_ERR under pixel reset | reported if the reset comes after edge 8 | 8 cases at 8 `cfg_clk` phases and 4 blended frames | bench `test=resets` |
| Skew within `pix_clk` | <= 0.6 ns | 0.235 ns slow, 0.099 ns fast | `make fast-checks` |
| Static IR drop per rail | <= 3% | 0.080% on VDD, 0.076% on VSS | ir |
| DRC and LVS | no marker | 0 markers (862 rules); LVS clean | drc, lvs |
| Utilization | release 1.1's outline | 54.2% at floorplan, 56.0% after layout | `make fast-checks` |
| Scan chains | eight, every flop on one | 620, 620, 621, 620, 621, 620, 621 and 326, each shifted at its length | `make fast-checks` |
| Coverage and mutants of the patched RTL | 90%; 85% and 70% | 100% lines, 100% branches; 30 of 30 and 20 of 20 | coverage, mutants |
| Planted faults | each caught | 13 of 13 (3 of the two-cycle read and BIST, 1 of ID, 2 row store, 7 bypass) | faults |
| Spare gates | as in release 2.1 | 24 clusters, 240 gates and 72 tie cells | `make fast-final` |

## Targets and results, release 2.2

Every figure below comes from the whole sign-off run of
`signoff/nr3d_eco2.toml` at commit `2ff066d` (SIGNOFF PASS, run record
[runs/eco2.rst](runs/eco2.rst)) unless the row names another run. The
layout is the one that the ECO stage has built since `bcc6f1e`, and the
release run at the tagged commit rebuilt it byte for byte (section "Release
2.2"). Power rests on the typical corner and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| ID register | 0x3D4E0322 at 0x28, read-only; every other address as in 2.1 | the registers run reads ID exactly, after writes, in the first cycle after a configuration reset and in mid traffic; 0x29 to 0x2C read 0 | bench `test=registers`, gatesim |
| Metal-only | every cell, place, orientation and the fill as in 2.1 | base_layers 0 changes; 0 cells added, removed, resized or moved | frozen, goals |
| Masks kept | layers the new routes leave alone named and held | Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes; 47 nets rerouted on Metal1 to Metal3 | frozen |
| Drop-in for release 2.1 | same ports, pins, pin order, outline, clock tree | 0 changes each; the abstract is 2.1's byte for byte | frozen; read-back of the 2.2 views |
| Power on the workload, typical corner | at most 55.3 mW | 52.60 mW | power |
| Die area | at most 2,178,946 um2 | 2,178,869 um2 | goals |
| Setup, `func`, slow corner | slack >= 0 at 9.26 ns | +1.076 ns (SRAM read path, as in 2.1); new paths +5.227 ns | slack; `make eco2-paths` |
| Hold, both modes, fast corner | slack >= 0 | +0.047 ns (BIST byte mask into previous-frame SRAM 0, as in 2.1); new paths +0.348 ns | slack; `make eco2-paths` |
| Setup, `shift`, slow corner | slack >= 0 | +7.176 ns | slack |
| Port budgets | as the specification's limits, the register port at 50% of `cfg_clk` | sdc 21 of 21; `reg_addr` setup 5.28 ns in the slow view | sdc; read-back |
| Skew within `pix_clk` | <= 0.6 ns | 0.313 ns slow, 0.119 ns fast | `make eco2-checks` |
| Latency, stalls, gaps, with and without bypass | <= 24 cycles, 0, 0 | 19, 0, 0 each | bench `test=workload` and `test=bypass` |
| Static IR drop per rail | <= 3% | 0.104% on VDD | ir |
| DRC and LVS | no marker | 0 markers, LVS clean | drc, lvs |
| Scan chains | eight, every flop on one | 613, 614, 614, 613, 614, 614, 614 and 326, each shifted at its length | `make eco2-checks` |
| Coverage and mutants of the patched RTL | 90%; 85% and 70% | 100% lines, 100% branches; 30 of 30 and 20 of 20 | coverage, mutants |
| Planted faults | each caught | 12 of 12 (3 of ID, 7 bypass, 2 row store) | faults |
| Spare gates | used from the nearest clusters | 23 of the 30 of clusters 17 to 19; 217 left | `make eco2`, stage report |

## Targets and results, release 2.1

Every figure below comes from the release 2.1 run at commit `456d0c3`
unless the row names another run: `signoff/nr3d_lowpower.toml` on the
derivative's layout, its bench on the patched copy, `make lowpower-unit` and
`make lowpower-checks`. The layout is byte for byte the one at `3a46a46`
whose partial runs wrote the record, and every figure matched. Power rests
on the typical corner and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Power on the workload, typical corner | at most 55.3 mW (85% of release 2.0's 65.03 mW) | 52.60 mW (80.9%) | release 2.1 (power) |
| Drop-in for release 2.0 | same die, core, ports, pin shapes, layers, edges and order | frozen ports, pins, pin order and outline pass; the abstracts are equal but for antenna figures | frozen; read-back of the 2.1 views |
| Die area | at most 2,178,946 um2 | 2,088.48 x 1,043.28 um = 2,178,869 um2 | goals |
| Setup, `func`, slow corner | slack >= 0 at 9.26 ns | +1.076 ns (SRAM read path) | slack |
| Hold, both modes, fast corner | slack >= 0 | +0.047 ns (BIST byte mask into previous-frame SRAM 0); row store write data +0.049 ns | slack |
| Setup, `shift`, slow corner | slack >= 0 | +7.176 ns | slack |
| Port budgets | as the specification's limits | sdc 21 of 21 | sdc |
| Skew within `pix_clk` | <= 0.6 ns | 0.313 ns slow, 0.119 ns fast | `make lowpower-checks` |
| Latency, stalls, gaps, with and without bypass | <= 24 cycles, 0, 0 | 19, 0, 0 each | bench `test=workload` and `test=bypass` |
| Bit-exact on the RTL and the final netlist | every pixel | 12 of 12 runs on the RTL and on the routed netlist | bench, gatesim |
| Static IR drop per rail | <= 3% | 0.104% (1.25 mV) on VDD, 0.071% on VSS | ir |
| DRC and LVS | no marker | 0 markers, LVS clean | drc, lvs |
| Scan chains | eight, balanced, every flop on one | 613, 614, 614, 613, 614, 614, 614 and 326, all 4,622 flops, each shifted at its length | `make lowpower-checks` |
| Coverage and mutants of the patched RTL | 90%; 85% and 70% | 100% lines, 99.64% branches; 30 of 30 and 20 of 20 | coverage, mutants |
| Planted faults | each caught | 9 of 9 (7 bypass, 2 row store) | faults |
| Spare cells | a stated set, counted apart | 240 gates and 72 tie cells in 24 clusters | `make lowpower-final`, stage log |

## Targets and results, release 2.0

Every figure below comes from the release 2.0 run at commit `590edd5`
unless the row names another run: `signoff/nr3d_compact.toml` on the
derivative's layout, its bench on the patched copy, and `make
compact-checks`. Power rests on the SRAM's typical Liberty view and is an
estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Die area, 2:1 with the long side east-west | at most 2,178,946 um2 (release 1.0 less 20%) | 2,088.48 x 1,043.28 um = 2,178,869 um2, 2.00:1 | release 2.0 (goals) |
| Utilization at floorplan and after repair | what the outline gives | 68.4% and 70.6% | `make compact-checks` and sign-off placement, release 2.0 |
| Setup, `func`, slow corner | slack >= 0 at 9.26 ns | +1.075 ns (SRAM read path) | release 2.0 |
| Hold, both modes, fast corner | slack >= 0 | +0.065 ns (BIST address into SRAM 1); SRAM cascade class +0.072 ns | release 2.0 |
| Setup, `shift`, slow corner | slack >= 0 | +7.077 ns | release 2.0 |
| Port budgets: in 45%, out 40%, prev 65%, reg and the rest 50% | as the specification's limits | sdc 21 of 21, port registers within 0.129 ns of the mean arrival | release 2.0 |
| Skew within `pix_clk` | <= 0.6 ns | 0.348 ns slow, 0.141 ns fast | `make compact-checks` in release 2.0 |
| Latency, stalls, gaps, with and without bypass | <= 24 cycles, 0, 0 | 19, 0, 0 each | release 2.0, bench `test=workload` and `test=bypass` |
| Bit-exact on the RTL and the final netlist | every pixel | 12 of 12 runs on the RTL, the synthesized and the routed netlist | release 2.0 (bench, gatesim) |
| Static IR drop per rail | <= 3% | 0.081% (0.97 mV) | release 2.0 |
| DRC and LVS | no marker | 0 markers, LVS clean | release 2.0 |
| Pins | `in_` west, `out_` east, `prev_` south, the rest north, Metal1 to Metal5 | as required, no pin over an SRAM | `make compact-checks` in release 2.0 |
| Scan chains | eight, balanced, every flop on one | 612, 613 x 6 and 326, all 4,616 flops, each shifted at its length | `make compact-checks` in release 2.0 |
| Coverage and mutants of the patched RTL | 90%; 26 of 30 and 14 of 20 | 100.00% and 99.62%; 29 of 30 and 20 of 20 | release 2.0 |
| Power on the workload, typical corner | none | 65.0 mW (estimate) | release 2.0 |

## Targets and results, release 1.1

Every figure below comes from the release 1.1 run at commit `d7498ea` unless
the row names another run: `signoff/nr3d_eco1.toml` on the ECO layout, its
bench on the patched copy, and `make eco-checks`. Power rests on the SRAM's
typical Liberty view and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | slack >= 0 at 9.26 ns | +1.065 ns (SRAM read path; the new bypass path +1.053 ns in the flow's own report) | release 1.1 |
| Hold, both modes, fast corner | slack >= 0 | +0.041 ns (SRAM cascade class, as in 1.0) | release 1.1 |
| Setup, `shift`, slow corner | slack >= 0 | +8.335 ns | release 1.1 |
| Skew within `pix_clk` | <= 0.6 ns | 0.276 ns slow, 0.114 ns fast | `make eco-checks` in release 1.1 |
| No start cell moved | 0 | 0 | release 1.1 (frozen, goals) |
| Cells added and removed, as few as the change needs | at most 44 added, 0 removed | 44 added, 0 removed, 0 resized | release 1.1 (frozen, goals) |
| Nets rerouted | at most 111 | 111 (44 new, 49 with changed pins, 18 moved beside them) | release 1.1 (frozen, goals) |
| Ports, pins, pin order, outline, clock trees | unchanged | unchanged; clock trees gain only the three new flops | release 1.1 (frozen) |
| Bypass: output equals input, framing and previous-frame reads as without | every pixel | 12 of 12 runs on the RTL, the reference and the final netlist | release 1.1 (bench, gatesim) |
| Bypass latency, stalls, gaps | <= 24 cycles, 0, 0 | 19 cycles, 0, 0 | release 1.1, bench `test=bypass` |
| Latency and throughput without bypass | <= 24 cycles, 0 stalls, 0 gaps | 19, 0, 0 | release 1.1, bench `test=workload` |
| Static IR drop per rail | <= 3% | 0.069% | release 1.1 |
| DRC and LVS | no marker | 0 markers, LVS clean | release 1.1 |
| Coverage of the patched RTL | 90% of lines and branches | 100.00% and 99.62% | release 1.1 |
| Mutants of the patched RTL | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | release 1.1 |
| Scan chains on the ECO layout | every register on a chain | 8 chains, 4,616 flops, each shifted at its length | `make eco-checks` in release 1.1 |
| Abstract | unchanged | 1.1 LEF byte for byte 1.0's | read-back at `a35cc41` |
| Port timing of the Liberty views against 1.0 | stated for the chip | largest change -369 ps of setup at `reg_req` (slow), 7.35 ns of slack left | read-back at `a35cc41` |
| Power on the workload, typical corner | none | 64.5 mW (estimate) | release 1.1 |

## Targets and results, release 1.0

Release 1.0 is signed off. Every figure below comes from the release run at
commit `5a7c02e` unless the row names another; bench figures come from the
same run's bench check. The layout is byte for byte the one built at
`d7db1ee` and signed off by the third whole run. Power rests on the SRAM's
typical Liberty view and is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner (1.08 V, 125 C) | slack >= 0 at 9.26 ns, 0.28 ns uncertainty, 5% OCV | +1.065 ns | release 1.0 |
| Hold, both modes, fast corner (1.32 V, -40 C) | slack >= 0, 0.05 ns uncertainty | +0.041 ns | release 1.0 |
| Setup, `shift` at 20 MHz, slow corner | slack >= 0 | +8.346 ns | release 1.0 |
| Port budgets: in 45%, out 40%, prev 65%, reg and the rest 50% | as the specification's limits | sdc 21 of 21, port registers within 0.082 ns of the mean arrival | release 1.0 |
| Skew within `pix_clk`, every corner and mode | <= 0.6 ns | 0.276 ns slow, 0.114 ns fast, SRAM clock pins included | `make check-skew` in release 1.0 |
| Global enable, no exception on enable, stall or broadcast nets | one cycle | 20 exceptions, none on those nets; exceptions 3 of 3 | release 1.0 |
| Latency, lines 0 to H-3 | <= 24 cycles | 19 cycles | release 1.0, bench `test=workload` |
| Throughput within a frame | 0 input stalls, 0 output gaps | 0 and 0 | release 1.0, bench `test=workload` |
| Back-to-back 128 x 64 frames | stated in the interface specification | 967 pixels per 1,000 cycles | release 1.0, bench `test=backtoback` |
| Bit-exact, with random back-pressure and gaps | every pixel | 11 of 11 runs on the RTL, the synthesized and the routed netlist | release 1.0 (bench, gatesim) |
| Cells | about 32,000 | 31,007 | release 1.0 (size) |
| Utilization at floorplan | 54% | 53.7% (55.7% after the tree and repair) | `make check-floorplan`, release 1.0 |
| Static IR drop per rail | <= 3% | 0.069% (0.83 mV) | release 1.0 |
| DRC and LVS | no marker | 0 markers, LVS clean | release 1.0 |
| Coverage | 90% of lines and branches | 100.00% and 99.62% | release 1.0 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | release 1.0 |
| Die, 2:1 with the long side east-west | at most 2,723,683 um2, frozen at RTL freeze | 2,302.08 x 1,183.14 um (2,723,683 um2) | release 1.0 (goals) |
| Power on the workload, typical corner | none | 64.5 mW, 24.1 mW of it in the SRAMs (estimate) | release 1.0 |

## Status

The RTL is frozen at commit `8ba0d54`, with one later change from a failing
test (`d3b27de`) and one simulation-only assertion (`34d34af`) that leaves the
synthesized netlist unchanged. `rtl/` is locked at release 1.0, and every
later change is an ECO patch in `eco/`. The outline is frozen with the RTL. The window
width is 3 columns, the width whose synthesis count came nearest the planned
32,000 cells (31,377 at width 3, 41,206 at 5, 55,694 at 7). The fast grade's
RTL change, `fast/rtl.patch`, is frozen at commit `e743a14`, and the wide
derivative's, `wide/rtl.patch`, at commit `d1ed037`; their bench and model
patches followed from the specification.

Closed:
- specification, interface, review table and integration notes in `doc/`
- reference model, full RTL and eleven-run testbench, bit-exact on the RTL,
  the synthesized and the routed netlist, in Verilator and the simulator
- the release timing of every output after each reset, and the last lines of
  a frame closed early, specified and checked by the bench
- the cascade write-address assertion of review DR-3, with a planted fault
  that it catches
- constraints for both modes, and the flow from synthesis to GDS with scan,
  clock trees, routing and hand-off views, each view read back once
  ([runs/handoff_readback.rst](runs/handoff_readback.rst))
- the project's own checks on the final layout: floorplan and scan targets,
  four-state reset, scan shift through all eight chains, clock skew and
  insertion delay
- the whole sign-off run and the release bars at the release commit;
  `signoff/pending` is empty
- ECO 1 (CTRL.BYPASS) as a scripted stage on the routed database of release
  1.0, with its own sign-off configuration, frozen table and goals, the
  bypass bench run, its review rows ECO1-1 to ECO1-9, and the release 1.1
  views read back against 1.0's
- seven faults of the bypass logic, each turning the bench's bypass run from
  pass to fail, planted by every whole sign-off run of ECO 1
- the compact derivative (release 2.0): release 1.1's function from its own
  synthesis in an outline 20% smaller, its plan reviewed in rows CD-1 to
  CD-7, its whole sign-off and release bars, the own checks on its layout,
  and its views read back against 1.1's
- the low-power derivative (release 2.1): the rotating row store and the
  gated previous-frame path and parameter copies as a patch of their own,
  its plan and budget reviewed in rows LP-1 to LP-9, the power target met
  (52.6 against 55.3 mW), a drop-in for 2.0 held by a frozen table, 240
  spare gates, a unit bench and two planted faults of the row store, the
  bypass faults planted again, the own checks on its layout, and its views
  read back against 2.0's
- the identification register (release 2.2) as a metal-only ECO on release
  2.1's routed database from its spare gates, its plan reviewed in rows
  ECO2-1 to ECO2-4, a frozen table that holds every cell, the fill, the clock
  tree and the masks from Via3 up, the register checked in the bench, three
  planted faults of ID and release 2.1's nine planted again, the own checks
  on its layout, and its views read back against 2.1's
- the fast grade (release 3.0): release 2.2's function at 135 MHz in release
  1.1's footprint, from a trial of 2.2 at 7.407 ns, its plan reviewed in rows
  FG-1 to FG-5, the two-cycle SRAM read as `fast/rtl.patch` with its
  multicycle path and assertion, BIST at the new rate, the bench's new ID,
  BIST, read-state and STREAM_ERR checks, 13 planted faults, the own checks
  on its layout, and every check of sign-off passed on its layout
- the wide derivative (release 4.0): release 3.0's function for lines of up
  to 4,094 pixels on six 1024x64 SRAMs, its memory comparison and plan
  reviewed in rows WD-1 to WD-10, the frame-start cut, its outline fixed at
  the freeze, its cases, bench patch and 16 planted faults, the own checks
  on its layout, and every check of sign-off passed on its layout
- the STREAM_ERR window under a pixel reset, stated for every release in the
  interface specification, section "Status flags", and checked in release
  3.0's bench
- every survivor of sign-off's extra mutant draws (seeds 1 to 3) itemized in
  [runs/mutant_draws.rst](runs/mutant_draws.rst): six are caught by new tests
  in release 2.2's bench, and the others are listed below with the reason

Not checked, by design:
- metal density and fill. The block is a hard macro inside the chip, and
  fill, like TopMetal2, belongs to the chip. The kit's density rules apply
  after fill, at chip level, so the block's sign-off leaves them out.

Open:
- mutant 24 of the default draw survives, in release 1.0 and on the patched
  copy of releases 1.1 and 2.0 (release 2.1's rewritten row select has no
  such survivor). It changes a row select that is used only in slot rows that give no
  output, so no sequence at the ports tells it apart, and a cycle-by-cycle
  comparison with the RTL over 7,649 output beats found no difference
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).

- ten survivors of the extra mutant draws (seeds 1 to 3) are not caught, in
  release 2.2 and, for those whose code they have, in the earlier releases
  ([runs/mutant_draws.rst](runs/mutant_draws.rst)). Three are registers that
  lose their reset (`stream_err_event`, BIST's `read_any`, `slot_free`),
  which take 0 at the first edge of any reset while everything that reads
  them is still held in reset, so no reset case (alone, in mid traffic,
  from a random start, at its minimum length) tells them apart. The status
  path's `error_flag` without reset differs only where the design itself
  loses the event (next item), and the error-flag synchronizer's first
  stage without reset reports STATUS one `cfg_clk` cycle earlier, within the
  specified bound. Three change only a stale row select, an empty stage-2
  descriptor or K2 of the active set before its first copy, none of which
  reaches a port, and one (`frame_prev` held at 1 in the previous-frame
  capture) changes only output lines that the interface specification
  leaves unspecified. Mutant 24 is the one above. The other nine were each
  run beside the design over all twelve runs with every output compared at
  every edge.
- a pixel reset that arrives up to about two pixel cycles after a
  mismatching input beat loses STREAM_ERR (9 of 12 probe cases in that
  window). The interface specification now allows it: a mismatch is
  reported if the reset comes after edge N (7 at 108 MHz, 8 at 135 MHz).
  Release 3.0's bench checks the bound; the benches of releases 1.0 to 2.2
  are locked and do not ([runs/mutant_draws.rst](runs/mutant_draws.rst)).

- the memory choice of release 4.0 departs from the rule's letter. The rule
  takes the smallest die among the organizations planned within 95% of the
  power goal, 68.7 mW. Two rows a macro on three 2048x64 cannot carry its
  reads at widths of 2 mod 4; mended with the last two pixels of each row in
  registers it plans about 68 mW on a core 5% smaller than the chosen six
  1024x64. It was not taken, for its read schedule with no spare edge, the
  register stage that it adds and its margin of about 1 mW (design
  specification, section "Wide derivative (release 4.0)", review row WD-3).
  It was neither built nor laid out.

Known limits, each written in its record:
- release 4.0's global route leaves five gcells one or two tracks over
  capacity after repair, which the detailed router clears with no violation
  ([runs/wide.rst](runs/wide.rst)).
- release 4.0's frame-start cut was made before the trial on the review's
  estimate; the RTL without it was not laid out, so its gain is not
  measured.
- release 3.0's bench counts the states of the two-cycle read from the ports
  and its own stimulus, since the bench may not reach inside the design. It
  cannot tell the phase of an output stall where the back end does not push
  a beat at that edge (7 to 10% of the predicted output stalls), nor which
  SRAM a slot reads; the assertion in the SRAM wrapper judges every read
  regardless ([runs/fast.rst](runs/fast.rst)).
- in release 3.0 a pixel reset in the cycle after an odd slot drops that
  slot's deferred write, which release 2.2 would already have made. The
  reset ends the frame and the next frame reads no row stored before it, so
  no output changes.
- sign-off's slack and clocks checks passed a first layout of release 3.0
  whose SRAMs ran on the inverted clock; the project's skew check failed it
  and the clock tree stage was mended ([runs/fast.rst](runs/fast.rst)).
- no mutant of sign-off's draw falls on the ECO's new logic. Seven planted
  faults of the bypass logic stand in for them in ECO 1's configuration
  (`tests/faults/bypass_*.patch`) and, regenerated for its copy, in release
  2.1's. Release 2.0's configuration, which shares ECO 1's design and bench,
  does not plant them.
- in release 2.1 the clock tree builder keeps to one buffer family, which
  costs about 0.7 mW against a trial without spares or fixed pins; the cause
  was not traced ([runs/lowpower.rst](runs/lowpower.rst)).
- in release 1.1, two of the three new flops run on a free-clock leaf with a
  select that copies their clock gate's enable, since every leaf of their
  gated clocks already drives the fanout limit of 8
  ([runs/eco1.rst](runs/eco1.rst)). Release 2.0 has no such leaf.
- release 2.2 uses 23 of the 30 spare gates of clusters 17 to 19, and
  four of their tie nets drive nothing; 21 clusters are untouched
  ([doc/integration.rst](doc/integration.rst)).
- release 2.0's abstract was read back, but no chip top was placed and
  routed against it ([runs/handoff_readback_2_0.rst](runs/handoff_readback_2_0.rst)).
- on the netlist with its SPEF the layout tool reads up to 39 ps less hold
  slack than sta at the register port, because it times inputs of one
  signal as switching together; the read-back's netlist figures are sta's
  ([tools/README.rst](tools/README.rst)).
- the cascade write-address assertion counts columns from the slot enable,
  not from the port beats, and is absent from gate-level runs
  ([runs/cascade_assertion.rst](runs/cascade_assertion.rst)).
- the hand-off SDC gives the mean clock arrival as one number a corner, so the
  block's port slacks read 26 to 111 ps better with it than in sign-off,
  and the kit's fast SRAM view is characterized at -55 C, not -40 C
  ([runs/handoff_readback.rst](runs/handoff_readback.rst)).
- the order of `test_mode` and `scan_en` follows from the RTL and is not
  simulated, and the bottom-row and flush latencies are checked against
  their bounds but not measured at 1280 x 1024
  ([doc/integration.rst](doc/integration.rst)).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, top `nr3d` |
| `eco/` | ECO 1: RTL, model and bench patches, its design file and make fragment; the compact derivative builds from the same patched copy |
| `lowpower/` | release 2.1: its RTL patch (applied after ECO 1's), design file and make fragment |
| `eco2/` | release 2.2: RTL, model and bench patches (applied after release 2.1's), design file and make fragment |
| `fast/` | release 3.0, the fast grade: RTL, model and bench patches (applied after release 2.2's), design file and make fragment |
| `wide/` | release 4.0, the wide derivative: RTL, model and bench patches (applied after release 3.0's), design file, make fragment and the memory comparison's script |
| `tb/` | self-checking testbench, eleven runs (twelve with the ECO patch), locked from release 2.0 on |
| `model/` | bit-exact reference model in Python and its self-tests |
| `tests/cases/` | bench cases written by the model, with their generator; `wide/` the derivative's cases; broken inputs of the own checks |
| `tests/faults/` | faults that sign-off plants |
| `tests/unit/` | unit bench of release 2.1's row store |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes; `nr3d_fast_func.sdc` for the fast grade, `nr3d_wide_func.sdc` for the wide derivative |
| `flow/` | one Tcl script per layout stage, settings, make fragments; `compact.tcl` and `compact.mk` for release 2.0, `lowpower.tcl` and `spares.tcl` for release 2.1, `eco2.tcl`, `eco2_paths.tcl` and `eco2_picture.tcl` for release 2.2, `fast.tcl` and `unit_paths.tcl` for release 3.0, `wide.tcl` for release 4.0 |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 4.0, their shared include, the 108 MHz modes, supply feeds and their generator, locked limits of both grades and the wide derivative, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout and congestion pictures |
| `tools/` | every command line of synthesis, layout, simulation and equivalence, with versions |

## Tools

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, reset check, sign-off's function checks with mutants and coverage, the bench on the ECO copy and on the low-power copy with its unit bench and the power script's self-test, for release 1.0 and both derivatives the flow through placement with equivalence, floorplan check and early constraint run, release 2.2's and release 3.0's model self-tests, benches and mutants, and release 4.0's model self-tests, bench, mutants and coverage with its flow through placement, equivalence, floorplan check and early constraint run |
| `make bench` | the eleven bench runs on the RTL |
| `make final` | synthesis to GDS in `build/flow/` |
| `make eco-final` | the ECO's patched copy, reference synthesis, ECO stage, finishing and GDS in `build/eco1/` |
| `make eco-bench` | the twelve bench runs on the patched copy |
| `make power-units` | power by unit and class from a sign-off power run (`checks/power_units.py`) |
| `make compact-final` | the derivative from synthesis to GDS in `build/compact/` (`compact-place`, `compact-route` and the other stages too) |
| `make congestion`, `make stage-paths` | the global route of the clock tree's database by layer, and the worst stall and broadcast paths at a stage, for release 1.0 (`compact-congestion` and `compact-stage-paths` for the derivative) |
| `make lowpower-final` | release 2.1 from synthesis of its copy to GDS in `build/lowpower/` (after release 2.0's placement, whose pins it takes; `lowpower-place`, `lowpower-route` and the other stages too) |
| `make lowpower-bench`, `make lowpower-unit` | the twelve bench runs and the row store's unit bench on the low-power copy |
| `make eco2-final` | release 2.2: the patched copy, reference synthesis, ECO stage on release 2.1's routed database, finishing and GDS in `build/eco2/` (`make eco2-paths` reports setup and hold through every new net) |
| `make eco2-bench`, `make eco2-model-test` | the twelve bench runs and the model's self-tests on release 2.2's copy |
| `make fast-final` | release 3.0 from synthesis of its copy to GDS in `build/fast/` (after release 1.1's layout, whose pins it takes; `fast-place`, `fast-route` and the other stages too; `make fast-unit-paths` gives endpoints by slack and the worst path of each unit, `make fast-trial-place` the trial of release 2.2's function) |
| `make fast-bench`, `make fast-model-test`, `make fast-checks` | the twelve bench runs and the model's self-tests on release 3.0's copy, and the own checks on its layout |
| `make wide-final` | release 4.0 from synthesis of its copy to GDS in `build/wide/` (`wide-place`, `wide-route` and the other stages too; `make wide-unit-paths` gives endpoints by slack and the worst path of each unit) |
| `make wide-bench`, `make wide-model-test`, `make wide-cases`, `make wide-checks` | the twelve bench runs, the model's self-tests and the cases of release 4.0's copy, and the own checks on its layout |
| `make signoff` | releases 3.0 and 4.0 from a clean checkout to GDS, 3.0 with release 1.1's layout as its frozen start, their whole sign-off runs and the own checks on both layouts |
| `make signoff-earlier` | releases 1.0, 1.1 (ECO 1), 2.0, 2.1 and 2.2 (ECO 2) from a clean checkout, their five whole sign-off runs and the own checks on the five layouts |
| `make handoff` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC of release 4.0 in `build/handoff/` (`make handoff-3.0`, `make handoff-2.2`, `make handoff-2.1`, `make handoff-2.0`, `make handoff-1.1` and `make handoff-1.0` for the earlier releases) |
| `make release` | `make signoff-earlier`, `make signoff`, release 4.0's release bars and `make handoff`, in order |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
