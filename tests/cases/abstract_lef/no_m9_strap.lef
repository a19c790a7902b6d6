# The VSS pin has an M8 strap but none on M9, where the bumps land.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pbuf
  FOREIGN pbuf 0 0 ;
  CLASS BLOCK ;
  SIZE 279.845 BY 199.298 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M8 ;
        RECT  2.08 193.16 275.052 195.16 ;
      LAYER M9 ;
        RECT  273.052 3.16 275.052 195.16 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
    PORT
      LAYER M8 ;
        RECT  4.78 8.16 275.324 10.16 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.776 0 11.808 0.069 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 279.845 199.298 ;
  END
END pbuf

END LIBRARY
