VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.048 0.084 2.072 ;
    END
  END in_a
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.000 0 10.024 0.084 ;
    END
  END out_b
END block
END LIBRARY
