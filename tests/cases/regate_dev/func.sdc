# Mission mode: the clock mux selects clk_core
create_clock -name clk_core -period 300 [get_ports clk_core]
create_clock -name clk_host -period 500 [get_ports clk_host]
create_generated_clock -name clk_div -source [get_ports clk_host] -divide_by 2 [get_pins u_div_buf/Y]
set_clock_groups -asynchronous -group {clk_core} -group {clk_host clk_div}
set_case_analysis 0 [get_ports host_mode]

# Core interface
set_input_delay 60 -clock clk_core [get_ports {din[*] en_in[*] scan_en}]
set_output_delay 60 -clock clk_core [get_ports {dout[*] mem_dout[*]}]

# Host interface
set_input_delay 100 -clock clk_host [get_ports {host_wr host_din[*]}]
set_output_delay 100 -clock clk_host [get_ports {host_dout[*]}]
