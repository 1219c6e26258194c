source flow/settings.tcl
set clock_tree_built 1
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_report [open $reports/eco_changes.rpt w]

# Clock arrivals for the choice of a leaf, from the routed wires' estimate
estimate_parasitics -placement
set leaf_reach [expr {300 * $dbu}]

# LOOK-UPS
# Every object is found by name, and a name that is missing stops the stage.
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    return NULL
  }
  error "[$net getName] has no driver"
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Of the nets given, the nearest to a point that can take more loads under
# the fanout limit.
proc nearest_with_room {nets point {needed 1}} {
  set best NULL
  set best_distance 0
  foreach net [lsort -unique $nets] {
    if {[llength [loads $net]] + $needed > $::max_fanout} continue
    set source [driver $net]
    set here [distance [expr {$source eq "NULL" ? [centroid [loads $net]] : [pin_point $source]}] $point]
    if {$best eq "NULL" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    error "no net of [llength $nets] has room for $needed more loads"
  }
  return $best
}

# NETLIST EDITS
# Nets whose pins change are rerouted. Cells and nets that the stage creates
# start with eco1_.
set touched_nets {}
set new_cells {}

proc touch {net} {
  lappend ::touched_nets $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# The cell is created unplaced. place_cells puts it in free sites later.
proc new_cell {master_name name target} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  lappend ::new_cells [list $inst $target]
  return $inst
}

# New flop beside its twin: same master, clock tree, reset and scan enable,
# and the next link of the twin's scan chain.
proc new_flop {name twin_name d_net clock_net reset_nets} {
  set twin [inst_named $twin_name]
  set point [pin_point [$twin findITerm CLK]]
  set flop [new_cell [[$twin getMaster] getName] $name $point]
  set q_net [new_net [lindex [split $name $] 0]]
  connect $flop Q $q_net
  connect $flop D $d_net
  connect $flop CLK $clock_net
  connect $flop RESET_B [nearest_with_room $reset_nets $point]
  connect $flop SCE [nearest_with_room $::scan_enable_nets $point]

  set twin_q [pin_net $twin Q]
  set next {}
  foreach iterm [loads $twin_q] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "$twin_name does not feed exactly one scan input"
  }
  set next_inst [[lindex $next 0] getInst]
  connect $flop SCD $twin_q
  connect $next_inst SCD $q_net
  puts $::eco_report [format "flop  %-48s after %s, before %s" $name $twin_name [$next_inst getName]]
  lappend ::scan_links [list $twin_name $name [$next_inst getName]]
  return $flop
}

# CLOCK LEAVES
# A leaf net carries the name of its tree's root net. A new flop joins a leaf
# of its twin's gated clock where one has room under the fanout limit.
# Otherwise it joins a leaf of the free clock above the gate and loads only
# when the gate would open, through a select on its data input.
proc leaves_of {root_name} {
  set nets {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> root] && $root eq $root_name} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "no clock leaf under $root_name"
  }
  return $nets
}

proc has_room {nets} {
  foreach net $nets {
    if {[llength [loads $net]] < $::max_fanout} {
      return 1
    }
  }
  return 0
}

proc clock_gate_of {twin_name} {
  set net [pin_net [inst_named $twin_name] CLK]
  while 1 {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      error "$twin_name is clocked through $master [$inst getName], not a clock gate"
    }
    set net [pin_net $inst A]
  }
}

proc leaf_root {net} {
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
    error "[$net getName] is not a clock tree leaf"
  }
  return $root
}

# Returns the clock net, and the clock gate whose enable the flop must copy,
# or NULL where the flop stays behind the gate.
proc clock_choice {twin_name point} {
  set gated [leaves_of [leaf_root [pin_net [inst_named $twin_name] CLK]]]
  if {[has_room $gated]} {
    return [list [nearest_with_room $gated $point] NULL]
  }
  set gate [clock_gate_of $twin_name]
  set free [leaves_of [leaf_root [pin_net $gate CLK]]]
  puts $::eco_report "clock leaves of [[pin_net $gate GCLK] getName] are full: [$gate getName] gives the enable"
  return [list [latest_leaf $free $point [sta_pin [inst_named $twin_name] CLK]] $gate]
}

