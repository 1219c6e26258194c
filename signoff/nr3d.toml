include = "signoff/nr3d.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nr3d.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nr3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nr3d_shift.sdc"]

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
