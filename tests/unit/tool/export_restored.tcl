# The export on the tool's own session: the database, its netlist and every enable slack before and after it, and
# the netlist with one cell of the fastest cones left swapped, which the comparison must tell apart
set regate_dir $env(REGATE_HOME)/tcl
foreach file {session clock_graph check export apply trial write} {
  source [file join $regate_dir $file.tcl]
}
set out $env(REGATE_RESTORED_OUT)
regate::parse_arguments [split [string trimright $env(REGATE_ARGS) "\n"] "\n"]
regate::check_values
regate::check_inputs
regate::resolve_options
regate::read_database $regate::args(db)
regate::open_timer
regate::check_design

proc slacks {path} {
  set block [ord::get_db_block]
  sta::find_requireds
  set channel [open $path w]
  foreach gate [regate::gate_instances] {
    set inst [$block findInst $gate]
    set gate_cell [dict get [regate::master_info [[$inst getMaster] getName]] gate]
    set pin [sta::find_pin $gate/[dict get $gate_cell enable]]
    dict for {scene pair} [regate::worst_slacks [list $pin]] {
      puts $channel "$gate $scene [join $pair]"
    }
  }
  close $channel
}

slacks $out/before.slacks
write_db $out/before.odb
write_verilog -sort $out/before.v
regate::write_export $out/export.txt
slacks $out/after.slacks
write_db $out/after.odb
write_verilog -sort $out/after.v

# One cell of the cones left at its fastest master
set nets {}
foreach gate [regate::gate_instances] {
  set inst [[ord::get_db_block] findInst $gate]
  set gate_cell [dict get [regate::master_info [[$inst getMaster] getName]] gate]
  lappend nets [[$inst findITerm [dict get $gate_cell enable]] getNet]
}
set names {}
foreach net $nets {
  lappend names [$net getName]
}
set sizes [regate::fastest_cones $names [lindex [regate::scenes] 0]]
if {[llength $sizes] == 0} {
  error "no cell of the enable cones has a faster equivalent, so the export swapped nothing"
}
lassign $sizes name master
[[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
write_verilog -sort $out/swapped.v
puts "export_restored: $name left at $master, [expr {[llength $sizes] / 2}] cells sized"
