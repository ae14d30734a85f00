VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slot_sync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1500000 1001160 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_ring_ram0 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1200000 1600000 ) S + HALO 40000 40000 40000 40000 ;
    - u_ring_ram1 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1200000 1240000 ) N ;
    - u_histogram_ram0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 300000 300000 ) R90 + HALO 40000 40000 40000 40000 ;
    - u_stray RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 1190000 1500000 ) N ;
    - u_dense0 sg13g2_sdfrbpq_1 + PLACED ( 1500000 1001160 ) N ;
    - u_dense1 sg13g2_sdfrbpq_1 + PLACED ( 1505000 1001160 ) N ;
    - u_dense2 sg13g2_sdfrbpq_1 + PLACED ( 1510000 1001160 ) N ;
END COMPONENTS
PINS 4 ;
    - tdc_valid[0] + NET tdc_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2000000 500000 ) N ;
    - dec_symbol_valid + NET dec_symbol_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2000000 1800000 ) N ;
    - clk_hi + NET clk_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100000 2000000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 1000000 ) ( 2000000 1000000 ) ;
END SPECIALNETS
END DESIGN
