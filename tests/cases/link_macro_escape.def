# Legal input for scripts/check_link_macro.py, written by hand: the escape of R5-1 trial 2 (runs/link-macro-escape.rst).
# Net n_rd1 reaches pin rd_out[1] of the link macro (kit abstract, placed FE with its pin edge at
# y = 21.432 um) by a VIA45 centred 12 nm outside the pin edge: its M4 enclosure (46 x 24 nm) abuts
# the pin's outer edge, its M5 landing reaches 11 nm over the memory, and an M5 wire leaves north.
# No metal of the net lies on the memory's M4 but the pin. Net n_rd0 reaches rd_out[0] the same way; its
# enclosure stands 0.048 um from the first VSS strap (0.072 um needed), farther than the pin itself
# (0.024 um), so it is counted apart as kit_pin_spacing. The check must pass on it.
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
      + ROUTED M5 ( 235596 21444 ) ( * 22500 )
      NEW M5 ( 235596 21444 ) VIA45 ;
    - n_rd0 ( u_links.u_ram.u_macro rd_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 237372 21444 ) ( * 22500 )
      NEW M5 ( 237372 21444 ) VIA45 ;
    - n_west + USE SIGNAL
      + ROUTED M3 ( 70800 5000 ) ( * 20000 ) ;
    - n_north + USE SIGNAL
      + ROUTED M4 ( 100000 21516 ) ( 120000 * ) ;
END NETS
END DESIGN
