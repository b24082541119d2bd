VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN awg_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 246240 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_911 asap7sc7p5t 0 245970 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_0 fakeram_256x128 + FIXED ( 0 115200 ) FN ;
    - bank_1 fakeram_256x128 + FIXED ( 0 30240 ) FN ;
    - bank_2 fakeram_256x128 + FIXED ( 103280 115200 ) N ;
    - bank_3 fakeram_256x128 + FIXED ( 103280 30240 ) N ;
    - command_table fakeram_256x64 + FIXED ( 0 204240 ) FN ;
END COMPONENTS
END DESIGN
