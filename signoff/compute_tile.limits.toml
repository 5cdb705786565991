# The specification's limits for the compute tile
kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 0.855
max_fanout = 32

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]
period_ns = 0.855

[[timing.clock]]
name = "clk_core"
period_ns = 0.85

[[timing.clock]]
name = "clk_host_div"
period_ns = 1.71

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
