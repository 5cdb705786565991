# Marks or clears dont_touch on every synchronizer stage
proc mark_synchronizers {mark} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_sync.* [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $mark
      incr count
    }
  }
  if {$count == 0} {
    error "no synchronizer stage found"
  }
  puts "synchronizer stages: $count, dont_touch $mark"
}
