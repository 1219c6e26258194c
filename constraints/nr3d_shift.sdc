# CLOCKS
set shift_period 50.0

create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset synchronizers out of the reset path, so the tester
# drives every flop's reset straight from the reset ports.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports prev_tready]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival pix_clk]
set config_outside [at_mean_arrival cfg_clk]
set outside_share [expr {0.50 * $shift_period}]

# pixel clock ports
set pixel_inputs [get_ports {
  in_tdata* in_tvalid in_tuser in_tlast
  out_tready
  prev_tdata* prev_tvalid prev_tuser prev_tlast
  bist_en bist_men* bist_wen bist_ren bist_addr* bist_din* bist_bm* bist_rsel*
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set pixel_outputs [get_ports {
  in_tready
  out_tdata* out_tvalid out_tuser out_tlast
  prev_tready
  bist_dout* bist_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_input_delay {*}$pixel_outside -max $outside_share $pixel_inputs
set_input_delay {*}$pixel_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_outside -max $outside_share $pixel_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_outputs

# configuration clock ports
set config_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata* scan_in[7]}]
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$config_outside -max $outside_share $config_inputs
set_input_delay {*}$config_outside -min 0.0 $config_inputs
set_output_delay {*}$config_outside -max $outside_share $config_outputs
set_output_delay {*}$config_outside -min 0.0 $config_outputs

# test controls, both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel_outside -max $outside_share $test_inputs
set_input_delay {*}$pixel_outside -min 0.0 $test_inputs
set_input_delay {*}$config_outside -max $outside_share -add_delay $test_inputs
set_input_delay {*}$config_outside -min 0.0 -add_delay $test_inputs

# RESETS
set reset_inputs [get_ports {pix_rst_n cfg_rst_n}]
# The tester holds both resets steady while it shifts, and in test mode they
# reach every flop of their domain asynchronously. We bound them to half the
# shift period, as for any other port.
set_max_delay -ignore_clock_latency $outside_share -from $reset_inputs
# An asynchronous assertion has no hold check.
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
set crossing_bound 9.26

set into_pixel_side [get_pins {
  u_config.u_param_sync.u_sync_request.first_stage*/D
  u_config.u_status_sync.u_sync_error_clear.first_stage*/D
}]
set into_config_side [get_pins {
  u_config.u_cfg_regs.u_sync_acknowledge.first_stage*/D
  u_config.u_cfg_regs.u_sync_params_valid.first_stage*/D
  u_config.u_cfg_regs.u_sync_error_flag.first_stage*/D
}]
set active_parameters [get_pins {u_config.u_param_sync.params[*/D}]

# The functional crossings stay in the netlist in this mode, though no flop
# loads them while scan shift is on. They keep the functional bound of one
# pixel period, so one layout meets both modes.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $into_pixel_side
# Hold between unrelated clocks has no meaning at a synchronizer input.
set_false_path -hold -from [get_clocks cfg_clk] -to $into_pixel_side

# Synchronizers into the configuration domain, bounded as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pix_clk] -to $into_config_side
# Hold between unrelated clocks has no meaning at a synchronizer input.
set_false_path -hold -from [get_clocks pix_clk] -to $into_config_side

# The commit bank is held data qualified by the synchronized request, bounded
# as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $active_parameters
# The bank does not change around the copy and needs no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $active_parameters
