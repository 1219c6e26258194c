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

FIGURES_TABLE

## Status

STATUS_TEXT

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
