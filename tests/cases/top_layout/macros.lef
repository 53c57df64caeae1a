VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO peq_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 8 ;
END peq_lane

MACRO fakeram7_64x256
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 10 ;
END fakeram7_64x256

MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5 BY 20 ;
END fakeram_256x128

END LIBRARY
