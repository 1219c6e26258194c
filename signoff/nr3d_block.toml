# The block's modes, kit views, macros, crossings, scan and supply feed,
# shared by release 1.0 (nr3d.toml) and ECO 1 (nr3d_eco1.toml).
# MODES
[[mode]]
name = "func"
sdc = ["constraints/nr3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nr3d_shift.sdc"]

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

# SUPPLY FEED
# The chip's TopMetal2 straps run east-west over the block in VDD and VSS
# pairs, 300 um apart, VDD at y = 150, 450, 750 and 1050 um and VSS 20 um
# above each. Each source is a TopVia2 where such a strap crosses a TopMetal1
# strap of its own net, every 60 um from x = 80.16 um (VDD) and 50.16 um (VSS)
# across the 2,302 um outline.
[power]
sources.VDD = [
  ["TopMetal1", 80.16, 150.0], ["TopMetal1", 140.16, 150.0], ["TopMetal1", 200.16, 150.0], ["TopMetal1", 260.16, 150.0],
  ["TopMetal1", 320.16, 150.0], ["TopMetal1", 380.16, 150.0], ["TopMetal1", 440.16, 150.0], ["TopMetal1", 500.16, 150.0],
  ["TopMetal1", 560.16, 150.0], ["TopMetal1", 620.16, 150.0], ["TopMetal1", 680.16, 150.0], ["TopMetal1", 740.16, 150.0],
  ["TopMetal1", 800.16, 150.0], ["TopMetal1", 860.16, 150.0], ["TopMetal1", 920.16, 150.0], ["TopMetal1", 980.16, 150.0],
  ["TopMetal1", 1040.16, 150.0], ["TopMetal1", 1100.16, 150.0], ["TopMetal1", 1160.16, 150.0], ["TopMetal1", 1220.16, 150.0],
  ["TopMetal1", 1280.16, 150.0], ["TopMetal1", 1340.16, 150.0], ["TopMetal1", 1400.16, 150.0], ["TopMetal1", 1460.16, 150.0],
  ["TopMetal1", 1520.16, 150.0], ["TopMetal1", 1580.16, 150.0], ["TopMetal1", 1640.16, 150.0], ["TopMetal1", 1700.16, 150.0],
  ["TopMetal1", 1760.16, 150.0], ["TopMetal1", 1820.16, 150.0], ["TopMetal1", 1880.16, 150.0], ["TopMetal1", 1940.16, 150.0],
  ["TopMetal1", 2000.16, 150.0], ["TopMetal1", 2060.16, 150.0], ["TopMetal1", 2120.16, 150.0], ["TopMetal1", 2180.16, 150.0],
  ["TopMetal1", 2240.16, 150.0], ["TopMetal1", 80.16, 450.0], ["TopMetal1", 140.16, 450.0], ["TopMetal1", 200.16, 450.0],
  ["TopMetal1", 260.16, 450.0], ["TopMetal1", 320.16, 450.0], ["TopMetal1", 380.16, 450.0], ["TopMetal1", 440.16, 450.0],
  ["TopMetal1", 500.16, 450.0], ["TopMetal1", 560.16, 450.0], ["TopMetal1", 620.16, 450.0], ["TopMetal1", 680.16, 450.0],
  ["TopMetal1", 740.16, 450.0], ["TopMetal1", 800.16, 450.0], ["TopMetal1", 860.16, 450.0], ["TopMetal1", 920.16, 450.0],
  ["TopMetal1", 980.16, 450.0], ["TopMetal1", 1040.16, 450.0], ["TopMetal1", 1100.16, 450.0], ["TopMetal1", 1160.16, 450.0],
  ["TopMetal1", 1220.16, 450.0], ["TopMetal1", 1280.16, 450.0], ["TopMetal1", 1340.16, 450.0], ["TopMetal1", 1400.16, 450.0],
  ["TopMetal1", 1460.16, 450.0], ["TopMetal1", 1520.16, 450.0], ["TopMetal1", 1580.16, 450.0], ["TopMetal1", 1640.16, 450.0],
  ["TopMetal1", 1700.16, 450.0], ["TopMetal1", 1760.16, 450.0], ["TopMetal1", 1820.16, 450.0], ["TopMetal1", 1880.16, 450.0],
  ["TopMetal1", 1940.16, 450.0], ["TopMetal1", 2000.16, 450.0], ["TopMetal1", 2060.16, 450.0], ["TopMetal1", 2120.16, 450.0],
  ["TopMetal1", 2180.16, 450.0], ["TopMetal1", 2240.16, 450.0], ["TopMetal1", 80.16, 750.0], ["TopMetal1", 140.16, 750.0],
  ["TopMetal1", 200.16, 750.0], ["TopMetal1", 260.16, 750.0], ["TopMetal1", 320.16, 750.0], ["TopMetal1", 380.16, 750.0],
  ["TopMetal1", 440.16, 750.0], ["TopMetal1", 500.16, 750.0], ["TopMetal1", 560.16, 750.0], ["TopMetal1", 620.16, 750.0],
  ["TopMetal1", 680.16, 750.0], ["TopMetal1", 740.16, 750.0], ["TopMetal1", 800.16, 750.0], ["TopMetal1", 860.16, 750.0],
  ["TopMetal1", 920.16, 750.0], ["TopMetal1", 980.16, 750.0], ["TopMetal1", 1040.16, 750.0], ["TopMetal1", 1100.16, 750.0],
  ["TopMetal1", 1160.16, 750.0], ["TopMetal1", 1220.16, 750.0], ["TopMetal1", 1280.16, 750.0], ["TopMetal1", 1340.16, 750.0],
  ["TopMetal1", 1400.16, 750.0], ["TopMetal1", 1460.16, 750.0], ["TopMetal1", 1520.16, 750.0], ["TopMetal1", 1580.16, 750.0],
  ["TopMetal1", 1640.16, 750.0], ["TopMetal1", 1700.16, 750.0], ["TopMetal1", 1760.16, 750.0], ["TopMetal1", 1820.16, 750.0],
  ["TopMetal1", 1880.16, 750.0], ["TopMetal1", 1940.16, 750.0], ["TopMetal1", 2000.16, 750.0], ["TopMetal1", 2060.16, 750.0],
  ["TopMetal1", 2120.16, 750.0], ["TopMetal1", 2180.16, 750.0], ["TopMetal1", 2240.16, 750.0], ["TopMetal1", 80.16, 1050.0],
  ["TopMetal1", 140.16, 1050.0], ["TopMetal1", 200.16, 1050.0], ["TopMetal1", 260.16, 1050.0], ["TopMetal1", 320.16, 1050.0],
  ["TopMetal1", 380.16, 1050.0], ["TopMetal1", 440.16, 1050.0], ["TopMetal1", 500.16, 1050.0], ["TopMetal1", 560.16, 1050.0],
  ["TopMetal1", 620.16, 1050.0], ["TopMetal1", 680.16, 1050.0], ["TopMetal1", 740.16, 1050.0], ["TopMetal1", 800.16, 1050.0],
  ["TopMetal1", 860.16, 1050.0], ["TopMetal1", 920.16, 1050.0], ["TopMetal1", 980.16, 1050.0], ["TopMetal1", 1040.16, 1050.0],
  ["TopMetal1", 1100.16, 1050.0], ["TopMetal1", 1160.16, 1050.0], ["TopMetal1", 1220.16, 1050.0], ["TopMetal1", 1280.16, 1050.0],
  ["TopMetal1", 1340.16, 1050.0], ["TopMetal1", 1400.16, 1050.0], ["TopMetal1", 1460.16, 1050.0], ["TopMetal1", 1520.16, 1050.0],
  ["TopMetal1", 1580.16, 1050.0], ["TopMetal1", 1640.16, 1050.0], ["TopMetal1", 1700.16, 1050.0], ["TopMetal1", 1760.16, 1050.0],
  ["TopMetal1", 1820.16, 1050.0], ["TopMetal1", 1880.16, 1050.0], ["TopMetal1", 1940.16, 1050.0], ["TopMetal1", 2000.16, 1050.0],
  ["TopMetal1", 2060.16, 1050.0], ["TopMetal1", 2120.16, 1050.0], ["TopMetal1", 2180.16, 1050.0], ["TopMetal1", 2240.16, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 50.16, 170.0], ["TopMetal1", 110.16, 170.0], ["TopMetal1", 170.16, 170.0], ["TopMetal1", 230.16, 170.0],
  ["TopMetal1", 290.16, 170.0], ["TopMetal1", 350.16, 170.0], ["TopMetal1", 410.16, 170.0], ["TopMetal1", 470.16, 170.0],
  ["TopMetal1", 530.16, 170.0], ["TopMetal1", 590.16, 170.0], ["TopMetal1", 650.16, 170.0], ["TopMetal1", 710.16, 170.0],
  ["TopMetal1", 770.16, 170.0], ["TopMetal1", 830.16, 170.0], ["TopMetal1", 890.16, 170.0], ["TopMetal1", 950.16, 170.0],
  ["TopMetal1", 1010.16, 170.0], ["TopMetal1", 1070.16, 170.0], ["TopMetal1", 1130.16, 170.0], ["TopMetal1", 1190.16, 170.0],
  ["TopMetal1", 1250.16, 170.0], ["TopMetal1", 1310.16, 170.0], ["TopMetal1", 1370.16, 170.0], ["TopMetal1", 1430.16, 170.0],
  ["TopMetal1", 1490.16, 170.0], ["TopMetal1", 1550.16, 170.0], ["TopMetal1", 1610.16, 170.0], ["TopMetal1", 1670.16, 170.0],
  ["TopMetal1", 1730.16, 170.0], ["TopMetal1", 1790.16, 170.0], ["TopMetal1", 1850.16, 170.0], ["TopMetal1", 1910.16, 170.0],
  ["TopMetal1", 1970.16, 170.0], ["TopMetal1", 2030.16, 170.0], ["TopMetal1", 2090.16, 170.0], ["TopMetal1", 2150.16, 170.0],
  ["TopMetal1", 2210.16, 170.0], ["TopMetal1", 2270.16, 170.0], ["TopMetal1", 50.16, 470.0], ["TopMetal1", 110.16, 470.0],
  ["TopMetal1", 170.16, 470.0], ["TopMetal1", 230.16, 470.0], ["TopMetal1", 290.16, 470.0], ["TopMetal1", 350.16, 470.0],
  ["TopMetal1", 410.16, 470.0], ["TopMetal1", 470.16, 470.0], ["TopMetal1", 530.16, 470.0], ["TopMetal1", 590.16, 470.0],
  ["TopMetal1", 650.16, 470.0], ["TopMetal1", 710.16, 470.0], ["TopMetal1", 770.16, 470.0], ["TopMetal1", 830.16, 470.0],
  ["TopMetal1", 890.16, 470.0], ["TopMetal1", 950.16, 470.0], ["TopMetal1", 1010.16, 470.0], ["TopMetal1", 1070.16, 470.0],
  ["TopMetal1", 1130.16, 470.0], ["TopMetal1", 1190.16, 470.0], ["TopMetal1", 1250.16, 470.0], ["TopMetal1", 1310.16, 470.0],
  ["TopMetal1", 1370.16, 470.0], ["TopMetal1", 1430.16, 470.0], ["TopMetal1", 1490.16, 470.0], ["TopMetal1", 1550.16, 470.0],
  ["TopMetal1", 1610.16, 470.0], ["TopMetal1", 1670.16, 470.0], ["TopMetal1", 1730.16, 470.0], ["TopMetal1", 1790.16, 470.0],
  ["TopMetal1", 1850.16, 470.0], ["TopMetal1", 1910.16, 470.0], ["TopMetal1", 1970.16, 470.0], ["TopMetal1", 2030.16, 470.0],
  ["TopMetal1", 2090.16, 470.0], ["TopMetal1", 2150.16, 470.0], ["TopMetal1", 2210.16, 470.0], ["TopMetal1", 2270.16, 470.0],
  ["TopMetal1", 50.16, 770.0], ["TopMetal1", 110.16, 770.0], ["TopMetal1", 170.16, 770.0], ["TopMetal1", 230.16, 770.0],
  ["TopMetal1", 290.16, 770.0], ["TopMetal1", 350.16, 770.0], ["TopMetal1", 410.16, 770.0], ["TopMetal1", 470.16, 770.0],
  ["TopMetal1", 530.16, 770.0], ["TopMetal1", 590.16, 770.0], ["TopMetal1", 650.16, 770.0], ["TopMetal1", 710.16, 770.0],
  ["TopMetal1", 770.16, 770.0], ["TopMetal1", 830.16, 770.0], ["TopMetal1", 890.16, 770.0], ["TopMetal1", 950.16, 770.0],
  ["TopMetal1", 1010.16, 770.0], ["TopMetal1", 1070.16, 770.0], ["TopMetal1", 1130.16, 770.0], ["TopMetal1", 1190.16, 770.0],
  ["TopMetal1", 1250.16, 770.0], ["TopMetal1", 1310.16, 770.0], ["TopMetal1", 1370.16, 770.0], ["TopMetal1", 1430.16, 770.0],
  ["TopMetal1", 1490.16, 770.0], ["TopMetal1", 1550.16, 770.0], ["TopMetal1", 1610.16, 770.0], ["TopMetal1", 1670.16, 770.0],
  ["TopMetal1", 1730.16, 770.0], ["TopMetal1", 1790.16, 770.0], ["TopMetal1", 1850.16, 770.0], ["TopMetal1", 1910.16, 770.0],
  ["TopMetal1", 1970.16, 770.0], ["TopMetal1", 2030.16, 770.0], ["TopMetal1", 2090.16, 770.0], ["TopMetal1", 2150.16, 770.0],
  ["TopMetal1", 2210.16, 770.0], ["TopMetal1", 2270.16, 770.0], ["TopMetal1", 50.16, 1070.0], ["TopMetal1", 110.16, 1070.0],
  ["TopMetal1", 170.16, 1070.0], ["TopMetal1", 230.16, 1070.0], ["TopMetal1", 290.16, 1070.0], ["TopMetal1", 350.16, 1070.0],
  ["TopMetal1", 410.16, 1070.0], ["TopMetal1", 470.16, 1070.0], ["TopMetal1", 530.16, 1070.0], ["TopMetal1", 590.16, 1070.0],
  ["TopMetal1", 650.16, 1070.0], ["TopMetal1", 710.16, 1070.0], ["TopMetal1", 770.16, 1070.0], ["TopMetal1", 830.16, 1070.0],
  ["TopMetal1", 890.16, 1070.0], ["TopMetal1", 950.16, 1070.0], ["TopMetal1", 1010.16, 1070.0], ["TopMetal1", 1070.16, 1070.0],
  ["TopMetal1", 1130.16, 1070.0], ["TopMetal1", 1190.16, 1070.0], ["TopMetal1", 1250.16, 1070.0], ["TopMetal1", 1310.16, 1070.0],
  ["TopMetal1", 1370.16, 1070.0], ["TopMetal1", 1430.16, 1070.0], ["TopMetal1", 1490.16, 1070.0], ["TopMetal1", 1550.16, 1070.0],
  ["TopMetal1", 1610.16, 1070.0], ["TopMetal1", 1670.16, 1070.0], ["TopMetal1", 1730.16, 1070.0], ["TopMetal1", 1790.16, 1070.0],
  ["TopMetal1", 1850.16, 1070.0], ["TopMetal1", 1910.16, 1070.0], ["TopMetal1", 1970.16, 1070.0], ["TopMetal1", 2030.16, 1070.0],
  ["TopMetal1", 2090.16, 1070.0], ["TopMetal1", 2150.16, 1070.0], ["TopMetal1", 2210.16, 1070.0], ["TopMetal1", 2270.16, 1070.0],
]
