# Command line and timer session

namespace eval regate {
  variable stage_times {}
  variable stage_start 0
  variable step_times {}
  variable log_lines {}
}

# Errors
proc regate::input_error {message} {
  return -code error -errorcode {REGATE INPUT} $message
}

proc regate::internal_error {message} {
  return -code error -errorcode {REGATE INTERNAL} $message
}

proc regate::note {message} {
  variable log_lines
  lappend log_lines $message
  puts "regate: $message"
}

# Stage timing
proc regate::stage_begin {name} {
  variable stage_start
  variable current_stage
  set current_stage $name
  set stage_start [clock milliseconds]
  puts "regate: stage $name"
}

proc regate::stage_end {} {
  variable stage_start
  variable stage_times
  variable current_stage
  lappend stage_times $current_stage [expr {([clock milliseconds] - $stage_start) / 1000.0}]
}

# Time of one step of a stage, logged for each call and summed for the report
proc regate::timed {step script} {
  variable step_times
  set start [clock milliseconds]
  catch {uplevel 1 $script} result options
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {![dict exists $step_times $step]} {
    dict set step_times $step {0 0.0}
  }
  lassign [dict get $step_times $step] calls total
  dict set step_times $step [list [incr calls] [expr {$total + $seconds}]]
  puts [format "regate: %s %.1f s" $step $seconds]
  dict incr options -level
  return -options $options $result
}

# Command line
proc regate::parse_arguments {words} {
  variable args
  array unset args
  set args(command) [lindex $words 0]
  set args(corners) {}
  set args(liberty) {}
  set args(modes) {}
  set args(options) {}
  set args(activity) {}
  set args(activity_scope) ""
  set args(rc) ""
  set args(tree_buffer) ""
  set args(cluster_size) 20
  set args(cluster_diameter) 50
  set args(derate) 0.05
  set args(trial_tree) ""
  set args(keep_trial) 0
  set args(tree_hook) ""
  set args(dont_use) ""
  set args(given) {}
  if {$args(command) ni {run check replay}} {
    input_error "unknown command '$args(command)', expected run, check or replay"
  }

  set repeated {-corner corners -liberty liberty -mode modes -option options}
  set single {-db db -activity_scope activity_scope -out out -rc rc
    -tree_buffer tree_buffer -cluster_size cluster_size -cluster_diameter cluster_diameter
    -derate derate -changes changes -hold_margin hold_margin -trial_tree trial_tree -tree_hook tree_hook
    -dont_use dont_use}
  set switches {-keep_trial keep_trial}
  set index 1
  while {$index < [llength $words]} {
    set flag [lindex $words $index]
    if {[dict exists $switches $flag]} {
      if {[info exists given($flag)]} {
        input_error "option $flag is given twice"
      }
      set given($flag) 1
      set args([dict get $switches $flag]) 1
      incr index
      continue
    }
    if {$index + 1 >= [llength $words]} {
      input_error "option $flag needs a value"
    }
    set value [lindex $words [expr {$index + 1}]]
    if {[dict exists $repeated $flag]} {
      set key [dict get $repeated $flag]
      if {![regexp {^([^=]+)=(.+)$} $value -> name item]} {
        input_error "option $flag expects NAME=VALUE, got '$value'"
      }
      lappend args($key) $name $item
    } elseif {$flag eq "-activity"} {
      # A file without a mode is the first mode's, as before modes had their own
      if {[regexp {^([A-Za-z0-9_]+)=(.+)$} $value -> name item]} {
        lappend args(activity) $name $item
      } else {
        lappend args(activity) "" $value
      }
    } elseif {[dict exists $single $flag]} {
      if {[info exists given($flag)]} {
        input_error "option $flag is given twice, with '$given($flag)' and '$value'"
      }
      set given($flag) $value
      set args([dict get $single $flag]) $value
    } else {
      input_error "unknown option '$flag'"
    }
    incr index 2
  }
  set args(given) [array names given]

  foreach required {db out} {
    if {![info exists args($required)]} {
      input_error "missing -$required"
    }
  }
  if {$args(command) eq "replay"} {
    if {![info exists args(changes)]} {
      input_error "missing -changes"
    }
    return
  }
  if {[llength $args(activity)] == 0} {
    input_error "missing -activity"
  }
}

