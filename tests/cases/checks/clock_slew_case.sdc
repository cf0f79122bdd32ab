# ----------------------------------------------------------------------------
# clock_slew_case.sdc  Clock of the hand-made clock transition case
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_transition 40 [get_ports core_clk]
set_max_transition 150 [current_design]
set_max_transition 70 -clock_path [get_clocks core_clk]
