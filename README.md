# Cordillera-3DNR

Cordillera-3DNR (`nr3d`) is the spatio-temporal noise reduction and sharpening
stage of a camera SoC's image signal processor. It takes 8-bit YCbCr 4:2:2
pixels as AXI4-Stream, filters each one with a range and space weighted
average over a 5-row window, sharpens the luma, blends the result with the
recursively filtered previous frame from the frame-store DMA, and streams it
on at one pixel per cycle. The block is hardened flat on IHP SG13G2 at a
108 MHz pixel clock, with about 32,000 cells and six 1024x32 SRAMs. Later
releases add a bypass bit (1.1), a smaller outline (2.0), lower power (2.1),
an identification register (2.2), a 135 MHz grade (3.0) and lines of up to
4,094 pixels on six 1024x64 SRAMs (4.0).

![Routed block, release 4.0](runs/wide_routed.png)

*Release 4.0 with the port mends as routed (layout of `e7aaf14`): line-buffer
SRAMs in pairs at the west end, previous-frame pair stacked at the east end of
the south edge.*

## Targets and results

| Target | Requirement | Release 1.0 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|
| Clock | `pix_clk` 108 MHz (3.0 and 4.0: 135 MHz by their limits), `cfg_clk` 50 MHz, shift 20 MHz | 9.26 ns, 20 ns, 50 ns | 7.407 ns, 20 ns, 50 ns | 7.407 ns, 20 ns, 50 ns |
| Setup, `func`, slow corner | slack >= 0, 0.28 ns uncertainty, 5% OCV | +1.065 ns | +0.921 ns | +0.845 ns |
| Setup, `shift`, slow corner | slack >= 0 | +8.346 ns | +8.420 ns | +8.259 ns |
| Hold, both modes, fast corner | slack >= 0, 0.05 ns uncertainty | +0.041 ns | +0.054 ns | +0.041 ns |
| Port budgets | in 45%, out 40%, prev 65% of `pix_clk`, register port 50% of `cfg_clk` | sdc 21 of 21 | sdc 21 of 21 | sdc 21 of 21 |
| Skew within `pix_clk` | <= 0.6 ns | 0.276 ns slow, 0.114 fast | 0.268 ns slow, 0.103 fast | 0.272 ns slow, 0.112 fast |
| Latency | <= 24 cycles | 19 | 19 | 19 |
| Stalls and gaps within frames | none | 0 input stalls, 0 output gaps | 0, 0, also after a previous-frame discard | 0, 0, also after a previous-frame discard |
| Throughput | one pixel per cycle within a frame, back-to-back frames at W*H / (W*H + 2W + L + 24) (interface specification) | back-to-back 128 x 64 frames: 967 pixels per 1,000 cycles (0.967) | 967 per 1,000 | back-to-back 2,560 x 4 frames: 665 per 1,000 (0.665) |
| Cells | about 32,000 | 31,007 | 31,271 | 31,908 |
| Outline and utilization | about 2:1, 54% at RTL freeze | 2,302.08 x 1,183.14 um; 53.7% at floorplan, 55.7% after layout | release 1.1's die; 54.0%, 56.1% | 2,867.04 x 1,462.86 um; 53.9%, 55.8% |
| Static IR drop | <= 3% a rail | 0.069% VDD, 0.062% VSS | 0.075%, 0.074% | 0.076%, 0.069% |
| DRC and LVS | no marker, clean | 0 markers (862 rules), clean | 0, clean | 0, clean |
| Power on the workload, typical corner | none (3.0 and 4.0: at most 72.3 mW by their goals) | 64.46 mW | 63.00 mW | 56.83 mW |

