VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - c INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - d BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
