# export.txt from the database and the timer

proc regate::write_export {path} {
  variable args
  variable corners
  variable modes
  variable activity
  set block [ord::get_db_block]
  set channel [open $path.part w]
  sta::find_requireds

  puts $channel "regate-export 3"
  puts $channel "design [$block getName]"
  set core [$block getCoreArea]
  puts $channel "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
  set site [[lindex [$block getRows] 0] getSite]
  puts $channel "rows [um [$site getHeight]] [um [$site getWidth]]"
  dict for {key value} $::regate::options {
    puts $channel "option $key $value"
  }
  puts $channel "derate $args(derate)"

  # Corners, modes and scenes
  dict for {name corner} $corners {
    puts $channel "corner $name [dict get $corner role]"
    foreach file [dict get $corner liberty] {
      puts $channel "liberty $name $file"
    }
    set scene [scene_name [lindex [dict keys $modes] 0] $name]
    puts $channel [format "wire %s %.6g %.6g %.6g %.6g" $name \
      [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
      [expr {[est::wire_clk_capacitance $scene] * 1e9}] \
      [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
      [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
  }
  puts $channel "tree [tree_buffer] $args(cluster_size) $args(cluster_diameter)"
  foreach mode [dict keys $modes] {
    puts $channel "mode $mode"
  }
  foreach scene [scenes] {
    puts $channel "scene $scene [scene_mode $scene] [scene_corner $scene]"
  }
  foreach mode [dict keys $modes] {
    select_mode $mode
    foreach clock [all_clocks] {
      if {[get_property $clock is_virtual]} {
        continue
      }
      foreach source [get_property $clock sources] {
        set master -
        if {[get_property $clock is_generated]} {
          set master [generated_master $mode [pin_full_name $source]]
        }
        if {[sta::Pin_is_top_level_port $source]} {
          set where "PORT [pin_full_name $source]"
        } else {
          set name [pin_full_name $source]
          set where "[pin_inst $name] [pin_port $name]"
        }
        puts $channel "clock $mode [get_property $clock name] [format %.2f [get_property $clock period]] $where $master"
      }
    }
  }
  puts $channel [format "cellarea %.3f" [cell_area]]

  # Gates
  set fixed [fixed_gates]
  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    set reason [expr {[dict exists $fixed $gate] ? [dict get $fixed $gate] : "-"}]
    puts $channel "gate $gate [[$inst getMaster] getName] [join [inst_centre $inst]] [expr {$reason ne "-"}] $reason\
      [pin_net_name $inst [dict get $gate_cell enable]] [test_signal $inst [dict get $gate_cell test]]\
      [pin_net_name $inst [dict get $gate_cell out]]"
  }

  # Clock graph
  set typical [scene_name [lindex [dict keys $modes] 0] $::regate::corner_of_role(typical)]
  set registers {}
  set macro_pins {}
  foreach mode [dict keys $modes] {
    foreach node [graph_nodes $mode] {
      lassign [node_record $mode $node] kind parent x y
      puts $channel "node $mode $node $kind $parent $x $y"
    }
    foreach sink [graph_sinks $mode] {
      lassign $sink parent kind inst_name pin_name x y
      if {$kind eq "reg" && $inst_name ni $registers} {
        lappend registers $inst_name
      }
      set inst [$block findInst $inst_name]
      puts $channel [format "sink %s %s %s %s %s %s %s %.3f %d" $mode $parent $kind $inst_name $pin_name $x $y \
        [pin_capacitance $inst $pin_name $typical] [movable $inst]]
      if {$kind eq "macro"} {
        dict set macro_pins "$inst_name $pin_name" [pin_centre [$inst findITerm $pin_name]]
      }
    }
  }

  # Logic nodes' cells, with the transition at their clock input in each scene
  foreach scene [scenes] {
    set mode [scene_mode $scene]
    foreach sink [graph_sinks $mode] {
      lassign $sink parent kind inst_name pin_name
      if {$kind ne "logic"} {
        continue
      }
      foreach node [graph_nodes $mode] {
        if {[lindex [node_record $mode $node] 0] eq "logic" && [pin_inst $node] eq $inst_name} {
          set master [[[$block findInst $inst_name] getMaster] getName]
          puts $channel [format "nodecell %s %s %s %s %.2f" $scene $node $master $pin_name \
            [pin_transition $inst_name/$pin_name $scene]]
        }
      }
    }
  }

  # Macro clock pins where they sit, since a macro's centre can lie tens of um from its pin
  dict for {pin location} $macro_pins {
    puts $channel "clockpin $pin [join $location]"
  }

  # Registers and their margins
  foreach inst_name $registers {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    puts $channel "reg $inst_name [$master getName] [join [inst_centre $inst]] [um [$master getWidth]] [um [$master getHeight]] [movable $inst]"
  }
  set tag_scenes {}
  foreach inst_name $registers {
    lassign [register_pins $inst_name] data_pins output_pins
    set data [worst_slacks $data_pins tag_scenes]
    set outputs [worst_slacks $output_pins tag_scenes]
    foreach scene [scenes] {
      lassign [dict get $data $scene] setup_d hold_d
      lassign [dict get $outputs $scene] setup_q hold_q
      puts $channel "margin $inst_name $scene $setup_d $setup_q $hold_d $hold_q"
    }
  }

  # Enables, drivers and activity
  set driver_pins [enable_driver_pins]
  set drives {}
  set ::regate::port_launches {}
  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    set enable_pin $gate/[dict get $gate_cell enable]
    set net [[$inst findITerm [dict get $gate_cell enable]] getNet]
    set driver [net_driver $net]
    set own [lrange $driver 0 1]
    set slacks [worst_slacks [list [sta::find_pin $enable_pin]]]
    foreach scene [scenes] {
      puts $channel "enable $gate $scene [join [dict get $slacks $scene]]"
      puts $channel "launch $gate $scene [enable_launch $enable_pin $scene]"

      # The own driver's input on the worst path, the largest transition over its gates
      set pins [worst_setup_pins $enable_pin $scene]
      foreach index [lsearch -all -exact $pins [join $own /]] {
        set input [lindex $pins [expr {$index + 1}]]
        if {$input eq "" || [lindex $own 0] eq "PORT"} {
          continue
        }
        set transition [pin_transition $input $scene]
        set key [list {*}$own $scene]
        if {![dict exists $drives $key] || $transition > [lindex [dict get $drives $key] 1]} {
          dict set drives $key [list [pin_port $input] $transition [net_load $net $scene]]
        }
      }
      foreach other [path_drivers $pins $driver_pins] {
        if {$other ne $own} {
          puts $channel "through $scene [join $other] enable $gate"
        }
      }
    }
    if {$driver ne ""} {
      puts $channel "driver $gate $driver [driver_master $driver]"
    }
    foreach mode [dict keys $::regate::activity_files] {
      if {[info exists activity($mode,$gate)]} {
        puts $channel "activity $gate [join $activity($mode,$gate)] $mode"
      }
    }
  }

  dict for {key fields} $drives {
    lassign $key instance pin scene
    lassign $fields input transition load
    puts $channel [format "drive %s %s %s %s %.2f %.3f" $instance $pin $scene $input $transition $load]
  }

  # Enable cones
  write_cones $channel

  # Free space
  foreach line [blockage_lines] {
    puts $channel $line
  }
  foreach line [density_lines] {
    puts $channel $line
  }

  # Paths between trees, and paths through enable drivers
  foreach line [xpath_lines] {
    puts $channel $line
  }
  foreach line [driver_path_lines 10] {
    puts $channel $line
  }

  # Ports named by a launch or a path, once every side has been read
  dict for {key entry} $::regate::port_launches {
    lassign $key mode clock port
    lassign $entry id roots
    puts $channel "port $id $mode $clock $port [join $roots]"
  }

  # Enable cones at their fastest cells, last, since every other figure is read from the cones as placed
  foreach line [fastest_lines] {
    puts $channel $line
  }

  puts $channel "end"
  close $channel
  file rename -force $path.part $path
}

# Helpers for records
proc regate::tree_buffer {} {
  variable args
  if {$args(tree_buffer) ne ""} {
    return $args(tree_buffer)
  }

  # With no buffer named, take the median-area buffer of the libraries, a
  # drive in the middle of what the tree builder would choose from.
  set buffers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set cell [sta::find_liberty_cell $name]
      if {$cell eq "NULL" || [get_property $cell dont_use]} {
        continue
      }
      if {[dict get [master_info $name] kind] eq "buffer"} {
        lappend buffers [list $name [dict get [master_info $name] area]]
      }
    }
  }
  if {[llength $buffers] == 0} {
    input_error "the libraries hold no buffer cell for the tree, give -tree_buffer"
  }
  set buffers [lsort -real -index 1 $buffers]
  return [lindex $buffers [expr {[llength $buffers] / 2}] 0]
}

