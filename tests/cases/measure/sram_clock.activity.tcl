# Workload activity of the SRAM clock case, in transitions a second and duty
# The clock runs at 1 GHz and its gate is open in a quarter of the cycles.
foreach {pins rate duty} {
  {clock_root/A clock_root/Y enable_reg/CLK clock_gate/CLK} 2e9 0.5
  {clock_gate/GCLK data_reg/CLK hold_reg/CLK memory/clk} 5e8 0.125
  {clock_gate/ENA enable_inv/Y enable_inv/A enable_reg/QN enable_reg/D memory/ce_in} 1e8 0.25
  {clock_gate/SE} 0 0
  {data_reg/D data_reg/QN hold_reg/D hold_reg/QN out_inv/A out_inv/Y memory/we_in} 5e7 0.5
} {
  foreach pin $pins {
    sta::set_power_pin_activity [get_pins $pin] $rate $duty
  }
}
sta::set_power_input_port_activity [get_ports clk] 2e9 0.5
