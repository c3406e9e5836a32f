VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l1d_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 126 ;
  PIN core_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.000 125.916 75.024 126.000 ;
    END
  END core_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 60.000 149.000 60.288 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 150 126 ;
  END
END l1d_part

END LIBRARY
