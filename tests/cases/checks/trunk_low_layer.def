# ----------------------------------------------------------------------------
# trunk_low_layer.def  Lane clock trunk with a gate output on M3
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scanner_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 6 ;
  - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
  - gate ICGx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
  - leaf_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
  - leaf_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
  - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 20250 ) N ;
  - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 30240 ) N ;
END COMPONENTS

PINS 1 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M6 ( -72 0 ) ( 72 500 ) + PLACED ( 10000 0 ) N ;
END PINS

NETS 5 ;
  - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
    + ROUTED M6 ( 10000 0 ) ( 10000 5000 )
      NEW M5 ( 10000 5000 ) ( 10300 5000 ) ;
  - root_clk ( root_buffer Y ) ( gate CLK ) + USE CLOCK
    + ROUTED M6 ( 10300 5200 ) ( 10300 10300 ) ;
  - gated_clk ( gate GCLK ) ( leaf_buffer_0 A ) ( leaf_buffer_1 A ) + USE CLOCK
    + ROUTED M3 ( 10500 10400 ) ( 10500 20300 )
      NEW M2 ( 10500 20300 ) ( 30100 20300 )
      NEW M3 ( 30100 20300 ) ( 30100 30300 ) ;
  - leaf_clk_0 ( leaf_buffer_0 Y ) ( flop_0 CLK ) + USE CLOCK
    + ROUTED M2 ( 30400 20300 ) ( 34100 20300 ) ;
  - leaf_clk_1 ( leaf_buffer_1 Y ) ( flop_1 CLK ) + USE CLOCK
    + ROUTED M2 ( 30400 30300 ) ( 34100 30300 ) ;
END NETS

END DESIGN
