# Bad input for check_keepout.py, written by hand: net n_edge runs an M4 wire (24 nm wide) whose
# centre line lies 6 nm south of the keep-out's south edge (36 um, 24 um below the die corner), so its metal enters the keep-out by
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
    - LAYER M1 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER V1 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER M2 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER V2 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER M3 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER V3 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER M4 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - LAYER V4 RECT ( 70000 36000 ) ( 100000 60000 ) ;
    - PLACEMENT RECT ( 70000 36000 ) ( 100000 60000 ) ;
END BLOCKAGES
COMPONENTS 2 ;
    - u_a BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_L + PLACED ( 60048 30240 ) N ;
END COMPONENTS
NETS 1 ;
    - n_edge ( u_b Y ) + USE SIGNAL
      + ROUTED M4 ( 60300 35994 ) ( 80000 * )
      NEW M3 ( 60300 35994 ) VIA34 ;
END NETS
END DESIGN
