# The host period appears only in a comment and as a literal, so the SDC sets no host_period
set core_period 870
# set host_period 875

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period 875 [get_ports clk_host]
