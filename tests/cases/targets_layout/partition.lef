VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO peq_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78.678 BY 39.69 ;
END peq_lane

END LIBRARY
