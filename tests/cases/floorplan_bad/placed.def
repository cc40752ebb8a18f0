VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 66400 ) ;
COMPONENTS 3 ;
    - g_lane\[0\].u_ingress.u_buffer.u_macro fakeregfile_32x46 + FIXED ( 2160 2160 ) S ;
    - g_ring\[0\].u_ring.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 20000 ) N ;
    - u_regs.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 42 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
