# Every instance of a database with its master, one a line, for comparing the cells that each flow step added
# usage: LIST_ODB=FILE LIST_OUT=FILE openroad -no_splash -no_init -exit flow/instance_list.tcl

read_db $::env(LIST_ODB)
set channel [open $::env(LIST_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
