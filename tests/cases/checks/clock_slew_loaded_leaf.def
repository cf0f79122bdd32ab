# ----------------------------------------------------------------------------
# clock_slew_loaded_leaf.def  Two clock leaves, one loaded past the limit
# ----------------------------------------------------------------------------
# Hand-made case of the clock transition check: leaf_slow drives four
# flip-flops through the 40 fF and 0.5 kOhm of clock_slew_loaded_leaf.spef,
# leaf_fast one flip-flop through 1 fF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 8 ;
  - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
  - leaf_slow BUFx2_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
  - leaf_fast BUFx4_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
  - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
  - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 15120 ) N ;
  - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 10260 ) N ;
  - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 15120 ) N ;
  - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
END COMPONENTS

PINS 1 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M6 ( -72 0 ) ( 72 500 ) + PLACED ( 10000 0 ) N ;
END PINS

NETS 4 ;
  - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK ;
  - root_clk ( root_buffer Y ) ( leaf_slow A ) ( leaf_fast A ) + USE CLOCK ;
  - slow_clk ( leaf_slow Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK ;
  - fast_clk ( leaf_fast Y ) ( flop_4 CLK ) + USE CLOCK ;
END NETS

END DESIGN
