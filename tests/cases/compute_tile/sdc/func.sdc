# Mode func: the core domain runs on clk_core, the host on clk_host
# Periods in ps, set so that the start's slow-corner WNS lies between -10% and -5% of each mode's period
set core_period 850
set host_period 855
source /opt/signoff/sdc.tcl

# The flow reads a copy of this file from its results folder, so the helper is also looked for beside the original
set sdc_folder [file dirname [file normalize [info script]]]
if {![file exists $sdc_folder/clock_trees.tcl] && [info exists ::env(FLOW_SDC_FILE)]} {
  set sdc_folder [file dirname $::env(FLOW_SDC_FILE)]
}
source $sdc_folder/clock_trees.tcl

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]

# The divided clock is defined on the buffer after the divider, since one on the divider's own output stops the tree builder
create_generated_clock -name clk_host_div -source [get_ports clk_host] -divide_by 2 [get_pins u_clock_div_buf/Y]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Static controls
# host_mode selects clk_core at the clock mux in this mode
set_case_analysis 0 [get_ports host_mode]
# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_load 2 [all_outputs]
# An x1 cell's delay tables end at 46 fF, so 32 pins of about 0.6 fF leave room for the wire
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core interface, load and result ports, counted from the core tree
set core_inputs [get_ports {load_valid load_bank* load_addr* load_data* res_ready}]
set core_outputs [get_ports {load_ready res_valid res_data* res_row* res_col* res_layer*}]
set core_clock [at_tree_mean_arrival clk_core core]
set_input_delay {*}$core_clock -max [expr {0.3 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.3 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Host interface, counted from the host tree
set host_inputs [get_ports {host_valid host_write host_addr* host_wdata*}]
set host_outputs [get_ports {host_ready host_rvalid host_rdata* host_irq}]
set host_clock [at_tree_mean_arrival clk_host host]
set_input_delay {*}$host_clock -max [expr {0.3 * $host_period}] $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max [expr {0.3 * $host_period}] $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Clock crossings
# Core and host clocks are asynchronous here. Every crossing goes through a two-flop synchronizer or carries data held
# stable by a handshake ("Configuration crossing" in the specification lists them), so each path keeps a one-period
# bound of the capturing clock without clock latency and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_host] -to [get_clocks clk_core]
# No hold check from host to core, for the same reason
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
# Core to host, bounded by the host period
set_max_delay -ignore_clock_latency $host_period -from [get_clocks clk_core] -to [get_clocks {clk_host clk_host_div}]
# No hold check from core to host
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_host clk_host_div}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so they are bounded like a crossing
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
