source flow/settings.tcl
set clock_tree_built 1
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_report [open $reports/eco_changes.rpt w]

# IDENTIFICATION VALUE
# PART 0x3D4E, WINDOW 3, MAJOR 2, MINOR 2. Every other address reads 0 at
# 0x28 today, so each bit that is 1 here is the read word's bit ORed with the
# decode of 0x28, and the bits that are 0 need no change.
set id_address 0x28
set id_value 0x3D4E0322

# LOOK-UPS
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {length} {
  format %.1f [expr {double($length) / $::dbu}]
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
  return NULL
}

# CELL FUNCTIONS
# A net's function of the eight address bits is a 256-bit truth table, one
# bit for each address. Cells are evaluated from Liberty's function strings.
set full [expr {(1 << 256) - 1}]

proc lib_function {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return [list [get_property $pin name] [get_property $pin function]]
    }
  }
  error "$master_name has no output function"
}

proc evaluate {function values} {
  set expression [string map {! ~ * & + |} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]} expression
  expr "([subst $expression]) & $::full"
}

# ADDRESS DECODE
# Every net whose cone holds only the address ports gets its truth table.
# Two of them whose NOR is exactly the decode of the ID's address are sought,
# as synthesis decodes its neighbour STATUS.
array set table {}
set pending {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[$block findBTerm "reg_addr\[$bit\]"] getNet]
  set value 0
  for {set address 0} {$address < 256} {incr address} {
    if {($address >> $bit) & 1} {
      set value [expr {$value | (1 << $address)}]
    }
  }
  set table([$net getName]) $value
  lappend pending $net
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [loads $net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set values {}
    set output NULL
    set known 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || ![info exists table([$input_net getName])]} {
          set known 0
          break
        }
        dict set values [[$iterm getMTerm] getName] $table([$input_net getName])
      }
    }
    if {!$known || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set output_net [$output getNet]
    if {[info exists table([$output_net getName])]} continue
    lassign [lib_function [$master getName]] pin function
    set table([$output_net getName]) [evaluate $function $values]
    lappend pending $output_net
  }
}

set decode [expr {1 << $id_address}]
array set by_function {}
foreach name [lsort [array names table]] {
  lappend by_function($table($name)) [$block findNet $name]
}
set decode_pair {}
foreach first [lsort [array names by_function]] {
  foreach second [lsort [array names by_function]] {
    if {$first < $second && ($first | $second) == ($full ^ $decode)} {
      lappend decode_pair [list $by_function($first) $by_function($second)]
    }
  }
}
if {![llength $decode_pair]} {
  error "no two address decode nets give address $id_address by a NOR"
}
lassign [lindex $decode_pair 0] first_nets second_nets
puts $eco_report "address nets evaluated: [array size table]"
puts $eco_report "decode inputs: [lmap net $first_nets { $net getName }] and [lmap net $second_nets { $net getName }]"

# READ DATA REGISTER
# The flops keep their register names. Each ID bit of 1 needs its flop's D
# net ORed with the decode.
set targets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_config\.u_cfg_regs\.reg_rdata\\\[([0-9]+)\\\]} [$inst getName] -> bit]} continue
  if {!(($id_value >> $bit) & 1)} continue
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  if {[llength [loads $d_net]] != 1} {
    error "the read word's bit $bit has loads beside its flop"
  }
  dict set targets $bit [list $inst $d_pin $d_net]
}
set ones 0
for {set bit 0} {$bit < 32} {incr bit} {
  incr ones [expr {($id_value >> $bit) & 1}]
}
if {[dict size $targets] != $ones} {
  error "found [dict size $targets] read data flops for $ones ID bits"
}

