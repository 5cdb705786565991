# Cell kinds and the clock graph of each mode

namespace eval regate {
  variable gate_cells {}
  variable master_cache
  variable graph
}

# Gate cells, as the engine reads them from Liberty
proc regate::engine {} {
  global env
  if {[info exists env(REGATE_ENGINE)] && $env(REGATE_ENGINE) ne ""} {
    set path $env(REGATE_ENGINE)
  } else {
    set path [file join $env(REGATE_HOME) build engine regate-engine]
  }
  if {![file executable $path]} {
    internal_error "engine '$path' is not an executable, build it or set REGATE_ENGINE"
  }
  return $path
}

proc regate::load_gate_cells {} {
  variable corners
  variable gate_cells
  set files {}
  dict for {name corner} $corners {
    foreach path [dict get $corner liberty] {
      if {$path ni $files} {
        lappend files $path
      }
    }
  }
  set engine [engine]
  if {[catch {exec $engine cells {*}$files 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $status == 1} {
      input_error "gate cells: [string trim $output]"
    }
    internal_error "regate-engine cells failed: [string trim $output]"
  }

  set gate_cells {}
  foreach line [split $output "\n"] {
    if {[lindex $line 0] ne "gatecell"} {
      continue
    }
    lassign $line - cell kind supported clock enable test out area
    dict set gate_cells $cell [dict create kind $kind supported $supported clock $clock \
      enable $enable test $test out $out area $area]
  }
}

# Cell classes, from the masters and their Liberty cells
proc regate::master_info {name} {
  variable master_cache
  variable gate_cells
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }

  set master [[ord::get_db] findMaster $name]
  set info [dict create kind other inputs {} outputs {} functions {} clock_pins {} \
    area 0 width [$master getWidth] height [$master getHeight] block [$master isBlock]]
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "NULL"} {
    dict set info area [get_property $cell area]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        dict lappend info inputs [$port name]
        if {[get_property $port is_register_clock]} {
          dict lappend info clock_pins [$port name]
        } elseif {[$master isBlock] && [get_property $port is_clock]} {
          dict lappend info clock_pins [$port name]
        }
      } elseif {$direction eq "output"} {
        dict lappend info outputs [$port name]
        dict set info functions [$port name] [$port function]
      }
    }
    $iterator finish
  }

  if {[dict exists $gate_cells $name]} {
    dict set info kind gate
    dict set info gate [dict get $gate_cells $name]
  } elseif {[$master isBlock]} {
    dict set info kind macro
  } elseif {$cell eq "NULL"} {
    dict set info kind other
  } elseif {[llength [dict get $info clock_pins]] > 0} {
    dict set info kind register
  } elseif {[$cell is_buffer]} {
    dict set info kind buffer
  } elseif {[llength [dict get $info outputs]] > 0 && [combinational $info]} {
    if {[llength [dict get $info inputs]] == 0} {
      dict set info kind tie
    } else {
      dict set info kind logic
    }
  }
  set master_cache($name) $info
  return $info
}

# A cell is combinational when every output has a function of its inputs alone
proc regate::combinational {info} {
  set inputs [dict get $info inputs]
  dict for {output function} [dict get $info functions] {
    if {[string trim $function] eq ""} {
      return 0
    }
    foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*} $function] {
      if {$word ni $inputs} {
        return 0
      }
    }
  }
  return 1
}

