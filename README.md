# Cordillera-3DNR

Cordillera-3DNR (`nr3d`) is the spatio-temporal noise reduction and sharpening
stage of a camera SoC's image signal processor. It takes 8-bit YCbCr 4:2:2
pixels as AXI4-Stream, filters each one with a range and space weighted
average over a 5-row window, sharpens the luma, blends the result with the
recursively filtered previous frame from the frame-store DMA, and streams it
on at one pixel per cycle. The block is hardened flat on IHP SG13G2 at a
108 MHz pixel clock, with about 31,000 cells and six 1024x32 SRAMs.

![Routed block](runs/routed.png)

## Targets and results

Figures are from the whole sign-off run recorded in
[runs/whole_signoff_1.rst](runs/whole_signoff_1.rst) (layout of commit
`89d241b`, RTL frozen at `8ba0d54`) unless the row names another run. The
typical-corner power rests on the SRAM's typical Liberty view and is an
estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner (1.08 V, 125 C) | slack >= 0 at 9.26 ns, 0.28 ns uncertainty, 5% OCV | +1.097 ns | whole sign-off 1 |
| Hold, both modes, fast corner | slack >= 0, 0.05 ns uncertainty | +0.040 ns | whole sign-off 1 |
| Setup, `shift` (20 MHz), slow corner | slack >= 0 | +7.645 ns | whole sign-off 1 |
| Port budgets (in 45%, out 40%, prev 65%, reg and others 50%) | as the locked limits | sdc 21 of 21 items | whole sign-off 1 |
| Skew within `pix_clk`, every corner and mode | <= 0.6 ns | 0.395 ns (slow), SRAM clock pins included | `make check-skew`, layout of `89d241b` |
| Global enable, no exception on enable, stall or broadcast nets | one cycle | 20 exceptions, none on those nets; exceptions 3 of 3 | whole sign-off 1 |
| Latency, lines 0 to H-3 | <= 24 cycles | 19 cycles | bench `test=workload` |
| Throughput within a frame | 0 input stalls, 0 output gaps | 0 and 0 | bench `test=workload` |
| Back-to-back frames, 128 x 64 | stated in the specification | 967 pixels per 1,000 cycles | bench `test=backtoback` |
| Bit-exact under random back-pressure | every pixel | 11 of 11 runs pass, RTL and both netlists | whole sign-off 1 (bench, gatesim) |
| Cells | about 32,000 | 31,030 | whole sign-off 1 (size) |
| Utilization at floorplan | 54% | 53.7% (55.7% after tree and repair) | `make check-floorplan`, whole sign-off 1 |
| Static IR drop per rail | <= 3% | 0.073% (0.87 mV) | whole sign-off 1 |
| DRC and LVS | no marker | 0 and 0 | whole sign-off 1 |
| Coverage | 90% of lines and branches | 99.85% and 98.83% | whole sign-off 1 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | whole sign-off 1 |
| Die | 2:1, long side east-west | 2,302.08 x 1,183.14 um (2.724 mm2) | whole sign-off 1 |
| Power on the workload, typical corner | none | 64.4 mW (estimate) | whole sign-off 1 |

## Status

The RTL is frozen at commit `8ba0d54`, with the window width set to 3
columns by the width trial, and the outline with it.

Closed:
- specification, interface, review table and integration notes in `doc/`
- reference model, full RTL and eleven-run testbench, bit-exact on the RTL,
  the synthesized and the routed netlist
- constraints for both modes, flow from synthesis to GDS with scan, clock
  trees, routing and hand-off views
- the project's own checks: floorplan and scan targets, four-state reset,
  scan shift through all eight chains, clock skew
- every check of the first whole sign-off run on the routed layout

Open:
- the block is not signed off yet. The first whole run failed only on stale
  open items, and its layout still had ungated scan outputs. The second
  whole run on the rebuilt layout is in [runs/](runs/).
- metal density and fill are not checked, and no ECO was needed, so the ECO
  stage is not written.
- two mutants of the default draw survive (a reset synchronizer bypass and a
  row select bit of a frame damaged in its second line). Both change only
  behaviour that the specification leaves open, and they are listed in
  [runs/whole_signoff_1.rst](runs/whole_signoff_1.rst).
- the locked limits plan 64,000 cells, while the requirements give about
  32,000. The design has 31,030, so the size check passes either way, and
  the row stands in `signoff/pending` as the project's own.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `nr3d` |
| `tb/` | self-checking testbench, eleven runs |
| `model/` | bit-exact reference model in Python and its self-tests |
| `tests/cases/` | bench cases written by the model, with their generator |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes |
| `flow/` | one Tcl script per layout stage, settings, make fragment |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset, scan shift, clock skew |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tools/` | every command line of synthesis, layout, simulation and equivalence, with versions |

## Tools

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, reset check, sign-off's function checks with mutants and coverage, flow through placement with equivalence, floorplan check, early constraint run |
| `make bench` | the eleven bench runs on the RTL |
| `make final` | synthesis to GDS in `build/flow/` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the own checks |
| `make handoff` | the hand-off views in `build/handoff/` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
