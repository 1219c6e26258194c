read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# ECO CELLS
# The new logic and flops are highlighted in the region that holds them. The
# fill that the change replaced is left plain.
foreach pattern {eco1_registers* eco1_reg_rdata* eco1_bank* eco1_params* eco1_spatial* eco1_gain*
  eco1_blend* eco1_bypass* u_config.u_cfg_regs.registers\\\[144\\\]* u_config.u_cfg_regs.bank\\\[144\\\]*
  u_config.u_param_sync.params\\\[144\\\]*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -width 800 -area $::env(PICTURE_AREA) -display_option {Nets/Power false} -display_option {Nets/Signal false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} $::env(PICTURE)
exit
