# Mode func: the bus side runs on clk_bus, the mem side on clk_mem
# Periods in ps, set so that the start's slow-corner WNS lies between -10% and -5% of each mode's period
set bus_period 880
set mem_period 880
set short_period [expr {min($bus_period, $mem_period)}]
source /opt/signoff/sdc.tcl

# The flow reads a copy of this file from its results folder, so the helper is also looked for beside the original
set sdc_folder [file dirname [file normalize [info script]]]
if {![file exists $sdc_folder/clock_trees.tcl] && [info exists ::env(FLOW_SDC_FILE)]} {
  set sdc_folder [file dirname $::env(FLOW_SDC_FILE)]
}
source $sdc_folder/clock_trees.tcl

# Clocks
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]

# The divided clock is defined on the buffer after the divider, since one on the divider's own output stops the tree builder
create_generated_clock -name clk_bus_div -source [get_ports clk_bus] -divide_by 2 [get_pins u_clock_div_buf/Y]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Static controls
# single_mode selects clk_mem at the clock mux and the bank ports at every bank in this mode
set_case_analysis 0 [get_ports single_mode]
# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_load 2 [all_outputs]
# An x1 cell's delay tables end at 46 fF, so 32 pins of about 0.6 fF leave room for the wire
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Register port, counted from the bus tree
set register_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ready reg_rvalid reg_rdata[*] irq bus_timeout_phase}]
set bus_clock [at_tree_mean_arrival clk_bus bus]
set_input_delay {*}$bus_clock -max [expr {0.3 * $bus_period}] $register_inputs
set_input_delay {*}$bus_clock -min 0 $register_inputs
set_output_delay {*}$bus_clock -max [expr {0.3 * $bus_period}] $register_outputs
set_output_delay {*}$bus_clock -min 0 $register_outputs

# Bus port, counted from the bus tree
set bus_inputs [get_ports {bus_read_ready bus_rdata_valid bus_rdata[*] bus_rdata_error bus_write_ready bus_wdata_ready
  bus_resp_valid bus_resp_error}]
set bus_outputs [get_ports {bus_read_valid bus_read_addr[*] bus_read_beats[*] bus_rdata_ready bus_write_valid
  bus_write_addr[*] bus_write_beats[*] bus_wdata_valid bus_wdata[*] bus_resp_ready}]
set_input_delay {*}$bus_clock -max [expr {0.3 * $bus_period}] $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max [expr {0.3 * $bus_period}] $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Timeout flag, counted from the divided tree
# The outside samples it only on the clk_bus edges that bus_timeout_phase marks, one divided period after launch.
set divided_clock [at_mean_arrival clk_bus_div]
set_output_delay {*}$divided_clock -max [expr {0.3 * 2 * $bus_period}] [get_ports bus_timeout]
set_output_delay {*}$divided_clock -min 0 [get_ports bus_timeout]

# Clock crossings
# The bus and mem clocks are asynchronous here. Every path between them goes through a FIFO, a two-flop
# synchronizer or a handshake that holds its data ("Crossing list" in the DMA engine's specification), so each keeps
# a bound of one capturing period without clock latency and no hold check.
set_max_delay -ignore_clock_latency $mem_period -from [get_clocks clk_bus] -to [get_clocks clk_mem]
# No hold check from bus to mem
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks clk_mem]
# Mem to bus, bounded by the bus period
set_max_delay -ignore_clock_latency $bus_period -from [get_clocks clk_mem] -to [get_clocks {clk_bus clk_bus_div}]
# No hold check from mem to bus
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks {clk_bus clk_bus_div}]

# Gray pointers into their synchronizers
# Each is bounded by the shorter period, so that the skew between its bits stays below a period of the clock that
# moves it and at most one step is in flight. The pointer reaches the first stage through the gate that holds it at zero.
set bus_pointers [get_cells {u_command_fifo.u_write.write_pointer_gray* u_request_fifo.u_read.read_pointer_gray*
  u_response_fifo.u_write.write_pointer_gray* u_completion_fifo.u_read.read_pointer_gray*}]
set mem_pointer_stages [get_pins {u_command_fifo.u_read.u_write_pointer_sync.sync_q*/D
  u_request_fifo.u_write.u_read_pointer_sync.sync_q*/D u_response_fifo.u_read.u_write_pointer_sync.sync_q*/D
  u_completion_fifo.u_write.u_read_pointer_sync.sync_q*/D}]
set_max_delay -ignore_clock_latency $short_period -from $bus_pointers -to $mem_pointer_stages
set mem_pointers [get_cells {u_command_fifo.u_read.read_pointer_gray* u_request_fifo.u_write.write_pointer_gray*
  u_response_fifo.u_read.read_pointer_gray* u_completion_fifo.u_write.write_pointer_gray*}]
set bus_pointer_stages [get_pins {u_command_fifo.u_write.u_read_pointer_sync.sync_q*/D
  u_request_fifo.u_read.u_write_pointer_sync.sync_q*/D u_response_fifo.u_write.u_read_pointer_sync.sync_q*/D
  u_completion_fifo.u_read.u_write_pointer_sync.sync_q*/D}]
set_max_delay -ignore_clock_latency $short_period -from $mem_pointers -to $bus_pointer_stages

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so they are bounded like a pointer
set_max_delay -ignore_clock_latency $short_period -from [get_ports {rst_bus_n rst_mem_n}]
set_false_path -hold -from [get_ports {rst_bus_n rst_mem_n}]