# Values of the options, checked once the output folder is known to be safe, so that a bad value leaves its report
proc regate::check_values {} {
  variable args
  if {$args(command) eq "replay"} {
    return
  }
  if {[info exists args(hold_margin)]} {
    if {![string is double -strict $args(hold_margin)] || $args(hold_margin) < 0} {
      input_error "-hold_margin must be a time in ps of at least 0, got '$args(hold_margin)'"
    }
    lappend args(options) hold_margin_ps $args(hold_margin)
  }
  if {![string is double -strict $args(derate)] || $args(derate) < 0 || $args(derate) >= 0.5} {
    input_error "-derate must be a fraction between 0 and 0.5, got '$args(derate)'"
  }
  if {![string is integer -strict $args(cluster_size)] || $args(cluster_size) < 2} {
    input_error "-cluster_size must be an integer of at least 2, got '$args(cluster_size)'"
  }
  if {![string is double -strict $args(cluster_diameter)] || $args(cluster_diameter) <= 0} {
    input_error "-cluster_diameter must be a positive length in um, got '$args(cluster_diameter)'"
  }

  # Trial tree
  # The trial gives the tree builder exactly the flow's settings, so none of them may fall back on a default.
  if {"-trial_tree" in $args(given) && [string trim $args(trial_tree)] eq ""} {
    input_error "-trial_tree needs the tree builder's buffer list as the flow gives it, or default where it gives none"
  }
  if {$args(trial_tree) eq ""} {
    foreach option {-tree_hook -keep_trial} {
      if {$option in $args(given)} {
        input_error "$option is an option of the trial tree and needs -trial_tree"
      }
    }
    return
  }
  set missing {}
  foreach option {-tree_buffer -cluster_size -cluster_diameter -dont_use} {
    if {$option ni $args(given)} {
      lappend missing $option
    }
  }
  if {[llength $missing] > 0} {
    input_error "-trial_tree builds the tree with the flow's own settings and needs [join $missing {, }]"
  }
  if {$args(tree_hook) ne ""} {
    check_readable "tree hook" $args(tree_hook)
  }
}

# Options of the exchange file
proc regate::option_defaults {} {
  return {guard_ps 2 hold_allowance_ps 20 hold_margin_ps 0 area_budget_pct 1.0 max_displacement_um 10 save_threshold_pct 2.0
    max_clones 8 cone_limit 200 xpath_limit 2000 seed 1}
}

# Least value of each option, as the engine reads it
proc regate::option_limits {} {
  return {guard_ps 0 hold_allowance_ps 0 hold_margin_ps 0 area_budget_pct 0 max_displacement_um 0 save_threshold_pct 0
    max_clones 1 cone_limit 1 xpath_limit 0 seed 0}
}

proc regate::resolve_options {} {
  variable args
  variable options
  set options [option_defaults]
  set limits [option_limits]
  foreach {key value} $args(options) {
    if {![dict exists $options $key]} {
      input_error "unknown -option key '$key' (known: [join [dict keys $options] {, }])"
    }
    if {[info exists given($key)]} {
      set also [expr {$key eq "hold_margin_ps" && [info exists args(hold_margin)] ? " (-hold_margin sets it too)" : ""}]
      input_error "-option $key is given twice, with '$given($key)' and '$value'$also"
    }
    set given($key) $value
    if {![regexp {^[+-]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][+-]?[0-9]+)?$} $value] || abs($value) > 1e300} {
      input_error "-option $key needs a number, got '$value'"
    }
    dict set options $key $value
  }
  dict for {key value} $options {
    if {$key in {max_clones cone_limit xpath_limit seed} && ![regexp {^[+-]?[0-9]+$} $value]} {
      input_error "-option $key needs an integer, got '$value'"
    }
    if {$value < [dict get $limits $key]} {
      input_error "-option $key must be at least [dict get $limits $key], got '$value'"
    }
  }
}

proc regate::option {key} {
  variable options
  return [dict get $options $key]
}

# Input files
proc regate::check_readable {what path} {
  if {![file exists $path]} {
    input_error "$what '$path' does not exist"
  }
  if {![file isfile $path] || ![file readable $path]} {
    input_error "$what '$path' is not a readable file"
  }
}

