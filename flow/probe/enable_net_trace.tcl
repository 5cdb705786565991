# Tree-step probe: one register's enable net through the tree step's repair, and the gate enables behind it
# usage: openroad -no_init -exit enable_net_trace.tcl, with TRACE_ODB, TRACE_SDC, TRACE_DRIVER (register instance),
#   TRACE_END (an enable pin behind it), TRACE_OUT, and optionally TRACE_FROM, the cell whose output buffer tree is
#   listed (the driver by default)
foreach name {TRACE_ODB TRACE_SDC TRACE_DRIVER TRACE_END TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "enable_net_trace: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file {asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram7_256x32.lib} {
  read_liberty $platform/$file
}
read_db $::env(TRACE_ODB)
read_sdc $::env(TRACE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out [open $::env(TRACE_OUT) w]

# Buffer tree on the driver's output, level by level
set block [ord::get_db_block]
set from $::env(TRACE_DRIVER)
if {[info exists ::env(TRACE_FROM)] && $::env(TRACE_FROM) ne ""} {
  set from $::env(TRACE_FROM)
}
set driver [$block findInst $from]
if {$driver eq "NULL"} {
  error "enable_net_trace: no instance $from"
}
set nets {}
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend nets [list 0 [$iterm getNet]]
  }
}
set buffers 0
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry level net
  set loads 0
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      incr buffers
      lappend below "[$inst getName] ($master)"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [expr {$level + 1}] [$output getNet]]
        }
      }
    }
  }
  puts $out [format "net level %d %s: %d loads, buffers below: %s" $level [$net getName] $loads [join $below ", "]]
}
puts $out "buffers and inverters below it: $buffers"

# The chosen path to the named enable, and the enables that fail through the driver
report_checks -through [get_pins $::env(TRACE_DRIVER)/QN] -to [get_pins $::env(TRACE_END)] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 -path_delay max
set failing 0
foreach path_end [find_timing_paths -through [get_pins $::env(TRACE_DRIVER)/QN] -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  if {[string match */ENA $pin]} {
    incr failing
    puts $out [format "failing through the driver: %s %.1f ps" $pin [expr {[$path_end slack] * 1e12}]]
  }
}
puts $out "enables failing through the driver: $failing"
close $out
