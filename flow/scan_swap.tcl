source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

# SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its connections and fence group, and its scan enable joins the port.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr swapped $plain
}

set swap_report [open $reports/scan_swap.rpt w]
dict for {plain count} $swapped {
  puts $swap_report [format "%-18s -> %-18s %6d" $plain [dict get $scan_twins $plain] $count]
}
close $swap_report

save_stage
