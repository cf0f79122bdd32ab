# ----------------------------------------------------------------------------
# long_life.tcl  Aging and variation derates of the long-life grade
# ----------------------------------------------------------------------------

# Standard cells and nets
set_timing_derate -late  -cell_delay -data  1.124
set_timing_derate -late  -cell_delay -clock 1.092
set_timing_derate -late  -net_delay         1.050
set_timing_derate -early -cell_delay        0.950
set_timing_derate -early -net_delay         0.950

# SRAM macros
# The fakeram Liberty files hold a typical view only, so the macros carry
# the aging derate plus a further 10% for the missing slow and fast views.
set long_life_macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
if {[llength $long_life_macros]} {
    set_timing_derate -late  -cell_delay 1.177 $long_life_macros
    set_timing_derate -early -cell_delay 0.900 $long_life_macros
}
