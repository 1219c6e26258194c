# DESIGN
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set reports $::env(FLOW_REPORTS)
set sdc_file $::env(FLOW_SDC)

# KIT
set site_name CoreSite
set max_fanout 8              ;# Liberty's limit, clock nets included
set sram_master [file rootname [file tail $::env(SRAM_LEF)]]

set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_sdf*
}

# FLOORPLAN
set utilization 0.54
set aspect_ratio 2.0          ;# core width over height
set core_margin_x 20.16       ;# 42 sites
set core_margin_y 22.68       ;# 6 rows
set sram_spacing 40.0
set sram_current_pattern u_line_buffer.*
set sram_previous_pattern u_prev_buffer.*

set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5

# SCAN
# Plain flops and their scan twins, with the same drive and outputs.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains_pix 7         ;# chains 0 to 6
set scan_chain_cfg 7
set scan_band 20.0            ;# height of the serpentine rows within a chain

# POWER GRID
set rail_width 0.44
set strap_tm1_width 2.4
set strap_tm1_pitch 60.0
set sram_strap_m5_width 2.0
set sram_strap_m5_pitch 20.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 2.0

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_cluster_size 8
set clock_max_skew 0.25
set hold_margin 0.1           ;# into the SRAMs at the fast corner

# ROUTING
# Global capacity left out of each layer, most where cell pins crowd Metal2.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LOADING
proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
  read_liberty -corner slow $::env(SRAM_SLOW_LIB)
  read_liberty -corner fast $::env(STDCELL_FAST_LIB)
  read_liberty -corner fast $::env(SRAM_FAST_LIB)
}

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::sdc_file }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|there is no clock).*$} $messages line]} {
    error "the constraints name an object that does not exist: $line"
  }
}

proc open_stage {} {
  read_libraries
  read_db $::env(FLOW_INPUT)
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Every macro is fixed inside the core, on the manufacturing and site grids,
# and at the SRAM spacing from every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      error "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      if {max($gap_x, $gap_y) < $::sram_spacing * $dbu} {
        error "$name and [$other getName] are closer than $::sram_spacing um"
      }
    }
  }
}

# Repairs put their buffers into the group of the cell that they split, so
# each SRAM pin band is handed back to its registers and to the cells that
# drive that SRAM's inputs or take its outputs before legalizing.
proc clear_pin_bands {} {
  set block [ord::get_db_block]
  set registers [dict values $::scan_twins]
  foreach group [$block getGroups] {
    set sram [$block findInst [string range [$group getName] [string length band_] end]]
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] getName] in $registers} continue
      set on_sram 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load getInst] eq $sram} {
              set on_sram 1
            }
          }
        } else {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [$driver getInst] eq $sram} {
            set on_sram 1
          }
        }
      }
      if {!$on_sram} {
        $group removeInst $inst
      }
    }
  }
}

# Setup at the slow corner, hold at the fast one.
proc report_stage_timing {} {
  set reports $::reports
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 \
    -digits 3 > $reports/hold_fast.rpt
  report_worst_slack -max -digits 3 > $reports/summary.rpt
  report_tns -max -digits 3 >> $reports/summary.rpt
  report_worst_slack -min -digits 3 >> $reports/summary.rpt
  report_tns -min -digits 3 >> $reports/summary.rpt
  report_design_area >> $reports/summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
}

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT)
}
