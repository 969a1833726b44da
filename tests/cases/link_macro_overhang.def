# Bad input for scripts/check_link_macro.py, written by hand: the pin access of release 1.1. Net
# n_rd1 reaches pin rd_out[1] of the link macro (kit abstract, placed FE, pin edge at y = 21.432 um) by
# a VIA45 centred on the pin (y = 21.420 um): the via's M4 enclosure, 46 nm wide, overhangs the 24 nm
# pin by 11 nm on each side into the memory's M4 obstruction. The check must fail on it, as overhang.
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
      + ROUTED M5 ( 235596 21420 ) ( * 22500 )
      NEW M5 ( 235596 21420 ) VIA45 ;
    - n_west + USE SIGNAL
      + ROUTED M3 ( 70800 5000 ) ( * 20000 ) ;
    - n_north + USE SIGNAL
      + ROUTED M4 ( 100000 21516 ) ( 120000 * ) ;
END NETS
END DESIGN
