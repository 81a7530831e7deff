VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN potoo_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1438560 1115100 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2955 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2955 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 10080 1099980 FS DO 2955 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 326880 912420 ) FS ;
    - u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 326880 800000 ) FS ;
    - u_seg.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 376320 338770 ) N ;
    - ff0 sg13g2_sdfrbpq_1 + PLACED ( 400000 905000 ) N ;
    - ff1 sg13g2_sdfrbpq_1 + PLACED ( 600000 200000 ) N ;
    - u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 620000 200000 ) N ;
    - ff_spare sg13g2_sdfrbpq_1 + PLACED ( 640000 200000 ) N ;
    - spare_g00_sdff_0 sg13g2_sdfrbpq_1 + PLACED ( 660000 200000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -546635 ) ( 1100 546635 )
        + FIXED ( 500000 557550 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 700000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 710000 360 ) N ;
    - tlm_in[0] + NET tlm_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 200160 ) N ;
    - tlm_out[0] + NET tlm_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1438200 240480 ) N ;
    - tlm_in[1] + NET tlm_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 1114740 ) N ;
    - tlm_out[1] + NET tlm_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1438200 990000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 500000 11340 ) ( 500000 1103760 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( u_sync.stage1_q CLK ) ( ff_spare CLK ) ( spare_g00_sdff_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ff0 SCD ) + USE SIGNAL ;
    - q0 ( ff0 Q ) ( ff1 SCD ) + USE SIGNAL ;
    - q1 ( ff1 Q ) ( spare_g00_sdff_0 SCD ) + USE SIGNAL ;
    - q2 ( spare_g00_sdff_0 Q ) ( u_sync.stage1_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1_q Q ) + USE SIGNAL ;
    - tlm_in[0] ( PIN tlm_in[0] ) + USE SIGNAL ;
    - tlm_out[0] ( PIN tlm_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