# Standard-cell area, as the area bar counts it: no macros, taps or end caps
proc regate::cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set info [master_info [$master getName]]
    set area [dict get $info area]
    if {$area <= 0} {
      set area [expr {[um [dict get $info width]] * [um [dict get $info height]]}]
    }
    set total [expr {$total + $area}]
  }
  return $total
}

proc regate::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc regate::pin_net_name {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [[$iterm getNet] getName]
}

proc regate::pin_capacitance {inst pin_name scene} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL"} {
    return 0.0
  }
  set port [$cell find_liberty_port $pin_name]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [expr {[$port capacitance [sta::find_scene $scene] max] * 1e15}]
}

proc regate::movable {inst} {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  return [expr {![[$inst getMaster] isBlock]}]
}

proc regate::register_pins {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set info [master_info [[$inst getMaster] getName]]
  set data_pins {}
  foreach input [dict get $info inputs] {
    if {$input ni [dict get $info clock_pins]} {
      set pin [sta::find_pin $inst_name/$input]
      if {$pin ne "NULL"} {
        lappend data_pins $pin
      }
    }
  }
  set output_pins {}
  foreach output [dict get $info outputs] {
    set pin [sta::find_pin $inst_name/$output]
    if {$pin ne "NULL"} {
      lappend output_pins $pin
    }
  }
  return [list $data_pins $output_pins]
}

