# COMPACT DERIVATIVE (release 2.0)
# Read by the floorplan stage over flow/settings.tcl. Everything not set here
# is the block's own setting. The design specification, section "Compact
# derivative", derives these figures.

# OUTLINE
# 264 rows and 4,267 sites inside the block's core margins: a die of
# 2,088.48 x 1,043.28 um = 2,178,869 um2, at most 80% of release 1.0's
# 2,723,683 um2, and 2.00:1 with the long side east-west.
set die_size {2088.48 1043.28}

# SRAMS
# The line-buffer SRAMs stay at the west end as in release 1.0. The
# previous-frame SRAMs end at the core's east edge, so that the south edge
# between the two groups takes the previous-frame pins and the logic that
# writes them, and the strip of fill east of them in release 1.0 goes.
set sram_previous_at east

# PINS
# North spans from west to east, in um from the die's west edge, all over
# the logic east of the line-buffer SRAMs: 119 BIST pins in 140 um, the
# clocks and resets in 40 um, 75 register pins in 400 um and 18 scan pins in
# 180 um, each at two tracks or more apart.
set north_pin_spans [dict create \
  bist      {940 1080} \
  clocks    {1110 1150} \
  registers {1180 1580} \
  scan      {1620 1800}]