proc regate::check_corners {} {
  variable args
  variable corners
  variable corner_of_role
  set corners {}
  array unset corner_of_role
  foreach {name role} $args(corners) {
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
      input_error "corner name '$name' may hold only letters, digits and underscores"
    }
    if {$role ni {slow typical fast}} {
      input_error "corner $name has role '$role', expected slow, typical or fast"
    }
    if {[dict exists $corners $name]} {
      input_error "corner $name is given twice"
    }
    if {[info exists corner_of_role($role)]} {
      input_error "corners $corner_of_role($role) and $name both have role $role, exactly one corner of each role is needed"
    }
    set corner_of_role($role) $name
    dict set corners $name [dict create role $role liberty {}]
  }
  foreach role {slow typical fast} {
    if {![info exists corner_of_role($role)]} {
      input_error "no corner has role $role, exactly one corner of each role is needed"
    }
  }
  foreach {name path} $args(liberty) {
    if {![dict exists $corners $name]} {
      input_error "-liberty names corner '$name', which no -corner defines"
    }
    check_readable "Liberty file" $path
    dict with corners $name {
      lappend liberty [file normalize $path]
    }
  }
  dict for {name corner} $corners {
    if {[llength [dict get $corner liberty]] == 0} {
      input_error "corner $name has no -liberty file"
    }
  }
}

proc regate::check_modes {} {
  variable args
  variable modes
  set modes {}
  if {[llength $args(modes)] == 0} {
    input_error "no -mode given, every mode needs its SDC"
  }
  foreach {name path} $args(modes) {
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
      input_error "mode name '$name' may hold only letters, digits and underscores"
    }
    if {[dict exists $modes $name]} {
      input_error "mode $name is given twice, every mode has exactly one SDC"
    }
    check_readable "SDC of mode $name" $path
    dict set modes $name [file normalize $path]
  }
}

# Timer session
proc regate::read_database {path} {
  check_readable "database" $path
  if {[catch {read_db $path} message]} {
    input_error "database '$path' does not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    input_error "database '$path' holds no design"
  }
  return $block
}

proc regate::scene_name {mode corner} {
  return ${mode}_$corner
}

proc regate::scenes {} {
  variable modes
  variable corners
  set result {}
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
      lappend result [scene_name $mode $corner]
    }
  }
  return $result
}

proc regate::scene_role {scene} {
  variable corners
  return [dict get $corners [scene_corner $scene] role]
}

proc regate::scene_mode {scene} {
  variable scene_modes
  return $scene_modes($scene)
}

proc regate::scene_corner {scene} {
  variable scene_corners
  return $scene_corners($scene)
}

# Queries such as all_clocks and get_property follow the command scene, and
# new constraints go to the command mode, so both are switched together.
proc regate::select_mode {mode} {
  variable corners
  set scene [scene_name $mode [lindex [dict keys $corners] 0]]
  sta::set_cmd_scene [sta::find_scene $scene]
  set_mode $mode
}

# Port delays as each mode's SDC sets them
# Before the tree an SDC can only count a port from its clock, while retiming sets latencies that differ between
# the trees of one clock. The timer keeps no readable copy of a port's delays, so the calls are recorded as the
# SDCs make them, and retiming sets them again counted from the port's own tree.
proc regate::record_port_delays {} {
  variable reading_mode ""
  if {[info commands ::regate::input_delay_command] ne ""} {
    return
  }
  foreach {kind command} {input set_input_delay_cmd output set_output_delay_cmd} {
    rename ::sta::$command ::regate::${kind}_delay_command
    proc ::sta::$command {pin rise_fall clock clock_edge reference source network min_max add delay} [string map \
        [list KIND $kind] {
      if {$::regate::reading_mode ne ""} {
        dict lappend ::regate::port_delays $::regate::reading_mode \
          [list KIND $pin $rise_fall $clock $clock_edge $reference $source $network $min_max $add $delay]
      }
      ::regate::KIND_delay_command $pin $rise_fall $clock $clock_edge $reference $source $network $min_max $add $delay
    }]
  }
}

