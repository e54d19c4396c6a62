VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2s_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 504360 ) ;
COMPONENTS 4 ;
    - u_bank0 l2s_bank + FIXED ( 2160 321030 ) N ;
    - u_bank1 l2s_bank + FIXED ( 271852 321030 ) N ;
    - u_bank2 l2s_bank + FIXED ( 2160 7560 ) FS ;
    - u_bank3 l2s_bank + FIXED ( 253852 7560 ) FS ;
END COMPONENTS
END DESIGN
