# Bad input for check_keepout.py: an M2 rail run through the north-east keep-out.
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
COMPONENTS 1 ;
    - u_ok BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 50040 ) ( 98280 * ) ;
END SPECIALNETS
END DESIGN
