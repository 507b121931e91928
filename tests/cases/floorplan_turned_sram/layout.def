VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87156 104220 ) ;
COMPONENTS 10 ;
    - u_context.u_macro fakeregfile_128x64 + FIXED ( 1080 1104 ) FN ;
    - g_window[0].u_window.u_macro fakeregfile_128x64 + FIXED ( 1080 34704 ) FN ;
    - g_window[1].u_window.u_macro fakeregfile_128x64 + FIXED ( 1080 68304 ) FN ;
    - g_window[2].u_window.u_macro fakeregfile_128x64 + FIXED ( 39470 34704 ) FN ;
    - g_window[3].u_window.u_macro fakeregfile_128x64 + FIXED ( 39470 68304 ) N ;
    - g_path[0].u_path.u_macro fakeregfile_128x64 + FIXED ( 47830 34704 ) FN ;
    - g_path[1].u_path.u_macro fakeregfile_128x64 + FIXED ( 47830 68304 ) FN ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 61000 20250 ) N ;
    - near SDFHx1_ASAP7_75t_R + PLACED ( 10000 40230 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 87144 2076 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 87144 2316 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 87144 2556 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 87144 2796 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 104208 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( near CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( near SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - chain ( first QN ) ( second SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS
END DESIGN
