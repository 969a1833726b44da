# Good layout for scripts/check_abstract.py --def with tests/cases/abstract_channels.lef, written by
# hand: dec_data[63]'s wire on its pin's track from the west die edge inward, and its wire one
# track off beside dec_data[29] and dec_data[31] from x = 0.048 um, which the abstract keeps as a
# minimum-width obstruction; an M4 wire of net n_inner 1 um inside the die, under the obstruction.
# The check must pass on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238572 132570 ) ;
PINS 3 ;
    - dec_data[63] + NET dec_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 50220 ) N ;
    - dec_data[29] + NET dec_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 51180 ) N ;
    - dec_data[31] + NET dec_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 51276 ) N ;
END PINS
NETS 4 ;
    - dec_data[63] ( PIN dec_data[63] ) + USE SIGNAL
      + ROUTED M4 ( 12 50220 ) ( 2000 * )
      NEW M4 ( 60 51228 ) ( 6489 * ) ;
    - dec_data[29] ( PIN dec_data[29] ) + USE SIGNAL
      + ROUTED M4 ( 12 51180 ) ( 3000 * ) ;
    - dec_data[31] ( PIN dec_data[31] ) + USE SIGNAL
      + ROUTED M4 ( 12 51276 ) ( 3000 * ) ;
    - n_inner + USE SIGNAL
      + ROUTED M4 ( 1000 50316 ) ( 4000 * ) ;
END NETS
END DESIGN
