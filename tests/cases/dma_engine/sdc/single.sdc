# Mode single: the whole engine runs on clk_bus, the mem side through the clock mux
# Periods in ps, set so that the start's slow-corner WNS lies between -10% and -5% of each mode's period
set bus_period 880
source /opt/signoff/sdc.tcl

# The flow reads a copy of this file from its results folder, so the helper is also looked for beside the original
set sdc_folder [file dirname [file normalize [info script]]]
if {![file exists $sdc_folder/clock_trees.tcl] && [info exists ::env(FLOW_SDC_FILE)]} {
  set sdc_folder [file dirname $::env(FLOW_SDC_FILE)]
}
source $sdc_folder/clock_trees.tcl

# Clocks
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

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
# single_mode selects clk_bus at the clock mux and the access registers at every bank in this mode
set_case_analysis 1 [get_ports single_mode]
# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_load 2 [all_outputs]
# An x1 cell's delay tables end at 46 fF, so 32 pins of about 0.6 fF leave room for the wire
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Register port, counted from the bus tree
# clk_bus also feeds the mem tree below the clock mux here, most of a period after the bus tree once it is built, so
# the ports count from the bus tree's own mean arrival and not from the mean over both trees.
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

# Crossings between the bus and mem trees
# Both ends run on clk_bus here, but every path between the trees is a crossing of mode func, and the mem tree lags
# the bus tree by most of a period. Each keeps func's bound of one clk_bus period without clock latency and has no
# hold check, named by its registers because one clock spans both trees. The comment above each names the check of
# the testbench's crossing_checks that asserts, in every run, what makes it safe.

# Command FIFO, bus to mem
set command_write_pointer [get_cells {u_command_fifo.u_write.write_pointer_gray*}]
set command_write_stage [get_pins {u_command_fifo.u_read.u_write_pointer_sync.sync_q*/D}]
set command_entries [get_cells {u_command_fifo.u_write.g_entry*}]
set command_stage [get_cells {u_command_stage.*}]
# Check command_fifo: the write pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $command_write_pointer -to $command_write_stage
# No hold check into the write pointer's synchronizer (check command_fifo)
set_false_path -hold -from $command_write_pointer -to $command_write_stage
# Check command_fifo: an entry stays still from its push until its pop
set_max_delay -ignore_clock_latency $bus_period -from $command_entries -to $command_stage
# No hold check from an entry into the command stage (check command_fifo)
set_false_path -hold -from $command_entries -to $command_stage

# Command FIFO, mem to bus
set command_read_pointer [get_cells {u_command_fifo.u_read.read_pointer_gray*}]
set command_read_stage [get_pins {u_command_fifo.u_write.u_read_pointer_sync.sync_q*/D}]
# Check command_fifo: the read pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $command_read_pointer -to $command_read_stage
# No hold check into the read pointer's synchronizer (check command_fifo)
set_false_path -hold -from $command_read_pointer -to $command_read_stage

# Request FIFO, mem to bus
set request_write_pointer [get_cells {u_request_fifo.u_write.write_pointer_gray*}]
set request_write_stage [get_pins {u_request_fifo.u_read.u_write_pointer_sync.sync_q*/D}]
set request_entries [get_cells {u_request_fifo.u_write.g_entry*}]
set read_queue [get_cells {u_bus_master.u_read_queue.*}]
# Check request_fifo: the write pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $request_write_pointer -to $request_write_stage
# No hold check into the write pointer's synchronizer (check request_fifo)
set_false_path -hold -from $request_write_pointer -to $request_write_stage
# Check request_fifo: an entry stays still from its push until its pop
set_max_delay -ignore_clock_latency $bus_period -from $request_entries -to $read_queue
# No hold check from an entry into the read queue (check request_fifo)
set_false_path -hold -from $request_entries -to $read_queue

# Request FIFO, bus to mem
set request_read_pointer [get_cells {u_request_fifo.u_read.read_pointer_gray*}]
set request_read_stage [get_pins {u_request_fifo.u_write.u_read_pointer_sync.sync_q*/D}]
# Check request_fifo: the read pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $request_read_pointer -to $request_read_stage
# No hold check into the read pointer's synchronizer (check request_fifo)
set_false_path -hold -from $request_read_pointer -to $request_read_stage

# Response FIFO, bus to mem
set response_write_pointer [get_cells {u_response_fifo.u_write.write_pointer_gray*}]
set response_write_stage [get_pins {u_response_fifo.u_read.u_write_pointer_sync.sync_q*/D}]
set response_entries [get_cells {u_response_fifo.u_write.g_entry*}]
set response_stage [get_cells {u_response_stage.*}]
# Check response_fifo: the write pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $response_write_pointer -to $response_write_stage
# No hold check into the write pointer's synchronizer (check response_fifo)
set_false_path -hold -from $response_write_pointer -to $response_write_stage
# Check response_fifo: an entry stays still from its push until its pop
set_max_delay -ignore_clock_latency $bus_period -from $response_entries -to $response_stage
# No hold check from an entry into the response stage (check response_fifo)
set_false_path -hold -from $response_entries -to $response_stage

# Response FIFO, mem to bus
set response_read_pointer [get_cells {u_response_fifo.u_read.read_pointer_gray*}]
set response_read_stage [get_pins {u_response_fifo.u_write.u_read_pointer_sync.sync_q*/D}]
# Check response_fifo: the read pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $response_read_pointer -to $response_read_stage
# No hold check into the read pointer's synchronizer (check response_fifo)
set_false_path -hold -from $response_read_pointer -to $response_read_stage

