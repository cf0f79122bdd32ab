# ----------------------------------------------------------------------------
# flat_skewed.sdc  Clock and ports of the flat timing self-test
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_transition 40 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Inputs arrive after the late branch, so only the skew item fails
set_input_delay  -clock core_clk -max 350 [get_ports data_in*]
set_input_delay  -clock core_clk -min 300 [get_ports data_in*]
set_output_delay -clock core_clk -max 300 [get_ports data_out*]
set_output_delay -clock core_clk -min 0   [get_ports data_out*]
