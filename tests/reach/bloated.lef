# ----------------------------------------------------------------------------
# bloated.lef
# Small abstract with the supply pins under its obstruction
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block 0 0 ;
  SIZE 400 BY 200 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  40 0 60 17 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  170 0 190 17 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  340 0 360 17 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  40 183 60 200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  170 183 190 200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  340 183 360 200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 0 30 32 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  195 0 215 32 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  370 0 390 32 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  10 168 30 200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  195 168 215 200 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  370 168 390 200 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 400 200 ;
    LAYER TopMetal2 ;
     RECT  0 0 400 200 ;
  END
END block
END LIBRARY
