read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# CHANGED CELLS AND WIRES
# The spare gates taken and every rerouted net are highlighted over the
# unchanged layout.
set changed [open $::env(PICTURE_CHANGES)]
foreach line [split [string trim [read $changed]] \n] {
  lassign $line kind name
  set pattern [string map {[ \\[ ] \\]} $name]
  if {$kind eq "cell"} {
    select -type Inst -name $pattern -highlight 0
  } else {
    select -type Net -name $pattern -highlight 1
  }
}
close $changed
save_image -width 1000 -area $::env(PICTURE_AREA) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
exit
