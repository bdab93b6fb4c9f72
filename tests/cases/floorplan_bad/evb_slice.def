VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1740960 1179360 ) ;
COMPONENTS 9 ;
    - u_ingress.u_store.u_even.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 267360 3780 ) FS ;
    - u_ingress.u_store.u_check.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1056960 3780 ) FS ;
    - u_ingress.u_store.u_odd.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 267360 219240 ) N ;
    - u_reassembly.u_store.u_check.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 267360 340200 ) FS ;
    - u_reassembly.u_store.u_even.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 689280 340200 ) FS ;
    - u_reassembly.u_store.u_odd.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 689280 593460 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 100320 801360 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 120000 801360 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 140160 801360 ) N ;
END COMPONENTS
PINS 8 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + FIXED ( 50400 0 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 1700160 1179360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 870720 1179360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 880320 1179360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 890400 1179360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 892320 1179360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 894240 1179360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + FIXED ( 896160 1179360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 42240 0 ) ( 42240 1179360 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 0 600000 ) ( 1740960 600000 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ( flop_c SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - link_ab ( flop_a Q ) ( flop_b SCD ) ( flop_c D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
