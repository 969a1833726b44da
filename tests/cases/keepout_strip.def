# Bad input for check_keepout.py, written by hand (R4-1): net n_strip runs an M3 wire in the 1.72 um
# strip between the rows' east end (98.28 um) and the die's east edge (100 um), inside the keep-out
# band (36 to 60 um); a keep-out taken from the rows' corner, as in release 1.0, passes it.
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
    - n_strip ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 60300 30375 ) ( 99000 * )
      NEW M3 ( 99000 30375 ) ( * 50013 )
      NEW M2 ( 99000 30375 ) VIA23
      NEW M1 ( 60300 30375 ) VIA12 ;
END NETS
END DESIGN
