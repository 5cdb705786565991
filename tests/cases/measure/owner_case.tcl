# Placed start for the owner's split, with one gate over a spread bank of registers and one over a few
# Run by openroad with OWNER_CASE_NETLIST, OWNER_CASE_DB and LIB_FILES set.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach path $::env(LIB_FILES) {
  read_liberty $path
}
read_verilog $::env(OWNER_CASE_NETLIST)
link_design owner_case

initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement
write_db $::env(OWNER_CASE_DB)
