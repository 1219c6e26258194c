# WIDE DERIVATIVE (release 4.0)
# Read by the floorplan and placement stages over flow/settings.tcl. The
# design specification, section "Wide derivative (release 4.0)", derives
# these figures.

# OUTLINE
# Fixed at the RTL freeze from the frozen scan netlist as release 1.0's was:
# 579,839 um2 of cells with flops counted as scan flops and 1,583,677 um2 of
# SRAM at 54% give a core of 4,006,510 um2, 2,826.72 x 1,417.50 um at 2:1 on
# the site grid, and a die of 2,867.04 x 1,462.86 um with the core margins.
set die_size {2867.04 1462.86}

# SRAMS
# The 1024 x 64 macros are 784.48 um wide, so the line-buffer SRAMs stand in
# pairs at the west end, north and south, and the previous-frame pair is
# stacked at the east end of the south edge with its pin bands facing.
set sram_previous_at stacked
set sram_previous_channel 30.0  ;# between the two facing pin bands

# BIST ACCESS REGISTERS
# The data and mask registers feed all six SRAMs over wires of a millimetre
# or more. Extraction read up to 308 fF on them, against the single-drive
# flop's limit of 300 fF, where the estimate on global routes read 178 fF, so
# they take the double-drive flop and its limit of 600 fF.
set strong_registers {u_bist.sram_din* u_bist.sram_bm*}

# PINS
# Output pins on the east edge above the previous-frame stack, and the north
# edge east of the north line-buffer pair: clocks and resets first, to keep
# them in the middle half of the edge, then the BIST port, the register port
# and scan, in um from the die's west edge.
set pixel_out_y 1100
set north_pin_spans [dict create \
  clocks    {1680 1720} \
  bist      {1760 2300} \
  registers {2330 2690} \
  scan      {2710 2830}]

# SPARE CELLS
# Release 2.1's cluster of 10 gates and its tie cell, as in release 3.0.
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

# 24 clusters of 10 gates over the logic, in um on the die: two rows of 4
# between the north and south line-buffer pairs, two columns of 5 between the
# line-buffer SRAMs and the previous-frame stack, and two rows of 3 above the
# stack.
set spare_clusters {
  200 600  600 600  1000 600  1400 600
  200 860  600 860  1000 860  1400 860
  1760 200  1760 480  1760 760  1760 1040  1760 1320
  1930 200  1930 480  1930 760  1930 1040  1930 1320
  2200 1000  2450 1000  2700 1000
  2200 1250  2450 1250  2700 1250
}
