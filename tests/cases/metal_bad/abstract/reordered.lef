VERSION 5.8 ;
MACRO tiny
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0 3 10 ;
    END
  END VDD
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.1 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
  END
END tiny
END LIBRARY