# Driver of a net as "instance pin x y", or "PORT name x y"
proc regate::net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      return "[$inst getName] [[$iterm getMTerm] getName] [join [inst_centre $inst]]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "PORT [$bterm getName] [join [port_location $bterm]]"
    }
  }
  return ""
}

proc regate::driver_master {driver} {
  set instance [lindex $driver 0]
  if {$instance eq "PORT"} {
    return -
  }
  return [[[[ord::get_db_block] findInst $instance] getMaster] getName]
}

# Output pins of the cells that drive gate enables, as a dict from the pin
# name to instance and pin
proc regate::enable_driver_pins {} {
  set block [ord::get_db_block]
  set result {}
  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    set driver [driver_iterm [[$inst findITerm [dict get $gate_cell enable]] getNet]]
    if {$driver ne "NULL"} {
      dict set result [iterm_name $driver] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
  }
  return $result
}

# Pins of the worst setup path into a pin, from the endpoint back, named as
# the database spells them
proc regate::worst_setup_pins {pin_name scene} {
  select_mode [scene_mode $scene]
  set pins {}
  foreach path_end [find_timing_paths -to [sta::find_pin $pin_name] -scenes $scene -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      lappend pins [pin_full_name $pin]
    }
  }
  return $pins
}

# Enable drivers whose output lies on a path, each once
proc regate::path_drivers {pins driver_pins} {
  set result {}
  foreach pin $pins {
    if {[dict exists $driver_pins $pin] && [dict get $driver_pins $pin] ni $result} {
      lappend result [dict get $driver_pins $pin]
    }
  }
  return $result
}

# Worse of the rising and falling transition at a pin in one scene, ps
proc regate::pin_transition {pin_name scene} {
  set worst 0.0
  foreach vertex [sta::Pin_vertices [sta::find_pin $pin_name]] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach rise_fall {rise fall} {
      set text [sta::Vertex_slew_scenes_string $vertex $rise_fall [list [sta::find_scene $scene]] max 0 6]
      set value [expr {[sta::time_ui_sta [string trim $text]] * 1e12}]
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Pin and wire load of a net in one scene, fF
proc regate::net_load {net scene} {
  return [expr {[sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene $scene] max] * 1e15}]
}

proc regate::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Test-enable signal through buffers, ties as tie0 or tie1
proc regate::test_signal {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  set net [$iterm getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set info [master_info [[[$driver getInst] getMaster] getName]]
    switch [dict get $info kind] {
      tie {
        set function [string trim [dict get [dict get $info functions] [[$driver getMTerm] getName]]]
        return [expr {$function eq "1" ? "tie1" : "tie0"}]
      }
      buffer {
        set input [[$driver getInst] findITerm [lindex [dict get $info inputs] 0]]
        if {[$input getNet] eq "NULL"} {
          return [$net getName]
        }
        set net [$input getNet]
      }
      default {
        return [$net getName]
      }
    }
  }
}

# Fixed gates and their reasons
proc regate::fixed_gates {} {
  variable modes
  variable gate_cells
  set block [ord::get_db_block]
  set fixed {}

  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set master [[$inst getMaster] getName]
    if {![dict get $gate_cells $master supported]} {
      dict set fixed $gate fixed_kind
      continue
    }
    if {[first_mode_of $gate] eq ""} {
      dict set fixed $gate not_clocked
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict set fixed $gate fixed_dont_touch
      continue
    }
    foreach mode [dict keys $modes] {
      if {![has_node $mode $gate]} {
        continue
      }
      foreach sink [node_children $mode $gate] {
        if {[[$block findInst [pin_inst $sink]] isDoNotTouch]} {
          dict set fixed $gate fixed_dont_touch
        }
      }
    }
  }

  # Generated clocks
  foreach mode [dict keys $modes] {
    select_mode $mode
    foreach clock [all_clocks] {
      if {![get_property $clock is_generated]} {
        continue
      }
      foreach source [get_property $clock sources] {
        foreach gate [gates_above_pin $mode [pin_full_name $source]] {
          if {![dict exists $fixed $gate]} {
            dict set fixed $gate fixed_generated
          }
        }
      }
    }
    foreach gate [gate_instances] {
      if {[dict exists $fixed $gate] || ![has_node $mode $gate]} {
        continue
      }
      set source [node_source $mode $gate]
      set clock [get_clocks $::regate::graph($mode,clock,$source)]
      if {[get_property $clock is_generated]} {
        dict set fixed $gate fixed_generated
      }
    }
  }
  return $fixed
}

