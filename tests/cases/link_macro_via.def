# Bad input for scripts/check_link_macro.py, written by hand: link_macro_legal.def with one planted
# net, n_plant, whose VIA45 (M4, V4, M5) lands 0.132 um inside the pin edge of the link macro, on the
# kit abstract's first VSS strap and in its M4 obstruction (legal against the derived abstract, whose
# strap and obstruction start 0.300 um in). The check must fail on it, on that via alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238572 132570 ) ;
COMPONENTS 1 ;
    - u_links.u_ram.u_macro fakeram7_2048x39 + FIXED ( 70832 1102 ) FE ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 237000 10000 ) ( * 12000 ) ;
END SPECIALNETS
NETS 4 ;
    - n_rd1 ( u_links.u_ram.u_macro rd_out[1] ) + USE SIGNAL
      + ROUTED M4 ( 235596 21420 ) ( * 21530 )
      NEW M5 ( 235596 21530 ) ( * 22500 )
      NEW M5 ( 235596 21530 ) VIA45 ;
    - n_west + USE SIGNAL
      + ROUTED M3 ( 70800 5000 ) ( * 20000 ) ;
    - n_north + USE SIGNAL
      + ROUTED M4 ( 100000 21516 ) ( 120000 * ) ;
    - n_plant + USE SIGNAL
      + ROUTED M5 ( 237384 21300 ) ( * 22500 )
      NEW M5 ( 237384 21300 ) VIA45 ;
END NETS
END DESIGN
