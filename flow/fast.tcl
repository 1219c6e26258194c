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

# SPARE CELLS
# Release 2.1's cluster of 10 gates and its tie cell. Gates only: a
# dont_touch flop stops the clock tree builder, and a spare flop would sit
# on no clock and no scan chain.
set spare_cells {
  sg13g2_nand2_1 2
  sg13g2_nor2_1  2
  sg13g2_inv_2   1
  sg13g2_buf_2   1
  sg13g2_mux2_1  1
  sg13g2_a21oi_1 1
  sg13g2_xor2_1  1
  sg13g2_and2_1  1
}
set spare_tie_cell sg13g2_tielo

# 24 clusters of 10 gates over release 1.0's logic area, so that a later fix
# finds a spare within about 220 um: 5 along the band between the north and
# south line-buffer SRAMs, three rows of 6 over the logic east of them and
# north of the previous-frame SRAMs, and one in the gap between the two SRAM
# groups on the south edge. Cluster centres in um.
set spare_clusters {
  115 590  300 590  485 590  670 590  860 590
  1045 520  1265 520  1485 520  1705 520  1925 520  2150 520
  1045 735  1265 735  1485 735  1705 735  1925 735  2150 735
  1045 950  1265 950  1485 950  1705 950  1925 950  2150 950
  1045 200
}
