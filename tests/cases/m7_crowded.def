VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10368 5184 ) ;
TRACKS X 16 DO 162 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 81 STEP 64 LAYER M7 ;
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 1728 0 ) ( 3456 5184 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 8640 5184 ) ;
END BLOCKAGES
PINS 1 ;
    - fb_valid + NET fb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 160 5084 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M7 544 + SHAPE STRIPE ( 4784 0 ) ( 4784 5184 )
      NEW M7 544 + SHAPE STRIPE ( 2592 0 ) ( 2592 5184 )
      + USE POWER ;
    - VSS + ROUTED M7 6200 + SHAPE STRIPE ( 6700 0 ) ( 6700 5184 )
      + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - fb_valid ( PIN fb_valid ) + USE SIGNAL ;
    - crossing
      + ROUTED M7 ( 2064 400 ) ( * 4800 )
      NEW M6 ( 2064 400 ) VIA67
      NEW M7 ( 2064 4800 ) RECT ( -16 -20 80 20 )
      + USE SIGNAL ;
END NETS
END DESIGN
