# Bad input for check_scan.py --def with scan_cells.txt, written by hand: the DEF holds a scan
# flop (u_spare) that no chain lists, and the chain file lists u_gone, which is no cell here.
VERSION 5.8 ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_a.q_0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - u_a.q_1 SDFHx1_ASAP7_75t_L + PLACED ( 12044 1080 ) N ;
    - u_b.q_0 SDFHx1_ASAP7_75t_L + PLACED ( 14044 1080 ) N ;
    - u_spare SDFHx1_ASAP7_75t_L + PLACED ( 16044 1080 ) N ;
    - u_ok BUFx2_ASAP7_75t_L + PLACED ( 18044 1080 ) N ;
END COMPONENTS
END DESIGN
