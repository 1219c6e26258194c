source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# SRAM CLOCK PINS
# The tree builder clocks the SRAMs about 0.3 ns ahead of the registers, and
# the SRAM's setup on its enables pays for that. Their clock pins leave the
# clock while the tree is built, and each SRAM then gets a buffer of its own
# beside the leaf buffer of its pin registers, on that buffer's input net.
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

foreach inst $srams {
  set leaves {}
  foreach member [[$block findGroup "band_[$inst getName]"] getInsts] {
    set clock [$member findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict incr leaves [[$clock getNet] getName]
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_buffer [[[$block findNet $leaf] getFirstOutput] getInst]
  set trunk [[lindex [lmap iterm [$leaf_buffer getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0] getNet]

  set index [lsearch $srams $inst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $trunk
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$inst getOrient] eq "R0" ? [$pin_box yMin] - 4000 : [$pin_box yMax] + 1000}]
  $buffer setPlacementStatus PLACED
  [$block findGroup "band_[$inst getName]"] addInst $buffer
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
