VERSION 5.8 ;
DESIGN peq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80568 40500 ) ( 80568 ) ;
END DESIGN
