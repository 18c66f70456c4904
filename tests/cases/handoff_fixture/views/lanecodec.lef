VERSION 5.8 ;
MACRO lanecodec
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    PORT
      LAYER M4 ;
        RECT 0.95 -0.05 1.05 0.05 ;
    END
  END clk
  PIN din
    PORT
      LAYER M4 ;
        RECT 2.95 -0.05 3.05 0.05 ;
    END
  END din
  PIN dout
    PORT
      LAYER M4 ;
        RECT 4.95 -0.05 5.05 0.05 ;
    END
  END dout
  PIN VDD
    PORT
      LAYER M9 ;
        RECT 4.8 1.8 5.2 2.2 ;
        RECT 0 1.8 10 2.2 ;
    END
  END VDD
  PIN VSS
    PORT
      LAYER M9 ;
        RECT 4.8 5.8 5.2 6.2 ;
        RECT 0 5.8 10 6.2 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 2 2 8 8 ;
  END
END lanecodec
END LIBRARY