# Clock graph nodes that drive a pin, walking back through logic to the
# clock pins of registers
proc regate::nodes_above_pin {mode pin_name} {
  set block [ord::get_db_block]
  set result {}
  set pending [list $pin_name]
  set seen {}
  set steps 0
  while {[llength $pending] > 0 && $steps < 200} {
    incr steps
    set pending [lassign $pending current]
    if {[dict exists $seen $current] || [string match PORT/* $current]} {
      continue
    }
    dict set seen $current 1
    set inst_name [pin_inst $current]
    if {[has_node $mode $inst_name]} {
      lappend result $inst_name
      continue
    }
    if {[has_node $mode $current] && $current ne $pin_name} {
      lappend result $current
      continue
    }
    set inst [$block findInst $inst_name]
    set info [master_info [[$inst getMaster] getName]]
    if {[dict get $info kind] eq "register"} {
      foreach clock_pin [dict get $info clock_pins] {
        set parent [sink_parent $mode $inst_name/$clock_pin]
        if {$parent ne ""} {
          lappend result $parent
        }
      }
      continue
    }
    foreach input [dict get $info inputs] {
      set net [db_net_of $inst_name/$input]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver ne "NULL"} {
        lappend pending [iterm_name $driver]
      }
    }
  }
  return [lsort -unique $result]
}

proc regate::gates_above_pin {mode pin_name} {
  set result {}
  foreach node [nodes_above_pin $mode $pin_name] {
    lappend result {*}[gate_ancestors $mode $node]
  }
  return [lsort -unique $result]
}

# Master of a generated clock: the clock of the registers or nodes behind
# its source pin
proc regate::generated_master {mode pin_name} {
  variable graph
  foreach node [nodes_above_pin $mode $pin_name] {
    return $graph($mode,clock,[node_source $mode $node])
  }
  return -
}

# Enable cones as Liberty functions, cut at registers, ports, macros and the limit
proc regate::write_cones {channel} {
  variable cone_state
  variable cone_logic
  variable cone_cut
  variable cone_budget
  array unset cone_state
  array unset cone_logic
  array unset cone_cut
  set block [ord::get_db_block]
  set limited {}
  set loops {}

  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    set net [[$inst findITerm [dict get $gate_cell enable]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set cone_budget [option cone_limit]
    cone_visit $net limited loops
  }

  foreach net $loops {
    unset -nocomplain cone_logic($net)
    set cone_cut($net) loop
  }
  foreach net $limited {
    if {![info exists cone_logic($net)] && ![info exists cone_cut($net)]} {
      set cone_cut($net) limit
    }
  }
  foreach net [lsort [array names cone_logic]] {
    puts $channel "logic $net $cone_logic($net)"
  }
  foreach net [lsort [array names cone_cut]] {
    puts $channel "cut $net $cone_cut($net)"
  }
}

proc regate::cone_visit {net limited_name loops_name} {
  variable cone_state
  variable cone_logic
  variable cone_cut
  variable cone_budget
  upvar 1 $limited_name limited $loops_name loops
  set name [$net getName]
  if {[info exists cone_state($name)]} {
    if {$cone_state($name) eq "open"} {
      lappend loops $name
    }
    return
  }

  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    set cone_cut($name) port
    set cone_state($name) done
    return
  }
  set inst [$driver getInst]
  set info [master_info [[$inst getMaster] getName]]
  set output [[$driver getMTerm] getName]
  switch [dict get $info kind] {
    tie {
      set cone_logic($name) "0 [string trim [dict get [dict get $info functions] $output]]"
      set cone_state($name) done
      return
    }
    buffer - logic {
    }
    macro {
      set cone_cut($name) macro
      set cone_state($name) done
      return
    }
    default {
      set cone_cut($name) register
      set cone_state($name) done
      return
    }
  }

  if {$cone_budget <= 0} {
    lappend limited $name
    return
  }
  incr cone_budget -1
  set cone_state($name) open

  # Inputs in order of first appearance in the function
  set function [dict get [dict get $info functions] $output]
  set inputs {}
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$word ni $inputs} {
      lappend inputs $word
    }
  }
  set nets {}
  set mapped $function
  set index 0
  foreach input $inputs {
    set input_net [[$inst findITerm $input] getNet]
    if {$input_net eq "NULL"} {
      internal_error "input $input of [$inst getName] in an enable cone is unconnected"
    }
    lappend nets [$input_net getName]
    set mapped [regsub -all "\\m$input\\M" $mapped "\$$index"]
    incr index
  }
  foreach input_net_name $nets {
    cone_visit [[ord::get_db_block] findNet $input_net_name] limited loops
  }
  set cone_logic($name) "[llength $nets] [join $nets] [string trim $mapped]"
  set cone_state($name) done
}

# Macros, halos and placement blockages
proc regate::blockage_lines {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend lines "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] macro"
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend lines "blockage [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]]\
        [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]] halo"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend lines "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] placement"
  }
  return $lines
}

# Free fraction of the site area in square bins of twenty rows
proc regate::density_lines {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set size [expr {20 * [$site getHeight]}]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {int(ceil(double([$core xMax] - $x0) / $size))}]
  set rows [expr {int(ceil(double([$core yMax] - $y0) / $size))}]
  array set used {}

  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        continue
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set first_column [expr {max(0, int(($bx0 - $x0) / $size))}]
    set last_column [expr {min($columns - 1, int(($bx1 - $x0 - 1) / $size))}]
    set first_row [expr {max(0, int(($by0 - $y0) / $size))}]
    set last_row [expr {min($rows - 1, int(($by1 - $y0 - 1) / $size))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set cx0 [expr {$x0 + $column * $size}]
      set overlap_x [expr {min($bx1, $cx0 + $size) - max($bx0, $cx0)}]
      if {$overlap_x <= 0} {
        continue
      }
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set cy0 [expr {$y0 + $row * $size}]
        set overlap_y [expr {min($by1, $cy0 + $size) - max($by0, $cy0)}]
        if {$overlap_y > 0} {
          set key $column,$row
          if {![info exists used($key)]} {
            set used($key) 0.0
          }
          set used($key) [expr {$used($key) + double($overlap_x) * $overlap_y}]
        }
      }
    }
  }

  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set cx0 [expr {$x0 + $column * $size}]
      set cy0 [expr {$y0 + $row * $size}]
      set cx1 [expr {min([$core xMax], $cx0 + $size)}]
      set cy1 [expr {min([$core yMax], $cy0 + $size)}]
      set area [expr {double($cx1 - $cx0) * ($cy1 - $cy0)}]
      set taken [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
      set free [expr {max(0.0, 1.0 - $taken / $area)}]
      lappend lines [format "density %s %s %s %s %.3f" [um $cx0] [um $cy0] [um $cx1] [um $cy1] $free]
    }
  }
  return $lines
}

# Roots of the registers, gates and macros behind a port in one mode
proc regate::port_roots {mode pin kind} {
  set block [ord::get_db_block]
  set roots {}
  foreach name [port_cells $pin $kind] {
    if {[has_node $mode $name]} {
      dict set roots [node_root $mode $name] 1
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach clock_pin [dict get [master_info [[$inst getMaster] getName]] clock_pins] {
      set parent [sink_parent $mode $name/$clock_pin]
      if {$parent ne ""} {
        dict set roots [node_root $mode $parent] 1
      }
    }
  }
  return [dict keys $roots]
}

# Sequential cells that an input port reaches, or that an output port is reached from, through buffers and logic
proc regate::port_cells {pin kind} {
  variable port_cell_cache
  set port [get_full_name $pin]
  if {[info exists port_cell_cache($port)]} {
    return $port_cell_cache($port)
  }
  set block [ord::get_db_block]
  set found {}
  set bterm [$block findBTerm $port]
  set queue {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
  set away [expr {$kind eq "input" ? "INPUT" : "OUTPUT"}]
  set onward [expr {$kind eq "input" ? "OUTPUT" : "INPUT"}]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $away} {
        continue
      }
      set inst [$iterm getInst]
      switch [dict get [master_info [[$inst getMaster] getName]] kind] {
        register - gate - macro {
          dict set found [$inst getName] 1
        }
        buffer - logic {
          foreach other [$inst getITerms] {
            if {[$other getIoType] eq $onward && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  set port_cell_cache($port) [dict keys $found]
  return $port_cell_cache($port)
}

proc regate::root_clock {mode root} {
  variable graph
  return $graph($mode,clock,[node_source $mode $root])
}

# What launches the worst setup and hold paths into an enable pin: each
# side's kind and name, then each side's launching instance
proc regate::enable_launch {pin_name scene} {
  set mode [scene_mode $scene]
  select_mode $mode
  set pin [sta::find_pin $pin_name]
  set sides {}
  set instances {}
  foreach min_max {max min} {
    set side {- - -}
    foreach path_end [find_timing_paths -to $pin -scenes $scene -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      set side [path_side $mode [get_property $path_end startpoint] [get_property $path_end startpoint_clock] input]
    }
    lappend sides {*}[lrange $side 0 1]
    lappend instances [lindex $side 2]
  }
  return [join [concat $sides $instances]]
}

# One end of a path as three fields: root NODE for a clock sink, clock NAME
# for a port whose delay follows that clock's latency, or - -, then the
# register or macro whose clock pin is that end (- for a port or none). A
# port whose registers sit below one root of its clock counts from that
# root, and one whose registers sit below several counts from those (port
# ID, with a port record), as retiming sets its delay.
proc regate::path_side {mode pin clock direction} {
  if {[sta::Pin_is_top_level_port $pin]} {
    if {$clock eq "" || $clock eq "NULL"} {
      return {- - -}
    }
    set name [get_property $clock name]
    set own {}
    foreach root [port_roots $mode $pin $direction] {
      if {[root_clock $mode $root] eq $name} {
        lappend own $root
      }
    }
    if {[llength $own] == 1} {
      return [list root [lindex $own 0] -]
    }
    if {[llength $own] > 1} {
      set key [list $mode $name [get_full_name $pin]]
      if {![dict exists $::regate::port_launches $key]} {
        dict set ::regate::port_launches $key [list [expr {[dict size $::regate::port_launches] + 1}] $own]
      }
      return [list port [lindex [dict get $::regate::port_launches $key] 0] -]
    }
    return [list clock $name -]
  }
  set name [pin_full_name $pin]
  set parent [sink_parent $mode $name]
  set inst [[ord::get_db_block] findInst [pin_inst $name]]
  if {$inst eq "NULL"} {
    return {- - -}
  }
  set info [master_info [[$inst getMaster] getName]]
  if {$parent eq ""} {
    foreach clock_pin [dict get $info clock_pins] {
      if {$parent eq ""} {
        set parent [sink_parent $mode [pin_inst $name]/$clock_pin]
      }
    }
  }
  if {$parent eq ""} {
    return {- - -}
  }
  set instance [expr {[dict get $info kind] in {register macro} ? [$inst getName] : "-"}]
  return [list root [node_root $mode $parent] $instance]
}

# Worst paths through the output of each enable driver that is a cell, at
# each slow scene, to endpoints other than gate enables, which their enable
# records cover. Every enable driver on such a path gets a through record.
proc regate::driver_path_lines {limit} {
  set block [ord::get_db_block]
  set driver_pins [enable_driver_pins]
  set enable_pins {}
  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    dict set enable_pins $gate/[dict get [master_info [[$inst getMaster] getName]] gate enable] 1
  }

  # One path at most for each endpoint, and an endpoint for each gate that the search may pass first
  set count [expr {$limit + [dict size $enable_pins]}]
  set lines {}
  foreach scene [scenes] {
    if {[scene_role $scene] ne "slow"} {
      continue
    }
    set mode [scene_mode $scene]
    select_mode $mode
    dict for {pin_name driver} $driver_pins {
      if {[lindex $driver 0] eq "PORT"} {
        continue
      }
      set found 0
      foreach path_end [find_timing_paths -through [sta::find_pin $pin_name] -scenes $scene -path_delay max \
                          -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set end [get_property $path_end endpoint]
        set end_name [pin_full_name $end]
        if {[dict exists $enable_pins $end_name]} {
          continue
        }
        if {[incr found] > $limit} {
          break
        }
        set where [expr {[sta::Pin_is_top_level_port $end] ? "PORT $end_name" : "[pin_inst $end_name] [pin_port $end_name]"}]
        set launch [lrange [path_side $mode [get_property $path_end startpoint] [get_property $path_end startpoint_clock] input] 0 1]
        set capture [lrange [path_side $mode $end [get_property $path_end endpoint_clock] output] 0 1]
        set slack [format %.2f [get_property $path_end slack]]
        set pins {}
        foreach pin [[$path_end path] pins] {
          lappend pins [pin_full_name $pin]
        }
        foreach other [path_drivers $pins $driver_pins] {
          if {[lindex $other 0] ne "PORT"} {
            dict set lines "through $scene [join $other] path $where [join $launch] [join $capture] $slack" 1
          }
        }
      }
    }
  }
  return [dict keys $lines]
}

# Worst register-to-register paths between different trees of one mode.
# One search over every endpoint per scene is far cheaper than a search
# from each tree to each other, and the two worst paths into each endpoint
# catch most crossing paths that are not the endpoint's worst.
proc regate::xpath_lines {} {
  variable modes
  set limit [option xpath_limit]
  set driver_pins [enable_driver_pins]
  set lines {}
  set through_lines {}
  foreach mode [dict keys $modes] {
    select_mode $mode
    set root_of {}
    foreach sink [graph_sinks $mode] {
      lassign $sink parent kind inst_name
      if {$kind eq "reg"} {
        dict set root_of $inst_name [node_root $mode $parent]
      }
    }
    foreach scene [scenes] {
      if {[scene_mode $scene] ne $mode} {
        continue
      }
      set found {}
      set through {}
      foreach min_max {max min} {
        set ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1000000 \
          -endpoint_path_count 2 -unique_paths_to_endpoint -sort_by_slack]
        set index [expr {$min_max eq "max" ? 0 : 1}]
        foreach path_end $ends {
          set launch [pin_inst [pin_full_name [get_property $path_end startpoint]]]
          set capture [pin_inst [pin_full_name [get_property $path_end endpoint]]]
          if {![dict exists $root_of $launch] || ![dict exists $root_of $capture]
              || [dict get $root_of $launch] eq [dict get $root_of $capture]} {
            continue
          }
          set key [list $launch $capture]
          set slack [format %.2f [get_property $path_end slack]]
          if {![dict exists $found $key]} {
            dict set found $key {inf inf}
          }
          set pair [dict get $found $key]
          if {[lindex $pair $index] eq "inf" || $slack < [lindex $pair $index]} {
            dict set found $key [lreplace $pair $index $index $slack]
            if {$min_max eq "max"} {
              set pins {}
              foreach pin [[$path_end path] pins] {
                lappend pins [pin_full_name $pin]
              }
              dict set through $key [path_drivers $pins $driver_pins]
            }
          }
        }
      }
      # A side that neither search reached takes the capture register's own
      # worst slack on that side, a bound that never flatters the path.
      set ranked {}
      dict for {key pair} $found {
        if {"inf" in $pair} {
          set bound [dict get [worst_slacks [lindex [register_pins [lindex $key 1]] 0]] $scene]
          foreach index {0 1} {
            if {[lindex $pair $index] eq "inf"} {
              set pair [lreplace $pair $index $index [lindex $bound $index]]
            }
          }
        }
        set setup [lindex $pair 0]
        lappend ranked [list [expr {$setup eq "inf" ? 1e30 : $setup}] $key $pair]
      }
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$limit - 1}]] {
        lassign $entry - key pair
        lappend lines "xpath $mode $scene [join $key] [join $pair]"
        if {[dict exists $through $key]} {
          foreach driver [dict get $through $key] {
            lappend through_lines "through $scene [join $driver] xpath [join $key]"
          }
        }
      }
    }
  }
  return [concat $lines $through_lines]
}

# Fastest enable cones

# Enable slack of every gate in each slow scene with every cell of the enable cones at its fastest equivalent cell.
# The cells are swapped in place and their nets estimated again, the slacks are read, and every cell is swapped back
# and its nets estimated again. The cones are sized together, as a repair of every enable would size them, so a
# cell shared by two cones takes one master. The cones as placed are one sizing too, so the figure never falls below
# the slack as placed.
proc regate::fastest_lines {} {
  set block [ord::get_db_block]
  set start [clock milliseconds]
  set slow {}
  foreach scene [scenes] {
    if {[scene_role $scene] eq "slow"} {
      lappend slow $scene
    }
  }
  set pins {}
  set nets {}
  foreach gate [gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    dict set pins $gate [sta::find_pin $gate/[dict get $gate_cell enable]]
    set net [[$inst findITerm [dict get $gate_cell enable]] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  set read {
    set slacks {}
    dict for {gate pin} $pins {
      dict set slacks $gate [worst_slacks [list $pin]]
    }
    set slacks
  }
  sta::find_requireds
  set placed [eval $read]
  set sizes [fastest_cones $nets [lindex $slow 0]]
  set fastest [with_masters $sizes $read]
  sta::find_requireds

  set lines {}
  dict for {gate pin} $pins {
    foreach scene $slow {
      set before [lindex [dict get $placed $gate $scene] 0]
      set after [lindex [dict get $fastest $gate $scene] 0]
      if {$before eq "inf" || ($after ne "inf" && $after < $before)} {
        set after $before
      }
      lappend lines "fastest $gate $scene $after"
    }
  }
  note [format "fastest enable cones: %d cells sized, %.1f s" [expr {[llength $sizes] / 2}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $lines
}

# Instances and masters that put the enable cones at their fastest cells, from the enables outward. Each cell takes
# the equivalent cell of least intrinsic delay plus drive resistance times its load, with the input pins of the
# cones' new cells on that load, plus its present driver's resistance times its input capacitance, at the worst
# input. A dont_touch or fixed cell keeps its master.
proc regate::fastest_cones {net_names scene} {
  variable cone_logic
  set block [ord::get_db_block]
  set sizes {}
  set added {}
  foreach name [cone_nets $net_names] {
    if {[lindex [split $cone_logic($name) " "] 0] == 0} {
      continue
    }
    set net [$block findNet $name]
    set driver [driver_iterm $net]
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [$inst isFixed]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    set load [expr {[net_load $net $scene] * 1e-15}]
    if {[dict exists $added $name]} {
      set load [expr {$load + [dict get $added $name]}]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
        set upstream [driver_iterm $input_net]
        set resistance 0.0
        if {$upstream ne "NULL"} {
          set resistance [lindex [cell_drive [[$upstream getInst] getMaster] [[$upstream getMTerm] getName]] 1]
        }
        lappend inputs [[$iterm getMTerm] getName] [$input_net getName] $resistance
      }
    }

    set best $master
    set best_score [fastest_score $master $output $load $inputs]
    foreach candidate [equivalent_masters $master] {
      set score [fastest_score $candidate $output $load $inputs]
      if {$score < $best_score * (1 - 1e-9)} {
        set best $candidate
        set best_score $score
      }
    }
    if {$best eq $master} {
      continue
    }
    lappend sizes [$inst getName] $best
    foreach {pin input_net resistance} $inputs {
      set change [expr {[input_capacitance $best $pin] - [input_capacitance $master $pin]}]
      if {[dict exists $added $input_net]} {
        set change [expr {$change + [dict get $added $input_net]}]
      }
      dict set added $input_net $change
    }
  }
  return $sizes
}

# Nets of the enable cones in an order that puts each net after every cone net that its own loads drive
proc regate::cone_nets {net_names} {
  variable cone_logic
  set order {}
  set seen {}
  foreach root $net_names {
    if {[dict exists $seen $root]} {
      continue
    }
    dict set seen $root 1
    set stack [list [list $root 0]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] name index
      set inputs {}
      if {[info exists cone_logic($name)]} {
        set fields [split $cone_logic($name) " "]
        set inputs [lrange $fields 1 [lindex $fields 0]]
      }
      if {$index < [llength $inputs]} {
        lset stack end 1 [expr {$index + 1}]
        set input [lindex $inputs $index]
        if {![dict exists $seen $input]} {
          dict set seen $input 1
          lappend stack [list $input 0]
        }
        continue
      }
      set stack [lrange $stack 0 end-1]
      if {[info exists cone_logic($name)]} {
        lappend order $name
      }
    }
  }
  return [lreverse $order]
}

# Least intrinsic delay plus drive resistance times the load, and the present drivers' resistance times the input
# capacitance, in seconds
proc regate::fastest_score {master output load inputs} {
  lassign [cell_drive [[ord::get_db] findMaster $master] $output] intrinsic resistance
  set upstream 0.0
  foreach {pin input_net driver_resistance} $inputs {
    set upstream [expr {max($upstream, $driver_resistance * [input_capacitance $master $pin])}]
  }
  return [expr {$intrinsic + $resistance * $load + $upstream}]
}

# Intrinsic delay (s) and drive resistance (ohm) of a cell's output in the slow corner's Liberty
proc regate::cell_drive {master output} {
  variable drive_cache
  set key [list [$master getName] $output]
  if {![info exists drive_cache($key)]} {
    set drive_cache($key) {0.0 0.0}
    set cell [slow_liberty_cell [$master getName]]
    if {$cell ne "NULL"} {
      set port [$cell find_liberty_port $output]
      if {$port ne "NULL"} {
        set drive_cache($key) [list [sta::time_ui_sta [sta::liberty_port_property $port intrinsic_delay]] \
          [sta::resistance_ui_sta [sta::liberty_port_property $port drive_resistance]]]
      }
    }
  }
  return $drive_cache($key)
}

# Capacitance of an input pin (F) in the slow corner's Liberty
proc regate::input_capacitance {master pin} {
  variable capacitance_cache
  set key [list $master $pin]
  if {![info exists capacitance_cache($key)]} {
    set capacitance_cache($key) 0.0
    set cell [slow_liberty_cell $master]
    if {$cell ne "NULL"} {
      set port [$cell find_liberty_port $pin]
      if {$port ne "NULL"} {
        set capacitance_cache($key) [sta::capacitance_ui_sta [sta::liberty_port_property $port capacitance]]
      }
    }
  }
  return $capacitance_cache($key)
}

proc regate::slow_liberty_cell {name} {
  variable slow_libraries
  foreach library $slow_libraries {
    set cell [$library find_liberty_cell $name]
    if {$cell ne "NULL"} {
      return $cell
    }
  }
  return [sta::find_liberty_cell $name]
}

# Masters that the flow's repair may put in place of a cell: the same function, pins and arcs, in the database,
# and neither dont_use in the Liberty nor matched by -dont_use
proc regate::equivalent_masters {name} {
  variable args
  variable equivalent_cache
  if {[info exists equivalent_cache($name)]} {
    return $equivalent_cache($name)
  }
  set info [master_info $name]
  set signature [list [lsort [dict get $info inputs]] [dict get $info functions]]
  set cell [slow_liberty_cell $name]
  set result {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set other [$master getName]
      if {$other eq $name || [dict get [master_info $other] kind] ni {buffer logic}} {
        continue
      }
      set other_info [master_info $other]
      if {[list [lsort [dict get $other_info inputs]] [dict get $other_info functions]] ne $signature} {
        continue
      }
      set other_cell [slow_liberty_cell $other]
      if {$other_cell eq "NULL" || ![sta::equiv_cells $cell $other_cell]
          || [sta::liberty_cell_property $other_cell dont_use]} {
        continue
      }
      set excluded 0
      foreach pattern $args(dont_use) {
        if {[string match $pattern $other]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend result $other
      }
    }
  }
  set equivalent_cache($name) $result
  return $result
}

# Runs a script with some instances swapped to other masters, then puts every master back. Every net of a swapped
# instance has its parasitics estimated again both times, since a swap drops them.
proc regate::with_masters {sizes script} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets {}
  set originals {}
  foreach {name master} $sizes {
    set inst [$block findInst $name]
    lappend originals $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set status [catch {
    foreach {name master} $sizes {
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    foreach net [dict keys $nets] {
      est::estimate_parasitic_net [sta::find_net $net]
    }
    sta::find_requireds
    uplevel 1 $script
  } result options]
  foreach {name master} $originals {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
    }
  }
  foreach net [dict keys $nets] {
    est::estimate_parasitic_net [sta::find_net $net]
  }
  if {$status} {
    dict incr options -level
    return -options $options $result
  }
  return $result
}
