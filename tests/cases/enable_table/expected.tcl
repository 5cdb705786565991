# Slacks, paths and clock arrivals of the enable table case, from the kit's Liberty as it is and the settings of
# "Judging" in the specification (slow corner, propagated clocks, 5% early and late derates on cells and nets)
# usage: CASE_NETLIST=V CASE_SPEF=SPEF CASE_SDC=SDC CASE_ENABLES=PINS CASE_CLOCK_PINS=PINS CASE_OUT=FILE sta -no_init -exit expected.tcl

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach name {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
              SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $kit/asap7sc7p5t_$name
}
read_verilog $env(CASE_NETLIST)
link_design enable_table
read_spef $env(CASE_SPEF)
source $env(CASE_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::set_analysis_type_cmd on_chip_variation

set channel [open $env(CASE_OUT) w]

# Every setup path into each enable, several for each group, so the worst is found whatever the grouping
foreach name $env(CASE_ENABLES) {
  set found [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 20 -endpoint_path_count 20]
  foreach path_end $found {
    set kind [expr {[$path_end is_path_delay] ? "delay" : "clock"}]
    set points [get_property $path_end points]
    puts $channel [list path $name $kind [get_full_name [get_property $path_end startpoint]] \
      [get_property $path_end slack] [get_property [lindex $points end] arrival]]
  }
}

# Pin slacks, and arrivals of the first rising clock edge, late and early
foreach name $env(CASE_ENABLES) {
  set slack [get_property [get_pins $name] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    set slack unconstrained
  }
  puts $channel [list slack $name $slack]
}
foreach name $env(CASE_CLOCK_PINS) {
  set pin [get_pins $name]
  puts $channel [list arrival $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel
