VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nr3d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 4075 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1476540 FS DO 4075 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- g_line_buffer[0].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 20160 1143540 ) N ;
- g_line_buffer[1].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 476640 1143540 ) S ;
- g_line_buffer[2].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 20160 20160 ) FS ;
- g_line_buffer[3].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 450000 20160 ) FS ;
- g_prev_buffer[4].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1200000 20160 ) FS ;
- g_prev_buffer[5].u_sram.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1656640 20160 ) FS ;
- u_config.u_param_sync.u_sync_request.first_stage_reg sg13g2_sdfrbpq_1 + PLACED ( 1000000 800000 ) N ;
- stray_reg sg13g2_dfrbpq_1 + PLACED ( 1180000 100000 ) N ;
END COMPONENTS
PINS 9 ;
- in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -130 -130 ) ( 130 130 ) + PLACED ( 2000000 750000 ) N ;
- out_tdata[0] + NET out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER TopMetal1 ( -130 -130 ) ( 130 130 ) + PLACED ( 2000000 700000 ) N ;
- prev_tdata[0] + NET prev_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 100000 0 ) N ;
- pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 200000 1500000 ) N ;
- cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1000000 1500000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1100000 1500000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1110000 1500000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal2 ( -2000 -600000 ) ( 2000 600000 ) + FIXED ( 500000 750000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal1 ( -1100 -600000 ) ( 1100 600000 ) + FIXED ( 600000 750000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 4000 ( 500000 150000 ) ( 500000 1350000 ) ;
END SPECIALNETS
NETS 6 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_config.u_param_sync.u_sync_request.first_stage_reg SCD ) ;
- scan_out[0] ( u_config.u_param_sync.u_sync_request.first_stage_reg Q ) ( PIN scan_out[0] ) ;
- cfg_clk ( PIN cfg_clk ) ( u_config.u_param_sync.u_sync_request.first_stage_reg CLK ) ;
- pix_clk ( PIN pix_clk ) ( stray_reg CLK ) ;
- stray_q ( stray_reg Q ) ( g_prev_buffer[4].u_sram.u_macro A_DIN[0] )
  + ROUTED TopMetal1 ( 1180000 100000 ) ( 1200000 100000 ) ;
- in_tdata[0] ( PIN in_tdata[0] ) ( stray_reg D ) ;
END NETS
END DESIGN
