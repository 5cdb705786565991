# Host mode: the whole block runs on clk_host through the clock mux
create_clock -name clk_host -period 500 [get_ports clk_host]
create_generated_clock -name clk_div -source [get_ports clk_host] -divide_by 2 [get_pins u_div_buf/Y]
set_case_analysis 1 [get_ports host_mode]

# Interfaces
set_input_delay 100 -clock clk_host [get_ports {din[*] en_in[*] scan_en host_wr host_din[*]}]
set_output_delay 100 -clock clk_host [get_ports {dout[*] mem_dout[*] host_dout[*]}]
