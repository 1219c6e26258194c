# PORT GROUPS
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

set pin_groups [dict create \
  pixel_in  {in_*} \
  pixel_out {out_*} \
  previous  {prev_*} \
  bist      {bist_*} \
  clocks    {pix_clk cfg_clk pix_rst_n cfg_rst_n} \
  registers {reg_*} \
  scan      {scan_* test_mode}]

set grouped {}
dict for {group patterns} $pin_groups {
  dict set pin_names $group [ports_like $patterns]
  lappend grouped {*}[dict get $pin_names $group]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# PINS OF AN EARLIER LAYOUT
# A drop-in derivative names the DEF of the layout that it replaces, and takes
# every signal pin from it with the same layer, shape and place.
if {[info exists pin_source_def]} {
  set def_file [open $pin_source_def]
  set def_text [read $def_file]
  close $def_file
  set def_dbu [regexp -inline {UNITS DISTANCE MICRONS ([0-9]+)} $def_text]
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $def_text -> pin_section] || $def_dbu eq ""} {
    error "$pin_source_def has no PINS section or no units"
  }
  set def_dbu [lindex $def_dbu 1]
  set placed {}
  foreach entry [regexp -all -inline {\n    - [^;]*;} $pin_section] {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} continue
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$} \
          $entry -> name layer x0 y0 x1 y1 x y orient]} {
      error "pin entry of $pin_source_def not understood: [string trim $entry]"
    }
    if {$orient ne "N" || $x0 != -$x1 || $y0 != -$y1} {
      error "pin $name of $pin_source_def is not a centred rectangle in orientation N"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $pin_source_def is not a port of this design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $def_dbu}] [expr {double($y) / $def_dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
    lappend placed $name
  }
  foreach name $grouped {
    if {$name ni $placed} {
      error "port $name has no pin in $pin_source_def"
    }
  }
} else {
  # EDGES
  # West pins face the channel between the line-buffer SRAMs, east pins sit at
  # mid-height, and the previous frame enters between the two SRAM groups.
  set channel_y0 [expr {$core_y0 + $sram_rows_y + $sram_spacing}]
  set channel_y1 [expr {$north_y - $sram_spacing}]
  set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
  set die_middle_x [expr {$die_width / 2}]
  set die_middle_y [expr {$die_height / 2}]
  set west_block_x1 [expr {$core_x0 + $sram_step_x + $sram_width + $sram_spacing}]
  set previous_x0 [expr {$middle_x - $sram_spacing}]

  set_io_pin_constraint -pin_names [dict get $pin_names pixel_in] \
    -region left:[expr {$channel_middle - 60}]-[expr {$channel_middle + 60}] -group -order
  # A derivative may move the output pins off mid-height.
  set output_y $die_middle_y
  if {[info exists pixel_out_y]} {
    set output_y $pixel_out_y
  }
  set_io_pin_constraint -pin_names [dict get $pin_names pixel_out] \
    -region right:[expr {$output_y - 60}]-[expr {$output_y + 60}] -group -order
  set_io_pin_constraint -pin_names [dict get $pin_names previous] \
    -region bottom:$west_block_x1-$previous_x0 -group -order

  # North edge from west to east: BIST beside the line-buffer SRAMs, clocks and
  # resets in the middle, then the register port and scan. A derivative may
  # give its own spans, in micrometres from the die's west edge.
  set north_spans [dict create \
    bist      [list $west_block_x1 [expr {$die_middle_x - 80}]] \
    clocks    [list [expr {$die_middle_x - 20}] [expr {$die_middle_x + 20}]] \
    registers [list [expr {$die_middle_x + 80}] [expr {$die_middle_x + 480}]] \
    scan      [list [expr {$die_middle_x + 520}] [expr {$die_middle_x + 700}]]]
  if {[info exists north_pin_spans]} {
    set north_spans [dict merge $north_spans $north_pin_spans]
  }
  foreach group {bist clocks registers scan} {
    lassign [dict get $north_spans $group] span_x0 span_x1
    set_io_pin_constraint -pin_names [dict get $pin_names $group] -region top:$span_x0-$span_x1
  }

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

# PIN REPORT
set sides [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1} {
    set side west
  } elseif {$x > $die_width - 1} {
    set side east
  } elseif {$y < 1} {
    set side south
  } else {
    set side north
  }
  dict lappend sides $side [$bterm getName]
}
set pin_report [open $reports/pins.rpt w]
dict for {side names} $sides {
  puts $pin_report [format "%-6s %3d  %s" $side [llength $names] [join [lrange [lsort -dictionary $names] 0 5] " "]]
}
close $pin_report
