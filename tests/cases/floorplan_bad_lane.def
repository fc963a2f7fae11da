VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 852480 1081080 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1756 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1756 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_buffer_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_buffer_odd.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 300000 200750 ) E ;
    - u_word_align.lock$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 143640 ) N ;
    - u_rx_reset_sync.stage1$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 400320 900900 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 400080 1080580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000 600000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 0 620000 ) N ;
    - rxclk + NET rxclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 800160 0 ) N ;
END PINS
NETS 4 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_word_align.lock$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_reset_sync.stage1$_DFF_PN0_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_word_align.lock$_DFF_PP0_ Q ) + USE SIGNAL ;
    - rxclk ( PIN rxclk ) ( u_word_align.lock$_DFF_PP0_ CLK ) ( u_rx_reset_sync.stage1$_DFF_PN0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
