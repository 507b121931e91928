VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rob_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rob_bank 0 0 ;
  SIZE 50 BY 70 ;
END rob_bank

END LIBRARY
