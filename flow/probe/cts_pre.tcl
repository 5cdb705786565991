# Tree-builder probe, before the tree: the stock hook, the balancer's trace, and optionally the array level lifted
source $::env(PROJECT_ROOT)/flow/pre_cts.tcl
set_debug_level CTS "insertion delay" 2

# Sizing: gate master pairs, then legalization of those gates alone
if {[info exists ::env(PROBE_RESIZE)] && $::env(PROBE_RESIZE) ne ""} {
  set block [ord::get_db_block]
  set sized {}
  # Names keep their backslashes, so the setting is split on spaces and never read as a Tcl list
  foreach {name master} [regexp -all -inline {\S+} $::env(PROBE_RESIZE)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "probe: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend sized $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "probe: sized [llength $sized] gates"
}

# Lifting: the gates under one parent gate take its clock, and its enable ANDed into their own, the parent goes
if {$::env(PROBE_LIFT) ne ""} {
  set block [ord::get_db_block]
  set parent [$block findInst $::env(PROBE_LIFT)]
  if {$parent eq "NULL"} {
    error "probe: no instance $::env(PROBE_LIFT)"
  }
  set clock [[$parent findITerm CLK] getNet]
  set parent_enable [[$parent findITerm ENA] getNet]
  set gated [[$parent findITerm GCLK] getNet]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set index 0
  foreach iterm [$gated getITerms] {
    set child [$iterm getInst]
    if {$child eq $parent} {
      continue
    }
    if {![string match ICG* [[$child getMaster] getName]]} {
      error "probe: [$child getName] under the lifted gate is no clock gate"
    }
    set and [odb::dbInst_create $block $and_master probe_lift_and_$index]
    set net [odb::dbNet_create $block probe_lift_enable_$index]
    [$and findITerm A] connect $parent_enable
    [$and findITerm B] connect [[$child findITerm ENA] getNet]
    [$and findITerm Y] connect $net
    [$child findITerm ENA] disconnect
    [$child findITerm ENA] connect $net
    [$child findITerm CLK] disconnect
    [$child findITerm CLK] connect $clock
    $and setLocation {*}[$child getLocation]
    $and setPlacementStatus PLACED
    incr index
  }
  foreach iterm [$parent getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $parent
  puts "probe: lifted $index gates"
  detailed_placement
}
