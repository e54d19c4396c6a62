VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2s_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - g0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 594 0 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - g5 INVx1_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - g6 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - g7 INVx1_ASAP7_75t_R + PLACED ( 1242 0 ) N ;
    - g8 INVx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - g9 INVx1_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - g10 INVx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - g11 INVx1_ASAP7_75t_R + PLACED ( 594 270 ) FS ;
    - g12 INVx1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - g13 INVx1_ASAP7_75t_R + PLACED ( 918 270 ) FS ;
    - g14 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - g15 INVx1_ASAP7_75t_R + PLACED ( 1242 270 ) FS ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
END COMPONENTS
END DESIGN
