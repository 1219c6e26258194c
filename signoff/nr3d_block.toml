# The block's kit views, macros, crossings and scan, shared by every release
# of both grades. The modes are each grade's own: nr3d_modes.toml at 108 MHz,
# and nr3d_fast.toml's own at 135 MHz.
# KIT VIEWS
# The layout is built on the kit's own technology and cell LEFs, whose via rule
# names (viaTop1Array) and TopMetal1 pitch differ from the stock platform copy.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode takes the synchronizers out and each reset reaches every flop of its domain from its port, held steady by the tester while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cfg_regs.request*", "u_config.u_cfg_regs.error_clear*"]
reason = "commit request and status clear, levels of a four-phase handshake into the pixel domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_param_sync.acknowledge*", "u_config.u_param_sync.params_valid*", "u_config.u_status_sync.error_flag*"]
reason = "commit acknowledge, parameter valid and error flags, levels held until the configuration side answers"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cfg_regs.bank[*"]
reason = "commit bank, loaded before the request rises and frozen until the acknowledge falls, copied through a clock gate that the synchronized request enables"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains in the layout, and the RTL only declares the ports"
