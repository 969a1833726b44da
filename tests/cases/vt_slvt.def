# Bad input for check_vt.py: two of three cells are SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lvt BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - u_slvt_0 BUFx2_ASAP7_75t_SL + PLACED ( 20034 1080 ) N ;
    - u_slvt_1 INVx2_ASAP7_75t_SL + PLACED ( 30024 1080 ) N ;
END COMPONENTS
END DESIGN
