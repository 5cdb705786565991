# Null edit for the noise band: registers picked by a seeded draw are nudged and legalized with every other
# instance locked, as the tool's own edits are.
# env: PERTURB_START PERTURB_OUTPUT PERTURB_SEED PERTURB_COUNT PERTURB_REACH (um)
foreach name {PERTURB_START PERTURB_OUTPUT PERTURB_SEED PERTURB_COUNT PERTURB_REACH} {
  if {![info exists ::env($name)]} {
    error "perturb: $name is not set"
  }
}
read_db $::env(PERTURB_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PERTURB_REACH) * $dbu)}]
set core [$block getCoreArea]

# Candidates: placed flip-flops that nothing holds in place
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
    continue
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend candidates [$inst getName]
  }
}
set candidates [lsort $candidates]
set count $::env(PERTURB_COUNT)
if {[llength $candidates] < $count} {
  error "perturb: $count registers asked for, [llength $candidates] can move"
}

# Seeded draw without replacement, then the nudge
expr {srand($::env(PERTURB_SEED))}
set chosen {}
for {set index 0} {$index < $count} {incr index} {
  set pick [expr {int(rand() * [llength $candidates])}]
  lappend chosen [lindex $candidates $pick]
  set candidates [lreplace $candidates $pick $pick]
}
array set before {}
foreach name $chosen {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set before($name) [list $x $y]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {$x + round((2 * rand() - 1) * $reach)}]
  set y [expr {$y + round((2 * rand() - 1) * $reach)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
}

# Legalization of the chosen registers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists before([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set total 0
set moved 0
foreach name $chosen {
  lassign [[$block findInst $name] getLocation] x y
  lassign $before($name) x0 y0
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set total [expr {$total + $distance}]
  if {$distance > 0} {
    incr moved
  }
}
puts [format "perturb: seed %s, %d registers drawn, %d moved, mean displacement %.2f um" \
  $::env(PERTURB_SEED) $count $moved [expr {double($total) / $count / $dbu}]]
write_db $::env(PERTURB_OUTPUT)
