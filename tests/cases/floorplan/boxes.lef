VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO osb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN osb_slice 0 0 ;
  SIZE 4.320 BY 4.320 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 0.500 4.320 0.524 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 2.500 4.320 2.524 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 0.900 4.320 0.924 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 2.900 4.320 2.924 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 1.300 4.320 1.324 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.296 3.300 4.320 3.324 ;
    END
  END scan_out[2]
  OBS
    LAYER M1 ;
      RECT 0 0 4.320 4.320 ;
  END
END osb_slice

MACRO osb_xbar
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN osb_xbar 0 0 ;
  SIZE 6.480 BY 2.160 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.000 0.000 3.024 0.024 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.400 0.000 1.424 0.024 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.400 0.000 3.424 0.024 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.800 0.000 1.824 0.024 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.800 0.000 3.824 0.024 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.200 0.000 2.224 0.024 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.200 0.000 4.224 0.024 ;
    END
  END scan_out[3]
  OBS
    LAYER M1 ;
      RECT 0 0 6.480 2.160 ;
  END
END osb_xbar

END LIBRARY
