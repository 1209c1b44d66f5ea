VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO banjul_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 95.958 BY 96.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 47.952 0 47.976 0.084 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.6 0 3.624 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.04 0 5.064 0.084 ;
    END
  END scan_out[0]
  PIN alpha_rd_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30.012 0.084 30.036 ;
    END
  END alpha_rd_addr[0]
  PIN sample_rd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.012 0.084 60.036 ;
    END
  END sample_rd_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 94.212 1.071 94.332 95.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 91.512 1.071 91.632 95.049 ;
    END
  END VSS
END banjul_tile

END LIBRARY
