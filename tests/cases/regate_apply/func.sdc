create_clock -name clk_a -period 1000 [get_ports clk_a]

# clk_b rises 40 ps after clk_a, so the path from l to c misses setup by a
# few tens of ps at the slow corner with ideal clocks.
create_clock -name clk_b -period 1000 -waveform {40 540} [get_ports clk_b]

set_case_analysis 0 [get_ports scan_en]

set_input_delay 200 -clock clk_a [get_ports {din_a en_p en_q en_l}]
set_input_delay 200 -clock clk_b [get_ports {din_b en_b}]

# din_k counts from clk_b into k on clk_a and meets setup by about 35 ps at
# the slow corner with ideal clocks. din_s misses by about 13 ps into s on
# clk_a, and din_r by as much into r on clk_b, which rises 40 ps after clk_a.
set_input_delay 900 -clock clk_b [get_ports din_k]
set_input_delay 960 -clock clk_a [get_ports din_s]
set_input_delay 0 -clock clk_a [get_ports din_r]

# din_t and din_u count from the clock pins of b0 on clk_b and nl on clk_a.
# With that pin's latency of 100 ps din_t meets setup into t by about 21 ps
# and din_u misses into u by about 67 ps. The timer leaves an ideal clock's
# latency at a reference pin out, which puts both paths 100 ps ahead. din_u's
# delay is set large so that its path still fails once u moves in that case.
set_input_delay 914 -clock clk_b -reference_pin [get_pins b0/CLK] [get_ports din_t]
set_input_delay 1012 -clock clk_a -reference_pin [get_pins nl/CLK] [get_ports din_u]

set_output_delay 200 -clock clk_a [get_ports {dout_p dout_q dout_x}]
set_output_delay 200 -clock clk_b [get_ports {dout_c dout_b}]
