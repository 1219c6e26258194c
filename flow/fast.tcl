# FAST GRADE (release 3.0)
# Read by the floorplan and placement stages over flow/settings.tcl. The
# outline, SRAM places and core margins are release 1.0's, which release 1.1
# kept; the design specification, section "Fast grade (release 3.0)",
# derives these figures.

# OUTLINE
# Release 1.0's die of 2,302.08 x 1,183.14 um, given rather than derived
# from the netlist's area, so that the fast grade fits release 1.1's
# footprint whatever its cell count.
set die_size {2302.08 1183.14}

# PINS
# Release 3.0 replaces release 1.1 in place, so every signal pin comes from
# release 1.1's routed layout, built from this checkout, rather than from the
# pin placer, whose order follows the netlist.
set pin_source_def build/eco1/final.def
