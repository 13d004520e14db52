# Abstract with misplaced pins, for make check-abstract-bad
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kenora_ec
  FOREIGN kenora_ec 0 0 ;
  CLASS BLOCK ;
  SIZE 3077.4 BY 2382.72 ;
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3076.915 1200.0 3077.4 1200.3 ;
    END
  END tx_valid
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  100.0 0 100.14 0.485 ;
    END
  END dsp_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2900.0 0 2900.14 0.485 ;
    END
  END adc_data[0]
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT  3067.4 1800.0 3077.4 1803.2 ;
    END
  END rx_valid
  PIN debug_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1500.0 2382.235 1500.14 2382.72 ;
    END
  END debug_out
  PIN vccd1
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  1500.0 1000.0 1501.6 1200.0 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 2345.76 10 2348.96 ;
    END
  END vccd1
  PIN vssd1
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 2291.36 10 2294.56 ;
    END
  END vssd1
  OBS
    LAYER met1 ;
     RECT  0 0 3077.4 2382.72 ;
  END
END kenora_ec
END LIBRARY
