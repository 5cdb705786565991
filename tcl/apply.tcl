# Applying decision.txt

namespace eval regate {
  variable decision
  variable edits
  variable snapshots
  variable reservations
  variable dropped_families {}
  variable edit_log {}
  variable final_places {}
  variable decision_path
  variable latency_setting {}
  variable port_latencies {}
}

# Reading the decision
proc regate::read_decision {path} {
  variable decision
  variable before_sinks
  unset -nocomplain before_sinks
  set decision [dict create families {} groups {} clones {} ties {} resizes {} connects {} removes {} \
    places {} moves {} latency {} deepest {} movers {} predict {} rows {} stuck {} unfixable {} undecided {} summary {}]
  set fields {family 2 group 2 clone 6 tie 5 resize 2 connect 3 remove 1 place 3 move 3 latency 5 deepest 4 mover 3
    padding 4 predict 4 xpredict 6 power 3 row 6 stuck 3 unfixable 3 undecided 2 summary 2 end 0}
  set channel [open $path r]
  set number 0
  set ended 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$number == 1} {
      if {$line ne "regate-decision 2"} {
        close $channel
        internal_error "$path line 1: expected 'regate-decision 2', got '$line'"
      }
      continue
    }
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Names keep their backslashes, so the line is split on spaces and never read as a Tcl list
    set words [split $line " "]
    set keyword [lindex $words 0]
    if {![dict exists $fields $keyword]} {
      close $channel
      internal_error "$path line $number: unknown record '$keyword'"
    }
    set values [lrange $words 1 end]
    if {$keyword eq "unfixable"} {
      set head "unfixable [lindex $words 1] [lindex $words 2]"
      set values [list [lindex $words 1] [lindex $words 2] [string trim [string range $line [string length $head] end]]]
    }
    if {[llength $values] < [dict get $fields $keyword]} {
      close $channel
      internal_error "$path line $number: record '$keyword' needs [dict get $fields $keyword] fields: $line"
    }
    switch $keyword {
      family {dict set decision families [lindex $values 0] [lrange $values 1 end]}
      group {dict set decision groups [lindex $values 0] [lrange $values 1 end]}
      clone {dict lappend decision clones $values}
      tie {dict lappend decision ties $values}
      resize {dict lappend decision resizes $values}
      connect {dict lappend decision connects $values}
      remove {dict lappend decision removes [lindex $values 0]}
      place {dict lappend decision places $values}
      move {dict lappend decision moves $values}
      latency {dict lappend decision latency $values}
      deepest {dict lappend decision deepest $values}
      mover {dict lappend decision movers $values}
      predict {dict set decision predict [lrange $values 0 1] [lrange $values 2 3]}
      row {dict set decision rows [lindex $values 0] [lrange $values 1 end]}
      stuck {dict lappend decision stuck $values}
      unfixable {dict lappend decision unfixable $values}
      undecided {dict lappend decision undecided $values}
      summary {dict set decision summary [lindex $values 0] [lrange $values 1 end]}
      end {set ended 1}
    }
  }
  close $channel
  if {!$ended} {
    internal_error "$path has no end record, the file is truncated"
  }
  foreach gate [gate_instances] {
    if {![dict exists $decision rows $gate]} {
      internal_error "$path gives no row for gate $gate"
    }
  }

  # Family to group
  variable group_of
  set group_of {}
  dict for {group families} [dict get $decision groups] {
    foreach family $families {
      if {![dict exists $decision families $family]} {
        internal_error "$path: group $group names family $family, which has no family record"
      }
      if {[dict exists $group_of $family]} {
        internal_error "$path: family $family is in groups [dict get $group_of $family] and $group"
      }
      dict set group_of $family $group
    }
  }
}

# Families that are kept or dropped together with this one, itself included
proc regate::group_members {family} {
  variable decision
  variable group_of
  if {![dict exists $group_of $family]} {
    return [list $family]
  }
  return [dict get $decision groups [dict get $group_of $family]]
}

# Edits grouped by family
proc regate::family_of_gate {gate} {
  variable decision
  return [lindex [dict get $decision rows $gate] 2]
}

proc regate::group_edits {} {
  variable decision
  variable edits
  variable owner
  array unset owner
  set edits {}

  foreach clone [dict get $decision clones] {
    lassign $clone name original
    set family [family_of_gate $original]
    set owner($name) $family
    dict lappend edits $family [list clone {*}$clone]
  }
  foreach tie [dict get $decision ties] {
    lassign $tie name clone
    set family $owner($clone)
    set owner($name) $family
    dict lappend edits $family [list tie {*}$tie]
  }
  foreach resize [dict get $decision resizes] {
    set family [owning_family [lindex $resize 0]]
    dict lappend edits $family [list resize {*}$resize]
  }
  foreach connect [dict get $decision connects] {
    lassign $connect inst pin parent
    set family [owning_family $parent]
    if {![info exists owner($inst)]} {
      set owner($inst) $family
    }
    dict lappend edits $family [list connect {*}$connect]
  }
  foreach inst [dict get $decision removes] {
    set family [removal_family $inst]
    dict lappend edits $family [list remove $inst]
  }
  foreach place [dict get $decision places] {
    set family [owning_family [lindex $place 0]]
    dict lappend edits $family [list place {*}$place]
  }
  foreach move [dict get $decision moves] {
    set register [lindex $move 0]
    if {[info exists owner($register)]} {
      set family $owner($register)
    } else {
      set family [family_of_gate [register_gate $register]]
      set owner($register) $family
    }
    dict lappend edits $family [list move {*}$move]
  }
}

proc regate::owning_family {inst} {
  variable owner
  variable decision
  if {[dict exists $decision rows $inst]} {
    return [family_of_gate $inst]
  }
  if {[info exists owner($inst)]} {
    return $owner($inst)
  }
  internal_error "decision edits '$inst', which is neither a gate nor a clone"
}

# Gate whose clock reaches a register in the first mode
proc regate::register_gate {register} {
  variable modes
  set block [ord::get_db_block]
  set info [master_info [[[$block findInst $register] getMaster] getName]]
  foreach mode [dict keys $modes] {
    foreach pin [dict get $info clock_pins] {
      set parent [sink_parent $mode $register/$pin]
      if {$parent ne ""} {
        set gates [gate_ancestors $mode $parent]
        if {[llength $gates] > 0} {
          return [lindex $gates 0]
        }
      }
    }
  }
  internal_error "decision moves register '$register', which no gate clocks"
}

# A removed gate belongs to its own family. Removed enable logic belongs
# to the family of the merged gate whose enable cone holds it.
proc regate::removal_family {inst} {
  variable decision
  variable cone_logic
  if {[dict exists $decision rows $inst]} {
    return [family_of_gate $inst]
  }
  set block [ord::get_db_block]
  set target [$block findInst $inst]
  if {$target eq "NULL"} {
    internal_error "decision removes '$inst', which is not in the design"
  }
  set nets {}
  foreach iterm [$target getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict for {gate row} [dict get $decision rows] {
    if {[lindex $row 0] ne "merged"} {
      continue
    }
    set gate_inst [$block findInst $gate]
    set gate_cell [dict get [master_info [[$gate_inst getMaster] getName]] gate]
    set pending [list [pin_net_name $gate_inst [dict get $gate_cell enable]]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {$net in $nets} {
        return [lindex $row 2]
      }
      if {[info exists cone_logic($net)]} {
        set fields $cone_logic($net)
        lappend pending {*}[lrange $fields 1 [lindex $fields 0]]
      }
    }
  }
  internal_error "decision removes '$inst', which is in no merged gate's enable cone"
}

# State of an instance, kept so a dropped family can be put back
proc regate::snapshot {name} {
  variable snapshots
  if {[info exists snapshots($name)]} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set snapshots($name) {}
    return
  }
  set connections {}
  set supplies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      lappend supplies [[$iterm getMTerm] getName] [$net getName]
    } else {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set snapshots($name) [dict create master [[$inst getMaster] getName] location [$inst getLocation] \
    orient [$inst getOrient] status [$inst getPlacementStatus] connections $connections supplies $supplies]
}