# A gate can also go ahead of a driver's input that, at 0, holds the
# driver's output at 1 (a NAND input, say), and force that input to 0 at the
# ID's address. Inputs whose net has wire above Metal3 are passed over.
proc forcing_pin {d_net} {
  set source [driver $d_net]
  set master [[$source getInst] getMaster]
  lassign [lib_function [$master getName]] output function
  set inputs [lmap iterm [[$source getInst] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
  }]
  set count [llength $inputs]
  foreach pin $inputs {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
      set name [lindex $inputs $index]
      set pattern 0
      for {set row 0} {$row < (1 << $count)} {incr row} {
        if {(($row >> $index) & 1) && $name ne $pin} {
          set pattern [expr {$pattern | (1 << $row)}]
        }
      }
      dict set values $name $pattern
    }
    set rows [expr {(1 << (1 << $count)) - 1}]
    set iterm [[$source getInst] findITerm $pin]
    if {([evaluate $function $values] & $rows) == $rows && ![upper_wire [$iterm getNet]]} {
      return $iterm
    }
  }
  return NULL
}

# SPARE CLUSTERS
# A cluster serves a bit only with all the gates of its kit free.
array set spare {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} continue
  if {$kind eq "tie"} continue
  set spare($cluster,$kind,$index) $inst
  dict lappend clusters $cluster $inst
}
proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set kit {nor2,0 inv,0 xor2,0 mux2,0 and2,0 nand2,0 nand2,1 nor2,1 a21oi,0}
set centres {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set ready 1
  foreach gate $kit {
    if {![info exists spare($cluster,$gate)] || ![free $spare($cluster,$gate)]} {
      set ready 0
    }
  }
  if {!$ready} continue
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $clusters $cluster] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $clusters $cluster]]
  dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# WIRE ABOVE METAL3
# A net whose wire reaches Metal4 or above keeps its wire, so that those
# masks stay as they are.
set kept_layers {Metal4 Metal5 TopMetal1 TopMetal2}

proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in $::kept_layers} {
      return 1
    }
  }
  return 0
}

# MAPPING
# Forms on the D net: XOR, NAND pair, NOR and inverter, and a select of the
# decode over the read word. The XOR and the select rely on the read word
# being 0 at the ID's address. Forms ahead of the driver's forcing input
# leave the D net alone: an AND with the inverse decode, or a select of the
# cluster's tie-low net. Bits whose D net has wire above Metal3 take the
# latter and are mapped first, each to the nearest cluster with room.
set pairs {}
dict for {bit target} $targets {
  lassign $target inst d_pin d_net
  dict for {cluster centre} $centres {
    lappend pairs [list $bit $cluster [distance [pin_point $d_pin] $centre]]
  }
}
set pairs [lsort -integer -index 2 $pairs]
array set left {}
dict for {cluster centre} $centres {
  set left($cluster) {xor nand nor mux and}
}

proc ahead_ok {d_net} {
  expr {[forcing_pin $d_net] ne "NULL"}
}

proc take_form {cluster forms} {
  foreach form $forms {
    set gate [dict get {xor xor nand nand nor nor mux mux and and mux_ahead mux} $form]
    set index [lsearch -exact $::left($cluster) $gate]
    if {$index >= 0} {
      set ::left($cluster) [lreplace $::left($cluster) $index $index]
      return $form
    }
  }
  return ""
}

set mapping {}
foreach pass {upper rest} {
  foreach pair $pairs {
    lassign $pair bit cluster
    if {[dict exists $mapping $bit]} continue
    set d_net [lindex [dict get $targets $bit] 2]
    set upper [upper_wire $d_net]
    if {$pass eq "upper" && !$upper} continue
    if {$upper} {
      set forms [expr {[ahead_ok $d_net] ? {and mux_ahead} : {}}]
    } else {
      set forms [expr {[ahead_ok $d_net] ? {xor nand nor mux and} : {xor nand nor mux}}]
    }
    set form [take_form $cluster $forms]
    if {$form ne ""} {
      dict set mapping $bit [list $cluster $form]
    }
  }
}
if {[dict size $mapping] != [dict size $targets]} {
  error "the free spare clusters serve [dict size $mapping] of [dict size $targets] bits"
}

