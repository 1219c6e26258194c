set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(HANDOFF_DIR)/nr3d.lef

# MASTER
set master [[ord::get_db] findMaster nr3d]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "master [$master getName] class [$master getType] size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}]"
puts "origin [join [$master getOrigin]] symmetry x [$master getSymmetryX] y [$master getSymmetryY] r90 [$master getSymmetryR90]"

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}

# PINS
# Pins are listed in the order the database holds them. Offsets are pin
# centres in um from the die's west edge (north, south) or south edge (west,
# east).
set order 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set box [$mterm getBBox]
  puts "term [incr order] $name [$mterm getIoType] [$mterm getSigType] ports [llength [$mterm getMPins]]"
  set port 0
  foreach mpin [$mterm getMPins] {
    incr port
    foreach geometry [$mpin getGeometry] {
      puts "shape $name $port [[$geometry getTechLayer] getName] [microns $geometry]"
    }
  }
  set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
    lmap geometry [$mpin getGeometry] { [$geometry getTechLayer] getName }
  }]]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set rectangles [llength [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
    puts "supply $name [llength [$mterm getMPins]] ports, $rectangles rectangles on [join $layers]"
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
  if {$side in {north south}} {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts [format "pin %s %s %.3f %s" $name $side $offset [join $layers ,]]
  regsub {(_|\[).*} $name {} prefix
  lappend sides($side) $name
  lappend layers_of($side) {*}$layers
  incr prefixes($side,$prefix)
}
foreach side [lsort [array names sides]] {
  set groups [lmap key [lsort [array names prefixes $side,*]] { format "%s %d" [lindex [split $key ,] 1] $prefixes($key) }]
  puts "side $side: [llength $sides($side)] pins on [lsort -unique $layers_of($side)]; [join $groups {, }]"
}

# OBSTRUCTIONS
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  incr blocked($layer)
  puts "obstruction $layer [microns $obstruction]"
}
puts "obstructions: [join [lmap layer [lsort [array names blocked]] { format "%s %d" $layer $blocked($layer) }] {, }]"
