# Bad input for check_keepout.py, written by hand: a routed net with a token that the DEF reader
# does not know (MYSTERY); the check can't judge that wiring and must fail, though no shape it
# read enters the keep-out.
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
    - n_odd ( u_a Y ) + USE SIGNAL
      + ROUTED M2 ( 10300 1215 ) ( 12000 * ) MYSTERY ( 80000 50000 )
      NEW M1 ( 10300 1215 ) VIA12 ;
END NETS
END DESIGN
