# Mode func of the enable table case, in ps
set core_period 200
set host_period 300

create_clock -name clk_core -period $core_period -waveform {30 130} [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Ports
set_input_delay -clock clk_core 60 [get_ports {start data_in}]
set_input_delay -clock clk_host 60 [get_ports host_start]
set_output_delay -clock clk_core 60 [get_ports data_out]
# go counts from a register's clock pin, as the tile's ports count from their tree; quiet has no input delay
set_input_delay -clock clk_core -reference_pin [get_pins reference_reg/CLK] 150 [get_ports go]

# Clock crossing, bounded as in the tile
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
