# Bad input for check_ports.py: a decrement pin on the south edge and a victim pin beside the keep-out.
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
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 65000 0 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 60000 0 ) N ;
    - vic_valid + NET vic_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 250236 130000 ) W ;
END PINS
END DESIGN