# Original sites of moved and removed cells stay taken until the end, so a
# dropped family always finds its cells' sites free.
proc regate::reserve {family name} {
  variable snapshots
  variable reservations
  snapshot $name
  if {[llength $snapshots($name)] == 0} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $snapshots($name) master]]
  set reserve [odb::dbInst_create $block $master "regate_reserved_[incr ::regate::reserve_count]"]
  $reserve setOrient [dict get $snapshots($name) orient]
  $reserve setLocation {*}[dict get $snapshots($name) location]
  $reserve setPlacementStatus LOCKED
  dict lappend reservations $family [$reserve getName]
}

proc regate::release_reservations {family} {
  variable reservations
  if {![dict exists $reservations $family]} {
    return
  }
  set block [ord::get_db_block]
  foreach name [dict get $reservations $family] {
    odb::dbInst_destroy [$block findInst $name]
  }
  dict unset reservations $family
}

# Database edits, each also written as a change-list command
proc regate::unique_net_name {base} {
  set block [ord::get_db_block]
  set name $base
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return $name
}

proc regate::centre_to_origin {master x y} {
  set dbu [dbu]
  return [list [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]]
}

proc regate::log_command {command} {
  variable pending_log
  lappend pending_log $command
}

proc regate::create_instance {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    internal_error "decision names cell '$master_name', which is in no library"
  }
  if {[$block findInst $name] ne "NULL"} {
    internal_error "decision creates '$name', which already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[centre_to_origin $master $x $y]
  $inst setPlacementStatus PLACED
  log_command "odb::dbInst_create \$block \[\$db findMaster [list $master_name]\] [list $name]"
  return $inst
}

proc regate::connect_pin {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    internal_error "instance $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    log_command "odb::dbNet_create \$block [list $net_name]"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    log_command "\[\[\$block findInst [list $inst_name]\] findITerm [list $pin_name]\] disconnect"
  }
  $iterm connect $net
  log_command "\[\[\$block findInst [list $inst_name]\] findITerm [list $pin_name]\] connect \[\$block findNet [list $net_name]\]"
}

proc regate::remove_instance {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  log_command "odb::dbInst_destroy \[\$block findInst [list $inst_name]\]"

  # Nets left empty go only at the end, because a dropped family needs
  # them back and a net made anew would change the order of the Verilog.
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend ::regate::empty_nets $net_name
      log_command "odb::dbNet_destroy \[\$block findNet [list $net_name]\]"
    }
  }
}

