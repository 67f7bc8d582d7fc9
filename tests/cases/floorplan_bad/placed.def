VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - u_sram fakeram7_128x64 + FIXED ( 0 0 ) E ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 540 ) N ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 30000 35100 ) N ;
    - u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 26000 540 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 28000 540 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20012 39880 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 21020 39880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 22028 39880 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -120 ) ( 12 120 )
        + FIXED ( 23036 39880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 24044 39880 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 25052 120 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( u_sync.stage1 CLK ) ( u_gate.u_icg CLK ) + USE SIGNAL
      + ROUTED M5 ( 20012 39880 ) ( * 30240 ) M4_M3 ;
    - gate_low ( tie0 L ) ( u_gate.u_icg SE ) + USE SIGNAL ;
    - gclk ( u_gate.u_icg GCLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( u_sync.stage1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - n1 ( flop0 QN ) ( u_sync.stage1 SI ) ( u_sync.stage1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1 QN ) ( flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
