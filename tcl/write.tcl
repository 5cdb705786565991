# Output files

proc regate::write_outputs {out} {
  write_db $out/edited.odb
  write_verilog -sort $out/edited.v
  write_changes $out/changes.tcl
  write_gate_table $out/gates.tsv
}

# Start fingerprint, shared word for word by the tool and the change list
proc regate::fingerprint_source {} {
  return {proc regate_fingerprint {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set line "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        append line " [[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    lappend lines $line
  }
  set lines [lsort $lines]
  return [format "%d-%08x" [llength $lines] [zlib crc32 [join $lines \n]]]
}}
}

proc regate::start_fingerprint {} {
  variable start_fingerprint
  if {![info exists start_fingerprint]} {
    namespace eval :: [fingerprint_source]
    set start_fingerprint [::regate_fingerprint]
  }
  return $start_fingerprint
}

# Change list, replayed with plain database commands
proc regate::write_changes {path} {
  variable edit_log
  variable final_places
  set channel [open $path.part w]
  puts $channel "# regate change list, replayed on the unedited start database"
  puts $channel [fingerprint_source]
  puts $channel ""
  puts $channel "if {\[regate_fingerprint\] ne \"[start_fingerprint]\"} {"
  puts $channel "  error \"regate change list: the database is not the start it was made for\""
  puts $channel "}"
  puts $channel "set block \[ord::get_db_block\]"
  puts $channel "set db \[ord::get_db\]"

  puts $channel ""
  puts $channel "# Edits"
  foreach command $edit_log {
    puts $channel $command
  }

  puts $channel ""
  puts $channel "# Placement"
  foreach entry $final_places {
    lassign $entry name x y orient status
    puts $channel "set inst \[\$block findInst [list $name]\]"
    puts $channel "\$inst setOrient $orient"
    puts $channel "\$inst setLocation $x $y"
    puts $channel "\$inst setPlacementStatus $status"
  }
  close $channel
  file rename -force $path.part $path
}

proc regate::write_gate_table {path} {
  variable decision
  set channel [open $path w]
  set header [list gate action reason family clones sinks]
  foreach scene [scenes] {
    lappend header "${scene}_before" "${scene}_after"
  }
  puts $channel [join $header \t]
  foreach gate [gate_instances] {
    lassign [dict get $decision rows $gate] action reason family clones sinks
    set line [list $gate $action $reason $family $clones $sinks]
    foreach scene [scenes] {
      set key [list $gate $scene]
      if {[dict exists $decision predict $key]} {
        lappend line {*}[dict get $decision predict $key]
      } else {
        lappend line - -
      }
    }
    puts $channel [join $line \t]
  }
  close $channel
}

proc regate::write_report {path error} {
  variable args
  variable stage_times
  variable step_times
  variable decision
  variable dropped_families
  variable log_lines
  set channel [open $path w]
  puts $channel "regate $args(command)"
  puts $channel ""
  if {[info exists args(db)]} {
    puts $channel "Start database: [file normalize $args(db)]"
  }
  if {$error ne ""} {
    puts $channel ""
    puts $channel $error
    close $channel
    return
  }

  if {[info exists decision]} {
    puts $channel ""
    puts $channel "Summary"
    set summary [dict get $decision summary]
    dict for {key value} $summary {
      # The engine names its first mode, but power is the sum over every priced mode
      if {$key eq "power_mode"} {
        set key power_summed_over
        set value {}
        foreach {mode sdc} $args(modes) {
          if {[dict exists $summary power_${mode}_before_uw]} {
            lappend value $mode
          }
        }
      }
      puts $channel [format "  %-28s %s" $key $value]
    }
    set counts {}
    dict for {gate row} [dict get $decision rows] {
      dict incr counts "[lindex $row 0] [lindex $row 1]"
    }
    puts $channel ""
    puts $channel "Gates by action and reason"
    foreach key [lsort [dict keys $counts]] {
      puts $channel [format "  %-28s %d" $key [dict get $counts $key]]
    }

    puts $channel ""
    puts $channel "Dropped families"
    if {[info exists dropped_families] && [llength $dropped_families] > 0} {
      foreach entry $dropped_families {
        puts $channel "  [join $entry]"
      }
    } else {
      puts $channel "  none"
    }

    puts $channel ""
    puts $channel "Stuck registers"
    if {[llength [dict get $decision stuck]] == 0} {
      puts $channel "  none"
    }
    foreach entry [dict get $decision stuck] {
      puts $channel "  [join $entry]"
    }

    puts $channel ""
    puts $channel "Unfixable gates"
    if {[llength [dict get $decision unfixable]] == 0} {
      puts $channel "  none"
    }
    foreach entry [dict get $decision unfixable] {
      lassign $entry gate mode arithmetic
      puts $channel "  $gate, mode $mode: $arithmetic"
    }

    puts $channel ""
    puts $channel "Gates left alone"
    dict for {gate row} [dict get $decision rows] {
      if {[lindex $row 0] eq "keep"} {
        puts $channel "  $gate [lindex $row 1]"
      }
    }
  }

  if {[info exists ::regate::final_slacks] && [dict size $::regate::final_slacks] > 0} {
    puts $channel ""
    puts $channel "Timing of the written design under the predicted latencies (ps)"
    puts $channel [format "  %-16s %12s %12s %12s %12s" scene enable_setup enable_hold register_setup register_hold]
    foreach line [final_timing_lines] {
      puts $channel "  $line"
    }
  }

  if {[info exists ::regate::trial_report] && [llength $::regate::trial_report] > 0} {
    puts $channel ""
    puts $channel "Trial tree, deepest arrival W at the slow corner without derates (ps)"
    foreach line $::regate::trial_report {
      puts $channel $line
    }
  }

  if {[llength $log_lines] > 0} {
    puts $channel ""
    puts $channel "Notes"
    foreach line $log_lines {
      puts $channel "  $line"
    }
  }

  puts $channel ""
  puts $channel "Stage times (s)"
  foreach {stage seconds} $stage_times {
    puts $channel [format "  %-10s %8.1f" $stage $seconds]
  }
  if {[dict size $step_times] > 0} {
    puts $channel ""
    puts $channel "Apply times (s)"
    puts $channel [format "  %-16s %5s %8s" step calls seconds]
    dict for {step figures} $step_times {
      puts $channel [format "  %-16s %5d %8.1f" $step {*}$figures]
    }
  }
  close $channel
}

# Worst slack per scene at gate enables and at register pins
proc regate::final_timing_lines {} {
  set block [ord::get_db_block]
  set worst {}
  dict for {name slacks} $::regate::final_slacks {
    set inst [$block findInst [pin_inst $name]]
    set group [expr {[dict get [master_info [[$inst getMaster] getName]] kind] eq "gate" ? "enable" : "register"}]
    dict for {key slack} $slacks {
      set index [list $group {*}$key]
      if {![dict exists $worst $index] || $slack < [dict get $worst $index]} {
        dict set worst $index $slack
      }
    }
  }
  set lines {}
  foreach scene [scenes] {
    set values {}
    foreach group {enable register} {
      foreach min_max {max min} {
        set index [list $group $scene $min_max]
        if {[dict exists $worst $index]} {
          lappend values [ps [dict get $worst $index]]
        } else {
          lappend values -
        }
      }
    }
    lappend lines [format "%-16s %12s %12s %12s %12s" $scene {*}$values]
  }
  return $lines
}
