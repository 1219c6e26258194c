# WIDE DERIVATIVE (release 4.0)
# Read by the floorplan and placement stages over flow/settings.tcl. The
# design specification, section "Wide derivative (release 4.0)", derives
# these figures.

# SRAMS
# The 1024 x 64 macros are 784.48 um wide, so the line-buffer SRAMs stand in
# pairs at the west end, north and south, and the previous-frame pair is
# stacked at the east end of the south edge with its pin bands facing.
set sram_previous_at stacked
set sram_previous_channel 30.0  ;# between the two facing pin bands

# PINS
# Output pins on the east edge above the previous-frame stack, and the north
# edge east of the north line-buffer pair: the BIST port, then clocks and
# resets, the register port and scan, in um from the die's west edge.
set pixel_out_y 1100
set north_pin_spans [dict create \
  bist      {1700 2240} \
  clocks    {2270 2310} \
  registers {2340 2700} \
  scan      {2720 2820}]
