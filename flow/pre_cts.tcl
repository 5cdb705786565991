# Fixed objects free again for the stock tree and repair steps
# The tree builder can't reconnect a dont_touch clock pin (ODB-0370), and repair can't buffer a net that reaches a
# dont_touch pin (RSZ-3006), so the marks that the start carries for the tools that edit it are cleared here.
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
puts "dont_touch cleared on $cleared instances"
