VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO temp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN temp_sensor 0 0 ;
  SIZE 240 BY 180 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 20.06 179.00 20.26 180.00 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 24.86 179.00 25.06 180.00 ;
    END
  END start
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 29.66 179.00 29.86 180.00 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 34.46 179.00 34.66 180.00 ;
    END
  END sel[1]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 39.26 179.00 39.46 180.00 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 44.06 179.00 44.26 180.00 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 48.86 179.00 49.06 180.00 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 53.66 179.00 53.86 180.00 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 58.46 179.00 58.66 180.00 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 63.26 179.00 63.46 180.00 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 68.06 179.00 68.26 180.00 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 72.86 179.00 73.06 180.00 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 77.66 179.00 77.86 180.00 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 82.46 179.00 82.66 180.00 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 87.26 179.00 87.46 180.00 ;
    END
  END code[9]
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 40 0 70 30 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 170 0 200 30 ;
    END
  END AVSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 240 180 ;
    LAYER Metal2 ;
      RECT 0 0 240 178.76 ;
      RECT 0.00 178.76 19.82 180 ;
      RECT 20.50 178.76 24.62 180 ;
      RECT 25.30 178.76 29.42 180 ;
      RECT 30.10 178.76 34.22 180 ;
      RECT 34.90 178.76 39.02 180 ;
      RECT 39.70 178.76 43.82 180 ;
      RECT 44.50 178.76 48.62 180 ;
      RECT 49.30 178.76 53.42 180 ;
      RECT 54.10 178.76 58.22 180 ;
      RECT 58.90 178.76 63.02 180 ;
      RECT 63.70 178.76 67.82 180 ;
      RECT 68.50 178.76 72.62 180 ;
      RECT 73.30 178.76 77.42 180 ;
      RECT 78.10 178.76 82.22 180 ;
      RECT 82.90 178.76 87.02 180 ;
      RECT 87.70 178.76 240 180 ;
    LAYER Metal3 ;
      RECT 0 0 240 180 ;
    LAYER Metal4 ;
      RECT 0 0 240 180 ;
    LAYER Metal5 ;
      RECT 0 0 240 180 ;
  END
END temp_sensor

END LIBRARY
