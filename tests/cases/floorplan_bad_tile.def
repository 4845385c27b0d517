VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - loose_c SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - loose_d SDFHx1_ASAP7_75t_R ;
    - plain_e DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 9016 9958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1080 2000 ) ( 18920 2000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( loose_c CLK ) ( loose_d CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - link_ab ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - tail_b ( chain_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