# NETLIST EDITS
# A spare's inputs leave their tie nets, and the nets whose pins change are
# rerouted. New nets start with eco2_.
set touched_nets {}
set used_spares {}
set new_nets {}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc take {cluster gate function serves} {
  set inst $::spare($cluster,$gate)
  $inst setDoNotTouch 0
  lappend ::used_spares [list $inst $cluster $function $serves]
  return $inst
}

proc nearest {nets point} {
  set best NULL
  foreach net $nets {
    if {[llength [loads $net]] >= $::max_fanout} continue
    set source [driver $net]
    set here [distance [pin_point $source] $point]
    if {$best eq "NULL" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    error "no decode net has room for another load"
  }
  return $best
}

# Each cluster in use decodes the address for itself, and inverts the decode
# only where a form needs it.
set decode_nets {}
set inverse_nets {}
foreach cluster [lsort -integer -unique [lmap {bit entry} $mapping { lindex $entry 0 }]] {
  set forms [lmap {bit entry} $mapping { expr {[lindex $entry 0] == $cluster ? [lindex $entry 1] : [continue]} }]
  set point [dict get $centres $cluster]
  set hit [new_net "eco2_id_decode_$cluster"]
  set gate [take $cluster nor2,0 "decode of $id_address" [$hit getName]]
  connect $gate A [nearest $first_nets $point]
  connect $gate B [nearest $second_nets $point]
  connect $gate Y $hit
  dict set decode_nets $cluster $hit
  if {"and" in $forms || "nand" in $forms} {
    set miss [new_net "eco2_id_decode_n_$cluster"]
    set gate [take $cluster inv,0 "inverse decode" [$miss getName]]
    connect $gate A $hit
    connect $gate Y $miss
    dict set inverse_nets $cluster $miss
  }
}

dict for {bit entry} $mapping {
  lassign $entry cluster form
  lassign [dict get $targets $bit] flop d_pin d_net
  set hit [dict get $decode_nets $cluster]
  set word [new_net "eco2_reg_rdata_${bit}_d"]
  set serves "reg_rdata\[$bit\]"
  switch $form {
    xor {
      set gate [take $cluster xor2,0 "read word XOR decode" $serves]
      connect $gate A $d_net
      connect $gate B $hit
      connect $gate X $word
      connect $flop D $word
    }
    mux {
      set gate [take $cluster mux2,0 "decode selects itself over the read word" $serves]
      connect $gate A0 $d_net
      connect $gate A1 $hit
      connect $gate S $hit
      connect $gate X $word
      connect $flop D $word
    }
    nand {
      set inverse [new_net "eco2_reg_rdata_${bit}_n"]
      set gate [take $cluster nand2,0 "read word inverted" $serves]
      connect $gate A $d_net
      connect $gate B $d_net
      connect $gate Y $inverse
      set gate [take $cluster nand2,1 "NAND with inverse decode" $serves]
      connect $gate A $inverse
      connect $gate B [dict get $inverse_nets $cluster]
      connect $gate Y $word
      connect $flop D $word
    }
    nor {
      set inverse [new_net "eco2_reg_rdata_${bit}_n"]
      set gate [take $cluster nor2,1 "NOR of read word and decode" $serves]
      connect $gate A $d_net
      connect $gate B $hit
      connect $gate Y $inverse
      set gate [take $cluster a21oi,0 "inverter, inputs joined" $serves]
      foreach pin {A1 A2 B1} {
        connect $gate $pin $inverse
      }
      connect $gate Y $word
      connect $flop D $word
    }
    and {
      set pin [forcing_pin $d_net]
      set gate [take $cluster and2,0 "AND with inverse decode ahead of [[$pin getInst] getName]/[[$pin getMTerm] getName]" $serves]
      connect $gate A [$pin getNet]
      connect $gate B [dict get $inverse_nets $cluster]
      connect $gate X $word
      connect [$pin getInst] [[$pin getMTerm] getName] $word
    }
    mux_ahead {
      set pin [forcing_pin $d_net]
      set gate [take $cluster mux2,0 "tie-low selected by decode ahead of [[$pin getInst] getName]/[[$pin getMTerm] getName]" $serves]
      set low [[$gate findITerm A1] getNet]
      if {$low eq "NULL" || ![string match spare_*_low_* [$low getName]]} {
        error "[$gate getName]/A1 is not on a tie-low net"
      }
      connect $gate A0 [$pin getNet]
      connect $gate S $hit
      connect $gate X $word
      connect [$pin getInst] [[$pin getMTerm] getName] $word
    }
  }
  puts $eco_report [format "bit %2d  cluster %2d  %-4s  %s um from the cluster" $bit $cluster $form \
    [microns [distance [pin_point $d_pin] [dict get $centres $cluster]]]]
}

# TIE NETS
# A tie net keeps its tie cell as driver even with no load left, as the
# unused spares keep their open outputs, so that no cell loses its
# connections.
set touched_nets [lsort -unique $touched_nets]
set emptied {}
foreach net $touched_nets {
  if {[string match spare_*_low_* [$net getName]] && ![llength [loads $net]]} {
    lappend emptied [$net getName]
  }
}
foreach entry $used_spares {
  [lindex $entry 0] setDoNotTouch 1
}

# SPARES USED
# With the longest distance from each spare to a pin on its nets.
foreach entry $used_spares {
  lassign $entry inst cluster function serves
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set far [expr {max($far, [distance [pin_point $other] [pin_point $iterm]])}]
    }
  }
  puts $eco_report [format "spare %-22s %-16s cluster %2d  %-60s %-14s farthest pin %s um" [$inst getName] \
    [[$inst getMaster] getName] $cluster $function $serves [microns $far]]
}
puts $eco_report "spares used: [llength $used_spares], tie nets left without loads: [join $emptied {, }]"

