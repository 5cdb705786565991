# Two unrelated clocks
create_clock -name clock -period 1000 [get_ports clock]
create_clock -name clock_b -period 1000 [get_ports clock_b]
set_clock_groups -asynchronous -group clock -group clock_b
