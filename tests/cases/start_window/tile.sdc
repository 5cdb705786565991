# Periods in ps, those of the compute tile
set core_period 870
set host_period 875

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