# SPARES LEFT
foreach cluster [lsort -integer [dict keys $clusters]] {
  set kinds {}
  foreach inst [dict get $clusters $cluster] {
    if {[free $inst]} {
      regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
      dict incr kinds $kind
    }
  }
  puts $eco_report "cluster $cluster left: [join [lmap {kind count} $kinds { list $count $kind }] {, }]"
}

# ROUTING
# Only the nets whose pins changed lose their wires. They are held to Metal2
# and Metal3, so that the masks above stay as they are.
set rerouted 0
foreach net $touched_nets {
  if {[upper_wire $net]} {
    error "[$net getName] has wire above Metal3"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts $eco_report "net   [$net getName]"
}
puts $eco_report "nets rerouted: $rerouted"
close $eco_report

set lists [open $reports/new_nets.txt w]
foreach net $new_nets {
  puts $lists [$net getName]
}
close $lists
set lists [open $reports/changed.txt w]
foreach entry $used_spares {
  puts $lists "cell [[lindex $entry 0] getName]"
}
foreach net $touched_nets {
  puts $lists "net [$net getName]"
}
close $lists

dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
source $::env(ECO_LAYER_HOOK)
keep_to_layers $touched_nets Metal2-Metal3
global_route -start_incremental
global_route -end_incremental

# The detailed router may shift a neighbour's wire to make way, and lift it
# above Metal3. Every other routed net is held as it is for the route.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $touched_nets || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] ne "ROUTED"} {
    error "[$net getName] has [$net getWireType] wire"
  }
  $net setWireType FIXED
  lappend held $net
}
detailed_route -output_drc $reports/drc.rpt -verbose 1
foreach net $held {
  $net setWireType ROUTED
}
puts "nets held for the route: [llength $held]"
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose -report_file_name $reports/placement.rpt

# The finishing stage reads the constraints again and gives the timing.
save_stage