proc sta_pin {inst pin} {
  get_pins "[string map {\\ {}} [$inst getName]]/$pin"
}

# A free leaf is reached earlier than the gated ones. Of the leaves with room
# within reach of the flop, the one whose sinks are clocked nearest to the
# twin's arrival keeps the skew down.
proc latest_leaf {nets point twin_pin} {
  set twin_arrival [get_property $twin_pin arrival_max_rise]
  set best NULL
  set best_gap 0
  foreach net $nets {
    if {[llength [loads $net]] >= $::max_fanout} continue
    if {[distance [pin_point [driver $net]] $point] > $::leaf_reach} continue
    set sink [lindex [loads $net] 0]
    set gap [expr {abs([get_property [sta_pin [$sink getInst] [[$sink getMTerm] getName]] arrival_max_rise] - $twin_arrival)}]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    return [nearest_with_room $nets $point]
  }
  puts $::eco_report [format "free leaf %s, %.3f ns from the twin's arrival" [$best getName] $best_gap]
  return $best
}

# NET of the clock gate's enable, test enable included, as the gate opens.
proc gate_enable {gate name point} {
  set enable [new_net $name]
  set either [new_cell sg13g2_or2_1 "${name}_or" $point]
  connect $either A [nearest_with_room [list [pin_net $gate GATE]] $point]
  connect $either B [nearest_with_room [same_root_nets [$gate getName] SCE] $point]
  connect $either X $enable
  return $enable
}

# The first net above a net that no buffer drives: nets of one root carry
# the same signal.
proc buffer_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

# Every net of the buffer tree of a flop pin's net, found through the same
# pin of the other flops.
proc same_root_nets {inst_name pin} {
  set root [buffer_root [pin_net [inst_named $inst_name] $pin]]
  set nets {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[buffer_root [$iterm getNet]] eq $root} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc tie_high_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      lappend nets [pin_net $inst L_HI]
    }
  }
  return $nets
}

# Scan enable nets are taken from the scan flops alone, since the SCE pin of
# a clock gate carries the test enable.
set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    lappend scan_enable_nets $net
  }
}
set scan_enable_nets [lsort -unique $scan_enable_nets]

set scan_links {}

# REGISTER FILE: CTRL.BYPASS
# The write select of TEMPORAL_EN decodes address 0x00 exactly, and the
# same select gates the read-back into bit 1.
set regs_twin {u_config.u_cfg_regs.registers\[143\]$_DFFE_PP0P_}
set regs_name {u_config.u_cfg_regs.registers\[144\]$_DFFE_PP0P_}
set twin_select [[driver [pin_net [inst_named $regs_twin] D]] getInst]
if {[[$twin_select getMaster] getName] ne "sg13g2_mux2_1"} {
  error "the D input of $regs_twin is not driven by a select"
}
set ctrl_select [nearest_with_room [list [pin_net $twin_select S]] {0 0} 2]

set wdata_buffers [loads [[$block findBTerm {reg_wdata[1]}] getNet]]
if {[llength $wdata_buffers] != 1} {
  error "reg_wdata\[1\] does not feed exactly one input buffer"
}
set wdata_net [nearest_with_room [list [pin_net [[lindex $wdata_buffers 0] getInst] X]] {0 0}]
set point [pin_point [$twin_select findITerm X]]
lassign [clock_choice $regs_twin $point] regs_clock regs_gate
set write_d [new_net eco1_registers_bypass_d]
set write_select [new_cell sg13g2_mux2_1 eco1_registers_bypass_select $point]
connect $write_select X $write_d
connect $write_select A1 $wdata_net
if {$regs_gate eq "NULL"} {
  connect $write_select S $ctrl_select
} else {
  set write_enable [new_net eco1_registers_write_enable]
  set write_gate [new_cell sg13g2_and2_1 eco1_registers_bypass_write $point]
  connect $write_gate A [gate_enable $regs_gate eco1_registers_enable $point]
  connect $write_gate B $ctrl_select
  connect $write_gate X $write_enable
  connect $write_select S $write_enable
}
set registers_bypass [new_flop $regs_name $regs_twin $write_d $regs_clock [same_root_nets $regs_twin RESET_B]]
connect $write_select A0 [pin_net $registers_bypass Q]

