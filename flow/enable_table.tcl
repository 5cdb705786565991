# usage: ENABLE_SIGNOFF=DIR ENABLE_MODE=func ENABLE_SDC=SDC ENABLE_MACRO_LIBERTY=LIB ENABLE_FIGURES=FIGURES ENABLE_OUT=TSV sta -no_init -exit enable_table.tcl

set tool enable_table
source [file join [file dirname [info script]] sta_session.tcl]

# Inputs, none of them empty
foreach name {ENABLE_SIGNOFF ENABLE_MODE ENABLE_SDC ENABLE_MACRO_LIBERTY ENABLE_FIGURES ENABLE_OUT FLOW_HOME} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set signoff [setting ENABLE_SIGNOFF]
set mode [setting ENABLE_MODE]
if {![regexp {^\w+$} $mode]} {
  fail "mode '$mode' is not a plain name"
}
set sdc [needed_file [setting ENABLE_SDC]]
set macro_liberty [setting ENABLE_MACRO_LIBERTY]
set figures_path [needed_file [setting ENABLE_FIGURES]]
set out [setting ENABLE_OUT]
# Gates listed even when they meet, as glob patterns (the bank gates, whose enables change source with the mode)
set also [expr {[info exists ::env(ENABLE_ALSO)] ? $::env(ENABLE_ALSO) : ""}]
file delete $out
set netlist [needed_file $signoff/layout/final.v]
set spef [needed_file $signoff/parasitics/SS.spef]
foreach path $macro_liberty {
  needed_file $path
}

# Measurement's enable figures of this mode at the slow corner
set measured {}
set channel [open $figures_path]
foreach line [split [read $channel] \n] {
  if {[regexp "^$mode\\.SS\\.(enable_\[a-z_\]+)(?:/(\\S+))? (\\S+)$" $line -> key pin value]} {
    dict set measured [expr {$pin eq "" ? $key : "$key/$pin"}] $value
  }
}
close $channel
foreach key {enable_pins enable_unconstrained enable_setup_failing enable_setup_worst_ps} {
  if {![dict exists $measured $key]} {
    fail "$figures_path has no $mode.SS.$key figure"
  }
}

# Liberty of the slow corner
set cell_liberty [cell_liberty SS]

# Clock gates and their enable, clock and output pins, from the Liberty text
set mended_folder "$out.liberty"
set gate_pins {}
set read_liberty {}
foreach path [concat $cell_liberty $macro_liberty] {
  set text [liberty_text $path]
  set marks {}
  foreach {whole group name} [regexp -all -inline -line -indices {^\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend marks [list [lindex $group 0] [string range $text {*}$group] [string range $text {*}$name]]
  }
  foreach {whole attribute value} [regexp -all -inline -line -indices \
      {^\s*(clock_gating_integrated_cell|clock_gate_(?:enable|clock|out)_pin)\s*:\s*"?([^";\s]+)} $text] {
    set attribute [string range $text {*}$attribute]
    if {$attribute ne "clock_gating_integrated_cell" && [string range $text {*}$value] ne "true"} {
      continue
    }
    lappend marks [list [lindex $whole 0] $attribute ""]
  }
  set cell ""
  set pin ""
  foreach mark [lsort -integer -index 0 $marks] {
    lassign $mark position kind name
    switch $kind {
      cell {
        set cell $name
        set pin ""
      }
      pin {
        set pin $name
      }
      clock_gating_integrated_cell {
        dict set gate_pins $cell {}
      }
      default {
        if {[dict exists $gate_pins $cell]} {
          dict set gate_pins $cell [string range $kind 11 end-4] $pin
        }
      }
    }
  }
  lappend read_liberty [mended_liberty $path $text $mended_folder]
}
if {![dict size $gate_pins]} {
  fail "no Liberty cell is a clock gate"
}
dict for {cell pins} $gate_pins {
  foreach role {enable clock out} {
    if {![dict exists $pins $role]} {
      fail "gate cell $cell has no clock_gate_${role}_pin in its Liberty"
    }
  }
}

# Design and parasitics
# The core and host clocks share no period, which the timer warns of in every report it writes.
suppress_msg 1212 1010
set macro_cells [read_libraries $read_liberty $macro_liberty $mended_folder]
read_netlist $netlist
read_parasitics $spef

# Derates and constraints as the measurement sets them
set macros [macro_instances $macro_cells]
set_derates $macros
source_constraints $mode $sdc $macro_cells
finish_constraints $macros $spef

