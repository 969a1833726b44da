# Release-1.0 block abstract (handoff/rut.lef, written by laypnr write_abstract_lef in flow/views.tcl),
# trimmed by hand to the MACRO header, SIZE and OBS section; kept as a bad input for
# scripts/check_abstract.py: its M1-M4 and implant hole is the 30 x 24 um box at the core's corner,
# 1.08 um short of the north and east die edges, so the check must fail on it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rut
  FOREIGN rut 0 0 ;
  CLASS BLOCK ;
  SIZE 238.572 BY 132.57 ;
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER LVTP ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER M1 ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER M2 ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER M3 ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER M4 ;
     RECT  0.000 0.000 238.572 107.490 ;
     RECT  0.000 107.490 207.492 132.570 ;
     RECT  207.492 131.490 238.572 132.570 ;
     RECT  237.492 107.490 238.572 131.490 ;
    LAYER M5 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M6 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M7 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M8 ;
     RECT  0 0 238.572 132.57 ;
    LAYER M9 ;
     RECT  0 0 238.572 132.57 ;
  END
END rut
END LIBRARY