Release 1.0's column is the whole run of `signoff/nr3d.toml` in `make
signoff-earlier` at `f97e90c` (excerpted in the [run record "README
split"](runs/readme_split.rst)). The columns of 3.0 and 4.0 are the whole runs
of `signoff/nr3d_fast.toml` and `signoff/nr3d_wide.toml` in `make signoff` at
`e7aaf14`, on the layouts with the port mends (excerpted in the [run record
"Port mends of releases 3.0 and 4.0"](runs/port_mends.rst)). All three ended in
SIGNOFF PASS in clean clones. Skew comes from the project's skew check in the
same runs, and utilization at floorplan and after layout from each release's
floorplan check. Power rests on the typical
corner and is an estimate. Every release's own table, with the run of each
figure, is in the [release notes](doc/releases.rst).

## Releases

| Release | Commit, tag | What it is | `pix_clk` | Footprint | Sign-off | Notes |
|---|---|---|---|---|---|---|
| 4.0 | `e7aaf14` with the port mends; first hand-off `163a7d5`, `release-4.0` | wide derivative: 3.0's function for lines up to 4,094 pixels (2,560 x 1,600 at 30 frames/s) | 135 MHz | 2,867.04 x 1,462.86 um, its own | `signoff/nr3d_wide.toml` | [Port mends](doc/releases.rst#port-mends-of-releases-3-0-and-4-0), [Release 4.0](doc/releases.rst#release-4-0) |
| 3.0 | `e7aaf14` with the port mends; first hand-off `49b8d50`, `release-3.0` | fast grade: 2.2's function for 1280 x 1024 at 75 frames/s, a drop-in for 1.1 | 135 MHz | 2,302.08 x 1,183.14 um, 1.1's | `signoff/nr3d_fast.toml` | [Port mends](doc/releases.rst#port-mends-of-releases-3-0-and-4-0), [Release 3.0](doc/releases.rst#release-3-0) |
| 2.2 | `0b84ed8`, `release-2.2` | 2.1 with the ID register, as a metal-only ECO | 108 MHz | 2,088.48 x 1,043.28 um, 2.0's | `signoff/nr3d_eco2.toml` | [Release 2.2](doc/releases.rst#release-2-2) |
| 2.1 | `456d0c3`, `release-2.1` | low-power derivative of 2.0 (52.6 mW against 65.0, estimates), a drop-in | 108 MHz | 2.0's | `signoff/nr3d_lowpower.toml` | [Release 2.1](doc/releases.rst#release-2-1) |
| 2.0 | `590edd5`, `release-2.0` | compact derivative: 1.1's function in 80% of its die | 108 MHz | 2,088.48 x 1,043.28 um | `signoff/nr3d_compact.toml` | [Release 2.0](doc/releases.rst#release-2-0) |
| 1.1 | `d7498ea`, `release-1.1` | CTRL.BYPASS as an ECO on 1.0's routed database | 108 MHz | 1.0's | `signoff/nr3d_eco1.toml` | [Release 1.1](doc/releases.rst#release-1-1) |
| 1.0 | `5a7c02e` | the block of the requirements, 1280 x 1024 at 60 frames/s | 108 MHz | 2,302.08 x 1,183.14 um | `signoff/nr3d.toml` | [Release 1.0](doc/releases.rst#release-1-0) |

## Status

Every release is signed off, each at its own commit and again from clean
clones with empty build folders. Releases 3.0 and 4.0 with the port mends were
signed off by `make signoff SIGNOFF_FLAGS=--release` at `e7aaf14` (36 min),
with SIGNOFF PASS and the release bars met for both and the project's checks
passing ([run record "Port mends of releases 3.0 and 4.0"](runs/port_mends.rst)).
Their first hand-offs were signed off by `make signoff` at `163a7d5` ([run
record "Release 4.0"](runs/release_4_0.rst)). Releases 1.0 to 2.2 were signed
off by `make signoff-earlier` at `f97e90c` (179 min), each with SIGNOFF PASS
and the project's checks passing, and the `163a7d5` clone rebuilt all five byte
for byte. After the detail placement stage gained the double-drive setting for 4.0's
BIST registers (`7e90144`), releases 1.0, 2.0, 2.1, 2.2 and 3.0 were rebuilt
and came out byte for byte the same. `signoff/pending` is empty.

The commits after `e7aaf14` change documents, run records, the run table, the
layout pictures, and the make includes and tool notes that now call the open
tools through the recipes of `tools/` (the same commands, [run
record](runs/open_tool_recipes.rst)). None changes a layout, the RTL, a bench,
a constraint or a sign-off configuration.

Closed since release 4.0:
- the input stall in a frame that starts during a previous-frame discard, and
  the BIST read without an SRAM that left `bist_dout` unchanged, mended in
  releases 3.0 and 4.0 ([run record](runs/port_mends.rst))
- the interface specification's open readings, now stated in its sections,
  with three new bounds measured ([run record](runs/interface_bounds.rst))
- the bound on `bist_ready` after a frame that a stream mismatch damages,
  now counted from the end of its close as well ([run record](runs/interface_bounds.rst#hand-over-after-a-damaged-frame))
- the memory choice's departure from the plan's rule. The choice was made before
  release 4.0 was measured. Priced again from that measure
  (`wide/memory_plan.py` at `a8ff146`), two rows a macro with tail registers
  plans 68.98 mW, 0.29 mW over the rule's 68.68 mW, so the rule's letter picks
  the six 1024x64 that were built. The margin rests on the plan's estimate of
  0.6 mW for the tail registers ([closed items](doc/releases.rst#closed)).

Not checked, by design:
- metal density and fill, which belong to the chip ([release notes](doc/releases.rst#not-checked-by-design))

Open:
- mutant 24 of the default draw survives in 1.0, 1.1 and 2.0, since no port sequence tells it apart ([run record](runs/mutant_survivors.rst))
- ten survivors of the extra mutant draws (seeds 1 to 3) are not caught ([run record](runs/mutant_draws.rst), [open items](doc/releases.rst#open))
- a pixel reset up to about two cycles after a mismatching beat loses STREAM_ERR, which the interface specification allows, and the locked benches of 1.0 to 2.2 do not check the bound ([run record](runs/mutant_draws.rst))

Known limits:
- releases 1.0 to 2.2 keep both port defects that 3.0 and 4.0 now mend, which their locked benches do not test ([known limits](doc/releases.rst#known-limits))
- ID reads the same in 3.0 and 4.0 before and after the port mends ([release notes](doc/releases.rst#port-mends-of-releases-3-0-and-4-0))
- the stream run judges a frame that starts during a discard strictly only 8 or more cycles away from the discard's end ([run record](runs/port_mends.rst))
- in 4.0 global route leaves five gcells one or two tracks over capacity after repair, which the detailed router clears with no violation ([run record](runs/wide.rst))
- the gain of 4.0's frame-start cut is not measured, since the cut was made on the review's estimate and the uncut RTL was not laid out ([run record](runs/wide.rst))
- the bench of 3.0 cannot tell the phase of 7 to 10% of output stalls, nor which SRAM a slot reads ([run record](runs/fast.rst))
- in 3.0 a pixel reset in the cycle after an odd slot drops that slot's deferred write, with no output change ([known limits](doc/releases.rst#known-limits))
- sign-off's slack and clocks checks passed a first 3.0 layout with its SRAMs on the inverted clock, which the project's skew check failed ([run record](runs/fast.rst))
- no mutant of sign-off's draw falls on ECO 1's logic, so seven planted bypass faults stand in, and release 2.0's configuration does not plant them ([known limits](doc/releases.rst#known-limits))
- in 2.1 the clock tree builder keeps to one buffer family, about 0.7 mW against a trial without spares or fixed pins, for a cause not traced ([run record](runs/lowpower.rst))
- in 1.1 two new flops run on a free-clock leaf with a copy of their gate's enable ([run record](runs/eco1.rst))
- 2.2 uses 23 of the 30 spares of clusters 17 to 19, and four of their tie nets drive nothing ([integration notes](doc/integration.rst))
- every release's views were read back, but no chip top was placed and routed against an abstract ([run record](runs/handoff_readback_2_0.rst))
- the layout tool reads up to 39 ps less hold than sta at the register port, so the read-backs use sta's figures ([tools notes](tools/README.rst))
- the cascade write-address assertion counts from the slot enable and is absent from gate-level runs ([run record](runs/cascade_assertion.rst))
- with the hand-off SDC's mean clock arrival the port slacks read 26 to 111 ps better than in sign-off, and the fast SRAM view is at -55 C ([run record](runs/handoff_readback.rst))
- the order of `test_mode` and `scan_en` is not simulated, and the bottom-row and flush latencies are not measured at 1280 x 1024 ([integration notes](doc/integration.rst))

CI on a clean clone with an empty HOME passed 26 of 26 steps in 799 s at
`6b82e9a`, with the port mends, their tests and the new records in, beside the
release run of `make signoff`, and in 703 s at `2e1ff5c` ([run record "Port
mends of releases 3.0 and 4.0"](runs/port_mends.rst)), in 682 s at
`0239dd1`, after the SRAM BIST bound and the port mends' design section were
restated, and in 713 s at `b14e5f7`, with the open tools' command lines in
`tools/`. The commits after it change the README and the run table only.

## Tools

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools and the open tools named
in [tools/README.rst](tools/README.rst) with their versions, Python 3 with
NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the documents' links, model self-tests, benches, mutants and coverage, and the flow through placement of releases 1.0, 2.0, 2.1 and 4.0 with equivalence, floorplan check and early sign-off |
| `make signoff` | releases 3.0 and 4.0 from a clean checkout to GDS, their whole sign-off runs and the project's checks |
| `make signoff-earlier` | releases 1.0 to 2.2 likewise |
| `make handoff` | release 4.0's GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC in `build/handoff/` (`make handoff-3.0` and so on for the others) |
| `make final` | release 1.0 from synthesis to GDS in `build/flow/` (`make wide-final`, `make fast-final` and so on for the others) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. The full list is in the release notes, section
[Commands](doc/releases.rst#commands).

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
| `tests/cases/` | bench cases written by the model, with their generator; `wide/` the derivative's cases; broken inputs of the project's checks |
| `tests/faults/` | faults that sign-off plants |
| `tests/unit/` | unit bench of release 2.1's row store |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes; `nr3d_fast_func.sdc` for the fast grade, `nr3d_wide_func.sdc` for the wide derivative |
| `flow/` | one Tcl script per layout stage, settings, make fragments; `compact.tcl` and `compact.mk` for release 2.0, `lowpower.tcl` and `spares.tcl` for release 2.1, `eco2.tcl`, `eco2_paths.tcl` and `eco2_picture.tcl` for release 2.2, `fast.tcl` and `unit_paths.tcl` for release 3.0, `wide.tcl` for release 4.0 |
| `checks/` | the project's own checks, and the documents' link and split checks |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 4.0, their shared include, the 108 MHz modes, supply feeds and their generator, locked limits of both grades and the wide derivative, open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, layout and congestion pictures |
| `tools/` | every command line of synthesis, layout, simulation and equivalence, with versions |
