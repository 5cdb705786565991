# Write a copy of the start database that the tool must refuse.
read_db $env(REGATE_BAD_IN)
set block [ord::get_db_block]

switch $env(REGATE_BAD_KIND) {
  unplaced {
    foreach inst [$block getInsts] {
      $inst setPlacementStatus NONE
    }
  }
  illegal {
    # d1 is put on top of d0 and off the site grid
    set anchor [$block findInst d0]
    set mover [$block findInst d1]
    lassign [$anchor getLocation] x y
    $mover setLocation [expr {$x + 27}] $y
    $mover setPlacementStatus PLACED
  }
  default {
    error "unknown kind $env(REGATE_BAD_KIND)"
  }
}

write_db $env(REGATE_BAD_OUT)
