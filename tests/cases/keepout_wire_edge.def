# Bad input for check_keepout.py, written by hand: net n_edge runs an M4 wire (24 nm wide) whose
# centre line lies 6 nm south of the keep-out's south edge, so its metal enters the keep-out by
# 6 nm; a reader that takes a wire as its centre line passes it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 N DO 1800 BY 1 STEP 54 0 ;
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER V1 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER M2 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER V2 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER M3 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER V3 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER M4 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - LAYER V4 RECT ( 68280 34860 ) ( 98280 58860 ) ;
    - PLACEMENT RECT ( 68280 34860 ) ( 98280 58860 ) ;
END BLOCKAGES
COMPONENTS 2 ;
    - u_a BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_L + PLACED ( 60048 30240 ) N ;
END COMPONENTS
NETS 1 ;
    - n_edge ( u_b Y ) + USE SIGNAL
      + ROUTED M4 ( 60300 34854 ) ( 80000 * )
      NEW M3 ( 60300 34854 ) VIA34 ;
END NETS
END DESIGN
