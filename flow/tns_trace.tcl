# Worst setup path to every endpoint of one scene, split into launch clock, capture clock and data path, with the
# clock gate above each end, for comparing two routed variants endpoint by endpoint
# usage: TRACE_SIGNOFF=DIR TRACE_MODE=func TRACE_SDC=FILE TRACE_MACRO_LIBERTY=FILE TRACE_OUT=FILE \
#   [TRACE_CORNER=SS] [TRACE_EXPECT_TNS_PS=N] sta -no_init -exit flow/tns_trace.tcl

source [file join [file dirname [info script]] trace_load.tcl]
set out [setting TRACE_OUT]

set ps 1e12
set reference {}
proc ref_name {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::reference $name]} {
    dict set ::reference $name [get_property $inst ref_name]
  }
  return [dict get $::reference $name]
}

# First clock gate above a clock pin, reading a clock path from its register towards the root
proc gate_above {pins} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      return root:[get_full_name $pin]
    }
    set inst [$pin instance]
    if {[string match ICG* [ref_name $inst]]} {
      return [get_full_name $inst]
    }
  }
  return -
}

set worst {}
set lines {}
set launch_pins {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end_pin [$end pin]
  set name [get_full_name $end_pin]
  set slack [expr {[$end slack] * $ps}]
  if {[dict exists $worst $name] && [dict get $worst $name] <= $slack} {
    continue
  }
  dict set worst $name $slack

  # Data path from the endpoint back to the launching clock pin, then the launch clock path
  set pins [[$end path] pins]
  set start [get_property $end startpoint]
  set at [lsearch -exact $pins $start]
  if {$at < 0} {
    fail "$name: the path does not hold its startpoint [get_full_name $start]"
  }
  set cells {}
  foreach pin [lrange $pins 1 [expr {$at - 1}]] {
    set inst [get_full_name [$pin instance]]
    if {[lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  if {[$start is_top_level_port]} {
    set launch_pin $start
    set launch_gate input_port
  } else {
    set launch_pin [lindex $pins [expr {$at + 1}]]
    set launch_gate [gate_above [lrange $pins [expr {$at + 2}] end]]
  }
  set target [$end target_clk_path]
  set capture_gate -
  set capture 0.0
  if {$target ne "NULL"} {
    set capture [expr {[$end target_clk_delay] * $ps}]
    set capture_gate [gate_above [lrange [$target pins] 1 end]]
  }
  set end_inst [expr {[$end_pin is_top_level_port] ? "" : [$end_pin instance]}]
  set enable [expr {$end_inst ne "" && [string match ICG* [ref_name $end_inst]] && [get_name $end_pin] eq "ENA"}]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  dict set launch_pins $name $launch_pin
  dict set lines $name [list end $name [$end check_role] $enable [format %.3f $slack] \
    [format %.3f [expr {[$end data_arrival_time] * $ps}]] [format %.3f [expr {[$end data_required_time] * $ps}]] \
    LAUNCH [format %.3f $capture] [format %.3f [expr {[$end margin] * $ps}]] \
    [get_full_name $start] $launch_gate $capture_gate \
    [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    [join $cells ,]]
}
if {![dict size $lines]} {
  fail "no setup path was found"
}

# Launch clock arrivals, read once every path end is kept, since asking the timer for a pin's arrival while the
# path ends are walked can free them
dict for {name launch_pin} $launch_pins {
  dict set launch_times $name [get_property $launch_pin arrival_max_rise]
}

# The non-enable total must be the measurement's, where it is given
set channel [open $out w]
set total 0.0
dict for {name fields} $lines {
  lset fields 7 [format %.3f [dict get $launch_times $name]]
  puts $channel [join $fields \t]
  if {![lindex $fields 3] && [lindex $fields 4] < 0} {
    set total [expr {$total + [lindex $fields 4]}]
  }
}
puts $channel [format "total_other_tns_ps\t%.3f" $total]
close $channel
puts [format "tns_trace: %d endpoints, setup TNS of other endpoints %.3f ps" [dict size $lines] $total]
if {[info exists ::env(TRACE_EXPECT_TNS_PS)] && abs($total - $::env(TRACE_EXPECT_TNS_PS)) > 0.05} {
  fail [format "setup TNS of other endpoints is %.3f ps, expected %s ps" $total $::env(TRACE_EXPECT_TNS_PS)]
}
