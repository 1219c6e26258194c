set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
set spare_masters {}
foreach {name count} $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name does not exist"
  }
  lappend spare_masters $master $count
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
  error "spare tie cell $spare_tie_cell does not exist"
}

# KEEP-OUTS
# SRAMs, their halos (the placement blockages) and their pin bands (the
# fences).
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs "SRAM [$inst getName]" [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  lappend keep_outs [expr {$owner eq "NULL" ? "blockage" : "halo of [$owner getName]"}] [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs "fence [$region getName]" $box
  }
}

foreach {x y} $spare_clusters {
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach {what box} $keep_outs {
    if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
      error "spare cluster at ($x, $y) falls in the $what"
    }
  }
}

# TAKEN SITES
# Spares go in once the block's cells are legal, each on the free sites
# nearest its cluster's point, so that no cell of the block moves for them.
set core_y0 [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [expr {([$box yMin] - $core_y0) / $row_height}] \
    [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

set taken {}
proc take_box {box} {
  set first [expr {int(floor(double([$box yMin] - $::core_y0) / $::row_height))}]
  set last [expr {int(ceil(double([$box yMax] - $::core_y0) / $::row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::taken $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    take_box [$inst getBBox]
  }
}
foreach {what box} $keep_outs {
  take_box $box
}

# Free stretches of the rows within reach of a point, each with its row,
# start, end, orientation and site width.
set reach_x [expr {round(200 * $dbu)}]
set reach_rows 12
proc free_stretches {point_x point_y} {
  set stretches {}
  set center [expr {($point_y - $::core_y0) / $::row_height}]
  for {set index [expr {$center - $::reach_rows}]} {$index <= $center + $::reach_rows} {incr index} {
    if {![dict exists $::row_segments $index]} continue
    set used [expr {[dict exists $::taken $index] ? [lsort -integer -index 0 [dict get $::taken $index]] : {}}]
    foreach segment [dict get $::row_segments $index] {
      lassign $segment row_x0 row_x1 orient site_width
      set start [expr {max($row_x0, $point_x - $::reach_x)}]
      set end [expr {min($row_x1, $point_x + $::reach_x)}]
      foreach span $used {
        lassign $span used_x0 used_x1
        if {$used_x1 <= $start} continue
        if {$used_x0 >= $end} break
        if {$used_x0 > $start} {
          lappend stretches [list $index $start $used_x0 $row_x0 $orient $site_width]
        }
        set start [expr {max($start, $used_x1)}]
      }
      if {$end > $start} {
        lappend stretches [list $index $start $end $row_x0 $orient $site_width]
      }
    }
  }
  return $stretches
}

# CLUSTERS
# Each cell takes the free place nearest the point, on the site grid.
proc place_spare {name master point_x point_y} {
  set width [$master getWidth]
  set best {}
  foreach stretch [free_stretches $point_x $point_y] {
    lassign $stretch index start end row_x0 orient site_width
    set first [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$row_x0 + (($end - $width - $row_x0) / $site_width) * $site_width}]
    if {$last < $first} continue
    set wanted [expr {$row_x0 + round(($point_x - $width / 2.0 - $row_x0) / $site_width) * $site_width}]
    set place_x [expr {min(max($wanted, $first), $last)}]
    set place_y [expr {$::core_y0 + $index * $::row_height}]
    set cost [expr {abs($place_x + $width / 2 - $point_x) + abs($place_y + $::row_height / 2 - $point_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $place_x $place_y $orient]
    }
  }
  if {$best eq ""} {
    error "spare $name finds no free site near ([expr {$point_x / $::dbu}], [expr {$point_y / $::dbu}])"
  }
  lassign $best cost index place_x place_y orient

  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  dict lappend ::taken $index [list $place_x [expr {$place_x + $width}]]
  lappend ::spare_names $name
  return $inst
}

# A tie cell drives at most the fanout limit of 8 spare inputs, so a cluster
# of 20 inputs has three.
set tie_loads 8
set spare_names {}
set spare_nets {}
set spare_kinds {}
set ties 0
set cluster 0
foreach {x y} $spare_clusters {
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set tie_net NULL
  set loads $tie_loads
  set tie 0
  foreach {master count} $spare_masters {
    regsub {^sg13g2_(.*)_[0-9]+$} [$master getName] {\1} kind
    for {set n 0} {$n < $count} {incr n} {
      set inst [place_spare "spare_${cluster}_${kind}_$n" $master $point_x $point_y]
      dict incr spare_kinds $kind
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$loads == $tie_loads} {
          set tie_net [odb::dbNet_create $block "spare_${cluster}_low_$tie"]
          lappend spare_nets "spare_${cluster}_low_$tie"
          set tie_inst [place_spare "spare_${cluster}_tie_$tie" $tie_master $point_x $point_y]
          foreach tie_iterm [$tie_inst getITerms] {
            if {[$tie_iterm isOutputSignal]} {
              $tie_iterm connect $tie_net
            }
          }
          incr tie
          incr ties
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
    }
  }
  incr cluster
}

# SUPPLIES AND PROTECTION
# The repairs and buffer removal must leave every spare and tie net as it is,
# and a dont_touch instance takes no new connection, so the supplies go first.
global_connect
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $spare_nets]

set counts [join [lmap {kind count} $spare_kinds { list $kind $count }] ", "]
puts "spares: $cluster clusters, [tcl::mathop::+ {*}[dict values $spare_kinds]] gates ($counts), $ties ties"
