# Bad input for scripts/check_abstract.py, written by hand: tests/cases/abstract_hole.lef without
# its M2 obstruction, so the abstract no longer obstructs the block on M2; the check must fail on it.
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
