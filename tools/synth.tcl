# LIBRARIES
read_liberty $env(STDCELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)
read_lef -tech $env(TECH_LEF)
set_thread_count $env(SYNTH_THREADS)

# Scan flops come in at the floorplan, and the clock gates are instantiated by the RTL.
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# DESIGN
read_rtl -top $env(SYNTH_TOP) -parameter WINDOW_WIDTH=$env(WINDOW_WIDTH) {*}$env(SYNTH_SOURCES)

# The RTL check of sign-off pairs every register by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $env(SYNTH_STAGES)

# REPORTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 -digits 3 > $reports/paths.rpt
report_wns -digits 3 > $reports/wns.rpt
report_tns -digits 3 > $reports/tns.rpt
report_checks -unconstrained -path_count 5 > $reports/unconstrained.rpt

write_netlist $env(SYNTH_NETLIST)
