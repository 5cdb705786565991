# Setup slack at SRAM inputs and clock-gate enables with the clear and preset arcs timed, on a placed start
# env: START_ODB, SDC, MACRO_CELL; usage: openroad -no_init -exit clear_arcs.tcl
# The timer leaves these arcs out unless the variable is set before the design is read. With them in, a path from a
# reset copy through a register's clear pin to an element that the reset does not clear is a single-cycle path.
set ::sta_preset_clear_arcs_enabled 1
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] \
    $platform/lib/NLDM/$::env(MACRO_CELL).lib] {
  read_liberty $file
}
read_db $::env(START_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO_CELL)"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "SRAM inputs, worst three of each clock"
report_checks -path_delay max -to $sram_inputs -format end -group_path_count 3
puts "Clock-gate enables, worst three of each clock"
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -format end -group_path_count 3
puts "Worst path to an SRAM input"
report_checks -path_delay max -to $sram_inputs -fields {} -digits 1
