VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN congestion_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;

COMPONENTS 3 ;
    - tap_west TAP + PLACED ( 5000 4000 ) N ;
    - tap_middle TAP + PLACED ( 15000 4000 ) N ;
    - tap_east TAP + PLACED ( 25000 4000 ) N ;
END COMPONENTS

PINS 18 ;
    - in0 + NET n0 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 2000 5000 ) N ;
    - in1 + NET n1 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 2500 5000 ) N ;
    - in2 + NET n2 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 3000 5000 ) N ;
    - in3 + NET n3 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 3500 5000 ) N ;
    - in4 + NET n4 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 4000 5000 ) N ;
    - in5 + NET n5 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 4500 5000 ) N ;
    - in6 + NET n6 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 5000 5000 ) N ;
    - in7 + NET n7 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 5500 5000 ) N ;
    - in8 + NET n8 + DIRECTION INPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 6000 5000 ) N ;
    - out0 + NET n0 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 22000 15000 ) N ;
    - out1 + NET n1 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 22500 15000 ) N ;
    - out2 + NET n2 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 23000 15000 ) N ;
    - out3 + NET n3 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 23500 15000 ) N ;
    - out4 + NET n4 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 24000 15000 ) N ;
    - out5 + NET n5 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 24500 15000 ) N ;
    - out6 + NET n6 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 25000 15000 ) N ;
    - out7 + NET n7 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 25500 15000 ) N ;
    - out8 + NET n8 + DIRECTION OUTPUT + USE SIGNAL + LAYER M1 ( -250 0 ) ( 250 500 ) + PLACED ( 26000 15000 ) N ;
END PINS

NETS 11 ;
    - n0 ( PIN in0 ) ( PIN out0 ) + USE SIGNAL ;
    - n1 ( PIN in1 ) ( PIN out1 ) + USE SIGNAL ;
    - n2 ( PIN in2 ) ( PIN out2 ) + USE SIGNAL ;
    - n3 ( PIN in3 ) ( PIN out3 ) + USE SIGNAL ;
    - n4 ( PIN in4 ) ( PIN out4 ) + USE SIGNAL ;
    - n5 ( PIN in5 ) ( PIN out5 ) + USE SIGNAL ;
    - n6 ( PIN in6 ) ( PIN out6 ) + USE SIGNAL ;
    - n7 ( PIN in7 ) ( PIN out7 ) + USE SIGNAL ;
    - n8 ( PIN in8 ) ( PIN out8 ) + USE SIGNAL ;
    - chain ( tap_west A ) ( tap_east A ) ( tap_middle A ) + USE SIGNAL ;
    - stray ( tap_west A ) ( tap_missing A ) + USE SIGNAL ;
END NETS

END DESIGN
