read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply grid, small enough for the README
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
