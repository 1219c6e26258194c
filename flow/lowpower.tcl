source flow/compact.tcl

# PINS
# Release 2.1 replaces release 2.0 in place, so every signal pin comes from
# release 2.0's placed layout, built from this checkout, rather than from the
# pin placer, whose order follows the netlist.
set pin_source_def build/compact/placed.def

# SPARE CELLS
# Gates only. A dont_touch flop stops the clock tree builder, and a spare flop
# would sit on no clock and no scan chain.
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

# 24 clusters of 10 gates are 240 spares, about 0.75% of the 32,456
# synthesized cells. They are spread over the logic so that a later fix finds
# a spare within about 220 um: 11 along the band between the south and north
# SRAMs, two rows of 6 over the east logic and one in the gap between the
# line-buffer and previous-frame SRAMs. Cluster centres in um.
set spare_clusters {
  115 520  300 520  485 520  670 520  860 520  1045 520  1230 520  1415 520  1605 520  1790 520  1975 520
  1045 735  1230 735  1415 735  1605 735  1790 735  1975 735
  1045 925  1230 925  1415 925  1605 925  1790 925  1975 925
  1045 210
}
