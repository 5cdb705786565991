# Input checks, all made before any edit

proc regate::check_inputs {} {
  variable args
  check_corners
  check_modes
  check_readable "activity file" $args(activity)
}

proc regate::check_design {} {
  variable args
  set block [ord::get_db_block]

  # Placement
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced] > 0} {
    input_error "[llength $unplaced] instances are not placed (first: [lindex $unplaced 0]), the database must be placed"
  }
  if {[catch {check_placement} message]} {
    input_error "the start placement is not legal: $message"
  }

  if {$args(tree_buffer) ne ""} {
    set info [master_info_checked $args(tree_buffer)]
    if {[dict get $info kind] ne "buffer"} {
      input_error "-tree_buffer $args(tree_buffer) is not a buffer cell"
    }
  }

  load_gate_cells
  trace_modes
  check_gates_clocked
  read_activity
  summarize_inputs
}

proc regate::summarize_inputs {} {
  variable modes
  variable activity
  set gates [gate_instances]
  set matched 0
  foreach gate $gates {
    if {[lindex $activity($gate) 1] eq "saif"} {
      incr matched
    }
  }
  note "[llength $gates] gates, $matched with their gated clock's rate from the activity file"
  foreach mode [dict keys $modes] {
    set counts {}
    foreach node [graph_nodes $mode] {
      dict incr counts [lindex [node_record $mode $node] 0]
    }
    foreach sink [graph_sinks $mode] {
      dict incr counts "[lindex $sink 1] sink"
    }
    set parts {}
    dict for {kind count} $counts {
      lappend parts "$count $kind"
    }
    note "mode $mode: [join $parts {, }]"
  }
}

proc regate::master_info_checked {name} {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    input_error "cell '$name' is in no library"
  }
  return [master_info $name]
}

# Gates
proc regate::gate_instances {} {
  variable gate_list
  if {[info exists gate_list]} {
    return $gate_list
  }
  set gate_list {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get [master_info [[$inst getMaster] getName]] kind] eq "gate"} {
      lappend gate_list [$inst getName]
    }
  }
  set gate_list [lsort $gate_list]
  return $gate_list
}

proc regate::check_gates_clocked {} {
  if {[llength [gate_instances]] == 0} {
    input_error "the design holds no clock gate of the cells that the libraries define"
  }
}

# Activity, as the toggle rate of each gate's gated clock
proc regate::read_activity {} {
  variable args
  variable activity
  variable modes
  array unset activity

  if {[catch {read_saif -scope $args(activity_scope) $args(activity)} message]} {
    input_error "activity file '$args(activity)' does not read: $message"
  }

  set matched 0
  set gates [gate_instances]
  foreach gate $gates {
    set mode [first_mode_of $gate]
    if {$mode eq ""} {
      set activity($gate) [list 0 default]
      continue
    }
    select_mode $mode
    set inst [[ord::get_db_block] findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    lassign [get_property [sta::find_pin $gate/[dict get $gate_cell out]] activity] density duty origin
    set root_density [root_density $mode [node_source $mode $gate]]
    if {$origin eq "saif" && $root_density > 0} {
      set rate [expr {min(1.0, $density / $root_density)}]
      set activity($gate) [list [format %.4f $rate] saif]
      incr matched
    } else {
      set activity($gate) [list "" default]
    }
  }

  set needed [expr {int(ceil(0.9 * [llength $gates]))}]
  if {$matched < $needed} {
    input_error "activity file '$args(activity)' gives the gated clock of only $matched of [llength $gates] gates (at least 90% are needed), check -activity_scope"
  }

  # A gate missing from the activity file takes its parent's rate, so its
  # power is never underestimated.
  foreach gate $gates {
    if {[lindex $activity($gate) 1] ne "default"} {
      continue
    }
    set rate 1.0
    set mode [first_mode_of $gate]
    if {$mode ne ""} {
      set above [lrange [gate_ancestors $mode $gate] 1 end]
      foreach ancestor $above {
        if {[lindex $activity($ancestor) 1] eq "saif"} {
          set rate [lindex $activity($ancestor) 0]
          break
        }
      }
    }
    set activity($gate) [list [format %.4f $rate] default]
  }
}

proc regate::first_mode_of {gate} {
  variable modes
  foreach mode [dict keys $modes] {
    if {[has_node $mode $gate]} {
      return $mode
    }
  }
  return ""
}

# Transitions per second at a clock source, from the activity file where it
# gives one, else from the clock's period
proc regate::root_density {mode source} {
  variable graph
  lassign [get_property [sta_pin $source] activity] density duty origin
  if {$origin eq "saif" && $density > 0} {
    return $density
  }
  set clock [get_clocks $graph($mode,clock,$source)]
  return [expr {2.0 / [get_property $clock period] * 1e12}]
}