# Pins and names
proc regate::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc regate::pin_inst {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc regate::pin_port {name} {
  return [string range $name [expr {[string last / $name] + 1}] end]
}

proc regate::sta_pin {name} {
  if {[string match PORT/* $name]} {
    return [sta::find_pin [string range $name 5 end]]
  }
  return [sta::find_pin $name]
}

proc regate::pin_clock_names {name} {
  set pin [sta_pin $name]
  if {$pin eq "NULL"} {
    return {}
  }
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

proc regate::pin_constant {name} {
  set pin [sta_pin $name]
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc regate::db_net_of {name} {
  set block [ord::get_db_block]
  if {[string match PORT/* $name]} {
    set bterm [$block findBTerm [string range $name 5 end]]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [pin_inst $name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [pin_port $name]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc regate::port_location {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Clock graph
proc regate::add_node {mode node kind parent location clock} {
  variable graph
  lappend graph($mode,nodes) $node
  if {$kind eq "gate" || $parent eq "-"} {
    set root [expr {$parent eq "-" ? $node : $graph($mode,root,$parent)}]
  } else {
    set root $node
  }
  set graph($mode,node,$node) [list $kind $parent {*}$location]
  set graph($mode,root,$node) $root
  set graph($mode,clock,$node) $clock
}

proc regate::add_sink {mode parent kind inst pin location} {
  variable graph
  lappend graph($mode,sinks) [list $parent $kind $inst $pin {*}$location]
  lappend graph($mode,children,$parent) "$inst/$pin"
  set graph($mode,sink,$inst/$pin) $parent
}

proc regate::trace_modes {} {
  variable modes
  variable graph
  array unset graph
  foreach mode [dict keys $modes] {
    trace_mode $mode
  }
}

proc regate::trace_mode {mode} {
  variable graph
  select_mode $mode
  set block [ord::get_db_block]
  set graph($mode,nodes) {}
  set graph($mode,sinks) {}

  # Roots at clock sources
  set stack {}
  set sources {}
  foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    if {[get_property $clock is_virtual]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set name [pin_full_name $source]
      if {[sta::Pin_is_top_level_port $source]} {
        set name PORT/$name
        set location [port_location [$block findBTerm [string range $name 5 end]]]
      } else {
        set location [inst_centre [$block findInst [pin_inst $name]]]
      }
      if {[info exists graph($mode,node,$name)]} {
        continue
      }
      add_node $mode $name source - $location $clock_name
      lappend sources $name
      lappend stack [list $name $name $clock_name]
    }
  }

  # Walk the clock nets, looking through buffers
  set visited {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry driver parent clock_name
    if {[dict exists $visited $driver]} {
      continue
    }
    dict set visited $driver 1
    set net [db_net_of $driver]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set pin_name [[$iterm getMTerm] getName]
      set info [master_info [[$inst getMaster] getName]]
      set location [inst_centre $inst]
      switch [dict get $info kind] {
        gate {
          set gate [dict get $info gate]
          if {$pin_name ne [dict get $gate clock]} {
            add_sink $mode $parent other $inst_name $pin_name $location
            continue
          }
          add_sink $mode $parent gate $inst_name $pin_name $location
          set output $inst_name/[dict get $gate out]
          check_single_clock $mode $output
          add_node $mode $inst_name gate $parent $location $clock_name
          lappend stack [list $output $inst_name $clock_name]
        }
        macro - register {
          if {$pin_name in [dict get $info clock_pins]} {
            set sink_kind [expr {[dict get $info kind] eq "register" ? "reg" : "macro"}]
            add_sink $mode $parent $sink_kind $inst_name $pin_name $location
          } else {
            add_sink $mode $parent other $inst_name $pin_name $location
          }
        }
        buffer {
          set output $inst_name/[lindex [dict get $info outputs] 0]
          if {[is_clock_source $output]} {
            continue
          }
          check_single_clock $mode $output
          lappend stack [list $output $parent $clock_name]
        }
        logic {
          set carried 0
          foreach output [dict get $info outputs] {
            set output_name $inst_name/$output
            if {$clock_name ni [pin_clock_names $output_name] || [is_clock_source $output_name]} {
              continue
            }
            set carried 1
            check_single_clock $mode $output_name
            check_select $mode $inst_name $info $output_name
            add_sink $mode $parent logic $inst_name $pin_name $location
            if {![info exists graph($mode,node,$output_name)]} {
              add_node $mode $output_name logic $parent $location $clock_name
            }
            lappend stack [list $output_name $output_name $clock_name]
          }
          if {!$carried && ![pin_constant $inst_name/$pin_name] && ![input_blocked $inst_name $info $pin_name]} {
            add_sink $mode $parent other $inst_name $pin_name $location
          }
        }
        default {
          add_sink $mode $parent other $inst_name $pin_name $location
        }
      }
    }
  }
}

proc regate::is_clock_source {name} {
  set pin [sta_pin $name]
  return [expr {$pin ne "NULL" && [sta::is_clock_src $pin]}]
}

# A cell that two clocks reach in one mode is an input error
proc regate::check_single_clock {mode pin_name} {
  set clocks [pin_clock_names $pin_name]
  if {[llength $clocks] > 1} {
    input_error "mode $mode: clocks [join $clocks { and }] both reach $pin_name, the mode's SDC must select one (case analysis on the clock mux select)"
  }
}

# Every input of a logic cell on a clock path either carries a clock, is
# constant under the mode's case analysis, or is cut off by those constants.
proc regate::check_select {mode inst_name info output_name} {
  set constants {}
  foreach input [dict get $info inputs] {
    set pin [sta_pin $inst_name/$input]
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set constants $input $value
    }
  }
  set function [dict get [dict get $info functions] [pin_port $output_name]]
  foreach input [dict get $info inputs] {
    if {[dict exists $constants $input] || [llength [pin_clock_names $inst_name/$input]] > 0} {
      continue
    }
    if {[sensitive $function [dict get $info inputs] $constants $input]} {
      input_error "mode $mode: $inst_name/$input steers the clock path through $inst_name but is neither a clock nor constant under the mode's case analysis"
    }
  }
}

# A clock input whose arcs are all cut by constants on the other inputs
proc regate::input_blocked {inst_name info input} {
  set constants {}
  foreach other [dict get $info inputs] {
    set value [sta::pin_sim_logic_value [sta_pin $inst_name/$other]]
    if {$other ne $input && $value in {0 1}} {
      dict set constants $other $value
    }
  }
  dict for {output function} [dict get $info functions] {
    if {[sensitive $function [dict get $info inputs] $constants $input]} {
      return 0
    }
  }
  return 1
}

# Whether a Liberty function depends on one input with some inputs held constant
proc regate::sensitive {function inputs constants input} {
  set expression [string map {* & + | ' ""} $function]
  set free {}
  foreach name $inputs {
    if {$name ne $input && ![dict exists $constants $name]} {
      lappend free $name
    }
  }
  set count [expr {1 << [llength $free]}]
  for {set pattern 0} {$pattern < $count} {incr pattern} {
    set values $constants
    set bit 0
    foreach name $free {
      dict set values $name [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    set results {}
    foreach value {0 1} {
      dict set values $input $value
      set substituted $expression
      dict for {name level} $values {
        set substituted [regsub -all "\\m$name\\M" $substituted $level]
      }
      lappend results [expr "($substituted) & 1"]
    }
    if {[lindex $results 0] != [lindex $results 1]} {
      return 1
    }
  }
  return 0
}

# Graph queries
proc regate::graph_nodes {mode} {
  variable graph
  return $graph($mode,nodes)
}

proc regate::node_record {mode node} {
  variable graph
  return $graph($mode,node,$node)
}

proc regate::node_parent {mode node} {
  variable graph
  return [lindex $graph($mode,node,$node) 1]
}

proc regate::node_root {mode node} {
  variable graph
  return $graph($mode,root,$node)
}

proc regate::node_children {mode node} {
  variable graph
  if {[info exists graph($mode,children,$node)]} {
    return $graph($mode,children,$node)
  }
  return {}
}

proc regate::has_node {mode node} {
  variable graph
  return [info exists graph($mode,node,$node)]
}

proc regate::graph_sinks {mode} {
  variable graph
  return $graph($mode,sinks)
}

proc regate::sink_parent {mode pin_name} {
  variable graph
  if {[info exists graph($mode,sink,$pin_name)]} {
    return $graph($mode,sink,$pin_name)
  }
  return ""
}

# Clock source node at the top of a node's ancestry
proc regate::node_source {mode node} {
  while {[node_parent $mode $node] ne "-"} {
    set node [node_parent $mode $node]
  }
  return $node
}

# Gates at or above a node, nearest first
proc regate::gate_ancestors {mode node} {
  set result {}
  while {$node ne "-"} {
    lassign [node_record $mode $node] kind parent
    if {$kind eq "gate"} {
      lappend result $node
    }
    set node $parent
  }
  return $result
}

# A timer pin's name as the database spells it. The timer drops the backslashes that the database keeps before
# brackets in escaped instance names; port names and a macro's bus pins have none.
proc regate::pin_full_name {pin} {
  set name [get_full_name $pin]
  if {[sta::Pin_is_top_level_port $pin]} {
    return $name
  }
  set cut [string last / $name]
  set inst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$cut - 1}]]]
  return $inst[string range $name $cut end]
}
