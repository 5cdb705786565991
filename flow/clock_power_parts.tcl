# Clock cells of a built tree at the typical corner, one row each, for flow/clock_power_parts.py to sum by part
# usage: openroad -no_init -exit clock_power_parts.tcl
#   CHECK_ODB: the built tree, CHECK_SDC: one mode's constraints, CHECK_SAIF and CHECK_SCOPE: that mode's workload,
#   CHECK_OUT: the rows
foreach name {CHECK_ODB CHECK_SDC CHECK_SAIF CHECK_SCOPE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_power_parts: $name is not set"
  }
}
foreach name {CHECK_ODB CHECK_SDC CHECK_SAIF} {
  if {![file readable $::env($name)]} {
    error "clock_power_parts: $name $::env($name) is not readable"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram7_256x32.lib] {
  read_liberty $platform/$file
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
source [file join [file dirname [info script]] clock_cells.tcl]
set scene [sta::cmd_scene]

# Row: instance, master, {internal switching leakage total} in W, the cell driving its clock input, its output
# net's capacitance and wire capacitance in F, and {instance master pin capacitance ...} for every load pin
set out [open $::env(CHECK_OUT) w]
set rows 0
foreach {inst watts} [clock_cell_powers] {
  set name [get_name $inst]
  set power [sta::instance_power $inst $scene]
  set master [get_property $inst ref_name]
  set driver PORT
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [get_name [get_cells -of_objects $source]]
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL" || $net eq ""} {
      puts $out [list $name $master $power $driver 0 0 {}]
      incr rows
      continue
    }
    set sta_net [sta::find_net [get_full_name $net]]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set port [$load liberty_port]
      if {$port eq "NULL"} {
        error "clock_power_parts: load pin [get_full_name $load] of $name has no Liberty port"
      }
      set cell [get_cells -of_objects $load]
      lappend loads [get_name $cell] [get_property $cell ref_name] [$port name] [$port capacitance $scene max]
    }
    puts $out [list $name $master $power $driver [$sta_net capacitance $scene max] \
      [$sta_net wire_capacitance $scene max] $loads]
    incr rows
  }
}
close $out
if {$rows == 0} {
  error "clock_power_parts: $::env(CHECK_ODB) has no clock cell"
}
puts "clock_power_parts: $rows clock cells written to $::env(CHECK_OUT)"
