VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_temp_sensor 0 0 ;
  SIZE 30.000 BY 30.000 ;
  # Pins lie on M4 tracks when the macro is placed R0 with its origin on a multiple of 0.048 um in y.
  PIN droop_alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.600 0.240 9.624 ;
    END
  END droop_alarm
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.080 0.240 10.104 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.560 0.240 10.584 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.040 0.240 11.064 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.520 0.240 11.544 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.240 12.024 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.480 0.240 12.504 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.960 0.240 12.984 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.440 0.240 13.464 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.920 0.240 13.944 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.400 0.240 14.424 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.880 0.240 14.904 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.240 15.384 ;
    END
  END code[11]
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.320 0.240 16.344 ;
    END
  END ring_clk
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.280 0.240 17.304 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.760 0.240 17.784 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.240 0.240 18.264 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.720 0.240 18.744 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.200 0.240 19.224 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.680 0.240 19.704 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.160 0.240 20.184 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.640 0.240 20.664 ;
    END
  END cfg[7]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.664 0.000 2.208 30.000 ;
        RECT 9.344 0.000 9.888 30.000 ;
        RECT 17.024 0.000 17.568 30.000 ;
        RECT 24.704 0.000 25.248 30.000 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 5.504 0.000 6.048 30.000 ;
        RECT 13.184 0.000 13.728 30.000 ;
        RECT 20.864 0.000 21.408 30.000 ;
        RECT 28.544 0.000 29.088 30.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.336 0.000 30.000 30.000 ;
      RECT 0.000 0.000 0.336 9.528 ;
      RECT 0.000 9.696 0.336 10.008 ;
      RECT 0.000 10.176 0.336 10.488 ;
      RECT 0.000 10.656 0.336 10.968 ;
      RECT 0.000 11.136 0.336 11.448 ;
      RECT 0.000 11.616 0.336 11.928 ;
      RECT 0.000 12.096 0.336 12.408 ;
      RECT 0.000 12.576 0.336 12.888 ;
      RECT 0.000 13.056 0.336 13.368 ;
      RECT 0.000 13.536 0.336 13.848 ;
      RECT 0.000 14.016 0.336 14.328 ;
      RECT 0.000 14.496 0.336 14.808 ;
      RECT 0.000 14.976 0.336 15.288 ;
      RECT 0.000 15.456 0.336 16.248 ;
      RECT 0.000 16.416 0.336 17.208 ;
      RECT 0.000 17.376 0.336 17.688 ;
      RECT 0.000 17.856 0.336 18.168 ;
      RECT 0.000 18.336 0.336 18.648 ;
      RECT 0.000 18.816 0.336 19.128 ;
      RECT 0.000 19.296 0.336 19.608 ;
      RECT 0.000 19.776 0.336 20.088 ;
      RECT 0.000 20.256 0.336 20.568 ;
      RECT 0.000 20.736 0.336 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 1.592 30.000 ;
      RECT 2.280 0.000 5.432 30.000 ;
      RECT 6.120 0.000 9.272 30.000 ;
      RECT 9.960 0.000 13.112 30.000 ;
      RECT 13.800 0.000 16.952 30.000 ;
      RECT 17.640 0.000 20.792 30.000 ;
      RECT 21.480 0.000 24.632 30.000 ;
      RECT 25.320 0.000 28.472 30.000 ;
      RECT 29.160 0.000 30.000 30.000 ;
  END
END droop_temp_sensor

END LIBRARY
