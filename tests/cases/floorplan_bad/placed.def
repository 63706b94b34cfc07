VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edm_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2961000 2640000 ) ;
COMPONENTS 6 ;
    - u_core.u_meas_b0_lo.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 380160 1800000 ) N ;
    - u_core.u_meas_b1_lo.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 380160 400680 ) N ;
    - u_core.u_history.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1796000 1261720 ) E ;
    - u_core.u_ring.shift_q[0] sg13g2_sdfrbpq_1 + PLACED ( 1200000 1000000 ) N ;
    - u_core.u_ring.shift_q[1] sg13g2_sdfrbpq_1 + PLACED ( 1210000 1000000 ) N ;
    - u_core.u_sync_trig.u_stage1 sg13g2_sdfrbpq_1 + PLACED ( 1220000 1000000 ) N ;
END COMPONENTS
PINS 1 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + FIXED ( 2900000 1320000 ) N ;
END PINS
NETS 2 ;
    - shift_0 ( u_core.u_ring.shift_q[0] Q ) ( u_core.u_sync_trig.u_stage1 SCD ) ;
    - shift_1 ( u_core.u_ring.shift_q[1] Q ) ;
END NETS
END DESIGN
