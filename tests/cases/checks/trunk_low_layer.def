# ----------------------------------------------------------------------------
# trunk_low_layer.def  Lane clock trunk with the gate output on M2 and M3
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scanner_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 10 ;
  - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
  - gate ICGx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
  - mid_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
  - mid_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 20000 30240 ) N ;
  - leaf_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
  - leaf_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 30000 25110 ) N ;
  - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 20250 ) N ;
  - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 25110 ) N ;
  - leaf_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
  - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 30240 ) N ;
END COMPONENTS

PINS 1 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M6 ( -72 0 ) ( 72 500 ) + PLACED ( 10000 0 ) N ;
END PINS

NETS 8 ;
  - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
    + ROUTED M6 ( 10000 0 ) ( 10000 5265 )
      NEW M6 ( 10000 5265 ) ( 10100 5265 )
      NEW M5 ( 10100 5265 ) VIA56
      NEW M4 ( 10100 5265 ) VIA45
      NEW M4 ( 10100 5265 ) ( 10060 5265 )
      NEW M3 ( 10060 5265 ) VIA34
      NEW M2 ( 10060 5265 ) VIA23
      NEW M2 ( 10060 5265 ) ( 10027 5265 )
      NEW M1 ( 10027 5265 ) VIA12 ;
  - root_clk ( root_buffer Y ) ( gate CLK ) + USE CLOCK
    + ROUTED M5 ( 10348 5265 ) ( 10348 10413 )
      NEW M1 ( 10348 5265 ) VIA12
      NEW M2 ( 10348 5265 ) VIA23
      NEW M3 ( 10348 5265 ) VIA34
      NEW M4 ( 10348 5265 ) VIA45
      NEW M2 ( 10348 10413 ) VIA23
      NEW M3 ( 10348 10413 ) VIA34
      NEW M4 ( 10348 10413 ) VIA45 ;
  - gated_clk ( gate GCLK ) ( mid_buffer_0 A ) ( mid_buffer_1 A ) + USE CLOCK
    + ROUTED M3 ( 10945 10395 ) ( 10945 25380 )
      NEW M2 ( 10945 25380 ) ( 20040 25380 )
      NEW M3 ( 20040 20385 ) ( 20040 30375 )
      NEW M2 ( 10945 25380 ) VIA23
      NEW M2 ( 20040 25380 ) VIA23
      NEW M1 ( 10945 10395 ) VIA12
      NEW M1 ( 20040 20385 ) VIA12
      NEW M1 ( 20040 30375 ) VIA12
      NEW M2 ( 10945 10395 ) VIA23
      NEW M2 ( 20040 20385 ) VIA23
      NEW M2 ( 20040 30375 ) VIA23 ;
  - mid_clk_0 ( mid_buffer_0 Y ) ( leaf_buffer_0 A ) + USE CLOCK
    + ROUTED M2 ( 20243 20385 ) ( 30027 20385 )
      NEW M1 ( 20243 20385 ) VIA12
      NEW M1 ( 30027 20385 ) VIA12 ;
  - mid_clk_1 ( mid_buffer_1 Y ) ( leaf_buffer_1 A ) + USE CLOCK
    + ROUTED M2 ( 20243 30375 ) ( 25000 30375 )
      NEW M3 ( 25000 30375 ) ( 25000 25245 )
      NEW M2 ( 25000 25245 ) ( 30027 25245 )
      NEW M2 ( 25000 30375 ) VIA23
      NEW M2 ( 25000 25245 ) VIA23
      NEW M1 ( 20243 30375 ) VIA12
      NEW M1 ( 30027 25245 ) VIA12 ;
  - leaf_clk_0 ( leaf_buffer_0 Y ) ( flop_0 CLK ) + USE CLOCK
    + ROUTED M2 ( 30243 20385 ) ( 34081 20385 ) ;
  - leaf_clk_1 ( leaf_buffer_1 Y ) ( flop_1 CLK ) ( leaf_buffer_2 A ) + USE CLOCK
    + ROUTED M2 ( 30243 25245 ) ( 34081 25245 )
      NEW M3 ( 32000 25245 ) ( 32000 28000 )
      NEW M2 ( 32000 28000 ) ( 29900 28000 )
      NEW M3 ( 29900 28000 ) ( 29900 30375 )
      NEW M2 ( 29900 30375 ) ( 30027 30375 )
      NEW M2 ( 32000 25245 ) VIA23
      NEW M2 ( 32000 28000 ) VIA23
      NEW M2 ( 29900 28000 ) VIA23
      NEW M2 ( 29900 30375 ) VIA23
      NEW M1 ( 30243 25245 ) VIA12
      NEW M1 ( 34081 25245 ) VIA12
      NEW M1 ( 30027 30375 ) VIA12 ;
  - leaf_clk_2 ( leaf_buffer_2 Y ) ( flop_2 CLK ) + USE CLOCK
    + ROUTED M2 ( 30243 30375 ) ( 34081 30375 ) ;
END NETS

END DESIGN
