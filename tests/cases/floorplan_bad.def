# ===========================================================================
# floorplan_bad.def: mirrored macro, misplaced pin, no supply straps
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inkster_fhi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 1800 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_lane\[0\].u_delay.u_ram_lo.u_macro fakeram7_256x34 + FIXED ( 30024 4032 ) FN ;
    - u_lane\[0\].u_delay.u_ram_hi.u_macro fakeram7_256x34 + FIXED ( 30024 46032 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 810 ) FS ;
END COMPONENTS

PINS 3 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 20028 49960 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 20028 49960 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 50028 40 ) N ;
END PINS

NETS 3 ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - tx_data[0] ( PIN tx_data[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE CLOCK ;
END NETS

END DESIGN
