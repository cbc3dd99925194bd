# ===========================================================================
# floorplan_bad.def: bad macro, pin, straps, scan chains and spares
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inkster_fhi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 1800 BY 1 STEP 54 0 ;

COMPONENTS 32 ;
    - u_lane\[0\].u_delay.u_ram_lo.u_macro fakeram7_256x34 + FIXED ( 30024 4032 ) FN ;
    - u_lane\[0\].u_delay.u_ram_hi.u_macro fakeram7_256x34 + FIXED ( 30024 46032 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 810 ) FS ;
    - spare_0_00_tielo TIEHIx1_ASAP7_75t_R + FIXED ( 1188 540 ) N ;
    - spare_0_00_flop SDFHx1_ASAP7_75t_R + FIXED ( 1350 540 ) N ;
    - spare_0_01_flop SDFHx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - spare_loose INVx1_ASAP7_75t_R + FIXED ( 4158 540 ) N ;
    - u_chain0_0 SDFHx1_ASAP7_75t_R + PLACED ( 4050 810 ) FS ;
    - u_chain0_1 SDFHx1_ASAP7_75t_R + PLACED ( 4752 810 ) FS ;
    - u_chain0_2 SDFHx1_ASAP7_75t_R + PLACED ( 5454 810 ) FS ;
    - u_chain1_0 SDFHx1_ASAP7_75t_R + PLACED ( 6156 810 ) FS ;
    - u_chain1_1 SDFHx1_ASAP7_75t_R + PLACED ( 6858 810 ) FS ;
    - u_chain2_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 810 ) FS ;
    - spare_0_02_flop SDFHx1_ASAP7_75t_R + PLACED ( 8262 810 ) FS ;
    - u_chain3_0 SDFHx1_ASAP7_75t_R + PLACED ( 8964 810 ) FS ;
    - u_chain3_1 SDFHx1_ASAP7_75t_R + PLACED ( 9666 810 ) FS ;
    - u_chain4_0 SDFHx1_ASAP7_75t_R + PLACED ( 10368 810 ) FS ;
    - u_chain4_1 SDFHx1_ASAP7_75t_R + PLACED ( 11070 810 ) FS ;
    - u_chain5_0 SDFHx1_ASAP7_75t_R + PLACED ( 11772 810 ) FS ;
    - u_chain5_1 SDFHx1_ASAP7_75t_R + PLACED ( 12474 810 ) FS ;
    - u_chain6_0 SDFHx1_ASAP7_75t_R + PLACED ( 13176 810 ) FS ;
    - u_chain6_1 SDFHx1_ASAP7_75t_R + PLACED ( 13878 810 ) FS ;
    - u_chain7_0 SDFHx1_ASAP7_75t_R + PLACED ( 14580 810 ) FS ;
    - u_chain7_1 SDFHx1_ASAP7_75t_R + PLACED ( 15282 810 ) FS ;
    - u_chain8_0 SDFHx1_ASAP7_75t_R + PLACED ( 15984 810 ) FS ;
    - u_chain8_1 SDFHx1_ASAP7_75t_R + PLACED ( 16686 810 ) FS ;
    - u_chain9_0 SDFHx1_ASAP7_75t_R + PLACED ( 17388 810 ) FS ;
    - u_chain9_1 SDFHx1_ASAP7_75t_R + PLACED ( 18090 810 ) FS ;
    - u_chain10_0 SDFHx1_ASAP7_75t_R + PLACED ( 18792 810 ) FS ;
    - u_chain11_0 SDFHx1_ASAP7_75t_R + PLACED ( 19494 810 ) FS ;
    - u_stray_q SDFHx1_ASAP7_75t_R + PLACED ( 70200 540 ) N ;
END COMPONENTS

PINS 30 ;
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
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10012 ) N ;
    - clk_ref + NET clk_ref + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10972 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 11932 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 12892 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 13852 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 14812 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 15772 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 16732 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 17692 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 18652 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 19612 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20572 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 21532 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 22492 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 23452 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 24412 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 25372 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 26332 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 27292 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 28252 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 29212 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 30172 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 31132 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 32092 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 33052 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 34012 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 34972 ) N ;
END PINS

