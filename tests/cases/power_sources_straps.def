# Layout for check_power_sources.py --def with power_sources_offstrap.toml, written by hand: one
# M9 strap of VDD and one of VSS; the configured VSS point lies 4 um beside its strap.
VERSION 5.8 ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 27080 0 ) ( * 60000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 72080 0 ) ( * 60000 ) ;
END SPECIALNETS
END DESIGN
