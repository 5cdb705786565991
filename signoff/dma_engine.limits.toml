# The specification's limits for the DMA engine
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 0.88
max_fanout = 32

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.02]
period_ns = 0.88

[[timing.clock]]
name = "clk_bus_div"
period_ns = 1.76

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2