proc regate::destroy_empty_nets {} {
  set block [ord::get_db_block]
  foreach net_name [lsort -unique $::regate::empty_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc regate::apply_edit {family edit} {
  variable test_signals
  set block [ord::get_db_block]
  set arguments [lassign $edit kind]
  switch $kind {
    clone {
      lassign $arguments name original master x y enable_gate
      set original_inst [$block findInst $original]
      set gate_cell [dict get [master_info [[$original_inst getMaster] getName]] gate]
      create_instance $master $name $x $y
      set clone_cell [dict get [master_info $master] gate]
      connect_pin $name [dict get $clone_cell clock] [pin_net_name $original_inst [dict get $gate_cell clock]]
      set enable_inst [$block findInst $enable_gate]
      set enable_cell [dict get [master_info [[$enable_inst getMaster] getName]] gate]
      connect_pin $name [dict get $clone_cell enable] [pin_net_name $enable_inst [dict get $enable_cell enable]]
      if {[dict get $clone_cell test] ne "-" && ![string match tie* $test_signals($original)]
          && $test_signals($original) ne "-"} {
        connect_pin $name [dict get $clone_cell test] [pin_net_name $original_inst [dict get $gate_cell test]]
      }
      connect_pin $name [dict get $clone_cell out] [unique_net_name ${name}_gclk]
    }
    tie {
      lassign $arguments name clone master x y
      set inst [create_instance $master $name $x $y]
      set info [master_info $master]
      set net_name [unique_net_name ${name}_tie]
      connect_pin $name [lindex [dict get $info outputs] 0] $net_name
      set clone_cell [dict get [master_info [[[$block findInst $clone] getMaster] getName]] gate]
      connect_pin $clone [dict get $clone_cell test] $net_name
    }
    resize {
      # A wider cell must be legalized, and its old site is kept free in case the family is dropped
      lassign $arguments name master
      reserve $family $name
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      log_command "\[\$block findInst [list $name]\] swapMaster \[\$db findMaster [list $master]\]"
    }
    connect {
      lassign $arguments inst pin parent
      snapshot $inst
      set parent_inst [$block findInst $parent]
      set parent_cell [dict get [master_info [[$parent_inst getMaster] getName]] gate]
      connect_pin $inst $pin [pin_net_name $parent_inst [dict get $parent_cell out]]
    }
    remove {
      lassign $arguments name
      reserve $family $name
      set inst [$block findInst $name]
      set info [master_info [[$inst getMaster] getName]]
      set ties {}
      if {[dict get $info kind] eq "gate"} {
        set test_net [[$inst findITerm [dict get $info gate test]] getNet]
        if {$test_net ne "NULL"} {
          set driver [driver_iterm $test_net]
          if {$driver ne "NULL" && [dict get [master_info [[[$driver getInst] getMaster] getName]] kind] eq "tie"
              && [llength [$test_net getITerms]] == 2} {
            lappend ties [[$driver getInst] getName]
          }
        }
      }
      remove_instance $name
      foreach tie $ties {
        reserve $family $tie
        remove_instance $tie
        dict lappend ::regate::extra_removals $family $tie
      }
    }
    place - move {
      lassign $arguments name x y
      if {[dict exists $::regate::start_places $name]} {
        reserve $family $name
      }
      set inst [$block findInst $name]
      $inst setLocation {*}[centre_to_origin [$inst getMaster] $x $y]
      $inst setPlacementStatus PLACED
    }
  }
}

# Enable logic that a removed gate leaves without loads is removed too.
# A cell that drives nothing is an endpoint to the timer, with a required
# time of zero, and that false requirement spreads back over its whole fanin
# cone, up to register outputs that report_checks finds meeting.
proc regate::prune_unloaded_logic {} {
  variable edits
  variable snapshots
  variable pruned
  set block [ord::get_db_block]
  set pending {}
  dict for {family list} $edits {
    foreach edit $list {
      lassign $edit kind name
      if {$kind ne "remove" || [$block findInst $name] ne "NULL" || [llength $snapshots($name)] == 0} {
        continue
      }
      set info [master_info [dict get $snapshots($name) master]]
      if {[dict get $info kind] ne "gate"} {
        continue
      }
      foreach {pin net_name} [dict get $snapshots($name) connections] {
        if {$pin in [list [dict get $info gate enable] [dict get $info gate test]]} {
          lappend pending $net_name
        }
      }
    }
  }

  while {[llength $pending] > 0} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [net_has_loads $net]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict get [master_info [[$inst getMaster] getName]] kind] ni {logic buffer tie} || [$inst isDoNotTouch]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
          && ([net_has_loads [$iterm getNet]] || [llength [[$iterm getNet] getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    reserve [list prune $name] $name
    foreach {pin input_net} [dict get $snapshots($name) connections] {
      lappend pending $input_net
    }
    set ::regate::pending_log {}
    remove_instance $name
    dict set pruned $name 1
  }
}

proc regate::net_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Pruned cells whose outputs have loads again, after a family was put back
proc regate::restore_pruned {} {
  variable pruned
  variable snapshots
  set block [ord::get_db_block]
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $pruned] {
      set info [master_info [dict get $snapshots($name) master]]
      set needed 0
      foreach {pin net_name} [dict get $snapshots($name) connections] {
        set net [$block findNet $net_name]
        if {$pin in [dict get $info outputs] && $net ne "NULL" && ([net_has_loads $net] || [llength [$net getBTerms]] > 0)} {
          set needed 1
        }
      }
      if {$needed} {
        release_reservations [list prune $name]
        restore_instance $name
        dict unset pruned $name
        set changed 1
      }
    }
  }
}

# Put a dropped family back to its start. Only what the family's own edits
# changed is restored, because a kept family may have connected the same
# cell elsewhere, or resized or moved a cell that this family connected.
proc regate::revert_family {family} {
  variable edits
  set block [ord::get_db_block]
  release_reservations $family
  set list [expr {[dict exists $edits $family] ? [dict get $edits $family] : {}}]

  # Removed cells first, so every net they held is there again
  foreach edit $list {
    lassign $edit kind name
    if {$kind eq "remove"} {
      restore_instance $name
    }
  }
  if {[dict exists $::regate::extra_removals $family]} {
    foreach name [dict get $::regate::extra_removals $family] {
      restore_instance $name
    }
  }
  foreach edit $list {
    lassign $edit kind name pin
    switch $kind {
      connect {restore_pin $name $pin}
      resize - place - move {restore_place $name}
    }
  }

  # New cells and the nets they drove
  set created_nets {}
  foreach edit $list {
    lassign $edit kind name
    set inst [$block findInst $name]
    if {$kind ni {clone tie} || $inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend created_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net_name $created_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# One pin back on its start net
proc regate::restore_pin {name pin} {
  variable snapshots
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![info exists snapshots($name)] || [llength $snapshots($name)] == 0} {
    return
  }
  set iterm [$inst findITerm $pin]
  set connections [dict get $snapshots($name) connections]
  if {![dict exists $connections $pin]} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    return
  }
  set net_name [dict get $connections $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Master and placement back to the start
proc regate::restore_place {name} {
  variable snapshots
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![info exists snapshots($name)] || [llength $snapshots($name)] == 0} {
    return
  }
  set state $snapshots($name)
  set master [[ord::get_db] findMaster [dict get $state master]]
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
  $inst setOrient [dict get $state orient]
  $inst setLocation {*}[dict get $state location]
  $inst setPlacementStatus [dict get $state status]
}

proc regate::restore_instance {name} {
  variable snapshots
  set block [ord::get_db_block]
  set state $snapshots($name)
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster [dict get $state master]]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
  } elseif {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
  $inst setOrient [dict get $state orient]
  $inst setLocation {*}[dict get $state location]
  $inst setPlacementStatus [dict get $state status]
  foreach {pin net_name} [concat [dict get $state connections] [dict get $state supplies]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

# Legalization with every instance that the edit did not create or choose
# to move locked in place
proc regate::legalize {movable {report ""}} {
  set block [ord::get_db_block]
  set free {}
  foreach name $movable {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$report eq ""} {
    set status [catch {detailed_placement} message]
  } else {
    file delete $report
    set status [catch {detailed_placement -report_file_name $report} message]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    internal_error "legalization of the edit failed: $message"
  }
}

# Legalization that drops the group of every edited cell left without a legal
# site, then tries once more. A wider gate can fail to find a gap with every
# other instance locked, where the stock placer would have shifted its
# neighbours.
proc regate::legalize_or_drop {round} {
  variable edits
  variable dropped
  variable decision_path
  set report [file join [file dirname $decision_path] legalize_failures.json]
  if {![timed legalization {catch {legalize [movable_instances] $report} message}]} {
    file delete $report
    return
  }
  set failed [placement_failures $report]
  file delete $report
  set placed {}
  dict for {family list} $edits {
    if {[dict exists $dropped $family]} {
      continue
    }
    foreach edit $list {
      if {[lindex $edit 0] in {clone tie resize place move}} {
        dict set placed [lindex $edit 1] $family
      }
    }
  }
  set harmful {}
  foreach name $failed {
    if {![dict exists $placed $name]} {
      internal_error "$message, and $name, which no kept edit moved, found no site"
    }
    dict set harmful [dict get $placed $name] "$name found no legal site"
  }
  if {[dict size $harmful] == 0} {
    internal_error $message
  }
  note "legalization left [llength $failed] edited cells without a site ([join $failed {, }]), and their groups are dropped"
  drop_families $harmful $round
  timed legalization {legalize [movable_instances]}
}

# Instances that detailed_placement lists in its report as failures
proc regate::placement_failures {report} {
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set start [string first Placement_failures $text]
  if {$start < 0} {
    return {}
  }
  set names {}
  foreach {match name} [regexp -all -inline {"type":\s*"inst",\s*"name":\s*"([^"]*)"} [string range $text $start end]] {
    lappend names [string map {\\\\ \\ \\\" \"} $name]
  }
  return [lsort -unique $names]
}

proc regate::movable_instances {} {
  variable edits
  variable dropped
  set result {}
  dict for {family list} $edits {
    if {[dict exists $dropped $family]} {
      continue
    }
    foreach edit $list {
      lassign $edit kind name
      if {$kind in {clone tie place move resize}} {
        lappend result $name
      }
    }
  }
  return [lsort -unique $result]
}

# Latencies for retiming: ideal network latency on clock pins, at one corner.
# A tree that no surviving edit touches keeps its start latencies. After a
# drop the decision holds the engine's figures for what is left, so a dropped
# family's gates follow the rest of their tree.
proc regate::set_latencies {state {corner ""}} {
  variable decision
  variable modes
  variable dropped
  variable latency_setting
  variable corner_of_role
  set block [ord::get_db_block]
  if {$corner eq ""} {
    set corner $corner_of_role(slow)
  }
  set latency_setting [list $state $corner]
  foreach mode [dict keys $modes] {
    select_mode $mode
    set live_roots {}
    set live_gates {}
    if {$state eq "after"} {
      dict for {gate row} [dict get $decision rows] {
        set family [lindex $row 2]
        if {[lindex $row 0] ne "keep" && ![dict exists $dropped $family] && [has_node $mode $gate]} {
          dict set live_roots [node_root $mode $gate] 1
        }
      }
      dict for {gate row} [dict get $decision rows] {
        if {[has_node $mode $gate] && [dict exists $live_roots [node_root $mode $gate]]} {
          dict set live_gates $gate 1
        }
      }
      foreach clone [dict get $decision clones] {
        lassign $clone name original
        if {[dict exists $live_gates $original]} {
          dict set live_gates $name 1
        }
      }
    }

    # Root arrivals, each on top of the arrival of the root it hangs from
    set records {}
    foreach entry [dict get $decision deepest] {
      lassign $entry entry_mode root
      if {$entry_mode eq $mode && [has_node $mode $root]} {
        dict set records $root [corner_figures $entry 2 $corner]
      }
    }
    set arrivals {}
    foreach root [dict keys $records] {
      root_arrival $mode $root $records $live_roots arrivals
    }

    # Each clock's own latency is the arrival of its register nearest the
    # mean, as the SDC's port budgets take it from the built tree. The model
    # balances every register of a root to the root's arrival.
    set register_counts {}
    foreach sink [graph_sinks $mode] {
      lassign $sink parent kind
      if {$kind eq "reg"} {
        set root [node_root $mode $parent]
        if {[dict exists $arrivals $root]} {
          dict incr register_counts $root
        }
      }
    }
    set clock_roots {}
    dict for {root count} $register_counts {
      dict lappend clock_roots [root_clock $mode $root] $root
    }
    set clock_latencies {}
    dict for {name roots} $clock_roots {
      set nearest [nearest_arrival $roots $register_counts $arrivals]
      set_clock_latency $nearest [get_clocks $name]
      dict set clock_latencies $name $nearest
    }

    dict for {root figures} $arrivals {
      set pins {}
      foreach sink [node_children $mode $root] {
        set pin [sta::find_pin $sink]
        if {$pin ne "NULL" && ![has_node $mode [pin_inst $sink]]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] > 0} {
        set_clock_latency [lindex $figures 0] $pins
        record_latency $state $mode $corner [lindex $figures 0] $pins
      }
    }

    set originals {}
    foreach clone [dict get $decision clones] {
      dict set originals [lindex $clone 0] [lindex $clone 1]
    }
    foreach entry [dict get $decision latency] {
      lassign $entry entry_mode gate entry_state
      if {$entry_mode ne $mode} {
        continue
      }
      set wanted [expr {$state eq "after" && [dict exists $live_gates $gate] ? "after" : "before"}]
      if {$entry_state ne $wanted} {
        continue
      }
      lassign [corner_figures $entry 3 $corner] clock_arrival sink_arrival
      set inst [$block findInst $gate]
      if {$inst eq "NULL"} {
        continue
      }
      # Registers sit at their root's arrival. The tree builder balances them there and takes up what whole
      # padding buffers leave over, so only a gate's own clock pin carries its padding.
      set node [expr {[dict exists $originals $gate] ? [dict get $originals $gate] : $gate}]
      if {[has_node $mode $node] && [dict exists $arrivals [node_root $mode $node]]} {
        set figures [dict get $arrivals [node_root $mode $node]]
        set clock_arrival [expr {$clock_arrival + [lindex $figures [expr {$wanted eq "before" ? 1 : 2}]]}]
        set sink_arrival [lindex $figures 0]
      }
      set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
      set_clock_latency $clock_arrival [sta::find_pin $gate/[dict get $gate_cell clock]]
      record_latency $state $mode $corner $clock_arrival [list [sta::find_pin $gate/[dict get $gate_cell clock]]]
      set net [[$inst findITerm [dict get $gate_cell out]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load_cell [master_info [[[$iterm getInst] getMaster] getName]]
        if {[dict get $load_cell kind] ne "gate"} {
          lappend pins [sta::find_pin [iterm_name $iterm]]
        }
      }
      if {[llength $pins] > 0} {
        set_clock_latency $sink_arrival $pins
        record_latency $state $mode $corner $sink_arrival $pins
      }
    }

    # Port delays last, since one with a reference pin reads the latency set on that pin
    set_port_delays $state $mode $corner $clock_latencies $register_counts $arrivals
  }
}

# The two figures of a latency or deepest record at one corner. The slow
# corner's come first, then those of each other corner in the order of the
# export's corner records. A record with the slow corner's alone is an older
# decision's, whose figures stand for every corner as they did then.
proc regate::corner_figures {entry named corner} {
  variable corners
  variable corner_of_role
  if {![dict exists $corners $corner]} {
    internal_error "no corner $corner for decision record '[join $entry]'"
  }
  set others [lsearch -all -inline -not -exact [dict keys $corners] $corner_of_role(slow)]
  set position [expr {$corner eq $corner_of_role(slow) ? 0 : [lsearch -exact $others $corner] + 1}]
  if {[llength $entry] == $named + 2} {
    set position 0
  } elseif {[llength $entry] != $named + 2 + 2 * [llength $others]} {
    internal_error "decision record '[join $entry]' does not give two figures for each corner"
  }
  set first [expr {$named + 2 * $position}]
  return [lrange $entry $first [expr {$first + 1}]]
}

# Root nearest the register-weighted mean of some roots' arrivals, and its arrival
proc regate::nearest_arrival {roots register_counts arrivals} {
  return [lindex [dict get $arrivals [nearest_root $roots $register_counts $arrivals]] 0]
}

proc regate::nearest_root {roots register_counts arrivals} {
  set total 0.0
  set count 0
  foreach root $roots {
    set total [expr {$total + [dict get $register_counts $root] * [lindex [dict get $arrivals $root] 0]}]
    incr count [dict get $register_counts $root]
  }
  set mean [expr {$total / $count}]
  set nearest ""
  set best ""
  foreach root $roots {
    set arrival [lindex [dict get $arrivals $root] 0]
    if {$nearest eq "" || abs($arrival - $mean) < abs($best - $mean)} {
      set nearest $root
      set best $arrival
    }
  }
  return $nearest
}

# Port budgets under the predicted latencies
# An SDC read before the tree counts every port from its clock, but one clock can span trees whose arrivals differ
# by most of a period (a clock that also drives a mux below it). Each port delay is therefore set again, counted
# from the roots of its clock that hold the registers behind the port, as a budget taken from the built tree counts
# it. A delay with a reference pin or with network latency included is left as the SDC gave it.
proc regate::set_port_delays {state mode corner clock_latencies register_counts arrivals} {
  variable port_delays
  variable port_latencies
  if {![dict exists $port_delays $mode]} {
    return
  }
  set by_port {}
  foreach entry [dict get $port_delays $mode] {
    dict lappend by_port [lindex $entry 1] $entry
  }
  dict for {pin entries} $by_port {
    set key [list $state $mode $corner [get_full_name $pin]]
    set class [port_delay_class $entries]
    if {$class ne "set"} {
      dict set port_latencies $key $class
      reference_input_delays $state $mode $corner $entries
      continue
    }

    set roots [port_roots $mode $pin [lindex $entries 0 0]]
    set values {}
    set counted {}
    foreach entry $entries {
      lassign $entry kind - - clock - - - - - - delay
      set name [sta::get_name $clock]
      set own {}
      foreach root $roots {
        if {[dict exists $register_counts $root] && [root_clock $mode $root] eq $name} {
          lappend own $root
        }
      }
      set shift 0.0
      if {[llength $own] > 0 && [dict exists $clock_latencies $name]} {
        set shift [expr {[nearest_arrival $own $register_counts $arrivals] - [dict get $clock_latencies $name]}]
      }
      set shift [sta::time_ui_sta $shift]
      lappend values [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]

      # Root that the delay now counts from, with its arrival as the port's latency. A clock without registers
      # under any root gets no latency from retiming, so its ports stand where the SDC puts them in both states.
      if {![dict exists $clock_latencies $name]} {
        dict set counted $name written
        continue
      }
      if {[llength $own] == 0} {
        dict for {root count} $register_counts {
          if {[root_clock $mode $root] eq $name} {
            lappend own $root
          }
        }
      }
      set root [nearest_root $own $register_counts $arrivals]
      dict set counted $name [list $root [lindex [dict get $arrivals $root] 0]]
    }
    replay_port_delays $entries $values
    dict set port_latencies $key [list set $counted]
  }
}

# Input delays with a reference pin count from that pin's arrival once the tree is built, but with ideal clocks the
# timer leaves the pin's latency out of them (it adds the insertion delay alone). Each is set again with the latency
# that retiming set on the pin. A port that mixes them with other delays, or whose pin has no latency, is left.
proc regate::reference_input_delays {state mode corner entries} {
  set values {}
  foreach entry $entries {
    lassign $entry kind - - clock - reference - network - - delay
    if {$kind ne "input" || $reference eq "NULL" || $network} {
      return
    }
    set latency [recorded_latency $state $mode $corner [pin_full_name $reference]]
    if {$latency eq ""} {
      return
    }
    lappend values [expr {$delay + [sta::time_ui_sta $latency]}]
  }
  replay_port_delays $entries $values
}

# A port's recorded delays set again with new values. They are replayed in the SDC's order, so that a delay
# without -add_delay replaces what it replaced there.
proc regate::replay_port_delays {entries values} {
  foreach entry $entries value $values {
    lassign $entry kind pin rise_fall clock clock_edge reference source network min_max add
    ${kind}_delay_command $pin $rise_fall $clock $clock_edge $reference $source $network $min_max $add $value
  }
}

# Class of a port's delays. A port whose delays all name a clock and neither a reference pin nor network latency
# is "set", since retiming sets its delays again. Any other is left as written and gets its latencies for blame. A
# delay with a reference pin stands at the latency that retiming sets on that pin (the timer moves an output delay,
# reference_input_delays an input one), and any other delay left as written stays where it is. A clock whose
# delays all name one reference pin takes that pin. One that mixes a reference pin with another pin or with other
# delays has no single latency, so it is taken as unknown and blames as a clock pin without latency does.
proc regate::port_delay_class {entries} {
  set fixed 0
  set references {}
  foreach entry $entries {
    lassign $entry kind - - clock - reference - network
    if {$reference ne "NULL" || $network || $clock eq "NULL"} {
      set fixed 1
    }
    set name [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
    dict lappend references $name [expr {$reference eq "NULL" || $network ? "" : [pin_full_name $reference]}]
  }
  if {!$fixed} {
    return set
  }

  set counted {}
  set referenced 0
  dict for {name pin_names} $references {
    set pin_names [lsort -unique $pin_names]
    if {$pin_names eq [list {}]} {
      dict set counted $name written
    } elseif {[llength $pin_names] == 1} {
      dict set counted $name [list reference [lindex $pin_names 0]]
      set referenced 1
    } else {
      dict set counted $name unknown
      set referenced 1
    }
  }
  return [expr {$referenced ? [list reference $counted] : "written"}]
}

# Latency set on each clock pin in each state and corner, for the clock term of a blamed path
proc regate::recorded_latency {state mode corner pin_name} {
  variable latencies
  set key [list $state $mode $corner $pin_name]
  return [expr {[dict exists $latencies $key] ? [dict get $latencies $key] : ""}]
}

proc regate::record_latency {state mode corner value pins} {
  variable latencies
  foreach pin $pins {
    dict set latencies [list $state $mode $corner [pin_full_name $pin]] $value
  }
}

# Change in capture less launch latency of a path in ps (launch less capture for hold), or "" where a clock
# pin has none. A port whose delay retiming sets stands at the arrival of the root it counts from, one whose delay
# names a reference pin at that pin's latency, and any other whose delay is left as written keeps its latency.
proc regate::clock_term {mode corner path_end min_max} {
  set moved {}
  foreach end {startpoint endpoint} {
    set pin [get_property $path_end $end]
    if {[sta::Pin_is_top_level_port $pin]} {
      set change [port_change $mode $corner [get_full_name $pin] [get_property $path_end ${end}_clock]]
      if {$change eq ""} {
        return ""
      }
      lappend moved $change
      continue
    }
    set pin_name [pin_full_name $pin]
    set inst [[ord::get_db_block] findInst [pin_inst $pin_name]]
    if {$inst eq "NULL"} {
      return ""
    }
    set info [master_info [[$inst getMaster] getName]]
    set clock_pins [dict get $info clock_pins]
    if {[dict get $info kind] eq "gate"} {
      set clock_pins [list [dict get $info gate clock]]
    }
    if {[llength $clock_pins] != 1} {
      return ""
    }
    set clock_pin [pin_inst $pin_name]/[lindex $clock_pins 0]
    set before [recorded_latency before $mode $corner $clock_pin]
    set after [recorded_latency after $mode $corner $clock_pin]
    if {$before eq "" || $after eq ""} {
      return ""
    }
    lappend moved [expr {$after - $before}]
  }
  lassign $moved launch capture
  return [expr {$min_max eq "max" ? $capture - $launch : $launch - $capture}]
}

# What retiming set a port's delay from for one clock: "written" where the delay stands as the SDC gave it,
# {root arrival} where it counts from a root or a reference pin, "unknown" where its delays mix a reference pin with
# others, or "" where nothing is recorded. A reference pin's arrival is the latency recorded on it in that state,
# empty where it has none, and its root is that of the register or macro that owns it.
proc regate::port_latency {state mode corner port clock} {
  variable port_latencies
  set key [list $state $mode $corner $port]
  if {![dict exists $port_latencies $key]} {
    return ""
  }
  lassign [dict get $port_latencies $key] kind counted
  if {$kind eq "written"} {
    return written
  }
  set name [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_property $clock name]}]
  if {[dict exists $counted $name]} {
    set entry [dict get $counted $name]
  } elseif {$name eq "" && [dict size $counted] == 1} {
    set entry [lindex $counted 1]
  } else {
    return ""
  }
  if {[lindex $entry 0] ne "reference"} {
    return $entry
  }
  set pin_name [lindex $entry 1]
  return [list [register_root $mode [pin_inst $pin_name]] [recorded_latency $state $mode $corner $pin_name]]
}

# Change of a port's latency between the two states in ps, or "" where only one state has it. A port without a
# delay of its own gets none from retiming and keeps its latency.
proc regate::port_change {mode corner port clock} {
  set before [port_latency before $mode $corner $port $clock]
  set after [port_latency after $mode $corner $port $clock]
  if {($before eq "" && $after eq "") || ($before eq "written" && $after eq "written")} {
    return 0.0
  }
  if {[llength $before] != 2 || [llength $after] != 2 || [lindex $before 1] eq "" || [lindex $after 1] eq ""} {
    return ""
  }
  return [expr {[lindex $after 1] - [lindex $before 1]}]
}

# Roots that a port's delay counts from before and after the edit, empty where it counts from none
proc regate::port_end_roots {mode corner port clock} {
  set roots {}
  foreach state {before after} {
    set counted [port_latency $state $mode $corner $port $clock]
    lappend roots [expr {[llength $counted] == 2 ? [lindex $counted 0] : ""}]
  }
  return $roots
}

# Arrival of a root's sinks as {arrival shift_before shift_after}. A root
# whose own edits were all dropped keeps its start depth, and still moves
# with the root above it, so the shifts carry that move to its gates'
# latency records, which hold the engine's arrival of the root above.
proc regate::root_arrival {mode root records live_roots arrivals_name} {
  upvar 1 $arrivals_name arrivals
  if {[dict exists $arrivals $root]} {
    return [dict get $arrivals $root]
  }
  lassign [dict get $records $root] before after
  set parent [node_parent $mode $root]
  set parent_root [expr {$parent eq "-" ? "" : [node_root $mode $parent]}]
  if {$parent_root eq "" || ![dict exists $records $parent_root]} {
    set arrival [expr {[dict exists $live_roots $root] ? $after : $before}]
    dict set arrivals $root [list $arrival 0.0 0.0]
    return [dict get $arrivals $root]
  }
  lassign [dict get $records $parent_root] parent_before parent_after
  set parent_arrival [lindex [root_arrival $mode $parent_root $records $live_roots arrivals] 0]
  set depth [expr {[dict exists $live_roots $root] ? $after - $parent_after : $before - $parent_before}]
  dict set arrivals $root [list [expr {$parent_arrival + $depth}] [expr {$parent_arrival - $parent_before}] \
    [expr {$parent_arrival - $parent_after}]]
  return [dict get $arrivals $root]
}

# Pins whose slack is compared: register data and outputs, gate enables
proc regate::watched_pins {} {
  variable reservations
  set block [ord::get_db_block]
  set reserved {}
  dict for {family names} $reservations {
    foreach name $names {
      dict set reserved $name 1
    }
  }
  set result {}
  foreach inst [$block getInsts] {
    set info [master_info [[$inst getMaster] getName]]
    set name [$inst getName]
    if {[dict exists $reserved $name]} {
      continue
    }
    switch [dict get $info kind] {
      register {
        lassign [register_pins $name] data outputs
        foreach pin $data {
          lappend result [pin_full_name $pin]
        }

        # An output that drives nothing has no path to time
        foreach pin $outputs {
          set net [[$inst findITerm [pin_port [pin_full_name $pin]]] getNet]
          if {$net ne "NULL" && ([net_has_loads $net] || [llength [$net getBTerms]] > 0)} {
            lappend result [pin_full_name $pin]
          }
        }
      }
      gate {
        lappend result $name/[dict get $info gate enable]
      }
    }
  }
  return $result
}

# Slacks of the scenes of some corner roles under the latencies of one state.
# A mode's SDC holds one latency for all its scenes, so each corner is timed
# with its own latencies in turn and keeps the slacks of its own scenes.
proc regate::measure {pins estimate state {roles {slow typical fast}}} {
  variable corners
  if {$estimate} {
    timed parasitics {estimate_parasitics -placement}
  }
  set result {}
  foreach corner [dict keys $corners] {
    if {[dict get $corners $corner role] ni $roles} {
      continue
    }
    timed latencies {set_latencies $state $corner}
    timed "timing update" {sta::find_requireds}
    timed "slack readout" {
      set tag_scenes {}
      foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          continue
        }
        if {![dict exists $result $name]} {
          dict set result $name {}
        }
        dict for {key slack} [pin_slacks $pin tag_scenes] {
          if {[scene_corner [lindex $key 0]] eq $corner} {
            dict set result $name $key $slack
          }
        }
      }
    }
  }
  return $result
}

# Families that made a path worse than at the start. Setup counts at the
# slow corner and hold at the fast one. A setup path that still meets with
# the guard to spare is not counted, however far it moved, because only a
# failing path costs the repair steps anything. A hold path counts only
# once the edit adds more than the hold allowance to what the flow's hold
# repair must insert on it, which is a buffer or two. Repair inserts up to
# its hold margin, so what it inserts is the margin less the slack, and a
# hold path may fall to the margin less the start's repair and the allowance.
proc regate::harmful_families {before after} {
  variable decision
  variable owner
  variable edits
  variable dropped
  set guard [expr {[option guard_ps] * 1e-12}]
  set allowance [expr {[option hold_allowance_ps] * 1e-12}]
  set margin [expr {[option hold_margin_ps] * 1e-12}]
  set harmful {}
  set losses {}
  set unexplained 0
  dict for {name slacks} $after {
    set reference $name
    if {![dict exists $before $name]} {
      set reference [clone_reference $name]
      if {$reference eq "" || ![dict exists $before $reference]} {
        continue
      }
    }
    set start [dict get $before $reference]
    dict for {key slack} $slacks {
      if {![dict exists $start $key]} {
        continue
      }
      set old [dict get $start $key]
      lassign $key scene min_max
      set role [scene_role $scene]

      # Least slack that the path may keep
      if {$min_max eq "max" && $role eq "slow"} {
        set threshold [expr {min($old - $guard, $guard)}]
      } elseif {$min_max eq "min" && $role eq "fast"} {
        set threshold [expr {$margin - max(0.0, $margin - $old) - $allowance}]
      } else {
        continue
      }
      if {$slack >= $threshold} {
        continue
      }
      dict lappend losses [scene_corner $scene] [list $name $key $old $slack $threshold]
    }
  }

  # Paths are traced under the latencies of their own corner
  dict for {corner entries} $losses {
    if {$::regate::latency_setting ne [list after $corner]} {
      set_latencies after $corner
    }
    foreach entry $entries {
      lassign $entry name key old slack threshold
      lassign $key scene min_max
      lassign [blame $name $scene $min_max $threshold] counted families
      if {!$counted} {
        continue
      }
      if {[llength $families] == 0} {
        incr unexplained
        if {$unexplained <= 10} {
          note "path to $name in $scene ($min_max) lost [ps [expr {$old - $slack}]] ps with no edit on it"
        }
      }
      foreach family $families {
        if {![dict exists $harmful $family]} {
          dict set harmful $family "$name in $scene [expr {$min_max eq "max" ? "setup" : "hold"}]\
            [ps $old] -> [ps $slack] ps"
        }
      }
    }
  }
  if {$unexplained > 10} {
    note "[expr {$unexplained - 10}] more paths lost slack with no edit on them"
  }
  return $harmful
}

proc regate::clone_reference {pin_name} {
  variable decision
  set inst [pin_inst $pin_name]
  foreach clone [dict get $decision clones] {
    if {[lindex $clone 0] eq $inst} {
      return [lindex $clone 1]/[pin_port $pin_name]
    }
  }
  return ""
}

# Families with an edit on the worst path through a pin: on its cells, or
# on a load that an edit added to one of its nets
proc regate::blame {pin_name scene min_max threshold} {
  variable owner
  set families [edited_families [pin_inst $pin_name]]
  set pin [sta::find_pin $pin_name]
  set ends [find_timing_paths -through $pin -scenes $scene -path_delay $min_max -group_path_count 100 -endpoint_path_count 1]
  set mode [scene_mode $scene]
  set counted 0
  foreach path_end $ends {
    # A path into another gate's enable is judged at that pin, against its original's start for a clone, so it
    # doesn't count again through the registers that launch it
    set end_name [pin_full_name [get_property $path_end endpoint]]
    if {[$path_end slack] >= $threshold || ($end_name ne $pin_name && [is_enable_pin $end_name])} {
      continue
    }
    incr counted

    # Registers of one root all sit at its arrival when retimed, so a moved arrival can't explain a path
    # between two of them. Elsewhere it is blamed only where the path's clock term costs more than the rule allows.
    # A port whose delay retiming sets counts as a register of the root it counts from in each state, and one whose
    # delay names a reference pin as a register of that pin's root.
    set corner [scene_corner $scene]
    set end_insts {}
    set end_ports {}
    set end_roots {}
    foreach end {startpoint endpoint} {
      set end_pin [get_property $path_end $end]
      if {[sta::Pin_is_top_level_port $end_pin]} {
        set roots [port_end_roots $mode $corner [get_full_name $end_pin] [get_property $path_end ${end}_clock]]
        lappend end_ports $roots
        lappend end_roots $roots
        continue
      }
      set inst_name [pin_inst [pin_full_name $end_pin]]
      lappend end_insts $inst_name
      set root [register_root $mode $inst_name]
      lappend end_roots [list $root $root]
    }
    lassign $end_roots launch_roots capture_roots
    if {"" in [concat $launch_roots $capture_roots] || $launch_roots ne $capture_roots} {
      set term [clock_term $mode $corner $path_end $min_max]
      set allowed [expr {$min_max eq "max" ? [option guard_ps] : [option hold_allowance_ps]}]
      if {$term eq "" || $term < -$allowed} {
        foreach inst_name $end_insts {
          lappend families {*}[tree_families $inst_name]
        }
        foreach root [lsort -unique [concat {*}$end_ports]] {
          if {$root ne ""} {
            lappend families {*}[root_families $mode $root]
          }
        }
      }
    }
    set path_pins [[$path_end path] pins]
    if {[pin_full_name [lindex $path_pins 0]] ne [pin_full_name [get_property $path_end endpoint]]} {
      set path_pins [lreverse $path_pins]
    }

    # From the endpoint back to the launching clock pin, where the ideal
    # clock network begins
    foreach path_pin $path_pins {
      if {$path_pin eq "NULL"} {
        continue
      }
      set name [pin_full_name $path_pin]
      if {[sta::Pin_is_top_level_port $path_pin]} {
        set net [db_net_of PORT/$name]
      } else {
        if {[is_clock_pin $name]} {
          break
        }
        lappend families {*}[edited_families [pin_inst $name]]
        set net [db_net_of $name]
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {[info exists owner($load)]} {
          lappend families {*}[edited_families $load]
        }
      }
    }
  }
  return [list $counted [lsort -unique $families]]
}

proc regate::is_enable_pin {pin_name} {
  set inst [[ord::get_db_block] findInst [pin_inst $pin_name]]
  if {$inst eq "NULL"} {
    return 0
  }
  set info [master_info [[$inst getMaster] getName]]
  return [expr {[dict get $info kind] eq "gate" && [pin_port $pin_name] eq [dict get $info gate enable]}]
}

# Root of a register's or macro's clock pins in a mode, empty for any other instance
proc regate::register_root {mode inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set info [master_info [[$inst getMaster] getName]]
  if {[dict get $info kind] ni {register macro}} {
    return ""
  }
  set roots {}
  foreach pin [dict get $info clock_pins] {
    set parent [sink_parent $mode $inst_name/$pin]
    if {$parent eq ""} {
      return ""
    }
    lappend roots [node_root $mode $parent]
  }
  set roots [lsort -unique $roots]
  return [expr {[llength $roots] == 1 ? [lindex $roots 0] : ""}]
}

# Families whose edits move the deepest arrival of a register's tree, and
# with it every path between that tree and another
proc regate::tree_families {inst_name} {
  variable modes
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set info [master_info [[$inst getMaster] getName]]
  set result {}
  foreach mode [dict keys $modes] {
    foreach pin [dict get $info clock_pins] {
      set parent [sink_parent $mode $inst_name/$pin]
      if {$parent eq ""} {
        continue
      }
      lappend result {*}[root_families $mode [node_root $mode $parent]]
    }
  }
  return [lsort -unique $result]
}

# Families whose edits move the deepest arrival of one root in one mode
proc regate::root_families {mode root} {
  variable decision
  variable dropped
  set result {}
  foreach entry [dict get $decision deepest] {
    lassign $entry entry_mode entry_root before after
    if {$entry_mode ne $mode || $entry_root ne $root || $before == $after} {
      continue
    }

    # The engine lists the families whose edits moved this arrival, and they alone are blamed while any of
    # them stands. Otherwise the edited families on the root's deepest branches are blamed first, and every
    # edited family under the root only where none of them is.
    set movers {}
    foreach mover [dict get $decision movers] {
      lassign $mover mover_mode mover_root family
      if {$mover_mode eq $mode && $mover_root eq $root && ![dict exists $dropped $family]} {
        lappend movers $family
      }
    }
    if {[llength $movers] > 0} {
      lappend result {*}$movers
      continue
    }
    set edited {}
    set deep {}
    set deepest_sinks -1e30
    dict for {gate row} [dict get $decision rows] {
      lassign $row action reason family
      if {![has_node $mode $gate] || [node_root $mode $gate] ne $root} {
        continue
      }
      set sinks [before_sink_arrival $mode $gate]
      if {$sinks ne "" && $sinks > $deepest_sinks} {
        set deepest_sinks $sinks
      }
      if {$action ne "keep" && ![dict exists $dropped $family]} {
        lappend edited [list $family $sinks]
      }
    }
    foreach pair $edited {
      lassign $pair family sinks
      if {$sinks ne "" && $sinks >= $deepest_sinks - 1.0} {
        lappend deep $family
      }
    }
    if {[llength $deep] > 0} {
      lappend result {*}$deep
    } else {
      foreach pair $edited {
        lappend result [lindex $pair 0]
      }
    }
  }
  return [lsort -unique $result]
}

# A gate's predicted sink arrival before the edit, in ps
proc regate::before_sink_arrival {mode gate} {
  variable decision
  variable before_sinks
  if {![info exists before_sinks]} {
    set before_sinks {}
    foreach entry [dict get $decision latency] {
      lassign $entry entry_mode entry_gate state clock_arrival sink_arrival
      if {$state eq "before"} {
        dict set before_sinks [list $entry_mode $entry_gate] $sink_arrival
      }
    }
  }
  set key [list $mode $gate]
  return [expr {[dict exists $before_sinks $key] ? [dict get $before_sinks $key] : ""}]
}

proc regate::is_clock_pin {pin_name} {
  set inst [[ord::get_db_block] findInst [pin_inst $pin_name]]
  set info [master_info [[$inst getMaster] getName]]
  if {[pin_port $pin_name] in [dict get $info clock_pins]} {
    return 1
  }
  return [expr {[dict get $info kind] eq "gate" && [pin_port $pin_name] eq [dict get $info gate clock]}]
}

proc regate::edited_families {inst} {
  variable owner
  variable decision
  variable edits
  variable dropped
  set result {}
  if {[info exists owner($inst)]} {
    lappend result $owner($inst)
  }
  if {[dict exists $decision rows $inst]} {
    lappend result [family_of_gate $inst]
  }
  set block [ord::get_db_block]
  set target [$block findInst $inst]
  if {$target ne "NULL" && [dict get [master_info [[$target getMaster] getName]] kind] eq "register"} {
    if {![catch {register_gate $inst} gate]} {
      lappend result [family_of_gate $gate]
    }
  }
  set live {}
  foreach family $result {
    if {[dict exists $edits $family] && ![dict exists $dropped $family]} {
      lappend live $family
    }
  }
  return $live
}

# Whole apply stage
proc regate::apply_decision {path} {
  variable decision
  variable edits
  variable dropped
  variable dropped_families
  variable reservations
  variable snapshots
  variable test_signals
  variable pending_log
  array unset snapshots
  array unset test_signals
  set reservations {}
  set ::regate::extra_removals {}
  set ::regate::empty_nets {}
  set dropped {}
  set dropped_families {}
  set ::regate::reserve_count 0
  set ::regate::pruned {}
  set ::regate::latencies {}
  set ::regate::port_latencies {}
  set ::regate::latency_setting {}
  set block [ord::get_db_block]

  timed "start state" {
    read_decision $path
    set ::regate::decision_path [file normalize $path]

    # Empty until a drop, so the folder always names what apply dropped
    close [open [file join [file dirname $::regate::decision_path] dropped.txt] w]
    start_fingerprint
    set ::regate::start_places {}
    foreach inst [$block getInsts] {
      dict set ::regate::start_places [$inst getName] \
        [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach gate [gate_instances] {
      set inst [$block findInst $gate]
      set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
      set test_signals($gate) [test_signal $inst [dict get $gate_cell test]]
    }
    group_edits
  }

  # Start timing under the predicted latencies before the edit. The start
  # parasitics are still those of the check stage.
  set pins [timed "watched pins" {watched_pins}]
  # Only setup at the slow corner and hold at the fast one are judged against the start
  set before [measure $pins 0 before {slow fast}]

  # Edits in the exchange order, family by family within each kind
  set ::regate::edit_commands {}
  timed edits {
    foreach kind {clone tie resize connect remove place move} {
      dict for {family list} $edits {
        foreach edit $list {
          if {[lindex $edit 0] eq $kind} {
            set pending_log {}
            apply_edit $family $edit
            dict set ::regate::edit_commands [list $family $edit] $pending_log
          }
        }
      }
    }
    prune_unloaded_logic
  }
  # Supply pins of new cells are left to the flow's own global connect, as for the stock flow's placement buffers

  # Legalize, retime and drop what hurts, two rounds at most. What still costs
  # slack after the second round is dropped without another legalization,
  # since a dropped family's cells return to reserved sites. A round times only
  # the corners that judge harm, and the typical corner is added once for the
  # edit that stays.
  set current {}
  set harmful {}
  if {[dict size $edits] > 0} {
    foreach round {1 2 final} {
      if {$round ne "final"} {
        legalize_or_drop $round
      }
      set watched [timed "watched pins" {watched_pins}]
      set current [measure $watched 1 after {slow fast}]
      set harmful [timed blame {harmful_families $before $current}]
      if {[dict size $harmful] == 0} {
        break
      }
      drop_families $harmful $round
      set current {}
    }
  }
  if {[llength $current] > 0} {
    dict for {name slacks} [measure $watched 0 after typical] {
      dict set current $name [dict merge [dict get $current $name] $slacks]
    }
  }

  # Reserved sites are given up before the final checks
  timed "final checks" {
    foreach family [dict keys $reservations] {
      release_reservations $family
    }
    destroy_empty_nets
    if {[catch {check_placement} message]} {
      internal_error "the edited placement is not legal: $message"
    }
  }
  if {[llength $current] == 0} {
    set current [measure [timed "watched pins" {watched_pins}] [expr {[dict size $edits] > 0}] after]
  }
  set ::regate::final_slacks $current
  timed "final checks" {
    check_test_enables
    record_changes
  }
}

# A family goes with every family of its group, because the engine judged a
# joint step only as a whole. The latencies are then those of what is left.
proc regate::drop_families {harmful round} {
  variable decision
  variable dropped
  variable dropped_families
  variable group_of
  dict for {family reason} $harmful {
    if {[dict exists $dropped $family]} {
      continue
    }
    set members [group_members $family]
    timed edits {
      foreach member $members {
        revert_family $member
        dict set dropped $member 1
      }
    }
    dict for {gate row} [dict get $decision rows] {
      if {[lindex $row 2] in $members} {
        dict set decision rows $gate [list keep dropped [lindex $row 2] 0 [lindex $row 4]]
      }
    }
    if {[llength $members] > 1} {
      lappend dropped_families [list group [dict get $group_of $family] of [llength $members] families round $round: \
        family $family, $reason]
    } else {
      lappend dropped_families [list family $family round $round: $reason]
    }
  }
  timed edits {restore_pruned}
  timed evaluate {recompute_latencies}
}

# The engine recomputes every root's deepest arrival, padding and latency for
# the edit that is left, since one drop can move W under every other family.
# Its predictions and summary of that edit replace the decision's, so the
# report and gates.tsv give what was applied.
proc regate::recompute_latencies {} {
  variable decision
  variable dropped
  variable decision_path
  set folder [file dirname $decision_path]
  set dropped_path [file join $folder dropped.txt]
  set evaluated_path [file join $folder evaluated.txt]
  set applied_path [file join $folder applied.txt]
  set channel [open $dropped_path w]
  foreach family [lsort -integer [dict keys $dropped]] {
    puts $channel $family
  }
  close $channel
  file delete $applied_path
  if {[catch {exec [engine] evaluate [file join $folder export.txt] $decision_path $dropped_path $evaluated_path \
      $applied_path 2>@1} output]} {
    internal_error "regate-engine evaluate failed: [string trim $output]"
  }
  note [string trim $output]

  set fields {latency 5 deepest 4 mover 3 padding 4}
  set found [dict create latency {} deepest {} mover {}]
  set channel [open $evaluated_path r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[lindex $lines 0] ne "regate-decision 2" || [lindex $lines end] ne "end"} {
    internal_error "$evaluated_path is not a whole decision file"
  }
  foreach line [lrange $lines 1 end-1] {
    set words [split $line " "]
    set keyword [lindex $words 0]
    if {![dict exists $fields $keyword]} {
      internal_error "$evaluated_path: unexpected line '$line'"
    }

    # Latency and deepest records carry two more figures for each corner after the slow one
    set extra [expr {[llength $words] - [dict get $fields $keyword] - 1}]
    set others [expr {[dict size $::regate::corners] - 1}]
    if {$extra != 0 && ($extra != 2 * $others || $keyword ni {latency deepest})} {
      internal_error "$evaluated_path: unexpected line '$line'"
    }
    if {$keyword ne "padding"} {
      dict lappend found $keyword [lrange $words 1 end]
    }
  }
  dict set decision latency [dict get $found latency]
  dict set decision deepest [dict get $found deepest]
  set ::regate::latency_setting {}
  dict set decision movers [dict get $found mover]

  # Predictions and summary of the edit left
  if {![file exists $applied_path]} {
    internal_error "regate-engine evaluate wrote no $applied_path"
  }
  set channel [open $applied_path r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[lindex $lines 0] ne "regate-decision 2" || [lindex $lines end] ne "end"} {
    internal_error "$applied_path is not a whole decision file"
  }
  set predict {}
  set summary {}
  foreach line [lrange $lines 1 end-1] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      predict {
        if {[llength $words] != 5} {
          internal_error "$applied_path: unexpected line '$line'"
        }
        dict set predict [lrange $words 1 2] [lrange $words 3 4]
      }
      summary {
        if {[llength $words] < 3} {
          internal_error "$applied_path: unexpected line '$line'"
        }
        dict set summary [lindex $words 1] [lrange $words 2 end]
      }
      power {}
      default {
        internal_error "$applied_path: unexpected line '$line'"
      }
    }
  }
  dict set decision predict $predict
  dict set decision summary $summary
  mark_failing
}

# After a drop the edit left decides which gates still fail, so the reasons
# edited and meets give way to fails_after, or come back, as the engine sets
# them for a whole decision
proc regate::mark_failing {} {
  variable decision
  set originals {}
  foreach clone [dict get $decision clones] {
    dict set originals [lindex $clone 0] [lindex $clone 1]
  }
  set failing {}
  dict for {key figures} [dict get $decision predict] {
    lassign $key instance scene
    if {[scene_role $scene] ne "slow" || [lindex $figures 1] >= 0} {
      continue
    }
    set gate [expr {[dict exists $originals $instance] ? [dict get $originals $instance] : $instance}]
    if {[dict exists $decision rows $gate]} {
      dict set failing [lindex [dict get $decision rows $gate] 2] 1
    }
  }
  dict for {gate row} [dict get $decision rows] {
    lassign $row action reason family
    if {$reason in {edited meets} && [dict exists $failing $family]} {
      dict set decision rows $gate [lreplace $row 1 1 fails_after]
    } elseif {$reason eq "fails_after" && ![dict exists $failing $family]} {
      dict set decision rows $gate [lreplace $row 1 1 [expr {$action eq "keep" ? "meets" : "edited"}]]
    }
  }
}

# Every clone's test-enable pin carries its original's signal
proc regate::check_test_enables {} {
  variable decision
  variable dropped
  variable owner
  variable test_signals
  set block [ord::get_db_block]
  foreach clone [dict get $decision clones] {
    lassign $clone name original
    if {[dict exists $dropped $owner($name)]} {
      continue
    }
    set inst [$block findInst $name]
    set gate_cell [dict get [master_info [[$inst getMaster] getName]] gate]
    if {[dict get $gate_cell test] eq "-"} {
      continue
    }
    set signal [test_signal $inst [dict get $gate_cell test]]
    if {$signal ne $test_signals($original)} {
      internal_error "clone $name has test-enable signal '$signal', its original $original has '$test_signals($original)'"
    }
  }
}

# Change-list commands of the surviving edits and the final placement
proc regate::record_changes {} {
  variable edits
  variable dropped
  variable edit_log
  variable final_places
  set block [ord::get_db_block]

  set edit_log {}
  foreach kind {clone tie resize connect remove place move} {
    dict for {family list} $edits {
      if {[dict exists $dropped $family]} {
        continue
      }
      foreach edit $list {
        if {[lindex $edit 0] ne $kind} {
          continue
        }
        # A kept family's connection of a clone that a dropped family took away
        if {$kind eq "connect" && [$block findInst [lindex $edit 1]] eq "NULL"} {
          continue
        }
        lappend edit_log {*}[dict get $::regate::edit_commands [list $family $edit]]
      }
    }
  }

  # Pruned enable logic goes after every edit that left it without loads
  set destroyed {}
  foreach command $edit_log {
    if {[regexp {^odb::dbNet_destroy \[\$block findNet (.*)\]$} $command -> quoted]} {
      dict set destroyed [lindex $quoted 0] 1
    }
  }
  set empty {}
  foreach name [dict keys $::regate::pruned] {
    lappend edit_log "odb::dbInst_destroy \[\$block findInst [list $name]\]"
    foreach {pin net_name} [dict get $::regate::snapshots($name) connections] {
      if {[$block findNet $net_name] eq "NULL" && ![dict exists $destroyed $net_name]} {
        dict set destroyed $net_name 1
        lappend empty $net_name
      }
    }
  }
  foreach net_name $empty {
    lappend edit_log "odb::dbNet_destroy \[\$block findNet [list $net_name]\]"
  }

  # Every instance that was created or whose place, orientation or status
  # differs from the start
  set final_places {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $::regate::start_places $name] || [dict get $::regate::start_places $name] ne $place} {
      lappend final_places [list $name {*}$place]
    }
  }
}
