# Good input for scripts/check_abstract.py, written by hand from tests/cases/abstract_1.0.lef (the
# release-1.0 block abstract, trimmed): the M1-M4 and implant obstructions cut back so that the hole
# is the 30 x 24 um keep-out at the die's north-east corner, reaching the north and east die edges;
# M5-M9 still obstructed over the whole outline. The check must pass on it.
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
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER LVTP ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M1 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M2 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M3 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
    LAYER M4 ;
     RECT  0.000 0.000 238.572 108.570 ;
     RECT  0.000 108.570 208.572 132.570 ;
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
