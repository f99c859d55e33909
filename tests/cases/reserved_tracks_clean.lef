# Reserved tracks, clean abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO reserved_tracks_clean
  CLASS BLOCK ;
  FOREIGN reserved_tracks_clean 0 0 ;
  SIZE 8.64 BY 8.64 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.084 2.024 ;
    END
  END in_a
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
      RECT 1.984 1.0 2.016 5.0 ;
      POLYGON 2.944 3.0 2.976 3.0 2.976 6.0 2.944 6.0 ;
      VIA 2.96 3.008 VIA67 ;
  END
END reserved_tracks_clean

END LIBRARY
