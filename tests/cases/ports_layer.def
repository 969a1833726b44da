# Bad input for check_ports.py, written by hand: every pin on its edge, but dec_valid[0] on the
# west edge is on M3 (west and east pins are on M4) and the supply pin VDD has an M7 shape.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250236 139050 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4594 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 137700 N DO 4594 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_links.u_ram.u_macro fakeram7_2048x39 + FIXED ( 82512 1080 ) FE ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 65000 42 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60000 ) N ;
    - vic_valid + NET vic_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 250194 60000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -1000 -20 ) ( 1000 20 ) + LAYER M7 ( -1000 -20 ) ( 1000 20 ) + PLACED ( 100000 139030 ) N ;
END PINS
END DESIGN
