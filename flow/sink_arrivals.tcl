# Built clock arrival of every register, macro and gate clock pin, with the gate or root that drives it
# usage: openroad -no_init -exit sink_arrivals.tcl
#   CHECK_ODB: a built tree (the tree-step probe's 4_1_cts.odb), CHECK_DECISION: regate's decision.txt,
#   CHECK_MODE: func or host, CHECK_SDC: that mode's constraints, CHECK_OUT: the table to write
foreach name {CHECK_ODB CHECK_DECISION CHECK_MODE CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sink_arrivals: $name is not set"
  }
}
foreach name {CHECK_ODB CHECK_DECISION CHECK_SDC} {
  if {![file readable $::env($name)]} {
    error "sink_arrivals: $name $::env($name) is not readable"
  }
}
set wanted_mode $::env(CHECK_MODE)

# Gates and clones of the decision, and the roots of the wanted mode
set gates {}
set roots {}
set channel [open $::env(CHECK_DECISION)]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    latency {
      if {[lindex $words 1] eq $wanted_mode} {
        dict set gates [lindex $words 2] 1
      }
    }
    deepest {
      if {[lindex $words 1] eq $wanted_mode} {
        lappend roots [lindex $words 2]
      }
    }
  }
}
close $channel
if {[dict size $gates] == 0 || [llength $roots] == 0} {
  error "sink_arrivals: $::env(CHECK_DECISION) has no latency or deepest record of mode $wanted_mode"
}

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file {asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram7_256x32.lib} {
  read_liberty $platform/$file
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals without the constraints' derates, as the model predicts them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */fakeram7_256x32]
sta::find_requireds

proc arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] end]
  set worst ""
  set iterator [sta::Vertex_path_iterator $vertex rise max]
  while {[$iterator has_next]} {
    set value [expr {[[$iterator next] arrival] * 1e12}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  $iterator finish
  return $worst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set root_nets {}
foreach root $roots {
  if {[string match PORT/* $root]} {
    set bterm [$block findBTerm [string range $root 5 end]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set cut [string last / $root]
    set inst [$block findInst [string range $root 0 [expr {$cut - 1}]]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $root [expr {$cut + 1}] end]] getNet]}]
  }
  if {$net ne "NULL"} {
    dict set root_nets [$net getName] $root
  }
}

# Walk each root's tree through buffers and logic. A sink belongs to the nearest gate above it, or to the root
# where no gate is, and another root's node ends the walk.
set out [open $::env(CHECK_OUT) w]
puts $out [join {sink kind owner root built_ps} "\t"]
set written 0
dict for {net_name root} $root_nets {
  set pending [list [list [$block findNet $net_name] $root]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net owner
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[dict exists $gates $name]} {
        set value [arrival [sta::find_pin $name/[[$iterm getMTerm] getName]]]
        if {$value ne ""} {
          puts $out [join [list $name gate $owner $root [format %.2f $value]] "\t"]
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next $name]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        set value [arrival [sta::find_pin $name/[[$iterm getMTerm] getName]]]
        if {$value ne ""} {
          puts $out [join [list $name [expr {[$master isBlock] ? "macro" : "reg"}] $owner $root [format %.2f $value]] "\t"]
          incr written
        }
      } else {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $root_nets [$next getName]]} {
          lappend pending [list $next $owner]
        }
      }
    }
  }
}
close $out
if {$written == 0} {
  error "sink_arrivals: no timed sink was found below the roots of $::env(CHECK_DECISION)"
}
