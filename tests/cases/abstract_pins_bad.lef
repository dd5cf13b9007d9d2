VERSION 5.8 ;
MACRO gctx
  CLASS BLOCK ;
  SIZE 245.16 BY 122.58 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 122.544 122.508 122.562 122.58 ;
    END
  END clk
END gctx
END LIBRARY
