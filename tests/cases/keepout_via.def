# Bad input for check_keepout.py, written by hand: a routed DEF excerpt whose net n_via ends its
# M5 wire on a VIA45 (M4, V4, M5) inside the north-east keep-out; no wire on M1 to M4 enters it.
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
    - n_via ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 60300 30375 ) ( 61000 * )
      NEW M5 ( 61000 30384 ) ( * 40008 )
      NEW M6 ( 61000 40008 ) ( 75008 * )
      NEW M5 ( 75008 40008 ) ( * 40104 )
      NEW M5 ( 75008 40104 ) VIA45
      NEW M5 ( 75008 40008 ) VIA56
      NEW M5 ( 61000 40008 ) VIA56
      NEW M4 ( 61000 30384 ) VIA45
      NEW M3 ( 61000 30384 ) VIA34
      NEW M2 ( 61000 30375 ) VIA23
      NEW M1 ( 60300 30375 ) VIA12 ;
END NETS
END DESIGN
