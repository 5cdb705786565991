# Periods far apart, so that a figure judged against the other mode's period falls outside the window
set core_period 1000
set host_period 600

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
