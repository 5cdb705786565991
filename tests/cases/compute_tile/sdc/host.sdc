# Mode host: the whole tile runs on clk_host, the core domain through the clock mux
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
# host_mode selects clk_host at the clock mux in this mode
set_case_analysis 1 [get_ports host_mode]
# Clock gates pass their enable only in operation
set_case_analysis 0 [get_ports test_en]

set_load 2 [all_outputs]
# An x1 cell's delay tables end at 46 fF, so 32 pins of about 0.6 fF leave room for the wire
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core interface, load and result ports
# These registers hang below the clock mux, most of a period after the host tree once it is built, so their ports
# count from the core tree's own mean arrival and not from the mean over both trees.
set core_inputs [get_ports {load_valid load_bank* load_addr* load_data* res_ready}]
set core_outputs [get_ports {load_ready res_valid res_data* res_row* res_col* res_layer*}]
set core_clock [at_tree_mean_arrival clk_host core]
set_input_delay {*}$core_clock -max [expr {0.3 * $host_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.3 * $host_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Host interface, counted from the host tree
set host_inputs [get_ports {host_valid host_write host_addr* host_wdata*}]
set host_outputs [get_ports {host_ready host_rvalid host_rdata* host_irq}]
set host_clock [at_tree_mean_arrival clk_host host]
set_input_delay {*}$host_clock -max [expr {0.3 * $host_period}] $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max [expr {0.3 * $host_period}] $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Crossings between the host and core trees
# Both ends run on clk_host here, but every path between the trees is a crossing of mode func, through a two-flop
# synchronizer or with data held by a handshake, and the core tree lags the host tree by most of a period. Each keeps
# func's one-period bound without clock latency and has no hold check, named by cell because one clock spans both.
# The testbench's crossing checks assert the handshake and synchronizer rules that make this safe in this mode.
set host_registers [get_cells {u_host.*DFF*}]
set core_registers [get_cells {u_sequencer.*DFF* u_bank_access.*DFF*}]

# Requests and the completion acknowledge into the core's synchronizers
set_max_delay -ignore_clock_latency $host_period -from $host_registers -to [get_pins {u_sequencer.*_sync.sync_q[0]*/D u_bank_access.*_sync.sync_q[0]*/D}]
# No hold check into the core's synchronizers
set_false_path -hold -from $host_registers -to [get_pins {u_sequencer.*_sync.sync_q[0]*/D u_bank_access.*_sync.sync_q[0]*/D}]

# Acknowledges, completion request and busy into the host's synchronizers
set_max_delay -ignore_clock_latency $host_period -from $core_registers -to [get_pins {u_host.*_sync.sync_q[0]*/D}]
# No hold check into the host's synchronizers
set_false_path -hold -from $core_registers -to [get_pins {u_host.*_sync.sync_q[0]*/D}]

# Layer configuration into the shadows, held by the commit handshake
set layer_registers [get_cells {u_host.g_layer*.u_masks.masks_q* u_host.g_layer*.u_geometry.geometry_q*}]
set_max_delay -ignore_clock_latency $host_period -from $layer_registers -to [get_cells {u_sequencer.g_layer*.u_layer_shadow.q*}]
# No hold check into the shadows
set_false_path -hold -from $layer_registers -to [get_cells {u_sequencer.g_layer*.u_layer_shadow.q*}]

# Layer count into the sequencer, held by the start handshake
set_max_delay -ignore_clock_latency $host_period -from [get_cells {u_host.u_control.control_q*}] -to [get_cells {u_sequencer.run_layers_q*}]
# No hold check into the layer count
set_false_path -hold -from [get_cells {u_host.u_control.control_q*}] -to [get_cells {u_sequencer.run_layers_q*}]

# Bank command and write data into the access registers and the enable of their data register's clock gate, held by
# the bank handshake
set command_registers [get_cells {u_host.u_bank_command.command_q* u_host.u_bank_data.data_q*}]
set access_ends [get_cells {u_bank_access.*DFF* u_bank_access.clock_gate*}]
set_max_delay -ignore_clock_latency $host_period -from $command_registers -to $access_ends
# No hold check into the access registers and their gates
set_false_path -hold -from $command_registers -to $access_ends

# Read word back into the host's bank read register, held by the bank handshake
set_max_delay -ignore_clock_latency $host_period -from [get_cells {u_bank_access.*DFF*}] -to [get_cells {u_host.u_bank_read.word_q*}]
# No hold check into the bank read register
set_false_path -hold -from [get_cells {u_bank_access.*DFF*}] -to [get_cells {u_host.u_bank_read.word_q*}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so they are bounded like a crossing
set_max_delay -ignore_clock_latency $host_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
