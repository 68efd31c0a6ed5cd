VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 20 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2050 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_lookup.u_way0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 7680 15120 ) FS ;
    - u_regs.flag_q sg13g2_dfrbpq_1 + PLACED ( 400000 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 500000 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 47880 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
