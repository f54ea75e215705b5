VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 6 ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 2160 5130 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 4320 5130 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 6480 5130 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 8100 ) N ;
    - u_stray INVx1_ASAP7_75t_L + PLACED ( 11000 8100 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 4320 8100 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3036 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 2016 19958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7020 19958 ) N ;
    - stk_valid + NET stk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8004 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60 -9000 ) ( 60 9000 )
        + FIXED ( 5000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 120 + SHAPE STRIPE ( 5000 1000 ) ( 5000 19000 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_first CLK ) ( u_second CLK ) ( u_sync.meta CLK ) ( u_plain CLK ) ;
    - scan_en ( PIN scan_en ) ( u_first SE ) ( u_second SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) ;
    - chain_1 ( u_first QN ) ( u_second SI ) ;
    - chain_2 ( u_second QN ) ( u_sync.meta SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta QN ) ;
    - stk_valid ( PIN stk_valid ) ( u_plain QN ) ;
    - data_in ( u_tie L ) ( u_first D ) ( u_second D ) ( u_sync.meta D ) ( u_plain D ) ( u_stray A ) ;
    - data_out ( u_stray Y ) ;
END NETS
END DESIGN
