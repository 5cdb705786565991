# Figures of a start database: size, utilization, clock gates and slow-corner WNS in each mode
# usage: openroad -no_init -exit start_report.tcl  (START_ODB, START_MODES "name=sdc ...", REPORT_FILE in the environment)
set platform $::env(FLOW_HOME)/platforms/asap7
set slow_libs [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] $platform/lib/NLDM/fakeram7_256x32.lib]
foreach file $slow_libs {
  read_liberty $file
}
read_db $::env(START_ODB)
set out [open $::env(REPORT_FILE) w]

# Size and utilization
# Utilization counts standard cells over the core less macros with their halos and the placement blockages.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set gate_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box getDX] / $dbu + 4.0) * ([$box getDY] / $dbu + 4.0)}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match ICG* [$master getName]]} {
    lappend gate_cells $inst
  }
}
set blockage_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blockage_area [expr {$blockage_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts $out "cells $cell_count"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area - $blockage_area)}]]

# Clock gates: fanout and nesting
set fanouts {}
set depth_count [dict create]
foreach inst $gate_cells {
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  lappend fanouts $sinks
  set depth 1
  set current $inst
  while {1} {
    set clock_net [[$current findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    incr depth
    set current $driver
  }
  dict incr depth_count $depth
}
set fanouts [lsort -integer $fanouts]
puts $out "gates [llength $gate_cells]"
puts $out "gate_fanout_min [lindex $fanouts 0]"
puts $out "gate_fanout_median [lindex $fanouts [expr {[llength $fanouts] / 2}]]"
puts $out "gate_fanout_max [lindex $fanouts end]"
foreach depth [lsort -integer [dict keys $depth_count]] {
  puts $out "gates_at_depth_$depth [dict get $depth_count $depth]"
}

# Slow-corner WNS in each mode, ideal clocks, 5% derates
# Every mode's SDC is read before any scene is defined; defining a scene between reads lost the earlier mode's paths.
foreach pair $::env(START_MODES) {
  lassign [split $pair =] mode sdc
  read_sdc -mode $mode $sdc
}
foreach pair $::env(START_MODES) {
  lassign [split $pair =] mode sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
foreach pair $::env(START_MODES) {
  lassign [split $pair =] mode sdc
  set path ""
  foreach candidate [find_timing_paths -scenes ${mode}_slow -path_delay max -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $out [format "wns_%s_ps %.1f" $mode [get_property $path slack]]
  set clock [get_property $path endpoint_clock]
  puts $out "wns_clock_$mode [get_name $clock] [get_property $clock period]"
  puts $out "worst_endpoint_$mode [get_full_name [get_property $path endpoint]]"
}
close $out
