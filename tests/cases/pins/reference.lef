# four pins of the base's abstract, the reference of the pin order check's own test
VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO dsce
  CLASS BLOCK ;
  SIZE 290.79 BY 96.93 ;
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.012 0.084 30.036 ;
    END
  END pix_data[0]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.3 0.084 30.324 ;
    END
  END pix_data[1]
  PIN bs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  290.706 48.012 290.79 48.036 ;
    END
  END bs_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.38 0 145.404 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.58 0 3.124 96.93 ;
    END
  END VDD
END dsce
END LIBRARY
