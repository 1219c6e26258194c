set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set handoff $::env(HANDOFF_DIR)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $handoff/nr3d.lef
read_verilog $::env(READBACK_DIR)/chip.v
link_design chip

# FLOORPLAN
initialize_floorplan -die_area {0 0 2700 1600} -core_area {20 20 2680 1580} -site CoreSite
make_tracks
# On the track grid of both routing directions (0.48 and 0.42 um)
place_inst -name u_block -location {201.6 201.6} -status FIRM
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set dbu [$block getDbUnitsPerMicron]
puts "master [$master getName] class [$master getType] size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}]"

# PIN SIDES
set width [$master getWidth]
set height [$master getHeight]
array set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set box [$mterm getBBox]
  set layers [lsort -unique [lmap mpin [$mterm getMPins] { lmap geometry [$mpin getGeometry] { [$geometry getTechLayer] getName } }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "supply $name [llength [$mterm getMPins]] ports on [join [lsort -unique [concat {*}$layers]]]"
    continue
  }
  if {[$box yMax] == $height} {
    set side north
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } else {
    set side inside
  }
  regsub {(_|\[).*} $name {} prefix
  lappend sides($side) $name
  lappend layers_of($side) {*}[concat {*}$layers]
  incr prefixes($side,$prefix)
}
foreach side [lsort [array names sides]] {
  set groups [lmap key [lsort [array names prefixes $side,*]] { format "%s %d" [lindex [split $key ,] 1] $prefixes($key) }]
  puts "side $side: [llength $sides($side)] pins on [lsort -unique $layers_of($side)]; [join $groups {, }]"
}
set east [lsort [lmap name $sides(east) { expr {[[[$master findMTerm $name] getBBox] yMin] / double($dbu)} }]]
puts "east pins from y [tcl::mathfunc::min {*}$east] to [tcl::mathfunc::max {*}$east] of [expr {$height / double($dbu)}]"

# SUPPLY
# The chip's TopMetal2 straps across the block, joined to its TopMetal1 pins.
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer TopMetal2 -width 10 -pitch 300 -offset 150 -starts_with POWER
define_pdn_grid -name block -macro -instances u_block
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      }
    }
  }
  puts "$net: $vias via stacks from TopMetal2"
}

# SIGNALS
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $::env(READBACK_DIR)/route_drc.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "signal nets without wires: $unrouted"
