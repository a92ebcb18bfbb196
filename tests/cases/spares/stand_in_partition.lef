VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ltj_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.9 19.964 30 20.036 ;
    END
  END clk
END ltj_engine

END LIBRARY
