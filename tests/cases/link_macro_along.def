# Input for scripts/check_link_macro.py and a trial of the kit's deck, written by hand (R5-1, trial 3):
# nets n_rd1 and n_rd0 reach pins rd_out[1] and rd_out[0] of the link macro (kit abstract, placed FE,
# pin edge at y = 21.432 um) by a via whose M4 enclosure lies along the escape: cut 24 x 24 nm centred
# 1 nm inside the pin edge, M4 24 x 84 nm from the pin's inner end outward (its part inside the outline
# is the pin itself; 84 nm for the layer's 0.002 um2 minimum area), M5 24 x 46 nm. No metal of the net
# lies on the memory's M4 but the pin. The check must pass on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238572 132570 ) ;
VIAS 1 ;
    - VIA45_ALONG + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M4 ( -12 -23 ) ( 12 61 ) + RECT M5 ( -12 -23 ) ( 12 23 ) ;
END VIAS
COMPONENTS 1 ;
    - u_links.u_ram.u_macro fakeram7_2048x39 + FIXED ( 70832 1102 ) FE ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 237000 10000 ) ( * 12000 ) ;
END SPECIALNETS
NETS 4 ;
    - n_rd1 ( u_links.u_ram.u_macro rd_out[1] ) + USE SIGNAL
      + ROUTED M5 ( 235596 21431 ) ( * 22500 )
      NEW M5 ( 235596 21431 ) VIA45_ALONG ;
    - n_rd0 ( u_links.u_ram.u_macro rd_out[0] ) + USE SIGNAL
      + ROUTED M5 ( 237372 21431 ) ( * 22500 )
      NEW M5 ( 237372 21431 ) VIA45_ALONG ;
    - n_west + USE SIGNAL
      + ROUTED M3 ( 70800 5000 ) ( * 20000 ) ;
    - n_north + USE SIGNAL
      + ROUTED M4 ( 100000 21516 ) ( 120000 * ) ;
END NETS
END DESIGN
