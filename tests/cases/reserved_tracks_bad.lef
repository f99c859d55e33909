# Reserved tracks, abstract with a pin, an obstruction and a via on reserved tracks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO reserved_tracks_bad
  CLASS BLOCK ;
  FOREIGN reserved_tracks_bad 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN out_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1.152 8.556 1.184 8.64 ;
    END
  END out_a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.256 0 0.288 8.64 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 8.64 8.64 ;
    LAYER M7 ;
      RECT 1.088 0 1.12 8.64 ;
      RECT 2.0 1.0 2.5 5.0 ;
      VIA 3.088 3.008 VIA67 ;
  END
END reserved_tracks_bad

END LIBRARY