proc regate::open_timer {} {
  variable args
  variable corners
  variable modes
  variable scene_modes
  variable scene_corners

  # Liberty files of some kits carry timing groups on output ports, and the
  # warning for each one is noise here.
  suppress_message STA 1212

  # The libraries that each file brings, so that a cell can be looked up in the slow corner's own
  variable slow_libraries {}
  set file_libraries {}
  dict for {name corner} $corners {
    foreach path [dict get $corner liberty] {
      if {![dict exists $file_libraries $path]} {
        set known [liberty_libraries]
        if {[catch {read_liberty $path} message]} {
          input_error "Liberty file '$path' of corner $name does not read: $message"
        }
        dict set file_libraries $path {}
        foreach library [liberty_libraries] {
          if {$library ni $known} {
            dict lappend file_libraries $path $library
          }
        }
      }
      if {[dict get $corner role] eq "slow"} {
        lappend slow_libraries {*}[dict get $file_libraries $path]
      }
    }
  }

  record_port_delays
  variable port_delays {}
  dict for {mode path} $modes {
    set ::regate::reading_mode $mode
    set status [catch {read_sdc -mode $mode $path} message]
    set ::regate::reading_mode ""
    if {$status} {
      input_error "SDC '$path' of mode $mode does not read: $message"
    }
  }

  dict for {mode path} $modes {
    dict for {name corner} $corners {
      set scene [scene_name $mode $name]
      define_scene $scene -mode $mode -liberty [dict get $corner liberty]
      set scene_modes($scene) $mode
      set scene_corners($scene) $name
    }
  }

  # Ideal clocks and the derates
  set early [expr {1.0 - $args(derate)}]
  set late [expr {1.0 + $args(derate)}]
  foreach mode [dict keys $modes] {
    select_mode $mode
    if {[llength [all_clocks]] == 0} {
      input_error "SDC of mode $mode defines no clock"
    }
    unset_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay $early
    set_timing_derate -early -net_delay $early
    set_timing_derate -late -cell_delay $late
    set_timing_derate -late -net_delay $late
  }

  # Wire parasitics
  if {$args(rc) ne ""} {
    check_readable "RC file" $args(rc)
    if {[catch {source $args(rc)} message]} {
      input_error "RC file '$args(rc)' fails: $message"
    }
  }
  foreach scene [scenes] {
    if {[est::wire_clk_resistance $scene] <= 0 || [est::wire_clk_capacitance $scene] <= 0} {
      input_error "no clock wire resistance and capacitance for scene $scene, give -rc with set_wire_rc -clock"
    }
  }
  estimate_parasitics -placement
}

proc regate::liberty_libraries {} {
  set result {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend result [$iterator next]
  }
  $iterator finish
  return $result
}

# Geometry
proc regate::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc regate::um {value} {
  return [format %.3f [expr {double($value) / [dbu]}]]
}

proc regate::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc regate::ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Slack of a pin in every scene, from the timer's paths at its vertices.
# Reading a path's scene from its tag costs far more than its slack, because
# the tag is formatted with its exceptions. Vertices of one tag group keep
# their paths in the same tag order, so a caller that reads many pins between
# two timing updates passes a cache of the scene at each place of a group. It
# must start empty after every update, since an update can change the groups.
proc regate::pin_slacks {pin {cache_name ""}} {
  if {$cache_name ne ""} {
    upvar 1 $cache_name cache
  }
  set result {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set group [sta::Vertex_tag_group_index $vertex]
    foreach min_max {max min} {
      foreach rise_fall {rise fall} {
        set iterator [sta::Vertex_path_iterator $vertex $rise_fall $min_max]
        set place -1
        while {[$iterator has_next]} {
          set path [$iterator next]
          incr place
          set slack [$path slack]
          if {$slack > 1e20} {
            continue
          }
          set slot [list $group $rise_fall $min_max $place]
          if {$cache_name ne "" && [dict exists $cache $slot]} {
            set scene [dict get $cache $slot]
          } else {
            set scene [lindex [$path tag] 1]
            if {$cache_name ne ""} {
              dict set cache $slot $scene
            }
          }
          set key [list $scene $min_max]
          if {![dict exists $result $key] || $slack < [dict get $result $key]} {
            dict set result $key $slack
          }
        }
        $iterator finish
      }
    }
  }
  return $result
}

# Worst slack of a set of pins per scene, as {scene {setup hold}} in ps,
# with the tag cache of pin_slacks where the caller keeps one
proc regate::worst_slacks {pins {cache_name ""}} {
  if {$cache_name ne ""} {
    upvar 1 $cache_name cache
  }
  set worst {}
  foreach pin $pins {
    dict for {key slack} [pin_slacks $pin [expr {$cache_name eq "" ? "" : "cache"}]] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  set result {}
  foreach scene [scenes] {
    set pair {}
    foreach min_max {max min} {
      if {[dict exists $worst [list $scene $min_max]]} {
        lappend pair [ps [dict get $worst [list $scene $min_max]]]
      } else {
        lappend pair inf
      }
    }
    dict set result $scene $pair
  }
  return $result
}
