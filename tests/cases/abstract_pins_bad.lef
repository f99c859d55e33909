# Abstract pins, the clean abstract with req0_valid moved by one track, a VSS stripe removed and res0_valid renamed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO harare_lpm
  FOREIGN harare_lpm 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 17.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 0 8.76 0.084 ;
    END
  END clk
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.368 0.084 4.392 ;
    END
  END req0_valid
  PIN res1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.516 6.48 21.6 6.504 ;
    END
  END res1_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 7.84 2.151 9.44 15.129 ;
        RECT 16.48 2.151 18.08 15.129 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 3.52 2.151 5.12 15.129 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.2 0.2 21.4 17.08 ;
    LAYER M9 ;
      RECT 3.52 2.151 5.12 15.129 ;
      RECT 7.84 2.151 9.44 15.129 ;
  END
END harare_lpm

END LIBRARY
