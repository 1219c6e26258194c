set utilization 0.70
set aspect_ratio 1.0
set sram_spacing 20.0
set signal_layers Metal2-TopMetal1
set scan_chains_pix 4
set scan_chain_cfg 4
