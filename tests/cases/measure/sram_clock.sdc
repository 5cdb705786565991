# One clock of 1 GHz, test mode off
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports {start data_in}]
set_input_delay -clock clk -min 0 [get_ports {start data_in}]
set_output_delay -clock clk -max 300 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
