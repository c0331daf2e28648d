VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO flrx
  FOREIGN flrx 0 0 ;
  CLASS BLOCK ;
  SIZE 300 BY 250 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  140.07 0 140.21 0.485 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  150.19 0 150.33 0.485 ;
    END
  END core_rst_n
  PIN status_lock[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  160.31 0 160.45 0.485 ;
    END
  END status_lock[0]
  PIN status_lock[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  161.23 0 161.37 0.485 ;
    END
  END status_lock[1]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 34.28 289.88 37.48 ;
        RECT  10.12 134.28 289.88 137.48 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 84.28 289.88 87.48 ;
        RECT  10.12 184.28 289.88 187.48 ;
    END
  END VGND
  OBS
    LAYER li1 ;
     RECT  0 0 300 250 ;
    LAYER met1 ;
     RECT  0 0 300 250 ;
    LAYER met2 ;
     RECT  0 0 300 250 ;
    LAYER met3 ;
     RECT  0 0 300 250 ;
    LAYER met4 ;
     RECT  0 0 300 250 ;
    LAYER met5 ;
     RECT  0 0 300 250 ;
  END
END flrx
END LIBRARY
