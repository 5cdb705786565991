# Tree-step probe: the built tree is written before the flow's own repair runs
write_db $::env(PROBE_REPAIR_ODB)
puts "probe: tree before repair written to $::env(PROBE_REPAIR_ODB)"
source $::env(PROJECT_ROOT)/flow/post_cts.tcl