# Gate instances, registers and macros
set gates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $gate_pins $cell]} {
    dict set gates [get_full_name $inst] [dict get $gate_pins $cell]
  }
}
if {![dict size $gates]} {
  fail "the netlist holds no clock gate"
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
foreach inst $macros {
  dict set registers [get_full_name $inst] 1
}

# Worst arrival of a pin, late and rising, over every clock that reaches it
proc arrival {pin} {
  set worst ""
  set iterator [sta::Vertex_path_iterator [lindex [sta::Pin_vertices $pin] end] rise max]
  while {[$iterator has_next]} {
    set value [expr {[[$iterator next] arrival] * 1e12}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  $iterator finish
  return $worst
}

proc gate_pin {gate role} {
  return [get_pins $gate/[dict get $::gates $gate $role]]
}

# Tree of one gate as built, down to its sinks and the clock pins of the gates below
# Only pins that carry a clock are followed, and a pin where another clock is defined ends the walk.
proc walk_down {gate} {
  set sinks {}
  set children {}
  set padding 0
  set pending [list [[gate_pin $gate out] net]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $::gates $name]} {
        if {[get_name [$pin port]] eq [dict get $::gates $name clock]} {
          lappend children $name
        }
      } elseif {[dict exists $::registers $name]} {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} {
          set value [arrival $pin]
          if {$value eq ""} {
            fail "the clock pin [get_full_name $pin] below $gate has no arrival"
          }
          lappend sinks $value
        }
      } else {
        if {[string match delaybuf_* $name]} {
          incr padding
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          if {[sta::is_clock $output] && ![sta::is_clock_src $output]} {
            lappend pending [$output net]
          }
        }
      }
    }
  }
  return [list $sinks $children $padding]
}

# Delay buffers in front of a gate's clock pin, up to the gate or clock source above it
proc padding_above {gate} {
  set count 0
  set pin [gate_pin $gate clock]
  while 1 {
    set net [$pin net]
    if {$net eq "NULL"} {
      return $count
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return $count
    }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {[sta::is_clock_src $driver] || [dict exists $::gates [get_full_name $inst]] \
        || !([$cell is_buffer] || [$cell is_inverter])} {
      return $count
    }
    if {[string match delaybuf_* [get_name $inst]]} {
      incr count
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}

# Subtree delay: mean arrival of a gate's own sinks, or of the sinks of the gates below when it has none, less the
# arrival at its clock pin
proc sinks_of {gate} {
  lassign [dict get $::trees $gate] sinks children
  if {[llength $sinks]} {
    return $sinks
  }
  set found {}
  foreach child $children {
    lappend found {*}[sinks_of $child]
  }
  return $found
}

# Launch edge and launch clock arrival of the worst path into one pin, from the timer's full report
# The launch clock arrives at the clock pin in front of the startpoint, or for a port at the reference pin in front of
# its external delay, which belongs to the enable path.
set number {-?[0-9]+(?:\.[0-9]+)?}
proc launch_of {pin path_end start path_slack} {
  global number
  # The chosen path end alone, in the format and digits that report_checks would set
  set options {-format full_clock_expanded -digits 4}
  sta::parse_report_path_options launch_of options full 1
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set chosen [split [sta::redirect_string_end] \n]

  set edge {(?:[\^v]\s+)}
  set section header
  set launch {}
  set slack ""
  foreach line $chosen {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]
        || [regexp {^(Startpoint|Endpoint|Path Group|Path Type):} $line]
        || ($section eq "header" && [regexp {^\(.*\)$} $line])} {
      continue
    }
    if {[regexp "^$number\\s+$number\\s+(?:clock uncertainty|clock reconvergence pessimism|library setup time)$" $line]
        && $section eq "capture"} {
      continue
    }
    # A crossing bounded with its clock latency has its max_delay in place of the capture edge
    if {[regexp "^$number\\s+$number\\s+max_delay$" $line] && $section eq "between"} {
      set section capture
      continue
    }
    if {[regexp "^$number\\s+data (?:arrival|required) time$" $line]} {
      set section [expr {$section eq "launch" ? "between" : $section}]
      continue
    }
    if {[regexp "^($number)\\s+slack \\((?:MET|VIOLATED)\\)$" $line -> slack]} {
      set section done
      continue
    }
    if {[regexp "^$number\\s+($number)\\s+clock \\S+ \\((?:rise|fall) edge\\)$" $line -> time]} {
      set section [expr {$section eq "header" ? "launch" : "capture"}]
      set point edge
    } elseif {![regexp "^$number\\s+($number)\\s+${edge}?(clock source latency|input external delay)$" $line -> time point]
        && ![regexp "^$number\\s+($number)\\s+${edge}(\\S+)\\s+\\(\[^)\]+\\)$" $line -> time point]} {
      fail "report to [get_full_name $pin]: unparsed line '$line'"
    }
    if {$section eq "launch"} {
      lappend launch [list $point $time]
    }
  }
  if {$slack eq "" || abs($slack - $path_slack) > 0.001} {
    fail "report to [get_full_name $pin] gives slack '$slack', its path $path_slack"
  }
  set index [lsearch -exact -index 0 $launch $start]
  if {$index < 1} {
    fail "report to [get_full_name $pin] shows no launch clock in front of the startpoint $start"
  }
  incr index -1
  if {[lindex $launch $index 0] eq "input external delay"} {
    incr index -1
  }
  if {$index < 0 || [lindex $launch 0 0] ne "edge"} {
    fail "report to [get_full_name $pin] shows no clock edge in front of the startpoint $start"
  }
  return [list [lindex $launch 0 1] [lindex $launch $index 1]]
}

