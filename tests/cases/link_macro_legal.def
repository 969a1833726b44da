# Good input for scripts/check_link_macro.py, written by hand: the link macro at its release-1.0
# placement (FE, pins north) with only shapes legal against the kit's abstract: an M4 wire of
# rd_out[1]'s net that lands within the 24 nm pin square from the north (0.076 um from the nearest
# strap corner, 0.072 um needed) and its VIA45, whose M4 shape stands 0.086 um off the pin edge; a
# VDD stripe on M4 lying on a VDD strap; an M3 wire 0.023 um west of the macro (0.018 um needed)
# and an M4 wire 0.072 um north of the pin edge (0.072 um needed). The check must pass on it.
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
NETS 3 ;
    - n_rd1 ( u_links.u_ram.u_macro rd_out[1] ) + USE SIGNAL
      + ROUTED M4 ( 235596 21420 ) ( * 21530 )
      NEW M5 ( 235596 21530 ) ( * 22500 )
      NEW M5 ( 235596 21530 ) VIA45 ;
    - n_west + USE SIGNAL
      + ROUTED M3 ( 70800 5000 ) ( * 20000 ) ;
    - n_north + USE SIGNAL
      + ROUTED M4 ( 100000 21516 ) ( 120000 * ) ;
END NETS
END DESIGN
