VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harare_lpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
- root_buffer BUFx24_ASAP7_75t_L + PLACED ( 50000 1000 ) N ;
- branch_0 BUFx12f_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
- branch_1 BUFx12f_ASAP7_75t_L + PLACED ( 80000 50000 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 21000 52000 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 81216 52000 ) N ;
- apb_gate AND2x2_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( root_buffer A ) + USE CLOCK
  + ROUTED M5 ( 50000 0 ) ( * 1000 ) ;
- trunk ( root_buffer Y ) ( branch_0 A ) ( branch_1 A ) + USE CLOCK
  + ROUTED M2 ( 20000 1000 ) ( 80000 * )
    NEW M3 ( 20000 1000 ) ( * 50000 )
    NEW M7 ( 80000 1000 ) ( * 50000 ) ;
- leaf_0 ( branch_0 Y ) ( flop_0 CLK ) + USE CLOCK
  + ROUTED M2 ( 20000 50000 ) ( 21000 * ) ;
- leaf_1 ( branch_1 Y ) ( flop_1 CLK ) + USE CLOCK
  + ROUTED M2 ( 80000 50000 ) ( 81000 * ) ;
- pclk ( PIN pclk ) ( apb_flop CLK ) + USE CLOCK
  + ROUTED M5 ( 60000 0 ) ( * 20000 ) ;
END NETS
END DESIGN
