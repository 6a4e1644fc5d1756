VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 11520 ) ;
ROW ROW_0 asap7sc7p5t 10260 0 N DO 130 BY 42 STEP 54 270 ;
COMPONENTS 7 ;
    - u_ram ram_large + FIXED ( 0 0 ) W ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10260 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10260 270 ) FS ;
    - chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - chain_3 SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 17238 5760 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 1000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 1200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 1400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 1600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 2000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 2200 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 2400 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 17238 2600 ) N ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( u_ram clk ) ( chain_0 CLK ) ( chain_1 CLK ) ( chain_2 CLK ) ( chain_3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0 SE ) ( chain_1 SE ) ( chain_2 SE ) ( chain_3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( chain_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( chain_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( chain_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
