VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO edge_case
  FOREIGN edge_case 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.1 0.72 20.3 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 21.06 0.72 21.26 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.1 30 40.3 30.72 ;
    END
  END data_out
END edge_case
END LIBRARY
