# Bad input for check_keepout.py: the keep-out is empty but has no blockages.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_ok BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
END COMPONENTS
END DESIGN
