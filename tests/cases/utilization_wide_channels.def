VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gittern_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 300000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 9629 BY 1 STEP 54 0 ;
ROW ROW_1110 asap7sc7p5t 0 299700 N DO 9629 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_channel_0 awg_channel + FIXED ( 10000 4320 ) N ;
    - u_channel_1 awg_channel + FIXED ( 130000 4320 ) N ;
    - u_channel_2 awg_channel + FIXED ( 250000 4320 ) N ;
    - u_channel_3 awg_channel + FIXED ( 370000 4320 ) N ;
END COMPONENTS
END DESIGN
