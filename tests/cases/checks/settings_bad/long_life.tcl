# ----------------------------------------------------------------------------
# long_life.tcl  Bad case: data cells derated 7%, not 12.4%
# ----------------------------------------------------------------------------
set_timing_derate -late  -cell_delay -data  1.070
set_timing_derate -late  -cell_delay -clock 1.092
set_timing_derate -late  -net_delay         1.050
set_timing_derate -early -cell_delay        0.950
set_timing_derate -early -net_delay         0.950
set_timing_derate -late  -cell_delay 1.177 $long_life_macros
set_timing_derate -early -cell_delay 0.900 $long_life_macros
