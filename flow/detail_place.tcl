source flow/settings.tcl
open_stage

# DERIVATIVE
# A derivative may ask for spare gates in its own settings.
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
  source $::env(FLOW_VARIANT_SETTINGS)
}

# STRONG REGISTERS
# A derivative may name registers whose wires to its SRAMs run so long that
# the single-drive flop's capacitance limit is at risk. They take the flop of
# double drive before the repairs.
if {[info exists strong_registers]} {
  foreach inst [get_cells $strong_registers] {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    replace_cell $inst [regsub {_1$} $master _2]
  }
}

# PORT BUFFERS
buffer_ports

# REPAIR
# The scan enable gets its buffer tree here, like every other net over the
# fanout limit.
estimate_parasitics -placement
repair_design

# LEGALIZATION
clear_pin_bands
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
clear_pin_bands
detailed_placement

# SPARE CELLS
# Spares go on free sites of the legal placement, after the repairs, so that
# no cell of the block moves for them.
if {[info exists spare_cells]} {
  source flow/spares.tcl
}
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement.rpt

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# TIMING
estimate_parasitics -placement
report_stage_timing

save_stage
write_def $flow_dir/placed.def
