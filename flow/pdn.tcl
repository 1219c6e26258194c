source flow/settings.tcl
open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to
# the chip. Metal5 runs parallel to the rails, so the core has no Metal5
# straps: they would block the rails' via stacks under them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins. Metal5 straps cross them at a
# pitch that puts straps of both nets over the short VDD! pins too.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_m5_width -pitch $sram_strap_m5_pitch \
  -offset [expr {$sram_strap_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

save_stage
