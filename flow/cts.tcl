source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# SRAM CLOCK PINS
# The tree builder clocks the SRAMs about 0.3 ns ahead of the registers, and
# the SRAM's setup on its enables pays for that. Their clock pins leave the
# clock while the tree is built. Each SRAM then gets a chain of buffers from
# the free clock at the input of its pin registers' clock gate, as deep as
# the way from there to those registers, so that its edges come close to
# theirs. Where that way holds inverters, the chain copies it cell by cell,
# with a buffer in place of the clock gate, so that the SRAM keeps the
# registers' polarity.
set sram_clock_pins {A_CLK A_BIST_CLK}
foreach inst $srams {
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
}

# CLOCK TREES
# IHP's fanout limit of 8 binds the clock nets too, and the bound on skew
# keeps the tree from trading balance for slack at the port registers.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

proc clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}

foreach inst $srams {
  set name [$inst getName]
  set leaves {}
  foreach member [[$block findGroup "band_$name"] getInsts] {
    set clock [$member findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict incr leaves [[$clock getNet] getName]
    }
  }
  set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set leaf_buffer [[$net getFirstOutput] getInst]

  # Walk up to the root and keep the input of the last clock gate met.
  set depth 0
  set free [[clock_input $leaf_buffer] getNet]
  set free_depth 1
  set path {}
  while {[$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    lappend path $cell
    set net [[clock_input $cell] getNet]
    incr depth
    if {[$cell findITerm GCLK] ne "NULL"} {
      set free $net
      set free_depth $depth
    }
  }

  # A net already at the fanout limit hands the chain one level up.
  while {[llength [$free getITerms]] > $max_fanout && [$free getFirstOutput] ne "NULL"} {
    set free [[clock_input [[$free getFirstOutput] getInst]] getNet]
    incr free_depth
  }

  set index [lsearch $srams $inst]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set x [$pin_box xMin]
  set y [expr {[$inst getOrient] eq "R0" ? [$pin_box yMin] - 4000 : [$pin_box yMax] + 1000}]
  set step [expr {[$inst getOrient] eq "R0" ? -4000 : 4000}]
  # Masters of the chain from the free clock down
  set masters [lrepeat $free_depth [$leaf_buffer getMaster]]
  set stages [lreverse [lrange $path 0 [expr {$free_depth - 1}]]]
  if {[lsearch -glob [lmap cell $stages { [$cell getMaster] getName }] sg13g2_inv_*] >= 0} {
    set masters {}
    foreach cell $stages {
      if {[$cell findITerm GCLK] ne "NULL"} {
        lappend masters [[ord::get_db] findMaster sg13g2_buf_4]
      } else {
        lappend masters [$cell getMaster]
      }
    }
  }

  set previous $free
  for {set stage 0} {$stage < $free_depth} {incr stage} {
    set buffer [odb::dbInst_create $block [lindex $masters $stage] "clkbuf_sram_${index}_$stage"]
    set net [odb::dbNet_create $block "clknet_sram_${index}_$stage"]
    $net setSigType CLOCK
    [clock_input $buffer] connect $previous
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation $x [expr {$y + ($free_depth - 1 - $stage) * $step}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $previous
  }
  [$block findGroup "band_$name"] addInst $buffer
}

# PORT BUDGETS
# The constraints place the port delays against the registers' mean clock
# arrival, which exists only now.
set clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
clear_pin_bands
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_clock_skew -digits 3 > $reports/skew.rpt
report_clock_skew -hold -digits 3 >> $reports/skew.rpt
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_clock_latency -scenes fast -digits 3 >> $reports/latency.rpt

save_stage