set readback_flop [inst_named {u_config.u_cfg_regs.reg_rdata\[1\]$_DFF_PP0_}]
set readback_old [pin_net $readback_flop D]
set readback_d [new_net eco1_reg_rdata_1_d]
set readback [new_cell sg13g2_a21o_1 eco1_reg_rdata_1_bypass [pin_point [$readback_flop findITerm D]]]
connect $readback A1 $ctrl_select
connect $readback A2 [pin_net $registers_bypass Q]
connect $readback B1 $readback_old
connect $readback X $readback_d
connect $readback_flop D $readback_d

# COMMIT BANK
# Bank bits with a reset value of 0 load register AND NOT load_reset. The
# inverted load_reset is taken from the gate of the TEMPORAL_EN bit or one of
# its copies.
set bank_twin {u_config.u_cfg_regs.bank\[143\]$_DFF_P_}
set bank_name {u_config.u_cfg_regs.bank\[144\]$_DFF_P_}
set bank_gate [[driver [pin_net [inst_named $bank_twin] D]] getInst]
if {[[$bank_gate getMaster] getName] ne "sg13g2_and2_1"} {
  error "the D input of $bank_twin is not driven by an AND gate"
}
set load_enable [pin_net $bank_gate A]
set point [pin_point [$bank_gate findITerm X]]
lassign [clock_choice $bank_twin $point] bank_clock bank_clock_gate
if {$bank_clock_gate ne "NULL"} {
  error "the bank flop needs a leaf of the bank clock"
}
set bank_d [new_net eco1_bank_bypass_d]
set bank_load [new_cell sg13g2_and2_1 eco1_bank_bypass_load $point]
connect $bank_load A [nearest_with_room [list $load_enable] $point]
connect $bank_load B [pin_net $registers_bypass Q]
connect $bank_load X $bank_d
set bank_bypass [new_flop $bank_name $bank_twin $bank_d $bank_clock [tie_high_nets]]

# ACTIVE SET
set params_twin {u_config.u_param_sync.params\[143\]$_DFF_PP0_}
set params_name {u_config.u_param_sync.params\[144\]$_DFF_PP0_}
set point [pin_point [[inst_named $params_twin] findITerm D]]
lassign [clock_choice $params_twin $point] params_clock params_gate
if {$params_gate eq "NULL"} {
  set params_d [pin_net $bank_bypass Q]
} else {
  set params_d [new_net eco1_params_bypass_d]
  set copy_select [new_cell sg13g2_mux2_1 eco1_params_bypass_copy $point]
  connect $copy_select S [gate_enable $params_gate eco1_params_enable $point]
  connect $copy_select A1 [pin_net $bank_bypass Q]
  connect $copy_select X $params_d
}
set params_bypass [new_flop $params_name $params_twin $params_d $params_clock [same_root_nets $params_twin RESET_B]]
if {$params_gate ne "NULL"} {
  connect $copy_select A0 [pin_net $params_bypass Q]
}
set bypass_net [pin_net $params_bypass Q]

# PIPELINE GATES
# Each gate is NOR(bypass, NOT value), which passes the value with bypass
# at 0 and gives 0 with bypass at 1. Its bypass input is joined to a buffer
# later.
set bypass_gates {}

proc bypass_gate {name value_net target} {
  set gate [new_cell sg13g2_nor2b_1 $name $target]
  connect $gate B_N $value_net
  lappend ::bypass_gates $gate
  return $gate
}

# Spatial weight copy
set spatial_count 0
foreach inst [$block getInsts] {
  if {![string match {u_filter.spatial\\\[*\\\]$*} [$inst getName]]} continue
  set d_pin [$inst findITerm D]
  set gate_out [new_net "eco1_spatial_d_$spatial_count"]
  set gate [bypass_gate "eco1_spatial_bypass_$spatial_count" [$d_pin getNet] [pin_point $d_pin]]
  connect $gate Y $gate_out
  connect $inst D $gate_out
  incr spatial_count
}
puts $eco_report "spatial weight bits gated: $spatial_count"

