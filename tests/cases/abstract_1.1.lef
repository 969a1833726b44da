# Release-1.1 block abstract (handoff/rut.lef of 03c91cc, written by laypnr write_abstract_lef in
# flow/views.tcl), kept whole as a bad input for scripts/check_abstract.py: every one of its 219
# signal pin shapes (M4 west and east, M5 south) lies under the M4 or M5 obstruction, so the
# pin-access channel rule must fail on all 219 (review R5-5).
# generated-by: laypnr 0.25.0 source=a6fef608b6be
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
  PIN dec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.368 0.084 58.392 ;
    END
  END dec_data[0]
  PIN dec_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.184 0.084 53.208 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.084 52.824 ;
    END
  END dec_data[15]
  PIN dec_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END dec_data[16]
  PIN dec_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END dec_data[17]
  PIN dec_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END dec_data[18]
  PIN dec_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END dec_data[19]
  PIN dec_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END dec_data[1]
  PIN dec_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END dec_data[20]
  PIN dec_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END dec_data[21]
  PIN dec_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END dec_data[22]
  PIN dec_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END dec_data[23]
  PIN dec_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END dec_data[24]
  PIN dec_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END dec_data[25]
  PIN dec_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END dec_data[26]
  PIN dec_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.084 51.48 ;
    END
  END dec_data[27]
  PIN dec_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END dec_data[28]
  PIN dec_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END dec_data[29]
  PIN dec_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.084 58.488 ;
    END
  END dec_data[2]
  PIN dec_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END dec_data[30]
  PIN dec_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END dec_data[31]
  PIN dec_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.084 59.064 ;
    END
  END dec_data[32]
  PIN dec_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END dec_data[33]
  PIN dec_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.084 59.256 ;
    END
  END dec_data[34]
  PIN dec_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.328 0.084 59.352 ;
    END
  END dec_data[35]
  PIN dec_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END dec_data[36]
  PIN dec_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.084 57.912 ;
    END
  END dec_data[37]
  PIN dec_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.424 0.084 59.448 ;
    END
  END dec_data[38]
  PIN dec_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END dec_data[39]
  PIN dec_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.848 0.084 58.872 ;
    END
  END dec_data[3]
  PIN dec_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END dec_data[40]
  PIN dec_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.272 0.084 58.296 ;
    END
  END dec_data[41]
  PIN dec_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END dec_data[42]
  PIN dec_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END dec_data[43]
  PIN dec_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END dec_data[44]
  PIN dec_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END dec_data[45]
  PIN dec_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END dec_data[46]
  PIN dec_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END dec_data[47]
  PIN dec_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END dec_data[48]
  PIN dec_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.084 51.672 ;
    END
  END dec_data[49]
  PIN dec_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END dec_data[4]
  PIN dec_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.032 0.084 52.056 ;
    END
  END dec_data[50]
  PIN dec_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END dec_data[51]
  PIN dec_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END dec_data[52]
  PIN dec_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END dec_data[53]
  PIN dec_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.568 0.084 53.592 ;
    END
  END dec_data[54]
  PIN dec_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.084 53.688 ;
    END
  END dec_data[55]
  PIN dec_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END dec_data[56]
  PIN dec_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END dec_data[57]
  PIN dec_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END dec_data[58]
  PIN dec_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.92 0.084 49.944 ;
    END
  END dec_data[59]
  PIN dec_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.084 57.528 ;
    END
  END dec_data[5]
  PIN dec_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.016 0.084 50.04 ;
    END
  END dec_data[60]
  PIN dec_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.824 0.084 49.848 ;
    END
  END dec_data[61]
  PIN dec_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.112 0.084 50.136 ;
    END
  END dec_data[62]
  PIN dec_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.084 50.232 ;
    END
  END dec_data[63]
  PIN dec_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.656 0.084 58.68 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END dec_data[9]
  PIN dec_ready[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END dec_ready[0]
  PIN dec_ready[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.592 0.084 50.616 ;
    END
  END dec_ready[1]
  PIN dec_ready[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END dec_ready[2]
  PIN dec_ready[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.084 50.328 ;
    END
  END dec_ready[3]
  PIN dec_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.084 50.808 ;
    END
  END dec_valid[0]
  PIN dec_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.084 50.52 ;
    END
  END dec_valid[1]
  PIN dec_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END dec_valid[2]
  PIN dec_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END dec_valid[3]
  PIN ins_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.864 0.084 0.888 ;
    END
  END ins_data[0]
  PIN ins_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.112 0.084 86.136 ;
    END
  END ins_data[10]
  PIN ins_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.4 0.084 86.424 ;
    END
  END ins_data[11]
  PIN ins_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.248 0.084 85.272 ;
    END
  END ins_data[12]
  PIN ins_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.152 0.084 85.176 ;
    END
  END ins_data[13]
  PIN ins_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.208 0.084 86.232 ;
    END
  END ins_data[14]
  PIN ins_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.824 0.084 85.848 ;
    END
  END ins_data[15]
  PIN ins_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.084 61.464 ;
    END
  END ins_data[16]
  PIN ins_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END ins_data[17]
  PIN ins_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.084 61.56 ;
    END
  END ins_data[18]
  PIN ins_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.084 61.368 ;
    END
  END ins_data[19]
  PIN ins_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.768 0.084 0.792 ;
    END
  END ins_data[1]
  PIN ins_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.248 0.084 61.272 ;
    END
  END ins_data[20]
  PIN ins_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.824 0.084 61.848 ;
    END
  END ins_data[21]
  PIN ins_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END ins_data[22]
  PIN ins_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.084 80.568 ;
    END
  END ins_data[23]
  PIN ins_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.944 0.084 82.968 ;
    END
  END ins_data[24]
  PIN ins_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.6 0.084 81.624 ;
    END
  END ins_data[25]
  PIN ins_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.752 0.084 82.776 ;
    END
  END ins_data[26]
  PIN ins_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.384 0.084 84.408 ;
    END
  END ins_data[27]
  PIN ins_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END ins_data[28]
  PIN ins_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.808 0.084 83.832 ;
    END
  END ins_data[29]
  PIN ins_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END ins_data[2]
  PIN ins_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.52 0.084 83.544 ;
    END
  END ins_data[30]
  PIN ins_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.272 0.084 82.296 ;
    END
  END ins_data[31]
  PIN ins_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.084 82.2 ;
    END
  END ins_data[32]
  PIN ins_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.084 83.448 ;
    END
  END ins_data[33]
  PIN ins_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END ins_data[34]
  PIN ins_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END ins_data[35]
  PIN ins_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.084 62.04 ;
    END
  END ins_data[36]
  PIN ins_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.084 61.176 ;
    END
  END ins_data[37]
  PIN ins_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END ins_data[38]
  PIN ins_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.92 0.084 61.944 ;
    END
  END ins_data[39]
  PIN ins_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.496 0.084 86.52 ;
    END
  END ins_data[3]
  PIN ins_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END ins_data[40]
  PIN ins_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END ins_data[41]
  PIN ins_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END ins_data[42]
  PIN ins_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.084 61.656 ;
    END
  END ins_data[43]
  PIN ins_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END ins_data[44]
  PIN ins_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.084 62.232 ;
    END
  END ins_data[45]
  PIN ins_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.768 0.084 60.792 ;
    END
  END ins_data[46]
  PIN ins_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.672 0.084 60.696 ;
    END
  END ins_data[47]
  PIN ins_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.016 0.084 86.04 ;
    END
  END ins_data[4]
  PIN ins_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.304 0.084 86.328 ;
    END
  END ins_data[5]
  PIN ins_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.592 0.084 86.616 ;
    END
  END ins_data[6]
  PIN ins_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.344 0.084 85.368 ;
    END
  END ins_data[7]
  PIN ins_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.288 0.084 84.312 ;
    END
  END ins_data[8]
  PIN ins_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.864 0.084 84.888 ;
    END
  END ins_data[9]
  PIN ins_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END ins_ready
  PIN ins_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.52 0.084 59.544 ;
    END
  END ins_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 0 68.088 0.084 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.792 0 69.816 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 0 69.72 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.6 0 69.624 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.504 0 69.528 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.312 0 69.336 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 0 69.24 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 0 69.144 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 0 69.048 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.736 0 68.76 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.64 0 68.664 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.544 0 68.568 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.448 0 68.472 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 0 68.376 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 0 68.28 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 0 68.184 0.084 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.084 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.872 0 67.896 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.776 0 67.8 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.824 0 37.848 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 0 37.944 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 0 38.04 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 0 38.136 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 0 38.232 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 0 38.424 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 0 38.52 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 0 38.616 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 0 38.808 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 0 38.904 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 0 39 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.072 0 39.096 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 0 39.192 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 0 39.288 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 0 63.096 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.552 0 63.576 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 0 63.384 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.744 0 63.768 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 0 63.864 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 0 64.056 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 0 64.152 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 0 64.248 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 0 64.632 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 0 64.728 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 0 64.92 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 0 65.112 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 0 65.016 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 0 65.208 0.084 ;
    END
  END scan_out[9]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.68 0 67.704 0.084 ;
    END
  END tck
  PIN tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.584 0 67.608 0.084 ;
    END
  END tdi
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.488 0 67.512 0.084 ;
    END
  END tdo
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 0 67.416 0.084 ;
    END
  END test_mode
  PIN tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.296 0 67.32 0.084 ;
    END
  END tms
  PIN trst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.2 0 67.224 0.084 ;
    END
  END trst_n
  PIN vic_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 59.904 238.572 59.928 ;
    END
  END vic_data[0]
  PIN vic_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.92 238.572 61.944 ;
    END
  END vic_data[10]
  PIN vic_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 58.848 238.572 58.872 ;
    END
  END vic_data[11]
  PIN vic_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.824 238.572 61.848 ;
    END
  END vic_data[12]
  PIN vic_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 58.944 238.572 58.968 ;
    END
  END vic_data[13]
  PIN vic_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 57.696 238.572 57.72 ;
    END
  END vic_data[14]
  PIN vic_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 58.56 238.572 58.584 ;
    END
  END vic_data[15]
  PIN vic_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 60.48 238.572 60.504 ;
    END
  END vic_data[16]
  PIN vic_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 58.464 238.572 58.488 ;
    END
  END vic_data[17]
  PIN vic_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 59.52 238.572 59.544 ;
    END
  END vic_data[18]
  PIN vic_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 59.232 238.572 59.256 ;
    END
  END vic_data[19]
  PIN vic_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 59.136 238.572 59.16 ;
    END
  END vic_data[1]
  PIN vic_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.152 238.572 61.176 ;
    END
  END vic_data[20]
  PIN vic_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 60 238.572 60.024 ;
    END
  END vic_data[21]
  PIN vic_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 66.912 238.572 66.936 ;
    END
  END vic_data[22]
  PIN vic_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 78.624 238.572 78.648 ;
    END
  END vic_data[23]
  PIN vic_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 70.08 238.572 70.104 ;
    END
  END vic_data[24]
  PIN vic_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 79.2 238.572 79.224 ;
    END
  END vic_data[25]
  PIN vic_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 68.16 238.572 68.184 ;
    END
  END vic_data[26]
  PIN vic_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 79.488 238.572 79.512 ;
    END
  END vic_data[27]
  PIN vic_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 62.592 238.572 62.616 ;
    END
  END vic_data[28]
  PIN vic_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 79.392 238.572 79.416 ;
    END
  END vic_data[29]
  PIN vic_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 59.712 238.572 59.736 ;
    END
  END vic_data[2]
  PIN vic_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.624 238.572 54.648 ;
    END
  END vic_data[30]
  PIN vic_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.528 238.572 54.552 ;
    END
  END vic_data[31]
  PIN vic_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.536 238.572 61.56 ;
    END
  END vic_data[3]
  PIN vic_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.728 238.572 61.752 ;
    END
  END vic_data[4]
  PIN vic_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 64.128 238.572 64.152 ;
    END
  END vic_data[5]
  PIN vic_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 64.416 238.572 64.44 ;
    END
  END vic_data[6]
  PIN vic_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.44 238.572 61.464 ;
    END
  END vic_data[7]
  PIN vic_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.248 238.572 61.272 ;
    END
  END vic_data[8]
  PIN vic_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 61.344 238.572 61.368 ;
    END
  END vic_data[9]
  PIN vic_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.816 238.572 54.84 ;
    END
  END vic_ready
  PIN vic_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.72 238.572 54.744 ;
    END
  END vic_req_ready
  PIN vic_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 55.008 238.572 55.032 ;
    END
  END vic_req_valid
  PIN vic_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  238.488 54.912 238.572 54.936 ;
    END
  END vic_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  236.08 132.53 238.08 132.57 ;
        RECT  236.08 0 238.08 0.04 ;
        RECT  230.08 132.53 232.08 132.57 ;
        RECT  230.08 0 232.08 0.04 ;
        RECT  224.08 132.53 226.08 132.57 ;
        RECT  224.08 0 226.08 0.04 ;
        RECT  218.08 132.53 220.08 132.57 ;
        RECT  218.08 0 220.08 0.04 ;
        RECT  212.08 132.53 214.08 132.57 ;
        RECT  212.08 0 214.08 0.04 ;
        RECT  206.08 132.53 208.08 132.57 ;
        RECT  206.08 0 208.08 0.04 ;
        RECT  200.08 132.53 202.08 132.57 ;
        RECT  200.08 0 202.08 0.04 ;
        RECT  194.08 132.53 196.08 132.57 ;
        RECT  194.08 0 196.08 0.04 ;
        RECT  188.08 132.53 190.08 132.57 ;
        RECT  188.08 0 190.08 0.04 ;
        RECT  182.08 132.53 184.08 132.57 ;
        RECT  182.08 0 184.08 0.04 ;
        RECT  176.08 132.53 178.08 132.57 ;
        RECT  176.08 0 178.08 0.04 ;
        RECT  170.08 132.53 172.08 132.57 ;
        RECT  170.08 0 172.08 0.04 ;
        RECT  164.08 132.53 166.08 132.57 ;
        RECT  164.08 0 166.08 0.04 ;
        RECT  158.08 132.53 160.08 132.57 ;
        RECT  158.08 0 160.08 0.04 ;
        RECT  152.08 132.53 154.08 132.57 ;
        RECT  152.08 0 154.08 0.04 ;
        RECT  146.08 132.53 148.08 132.57 ;
        RECT  146.08 0 148.08 0.04 ;
        RECT  140.08 132.53 142.08 132.57 ;
        RECT  140.08 0 142.08 0.04 ;
        RECT  134.08 132.53 136.08 132.57 ;
        RECT  134.08 0 136.08 0.04 ;
        RECT  128.08 132.53 130.08 132.57 ;
        RECT  128.08 0 130.08 0.04 ;
        RECT  122.08 132.53 124.08 132.57 ;
        RECT  122.08 0 124.08 0.04 ;
        RECT  116.08 132.53 118.08 132.57 ;
        RECT  116.08 0 118.08 0.04 ;
        RECT  110.08 132.53 112.08 132.57 ;
        RECT  110.08 0 112.08 0.04 ;
        RECT  104.08 132.53 106.08 132.57 ;
        RECT  104.08 0 106.08 0.04 ;
        RECT  98.08 132.53 100.08 132.57 ;
        RECT  98.08 0 100.08 0.04 ;
        RECT  92.08 132.53 94.08 132.57 ;
        RECT  92.08 0 94.08 0.04 ;
        RECT  86.08 132.53 88.08 132.57 ;
        RECT  86.08 0 88.08 0.04 ;
        RECT  80.08 132.53 82.08 132.57 ;
        RECT  80.08 0 82.08 0.04 ;
        RECT  74.08 132.53 76.08 132.57 ;
        RECT  74.08 0 76.08 0.04 ;
        RECT  68.08 132.53 70.08 132.57 ;
        RECT  68.08 0 70.08 0.04 ;
        RECT  62.08 132.53 64.08 132.57 ;
        RECT  62.08 0 64.08 0.04 ;
        RECT  56.08 132.53 58.08 132.57 ;
        RECT  56.08 0 58.08 0.04 ;
        RECT  50.08 132.53 52.08 132.57 ;
        RECT  50.08 0 52.08 0.04 ;
        RECT  44.08 132.53 46.08 132.57 ;
        RECT  44.08 0 46.08 0.04 ;
        RECT  38.08 132.53 40.08 132.57 ;
        RECT  38.08 0 40.08 0.04 ;
        RECT  32.08 132.53 34.08 132.57 ;
        RECT  32.08 0 34.08 0.04 ;
        RECT  26.08 132.53 28.08 132.57 ;
        RECT  26.08 0 28.08 0.04 ;
        RECT  20.08 132.53 22.08 132.57 ;
        RECT  20.08 0 22.08 0.04 ;
        RECT  14.08 132.53 16.08 132.57 ;
        RECT  14.08 0 16.08 0.04 ;
        RECT  8.08 132.53 10.08 132.57 ;
        RECT  8.08 0 10.08 0.04 ;
        RECT  2.08 132.53 4.08 132.57 ;
        RECT  2.08 0 4.08 0.04 ;
      LAYER M8 ;
        RECT  238.532 128.08 238.572 130.08 ;
        RECT  0 128.08 0.04 130.08 ;
        RECT  238.532 122.08 238.572 124.08 ;
        RECT  0 122.08 0.04 124.08 ;
        RECT  238.532 116.08 238.572 118.08 ;
        RECT  0 116.08 0.04 118.08 ;
        RECT  238.532 110.08 238.572 112.08 ;
        RECT  0 110.08 0.04 112.08 ;
        RECT  238.532 104.08 238.572 106.08 ;
        RECT  0 104.08 0.04 106.08 ;
        RECT  238.532 98.08 238.572 100.08 ;
        RECT  0 98.08 0.04 100.08 ;
        RECT  238.532 92.08 238.572 94.08 ;
        RECT  0 92.08 0.04 94.08 ;
        RECT  238.532 86.08 238.572 88.08 ;
        RECT  0 86.08 0.04 88.08 ;
        RECT  238.532 80.08 238.572 82.08 ;
        RECT  0 80.08 0.04 82.08 ;
        RECT  238.532 74.08 238.572 76.08 ;
        RECT  0 74.08 0.04 76.08 ;
        RECT  238.532 68.08 238.572 70.08 ;
        RECT  0 68.08 0.04 70.08 ;
        RECT  238.532 62.08 238.572 64.08 ;
        RECT  0 62.08 0.04 64.08 ;
        RECT  238.532 56.08 238.572 58.08 ;
        RECT  0 56.08 0.04 58.08 ;
        RECT  238.532 50.08 238.572 52.08 ;
        RECT  0 50.08 0.04 52.08 ;
        RECT  238.532 44.08 238.572 46.08 ;
        RECT  0 44.08 0.04 46.08 ;
        RECT  238.532 38.08 238.572 40.08 ;
        RECT  0 38.08 0.04 40.08 ;
        RECT  238.532 32.08 238.572 34.08 ;
        RECT  0 32.08 0.04 34.08 ;
        RECT  238.532 26.08 238.572 28.08 ;
        RECT  0 26.08 0.04 28.08 ;
        RECT  238.532 20.08 238.572 22.08 ;
        RECT  0 20.08 0.04 22.08 ;
        RECT  238.532 14.08 238.572 16.08 ;
        RECT  0 14.08 0.04 16.08 ;
        RECT  238.532 8.08 238.572 10.08 ;
        RECT  0 8.08 0.04 10.08 ;
        RECT  238.532 2.08 238.572 4.08 ;
        RECT  0 2.08 0.04 4.08 ;
    END
    PORT
      LAYER M9 ;
        RECT  236.08 0 238.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  230.08 0 232.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  224.08 0 226.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  218.08 0 220.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  212.08 0 214.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  206.08 0 208.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  200.08 0 202.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  194.08 0 196.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  188.08 0 190.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  182.08 0 184.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  176.08 0 178.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  170.08 0 172.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  164.08 0 166.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  158.08 0 160.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  152.08 0 154.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  146.08 0 148.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  140.08 0 142.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  134.08 0 136.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  128.08 0 130.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  122.08 0 124.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  116.08 0 118.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  110.08 0 112.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  104.08 0 106.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  98.08 0 100.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  92.08 0 94.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  86.08 0 88.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  80.08 0 82.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  74.08 0 76.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  68.08 0 70.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  62.08 0 64.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  56.08 0 58.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  50.08 0 52.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  44.08 0 46.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  38.08 0 40.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  32.08 0 34.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  26.08 0 28.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  20.08 0 22.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  14.08 0 16.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  8.08 0 10.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  2.08 0 4.08 132.57 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  233.08 132.53 235.08 132.57 ;
        RECT  233.08 0 235.08 0.04 ;
        RECT  227.08 132.53 229.08 132.57 ;
        RECT  227.08 0 229.08 0.04 ;
        RECT  221.08 132.53 223.08 132.57 ;
        RECT  221.08 0 223.08 0.04 ;
        RECT  215.08 132.53 217.08 132.57 ;
        RECT  215.08 0 217.08 0.04 ;
        RECT  209.08 132.53 211.08 132.57 ;
        RECT  209.08 0 211.08 0.04 ;
        RECT  203.08 132.53 205.08 132.57 ;
        RECT  203.08 0 205.08 0.04 ;
        RECT  197.08 132.53 199.08 132.57 ;
        RECT  197.08 0 199.08 0.04 ;
        RECT  191.08 132.53 193.08 132.57 ;
        RECT  191.08 0 193.08 0.04 ;
        RECT  185.08 132.53 187.08 132.57 ;
        RECT  185.08 0 187.08 0.04 ;
        RECT  179.08 132.53 181.08 132.57 ;
        RECT  179.08 0 181.08 0.04 ;
        RECT  173.08 132.53 175.08 132.57 ;
        RECT  173.08 0 175.08 0.04 ;
        RECT  167.08 132.53 169.08 132.57 ;
        RECT  167.08 0 169.08 0.04 ;
        RECT  161.08 132.53 163.08 132.57 ;
        RECT  161.08 0 163.08 0.04 ;
        RECT  155.08 132.53 157.08 132.57 ;
        RECT  155.08 0 157.08 0.04 ;
        RECT  149.08 132.53 151.08 132.57 ;
        RECT  149.08 0 151.08 0.04 ;
        RECT  143.08 132.53 145.08 132.57 ;
        RECT  143.08 0 145.08 0.04 ;
        RECT  137.08 132.53 139.08 132.57 ;
        RECT  137.08 0 139.08 0.04 ;
        RECT  131.08 132.53 133.08 132.57 ;
        RECT  131.08 0 133.08 0.04 ;
        RECT  125.08 132.53 127.08 132.57 ;
        RECT  125.08 0 127.08 0.04 ;
        RECT  119.08 132.53 121.08 132.57 ;
        RECT  119.08 0 121.08 0.04 ;
        RECT  113.08 132.53 115.08 132.57 ;
        RECT  113.08 0 115.08 0.04 ;
        RECT  107.08 132.53 109.08 132.57 ;
        RECT  107.08 0 109.08 0.04 ;
        RECT  101.08 132.53 103.08 132.57 ;
        RECT  101.08 0 103.08 0.04 ;
        RECT  95.08 132.53 97.08 132.57 ;
        RECT  95.08 0 97.08 0.04 ;
        RECT  89.08 132.53 91.08 132.57 ;
        RECT  89.08 0 91.08 0.04 ;
        RECT  83.08 132.53 85.08 132.57 ;
        RECT  83.08 0 85.08 0.04 ;
        RECT  77.08 132.53 79.08 132.57 ;
        RECT  77.08 0 79.08 0.04 ;
        RECT  71.08 132.53 73.08 132.57 ;
        RECT  71.08 0 73.08 0.04 ;
        RECT  65.08 132.53 67.08 132.57 ;
        RECT  65.08 0 67.08 0.04 ;
        RECT  59.08 132.53 61.08 132.57 ;
        RECT  59.08 0 61.08 0.04 ;
        RECT  53.08 132.53 55.08 132.57 ;
        RECT  53.08 0 55.08 0.04 ;
        RECT  47.08 132.53 49.08 132.57 ;
        RECT  47.08 0 49.08 0.04 ;
        RECT  41.08 132.53 43.08 132.57 ;
        RECT  41.08 0 43.08 0.04 ;
        RECT  35.08 132.53 37.08 132.57 ;
        RECT  35.08 0 37.08 0.04 ;
        RECT  29.08 132.53 31.08 132.57 ;
        RECT  29.08 0 31.08 0.04 ;
        RECT  23.08 132.53 25.08 132.57 ;
        RECT  23.08 0 25.08 0.04 ;
        RECT  17.08 132.53 19.08 132.57 ;
        RECT  17.08 0 19.08 0.04 ;
        RECT  11.08 132.53 13.08 132.57 ;
        RECT  11.08 0 13.08 0.04 ;
        RECT  5.08 132.53 7.08 132.57 ;
        RECT  5.08 0 7.08 0.04 ;
      LAYER M8 ;
        RECT  238.532 125.08 238.572 127.08 ;
        RECT  0 125.08 0.04 127.08 ;
        RECT  238.532 119.08 238.572 121.08 ;
        RECT  0 119.08 0.04 121.08 ;
        RECT  238.532 113.08 238.572 115.08 ;
        RECT  0 113.08 0.04 115.08 ;
        RECT  238.532 107.08 238.572 109.08 ;
        RECT  0 107.08 0.04 109.08 ;
        RECT  238.532 101.08 238.572 103.08 ;
        RECT  0 101.08 0.04 103.08 ;
        RECT  238.532 95.08 238.572 97.08 ;
        RECT  0 95.08 0.04 97.08 ;
        RECT  238.532 89.08 238.572 91.08 ;
        RECT  0 89.08 0.04 91.08 ;
        RECT  238.532 83.08 238.572 85.08 ;
        RECT  0 83.08 0.04 85.08 ;
        RECT  238.532 77.08 238.572 79.08 ;
        RECT  0 77.08 0.04 79.08 ;
        RECT  238.532 71.08 238.572 73.08 ;
        RECT  0 71.08 0.04 73.08 ;
        RECT  238.532 65.08 238.572 67.08 ;
        RECT  0 65.08 0.04 67.08 ;
        RECT  238.532 59.08 238.572 61.08 ;
        RECT  0 59.08 0.04 61.08 ;
        RECT  238.532 53.08 238.572 55.08 ;
        RECT  0 53.08 0.04 55.08 ;
        RECT  238.532 47.08 238.572 49.08 ;
        RECT  0 47.08 0.04 49.08 ;
        RECT  238.532 41.08 238.572 43.08 ;
        RECT  0 41.08 0.04 43.08 ;
        RECT  238.532 35.08 238.572 37.08 ;
        RECT  0 35.08 0.04 37.08 ;
        RECT  238.532 29.08 238.572 31.08 ;
        RECT  0 29.08 0.04 31.08 ;
        RECT  238.532 23.08 238.572 25.08 ;
        RECT  0 23.08 0.04 25.08 ;
        RECT  238.532 17.08 238.572 19.08 ;
        RECT  0 17.08 0.04 19.08 ;
        RECT  238.532 11.08 238.572 13.08 ;
        RECT  0 11.08 0.04 13.08 ;
        RECT  238.532 5.08 238.572 7.08 ;
        RECT  0 5.08 0.04 7.08 ;
    END
    PORT
      LAYER M9 ;
        RECT  233.08 0 235.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  227.08 0 229.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  221.08 0 223.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  215.08 0 217.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  209.08 0 211.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  203.08 0 205.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  197.08 0 199.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  191.08 0 193.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  185.08 0 187.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  179.08 0 181.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  173.08 0 175.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  167.08 0 169.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  161.08 0 163.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  155.08 0 157.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  149.08 0 151.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  143.08 0 145.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  137.08 0 139.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  131.08 0 133.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  125.08 0 127.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  119.08 0 121.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  113.08 0 115.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  107.08 0 109.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  101.08 0 103.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  95.08 0 97.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  89.08 0 91.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  83.08 0 85.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  77.08 0 79.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  71.08 0 73.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  65.08 0 67.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  59.08 0 61.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  53.08 0 55.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  47.08 0 49.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  41.08 0 43.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  35.08 0 37.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  29.08 0 31.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  23.08 0 25.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  17.08 0 19.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  11.08 0 13.08 132.57 ;
    END
    PORT
      LAYER M9 ;
        RECT  5.08 0 7.08 132.57 ;
    END
  END VSS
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
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M5 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M6 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M7 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M8 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M9 ;
     RECT  0 0 238.572 132.57 ;
  END
END rut
END LIBRARY
