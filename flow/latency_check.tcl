# Predicted against built clock latency for each gate (design review R9), mode func, slow corner
# usage: openroad -no_init -exit latency_check.tcl
#   (CHECK_ODB: a variant's 4_cts.odb, CHECK_DECISION: regate's decision.txt, CHECK_STATE: before or after,
#   CHECK_SDC, CHECK_OUT)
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

# Predictions, mode func. CHECK_STATE before takes the unedited design's; after takes the edited design's, which
# are the before figures for gates that the edit left alone.
set wanted_state $::env(CHECK_STATE)
set predicted {}
set padding {}
set channel [open $::env(CHECK_DECISION)]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    latency {
      lassign $words - mode gate entry_state clock sinks
      if {$mode eq "func" && ($entry_state eq $wanted_state || (![dict exists $predicted $gate] && $entry_state eq "before"))} {
        dict set predicted $gate [list $clock $sinks]
      }
    }
    padding {
      lassign $words - mode gate count delay
      if {$mode eq "func"} {
        dict set padding $gate $count
      }
    }
  }
}
close $channel

proc arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] end]
  set worst ""
  foreach rise_fall {rise} {
    set iterator [sta::Vertex_path_iterator $vertex $rise_fall max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set value [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    $iterator finish
  }
  return $worst
}

set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]
puts $out "gate\tpredicted_clock_ps\tbuilt_clock_ps\tpredicted_sinks_ps\tbuilt_sinks_mean_ps\tpredicted_padding\tbuilt_buffers_above"
sta::find_requireds
dict for {gate values} $predicted {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    continue
  }
  set clock_pin [sta::find_pin $gate/CLK]
  set built_clock [arrival $clock_pin]
  set sum 0.0
  set count 0
  set net [[$inst findITerm GCLK] getNet]
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          set value [arrival [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]]
          if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr count
          }
        } elseif {[string match *BUF* [$master getName]] && ![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          set output [$load findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  # buffers between the gate's clock pin and the gate or port above it
  set above 0
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr above
    set iterm [[$driver getInst] findITerm A]
  }
  lassign $values clock sinks
  set mean [expr {$count > 0 ? $sum / $count : ""}]
  puts $out [format "%s\t%.1f\t%s\t%.1f\t%s\t%s\t%d" $gate $clock \
    [expr {$built_clock eq "" ? "-" : [format %.1f $built_clock]}] $sinks \
    [expr {$mean eq "" ? "-" : [format %.1f $mean]}] [expr {[dict exists $padding $gate] ? [dict get $padding $gate] : "-"}] $above]
}
close $out
