source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's clock is found by walking back through clock gates and buffers to a port.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
}

set scan_masters [dict values $scan_twins]
set flops [dict create pix_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "flop [$inst getName] is clocked from '$root'"
  }
  set location [$inst getLocation]
  dict lappend flops $root [list [expr {double([lindex $location 0]) / $dbu}] \
    [expr {double([lindex $location 1]) / $dbu}] $inst]
}

# CHAIN ORDER
# Each chain takes a vertical strip with an equal share of the flops. It runs
# down the west half of its strip and back up the east half, in bands that
# turn at their ends, so it starts and ends at the north edge with its ports.
proc serpentine {members direction} {
  set top [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  set banded {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {int(($top - $y) / $::scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $band $along $inst]
  }
  set banded [lsort -real -index 1 $banded]
  set banded [lsort -integer -index 0 -$direction $banded]
  lmap member $banded { lindex $member 2 }
}

proc strip_order {members} {
  set members [lsort -real -index 0 $members]
  set half [expr {[llength $members] / 2}]
  concat [serpentine [lrange $members 0 $half-1] increasing] \
    [serpentine [lrange $members $half end] decreasing]
}

proc split_strips {members count} {
  set members [lsort -real -index 0 $members]
  set total [llength $members]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend strips [strip_order [lrange $members $first $last]]
  }
  return $strips
}

set chains [split_strips [dict get $flops pix_clk] $scan_chains_pix]
lappend chains [strip_order [dict get $flops cfg_clk]]

# A chain never ends on a flop whose output goes straight into another flop's
# data pin, which keeps every synchronizer's first stage off the scan outputs.
proc feeds_flop_data {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $::scan_masters} {
      return 1
    }
  }
  return 0
}

set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [feeds_flop_data [lindex $chain $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "no flop can end a chain"
  }
  concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}]

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, behind buffers or not. The cell that
# drives the port takes the chain's last flop in place of the tie.
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc attach_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver eq "NULL" || [is_tie [$driver getInst]]} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  set port_input [single_input [$driver getInst]]
  set input $port_input
  while {$input ne "NULL"} {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} break
    if {[is_tie [$source getInst]]} {
      $port_input disconnect
      $port_input connect $net
      return
    }
    set input [single_input [$source getInst]]
  }
  error "$name is driven by logic, not by a tie"
}

set scan_out_gate [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable_net [port_net $scan_enable_port]

set scan_report [open $reports/scan_chains.rpt w]
puts $scan_report [format "%-5s %-8s %6s  %s" chain clock length "first and last flop"]
set detail {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
    lappend detail "$chain [$inst getName]"
  }

  # Outside shift every output reads 0 after reset, the scan outputs too, so
  # the last flop reaches its port through an AND gate with the scan enable.
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  attach_scan_out "scan_out\[$chain\]" $gated
  set clock [expr {$chain < $scan_chains_pix ? "pix_clk" : "cfg_clk"}]
  puts $scan_report [format "%-5d %-8s %6d  %s .. %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $scan_report "\nchain flop, in shift order"
puts $scan_report [join $detail \n]
close $scan_report

# The ties and buffers that fed the scan outputs have nothing left to drive.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_tie $inst] && [single_input $inst] eq "NULL"} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# CONSTRAINT CHECKS
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set unconstrained [open $reports/unconstrained.rpt]
set text [string trim [read $unconstrained]]
close $unconstrained
if {$text ne ""} {
  error "unconstrained endpoints, see $reports/unconstrained.rpt"
}
check_macros

# SUPPLY CHECK
# Cells are not on their rows yet, so every supply pin must be on its net,
# and the grid with the SRAMs must be whole.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

save_stage
write_verilog $flow_dir/scan_stitch.v
