# ==============================================================
# bad.def   slice floorplan that breaks its targets
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbldpc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 5 ;
    - u_edge_store.u_edge_ram0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 700000 ) N ;
    - u_edge_store.u_edge_ram1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 400000 ) N ;
    - u_edge_store.u_edge_ram2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 100000 ) N ;
    - u_stray_flop sg13g2_sdfrbpq_1 + PLACED ( 600000 600000 ) N ;
    - spare_00_dff0 sg13g2_sdfrbpq_1 + PLACED ( 600000 620000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 500000 ) E ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 500000 999900 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 999900 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 120000 999900 ) S ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ;
    - rst_core_n ( PIN rst_core_n ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
