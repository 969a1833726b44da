# Trimmed from a routed DEF of the 1.2 pin map (build/pnr/9_final.def): header, M4 and M5 tracks, every pin,
# and the core M5 VDD/VSS straps west of the link macro. Input of make pin-map-check-fail.
# Planted: the pin tdo left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238572 132570 ) ;
TRACKS X 12 DO 4970 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2762 STEP 48 LAYER M5 ;
TRACKS X 45 DO 6626 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2762 STEP 48 LAYER M4 ;
PINS 220 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + LAYER M9 ( -1000 -132550 ) ( 1000 -132510 )
        + LAYER M9 ( -7000 -20 ) ( -5000 20 )
        + LAYER M9 ( -7000 -132550 ) ( -5000 -132510 )
        + LAYER M9 ( -13000 -20 ) ( -11000 20 )
        + LAYER M9 ( -13000 -132550 ) ( -11000 -132510 )
        + LAYER M9 ( -19000 -20 ) ( -17000 20 )
        + LAYER M9 ( -19000 -132550 ) ( -17000 -132510 )
        + LAYER M9 ( -25000 -20 ) ( -23000 20 )
        + LAYER M9 ( -25000 -132550 ) ( -23000 -132510 )
        + LAYER M9 ( -31000 -20 ) ( -29000 20 )
        + LAYER M9 ( -31000 -132550 ) ( -29000 -132510 )
        + LAYER M9 ( -37000 -20 ) ( -35000 20 )
        + LAYER M9 ( -37000 -132550 ) ( -35000 -132510 )
        + LAYER M9 ( -43000 -20 ) ( -41000 20 )
        + LAYER M9 ( -43000 -132550 ) ( -41000 -132510 )
        + LAYER M9 ( -49000 -20 ) ( -47000 20 )
        + LAYER M9 ( -49000 -132550 ) ( -47000 -132510 )
        + LAYER M9 ( -55000 -20 ) ( -53000 20 )
        + LAYER M9 ( -55000 -132550 ) ( -53000 -132510 )
        + LAYER M9 ( -61000 -20 ) ( -59000 20 )
        + LAYER M9 ( -61000 -132550 ) ( -59000 -132510 )
        + LAYER M9 ( -67000 -20 ) ( -65000 20 )
        + LAYER M9 ( -67000 -132550 ) ( -65000 -132510 )
        + LAYER M9 ( -73000 -20 ) ( -71000 20 )
        + LAYER M9 ( -73000 -132550 ) ( -71000 -132510 )
        + LAYER M9 ( -79000 -20 ) ( -77000 20 )
        + LAYER M9 ( -79000 -132550 ) ( -77000 -132510 )
        + LAYER M9 ( -85000 -20 ) ( -83000 20 )
        + LAYER M9 ( -85000 -132550 ) ( -83000 -132510 )
        + LAYER M9 ( -91000 -20 ) ( -89000 20 )
        + LAYER M9 ( -91000 -132550 ) ( -89000 -132510 )
        + LAYER M9 ( -97000 -20 ) ( -95000 20 )
        + LAYER M9 ( -97000 -132550 ) ( -95000 -132510 )
        + LAYER M9 ( -103000 -20 ) ( -101000 20 )
        + LAYER M9 ( -103000 -132550 ) ( -101000 -132510 )
        + LAYER M9 ( -109000 -20 ) ( -107000 20 )
        + LAYER M9 ( -109000 -132550 ) ( -107000 -132510 )
        + LAYER M9 ( -115000 -20 ) ( -113000 20 )
        + LAYER M9 ( -115000 -132550 ) ( -113000 -132510 )
        + LAYER M9 ( -121000 -20 ) ( -119000 20 )
        + LAYER M9 ( -121000 -132550 ) ( -119000 -132510 )
        + LAYER M9 ( -127000 -20 ) ( -125000 20 )
        + LAYER M9 ( -127000 -132550 ) ( -125000 -132510 )
        + LAYER M9 ( -133000 -20 ) ( -131000 20 )
        + LAYER M9 ( -133000 -132550 ) ( -131000 -132510 )
        + LAYER M9 ( -139000 -20 ) ( -137000 20 )
        + LAYER M9 ( -139000 -132550 ) ( -137000 -132510 )
        + LAYER M9 ( -145000 -20 ) ( -143000 20 )
        + LAYER M9 ( -145000 -132550 ) ( -143000 -132510 )
        + LAYER M9 ( -151000 -20 ) ( -149000 20 )
        + LAYER M9 ( -151000 -132550 ) ( -149000 -132510 )
        + LAYER M9 ( -157000 -20 ) ( -155000 20 )
        + LAYER M9 ( -157000 -132550 ) ( -155000 -132510 )
        + LAYER M9 ( -163000 -20 ) ( -161000 20 )
        + LAYER M9 ( -163000 -132550 ) ( -161000 -132510 )
        + LAYER M9 ( -169000 -20 ) ( -167000 20 )
        + LAYER M9 ( -169000 -132550 ) ( -167000 -132510 )
        + LAYER M9 ( -175000 -20 ) ( -173000 20 )
        + LAYER M9 ( -175000 -132550 ) ( -173000 -132510 )
        + LAYER M9 ( -181000 -20 ) ( -179000 20 )
        + LAYER M9 ( -181000 -132550 ) ( -179000 -132510 )
        + LAYER M9 ( -187000 -20 ) ( -185000 20 )
        + LAYER M9 ( -187000 -132550 ) ( -185000 -132510 )
        + LAYER M9 ( -193000 -20 ) ( -191000 20 )
        + LAYER M9 ( -193000 -132550 ) ( -191000 -132510 )
        + LAYER M9 ( -199000 -20 ) ( -197000 20 )
        + LAYER M9 ( -199000 -132550 ) ( -197000 -132510 )
        + LAYER M9 ( -205000 -20 ) ( -203000 20 )
        + LAYER M9 ( -205000 -132550 ) ( -203000 -132510 )
        + LAYER M9 ( -211000 -20 ) ( -209000 20 )
        + LAYER M9 ( -211000 -132550 ) ( -209000 -132510 )
        + LAYER M9 ( -217000 -20 ) ( -215000 20 )
        + LAYER M9 ( -217000 -132550 ) ( -215000 -132510 )
        + LAYER M9 ( -223000 -20 ) ( -221000 20 )
        + LAYER M9 ( -223000 -132550 ) ( -221000 -132510 )
        + LAYER M9 ( -229000 -20 ) ( -227000 20 )
        + LAYER M9 ( -229000 -132550 ) ( -227000 -132510 )
        + LAYER M9 ( -235000 -20 ) ( -233000 20 )
        + LAYER M9 ( -235000 -132550 ) ( -233000 -132510 )
        + LAYER M8 ( 1452 -4470 ) ( 1492 -2470 )
        + LAYER M8 ( -237080 -4470 ) ( -237040 -2470 )
        + LAYER M8 ( 1452 -10470 ) ( 1492 -8470 )
        + LAYER M8 ( -237080 -10470 ) ( -237040 -8470 )
        + LAYER M8 ( 1452 -16470 ) ( 1492 -14470 )
        + LAYER M8 ( -237080 -16470 ) ( -237040 -14470 )
        + LAYER M8 ( 1452 -22470 ) ( 1492 -20470 )
        + LAYER M8 ( -237080 -22470 ) ( -237040 -20470 )
        + LAYER M8 ( 1452 -28470 ) ( 1492 -26470 )
        + LAYER M8 ( -237080 -28470 ) ( -237040 -26470 )
        + LAYER M8 ( 1452 -34470 ) ( 1492 -32470 )
        + LAYER M8 ( -237080 -34470 ) ( -237040 -32470 )
        + LAYER M8 ( 1452 -40470 ) ( 1492 -38470 )
        + LAYER M8 ( -237080 -40470 ) ( -237040 -38470 )
        + LAYER M8 ( 1452 -46470 ) ( 1492 -44470 )
        + LAYER M8 ( -237080 -46470 ) ( -237040 -44470 )
        + LAYER M8 ( 1452 -52470 ) ( 1492 -50470 )
        + LAYER M8 ( -237080 -52470 ) ( -237040 -50470 )
        + LAYER M8 ( 1452 -58470 ) ( 1492 -56470 )
        + LAYER M8 ( -237080 -58470 ) ( -237040 -56470 )
        + LAYER M8 ( 1452 -64470 ) ( 1492 -62470 )
        + LAYER M8 ( -237080 -64470 ) ( -237040 -62470 )
        + LAYER M8 ( 1452 -70470 ) ( 1492 -68470 )
        + LAYER M8 ( -237080 -70470 ) ( -237040 -68470 )
        + LAYER M8 ( 1452 -76470 ) ( 1492 -74470 )
        + LAYER M8 ( -237080 -76470 ) ( -237040 -74470 )
        + LAYER M8 ( 1452 -82470 ) ( 1492 -80470 )
        + LAYER M8 ( -237080 -82470 ) ( -237040 -80470 )
        + LAYER M8 ( 1452 -88470 ) ( 1492 -86470 )
        + LAYER M8 ( -237080 -88470 ) ( -237040 -86470 )
        + LAYER M8 ( 1452 -94470 ) ( 1492 -92470 )
        + LAYER M8 ( -237080 -94470 ) ( -237040 -92470 )
        + LAYER M8 ( 1452 -100470 ) ( 1492 -98470 )
        + LAYER M8 ( -237080 -100470 ) ( -237040 -98470 )
        + LAYER M8 ( 1452 -106470 ) ( 1492 -104470 )
        + LAYER M8 ( -237080 -106470 ) ( -237040 -104470 )
        + LAYER M8 ( 1452 -112470 ) ( 1492 -110470 )
        + LAYER M8 ( -237080 -112470 ) ( -237040 -110470 )
        + LAYER M8 ( 1452 -118470 ) ( 1492 -116470 )
        + LAYER M8 ( -237080 -118470 ) ( -237040 -116470 )
        + LAYER M8 ( 1452 -124470 ) ( 1492 -122470 )
        + LAYER M8 ( -237080 -124470 ) ( -237040 -122470 )
        + LAYER M8 ( 1452 -130470 ) ( 1492 -128470 )
        + LAYER M8 ( -237080 -130470 ) ( -237040 -128470 )
        + FIXED ( 237080 132550 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -20 ) ( 1000 20 )
        + LAYER M9 ( -1000 -132550 ) ( 1000 -132510 )
        + LAYER M9 ( -7000 -20 ) ( -5000 20 )
        + LAYER M9 ( -7000 -132550 ) ( -5000 -132510 )
        + LAYER M9 ( -13000 -20 ) ( -11000 20 )
        + LAYER M9 ( -13000 -132550 ) ( -11000 -132510 )
        + LAYER M9 ( -19000 -20 ) ( -17000 20 )
        + LAYER M9 ( -19000 -132550 ) ( -17000 -132510 )
        + LAYER M9 ( -25000 -20 ) ( -23000 20 )
        + LAYER M9 ( -25000 -132550 ) ( -23000 -132510 )
        + LAYER M9 ( -31000 -20 ) ( -29000 20 )
        + LAYER M9 ( -31000 -132550 ) ( -29000 -132510 )
        + LAYER M9 ( -37000 -20 ) ( -35000 20 )
        + LAYER M9 ( -37000 -132550 ) ( -35000 -132510 )
        + LAYER M9 ( -43000 -20 ) ( -41000 20 )
        + LAYER M9 ( -43000 -132550 ) ( -41000 -132510 )
        + LAYER M9 ( -49000 -20 ) ( -47000 20 )
        + LAYER M9 ( -49000 -132550 ) ( -47000 -132510 )
        + LAYER M9 ( -55000 -20 ) ( -53000 20 )
        + LAYER M9 ( -55000 -132550 ) ( -53000 -132510 )
        + LAYER M9 ( -61000 -20 ) ( -59000 20 )
        + LAYER M9 ( -61000 -132550 ) ( -59000 -132510 )
        + LAYER M9 ( -67000 -20 ) ( -65000 20 )
        + LAYER M9 ( -67000 -132550 ) ( -65000 -132510 )
        + LAYER M9 ( -73000 -20 ) ( -71000 20 )
        + LAYER M9 ( -73000 -132550 ) ( -71000 -132510 )
        + LAYER M9 ( -79000 -20 ) ( -77000 20 )
        + LAYER M9 ( -79000 -132550 ) ( -77000 -132510 )
        + LAYER M9 ( -85000 -20 ) ( -83000 20 )
        + LAYER M9 ( -85000 -132550 ) ( -83000 -132510 )
        + LAYER M9 ( -91000 -20 ) ( -89000 20 )
        + LAYER M9 ( -91000 -132550 ) ( -89000 -132510 )
        + LAYER M9 ( -97000 -20 ) ( -95000 20 )
        + LAYER M9 ( -97000 -132550 ) ( -95000 -132510 )
        + LAYER M9 ( -103000 -20 ) ( -101000 20 )
        + LAYER M9 ( -103000 -132550 ) ( -101000 -132510 )
        + LAYER M9 ( -109000 -20 ) ( -107000 20 )
        + LAYER M9 ( -109000 -132550 ) ( -107000 -132510 )
        + LAYER M9 ( -115000 -20 ) ( -113000 20 )
        + LAYER M9 ( -115000 -132550 ) ( -113000 -132510 )
        + LAYER M9 ( -121000 -20 ) ( -119000 20 )
        + LAYER M9 ( -121000 -132550 ) ( -119000 -132510 )
        + LAYER M9 ( -127000 -20 ) ( -125000 20 )
        + LAYER M9 ( -127000 -132550 ) ( -125000 -132510 )
        + LAYER M9 ( -133000 -20 ) ( -131000 20 )
        + LAYER M9 ( -133000 -132550 ) ( -131000 -132510 )
        + LAYER M9 ( -139000 -20 ) ( -137000 20 )
        + LAYER M9 ( -139000 -132550 ) ( -137000 -132510 )
        + LAYER M9 ( -145000 -20 ) ( -143000 20 )
        + LAYER M9 ( -145000 -132550 ) ( -143000 -132510 )
        + LAYER M9 ( -151000 -20 ) ( -149000 20 )
        + LAYER M9 ( -151000 -132550 ) ( -149000 -132510 )
        + LAYER M9 ( -157000 -20 ) ( -155000 20 )
        + LAYER M9 ( -157000 -132550 ) ( -155000 -132510 )
        + LAYER M9 ( -163000 -20 ) ( -161000 20 )
        + LAYER M9 ( -163000 -132550 ) ( -161000 -132510 )
        + LAYER M9 ( -169000 -20 ) ( -167000 20 )
        + LAYER M9 ( -169000 -132550 ) ( -167000 -132510 )
        + LAYER M9 ( -175000 -20 ) ( -173000 20 )
        + LAYER M9 ( -175000 -132550 ) ( -173000 -132510 )
        + LAYER M9 ( -181000 -20 ) ( -179000 20 )
        + LAYER M9 ( -181000 -132550 ) ( -179000 -132510 )
        + LAYER M9 ( -187000 -20 ) ( -185000 20 )
        + LAYER M9 ( -187000 -132550 ) ( -185000 -132510 )
        + LAYER M9 ( -193000 -20 ) ( -191000 20 )
        + LAYER M9 ( -193000 -132550 ) ( -191000 -132510 )
        + LAYER M9 ( -199000 -20 ) ( -197000 20 )
        + LAYER M9 ( -199000 -132550 ) ( -197000 -132510 )
        + LAYER M9 ( -205000 -20 ) ( -203000 20 )
        + LAYER M9 ( -205000 -132550 ) ( -203000 -132510 )
        + LAYER M9 ( -211000 -20 ) ( -209000 20 )
        + LAYER M9 ( -211000 -132550 ) ( -209000 -132510 )
        + LAYER M9 ( -217000 -20 ) ( -215000 20 )
        + LAYER M9 ( -217000 -132550 ) ( -215000 -132510 )
        + LAYER M9 ( -223000 -20 ) ( -221000 20 )
        + LAYER M9 ( -223000 -132550 ) ( -221000 -132510 )
        + LAYER M9 ( -229000 -20 ) ( -227000 20 )
        + LAYER M9 ( -229000 -132550 ) ( -227000 -132510 )
        + LAYER M8 ( 4452 -7470 ) ( 4492 -5470 )
        + LAYER M8 ( -234080 -7470 ) ( -234040 -5470 )
        + LAYER M8 ( 4452 -13470 ) ( 4492 -11470 )
        + LAYER M8 ( -234080 -13470 ) ( -234040 -11470 )
        + LAYER M8 ( 4452 -19470 ) ( 4492 -17470 )
        + LAYER M8 ( -234080 -19470 ) ( -234040 -17470 )
        + LAYER M8 ( 4452 -25470 ) ( 4492 -23470 )
        + LAYER M8 ( -234080 -25470 ) ( -234040 -23470 )
        + LAYER M8 ( 4452 -31470 ) ( 4492 -29470 )
        + LAYER M8 ( -234080 -31470 ) ( -234040 -29470 )
        + LAYER M8 ( 4452 -37470 ) ( 4492 -35470 )
        + LAYER M8 ( -234080 -37470 ) ( -234040 -35470 )
        + LAYER M8 ( 4452 -43470 ) ( 4492 -41470 )
        + LAYER M8 ( -234080 -43470 ) ( -234040 -41470 )
        + LAYER M8 ( 4452 -49470 ) ( 4492 -47470 )
        + LAYER M8 ( -234080 -49470 ) ( -234040 -47470 )
        + LAYER M8 ( 4452 -55470 ) ( 4492 -53470 )
        + LAYER M8 ( -234080 -55470 ) ( -234040 -53470 )
        + LAYER M8 ( 4452 -61470 ) ( 4492 -59470 )
        + LAYER M8 ( -234080 -61470 ) ( -234040 -59470 )
        + LAYER M8 ( 4452 -67470 ) ( 4492 -65470 )
        + LAYER M8 ( -234080 -67470 ) ( -234040 -65470 )
        + LAYER M8 ( 4452 -73470 ) ( 4492 -71470 )
        + LAYER M8 ( -234080 -73470 ) ( -234040 -71470 )
        + LAYER M8 ( 4452 -79470 ) ( 4492 -77470 )
        + LAYER M8 ( -234080 -79470 ) ( -234040 -77470 )
        + LAYER M8 ( 4452 -85470 ) ( 4492 -83470 )
        + LAYER M8 ( -234080 -85470 ) ( -234040 -83470 )
        + LAYER M8 ( 4452 -91470 ) ( 4492 -89470 )
        + LAYER M8 ( -234080 -91470 ) ( -234040 -89470 )
        + LAYER M8 ( 4452 -97470 ) ( 4492 -95470 )
        + LAYER M8 ( -234080 -97470 ) ( -234040 -95470 )
        + LAYER M8 ( 4452 -103470 ) ( 4492 -101470 )
        + LAYER M8 ( -234080 -103470 ) ( -234040 -101470 )
        + LAYER M8 ( 4452 -109470 ) ( 4492 -107470 )
        + LAYER M8 ( -234080 -109470 ) ( -234040 -107470 )
        + LAYER M8 ( 4452 -115470 ) ( 4492 -113470 )
        + LAYER M8 ( -234080 -115470 ) ( -234040 -113470 )
        + LAYER M8 ( 4452 -121470 ) ( 4492 -119470 )
        + LAYER M8 ( -234080 -121470 ) ( -234040 -119470 )
        + LAYER M8 ( 4452 -127470 ) ( 4492 -125470 )
        + LAYER M8 ( -234080 -127470 ) ( -234040 -125470 )
        + FIXED ( 234080 132550 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52812 42 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 58956 ) N ;
    - dec_data[10] + NET dec_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59916 ) N ;
    - dec_data[11] + NET dec_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60012 ) N ;
    - dec_data[12] + NET dec_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60108 ) N ;
    - dec_data[13] + NET dec_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60204 ) N ;
    - dec_data[14] + NET dec_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60300 ) N ;
    - dec_data[15] + NET dec_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60396 ) N ;
    - dec_data[16] + NET dec_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61548 ) N ;
    - dec_data[17] + NET dec_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61644 ) N ;
    - dec_data[18] + NET dec_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61740 ) N ;
    - dec_data[19] + NET dec_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61836 ) N ;
    - dec_data[1] + NET dec_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59052 ) N ;
    - dec_data[20] + NET dec_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61932 ) N ;
    - dec_data[21] + NET dec_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62028 ) N ;
    - dec_data[22] + NET dec_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62124 ) N ;
    - dec_data[23] + NET dec_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62220 ) N ;
    - dec_data[24] + NET dec_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62316 ) N ;
    - dec_data[25] + NET dec_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62412 ) N ;
    - dec_data[26] + NET dec_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62508 ) N ;
    - dec_data[27] + NET dec_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62604 ) N ;
    - dec_data[28] + NET dec_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62700 ) N ;
    - dec_data[29] + NET dec_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62796 ) N ;
    - dec_data[2] + NET dec_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59148 ) N ;
    - dec_data[30] + NET dec_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62892 ) N ;
    - dec_data[31] + NET dec_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62988 ) N ;
    - dec_data[32] + NET dec_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64140 ) N ;
    - dec_data[33] + NET dec_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64236 ) N ;
    - dec_data[34] + NET dec_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64332 ) N ;
    - dec_data[35] + NET dec_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64428 ) N ;
    - dec_data[36] + NET dec_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64524 ) N ;
    - dec_data[37] + NET dec_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64620 ) N ;
    - dec_data[38] + NET dec_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64716 ) N ;
    - dec_data[39] + NET dec_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64812 ) N ;
    - dec_data[3] + NET dec_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59244 ) N ;
    - dec_data[40] + NET dec_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64908 ) N ;
    - dec_data[41] + NET dec_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65004 ) N ;
    - dec_data[42] + NET dec_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65100 ) N ;
    - dec_data[43] + NET dec_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65196 ) N ;
    - dec_data[44] + NET dec_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65292 ) N ;
    - dec_data[45] + NET dec_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65388 ) N ;
    - dec_data[46] + NET dec_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65484 ) N ;
    - dec_data[47] + NET dec_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65580 ) N ;
    - dec_data[48] + NET dec_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66732 ) N ;
    - dec_data[49] + NET dec_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66828 ) N ;
    - dec_data[4] + NET dec_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59340 ) N ;
    - dec_data[50] + NET dec_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66924 ) N ;
    - dec_data[51] + NET dec_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67020 ) N ;
    - dec_data[52] + NET dec_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67116 ) N ;
    - dec_data[53] + NET dec_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67212 ) N ;
    - dec_data[54] + NET dec_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67308 ) N ;
    - dec_data[55] + NET dec_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67404 ) N ;
    - dec_data[56] + NET dec_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67500 ) N ;
    - dec_data[57] + NET dec_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67596 ) N ;
    - dec_data[58] + NET dec_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67692 ) N ;
    - dec_data[59] + NET dec_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67788 ) N ;
    - dec_data[5] + NET dec_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59436 ) N ;
    - dec_data[60] + NET dec_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67884 ) N ;
    - dec_data[61] + NET dec_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67980 ) N ;
    - dec_data[62] + NET dec_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68076 ) N ;
    - dec_data[63] + NET dec_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68172 ) N ;
    - dec_data[6] + NET dec_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59532 ) N ;
    - dec_data[7] + NET dec_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59628 ) N ;
    - dec_data[8] + NET dec_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59724 ) N ;
    - dec_data[9] + NET dec_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59820 ) N ;
    - dec_ready[0] + NET dec_ready[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 58860 ) N ;
    - dec_ready[1] + NET dec_ready[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61452 ) N ;
    - dec_ready[2] + NET dec_ready[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 64044 ) N ;
    - dec_ready[3] + NET dec_ready[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66636 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 58764 ) N ;
    - dec_valid[1] + NET dec_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 61356 ) N ;
    - dec_valid[2] + NET dec_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 63948 ) N ;
    - dec_valid[3] + NET dec_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66540 ) N ;
    - ins_data[0] + NET ins_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69324 ) N ;
    - ins_data[10] + NET ins_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70284 ) N ;
    - ins_data[11] + NET ins_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70380 ) N ;
    - ins_data[12] + NET ins_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70476 ) N ;
    - ins_data[13] + NET ins_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70572 ) N ;
    - ins_data[14] + NET ins_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70668 ) N ;
    - ins_data[15] + NET ins_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70764 ) N ;
    - ins_data[16] + NET ins_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70860 ) N ;
    - ins_data[17] + NET ins_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70956 ) N ;
    - ins_data[18] + NET ins_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71052 ) N ;
    - ins_data[19] + NET ins_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71148 ) N ;
    - ins_data[1] + NET ins_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69420 ) N ;
    - ins_data[20] + NET ins_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71244 ) N ;
    - ins_data[21] + NET ins_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71340 ) N ;
    - ins_data[22] + NET ins_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71436 ) N ;
    - ins_data[23] + NET ins_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71532 ) N ;
    - ins_data[24] + NET ins_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71628 ) N ;
    - ins_data[25] + NET ins_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71724 ) N ;
    - ins_data[26] + NET ins_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71820 ) N ;
    - ins_data[27] + NET ins_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 71916 ) N ;
    - ins_data[28] + NET ins_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72012 ) N ;
    - ins_data[29] + NET ins_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72108 ) N ;
    - ins_data[2] + NET ins_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69516 ) N ;
    - ins_data[30] + NET ins_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72204 ) N ;
    - ins_data[31] + NET ins_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72300 ) N ;
    - ins_data[32] + NET ins_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72396 ) N ;
    - ins_data[33] + NET ins_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72492 ) N ;
    - ins_data[34] + NET ins_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72588 ) N ;
    - ins_data[35] + NET ins_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72684 ) N ;
    - ins_data[36] + NET ins_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72780 ) N ;
    - ins_data[37] + NET ins_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72876 ) N ;
    - ins_data[38] + NET ins_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 72972 ) N ;
    - ins_data[39] + NET ins_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73068 ) N ;
    - ins_data[3] + NET ins_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69612 ) N ;
    - ins_data[40] + NET ins_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73164 ) N ;
    - ins_data[41] + NET ins_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73260 ) N ;
    - ins_data[42] + NET ins_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73356 ) N ;
    - ins_data[43] + NET ins_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73452 ) N ;
    - ins_data[44] + NET ins_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73548 ) N ;
    - ins_data[45] + NET ins_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73644 ) N ;
    - ins_data[46] + NET ins_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73740 ) N ;
    - ins_data[47] + NET ins_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73836 ) N ;
    - ins_data[4] + NET ins_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69708 ) N ;
    - ins_data[5] + NET ins_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69804 ) N ;
    - ins_data[6] + NET ins_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69900 ) N ;
    - ins_data[7] + NET ins_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69996 ) N ;
    - ins_data[8] + NET ins_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70092 ) N ;
    - ins_data[9] + NET ins_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70188 ) N ;
    - ins_ready + NET ins_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69228 ) N ;
    - ins_valid + NET ins_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 69132 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62268 42 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63420 42 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63516 42 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63612 42 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63708 42 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63804 42 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63900 42 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63996 42 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64092 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63324 42 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64284 42 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64380 42 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64476 42 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64572 42 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64668 42 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64764 42 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64860 42 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64956 42 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64188 42 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63228 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53772 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51852 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41292 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42252 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42348 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42444 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42540 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42636 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42732 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41388 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41484 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41580 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41676 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41772 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41868 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41964 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42060 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42156 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46668 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47628 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47724 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47820 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47916 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48012 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48108 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46764 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46860 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46956 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47052 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47148 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47244 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47340 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47436 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47532 42 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57564 42 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58716 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51756 42 ) N ;
    - tms + NET tms + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58620 42 ) N ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58524 42 ) N ;
    - vic_data[0] + NET vic_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64140 ) N ;
    - vic_data[10] + NET vic_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65100 ) N ;
    - vic_data[11] + NET vic_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65196 ) N ;
    - vic_data[12] + NET vic_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65292 ) N ;
    - vic_data[13] + NET vic_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65388 ) N ;
    - vic_data[14] + NET vic_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65484 ) N ;
    - vic_data[15] + NET vic_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65580 ) N ;
    - vic_data[16] + NET vic_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65676 ) N ;
    - vic_data[17] + NET vic_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65772 ) N ;
    - vic_data[18] + NET vic_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65868 ) N ;
    - vic_data[19] + NET vic_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65964 ) N ;
    - vic_data[1] + NET vic_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64236 ) N ;
    - vic_data[20] + NET vic_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66060 ) N ;
    - vic_data[21] + NET vic_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66156 ) N ;
    - vic_data[22] + NET vic_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66252 ) N ;
    - vic_data[23] + NET vic_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66348 ) N ;
    - vic_data[24] + NET vic_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66444 ) N ;
    - vic_data[25] + NET vic_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66540 ) N ;
    - vic_data[26] + NET vic_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66636 ) N ;
    - vic_data[27] + NET vic_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66732 ) N ;
    - vic_data[28] + NET vic_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66828 ) N ;
    - vic_data[29] + NET vic_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 66924 ) N ;
    - vic_data[2] + NET vic_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64332 ) N ;
    - vic_data[30] + NET vic_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 67020 ) N ;
    - vic_data[31] + NET vic_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 67116 ) N ;
    - vic_data[3] + NET vic_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64428 ) N ;
    - vic_data[4] + NET vic_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64524 ) N ;
    - vic_data[5] + NET vic_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64620 ) N ;
    - vic_data[6] + NET vic_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64716 ) N ;
    - vic_data[7] + NET vic_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64812 ) N ;
    - vic_data[8] + NET vic_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64908 ) N ;
    - vic_data[9] + NET vic_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 65004 ) N ;
    - vic_ready + NET vic_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 64044 ) N ;
    - vic_req_ready + NET vic_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 62988 ) N ;
    - vic_req_valid + NET vic_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 62892 ) N ;
    - vic_valid + NET vic_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 238530 63948 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 33780 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 39180 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 44580 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 49980 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 55380 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 60780 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 66180 1327 ) ( * 131513 )
      NEW M5 120 + SHAPE STRIPE ( 69132 1327 ) ( * 22973 )
      NEW M5 120 + SHAPE STRIPE ( 71580 22927 ) ( * 131513 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 33972 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 39372 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 44772 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 50172 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 55572 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 60972 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 66372 1057 ) ( * 131243 )
      NEW M5 120 + SHAPE STRIPE ( 68796 1057 ) ( * 22703 )
      NEW M5 120 + SHAPE STRIPE ( 71772 22657 ) ( * 131243 ) ;
END SPECIALNETS
END DESIGN
