# Sign-off's netlist and parasitics of one variant in one scene, timed as the measurement times them

set tool trace
source [file join [file dirname [info script]] sta_session.tcl]

set signoff [setting TRACE_SIGNOFF]
set mode [setting TRACE_MODE]
set sdc [needed_file [setting TRACE_SDC]]
set corner [setting TRACE_CORNER SS]
set macro_liberty [setting TRACE_MACRO_LIBERTY]
set mended_folder [setting TRACE_OUT].liberty

set read_liberty {}
foreach path [cell_liberty $corner] {
  lappend read_liberty [mended_liberty $path [liberty_text $path] $mended_folder]
}
suppress_msg 1212
set macro_cells [read_libraries [concat $read_liberty $macro_liberty] $macro_liberty $mended_folder]
read_netlist [needed_file $signoff/layout/final.v]
set spef [needed_file $signoff/parasitics/$corner.spef]
read_parasitics $spef
set macros [macro_instances $macro_cells]
set_derates $macros
source_constraints $mode $sdc $macro_cells
finish_constraints $macros $spef