# Gain into the sharpening multiplier
# Every load of a gain bit but the scan chain and the scan output gate moves
# behind the gate.
set gain_count 0
for {set bit 52} {$bit <= 59} {incr bit} {
  set gain_net [net_named "u_config.u_param_sync.params\\\[$bit\\\]"]
  set moved {}
  foreach iterm [loads $gain_net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} continue
    lappend moved $iterm
  }
  if {![llength $moved]} {
    error "gain bit $bit has no functional load"
  }
  set gate_out [new_net "eco1_gain_$gain_count"]
  set gate [bypass_gate "eco1_gain_bypass_$gain_count" $gain_net [centroid $moved]]
  connect $gate Y $gate_out
  foreach iterm $moved {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gate_out
  }
  incr gain_count
}
puts $eco_report "gain bits gated: $gain_count"

# Blend flag at the copy stage
set blend_flop [inst_named {u_filter.previous_line\[0\].temporal$_DFF_P_}]
set blend_d [new_net eco1_blend_flag_d]
set gate [bypass_gate eco1_blend_bypass [pin_net $blend_flop D] [pin_point [$blend_flop findITerm D]]]
connect $gate Y $blend_d
connect $blend_flop D $blend_d

# PLACEMENT
# Free sites are those under fill cells, outside the SRAM pin bands. Each new
# cell takes the free span nearest to its target, and the rest of the fill
# it displaces is replaced by smaller fill.
set fill_widths {}
foreach name [lsort -decreasing $filler_cells] {
  set master [$db findMaster $name]
  lappend fill_widths [list [$master getWidth] $master]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set fill_names [lmap entry $fill_widths { [lindex $entry 1] getName }]

set bands {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set fills {}
array set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_orient($y) [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_names} continue
  lassign [$inst getLocation] x y
  lappend fills($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
foreach y [array names fills] {
  set fills($y) [lsort -integer -index 0 $fills($y)]
}

proc in_band {x0 y x1} {
  foreach band $::bands {
    lassign $band bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y + $::row_height > $by0 && $y < $by1} {
      return 1
    }
  }
  return 0
}

# Runs of abutting fill in one row, as {start end}
proc fill_runs {y} {
  set runs {}
  set start -1
  set end -1
  foreach entry $::fills($y) {
    lassign $entry x0 x1
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} {
        lappend runs [list $start $end]
      }
      set start $x0
      set end $x1
    }
  }
  if {$start >= 0} {
    lappend runs [list $start $end]
  }
  return $runs
}

proc free_span {width target} {
  lassign $target tx ty
  set best {}
  set best_cost 0
  set rows [lsort -integer -index 1 [lmap y [array names ::fills] { list $y [expr {abs($y + $::row_height / 2 - $ty)}] }]]
  foreach entry $rows {
    lassign $entry y dy
    if {$best ne "" && $dy >= $best_cost} continue
    foreach run [fill_runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {$tx - $width / 2}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
      if {[in_band $x $y [expr {$x + $width}]]} continue
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free span of $width for a cell near $target"
  }
  return $best
}

set fill_count 0
set fills_removed 0

proc refill {y x0 x1} {
  while {$x0 < $x1} {
    foreach entry $::fill_widths {
      lassign $entry width master
      if {$width <= $x1 - $x0} break
    }
    set inst [odb::dbInst_create $::block $master "eco1_fill_$::fill_count"]
    incr ::fill_count
    $inst setOrient $::row_orient($y)
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$::block findNet VDD]
    [$inst findITerm VSS] connect [$::block findNet VSS]
    lappend ::fills($y) [list $x0 [expr {$x0 + $width}] $inst]
    set x0 [expr {$x0 + $width}]
  }
}

proc place_cell {inst target} {
  set width [[$inst getMaster] getWidth]
  lassign [free_span $width $target] x y
  set kept {}
  set freed_start $x
  set freed_end [expr {$x + $width}]
  foreach entry $::fills($y) {
    lassign $entry x0 x1 fill
    if {$x1 > $x && $x0 < $x + $width} {
      set freed_start [expr {min($freed_start, $x0)}]
      set freed_end [expr {max($freed_end, $x1)}]
      odb::dbInst_destroy $fill
      incr ::fills_removed
    } else {
      lappend kept $entry
    }
  }
  set ::fills($y) $kept
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  refill $y $freed_start $x
  refill $y [expr {$x + $width}] $freed_end
  set ::fills($y) [lsort -integer -index 0 $::fills($y)]
  puts $::eco_report [format "cell  %-48s %-16s at (%.2f, %.2f) um, target (%.2f, %.2f)" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
    [expr {double([lindex $target 0]) / $::dbu}] [expr {double([lindex $target 1]) / $::dbu}]]
}

