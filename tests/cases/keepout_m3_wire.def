# Bad input for check_keepout.py, written by hand: a routed DEF excerpt in the form of the final
# DEF (OpenROAD's NETS wiring) whose net n_over runs an M3 wire into the north-east keep-out;
# its other wiring, and that of n_ok, stays outside.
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
NETS 2 ;
    - n_ok ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 10300 1215 ) ( 12000 * )
      NEW M3 ( 12000 1215 ) ( * 30375 )
      NEW M2 ( 12000 30375 ) ( 60200 * )
      NEW M4 ( 60200 30375 ) RECT ( -12 -12 12 12 )
      NEW M2 ( 12000 1215 ) VIA23
      NEW M2 ( 12000 30375 ) VIA23
      NEW M1 ( 10300 1215 ) VIA12 ;
    - n_over ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 60300 30375 ) ( 75002 * )
      NEW M3 ( 75002 30375 ) ( * 33003 )
      NEW M3 ( 75002 33003 ) ( 75002 40005 )
      NEW M2 ( 75002 30375 ) VIA23
      NEW M1 ( 60300 30375 ) VIA12 ;
END NETS
END DESIGN
