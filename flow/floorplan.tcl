source flow/settings.tcl

# DERIVATIVE
# A derivative's outline, SRAM places and pin spread come from its own
# settings, read over the block's.
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
  source $::env(FLOW_VARIANT_SETTINGS)
}

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_libraries
read_verilog $::env(FLOW_INPUT)
link_design $design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The core holds the scan netlist at the planned utilization, so each flop
# counts with the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# A derivative gives its die instead, and its utilization follows from it.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {round(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
  if {abs($core_width + 2 * $core_margin_x - $die_width) > 0.0005
      || abs($core_height + 2 * $core_margin_y - $die_height) > 0.0005} {
    error "die $die_size is not a whole number of sites and rows inside the core margins"
  }
  set core_area [expr {$core_width * $core_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

set outline [open $reports/outline.rpt w]
puts $outline [format "cells            %d (flops %d, counted as scan flops)" $cell_count $flop_count]
puts $outline [format "cell area        %.0f um2" $cell_area]
puts $outline [format "macro area       %.0f um2" $macro_area]
if {[info exists die_size]} {
  puts $outline [format "core area        %.0f um2 from the die of %.2f x %.2f um" $core_area $die_width $die_height]
} else {
  puts $outline [format "core area        %.0f um2 = (%.0f + %.0f) / %.2f" $core_area $cell_area $macro_area $utilization]
}
puts $outline [format "core             %.2f x %.2f um" $core_width $core_height]
puts $outline [format "die              %.2f x %.2f um" $die_width $die_height]
puts $outline [format "utilization      %.2f %% after rounding to rows and sites" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# TRACKS
# Tracks on the cells' pin grid rather than the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAMS
set current {}
set previous {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[string match $sram_current_pattern [$inst getName]]} {
    lappend current [$inst getName]
  } elseif {[string match $sram_previous_pattern [$inst getName]]} {
    lappend previous [$inst getName]
  } else {
    error "SRAM [$inst getName] matches no role"
  }
}
set current [lsort -dictionary $current]
set previous [lsort -dictionary $previous]
if {[llength $current] != 4 || [llength $previous] != 2} {
  error "expected 4 line-buffer and 2 previous-frame SRAMs, found $current and $previous"
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set sram_step_x [expr {ceil(($sram_width + $sram_spacing) / $site_width) * $site_width}]
set sram_rows_y [expr {ceil($sram_height / $row_height) * $row_height}]

# The SRAM pins are all on its bottom edge: R0 faces them south, MX north.
set north_y [expr {$core_y1 - $sram_rows_y}]
# The previous-frame SRAMs start at the middle of the core, or end at its
# east edge where a derivative asks for that.
if {[info exists sram_previous_at] && $sram_previous_at eq "east"} {
  set middle_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $sram_step_x - $sram_width) / $site_width) * $site_width}]
} else {
  set middle_x [expr {$core_x0 + floor(($core_x1 - $core_x0) / 2 / $site_width) * $site_width}]
}
set sram_places [list \
  [lindex $current 0]  $core_x0                        $north_y R0 \
  [lindex $current 1]  [expr {$core_x0 + $sram_step_x}] $north_y R0 \
  [lindex $current 2]  [expr {$core_x0 + $sram_step_x}] $core_y0 MX \
  [lindex $current 3]  $core_x0                        $core_y0 MX \
  [lindex $previous 0] $middle_x                       $core_y0 MX \
  [lindex $previous 1] [expr {$middle_x + $sram_step_x}] $core_y0 MX]

# Macros too wide for a row of four on the south edge stack the previous-frame
# pair at the east end of the south edge, pin edges facing across both pin
# bands, and the previous-frame pins take the south edge between the groups.
if {[info exists sram_previous_at] && $sram_previous_at eq "stacked"} {
  set middle_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $sram_width) / $site_width) * $site_width}]
  set upper_y [expr {$core_y0 + $sram_rows_y + ceil((2 * $sram_spacing + $sram_previous_channel) / $row_height) * $row_height}]
  lset sram_places 17 $middle_x
  lset sram_places 21 $middle_x
  lset sram_places 22 $upper_y
  lset sram_places 23 R0
}

foreach {name x y orientation} $sram_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set macros [lmap {name x y orientation} $sram_places { $block findInst $name }]
check_macros

# ROWS AND KEEP-OUTS
# A rail that ends on an SRAM's edge touches its Metal1 obstruction, so the
# rows beside an SRAM go as far as the spacing, where no cell may sit anyway,
# and the row under a north SRAM goes too.
cut_rows -halo_width_x $sram_spacing -halo_width_y 0.5

# Each SRAM's I/O registers get a fenced band as deep as the spacing at its
# pin edge, and nothing else may sit there. Blockages keep logic at the
# spacing everywhere else, around the band's ends too.
set pin_band [expr {ceil($sram_spacing / $row_height) * $row_height}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set band [list $x0 [expr {$y0 - $pin_band}] $x1 $y0]
    set far [list $x0 $y1 $x1 [expr {min($core_y1, $y1 + $sram_spacing)}]]
    set side_y0 [expr {$y0 - $pin_band}]
    set side_y1 [expr {min($core_y1, $y1 + $sram_spacing)}]
  } else {
    set band [list $x0 $y1 $x1 [expr {$y1 + $pin_band}]]
    set far [list $x0 [expr {max($core_y0, $y0 - $sram_spacing)}] $x1 $y0]
    set side_y0 [expr {max($core_y0, $y0 - $sram_spacing)}]
    set side_y1 [expr {$y1 + $pin_band}]
  }
  set name [$inst getName]
  if {[lindex $far 3] > [lindex $far 1]} {
    create_blockage -region $far -inst $name
  }
  if {$x0 > $core_x0} {
    create_blockage -region [list [expr {max($core_x0, $x0 - $sram_spacing)}] $side_y0 $x0 $side_y1] -inst $name
  }
  if {$x1 < $core_x1} {
    create_blockage -region [list $x1 $side_y0 [expr {min($core_x1, $x1 + $sram_spacing)}] $side_y1] -inst $name
  }
  dict set pin_bands $name $band
}

# SRAM I/O REGISTERS
# A register belongs to an SRAM when its data input comes straight from the
# SRAM's output, or when its output drives that SRAM's inputs alone. A
# register between two SRAMs stays with the one that it reads.
proc is_register {inst} {
  expr {[dict exists $::scan_twins [[$inst getMaster] getName]]}
}

set owner {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
        dict set owner [[$load getInst] getName] [$inst getName]
      }
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
    if {[dict exists $owner [[$driver getInst] getName]]} continue
    set others 0
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && ![$load isOutputSignal]} { incr others }
    }
    if {!$others} {
      dict set owner [[$driver getInst] getName] [$inst getName]
    }
  }
}

set band_report [open $reports/sram_bands.rpt w]
foreach inst $macros {
  set name [$inst getName]
  set region [odb::dbRegion_create $block "band_$name"]
  $region setRegionType EXCLUSIVE
  lassign [dict get $pin_bands $name] x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "band_$name"]
  set count 0
  dict for {register sram} $owner {
    if {$sram ne $name} continue
    $group addInst [$block findInst $register]
    incr count
  }
  puts $band_report [format "%-50s %4d registers" $name $count]
}
close $band_report

source flow/pins.tcl

save_stage
