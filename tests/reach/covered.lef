# ----------------------------------------------------------------------------
# covered.lef
# Small abstract with one VSS pin covered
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
     RECT  195 0 215 32 ;
     RECT  0 0 10 32 ;
     RECT  30 0 40 17 ;
     RECT  60 0 170 17 ;
     RECT  190 0 195 17 ;
     RECT  215 0 340 17 ;
     RECT  360 0 370 17 ;
     RECT  390 0 400 32 ;
     RECT  30 17 195 32 ;
     RECT  215 17 370 32 ;
     RECT  0 32 400 168 ;
     RECT  0 168 10 200 ;
     RECT  30 168 195 183 ;
     RECT  215 168 370 183 ;
     RECT  390 168 400 200 ;
     RECT  30 183 40 200 ;
     RECT  60 183 170 200 ;
     RECT  190 183 195 200 ;
     RECT  215 183 340 200 ;
     RECT  360 183 370 200 ;
  END
END block
END LIBRARY