NETS 42 ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - tx_data[0] ( PIN tx_data[0] ) + USE SIGNAL ;
    - spare_0_00_zero ( spare_0_00_tielo H ) ( spare_0_00_flop CLK ) ( spare_0_00_flop SE ) ( spare_0_00_flop SI ) ( spare_0_00_flop D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( spare_0_01_flop CLK ) ( u_chain0_0 CLK ) ( u_chain0_1 CLK ) ( u_chain0_2 CLK ) ( u_chain1_0 CLK ) ( u_chain2_0 CLK ) ( spare_0_02_flop CLK ) ( u_chain3_0 CLK ) ( u_chain3_1 CLK ) ( u_chain4_0 CLK ) ( u_chain4_1 CLK ) ( u_chain5_0 CLK ) ( u_chain5_1 CLK ) ( u_chain6_0 CLK ) ( u_chain6_1 CLK ) ( u_chain7_0 CLK ) ( u_chain7_1 CLK ) ( u_chain8_0 CLK ) ( u_chain8_1 CLK ) ( u_chain9_0 CLK ) ( u_chain9_1 CLK ) ( u_stray_q CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_0 SI ) + USE SIGNAL ;
    - scan_en ( u_chain0_0 SE ) ( u_chain0_1 SE ) ( u_chain0_2 SE ) ( u_chain1_0 SE ) ( u_chain1_1 SE ) ( u_chain2_0 SE ) ( spare_0_02_flop SE ) ( u_chain3_0 SE ) ( u_chain3_1 SE ) ( u_chain4_0 SE ) ( u_chain4_1 SE ) ( u_chain5_0 SE ) ( u_chain5_1 SE ) ( u_chain6_0 SE ) ( u_chain6_1 SE ) ( u_chain7_0 SE ) ( u_chain7_1 SE ) ( u_chain8_0 SE ) ( u_chain8_1 SE ) ( u_chain9_0 SE ) ( u_chain9_1 SE ) ( u_chain10_0 SE ) ( u_chain11_0 SE ) ( u_stray_q SE ) ( PIN scan_en ) + USE SIGNAL ;
    - u_chain0_0_qn ( u_chain0_0 QN ) ( u_chain0_1 SI ) + USE SIGNAL ;
    - u_chain0_1_qn ( u_chain0_1 QN ) ( u_chain0_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain0_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0 SI ) + USE SIGNAL ;
    - u_chain1_0_qn ( u_chain1_0 QN ) ( u_chain1_1 SI ) + USE SIGNAL ;
    - clk_cfg ( u_chain1_1 CLK ) ( PIN clk_cfg ) + USE CLOCK ;
    - scan_out[1] ( u_chain1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0 SI ) + USE SIGNAL ;
    - u_chain2_0_qn ( u_chain2_0 QN ) ( spare_0_02_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( spare_0_02_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0 SI ) + USE SIGNAL ;
    - u_chain3_0_qn ( u_chain3_0 QN ) ( u_chain3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_0 SI ) + USE SIGNAL ;
    - u_chain4_0_qn ( u_chain4_0 QN ) ( u_chain4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_0 SI ) + USE SIGNAL ;
    - u_chain5_0_qn ( u_chain5_0 QN ) ( u_chain5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_chain5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_0 SI ) + USE SIGNAL ;
    - u_chain6_0_qn ( u_chain6_0 QN ) ( u_chain6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_0 SI ) + USE SIGNAL ;
    - u_chain7_0_qn ( u_chain7_0 QN ) ( u_chain7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain8_0 SI ) + USE SIGNAL ;
    - u_chain8_0_qn ( u_chain8_0 QN ) ( u_chain8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain8_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain9_0 SI ) + USE SIGNAL ;
    - u_chain9_0_qn ( u_chain9_0 QN ) ( u_chain9_1 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_chain9_1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain10_0 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_chain10_0 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain11_0 SI ) + USE SIGNAL ;
    - clk_ref ( u_chain10_0 CLK ) ( u_chain11_0 CLK ) ( PIN clk_ref ) + USE CLOCK ;
    - scan_out[11] ( u_chain11_0 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
END NETS

END DESIGN
