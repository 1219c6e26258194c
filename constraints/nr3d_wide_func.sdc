# CLOCKS
set pix_period 7.407
set cfg_period 20.0

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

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
# With scan shift off every flop loads its data input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode off puts the reset synchronizers back in the reset path.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports prev_tready]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival pix_clk]
set config_outside [at_mean_arrival cfg_clk]

# pixel input, west
set pixel_inputs [get_ports {in_tdata* in_tvalid in_tuser in_tlast}]
set_input_delay {*}$pixel_outside -max [expr {0.45 * $pix_period}] $pixel_inputs
set_input_delay {*}$pixel_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_outside -max [expr {0.45 * $pix_period}] [get_ports in_tready]
set_output_delay {*}$pixel_outside -min 0.0 [get_ports in_tready]

# filtered output, east
set output_stream [get_ports {out_tdata* out_tvalid out_tuser out_tlast}]
set_input_delay {*}$pixel_outside -max [expr {0.40 * $pix_period}] [get_ports out_tready]
set_input_delay {*}$pixel_outside -min 0.0 [get_ports out_tready]
set_output_delay {*}$pixel_outside -max [expr {0.40 * $pix_period}] $output_stream
set_output_delay {*}$pixel_outside -min 0.0 $output_stream

# previous frame, south
set previous_inputs [get_ports {prev_tdata* prev_tvalid prev_tuser prev_tlast}]
set_input_delay {*}$pixel_outside -max [expr {0.65 * $pix_period}] $previous_inputs
set_input_delay {*}$pixel_outside -min 0.0 $previous_inputs
set_output_delay {*}$pixel_outside -max [expr {0.65 * $pix_period}] [get_ports prev_tready]
set_output_delay {*}$pixel_outside -min 0.0 [get_ports prev_tready]

# register port, north
set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config_outside -max [expr {0.50 * $cfg_period}] $register_inputs
set_input_delay {*}$config_outside -min 0.0 $register_inputs
set_output_delay {*}$config_outside -max [expr {0.50 * $cfg_period}] $register_outputs
set_output_delay {*}$config_outside -min 0.0 $register_outputs

# SRAM BIST, north
set bist_inputs [get_ports {bist_en bist_men* bist_wen bist_ren bist_addr* bist_din* bist_bm* bist_rsel*}]
set bist_outputs [get_ports {bist_dout* bist_ready}]
set_input_delay {*}$pixel_outside -max [expr {0.50 * $pix_period}] $bist_inputs
set_input_delay {*}$pixel_outside -min 0.0 $bist_inputs
set_output_delay {*}$pixel_outside -max [expr {0.50 * $pix_period}] $bist_outputs
set_output_delay {*}$pixel_outside -min 0.0 $bist_outputs

# scan, north
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_outside -max [expr {0.50 * $pix_period}] $pixel_scan_inputs
set_input_delay {*}$pixel_outside -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_outside -max [expr {0.50 * $pix_period}] $pixel_scan_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_scan_outputs
set_input_delay {*}$config_outside -max [expr {0.50 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$config_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max [expr {0.50 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[7]}]

# test controls, both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel_outside -max [expr {0.50 * $pix_period}] $test_inputs
set_input_delay {*}$pixel_outside -min 0.0 $test_inputs
set_input_delay {*}$config_outside -max [expr {0.50 * $cfg_period}] -add_delay $test_inputs
set_input_delay {*}$config_outside -min 0.0 -add_delay $test_inputs

# SRAM READ IN TWO CYCLES
# Each SRAM is read once a word of four pixels, two slots before the word's
# last column, and its pin register loads at that column, two or more edges
# after the read, with no other read or write-through of that SRAM in
# between. The assertion in sram_1024x64 checks that in every bench run, for
# the BIST port too. Setup is checked at the second edge and hold at the
# launch edge, on the read data alone.
set sram_read_data [get_pins {*u_sram.u_macro/A_DOUT[*]}]
set sram_pin_registers [get_pins {*u_sram.dout[*/D}]
set_multicycle_path 2 -setup -through $sram_read_data -to $sram_pin_registers
# The hold check stays at the launch edge.
set_multicycle_path 1 -hold -through $sram_read_data -to $sram_pin_registers

# RESETS
set reset_inputs [get_ports {pix_rst_n cfg_rst_n}]
# Both resets assert asynchronously and reach only their own domain's reset
# synchronizer in this mode. We bound the assertion to one pixel period.
set_max_delay -ignore_clock_latency $pix_period -from $reset_inputs
# An asynchronous assertion has no hold check. The synchronized release is
# timed inside each domain as recovery and removal.
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
set crossing_bound $pix_period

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

# The commit request and the status clear enter the pixel domain through
# two-flop synchronizers. One pixel period bounds the handshake latency that
# the commit and status timing of the interface rely on.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $into_pixel_side
# Hold between unrelated clocks has no meaning at a synchronizer input.
set_false_path -hold -from [get_clocks cfg_clk] -to $into_pixel_side

# The acknowledge, the valid flag and the error flags enter the configuration
# domain through two-flop synchronizers, bounded as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pix_clk] -to $into_config_side
# Hold between unrelated clocks has no meaning at a synchronizer input.
set_false_path -hold -from [get_clocks pix_clk] -to $into_config_side

# The commit bank is loaded a configuration cycle before its request rises and
# holds until the acknowledge falls. The copy follows the request through the
# synchronizer two pixel cycles later at the least, so one pixel period leaves
# every bank bit settled at the copy.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $active_parameters
# The bank does not change around the copy and needs no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $active_parameters