# Completion FIFO, mem to bus
set completion_write_pointer [get_cells {u_completion_fifo.u_write.write_pointer_gray*}]
set completion_write_stage [get_pins {u_completion_fifo.u_read.u_write_pointer_sync.sync_q*/D}]
set completion_entries [get_cells {u_completion_fifo.u_write.g_entry*}]
set read_data [get_cells {u_register_port.u_read_data.*}]
# Check completion_fifo: the write pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $completion_write_pointer -to $completion_write_stage
# No hold check into the write pointer's synchronizer (check completion_fifo)
set_false_path -hold -from $completion_write_pointer -to $completion_write_stage
# Check completion_fifo: an entry stays still from its push until its pop
set_max_delay -ignore_clock_latency $bus_period -from $completion_entries -to $read_data
# No hold check from an entry into the register port's read data (check completion_fifo)
set_false_path -hold -from $completion_entries -to $read_data

# Completion FIFO, bus to mem
set completion_read_pointer [get_cells {u_completion_fifo.u_read.read_pointer_gray*}]
set completion_read_stage [get_pins {u_completion_fifo.u_write.u_read_pointer_sync.sync_q*/D}]
# Check completion_fifo: the read pointer steps one Gray bit an edge, and its synchronized value was held within three edges
set_max_delay -ignore_clock_latency $bus_period -from $completion_read_pointer -to $completion_read_stage
# No hold check into the read pointer's synchronizer (check completion_fifo)
set_false_path -hold -from $completion_read_pointer -to $completion_read_stage

# Commit handshake
set commit_request [get_cells {u_register_port.commit_request*}]
set commit_request_stage [get_pins {u_shadows.u_commit_sync.sync_q*/D}]
set commit_data [get_cells {u_register_port.u_control.* u_register_port.g_channel_config*}]
set shadows [get_cells {u_shadows.engine_enable* u_shadows.g_channel*}]
set commit_acknowledge [get_cells {u_shadows.acknowledge*}]
set commit_acknowledge_stage [get_pins {u_register_port.u_commit_acknowledge_sync.sync_q*/D}]
# Check commit: the request holds each value for at least three edges of clk_bus
set_max_delay -ignore_clock_latency $bus_period -from $commit_request -to $commit_request_stage
# No hold check into the request's synchronizer (check commit)
set_false_path -hold -from $commit_request -to $commit_request_stage
# Check commit: control and the channel configurations stay still from the request's rise until the acknowledge is seen to fall
set_max_delay -ignore_clock_latency $bus_period -from $commit_data -to $shadows
# No hold check into the shadows (check commit)
set_false_path -hold -from $commit_data -to $shadows
# Check commit: the acknowledge holds each value for at least three edges of clk_bus
set_max_delay -ignore_clock_latency $bus_period -from $commit_acknowledge -to $commit_acknowledge_stage
# No hold check into the acknowledge's synchronizer (check commit)
set_false_path -hold -from $commit_acknowledge -to $commit_acknowledge_stage

# Queue access handshake
set access_request [get_cells {u_register_port.access_request*}]
set access_request_stage [get_pins {u_queue_access.u_request_sync.sync_q*/D}]
set access_data [get_cells {u_register_port.u_queue_data_low.* u_register_port.u_queue_data_high.*
  u_register_port.u_queue_command.*}]
set access_registers [get_cells {u_queue_access.access_* u_queue_access.bank_enable*}]
set access_acknowledge [get_cells {u_queue_access.acknowledge*}]
set access_acknowledge_stage [get_pins {u_register_port.u_access_acknowledge_sync.sync_q*/D}]
# Check queue_access: the request holds each value for at least three edges of clk_bus
set_max_delay -ignore_clock_latency $bus_period -from $access_request -to $access_request_stage
# No hold check into the request's synchronizer (check queue_access)
set_false_path -hold -from $access_request -to $access_request_stage
# Check queue_access: queue data and command stay still from the request's rise until the acknowledge is seen to fall
set_max_delay -ignore_clock_latency $bus_period -from $access_data -to $access_registers
# No hold check into the access registers (check queue_access)
set_false_path -hold -from $access_data -to $access_registers
# Check queue_access: the acknowledge holds each value for at least three edges of clk_bus
set_max_delay -ignore_clock_latency $bus_period -from $access_acknowledge -to $access_acknowledge_stage
# No hold check into the acknowledge's synchronizer (check queue_access)
set_false_path -hold -from $access_acknowledge -to $access_acknowledge_stage

# Flush handshakes
set bus_link [get_cells {u_bus_link.request* u_bus_link.acknowledge*}]
set bus_link_stages [get_pins {u_mem_link.u_bus_request_sync.sync_q*/D u_mem_link.u_acknowledge_sync.sync_q*/D}]
set mem_link [get_cells {u_mem_link.request* u_mem_link.acknowledge*}]
set mem_link_stages [get_pins {u_bus_link.u_mem_request_sync.sync_q*/D u_bus_link.u_acknowledge_sync.sync_q*/D}]
# Checks bus_flush and mem_flush: the bus link's request and acknowledge hold each value for at least three edges
set_max_delay -ignore_clock_latency $bus_period -from $bus_link -to $bus_link_stages
# No hold check into the mem link's synchronizers (checks bus_flush and mem_flush)
set_false_path -hold -from $bus_link -to $bus_link_stages
# Checks mem_flush and bus_flush: the mem link's request and acknowledge hold each value for at least three edges
set_max_delay -ignore_clock_latency $bus_period -from $mem_link -to $mem_link_stages
# No hold check into the bus link's synchronizers (checks mem_flush and bus_flush)
set_false_path -hold -from $mem_link -to $mem_link_stages

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so they are bounded like a crossing
set_max_delay -ignore_clock_latency $bus_period -from [get_ports {rst_bus_n rst_mem_n}]
set_false_path -hold -from [get_ports {rst_bus_n rst_mem_n}]
