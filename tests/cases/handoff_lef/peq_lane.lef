# peq_lane abstract with four of its pins

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO peq_lane
  FOREIGN peq_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 80.568 BY 40.5 ;
  PIN al_lane_rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  80.484 32.352 80.568 32.376 ;
    END
  END al_lane_rst
  PIN al_marker_err
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  80.484 32.16 80.568 32.184 ;
    END
  END al_marker_err
  PIN al_parked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  80.484 31.968 80.568 31.992 ;
    END
  END al_parked
  PIN al_release
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  80.484 31.776 80.568 31.8 ;
    END
  END al_release
END peq_lane

END LIBRARY
