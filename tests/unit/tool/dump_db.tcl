# Print every instance's placement and every net's pins, sorted, for comparison.
read_db $env(REGATE_DUMP_DB)
set block [ord::get_db_block]
set lines {}

foreach inst [$block getInsts] {
  set location [$inst getLocation]
  lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}$location \
    [$inst getOrient] [$inst getPlacementStatus]]
}

foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    lappend pins "[[$iterm getInst] getName]/[$mterm getName]/[$mterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PORT/[$bterm getName]/[$bterm getIoType]"
  }
  lappend lines [list net [$net getName] {*}[lsort $pins]]
}

set out [open $env(REGATE_DUMP_OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