foreach entry $new_cells {
  lassign $entry inst target
  place_cell $inst $target
}
set new_cells {}

# BYPASS DISTRIBUTION
# The gates are grouped by place, eight at most to a buffer, and each buffer
# sits at the middle of its group. A strong buffer beside the flop drives the
# long wire to the group buffers, since the flop alone would take 0.7 ns
# into the sharpening multiplier's path.
set trunk_net [new_net eco1_bypass_trunk]
set trunk [new_cell sg13g2_buf_8 eco1_bypass_trunk_buffer [pin_point [$params_bypass findITerm Q]]]
connect $trunk A $bypass_net
connect $trunk X $trunk_net
set waiting [lsort -real -index 1 [lmap gate $bypass_gates { list $gate [lindex [pin_point [$gate findITerm A]] 0] }]]
set group_count 0
while {[llength $waiting]} {
  set seed [lindex $waiting 0 0]
  set seed_point [pin_point [$seed findITerm A]]
  set ranked [lsort -integer -index 1 [lmap entry $waiting {
    list [lindex $entry 0] [distance $seed_point [pin_point [[lindex $entry 0] findITerm A]]]
  }]]
  set group [lmap entry [lrange $ranked 0 [expr {$max_fanout - 1}]] { lindex $entry 0 }]
  set waiting [lmap entry $waiting { expr {[lindex $entry 0] in $group ? [continue] : $entry} }]

  set group_net [new_net "eco1_bypass_$group_count"]
  set buffer [new_cell sg13g2_buf_2 "eco1_bypass_buffer_$group_count" \
    [centroid [lmap gate $group { $gate findITerm A }]]]
  connect $buffer A $trunk_net
  connect $buffer X $group_net
  foreach gate $group {
    connect $gate A $group_net
  }
  incr group_count
}
foreach entry $new_cells {
  lassign $entry inst target
  place_cell $inst $target
}
puts $eco_report "bypass buffers: $group_count, fill removed: $fills_removed, fill added: $fill_count"

# ROUTING
# Only the nets whose pins changed lose their wires. Incremental global
# routing gives them new guides, and the detailed router routes them.
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach net $touched_nets {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts $eco_report "net   [$net getName]"
}
puts $eco_report "nets rerouted: $rerouted"
close $eco_report

dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose -report_file_name $reports/placement.rpt

# SCAN REPORT
# The release's chain report with the new flops linked in.
set scan_in [open $::env(ECO_SCAN_REPORT_IN) r]
set lines [split [string trimright [read $scan_in] \n] \n]
close $scan_in
set header_end [lsearch -exact $lines "chain flop, in shift order"]
set order [lrange $lines [expr {$header_end + 1}] end]
foreach link $scan_links {
  lassign $link twin flop next
  set index -1
  for {set line 0} {$line < [llength $order]} {incr line} {
    if {[lindex [split [lindex $order $line] " "] 1] eq $twin} {
      set index $line
      break
    }
  }
  if {$index < 0} {
    error "$twin is not in the scan report"
  }
  set chain [lindex [split [lindex $order $index] " "] 0]
  set order [linsert $order [expr {$index + 1}] "$chain $flop"]
}
set scan_out [open $reports/scan_chains.rpt w]
puts $scan_out [format "%-5s %-8s %6s  %s" chain clock length "first and last flop"]
foreach line [lrange $lines 1 [expr {$header_end - 1}]] {
  if {![regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain clock]} continue
  set members [lmap entry $order { expr {[lindex [split $entry " "] 0] == $chain ? [lindex [split $entry " "] 1] : [continue]} }]
  puts $scan_out [format "%-5s %-8s %6d  %s .. %s" $chain $clock [llength $members] [lindex $members 0] [lindex $members end]]
}
puts $scan_out ""
puts $scan_out "chain flop, in shift order"
foreach entry $order {
  puts $scan_out $entry
}
close $scan_out

# The stage read the constraints before the new cells existed, so the
# finishing stage, which reads them again, gives the timing.
save_stage
