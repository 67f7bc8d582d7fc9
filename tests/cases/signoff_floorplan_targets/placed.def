VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN colfax_tbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 160000 ) ;
COMPONENTS 4 ;
- u_slice0 tbu_slice + FIXED ( 2000 2000 ) N ;
- u_slice1 tbu_slice + FIXED ( 112000 2000 ) N ;
- u_slice2 tbu_slice + FIXED ( 232000 2000 ) N ;
- u_slice3 tbu_slice + FIXED ( 342000 2000 ) N ;
END COMPONENTS
PINS 4 ;
- m0_req_valid + NET m0_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -72 ) ( 12 72 )
    + PLACED ( 50000 160000 ) N ;
- m1_req_valid + NET m1_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -72 ) ( 12 72 )
    + PLACED ( 30000 0 ) N ;
- walk_req_valid + NET walk_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -72 ) ( 12 72 )
    + PLACED ( 240000 160000 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -72 -12 ) ( 72 12 )
    + PLACED ( 480000 80000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