# Trees of every gate
sta::find_requireds
set trees {}
foreach gate [dict keys $gates] {
  dict set trees $gate [walk_down $gate]
}

# Enable pins, with the measurement's slack
set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set failing 0
set worst 1e30
set unconstrained 0
set rows {}
foreach gate [lsort [dict keys $gates]] {
  set pin [gate_pin $gate enable]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    incr unconstrained
    continue
  }
  set slack [expr {$slack * $ps}]
  set name [get_full_name $pin]
  if {![dict exists $measured enable_setup_ps/$name]} {
    fail "$figures_path gives no $mode.SS.enable_setup_ps/$name"
  }
  if {[format %.6g $slack] ne [dict get $measured enable_setup_ps/$name]} {
    fail "$name: slack [format %.6g $slack] ps, measure.tcl's [dict get $measured enable_setup_ps/$name] ps"
  }
  set worst [expr {min($worst, $slack)}]
  set listed 0
  foreach pattern $also {
    if {[string match $pattern $gate]} {
      set listed 1
    }
  }
  if {$slack >= 0 && !$listed} {
    continue
  }
  if {$slack < 0} {
    incr failing
  }

  # Worst path into the enable
  # The search gives one path per path group, and an enable with a crossing's max_delay path as well finds that
  # group's path too. The worst is kept (the first on a tie) and reported alone before the next search frees it.
  set path_end ""
  foreach found [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$path_end eq "" || [get_property $found slack] < [get_property $path_end slack]} {
      set path_end $found
    }
  }
  if {$path_end eq "" || abs([get_property $path_end slack] * $ps - $slack) > 0.001} {
    fail "$name: the worst path found does not carry the pin's slack"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set data_arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set clock_pin [expr {[$path_end target_clk_delay] * 1e12}]
  lassign [launch_of $pin $path_end $start [expr {[$path_end slack] * 1e12}]] launch_edge launch_arrival

  # Tree as built
  set padding_below [lindex [dict get $trees $gate] 2]
  set below [sinks_of $gate]
  if {![llength $below]} {
    fail "$gate drives no register or macro, itself or through the gates below"
  }
  set late_clock_pin [arrival [gate_pin $gate clock]]
  set subtree [expr {[tcl::mathop::+ 0.0 {*}$below] / [llength $below] - $late_clock_pin}]

  lappend rows [list $gate [format %.3f $slack] $start \
    [format %.3f [expr {$launch_arrival - $launch_edge}]] [format %.3f [expr {$data_arrival - $launch_arrival}]] \
    [format %.3f $clock_pin] [format %.3f $subtree] [llength $below] [padding_above $gate] $padding_below]
}

# Agreement with the measurement
set summary [format "mode %s: %d enable pins, %d unconstrained, %d failing setup, worst %.6g ps" $mode \
  [dict size $gates] $unconstrained $failing $worst]
puts $summary
foreach {key value} [list enable_pins [dict size $gates] enable_unconstrained $unconstrained \
    enable_setup_failing $failing enable_setup_worst_ps [format %.6g $worst]] {
  if {$value ne [dict get $measured $key]} {
    fail "$key is $value, measure.tcl's $mode.SS.$key is [dict get $measured $key]"
  }
}
puts "measure.tcl agrees: $mode.SS.enable_setup_failing [dict get $measured enable_setup_failing],\
  $mode.SS.enable_setup_worst_ps [dict get $measured enable_setup_worst_ps]"

set channel [open $out w]
puts $channel [join {gate setup_slack_ps startpoint launch_clock_ps enable_delay_ps gate_clock_ps subtree_ps sinks \
  padding_above padding_below} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
puts $channel "# signoff [file normalize $signoff]"
puts $channel "# $summary"
close $channel
