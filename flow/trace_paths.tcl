# Clock arrivals at chosen gates and the full report of chosen setup paths, in one scene of a routed variant
# usage: TRACE_SIGNOFF=DIR TRACE_MODE=func TRACE_SDC=FILE TRACE_MACRO_LIBERTY=FILE TRACE_OUT=FILE \
#   TRACE_GATES='*u_sram_gate' [TRACE_ENDS='{pin} ...'] [TRACE_REFERENCE='clk_core core'] sta -no_init -exit flow/trace_paths.tcl

source [file join [file dirname [info script]] trace_load.tcl]
set out [setting TRACE_OUT]
set channel [open $out w]

# Reading a pin's arrival before any search crashes the timer, so the search runs first
sta::worst_slack_cmd max

# Register that the SDC's port delays count from
if {[info exists ::env(TRACE_REFERENCE)]} {
  foreach word [at_tree_mean_arrival {*}$::env(TRACE_REFERENCE)] {
    if {![catch {get_full_name $word} name] && [string match */* $name]} {
      puts $channel "reference $name late [get_property $word arrival_max_rise] early [get_property $word arrival_min_rise]"
    }
  }
}

# Early arrivals at each gate's clock pin, its output and the clock pins it drives
set gates [get_cells -hierarchical [setting TRACE_GATES]]
if {![llength $gates]} {
  fail "no instance matches [setting TRACE_GATES]"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set output [get_pins $name/GCLK]
  puts -nonewline $channel "gate $name [get_property $gate ref_name] clk [get_property [get_pins $name/CLK] arrival_min_rise]\
    gclk [get_property $output arrival_min_rise] enable_late [get_property [get_pins $name/ENA] arrival_max_rise]"
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    puts -nonewline $channel " load [get_full_name $pin] [get_property $pin arrival_min_rise] slew [get_property $pin slew_max_rise]"
  }
  puts $channel ""
}
close $channel

if {[info exists ::env(TRACE_ENDS)]} {
  foreach endpoint $::env(TRACE_ENDS) {
    report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded -fields {cap slew fanout} \
      -digits 2 >> $out.paths
  }
}
