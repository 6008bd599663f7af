# bad input: pix_data[0] and pix_data[1] swapped on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO dsce_1k
  CLASS BLOCK ;
  SIZE 269.73 BY 89.91 ;
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.092 0.084 28.116 ;
    END
  END pix_data[0]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.804 0.084 27.828 ;
    END
  END pix_data[1]
  PIN bs_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.646 44.604 269.73 44.628 ;
    END
  END bs_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.844 0 134.868 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.58 0 3.124 89.91 ;
    END
  END VDD
END dsce_1k
END LIBRARY
