VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 0.72 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 2.0 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 21 0 21.2 0.72 ;
    END
  END b
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 50 ;
  END
END block
END LIBRARY
