# The core period appears only in a comment and as a literal, so the SDC sets no core_period
# set core_period 870
set host_period 875

create_clock -name clk_core -period 870 [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
