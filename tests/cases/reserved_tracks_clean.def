VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_tracks_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 8640 ) ;
SPECIALNETS 1 ;
- VDD
  + ROUTED M7 32 + SHAPE STRIPE ( 272 0 ) ( 272 8640 )
    NEW M7 32 + SHAPE STRIPE ( 1104 0 ) ( 1104 8640 )
  + USE POWER ;
END SPECIALNETS
NETS 2 ;
- in_a
  + ROUTED M7 ( 2000 1000 ) ( 2000 5000 ) ;
- in_b
  + ROUTED M6 ( 1000 3008 ) ( 2960 3008 ) VIA67
    NEW M7 ( 2960 3008 ) ( 2960 6000 ) ;
END NETS
END DESIGN
