# Dumps a placement for the picture: die, macros, clock gates, and each register with the gate that clocks it
# usage: openroad -no_init -exit picture.tcl  (PICTURE_ODB and PICTURE_OUT in the environment)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_OUT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The gate above a clock pin, through buffers
proc gate_of {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master] && ![string match CKBUF* $master]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  } elseif {[string match ICG* [$master getName]]} {
    puts $out "gate [$inst getName] [join [centre $inst]]"
  } elseif {[$master isSequential]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set gate [gate_of $clock]
      puts $out "reg [expr {$gate eq "" ? "-" : $gate}] [join [centre $inst]]"
    }
  }
}
close $out
