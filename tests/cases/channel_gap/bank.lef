VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2s_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 253.692 BY 170.37 ;
END l2s_bank

END LIBRARY
