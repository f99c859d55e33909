VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harare_lpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 578880 466560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 10640 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 464130 N DO 10640 BY 1 STEP 54 0 ;
TRACKS X 16 DO 9045 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 7290 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- u_level0.g_bank\[0\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 2160 297792 ) FS ;
- u_level0.g_bank\[1\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 2160 2192 ) S ;
- u_level0.g_bank\[1\].u_bank.captured\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23004 100010 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 200016 232200 ) N ;
END COMPONENTS
PINS 3 ;
- req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 80 ) + PLACED ( 10008 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 200004 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 80 ) + PLACED ( 300012 0 ) N ;
END PINS
NETS 3 ;
- req0_valid ( PIN req0_valid ) ( input1 A ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_level0.g_bank\[1\].u_bank.captured\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_level0.g_bank\[1\].u_bank.captured\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
