# ==============================================================
# bad.def   top floorplan that breaks its targets
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbldpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4600000 1900000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 9540 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1876060 FS DO 9540 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_slice0 nbldpc_slice + FIXED ( 20160 20160 ) N ;
    - u_slice1 nbldpc_slice + FIXED ( 1113600 20160 ) N ;
    - u_slice2 nbldpc_slice + FIXED ( 2207040 20160 ) N ;
    - u_slice3 nbldpc_slice + FIXED ( 3340480 60000 ) N ;
    - u_store.u_ram0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000000 1600000 ) N ;
    - u_store.u_ram1 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1650000 1600000 ) N ;
    - u_store.u_ram2 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2300000 1600000 ) N ;
    - u_store.u_ram3 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2950000 1600000 ) S ;
    - u_stray_flop sg13g2_sdfrbpq_1 + PLACED ( 2000000 1520000 ) N ;
    - spare_00_dff0 sg13g2_sdfrbpq_1 + PLACED ( 600000 1520000 ) N ;
    - spare_43_dff0 sg13g2_sdfrbpq_1 + PLACED ( 3000000 1760000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 500000 1899640 ) S ;
    - clk_framer + NET clk_framer + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 520000 1899640 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1000000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 980000 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 1073600 20160 ) ( 1113600 1494800 ) ;
    - PLACEMENT RECT ( 2167040 20160 ) ( 2207040 1494800 ) ;
    - PLACEMENT RECT ( 3260480 20160 ) ( 3340480 1494800 ) ;
END BLOCKAGES
NETS 4 ;
    - clk_core ( PIN clk_core ) ( spare_00_dff0 CLK ) ;
    - clk_framer ( PIN clk_framer ) ( spare_43_dff0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
