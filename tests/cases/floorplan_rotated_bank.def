VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN awg_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93312 246240 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1728 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - bank_rotated fakeram_256x128 + PLACED ( 2000 40000 ) E ;
    - feedback_register DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - fb_valid + NET fb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40008 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -46656 -272 ) ( 46656 272 )
        + FIXED ( 46656 120000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - fb_valid ( PIN fb_valid ) ( feedback_register D ) + USE SIGNAL ;
END NETS
END DESIGN
