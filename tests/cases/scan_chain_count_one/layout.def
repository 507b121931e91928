VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9988 2076 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9988 2316 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9988 2556 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9988 2796 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( core_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_flop QN ) ;
END NETS
END DESIGN
