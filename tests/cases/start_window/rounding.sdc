# At these periods the quotient of -5% of the period by the period rounds below -0.05 in binary floating point
set core_period 868
set host_period 871

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
