# Bad input for scripts/check_abstract.py (pin-access channels, review R5-5), written by hand:
# tests/cases/abstract_channels.lef with two obstruction rectangles added in pin channels: on M4,
# (0.120, 50.136) to (0.156, 50.304), 0.036 um ahead of the inner end of dec_data[63] (a channel
# 0.120 um deep where an obstruction wider than 0.025 um needs 0.072 um, 0.156 um); on M5,
# (53.856, 0) to (53.904, 0.156), 0.048 um wide and 0.024 um beside clk (needs 0.072 um). The check
# must fail on both.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rut
  FOREIGN rut 0 0 ;
  CLASS BLOCK ;
  SIZE 238.572 BY 132.57 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 0 53.832 0.084 ;
    END
  END clk
  PIN dec_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END dec_data[29]
  PIN dec_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END dec_data[31]
  PIN dec_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.084 50.232 ;
    END
  END dec_data[63]
  PIN vic_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.816 238.572 54.84 ;
    END
  END vic_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  236.08 132.53 238.08 132.57 ;
        RECT  236.08 0 238.08 0.04 ;
        RECT  236.08 0 238.08 132.57 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER LVTP ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M1 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M2 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M3 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M4 ;
     RECT  0.120 50.136 0.156 50.304 ;
     RECT  0.000 0.000 0.156 0.696 ;
     RECT  0.156 0.000 208.572 132.570 ;
     RECT  208.572 0.000 238.416 108.570 ;
     RECT  238.416 0.000 238.572 54.456 ;
     RECT  0.000 0.960 0.156 49.752 ;
     RECT  0.000 51.072 0.156 51.096 ;
     RECT  0.037 51.216 0.156 51.240 ;
     RECT  0.000 51.840 0.156 51.960 ;
     RECT  0.000 52.128 0.156 52.248 ;
     RECT  0.000 52.896 0.156 53.112 ;
     RECT  0.037 53.808 0.156 53.832 ;
     RECT  0.000 53.856 0.156 54.072 ;
     RECT  0.000 54.240 0.156 54.552 ;
     RECT  238.416 55.104 238.572 57.624 ;
     RECT  0.000 55.200 0.156 55.224 ;
     RECT  0.000 55.488 0.156 55.512 ;
     RECT  0.000 56.352 0.156 56.472 ;
     RECT  0.000 56.640 0.156 57.144 ;
     RECT  0.000 57.312 0.156 57.336 ;
     RECT  0.000 57.696 0.156 57.720 ;
     RECT  238.416 57.792 238.572 58.392 ;
     RECT  0.037 57.936 0.156 57.960 ;
     RECT  0.000 57.984 0.156 58.008 ;
     RECT  238.416 58.656 238.572 58.776 ;
     RECT  238.416 59.040 238.572 59.064 ;
     RECT  238.416 59.328 238.572 59.448 ;
     RECT  0.000 59.616 0.156 60.600 ;
     RECT  238.416 59.616 238.572 59.640 ;
     RECT  238.416 59.808 238.572 59.832 ;
     RECT  238.416 60.096 238.572 60.408 ;
     RECT  238.416 60.576 238.572 61.080 ;
     RECT  0.000 60.864 0.156 61.080 ;
     RECT  238.416 61.632 238.572 61.656 ;
     RECT  238.416 62.016 238.572 62.520 ;
     RECT  238.416 62.688 238.572 64.056 ;
     RECT  0.000 62.784 0.156 63.000 ;
     RECT  0.000 63.168 0.156 63.768 ;
     RECT  0.000 63.936 0.156 80.472 ;
     RECT  238.416 64.224 238.572 64.344 ;
     RECT  238.416 64.512 238.572 66.840 ;
     RECT  238.416 67.008 238.572 68.088 ;
     RECT  238.416 68.256 238.572 70.008 ;
     RECT  238.416 70.176 238.572 78.552 ;
     RECT  238.416 78.720 238.572 79.128 ;
     RECT  238.416 79.296 238.572 79.320 ;
     RECT  238.416 79.584 238.572 108.570 ;
     RECT  0.000 80.640 0.156 81.240 ;
     RECT  0.000 81.408 0.156 81.528 ;
     RECT  0.000 81.792 0.156 82.104 ;
     RECT  0.000 82.368 0.156 82.680 ;
     RECT  0.000 82.848 0.156 82.872 ;
     RECT  0.000 83.040 0.156 83.352 ;
     RECT  0.000 83.616 0.156 83.736 ;
     RECT  0.000 83.904 0.156 84.216 ;
     RECT  0.000 84.480 0.156 84.792 ;
     RECT  0.000 84.960 0.156 85.080 ;
     RECT  0.000 85.440 0.156 85.752 ;
     RECT  0.000 85.920 0.156 85.944 ;
     RECT  0.037 86.064 0.156 86.088 ;
     RECT  0.000 86.688 0.156 132.570 ;
    LAYER M5 ;
     RECT  53.856 0.000 53.904 0.156 ;
     RECT  0.000 0.000 37.752 0.156 ;
     RECT  39.360 0.000 53.736 0.156 ;
     RECT  53.904 0.000 63.000 0.156 ;
     RECT  63.264 0.000 63.288 0.156 ;
     RECT  63.456 0.000 63.480 0.156 ;
     RECT  63.648 0.000 63.672 0.156 ;
     RECT  63.936 0.000 63.960 0.156 ;
     RECT  64.320 0.000 64.344 0.156 ;
     RECT  64.512 0.000 64.536 0.156 ;
     RECT  64.800 0.000 64.824 0.156 ;
     RECT  65.280 0.000 67.128 0.156 ;
     RECT  69.888 0.000 238.572 0.156 ;
     RECT  0.000 0.156 238.572 132.570 ;
    LAYER M6 ;
     RECT  0.000 0.000 238.572 132.570 ;
    LAYER M7 ;
     RECT  0.000 0.000 238.572 132.570 ;
    LAYER M8 ;
     RECT  0.000 0.000 238.572 132.570 ;
    LAYER M9 ;
     RECT  0.000 0.000 238.572 132.570 ;
  END
END rut
END LIBRARY
